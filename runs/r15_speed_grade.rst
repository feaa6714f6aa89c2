Runs 60 to 79: the 143 MHz speed grade and release 1.3
=======================================================

Release 1.3 adds ``jerome_wfs_143``, the block's module at 7.0 ns on clk_core, as a drop-in part for the chip slot of release 1.1. It is built from the 1.1 sources with the patch speedgrade/jerome_wfs_143.patch, under the block's module name, in build/jerome_wfs_143 (``make speed-TARGET``). The layout scripts take its settings per design, as the derivative's: the 1.1 pins from a table, boxes for the raw-frame and output registers, the SRAM clock lead, and a last repair round on sign-off's parasitics.

Released layouts on this machine
--------------------------------

Run 60 rebuilt 1.0, 1.1 and 1.2 in an empty build folder with the scripts of release 1.2: the 1.0 and 1.1 final DEFs equal those of runs 47 and 48 (flow/released_defs.sha256). Run 65 rebuilt all three with the speed grade's changes to the layout scripts in place (settings per design, pins from a table, pin buffers on inputs under case analysis): 1.0 and 1.1 are again the same files. Release 1.2 committed no hash of the derivative's DEF, so its rebuilt DEF of run 65 was added to the list; the release run compares all three (run 78).

Trial at 7.0 ns (run 61)
------------------------

The 1.1 sources were synthesized at 7.0 ns (101,331 cells and 12 SRAMs, 97.4% of the planned 104,000) and placed in the 1.1 floorplan with the 1.1 pin settings, scan flops, clock gates, OCV and uncertainty. flow/endpoint_report.tcl lists every endpoint within 1 ns of failing with its worst path's start, and scripts/endpoint_classes.py counts them by class. Slow corner, ideal clocks, estimated wires::

    class                             failing  worst slack  worst path
    rec_ready and slope_ready               6       -0.806  rec_ready to u_output_stage.ev_rec_drop
    record and slope outputs                0       +0.137  u_output_stage.g_slot[1].mode_value[1] to rec_data[33]
    raw-frame path                        158       -1.058  u_raw_pipe.exit_data[229] to raw_out_data[229]
    host bus out                           38       -0.595  u_config_regs.bank_wdata[46] to g_mode[7].u_mode_mac.host_wdata[46]
    host bus back                           0       +0.500  g_mode[1].u_mode_mac.u_bank.rdata[40] to u_config_regs.rdata[40]
    SRAM read capture                     768       -0.587  u_window_table.u_bank_odd.u_sram/A_DOUT[20] to ...rdata[20]
    slope and threshold broadcast           0 none within 1 ns
    MAC stages                              0       +0.341  g_mode[4].u_mode_mac.total[2] to g_mode[4].u_mode_mac.mode_value[31]
    divider stages                          1       -0.001  u_centroid_div.g_stage[3].divisor[0] to g_stage[4].remainder[5]
    anything else                           5       -0.180  u_segment_reduce.g_group[1].odd_w_part[0] to odd_sx_s6[25]
    total                                 976

slope_ready had +0.548 ns. The SRAM read capture is the clock-to-output of 6.77 ns at the slow corner against a 7.0 ns period: it is met by building the SRAM clock branch 0.85 ns ahead of the register tree (0.5 ns in the block), not by RTL. The broadcast and MAC classes needed no change.

RTL changes
-----------

=============================================== ========== ================================ ==============
Change                                          Called by  Effect                           Cycles added
=============================================== ========== ================================ ==============
record loaded a cycle after its modes, from     run 61     rec_ready reaches rec_valid      record +1
rec_valid alone (jw_output_stage)                          alone: -0.806 to +0.264 placed
host stage, one register midway on the host     run 61     host bus out -0.595 to none      host bank
bus both ways (jw_host_stage)                              within 1 ns after the tree       access +2
16 divider stages of one quotient bit           run 61     divider -0.001 to +0.282 after   record +8
(jw_centroid_div)                                          the tree
five copies of the band-open flag               run 68     37 loads to 16 at most           none
(jw_frame_ctrl, jw_window_table)
=============================================== ========== ================================ ==============

