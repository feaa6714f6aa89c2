diff -ruN a/rtl/jerome_wfs.v b/rtl/jerome_wfs.v
--- a/rtl/jerome_wfs.v
+++ b/rtl/jerome_wfs.v
@@ -42,20 +42,25 @@
 
   // resets
   wire rst_n;
+  wire rst_sram_n;
   wire ring_rst_n;
 
-  jw_reset_sync u_reset_core (
-    .clk       (clk_core),
-    .rst_in_n  (rst_core_n),
-    .test_mode (test_mode),
-    .rst_out_n (rst_n)
+  jw_reset_sync #(
+    .CLOCKED (1)
+  ) u_reset_core (
+    .clk           (clk_core),
+    .rst_in_n      (rst_core_n),
+    .test_mode     (test_mode),
+    .rst_out_n     (rst_n),
+    .rst_clocked_n (rst_sram_n)
   );
 
   jw_reset_sync u_reset_ring (
-    .clk       (clk_ring),
-    .rst_in_n  (rst_ring_n),
-    .test_mode (test_mode),
-    .rst_out_n (ring_rst_n)
+    .clk           (clk_ring),
+    .rst_in_n      (rst_ring_n),
+    .test_mode     (test_mode),
+    .rst_out_n     (ring_rst_n),
+    .rst_clocked_n ()
   );
 
   // configuration
