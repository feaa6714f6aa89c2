`timescale 1ns/1ps

module reset_x_tb;

  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 200;

  real core_period;
  real ring_period;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  logic          pix_valid = 1'b0;
  logic          pix_sof = 1'b0;
  logic [15:0]   pix_tag = '0;
  logic [255:0]  pix_data = '0;
  logic          raw_in_valid = 1'b0;
  logic [271:0]  raw_in_data = '0;
  wire           raw_out_valid;
  wire  [271:0]  raw_out_data;
  wire           rec_valid;
  wire  [271:0]  rec_data;
  logic          rec_ready = 1'b0;
  wire           slope_valid;
  wire           slope_last;
  wire  [63:0]   slope_data;
  logic          slope_ready = 1'b0;
  logic          ring_in_valid = 1'b0;
  logic [31:0]   ring_in_data = '0;
  wire           ring_out_valid;
  wire  [31:0]   ring_out_data;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;

  jerome_wfs dut (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .pix_valid     (pix_valid),
    .pix_sof       (pix_sof),
    .pix_tag       (pix_tag),
    .pix_data      (pix_data),
    .raw_in_valid  (raw_in_valid),
    .raw_in_data   (raw_in_data),
    .raw_out_valid (raw_out_valid),
    .raw_out_data  (raw_out_data),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready),
    .slope_valid   (slope_valid),
    .slope_last    (slope_last),
    .slope_data    (slope_data),
    .slope_ready   (slope_ready),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // control outputs, one bit each. The scan outputs are not among them, because in function mode
  // each shows its chain's last flop, which can be a data register without a reset
  localparam int CONTROLS = 5;

  wire [CONTROLS-1:0] controls = {ring_out_valid, slope_last, slope_valid, rec_valid, raw_out_valid};

  function automatic string control_name(input int index);
    case (index)
      0: return "raw_out_valid";
      1: return "rec_valid";
      2: return "slope_valid";
      3: return "slope_last";
      default: return "ring_out_valid";
    endcase
  endfunction

  function automatic int unknown_bits(input logic [271:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++)
      if ($isunknown(value[i])) count++;
    return count;
  endfunction

  real first_unknown [CONTROLS];
  int unknown_cycles [CONTROLS];

  initial begin
    real reset_length;
    real limit;
    int failed;

    if (!$value$plusargs("core_ns=%f", core_period)) core_period = 8.0;
    if (!$value$plusargs("ring_ns=%f", ring_period)) ring_period = 40.0;

    // the ring clock starts 1.3 ns late so that no ring edge meets a core edge or the reset release
    fork
      forever #(core_period / 2) clk_core = ~clk_core;
      begin
        #1.3;
        forever #(ring_period / 2) clk_ring = ~clk_ring;
      end
    join_none

    limit = 20 * ring_period + (SETTLE_CYCLES + CHECK_CYCLES + 20) * core_period;
    fork
      begin
        #(limit);
        $fatal(1, "reset check did not finish within %0.1f ns", limit);
      end
    join_none

    // the shortest reset allowed: three periods of the slower clock
    reset_length = 3 * (core_period > ring_period ? core_period : ring_period);
    #(reset_length);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    $display("resets released at %0.1f ns after %0.1f ns low", $realtime, reset_length);

    repeat (SETTLE_CYCLES) @(negedge clk_ring);

    // idle, so every control output must stay known
    for (int i = 0; i < CONTROLS; i++) first_unknown[i] = -1.0;
    repeat (CHECK_CYCLES) begin
      @(negedge clk_core);
      for (int i = 0; i < CONTROLS; i++)
        if ($isunknown(controls[i])) begin
          if (unknown_cycles[i] == 0) first_unknown[i] = $realtime;
          unknown_cycles[i]++;
        end
    end
    $display("control outputs checked on %0d core cycles from %0.1f ns", CHECK_CYCLES,
             $realtime - (CHECK_CYCLES - 1) * core_period);

    failed = 0;
    for (int i = 0; i < CONTROLS; i++)
      if (unknown_cycles[i] > 0) begin
        failed++;
        $display("unknown %s from %0.1f ns in %0d of %0d cycles", control_name(i), first_unknown[i],
                 unknown_cycles[i], CHECK_CYCLES);
      end

    // data outputs, for information only
    $display("info: raw_out_data %0d of 272 bits unknown", unknown_bits(raw_out_data, 272));
    $display("info: rec_data %0d of 272 bits unknown", unknown_bits(rec_data, 272));
    $display("info: slope_data %0d of 64 bits unknown", unknown_bits(272'(slope_data), 64));
    $display("info: ring_out_data %0d of 32 bits unknown", unknown_bits(272'(ring_out_data), 32));
    $display("info: scan_out %0d of 16 bits unknown", unknown_bits(272'(scan_out), 16));

    if (failed > 0) begin
      $error("%0d of %0d control outputs unknown after reset", failed, CONTROLS);
      $display("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
