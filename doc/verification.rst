Jerome-WFS verification
=======================

The block is checked against a bit-exact reference model written in Python from the specification and the interface manual. For every test case the model gives the records, the slope stream and the counters that must appear at the ports, and the testbench compares them word by word. The pixels are not stored. The testbench computes them from a formula with a per-frame seed, and the model evaluates the same formula over each window's own 64 x 64 pixels, so a case with full frames is generated in a few seconds.

Reference model
---------------

The model uses exact Python integers throughout. It follows the specification in this order: window sums over ``v = max(p - T, 0)``, centroids truncated toward zero, 18-bit slopes, the slope word with the I = 0 and invalid-window rules, the exact mode sums over windows with c < nx, rounding to the nearest integer with ties to even, and the 272-bit record. Frames are taken item by item. The grid registers are sampled at each pix_sof, and a short frame keeps the windows whose last beat it received.

Records and streams are ordered against the ready schedule of the case on a coarse time scale, counted in core cycles from the first item. A slope write is placed 16 cycles after its window's last beat, and a record 16 cycles after reconstruction, which takes ``16 ny + ny / 2`` cycles. These offsets are estimates, so the generator stops with an error when an outcome (a dropped record, a cut stream) depends on two events less than 1,024 cycles apart. A stream held back by slope_ready reads ahead until five words wait (specification, Slope stream), and the model's constant ``STREAM_AHEAD`` holds that number, which must match the design's stream buffer.

Pixel formula
-------------

A frame has a 16-bit seed s. Pixel (x, y) is the sum of a background of 100, a noise term of 0 to 63 taken from a 32-bit hash of x, y and s, and a diamond-shaped spot in each 64 x 64 cell. The spot's centre and amplitude move with the cell and the seed, and it falls linearly to zero at a distance of 24 pixels. All arithmetic is on unsigned 32-bit integers::

   h   = (x * 0x9E3779B1 + y * 0x85EBCA77 + s * 0xC2B2AE3D) mod 2^32
   h   = h xor (h >> 15)
   X   = x >> 6,  Y = y >> 6
   ox  = 16 + (5 X + 3 Y + s) mod 32
   oy  = 16 + (7 X + 11 Y + 2 s) mod 32
   amp = 100 + (13 X + 29 Y + 7 s) mod 2600
   d   = |(x and 63) - ox| + |(y and 63) - oy|
   p   = min(65535, 100 + (h and 63) + (d < 24 ? (24 - d) amp : 0))

The largest value is 64,939, so the limit never applies with these constants.

Case files
----------

Each case is a folder of plain hexadecimal files read by ``$readmemh``, one value a line, without comments.

================ ======= ===============================================================
File             Digits  Line
================ ======= ===============================================================
sizes.hex        8       setup writes, frame items, records, slope words (four lines)
setup.hex        20      {address[15:0], data[63:0]}, written and acknowledged before
                         the first frame
frames.hex       16      {tag[15:0], seed[15:0], kind[1:0], count[29:0]}
records.hex      68      an expected record, 272 bits
slopes.hex       17      {slope_last, data[63:0]} in stream order, terminators included
counters.hex     4       FRAMES, SHORT_FRAMES, LONG_FRAMES, DROP_BEATS, GRID_ERRORS,
                         REC_DROPS, SLOPE_CUTS at the end of the run (seven lines)
midframe.hex     24      {item[15:0], address[15:0], data[63:0]} after a first line
                         with the count (8 digits)
gapwrites.hex    24      as midframe.hex
================ ======= ===============================================================

A frame item of kind 0 is a frame of ``count`` beats with pix_sof on the first. A frame of fewer than 262,144 beats is cut by the next item's pix_sof, and a frame of more is long. Kind 1 is ``count`` beats without pix_sof, whose pixels follow the formula from beat 0. Kind 2 is an idle gap of ``count`` core cycles. Items follow in the next cycle unless a gap separates them.

The item field of midframe.hex and gapwrites.hex is the zero-based line number of an item in frames.hex. A midframe write goes to a grid register while that frame runs, after its pix_sof and at least 16 cycles before its end, and applies to the next frame. A gap write may go to any writable word and is made during that idle item.

Cases
-----

================ ====== ========================================================================
Case             Frames Covers
================ ====== ========================================================================
workload         2      full 32 x 32 grid at pitch 64, thresholds ``120 + (r + c) mod 40``,
                        references within a quarter pixel of the window centre, dense random
                        matrix for all eight modes, two complete frames back to back
grid_edges       3      odd pitches and an origin off the beat grid with windows on the right
                        and bottom edges, then one row (nx = 32, ny = 1) and one column
                        (nx = 1, ny = 2) set by midframe writes, stale slopes in columns c >= nx
thresholds       2      a different threshold in every window of the full grid (0, inside the
                        background, inside the spot, near the peak), bands back to back, then
                        origin (40, 24) and size 31 x 2 with a new tag
zero_invalid     1      I = 0 from a threshold of 65535 or exactly at the peak, valid bit 0,
                        both mixed over four rows and both column parities, junk in table bits
                        63 to 49, references of 0 and 65535, and exact rounding ties
frame_errors     6      orphan beats, a long frame, a frame cut inside band 1, a frame ignored
                        for an illegal grid, each followed by a frame with a record
backpressure     3      a record dropped while the first waits, a stream cut with its
                        terminator
row0_rewrite     2      every threshold of rows 0 and 1 rewritten between two frames
================ ====== ========================================================================

