source flow/settings.tcl
load_design $flow_dir/6_placed.odb
read_constraints
set_routing_layers -signal $signal_layers

# the SRAM clock pins are given their lead as latency, which the tree builder takes as skew to
# build (hooks); the tree then gives it, so the latency is taken off again
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "name == A_CLK"]
set_clock_latency [expr {-$sram_clock_lead}] $sram_clock_pins
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_leaves \
    -apply_ndr $clock_ndr {*}[step_options clock_tree]
unset_clock_latency $sram_clock_pins
set_propagated_clock [all_clocks]

# port budgets now count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
file mkdir $report_dir
set report $report_dir/cts_timing.txt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_clock_skew -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -digits 3 >> $report
report_design_area >> $report

write_db $flow_dir/7_cts.odb
