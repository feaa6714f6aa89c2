Release 1.4.1: register fanout of the derivative and the speed grade
====================================================================

Cause
-----

Release 1.4 computes the grid verdict from the grid registers of the same cycle, so the pitch register px also feeds the span multiplier and the pitch bounds. In the derivative and the speed grade u_config_regs.px[11] then drove 18 and 17 loads, against the limit of 16 (release 1.4's run 108)::

    fanout: 14327 registers, largest load 18 (u_config_regs.px[11]$_DFF_PP0_), limit 16; pins not counted: A_CLK, CLK, RESET_B, SCD, SCE, SET_B
    fanout: FAIL, 1 registers over 16 loads

The block kept 16.

Fix
---

The grid check reads px_check, a copy of px that the same write loads with the same reset value, in the derivative's and the speed grade's patches. The block's sources and layout are those of release 1.4. Both layouts were built anew by make with the pins of their tables (runs 117 and 118):

=============== ====== ============ =========== ============== ==========================================
Configuration   Run    Setup (ns)   Hold (ns)   Largest load   Router violations, unrouted nets
=============== ====== ============ =========== ============== ==========================================
derivative      117    +0.814       +0.077      16             0, 0
speed grade     118    +0.139       +0.077      16             0, 0
=============== ====== ============ =========== ============== ==========================================

The figures are the flow's own. The largest load on both is now a window-table select copy, u_window_table.ref_bank_q2_c5.

Function checks and mutants
---------------------------

The function checks (``--only lock,design,bench,coverage,mutants``) passed on both (runs 119 and 120). The copy moves the control mutants of the default draws and of the speed grade's seed-2 draw by one number, with the same survivors:

=============== ========== ============ ================ ==============================
Configuration   Run        All mutants  Control mutants  Survivors
=============== ========== ============ ================ ==============================
derivative      119        29 of 30     18 of 20         10, 101, 106
speed grade     120        27 of 30     19 of 20         7, 11, 18, 101
speed, seed 1   122        27 of 30     17 of 20         16, 20, 21, 91, 101, 105
speed, seed 2   123        25 of 30     18 of 20         1, 4, 11, 21, 26, 103, 107
=============== ========== ============ ================ ==============================

The four rows of tb/pending (7, seed 1's 105, seed 2's 1 and 4) name the same mutants at the same lines. Seed 2 stays one under the bar, as in releases 1.3.1 and 1.4.

Equivalence test of the derivative
----------------------------------

On release 1.4's derivative the test's OR2 before slope_valid was found not equivalent once and ended inconclusive once. On run 117's netlist the search took an OR2 before rec_valid first, and the checker ended inconclusive after 728 s (run 124)::

    diagnosis: suspect: u_output_stage._1111_ (sg13g2_and2_1) net u_output_stage._0496_, should be the golden's _1321_; a change here can mend all
    diagnosis: no trace: no run was found that reaches a case in which the designs part; 3890 registers of the golden stayed unknown
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

It names the damaged gate but finds no run from an arbitrary start that reaches it. The ring node holds a few hundred registers, and with the AND2 before ring_out_valid turned into an OR2 the checker found the difference in 73 s (``Verdict: NOT-EQUIVALENT (exit 1)``). The test now names that output (EQUIV_SWAP_PORT, commits 38346b9 and 1aaf877). In ``make m3-verify`` (run 126) every own check of the derivative and every test passed, the equivalence test, scan-shift and reset-from-unknown included. ``make speed-verify`` passed likewise (run 127), its test with the NAND2 before rec_valid.

Crossings, views and records
----------------------------

The derivative's structure, crossings and rtl checks passed on run 117's netlist (run 125), with the listed crossing of scheme other. The hand-off views of both were written and agree with their layouts, and the check's test failed on every damaged case (runs 121 and 129). The record runs (``--only bench,size,placement,routing,power,slack,sdc,constrained,exceptions,goals --record``) wrote the figures to runs/signoff.csv:

=============== ====== ============ =========== =========== =============== ==================
Configuration   Run    Setup (ns)   Hold (ns)   Power (mW)  Synthesized     Release 1.4 setup
=============== ====== ============ =========== =========== =============== ==================
derivative      128    +0.774       +0.071      54.5        65,508          +0.290
speed grade     130    +0.024       +0.084      69.7        101,880         +0.157
=============== ====== ============ =========== =========== =============== ==================

The speed grade's worst path runs from the host stage's u_host_stage.hb_wdata[33] to mode 7's host_wdata[33], across the die to the farthest tile. It meets the 7.0 ns period by 24 ps. No change was made for it.

Release run (run 131)
---------------------

Run 131 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 4d9ee78 beside the project's checkout, with an empty build folder. It rebuilt the three layouts with final DEFs equal to flow/released_defs.sha256 and took 2 hours 57 minutes:

=============== =========== =========== =========== ======== ======== ====================== ========================
Configuration   func setup  func hold   shift setup Power    Skew     IR drop, VDD and VSS   Sign-off
                (ns)        (ns)        (ns)        (mW)     (ns)
=============== =========== =========== =========== ======== ======== ====================== ========================
block           +0.551      +0.067      +4.681      61.1     0.267    0.090%, 0.118%         PASS, 30 passed
derivative      +0.774      +0.071      +5.277      54.5     0.227    0.063%, 0.065%         PASS, 30 passed
speed grade     +0.024      +0.084      +4.782      69.7     0.482    0.075%, 0.071%         FAIL: clocks, electrical
=============== =========== =========== =========== ======== ======== ====================== ========================

The speed grade's failures::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap30907/X 328.6 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 410.13 ps (at most 150), g_mode[3].u_mode_mac.engine_address[3]$_DFF_P_/CLK; 3 of 19903 pins over

The buffer max_cap30907 is an sg13g2_buf_1 (limit 0.3 pF) that the flow judged on its own extraction, under sign-off's slow parasitics. The clock leaf clknet_leaf_669_clk_core, an sg13g2_buf_16, serves five engine_address registers of mode tile 1 and three of tile 3, so its wire crosses between the tiles, and its far pins also set the skew of 0.482 ns. Every own script and test passed on all three layouts, and the views of all three agree with them.

ECO trial (run 133): flow/eco.tcl with an edit script ``replace_cell [get_cells max_cap30907] sg13g2_buf_2`` on the speed grade's routed database, eight threads, gave no router violation and no antenna report line, with the flow's slack unchanged (+0.139 ns setup, +0.077 ns hold). It was not signed off, the clock leaf was not mended, and neither is part of the build.

Continuous integration's script passed in 25 minutes on a clean clone of commit 4d9ee78 with an empty HOME (run 132, ``CI EXIT 0``).

ECO round on sign-off's parasitics (runs 134 to 143)
----------------------------------------------------

Cause. The speed grade's finish round repairs on the routed layout's parasitics as sign-off extracts them, then routes its own changes, and nothing reads those parasitics again. On the hand-off extraction of run 118's final DEF (the views' slow file) the flow's timer reproduced both failures of run 131: max_cap30907/X at 0.33 pF against 0.30, and four register clock pins over 150 ps at the slow corner, the three engine_address registers of tile 3 at 491 ps and tile 2's host_read_done_c3 at 189 ps (all other register clock pins under 150 ps). The flow's own extraction gave max_cap30907's net 299.8 fF, the hand-off extraction 326.1 fF. The net runs 1,898 um, west on Metal5 over tile 3's SRAM to the channel at x = 2,273 um and back to the east strip, for two pins 250 um apart. The clock leaf clknet_leaf_669_clk_core has 2,663 um of wire for eight pins, three of them 290 um away across tile 3's SRAM.

