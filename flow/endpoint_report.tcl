source flow/settings.tcl

# the placed layout with ideal clocks, or with ENDPOINT_STAGE=cts the one after the clock tree
set stage [expr {[info exists ::env(ENDPOINT_STAGE)] ? $::env(ENDPOINT_STAGE) : "placed"}]
load_design $flow_dir/[dict get {placed 6_placed.odb cts 7_cts.odb grt 8_grt.odb} $stage]
if {$stage ne "placed"} { set ::clock_tree_built 1 }
read_constraints
if {$stage ne "placed"} { set_propagated_clock [all_clocks] }

# with ideal clocks the SRAM clock pins get the lead that the tree will build (flow/cts.tcl)
if {$stage eq "placed"} {
    set_clock_latency [expr {-$sram_clock_lead}] [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "name == A_CLK"]
}
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# every setup endpoint within a nanosecond of failing at the slow corner, with its worst path's
# start, ideal clocks and estimated wires, for the classes of scripts/endpoint_classes.py
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 200000 -endpoint_path_count 1 -slack_max 1.0]
file mkdir $report_dir
set out [open $report_dir/endpoints_$stage.txt w]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%.3f %s %s" [get_property $path slack] $start $end]
}
close $out

# the worst path of a few stages that the classes do not show in full
set detail $report_dir/endpoint_paths_$stage.txt
report_checks -path_delay max -scenes slow -from [get_pins g_mode[7].u_mode_mac.u_bank.u_sram/A_DOUT*] -fields {slew capacitance fanout} -digits 3 > $detail
report_checks -path_delay max -scenes slow -through [get_pins -hierarchical u_centroid_div.g_stage*] -digits 3 >> $detail