The bench's workload on the patched RTL at 7.0 ns gives a record latency of 566 cycles (557 + 1 + 8), raw-frame latency 2 and frame interval 262,144. The netlist that the RTL was frozen at (commit 82f8ed5) has 101,936 cells and 12 SRAMs, 98.0% of the planned 104,000 (``make speed-cells-by-unit``): the divider grew from 4,734 to 5,120 cells, the host stage has 825, and the configuration registers lost 676 with the OR of the bank answers.

Floorplan and placement
-----------------------

==== ================================================= =====================================================
Run  Change                                            Result
==== ================================================= =====================================================
62   the patched RTL; 1.1 pins from a table; boxes:    global routing overflowed (8,156 before its reroute
     raw entry at the west edge, raw exit 140 x 452 um passes) at the east strip and above the north slope
     at the east edge, record and slope outputs along  bank; WNS -2.080 ns at global route on those nets
     the north edge east of the slope bank
63   exit box 440 um deep; slope outputs under the     routed, 0 router DRC markers, flow +0.138 / +0.084 ns
     north slope bank; record box above the top tiles
69   band-open copies (RTL)                            routed, 0 markers, flow +0.146 / +0.086 ns
73   last repair round on sign-off's parasitics        routed, 0 markers, 57 cells resized and 13 buffers
                                                       added; sign-off slack +0.146 / +0.087 ns (run 74)
==== ================================================= =====================================================

Run 62's detailed routing was not stopped when run 63 started in the same build folder, and it went on for 30 minutes beside runs 63 and 68. It overwrote run 63's router report with its own 702 markers, which run 68's routing check then read. The route of run 63 itself had no marker (checked when it ended). One flow runs in a build folder at a time; later layouts were built in a clean clone of their commit.

Placement density per region on run 69's placed layout (``make speed-region-density``): west column 65.5%, table band 60.1%, slope band 53.9%, tile logic 77.0% and 74.6%, raw entry 67.5%, raw exit 79.6%, record 33.8%, slope outputs 35.9%. The block's are 56.8 to 76.5%. The raw-frame entry registers lie a median 97 um and at most 164 um from their pins, the exit registers a median 271 um and at most 736 um (``scripts/register_pin_distance.py``; 0.93 and 2.16 mm in the 1.1 layout). The host stage's registers lie at a mean of (1432, 904) um, at the boundary between the middle column and the tiles; rec_valid is at (1562, 1939) um, the record slots along the north edge and the slope output registers under the slope pins.

Timing at placement and after the tree, run 69, slow corner:

=================================== ================ ===================
Class of path                       Placed (ns)      After the tree (ns)
=================================== ================ ===================
rec_ready and slope_ready           +0.264           +0.361
record and slope outputs            +0.445           +0.655
raw-frame path                      none within 1 ns +0.887
host bus out                        -0.959           none within 1 ns
host bus back                       -0.007           +0.800
SRAM read capture                   +0.237           +0.140
slope and threshold broadcast       +0.899           none within 1 ns
MAC stages                          +0.265           +0.229
divider stages                      +0.100           +0.282
anything else                       -0.857           +0.152
=================================== ================ ===================

The placed figures come before any timing repair, with the SRAM lead applied as latency: the host bus and the reconstruction control's broadcast to the tiles cross up to 2 mm on buffers chosen for slew alone. The placed timing is therefore not within 5% of the period, as the plan asked; after the tree's repair no endpoint fails.

The last repair round (run 73)
------------------------------

Run 70 ran sign-off on run 69's layout and stopped it after the timing group: func setup at the slow corner missed by 0.187 ns on two endpoints, both the host stage's answer from the far tile 1::

    fail setup/func/slow_1p08V_125C: -0.18723 ns (at least 0), g_mode[1].u_mode_mac.u_bank.rdata[40]$_DFF_P_/Q
        to u_host_stage.answer_rdata[40]$_DFF_P_/D; 2 of 40980 endpoints miss, by 0.2923 ns in all

