Runs 5 to 8: sign-off on the current layout
===========================================

Run 4's layout (commit 4195869) was checked in four runs. Run 7 is continuous integration's own layout, built from a clean checkout at four threads.

Run 5 was the whole sign-off. Every check it reached passed: lock, design, size (101,021 of the 230,000 cells that the locked limits plan), bench, coverage, placement, structure, grid, antenna, crossings (8 of 8, with the entries added after run 3), equivalence, parasitics (3 of 3, after the port buffers were renamed), electrical, corners, macros, slack (39 of 39), the RTL match, clocks, exceptions, constraints and SDC. Power failed::

    FAIL  power        3 of 4 items passed, 801 s
            fail period/clk_ring: the workload test=workload runs clk_ring at 5 ns, and the mode func signs it off at 40 ns

The bench had been made faster by loading tables over a 5 ns ring clock. The workload now runs with the ring at 40 ns for power, and the bench prints when the frames start so that power counts from there. Before it reached gate-level simulation, routing, LVS and DRC, the run was stopped: the kernel ended it for lack of memory, with another sign-off run and a CI rehearsal going at the same time. Two whole runs side by side do not fit in 48 GB.

Run 6 ran power and IR on the same layout with the corrected workload::

    PASS  power        4 of 4 items passed, 567 s
    PASS  ir           2 of 2 items passed, 885 s
    figures: power_mw=63.083

That is 44.6 mW internal, 18.4 mW switching, 15.3 mW of it in the clock, and a static drop of 0.118% (1.41 mV). The drop is fed over all the TopMetal1 straps, so it is small. The chip's bump positions are not known yet.

Run 7 is ``make ci``'s layout part on a clean checkout: the flow to GDS, the early run, the floorplan and fanout checks with their damaged-input tests, then placement, macros, grid, slack, constraints, SDC and exceptions. All passed, with setup +0.208 ns and hold +0.068 ns. The functional part on the same checkout (lock, design, bench, mutants) also passed.

Run 8 reran gate-level simulation, routing, LVS, antenna and goals on run 4's layout::

    PASS  antenna      1 of 1 items passed, 92 s
    PASS  gatesim      22 of 22 items passed, 363 s
    PASS  routing      6 of 6 items passed, 677 s
    PASS  lvs          10 of 10 items passed, 941 s
    ERROR goals        0 of 4 items passed, 0 s

Goals could not be judged in this run, since bench and placement, which measure its figures, were not part of it. They passed in run 3. DRC was last run on run 3's layout, where it passed in 69 minutes. It has not been run on the current layout.
