Jerome-WFS release notes
========================

This manual gives the history of each signed-off release of Jerome-WFS, newest first, then the project's own scripts that ``make signoff`` runs after the sign-off command, and continuous integration. Every figure names the run that measured it; the runs are listed in the run table, and each run that decided something has a record of its own. Release 1.4.1 is the version that ships, in three configurations (the block as released in 1.4): the block ``jerome_wfs``, the three-mode derivative ``jerome_wfs_m3`` (first released as 1.2) and the 143 MHz speed grade ``jerome_wfs_143`` (first released as 1.3, signed off as 1.3.1). Release 1.1 (``jerome_wfs_eco1``) was a metal-only ECO of the block on the 1.0 layout. The README gives the targets against the figures of the release runs, what is open and the known weaknesses.

Files are named as they were at each release. The pending list, signoff/pending at the releases, has been tb/pending since commit 3c0103c.

Release 1.4.1
-------------

Version 1.4.1 gives the derivative and the speed grade of release 1.4 their register fanout limit and the speed grade its sign-off. The block stays release 1.4, with the same final DEF.

- Register fanout. Release 1.4's grid verdict reads the pitch register px in the same cycle, so u_config_regs.px[11] drove 18 loads in the derivative and 17 in the speed grade (limit 16). Their patches now give the grid check px_check, a copy of px that the same write loads, and both were laid out again (runs 117 and 118) with 16 loads at most.
- Speed grade ECO round. Sign-off of run 118's layout failed two items in run 131: max_cap30907/X at 328.6 fF (limit 300 fF at the slow corner) and 410 ps of slew at three register clock pins (limit 150 ps at the typical corner). Both came from the last detailed route of the finish round, which nothing had read on sign-off's parasitics. The speed grade's flow now ends with flow/signoff_rc_eco.tcl, an ECO round on the finished layout's parasitics as sign-off extracts them (specification, Speed grade at 143 MHz). It moved four register clock pins to register leaves near them and resized max_cap30907 to an sg13g2_buf_2 (run 140).

Neither change reaches a port: the host sees the derivative and the speed grade as in release 1.4. Run 131, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 4d9ee78, signed off the block and the derivative (``SIGNOFF PASS jerome_wfs`` and ``SIGNOFF PASS jerome_wfs_m3``, 30 passed each; not applicable: frozen, rebuilt, levels, faults) and failed the speed grade on the two items above. The speed grade's layout was then mended as above.

Run 145 rebuilt the three layouts on a clean clone of commit 57d8c0a with an empty build folder, beside the project's checkout, and found every final DEF equal to flow/released_defs.sha256 (run 144, whose test failed a DEF with one coordinate changed). Brought to commit a7a73ba, which changes records and documents only, it ran ``make signoff-speed SIGNOFF_FLAGS=--release``: ``SIGNOFF PASS jerome_wfs_143: 30 passed; not applicable: frozen, rebuilt, levels, faults`` (61 minutes). DRC ran 590 rules with no marker, and LVS compared 252,241 instances, 127,670 nets and 1,267 ports. The record check found the figures that run 141 recorded.

=============== ====== =========== =========== =========== ======== ======== ====================== ==========
Release 1.4.1   Run    func setup  func hold   shift setup Power    Skew     IR drop, VDD and VSS   DRC, LVS
                       (ns)        (ns)        (ns)        (mW)     (ns)
=============== ====== =========== =========== =========== ======== ======== ====================== ==========
block (1.4)     131    +0.551      +0.067      +4.681      61.1     0.267    0.090%, 0.118%         0, clean
derivative      131    +0.774      +0.071      +5.277      54.5     0.227    0.063%, 0.065%         0, clean
speed grade     145    +0.117      +0.084      +4.782      69.6     0.328    0.075%, 0.071%         0, clean
=============== ====== =========== =========== =========== ======== ======== ====================== ==========

The own scripts and their tests on damaged inputs passed on all three layouts (runs 131 and 145), and the hand-off views of all three agree with their layouts. Continuous integration's script passed in 37 minutes on a clean clone of commit a7a73ba with an empty HOME (run 146).

For chip integration the derivative's and the speed grade's views are written anew from their layouts (integration notes). Pins, outline, ports, modes and port budgets in ns are unchanged.

Release 1.4
-----------

Version 1.4 mends three defects in the RTL that the block, the derivative and the speed grade share, and lays each configuration out anew. It replaces releases 1.1, 1.2 and 1.3.1 as the versions that ship.

