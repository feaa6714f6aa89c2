proc tree_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}

proc is_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }

# the net above a chain of repair buffers; a buffer right behind a port stays as the port's own
proc tree_root {net} {
    while 1 {
        set driver [tree_driver $net]
        if {$driver eq "" || ![is_buffer $driver]} { return $net }
        set upper [[$driver findITerm A] getNet]
        if {[llength [$upper getBTerms]]} { return $net }
        set net $upper
    }
}

proc tree_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            lappend found $inst
            lappend found {*}[tree_buffers [[$inst findITerm X] getNet]]
        }
    }
    return $found
}

proc tree_split {sinks fanout span} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] == 1 || ([llength $sinks] <= $fanout && $width + $height <= $span)} { return [list $sinks] }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [tree_split [lrange $sorted 0 $half-1] $fanout $span] [tree_split [lrange $sorted $half end] $fanout $span]
}

# reset and scan-enable nets reach nearly every flop, and the repairs string their buffers in
# long chains. These nets get a tree of their own after a first placement instead: sinks are split
# by place into groups of at most $tree_fanout (leaves also within $tree_span of half perimeter),
# each group gets a buffer at its centre, and the buffers are grouped again, one size larger at
# each level, up to one top buffer and a root buffer beside the driver. The tree's nets and
# buffers are then dont_touch, since repairs sized its leaves down past their load limit.
#
# Above the leaves, groups are also held within $upper_span of half perimeter, so that no upper
# branch spans the die: a sink alone in its group goes up a level unbuffered, and where no two
# sinks fit together the limit doubles for that level. The trunk from the root buffer gets a
# repeater every $trunk_step of distance.
proc build_tree {net buffers fanout span upper_span trunk_step} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set span [expr {round($span * $units)}]
    set upper_span [expr {round($upper_span * $units)}]
    set trunk_step [expr {round($trunk_step * $units)}]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
    set count 0
    set level 0
    set branches {}
    set buffers_made {}
    while {[llength $sinks] > 1} {
        set master [[ord::get_db] findMaster [lindex $buffers [expr {min($level, [llength $buffers] - 1)}]]]
        set next {}
        if {$level == 0} {
            set groups [tree_split $sinks $fanout $span]
        } else {
            set limit $upper_span
            while {[llength [set groups [tree_split $sinks $fanout $limit]]] == [llength $sinks]} {
                set limit [expr {2 * $limit}]
            }
        }
        foreach group $groups {
            if {$level > 0 && [llength $group] == 1} {
                lappend next [lindex $group 0]
                continue
            }
            set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group]))}]
            set inst [odb::dbInst_create $block $master ${name}_tree_$count]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend buffers_made $inst
            set branch [odb::dbNet_create $block ${name}_branch_$count]
            [$inst findITerm X] connect $branch
            lappend branches $branch
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $branch
            }
            lappend next [list [$inst findITerm A] $x $y]
            incr count
        }
        set sinks $next
        incr level
    }

    # a root buffer beside the driver takes the long wire to the top of the tree
    set driver [tree_driver $net]
    if {$driver ne ""} {
        lassign [$driver getLocation] x y
    } else {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set x [$box xMin]
        set y [$box yMin]
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $buffers end]] ${name}_tree_root]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend buffers_made $inst
    [$inst findITerm A] connect $net
    lassign [lindex $sinks 0] top top_x top_y
    set repeaters [expr {int((abs($top_x - $x) + abs($top_y - $y)) / $trunk_step)}]
    set driver $inst
    for {set step 1} {$step <= $repeaters + 1} {incr step} {
        set trunk [odb::dbNet_create $block ${name}_trunk[expr {$step > 1 ? "_$step" : ""}]]
        [$driver findITerm X] connect $trunk
        lappend branches $trunk
        if {$step > $repeaters} break
        set driver [odb::dbInst_create $block [$inst getMaster] ${name}_tree_repeater_${step}_of_$repeaters]
        $driver setLocation [expr {round($x + ($top_x - $x) * $step / ($repeaters + 1.0))}] \
            [expr {round($y + ($top_y - $y) * $step / ($repeaters + 1.0))}]
        $driver setPlacementStatus PLACED
        lappend buffers_made $driver
        [$driver findITerm A] connect $trunk
    }
    $top connect $trunk
    foreach branch $branches { $branch setDoNotTouch 1 }
    foreach inst $buffers_made { $inst setDoNotTouch 1 }
    return [llength $buffers_made]
}

proc fanout_tree_roots {pins least} {
    set roots {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            dict incr roots [tree_root [$iterm getNet]]
        }
    }
    set found {}
    dict for {root sinks} $roots {
        set driver [tree_driver $root]
        if {$sinks < $least || ($driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]])} continue
        dict set found $root $sinks
    }
    return $found
}

# builds a tree on each net with at least $least sinks, or, given $only, again on those nets alone;
# returns the nets' names
proc build_fanout_trees {pins least buffers fanout span upper_span trunk_step {only {}}} {
    set built {}
    dict for {root sinks} [fanout_tree_roots $pins $least] {
        if {[llength $only] && [lsearch -exact $only [$root getName]] < 0} continue
        lappend built [$root getName]
        set removed [tree_buffers $root]
        $root setDoNotTouch 0
        foreach inst $removed {
            $inst setDoNotTouch 0
            [[$inst findITerm X] getNet] setDoNotTouch 0
        }
        if {[llength $removed]} { remove_buffers [lmap inst $removed { $inst getName }] }
        set added [build_tree $root $buffers $fanout $span $upper_span $trunk_step]
        $root setDoNotTouch 1
        puts "fanout tree [$root getName]: $sinks sinks, [llength $removed] buffers removed, $added placed"
    }
    return $built
}
