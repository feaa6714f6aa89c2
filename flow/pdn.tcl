source flow/settings.tcl
load_design $flow_dir/2_scan.odb

# supplies; the SRAM array supply joins the core supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on Metal1, TopMetal1 straps that are also the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 15.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: Metal5 straps across the upright Metal4 supply pins, joined to the TopMetal1 straps above
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
write_db $flow_dir/3_pdn.odb
