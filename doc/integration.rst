Jerome-WFS integration notes
============================

The block is delivered as one flat hard macro, ``jerome_wfs``, 3160.32 x 1992.06 um, with its pins on the edges that the abutting blocks face, its supplies on TopMetal1 and TopMetal2 left to the chip. The block's figures in these notes are those of release 1.4's layout and views, and each names the run of the run table that made it.

Release 1.4
-----------

Release 1.4 mends three defects of the RTL (release notes, Release 1.4) and lays the block out anew from the mended sources. The pins (name, layer and rectangle), the outline, the ports, the modes and the port budgets in ns are those of release 1.1, which was a metal-only ECO on the 1.0 layout, so release 1.4 is a drop-in part for the same chip slot. The clock trees, the placement and every figure that comes from the layout are new, and the views of release 1.4 replace those of 1.1. The host sees three changes: no frame is lost beside a grid write, a ring request that meets a short core reset is answered with ERROR or its own response (interface manual, Ring packets), and a core reset leaves every SRAM word that no access addressed as it was. The ID word still reads version 1, since it gives the version of the register map, which is unchanged.

Views
-----

``make views`` writes the views from the finished layout to build/flow/views and checks them against it (``make test-view-checks`` shows that check failing on damaged views). Each timing view is written in a session with only its own corner loaded.

=============================== ======== ==================================================================
File                            Corner   Contents
=============================== ======== ==================================================================
jerome_wfs.gds                  --       the merged layout that sign-off reads, standard cells and SRAMs
                                         included
jerome_wfs.lef                  --       abstract: pins as in the final DEF, obstructions over the whole
                                         block on Metal1 to TopMetal1 and Via1 to TopVia1
jerome_wfs.v                    --       routed netlist with the scan chains, without supply pins
jerome_wfs_slow.spef            slow     parasitics, capacitance at the maximum (1.12 times nominal)
jerome_wfs_fast.spef            fast     parasitics, capacitance at the minimum (0.88 times nominal)
jerome_wfs_slow.lib             slow     timing model from the slow parasitics, func mode
jerome_wfs_fast.lib             fast     timing model from the fast parasitics, func mode
jerome_wfs_func_slow.sdc        slow     func mode constraints, budgets as numbers for this corner
jerome_wfs_func_fast.sdc        fast     the same at the fast corner
jerome_wfs_shift_slow.sdc       slow     shift mode constraints, budgets as numbers for this corner
jerome_wfs_shift_fast.sdc       fast     the same at the fast corner
=============================== ======== ==================================================================

========== ====================================== ======================================== ==========
Corner     Standard cells                         SRAM                                     Wires
========== ====================================== ======================================== ==========
slow       sg13g2_stdcell_slow_1p08V_125C         RM_IHPSG13_1P_512x64_c2_bm_bist          maximum RC
                                                  slow_1p08V_125C
fast       sg13g2_stdcell_fast_1p32V_m40C         RM_IHPSG13_1P_512x64_c2_bm_bist          minimum RC
                                                  fast_1p32V_m55C
========== ====================================== ======================================== ==========