Complete frames are used only where a case needs one: two in workload, which give the record latency and the frame interval, one in grid_edges, whose last window closes on the frame's last beat, one of 32 bands in thresholds, and the long frame of frame_errors. Every other frame is sent up to its last window's close and then for ``16 ny + ny / 2 + nx ny + 256`` more beats, which leaves room for its record and stream, and the next pix_sof cuts it short. Such a frame counts in SHORT_FRAMES. The last frame of a run has no pix_sof after it, so it stays open and is not counted.

The tables and matrices are written only where the engine reads them for the grids of the case: table rows 0 to ny - 1 in all 32 columns and matrix words ``16 r + k`` for r < ny in every bank. Unwritten words start random in a gate-level run, so a case must never use a larger grid than its setup covers.

All bench runs together should finish within 40 s in Verilator, the bench's time in the design description. Release 1.4's sweeps in host_traffic and resets take the twelve runs to 74 s on the block, 75 s on the speed grade and 49 s on the derivative (runs 100 to 102), over that time, which makes the gate-level and mutant checks slower. The generator estimates each case's length in core cycles at clk_core 8 ns, with 30 cycles for a setup write (clk_ring at 10 ns), the items themselves and 5,000 cycles at the end of the run, and stops with an error when a case exceeds its budget. It also checks that the writes made during an item fit in it at 90 cycles each, the cost with clk_ring at 40 ns.

================ ======= =========== ===========
Case             Setup   Estimated   Budget
                 writes  core cycles core cycles
================ ======= =========== ===========
workload         5123    682,978     700,000
grid_edges       1283    331,189     360,000
thresholds       5123    440,640     460,000
zero_invalid     643     57,508      80,000
frame_errors     323     344,123     360,000
backpressure     323     66,145      200,000
row0_rewrite     323     56,164      120,000
================ ======= =========== ===========

The expected results are:

================ ======= ====== ====== ====== ====== ====== ====== ====== ======
Case             Records Slope  FRAMES SHORT  LONG   DROP   GRID   REC    SLOPE
                         words         FRAMES FRAMES BEATS  ERRORS DROPS  CUTS
================ ======= ====== ====== ====== ====== ====== ====== ====== ======
workload         2       2048   2      0      0      0      0      0      0
grid_edges       3       202    3      1      0      0      0      0      0
thresholds       2       1086   2      0      0      0      0      0      0
zero_invalid     1       128    1      0      0      0      0      0      0
frame_errors     4       256    4      3      1      4700   1      0      0
backpressure     2       134    2      2      0      0      0      1      1
row0_rewrite     2       128    2      1      0      0      0      0      0
================ ======= ====== ====== ====== ====== ====== ====== ====== ======

In grid_edges the first frame has 21 x 8 windows at pitch 97 x 271 from origin (44, 87). It ends exactly at x = 2047 and y = 2047, so its last window closes on the frame's last beat. Midframe writes then set one row of 32 windows at y0 = 3 and one column of two windows at x0 = 1984, pitch 64. The column's record must ignore the words that the earlier frames left in columns c >= 1 of the slope banks.

In zero_invalid, modes 0 to 5 each take one window whose reference is chosen so that the mode sum is exactly 0.5, 1.5 or 2.5 units of the last place, with both signs. The expected values are 0, 2, 0, -2, 2 and -2. The other coefficients of these modes sit only on windows with I = 0 or the valid bit 0, so any slope that leaks from them breaks a tie.

The frame_errors grid is 32 x 2, so a frame's last window closes at beat 16,383. The items are 1,000 orphan beats, a long frame with 500 extra beats, a good frame, a frame cut in row 96 (inside band 1, no record), a good frame during which the origin moves to x0 = 1, a frame of 3,000 beats that is ignored because the grid then ends at x = 2048, 200 orphan beats and a last good frame. The origin moves back to 0 during the ignored frame. SHORT_FRAMES counts the two good frames that the next pix_sof cuts and the frame cut in band 1.

In backpressure the bench holds rec_ready and slope_ready low from the first cycle of the run to the third frame's pix_sof and high from that cycle on. The grid is 32 x 2. The first record waits and the second is dropped. The first stream is cut at the second frame's first slope write. It sends the five words it had already read, then the terminator, and the second and third frames' streams follow whole. The second frame's tail is 1,500 beats instead of 256, so that its record is ready well before the readies rise.

In row0_rewrite the thresholds of rows 0 and 1 change in an idle gap of 8,000 cycles between the frames, and the second frame uses the new values in both rows. The 64 ring writes take about 90 core cycles each with clk_ring at 40 ns. All of them must land in the gap, because row 1 is loaded into the next set when band 0 opens.

Interpretations
---------------

The specification leaves one point open, and the expected files follow this reading. Beats without pix_sof after a complete frame are that frame's extra beats and count as a long frame.

Model self-test
---------------

The self-test compares the model with direct formulas written separately from the specification: single pixels, rows and beats (also 400 random rows through spot centres and across cells' edges), window sums and slope words over whole windows, truncation of the centroid, 18-bit negative slopes, rounding of 2,000 random sums and of the ties at 0.5, 1.5 and 2.5 of both signs, the grid mask with junk words in columns c >= nx, the record layout, the stream order, grid legality at the edges, register masks, frame errors, a record drop with a stream cut, and counter saturation. Three further tests break one rule at a time (half-up rounding, an ignored valid bit, a missing grid mask) and pass only when the checks report a mismatch.

Regenerating the cases
----------------------

The case folders are generated by model/make_cases.py and committed with it. They are never edited by hand. ``make -f model/model.mk cases`` regenerates all of them, and the target ``model-test`` of the same file runs the self-test. The generator is deterministic, and a run of the seven cases takes under ten seconds on four processes.
