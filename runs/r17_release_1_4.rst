Release 1.4: three RTL mends in every shipping configuration, laid out anew
===========================================================================

Cause
-----

Three defects lay in the RTL that release 1.1, the derivative and the speed grade share:

- A pix_sof two or three cycles after a legal grid write lost its frame. The configuration registers judged the grid in a two-stage pipeline and held GRID_STATUS low for the two cycles that it lagged a write, and the frame control sampled that as an illegal grid.
- A request whose start met the last ring cycle in which the core's synchronized reset level was low set ring_busy without sending its toggle. With the level high in the next cycle neither the abort nor the finish could end it, so the node answered BUSY until the next reset.
- The registers in front of every SRAM's address, A_MEN and A_WEN took the core reset asynchronously, so a reset that fell just before a clock edge could change an address under a write.

Mends and tests
---------------

The grid verdict is computed from the registers of the same cycle. A registered start_lost ends a start that met the core's level low. The registers in front of the SRAMs take rst_sram_n, the synchronizer's level OR a register that samples it, which asserts on the first clk_core edge after the level falls and releases with it. The change is eco/eco2.patch, applied after release 1.1's patch, and the derivative's and speed grade's patches were rebuilt on it (the speed grade's carries its host stage's part of the third mend).

The bench sweeps of tb/bench_mends.svh (bench notes, Grid writes and requests at a core reset) fail on release 1.1 and on the speed grade of 1.3.1 and pass on the mended sources of both. The SRAM input check (scripts/sram_inputs.py) fails on the synthesized netlists of release 1.1 (178 register pins), the derivative of 1.2 (168, also its final netlist) and the speed grade of 1.3.1 (178, the host stage's hb_addr and hb_we among them), and passes on the synthesized and final netlists of all three mended layouts.

A first mend sampled the synchronizer's first stage for the clocked copy, so that it would release on the same edge as the second stage. The scan stitch refused it (``synchronizer stage u_reset_core.stage1 feeds 2 flops``), and a first stage that feeds two flops can resolve differently in each. The copy now samples the second stage and is ORed with it, so it releases with the second stage exactly and asserts only on an edge.

Layouts
-------

Each configuration was laid out anew by make from the patched sources (runs 96 to 98), with its release's pins placed from a table (release 1.1's for the block and the speed grade, 1.2's for the derivative, whose table was written from the 1.2 final DEF rebuilt at commit b69bcf0 with the release's hash). The flow's own figures after detailed routing, with no router DRC violation and no unrouted net on any of the three:

============== ========= ============ =========== ===========
Run            Level     Setup (ns)   Hold (ns)   Time (min)
============== ========= ============ =========== ===========
96             block     +0.697       +0.082      5
97             speed     +0.169       +0.071      10
98             m3        +0.703       +0.087      4
============== ========= ============ =========== ===========