@@ -175,6 +180,7 @@
   jw_window_table u_window_table (
     .clk           (clk_core),
     .rst_n         (rst_n),
+    .rst_sram_n    (rst_sram_n),
     .scan_en       (scan_en),
     .thr_band_open (thr_band_open),
     .thr_band_row  (thr_band_row),
@@ -395,6 +401,7 @@
   jw_slope_unit u_slope_unit (
     .clk              (clk_core),
     .rst_n            (rst_n),
+    .rst_sram_n       (rst_sram_n),
     .scan_en          (scan_en),
     .drain_even_valid (drain_even_valid),
     .drain_even_row   (drain_even_row),
@@ -440,6 +447,7 @@
   jw_recon_ctrl u_recon_ctrl (
     .clk             (clk_core),
     .rst_n           (rst_n),
+    .rst_sram_n      (rst_sram_n),
     .scan_en         (scan_en),
     .sw_valid        (sw_valid),
     .sw_bank         (sw_bank),
@@ -482,6 +490,7 @@
       ) u_mode_mac (
         .clk             (clk_core),
         .rst_n           (rst_n),
+        .rst_sram_n      (rst_sram_n),
         .scan_en         (scan_en),
         .mac_rd          (mac_rd),
         .mac_addr        (mac_addr),
@@ -508,6 +517,7 @@
   ) u_output_stage (
     .clk          (clk_core),
     .rst_n        (rst_n),
+    .rst_sram_n   (rst_sram_n),
     .scan_en      (scan_en),
     .mode_valid   (mode_valid[0]),
     .mode_values  (mode_values),
@@ -610,6 +620,7 @@
   ) u_config_regs (
     .clk            (clk_core),
     .rst_n          (rst_n),
+    .rst_sram_n     (rst_sram_n),
     .scan_en        (scan_en),
     .acc_valid      (acc_valid),
     .acc_write      (acc_write),
diff -ruN a/rtl/jw_config_regs.v b/rtl/jw_config_regs.v
--- a/rtl/jw_config_regs.v
+++ b/rtl/jw_config_regs.v
@@ -3,6 +3,7 @@
 ) (
   input                clk,
   input                rst_n,
+  input                rst_sram_n,
   input                scan_en,
 
   input                acc_valid,
@@ -130,14 +131,12 @@
     end
   end
 
-  // grid check, spans in the first stage
-  wire [4:0] nx_less = nx[4:0] - 5'd1;
-  wire [4:0] ny_less = ny[4:0] - 5'd1;
-
-  reg [16:0] span_x;
-  reg [16:0] span_y;
-  reg        span_stale;
-  reg        grid_ok;
+  // grid check, on the registers of the same cycle, so that the frame control samples a verdict
+  // together with the registers it judges
+  wire [4:0]  nx_less = nx[4:0] - 5'd1;
+  wire [4:0]  ny_less = ny[4:0] - 5'd1;
+  wire [16:0] span_x = nx_less * px;
+  wire [16:0] span_y = ny_less * py;
 
   wire size_ok = (nx != 6'd0) && (nx <= 6'd32) && (ny != 6'd0) && (ny <= 6'd32);
   wire pitch_ok = (px >= 12'd64) && (px <= 12'd2048) && (py >= 12'd64) && (py <= 12'd2048);
@@ -146,23 +145,7 @@
 
   // last window ends by pixel 2047
   wire fit = (end_x <= 18'd1984) && (end_y <= 18'd1984);
-
-  // the status drops for the two cycles that the check lags a write, so
-  // that a frame never sees new grid registers with an old verdict, and
-  // leaves reset high because the reset grid is legal
-  always @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      span_x <= 17'd1984;
-      span_y <= 17'd1984;
-      span_stale <= 1'b0;
-      grid_ok <= 1'b1;
-    end else begin
-      span_x <= nx_less * px;
-      span_y <= ny_less * py;
-      span_stale <= grid_write;
-      grid_ok <= !grid_write && !span_stale && size_ok && pitch_ok && fit;
-    end
-  end
+  wire grid_ok = size_ok && pitch_ok && fit;
 
   assign cfg_x0 = x0;
   assign cfg_y0 = y0;
@@ -246,9 +229,12 @@
   wire bank_clk;
   wire bank_wdata_clk;
 
+  // the bank address and write flag reach the SRAM pins, so they take the clocked reset
+  wire sram_reset_active = !rst_sram_n;
+
   jw_clock_gate u_cg_bank (
     .clk     (clk),
-    .enable  (bank_access || reset_active),
+    .enable  (bank_access || sram_reset_active),
     .scan_en (scan_en),
     .gclk    (bank_clk)
   );
@@ -267,8 +253,8 @@
       start <= bank_access;
   end
 
-  always @(posedge bank_clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always @(posedge bank_clk or negedge rst_sram_n) begin
+    if (!rst_sram_n) begin
       target <= 4'd0;
       bank_addr <= 9'd0;
       bank_we <= 1'b0;
diff -ruN a/rtl/jw_mode_mac.v b/rtl/jw_mode_mac.v
--- a/rtl/jw_mode_mac.v
+++ b/rtl/jw_mode_mac.v
@@ -3,6 +3,7 @@
 ) (
   input             clk,
   input             rst_n,
+  input             rst_sram_n,
   input             scan_en,
 
   input             mac_rd,
@@ -39,9 +40,16 @@
   reg       data_first;
   reg       data_last;
 
+  // the read strobe and the host request drive the bank's enables, so they take the clocked reset
+  always @(posedge clk or negedge rst_sram_n) begin
+    if (!rst_sram_n)
+      engine_read <= 1'b0;
+    else
+      engine_read <= mac_rd;
+  end
+
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      engine_read <= 1'b0;
       engine_first <= 1'b0;
       engine_last <= 1'b0;
       fetch_first <= 1'b0;
@@ -49,7 +57,6 @@
       data_first <= 1'b0;
       data_last <= 1'b0;
     end else begin
-      engine_read <= mac_rd;
       engine_first <= mac_first;
       engine_last <= mac_last;
       fetch_first <= engine_first;
@@ -98,9 +105,17 @@
     host_wdata <= hb_wdata;
   end
 
+  always @(posedge clk or negedge rst_sram_n) begin
+    if (!rst_sram_n)
+      host_pending <= 1'b0;
+    else if (host_take)
+      host_pending <= 1'b1;
+    else if (host_issue)
+      host_pending <= 1'b0;
+  end
+
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      host_pending <= 1'b0;
       host_issued <= 1'b0;
       host_read_issued <= 1'b0;
       hb_done <= 1'b0;
@@ -110,11 +125,6 @@
       host_read_done_c3 <= 1'b0;
       host_read_done_c4 <= 1'b0;
     end else begin
-      if (host_take) begin
-        host_pending <= 1'b1;
-      end else if (host_issue) begin
-        host_pending <= 1'b0;
-      end
       host_issued <= host_issue;
       host_read_issued <= host_issue & ~host_we;
       hb_done <= host_issued;
diff -ruN a/rtl/jw_output_stage.v b/rtl/jw_output_stage.v
--- a/rtl/jw_output_stage.v
+++ b/rtl/jw_output_stage.v
@@ -3,6 +3,7 @@
 ) (
   input                    clk,
   input                    rst_n,
+  input                    rst_sram_n,
   input                    scan_en,
 
   input                    mode_valid,
@@ -133,6 +134,31 @@
   assign request_open_next = stream_start | (request_open & ~stream_cut & ~(granted & read_final));
   assign reserved_granted = reserved + {2'd0, granted};
 
+  // the stream's read drives the slope bank pins, so its registers take the clocked reset
+  always @(posedge clk or negedge rst_sram_n) begin
+    if (!rst_sram_n) begin
+      st_req <= 1'b0;
+      read_row <= 5'd0;
+      read_col <= 5'd0;
+    end else begin
+      st_req <= request_open_next & (queue_pop | (reserved_granted != 3'd4));
+
+      if (stream_start) begin
+        read_row <= 5'd0;
+        read_col <= 5'd0;
+      end
+
+      if (granted) begin
+        if (read_col == last_col) begin
+          read_col <= 5'd0;
+          read_row <= read_row + 5'd1;
+        end else begin
+          read_col <= read_col + 5'd1;
+        end
+      end
+    end
+  end
+
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stream_request_c0 <= 1'b0;
@@ -142,11 +168,8 @@
       pending_last_row <= 5'd0;
       stream_active <= 1'b0;
       request_open <= 1'b0;
-      st_req <= 1'b0;
       last_col <= 5'd0;
       last_row <= 5'd0;
-      read_row <= 5'd0;
-      read_col <= 5'd0;
       reserved <= 3'd0;
       cut_owed <= 1'b0;
       final_d1 <= 1'b0;
@@ -172,25 +195,13 @@
         stream_active <= 1'b1;
         last_col <= pending_last_col;
         last_row <= pending_last_row;
-        read_row <= 5'd0;
-        read_col <= 5'd0;
       end else if (stream_end) begin
         stream_active <= 1'b0;
       end
 
-      if (granted) begin
-        if (read_col == last_col) begin
-          read_col <= 5'd0;
-          read_row <= read_row + 5'd1;
-        end else begin
-          read_col <= read_col + 5'd1;
-        end
-      end
-
       // slope_ready reaches these through the pop alone, at the last gate
       request_open <= request_open_next;
       reserved <= queue_pop ? reserved_granted - 3'd1 : reserved_granted;
-      st_req <= request_open_next & (queue_pop | (reserved_granted != 3'd4));
 
       if (stream_cut) begin
         cut_owed <= 1'b1;
diff -ruN a/rtl/jw_recon_ctrl.v b/rtl/jw_recon_ctrl.v
--- a/rtl/jw_recon_ctrl.v
+++ b/rtl/jw_recon_ctrl.v
@@ -1,6 +1,7 @@
 module jw_recon_ctrl (
   input             clk,
   input             rst_n,
+  input             rst_sram_n,
   input             scan_en,
 
   input             sw_valid,
@@ -65,8 +66,6 @@
     if (!rst_n) begin
       seq_busy <= 1'b0;
       seq_slot <= 5'd0;
-      seq_addr <= 9'd0;
-      seq_read <= 1'b0;
       seq_last <= 1'b0;
       last_row <= 5'd0;
       grid_nx <= 6'd0;
@@ -78,8 +77,6 @@
     end else begin
       seq_busy <= busy_next;
       seq_slot <= slot_next;
-      seq_addr <= addr_next;
-      seq_read <= read_next;
       seq_last <= last_next;
       mac_rd <= read_next;
       mac_addr <= addr_next;
@@ -93,6 +90,17 @@
     end
   end
 
+  // the read address and strobe drive the slope bank pins, so they take the clocked reset
+  always @(posedge clk or negedge rst_sram_n) begin
+    if (!rst_sram_n) begin
+      seq_addr <= 9'd0;
+      seq_read <= 1'b0;
+    end else begin
+      seq_addr <= addr_next;
+      seq_read <= read_next;
+    end
+  end
+
   // host access, targets 2 and 3
   // slope words are read-only, so hb_we and hb_wdata are never used
   reg       host_pending;
@@ -113,8 +121,8 @@
   assign host_even = host_pending & ~host_bank & ~write_even & ~seq_read;
   assign host_odd = host_pending & host_bank & ~write_odd & ~seq_read;
 
-  always @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always @(posedge clk or negedge rst_sram_n) begin
+    if (!rst_sram_n) begin
       host_pending <= 1'b0;
       host_bank <= 1'b0;
       host_addr <= 9'd0;
diff -ruN a/rtl/jw_reset_sync.v b/rtl/jw_reset_sync.v
--- a/rtl/jw_reset_sync.v
+++ b/rtl/jw_reset_sync.v
@@ -1,8 +1,11 @@
-module jw_reset_sync (
+module jw_reset_sync #(
+  parameter CLOCKED = 0
+) (
   input  clk,
   input  rst_in_n,
   input  test_mode,
-  output rst_out_n
+  output rst_out_n,
+  output rst_clocked_n
 );
 
   reg stage1;
@@ -21,4 +24,21 @@
   // scan drives the resets straight from the pin
   assign rst_out_n = test_mode ? rst_in_n : stage2;
 
+  // a copy for registers in front of SRAM addresses and enables, so that those pins never change
+  // between edges: the register holds it high until the first edge after stage2 falls, and stage2
+  // releases it on its own edge
+  generate
+    if (CLOCKED) begin : g_clocked
+      reg clocked;
+
+      always @(posedge clk) begin
+        clocked <= stage2;
+      end
+
+      assign rst_clocked_n = test_mode ? rst_in_n : (stage2 | clocked);
+    end else begin : g_plain
+      assign rst_clocked_n = rst_out_n;
+    end
+  endgenerate
+
 endmodule
diff -ruN a/rtl/jw_ring_bridge.v b/rtl/jw_ring_bridge.v
--- a/rtl/jw_ring_bridge.v
+++ b/rtl/jw_ring_bridge.v
@@ -67,13 +67,16 @@
   reg        ack_delay2;
   reg        ack_seen;
   reg        ring_busy;
+  reg        start_lost;
   reg        ready;
   reg        done;
   reg        done_error;
   reg [63:0] done_rdata;
 
   wire ring_finish = core_up && ring_busy && (ack_delay2 != ack_seen);
-  wire ring_abort = !core_up && ring_busy;
+  // a start that meets the core half in reset sends no toggle, and the reset level can be gone by
+  // the next cycle, so the start itself also ends the access
+  wire ring_abort = ring_busy && (!core_up || start_lost);
 
   always @(posedge clk_ring or negedge rst_ring_n) begin
     if (!rst_ring_n) begin
@@ -82,12 +85,14 @@
       ack_delay2 <= 1'b0;
       ack_seen <= 1'b0;
       ring_busy <= 1'b0;
+      start_lost <= 1'b0;
       ready <= 1'b0;
       done <= 1'b0;
       done_error <= 1'b0;
     end else begin
       ready <= core_up;
       done <= ring_finish || ring_abort;
+      start_lost <= ring_start && !core_up;
 
       if (!core_up) begin
         req_toggle <= 1'b0;
diff -ruN a/rtl/jw_slope_unit.v b/rtl/jw_slope_unit.v
--- a/rtl/jw_slope_unit.v
+++ b/rtl/jw_slope_unit.v
@@ -1,6 +1,7 @@
 module jw_slope_unit (
   input             clk,
   input             rst_n,
+  input             rst_sram_n,
   input             scan_en,
 
   input             drain_even_valid,
@@ -43,27 +44,28 @@
   assign drain_row = drain_even_row | drain_odd_row;
   assign drain_col = drain_even_col | drain_odd_col;
 
-  // a gate in front of registers with a reset also opens while the reset is asserted, because a
-  // reset that is low from time zero has no falling edge in a two-state simulator
-  wire reset_active = ~rst_n;
+  // the reference read and the slope write drive the table and slope bank pins, so their registers
+  // take the clocked reset. A gate in front of registers with a reset also opens while the reset is
+  // asserted, because a reset that is low from time zero has no falling edge in a two-state simulator.
+  wire sram_reset_active = ~rst_sram_n;
   wire ref_clk;
 
   jw_clock_gate u_cg_ref (
     .clk     (clk),
-    .enable  (drain_valid | reset_active),
+    .enable  (drain_valid | sram_reset_active),
     .scan_en (scan_en),
     .gclk    (ref_clk)
   );
 
-  always @(posedge clk or negedge rst_n) begin
-    if (!rst_n)
+  always @(posedge clk or negedge rst_sram_n) begin
+    if (!rst_sram_n)
       ref_req <= 1'b0;
     else
       ref_req <= drain_valid;
   end
 
-  always @(posedge ref_clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always @(posedge ref_clk or negedge rst_sram_n) begin
+    if (!rst_sram_n) begin
       ref_bank <= 1'b0;
       ref_addr <= 9'd0;
     end else begin
@@ -134,27 +136,31 @@
   assign slope_y = {2'b00, div_quotient} - {2'b00, reference[31:16]};
   assign word_kept = reference[32] & ~div_zero;
 
-  always @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always @(posedge clk or negedge rst_sram_n) begin
+    if (!rst_sram_n)
       sw_valid <= 1'b0;
-      sw_final <= 1'b0;
-    end else begin
+    else
       sw_valid <= take_y;
+  end
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      sw_final <= 1'b0;
+    else
       sw_final <= take_y & div_final;
-    end
   end
 
   wire write_clk;
 
   jw_clock_gate u_cg_write (
     .clk     (clk),
-    .enable  (take_y | reset_active),
+    .enable  (take_y | sram_reset_active),
     .scan_en (scan_en),
     .gclk    (write_clk)
   );
 
-  always @(posedge write_clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always @(posedge write_clk or negedge rst_sram_n) begin
+    if (!rst_sram_n) begin
       sw_bank <= 1'b0;
       sw_addr <= 9'd0;
     end else begin
diff -ruN a/rtl/jw_window_table.v b/rtl/jw_window_table.v
--- a/rtl/jw_window_table.v
+++ b/rtl/jw_window_table.v
@@ -1,6 +1,7 @@
 module jw_window_table (
   input             clk,
   input             rst_n,
+  input             rst_sram_n,
   input             scan_en,
 
   input             thr_band_open,
@@ -29,7 +30,8 @@
   wire [63:0] even_rdata;
   wire [63:0] odd_rdata;
 
-  // threshold loads, one row of both banks
+  // threshold loads, one row of both banks; the registers that drive the bank addresses and enables
+  // take the clocked reset
   reg       load_busy;
   reg       load_row0;
   reg [4:0] load_row;
@@ -39,8 +41,8 @@
   // a reference read on either bank holds the load for that cycle
   wire load_issue = load_busy & ~ref_req;
 
-  always @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always @(posedge clk or negedge rst_sram_n) begin
+    if (!rst_sram_n) begin
       load_busy <= 1'b0;
       load_row0 <= 1'b0;
       load_row <= 5'd0;
@@ -64,8 +66,8 @@
   end
 
   // the row-0 set reloads after reset, and again if a band open cut the reload short
-  always @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always @(posedge clk or negedge rst_sram_n) begin
+    if (!rst_sram_n) begin
       row0_missing <= 1'b1;
     end else if (load_issue & load_row0 & (load_index == 4'd15)) begin
       row0_missing <= 1'b0;
@@ -77,8 +79,8 @@
   reg load_row0_q1;
   reg load_row0_q2;
 
-  always @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always @(posedge clk or negedge rst_sram_n) begin
+    if (!rst_sram_n) begin
       load_q1 <= 1'b0;
       load_q2 <= 1'b0;
       load_row0_q1 <= 1'b0;
@@ -109,8 +111,8 @@
   wire odd_host = host_issue & host_bank;
   wire host_row0 = host_issue & hb_we & (hb_addr[8:4] == 5'd0);
 
-  always @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always @(posedge clk or negedge rst_sram_n) begin
+    if (!rst_sram_n) begin
       host_wait <= 1'b0;
       host_bank <= 1'b0;
     end else if (hb_start & (hb_target[3:1] == 3'd0)) begin
diff -ruN a/tb/bench_mends.svh b/tb/bench_mends.svh
--- a/tb/bench_mends.svh
+++ b/tb/bench_mends.svh
@@ -0,0 +1,416 @@
+  // clock edges as seen by the sweeps below
+
+  real core_rise_time = 0.0;
+  real ring_rise_time = 0.0;
+  real ring_measured = 40.0;
+  longint core_at_ring_rise = 0;
+
+  always @(posedge clk_core) core_rise_time = $realtime;
+
+  always @(posedge clk_ring) begin
+    ring_measured = $realtime - ring_rise_time;
+    ring_rise_time = $realtime;
+    core_at_ring_rise = core_cycle;
+  end
+
+  task automatic wait_until(input real moment);
+    if (moment > $realtime) #(moment - $realtime);
+  endtask
+
+  // the generator rounds each half period to the time precision, so later arithmetic uses the measured period
+  task automatic set_ring(input real period);
+    ring_period = period;
+    reset_minimum = 3.0 * (ring_period > core_period ? ring_period : core_period) + 0.7;
+    ring_cycles(4);
+  endtask
+
+  // grid writes against pix_sof
+
+  localparam int SOF_FIRST = 4;
+  localparam int SOF_LAST = 12;
+  // the core half takes a request on the fifth clk_core edge after the passing edge, so no write is made earlier
+  localparam int SOF_TAKE = 5;
+  localparam int SOF_OUTPUT_LIMIT = 1000;
+
+  logic [271:0] grid_records[2];
+  logic [64:0] grid_streams[2][0:1023];
+  int grid_stream_words[2];
+  int sof_sent = 0;
+  longint sof_passed_core = 0;
+  longint sof_response_core = -1;
+
+  function automatic logic [63:0] grid_register(input logic [15:0] address, input int grid[6]);
+    case (address)
+      ADDR_ORIGIN: return {32'h0, 5'h0, 11'(grid[1]), 5'h0, 11'(grid[0])};
+      ADDR_PITCH: return {32'h0, 4'h0, 12'(grid[3]), 4'h0, 12'(grid[2])};
+      default: return {48'h0, 2'h0, 6'(grid[5]), 2'h0, 6'(grid[4])};
+    endcase
+  endfunction
+
+  function automatic string grid_field(input logic [15:0] address, input int grid[6]);
+    case (address)
+      ADDR_ORIGIN: return $sformatf("(%0d, %0d)", grid[0], grid[1]);
+      ADDR_PITCH: return $sformatf("(%0d, %0d)", grid[2], grid[3]);
+      default: return $sformatf("%0d x %0d", grid[4], grid[5]);
+    endcase
+  endfunction
+
+  function automatic int grid_last_beat(input int grid[6]);
+    return (grid[1] + (grid[5] - 1) * grid[3] + 63) * 128 + (grid[0] + (grid[4] - 1) * grid[2] + 63) / 16;
+  endfunction
+
+  task automatic grid_outcome(input int choice, input int grid[6], input logic [15:0] tag, input logic [15:0] frame_seed);
+    grid_x0 = grid[0];
+    grid_y0 = grid[1];
+    grid_px = grid[2];
+    grid_py = grid[3];
+    grid_nx = grid[4];
+    grid_ny = grid[5];
+    compute_frame(frame_seed);
+    grid_records[choice] = record_value(tag, -1, '0);
+    grid_stream_words[choice] = 0;
+    for (int row = 0; row < grid_ny; row++)
+      for (int column = 0; column < grid_nx; column++)
+        grid_streams[choice][grid_stream_words[choice]++] = {row == grid_ny - 1 && column == grid_nx - 1,
+                                                            frame_words[32 * row + column]};
+  endtask
+
+  function automatic bit stream_is(input int choice);
+    if (captured_slopes.size() != grid_stream_words[choice]) return 1'b0;
+    foreach (captured_slopes[index]) if (captured_slopes[index] !== grid_streams[choice][index]) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // one frame with its pix_sof on a chosen clk_core edge counted from the write's passing edge
+  // result: 0 old grid, 1 new grid, 2 the grids give the same outputs, -1 lost or neither
+  task automatic sof_trial(input logic [15:0] address, input int old_grid[6], input int new_grid[6], input int offset,
+                           input string label, output int seen, output int result);
+    logic [15:0] tag = 16'(host_random());
+    logic [15:0] frame_seed = 16'(host_between(0, 65535));
+    logic [63:0] word = grid_register(address, new_grid);
+    logic [95:0] words;
+    longint first, sof_core;
+    real rise, slots_time, pass_time, sof_time, item_time;
+    int beats, item, lead = 1, waited = 0;
+    bit old_record, new_record, old_stream, new_stream;
+    string problem = "", record_text, stream_text;
+
+    grid_outcome(0, old_grid, tag, frame_seed);
+    grid_outcome(1, new_grid, tag, frame_seed);
+    expected_records.push_back(grid_records[0]);
+    alternate_records.push_back(grid_records[1]);
+    captured_records.delete();
+    captured_slopes.delete();
+    beats = (grid_last_beat(old_grid) > grid_last_beat(new_grid) ? grid_last_beat(old_grid) : grid_last_beat(new_grid)) + 1;
+
+    // the slots go in on a clk_ring rise early enough that the earliest pix_sof is still ahead
+    @(posedge clk_ring);
+    rise = $realtime;
+    while ((lead + 5) * ring_measured < (1.75 - SOF_FIRST) * core_period + 1.0) lead++;
+    slots_time = rise + lead * ring_measured;
+    pass_time = rise + (lead + 5) * ring_measured;
+    sof_time = core_rise_time + ($floor((pass_time - core_rise_time) / core_period) + offset) * core_period;
+    item_time = sof_time - 0.75 * core_period;
+    item = items_started + pixel_items.size();
+    sof_sent = requests_sent;
+    responses_wanted++;
+    fork
+      begin
+        if (item_time < slots_time) begin
+          wait_until(item_time);
+          push_item(2'd0, tag, frame_seed, beats);
+          wait_until(slots_time);
+          send_request(KIND_WRITE, address, word, 1);
+        end else begin
+          wait_until(slots_time);
+          send_request(KIND_WRITE, address, word, 1);
+          wait_until(item_time);
+          push_item(2'd0, tag, frame_seed, beats);
+        end
+      end
+      begin
+        wait (requests_sent == sof_sent + 1);
+        repeat (3) @(posedge clk_ring);
+        sof_passed_core = core_cycle;
+        sof_response_core = -1;
+        for (int cycle = 0; cycle < RESPONSE_TIMEOUT && sof_response_core < 0; cycle++) begin
+          @(negedge clk_ring);
+          if (ring_out_valid === 1'b1) sof_response_core = core_at_ring_rise;
+        end
+      end
+    join
+
+    // the edge that samples pix_sof follows the negedge on which the item starts
+    while (items_started <= item) @(negedge clk_core);
+    sof_core = item_start_cycle[item] + 1;
+    seen = int'(sof_core - sof_passed_core);
+    while (items_done < items_started) @(negedge clk_core);
+    while (waited < SOF_OUTPUT_LIMIT && !(records_taken == expected_records.size() && captured_slopes.size() > 0
+                                          && captured_slopes[captured_slopes.size() - 1][64])) begin
+      core_cycles(1);
+      waited++;
+    end
+    if (records_taken < expected_records.size()) begin
+      void'(expected_records.pop_back());
+      void'(alternate_records.pop_back());
+    end
+
+    old_record = captured_records.size() == 1 && captured_records[0] === grid_records[0];
+    new_record = captured_records.size() == 1 && captured_records[0] === grid_records[1];
+    old_stream = stream_is(0);
+    new_stream = stream_is(1);
+    if (old_record && old_stream && new_record && new_stream) result = 2;
+    else if (old_record && old_stream) result = 0;
+    else if (new_record && new_stream) result = 1;
+    else result = -1;
+
+    if (result < 0) begin
+      if (captured_records.size() == 0 && captured_slopes.size() == 0) problem = "frame lost, no record and no slope word";
+      else begin
+        record_text = captured_records.size() == 0 ? "no record" : old_record ? "record of the old grid"
+                    : new_record ? "record of the new grid" : "record of neither grid";
+        stream_text = old_stream ? "stream of the old grid" : new_stream ? "stream of the new grid"
+                    : $sformatf("%0d slope words of neither grid", captured_slopes.size());
+        problem = {record_text, ", ", stream_text};
+      end
+    end else if (result == 1 && seen <= SOF_TAKE) problem = "new grid before the write can have been taken";
+    else if (result == 0 && sof_response_core >= 0 && sof_core > sof_response_core)
+      problem = "old grid after the write's WRITE_ACK had left the node";
+    if (problem != "") fail($sformatf("%s, pix_sof on core edge %0d after the passing edge: %s", label, seen, problem));
+
+    wait_response(words, first);
+    if (words !== {request_header(KIND_WRITE_ACK, address), word[31:0], word[63:32]})
+      fail($sformatf("%s, pix_sof on core edge %0d: write answered with %h", label, seen, words));
+  endtask
+
+  // every offset in turn; the old value goes back after each trial that changed it
+  task automatic sof_sweep(input logic [15:0] address, input int old_grid[6], input int new_grid[6], inout int frames);
+    string name = address == ADDR_ORIGIN ? "GRID_ORIGIN" : address == ADDR_PITCH ? "GRID_PITCH" : "GRID_SIZE";
+    string label = $sformatf("%s %s to %s, clk_ring %0.3f ns", name, grid_field(address, old_grid),
+                             grid_field(address, new_grid), ring_period);
+    string lost = "", missed = "";
+    int seen, result, last_old = -1000, first_new = 1000, first_seen = 1000, last_seen = -1000;
+    bit changed = grid_register(address, old_grid) != grid_register(address, new_grid);
+    bit covered[SOF_LAST - SOF_FIRST + 1] = '{default: 1'b0};
+
+    for (int offset = SOF_FIRST; offset <= SOF_LAST; offset++) begin
+      sof_trial(address, old_grid, new_grid, offset, label, seen, result);
+      frames++;
+      if (seen < first_seen) first_seen = seen;
+      if (seen > last_seen) last_seen = seen;
+      if (seen >= SOF_FIRST && seen <= SOF_LAST) covered[seen - SOF_FIRST] = 1'b1;
+      if (result == 0 && seen > last_old) last_old = seen;
+      if (result == 1 && seen < first_new) first_new = seen;
+      if (result < 0) lost = {lost, $sformatf(" %0d", seen)};
+      if (changed) begin
+        host_write(address, grid_register(address, old_grid));
+        ring_cycles(4);
+      end
+    end
+
+    // a clk_ring edge within a picosecond of a clk_core edge can move a pix_sof by one edge
+    foreach (covered[index]) if (!covered[index]) missed = {missed, $sformatf(" %0d", index + SOF_FIRST)};
+    if (missed != "") fail($sformatf("%s: no pix_sof on core edges%s", label, missed));
+    if (last_old - first_new > 2)
+      fail($sformatf("%s: old grid up to core edge %0d and new from %0d, more than three cycles of free order", label,
+                     last_old, first_new));
+    if (!changed) $display("%s: pix_sof on core edges %0d to %0d, lost at edges:%s", label, first_seen, last_seen,
+                           lost == "" ? " none" : lost);
+    else $display("%s: pix_sof on core edges %0d to %0d, old grid up to edge %0d, new from %0d, lost at edges:%s", label,
+                  first_seen, last_seen, last_old, first_new, lost == "" ? " none" : lost);
+  endtask
+
+  task automatic run_grid_write();
+    int base[6] = '{9, 2, 64, 64, 5, 1};
+    int moved[6] = '{137, 3, 64, 64, 5, 1};
+    int stretched[6] = '{9, 2, 97, 80, 5, 1};
+    int widened[6] = '{9, 2, 64, 64, 6, 1};
+    real rings[2] = '{40.0, 8.777};
+    logic [15:0] expected_counters[7];
+    int frames = 0;
+
+    watchdog_ns = $realtime + 10.0e6;
+    error_limit = 100;
+    start_reset();
+    write_grid(base[0], base[1], base[2], base[3], base[4], base[5]);
+    load_tables(1);
+    output_capture = 1'b1;
+
+    // the fast ring repeats only the size write, to keep the run short
+    foreach (rings[index]) begin
+      set_ring(rings[index]);
+      sof_sweep(ADDR_SIZE, base, widened, frames);
+      if (index == 0) begin
+        sof_sweep(ADDR_ORIGIN, base, moved, frames);
+        sof_sweep(ADDR_PITCH, base, stretched, frames);
+        sof_sweep(ADDR_SIZE, base, base, frames);
+      end
+    end
+
+    // every frame but the last is cut by the next pix_sof
+    expected_counters = '{16'(frames), 16'(frames - 1), 16'd0, 16'd0, 16'd0, 16'd0, 16'd0};
+    check_counters(expected_counters);
+    output_capture = 1'b0;
+  endtask
+
+  // requests against the start of a core reset
+
+  localparam int REQUEST_LIMIT = 64;
+
+  // a request with a deadline of its own, so that a node that stops answering is reported and the run goes on
+  task automatic bounded_access(input logic [3:0] kind, input logic [15:0] address, input logic [63:0] data,
+                                output logic [95:0] words, output bit answered, output bit in_place);
+    int waited = 0;
+    responses_wanted++;
+    send_request(kind, address, data, 1);
+    while (responses.size() == 0 && waited < 4 * REQUEST_LIMIT) begin
+      ring_cycles(1);
+      waited++;
+    end
+    answered = responses.size() > 0;
+    in_place = 1'b0;
+    if (answered) begin
+      words = responses.pop_front();
+      in_place = response_cycles.pop_front() - request_start_cycle <= 5;
+    end else responses_wanted--;
+  endtask
+
+  function automatic string response_text(input logic [95:0] words, input bit answered, input bit in_place);
+    string name;
+    if (!answered) return "no response";
+    case (words[87:84])
+      KIND_WRITE_ACK: name = "WRITE_ACK";
+      KIND_READ_DATA: name = "READ_DATA";
+      KIND_BUSY: name = "BUSY";
+      KIND_ERROR: name = "ERROR";
+      default: name = $sformatf("kind %0d", words[87:84]);
+    endcase
+    if (in_place) name = {name, " in place"};
+    return name;
+  endfunction
+
+  // the request's header is sampled `step` clk_ring edges after the reference edge, and rst_core_n falls
+  // phase / 8 of a ring period after it; every trial has two matrix words of its own
+  task automatic request_trial(input int length, input int step, input int phase, input bit write, input int number,
+                               inout int outcomes[4]);
+    int target = 2 * number;
+    int service = 2 * number + 1;
+    logic [15:0] address = ADDR_MATRIX + 16'(target);
+    logic [15:0] service_address = ADDR_MATRIX + 16'(service);
+    logic [63:0] old_word = host_random();
+    logic [63:0] request_data = host_random();
+    logic [63:0] service_word = host_random();
+    logic [63:0] data;
+    logic [95:0] words;
+    logic [3:0] kind;
+    longint first;
+    real anchor, fall, header_time, late, span;
+    bit answered = 1'b0, in_place = 1'b0, good, service_answered, service_in_place;
+    string operation = write ? "WRITE" : "READ";
+    string problem = "";
+
+    host_write(address, old_word);
+    span = length * (ring_measured > core_period ? ring_measured : core_period) + 0.7;
+    @(posedge clk_ring);
+    anchor = $realtime + 6.0 * ring_measured;
+    fall = anchor + phase * ring_measured / 8.0 + 0.31;
+    header_time = anchor + step * ring_measured;
+    responses_wanted++;
+    fork
+      begin
+        wait_until(header_time - ring_measured);
+        send_request(write ? KIND_WRITE : KIND_READ, address, request_data, 1);
+      end
+      begin
+        wait_until(fall);
+        reset_pulse(1'b1, 1'b0, span);
+      end
+    join
+
+    late = (header_time + 2.0 * ring_measured > fall + span ? header_time + 2.0 * ring_measured : fall + span)
+         + REQUEST_LIMIT * ring_measured;
+    while (responses.size() == 0 && $realtime < late) ring_cycles(1);
+    if (responses.size() > 0) begin
+      answered = 1'b1;
+      words = responses.pop_front();
+      first = response_cycles.pop_front();
+      in_place = first - request_start_cycle <= 5;
+    end else responses_wanted--;
+    settle();
+
+    // an answer in place is ERROR, because no access was in flight before this one
+    kind = words[87:84];
+    data = {words[31:0], words[63:32]};
+    if (!answered) good = 1'b0;
+    else if (words[95:88] !== NODE_ID || words[83:80] !== 4'h0 || words[79:64] !== address) good = 1'b0;
+    else if (in_place || kind === KIND_ERROR) good = kind === KIND_ERROR && data === request_data;
+    else if (write) good = kind === KIND_WRITE_ACK && data === request_data;
+    else good = kind === KIND_READ_DATA && data === old_word;
+    if (!good) problem = answered ? $sformatf("%s %h", response_text(words, answered, in_place), words) : "no response";
+
+    bounded_access(KIND_WRITE, service_address, service_word, words, service_answered, service_in_place);
+    if (words !== {request_header(KIND_WRITE_ACK, service_address), service_word[31:0], service_word[63:32]}
+        || !service_answered) begin
+      problem = {problem, problem == "" ? "" : ", ", "then WRITE answered ",
+                 response_text(words, service_answered, service_in_place)};
+      good = 1'b0;
+    end
+    bounded_access(KIND_READ, service_address, host_random(), words, service_answered, service_in_place);
+    if (words !== {request_header(KIND_READ_DATA, service_address), service_word[31:0], service_word[63:32]}
+        || !service_answered) begin
+      problem = {problem, problem == "" ? "" : ", ", "then READ answered ",
+                 response_text(words, service_answered, service_in_place)};
+      good = 1'b0;
+    end
+
+    // a write answered with ERROR may have been made before the reset cut it
+    bounded_access(KIND_READ, address, host_random(), words, service_answered, service_in_place);
+    data = {words[31:0], words[63:32]};
+    if (!service_answered || words[87:84] !== KIND_READ_DATA) begin
+      problem = {problem, problem == "" ? "" : ", ", "then the target's READ answered ",
+                 response_text(words, service_answered, service_in_place)};
+      good = 1'b0;
+    end else if (!(data === old_word || (write && answered && data === request_data
+                                         && (kind === KIND_WRITE_ACK || kind === KIND_ERROR)))) begin
+      problem = {problem, problem == "" ? "" : ", ", $sformatf("target word %h after %s of %h over %h", data,
+                 operation, request_data, old_word)};
+      good = 1'b0;
+    end else if (write && answered && kind === KIND_WRITE_ACK && data !== request_data) begin
+      problem = {problem, problem == "" ? "" : ", ", "acknowledged write not made"};
+      good = 1'b0;
+    end
+
+    if (!good) begin
+      fail($sformatf("clk_ring %0.3f ns, core reset of %0d ring periods, %s header sampled %0.2f ring periods after rst_core_n fell (step %0d, phase %0d/8): %s",
+                     ring_period, length, operation, (header_time - fall) / ring_measured, step, phase, problem));
+      outcomes[3]++;
+      // a stuck node is freed by a reset, so the next trial starts clean
+      reset_pulse(1'b1, 1'b1, reset_minimum);
+      settle();
+    end else if (in_place) outcomes[0]++;
+    else if (kind === KIND_ERROR) outcomes[1]++;
+    else outcomes[2]++;
+  endtask
+
+  task automatic run_reset_request();
+    real rings[2] = '{40.0, 8.777};
+    int outcomes[4];
+    int number = 0;
+
+    watchdog_ns = $realtime + 10.0e6;
+    error_limit = 200;
+    start_reset();
+
+    foreach (rings[index]) begin
+      set_ring(rings[index]);
+      for (int length = 3; length <= 4; length++) begin
+        outcomes = '{0, 0, 0, 0};
+        for (int phase = 0; phase < 8; phase += 2)
+          for (int step = -3; step <= length + 2; step++)
+            for (int operation = 0; operation < 2; operation++) request_trial(length, step, phase, operation == 0, number++, outcomes);
+        $display("clk_ring %0.3f ns, core reset of %0d ring periods: %0d requests, %0d ERROR in place, %0d ERROR, %0d own responses, %0d failed",
+                 ring_period, length, outcomes[0] + outcomes[1] + outcomes[2] + outcomes[3], outcomes[0], outcomes[1],
+                 outcomes[2], outcomes[3]);
+      end
+    end
+  endtask
diff -ruN a/tb/jerome_wfs_tb.sv b/tb/jerome_wfs_tb.sv
--- a/tb/jerome_wfs_tb.sv
+++ b/tb/jerome_wfs_tb.sv
@@ -96,12 +96,13 @@
   // errors and random numbers
 
   int errors = 0;
+  int error_limit = 20;
   real watchdog_ns = 2.0e6;
 
   function automatic void fail(input string message);
     errors++;
     $display("ERROR at %0.1f ns: %s", $realtime, message);
-    if (errors >= 20) begin
+    if (errors >= error_limit) begin
       $display("too many errors, run stopped");
       $display("BENCH FAIL");
       $finish;
@@ -344,6 +345,11 @@
   longint worst_interval = -1;
   bit measure_latency = 1'b0;
 
+  // a run that judges outputs itself keeps what was taken; captured slope words are not compared here
+  bit output_capture = 1'b0;
+  logic [271:0] captured_records[$];
+  logic [64:0] captured_slopes[$];
+
   always @(negedge clk_core) begin : record_monitor
     logic [63:0] noise;
     noise = next_random(random_core);
@@ -373,6 +379,7 @@
             end
           end
           if (rec_ready) begin
+            if (output_capture) captured_records.push_back(rec_data);
             if (records_taken >= expected_records.size())
               fail($sformatf("unexpected record %h", rec_data));
             else if (rec_data !== expected_records[records_taken] && rec_data !== alternate_records[records_taken])
@@ -423,9 +430,12 @@
         if (slope_valid) begin
           if ($isunknown({slope_last, slope_data})) fail("slope_last or slope_data is unknown while slope_valid is high");
           if (slope_ready) begin
-            // a terminator may only end a stream that still had words to send
-            if (slope_cuts_allowed && {slope_last, slope_data} === TERMINATOR && stream_position > 0
+            if (output_capture) begin
+              captured_slopes.push_back({slope_last, slope_data});
+              stream_position = slope_last ? 0 : stream_position + 1;
+            end else if (slope_cuts_allowed && {slope_last, slope_data} === TERMINATOR && stream_position > 0
                 && slopes_taken < expected_slopes.size()) begin
+              // a terminator may only end a stream that still had words to send
               words_before_cut = stream_position;
               while (slopes_taken < expected_slopes.size() && !expected_slopes[slopes_taken][64]) slopes_taken++;
               slopes_taken++;
@@ -885,6 +895,7 @@
   `include "bench_host.svh"
   `include "bench_resets.svh"
   `include "bench_stream.svh"
+  `include "bench_mends.svh"
 
   // run selection and clocks
 
@@ -946,8 +957,14 @@
     case (test_name)
       "workload", "grid_edges", "thresholds", "zero_invalid", "frame_errors", "backpressure", "row0_rewrite":
         run_case(test_name);
-      "host_traffic": run_host_traffic();
-      "resets": run_resets();
+      "host_traffic": begin
+        run_host_traffic();
+        run_grid_write();
+      end
+      "resets": begin
+        run_resets();
+        run_reset_request();
+      end
       "fast_ring": run_fast_ring();
       "reset_random": run_reset_random();
       "stream_cut": run_stream_cut();
