module jw_config_regs #(
  parameter MODES = 8
) (
  input                clk,
  input                rst_n,
  input                scan_en,

  input                acc_valid,
  input                acc_write,
  input  [15:0]        acc_addr,
  input  [63:0]        acc_wdata,
  output               acc_done,
  output               acc_error,
  output [63:0]        acc_rdata,

  output [10:0]        cfg_x0,
  output [10:0]        cfg_y0,
  output [11:0]        cfg_px,
  output [11:0]        cfg_py,
  output [5:0]         cfg_nx,
  output [5:0]         cfg_ny,
  output               cfg_grid_ok,

  input                ev_short_frame,
  input                ev_long_frame,
  input                ev_drop_beat,
  input                ev_grid_error,
  input                ev_record,
  input                ev_rec_drop,
  input                ev_slope_cut,

  output               hb_start,
  output [3:0]         hb_target,
  output [8:0]         hb_addr,
  output               hb_we,
  output [63:0]        hb_wdata,
  input                tbl_hb_done,
  input  [63:0]        tbl_hb_rdata,
  input                slp_hb_done,
  input  [63:0]        slp_hb_rdata,
  input  [MODES-1:0]   mac_hb_done,
  input  [MODES*64-1:0] mac_hb_rdata
);

  localparam [7:0] MODE_COUNT = MODES[7:0];

  // address decode
  wire is_origin = (acc_addr == 16'h0001);
  wire is_pitch = (acc_addr == 16'h0002);
  wire is_size = (acc_addr == 16'h0003);
  wire is_register = (acc_addr[15:3] == 13'd0) && (acc_addr[2:0] <= 3'd4);
  wire is_counter = (acc_addr[15:3] == 13'd2) && (acc_addr[2:0] != 3'd7);
  wire is_table = (acc_addr[15:10] == 6'b000100);
  wire is_slope = (acc_addr[15:10] == 6'b001000);
  wire is_matrix = (acc_addr[15:12] == 4'b0100) && ({5'd0, acc_addr[11:9]} < MODE_COUNT);

  wire reg_writable = is_origin || is_pitch || is_size;
  wire reg_readable = is_register || is_counter;
  wire reg_ok = acc_write ? reg_writable : reg_readable;
  wire bank_ok = is_table || is_matrix || (is_slope && !acc_write);

  wire reg_access = acc_valid && !bank_ok;
  wire bank_access = acc_valid && bank_ok;
  wire grid_write = acc_valid && acc_write && reg_writable;

  // a gate in front of registers with a reset also opens while the reset is asserted, because a
  // reset that is low from time zero has no falling edge in a two-state simulator
  wire reset_active = !rst_n;

  // grid registers
  reg [10:0] x0;
  reg [10:0] y0;
  reg [11:0] px;
  reg [11:0] py;
  reg [5:0]  nx;
  reg [5:0]  ny;

  wire origin_clk;
  wire pitch_clk;
  wire size_clk;

  jw_clock_gate u_cg_origin (
    .clk     (clk),
    .enable  ((grid_write && is_origin) || reset_active),
    .scan_en (scan_en),
    .gclk    (origin_clk)
  );

  jw_clock_gate u_cg_pitch (
    .clk     (clk),
    .enable  ((grid_write && is_pitch) || reset_active),
    .scan_en (scan_en),
    .gclk    (pitch_clk)
  );

  jw_clock_gate u_cg_size (
    .clk     (clk),
    .enable  ((grid_write && is_size) || reset_active),
    .scan_en (scan_en),
    .gclk    (size_clk)
  );

  always @(posedge origin_clk or negedge rst_n) begin
    if (!rst_n) begin
      x0 <= 11'd0;
      y0 <= 11'd0;
    end else begin
      x0 <= acc_wdata[10:0];
      y0 <= acc_wdata[26:16];
    end
  end

  always @(posedge pitch_clk or negedge rst_n) begin
    if (!rst_n) begin
      px <= 12'd64;
      py <= 12'd64;
    end else begin
      px <= acc_wdata[11:0];
      py <= acc_wdata[27:16];
    end
  end

  always @(posedge size_clk or negedge rst_n) begin
    if (!rst_n) begin
      nx <= 6'd32;
      ny <= 6'd32;
    end else begin
      nx <= acc_wdata[5:0];
      ny <= acc_wdata[13:8];
    end
  end

  // grid check, spans in the first stage
  wire [4:0] nx_less = nx[4:0] - 5'd1;
  wire [4:0] ny_less = ny[4:0] - 5'd1;

  reg [16:0] span_x;
  reg [16:0] span_y;
  reg        span_stale;
  reg        grid_ok;

  wire size_ok = (nx != 6'd0) && (nx <= 6'd32) && (ny != 6'd0) && (ny <= 6'd32);
  wire pitch_ok = (px >= 12'd64) && (px <= 12'd2048) && (py >= 12'd64) && (py <= 12'd2048);
  wire [17:0] end_x = {7'd0, x0} + {1'b0, span_x};
  wire [17:0] end_y = {7'd0, y0} + {1'b0, span_y};

  // last window ends by pixel 2047
  wire fit = (end_x <= 18'd1984) && (end_y <= 18'd1984);

  // the status drops for the two cycles that the check lags a write, so
  // that a frame never sees new grid registers with an old verdict, and
  // leaves reset high because the reset grid is legal
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_x <= 17'd1984;
      span_y <= 17'd1984;
      span_stale <= 1'b0;
      grid_ok <= 1'b1;
    end else begin
      span_x <= nx_less * px;
      span_y <= ny_less * py;
      span_stale <= grid_write;
      grid_ok <= !grid_write && !span_stale && size_ok && pitch_ok && fit;
    end
  end

  assign cfg_x0 = x0;
  assign cfg_y0 = y0;
  assign cfg_px = px;
  assign cfg_py = py;
  assign cfg_nx = nx;
  assign cfg_ny = ny;
  assign cfg_grid_ok = grid_ok;

  // event counters
  wire [6:0]   events = {ev_slope_cut, ev_rec_drop, ev_grid_error, ev_drop_beat,
                         ev_long_frame, ev_short_frame, ev_record};
  wire [111:0] counts;

  genvar index;
  generate
    for (index = 0; index < 7; index = index + 1) begin : g_counter
      reg [15:0] count;
      wire       count_clk;

      jw_clock_gate u_cg_count (
        .clk     (clk),
        .enable  ((events[index] && count != 16'hffff) || reset_active),
        .scan_en (scan_en),
        .gclk    (count_clk)
      );

      always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n)
          count <= 16'd0;
        else
          count <= count + 16'd1;
      end

      assign counts[16*index+15:16*index] = count;
    end
  endgenerate

  // register read, with the counters chosen by decode rather than by
  // address bit 4, which would otherwise steer every data bit
  reg [31:0] reg_word;
  reg [15:0] count_word;

  always @(*) begin
    case (acc_addr[2:0])
      3'd0:    reg_word = {16'h4a57, 8'h01, MODE_COUNT};
      3'd1:    reg_word = {5'd0, y0, 5'd0, x0};
      3'd2:    reg_word = {4'd0, py, 4'd0, px};
      3'd3:    reg_word = {18'd0, ny, 2'd0, nx};
      3'd4:    reg_word = {31'd0, grid_ok};
      default: reg_word = 32'd0;
    endcase
  end

  always @(*) begin
    case (acc_addr[2:0])
      3'd0:    count_word = counts[15:0];
      3'd1:    count_word = counts[31:16];
      3'd2:    count_word = counts[47:32];
      3'd3:    count_word = counts[63:48];
      3'd4:    count_word = counts[79:64];
      3'd5:    count_word = counts[95:80];
      3'd6:    count_word = counts[111:96];
      default: count_word = 16'd0;
    endcase
  end

  wire [31:0] reg_rdata = is_counter ? {16'd0, count_word} : reg_word;

  // bank request
  reg        start;
  reg [3:0]  target;
  reg [8:0]  bank_addr;
  reg        bank_we;
  reg [63:0] bank_wdata;
  reg        bank_wait;

  wire [3:0] next_target = is_matrix ? {1'b1, acc_addr[11:9]} : {2'b00, is_slope, acc_addr[0]};
  wire [8:0] next_bank_addr = is_matrix ? acc_addr[8:0] : {acc_addr[9:5], acc_addr[4:1]};

  wire bank_clk;
  wire bank_wdata_clk;

  jw_clock_gate u_cg_bank (
    .clk     (clk),
    .enable  (bank_access || reset_active),
    .scan_en (scan_en),
    .gclk    (bank_clk)
  );

  jw_clock_gate u_cg_bank_wdata (
    .clk     (clk),
    .enable  (bank_access),
    .scan_en (scan_en),
    .gclk    (bank_wdata_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      start <= 1'b0;
    else
      start <= bank_access;
  end

  always @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= 4'd0;
      bank_addr <= 9'd0;
      bank_we <= 1'b0;
    end else begin
      target <= next_target;
      bank_addr <= next_bank_addr;
      bank_we <= acc_write;
    end
  end

  always @(posedge bank_wdata_clk) begin
    bank_wdata <= acc_wdata;
  end

  assign hb_start = start;
  assign hb_target = target;
  assign hb_addr = bank_addr;
  assign hb_we = bank_we;
  assign hb_wdata = bank_wdata;

  // bank answer, every unit holds its read data at zero outside its done
  reg [63:0] bank_rdata;
  integer    mode;

  always @(*) begin
    bank_rdata = tbl_hb_rdata | slp_hb_rdata;
    for (mode = 0; mode < MODES; mode = mode + 1)
      bank_rdata = bank_rdata | mac_hb_rdata[64*mode+:64];
  end

  wire bank_finish = bank_wait && (tbl_hb_done || slp_hb_done || (|mac_hb_done));

  // completion
  reg        done;
  reg        error;
  reg [63:0] rdata;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_wait <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
    end else begin
      if (bank_access)
        bank_wait <= 1'b1;
      else if (bank_finish)
        bank_wait <= 1'b0;

      done <= reg_access || bank_finish;
      if (reg_access)
        error <= !reg_ok;
      else if (bank_finish)
        error <= 1'b0;
    end
  end

  wire rdata_clk;

  jw_clock_gate u_cg_rdata (
    .clk     (clk),
    .enable  (reg_access || bank_finish),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always @(posedge rdata_clk) begin
    rdata <= reg_access ? {32'd0, reg_rdata} : bank_rdata;
  end

  assign acc_done = done;
  assign acc_error = error;
  assign acc_rdata = rdata;

endmodule
