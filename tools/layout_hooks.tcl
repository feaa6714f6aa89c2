# laypnr's tree builder spends skew on timing unless this bounds it, and sign-off holds the
# registers on port paths to 300 ps of the mean arrival. The latency set on the SRAM clock pins is
# built as skew, which brings them ahead of the registers without moving them in the tree after.
dict set step_options clock_tree {-max_skew 0.25 -latency_as_skew}
