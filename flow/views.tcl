source flow/settings.tcl

# one corner a session: with both loaded, the fast model would take the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
set step $::env(VIEW_STEP)
set view_dir $::env(VIEW_DIR)
define_corners $corner
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }

# the clock pin's early and late arrival of a rising edge
proc rising_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising arrival at [get_full_name $pin]: $text"
    }
    return [list $early $late]
}

proc load_layout {spef} {
    read_db $::flow_dir/final.odb
    read_spef $spef
    set ::clock_tree_built 1
}

# the model of the block as a cell, from the function mode's constraints without the input driving
# cell, so that the chip's own drivers are not counted twice
if {$step eq "model"} {
    load_layout $view_dir/${design}_$corner.spef
    set constraints [open $func_sdc]
    set filtered [open $::env(VIEW_WORK)/model_$corner.sdc w]
    foreach line [split [read $constraints] \n] {
        if {![string match set_driving_cell* $line]} { puts $filtered $line }
    }
    close $constraints
    close $filtered
    read_sdc $::env(VIEW_WORK)/model_$corner.sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
    exit
}

# a mode's constraints for the chip: each budget that counts from the registers' mean clock
# arrival is written as a number from the clock port, with this corner's arrival at the register
# that sign-off's helper takes as the reference
if {$step eq "sdc"} {
    set mode $::env(VIEW_MODE)
    load_layout $view_dir/${design}_$corner.spef
    set source [expr {$mode eq "func" ? $func_sdc : "constraints/jerome_wfs_$mode.sdc"}]
    read_sdc $source

    set file [open $source]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set references {}
    set out [open $view_dir/${design}_${mode}_$corner.sdc w]
    puts $out "# $mode mode at the $corner corner, written from $source by flow/views.tcl"
    foreach line $lines {
        if {[regexp {^source /opt/} $line]} {
            puts $out "set_propagated_clock \[all_clocks\]"
            continue
        }
        if {[regexp {^# budgets count from} $line]} {
            puts $out "# the budgets count from the clock ports, and the trees inside are timed as built"
            continue
        }
        if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
            set pin [lindex [at_mean_arrival $clock] 3]
            lassign [rising_arrival $pin] early late
            dict set references $variable [list $clock $early $late]
            puts $out [format "# %s reaches the reference register %s at %.3f ns early and %.3f ns late" \
                $clock [get_full_name $pin] $early $late]
            continue
        }
        if {[regexp {^set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\S+) (.+)$} $line -> kind variable side budget objects]} {
            lassign [dict get $references $variable] clock early late
            set arrival [dict get {max late min early} $side]
            set offset [set $arrival]
            set delay [expr {$kind eq "input" ? $budget + $offset : $budget - $offset}]
            puts $out [format "set_%s_delay -clock %s -%s %.3f %s" $kind $clock $side $delay $objects]
            continue
        }
        if {[regexp {at_mean_arrival|\{\*\}\$|/opt/} $line]} { error "$source: no rule for the line '$line'" }
        puts $out $line
    }
    close $out
    exit
}

# the abstract, written once. The writer blocks the metal layers in use; their cut layers are
# blocked as well, and TopMetal2 and TopVia2 stay free for the chip's grid.
if {$step eq "lef"} {
    read_db $flow_dir/final.odb
    set lef $view_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set die [[ord::get_db_block] getDieArea]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set outline [format "%g %g %g %g" [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
        [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
    set file [open $lef]
    set text [read $file]
    close $file
    set cuts {}
    foreach layer {Via1 Via2 Via3 Via4 TopVia1} { append cuts "    LAYER $layer ;\n     RECT  $outline ;\n" }
    set end "  END\nEND $top\n"
    set at [string last $end $text]
    if {$at < 0 || ![regexp {\n  OBS\n} $text]} { error "$lef: no obstruction block to extend" }
    set file [open $lef w]
    puts -nonewline $file [string cat [string range $text 0 $at-1] $cuts [string range $text $at end]]
    close $file
    exit
}

error "unknown view step $step"