Fix. flow/signoff_rc_eco.tcl, a stage of the speed grade alone after its finish, which now writes to build/jerome_wfs_143/flow/finish. make extracts the finished DEF with flow/extract.tcl into finish/final_rc, and the round reads those files, moves every register clock pin over 150 ps at the slow corner to the nearest register leaf of the same root with room, repairs as the finish round does, and routes. The finish in its new folder rebuilt run 131's DEF exactly (8a72e528...).

Run 134, the first version, moved the three engine_address pins to the nearest leaf with an sg13g2_buf_8 or buf_16 driver, clknet_leaf_37_clk_core, which also clocks tile 3's SRAM. A trial before it had taken the nearest leaf of any driver, and an sg13g2_buf_2 leaf that took host_read_done_c3 from 174 um away rose to 222 ps on all six pins, on the hand-off parasitics. Run 135 (``--only clocks,electrical`` on run 134's layout) passed both: 0 capacitance pins over, a clock slew of 64.3 ps at most. But its clock skew figure was 1.009 ns: the three pins arrived at 1.877 ns on the SRAM branch, which is built 0.85 ns ahead, against a register mean of 2.690 ns. The record run 136 and the own checks and views (runs 137 and 138) passed on that layout. The release run 139 on a clean clone of 94ea1e0 was stopped after its slack item, because the layout was to change.

