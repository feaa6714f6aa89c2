source flow/settings.tcl

# the flat layout as sign-off times it, one corner a session
set corner $::env(VIEW_CORNER)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
define_corners $corner
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_def $flow_dir/final.def
read_spef $::env(VIEW_DIR)/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# worst setup and hold slack at every port but the clocks
set out [open $::env(VIEW_OUT) w]
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk_core clk_ring}} continue
    puts $out "$name [get_property $port slack_max] [get_property $port slack_min]"
}
close $out
