# kit views as ORFS lays out IHP SG13G2, which are also the ones that sign-off reads
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram_master.lef]
set corner_libs [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/${sram_master}_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/${sram_master}_fast_1p32V_m55C.lib]]

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
set design [expr {[info exists ::env(FLOW_DESIGN)] ? $::env(FLOW_DESIGN) : "jerome_wfs"}]

# the speed grade is the block's module at a shorter clk_core period, with its own func constraints
set top [expr {$design eq "jerome_wfs_m3" ? "jerome_wfs_m3" : "jerome_wfs"}]
set func_sdc [expr {$design eq "jerome_wfs_143" ? "constraints/jerome_wfs_143_func.sdc" : "constraints/jerome_wfs_func.sdc"}]

# floorplan, common to every level
set core_margin 10.08
set target_utilization 0.62
set utilization_limit 0.75
set halo 40.0
set sram_width 784.48
set sram_height 191.34

# sizes, macro places in core coordinates, regions and pin stretches of each level. Each matrix bank
# has its tile's column (an entry of east_x) and row (of tile_pitch). Units named in unit_regions
# are held to their box, in core coordinates, during global placement.
switch -- $design {
    jerome_wfs - jerome_wfs_143 {
        # the SRAM columns fix the width: a 600 um west column, a 40 um halo, the middle SRAM
        # (784.48 um), two halos, two east SRAM columns with a 40 um channel, and a 65 um strip for
        # the raw-frame exit, so 3140 um. The height is fixed from the frozen netlist at 62% starting
        # utilization. By the cells' LEF areas it holds 1.753 mm2 of cells, 0.278 mm2 more once the
        # flops take their scan twins, and 1.801 mm2 of SRAMs: 3.833 mm2, which at 62% needs
        # 6.182 mm2 of core, 1968.6 um high, so 521 rows (1969.38 um). A mode tile is then a quarter
        # of that, with 221 um of logic over its SRAM and halos. The floorplan stage prints these
        # figures for the netlist at hand (reports/floorplan.txt).
        set core_width 3140.0
        set core_height 1969.4
        set middle_x 640.0
        set east_x [list 1465.0 2290.0]
        set tile_pitch [expr {$core_height / 4}]
        set mode_tiles {0 {0 0} 1 {1 0} 2 {0 1} 3 {1 1} 4 {0 2} 5 {1 2} 6 {0 3} 7 {1 3}}
        set tile_region_height {}
        set slope_lower_y [expr {$core_height / 2 + $halo}]
        set table_upper_y [expr {$core_height / 2 - $halo - $sram_height}]
        set table_lower_y 150.0
        set unit_regions {}
        set spread_pins {}
        set keep_input_buffers {}
        set density_regions {
            {west_column {0 0 600 1969.38}}
            {table_band {640 381.34 1424.48 713.35}}
            {slope_band {640 1256.03 1424.48 1738.04}}
            {tile_logic_0 {1465 231.34 2249.48 452.35}}
            {tile_logic_7 {2290 1708.38 3074.48 1929.38}}
            {east_strip {3114.48 0 3140.16 1969.38}}
        }
        set pin_regions {
            {pix_* left *}
            {raw_in_* left *}
            {raw_out_* right *}
            {rec_* top 1465-3140}
            {slope_* top 640-1425}
            {ring_* bottom 640-1425}
            {clk_* bottom 900-1100}
            {rst_* bottom 900-1100}
            {test_mode bottom 640-1425}
            {scan_* bottom *}
        }
    }
    jerome_wfs_m3 {
        # the columns of the block with three tiles in one east column: a 700 um west column, a halo,
        # the middle SRAM, a halo, the east SRAM and the 65 um strip for the raw-frame exit, so
        # 2415 um. The trial netlist holds 1.201 mm2 of cells, 0.208 mm2 more as scan twins, and
        # 1.051 mm2 of SRAMs: 2.460 mm2, which at 62% needs 3.969 mm2 of core, 1643.3 um high at
        # 2415 um, so 435 rows (1644.30 um).
        set core_width 2415.0
        set core_height 1644.4
        set middle_x 740.0
        set east_x [list 1565.0]
        # a third of the height, on the manufacturing grid, since the SRAMs' pins keep their offsets
        set tile_pitch 548.1
        set mode_tiles {0 {0 0} 1 {0 1} 2 {0 2}}
        # the placer keeps a region's rows for its own cells, so each MAC's region is only as high as
        # its 0.119 mm2 needs at 64% (236 um), and the rest of the tile is open to other logic
        set tile_region_height 236.0
        # the middle column's 639 um of logic between its four banks and six halos is split by the
        # cells' area with scan twins: 0.1436 mm2 for the window table and its threshold registers,
        # 0.1280 mm2 for the divider, the slope unit and the slope banks' controller. The table band
        # gets 338 um and the slope band 301 um, each about 54% full, as the block's table band is.
        set table_lower_y 0.0
        set table_upper_y 609.0
        set slope_lower_y [expr {$table_upper_y + $sram_height + 2 * $halo}]
        # the ring node, bridge and configuration registers (0.080 mm2) at the south end of the west
        # column, near the ring pins, at about 60%, and the raw-frame entry and exit registers in
        # strips at the west and east edges
        set unit_regions {
            {ring_host {u_ring_node.* u_ring_bridge.* u_config_regs.*} {0.0 0.0 700.0 190.0}}
            {raw_exit {u_raw_pipe.exit_*} {2389.48 0.0 2414.88 1644.30}}
            {raw_entry {u_raw_pipe.entry_*} {0.0 190.0 25.44 1644.30}}
        }
        # the 273 raw-frame inputs and outputs spread along the west and east edges, so that each
        # entry and exit register, one to a row in its strip, stands beside its pin
        set spread_pins {{raw_in_* left 200.0 1584.0} {raw_out_* right 60.0 1584.0}}
        # timed placement buffered pix_tag again ahead of its input buffers, which left the chip's
        # driver up to 0.14 pF of wire (run 54), so the data inputs keep theirs alone
        set keep_input_buffers {pix_* raw_in_* rec_ready ring_in_* slope_ready}
        set density_regions {
            {west_column {0 0 700 1644.30}}
            {ring_host {0 0 700 190}}
            {table_band {740 231.34 1524.48 569.0}}
            {slope_band {740 1111.68 1524.48 1412.96}}
            {tile_logic_0 {1565 231.34 2349.48 508.1}}
            {tile_logic_1 {1565 779.44 2349.48 1056.2}}
            {tile_logic_2 {1565 1327.54 2349.48 1604.30}}
            {west_strip {0 190 25.44 1644.30}}
            {east_strip {2389.48 0 2414.88 1644.30}}
        }
        set pin_regions {
            {pix_* left *}
            {raw_in_* left *}
            {raw_out_* right *}
            {rec_* top 1565-2415}
            {slope_* top 740-1525}
            {ring_* bottom 40-640}
            {clk_* bottom 560-700}
            {rst_* bottom 560-700}
            {test_mode bottom 0-700}
            {scan_* bottom *}
        }
    }
    default { error "no floorplan settings for $design" }
}