- A frame whose pix_sof came two or three cycles after a legal grid write was ignored as if its grid were illegal: the grid check ran in a pipeline that held GRID_STATUS low for two cycles after every grid write, and the frame control took that as the verdict. The check now gives its verdict on the registers of the same cycle.
- A ring request whose start met the last ring cycle of the core's synchronized reset level was never answered, and the node then answered BUSY to every request until the next reset. The ring half now ends such a start with ERROR.
- The registers in front of every SRAM's address, A_MEN and A_WEN took the core reset asynchronously, so a reset falling just before a clock edge could put a write in another word. They now take a copy of the core reset that asserts on the first clk_core edge after the synchronizer's output falls and releases with it.

The change is eco/eco2.patch (RTL and bench), which make applies after release 1.1's patch. The derivative's and the speed grade's patches were rebuilt on it, and the speed grade's carries its host stage's part of the third mend. Two bench sweeps in tb/bench_mends.svh, at the end of host_traffic and resets, fail on the sources of release 1.1 and of the speed grade of 1.3.1 and pass on the mended ones (bench notes, Grid writes and requests at a core reset). The SRAM input check (scripts/sram_inputs.py) fails on the netlists of releases 1.1, 1.2 and 1.3.1 (178, 168 and 178 register pins) and passes on the synthesized and final netlists of all three mended layouts. No zero-delay simulation shows the third defect.

Each configuration is laid out by the same flow as before, from the patched sources, with the pins of its first release placed from a table (flow/jerome_wfs_pins.txt for the block and the speed grade, derivative/jerome_wfs_m3_pins.txt for the derivative) and the same outline, so it is a drop-in part (runs 96 to 98). The 1.0 layout and the 1.1 ECO on it are no longer built. Their scripts stay in the tree and run at commit b69bcf0, whose make also rebuilds the released layouts of 1.2 and 1.3. The derivative's pin table was written from the 1.2 final DEF rebuilt at that commit, whose hash is the release's.

Run 108, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 974c6a4 with an empty build folder, beside the project's checkout so that the lock was compared, rebuilt the three layouts and found their final DEFs equal to those of runs 96 to 98 (``make released-defs``, whose test failed a DEF with one coordinate changed). The sign-offs ran one after another:

========================== =========== =========== =========== ======== ======== ====================== ==========
Run 108                    func setup  func hold   shift setup Power    Skew     IR drop, VDD and VSS   DRC, LVS
                           (ns)        (ns)        (ns)        (mW)     (ns)
========================== =========== =========== =========== ======== ======== ====================== ==========
block                      +0.551      +0.067      +4.681      61.1     0.267    0.090%, 0.118%         0, clean
derivative                 +0.290      +0.076      +6.128      52.1     0.222    0.057%, 0.038%         0, clean
speed grade (7.0 ns)       +0.157      +0.075      +5.677      69.1     0.279    0.066%, 0.091%         0, clean
========================== =========== =========== =========== ======== ======== ====================== ==========

``SIGNOFF PASS jerome_wfs`` and ``SIGNOFF PASS jerome_wfs_143`` (30 passed each; not applicable: frozen, rebuilt, levels, faults). The derivative's sign-off failed crossings alone: at three modes synthesis folded the reset bypass and the OR with the clocked reset copy into an AOI with a term rst_core_n AND (stage2 OR the copy), which the other terms cover with test_mode low, and the check followed the pin into the enables of three clock gates (u_cg_bank, u_cg_ref, u_cg_write). Commit 72d1b8c lists that crossing with scheme other and its reason. Run 111 passed crossings with it, and run 113 signed the derivative off on the same layout with the release bars: ``SIGNOFF PASS jerome_wfs_m3: 30 passed; not applicable: frozen, rebuilt, levels, faults`` (45 minutes, with CI beside it). The record checks found every figure that runs 105 to 107 recorded. DRC ran 590 rules on each GDS. The clk_core latency at the slow corner is 2.704 ns on the block (2.351 on release 1.1), 2.222 ns on the derivative and 2.546 ns on the speed grade.

The own scripts then ran on each layout. The pin, SRAM input, floorplan, route, TopMetal2, equivalence, scan-shift and reset-from-unknown checks passed on all three, and the hand-off views of all three passed their checks. The tests of those checks on damaged inputs ran on the block up to its equivalence test; CI's run 114 then passed all of them on the block. On the derivative and the speed grade the fanout failure ended the step before its tests, so they were not run on release 1.4's layouts. These items failed:

