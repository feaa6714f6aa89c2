source flow/settings.tcl
load_design $flow_dir/7_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }

global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
repair_design {*}$design_margins
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

unset_dont_use $antenna_cell
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement

estimate_parasitics -global_routing
set report $report_dir/grt_timing.txt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $report

write_db $flow_dir/8_grt.odb
