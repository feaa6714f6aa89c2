Jerome-WFS specification
========================

Jerome-WFS is the Hartmann wavefront-sensor engine of the beam-diagnostic ASIC. It takes the camera's pixel stream, sums the intensity and first moments of every window of a programmable grid, divides them into centroids, subtracts each window's reference to give slopes, and multiplies the slopes by a host-loaded least-squares matrix to give up to eight modal coefficients a frame. Each frame ends in one 272-bit record and a stream of its slopes. The block also carries the frame serializer's raw-frame path across the die. It is one flat level, ``jerome_wfs``, on IHP SG13G2, with the core clock at 125 MHz. Ports, registers and the ring protocol are given in the interface manual (doc/interface.rst).

Parameters
----------

============ ======= =========================================================
Parameter    Default Meaning
============ ======= =========================================================
MODES        8       mode MACs and matrix banks, 3 to 8
NODE_ID      8'h05   the node's address on the register ring
============ ======= =========================================================

MODES is 8 in the delivered block. Twelve SRAMs are then present (two window-table banks, two slope banks, eight matrix banks), which is what the macro-area limit asks for.

Size
----

The planned size is 102,000 synthesized cells at MODES = 8, the top of the parameter's range. The first estimate of about 115,000 cells assumed one adder set for every window of the moment banks (19,000 cells). Each bank shares one adder set among its sixteen windows instead, so the trial synthesis of the full RTL gave 102,684 cells. The planned size is that figure, rounded. The size limit allows 1.5 times it (153,000 cells), close to the 150,000 synthesized cells that sign-off handles in one level.

=================================================== ======== =========
Unit                                                Cells    Estimate
=================================================== ======== =========
mode tiles, eight (6,913 each)                      55,304   56,000
pixel lanes                                         11,610   9,000
segmented reduction                                 8,999    7,000
moment banks                                        7,189    19,000
window table                                        4,656    3,000
configuration registers, ring node and ring bridge  4,507    2,500
centroid divider                                    4,387    5,000
frame control                                       1,596
output stage                                        1,262
slope unit                                          1,061
reconstruction control                              649
raw-frame path                                      548
rest of the netlist                                 916
=================================================== ======== =========

The cells by unit come from the trial synthesis at the slow corner, before scan. Scan twins, the clock tree and timing repair add about 25,000 cells in layout (125,798 placed cells in run 32, the layout of commit ae07cc5).

Frame format
------------

A frame is 2048 x 2048 pixels of 16 bits, sent row by row, 16 pixels a beat, so a row is 128 beats and a frame 262,144 beats. Beat ``b`` of a frame (counted from 0 at pix_sof) carries row ``y = b / 128`` and pixels ``x = 16 (b mod 128) + i`` for lane ``i`` = 0 to 15, pixel ``i`` in pix_data bits ``16 i + 15`` to ``16 i``. A beat is a cycle with pix_valid high. pix_sof marks beat 0 and pix_tag on that beat becomes the frame's shot tag. The stream has no backpressure and beats may have gaps between them.

Grid
----

The grid has an origin (x0, y0), a pitch (px, py) and a size (nx, ny). Window (r, c), with 0 <= r < ny and 0 <= c < nx, covers the 64 x 64 pixels with ``x0 + c px <= x <= x0 + c px + 63`` and ``y0 + r py <= y <= y0 + r py + 63``. Local positions inside the window are ``lx = x - x0 - c px`` and ``ly = y - y0 - r py``, each 0 to 63.

The grid is legal when all of these hold:

- 64 <= px <= 2048 and 64 <= py <= 2048,
- 1 <= nx <= 32 and 1 <= ny <= 32,
- x0 + (nx - 1) px + 63 <= 2047 and y0 + (ny - 1) py + 63 <= 2047.

GRID_STATUS shows the result for the current registers. The grid registers are sampled at each pix_sof, together with the check's result for the same sample, so a frame never finds an illegal grid between two legal ones. A frame whose pix_sof finds an illegal grid is ignored as a whole: its beats are dropped and counted in DROP_BEATS, GRID_ERRORS counts the frame, and it gives no record and no slopes. A grid register written in core cycle t applies to a pix_sof at the pixel input in cycle t + 4 or later. For a pix_sof in the three cycles before that the order is free, and the frame is processed with either the old grid or the new one.

Window row r is band r. Because py >= 64, at most one band is open in any row and a beat touches at most two windows. Those two windows are neighbours in a row, so one has an even column and the other an odd column, and the beat splits into an even and an odd segment.

Pixel value and sums
--------------------

Each pixel of a window gives ``v = max(p - T(r, c), 0)``, 16 bits, where T(r, c) is the window's threshold. Pixels outside every window are not used. Over the window:

============ ====== ===============================================
Sum          Bits   Value
============ ====== ===============================================
I            28     sum of v
Sx           34     sum of v lx
Sy           34     sum of v ly
============ ====== ===============================================

None of them can overflow (I < 2^28 since 4096 x 65535 < 2^28).

Centroids and slopes
--------------------

The centroid is unsigned 6.10 fixed point, 16 bits, truncated toward zero:

    Cx = floor(1024 Sx / I), Cy = floor(1024 Sy / I)

Because Sx <= 63 I, Cx <= 64,512 and fits in 16 bits. The window's reference (Rx, Ry) is unsigned 6.10 too. The slopes are signed 8.10 (two's complement, 18 bits):

    Gx = Cx - Rx, Gy = Cy - Ry

Two cases force both slopes to zero:

- I = 0. A window with no light above threshold has no centroid, and it is taken to sit on its reference (Gx = Gy = 0). Its stored intensity is 0.
- The window's valid bit is 0. The whole slope word is 0, intensity included.

