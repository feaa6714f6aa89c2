source flow/settings.tcl

# an ECO round on the finished layout of the speed grade, on that layout's parasitics as sign-off
# extracts them (the make rule of the finish/final_rc files). The round of flow/finish.tcl works on
# the routed layout's parasitics and then routes its own changes again, so a net that the last
# detailed route took round a crowded stretch is not seen there: in run 131 one buffer's net ran
# 1,898 um from tile 1 over tile 3's SRAM to the east strip and back (328.6 fF at the slow corner,
# limit 300 fF), and one clock leaf ran 2,663 um from tile 1 to three address registers of tile 3
# (410 ps of slew at the typical corner, limit 150 ps).
load_design $flow_dir/finish/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $flow_dir/finish/final_rc/$corner.spef }

set report $report_dir/signoff_rc_eco.txt
set log [open $report w]
puts $log "ECO round on the finished layout's parasitics as sign-off extracts them"
close $log
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# a clock net's root: the first cell up the tree that is not one of the tree's buffers (a clock
# gate), else the clock port
proc clock_root {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "port [[lindex [$net getBTerms] 0] getName]" }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] ni $::clock_buffers} { return "cell [$inst getName]" }
        set net [[$inst findITerm A] getNet]
    }
}

# the tree's register leaves: nets driven by a tree buffer whose sinks are all registers, with
# their root, driver place, number of sinks and driver. A leaf that also clocks an SRAM or a clock
# gate is left out: the SRAM branch is built 0.85 ns ahead of the registers, and a register moved
# there in a trial arrived 0.81 ns before the registers' mean (run 135).
set registers [concat {*}$scan_twins]
set leaves [dict create]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks 0
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm; continue }
        incr sinks
        if {[[[$iterm getInst] getMaster] getName] ni $registers} { set leaf 0 }
    }
    if {!$leaf || $driver eq "" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} continue
    lassign [$driver getAvgXY] ok x y
    dict set leaves [$net getName] [list [clock_root $net] $x $y $sinks [[[$driver getInst] getMaster] getName]]
}

# a register clock pin whose slew at the slow corner is over this leaves its leaf for the nearest
# register leaf of the same root that has room under the tree's fanout limit. The limit is
# sign-off's clock slew bound at the typical corner, so the slow corner's larger slews keep a
# margin. A moved pin adds wire to its new leaf: on a leaf driven by an sg13g2_buf_2 one pin moved
# 174 um raised six pins to 222 ps (trial on run 118's layout), so beyond eco_clock_near the leaf's
# driver must be one of eco_clock_drivers, and no pin moves farther than eco_clock_reach.
set eco_clock_slew 0.150
set eco_clock_drivers {sg13g2_buf_8 sg13g2_buf_16}
set eco_clock_near 100.0
set eco_clock_reach 250.0
remove_fillers
global_route -start_incremental
# the pins are listed before any move, since a moved net's parasitics are then estimated
set far {}
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $eco_clock_slew} { lappend far $pin $slew }
}
set moved 0
foreach {pin slew} $far {
    set iterm [sta::sta_to_db_pin $pin]
    set from [$iterm getNet]
    if {![dict exists $leaves [$from getName]]} {
        puts "signoff_rc_eco: [get_full_name $pin] at $slew ns is not on a register leaf of the tree"
        exit 1
    }
    set root [lindex [dict get $leaves [$from getName]] 0]
    lassign [$iterm getAvgXY] ok px py
    set best ""
    foreach {name leaf} $leaves {
        lassign $leaf leaf_root x y sinks master
        if {$name eq [$from getName] || $leaf_root ne $root || $sinks >= $clock_leaves} continue
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance > $eco_clock_near * 1000 && $master ni $eco_clock_drivers} continue
        if {$best eq "" || $distance < $best_distance} { set best $name; set best_distance $distance }
    }
    if {$best eq "" || $best_distance > $eco_clock_reach * 1000} {
        puts "signoff_rc_eco: no register leaf of $root within $eco_clock_reach um has room for [get_full_name $pin]"
        exit 1
    }
    $iterm disconnect
    $iterm connect [[ord::get_db_block] findNet $best]
    dict set leaves $best [lreplace [dict get $leaves $best] 3 3 [expr {[lindex [dict get $leaves $best] 3] + 1}]]
    dict set leaves [$from getName] [lreplace [dict get $leaves [$from getName]] 3 3 \
        [expr {[lindex [dict get $leaves [$from getName]] 3] - 1}]]
    set log [open $report a]
    puts $log [format "clock pin %s: slew %.3f ns, moved from %s to %s (%s %.1f um away)" \
        [get_full_name $pin] $slew [$from getName] $best [lindex [dict get $leaves $best] 4] \
        [expr {$best_distance / 1000.0}]]
    close $log
    incr moved
}
set log [open $report a]
puts $log "clock pins moved: $moved"
close $log

# then the repairs of flow/finish.tcl's round, on these parasitics
repair_design {*}$design_margins
repair_timing -setup -setup_margin $signoff_rc_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/antenna.rpt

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
set log [open $report_dir/unrouted.txt w]
puts $log "unrouted nets [llength $unrouted]"
foreach name $unrouted { puts $log $name }
close $log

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