- Register fanout: u_config_regs.px[11] drives 18 loads in the derivative and 17 in the speed grade (limit 16). The grid check now reads the pitch register, which feeds the frame control's sample, its adder and the register read as well. The block keeps 16. A copy of px for the check, loaded with it, gives 16 at synthesis on both, and is left for a layout of its own.
- The views check's test with a model whose raw_out_data[0] clock-to-output is 30 ps off passed on the derivative's views, where a failure was expected: that model reads 10.7 ps short there, and the damage left it at +19.3 ps, within the check's 20 ps. The test now moves it 50 ps, and every damaged case then fails on the same views (commit c2cc8cc).
- The equivalence tests on a damaged netlist of the block and of the derivative ended inconclusive (eqcheck exit 2: no relation between the registers was found), with an AND2 swapped before slope_data[41] and before slope_valid. With a NAND2 before slope_valid on the block and an OR2 before slope_valid on the derivative the checker found the damage (exit 1), and those swaps now stand in the build (commits 72d1b8c and 5d1b543). The proofs of the undamaged netlists ended EQUIVALENT on all three. Run alone afterwards (runs 115 and 116), the speed grade's tests all passed, and the derivative's equivalence test ended inconclusive again with the OR2 swap at eight threads, so it stays open there.

Continuous integration's script failed twice on clean clones before it passed: two makes of its last step raced on one stamp file (run 109, mended in commit 2d38dec), and the block's equivalence test ended inconclusive (run 110). Run 114, on a clean clone of commit 5d1b543 with an empty HOME, passed in 34 minutes, with release and sign-off runs beside it.

For chip integration nothing changes in the pins, the outline, the ports, the modes or the port budgets in ns. Every figure that comes from the layout does: the clock latencies and spread, the numbers of the hand-off constraints, the timing models, the pin capacitances, the scan chains, power and IR drop. The hand-off views of release 1.4 are written by ``make views``, ``make m3-views`` and ``make speed-views`` to build/flow/views, build/m3/flow/views and build/jerome_wfs_143/flow/views. The host sees three changes: no frame is lost beside a grid write, a request that meets a short core reset is answered with ERROR or its own response and the node then serves normally, and a core reset leaves every SRAM word that no access addressed as it was.

Release 1.3.1
-------------

Version 1.3.1 signs off the speed grade, whose RTL and layout are those of release 1.3, and changes no released layout. The lock of this release corrects the bench: check_slope_read dates a slope word's write at its own window's close, ``(grid_y0 + row * grid_py + 63) * 128 + (grid_x0 + column * grid_px + 63) / 16`` beats after the frame's start, as the interface manual (Requests that meet) does. The derivative's patch carried the same correction. It was rebased onto the corrected bench without it and gives the same derivative sources as before.

On the corrected bench every bench run, coverage item and mutant bar passes for 1.0, 1.1 and 1.2 (run 84) and for the speed grade, with its gate-level runs (run 85). The five rows that the dating rule had put in tb/pending were removed. The speed grade's coverage and mutants ran for the first time, and 16 mutants of three draws fell in the lines of its patch, of which one survived, an equivalent one. Five survivors of the speed grade's draws could be caught by a port test that the locked bench lacks. They stand in tb/pending under keys of the project's own, and the bench notes (Bench runs, 143 MHz speed grade) give the change for the locked bench that catches them, with its runs (runs 87, 91 and 92).

Run 93, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 6854b77 with an empty build folder, beside the project's checkout so that the lock was compared, rebuilt the four layouts. ``make released-defs`` found all four final DEFs equal to their releases', the speed grade's to release 1.3's (runs 73 and 79), whose hash joined flow/released_defs.sha256. The four sign-offs ran one after another, followed by the own scripts and hand-off views of 1.1, 1.2 and 1.3, all in 100 minutes::

    SIGNOFF PASS jerome_wfs: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jerome_wfs_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS jerome_wfs_m3: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jerome_wfs_143: 30 passed; not applicable: frozen, rebuilt, levels, faults

=================== =========== =========== =========== ======== ====== ==========
Run 93              func setup  func hold   shift setup Power    Skew   DRC, LVS
                    slow (ns)   fast (ns)   slow (ns)   (mW)     (ns)
=================== =========== =========== =========== ======== ====== ==========
1.0                 +0.445      +0.068      +5.077      60.3     0.277  0, clean
1.1 (ECO)           +0.448      +0.068      +5.077      60.3     0.277  0, clean
1.2 (derivative)    +0.553      +0.071      +5.839      53.4     0.201  0, clean
1.3 (speed grade)   +0.146      +0.087      +5.167      69.5     0.259  0, clean
=================== =========== =========== =========== ======== ====== ==========