The slope word of window (r, c) is 64 bits: I in bits 63 to 36, Gy in bits 35 to 18, Gx in bits 17 to 0. It is written to slope bank ``c mod 2`` at address ``16 r + c / 2`` (integer division) when the window closes, on the 20th clk_core edge after the edge that samples the window's closing beat at the pixel input (the 28th in the speed grade).

Window table
------------

Table bank ``c mod 2`` holds window (r, c) at address ``16 r + c / 2``. A word has the threshold T in bits 15 to 0, Rx in bits 31 to 16, Ry in bits 47 to 32 and the valid bit in bit 48. Bits 63 to 49 are stored and read back but unused.

Thresholds come from three register sets of 32 thresholds, one for each window column:

- the open set, used by every beat of the open band;
- the next set, which holds band r + 1's thresholds while band r is open;
- the row-0 set, a copy of row 0 of the table.

When band 0 opens (the first beat of row y0 after pix_sof), the open set takes the row-0 set. When band r >= 1 opens, the open set takes the next set. Each time band r opens with r + 1 < ny, the next set starts to load row r + 1 from the table (16 reads of each bank, which end within 40 cycles while the band lasts at least 8,192). The row-0 set is loaded from the table after a core reset and is updated by every host write to a row-0 table word, in the cycle the write reaches the bank.

So a table write for row r >= 1 takes effect in a frame if it reaches the bank before band r - 1 opens, and a write to row 0 takes effect if it reaches the bank before band 0 opens. References and valid bits are read when each window is drained (below), so a write takes effect for a window if it reaches the bank before that window closes. Outside these rules the order of a host write and a frame in flight is free: the frame then uses either the old or the new word, never a mixture within one window.

Frame processing
----------------

Every stage reads the configuration of the frame whose data it holds. The front end uses a copy of the grid and tag taken at pix_sof (the front-end context). When the frame's last window closes, the tag, nx and ny are copied into the drain context, which the reconstruction, the record and the slope stream use. A new pix_sof can therefore follow the previous frame's last beat in the next cycle while that frame is still being reconstructed.

A beat passes through an input register, the sixteen pixel lanes, a segmented reduction and the moment accumulators. There are two banks of 16 accumulators, one for the even window columns and one for the odd. Each holds I, Sx and Sy of the window of its column in the open band. The first beat of a window in the band's first row (ly = 0) loads the accumulator with its own sums; every other beat of the window adds to it. A frame cut short therefore leaves nothing behind. When a window's last beat of ly = 63 has been added, the window closes: its sums are passed to the divider, which computes Cx and then Cy, one division a cycle. In parallel the window's table word is read for its reference and valid bit. The slope unit then writes the slope word. At most one window closes in a beat and closes are at least four beats apart.

When the last window of a frame, (ny - 1, nx - 1), has been written, reconstruction starts.

Reconstruction and the record
-----------------------------

Matrix bank m holds the coefficients of mode m. The word at address ``16 r + k`` covers windows (r, 2k) and (r, 2k + 1): the x coefficient of the even window in bits 15 to 0, its y coefficient in bits 31 to 16, the odd window's x coefficient in bits 47 to 32 and its y coefficient in bits 63 to 48. Coefficients are signed Q1.15.

Reconstruction reads addresses ``16 r + k`` for r = 0 to ny - 1 and k = 0 to 15, in that order, one a cycle from both slope banks and every matrix bank. In every 32 cycles of the sequence the last one issues no read and is left to the host, so reconstruction takes 16 ny + ny / 2 cycles (528 for ny = 32). Windows with c >= nx count as zero slopes, whatever the slope banks hold. Mode m is

    S(m) = sum over r < ny, c < nx of Gx(r, c) Ax(m, r, c) + Gy(r, c) Ay(m, r, c)

