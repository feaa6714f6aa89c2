Run 1: first synthesis at MODES = 8
===================================

The full RTL (all twelve SRAMs, eight mode tiles) was synthesized at the slow corner with the LEF's wires and registers kept as written, before any layout.

======================= ========
Figure                  Value
======================= ========
cells                   102,684
registers               18,240
area with SRAMs         3.526 mm2
worst slack, ideal      -1.107 ns
======================= ========

Cells by unit, from the same netlist (the plan's estimates in brackets): mode tiles 55,304 for eight, 6,913 each (7,000); pixel lanes 11,610 (9,000); reduction 8,999 (7,000); window table 4,656 (3,000); divider 4,387 (5,000); moment banks 7,189 (19,000); configuration registers, ring node and bridge 4,507 (2,500); frame control 1,596; output stage 1,262; slope unit 1,061; reconstruction control 649; raw-frame path 548.

MODES stays 8. Eight modes come nearest the planned 115,000 cells once scan twins, the clock tree and repair are added (run 2 placed 126,525 cells), stay under the 150,000 that sign-off fits, and keep twelve SRAMs, which the macro-area limit needs. The moment banks came out far below the plan because each bank shares one adder among its sixteen windows instead of one per window.

The worst path ran from the reduction's column register through the moment bank's 16:1 read mux and 34-bit adder into all sixteen entries, with one gate driving 17 loads (1.05 ns). The unit was restructured before run 2 and meets the period in layout.
