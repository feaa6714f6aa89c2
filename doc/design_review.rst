Design review
=============

The plan was reviewed against the requirements before design work, and again in a second reading of the plan. Each row gives a case that failed on the plan as it stood, its severity, the fix now in the specification, and the test or run that shows the fix. The status column says what has been run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 17 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The east region (1465 to 3070 um) is 4 um narrower than two 784.48 um SRAMs and a 40 um channel, with no room left for the raw-frame exit registers.
     - high
     - Core 3140 um wide (about 3140 x 2005 um in the plan, 3140.16 x 1969.38 um from RTL freeze on); east region 1465 to 3140 um with the channel aligned between the two SRAM columns.
     - floorplan check in CI; first placement
     - passes: floorplan check on runs 2, 4, 9, 16 and 22
   * - R2
     - Frame N+1's pix_sof arrives while frame N drains, reconstructs and streams, so one configuration copy gives frame N the next tag and grid.
     - high
     - A front-end context taken at pix_sof and a drain context taken when the frame's last window closes (specification, Frame processing).
     - bench runs workload (tag per frame) and thresholds (grid change between back-to-back frames)
     - passes: bench runs workload and thresholds
   * - R3
     - At py = 64 a band's last beat and the next band's first beat are consecutive, and one threshold set cannot be reloaded in between.
     - high
     - Open and next threshold sets; the next set loads while the open band runs.
     - bench run thresholds (a threshold per window at py = 64)
     - passes: bench run thresholds
   * - R4
     - A reset of one domain alone leaves the bridge's toggles unequal, so the core replays the last write or completes a new read on a stale acknowledge.
     - high
     - Either reset clears both halves of the bridge through a synchronizer; packets to the node get ERROR until both halves are out of reset; a request whose start meets the core's synchronized reset level low is ended with ERROR, also when that level rises in the next ring cycle; minimum reset length three ring cycles.
     - bench run resets (each reset alone in each cycle of a transfer, then an access; then a request header on each clk_ring edge before and during a minimum-length core reset, at clk_ring 40 and 8.777 ns)
     - passes on the block, the derivative and the speed grade of release 1.4 (bench run resets, runs 100 to 102 and the sign-offs of runs 108 and 113). The request sweep was added in release 1.4, and release 1.1's bridge fails it
   * - R5
     - A matrix write waits for the engine while a second packet for the node arrives and is lost with no report.
     - medium
     - One access in flight, BUSY in place for any other, a response for every access, and a free host slot in every 32 cycles at each bank.
     - bench run host_traffic
     - passes: bench run host_traffic
   * - R6
     - A short frame leaves a band's partial sums in the accumulators, and the next frame's band 0 adds to them.
     - medium
     - The first row of each band loads the accumulators; beats after the 262,144th are dropped and counted.
     - bench run frame_errors
     - passes: bench run frame_errors
   * - R7
     - With the coefficient Booth-recoded, one slope register shared by two MACs drives 32 selector inputs.
     - medium
     - Each MAC keeps its own slope registers, with further copies of the sign bits.
     - own fanout script on the synthesized and final netlists
     - passes: fanout check on the synthesized and final netlists of runs 4, 16 and 22
   * - R8
     - SRAM input hold (up to 1.38 ns at the slow corner) exceeds what the early SRAM clock branch returns, so about 1,500 inputs miss hold.
     - low
     - About one delay cell a SRAM input at the pin edges, hold repaired with a 0.1 ns margin.
     - hold slack at sign-off, both corners
     - passes: hold slack +0.069 ns at the fast corner, run 22
   * - R9
     - Frame N is cut short in band 10 while the next set holds row 11; frame N+1's band 0 then starts with the wrong thresholds. Likewise a host rewrite of row 0 after the last band's preload is missed by the next frame.
     - high
     - A third threshold set holds row 0, loaded after reset and updated by every host write to row 0; band 0 always opens from it.
     - bench runs frame_errors (short frame, then a good frame) and thresholds
     - passes: bench runs frame_errors, row0_rewrite and resets
   * - R10
     - A ring reset alone reaches the core half through a synchronizer that races the request toggle's own, so a cleared toggle can look like a new request and repeat a write.
     - high
     - The other domain's reset is synchronized and used as a synchronous clear, and each toggle passes two more flops, also cleared, so the clear always arrives first.
     - bench run resets (minimum-length resets in each cycle of a transfer)
     - passes: bench run resets
   * - R11
     - A multi-word response starts in an idle cycle and a passing packet arrives in the next; one pass-through register cannot hold it and words are lost or mixed.
     - high
     - Fixed three-word packets, a three-word pass-through buffer, responses only in an idle input cycle with the buffer empty, and BUSY in place of its request at the same length.
     - bench run host_traffic (packets for other nodes around a pending response)
     - passes: bench run host_traffic
   * - R12
     - The sizing rule could pick MODES = 7 on a trial count near 120,000 cells, leaving eleven SRAMs (about 1.65 mm2) against the 1.801 mm2 of macro area that sign-off requires.
     - medium
     - MODES stays 8; 115,000 cells is an estimate, and MODES is reconsidered only if synthesis exceeds the 150,000 cells that sign-off fits.
     - macro area at sign-off; cell count at synthesis
     - passes: MODES = 8, 99,537 logic cells (run 32), twelve SRAMs
   * - R13
     - The frame control, slope unit, ring node, ring bridge and configuration registers hold their registers on recirculating enables and have no scan_en port, where clock gating is asked for throughout. About 1,100 register bits there are clocked in every cycle and hold their value through enable multiplexers.
     - medium
     - 40 register groups of these units load through jw_clock_gate with scan_en as test enable; the specification lists the groups that stay on plain enables with their reasons.
     - bench, coverage, mutants and crossings at sign-off; power on the workload
     - passes: run 32 (bench, coverage, mutants and crossings at sign-off); power on the workload 62.80 to 57.22 mW with the old tree (run 25)
   * - R14
     - Register clock skew of 0.299 ns at sign-off (run 22) against 0.24 ns of setup uncertainty, on a tree whose SRAM branch is meant to be early. The SRAM pins moved up the finished tree left long wires on the branches they joined, and the routed east half came out about 0.1 ns later than the tree builder's estimate.
     - medium
     - The SRAM pins get their 0.5 ns lead as latency that the tree builds, and the branches above the registers' own nets take the wide clock rule.
     - clock arrival report (make clock-report); clocks check at sign-off
     - passes: run 32 (skew 0.261 ns, hold +0.073 ns at the fast corner)
   * - R15
     - An access to a read-only word ends with ERROR, and a core reset begins before the ring half has taken the response. The held response loaded on every clk_core edge of the reset, took the cleared error bit, and the ring half answered WRITE_ACK. A ring reset that begins just before the core half takes a write, with clk_ring faster than about four core periods, cleared the held write flag the same way and made the write a read.
     - high
     - Release 1.1: the held request and the held response load only on the passing edge and on the edge on which an access ends, and keep their contents through either reset. The specification gives the outcomes across each reset and the fastest clk_ring, one clk_core period (Accesses across a reset). Made as an ECO on the 1.0 layout that reconnects two clock gate enables.
     - bench runs resets (ERROR accesses, four ring phases) and fast_ring (clk_ring at 8 ns) of the ECO's patch; both fail on the 1.0 bridge (bench notes, Accesses across a reset)
     - passes: patched bench; sign-off of jerome_wfs_eco1 (runs 47 and 48)