The speed grade's figures are those of release 1.3, because its layout is the same file. Its hold slack at the fast corner is +0.087 ns, its static IR drop 0.048% on VDD and 0.093% on VSS, and LVS compared 253,267 instances, 129,133 nets and 1,267 ports.

The 17 main figures of the speed grade were recorded by run 89, a ``--record`` run of its own, and equal those that run 78 recorded. The kit's extra DRC rules ran to the end on the speed grade's GDS in run 90, a DRC of its own without the release bars: 862 rules, no marker, in 57 minutes. Its first attempt, beside the release run, was stopped to leave that run its memory. Continuous integration's script passed on a clean clone of commit 6854b77 in 15 minutes (run 94, beside run 90), and the speed grade's function checks passed in it with no open item.

Release 1.3
-----------

Version 1.3 adds the 143 MHz speed grade ``jerome_wfs_143`` and leaves the released layouts as they were: ``make`` still rebuilds 1.0, 1.1 and 1.2 to the final DEFs of runs 47, 48 and 65, which runs 60 and 65 showed on this machine before the speed grade's layouts and ``make signoff`` shows again at its start. The speed grade is released without sign-off. It meets its clocks at every corner and mode and passes every check of sign-off but those that run the locked bench's host_traffic run, which fails on the bench's own dating of a slope word's write (below).

Run 79, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 9d87e03 with an empty build folder, beside the project's checkout so that the lock was compared, rebuilt the four layouts and ran for 99 minutes. ``make released-defs`` found the 1.0, 1.1 and 1.2 final DEFs equal to those of runs 47, 48 and 65, and its test failed a DEF with one coordinate changed. That commit ran the sign-offs two at a time, and the machine's 48 GB ran out in their DRC: the kernel killed the sign-offs of 1.0, 1.1 and 1.2. Their layouts are the released files. Run 81 then ran the sign-off of 1.1, the layout that ships, alone in the same clone with the release bars: ``SIGNOFF PASS jerome_wfs_eco1: 31 passed; not applicable: rebuilt, levels, faults``. Run 82 did the same for 1.2: ``SIGNOFF PASS jerome_wfs_m3: 30 passed; not applicable: frozen, rebuilt, levels, faults``. The sign-off of 1.0 was not repeated; its final DEF is byte-identical to release 1.0's, and 1.1 is that layout with the ECO. Commit d4c0bcf runs the sign-offs one after another again. The speed grade's sign-off ended on its open items alone::

    SIGNOFF FAIL jerome_wfs_143 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim;
    not applicable: frozen, rebuilt, levels, faults

Its record check found the 17 figures that run 78 recorded. The own scripts and the hand-off views of 1.1, 1.2 and 1.3 then passed, each test failing on its damaged input. Continuous integration's script passed on a clean clone of commit d4c0bcf in 18 minutes (run 80).

The 143 MHz speed grade
~~~~~~~~~~~~~~~~~~~~~~~

``jerome_wfs_143`` is the block's module ``jerome_wfs`` at 7.0 ns on clk_core, with release 1.1's pins (name, layer and rectangle), outline, port budgets in ns and latencies in cycles, as a drop-in part for the same chip slot (specification, Speed grade at 143 MHz). Its sources are those of release 1.1 with the patch speedgrade/jerome_wfs_143.patch, which changes no bench file. ``make DESIGN=jerome_wfs_143 TARGET`` or ``make speed-TARGET`` runs any flow or check target on it, in build/jerome_wfs_143.

.. image:: layout_143.png
   :width: 560

The trial at 7.0 ns (run 61: the 1.1 sources synthesized at 7.0 ns and placed in the 1.1 floorplan) failed at 976 endpoints, by up to 1.058 ns. Each cause was fixed where it lay:

=============================================== ============ ====================================== ===============
Cause (run 61)                                  Fix          What                                   Cycles added
=============================================== ============ ====================================== ===============
SRAM read capture, 768 endpoints, -0.587 ns     clock tree   SRAM branch built 0.85 ns ahead        none
raw-frame exit, 158 endpoints, -1.058 ns        floorplan    registers beside their bunched pins    none
host bus out, 38 endpoints, -0.595 ns           RTL          register stage midway, both ways       host access +2
rec_ready, 6 endpoints, -0.806 ns               RTL          record loaded from registered state    record +1
divider stage 3 to 4, -0.001 ns                 RTL          one quotient bit a stage, 16 stages    record +8
band-open flag, 37 loads (run 68)               RTL          five copies                            none
host stage's answer, -0.187 ns at sign-off      flow         last repair round on sign-off's        none
(run 70)                                                     parasitics
=============================================== ============ ====================================== ===============

