Jerome-WFS interface
====================

This manual gives what is seen at the ports of ``jerome_wfs`` and in its host-visible registers and memories. The processing behind them is in the specification (doc/spec.rst).

Ports
-----

All outputs leave from registers. Inputs marked with a clock are sampled on its rising edge.

================= ===== ===== ========= ==================================================================
Port              Dir   Width Clock     Use
================= ===== ===== ========= ==================================================================
clk_core          in    1               core clock, 125 MHz (142.9 MHz in the speed grade)
clk_ring          in    1               ring clock, 25 MHz, asynchronous to clk_core
rst_core_n        in    1     async     core reset, active low
rst_ring_n        in    1     async     ring reset, active low
pix_valid         in    1     clk_core  a beat is present
pix_sof           in    1     clk_core  first beat of a frame (read only with pix_valid)
pix_tag           in    16    clk_core  shot tag, read on the pix_sof beat
pix_data          in    256   clk_core  16 pixels, pixel i in bits 16 i + 15 to 16 i
raw_in_valid      in    1     clk_core  raw-frame word present
raw_in_data       in    272   clk_core  raw-frame word
raw_out_valid     out   1     clk_core  raw_in_valid two cycles later
raw_out_data      out   272   clk_core  last valid raw_in_data, two cycles later
rec_valid         out   1     clk_core  a record is offered
rec_data          out   272   clk_core  the record
rec_ready         in    1     clk_core  the record is taken in a cycle with rec_valid high
slope_valid       out   1     clk_core  a slope word is offered
slope_last        out   1     clk_core  last word of a frame's stream
slope_data        out   64    clk_core  slope word, or the terminator of a cut stream
slope_ready       in    1     clk_core  the word is taken in a cycle with slope_valid high
ring_in_valid     in    1     clk_ring  a ring word is present
ring_in_data      in    32    clk_ring  ring word
ring_out_valid    out   1     clk_ring  a ring word is sent
ring_out_data     out   32    clk_ring  ring word
test_mode         in    1     static    1 in test, bypasses the reset synchronizers
scan_en           in    1     both      1 shifts the scan chains and enables every clock gate
scan_in           in    16    both      scan chain inputs, chains 0 to 14 on clk_core, 15 on clk_ring
scan_out          out   16    both      scan chain outputs
================= ===== ===== ========= ==================================================================

After a reset the valid outputs (raw_out_valid, rec_valid, slope_valid, slope_last, ring_out_valid) are low. The data outputs and scan_out hold registers without a reset and are unknown until the first transfer or shift, so they must be read only with their valid, or in test.

Record and slope words
----------------------

================= ======== =========================================================
Word              Bits     Field
================= ======== =========================================================
record            271:256  shot tag of the frame
record            32m+31:  mode m, signed, 12 fraction bits (zero for m >= MODES)
                  32m
slope word        63:36    intensity I, unsigned
slope word        35:18    Gy, signed 8.10
slope word        17:0     Gx, signed 8.10
terminator        63:0     all ones, with slope_last
================= ======== =========================================================

Ring packets
------------

The ring carries 32-bit words on valid-only links, with no backpressure. A packet is three words on consecutive valid cycles: a header and two data words (data bits 31 to 0, then 63 to 32). Packets may follow one another without an idle cycle. An idle cycle (ring_in_valid low) restarts the node's word count, so a packet cut short is not taken for a request. The header holds:

========= ================================================
Bits      Field
========= ================================================
31:24     node address
23:20     kind
19:16     zero
15:0      word address
========= ================================================

============ ===== ====================== ======================================================
Kind         Code  Sent by                Data words
============ ===== ====================== ======================================================
WRITE        1     host                   the 64-bit value to write
READ         2     host                   ignored
WRITE_ACK    8     node                   the request's data words
READ_DATA    9     node                   the value read
BUSY         10    node                   the request's data words
ERROR        11    node                   the request's data words
============ ===== ====================== ======================================================

A response carries the node's own address and the request's word address. A packet whose kind is WRITE or READ and whose node address is NODE_ID is taken by the node; every other packet passes through. Passing packets are delayed by two ring cycles, or by up to two more while a response is being inserted.

The node holds one access at a time. A request that arrives while an access is in flight, meaning from the request's last word until its response has been sent, is answered with BUSY in its own three slots, so no host write is lost silently. A request that is taken leaves its slots empty. Its response (WRITE_ACK, READ_DATA, or ERROR for an address that does not exist or a write to a read-only word) is inserted later. It starts only in a cycle with no incoming word and with the node's pass-through buffer empty, and words that arrive while it is sent wait in that buffer, which holds three words. A response can therefore wait for as long as the ring is busy without an idle cycle. It may directly follow a complete passing packet, and the next passing packet may directly follow it, but it never directly follows a packet cut short. The idle cycle after a packet cut short is passed on, so the next node also sees that packet as cut short.

Across a core reset, requests to the node are answered with ERROR in their own slots for a span of clk_ring edges. A request comes on the clk_ring edge that samples its header at ring_in. A request that comes on the first or second edge after rst_core_n falls is taken. It is answered with ERROR, or made after the reset and answered with its own response. Every request that comes from the third edge after rst_core_n falls up to the second edge after the core reset ends is answered with ERROR in its own slots. In func mode the core reset ends on the second clk_core edge after rst_core_n rises (specification, Accesses across a reset). With the functional clocks the last request answered in place therefore comes on the second or third clk_ring edge after the pin rises, and a request on the fourth or a later edge is taken. These counts hold when every synchronizer samples cleanly, as in simulation. In silicon a sample can be one edge late, which can move either end of the span one clk_ring edge later.

