Runs 51 to 59: the three-mode derivative and release 1.2
=========================================================

Release 1.2 adds ``jerome_wfs_m3``, the RTL of release 1.1 at MODES = 3 under its own top, laid out as a second flat block. The layout scripts now take each level's sizes, macro places, tile columns and rows, unit regions and pin stretches from settings per design (flow/settings.tcl), and ``make DESIGN=jerome_wfs_m3`` builds the derivative in build/m3 with the same stages.

Released layouts before the first layout
----------------------------------------

Run 51 rebuilt 1.0 and 1.1 on a clean clone of commit 8895026, which holds the changed layout scripts, with an empty build folder (``make released-defs released-defs-test``, 3.5 minutes on 8 threads). Both final DEFs equal those of runs 47 and 48 to the byte (flow/released_defs.sha256), and the test found a DEF with one coordinate changed. The same comparison runs again at the start of ``make signoff``.

Trial synthesis
---------------

The derivative's first netlist had 65,503 cells (65,496 and seven SRAMs), 100.8% of the planned 65,000. The fanout check then found the ring bridge's address bit 2 with 17 loads, one over the limit, all in the configuration registers' decode; the block's netlist gives it 12. Synthesis was asked to copy registers above 16 loads and refused this one, since it is loaded across the clock crossing, so the derivative's patch gives the register read its own copy of address bits 2 to 0 (a finding for the block, design review, Found while building the derivative). The netlist that the derivative was frozen at has 65,467 cells (65,460 and seven SRAMs), 100.7% of the plan, and 16 loads at most. The count by unit is in the specification (Three-mode derivative) and in ``make m3-cells-by-unit``.

Floorplan and placement
-----------------------

The outline was derived from the trial netlist as the block's was: 2.460 mm2 of cells, scan twins and SRAMs at 62% need 3.969 mm2, 1643.3 um at the columns' 2415 um, so 435 rows, and the core is 2414.88 x 1644.30 um. Four layouts were needed before the floorplan held:

==== ================================================ ================================================
Run  Change                                           Result
==== ================================================ ================================================
52   first layout: regions for the three MACs, the    the placer keeps a region's rows for its own
     ring node, bridge and configuration registers,   cells, so full-height tile regions left the rest
     both table and slope bands                       of the design 20,765 um2 short; the table and
                                                      slope fences were dropped and the MAC regions
                                                      cut to 236 um
52   tile pitch a third of the height (548.133 um)    2,717 off-grid markers at the upper SRAMs' pins;
                                                      pitch 548.1 um on the manufacturing grid: clean
53   the fanout fix of the ring bridge                routed clean; entry registers a median 2.3 mm
                                                      from raw_in
54   entry and exit registers held in strips at the   entry registers 30 um and exit registers 55 um
     west and east edges, raw pins spread             (median) from their pins
55   data inputs keep their one buffer through timed  pix_tag pins from up to 0.14 pF to 0.006 pF
     placement
==== ================================================ ================================================

Placement density per region on run 55's placed layout (``make m3-region-density``), against the block's on its own placed layout:

================ ============ ============
Region           jerome_wfs   jerome_wfs_m3
================ ============ ============
west column      61.4%        63.5%
ring and host    (none)       65.2%
table band       56.8%        64.3%
slope band       60.0%        64.8%
tile logic       74.6, 76.5%  65.6 to 67.3%
east strip       8.2%         48.4%
west strip       (none)       59.7%
================ ============ ============

No region is denser than the block's densest (its tiles). The block's raw-frame registers are not at its edges at all: its exit registers lie a median 2.16 mm and its entry registers 0.93 mm from their pins (scripts/register_pin_distance.py on the 1.0 placed layout), and its east strip holds buffers only. Timing is met there, and the block is not changed.

Placed timing at the slow corner, ideal clocks and estimated wires (reports/placed_timing.txt):

