Runs 44 to 49: release 1.1, the bridge's reset windows as an ECO
================================================================

Release 1.0 listed two windows in the ring bridge that the bench did not reach. The held response (resp_error, resp_rdata) loaded on every clk_core edge of a core reset and so took the cleared error bit, and the held request (held_write, held_addr, held_wdata) loaded on every clk_ring edge of a ring reset and so took a cleared write flag. The bench cases of the ECO's patch were written from the specification of 1.1 and run on the 1.0 bridge first. Both windows failed there: ERROR accesses answered with WRITE_ACK or READ_DATA across a core reset at 40 ns and at 8 ns, and writes made as reads across a ring reset at 8 ns. The bench notes (tb/runs.rst, Accesses across a reset) give the failing lines.

The fix takes the reset terms out of the two clock gate enables: u_cg_resp opens on acc_done alone and u_cg_held on ring_start alone, so the copies keep their contents through a reset. The patch (eco/eco1.patch) holds that RTL change and the bench cases. make applies it to a copy under build/eco1/src, and rtl/, tb/ and the layout scripts stay those of 1.0.

The ECO
-------

The patched RTL was synthesized with the 1.0 script. The comparison of cones by random words (scripts/eco_cones.py, 512 words) found 62,112 input pins of registers, clock gates and SRAMs, and output ports, in both netlists, and two of them changed:

============================================ ================================= ================================ ==========
Pin                                          1.0 net (driver)                  New net (driver)                 Distance
============================================ ================================= ================================ ==========
u_ring_bridge.u_cg_resp.u_cell/GATE          u_cg_resp._01_ (NAND2 of the      _3175_ (u_config_regs.done,      489 um
                                             reset and the inverted acc_done)  which is acc_done)
u_ring_bridge.u_cg_held.u_cell/GATE          u_cg_held._01_ (NAND2 of the      _3193_ (u_ring_node.start,       144 um
                                             reset and the inverted start)     which is ring_start)
============================================ ================================= ================================ ==========

Both new nets already existed in the layout with the new function, so the change is metal-only. The two NAND2 gates are left in place with no load, since removing them would change the base layers. The ECO stage (flow/eco_route.tcl) moved the two pins, destroyed the wires of the four nets whose pins changed, and routed the two that still have loads. Global routing put one metal jumper on one of them against an antenna rule, and detailed routing finished in one pass with no violation. The stage takes about 11 seconds. Comparing the final DEFs, the COMPONENTS section is the same to the byte and exactly four nets differ: _3175_, _3193_ and the two dead NAND2 outputs, which have no wire now.

