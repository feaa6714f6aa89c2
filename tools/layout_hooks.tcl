# laypnr's tree builder spends skew on timing unless this bounds it, and sign-off holds the
# registers on port paths to 300 ps of the mean arrival
dict set step_options clock_tree {-max_skew 0.25}
