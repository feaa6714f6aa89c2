module jw_frame_ctrl (
  input             clk,
  input             rst_n,
  input             scan_en,

  input             pix_valid,
  input             pix_sof,
  input      [15:0] pix_tag,

  input      [10:0] cfg_x0,
  input      [10:0] cfg_y0,
  input      [11:0] cfg_px,
  input      [11:0] cfg_py,
  input      [5:0]  cfg_nx,
  input      [5:0]  cfg_ny,
  input             cfg_grid_ok,

  output reg        thr_band_open,
  output reg [4:0]  thr_band_row,
  output reg        thr_band_more,
  output reg [3:0]  thr_col_even,
  output reg [3:0]  thr_col_odd,

  output     [27:0] lane_beat_x,
  output     [3:0]  lane_even_valid,
  output     [43:0] lane_even_base,
  output     [3:0]  lane_odd_valid,
  output     [43:0] lane_odd_base,

  output reg        seg_even_valid,
  output reg [3:0]  seg_even_col,
  output reg        seg_even_load,
  output reg        seg_even_close,
  output reg        seg_even_final,
  output reg        seg_odd_valid,
  output reg [3:0]  seg_odd_col,
  output reg        seg_odd_load,
  output reg        seg_odd_close,
  output reg        seg_odd_final,
  output reg [5:0]  seg_ly,
  output reg [4:0]  seg_row,

  output reg [15:0] done_tag,
  output reg [5:0]  done_nx,
  output reg [5:0]  done_ny,

  output reg        ev_short_frame,
  output reg        ev_long_frame,
  output reg        ev_drop_beat,
  output reg        ev_grid_error
);

  // input stage (s0)
  reg        beat_valid;
  reg        beat_sof;
  reg [15:0] beat_tag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_sof <= 1'b0;
    end else begin
      beat_valid <= pix_valid;
      beat_sof <= pix_sof;
    end
  end

  always @(posedge clk) begin
    beat_tag <= pix_tag;
  end

  // grid sampled every cycle, so the long wires from the registers end here
  reg [10:0] grid_x0;
  reg [10:0] grid_y0;
  reg [11:0] grid_px;
  reg [11:0] grid_py;
  reg [5:0]  grid_nx;
  reg [5:0]  grid_ny;
  reg [12:0] grid_x0_px;
  reg        grid_ok;

  always @(posedge clk) begin
    grid_x0 <= cfg_x0;
    grid_y0 <= cfg_y0;
    grid_px <= cfg_px;
    grid_py <= cfg_py;
    grid_nx <= cfg_nx;
    grid_ny <= cfg_ny;
    grid_x0_px <= {2'b00, cfg_x0} + {1'b0, cfg_px};
    grid_ok <= cfg_grid_ok;
  end

  // a start of frame at the port loads the position and the size on the edge that registers
  // it, so the start beat needs no select of its own; the rest of the context is first used
  // by the beat after it
  wire start_now = pix_valid & pix_sof;

  reg [5:0]  frame_nx;
  reg [5:0]  frame_ny;
  reg        frame_ok;
  wire       frame_size_clk;

  jw_clock_gate u_cg_frame_size (
    .clk     (clk),
    .enable  (start_now),
    .scan_en (scan_en),
    .gclk    (frame_size_clk)
  );

  always @(posedge frame_size_clk) begin
    frame_nx <= grid_nx;
    frame_ny <= grid_ny;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ok <= 1'b0;
    end else if (start_now) begin
      frame_ok <= grid_ok;
    end
  end

  // frame state
  wire sof_beat = beat_valid & beat_sof;
  wire frame_start = sof_beat & frame_ok;

  reg frame_open;
  reg frame_full;

  wire beat_used = frame_start | (beat_valid & ~beat_sof & frame_open);

  // the grid one cycle later, so that this part of the context comes from the same sample
  // as the start beat's position
  reg [10:0] start_x0;
  reg [11:0] start_px;
  reg [11:0] start_py;
  reg [12:0] start_x0_px;

  always @(posedge clk) begin
    start_x0 <= grid_x0;
    start_px <= grid_px;
    start_py <= grid_py;
    start_x0_px <= grid_x0_px;
  end

  reg [10:0] frame_x0;
  reg [11:0] frame_px;
  reg [11:0] frame_py;
  reg [12:0] frame_x0_px;
  reg [15:0] frame_tag;
  wire       frame_clk;

  jw_clock_gate u_cg_frame (
    .clk     (clk),
    .enable  (frame_start),
    .scan_en (scan_en),
    .gclk    (frame_clk)
  );

  always @(posedge frame_clk) begin
    frame_x0 <= start_x0;
    frame_px <= start_px;
    frame_py <= start_py;
    frame_x0_px <= start_x0_px;
    frame_tag <= beat_tag;
  end

  // position of the beat in s0, with the even and the odd window of the row that the beat can
  // touch, each by its index and left edge
  reg [6:0]  beat_x;
  reg [10:0] beat_y;
  reg [5:0]  band;
  reg [11:0] band_top;
  reg [5:0]  even_index;
  reg [12:0] even_left;
  reg [5:0]  odd_index;
  reg [12:0] odd_left;

  // band of this row
  wire [12:0] row_offset = {2'b00, beat_y} - {1'b0, band_top};
  wire [5:0]  ly = row_offset[5:0];
  wire        in_band = ~row_offset[12] & (row_offset[11:6] == 6'd0) & (band < frame_ny);
  wire        band_first = in_band & (ly == 6'd0) & (beat_x == 7'd0);
  wire [5:0]  band_after = band + 6'd1;
  wire        band_more = band_after < frame_ny;
  wire        band_last = band_after == frame_ny;

  // segments; of the two windows the right one starts after this beat's first pixel, so it is
  // always first and never last, and the same tests serve whichever window is on the left
  wire [9:0]  even_end = {1'b0, even_left[12:4]} + 10'd3 + {9'd0, |even_left[3:0]};
  wire        even_valid = in_band & (even_index < frame_nx) & (even_left[12:4] <= {2'b00, beat_x});
  wire        even_first = even_left[12:4] >= {2'b00, beat_x};
  wire        even_last = even_end <= {3'b000, beat_x};
  wire        even_final = band_last & (even_index + 6'd1 == frame_nx);
  wire        even_close = even_valid & even_last;
  wire [10:0] even_base = even_left[10:0];
  wire [3:0]  even_col = even_index[4:1];

  wire [9:0]  odd_end = {1'b0, odd_left[12:4]} + 10'd3 + {9'd0, |odd_left[3:0]};
  wire        odd_valid = in_band & (odd_index < frame_nx) & (odd_left[12:4] <= {2'b00, beat_x});
  wire        odd_first = odd_left[12:4] >= {2'b00, beat_x};
  wire        odd_last = odd_end <= {3'b000, beat_x};
  wire        odd_final = band_last & (odd_index + 6'd1 == frame_nx);
  wire        odd_close = odd_valid & odd_last;
  wire [10:0] odd_base = odd_left[10:0];
  wire [3:0]  odd_col = odd_index[4:1];

  wire row_end = beat_x == 7'd127;
  wire band_end = row_end & in_band & (ly == 6'd63);
  wire frame_end = row_end & (beat_y == 11'd2047);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_full <= 1'b0;
    end else if (sof_beat) begin
      frame_open <= frame_ok;
      frame_full <= 1'b0;
    end else if (beat_valid) begin
      if (frame_open & frame_end) begin
        frame_open <= 1'b0;
        frame_full <= 1'b1;
      end else begin
        frame_full <= 1'b0;
      end
    end
  end

  // a start at the port overrides the step of the beat still in s0
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_x <= 7'd0;
      beat_y <= 11'd0;
    end else if (start_now) begin
      beat_x <= 7'd0;
      beat_y <= 11'd0;
    end else if (beat_used) begin
      {beat_y, beat_x} <= {beat_y, beat_x} + 18'd1;
    end
  end

  // indexes and edges take separate gates, since only the indexes have a reset
  // the index gates also open while the reset is asserted, because a reset that is low from time
  // zero has no falling edge in a two-state simulator
  wire reset_active = ~rst_n;
  wire band_step = start_now | (beat_used & band_end);
  wire even_step = start_now | (beat_used & (row_end | even_close));
  wire odd_step = start_now | (beat_used & (row_end | (~even_close & odd_close)));

  // band
  wire band_clk;
  wire band_top_clk;

  jw_clock_gate u_cg_band (
    .clk     (clk),
    .enable  (band_step | reset_active),
    .scan_en (scan_en),
    .gclk    (band_clk)
  );

  jw_clock_gate u_cg_band_top (
    .clk     (clk),
    .enable  (band_step),
    .scan_en (scan_en),
    .gclk    (band_top_clk)
  );

  always @(posedge band_clk or negedge rst_n) begin
    if (!rst_n)
      band <= 6'd0;
    else
      band <= start_now ? 6'd0 : band_after;
  end

  always @(posedge band_top_clk) begin
    band_top <= start_now ? {1'b0, grid_y0} : band_top + frame_py;
  end

  // a window that closes hands its register to the window after the other one
  wire even_index_clk;
  wire even_left_clk;
  wire odd_index_clk;
  wire odd_left_clk;

  jw_clock_gate u_cg_even_index (
    .clk     (clk),
    .enable  (even_step | reset_active),
    .scan_en (scan_en),
    .gclk    (even_index_clk)
  );

  jw_clock_gate u_cg_even_left (
    .clk     (clk),
    .enable  (even_step),
    .scan_en (scan_en),
    .gclk    (even_left_clk)
  );

  jw_clock_gate u_cg_odd_index (
    .clk     (clk),
    .enable  (odd_step | reset_active),
    .scan_en (scan_en),
    .gclk    (odd_index_clk)
  );

  jw_clock_gate u_cg_odd_left (
    .clk     (clk),
    .enable  (odd_step),
    .scan_en (scan_en),
    .gclk    (odd_left_clk)
  );

  always @(posedge even_index_clk or negedge rst_n) begin
    if (!rst_n)
      even_index <= 6'd0;
    else
      even_index <= (start_now | row_end) ? 6'd0 : even_index + 6'd2;
  end

  always @(posedge even_left_clk) begin
    if (start_now)
      even_left <= {2'b00, grid_x0};
    else if (row_end)
      even_left <= {2'b00, frame_x0};
    else
      even_left <= odd_left + {1'b0, frame_px};
  end

  always @(posedge odd_index_clk or negedge rst_n) begin
    if (!rst_n)
      odd_index <= 6'd1;
    else
      odd_index <= (start_now | row_end) ? 6'd1 : odd_index + 6'd2;
  end

  always @(posedge odd_left_clk) begin
    if (start_now)
      odd_left <= grid_x0_px;
    else if (row_end)
      odd_left <= frame_x0_px;
    else
      odd_left <= even_left + {1'b0, frame_px};
  end

  // events
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_short_frame <= 1'b0;
      ev_long_frame <= 1'b0;
      ev_drop_beat <= 1'b0;
      ev_grid_error <= 1'b0;
    end else begin
      ev_short_frame <= sof_beat & frame_open;
      ev_long_frame <= beat_valid & ~beat_sof & frame_full;
      ev_drop_beat <= beat_valid & ~beat_used;
      ev_grid_error <= sof_beat & ~frame_ok;
    end
  end

  // position stage (s1)
  reg        even_valid_s1;
  reg        even_load_s1;
  reg        even_close_s1;
  reg        even_final_s1;
  reg [10:0] even_base_s1;
  reg        odd_valid_s1;
  reg        odd_load_s1;
  reg        odd_close_s1;
  reg        odd_final_s1;
  reg [10:0] odd_base_s1;
  reg [6:0]  beat_x_s1;
  reg [5:0]  ly_s1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thr_band_open <= 1'b0;
      thr_band_more <= 1'b0;
      even_valid_s1 <= 1'b0;
      even_load_s1 <= 1'b0;
      even_close_s1 <= 1'b0;
      even_final_s1 <= 1'b0;
      odd_valid_s1 <= 1'b0;
      odd_load_s1 <= 1'b0;
      odd_close_s1 <= 1'b0;
      odd_final_s1 <= 1'b0;
    end else begin
      thr_band_open <= beat_used & band_first;
      thr_band_more <= beat_used & band_first & band_more;
      even_valid_s1 <= beat_used & even_valid;
      even_load_s1 <= beat_used & even_valid & even_first & (ly == 6'd0);
      even_close_s1 <= beat_used & even_valid & even_last & (ly == 6'd63);
      even_final_s1 <= beat_used & even_valid & even_final & (ly == 6'd63);
      odd_valid_s1 <= beat_used & odd_valid;
      odd_load_s1 <= beat_used & odd_valid & odd_first & (ly == 6'd0);
      odd_close_s1 <= beat_used & odd_valid & odd_last & (ly == 6'd63);
      odd_final_s1 <= beat_used & odd_valid & odd_final & (ly == 6'd63);
    end
  end

  always @(posedge clk) begin
    thr_band_row <= band[4:0];
    thr_col_even <= even_col;
    thr_col_odd <= odd_col;
    even_base_s1 <= even_base;
    odd_base_s1 <= odd_base;
    beat_x_s1 <= beat_x;
    ly_s1 <= ly;
  end

  // lane controls (s2), one copy for each four lanes
  reg [6:0]  lane_beat_x_c0;
  reg [6:0]  lane_beat_x_c1;
  reg [6:0]  lane_beat_x_c2;
  reg [6:0]  lane_beat_x_c3;
  reg        lane_even_valid_c0;
  reg        lane_even_valid_c1;
  reg        lane_even_valid_c2;
  reg        lane_even_valid_c3;
  reg [10:0] lane_even_base_c0;
  reg [10:0] lane_even_base_c1;
  reg [10:0] lane_even_base_c2;
  reg [10:0] lane_even_base_c3;
  reg        lane_odd_valid_c0;
  reg        lane_odd_valid_c1;
  reg        lane_odd_valid_c2;
  reg        lane_odd_valid_c3;
  reg [10:0] lane_odd_base_c0;
  reg [10:0] lane_odd_base_c1;
  reg [10:0] lane_odd_base_c2;
  reg [10:0] lane_odd_base_c3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_even_valid_c0 <= 1'b0;
      lane_even_valid_c1 <= 1'b0;
      lane_even_valid_c2 <= 1'b0;
      lane_even_valid_c3 <= 1'b0;
      lane_odd_valid_c0 <= 1'b0;
      lane_odd_valid_c1 <= 1'b0;
      lane_odd_valid_c2 <= 1'b0;
      lane_odd_valid_c3 <= 1'b0;
    end else begin
      lane_even_valid_c0 <= even_valid_s1;
      lane_even_valid_c1 <= even_valid_s1;
      lane_even_valid_c2 <= even_valid_s1;
      lane_even_valid_c3 <= even_valid_s1;
      lane_odd_valid_c0 <= odd_valid_s1;
      lane_odd_valid_c1 <= odd_valid_s1;
      lane_odd_valid_c2 <= odd_valid_s1;
      lane_odd_valid_c3 <= odd_valid_s1;
    end
  end

  always @(posedge clk) begin
    lane_beat_x_c0 <= beat_x_s1;
    lane_beat_x_c1 <= beat_x_s1;
    lane_beat_x_c2 <= beat_x_s1;
    lane_beat_x_c3 <= beat_x_s1;
    lane_even_base_c0 <= even_base_s1;
    lane_even_base_c1 <= even_base_s1;
    lane_even_base_c2 <= even_base_s1;
    lane_even_base_c3 <= even_base_s1;
    lane_odd_base_c0 <= odd_base_s1;
    lane_odd_base_c1 <= odd_base_s1;
    lane_odd_base_c2 <= odd_base_s1;
    lane_odd_base_c3 <= odd_base_s1;
  end

  assign lane_beat_x = {lane_beat_x_c3, lane_beat_x_c2, lane_beat_x_c1, lane_beat_x_c0};
  assign lane_even_valid = {lane_even_valid_c3, lane_even_valid_c2, lane_even_valid_c1, lane_even_valid_c0};
  assign lane_even_base = {lane_even_base_c3, lane_even_base_c2, lane_even_base_c1, lane_even_base_c0};
  assign lane_odd_valid = {lane_odd_valid_c3, lane_odd_valid_c2, lane_odd_valid_c1, lane_odd_valid_c0};
  assign lane_odd_base = {lane_odd_base_c3, lane_odd_base_c2, lane_odd_base_c1, lane_odd_base_c0};

  // segments to the reduction (s2)
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_even_valid <= 1'b0;
      seg_even_load <= 1'b0;
      seg_even_close <= 1'b0;
      seg_even_final <= 1'b0;
      seg_odd_valid <= 1'b0;
      seg_odd_load <= 1'b0;
      seg_odd_close <= 1'b0;
      seg_odd_final <= 1'b0;
    end else begin
      seg_even_valid <= even_valid_s1;
      seg_even_load <= even_load_s1;
      seg_even_close <= even_close_s1;
      seg_even_final <= even_final_s1;
      seg_odd_valid <= odd_valid_s1;
      seg_odd_load <= odd_load_s1;
      seg_odd_close <= odd_close_s1;
      seg_odd_final <= odd_final_s1;
    end
  end

  always @(posedge clk) begin
    seg_even_col <= thr_col_even;
    seg_odd_col <= thr_col_odd;
    seg_ly <= ly_s1;
    seg_row <= thr_band_row;
  end

  // drain context, taken on the edge that registers the close of the frame's last window,
  // before a start right behind it can load the context
  wire done_clk;

  jw_clock_gate u_cg_done (
    .clk     (clk),
    .enable  (beat_used & ((even_close & even_final) | (odd_close & odd_final)) & (ly == 6'd63)),
    .scan_en (scan_en),
    .gclk    (done_clk)
  );

  always @(posedge done_clk) begin
    done_tag <= frame_tag;
    done_nx <= frame_nx;
    done_ny <= frame_ny;
  end

endmodule
