Release 1.4: three RTL mends in every shipping configuration, laid out anew
===========================================================================

Cause
-----

Three defects lay in the RTL that release 1.1, the derivative and the speed grade share:

- A pix_sof two or three cycles after a legal grid write lost its frame. The configuration registers judged the grid in a two-stage pipeline and held GRID_STATUS low for the two cycles that it lagged a write, and the frame control sampled that as an illegal grid.
- A request whose start met the last ring cycle in which the core's synchronized reset level was low set ring_busy without sending its toggle. With the level high in the next cycle neither the abort nor the finish could end it, so the node answered BUSY until the next reset.
- The registers in front of every SRAM's address, A_MEN and A_WEN took the core reset asynchronously, so a reset that fell just before a clock edge could change an address under a write.

Mends and tests
---------------

The grid verdict is computed from the registers of the same cycle. A registered start_lost ends a start that met the core's level low. The registers in front of the SRAMs take rst_sram_n, the synchronizer's level OR a register that samples it, which asserts on the first clk_core edge after the level falls and releases with it. The change is eco/eco2.patch, applied after release 1.1's patch, and the derivative's and speed grade's patches were rebuilt on it (the speed grade's carries its host stage's part of the third mend).

The bench sweeps of tb/bench_mends.svh (bench notes, Grid writes and requests at a core reset) fail on release 1.1 and on the speed grade of 1.3.1 and pass on the mended sources of both. The SRAM input check (scripts/sram_inputs.py) fails on the synthesized netlists of release 1.1 (178 register pins), the derivative of 1.2 (168, also its final netlist) and the speed grade of 1.3.1 (178, the host stage's hb_addr and hb_we among them), and passes on the synthesized and final netlists of all three mended layouts.

A first mend sampled the synchronizer's first stage for the clocked copy, so that it would release on the same edge as the second stage. The scan stitch refused it (``synchronizer stage u_reset_core.stage1 feeds 2 flops``), and a first stage that feeds two flops can resolve differently in each. The copy now samples the second stage and is ORed with it, so it releases with the second stage exactly and asserts only on an edge.

Layouts
-------

Each configuration was laid out anew by make from the patched sources (runs 96 to 98), with its release's pins placed from a table (release 1.1's for the block and the speed grade, 1.2's for the derivative, whose table was written from the 1.2 final DEF rebuilt at commit b69bcf0 with the release's hash). The flow's own figures after detailed routing, with no router DRC violation and no unrouted net on any of the three:

============== ========= ============ =========== ===========
Run            Level     Setup (ns)   Hold (ns)   Time (min)
============== ========= ============ =========== ===========
96             block     +0.697       +0.082      5
97             speed     +0.169       +0.071      10
98             m3        +0.703       +0.087      4
============== ========= ============ =========== ===========

The block's whole sign-off on run 96's layout (run 99, without the release bars) passed every layout, timing and logic check it reached: placement, structure, grid, antenna, macros, crossings, equiv, parasitics, electrical, corners, slack (39 of 39, +0.551 ns), rtl, exceptions, clocks, constrained, sdc, power, lvs, routing and ir. Its function checks failed only because the description then named the two sweeps as runs of their own, 14 in all, and sign-off allows twelve (``fail bench/runs: 14 runs (at most 12)``). The sweeps were folded into host_traffic and resets. The gate-level check passed the other twelve runs on the synthesized and final netlists from three random starts and from all ones, so the clocked reset copy, which has no reset of its own, starts cleanly. The kit's extra DRC rules ran for 75 minutes without finishing and the run was stopped to free the machine for the record runs.

Function checks and records
---------------------------

On the folded bench (runs 100 to 102, ``--only lock,design,bench,coverage,mutants``) every item passed on all three configurations, and the review draws of the speed grade were run again (runs 103 and 104):

=============== ========== ============ ================ ============================== =========
Configuration   Run        All mutants  Control mutants  Survivors                      Bench (s)
=============== ========== ============ ================ ============================== =========
block           102        29 of 30     19 of 20         11, 100                        74
derivative      100        29 of 30     18 of 20         10, 100, 105                   49
speed grade     101        27 of 30     19 of 20         7, 11, 18, 100                 75
speed, seed 1   103        27 of 30     17 of 20         16, 20, 21, 91, 101, 105       --
speed, seed 2   104        25 of 30     18 of 20         1, 4, 11, 21, 26, 104, 108     --
=============== ========== ============ ================ ============================== =========

