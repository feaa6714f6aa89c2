set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF)
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 2000}]
save_image -width $width $::env(PNG)
