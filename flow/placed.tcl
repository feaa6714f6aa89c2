source flow/settings.tcl
load_design $flow_dir/5_stitch.odb
read_constraints
set_routing_layers -signal $signal_layers

estimate_parasitics -placement
repair_design {*}$design_margins
detailed_placement
check_placement

# slow corner, ideal clocks, estimated wires
estimate_parasitics -placement
file mkdir $report_dir
set report $report_dir/placed_timing.txt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

write_db $flow_dir/6_placed.odb
write_def $flow_dir/placed.def
