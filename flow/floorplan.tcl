source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
    foreach lib $libs { read_liberty -corner $corner $lib }
}
read_verilog $::env(SYNTH_NETLIST)
link_design $top
read_constraints
source $platform/setRC.tcl

# core size from the synthesized area
set block [ord::get_db_block]
set db [ord::get_db]
proc master_area {master} { expr {[$master getWidth] * [$master getHeight] / 1e6} }
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    }
}
set needed_height [expr {($cell_area + $scan_area + $macro_area) / $target_utilization / $core_width}]
file mkdir $report_dir
set report [open $report_dir/floorplan.txt w]
puts $report [format "standard cells %.0f um2, scan twins %.0f um2 more, macros %.0f um2" $cell_area $scan_area $macro_area]
puts $report [format "core width %.1f um, height at %.0f%% utilization %.1f um, set %.1f um" \
    $core_width [expr {100 * $target_utilization}] $needed_height $core_height]

# die and rows; the core is a whole number of sites and rows, and its corner lies on both the
# site and the row grid, so that the tracks meet the cells' pins
set site_width 0.48
set row_height 3.78
set width [expr {round($core_width / $site_width) * $site_width}]
set height [expr {int($core_height / $row_height) * $row_height}]
set origin_x [expr {round($core_margin / $site_width) * $site_width}]
set origin_y [expr {ceil($core_margin / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$width + 2 * $origin_x}] [expr {$height + 2 * $origin_y}]] \
    -core_area [list $origin_x $origin_y [expr {$origin_x + $width}] [expr {$origin_y + $height}]]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core dy] / double($dbu)}]
puts $report [format "core %.2f x %.2f um at (%.2f, %.2f)" [expr {[$core dx] / double($dbu)}] $core_top $core_x $core_y]

# tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
# topMetal1 wires are as wide as their spacing (1.64 um), so neighbours on the LEF's 2.28 um pitch
# break the spacing rule; every other slot of 3.28 um keeps them apart
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2

# macros: the owner's name decides the place, R0 with pins down or MX with pins up
set slope_upper_y [expr {$core_top - $sram_height}]
proc sram_place {name} {
    global middle_x east_x tile_pitch mode_tiles slope_upper_y slope_lower_y table_upper_y table_lower_y
    set side [expr {[string match *u_bank_even* $name] ? "upper" : "lower"}]
    if {[string match *u_recon_ctrl* $name]} {
        return [expr {$side eq "upper" ? [list $middle_x $slope_upper_y R0] : [list $middle_x $slope_lower_y MX]}]
    }
    if {[string match *u_window_table* $name]} {
        return [expr {$side eq "upper" ? [list $middle_x $table_upper_y R0] : [list $middle_x $table_lower_y MX]}]
    }
    if {[regexp {g_mode\D*(\d+)} $name -> mode]} {
        lassign [dict get $mode_tiles $mode] column row
        return [list [lindex $east_x $column] [expr {$row * $tile_pitch}] MX]
    }
    error "no place for SRAM $name"
}
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    lassign [sram_place [$inst getName]] x y orientation
    place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts $report [format "%-45s %8.2f %8.2f %s" [$inst getName] $x $y $orientation]
    incr placed
}
puts $report "$placed SRAMs placed"
close $report

# keep-outs: no rows within the halo
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins that the settings spread evenly along their stretch, each facing a register of its own; the
# others are placed around them
set die [$block getDieArea]
foreach spread $spread_pins {
    lassign $spread pattern edge low high
    set names [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    set step [expr {($high - $low) / [llength $names]}]
    set along [expr {($edge in {left right} ? $core_y : $core_x) + $low + $step / 2}]
    foreach name $names {
        switch -- $edge {
            left { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
            right { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
            bottom { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
            top { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
        }
        set layer [expr {$edge in {left right} ? $pin_layer_horizontal : $pin_layer_vertical}]
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set along [expr {$along + $step}]
    }
    puts "[llength $names] pins $pattern spread on the $edge edge, $step um apart"
}

# pins by interface
foreach region $pin_regions {
    lassign $region pattern edge stretch
    if {$stretch ne "*"} {
        lassign [split $stretch -] low high
        set offset [expr {$edge in {top bottom} ? $core_x : $core_y}]
        set stretch [format "%.2f-%.2f" [expr {$low + $offset}] [expr {$high + $offset}]]
    }
    set_io_pin_constraint -pin_names [get_ports $pattern] -region $edge:$stretch
}
if {$pin_file eq ""} {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
} else {
    # a drop-in level takes its pins as they are, from a table of name, layer and rectangle
    set tech [ord::get_db_tech]
    set placed 0
    foreach line [split [string trim [exec grep -v {^#} $pin_file]] \n] {
        lassign $line name layer_name x0 y0 x1 y1
        set bterm [$block findBTerm $name]
        set layer [$tech findLayer $layer_name]
        if {$bterm eq "NULL" || $layer eq "NULL"} { error "$pin_file: no port or layer for '$line'" }
        foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        $bpin setPlacementStatus PLACED
        incr placed
    }
    set ports [llength [lsearch -all -not -regexp [lmap bterm [$block getBTerms] { $bterm getSigType }] {POWER|GROUND}]]
    if {$placed != $ports} { error "$pin_file: $placed pins for $ports ports" }
    puts "$placed pins placed from $pin_file"
}

write_db $flow_dir/1_floorplan.odb
