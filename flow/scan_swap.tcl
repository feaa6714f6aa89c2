source flow/settings.tcl
load_design $flow_dir/1_floorplan.odb
read_constraints

# every flop becomes its scan twin, with the scan enable on SCE; SCD waits for the stitch after placement
set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    set twin [$db findMaster [dict get $scan_twins $master]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    [$inst findITerm SCE] connect $scan_en
    incr swapped
}

# flops that synthesis already took as scan cells get the enable too
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set sce [$inst findITerm SCE]
    if {[$sce getNet] eq $scan_en} continue
    $sce disconnect
    $sce connect $scan_en
    [$inst findITerm SCD] disconnect
    incr swapped
}
puts "scan swap: $swapped flops"

write_db $flow_dir/2_scan.odb
