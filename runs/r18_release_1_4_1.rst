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
