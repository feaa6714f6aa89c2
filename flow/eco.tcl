source flow/settings.tcl
load_design $flow_dir/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/eco_start.spef
read_spef $flow_dir/eco_start.spef

# edits between the two incremental routes; without an edit script the round repairs timing
remove_fillers
global_route -start_incremental
if {[info exists ::env(ECO_SCRIPT)] && $::env(ECO_SCRIPT) ne ""} {
    source $::env(ECO_SCRIPT)
} else {
    repair_timing -setup -setup_margin $routed_setup_margin
    repair_timing -hold -hold_margin $routed_hold_margin
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
check_antennas -report_file $report_dir/eco_antenna.rpt

filler_placement $fill_cells
global_connect
check_placement

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/eco.spef
read_spef $flow_dir/eco.spef
set report $report_dir/eco_timing.txt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $report

write_db $flow_dir/eco.odb
write_def $flow_dir/eco.def
write_verilog $flow_dir/eco.v
