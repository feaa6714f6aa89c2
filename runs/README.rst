Runs
====

Each row is a run that decided something. Slack is at the slow corner in mode func unless noted, hold at the fast corner; "flow" figures are the layout tool's own timing, "sign-off" figures come from the ``signoff`` command. Area is the placed cell area without SRAMs; the SRAMs add 1.801 mm2.

==== ===================================== ===================== ============= ========= ========= ======== ====== ========== =========================
Run  What                                  Stage reached         WNS (ns)      TNS (ns)  Hold (ns) Overflow DRC    Cell area  Record
==== ===================================== ===================== ============= ========= ========= ======== ====== ========== =========================
1    first synthesis, MODES = 8            synthesis             -1.107 ideal  -722.8    n/a       n/a      n/a    1.72 mm2   r01_first_synthesis.rst
2    first full flow                       GDS                   +0.532 s/o    0         +0.067    none     0      2.27 mm2   r02_first_layout.rst
3    first whole sign-off on run 2         sign-off              +0.237 s/o    0         +0.069    none     0      2.27 mm2   r03_first_signoff.rst
4    fanout fixes at the mode tiles        GDS                   -0.177 placed -0.580    n/a       none     0      see rec.   r04_fanout.rst
                                                                 +0.325 flow   0         +0.091
==== ===================================== ===================== ============= ========= ========= ======== ====== ========== =========================