The flow's own extraction gave the same path +0.327 ns. The path runs through weak OR-tree gates with 0.3 pF loads and 1 ns slews, where sign-off's capacitance, 1.12 times the extraction's at the slow corner, costs far more than on short wires. The flow now writes the routed database as DEF, extracts it as the hand-off views do (flow/extract.tcl, sign-off's rules and corner scaling) and repairs once more on those parasitics before the fill. laypnr cannot scale capacitance itself (no ``adjust_rc``), and the same extraction called from inside the finish stage lost its DEF between the corners, so it runs as make steps of its own. The round resized 57 cells and added 13 buffers, and sign-off's slack and electrical checks passed all 39 and 19 items (run 74).

Bench and the locked testbench
------------------------------

The bench of release 1.1 is locked for this release. Its host_traffic run fails on the speed grade (run 64)::

    ERROR at 475331.6 ns: slope word (0, 8) read as 039aa4aeea1c0687
    BENCH FAIL

check_slope_read in tb/bench_host.svh dates the write of a slope word at the close of its band's last window (``last_beat(row)``), while the slope unit writes it after its own window's close: for column 8 of the run's grid (x0 = 37, px = 64, nx = 31) that is 88 beats earlier. A host read issued between the two is expected to return the previous frame's word. The host stage and the longer divider move the random accesses by a few cycles, and one read of window (0, 8) now falls in that gap. In a scratch copy with the close taken at the window's last beat, ``(y0 + row py + 63) 128 + (x0 + column px + 63) / 16``, the same run passes on the same RTL (run 64), as it did for the derivative's bench. tb/pending lists the run, and the checks that run the whole bench and stop on it: coverage, mutants and the gate-level host_traffic runs. The correction belongs in the locked bench.

Sign-off (run 75)
-----------------

Run 75 ran every check on run 73's layout with the release bars (32 minutes)::

    SIGNOFF FAIL jerome_wfs_143 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, record;
    not applicable: frozen, rebuilt, levels, faults

Under the release bars an open item fails. bench, coverage, mutants and gatesim fail only on host_traffic (above), and record because the speed grade's figures were not yet recorded; the release run records them. Everything else passed, among it DRC (590 rules, no marker), LVS (253,267 instances, 129,133 nets, 1,267 ports), routing, antenna, the grid, the crossings, equivalence and the goals (record latency 566 cycles, raw-frame latency 2, frame interval 262,144, macro area, the die of release 1.1 and no TopMetal2).

=============== ============== ============== ==============
Run 75 (ns)     slow, 125 C    typical, 25 C  fast, -40 C
=============== ============== ============== ==============
func setup      +0.146         +1.099         +1.541
func hold       +0.201         +0.138         +0.087
shift setup     +5.167         +6.852         +7.296
shift hold      +0.201         +0.138         +0.087
=============== ============== ============== ==============

The worst func setup path at the slow corner is a MAC's once-a-frame conversion into its total; raw_out keeps +0.684 ns. Power on the workload is 69.5 mW at 142.9 MHz (clock 17.3 mW), and the power check states that the workload runs clk_core at 7 ns. Static IR drop 0.048% on VDD and 0.093% on VSS; register clock skew 0.259 ns (release 1.1: 0.277 ns), port-register skew 0.116 ns, clock slew 64.1 ps at most, clk_core latency 2.69 ns at the slow corner; 101,936 synthesized cells (98.0% of the plan) and 127,780 placed, 68.5% utilization.

