source flow/settings.tcl

# the extraction that sign-off uses: the kit's pattern rules (the platform's rcx_patterns.rules),
# the technology LEF's cut resistances, one model, and the capacitance scaled for the corner,
# maximum at slow and minimum at fast
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def [expr {[info exists ::env(EXTRACT_DEF)] ? $::env(EXTRACT_DEF) : "$flow_dir/final.def"}]

set corner $::env(VIEW_CORNER)
set scale [dict get {slow 1.12 fast 0.88} $corner]

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef [expr {[info exists ::env(EXTRACT_SPEF)] ? $::env(EXTRACT_SPEF) : "$::env(VIEW_DIR)/${design}_$corner.spef"}]
