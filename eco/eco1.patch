diff -ruN a/rtl/jw_ring_bridge.v b/rtl/jw_ring_bridge.v
--- a/rtl/jw_ring_bridge.v
+++ b/rtl/jw_ring_bridge.v
@@ -114,13 +114,13 @@
     end
   end
 
-  // the copies load with the toggle and hold for as long as the core may read them. They also
-  // load on every edge of a ring reset, which clears ring_write.
+  // the copies load with the toggle only and hold through a ring reset, since the core half can
+  // still take a request that was passed just before the reset reached it
   wire held_clk;
 
   jw_clock_gate u_cg_held (
     .clk     (clk_ring),
-    .enable  (ring_start || !rst_ring_n),
+    .enable  (ring_start),
     .scan_en (scan_en),
     .gclk    (held_clk)
   );
@@ -232,14 +232,14 @@
     wdata <= held_wdata;
   end
 
-  // the answer is taken at the end of its done cycle and on every edge of a core reset, which
-  // clears acc_error. It holds until the next access ends, which the ring cannot start before it
-  // has read this one.
+  // the answer is taken at the end of its done cycle only. It holds through a core reset, since the
+  // ring half can still take it before it sees the reset, and until the next access ends, which the
+  // ring cannot start before it has read this one.
   wire resp_clk;
 
   jw_clock_gate u_cg_resp (
     .clk     (clk_core),
-    .enable  (acc_done || !rst_core_n),
+    .enable  (acc_done),
     .scan_en (scan_en),
     .gclk    (resp_clk)
   );
diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -1,7 +1,7 @@
 # bench runs, from the project root: make -f tb/bench.mk bench (or include this file)
 
 BENCH_RUNS ?= workload grid_edges thresholds zero_invalid frame_errors backpressure row0_rewrite \
-              host_traffic resets reset_random stream_cut
+              host_traffic resets reset_random stream_cut fast_ring
 BENCH_THREADS ?= 4
 BENCH_BUILD ?= build/tb
 BENCH_PERIOD_NS ?= 8
diff -ruN a/tb/bench_resets.svh b/tb/bench_resets.svh
--- a/tb/bench_resets.svh
+++ b/tb/bench_resets.svh
@@ -3,6 +3,9 @@
   longint reset_start_cycle = 0;
   int access_window = 20;
   int sweep_outcomes[3];
+  int ring_offset = 0;
+  localparam int PASS_EDGE = 2;
+  localparam int PASS_STEPS = 8;
 
   task automatic timed_reset(input bit core, input bit ring, input real start, input real length);
     #(start - $realtime);
@@ -28,24 +31,41 @@
     cycles = int'(cycle + 2 - request_end_cycle);
   endtask
 
-  task automatic sweep_step(input bit core, input bit ring, input int step, input bit write);
+  // four kinds of access take turns: a matrix write, a matrix read, an access to matrix bank m + MODES (which
+  // does not exist and must not reach bank m) and a write to a counter. The last two end with ERROR.
+  task automatic sweep_step(input bit core, input bit ring, input int step);
     logic [95:0] words;
-    logic [63:0] origin, old_word, new_word, data, request_data;
-    logic [3:0] kind;
+    logic [63:0] origin, old_word, new_word, data, request_data, own_data;
+    logic [15:0] target;
+    logic [3:0] kind, own_kind;
     longint first;
     int address = 512 * (step % 8) + 16 * 10 + step % 16;
+    int turn = step + ring_offset;
+    int access = turn % 4;
+    bit write = access == 0 || access == 3 || (access == 2 && turn % 8 == 2);
     bit answered = 1'b0, normal = 1'b0;
+    bit registers = !core || ring_offset == 0;
     int waited = 0;
+    string operation = "read";
 
