Run 2: first full flow to GDS
=============================

The first complete run of the flow's own stages, from synthesis through floorplan, scan swap, power grid, placement, scan stitch, clock tree, routing, fill and the GDS merge, on eight threads in about three minutes after synthesis.

============================================ ================ ============
Stage                                        Setup WNS / TNS  Hold WNS
============================================ ================ ============
placed, ideal clocks, before setup repair    -0.713 / -10.7   n/a
after the clock tree                         +0.079           +0.100
final, the flow's own extraction             +0.725           +0.079
sign-off on final.def                        +0.532           +0.067
============================================ ================ ============

Core 3140.16 x 2003.40 um, utilization 64.7% with the SRAMs, 126,525 placed cells, 16 scan chains (15 on clk_core of 1,243 or 1,244 flops, one on clk_ring of 424), no router violation and no antenna violation.

The core is 2005 um high, not the 1945 um that 62% of the synthesized area gives. At 1945 um a mode tile's MAC spilled across the SRAM row below it and missed setup by 3.4 ns after routing; four tiles of 501 um (SRAM, two halos and 230 um of logic) set the height. The derivation stands in flow/settings.tcl.

Reset and scan-enable nets get their own buffer trees, because the repair had built chains of up to 40 buffers on them. Each tied SRAM pin has its own tie cell, because one shared tie broke the SRAMs' slew limit. The tree builder's skew bound of 0.25 ns took the skew from 888 to 292 ps.

The own fanout check then failed on eight registers (each tile's engine read flag at 21 loads); see run 4.