Run 140 keeps to leaves whose sinks are all registers, and allows a weaker driver only within 100 um. The three pins join clknet_leaf_675_clk_core with their sibling address registers (an sg13g2_buf_2 40 to 73 um away), and host_read_done_c3 joins clknet_leaf_670_clk_core (an sg13g2_buf_16 175 um away). The repairs resized five cells (max_cap30907 and load_slew13777 to sg13g2_buf_2, rebuffer6825 to sg13g2_inv_2, among them), added max_cap36804 to max_cap36806 and 17 hold cells, and the router ended with 0 violations and no unrouted net. The flow's own timing gives +0.139 ns setup and +0.077 ns hold. On the hand-off extraction of its DEF the flow's timer, with scan_en held at 0 as sign-off holds it, gives +0.115 ns setup and +0.084 ns hold, no capacitance over its limit, no register clock pin over 150 ps, and the moved pins at 3.008 ns beside engine_address[0] of their leaf at 3.006 ns (slow corner, rising edge). Final DEF 9ad951d9..., now in flow/released_defs.sha256.

Release run of the speed grade (runs 144 to 147)
------------------------------------------------

Run 144 cloned commit 57d8c0a to a folder beside the project's checkout with an empty build folder and ran ``make -j3 released-defs`` and ``make released-defs-test``: the three final DEFs were rebuilt equal to flow/released_defs.sha256 (block c8c5695b..., derivative 7fffcf58..., speed grade 9ad951d9...), and the damaged DEF failed. The clone was then brought to commit a7a73ba, which adds run 141's figures to runs/signoff.csv and changes documents, and run 145 ran ``make released-defs`` (nothing rebuilt) and ``make signoff-speed SIGNOFF_FLAGS=--release``::

    SIGNOFF PASS jerome_wfs_143: 30 passed; not applicable: frozen, rebuilt, levels, faults

    capacitance/func/slow_1p08V_125C 0 pins over; worst g_mode[1].u_mode_mac.u_bank.u_sram/A_DOUT[50] 13.43 fF (at most 64)
    slew/func/typ_1p20V_25C 84.48 ps (at most 150), g_mode[3].u_mode_mac.engine_address[8]$_DFF_P_/CLK; 0 of 19903 pins over
    setup/func/slow_1p08V_125C 0.1169 ns (at least 0), u_window_table.u_bank_even.u_sram/A_DOUT[63] to u_window_table.u_bank_even.rdata[63]$_DFF_P_/D

Hold +0.084 ns, shift setup +4.782 ns, 69.6 mW (clock 17.7 mW), register clock skew 0.328 ns (0.482 ns in run 131), mean clk_core arrival 2.690 ns at the slow corner, IR drop 0.075% on VDD and 0.071% on VSS, DRC 590 rules with no marker, LVS clean on 252,241 instances. The record check found run 141's figures. The sign-off took 61 minutes; ``make speed-verify`` and the views with their check and test then passed in the same run. Run 147, ``make speed-clock-report`` on the same layout in the project's checkout, gave a clk_core spread of 0.344 ns over 19,478 registers and the twelve SRAM clock pins 0.86 ns ahead at the slow corner.

Continuous integration's script passed in 37 minutes on a clean clone of commit a7a73ba with an empty HOME (run 146, ``CI EXIT 0``), beside run 145.

The kit's extra DRC rules (runs 148 and 149): ``signoff run ... --only drc`` without the release bars, on the speed grade's GDS of run 140's layout and the derivative's of run 117, side by side in the project's checkout: ``deck pass ran 862 KLayout rules`` with no marker on each, in 131 and 81 minutes. The SRAMs are black boxes there, and density is not checked.
