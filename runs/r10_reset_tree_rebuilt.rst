Runs 19 to 24: reset tree built again after the timed placement, and its sign-off
=================================================================================

Run 16's layout passed sign-off, but the router's crosstalk estimate still flagged two routed nets at the top of the core reset tree (``_3566__branch_429`` at 0.71 of the supply). The tree's nets were measured on run 16's final database: the top buffer drove its eight loads, spread across the die, over 7,462 um of wire, the next two levels over 2,683 to 2,863 um, and the trunk from the root buffer ran 2,130 um without a repeater. A long wire lets a switching neighbour pull its far end before the driver can hold it; the estimate asks for stronger drivers, buffers or space, and the drivers were already the kit's largest buffer. The trees had been built by place after the first placement by wire length, with fanout and span limits on the leaves only, and the buffers moved afterwards to the center of their loads.

Each run was built in its own folder at eight threads from commit c75bc82's sources, with the tree changes alone.

==== ========================================================== ========== ========== ============= ===================
Run  Change                                                     Flagged,   Flagged,   Flow setup /  Longest reset-tree
                                                                global     routed     hold (ns)     net (um)
                                                                route
==== ========================================================== ========== ========== ============= ===================
16   none (tree buffers centered on their loads)                7 (0.73)   2 (0.71)   +0.637/+0.076 7,462
19   above the leaves no group wider than 1,000 um of half      10 (0.71)  3 (0.64)   +0.441/+0.071 2,447
     perimeter, a trunk repeater every 1,000 um, then
     centered as before
20   as 19, and the trees built again after the timed           1 (0.64)   0          +0.189/+0.074 not measured
     placement in place of centering; the second pass also
     rebuilt some 40 other nets that the timed placement had
     buffered
21   as 20, the second pass limited to the two trees of the     3 (0.64)   0          +0.703/+0.079 2,115
     first
==== ========================================================== ========== ========== ============= ===================

Figures in parentheses are the worst estimated swing as a share of the supply; the routed column is the estimate in the repair after detailed routing. All four routed with no router violation. Run 20 lost setup slack on the raw-frame exit paths, whose placement had changed with the extra nets, and it changed nets that were not meant to be trees, so it was not taken. Run 21's change is commit 122c11e: the reset tree now has 446 buffers, a root buffer and one trunk repeater, its top net is 2,115 um long, and sign-off's slack and electrical checks on it (``signoff run --only slack,electrical,clocks``) read +0.520 ns setup and +0.069 ns hold, against +0.143 and +0.060 on run 16. A rebuild in build/ from the commit gave the same final DEF as run 21, byte for byte.

Run 22 ran the whole sign-off with ``-j 8 --record`` on that layout in build/ (commit 122c11e) in 5,231 s, alongside run 23 for its first half hour::

    PASS  slack        39 of 39 items passed, 251 s
    PASS  lvs          10 of 10 items passed, 1631 s
    PASS  ir           2 of 2 items passed, 2308 s
    PASS  drc          3 of 3 items passed, 5212 s
    PASS  goals        14 of 14 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jerome_wfs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================= ============== ============== ==============
Slack (ns)                        slow, 125 C    typical, 25 C  fast, -40 C
================================= ============== ============== ==============
func setup                        +0.520         +1.686         +2.275
func hold                         +0.226         +0.143         +0.069
shift setup                       +5.604         +6.613         +7.153
shift hold                        +0.226         +0.143         +0.069
================================= ============== ============== ==============

No endpoint is negative, so the total negative slack is 0 in each mode and corner. The worst setup path at the slow corner now runs from the configuration registers' bank address to a mode tile's host address register (``u_config_regs.bank_addr[8]`` to ``g_mode[1].u_mode_mac.host_addr[8]``); the raw-frame exit to its port follows at +0.552 ns. The worst hold is a mode tile's engine address into its SRAM (``g_mode[4].u_mode_mac.engine_address[2]`` to ``A_ADDR[2]``) at the fast corner, +0.069 ns.

=============================== ======================= =======================
Figure                          Run 16                  Run 22
=============================== ======================= =======================
placed cells                    126,713                 126,998
utilization                     67.5%                   67.5%
wire length                     9.12 m                  9.03 m
power, workload                 63.3 mW (clock 15.4)    62.8 mW (clock 14.9)
static IR drop, VDD and VSS     0.087%, 0.084%          0.077%, 0.088%
DRC, router violations          0, 0                    0, 0
clock skew, port skew (ns)      0.315, 0.122            0.299, 0.130
worst clock slew (ps)           57.6                    64.4
coverage, lines and branches    100%, 100%              100%, 100%
mutants, all and control        100%, 95%               100%, 95%
=============================== ======================= =======================

The command's notes are those of run 16, with 245 compare points of its equivalence check on random cycles in place of 246. The own checks passed on the same layout: floorplan, fanout of the final netlist (largest load 16), router DRC 0, no unrouted net, flow slack +0.703 ns setup and +0.079 ns hold, TopMetal2 empty, the equivalence proof (EQUIVALENT, certificate checked), the scan shift through all 16 chains and the reset from unknown values; ``make views`` wrote the hand-off views, and the fast timing model gives ``rec_valid`` a clock-to-output of 1.21 ns against 2.78 ns in the slow one.

Run 23 was continuous integration's script on a clean clone of commit 122c11e with an empty HOME, beside run 22: it passed in 1,750 s (29 minutes), and its final DEF was the same as run 22's.

Run 24 ran the stricter antenna deck of run 18 on run 22's GDS at four threads in 2,658 s: no marker in any of its 31 rule categories.

The layout picture, doc/layout.png, is drawn from this layout by ``make layout-picture``.
