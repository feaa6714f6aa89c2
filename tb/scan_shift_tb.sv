`timescale 1ns/1ps

module scan_shift_tb;

  // CHAIN_LENGTH and CHAIN_ON_RING, made from the chain report
  `include "scan_chains.svh"

  localparam int CHAINS = 16;
  localparam int EXTRA_BITS = 64;

  real core_period;
  real ring_period;
  int unsigned seed;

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
  logic          test_mode = 1'b1;
  logic          scan_en = 1'b1;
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

  // per-chain results

  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_bad [CHAINS];

  task automatic wait_falling(input int chain);
    if (CHAIN_ON_RING[chain]) @(negedge clk_ring);
    else @(negedge clk_core);
  endtask

  // scan_in is driven and scan_out sampled on the falling edge, so the bit driven in cycle n
  // must be seen in cycle n + length
  task automatic shift_chain(input int chain);
    int length = CHAIN_LENGTH[chain];
    int cycles = 2 * length + EXTRA_BITS;
    bit pattern [$];
    bit [31:0] state = 32'h9E37_79B9 * (seed + 1) + 32'(chain) * 32'h85EB_CA6B + 32'h1;
    logic seen;

    first_bad[chain] = -1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      wait_falling(chain);
      if (cycle >= length) begin
        seen = scan_out[chain];
        compared[chain]++;
        if ($isunknown(seen) || seen !== pattern[cycle - length]) begin
          if ($isunknown(seen)) unknown[chain]++;
          else wrong[chain]++;
          if (first_bad[chain] < 0) first_bad[chain] = cycle - length;
        end
      end

      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pattern.push_back(state[0]);
      scan_in[chain] = state[0];
    end
  endtask

  initial begin
    int failed;
    int longest;
    bit pass;
    real reset_length;
    real limit;

    if (!$value$plusargs("core_ns=%f", core_period)) core_period = 20.0;
    if (!$value$plusargs("ring_ns=%f", ring_period)) ring_period = 20.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] < 1) $fatal(1, "chain %0d has no length", chain);
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end

    // the ring clock starts 1.3 ns late so that no ring edge meets a core edge or the reset release
    fork
      forever #(core_period / 2) clk_core = ~clk_core;
      begin
        #1.3;
        forever #(ring_period / 2) clk_ring = ~clk_ring;
      end
    join_none

    limit = (2 * longest + EXTRA_BITS + 40) * (core_period > ring_period ? core_period : ring_period);
    fork
      begin
        #(limit);
        $fatal(1, "scan shift did not finish within %0.1f ns", limit);
      end
    join_none

    // reset
    reset_length = 3 * (core_period > ring_period ? core_period : ring_period);
    #(reset_length);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (2) @(negedge clk_ring);
    repeat (2) @(negedge clk_core);

    // shift every chain at once
    fork
      begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          fork
            automatic int index = chain;
            shift_chain(index);
          join_none
        end
        wait fork;
      end
    join

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pass = compared[chain] == CHAIN_LENGTH[chain] + EXTRA_BITS && wrong[chain] == 0
             && unknown[chain] == 0;
      if (!pass) failed++;
      if (first_bad[chain] < 0)
        $display("chain %2d %s %5d flops  %5d bits compared  %s", chain,
                 CHAIN_ON_RING[chain] ? "clk_ring" : "clk_core", CHAIN_LENGTH[chain],
                 compared[chain], pass ? "PASS" : "FAIL");
      else
        $display("chain %2d %s %5d flops  %5d bits compared, %0d wrong, %0d unknown, first at bit %0d  FAIL",
                 chain, CHAIN_ON_RING[chain] ? "clk_ring" : "clk_core", CHAIN_LENGTH[chain],
                 compared[chain], wrong[chain], unknown[chain], first_bad[chain]);
    end

    if (failed > 0) begin
      $error("%0d of %0d chains failed", failed, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