Three-mode derivative
---------------------

The plan's derivative section was reviewed against the requirements, the plan and the block's specification, interface manual and integration notes. The rows follow the block's table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 17 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - The core falls from 1969 to about 1600 um, while the middle column's four banks, halos and ring strip keep 1155 um. Split at half height, the window-table pair would get 147 um of logic, 84% full with its 1,536 threshold flops alone, against 37% in the block.
     - high
     - Ring node, bridge and configuration registers at the south end of the west column, held there during placement; the lower window-table bank at the south edge; the middle column's 639 um of logic split between the pairs by their cells' area, 338 um for the table pair and 301 um for the slope pair (specification, Three-mode derivative).
     - the derivative's placed picture and density per region (``make m3-region-density``)
     - passes: run 55, logic regions 63.5 to 67.3% against the block's 56.8 to 76.5% (runs/r14_derivative.rst)
   * - D2
     - Once the derivative joins ``make signoff`` and CI, its misses would leave the repository not signed off, although release 1.1 passed in run 48.
     - medium
     - ``make signoff-m3`` signed the derivative off on its own until it first passed, with its misses listed under its name; the README says which releases are signed off; at release 1.2 ``make signoff`` runs all three configurations.
     - ``make signoff`` at release 1.2 from a clean checkout
     - see the release notes, Release 1.2
   * - D3
     - The floorplan placed bank m at column m mod 2, row m div 2, so no setting gave three banks in one column, and a wrapping top would hide every tile and SRAM from the tile groups and the floorplan check.
     - medium
     - Each bank's tile column and row, the sizes, regions and pin stretches are settings per level, changed once in the layout scripts. The derivative's top keeps the block's instance names. The floorplan check holds every matrix bank to its tile. 1.0 and 1.1 rebuild to the final DEFs of runs 47 and 48 (``make released-defs``).
     - the rebuild of 1.0 and 1.1 against runs 47 and 48, before the derivative's first layout and at the release; the floorplan check on the derivative
     - passes: run 51 (clean clone, before the first layout) and run 57 (the release run); floorplan check on runs 52 to 55 and 57
   * - D4
     - At 2400 um the east region ends 10.5 um beyond the banks' halo, narrower than a scan flop, so the 273 raw-frame exit registers would sit in the bottom tile, up to 230 um from their pins.
     - low
     - The core keeps the block's 65 um east strip beyond the banks (2414.88 um). The exit registers are held in the strip, one to a row, and the raw_out pins are spread along the east edge to face them; the entry registers are held likewise at the west edge.
     - raw_out slack and the exit registers' distance to their pins on the derivative's placed layout
     - passes: run 55, exit registers a median 55 um and at most 135 um from their pins (2.16 mm in the block), raw_out setup slack at least +2.865 ns (slow) and hold +0.257 ns (fast), on the hand-off parasitics
   * - D5
     - The derivative is given the whole 3% IR-drop budget per rail with ideal supplies at its pins.
     - low
     - No change: the requirements give the block 3% per rail and the block is flat, so there is no lower level to share it with; the chip's own budget is outside the block. The drop is reported with the release.
     - sign-off's ir check on the derivative
     - reported in the README, Targets and results (run 57)