The record latency is 566 cycles (557 + 1 + 8, goal at most 640). The netlist that the RTL was frozen at (commit 82f8ed5) has 101,936 cells and 12 SRAMs, 98.0% of the planned 104,000, against 101,331 in the trial. Sign-off on the layout of run 73 (run 75, release bars; the figures recorded by run 78):

=============== ============== ============== ==============
Run 75 (ns)     slow, 125 C    typical, 25 C  fast, -40 C
=============== ============== ============== ==============
func setup      +0.146         +1.099         +1.541
func hold       +0.201         +0.138         +0.087
shift setup     +5.167         +6.852         +7.296
shift hold      +0.201         +0.138         +0.087
=============== ============== ============== ==============

Power on the workload at 142.9 MHz is 69.5 mW (clock 17.3 mW), static IR drop 0.048% on VDD and 0.093% on VSS, register clock skew 0.259 ns, DRC 0 of 590 rules and LVS clean. The views check found the speed grade's hand-off views as for the block: the constraints within 0.66 ps of the source's on every port, the timing models within 9 ps of the flat layout and the abstract's 1,267 pins equal to the final DEF's (run 76).

The bench of release 1.1 is locked for this release. Its host_traffic run fails on the speed grade::

    ERROR at 475331.6 ns: slope word (0, 8) read as 039aa4aeea1c0687

The bench dates a slope word's write at the close of its band's last window, and the interface manual (Requests that meet) at the window's own write; one host read falls between the two. With the window's close, host_traffic passes on the speed grade (run 64) and on release 1.1 (run 77). The correction for the locked bench is given in the bench notes (Bench runs, 143 MHz speed grade). tb/pending lists host_traffic and the checks that need every run to pass (coverage, mutants and the gate-level host_traffic runs), so the speed grade's sign-off ends open and, under the release bars, fails on those items alone.

Release 1.2
-----------

Version 1.2 adds the three-mode derivative and leaves the block as it was: ``make`` still rebuilds 1.0 and 1.1 to the final DEFs of runs 47 and 48, which run 51 showed on a clean clone before the derivative's first layout and ``make signoff`` shows again at its start. Run 57, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit c3524d7 with an empty build folder, beside the project's checkout so that the lock was compared, rebuilt all three layouts and ran the three sign-offs with the release bars, then the own scripts of the ECO and of the derivative and both sets of hand-off views, in 127 minutes:

- ``SIGNOFF PASS jerome_wfs: 30 passed; not applicable: frozen, rebuilt, levels, faults``
- ``SIGNOFF PASS jerome_wfs_eco1: 31 passed; not applicable: rebuilt, levels, faults``
- ``SIGNOFF PASS jerome_wfs_m3: 30 passed; not applicable: frozen, rebuilt, levels, faults``