The bench notes (Mutants of release 1.4) give each survivor's reason. The speed grade's seed 2 stays one under the bar, as on release 1.3.1.

Runs 105 to 107 recorded the 17 figures of each configuration in runs of their own (``--only bench,size,placement,routing,power,slack,sdc,constrained,exceptions,goals --record``, 21 to 29 minutes with the other runs beside them):

=============== ============ =========== =========== =========== =============== ============
Configuration   Run          Setup (ns)  Hold (ns)   Power (mW)  Synthesized     Placed cells
=============== ============ =========== =========== =========== =============== ============
block           106          +0.551      +0.067      61.1        100,708         124,805
derivative      105          +0.290      +0.076      52.1        65,651          82,112
speed grade     107          +0.157      +0.075      69.1        101,973         126,278
=============== ============ =========== =========== =========== =============== ============

Against releases 1.1, 1.2 and 1.3 the block gains 0.106 ns of setup slack, the derivative loses 0.263 ns and keeps +0.290 ns and the speed grade gains 0.011 ns. The synthesized netlists lose the grid check's registers and gain the clocked reset copy.

Release run (run 108)
---------------------

Run 108 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 974c6a4 with an empty build folder, beside the project's checkout so that the lock was compared. It rebuilt the three layouts and found their final DEFs equal to those of runs 96 to 98, and its test failed a DEF with one coordinate changed. The block's and the speed grade's sign-offs passed. The derivative's failed crossings alone::

    fail unlisted/func: 3 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_slope_unit.u_cg_write.u_cell.GATE (clk_core).

At three modes synthesis built the enables of the three clock gates in front of the SRAM-side registers (u_cg_bank, u_cg_ref, u_cg_write) as an a221oi whose terms are rst_core_n AND (stage2 OR the clocked copy), the clocked copy AND NOT test_mode, and the bypass mux. With test_mode low the first term is covered by the other two, so the pin cannot change an enable, but the check follows it structurally. The block's and the speed grade's netlists have no such term. Commit 72d1b8c lists the crossing with scheme other and that reason, run 111 passed crossings with it (``note: listed with a reason, and not verified: other/rst_core_n``), and run 113 signed the derivative off again with the release bars on the same layout.

The own scripts then failed in three places, all of them on checks of the project:

- Register fanout of u_config_regs.px[11]: 18 loads on the derivative and 17 on the speed grade (limit 16, the block 16). A copy of px for the grid check, loaded with it, gives 16 at synthesis on both (largest load then a window-table select copy); it was not laid out.
- The equivalence tests ended inconclusive (``Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found``) on the block, with an AND2 swapped before slope_data[41], and on the derivative, with an AND2 before slope_valid, and on the derivative also with a NAND2 before slope_last. A NAND2 before slope_valid on the block and an OR2 before slope_valid on the derivative were found not equivalent (exit 1, run 112), and the build takes those swaps since commits 72d1b8c and 5d1b543.
- The views check's test with a model whose raw_out_data[0] clock-to-output is moved 30 ps passed on the derivative, whose model reads 10.7 ps short there (+19.3 ps against the 20 ps tolerance). With 50 ps every damaged case fails on the same views (commit c2cc8cc).

Continuous integration
----------------------

Run 109, CI's script on a clean clone of 974c6a4 with an empty HOME, failed in its last step, where ci-layout and block-verify run side by side and both checked build/flow/stamps/final.sha: one make moved the other's temporary file away (``mv: cannot stat 'build/flow/stamps/final.sha.new'``). Commit 2d38dec writes each stamp's new list under the shell's own name and builds the GDS before that step. Run 110, on 2d38dec, failed on the block's equivalence test alone (above). Run 114, on 5d1b543: passed in 34 minutes (``CI EXIT 0``).

Check tests of the derivative and the speed grade (runs 115 and 116)
--------------------------------------------------------------------

Run 108 never reached the derivative's and the speed grade's tests of the own checks on damaged inputs, so they ran alone on the same layouts. On the speed grade every test passed, its equivalence test with the NAND2 before slope_last found not equivalent. On the derivative every test passed up to the equivalence test, which ended inconclusive with the OR2 before slope_valid that run 112 had found not equivalent with four threads (``Verdict: INCONCLUSIVE (exit 2)``, eight threads). The test is therefore open on the derivative, and its scan-shift and reset-from-unknown tests were not reached.

