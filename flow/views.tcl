source flow/settings.tcl

# one corner a session: with both loaded, the fast model would take the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
define_corners $corner
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db $flow_dir/final.odb
source $platform/setRC.tcl
set ::clock_tree_built 1

# a mode's constraints with the budgets resolved, for the chip's timing
if {[info exists ::env(VIEW_MODE)]} {
    read_sdc constraints/jerome_wfs_$::env(VIEW_MODE).sdc
    write_sdc -no_timestamp $view_dir/jerome_wfs_$::env(VIEW_MODE).sdc
    exit
}

# the model's arcs must not include the slow library's input driver, so the constraints are read
# without set_driving_cell
set constraints [open $func_sdc]
set filtered [open $view_dir/func_no_driver.sdc w]
foreach line [split [read $constraints] \n] {
    if {![string match set_driving_cell* $line]} { puts $filtered $line }
}
close $constraints
close $filtered
read_sdc $view_dir/func_no_driver.sdc
set_propagated_clock [all_clocks]
read_spef $flow_dir/final.spef
write_timing_model -library_name jerome_wfs_$corner $view_dir/jerome_wfs_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/jerome_wfs.lef
}