Own scripts (run 76) on the same layout: the floorplan and scan check, the pin comparison against the table and of the table against the rebuilt 1.1 layout, routing (no marker, no open net, flow slack +0.146 / +0.086 ns), TopMetal2 empty, fanout (16 loads at most on the final netlist), the equivalence proof of the routed netlist (EQUIVALENT with a checked certificate), the scan shift through all 16 chains and the reset from unknown all passed. Two of their tests first damaged nothing and were mended: the pin test edited a DEF whose pin records span lines, so it now moves a pin in a copy of the table; and the equivalence test's AND2 lay behind a data word, where the checker ended without an answer (exit 2) after 12 minutes, so the speed grade's test swaps a NAND2 before rec_valid, which it finds. Every test then failed on its damaged input.

Recording the figures (run 78)
------------------------------

A first release run of commit a4beb8b with ``SIGNOFF_FLAGS="--release --record"`` stopped each sign-off at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Its ``make released-defs`` found the 1.0, 1.1 and 1.2 final DEFs equal to those listed. Run 78 then recorded the speed grade's 17 main figures with ``--record`` on run 73's layout, with the checks that give them (bench, size, placement, routing, power, slack, the constraint checks and goals; 19 minutes), and commit 9d87e03 holds them in runs/signoff.csv. A whole run started beside it with the kit's extra DRC rules was stopped once the figures were written: of the six rule sets only the maximal set had ended, with no marker (724 s); the others were not completed, and the release bars leave them out.

Release run (run 79)
--------------------

Run 79 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 9d87e03 with an empty build folder, beside the project's checkout so that the lock was compared (99 minutes). It rebuilt the four layouts, and ``make released-defs`` found the 1.0, 1.1 and 1.2 final DEFs equal to those listed (runs 47, 48 and 65); its test failed a DEF with one coordinate changed. The speed grade's final DEF is the same file as run 73's.

That commit ran the sign-offs two at a time, to fit the release run into the session. Each block-sized sign-off holds about 13 GB and its DRC up to 15 GB more, and the kernel's out-of-memory killer stopped the sign-offs of 1.0, 1.1 and 1.2 in their DRC::

    Out of memory: Killed process 24235 (python3) total-vm:17558248kB, anon-rss:12894896kB
    make[1]: *** [Makefile:651: signoff-run-eco1] Killed
    make[1]: *** [Makefile:651: signoff-run-full] Killed
    make[1]: *** [Makefile:651: signoff-run-m3] Killed

Commit d4c0bcf runs them one after another again. The speed grade's sign-off ended as in run 75, but for the record, which it now found as recorded::

    SIGNOFF FAIL jerome_wfs_143 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim;
    not applicable: frozen, rebuilt, levels, faults

The own scripts then passed on the ECO's, the derivative's and the speed grade's layouts, each test failing on its damaged input: floorplan and scan checks, the pin comparison, routing, TopMetal2, fanout, equivalence, the scan shift and the reset from unknown, both row-0 checks, and the three sets of hand-off views with their checks.

Run 81 then ran the sign-off of 1.1, the layout that ships, alone in the same clone and build folder with the release bars, in 34 minutes::

    SIGNOFF PASS jerome_wfs_eco1: 31 passed; not applicable: rebuilt, levels, faults

Its record check found the recorded figures as recorded, and its lock check the locked limits unchanged. Run 82 did the same for the derivative, in 22 minutes::

    SIGNOFF PASS jerome_wfs_m3: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check found the figures recorded at release 1.2 (run 55), on the final DEF that run 65 rebuilt, which release 1.2 had not hashed. The sign-off of 1.0 was not repeated: its final DEF is byte-identical to release 1.0's, and 1.1 is that layout with the ECO.

Continuous integration (run 80)
-------------------------------

Run 72 ran ``.ci/run`` on a clean clone of commit f549a4a with an empty HOME and build folder, beside a sign-off run, and passed in 18 minutes. Run 80 ran it on a clean clone of commit d4c0bcf, beside run 81, and passed in 17 minutes 44 seconds. The speed grade's part (``make ci-speed``) ran its lock, design, bench, coverage and mutant checks (open on the rows of tb/pending, which CI accepts), its flow through detailed routing with the routing check, its early run, its floorplan check, the pin comparison and its equivalence proof.