# the speed grade keeps the block's columns, tiles and outline, and the pins of release 1.1 as they
# are, since it is a drop-in part. Those pins are bunched (raw_in and raw_out over the south 280 um of
# the west and east edges), so the raw-frame entry and exit registers, 273 each or about 0.018 mm2,
# stand in boxes beside them several columns deep; the exit box reaches 440 um in from the east edge,
# because the tile SRAM beside the raw_out pins leaves only a 25 um strip of rows there, and a denser
# box overflowed the strip's vertical tracks at global routing (run 62). The record registers stand
# along the north edge above the top tiles. The slope pins lie over the north slope bank, so the
# slope stream's queue and output registers stand under that bank, below the pins; a box east of the
# bank sent the 64 outputs along the 12 um strip above it, which overflowed (run 62). (Placed trial
# at 7.0 ns, run 61: the exit registers missed raw_out's budget by up to 1.06 ns from 2 mm away, and
# rec_ready by 0.81 ns.) Every input keeps one buffer at its pin.
# Since release 1.4 every level places the pins of its first release from a table, so that a new
# layout stays a drop-in part: release 1.1's for the block and the speed grade, 1.2's for the
# derivative.
set pin_file [expr {$design eq "jerome_wfs_m3" ? "derivative/jerome_wfs_m3_pins.txt" : "flow/jerome_wfs_pins.txt"}]
if {$design eq "jerome_wfs_143"} {
    set unit_regions {
        {raw_entry {u_raw_pipe.entry_*} {0.0 0.0 110.0 290.0}}
        {raw_exit {u_raw_pipe.exit_*} {2700.0 0.0 3140.16 452.0}}
        {record_out {u_output_stage.g_slot* u_output_stage.rec_* u_output_stage.u_cg_rec_tag* u_output_stage.record_pending*
            u_output_stage.ev_rec*} {1465.0 1929.38 3140.16 1969.38}}
        {slope_out {u_output_stage.slope_* u_output_stage.g_queue* u_output_stage.queue_* u_output_stage.read_pointer*
            u_output_stage.write_pointer* u_output_stage.u_cg_slope_data*} {1000.0 1560.0 1424.48 1738.04}}
    }
    set keep_input_buffers {pix_* raw_in_* rec_ready ring_in_* slope_ready rst_* scan_en test_mode}
    lappend density_regions {raw_entry {0 0 110 290}} {raw_exit {2700 0 3140.16 452}} \
        {record_out {1465 1929.38 3140.16 1969.38}} {slope_out {1000 1560 1424.48 1738.04}}
}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# repair margins: sign-off's extraction reads some loads up to 11% above the flow's, and the SRAM
# inputs allow only 0.595 ns of slew at the slow corner
set design_margins {-slew_margin 20 -cap_margin 25 -max_wire_length 1000}