+    // the register check repeats at one ring offset only, to keep the run short
     origin = {32'h0, 5'h0, 11'(host_between(1, 2047)), 5'h0, 11'(host_between(1, 2047))};
-    host_write(ADDR_ORIGIN, origin);
+    if (registers) host_write(ADDR_ORIGIN, origin);
+    if (write) operation = "write";
     old_word = matrix_copy[address];
     new_word = host_random();
-    request_data = write ? new_word : host_random();
+    request_data = access == 0 ? new_word : host_random();
+    case (access)
+      0, 1: target = ADDR_MATRIX + 16'(address);
+      2: target = ADDR_MATRIX + 16'(512 * MODES + address);
+      default: target = ADDR_COUNTERS + 16'(step % 7);
+    endcase
+    own_kind = access >= 2 ? KIND_ERROR : write ? KIND_WRITE_ACK : KIND_READ_DATA;
+    own_data = own_kind == KIND_READ_DATA ? old_word : request_data;
 
     responses_wanted = 1;
     reset_start_cycle = 64'sh7FFF_FFFF_FFFF_FFFF;
-    start_request(write ? KIND_WRITE : KIND_READ, ADDR_MATRIX + 16'(address), request_data);
+    start_request(write ? KIND_WRITE : KIND_READ, target, request_data);
     fork
       timed_reset(core, ring, request_end_time + (real'(step) + 0.3) * core_period, reset_minimum);
     join_none
@@ -60,34 +80,124 @@
         answered = 1'b1;
         kind = words[87:84];
         data = {words[31:0], words[63:32]};
-        if (words[95:88] !== NODE_ID || words[79:64] !== ADDR_MATRIX + 16'(address))
+        if (words[95:88] !== NODE_ID || words[79:64] !== target)
           fail($sformatf("response header %h during a reset sweep", words[95:64]));
-        normal = write ? kind === KIND_WRITE_ACK && data === request_data : kind === KIND_READ_DATA && data === old_word;
+        normal = kind === own_kind && data === own_data;
         if (!normal && !(core && !ring && kind === KIND_ERROR && data === request_data))
-          fail($sformatf("step %0d: response %h with reset core %b ring %b", step, words, core, ring));
+          fail($sformatf("step %0d, ring offset %0d: %s of %h answered with %h, reset core %b ring %b", step,
+                         ring_offset, operation, target, words, core, ring));
         if (ring && first + 2 > reset_start_cycle)
-          fail($sformatf("step %0d: response %h after a ring reset began", step, words));
+          fail($sformatf("step %0d, ring offset %0d: response %h after a ring reset began", step, ring_offset, words));
       end
     end
-    if (core && !ring && !answered) fail($sformatf("step %0d: no response to an access during a core reset", step));
+    if (core && !ring && !answered)
+      fail($sformatf("step %0d, ring offset %0d: no response to an access during a core reset", step, ring_offset));
     sweep_outcomes[!answered ? 2 : normal ? 0 : 1]++;
     responses_wanted = 0;
     settle();
 
     host_read(ADDR_MATRIX + 16'(address), data);
-    if (write) begin
+    if (access == 0) begin
       if (data !== new_word && (normal || data !== old_word))
-        fail($sformatf("step %0d: matrix word read as %h after a write of %h over %h", step, data, new_word, old_word));
+        fail($sformatf("step %0d, ring offset %0d: matrix word read as %h after a write of %h over %h", step,
+                       ring_offset, data, new_word, old_word));
       matrix_copy[address] = data;
-    end else if (data !== old_word) fail($sformatf("step %0d: matrix word changed to %h", step, data));
-    host_check(ADDR_ORIGIN, core ? 64'h0 : origin);
+    end else if (data !== old_word)
+      fail($sformatf("step %0d, ring offset %0d: matrix word changed to %h", step, ring_offset, data));
+    if (access == 3) host_check(target, 64'h0);
+    if (registers) host_check(ADDR_ORIGIN, core ? 64'h0 : origin);
   endtask
 
   task automatic reset_sweep(input bit core, input bit ring, input int steps);
     sweep_outcomes = '{0, 0, 0};
-    for (int step = 0; step < steps; step++) sweep_step(core, ring, step, step % 2 == 0);
-    $display("reset sweep, core %b ring %b: %0d starts, %0d normal responses, %0d ERROR, %0d none", core, ring, steps,
-             sweep_outcomes[0], sweep_outcomes[1], sweep_outcomes[2]);
+    for (int step = 0; step < steps; step++) sweep_step(core, ring, step);
+    $display("reset sweep, core %b ring %b, ring offset %0d: %0d starts, %0d own responses, %0d ERROR in their place, %0d none",
+             core, ring, ring_offset, steps, sweep_outcomes[0], sweep_outcomes[1], sweep_outcomes[2]);
+  endtask
+
+  // later clk_ring edges move by a quarter of a core period, so the fourth shift restores the phase
+  task automatic shift_ring();
+    ring_delay = core_period / 4.0;
+    @(clk_ring);
+    ring_offset = (ring_offset + 1) % 4;
+  endtask
+
+  // a ring reset begins step + 0.3 core periods after the passing edge, which keeps both of its edges off
+  // the clock edges at every ring offset. The node registers ring_in and then its start flag, so the passing
+  // edge is the second clk_ring edge after the one that samples the write's last word at ring_in.
+  // Every sample is clean in simulation, so the write must be made exactly when the reset begins after the
+  // third clk_core edge past the passing edge.
+  task automatic pass_step(input int step, inout int made, inout int stopped);
+    logic [95:0] words;
+    logic [63:0] old_word, new_word, data;
+    longint passed_cycle, first;
+    int address = 512 * (step % 8) + 16 * 13 + step % 16;
+    int edges;
+    string outcome;
+
+    old_word = matrix_copy[address];
+    new_word = host_random();
+    responses_wanted = 1;
+    start_request(KIND_WRITE, ADDR_MATRIX + 16'(address), new_word);
+    #(request_end_time + PASS_EDGE * ring_period - $realtime);
+    passed_cycle = core_cycle;
+    #((real'(step) + 0.3) * core_period);
+    edges = int'(core_cycle - passed_cycle);
+    reset_start_cycle = ring_cycle;
+    reset_pulse(1'b0, 1'b1, reset_minimum);
+    settle();
+    while (responses.size() > 0) begin
+      words = responses.pop_front();
+      first = response_cycles.pop_front();
+      if (first + 2 > reset_start_cycle)
+        fail($sformatf("ring reset %0d core edges after the passing edge, ring offset %0d: response %h", edges,
+                       ring_offset, words));
+    end
+    responses_wanted = 0;
+
+    host_read(ADDR_MATRIX + 16'(address), data);
+    if (data === new_word) outcome = "made as sent";
+    else if (data === old_word) outcome = "not made";
+    else outcome = "made as something else";
+    if (data !== (edges >= 3 ? new_word : old_word))
+      fail($sformatf("ring reset %0d core edges after the passing edge, ring offset %0d: write %s (word %h, sent %h over %h)",
+                     edges, ring_offset, outcome, data, new_word, old_word));
+    if (data === new_word) made++;
+    else stopped++;
+    matrix_copy[address] = data;
+  endtask
+
+  task automatic pass_sweep(input int steps);
+    int made = 0, stopped = 0;
+    for (int step = 0; step < steps; step++) pass_step(step, made, stopped);
+    $display("ring reset after a passed write, ring offset %0d: %0d starts, %0d made, %0d not made", ring_offset, steps,
+             made, stopped);
+  endtask
+
+  // core resets over the whole crossing at four phases of the ring, ring and joint resets, then ring
+  // resets just after a write has been passed
+  task automatic crossing_sweeps();
+    int access_cycles, steps;
+    for (int step = 0; step < 16; step++) begin
+      write_matrix(step % 8, 16 * 10 + step % 16, host_random());
+      write_matrix(step % 8, 16 * 13 + step % 16, host_random());
+    end
+
+    measure_access(access_cycles);
+    access_window = access_cycles;
+    steps = int'((real'(access_cycles) + 2.0) * ring_period / core_period);
+    $display("an access takes %0d ring cycles from its last word to its response's last word", access_cycles);
+    for (int offset = 0; offset < 4; offset++) begin
+      reset_sweep(1'b1, 1'b0, steps);
+      shift_ring();
+    end
+    reset_sweep(1'b0, 1'b1, steps);
+    reset_sweep(1'b1, 1'b1, steps);
+
+    for (int offset = 0; offset < 4; offset++) begin
+      pass_sweep(PASS_STEPS);
+      shift_ring();
+    end
   endtask
 
   // core reset while a frame runs, a record and a stream wait and an access is in flight
@@ -338,22 +448,13 @@
   endtask
 
   task automatic run_resets();
-    int access_cycles, steps;
     watchdog_ns = 6.0e6;
     start_reset();
     check_defaults();
     write_grid(0, 0, 64, 64, 32, 1);
     load_tables(1);
-    for (int step = 0; step < 16; step++) write_matrix(step % 8, 16 * 10 + step % 16, host_random());
     write_matrix(2, 16 * 20 + 3, host_random());
-
-    measure_access(access_cycles);
-    access_window = access_cycles;
-    steps = int'((real'(access_cycles) + 2.0) * ring_period / core_period);
-    $display("an access takes %0d ring cycles from its last word to its response's last word", access_cycles);
-    reset_sweep(1'b1, 1'b0, steps);
-    reset_sweep(1'b0, 1'b1, steps);
-    reset_sweep(1'b1, 1'b1, steps);
+    crossing_sweeps();
 
     first_access_after_reset();
     test_mode_release();
@@ -362,6 +463,13 @@
     ring_reset_in_traffic();
   endtask
 
+  // the crossings again with clk_ring at one core period
+  task automatic run_fast_ring();
+    start_reset();
+    check_defaults();
+    crossing_sweeps();
+  endtask
+
   // from whatever state the simulator starts in, minimum-length resets alone and together
   task automatic run_reset_random();
     logic [15:0] one_frame[7] = '{16'd1, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0};
diff -ruN a/tb/jerome_wfs_tb.sv b/tb/jerome_wfs_tb.sv
--- a/tb/jerome_wfs_tb.sv
+++ b/tb/jerome_wfs_tb.sv
@@ -31,6 +31,7 @@
   real ring_period;
   real ring_frame_period;
   real ring_phase;
+  real ring_delay = 0.0;
   longint unsigned seed;
 
   logic clk_core = 1'b0;
@@ -896,11 +897,12 @@
     // tables load over a fast ring, frames run with the ring at its real period
     case (test_name)
       "resets": ring_period = 40.0;
+      "fast_ring": ring_period = 8.0;
       "reset_random": ring_period = 12.0;
       "host_traffic": ring_period = 10.0;
       default: ring_period = 5.0;
     endcase
-    ring_frame_period = test_name inside {"host_traffic", "resets", "reset_random"} ? ring_period : 40.0;
+    ring_frame_period = test_name inside {"host_traffic", "resets", "reset_random", "fast_ring"} ? ring_period : 40.0;
     if ($value$plusargs("ring_ns=%f", ring_period)) ring_frame_period = ring_period;
     ring_phase = 0.13 * ring_period + 0.31;
     reset_minimum = 3.0 * (ring_period > core_period ? ring_period : core_period) + 0.7;
@@ -915,7 +917,14 @@
       forever #(core_period / 2.0) clk_core = ~clk_core;
       begin
         #(ring_phase);
-        forever #(ring_period / 2.0) clk_ring = ~clk_ring;
+        forever begin
+          #(ring_period / 2.0);
+          if (ring_delay > 0.0) begin
+            #(ring_delay);
+            ring_delay = 0.0;
+          end
+          clk_ring = ~clk_ring;
+        end
       end
       begin
         #(watchdog_ns);
@@ -939,6 +948,7 @@
         run_case(test_name);
       "host_traffic": run_host_traffic();
       "resets": run_resets();
+      "fast_ring": run_fast_ring();
       "reset_random": run_reset_random();
       "stream_cut": run_stream_cut();
       default: fail_now($sformatf("unknown run %s", test_name));