computed exactly (45-bit two's complement, 25 fraction bits, which cannot overflow since the magnitude of S is below 2^43). The mode value is S / 2^13 rounded to the nearest integer, ties to the even integer, as a signed 32-bit number with 12 fraction bits. It cannot overflow.

The record is 272 bits: mode m in bits 32 m + 31 to 32 m for m < MODES, zero in the slots of modes MODES to 7, and the shot tag in bits 271 to 256. It is offered on rec_data with rec_valid and leaves on a cycle with rec_valid and rec_ready both high. rec_valid and rec_data then hold until that cycle. For any grid, rec_valid rises within 29 + 16 ny + ny / 2 cycles of the beat that closes the frame's last window (38 + 16 ny + ny / 2 in the speed grade). For a full 32 x 32 grid, whose last window closes on the frame's last beat, that is 557 cycles (566 in the speed grade), so rec_valid rises within 640 cycles of the frame's last beat at the pixel input.

If a record is still waiting when the next frame's record is ready, the new record is dropped and REC_DROPS counts it. The waiting record stays as it was.

Slope stream
------------

When reconstruction ends, the frame's slope words are streamed on slope_data in the order (r, c) = (0, 0), (0, 1), ..., (0, nx - 1), (1, 0), ..., (ny - 1, nx - 1), one word a transfer, with slope_last on the last. A transfer is a cycle with slope_valid and slope_ready both high, and slope_valid, slope_last and slope_data hold until it happens. A stream starts once reconstruction has ended and the previous stream's last word has been taken.

The stream reads the slope banks in cycles that reconstruction and the slope unit leave free. A stream held back by slope_ready still reads ahead until five words wait, one in the output register and four in a buffer. When the slope unit writes a slope bank while a stream has words not yet read from the banks, the stream is cut. The words already read are still sent, then a terminator word of all ones with slope_last set ends it, and SLOPE_CUTS counts it. A stream that is cut before it has read a word sends the terminator alone. No window's intensity can be all ones, so the terminator cannot be taken for a slope word. A stream that has not yet started when it would be cut is dropped whole, with no terminator, and counted too.

A stream of five words or fewer therefore reads all its words while it is held back, and a slope write cuts it only if it comes before the stream has read them. A longer stream held back across the next frame is cut at that frame's first slope write, and that frame's own stream follows.

Frame errors
------------

A frame is open from its pix_sof to its 262,144th beat or the next pix_sof, whichever comes first. A frame ignored for its grid is never open.

================================ ================================================================
Case                             Outcome
================================ ================================================================
pix_sof while a frame is open    the open frame is short, and SHORT_FRAMES counts it. Its open
with fewer than 262,144 beats    band is abandoned. Windows already closed keep their slopes, also
                                 in the band that is abandoned. No record or stream follows unless
                                 its last window had already closed. The new frame starts
                                 normally.
beats after the 262,144th and    dropped; DROP_BEATS counts each beat, and LONG_FRAMES counts
before the next pix_sof          the frame once
beats with no frame open         dropped and counted in DROP_BEATS (after a core reset, before
(after reset, or in an ignored   the first pix_sof, and in a frame ignored for its grid)
frame)
================================ ================================================================

A record or stream of an earlier frame is not affected by these cases. Counters are 16 bits and stop at 65,535.

Raw-frame path
--------------

raw_in_valid and raw_in_data pass through two registers to raw_out_valid and raw_out_data, so the path's latency is exactly two core cycles. The data registers load only on a valid beat, so raw_out_data holds the last valid word between beats.

Clocks
------

========= ============================ ===========================================
Clock     Period                       Domain
========= ============================ ===========================================
clk_core  8.0 ns (func), 20 ns (shift) everything but the ring node
clk_ring  40 ns (func), 20 ns (shift)  ring node and the ring half of the bridge
========= ============================ ===========================================

The clocks are asynchronous. The ring bridge is the only crossing: the ring half holds an access in registers and toggles a request flag, the core half passes the flag through four flops (two synchronizing, two delaying) and, on its change, reads the held registers; the core half answers the same way with an acknowledge toggle. The bridge works for any clk_ring period of at least one clk_core period (8 ns), as derived under Resets. Timing is signed off with clk_ring at 40 ns only. The modes are ``func`` (test_mode and scan_en low) and ``shift`` (both high). Wide registers take their enables through clock gates (sg13g2_slgcp_1, test enable on scan_en).

Resets
------

rst_core_n and rst_ring_n are asynchronous, active low, and released through a two-flop synchronizer in their own domain. In test_mode the synchronizers are bypassed so that the reset pins drive the flops directly. The registers that drive an SRAM's address, A_MEN and A_WEN take a copy of the core reset that asserts on the first clk_core edge after the synchronizer's output falls and releases with it, so those pins change only on clock edges. Each reset must be held low for at least three clk_ring periods and at least three clk_core periods (120 ns with the functional clocks), with both clocks running. The reset of each domain is also synchronized into the other domain (two flops) and there clears its half of the bridge synchronously. In the ring half, a request whose start meets the core's synchronized level low is ended with ERROR, also when that level has risen again by the next clk_ring edge. The extra two delay flops on each toggle make sure the clear arrives before any toggle change that the reset caused. The minimum length follows from this chain: the other domain needs the asserted level for at least one full period of its clock plus the synchronizer's two.

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - Reset
     - Clears
     - Keeps
   * - rst_core_n alone
     - Every core register: the configuration registers (to their reset values), counters, frame and band state, accumulators, pipelines, reconstruction, record and stream, and the core half of the bridge. An access in flight is answered with ERROR.
     - SRAM contents: every word that no access addressed is unchanged, and the word that a write cut by the reset addressed holds its old or its new value. The ring node, which passes packets through and answers requests to this node with ERROR in their own slots (interface manual, Ring packets).
   * - rst_ring_n alone
     - The ring node and the ring half of the bridge, and the core half's request tracking. A request that the core half has already taken is still made, but its response is discarded.
     - Every core register, the frame in flight, records and streams.

Accesses across a reset
~~~~~~~~~~~~~~~~~~~~~~~

The ring node registers ring_in and then its start flag, so the ring half passes a request on the second clk_ring edge after the one that samples the request's last word at ring_in (the passing edge), by toggling the request flag. The core half first samples the flag on the first clk_core edge after the passing edge, or on the next one if that sample is metastable, and takes the request four clk_core edges after its first sample. The held write flag, address and data are read then, and the access starts. The answer crosses the same way: the acknowledge toggles on the clk_core edge on which the access ends, and the ring half takes the response four clk_ring edges after its first sample of the toggle.

The held request loads only on the passing edge, and the held response only on the edge on which an access ends. Neither is touched by a reset, so a request or a response that has crossed just before a reset is read intact. With every sample taken cleanly, as in simulation, the outcomes are:

- A ring reset that begins after the third clk_core edge following the passing edge lets the request be taken and made as it was sent. One that begins earlier stops it. Either synchronizer can sample one edge late, so in silicon a reset that begins after the second and up to the fourth such edge can go either way. The response to a request that was taken is discarded.
- A core reset that begins after the access has ended lets the ring half answer with the access's own result (WRITE_ACK, READ_DATA with the word read, or ERROR) if the acknowledge reaches the ring half ahead of the reset, so that the ring half has taken the response before it sees the reset. Otherwise, and for every access that has not ended when the reset begins, the answer is ERROR. An access that ended with ERROR is therefore always answered with ERROR. A write that is in flight in the core when a core reset begins may or may not be made.

The core half reads the held request at most six clk_core periods after the passing edge: one to its first sample, one more for a metastable sample, and four to the take. After a ring reset the ring half passes a new request no sooner than the reset's minimum length (at least three clk_core periods) plus six clk_ring periods (one to release its synchronizer and five to take a three-word request and pass it). The held request therefore stays until it is read while 3 Tcore + 6 Tring >= 6 Tcore, that is for any clk_ring period of at least half a clk_core period. The specification sets the bound at one clk_core period. The held response needs no bound, because it loads again only when another access ends, and the ring half has taken the response or aborted before it passes another request.

While its logic is in reset no port accepts a transfer: beats and raw words are ignored, rec_valid, slope_valid and raw_out_valid are low, and during a ring reset ring_in is ignored and ring_out_valid is low. A reset ends on the second rising edge of its domain's clock after its pin rises (when the pin rises, in test_mode), so the first transfer accepted is the one sampled on the third edge (the first, in test_mode). A request to the ring node is still answered with ERROR up to the second clk_ring edge after a core reset ends (interface manual, Ring packets).

The row-0 threshold set is reloaded from the table within 40 core cycles after rst_core_n rises. A frame that starts earlier uses the thresholds of the reload as far as it got, so the host should wait those 40 core cycles before the first pix_sof.

Bank access and arbitration
---------------------------

Every SRAM is single port, read and written through a wrapper that captures read data in a register beside the pins, two cycles after the request. The engine has priority at every bank, in this order:

=================== ==============================================================================
Bank                Users, highest priority first
=================== ==============================================================================
window table        reference read at a window's close; threshold loads; host
slope               slope unit write; reconstruction read; host; slope stream read
matrix              reconstruction read; host
=================== ==============================================================================

Reconstruction leaves every 32nd cycle free, slope writes are at least four cycles apart and threshold loads take 16 cycles in a band, so a host access waits at most 32 core cycles at any bank.

Floorplan and clocking
----------------------

The core is 3140.16 x 1969.38 um (6.184 mm2), long side west to east, sized from the frozen netlist's 3.83 mm2 of cells, scan twins and SRAMs at 62% utilization (the figures are derived in the flow settings). The die adds a margin of about 10 um on each side and is 3160.32 x 1992.06 um (6.296 mm2). The west column holds the pixel and raw-frame entry registers at the west edge, the sixteen lanes, the reduction and the two accumulator banks. The middle column holds the slope banks as a facing pair in the north half with the divider and the slope unit between them, the window-table banks as a facing pair in the south half with the threshold registers, and the ring node and bridge at the south edge. The east region holds eight mode tiles in four rows of two, each a matrix bank in MX with its MAC above its pins, with a 40 um channel between the two SRAM columns for the north-south buses, the record register along the north edge and the raw-frame exit registers at the east edge. Macros keep a 40 um halo and stay in R0 or MX. The pins are those of release 1.1 in name, layer and rectangle, placed from the table flow/jerome_wfs_pins.txt, so that a layout of a later release is a drop-in part.

The clocks enter on the south edge. The core tree is balanced from the die centre with at most eight loads a buffer. The SRAM clock pins are built 0.5 ns ahead of the registers, because an SRAM's clock-to-output (6.4 to 6.6 ns at the slow corner) leaves little of the 8 ns period for the capture register. The branches above the registers' own nets are routed with the wide clock rule, so that the east half of the die, with its long branches, stays within the registers' skew. The SRAM inputs' hold is then met by delay cells at the pin edges.

Clock gating
------------

A register group that loads on an enable and holds for most cycles is clocked through its own clock gate (jw_clock_gate, an sg13g2_slgcp_1 cell). The gate's enable is the group's load condition, so the group loads in exactly the cycles in which a plain enable would load it. Where a group loads under several conditions with different data, the gate takes the OR of the conditions and the data select stays. The test enable of every gate is scan_en, so in shift mode every gate passes its clock and every flop shifts. Gates in the ring node and in the ring half of the bridge take clk_ring.

A gate in front of registers with a reset also opens while that reset is asserted, so that they take their reset values on clock edges too. A reset that is low from time zero has no falling edge in a two-state simulator. The bridge's held request (held_write, held_addr, held_wdata) and held response (resp_error, resp_rdata) have no reset, and their gates open only on the passing edge and on the edge on which an access ends. Version 1.0 also opened them during the reset of their own domain, which cleared the write flag and the error bit while the other half could still read them.

Registers that load in every cycle (pipeline stages, the grid sample in frame control, the slope unit's x quotient and reference) have no enable and no gate. The flops of jw_sync and jw_reset_sync, the bridge's toggles and their delay flops are never gated. In the frame control, slope unit, ring node, ring bridge and configuration registers these groups stay on a plain enable:

======================== ============================================ ====== ==========================================
Unit                     Registers                                    Bits   Reason
======================== ============================================ ====== ==========================================
frame control            beat_x, beat_y                               18     steps on every beat of a frame
frame control            frame_open, frame_full, frame_ok             1 each one-bit flags
configuration registers  bank_wait, error                             1 each one-bit flags
slope unit               write_pointer, read_pointer                  2 each two-bit pointers of the reference queue
ring node                in_index                                     2      word count, steps on every ring word
ring node                taking, in_flight, req_write, resp_pending,  1 each one-bit flags
                         queue_valid
ring node                resp_step                                    2      state machine of the response
ring node                queue_head, queue_tail, queue_count          2 each two-bit pointers of the pass-through queue
ring bridge              ring_busy, done_error, core_busy, discard,   1 each one-bit flags
                         write
ring bridge              req_toggle, ack_toggle, req_delay1,          1 each crossing toggles and their delay and
                         req_delay2, req_seen, ack_delay1,                   seen flops, never gated
                         ack_delay2, ack_seen
======================== ============================================ ====== ==========================================

Test
----

Every flop outside the SRAMs is a scan flop in one of 16 chains: chains 0 to 14 on clk_core and chain 15 on clk_ring. No chain ends on the first stage of a synchronizer. scan_in[i] and scan_out[i] are chain i's ends; in the RTL scan_out is tied low and the chains are stitched after placement. In shift mode the clock gates pass the clock (test enable on scan_en) and test_mode bypasses the reset synchronizers.

Three-mode derivative
---------------------

The derivative ``jerome_wfs_m3`` is the same RTL at MODES = 3 (the two tilts and defocus), laid out as a second flat block for chips that need only those modes. Its ports, pin edges, clocks, modes, port budgets, record format and timeline are those of ``jerome_wfs``, and its host interface is that of the block. Five mode tiles and their matrix banks are absent, so seven SRAMs remain: three matrix banks, two slope banks and two window-table banks (1.051 mm2). Modes 0 to 2 behave as in the block. Matrix banks 3 to 7 answer ERROR to reads and writes, as any absent address does, and never reach another bank, because the bank field is compared with MODES rather than reduced by it. Record slots 3 to 7 (rec_data bits 96 to 255) are zero, and the ID word reads 0x4A570103. The slope copies are split as the block's: modes 0 and 1 read one, mode 2 the other.

The derivative's sources are the block's (rtl/ with eco/eco1.patch and eco/eco2.patch) with a patch of its own, which names the top ``jerome_wfs_m3``, sets MODES = 3 and changes one thing in the ring bridge. At MODES = 3 synthesis read the bridge's address bit 2 in 17 places of the configuration registers' decode, one over the fanout limit, and it does not copy a register that is loaded across a clock crossing. The bridge therefore keeps a second copy of address bits 2 to 0 (``word``), loaded with the address, and the register read takes its word select from it. At MODES = 8 the same bit has 12 loads, so the block is unchanged.

Size. The planned size is 65,000 synthesized cells. The derivative's netlist has 65,467 cells, 100.7% of the plan:

=================================================== ======== ========
Unit                                                Cells    Flops
=================================================== ======== ========
mode tiles, three (6,880 to 6,908 each)             20,680   2,776
pixel lanes                                         11,529   1,888
segmented reduction                                 8,933    719
moment banks                                        7,177    3,288
window table                                        4,662    1,826
centroid divider                                    4,376    725
configuration registers                             1,953    352
frame control                                       1,265    531
output stage                                        1,097    491
ring node and bridge                                1,102    582
slope unit and slope banks' controller              1,435    633
raw-frame path                                      548      546
top level and reset synchronizers                   703      4
SRAMs                                               7
total                                               65,467   14,361
=================================================== ======== ========

Outline. The width follows from the columns: a 700 um west column, a 40 um halo, the middle SRAM column (784.48 um), a halo, the east SRAM column and a 65 um east strip beside it, so 2415 um. By the cells' LEF areas the netlist holds 1.201 mm2 of cells, 0.208 mm2 more once the flops take their scan twins, and 1.051 mm2 of SRAMs: 2.460 mm2, which at 62% starting utilization needs 3.969 mm2 of core, 1643.3 um high at 2415 um, so 435 rows. The core is 2414.88 x 1644.30 um (3.971 mm2, 1.47:1) and the die, with the block's margins, 2435.04 x 1666.98 um (4.059 mm2).

Floorplan. The columns are the block's, but the core is 325 um lower while the middle column's four banks and six halos keep 1005 um of it. The ring node, bridge and configuration registers therefore leave the middle column for the south end of the west column, the lower window-table bank stands at the south edge, and the middle column's 639 um of logic height is split between the two pairs by their cells' area. Positions are in core coordinates:

================ ===================== ================================================================
Region           Place (um)            Contents
================ ===================== ================================================================
west column      x 0 to 700            pixel entry registers at the west edge, lanes, reduction,
                                       both accumulator banks
west strip       x 0 to 25.44, y 190   the 273 raw-frame entry registers, one to a row, beside their
                 to 1644.30            pins
ring and host    x 0 to 700, y 0 to    ring node, bridge and configuration registers (0.080 mm2), held
                 190                   there during placement, beside the ring pins
window tables    x 740, y 0 (MX) and   facing pair, with the threshold registers (0.144 mm2) in the
                 609.0 (R0)            338 um between them
slope banks      x 740, y 880.34 (MX)  facing pair, with the divider, slope unit and the banks'
                 and 1452.96 (R0)      controller (0.128 mm2) in the 301 um between them
mode tiles       x 1565, y 0, 548.1    three matrix banks in MX, each MAC held to the 236 um above its
                 and 1096.2            bank's halo during placement; the record register along the
                                       north edge
east strip       x 2389.48 to 2414.88  the 273 raw-frame exit registers, one to a row, beside their
                                       pins
================ ===================== ================================================================

The tile pitch, 548.1 um, is a third of the height rounded to the manufacturing grid, because the SRAMs' pins keep their offsets from its origin. The pins are on the block's edges with the derivative's stretches:

=========================== ====== ================================================
Pins                        Edge   Stretch (um along the edge, core coordinates)
=========================== ====== ================================================
raw_in_*                    west   200 to 1584, evenly spread (5.07 um apart)
pix_*                       west   around the raw_in pins
raw_out_*                   east   60 to 1584, evenly spread (5.58 um apart)
rec_*                       north  1565 to 2415
slope_*                     north  740 to 1525
ring_*                      south  40 to 640
clk_*, rst_*                south  560 to 700
test_mode                   south  0 to 700
scan_*                      south  whole edge
=========================== ====== ================================================

These stretches placed the pins of release 1.2. Later layouts take those pins as they are, in name, layer and rectangle, from derivative/jerome_wfs_m3_pins.txt, a table that scripts/pins_from_def.py wrote from the 1.2 final DEF.

Each data input keeps the one buffer that stands at its pin: timed placement is not allowed to buffer the net between them again. The halos, power grid, layers, clock tree (balanced from the die centre, SRAM clock pins 0.5 ns ahead), clock gating and the 16 scan chains follow the block.

Speed grade at 143 MHz
----------------------

The speed grade ``jerome_wfs_143`` (release 1.3) is the block's module ``jerome_wfs`` with clk_core at 7.0 ns (142.9 MHz). Because it keeps the module name and the ports, a chip netlist that instantiates release 1.1 and the release 1.1 bench take it unchanged. It is built from the block's sources (rtl/ with eco/eco1.patch and eco/eco2.patch) and the patch speedgrade/jerome_wfs_143.patch, which changes no bench file. The build directory is build/jerome_wfs_143, and any target is run with ``make speed-TARGET`` (for example ``make speed-gds``) or ``make DESIGN=jerome_wfs_143 TARGET``. MODES is 8, and the twelve SRAMs are those of the block. The planned size is 104,000 synthesized cells.

Every port keeps the behaviour that this specification and the interface manual give for the block. This covers the frame format, grid, arithmetic, record and slope words, stream rules, frame errors, raw-frame path, ring protocol, address map, ID word, resets and test. What changes is the number of core cycles that some internal steps take:

- A record is loaded one cycle later. The record latency is therefore one cycle longer, and FRAMES and REC_DROPS count one cycle later.
- The divider takes eight more cycles. Each slope word is written eight cycles later relative to its window's close, and reconstruction starts eight cycles later. In all, the record comes nine cycles later (below).
- Every host access to a bank word takes two more core cycles.

The raw-frame latency stays at exactly two cycles and the frame interval at 262,144 cycles.

Clocks and budgets. clk_core is 7.0 ns at the slow corner (1.08 V, 125 C), and hold is met at the fast corner. clk_ring is 40 ns in func mode, and both clocks are 20 ns in shift mode. The uncertainty is 0.24 ns for setup and 0.05 ns for hold, with 5% OCV. The port budgets keep the block's values in ns, because they are the neighbours' clock-to-output and wire delays, which do not shrink with the core period. They are 3.2 ns at the pixel input, 3.6 ns each at the raw-frame entry and exit, 4.4 ns at the record and slope ports (rec_ready and slope_ready included) and 16 ns at the ring ports. Port paths count from the mean clock arrival at the registers. The time left inside the block is:

=========================================== ========================== ============ ============
Path                                        Time inside the block      7.0 ns (ns)  8.0 ns, the
                                                                                    block (ns)
=========================================== ========================== ============ ============
register to register                        T - 0.24, less OCV derate  6.76         7.76
                                            and skew
pixel input, pin to first register          T - 3.2 - 0.24             3.56         4.56
raw-frame entry, pin to first register      T - 3.6 - 0.24             3.16         4.16
raw-frame exit, register to pin             T - 3.6 - 0.24             3.16         4.16
rec_ready and slope_ready, pin to register  T - 4.4 - 0.24             2.36         3.36
record and slope outputs, register to pin   T - 4.4 - 0.24             2.36         3.36
=========================================== ========================== ============ ============

T is the clk_core period. The ring ports keep 40 - 16 - 0.24 = 23.76 ns.

Trial at 7.0 ns (run 61). The sources of release 1.1 were synthesized at 7.0 ns, placed in the 1.1 floorplan and timed with ideal clocks at the slow corner on estimated wires. The trial gave a WNS of -1.058 ns and a TNS of -436.1 ns, with 976 failing endpoints. The table gives the result by class of path.

======================================================== ========= ===============================
Class                                                    Failing   Worst slack (ns)
                                                         endpoints
======================================================== ========= ===============================
SRAM read capture (read data into the register beside    768       -0.587
the SRAM pins)
raw-frame path (exit registers about 2 mm from the       158       -1.058
raw_out pins)
host bus out (configuration registers to the far mode    38        -0.595
tiles' host registers)
rec_ready and slope_ready                                6         -0.806, all rec_ready;
                                                                   slope_ready +0.548
record and slope outputs                                 0         +0.137
host bus back                                            0         +0.500
MAC stages                                               0         +0.341 (the once-a-frame final
                                                                   conversion and rounding)
divider stages                                           1         -0.001 (stage 3 to 4)
slope and threshold broadcast                            0         none within 1 ns of failing
anything else (segmented reduction)                      5         -0.180
total                                                    976       -1.058
======================================================== ========= ===============================

The six rec_ready endpoints are the record and drop event flags, which FRAMES and REC_DROPS count, and four of the record's clock gates.

RTL changes. The patch makes the first three changes below. The last two were considered and not made.

- Record load (jw_output_stage, review S1). In release 1.1, rec_ready decided the load of a record in the cycle in which its modes became valid. It therefore reached the rec_valid register, both event flags and the record's clock gates. The path took 2.70 ns at 8 ns and missed by 0.806 ns at 7.0 ns (run 61), against 2.36 ns inside the block. The speed grade holds the modes' valid for one cycle in a register (record_pending) and decides the load in the next cycle from rec_valid alone. The record is loaded when rec_valid is low, and is dropped and counted in REC_DROPS when rec_valid is high. rec_ready then reaches only the rec_valid register. In that cycle rec_valid already shows whether the previous record left on the edge before that cycle, which is what release 1.1 read from rec_ready. The records loaded and dropped are therefore exactly those of release 1.1, one cycle later. The modes and the tag hold until the next frame's drain, at least 8,192 cycles later, so a record holds the same values. The change adds one cycle of record latency, and FRAMES and REC_DROPS count one cycle later. slope_ready needs no change (+0.548 ns in run 61).
- Host bus stage (new module jw_host_stage, review S2). The host bus from the configuration registers to the bank units failed by up to 0.595 ns at 38 endpoints in the far mode tiles (run 61). The answer back had +0.500 ns. The speed grade places one register stage midway on the bus in both directions. It registers the request (start, target, address, write enable and write data) and the answer. The answer carries done and the OR of every unit's read data, which each unit holds at zero outside its done. jw_config_regs takes the registered answer (bank_done, bank_rdata) instead of ORing the units' answers itself, so its done strobe follows the answer. Every host access to a window-table, slope or matrix word takes two more core cycles, one each way. Register and counter accesses do not use the bus and are unchanged. The engine's free slot rule is unchanged, so a host access still waits at most 32 core cycles for its slot at a bank. A ring access takes many core cycles, so nothing changes at the ring port.
- Divider stage balance (jw_centroid_div). The divider of release 1.1 has eight stages of two quotient bits, with two dependent 28-bit subtractions in each stage. One path from stage 3 to stage 4 missed by 0.001 ns (run 61). The speed grade takes one quotient bit a stage in 16 stages instead of 8, so a stage holds one 28-bit subtraction. The divisor is still carried through every stage. The change adds eight cycles, so Cx then Cy take 19 cycles instead of 11.
- MACs (review S4), not changed. The MAC keeps Booth radix-4 recoding with carry-save accumulation and a single carry-propagate add once a frame, so no carry chain enters the accumulate loop. Its worst stage had +0.341 ns in run 61, in the once-a-frame final conversion and rounding.
- Slope and threshold broadcast, not changed. No clones were added, because run 61 showed no such path within 1 ns of failing.

The SRAM read capture is met in the clock tree rather than in the RTL. The capture missed by up to 0.587 ns with ideal clocks (run 61), so the speed grade builds the SRAM clock branch 0.85 ns ahead of the register tree (0.5 ns in the block). This makes the hold repair at the SRAM inputs larger. The register clock skew is reported with no bound of its own (review S3). The block's tree builder, held to 0.15 ns, gave 0.24 to 0.28 ns after routing, and the setup and hold slack at sign-off contain the skew.

Record latency. The budget below is planned for a full 32 x 32 grid and counts from the frame's last beat at the pixel input to rec_valid. Its last row is measured. The host stage adds nothing to it.

=========================================================== ========== ==========================
Step                                                        Cycles     Change from release 1.1
=========================================================== ========== ==========================
input register, lanes, reduction, accumulate                8
drain and conversion of the last window                     3
divider, x then y                                           19         +8 (16 stages)
slope unit and slope-bank write                             3
reconstruction reads (16 ny + ny / 2)                       528
MAC pipeline, conversion, rounding, record register         9          +1 (record_pending)
total, planned                                              570        +9 (561 planned)
measured, bench workload at 7.0 ns                          566        +9 (557 measured)
=========================================================== ========== ==========================

The measured 566 cycles are 557 + 1 + 8 and leave 74 cycles of the 640 that the specification allows (Reconstruction and the record).

Floorplan. The speed grade keeps the block's columns, tiles, grid, halos, clock structure and outline (die 3160.32 x 1992.06 um). The clock structure has the larger lead of the SRAM branch described above. The pins are those of release 1.1 in name, layer and rectangle. The floorplan places them from flow/jerome_wfs_pins.txt, a table that scripts/pins_from_def.py wrote from the 1.1 final DEF, as the block's floorplan does. These pins are bunched. raw_in covers y 1.7 to 277 um of the west edge and raw_out covers y 1.7 to 278 um of the east edge (die coordinates). The raw-frame and output registers are therefore held in boxes beside their pins, given here in core coordinates:

================ ============================= ===============================================================
Region           Place (um)                    Contents
================ ============================= ===============================================================
raw-frame entry  x 0 to 110, y 0 to 290        the 273 entry registers, at the west edge beside raw_in
raw-frame exit   x 2700 to 3140.16, y 0 to     the 273 exit registers, in the east strip beside the tile
                 452                           SRAM and in the tile logic above it, beside raw_out
record           x 1465 to 3140.16, y 1929.38  the record slots, tag and rec_valid, with record_pending and
                 to 1969.38                    the event flags, along the north edge above the top tiles
slope output     x 1000 to 1424.48, y 1560 to  the slope output and queue registers, under the north slope
                 1738.04                       bank, which lies between them and the slope pins
================ ============================= ===============================================================

The exit box reaches 440 um in from the east edge, because the tile SRAM beside the raw_out pins leaves only a 25 um strip of rows there. The first layout (run 62) used a box of 140 x 452 um at the edge and a slope box east of the north slope bank, and both overflowed at global routing. In that layout, 273 wires had to pass down the strip beside the SRAM, and the 64 slope outputs ran along the 12 um between the bank and the die edge. With the boxes above, the exit registers lie a median 271 um and at most 736 um from their pins, and the entry registers a median 97 um and at most 164 um (run 69; the medians of the 1.0 layout, which 1.1 keeps, are 2.16 mm and 0.93 mm). The host stage was left to the placer, which put its registers at a mean position of (1432, 904) um, on the boundary between the middle column and the tiles.

Every input keeps one buffer at its pin, including test_mode and scan_in. Port buffering gives test_mode no buffer because it is held by case analysis, so the speed grade adds one.

Fanout. In release 1.1 the band-open flag of the frame control is one register with 6 loads. Synthesized at 7.0 ns, it drove 37 loads (fanout check on the netlists of run 63), because synthesis moved it into every bit of the threshold word selects. The patch gives it five copies, one for the window table's control and one for each of the four selects (even and odd words, row-0 and next set). The largest load of any register is then 16 (run 69).

Timing at placement and after the tree. Run 69 timed the frozen RTL, that of commit 82f8ed5, at the slow corner. At placement the clocks are ideal with the SRAM lead applied. After the tree, the timing uses the built tree with the flow's repairs.

============================= ================ ===================
Class of path                 Placed (ns)      After the tree (ns)
============================= ================ ===================
rec_ready and slope_ready     +0.264           +0.361
record and slope outputs      +0.445           +0.655
raw-frame path                none within 1 ns +0.887
host bus out                  -0.959           none within 1 ns
host bus back                 -0.007           +0.800
SRAM read capture             +0.237           +0.140
slope and threshold broadcast +0.899           none within 1 ns
MAC stages                    +0.265           +0.229
divider stages                +0.100           +0.282
anything else                 -0.857           +0.152
============================= ================ ===================

The placed figures come before any timing repair, when the long host and control wires to the tiles carry only the buffers needed for slew. The repair in the tree stage closes these paths, and no endpoint fails after it. The placed timing is therefore not within 5% of the period, although every class is met from the tree stage on.

Last repair round. On the routed layout, sign-off found the host stage's answer from far tile 1 short by 0.187 ns at the slow corner (run 70), where the flow's own extraction gave +0.327 ns. The gates of the OR tree there drive 0.3 pF with 1 ns slews. Sign-off's capacitance is 1.12 times the extraction's at the slow corner, and it weighs most on such nets. The finish stage of the speed grade therefore repairs once more before the fill, on the parasitics that the hand-off views use. These are sign-off's parasitics, written by flow/extract.tcl from a DEF of the routed database, one file per corner. The round resized 57 cells and added 13 buffers (run 73), and the sign-off slack then passes at every corner and mode (run 74).

ECO round on the finished layout. The finish round's own changes are routed after it has read the parasitics, so a net that the last detailed route takes round a crowded stretch is not seen there. On release 1.4.1's layout (run 118) sign-off found two such nets (run 131): the output of max_cap30907, an sg13g2_buf_1 whose net ran 1,898 um from tile 1 over tile 3's SRAM to the channel and back to the east strip (328.6 fF at the slow corner, limit 300 fF), and the clock leaf clknet_leaf_669_clk_core, whose buffer in tile 1 reached three engine_address registers of tile 3 over 2,663 um of wire (410 ps of slew at the typical corner, limit 150 ps). The speed grade's flow therefore ends with an ECO round on the finished layout (flow/signoff_rc_eco.tcl). It reads the parasitics of the finished layout as flow/extract.tcl writes them for sign-off. Every register clock pin with more than 150 ps of slew at the slow corner moves to the nearest register leaf of the same root (the same clock gate, or the clock port): a leaf whose sinks are all registers, with fewer than 8 of them, and beyond 100 um one driven by an sg13g2_buf_8 or sg13g2_buf_16, within 250 um at most. Leaves that also clock an SRAM are left out, because the SRAM branch is built 0.85 ns ahead: a first version of the round moved the three registers onto tile 3's SRAM leaf, where they arrived 0.81 ns before the registers' mean (runs 134 and 135). The round then repairs limits, setup and hold as the finish round does, and routes the changes. On run 118's layout it moves four clock pins (run 140): the three engine_address registers to the leaf of their sibling address registers, 40 to 73 um away, where they arrive with them, and tile 2's host_read_done_c3 (189 ps) to a leaf with an sg13g2_buf_16 175 um away. It resizes five cells, max_cap30907 to sg13g2_buf_2 (0.6 pF limit) among them, and adds 3 buffers and 17 hold cells. On the hand-off parasitics of the result, no pin is over its capacitance limit and no register clock pin is over 150 ps at the slow corner.

=============== ============== ============== ==============
Run 74 (ns)     slow, 125 C    typical, 25 C  fast, -40 C
=============== ============== ============== ==============
func setup      +0.146         +1.099         +1.541
func hold       +0.201         +0.138         +0.087
shift setup     +5.167         +6.852         +7.296
shift hold      +0.201         +0.138         +0.087
=============== ============== ============== ==============

Verification. The speed grade runs the block's locked bench. It elaborates unchanged, because the module name and ports are kept (review S5). Every bench run and the power workload of sign-off run with ``+period_ns=7.0``, so power is reported at 142.9 MHz (69.5 mW, run 88). In release 1.3 the bench dated the write of a slope word at the close of the last window in its band, where the interface manual (Requests that meet) gives the old frame's word before the window's own write and the new frame's word after it, and host_traffic failed on the speed grade (``ERROR at 475331.6 ns: slope word (0, 8) read as 039aa4aeea1c0687``). The bench of release 1.3.1 dates the write at the window's own close, and every run passes on the speed grade in Verilator and at gate level (runs 85 and 88). The speed grade is signed off on it (Bench runs, 143 MHz speed grade).
