source flow/settings.tcl
load_design $flow_dir/9_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# a last round of repairs on the parasitics as sign-off extracts them (the make rule of the signoff_rc
# files), capacitance scaled for each corner, where the settings ask for it: the flow's own extraction
# read the speed grade's host-bus answer 0.5 ns earlier than sign-off did (run 70)
if {$signoff_rc_round} {
    foreach corner {slow fast} { read_spef -corner $corner $flow_dir/signoff_rc/$corner.spef }
    global_route -start_incremental
    repair_design {*}$design_margins
    repair_timing -setup -setup_margin $signoff_rc_setup_margin
    repair_timing -hold -hold_margin $routed_hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
    check_antennas -report_file $report_dir/antenna.rpt
}

# fill cells only: decap cells break Metal1 spacing rules next to the rails
filler_placement $fill_cells
global_connect
check_placement

# signal nets with two or more pins and no wire
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set report [open $report_dir/unrouted.txt w]
puts $report "unrouted nets [llength $unrouted]"
foreach name $unrouted { puts $report $name }
close $report

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef $flow_dir/final.spef
set report $report_dir/final_timing.txt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_clock_skew -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
