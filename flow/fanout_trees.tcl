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
proc build_tree {net buffers fanout span} {
    set block [ord::get_db_block]
    set span [expr {round($span * [$block getDbUnitsPerMicron])}]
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
        foreach group [tree_split $sinks $fanout [expr {$level ? 1 << 40 : $span}]] {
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
    set trunk [odb::dbNet_create $block ${name}_trunk]
    [$inst findITerm X] connect $trunk
    [lindex $sinks 0 0] connect $trunk
    [$inst findITerm A] connect $net
    lappend branches $trunk
    foreach branch $branches { $branch setDoNotTouch 1 }
    foreach inst $buffers_made { $inst setDoNotTouch 1 }
    return [incr count]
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

proc build_fanout_trees {pins least buffers fanout span} {
    dict for {root sinks} [fanout_tree_roots $pins $least] {
        set removed [tree_buffers $root]
        if {[llength $removed]} { remove_buffers [lmap inst $removed { $inst getName }] }
        $root setDoNotTouch 0
        set added [build_tree $root $buffers $fanout $span]
        $root setDoNotTouch 1
        puts "fanout tree [$root getName]: $sinks sinks, [llength $removed] buffers removed, $added placed"
    }
}

# the timed placement moves the flops after the trees are built, and a tree buffer can end up far
# from its loads, with a long wire that its neighbours couple into. Each pass moves every buffer to
# the center of its loads, so after one pass a level the upper buffers follow the ones below them;
# the legalizer then finds each a site.
proc center_tree_buffers {levels} {
    set buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch] && [regexp {_tree_\d+$} [$inst getName]]} { lappend buffers $inst }
    }
    for {set pass 0} {$pass < $levels} {incr pass} {
        foreach inst $buffers {
            set x 0.0
            set y 0.0
            set loads 0
            foreach iterm [[[$inst findITerm X] getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [[$iterm getInst] getLocation] load_x load_y
                set x [expr {$x + $load_x}]
                set y [expr {$y + $load_y}]
                incr loads
            }
            if {$loads} { $inst setLocation [expr {round($x / $loads)}] [expr {round($y / $loads)}] }
        }
    }
    return [llength $buffers]
}
