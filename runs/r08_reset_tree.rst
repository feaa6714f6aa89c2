Runs 12 to 15: reset tree wires
===============================

Run 10's layout passes sign-off, but the router's crosstalk estimate warned at every stage from placement on that switching neighbours could pulse some nets of the core reset tree (``_3566_``, 1,162 reset pins, 431 buffers), which drive asynchronous resets::

    Switching neighbours could flip 16 net(s) ahead of set or reset pins: _3566__branch_235 may
    move by 0.73 of the supply. Stronger drivers, buffers or space for the wires cure it.

No sign-off check or limit covers crosstalk, but a pulse on a reset branch clears live registers, so the cause was looked for. The flagged nets were long for what they connect. ``_3566__branch_235`` is a leaf with one flop: its buffer stood at (1256.16, 718.20) um and its flop at (1524.00, 929.88) um, and the routed wire was 1,797 um. The trees are built after a first placement by wire length, and the timed placement that follows moves the flops but leaves the tree buffers where they were, so leaves and branches stretch.

Two cures were tried, each from run 10's sources with one change. A spacing rule alone treats the symptom. Moving the buffers back to their loads removes the cause, and run 15's change was taken.

==== ======================================================== ========== ========== ============= ==================
Run  Change                                                   Flagged,   Flagged,   Final setup / Router violations
                                                              global     routed     hold (ns)
                                                              route
==== ======================================================== ========== ========== ============= ==================
10   none                                                     26 (0.79)  16 (0.73)  +0.481/+0.074 0
12   twice the spacing on all 5,329 reset and scan-enable     11 (0.71)  stopped    stopped       10,905 after four
     tree nets                                                                                    passes, stopped
13   twice the spacing on the 432 reset-tree nets             13 (0.73)  9 (0.67)   +0.323/+0.075 0
14   each leaf buffer moved to the center of its flops        7 (0.73)   5 (0.69)   +0.418/+0.089 0
     after the timed placement
15   every tree buffer moved to the center of its loads,      7 (0.73)   2 (0.71)   +0.637/+0.076 0
     six passes, leaves first
==== ======================================================== ========== ========== ============= ==================

Figures in parentheses are the worst estimated swing as a share of the supply. Run 12's detailed routing fell from 44,944 to 10,905 violations over four passes, where run 10 was under 100 by then, so it was stopped. In run 15 the legalizer moved no cell more than 228 um, and the placed setup slack was -0.350 ns against -0.362 ns in run 10. The two nets still flagged after routing, the worst being ``_3566__branch_429``, are at the top of the reset tree (its buffers are numbered from the leaves up, and it has 431), where branches span the die by design. They stay listed as a weakness in the README, since no check of the project measures crosstalk.
