source flow/settings.tcl
load_design $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# pins that move to the net which already computes their new function; no cell is added, moved or
# removed, so the fill stays and only wires change
global_route -start_incremental
set touched {}
set moved {}
set changes [open $::env(ECO_CHANGES)]
foreach line [split [read $changes] "\n"] {
    if {[string trim $line] eq ""} continue
    lassign $line instance_name pin_name old_name new_name
    set pin [[$block findInst $instance_name] findITerm $pin_name]
    set old_net [$pin getNet]
    set new_net [$block findNet $new_name]
    if {[$old_net getName] ne $old_name || $new_net eq "NULL"} {
        error "eco: $instance_name/$pin_name is on [$old_net getName], not $old_name, or $new_name is missing"
    }
    $pin disconnect
    $pin connect $new_net
    lappend touched $old_net $new_net
    lappend moved $instance_name/$pin_name
    puts "eco: $instance_name/$pin_name moved from $old_name to $new_name"
}
close $changes

# nets that the crosstalk review asks to be spaced from their neighbours, with a rule of their own
if {[info exists ::env(ECO_SPACED)] && $::env(ECO_SPACED) ne ""} {
    source $::env(ECO_SPACED)
}

# a net that now has its driver alone keeps no wire; the others are routed again in full
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/antenna.rpt
global_connect
check_placement

# signal nets with two or more pins and no wire
set unrouted {}
foreach net [$block getNets] {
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
foreach pin $moved {
    report_checks -path_delay max -through [get_pins $pin] -digits 3 >> $report
    report_checks -path_delay min -through [get_pins $pin] -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
