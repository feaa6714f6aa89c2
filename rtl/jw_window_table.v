module jw_window_table (
  input             clk,
  input             rst_n,
  input             scan_en,

  input             thr_band_open,
  input      [4:0]  thr_band_row,
  input             thr_band_more,
  input      [3:0]  thr_col_even,
  input      [3:0]  thr_col_odd,
  output     [63:0] lane_thr_even,
  output     [63:0] lane_thr_odd,

  input             ref_req,
  input             ref_bank,
  input      [8:0]  ref_addr,
  output reg        ref_valid,
  output     [63:0] ref_data,

  input             hb_start,
  input      [3:0]  hb_target,
  input      [8:0]  hb_addr,
  input             hb_we,
  input      [63:0] hb_wdata,
  output reg        hb_done,
  output     [63:0] hb_rdata
);

  wire [63:0] even_rdata;
  wire [63:0] odd_rdata;

  // threshold loads, one row of both banks
  reg       load_busy;
  reg       load_row0;
  reg [4:0] load_row;
  reg [3:0] load_index;
  reg       row0_missing;

  // a reference read on either bank holds the load for that cycle
  wire load_issue = load_busy & ~ref_req;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_busy <= 1'b0;
      load_row0 <= 1'b0;
      load_row <= 5'd0;
      load_index <= 4'd0;
    end else if (thr_band_open & thr_band_more) begin
      load_busy <= 1'b1;
      load_row0 <= 1'b0;
      load_row <= thr_band_row + 5'd1;
      load_index <= 4'd0;
    end else if (~load_busy & row0_missing) begin
      load_busy <= 1'b1;
      load_row0 <= 1'b1;
      load_row <= 5'd0;
      load_index <= 4'd0;
    end else if (load_issue) begin
      load_index <= load_index + 4'd1;
      if (load_index == 4'd15) begin
        load_busy <= 1'b0;
      end
    end
  end

  // the row-0 set reloads after reset, and again if a band open cut the reload short
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row0_missing <= 1'b1;
    end else if (load_issue & load_row0 & (load_index == 4'd15)) begin
      row0_missing <= 1'b0;
    end
  end

  reg load_q1;
  reg load_q2;
  reg load_row0_q1;
  reg load_row0_q2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_q1 <= 1'b0;
      load_q2 <= 1'b0;
      load_row0_q1 <= 1'b0;
      load_row0_q2 <= 1'b0;
    end else begin
      load_q1 <= load_issue;
      load_q2 <= load_q1;
      load_row0_q1 <= load_row0;
      load_row0_q2 <= load_row0_q1;
    end
  end

  wire next_shift = load_q2 & ~load_row0_q2;
  wire row0_shift = load_q2 & load_row0_q2;

  // host writes to row 0 wait for the reload, so that no stale word lands after them
  wire row0_loading = row0_missing | (load_q1 & load_row0_q1) | row0_shift;

  // host access
  reg host_wait;
  reg host_bank;

  wire even_ref = ref_req & ~ref_bank;
  wire odd_ref = ref_req & ref_bank;
  wire host_blocked = load_issue | row0_loading | (host_bank ? odd_ref : even_ref);
  wire host_issue = host_wait & ~host_blocked;
  wire even_host = host_issue & ~host_bank;
  wire odd_host = host_issue & host_bank;
  wire host_row0 = host_issue & hb_we & (hb_addr[8:4] == 5'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wait <= 1'b0;
      host_bank <= 1'b0;
    end else if (hb_start & (hb_target[3:1] == 3'd0)) begin
      host_wait <= 1'b1;
      host_bank <= hb_target[0];
    end else if (host_issue) begin
      host_wait <= 1'b0;
    end
  end

  // read returns
  reg ref_q1;
  reg ref_bank_q1;
  reg ref_bank_q2_c0;
  reg ref_bank_q2_c1;
  reg ref_bank_q2_c2;
  reg ref_bank_q2_c3;
  reg ref_bank_q2_c4;
  reg ref_bank_q2_c5;
  reg ref_bank_q2_c6;
  reg ref_bank_q2_c7;
  reg host_q1;
  reg host_read_q1;
  reg host_read_q2;
  reg host_bank_q1;
  reg host_bank_q2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_q1 <= 1'b0;
      ref_valid <= 1'b0;
      ref_bank_q1 <= 1'b0;
      ref_bank_q2_c0 <= 1'b0;
      ref_bank_q2_c1 <= 1'b0;
      ref_bank_q2_c2 <= 1'b0;
      ref_bank_q2_c3 <= 1'b0;
      ref_bank_q2_c4 <= 1'b0;
      ref_bank_q2_c5 <= 1'b0;
      ref_bank_q2_c6 <= 1'b0;
      ref_bank_q2_c7 <= 1'b0;
      host_q1 <= 1'b0;
      hb_done <= 1'b0;
      host_read_q1 <= 1'b0;
      host_read_q2 <= 1'b0;
      host_bank_q1 <= 1'b0;
      host_bank_q2 <= 1'b0;
    end else begin
      ref_q1 <= ref_req;
      ref_valid <= ref_q1;
      ref_bank_q1 <= ref_bank;
      ref_bank_q2_c0 <= ref_bank_q1;
      ref_bank_q2_c1 <= ref_bank_q1;
      ref_bank_q2_c2 <= ref_bank_q1;
      ref_bank_q2_c3 <= ref_bank_q1;
      ref_bank_q2_c4 <= ref_bank_q1;
      ref_bank_q2_c5 <= ref_bank_q1;
      ref_bank_q2_c6 <= ref_bank_q1;
      ref_bank_q2_c7 <= ref_bank_q1;
      host_q1 <= host_issue;
      hb_done <= host_q1;
      host_read_q1 <= host_issue & ~hb_we;
      host_read_q2 <= host_read_q1;
      host_bank_q1 <= host_bank;
      host_bank_q2 <= host_bank_q1;
    end
  end

  assign ref_data[7:0] = ref_bank_q2_c0 ? odd_rdata[7:0] : even_rdata[7:0];
  assign ref_data[15:8] = ref_bank_q2_c1 ? odd_rdata[15:8] : even_rdata[15:8];
  assign ref_data[23:16] = ref_bank_q2_c2 ? odd_rdata[23:16] : even_rdata[23:16];
  assign ref_data[31:24] = ref_bank_q2_c3 ? odd_rdata[31:24] : even_rdata[31:24];
  assign ref_data[39:32] = ref_bank_q2_c4 ? odd_rdata[39:32] : even_rdata[39:32];
  assign ref_data[47:40] = ref_bank_q2_c5 ? odd_rdata[47:40] : even_rdata[47:40];
  assign ref_data[55:48] = ref_bank_q2_c6 ? odd_rdata[55:48] : even_rdata[55:48];
  assign ref_data[63:56] = ref_bank_q2_c7 ? odd_rdata[63:56] : even_rdata[63:56];
  assign hb_rdata = host_read_q2 ? (host_bank_q2 ? odd_rdata : even_rdata) : 64'd0;

  // table banks
  wire [8:0] load_addr = {load_row, load_index};

  wire       even_en = even_ref | load_issue | even_host;
  wire [8:0] even_addr = even_ref ? ref_addr : (load_issue ? load_addr : hb_addr);
  wire       odd_en = odd_ref | load_issue | odd_host;
  wire [8:0] odd_addr = odd_ref ? ref_addr : (load_issue ? load_addr : hb_addr);

  jw_sram_512x64 u_bank_even (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (even_en),
    .we      (even_host & hb_we),
    .addr    (even_addr),
    .wdata   (hb_wdata),
    .rdata   (even_rdata),
    .rvalid  ()
  );

  jw_sram_512x64 u_bank_odd (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (odd_en),
    .we      (odd_host & hb_we),
    .addr    (odd_addr),
    .wdata   (hb_wdata),
    .rdata   (odd_rdata),
    .rvalid  ()
  );

  // threshold sets, two windows (even and odd column) to a pair
  wire row0_start = thr_band_row == 5'd0;
  wire [15:0] host_word = host_row0 ? hb_wdata[15:0] : 16'd0;

  wire open_clk;
  wire next_clk;

  jw_clock_gate u_cg_open (
    .clk     (clk),
    .enable  (thr_band_open),
    .scan_en (scan_en),
    .gclk    (open_clk)
  );

  jw_clock_gate u_cg_next (
    .clk     (clk),
    .enable  (next_shift),
    .scan_en (scan_en),
    .gclk    (next_clk)
  );

  // the next and row-0 sets fill as shift chains from pair 15 down
  wire [271:0] next_even_chain;
  wire [271:0] next_odd_chain;
  wire [271:0] row0_even_chain;
  wire [271:0] row0_odd_chain;
  wire [255:0] open_even_all;
  wire [255:0] open_odd_all;

  assign next_even_chain[271:256] = even_rdata[15:0];
  assign next_odd_chain[271:256] = odd_rdata[15:0];
  assign row0_even_chain[271:256] = even_rdata[15:0];
  assign row0_odd_chain[271:256] = odd_rdata[15:0];

  genvar pair;
  generate
    for (pair = 0; pair < 16; pair = pair + 1) begin : g_pair
      localparam [3:0] INDEX = pair;

      reg [15:0] open_even;
      reg [15:0] open_odd;
      reg [15:0] next_even;
      reg [15:0] next_odd;
      reg [15:0] row0_even;
      reg [15:0] row0_odd;

      always @(posedge open_clk) begin
        open_even <= row0_start ? row0_even : next_even;
        open_odd <= row0_start ? row0_odd : next_odd;
      end

      always @(posedge next_clk) begin
        next_even <= next_even_chain[16*pair+31:16*pair+16];
        next_odd <= next_odd_chain[16*pair+31:16*pair+16];
      end

      wire host_here = hb_addr[3:0] == INDEX;
      wire row0_even_clk;
      wire row0_odd_clk;

      jw_clock_gate u_cg_row0_even (
        .clk     (clk),
        .enable  (row0_shift | (host_row0 & ~host_bank & host_here)),
        .scan_en (scan_en),
        .gclk    (row0_even_clk)
      );

      jw_clock_gate u_cg_row0_odd (
        .clk     (clk),
        .enable  (row0_shift | (host_row0 & host_bank & host_here)),
        .scan_en (scan_en),
        .gclk    (row0_odd_clk)
      );

      always @(posedge row0_even_clk) begin
        row0_even <= (row0_shift ? row0_even_chain[16*pair+31:16*pair+16] : 16'd0) | host_word;
      end

      always @(posedge row0_odd_clk) begin
        row0_odd <= (row0_shift ? row0_odd_chain[16*pair+31:16*pair+16] : 16'd0) | host_word;
      end

      assign next_even_chain[16*pair+15:16*pair] = next_even;
      assign next_odd_chain[16*pair+15:16*pair] = next_odd;
      assign row0_even_chain[16*pair+15:16*pair] = row0_even;
      assign row0_odd_chain[16*pair+15:16*pair] = row0_odd;
      assign open_even_all[16*pair+15:16*pair] = open_even;
      assign open_odd_all[16*pair+15:16*pair] = open_odd;
    end
  endgenerate

  // lane thresholds (s2); a band opens at column 0, so its first beat takes pair 0 of the new
  // set in place of pair 0 of the open one, which keeps the band-open flag off the wide selects
  wire [15:0] even_pick = (16'd1 << thr_col_even) & {15'h7fff, ~thr_band_open};
  wire [15:0] odd_pick = (16'd1 << thr_col_odd) & {15'h7fff, ~thr_band_open};
  wire        start_row0 = thr_band_open & row0_start;
  wire        start_next = thr_band_open & ~row0_start;

  reg [15:0] open_even_word;
  reg [15:0] open_odd_word;
  integer k;

  always @(*) begin
    open_even_word = 16'd0;
    open_odd_word = 16'd0;
    for (k = 0; k < 16; k = k + 1) begin
      open_even_word = open_even_word | ({16{even_pick[k]}} & open_even_all[16*k +: 16]);
      open_odd_word = open_odd_word | ({16{odd_pick[k]}} & open_odd_all[16*k +: 16]);
    end
  end

  wire [15:0] thr_even = open_even_word
                       | ({16{start_row0}} & row0_even_chain[15:0])
                       | ({16{start_next}} & next_even_chain[15:0]);
  wire [15:0] thr_odd = open_odd_word
                      | ({16{start_row0}} & row0_odd_chain[15:0])
                      | ({16{start_next}} & next_odd_chain[15:0]);

  reg [15:0] lane_thr_even_c0;
  reg [15:0] lane_thr_even_c1;
  reg [15:0] lane_thr_even_c2;
  reg [15:0] lane_thr_even_c3;
  reg [15:0] lane_thr_odd_c0;
  reg [15:0] lane_thr_odd_c1;
  reg [15:0] lane_thr_odd_c2;
  reg [15:0] lane_thr_odd_c3;

  always @(posedge clk) begin
    lane_thr_even_c0 <= thr_even;
    lane_thr_even_c1 <= thr_even;
    lane_thr_even_c2 <= thr_even;
    lane_thr_even_c3 <= thr_even;
    lane_thr_odd_c0 <= thr_odd;
    lane_thr_odd_c1 <= thr_odd;
    lane_thr_odd_c2 <= thr_odd;
    lane_thr_odd_c3 <= thr_odd;
  end

  assign lane_thr_even = {lane_thr_even_c3, lane_thr_even_c2, lane_thr_even_c1, lane_thr_even_c0};
  assign lane_thr_odd = {lane_thr_odd_c3, lane_thr_odd_c2, lane_thr_odd_c1, lane_thr_odd_c0};

endmodule