The words of a packet cut short pass through unchanged, except those of a cut WRITE or READ to this node. The node removes such a packet while it is free. While an access is in flight the packet passes with BUSY as its kind, and while requests are answered with ERROR across a core reset it passes with ERROR as its kind.

Address map
-----------

=============== =========================================== ====== ======
Word address    Contents                                    Access Width
=============== =========================================== ====== ======
0x0000          ID: 0x4A57 in bits 31:16, version 1 in      RO     32
                bits 15:8, MODES in bits 7:0
0x0001          GRID_ORIGIN: x0 in bits 10:0, y0 in 26:16   RW     27
0x0002          GRID_PITCH: px in bits 11:0, py in 27:16    RW     28
0x0003          GRID_SIZE: nx in bits 5:0, ny in 13:8       RW     14
0x0004          GRID_STATUS: bit 0 is 1 when the grid is    RO     1
                legal
0x0010          FRAMES: records offered on rec_data         RO     16
0x0011          SHORT_FRAMES                                RO     16
0x0012          LONG_FRAMES                                 RO     16
0x0013          DROP_BEATS                                  RO     16
0x0014          GRID_ERRORS                                 RO     16
0x0015          REC_DROPS                                   RO     16
0x0016          SLOPE_CUTS                                  RO     16
0x1000 + 32 r   window table word of window (r, c)          RW     64
+ c
0x2000 + 32 r   slope word of window (r, c)                 RO     64
+ c
0x4000 + 512 m  matrix bank m, word a (m < MODES)           RW     64
+ a
=============== =========================================== ====== ======

Bits outside a register's width read as zero and are ignored on writes. Counters stop at 65,535 and clear only on a core reset. A write to a read-only word and any access to an address not in the table (including matrix banks m >= MODES and table or slope words with r >= 32 or c >= 32) is answered with ERROR and changes nothing. Reset values: GRID_ORIGIN 0, GRID_PITCH px = py = 64, GRID_SIZE nx = ny = 32, so the reset grid is the full 32 x 32 grid at pitch 64.

Requests that meet
------------------

=========================================== ===================================================================
Requests                                    Outcome
=========================================== ===================================================================
two packets to the node, back to back       the first is taken; the second, arriving while the first is in
                                            flight, gets BUSY in place
a response due while packets pass           the response waits for an idle input cycle with the buffer empty;
                                            passing packets and the response all leave complete
host write to a grid register and pix_sof   the write applies to a frame whose pix_sof arrives 4 or more
                                            cycles after the write; within 3 cycles the order is free
host write to a threshold and the frame     see the specification, Window table. Row r >= 1 is loaded from
                                            band r - 1's opening, and the order is free from that instant
                                            until the row's load ends, at most 40 cycles later. Row 0 is
                                            taken at band 0's opening, and the order is free only against
                                            that instant
host write to a reference or valid bit      applies to a window if it reaches the bank before the window's
and the window's close                      close; the order is free against that instant
host write to a matrix word during          the write takes the next free slot; the frame uses the new word
reconstruction                              if that slot comes before the sequence reads the address, else the
                                            old one
host read of a slope word while the slope   returns the word in the bank at the read's slot: the old frame's
unit writes                                 before the window's write, the new one's after
host read of a counter and its event        the order is free; no event is lost
core reset during an access                 ERROR response, unless the access had ended and the ring half took its
                                            response before it saw the reset: then the access's own response.
                                            An access that ended with ERROR is always answered with ERROR
ring reset during an access                 no response; a request that the core half has taken is still made,
                                            exactly as it was sent (specification, Accesses across a reset)
=========================================== ===================================================================

Three-mode derivative
---------------------

``jerome_wfs_m3`` has the ports, ring packets, record format and address map above, with MODES = 3. Software tells it from the block by the ID word, which reads 0x4A570103. The differences are these:

=============================== ===================================== =====================================
Item                            jerome_wfs                            jerome_wfs_m3
=============================== ===================================== =====================================
ID word                         0x4A570108                            0x4A570103
matrix banks (0x4000 + 512 m)   m = 0 to 7                            m = 0 to 2; m = 3 to 7 answer ERROR
record slots (rec_data)         eight modes in bits 255:0             modes 0 to 2 in bits 95:0, bits
                                                                      255:96 zero
slope copies                    modes 0 to 3 and 4 to 7               modes 0 and 1, and mode 2
=============================== ===================================== =====================================

An access to matrix bank 3 to 7 changes nothing, and a write there never reaches banks 0 to 2. The record tag and the slope stream are unchanged.

143 MHz speed grade
-------------------

The speed grade ``jerome_wfs_143`` (release 1.3) is ``jerome_wfs`` with clk_core at 142.9 MHz (7.0 ns). Its ports, ring packets, record and slope words, address map and ID word (0x4A570108) are those of the block, and so is every outcome in this manual. Some steps inside the block take more core cycles (specification, Speed grade at 143 MHz):

- The record comes nine cycles later.
- FRAMES and REC_DROPS count one cycle later. This stays within the free order of a counter read against its event.
- A host access to a window-table, slope or matrix word takes two more core cycles.

Register and counter accesses and the ring port are unchanged.
