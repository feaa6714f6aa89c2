Run 9: outline fixed at 62% from the frozen netlist
===================================================

The core of runs 2 to 8 was 2003.40 um high, set by hand for 230 um of logic above each mode tile's SRAM, which gave a starting utilization of 60.9% (3.833 mm2 of cells, scan twins and SRAMs over 6.291 mm2). At RTL freeze the outline is sized from the frozen netlist at 62% instead: the floorplan stage reports 1968.6 um for the same 3140 um width, and the core takes 521 rows, 1969.38 um. Each tile loses 8.5 um of height. The trial was built in its own folder from the frozen sources with only the core height changed, and a rebuild of the committed outline in build/flow gave the same final DEF, byte for byte, at eight threads.

================================ =================== ===================
Figure                           Run 4 (2003.40 um)  Run 9 (1969.38 um)
================================ =================== ===================
core area (mm2)                  6.291               6.184
starting utilization             60.9%               62.0%
placed utilization (DPL)         64.7%               66.3%
placed setup WNS / TNS (ns)      -0.177 / -0.580     -0.362 / -4.369
setup WNS after the tree (ns)    not kept            +0.339
setup WNS at global route (ns)   +0.471              +0.243
final setup / hold, flow (ns)    +0.325 / +0.091     +0.481 / +0.074
final utilization                66%                 68%
router violations                0                   0
================================ =================== ===================

Placement reads worse, within the -0.40 ns aimed at for it, and the clock tree and routing repair recover it. Global routing leaves some gcell edges over their adjusted capacity but none over the real capacity, as at the old outline. The own floorplan check passes on the placed layout (utilization 65.8% of cells and macros over the core, twelve SRAMs in R0 or MX, 1,265 pins on their edges, 16 chains of 424 to 1,248 flops). The sign-off of this layout is run 10.
