`timescale 1ns/1ps

module bench_row0_check (
  input          clk,
  input          rst_n,
  input          hb_start,
  input  [3:0]   hb_target,
  input  [8:0]   hb_addr,
  input          hb_we,
  input  [63:0]  hb_wdata,
  input          hb_done,
  input          thr_band_open,
  input  [4:0]   thr_band_row,
  input          row0_missing,
  input          load_q1,
  input          load_row0_q1,
  input          load_q2,
  input          load_row0_q2,
  input  [255:0] row0_even,
  input  [255:0] row0_odd
);

  localparam int RELOAD_CYCLES = 40;

  // own copy of row 0, bank 0 even and bank 1 odd
  logic [15:0] table_word[2][16];
  bit [1:0][15:0] table_known = '0;

  // row-0 write between hb_start and hb_done
  bit          write_open = 1'b0;
  bit          write_bank;
  logic [3:0]  write_pair;
  logic [15:0] write_word;

  bit reset_seen = 1'b0;
  bit reloaded = 1'b0;
  bit band_opened = 1'b0;
  int reset_cycles = 0;
  int failures = 0;

  // the reload has completed when row0_missing is low and neither read stage carries a row-0 word
  wire reload_done = !row0_missing && !(load_q1 && load_row0_q1) && !(load_q2 && load_row0_q2);

  // pix_sof never reaches the unit, whose frame start is the opening of band 0
  wire band0_open = thr_band_open && thr_band_row == 5'd0;
  wire row0_write = hb_start && hb_target[3:1] == 3'd0 && hb_we && hb_addr[8:4] == 5'd0;

  function automatic void check_set(input string moment);
    logic [15:0] held;
    string side;
    for (int bank = 0; bank < 2; bank++) begin
      side = bank ? "odd" : "even";
      for (int pair = 0; pair < 16; pair++) begin
        if (!table_known[bank][pair]) continue;
        held = bank ? row0_odd[16 * pair +: 16] : row0_even[16 * pair +: 16];
        if (held === table_word[bank][pair]) continue;

        // a write still in flight may land on either side of this edge
        if (write_open && write_bank == bank && write_pair == pair && held === write_word) continue;
        $error("row-0 set %s: pair %0d %s word (window 0, %0d) is %h, table row 0 holds %h", moment, pair, side,
               2 * pair + bank, held, table_word[bank][pair]);
        failures++;
      end
    end
  endfunction

  // sampled on the falling edge, clear of the gated clocks that load the set on the rising one
  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // a write cut by the reset may or may not have reached the bank
      if (write_open) table_known[write_bank][write_pair] = 1'b0;
      write_open = 1'b0;
      reset_seen = 1'b1;
      reloaded = 1'b0;
      band_opened = 1'b0;
      reset_cycles = 0;
    end else begin
      if (reset_seen && !reloaded) begin
        reset_cycles++;
        if (thr_band_open) band_opened = 1'b1;
        if (reload_done) begin
          reloaded = 1'b1;
          check_set("after the reload");
        end else if (reset_cycles == RELOAD_CYCLES && !band_opened) begin
          $error("row-0 set: reload not complete %0d cycles after the core reset", RELOAD_CYCLES);
          failures++;
        end
      end

      if (reloaded && band0_open) check_set("at band 0 open");

      if (write_open && hb_done) begin
        table_word[write_bank][write_pair] = write_word;
        table_known[write_bank][write_pair] = 1'b1;
        write_open = 1'b0;
      end

      if (row0_write) begin
        write_open = 1'b1;
        write_bank = hb_target[0];
        write_pair = hb_addr[3:0];
        write_word = hb_wdata[15:0];
      end

      // not every simulator stops at $error, so the run is ended here with the bench's verdict
      if (failures > 0) begin
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

endmodule

// the chains carry the row-0 registers of every g_pair block, pair p in bits 16 p + 15 to 16 p
bind jw_window_table bench_row0_check u_row0_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .hb_start      (hb_start),
  .hb_target     (hb_target),
  .hb_addr       (hb_addr),
  .hb_we         (hb_we),
  .hb_wdata      (hb_wdata),
  .hb_done       (hb_done),
  .thr_band_open (thr_band_open),
  .thr_band_row  (thr_band_row),
  .row0_missing  (row0_missing),
  .load_q1       (load_q1),
  .load_row0_q1  (load_row0_q1),
  .load_q2       (load_q2),
  .load_row0_q2  (load_row0_q2),
  .row0_even     (row0_even_chain[255:0]),
  .row0_odd      (row0_odd_chain[255:0])
);