# routing: Metal2 carries most pin access, so global routing leaves it the most room
set signal_layers Metal2-TopMetal1
set top_routing_layer TopMetal1
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# placement: each MAC stays in its tile, above its SRAM's pins
set place_density 0.68
set mode_cells {g_mode\[%d\].*}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlhq_1 sg13g2_dlhr_1
    sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# reset and scan-enable trees
set tree_pins {RESET_B SET_B SCE}
set tree_least_sinks 64
set tree_buffers {sg13g2_buf_8 sg13g2_buf_16}
set tree_span 150.0
set tree_fanout 8
# above the leaves, no group wider than this half perimeter, and a trunk repeater every this
# distance, so that no reset wire spans the die (the router's crosstalk estimate, runs 19 to 21)
set tree_upper_span 1000.0
set tree_trunk_step 1000.0

# clock tree: the kit's fanout limit of 8 binds the tree as well
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_leaves 8
# an SRAM's clock-to-output takes 6.4 to 6.7 ns of the period at the slow corner, so its clock pin
# is built this far ahead of the registers (the moves up the tree gave 0.51 ns in run 22)
set sram_clock_lead 0.5
# at 7.0 ns the read capture missed by up to 0.59 ns with ideal clocks (run 61), so the speed grade's
# SRAM branch is built 0.85 ns ahead, near the 0.8 ns that the plan gives
if {$design eq "jerome_wfs_143"} { set sram_clock_lead 0.85 }
# every level above the registers' own nets gets the wide rule, because with plain wires the routed
# branches east of the middle column came out up to 0.1 ns later than the tree foresaw
set clock_ndr full
set hold_margin 0.1
set routed_hold_margin 0.03
# sign-off times the slow corner with wires about 11% over the extraction rules, which cost the long
# host buses up to 0.7 ns, so setup repairs on routed wires keep this much in hand
set routed_setup_margin 0.7
# the speed grade ends with a round on sign-off's own parasitics (flow/finish.tcl), to this margin
set signoff_rc_round [expr {$design eq "jerome_wfs_143"}]
set signoff_rc_setup_margin 0.1

# scan
set port_buffer sg13g2_buf_4
set scan_chains 16
set ring_chain 15
set chain_columns 5
set chain_rows 3
set chain_band 30.0
set sync_first_stages {*u_sync*.stage1* *u_reset*.stage1*}
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# options that only the layout tool at hand takes, by step; its own file in tools/ fills them
set step_options [dict create]
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} { source $::env(FLOW_HOOKS) }
proc step_options {step} {
    expr {[dict exists $::step_options $step] ? [dict get $::step_options $step] : {}}
}

# repeated set-up of every stage: libraries at both corners, then the stage's input
proc load_design {database} {
    global corner_libs platform
    define_corners {*}[dict keys $corner_libs]
    dict for {corner libs} $corner_libs {
        foreach lib $libs { read_liberty -corner $corner $lib }
    }
    read_db $database
    source $platform/setRC.tcl
    set_dont_use $::dont_use_cells
}

# the flow times func mode with the scan enable left free, so that shift paths get their hold
# repair too. Sign-off holds scan_en constant in both modes, so its own hold check is the flow's
# alone, and would only fill the enable tree with delay cells.
proc read_constraints {} {
    global func_sdc design
    read_sdc $func_sdc
    unset_case_analysis [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
    # freed, scan_en would meet the one-period bound of the crossing into clk_ring, counted from the
    # core clock's mean arrival (2.8 ns at 7.0 ns, run 62), on the way to the ring node's flops. No
    # mode times that setup at sign-off, where scan_en is a constant, so the speed grade leaves it out;
    # the released levels keep their flow as it was.
    if {$design eq "jerome_wfs_143"} { set_false_path -setup -from [get_ports scan_en] -to [get_clocks clk_ring] }
    # the chains' inputs are asynchronous in func mode, but shift mode times their hold from the
    # clocks at 0 ns, so the flow gives them that hold check to repair.
    unset_path_exceptions -hold -from [get_ports scan_in*]
    set_input_delay -min 0.0 -clock clk_core [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
        scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
        scan_in[14]}]
    set_input_delay -min 0.0 -clock clk_ring [get_ports {scan_in[15]}]
}
