Runs 25 to 35: clock gates in five more units, the clock skew, and whole sign-offs
==================================================================================

Clock gating
------------

The frame control, slope unit, ring node, ring bridge and configuration registers held their registers on recirculating enables and had no scan_en port, although the requirements ask for clock gating throughout. Commit d0c1dd9 puts 40 register groups of these units behind jw_clock_gate (170 to 210 gates in all) and lists the groups left on plain enables in the specification (Clock gating). Port behaviour is unchanged: the bench passes, coverage stays at 100% of lines and branches, and the crossing check still finds the bridge's held registers qualified by the toggles (8 of 8 items).

Run 25 built that RTL with the old clock tree in its own folder (commit d0c1dd9's sources, eight threads, 2 min 39 s to GDS) and ran the own checks and the sign-off command's function, crossing and power checks on it::

    PASS  bench        15 of 15 items passed, 32 s
    PASS  coverage     3 of 3 items passed, 39 s
    PASS  crossings    8 of 8 items passed, 76 s
    figures: power_mw=57.22

The equivalence proof of the routed netlist ended EQUIVALENT, the scan shift and the reset from unknown values passed, and the router left no violation and no unrouted net (flow slack +0.786 ns setup, +0.077 ns hold).

======================================== ================ ================ ================
Figure                                   Run 22           Run 25           Run 32
======================================== ================ ================ ================
synthesized cells                        102,494          100,768          100,821
registers                                19,143           19,143           19,143
clock gates                              170              210              210
area after synthesis, with SRAMs (um2)   3,554,293        3,539,919        3,539,913
power on the workload (mW)               62.80            57.22            61.63
of it in the clock network (mW)          14.86            13.97            18.00
of it in sequential cells (mW)           37.18            33.13            32.97
======================================== ================ ================ ================

On the old tree the gates save 5.6 mW (9%) on the workload (run 25), most of it in the registers that no longer recirculate their value. Run 32's tree, below, is deeper and takes 4.0 mW more in the clock network than run 25's, so its total is 61.63 mW. Registers are unchanged, since only their clocking changed, and the enable multiplexers give way to 40 gate cells, so the netlist is 1,726 cells smaller.

Clock skew
----------

Sign-off read 0.299 ns of register clock skew on run 22, against a setup uncertainty of 0.24 ns. ``flow/clock_report.tcl`` (``make clock-report``) reads the layout with sign-off's parasitics and groups the clock arrival at every register and SRAM clock pin. It gives the same 0.299 ns when each register's arrival is taken midway between early and late, as sign-off does, and 0.314 ns by late arrival alone. Sign-off's own max_skew report is empty because no skew check is defined. On run 22 at the slow corner (late arrival, ns):

==================== ====== ====== ====== ======
Group                Pins   Min    Mean   Max
==================== ====== ====== ====== ======
SRAM clock pins      12     1.938  2.013  2.174
pixel lanes          1,888  2.433  2.496  2.552
reduction            719    2.433  2.496  2.582
window table         1,826  2.462  2.526  2.697
moment banks         3,288  2.508  2.579  2.646
centroid divider     725    2.495  2.589  2.630
output stage         651    2.510  2.610  2.677
mode tiles           7,401  2.512  2.629  2.748
ungated registers    4,469  2.433  2.525  2.748
gated registers      14,250 2.444  2.598  2.726
==================== ====== ====== ====== ======

The earliest register was a lane register at (361, 316) um and the latest a mode tile's ``hb_done`` at (1872, 459) um, both without a clock gate. The same pins were measured after each stage:

========================== ===================== ==================
Stage                      Register spread (ns)  Wires
========================== ===================== ==================
tree as built              0.131                 estimated
after the SRAM pin moves   0.203                 estimated
routed                     0.277                 flow's extraction
routed                     0.314                 sign-off's
========================== ===================== ==================

Two causes add up. The step that moved each SRAM clock pin up the finished tree by up to two buffers left long wires on the branches it joined: the 85 registers on ``g_mode[1]``'s moved branch (422 um of added wire) and the 138 on a net that then carried three SRAM pins (1,137 um) arrived at 2.70 to 2.75 ns. Routing then made the registers east of about x = 1,200 um 0.09 ns later than the placement estimate and the west only 0.02 ns, because the extracted clock wire capacitance there was 0.98 of the estimate against 0.85 in the west. The clock gates are not the cause (in the east, gated and ungated registers average 2.626 and 2.622 ns), nor the tree depth (11 and 12 buffers each span 0.25 to 0.29 ns), nor the 0.25 ns skew bound, which the tree builder did not use up.

Run 26 tried fixes on run 22's sources (commit 9f5c626), each a full build at four threads, measured on the flow's extraction:

======================================================== ============ ========== ========== ========== ========= =========
Trial                                                    Spread after Final      Setup (ns) Hold (ns)  Hold      Cells
                                                         the tree     spread                           buffers
======================================================== ============ ========== ========== ========== ========= =========
run 22 as built                                          0.203        0.277      +0.703     +0.079     1,698     126,998
SRAM lead built by the tree, no moves                    0.093        0.237      +0.527     +0.078     940       126,000
lead and the wide rule above the registers' own nets     0.093        0.175      +0.702     +0.078     959       126,130
wide rule only, pins moved as before                     0.203        0.277      +0.501     +0.083     2,003     127,325
lead, with the extraction rules' wires at the tree       n/a          0.269      +0.701     +0.082     1,586     126,680
lead, wide rule and a 0.10 ns skew bound                 n/a          0.249      +0.489     +0.083     2,566     128,075
======================================================== ============ ========== ========== ========== ========= =========

The lead sets a 0.5 ns latency on the SRAM clock pins before the tree is built, which the tree builder takes as skew to build and then removes. The wide rule alone changed nothing on the old tree, and only with the lead did it keep the east half on time. Sign-off's slack and clock checks on the third trial read 0.212 ns of skew (0.299 on run 22), +0.546 ns setup, +0.067 ns hold at the fast corner, 0.106 ns of port skew and 65.5 ps of clock slew. Rebalancing the routed tree with the tree builder's repair step was also tried: it undid itself on the lead tree and cost 0.12 ns of setup on the old one.

Run 27 took the third trial to the gated RTL (commits 271c09f and 4a3fa71). On the flow's extraction the register spread at the slow corner is 0.246 ns, against 0.306 ns for the same RTL with the old tree, with flow slack +0.757 ns setup and +0.077 ns hold. The mode tiles still arrive about 0.11 ns after the lanes on average (2.556 against 2.442 ns).

A fanout miss
-------------

Run 28 was continuous integration's script on a clean clone of commit 4a3fa71. It failed at the fanout check of the synthesized netlist::

    fanout: 19143 registers, largest load 22 (u_moment_odd.drain_valid$_DFF_PP0_), limit 16
    fanout: FAIL, 1 registers over 16 loads

Runs 25 and 27 had not run that check. With the slope unit's reference registers behind a gate, synthesis drove the select of the drain row and column from the odd bank's valid register, which then drove four selector cells, an inverter, an or gate and a buffer into the slope unit, 22 loads when counted through the buffer. Both moment banks hold their drain words at zero outside their valid cycle and never drain together, as the divider already relies on, so commit fd96d67 merges them with an or. The largest register load in the synthesized netlist is 16 again, the bench passes, and the netlist has 100,821 cells. A whole sign-off started on commit 4a3fa71 was stopped once this was found, after its first 16 checks had passed (slack 39 of 39 among them).

The first whole sign-off
------------------------

Run 29 rebuilt commit fd96d67 in an empty build folder and ran ``make signoff SIGNOFF_FLAGS=--record`` (eight threads, ``-j 8``) in 73 minutes. It ended ``SIGNOFF PASS jerome_wfs: 29 passed``, and the own checks and the views passed after it: setup +0.436 ns and hold +0.073 ns, 58.06 mW on the workload (clock 14.38 mW), 124,799 placed cells, DRC 0, LVS clean. Run 30, continuous integration's script on a clean clone of commit 94e5ee8 (the same layout sources, and the equivalence test's new choice of gate), passed in 1,310 s with the same final DEF.