The parasitics are extracted as sign-off extracts them (the kit's pattern rules and the technology LEF's cut resistances). Every net's capacitance in them differs from sign-off's files by at most 0.0009 fF at the slow corner and 0.0010 fF at the fast corner (all 126,152 nets of run 108's files, compared by hand). The hand-off constraints read on the flat layout give every port the slack that the committed constraints give, within 1 ps, in both modes and at both corners (0.65 ps at most, run 108).

The timing models hold the block's derates (0.95 early, 1.05 late) in their setup and hold checks but not in their delay arcs, so the chip's derates should apply to the block's delay arcs as to its own cells. A model placed in a chip netlist and timed with the hand-off constraints agrees with the flat layout within 7.0 ps on the compared arcs (pixel, raw-frame, record, rec_ready and ring ports, setup and hold) at both corners (run 108). At the other ports, the scan and reset ports aside, the largest difference is 14.4 ps, the setup slack of raw_out_data[44], which the slow model gives lower than the layout has. The models are written from the func mode constraints, and three groups of ports are timed by them only approximately:

=================== ===========================================================================
Ports               Model
=================== ===========================================================================
scan_in, scan_out   arcs include the clock latency that the func mode bound on the chains
                    ignores; scan is timed with the shift mode constraints on the netlist
rst_*               the resets' recovery arcs include the clock latency that their
                    asynchronous bound ignores
scan_en, test_mode  held by case analysis in func mode, so the model has no arcs from them
=================== ===========================================================================

Outline and pins
----------------

The die is 3160.32 x 1992.06 um (6.296 mm2) and the core 3140.16 x 1969.38 um (6.184 mm2), long side west to east. Every signal pin is a 0.2 x 0.72 um rectangle that reaches the die edge, on Metal3 at the west and east edges and on Metal2 at the north and south edges. The ranges are the pins' positions along their edge in the final DEF, from the die's south-west corner.

====== ========= ================================= ===== ========================
Edge   Layer     Ports                             Pins  Range (um)
====== ========= ================================= ===== ========================
west   Metal3    raw_in_data, raw_in_valid         273   y 1.7 to 277.2
west   Metal3    pix_data, pix_valid, pix_sof      258   y 134.4 to 1287.7
west   Metal3    pix_tag                           16    y 1940.4 to 1967.3
east   Metal3    raw_out_data, raw_out_valid       273   y 1.7 to 278.0
north  Metal2    slope_data, slope_valid,          67    x 1064.6 to 1351.7
                 slope_last, slope_ready
north  Metal2    rec_data, rec_valid, rec_ready    274   x 1475.5 to 3099.8
south  Metal2    clk_core, clk_ring, rst_core_n,   5     x 910.1 to 1114.6
                 rst_ring_n, test_mode
south  Metal2    ring_in_*, ring_out_*, scan_en    67    x 1164.5 to 1338.2
south  Metal2    scan_out                          16    x 1302.7 to 1322.9
south  Metal2    scan_in                           16    x 1.9 to 7.6 and 3142.0
                                                         to 3158.3
====== ========= ================================= ===== ========================

Every input but the clocks and test_mode drives a single cell (a buffer or delay cell, or an inverter on scan_in[2] and scan_in[5]), and 446 of these 601 cells are placed within 20 um of their pin, so most pins are small for the chip's drivers. test_mode drives three multiplexers. The pin capacitances at the slow corner, from the timing model (run 108):

============================================================ ==============
Inputs                                                       Largest (pF)
============================================================ ==============
pix_* but pix_sof, raw_in_valid, ring_in_*, rst_*, scan_en   0.0095
rec_ready                                                    0.0145
test_mode                                                    0.0291
pix_sof                                                      0.0312
raw_in_data (raw_in_data[198]; 241 of the 272 below 0.01)    0.0379
slope_ready (pin over the slope SRAM's halo)                 0.0609
scan_in (scan_in[2]; the other 15 below 0.01)                0.2782
clk_core, clk_ring                                           0.0374, 0.0242
============================================================ ==============

The sign-off constraints drive every input with sg13g2_buf_4 and load the outputs with 10 fF (raw_out, ring_out, scan_out) or 20 fF (rec, slope).

Clocks
------

clk_core (8 ns in func, 20 ns in shift) and clk_ring (40 ns in func, 20 ns in shift) are asynchronous, enter on the south edge and each have their own tree inside the block. The SRAM clock pins are built about 0.4 ns ahead of the registers at the slow corner. The latency is the propagated arrival from the clock pin at the registers, midway between the early and the late arrival, with the 5% derates. The registers' mean is sign-off's figure from run 108, and the spread and the SRAM pins are from ``make clock-report`` on run 108's layout with its hand-off parasitics.

========= ======== ============ ================== ============ =================
Clock     Corner   Registers,   Reference          Registers,   SRAM clock pins,
                   mean (ns)    register, early    spread (ns)  mean (ns)
                                and late (ns)
========= ======== ============ ================== ============ =================
clk_core  slow     2.704        2.569, 2.839       0.267        2.292 (late)
clk_core  fast     1.164        1.106, 1.222       0.119        0.889 (early)
clk_ring  slow     1.209        1.148, 1.269       0.038        --
clk_ring  fast     0.515        0.489, 0.540       0.035        --
========= ======== ============ ================== ============ =================

clk_core reaches 18,684 registers and the twelve SRAMs, clk_ring 425 registers (run 108). The reference register is the one nearest the mean at each corner, and it differs between the corners: g_mode[2].u_mode_mac.partial_sum[76] (slow) and u_window_table.g_pair[2].row0_even[6] (fast) on clk_core, u_ring_bridge.held_addr[6] (slow) and u_ring_node.out_data[18] (fast) on clk_ring.

The port budgets below count from the registers' mean arrival. A chip whose registers at the block's ports are clocked that much later than the block's clock pins meets the budgets as signed off. Where the chip's tree reaches them earlier or later, the difference comes off or on the budgets, and the hand-off constraints, which give the budgets as numbers from the clock pins, show it directly.

Port budgets
------------

A budget is the time that the block leaves to the outside of a port: an input's data may arrive that long after the clock edge at the registers' mean arrival, and an output's data must be taken at most that long before the next edge. The hold budgets are 0 ns at every port.

=============================== ===== ====== ========== ============ ============ ============
Ports                           Dir   Clock  func (ns)  func, slow   func, fast   shift (ns)
                                                        number (ns)  number (ns)
=============================== ===== ====== ========== ============ ============ ============
pix_*                           in    core   3.2        6.039        4.422        8.0
raw_in_*                        in    core   3.6        6.439        4.822        8.0
raw_out_*                       out   core   3.6        0.761        2.378        8.0
rec_ready, slope_ready          in    core   4.4        7.239        5.622        8.0
rec_valid, rec_data, slope_*    out   core   4.4        1.561        3.178        8.0
ring_in_*                       in    ring   16.0       17.269       16.540       8.0
ring_out_*                      out   ring   16.0       14.731       15.460       8.0
scan_en, test_mode              in    core   2.0        4.839        3.222        case
scan_in, scan_out               both  both   8.0 bound  --           --           8.0
rst_core_n, rst_ring_n          in    async  8.0 bound  --           --           10.0 bound
=============================== ===== ====== ========== ============ ============ ============

The numbers are the hand-off constraints' -max values at each corner (run 108): an input's budget plus the reference register's late arrival, an output's budget less it. The -min values are the reference register's early arrival (inputs) and its negative (outputs). In shift mode chain 15's ends and the ring ports are on clk_ring and the rest on clk_core. The bounds are set_max_delay with the clock latency ignored, on paths that have no budget: the chains carry nothing in func mode, and the resets are asynchronous.

Resets
------

rst_core_n and rst_ring_n are asynchronous and active low. In func mode each is released through a two-flop synchronizer in its own domain and also reaches the other domain through two more flops. Each must be held low for at least three clk_ring periods and three clk_core periods with both clocks running, which is 120 ns with the func mode clocks. The two resets are independent: either may be asserted alone, both may be asserted together, and they may be released in either order. No port accepts a transfer while the logic behind it is in reset. The specification (Accesses across a reset) gives the edge on which each reset ends and the first transfer accepted after it. The host should wait 40 core cycles after rst_core_n rises before the first pix_sof, because the window table's row-0 thresholds are reloaded in that time.

In test (test_mode high) the synchronizers are bypassed and the reset pins drive the flops' resets directly, bounded at 10 ns in shift mode.

Scan
----

============================ ========= ====== ============================
Chains                       Clock     Flops  Ends
============================ ========= ====== ============================
0, 1, 3, 4, 6, 7, 9, 10, 12  clk_core  1,246  scan_in[i] to scan_out[i]
2, 5, 8, 11, 13, 14          clk_core  1,245  scan_in[i] to scan_out[i]
15                           clk_ring  425    scan_in[15] to scan_out[15]
============================ ========= ====== ============================

Every flop outside the SRAMs is in a chain, 19,109 in all (run 108), and the SRAMs are outside them. Shift mode has test_mode and scan_en high and both clocks at 20 ns, and is timed and signed off with those clocks. scan_en high also opens every clock gate. In func mode both must be held low. The order of the flops in each chain is written by the scan stitch to build/flow/reports/scan_chains.txt. A mode with test_mode high and scan_en low (capture) is not among the signed-off modes.

Power
-----

VDD and VSS are pins on TopMetal1 straps that run north to south over the whole core, 4 um wide at a 60 um pitch for each net (56 VDD and 53 VSS pin shapes). The chip's TopMetal2 grid joins them with TopVia2 only. The block has no shape on TopMetal2 or TopVia2. Where the chip's TopMetal2 lines are wider than 5 um, those that run side by side for more than 50 um must keep 5 um apart (the kit's rule TM2.bR), over the block as anywhere.

Inside the block the SRAMs' VDD!, VDDARRAY! and VSS! pins are joined by Metal5 straps. The static IR drop of 0.090% on VDD and 0.118% on VSS (limit 3%, run 108) is for the block's own grid with ideal supplies at every TopMetal1 pin shape and the power of the workload. The chip's own drop comes on top of it, and its share of the limit is the chip's to set.

Estimates
---------

=========================== ==================================================================
Figure                      Basis
=========================== ==================================================================
SRAM timing and power       the SRAM's own Liberty views at each corner, not characterized here
Power on the workload       activity from the bench's workload run without cell delays, so
                            glitch power is left out, and the SRAM's own power tables
Static IR drop              static, ideal supplies at the TopMetal1 pins
Timing models               within 7.0 ps of the flat layout on the compared arcs, see Views
Crosstalk                   not in the timing; the router's estimate only
=========================== ==================================================================

Three-mode derivative
---------------------

``jerome_wfs_m3`` (release 1.4.1) has the block's ports, edges, layers, port budgets, resets, modes and scan ports, and the interface manual's derivative section gives what the host sees. Its hand-off views are written from its own layout to build/m3/flow/views (``make DESIGN=jerome_wfs_m3 views``), with the same files and checks as the block's. The figures below are from release 1.4.1's layout (run 117), the views and clock report written from it (run 121) and sign-off's record run on it (run 128). The static IR drop is from the release run on it (run 131).

The die is 2435.04 x 1666.98 um (4.059 mm2) and the core 2414.88 x 1644.30 um (3.971 mm2), long side west to east (run 117). The pins are the block's 0.2 x 0.72 um rectangles at the die edge, on Metal3 at the west and east edges and on Metal2 at the north and south edges. They are placed from the table of release 1.2 (derivative/jerome_wfs_m3_pins.txt), and run 117's final DEF matches it in every signal pin's name, layer and rectangle. The ranges are positions along the edge in that DEF, from the die's south-west corner:

====== ================================= ===== ========================
Edge   Ports                             Pins  Range (um)
====== ================================= ===== ========================
west   pix_data, pix_valid, pix_sof      258   y 97.4 to 997.9
west   pix_tag                           16    y 1533.8 to 1627.1
west   raw_in_data, raw_in_valid         273   y 213.8 to 1592.6, about
                                                 5.07 um apart
east   raw_out_data, raw_out_valid       273   y 74.3 to 1592.6, about
                                                 5.58 um apart
north  slope_data, slope_valid,          67    x 1369.0 to 1535.0
       slope_last, slope_ready
north  rec_data, rec_valid, rec_ready    274   x 1592.6 to 2305.0
south  ring_in_*, ring_out_*             66    x 587.5 to 649.9
south  clk_core, clk_ring, rst_core_n,   5     x 650.9 to 709.4
       rst_ring_n, test_mode
south  scan_out, scan_en                 17    x 1298.9 to 1365.1
south  scan_in                           16    x 1.9 to 2432.6
====== ================================= ===== ========================

The raw-frame pins are spread along their edges because each of the 273 entry and exit registers stands beside its pin, one to a row, in a strip at the edge. Every input but the clocks, scan_en, slope_ready and test_mode drives a single buffer or delay cell placed within 40 um of its pin (run 117). The largest pin capacitances at the slow corner, from the timing model (run 121):

====================================================== ==============
Inputs                                                 Largest (pF)
====================================================== ==============
pix_*, raw_in_*, ring_in_*, rec_ready, rst_*, scan_in  0.0085
slope_ready                                            0.0366
scan_en                                                0.0626
test_mode (no buffer, held by case analysis)           0.0714
clk_core, clk_ring                                     0.0308, 0.0524
====================================================== ==============

The clock latencies follow the block's definitions (Clocks). Run 128 did not include sign-off's clocks check, so the registers' mean is the mean arrival at the register clock pins in its func timing at each corner (the sink rows of timing/func/<corner>/sta.tsv in its sign-off folder). The same mean over run 108's files gives the block's figures under Clocks exactly. The spread and the SRAM pins are from ``make DESIGN=jerome_wfs_m3 clock-report`` (run 121), which read the layout's own extraction (build/m3/flow/final.spef) at both corners. clk_core reaches 13,914 registers and the seven SRAMs, clk_ring 425 registers (run 121).

========= ======== ============ ============ =================
Clock     Corner   Registers,   Registers,   SRAM clock pins,
                   mean (ns)    spread (ns)  mean (ns)
                   run 128      run 121      run 121
========= ======== ============ ============ =================
clk_core  slow     2.661        0.253        2.136 (late)
clk_core  fast     1.144        0.089        0.838 (early)
clk_ring  slow     1.199        0.031        --
clk_ring  fast     0.521        0.013        --
========= ======== ============ ============ =================

The 16 scan chains hold 425 to 928 flops each, 14,339 in all, with chain 15 on clk_ring (run 117). Power on the workload at 125 MHz is 54.5 mW, of which the clock takes 13.5 mW (run 128). The static IR drop is 0.063% on VDD and 0.065% on VSS (run 131), with ideal supplies at the 43 TopMetal1 pin shapes of each net, as for the block.

143 MHz speed grade
-------------------

``jerome_wfs_143`` (release 1.4.1) is the block's module ``jerome_wfs`` with clk_core at 7.0 ns (142.9 MHz). It is built from the block's sources, the RTL of release 1.0 with release 1.1's and release 1.4's patches, and then the speed grade's own patch (specification, Speed grade at 143 MHz). Its ports, outline (die 3160.32 x 1992.06 um) and abstract are those of the block. So are its pins in name, layer and rectangle, which are placed from the table written from the 1.1 final DEF (flow/jerome_wfs_pins.txt), as the block's are. The final DEF after its ECO round (run 140) matches that table in every signal pin (run 142). The speed grade therefore takes the same slot in the chip, and the chip netlist that instantiates the block takes it unchanged. The pin table under Outline and pins applies as it stands. ``make speed-views`` writes the hand-off views from the speed grade's own layout to build/jerome_wfs_143/flow/views, with the same files and checks as for the block.

Every port outcome is that of the block. The items that concern the chip compare as follows, the speed grade's figures from release 1.4.1's layout after its ECO round (run 140), its clock report (run 147), sign-off's record run on it (run 141) and its release run (run 145):

=================================== ================================ ==================================
Item                                Block, release 1.4               Speed grade
=================================== ================================ ==================================
clk_core, func mode                 8.0 ns (125 MHz)                 7.0 ns (142.9 MHz)
clk_ring, func mode                 40 ns                            40 ns
both clocks, shift mode             20 ns                            20 ns
port budgets (ns)                   pixel 3.2, raw-frame 3.6,        the same
                                    record and slope 4.4, ring 16
bounds on scan_in, scan_out and     8.0 ns                           7.0 ns
rst_* in func mode
SRAM clock pins ahead of the        about 0.4 ns at the slow         built 0.85 ns ahead, 0.86 ns at
registers                           corner (run 108)                 the slow corner (run 147)
record latency, full 32 x 32 grid   557 cycles                       566 cycles (bench workload at
                                                                     7.0 ns), at most 640
host access to a bank word          the block's cycles               two core cycles more
power on the workload               61.1 mW at 125 MHz (clock        69.6 mW at 142.9 MHz (clock
                                    16.4 mW, run 108)                17.7 mW, run 141)
clock latency, slow corner          2.704 ns mean at the             2.690 ns mean at the registers
                                    registers, spread 0.267 ns       (run 145), spread 0.344 ns
                                    (run 108)                        (run 147)
static IR drop, VDD and VSS         0.090% and 0.118% (run 108)      0.075% and 0.071% (run 145)
=================================== ================================ ==================================

The speed grade's mean arrival is sign-off's clocks figure from the release run (run 145). Its spread and SRAM pins are from ``make speed-clock-report``, which read the layout's own extraction (build/jerome_wfs_143/flow/final.spef) at both corners. clk_core reaches 19,478 registers and the twelve SRAMs, clk_ring 425 registers (run 147).

Timing. The timing models and hand-off constraints of the speed grade are written from its own func constraints (constraints/jerome_wfs_143_func.sdc) at 7.0 ns, with the block's uncertainty and derates. The block's views therefore must not be used for it. As for the block, the budgets count from the mean clock arrival at the registers (Clocks, Port budgets). Each number in the hand-off constraints is a budget plus or minus the arrival at the reference register. These numbers, the clock latencies and spread, and the pin capacitances come from the speed grade's own layout and views. The block's figures given above do not carry over. The chip's neighbours at the block's ports keep the budgets in ns that they had, which now fall within a 7.0 ns period.

Latency and host. As in the block, the raw-frame latency is exactly two cycles and the frame interval is 262,144 cycles. A record comes nine core cycles later than in the block, one cycle in the record load and eight in the divider. The record latency for a full grid is therefore 566 cycles, against 557. FRAMES and REC_DROPS count a record or a drop one cycle later. A host access to a window-table, slope or matrix word takes two more core cycles inside the block, one each way through the host stage. Register and counter accesses are unchanged. A ring access spans many core cycles and a response has no fixed latency, so the ring protocol and its outcomes are those of the block. The minimum reset length stays 120 ns with the func clocks. The host's wait of 40 core cycles after rst_core_n rises is 280 ns at 7.0 ns.

Test, power and supply. The 16 scan chains, their ends and the shift mode are those of the block. The chain lengths come from the speed grade's scan stitch (build/jerome_wfs_143/flow/reports/scan_chains.txt). Power on the workload at 142.9 MHz is taken from sign-off's power check on the speed grade's layout, with every bench run at 7.0 ns. It is 69.6 mW at the typical corner, of which the clock takes 17.7 mW (run 141), against the block's 61.1 mW at 125 MHz (run 108). The supplies are on TopMetal1 as in the block, and TopMetal2 is left to the chip (a goal of the speed grade's sign-off). The static IR drop is held to the same 3% per rail.
