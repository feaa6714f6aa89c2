# laypnr's tree builder spends skew on timing unless this bounds it. Routing later adds up to
# 0.1 ns between the west and east halves (runs 22 and 29), so the tree is held to 0.15 ns, which
# leaves the sum within the 0.24 ns of setup uncertainty. The latency set on the SRAM clock pins
# is built as skew, which brings them ahead of the registers without moving them in the tree after.
dict set step_options clock_tree {-max_skew 0.15 -latency_as_skew}
