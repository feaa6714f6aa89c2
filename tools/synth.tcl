lassign $argv out_dir sdc top modes
set rtl_files [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count 8

# libraries, cells first since the first file sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# scan twins come in after the floorplan; the set-and-clear flop has no plain twin, so it stays usable
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers as written, so that the final netlist pairs with the RTL register by register
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# modules stay only so that every cell carries its owner's name, which the floorplan's regions use
set_keep_hierarchy -all -across

read_rtl -top $top -parameter MODES=$modes $rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/$top.v

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
