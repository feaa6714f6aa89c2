source flow/settings.tcl

# layout and parasitics
set layout [expr {[info exists ::env(CLOCK_LAYOUT)] ? $::env(CLOCK_LAYOUT) : "$flow_dir/final.def"}]
define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
    foreach lib $libs { read_liberty -corner $corner $lib }
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_def $layout
}
set extracted 0
foreach corner [dict keys $corner_libs] {
    set variable CLOCK_SPEF_[string toupper $corner]
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        read_spef -corner $corner $::env($variable)
        incr extracted
    }
}
# a layout without extracted wires (the tree stage's database) is timed on placement estimates
if {!$extracted} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# buffers up to the port, the nearest clock gate and the port, for each clock net
proc trace_net {net} {
    global traced
    set key [$net getName]
    if {[info exists traced($key)]} { return $traced($key) }
    set found [list 0 none unclocked]
    foreach bterm [$net getBTerms] { set found [list 0 none [$bterm getName]] }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            lassign [trace_net [[$inst findITerm CLK] getNet]] depth gate port
            set found [list $depth [$inst getName] $port]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            lassign [trace_net [[$inst findITerm A] getNet]] depth gate port
            set found [list [expr {$depth + 1}] $gate $port]
        } else {
            set found [list 0 none $master]
        }
    }
    set traced($key) $found
    return $found
}

proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return {nan nan} }
    list $early $late
}

# one record for each clock pin
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set records {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    set kind [expr {[[$inst getMaster] getName] eq $sram_master ? "sram" : "register"}]
    set unit [regsub -all {\[[0-9]+\]} [lindex [split $name .] 0] {[*]}]
    lassign [trace_net [$iterm getNet]] depth gate port
    set gate [regsub -all {\[[0-9]+\]} [string map {\\ {} .u_cell {}} $gate] {[*]}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set times {}
    foreach corner [dict keys $corner_libs] { lappend times {*}[arrival $pin $corner] }
    lappend records [list $port $kind $name $unit $gate $depth $x $y {*}$times]
}

# per-pin table for later study
file mkdir $report_dir
set out [open $report_dir/clock_pins.tsv w]
puts $out [join [list clock kind instance unit gate depth x y \
    {*}[concat {*}[lmap corner [dict keys $corner_libs] { list ${corner}_early ${corner}_late }]]] \t]
foreach record $records { puts $out [join $record \t] }
close $out

# count, min, mean and max of one arrival column, per value of a key column
proc group_table {out records key column title} {
    set groups [dict create]
    foreach record $records { dict lappend groups [lindex $record $key] [lindex $record $column] }
    puts $out [format "%-44s %6s %7s %7s %7s %7s" $title count min mean max spread]
    foreach group [lsort -dictionary [dict keys $groups]] {
        set values [lsort -real [dict get $groups $group]]
        set low [lindex $values 0]
        set high [lindex $values end]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $out [format "%-44s %6d %7.3f %7.3f %7.3f %7.3f" $group [llength $values] $low $mean $high [expr {$high - $low}]]
    }
    puts $out ""
}

proc pin_line {record} {
    lassign $record port kind name unit gate depth x y
    format "%s at (%.1f, %.1f) um, %d buffers, gate %s" $name $x $y $depth $gate
}

# slow corner by late arrival (setup), fast corner by early arrival (hold); the arrivals follow
# the eight fields of a record, early and late for each corner
set out [open $report_dir/clock_report.txt w]
puts $out "layout $layout, [expr {$extracted ? "extracted" : "estimated"}] wires"
puts $out ""
set column 8
foreach corner [dict keys $corner_libs] {
    set early $column
    set late [expr {$column + 1}]
    incr column 2
    set side [expr {$corner eq "fast" ? "early" : "late"}]
    set chosen [expr {$side eq "early" ? $early : $late}]
    foreach clock [lsort -unique [lmap record $records { lindex $record 0 }]] {
        set mine [lsearch -all -inline -index 0 $records $clock]
        set registers [lsearch -all -inline -index 1 $mine register]
        if {![llength $registers]} continue
        set sorted [lsort -real -index $chosen $registers]
        set first [lindex $sorted 0]
        set last [lindex $sorted end]
        set middle [lmap record $registers { expr {([lindex $record $early] + [lindex $record $late]) / 2.0} }]
        puts $out "$clock, $corner corner, $side arrival (ns)"
        puts $out [format "%d registers, spread %.3f ns, %.3f ns midway between early and late" [llength $registers] \
            [expr {[lindex $last $chosen] - [lindex $first $chosen]}] \
            [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]]
        puts $out [format "earliest %.3f %s" [lindex $first $chosen] [pin_line $first]]
        puts $out [format "latest %.3f %s" [lindex $last $chosen] [pin_line $last]]
        puts $out ""
        group_table $out $mine 1 $chosen kind
        group_table $out $registers 3 $chosen unit
        group_table $out $registers 4 $chosen "clock gate"
        group_table $out $registers 5 $chosen "buffers from the port"
    }
}
close $out
