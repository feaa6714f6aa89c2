source flow/settings.tcl
load_design $flow_dir/8_grt.odb
read_constraints
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
unset_dont_use $antenna_cell
global_route

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# antenna rounds: diodes or bridges where the route left a violation, then the router again
set violations [check_antennas]
for {set round 0} {$violations > 0 && $round < 3} {incr round} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
    set violations [check_antennas]
}

# repair rounds on extracted wires, since the long host buses read far later than the global
# routes foretold: the touched nets are routed again from what is left of their wires, which can
# leave a new limit broken, so there are two rounds
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
proc repair_round {} {
    global platform flow_dir design_margins routed_setup_margin routed_hold_margin report_dir
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $flow_dir/9_route.spef
    read_spef $flow_dir/9_route.spef
    global_route -start_incremental
    repair_design {*}$design_margins
    repair_timing -setup -setup_margin $routed_setup_margin
    repair_timing -hold -hold_margin $routed_hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
}
repair_round
repair_round
check_antennas -report_file $report_dir/antenna.rpt

write_db $flow_dir/9_route.odb
