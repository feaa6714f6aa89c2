Jerome-WFS integration notes
============================

The block is delivered as one flat hard macro, ``jerome_wfs``, with its GDS, LEF, the routed netlist, the SDC of both modes, parasitics and timing views at the slow and fast corners. ``make views`` writes them from the finished database to build/flow/views:

======================== ========================================================================
File                     Contents
======================== ========================================================================
jerome_wfs.gds           merged layout, standard cells and SRAMs included
jerome_wfs.lef           abstract with pins on Metal2 and Metal3 and the occupied layers blocked
jerome_wfs_slow.lib      timing model at 1.08 V, 125 C
jerome_wfs_fast.lib      timing model at 1.32 V, -40 C
jerome_wfs.v             routed netlist with scan
jerome_wfs.spef          parasitics extracted from the finished layout
jerome_wfs_func.sdc      function mode constraints, port budgets resolved to numbers
jerome_wfs_shift.sdc     shift mode constraints, port budgets resolved to numbers
======================== ========================================================================

Each timing model is written with only its own corner loaded, and from the constraints without the input driving cell, so that the chip's own drivers are not counted twice. The models and the SPEF use the flow's nominal extraction, and sign-off's slow and fast corners scale its capacitance by 1.12 and 0.88, so the models are estimates within that spread.

Outline and pins
----------------

The die is 3160.32 x 1992.06 um (6.296 mm2) with a core of 3140.16 x 1969.38 um (6.184 mm2), long side west to east. Pins stand on the edges that the abutting blocks face:

=========== ====================================================================
Edge        Pins
=========== ====================================================================
west        pix_valid, pix_sof, pix_tag, pix_data, raw_in_valid, raw_in_data
east        raw_out_valid, raw_out_data
north       rec_valid, rec_data, rec_ready, slope_valid, slope_last, slope_data,
            slope_ready
south       clk_core, clk_ring, rst_core_n, rst_ring_n, ring_in_*, ring_out_*,
            test_mode, scan_en, scan_in, scan_out
=========== ====================================================================

Signal pins are on Metal2 (north and south) and Metal3 (east and west). Routing inside the block uses Metal1 to TopMetal1. TopMetal2 is left empty for the chip.

Power
-----

VDD and VSS leave the block as TopMetal1 straps over the whole core. The chip's TopMetal2 grid joins them with vias only. The SRAMs' VDD!, VDDARRAY! and VSS! pins are reached by Metal5 straps inside the block. The static drop limit of 3% is for the block's own grid fed at its TopMetal1 straps; the chip's own drop comes on top of it.

Clocks and resets
-----------------

clk_core (125 MHz) and clk_ring (25 MHz) are asynchronous and each has its own tree inside the block. The SRAM clock pins are built 0.5 ns ahead of the core registers. Port budgets are counted from the mean clock arrival at the port registers, so the chip's clock should reach the pins with the latency of the delivered timing views. Each reset is asynchronous, active low, and must be held for at least three clk_ring and three clk_core periods with both clocks running (specification, Resets).

Test
----

test_mode and scan_en are high in scan shift. There are 16 chains between scan_in[i] and scan_out[i]: chains 0 to 13 hold 1,248 flops and chain 14 holds 1,247, all on clk_core, and chain 15 holds 424 flops on clk_ring. The chain order is written by the scan stitch to build/flow/reports/scan_chains.txt. The SRAMs are outside the chains. In functional mode test_mode and scan_en must be held low.
