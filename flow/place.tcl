source flow/settings.tcl
load_design $flow_dir/3_pdn.odb
read_constraints
set_routing_layers -signal $signal_layers

# one region a mode tile for global placement, from the halo over its SRAM up to the halo under the
# next row, or as high as the settings allow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [regexp {g_mode\D*(\d+)} [$inst getName] -> mode]} {
        dict set srams $mode $inst
    }
}
dict for {mode sram} $srams {
    set box [$sram getBBox]
    set top [expr {min([$core yMax], [$box yMax] + int($tile_pitch * $dbu) - int($sram_height * $dbu)) - int($halo * $dbu)}]
    if {$tile_region_height ne ""} {
        set top [expr {min($top, [$box yMax] + int(($halo + $tile_region_height) * $dbu))}]
    }
    set region [odb::dbRegion_create $block mode_tile_$mode]
    odb::dbBox_create $region [$box xMin] [expr {[$box yMax] + int($halo * $dbu)}] [$box xMax] $top
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region mode_tile_$mode]
    set members 0
    foreach inst [$block getInsts] {
        if {$inst ne $sram && [string match [format $mode_cells $mode] [string map {\\ ""} [$inst getName]]]} {
            $group addInst $inst
            incr members
        }
    }
    puts "region mode_tile_$mode: $members cells"
}

# units held to their part of a column, as the settings of the level give them
foreach unit $unit_regions {
    lassign $unit name patterns box
    set region [odb::dbRegion_create $block $name]
    lassign [lmap value $box { expr {int($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region [expr {[$core xMin] + $x0}] [expr {[$core yMin] + $y0}] \
        [expr {[$core xMin] + $x1}] [expr {[$core yMin] + $y1}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set plain [string map {\\ ""} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $plain]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts "region $name: $members cells"
}

# synthesis buffers were chosen before the cells had places; the repairs choose them anew
remove_buffers

# every port that switches gets its own buffer; the scan ports get theirs with the chains. Where the
# settings ask, timed placement leaves the nets from the pins to those buffers alone, so that each
# input keeps one buffer, which then stands at its pin.
buffer_ports
set kept_nets {}

# inputs under case analysis get no buffer from buffer_ports; where the settings keep every input's
# buffer, they get one here
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
    if {[llength [$net getITerms]] == 1 && [string match input* [[[lindex [$net getITerms] 0] getInst] getName]]} continue
    if {[string match clk_* [$bterm getName]] || [string match scan_in* [$bterm getName]]} continue
    if {1 ni [lmap pattern $keep_input_buffers { string match $pattern [$bterm getName] }]} continue
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] input_[$bterm getName]]
    set inner [odb::dbNet_create $block [$bterm getName]_buffered]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    puts "pin buffer added on [$bterm getName]"
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} continue
    if {1 ni [lmap pattern $keep_input_buffers { string match $pattern [$bterm getName] }]} continue
    if {[string match input* [[[lindex [$net getITerms] 0] getInst] getName]]} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}

# a first placement by wire length alone gives the reset and scan-enable trees their places; the
# timed placement then goes on from there with the trees built, so that its repairs see them.
global_placement -density $place_density
source flow/fanout_trees.tcl
set tree_nets [build_fanout_trees $tree_pins $tree_least_sinks $tree_buffers $tree_fanout $tree_span \
    $tree_upper_span $tree_trunk_step]

# a tie cell beside each tied SRAM pin, since one tie across an SRAM's inputs breaks their slew limit
set ties 0
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $sram_master} continue
    foreach pin [$sram getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$pin isOutputSignal]} continue
        set tie [tree_driver [tree_root $net]]
        if {$tie eq "" || ![string match sg13g2_tie* [[$tie getMaster] getName]]} continue
        foreach iterm [$tie getITerms] { if {[$iterm isOutputSignal]} { set output [[$iterm getMTerm] getName] } }
        set own [odb::dbInst_create $block [$tie getMaster] "[$tie getName]_pin_$ties"]
        set box [$pin getBBox]
        $own setLocation [$box xMin] [$box yMin]
        $own setPlacementStatus PLACED
        set wire [odb::dbNet_create $block "[$own getName]_net"]
        [$own findITerm $output] connect $wire
        $pin disconnect
        $pin connect $wire
        incr ties
    }
}
puts "tie cells for SRAM pins: $ties"

global_placement -timing_driven -incremental -density $place_density

# the timed placement moves the flops, so the same trees are built again from where they now stand
build_fanout_trees $tree_pins $tree_least_sinks $tree_buffers $tree_fanout $tree_span $tree_upper_span \
    $tree_trunk_step $tree_nets

# the regions have done their work; the clock tree and the repairs need room inside the tiles
foreach region [$block getRegions] {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
}

# each input's buffer stands at its pin. Placed by wire length, the buffers of the raw-frame entry
# sat up to 1200 um from their pins, and the chip's drivers saw up to 0.22 pF of wire there.
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match input* [$buffer getName]]} continue
    set pin [$bterm getBBox]
    set master [$buffer getMaster]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr moved
}
puts "input buffers at their pins: $moved"

# antenna repair may still need a diode on those nets
foreach net $kept_nets { $net setDoNotTouch 0 }

write_db $flow_dir/4_place.odb
