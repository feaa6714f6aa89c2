Run 4: fanout fixes at the mode tiles
=====================================

The own fanout check failed on run 2's netlists::

    21 sg13g2_sdfrbpq_1     g_mode[7].u_mode_mac.engine_read$_DFF_PP0_   (and the seven other tiles)
    17 sg13g2_sdfrbpq_1     u_recon_ctrl.mac_slope[49]$_DFF_P_
    17 sg13g2_sdfrbpq_1     u_recon_ctrl.mac_slope[48]$_DFF_P_

Each tile's engine read flag selected the nine SRAM address bits and gated the host's issue, and the slope word's register fed two copies in each of eight tiles. The bank address is now selected by the host's issue, a gate and not a register, which leaves the engine read flag two loads. The reconstruction control registers two copies of the slope word and its valid, one for tiles 0 to 3 and one for tiles 4 to 7.

================================ ============ ============
Figure                           Run 2        Run 4
================================ ============ ============
largest register load, synthesis 21           16
largest register load, final     21           16
synthesized cells                102,570      101,021
placed setup WNS / TNS (ns)      -0.713/-10.7 -0.177/-0.580
final setup WNS, flow (ns)       +0.725       +0.325
final hold WNS, flow (ns)        +0.079       +0.091
router violations                0            0
================================ ============ ============

Placed WNS is within the -0.40 ns aimed at for placement. The own floorplan check passes on the placed layout (utilization 64.7%, twelve SRAMs in R0 or MX, 1,265 signal pins on their edges, 16 chains of 424 to 1,248 flops, 19,143 flops stitched).