==== ========= ========== ================================================================
Run  WNS (ns)  TNS (ns)   Worst path
==== ========= ========== ================================================================
52   +0.120    0          first layout, tile pitch 548.133 um, raw pins not spread
53   -0.184    -0.184     raw_in_data to the entry registers, 2.3 mm of wire
54   -0.224    -0.870     rec_ready to u_output_stage.ev_rec_drop
55   -0.204    -0.204     rec_ready to u_output_stage.ev_rec_drop, the only negative path
==== ========= ========== ================================================================

The remaining path is an event flag for the REC_DROPS counter: rec_ready enters at the north edge with 3.6 ns of the period left, and the flag's register sits on the way to the counters at the south-west corner. The tree stage's repair closes it (+0.670 ns after the tree, +0.718 in the flow's final timing).

Sign-off
--------

Run 52 ran every layout and timing check on the first layout, with the kit's extra DRC rules (64 minutes). It passed all but two: structure found the record's slots 3 to 7 (160 bits) constant, which the specification asks for and the configuration now lists under [[allow]], and goals had no bench figures, since the bench was not run. DRC found no marker in any rule set. Run 54 repeated the layout and timing checks on the fourth layout and passed all 19 that ran. Run 55 ran every check but DRC on the layout that was frozen, with the derivative's bench and cases, and recorded its figures (``--record``): 28 passed, frozen, rebuilt, levels and faults not applicable. Run 56 ran DRC alone on the same GDS with the kit's extra rules, which the release bars leave out at this size: it passed in 58 minutes with no marker (the density rules are not run, as for the block).

======================== ============== ============== ==============
Run 55 (ns)              slow, 125 C    typical, 25 C  fast, -40 C
======================== ============== ============== ==============
func setup               +0.553         +2.045         +2.542
func hold                +0.228         +0.130         +0.071
shift setup              +5.839         +7.362         +7.593
shift hold               +0.228         +0.130         +0.071
======================== ============== ============== ==============

Register clock skew 0.201 ns, port-register skew 0.104 ns, worst clock slew 65.3 ps, power 53.4 mW on the workload (clock 12.5 mW), static IR drop 0.070% on VDD and 0.040% on VSS, record latency 557 cycles, raw-frame latency 2, frame interval 262,144, mutants 29 of 30 and 18 of 20 in control logic, line and branch coverage 100%. On this layout the floorplan and scan check, the routing check and the hand-off views with their check passed; the other own scripts ran on it in the release run.

Not checked here: the kit's density rules, crosstalk, and a capture mode with test_mode high. test_mode has no buffer (it is held by case analysis, which the port buffering leaves alone) and presents 0.20 pF.

Release 1.2
-----------

Run 57 is the release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit c3524d7 with an empty build folder, beside the project's checkout so that the lock was compared. It took 127 minutes on the machine that also ran run 56 and, for its first 18 minutes, run 58. ``make released-defs`` found the rebuilt 1.0 and 1.1 final DEFs equal to those of runs 47 and 48, and its test failed a DEF with one coordinate changed. The three sign-offs ended::

    SIGNOFF PASS jerome_wfs: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jerome_wfs_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS jerome_wfs_m3: 30 passed; not applicable: frozen, rebuilt, levels, faults

The derivative's final DEF is the same file as in runs 55 and 58, and its figures are those of run 55 above; its record check found all 17 recorded figures as recorded. Its DRC ran 590 rules with no marker, and LVS found no fault. Then the own scripts passed on the derivative's layout, each test failing on its damaged input as it must: the floorplan and scan check (16 chains of 424 to 930 flops, every bank on its tile), routing, TopMetal2, fanout (16 loads at most on the final netlist), the equivalence proof (EQUIVALENT with a checked certificate), the scan shift through all 16 chains, the reset from unknown, the row-0 set check and the hand-off views with their check. The ECO's own checks and views passed as in run 48.

Run 58 ran ``.ci/run`` on a clean clone of commit c3524d7 with an empty HOME and build folder, beside run 57 and run 56, and passed in 18 minutes. The derivative's part (``make ci-m3``) ran its lock, design, bench, coverage and mutant checks, its flow through detailed routing with the routing check, its early run, its floorplan check and its equivalence proof.

Run 59 ran the same script on a clean clone of commit f47945f, which records run 57, alone on the machine, and passed in 14 minutes.
