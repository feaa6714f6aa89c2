source flow/settings.tcl
load_design $flow_dir/4_place.odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock port behind a flop, through clock gates and buffers
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin eq "NULL"} { set clock_pin [$driver findITerm A] }
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { return "" }
        set net [$clock_pin getNet]
    }
    return ""
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# scan flops by clock port
set flops {core {} ring {}}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    switch -- $source {
        clk_core { dict lappend flops core $inst }
        clk_ring { dict lappend flops ring $inst }
        default { error "scan flop [$inst getName] has no clock port behind it ($source)" }
    }
}

# a synchronizer's first stage travels with the stage it feeds, so that no chain ends on it
proc first_stage {inst} {
    foreach pattern $::sync_first_stages { if {[string match $pattern [$inst getName]]} { return 1 } }
    return 0
}
proc second_stage {inst} {
    set readers {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm getInst] ne $inst && [[$iterm getMTerm] getName] eq "D"} { lappend readers [$iterm getInst] }
    }
    if {[llength $readers] != 1} { error "synchronizer stage [$inst getName] feeds [llength $readers] flops" }
    return [lindex $readers 0]
}
proc units {insts} {
    set seconds {}
    foreach inst $insts { if {[first_stage $inst]} { dict set seconds [second_stage $inst] $inst } }
    set found {}
    foreach inst $insts {
        if {[first_stage $inst]} continue
        lassign [$inst getLocation] x y
        if {[dict exists $seconds $inst]} {
            lappend found [list $x $y [list [dict get $seconds $inst] $inst]]
        } else {
            lappend found [list $x $y [list $inst]]
        }
    }
    return $found
}

# even parts of a list of units, by the number of flops
proc share {units parts} {
    set total 0
    foreach unit $units { incr total [llength [lindex $unit 2]] }
    set groups {}
    set group {}
    set count 0
    foreach unit $units {
        lappend group $unit
        incr count [llength [lindex $unit 2]]
        if {$count * $parts >= $total * ([llength $groups] + 1) && [llength $groups] < $parts - 1} {
            lappend groups $group
            set group {}
        }
    }
    lappend groups $group
    return $groups
}

# serpentine order within a region, in bands of rows
proc serpentine {units} {
    set band [expr {$::chain_band * $::dbu}]
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lappend ordered [lindex $item 2] }
    return $ordered
}

set chains {}
foreach column [share [lsort -integer -index 0 [units [dict get $flops core]]] $chain_columns] {
    foreach region [share [lsort -integer -index 1 $column] $chain_rows] {
        lappend chains [serpentine $region]
    }
}
if {[llength $chains] != $ring_chain} { error "[llength $chains] core chains, $ring_chain wanted" }
lappend chains [serpentine [units [dict get $flops ring]]]

# a buffer beside each scan port, as buffer_ports gave the others before the chains existed;
# its name leaves out the bus brackets, which the parasitics reader did not match to the netlist
proc port_buffer {bterm input output} {
    set block [ord::get_db_block]
    set name "[string map {[ _ ] {}} [$bterm getName]]_buffer"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer] $name]
    set box [$bterm getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
}

# stitch: scan_in to the first SCD, each Q to the next SCD, the last Q to scan_out
file mkdir $report_dir
set report [open $report_dir/scan_chains.txt w]
set chain 0
foreach units $chains {
    set members {}
    foreach unit $units { lappend members {*}[lindex $unit 2] }
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $port_net
    }
    set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    port_buffer $scan_in $port_net $previous
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [net_of [$inst findITerm Q] "scan_chain${chain}_[llength $members]_[$inst getId]"]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            if {[string match sg13g2_tie* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        }
        odb::dbNet_destroy $tied
    }
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $scan_out connect $port_net
    port_buffer $scan_out $previous $port_net
    puts $report [format "chain %2d %-8s %5d flops, first %s, last %s" $chain \
        [expr {$chain == $ring_chain ? "clk_ring" : "clk_core"}] [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr chain
}
close $report

write_db $flow_dir/5_stitch.odb
