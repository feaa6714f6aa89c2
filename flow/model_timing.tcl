source flow/settings.tcl

# the timing model in place of the layout, as the chip reads it: the model's checks hold the block's
# derates and its delay arcs do not, so the chip's derates apply to those arcs
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
define_corners $corner
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_liberty $view_dir/${design}_$corner.lib

# a chip that wires every port of the block to a port of its own
set netlist [open $flow_dir/final.v]
set ports {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\S+\])?\s*(\w+);} $line -> direction range name]} {
        lappend ports [list $direction $range $name]
    } elseif {[regexp {^\s*wire\s} $line]} {
        break
    }
}
close $netlist
set wrapper [open $::env(VIEW_WORK)/model_chip_$corner.v w]
puts $wrapper "module chip ([join [lmap port $ports { lindex $port 2 }] {, }]);"
foreach port $ports { puts $wrapper "  [lindex $port 0] [lindex $port 1] [lindex $port 2];" }
puts $wrapper "  $top block ([join [lmap port $ports { string cat .[lindex $port 2] ( [lindex $port 2] ) }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $::env(VIEW_WORK)/model_chip_$corner.v
link_design chip
read_sdc $view_dir/${design}_func_$corner.sdc

# worst setup and hold slack at every port but the clocks
set out [open $::env(VIEW_OUT) w]
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk_core clk_ring}} continue
    puts $out "$name [get_property $port slack_max] [get_property $port slack_min]"
}
close $out
