Runs 10 and 11: whole sign-off at the frozen outline, and an ECO round
======================================================================

Run 10 rebuilt the layout in an empty build folder from commit 09e60c5's sources (frozen RTL, outline of run 9) at eight threads, and ran the whole sign-off on it with ``--record``. Every check passed, DRC included, and the only failure was the pending row for the record itself::

    PASS  drc          3 of 3 items passed, 4473 s
    PASS  goals        14 of 14 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row jerome_wfs:record: remove the row
    SIGNOFF FAIL jerome_wfs (not signed off): 29 passed; failed: record

The run took 75 minutes, 62 of them in DRC. Its figures went to runs/signoff.csv, and the pending row was removed.

================================= ============== ============== ==============
Slack (ns)                        slow, 125 C    typical, 25 C  fast, -40 C
================================= ============== ============== ==============
func setup                        +0.151         +1.805         +2.441
func hold                         +0.220         +0.128         +0.055
shift setup                       +4.830         +6.358         +7.015
shift hold                        +0.220         +0.128         +0.055
================================= ============== ============== ==============

=============================== =======================
Figure                          Run 10
=============================== =======================
synthesized cells               101,021 logic, 102,482
placed cells                    128,274
registers                       19,143
core, die (um)                  3140.16 x 1969.38, 3160.32 x 1992.06
utilization                     67.7%
power, workload                 63.3 mW (clock 15.0 mW)
static IR drop                  0.077% (0.93 mV)
DRC, router violations          0, 0
clock skew, port skew (ns)      0.483, 0.212
coverage, lines and branches    100%, 100%
mutants, all and control        100%, 95%
=============================== =======================

The own checks passed on the same layout: router DRC, unrouted nets and flow slack (+0.481 ns setup, +0.074 ns hold), TopMetal2 empty, the equivalence proof of the routed netlist (50 s), the scan shift through all 16 chains and the reset from unknown values.

Run 11 exercised the ECO stage on run 10's routed database, in a copy of its folder at four threads. With no edit script the round repairs timing against the flow's routed setup margin of 0.7 ns: it resized one cell and added two hold buffers, and the incremental route ended with no violation and no antenna fault in 47 s (setup +0.487 ns, hold +0.074 ns). Since run 10 needs no repair, its result was not taken over.