The three lock checks found the locked limits unchanged, and the record checks found every recorded figure as recorded (the derivative's were recorded by run 55). The derivative's final DEF is the same file in runs 55, 57 and 58. signoff/pending lists nothing. Continuous integration's script passed on a clean clone of commit c3524d7 in 18 minutes (run 58), and on one of commit f47945f, which records run 57, in 14 minutes (run 59). The commits after c3524d7 change documents, records and the derivative's picture (doc/layout_m3.png, drawn from the same final DEF), and two make targets that neither sign-off nor CI runs (``m3-bench-sim`` and ``layout-picture``).

Closed: every target of the three configurations in both modes at the slow, typical and fast corners, DRC and LVS (the kit's extra DRC rules also passed on the derivative's GDS in run 56), the locked limits, the hand-off views of the ECO and of the derivative with their checks, and the own scripts (Own scripts, below) on both layouts. Open: the items under the README's known weaknesses, none of which is a sign-off item.

The three-mode derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

``jerome_wfs_m3`` is the RTL of release 1.1 at MODES = 3 (tilts and defocus), under a top of its own with the block's ports, clocks, modes and port budgets, for chips that need only those modes. Five mode tiles and their matrix banks are gone, so seven SRAMs remain; matrix banks 3 to 7 answer ERROR, record slots 3 to 7 are zero and the ID word gives MODES = 3 (specification and interface manual, Three-mode derivative). Its sources are a copy of 1.1 with the patch derivative/jerome_wfs_m3.patch, which names the top, sets MODES and gives the ring bridge's register read its own copy of the low address bits (the fanout limit, see below). ``make DESIGN=jerome_wfs_m3 TARGET`` or ``make m3-TARGET`` runs any flow or check target on it, in build/m3.

.. image:: layout_m3.png
   :width: 420

What came with the derivative:

- The layout scripts were changed once, not copied: each level's sizes, macro places, tile columns and rows, unit regions, pin stretches and density regions are settings per design, and the floorplan check holds every matrix bank to its tile. The derivative keeps the block's instance names.
- Its floorplan follows the plan's regions with review findings D1 and D4: the ring node, bridge and configuration registers at the south end of the west column, the lower window-table bank at the south edge, the middle column split by the cells' area, and the raw-frame entry and exit registers in strips at the west and east edges beside their pins (design review, Three-mode derivative; record of runs 51 to 59).
- At MODES = 3 synthesis gave the ring bridge's address bit 2 17 loads, one over the fanout limit. The derivative's patch gives the register read its own copy of the low address bits; the block, with 12 loads there, is unchanged (design review, Found while building the derivative).
- The derivative's bench is the 1.1 bench with the derivative as dut and its own cases (tests/cases_m3), and it fails on a derivative with eight modes, one whose banks 3 to 7 reach bank m mod 3 or m mod 4, and a record with slot 3 set (bench notes, Three-mode derivative).
- The derivative's RTL was frozen at its patch of commit 3827eca, and its outline joined its configuration as goals in commit e9e437b.

Release 1.1
-----------

Version 1.1 is the layout of the ECO on the 1.0 layout, built by ``make`` from the sources of commit f8b3d1f: the 1.0 RTL and layout scripts as released, and the ECO's patch (eco/eco1.patch, last changed in commit 014f2b6), stage (scripts/eco_cones.py and flow/eco_route.tcl, commit bd6b308) and sign-off configuration (signoff/jerome_wfs_eco1.toml, commit 4289dbc). Run 48, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit f8b3d1f with an empty build folder, rebuilt the 1.0 layout and the ECO and ran both sign-offs with the release bars, then the own scripts on the ECO's layout and its hand-off views, in 78 minutes:

- ``SIGNOFF PASS jerome_wfs: 30 passed; not applicable: frozen, rebuilt, levels, faults``
- ``SIGNOFF PASS jerome_wfs_eco1: 31 passed; not applicable: rebuilt, levels, faults``

Both lock checks found the locked limits unchanged. The 1.0 final DEF it rebuilt is the same file as that of runs 37 to 41, and the ECO's final DEF the same as that of run 47. The figures of jerome_wfs_eco1 were recorded by run 47 and committed in f8b3d1f, and run 48's record check found them as recorded. signoff/pending lists nothing. Continuous integration's script passed on a clean clone of commit 1ac97a4, which records run 48, in 13 minutes (run 49).

Closed: every target of release 1.1 in the README's targets table in both modes at the slow, typical and fast corners, DRC and LVS (the kit's extra DRC rules, which the release bars leave out at this size, also passed on the ECO's GDS in run 50), the ECO's frozen figures against their goals, the locked limits of both configurations, the hand-off views and their check, and the own scripts (Own scripts, below). Open: the items under the README's known weaknesses, none of which is a sign-off item.

What changed from 1.0
~~~~~~~~~~~~~~~~~~~~~

- The ring bridge's held response loads only when an access ends, and its held request only on the passing edge. In 1.0 both also loaded during their own domain's reset, so an access that had ended with ERROR could be answered with success across a core reset, and a write passed just before a ring reset could be made as a read with clk_ring faster than about four core periods. The specification (Accesses across a reset) now gives the outcomes across each reset and states that the bridge works with clk_ring as fast as clk_core, and the interface manual's last two rows follow it. Review row R15 records the finding.
- The bench of the ECO's patch sweeps resets over accesses that end with ERROR, at four ring phases, and with clk_ring at 8 ns (a twelfth run, fast_ring). Its new cases failed on the 1.0 bridge (bench notes, Accesses across a reset). The bench in tb/ stays that of 1.0.
- In the layout, the enables of two clock gates moved to nets that already carried their new function, the two gates that fed them are left unloaded, and four nets were routed again. No cell was added, moved or removed, and the pins, outline, clock trees and base layers are those of 1.0 (sign-off's frozen check; record of runs 44 to 49).
- For chip integration nothing changes but the views' folder (build/eco1/flow/views) and the ring port's behaviour across resets (integration notes, Release 1.1).

Slack at sign-off
~~~~~~~~~~~~~~~~~

The layout and the views repeat exactly at a fixed thread count: the 1.0 final DEFs of runs 37, 39, 40, 41 and 48 are the same file, the ECO's final DEFs of runs 47 and 48 are the same file, and so are the views apart from the SPEF's date line. The slack of 1.1 differs from that of 1.0 by at most 3 ps (record of runs 44 to 49).

================================= ============== ============== ==============
Slack at sign-off, run 48 (ns)    slow, 125 C    typical, 25 C  fast, -40 C
================================= ============== ============== ==============
func setup                        +0.448         +1.763         +2.391
func hold                         +0.225         +0.132         +0.068
shift setup                       +5.077         +6.285         +6.972
shift hold                        +0.225         +0.132         +0.068
================================= ============== ============== ==============

No endpoint has negative slack in any mode or corner, so the total negative slack is 0 throughout. The register clock skew is 0.277 ns, the port-register skew 0.120 ns and the worst clock slew 64.7 ps. The clock tree is held to 0.15 ns of skew before routing and builds the SRAMs' 0.5 ns lead itself (record of runs 25 to 35). Each input's buffer stands at its pin since commit 9577b8b, so the chip's drivers see at most 0.012 pF at the data inputs other than slope_ready (0.055 pF), where the raw-frame entry had 0.22 pF, and the timing models follow the layout within 12.1 ps on the compared arcs (record of runs 36 to 43).

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes to build/eco1/flow/views, from the ECO's layout, the merged GDS, the abstract, the routed netlist with scan, the parasitics and timing models at the slow and fast corners, and both modes' constraints at each corner with the budgets as numbers. The integration notes are the reference for chip integration: views and corners, pins by edge and layer, clock latencies, port budgets, resets, scan chains and power. The views' check (scripts/check_views.py) found the same figures on the ECO's layout (run 47's working tree) as on run 39's:

=================================== =============================================================
Item                                Result
=================================== =============================================================
parasitics                          sign-off's extraction; compared by hand with sign-off's
                                    files of run 40, every net's capacitance within 0.001 fF
hand-off constraints                every port's slack within 0.71 ps of the committed
                                    constraints', both modes and corners
timing models in a chip netlist     compared arcs within 12.1 ps of the flat layout, both corners;
                                    one other port beyond 20 ps (slope_ready hold, slow, 41 ps
                                    pessimistic)
abstract                            1,267 pins equal to the final DEF's; obstructions on Metal1
                                    to TopMetal1 and Via1 to TopVia1; TopMetal2 and TopVia2 free
=================================== =============================================================

Release 1.0
-----------

Version 1.0 of the block is the layout built from the sources of commit 7c42970; the later commits change only documents and records. Run 39 gave ``SIGNOFF PASS`` on it and recorded its figures in runs/signoff.csv (commit 1b5ad6c). Run 40, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 1b5ad6c in an empty build folder, rebuilt the same final DEF, ran the whole sign-off with the release bars and then the own scripts and the views, in 37 minutes: ``SIGNOFF PASS jerome_wfs: 30 passed; not applicable: frozen, rebuilt, levels, faults``. Its record check found all 17 recorded figures as recorded, within its 2%, and its lock check found the locked limits unchanged. signoff/pending lists nothing. Continuous integration's script passed on a clean clone of commit 1b5ad6c in 32 minutes, beside run 40 (run 41), and on one of commit 18e3bf1, which records run 40, in 34 minutes (run 43).

Release 1.0 is still built by ``make``, and its sign-off configuration (signoff/jerome_wfs.toml) is run by ``make signoff`` ahead of the ECO's and the derivative's.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

RTL freeze was declared at the RTL of commit 19c869f, with the outline fixed in commit 750195c. From freeze on, an RTL change needs a reason from a report, a review or a failing test. Two changes have been made since. A review of the signed-off design found that the frame control, slope unit, ring node, ring bridge and configuration registers held their registers on recirculating enables, so commit d0c1dd9 puts 40 register groups there behind clock gates (power on the workload 62.8 to 57.2 mW before the other layout changes, run 25). The fanout check then failed on the synthesized netlist, and commit fd96d67 merges the slope unit's two drain words with an or. Coverage is 100% of lines and branches. Release 1.1 changes the RTL only through the ECO's patch, for review row R15 and the bench cases that failed on the 1.0 bridge.

The outline was fixed from the frozen netlist at 62% starting utilization (run 9): 3.833 mm2 of cells, scan twins and SRAMs in a core of 3140.16 x 1969.38 um (6,184,168 um2), in a die of 3160.32 x 1992.06 um (6,295,547 um2), long side west to east. Sign-off goals hold the core and die sizes.

Own scripts
-----------

``make signoff`` first compares the rebuilt final DEFs with flow/released_defs.sha256 (``make released-defs``), then runs the sign-off command on the block, the derivative and the speed grade one after another, and last the project's own scripts on each layout side by side: each configuration's checks and their tests on damaged inputs (``make block-verify``, ``make m3-verify``, ``make speed-verify``), the row-0 set check of the block and the derivative, and the hand-off views of all three with their check. Each script has failed once on a damaged input in its own test:

=============================== ======================================================= ==========================
Script                          Holds                                                   Test on a damaged input
=============================== ======================================================= ==========================
``make bench-row0``             the window table's row-0 threshold set equals the       row-0 registers with bit 0
                                host's row-0 writes after each reload and at band 0     stuck at 1
scripts/fanout.py               at most 16 loads on any data register                   17 loads, unreadable file
scripts/check_floorplan.py      utilization, keep-outs, pin sides, macro orientation,   turned SRAM, moved pin and
                                chains, routing layers of the placed layout             others
scripts/check_route.py          no router DRC marker, no unrouted net, no negative      each one planted in a
                                slack in the flow's final timing unless pending         copy of the reports
scripts/check_top_metal.py      no TopMetal2 shape in the GDS                           a TopMetal2 line
scripts/sram_inputs.py          every register in front of an SRAM's address, A_MEN     one such register's reset
                                and A_WEN is reset only through a register that         moved onto the
                                changes on clock edges, in the synthesized and final    synchronizer's output
                                netlists
``make equiv``                  the routed netlist proved equal to the RTL              one gate before a one-bit
                                                                                        output's register swapped
``make scan-shift``             every bit through all 16 chains, exactly a chain        a chain's scan input tied
                                length later                                            low
``make reset-x``                the five valid outputs known after reset from unknown   rec_valid without reset
scripts/check_views.py          the hand-off views against the layout, as above         a budget 5 ps off, a
                                                                                        clock-to-output 50 ps
                                                                                        off and six others
``make released-defs``          the rebuilt final DEFs of the three configurations      a DEF with one coordinate
                                equal the hashes of the releases that ship              changed
scripts/pins_from_def.py        each configuration's signal pins equal its pin table    a pin moved in a copy of
                                in name, layer and rectangle (``make check-pins``)      the table
=============================== ======================================================= ==========================

On the derivative and the speed grade the floorplan check also holds every matrix bank to its tile's column and row (tested with a bank moved off its tile). The equivalence test's gate is named for each configuration, because behind a data word, slope_valid or rec_valid the checker can end with no trace to the difference (exit 2) within its time: the block turns the NAND2 before slope_valid into a NOR2, the speed grade the NAND2 before rec_valid, and the derivative the AND2 before ring_out_valid into an OR2 (EQUIV_SWAP_PORT), whose few ring registers let the checker find the difference in about a minute (run 124). scripts/cells_by_unit.py, scripts/region_density.py, scripts/register_pin_distance.py and scripts/endpoint_classes.py are measurements for the records, with no bound to judge; the last stops on an unparsed line. The 1.1 ECO's cone comparison (scripts/eco_cones.py) runs at commit b69bcf0 with the 1.0 layout.

The latency and frame-interval targets are measured by the bench and judged by the sign-off command's goals, so no own script repeats them. The SDC sets no slew limit on clock paths, so there is no own clock-pin slew check; the sign-off command's electrical and clocks checks cover clock slew. The block is flat, so there is no timing across a hierarchy to check.

Continuous integration
----------------------

``make ci`` is what continuous integration runs (``.ci/run`` installs the packages first). It runs the model's self-test, then the sign-off command's lock, design, bench, coverage and mutant checks of the block beside the three layouts at full size through detailed routing. Then come the block's early sign-off, floorplan, fanout, pin, SRAM input and routing checks with their tests, the block's row-0 set check, and the derivative's and the speed grade's function checks, routing, early run, floorplan, pin and SRAM input checks and equivalence proofs (``make ci-m3``, ``make ci-speed``), side by side. Last, the block's GDS is written, and the sign-off layout and timing checks of the block (placement, macros, grid, slack) run beside its own checks and their tests (``make block-verify``). The derivative's and the speed grade's tests on damaged inputs, the sign-off command's other checks and the hand-off views are left to ``make signoff``.

A CI run from a clean checkout took 12 and 13 minutes beside a sign-off or a DRC run (runs 46 and 49), and 18 minutes with the derivative beside the release run of 1.2 and a DRC run (run 58) and 14 minutes alone (run 59). With the speed grade it took 18 minutes beside a sign-off run (run 72), and 15 minutes beside a DRC run in release 1.3.1 (run 94).