Found while building the derivative
-----------------------------------

At MODES = 3 synthesis read the ring bridge's address bit 2 in 17 places of the configuration registers' decode, one over the fanout limit, and it refused to copy that register because it is loaded across the clock crossing. At MODES = 8 the same bit has 12 loads, so the block is unchanged. The derivative's patch keeps a copy of address bits 2 to 0 in the bridge for the register read (specification, Three-mode derivative). A later change to the block's decode could meet the same limit, and the block's fanout check on its synthesized netlist would show it.

143 MHz speed grade
-------------------

The plan's speed-grade section was reviewed against the requirements, the plan and the released block's RTL, constraints and run records. The rows follow the block's table, with the low note as the last row, and each row names the runs that cover it. The specification (Speed grade at 143 MHz) gives each change. In the trial at 7.0 ns (run 61), the 1.1 sources were synthesized at 7.0 ns, placed in the 1.1 floorplan and timed with ideal clocks at the slow corner on estimated wires. The trial gave a WNS of -1.058 ns, a TNS of -436.1 ns and 976 failing endpoints. Its largest class, the SRAM read capture (768 endpoints, -0.587 ns), has no row here because it is met in the clock tree. The SRAM clock branch is built 0.85 ns ahead of the register tree (0.5 ns in the block), which makes the hold repair at the SRAM inputs larger.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 17 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - At 7.0 ns, rec_ready and slope_ready have 7.0 - 4.4 - 0.24 = 2.36 ns inside the block. rec_ready decided the record's load in the cycle in which the modes became valid, so it reached the rec_valid register, the record and drop event flags and the record's clock gates. The path took 2.70 ns at 8 ns. In run 61 it had -0.806 ns at six endpoints (the two event flags and four record clock gates). slope_ready had +0.548 ns.
     - high
     - The record loads one cycle after its modes are valid (register record_pending), and rec_valid alone decides the load. The record is loaded when rec_valid is low, and dropped and counted when it is high. rec_ready reaches only the rec_valid register. Loads and drops are those of release 1.1, one cycle later. The record latency grows by one cycle, and FRAMES and REC_DROPS count one cycle later. The record registers are held along the north edge, and the slope output registers under the north slope bank, below the slope pins. slope_ready needs no RTL change.
     - slack of rec_ready and slope_ready at the first placement (runs 61 and 62), and the locked bench
     - In runs 69 and 74, rec_ready and slope_ready have +0.264 ns placed, +0.361 ns after the tree and +1.099 ns at sign-off's typical corner, where slope_ready's path is the worst func setup path, and are met at the slow one. On the corrected bench of release 1.3.1 all twelve runs pass in Verilator and at gate level (runs 85 and 88), and the workload gives a record latency of 566 cycles. Mutant 28 of sign-off's draw, in rec_valid's logic, is caught (run 85).
   * - S2
     - The host bus at 7.0 ns. From the configuration registers to the host registers of the far mode tiles it had -0.595 ns at 38 endpoints in run 61. The answer back had +0.500 ns.
     - high
     - One register stage midway on the host bus in both directions (jw_host_stage). It registers the request, and the answer as the OR of the units' read data with their done. jw_config_regs takes the registered answer. Every host access to a bank word takes two more core cycles. The 32-cycle free slot rule and the ring port are unchanged.
     - host bus slack at the first placement (runs 61 and 62), and the host_traffic and resets runs of the locked bench
     - In run 70 the answer from far tile 1 missed by 0.187 ns at sign-off. The finish stage's repair round on sign-off's parasitics closed it (run 73), and all 39 slack items pass in runs 74 and 88. In release 1.3 host_traffic failed on the bench's slope-read dating rule, not on the host stage (``ERROR at 475331.6 ns: slope word (0, 8) read as 039aa4aeea1c0687``). On the corrected bench of release 1.3.1 host_traffic and resets pass in Verilator and at gate level (runs 85 and 88), and the four host-stage mutants of three draws are caught (runs 85 and 86). Default mutant 7, a stream that takes the even slope bank ahead of a waiting host read, is caught by host_traffic on 1.1 but not on the speed grade, because the host stage moves the random reads. It stands in tb/pending with the bench change that catches it (run 87).
   * - S3
     - A bound of its own on the register clock skew would fail. The block's tree builder, held to 0.15 ns, gave 0.24 to 0.28 ns of register skew after routing. At 7.0 ns that skew comes off 6.76 ns register to register instead of 7.76 ns.
     - medium
     - The skew is reported with no bound of its own. Sign-off's setup and hold slack, timed on the propagated clocks, contain it.
     - the skew reported in the speed grade's record
     - Runs 75 and 88 give a register clock skew of 0.259 ns (release 1.1: 0.277 ns), a port-register skew of 0.116 ns and a clock slew of at most 64.1 ps. All 39 slack items pass with this skew.
   * - S4
     - The MAC stages at 7.0 ns, with 6.76 ns register to register less derate and skew. None fails in run 61. The worst has +0.341 ns, in the once-a-frame final conversion and rounding.
     - low
     - No change. The MAC keeps Booth radix-4 recoding with carry-save accumulation and a single carry-propagate add once a frame, so no carry chain enters the accumulate loop.
     - MAC stage slack in run 61, and the records of the locked bench
     - No MAC endpoint fails in run 61 (worst +0.341 ns). The stages are met at sign-off in runs 74 and 88, where the worst func setup path of the slow corner (+0.146 ns) is the once-a-frame conversion into a mode's total. The records of the corrected bench match in every run (runs 85 and 88). Two carry-save mutants of the review draws survive the locked bench here and on 1.1, because the record's rounding hides them; they stand in tb/pending with a test that catches them (runs 91 and 92).
   * - S5
     - A speed grade under a module name of its own, as for the derivative, does not elaborate in the locked bench of release 1.1, whose dut is ``jerome_wfs``. The bench's clock also defaults to 8.0 ns, so its runs and sign-off's power workload would report power at 125 MHz.
     - medium
     - The module name ``jerome_wfs`` and the ports are kept, and the speed grade's patch changes no bench file. Every bench run and the power workload run with ``+period_ns=7.0``, so power is reported at 142.9 MHz.
     - sign-off's bench check on the speed grade, and the period in its power report
     - The bench elaborates, and on the corrected bench of release 1.3.1 all 12 runs pass at 7.0 ns (runs 85 and 88; 11 of 12 in release 1.3, runs 64 and 75). Run 88 reports 69.5 mW on the workload (clock 17.3 mW), and its power check states that the workload runs clk_core at 7 ns.
   * - Low
     - The 1.1 pins are bunched. raw_in covers y 1.7 to 277 um of the west edge and raw_out covers y 1.7 to 278 um of the east edge. In the 1.1 floorplan the exit registers stood about 2 mm from the raw_out pins. The raw-frame path had -1.058 ns at 158 endpoints in run 61, against 3.16 ns inside the block at each end. The derivative's rule of one register to a row beside its pin needs pins spread along the edge.
     - low
     - The pins stay as they are, since the speed grade is a drop-in part. The 273 entry registers are held in a box of 110 x 290 um at the west edge beside raw_in. The 273 exit registers are held, several to a row, in a box beside raw_out that spans x 2700 um to the east edge and y 0 to 452 um. Every input keeps one buffer at its pin.
     - register-to-pin distance of the raw-frame registers on the speed grade's placed layout
     - In run 69 the entry registers lie a median 97 um and at most 164 um from their pins, and the exit registers a median 271 um and at most 736 um. In run 74 raw_out setup has +0.684 ns at the slow corner.
