source flow/settings.tcl
load_design $flow_dir/6_placed.odb
read_constraints
set_routing_layers -signal $signal_layers

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_leaves \
    {*}[step_options clock_tree]
set_propagated_clock [all_clocks]

# an SRAM's clock-to-output takes most of the period, so each SRAM clock pin moves up the tree by
# up to two buffers, where the branch it joins stays within the fanout limit and the pin's late
# arrival at the slow corner comes earlier. A far branch can make it later, so each move is timed.
proc clock_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}
proc late_arrival {pin} {
    estimate_parasitics -placement
    with_output_to_variable text { report_arrival -scene slow [get_pins $pin] }
    if {![regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { error "no arrival at $pin" }
    return $late
}
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
foreach inst $srams {
    set pin [$inst findITerm A_CLK]
    set name "[$inst getName]/A_CLK"
    set before [late_arrival $name]
    set best $before
    for {set level 0} {$level < $sram_clock_levels_up} {incr level} {
        set leaf [clock_driver [$pin getNet]]
        if {$leaf eq "" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} break
        set branch [[$leaf findITerm A] getNet]
        if {[llength [$branch getITerms]] - 1 >= $clock_leaves} break
        set old [$pin getNet]
        $pin disconnect
        $pin connect $branch
        set arrival [late_arrival $name]
        if {$arrival >= $best} {
            $pin disconnect
            $pin connect $old
            break
        }
        set best $arrival
        if {[llength [$old getITerms]] == 1} {
            odb::dbInst_destroy $leaf
            odb::dbNet_destroy $old
        }
    }
    puts [format "SRAM clock %s: %d levels up, late arrival %.3f ns, was %.3f ns" [$inst getName] $level $best $before]
}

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