Frozen figures against the goals set from the plan before the first run (run 47, sign-off's frozen check, 7 of 7 kept items pass):

======================= ====== =====================================================================
Figure                  Goal   Measured
======================= ====== =====================================================================
cells_added             0      0
cells_removed           0      0
cells_resized           0      0
cells_moved             0      0
nets_rerouted           <= 20  4 (the plan allowed two reset-tree nets for crosstalk and a few
                               neighbours, none of which was needed)
======================= ====== =====================================================================

The kept items are ports, pins, pin_order, outline, clock_tree, placement and base_layers, with the 1.0 final DEF as the start.

1.0 against 1.1
---------------

Sign-off figures of run 39 (1.0) and run 47 (1.1), ns unless marked:

================================= ========================== ==========================
Figure                            1.0 (run 39)               1.1 (run 47)
================================= ========================== ==========================
func setup, slow / typ / fast     +0.445 / +1.763 / +2.391   +0.448 / +1.763 / +2.391
func hold, slow / typ / fast      +0.225 / +0.132 / +0.068   +0.225 / +0.132 / +0.068
shift setup, slow / typ / fast    +5.077 / +6.285 / +6.972   +5.077 / +6.285 / +6.972
shift hold, slow / typ / fast     +0.225 / +0.132 / +0.068   +0.225 / +0.132 / +0.068
register skew, port skew          0.277, 0.120               0.277, 0.120
power on the workload             60.275 mW (clock 15.520)   60.275 mW (clock 15.520)
static IR drop, VSS               0.098%                     0.098%
wire length                       8,694,830 um               8,694,803 um
placed cells, cell area           124,752, 2,370,797 um2     124,752, 2,370,797 um2
synthesized cells (files.synth)   100,809 (99,537 logic)     100,912 (99,657 logic)
DRC, LVS                          0, clean                   0 (run 48), clean
================================= ========================== ==========================

The synthesized netlist of the patched RTL has 103 more cells than that of 1.0, because synthesis moves its mapping throughout under a small change. It serves only as the reference of the equivalence checks, and the layout keeps the 1.0 cells. The setup slack at the slow corner moved by 3 ps on a path that the ECO does not touch, through the extraction of the rerouted nets' neighbours.

The project's own checks passed on the ECO's layout: the routed-layout check (router DRC 0, no unrouted net, flow setup +0.698 ns and hold +0.081 ns as in 1.0), TopMetal2 empty, fanout 16 at most, the equivalence proof of the ECO's routed netlist against the patched RTL (EQUIVALENT, certificate checked), the scan shift through all 16 chains, the reset from unknown values, the row-0 set check on the patched bench, and the hand-off views with their check, whose figures equal those of 1.0 (compared arcs within 12.1 ps, constraints within 0.72 ps, slope_ready hold 40.7 ps pessimistic at the slow corner). Each check's test on damaged input failed as it must.

Runs
----

Run 45 (``make signoff SIGNOFF_FLAGS=--record`` in the working tree of commit 4289dbc) rebuilt nothing, since the 1.0 layout was up to date, and passed 27 checks of jerome_wfs before it was stopped in the kit's extra DRC rules, which took 71 minutes alone in run 39 on the same layout. Its ECO part had not started. Run 47 then signed off jerome_wfs_eco1 in the working tree of commit 08c772a with every check but DRC, and recorded its figures. Run 48 is the release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit f8b3d1f with an empty build folder, beside the project's checkout so that the lock was compared. It rebuilt the 1.0 layout (the final DEF is the same file as in runs 37 to 41) and the ECO (the same final DEF as run 47), and ended::

    SIGNOFF PASS jerome_wfs: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jerome_wfs_eco1: 31 passed; not applicable: rebuilt, levels, faults

Its DRC of the ECO's GDS ran 590 rules with no marker, LVS found no open, short or port fault, and the record check found all 19 recorded figures of each configuration as recorded. The release bars leave the kit's extra DRC rules out at this size, so run 50 ran sign-off's DRC alone on the ECO's GDS without them (``--only drc``). It passed in 92 minutes with no marker in any rule set, as run 39 had on the 1.0 GDS. A first start of the release run, from a clone in a folder with no locked files beside it, was stopped after 22 minutes, because its lock check had nothing to compare.

CI's script ran on a clean clone of commit 08c772a (run 46) in 12 minutes, beside the sign-off of run 45, and on one of commit 1ac97a4, which records run 48, in 13 minutes (run 49), beside a DRC run. Run 43 took 34 minutes alone. The flow through detailed routing took three minutes of it. The hand-off views and their check moved to ``make signoff``, the layout checks in CI leave the constraint checks to the early run on the placed layout, since the ECO changes no constraint, port or register, and the function checks run beside the layout.

Crosstalk on the reset tree (run 44)
------------------------------------

The router's crosstalk estimate flags two routed nets at the top of the core reset tree, ``_3249__branch_434`` at 0.634 of the supply and ``_3249__branch_436`` at 0.621 (the flag is at 0.6). Run 44 looked at them on a copy of the routed 1.0 database. The figure is an estimated swing, not a coupling ratio: on the flow's extraction the two nets have 77.0 fF of coupling in 302.3 fF (0.25) and 85.2 fF in 257.7 fF (0.33). It rose when the victim's driver was made weaker and did not move when the aggressors' drivers were resized, so it takes a fixed aggressor edge rather than the aggressors' own slews, and it exceeds even the charge-sharing bound of these nets. Both nets are driven by an sg13g2_buf_16 and drive two sg13g2_buf_16 of the tree. No flop pin is on either net.

Most of the coupling comes from long runs beside slow signal wires. On branch_434, net15512 (19.8 fF) and net16382 (13.5 fF) run 181 um beside it on TopMetal1 at the minimum spacing of 1.64 um, and net15321 (6.1 fF) 178 um on Metal5. Their drivers are an sg13g2_buf_2, an sg13g2_buf_1 and an sg13g2_buf_2, with falling slews of 0.31, 0.45 and 0.26 ns at the fast corner. On branch_436, _2001_ (11.4 fF, a scan flop's output with a 0.15 ns slew) runs 145 um beside it on TopMetal1, and net16335 (8.3 fF, an sg13g2_inv_2 at 0.41 ns) 292 um on Metal5. Branch_434's route to its southern load detours 530 um east on Metal5, about half of its 2,060 um.

Each net was simulated in ngspice with the kit's models: the victim's RC network and coupling capacitors from the SPEF, the driver and both loads as the cells' transistor netlists, and every neighbour as an ideal ramp, all switching together against the held level. An sg13g2_buf_16 switches at 0.505 of the supply at all three corners, and its output stays within 10% of the rail until the input has moved 0.49 of it.

======================= ============ ============ ===================
Figure                  branch_434   branch_436   Receiver's limit
======================= ============ ============ ===================
router estimate         0.634        0.621        flagged at 0.6
coupling (fF)           77.0         85.2
peak, fast corner       4.9%         8.0%         49%
peak, slow corner       3.5%         6.1%         49%
peak, 20 ps aggressors  23.2%        30.7%        49%
load outputs            under 1 mV   under 1 mV
======================= ============ ============ ===================

A hand estimate agrees with the fast corner: 1.32 V x 0.23 x 0.11 ns / 0.52 ns, about 0.06 V, where 0.11 ns is the driver's 74 ohm of holding resistance and about 260 ohm of wire on 0.33 pF. The peak is far below what the receiving buffers tolerate, even with every aggressor at 20 ps, so the nets were not changed. The figures before and after the ECO are the same, since the ECO does not touch these nets or their neighbours. Not checked: the lower tree nets (the next, _3249__branch_430, is at 0.599 and was not simulated), sign-off's 1.12 and 0.88 extraction scaling, the statistical models and supply bounce at the driver. The decks and the scripts that wrote them were made for this run on a copy of the database and are not part of the project.