The register skew, however, was 0.336 ns at sign-off, more than run 22's 0.299. On sign-off's parasitics the mode tiles arrived 0.14 ns after the lanes on average (2.773 against 2.630 ns), and the latest register, a mode tile's engine address at (1860, 1726) um, came 0.35 ns after the earliest, a reduction register at (194, 1559) um. The slope unit's small change between runs 27 and 29 had moved the placement enough to change the tree by 0.09 ns, so one build per setting says little. Run 31 built three settings on commit fd96d67 at four threads and measured them on the flow's extraction:

=============================================== ============= ========== ==========
Tree                                            Register      Setup (ns) Hold (ns)
                                                spread (ns)
=============================================== ============= ========== ==========
SRAM pins moved up the finished tree (run 22's) 0.297         +0.694     +0.084
lead built by the tree, wide rule, bound 0.25   0.332         +0.646     +0.081
  (run 29)
lead built by the tree, plain wires             0.347         +0.512     +0.084
lead built by the tree, wide rule, bound 0.15   0.238         +0.524     +0.083
=============================================== ============= ========== ==========

The tree builder held its own estimate within the 0.25 ns bound, and routing then added up to 0.1 ns between the halves of the die. A bound of 0.15 ns leaves room for that within the 0.24 ns of setup uncertainty, and it gave the smallest spread. It is commit ae07cc5.

Sign-off
--------

Run 32 rebuilt commit ae07cc5 in an empty build folder and ran ``make signoff SIGNOFF_FLAGS=--record`` (eight threads, ``-j 8``) in 74 minutes. Its final DEF is the same, byte for byte, as the trial's of run 31 built at four threads::

    PASS  slack        39 of 39 items passed, 317 s
    PASS  clocks       16 of 16 items passed, 843 s
    PASS  mutants      2 of 2 items passed, 1181 s
    PASS  lvs          10 of 10 items passed, 1330 s
    PASS  drc          3 of 3 items passed, 4112 s
    PASS  goals        16 of 16 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jerome_wfs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============== ============== ============== ============== ============== ============== ==============
Slack (ns)      Run 22, slow   Run 22, typ.   Run 22, fast   Run 32, slow   Run 32, typ.   Run 32, fast
=============== ============== ============== ============== ============== ============== ==============
func setup      +0.520         +1.686         +2.275         +0.385         +1.895         +2.418
func hold       +0.226         +0.143         +0.069         +0.238         +0.141         +0.073
shift setup     +5.604         +6.613         +7.153         +5.115         +6.344         +7.007
shift hold      +0.226         +0.143         +0.069         +0.238         +0.141         +0.073
=============== ============== ============== ============== ============== ============== ==============

No endpoint is negative in either run, so the total negative slack is 0 in each mode and corner.

=============================== ======================= ======================= =======================
Figure                          Run 22                  Run 29                  Run 32
=============================== ======================= ======================= =======================
commit                          122c11e                 fd96d67                 ae07cc5
synthesized logic cells         101,021                 99,537                  99,537
placed cells                    126,998                 124,799                 125,798
cell area (um2)                 2,372,865               2,360,823               2,391,680
utilization                     67.5%                   67.3%                   67.8%
die area (um2)                  6,295,547               6,295,547               6,295,547
power, workload (mW)            62.80 (clock 14.86)     58.06 (clock 14.38)     61.63 (clock 18.00)
static IR drop, VDD and VSS     0.077%, 0.088%          0.098%, 0.111%          0.072%, 0.146%
register clock skew (ns)        0.299                   0.336                   0.261
port skew (ns)                  0.130                   0.130                   0.138
clock latency, mean (ns)        2.458                   2.589                   2.631
worst clock slew (ps)           64.4                    66.2                    54.1
DRC, router violations          0, 0                    0, 0                    0, 0
mutants, all and control        100%, 95%               96.7%, 95%              96.7%, 95%
=============================== ======================= ======================= =======================

With sign-off's parasitics, ``make clock-report`` puts run 32's registers between 2.635 ns (a lane register at (200, 1159) um) and 2.909 ns (a mode tile's SRAM capture register at (1497, 248) um) at the slow corner, 0.261 ns apart midway between early and late as sign-off counts it, and 0.082 ns apart at the fast corner by early arrival. The mode tiles still arrive 0.13 ns after the lanes on average (2.814 against 2.684 ns). The tighter bound is met with a deeper tree: most registers sit 15 to 17 buffers from the port, against 11 to 12 in run 22, which costs the clock 3.6 mW over run 29 and 0.05 ns of setup slack.

The own checks passed in the same run: the row-0 set check's bench (11 runs), the fanout of the final netlist (largest load 16), router DRC 0, no unrouted net, flow slack +0.524 ns setup and +0.083 ns hold, TopMetal2 empty, the equivalence proof (EQUIVALENT, certificate checked), the scan shift through all 16 chains and the reset from unknown values. ``make views`` wrote the hand-off views. The router's crosstalk estimate flags one reset-tree net after detailed routing (0.63 of the supply) and seven on global routes (up to 0.74), where run 22 had none and three. The sign-off command's RTL check leaves 248 of its 61,482 compare points to random cycles (245 in run 22). The stricter antenna probe of runs 18 and 24 was run on this layout's GDS as run 35, below.

Run 33 was continuous integration's script on a clean clone of commit ae07cc5 with an empty HOME, beside run 32: it passed in 1,405 s (23 minutes), and its final DEF was the same as run 32's.

Run 34 was the same script on a clean clone of commit 7b6c5a3, which adds only these records: it passed in 1,283 s (21 minutes).

Run 35 ran the stricter antenna deck of run 18 on run 32's GDS at four threads in 1,867 s: no marker in any of its 31 rule categories.

The layout picture, doc/layout.png, is drawn from run 32's layout by ``make layout-picture``.
