module jerome_wfs #(
  parameter MODES = 8,
  parameter [7:0] NODE_ID = 8'h05
) (
  input          clk_core,
  input          clk_ring,
  input          rst_core_n,
  input          rst_ring_n,

  input          pix_valid,
  input          pix_sof,
  input  [15:0]  pix_tag,
  input  [255:0] pix_data,

  input          raw_in_valid,
  input  [271:0] raw_in_data,
  output         raw_out_valid,
  output [271:0] raw_out_data,

  output         rec_valid,
  output [271:0] rec_data,
  input          rec_ready,

  output         slope_valid,
  output         slope_last,
  output [63:0]  slope_data,
  input          slope_ready,

  input          ring_in_valid,
  input  [31:0]  ring_in_data,
  output         ring_out_valid,
  output [31:0]  ring_out_data,

  input          test_mode,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = 16'd0;

  // resets
  wire rst_n;
  wire ring_rst_n;

  jw_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  jw_reset_sync u_reset_ring (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  // configuration
  wire [10:0] cfg_x0;
  wire [10:0] cfg_y0;
  wire [11:0] cfg_px;
  wire [11:0] cfg_py;
  wire [5:0]  cfg_nx;
  wire [5:0]  cfg_ny;
  wire        cfg_grid_ok;

  // host bank bus
  wire             hb_start;
  wire [3:0]       hb_target;
  wire [8:0]       hb_addr;
  wire             hb_we;
  wire [63:0]      hb_wdata;
  wire             tbl_hb_done;
  wire [63:0]      tbl_hb_rdata;
  wire             slp_hb_done;
  wire [63:0]      slp_hb_rdata;
  wire [MODES-1:0]    mac_hb_done;
  wire [MODES*64-1:0] mac_hb_rdata;

  // events
  wire ev_short_frame;
  wire ev_long_frame;
  wire ev_drop_beat;
  wire ev_grid_error;
  wire ev_record;
  wire ev_rec_drop;
  wire ev_slope_cut;

  // front end control
  wire        thr_band_open;
  wire [4:0]  thr_band_row;
  wire        thr_band_more;
  wire [3:0]  thr_col_even;
  wire [3:0]  thr_col_odd;
  wire [63:0] lane_thr_even;
  wire [63:0] lane_thr_odd;
  wire [27:0] lane_beat_x;
  wire [3:0]  lane_even_valid;
  wire [43:0] lane_even_base;
  wire [3:0]  lane_odd_valid;
  wire [43:0] lane_odd_base;

  wire        seg_even_valid;
  wire [3:0]  seg_even_col;
  wire        seg_even_load;
  wire        seg_even_close;
  wire        seg_even_final;
  wire        seg_odd_valid;
  wire [3:0]  seg_odd_col;
  wire        seg_odd_load;
  wire        seg_odd_close;
  wire        seg_odd_final;
  wire [5:0]  seg_ly;
  wire [4:0]  seg_row;

  wire [15:0] done_tag;
  wire [5:0]  done_nx;
  wire [5:0]  done_ny;

  jw_frame_ctrl u_frame_ctrl (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .pix_valid       (pix_valid),
    .pix_sof         (pix_sof),
    .pix_tag         (pix_tag),
    .cfg_x0          (cfg_x0),
    .cfg_y0          (cfg_y0),
    .cfg_px          (cfg_px),
    .cfg_py          (cfg_py),
    .cfg_nx          (cfg_nx),
    .cfg_ny          (cfg_ny),
    .cfg_grid_ok     (cfg_grid_ok),
    .thr_band_open   (thr_band_open),
    .thr_band_row    (thr_band_row),
    .thr_band_more   (thr_band_more),
    .thr_col_even    (thr_col_even),
    .thr_col_odd     (thr_col_odd),
    .lane_beat_x     (lane_beat_x),
    .lane_even_valid (lane_even_valid),
    .lane_even_base  (lane_even_base),
    .lane_odd_valid  (lane_odd_valid),
    .lane_odd_base   (lane_odd_base),
    .seg_even_valid  (seg_even_valid),
    .seg_even_col    (seg_even_col),
    .seg_even_load   (seg_even_load),
    .seg_even_close  (seg_even_close),
    .seg_even_final  (seg_even_final),
    .seg_odd_valid   (seg_odd_valid),
    .seg_odd_col     (seg_odd_col),
    .seg_odd_load    (seg_odd_load),
    .seg_odd_close   (seg_odd_close),
    .seg_odd_final   (seg_odd_final),
    .seg_ly          (seg_ly),
    .seg_row         (seg_row),
    .done_tag        (done_tag),
    .done_nx         (done_nx),
    .done_ny         (done_ny),
    .ev_short_frame  (ev_short_frame),
    .ev_long_frame   (ev_long_frame),
    .ev_drop_beat    (ev_drop_beat),
    .ev_grid_error   (ev_grid_error)
  );

  // window table and threshold sets
  wire        ref_req;
  wire        ref_bank;
  wire [8:0]  ref_addr;
  wire        ref_valid;
  wire [63:0] ref_data;

  jw_window_table u_window_table (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .thr_band_open (thr_band_open),
    .thr_band_row  (thr_band_row),
    .thr_band_more (thr_band_more),
    .thr_col_even  (thr_col_even),
    .thr_col_odd   (thr_col_odd),
    .lane_thr_even (lane_thr_even),
    .lane_thr_odd  (lane_thr_odd),
    .ref_req       (ref_req),
    .ref_bank      (ref_bank),
    .ref_addr      (ref_addr),
    .ref_valid     (ref_valid),
    .ref_data      (ref_data),
    .hb_start      (hb_start),
    .hb_target     (hb_target),
    .hb_addr       (hb_addr),
    .hb_we         (hb_we),
    .hb_wdata      (hb_wdata),
    .hb_done       (tbl_hb_done),
    .hb_rdata      (tbl_hb_rdata)
  );

  // pixel lanes
  wire [255:0] lane_v;
  wire [351:0] lane_w;
  wire [31:0]  lane_side;

  genvar lane;
  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : g_lane
      jw_pixel_lane #(
        .LANE (lane)
      ) u_pixel_lane (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .pix_valid  (pix_valid),
        .pix_in     (pix_data[16*lane+15:16*lane]),
        .beat_x     (lane_beat_x[7*(lane/4)+6:7*(lane/4)]),
        .even_valid (lane_even_valid[lane/4]),
        .even_base  (lane_even_base[11*(lane/4)+10:11*(lane/4)]),
        .odd_valid  (lane_odd_valid[lane/4]),
        .odd_base   (lane_odd_base[11*(lane/4)+10:11*(lane/4)]),
        .thr_even   (lane_thr_even[16*(lane/4)+15:16*(lane/4)]),
        .thr_odd    (lane_thr_odd[16*(lane/4)+15:16*(lane/4)]),
        .lane_v     (lane_v[16*lane+15:16*lane]),
        .lane_w     (lane_w[22*lane+21:22*lane]),
        .lane_side  (lane_side[2*lane+1:2*lane])
      );
    end
  endgenerate

  // segmented reduction
  wire        acc_even_valid;
  wire [3:0]  acc_even_col;
  wire        acc_even_load;
  wire        acc_even_close;
  wire        acc_even_final;
  wire [19:0] acc_even_i;
  wire [25:0] acc_even_sx;
  wire [25:0] acc_even_sy;
  wire        acc_odd_valid;
  wire [3:0]  acc_odd_col;
  wire        acc_odd_load;
  wire        acc_odd_close;
  wire        acc_odd_final;
  wire [19:0] acc_odd_i;
  wire [25:0] acc_odd_sx;
  wire [25:0] acc_odd_sy;
  wire [4:0]  acc_row;

  jw_segment_reduce u_segment_reduce (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .lane_v         (lane_v),
    .lane_w         (lane_w),
    .lane_side      (lane_side),
    .seg_even_valid (seg_even_valid),
    .seg_even_col   (seg_even_col),
    .seg_even_load  (seg_even_load),
    .seg_even_close (seg_even_close),
    .seg_even_final (seg_even_final),
    .seg_odd_valid  (seg_odd_valid),
    .seg_odd_col    (seg_odd_col),
    .seg_odd_load   (seg_odd_load),
    .seg_odd_close  (seg_odd_close),
    .seg_odd_final  (seg_odd_final),
    .seg_ly         (seg_ly),
    .seg_row        (seg_row),
    .acc_even_valid (acc_even_valid),
    .acc_even_col   (acc_even_col),
    .acc_even_load  (acc_even_load),
    .acc_even_close (acc_even_close),
    .acc_even_final (acc_even_final),
    .acc_even_i     (acc_even_i),
    .acc_even_sx    (acc_even_sx),
    .acc_even_sy    (acc_even_sy),
    .acc_odd_valid  (acc_odd_valid),
    .acc_odd_col    (acc_odd_col),
    .acc_odd_load   (acc_odd_load),
    .acc_odd_close  (acc_odd_close),
    .acc_odd_final  (acc_odd_final),
    .acc_odd_i      (acc_odd_i),
    .acc_odd_sx     (acc_odd_sx),
    .acc_odd_sy     (acc_odd_sy),
    .acc_row        (acc_row)
  );

  // moment accumulators
  wire        drain_even_valid;
  wire [27:0] drain_even_i;
  wire [33:0] drain_even_sx;
  wire [33:0] drain_even_sy;
  wire [4:0]  drain_even_row;
  wire [4:0]  drain_even_col;
  wire        drain_even_final;
  wire        drain_odd_valid;
  wire [27:0] drain_odd_i;
  wire [33:0] drain_odd_sx;
  wire [33:0] drain_odd_sy;
  wire [4:0]  drain_odd_row;
  wire [4:0]  drain_odd_col;
  wire        drain_odd_final;

  jw_moment_bank #(
    .PARITY (0)
  ) u_moment_even (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (acc_even_valid),
    .in_col      (acc_even_col),
    .in_load     (acc_even_load),
    .in_close    (acc_even_close),
    .in_final    (acc_even_final),
    .in_row      (acc_row),
    .in_i        (acc_even_i),
    .in_sx       (acc_even_sx),
    .in_sy       (acc_even_sy),
    .drain_valid (drain_even_valid),
    .drain_i     (drain_even_i),
    .drain_sx    (drain_even_sx),
    .drain_sy    (drain_even_sy),
    .drain_row   (drain_even_row),
    .drain_col   (drain_even_col),
    .drain_final (drain_even_final)
  );

  jw_moment_bank #(
    .PARITY (1)
  ) u_moment_odd (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (acc_odd_valid),
    .in_col      (acc_odd_col),
    .in_load     (acc_odd_load),
    .in_close    (acc_odd_close),
    .in_final    (acc_odd_final),
    .in_row      (acc_row),
    .in_i        (acc_odd_i),
    .in_sx       (acc_odd_sx),
    .in_sy       (acc_odd_sy),
    .drain_valid (drain_odd_valid),
    .drain_i     (drain_odd_i),
    .drain_sx    (drain_odd_sx),
    .drain_sy    (drain_odd_sy),
    .drain_row   (drain_odd_row),
    .drain_col   (drain_odd_col),
    .drain_final (drain_odd_final)
  );

  // centroid divider
  wire        div_valid;
  wire        div_is_y;
  wire [15:0] div_quotient;
  wire        div_zero;
  wire [27:0] div_intensity;
  wire [4:0]  div_row;
  wire [4:0]  div_col;
  wire        div_final;

  jw_centroid_div u_centroid_div (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .drain_even_valid (drain_even_valid),
    .drain_even_i     (drain_even_i),
    .drain_even_sx    (drain_even_sx),
    .drain_even_sy    (drain_even_sy),
    .drain_even_row   (drain_even_row),
    .drain_even_col   (drain_even_col),
    .drain_even_final (drain_even_final),
    .drain_odd_valid  (drain_odd_valid),
    .drain_odd_i      (drain_odd_i),
    .drain_odd_sx     (drain_odd_sx),
    .drain_odd_sy     (drain_odd_sy),
    .drain_odd_row    (drain_odd_row),
    .drain_odd_col    (drain_odd_col),
    .drain_odd_final  (drain_odd_final),
    .div_valid        (div_valid),
    .div_is_y         (div_is_y),
    .div_quotient     (div_quotient),
    .div_zero         (div_zero),
    .div_intensity    (div_intensity),
    .div_row          (div_row),
    .div_col          (div_col),
    .div_final        (div_final)
  );

  // slope unit
  wire        sw_valid;
  wire        sw_bank;
  wire [8:0]  sw_addr;
  wire [63:0] sw_data;
  wire        sw_final;

  jw_slope_unit u_slope_unit (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .drain_even_valid (drain_even_valid),
    .drain_even_row   (drain_even_row),
    .drain_even_col   (drain_even_col),
    .drain_odd_valid  (drain_odd_valid),
    .drain_odd_row    (drain_odd_row),
    .drain_odd_col    (drain_odd_col),
    .ref_req          (ref_req),
    .ref_bank         (ref_bank),
    .ref_addr         (ref_addr),
    .ref_valid        (ref_valid),
    .ref_data         (ref_data),
    .div_valid        (div_valid),
    .div_is_y         (div_is_y),
    .div_quotient     (div_quotient),
    .div_zero         (div_zero),
    .div_intensity    (div_intensity),
    .div_row          (div_row),
    .div_col          (div_col),
    .div_final        (div_final),
    .sw_valid         (sw_valid),
    .sw_bank          (sw_bank),
    .sw_addr          (sw_addr),
    .sw_data          (sw_data),
    .sw_final         (sw_final)
  );

  // reconstruction control and slope banks
  wire        mac_rd;
  wire [8:0]  mac_addr;
  wire        mac_first;
  wire        mac_last;
  wire [1:0]   mac_slope_valid;
  wire [143:0] mac_slope;
  wire        recon_done;
  wire        st_req;
  wire        st_bank;
  wire [8:0]  st_addr;
  wire        st_gnt;
  wire        st_valid;
  wire [63:0] st_data;

  jw_recon_ctrl u_recon_ctrl (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sw_valid        (sw_valid),
    .sw_bank         (sw_bank),
    .sw_addr         (sw_addr),
    .sw_data         (sw_data),
    .sw_final        (sw_final),
    .done_nx         (done_nx),
    .done_ny         (done_ny),
    .mac_rd          (mac_rd),
    .mac_addr        (mac_addr),
    .mac_first       (mac_first),
    .mac_last        (mac_last),
    .mac_slope_valid (mac_slope_valid),
    .mac_slope       (mac_slope),
    .recon_done      (recon_done),
    .st_req          (st_req),
    .st_bank         (st_bank),
    .st_addr         (st_addr),
    .st_gnt          (st_gnt),
    .st_valid        (st_valid),
    .st_data         (st_data),
    .hb_start        (hb_start),
    .hb_target       (hb_target),
    .hb_addr         (hb_addr),
    .hb_we           (hb_we),
    .hb_wdata        (hb_wdata),
    .hb_done         (slp_hb_done),
    .hb_rdata        (slp_hb_rdata)
  );

  // mode tiles
  wire [MODES-1:0]    mode_valid;
  wire [MODES*32-1:0] mode_values;

  genvar mode;
  generate
    for (mode = 0; mode < MODES; mode = mode + 1) begin : g_mode
      jw_mode_mac #(
        .INDEX (mode)
      ) u_mode_mac (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .mac_rd          (mac_rd),
        .mac_addr        (mac_addr),
        .mac_first       (mac_first),
        .mac_last        (mac_last),
        .mac_slope_valid (mac_slope_valid[(2*mode)/MODES]),
        .mac_slope       (mac_slope[72*((2*mode)/MODES)+71:72*((2*mode)/MODES)]),
        .hb_start        (hb_start),
        .hb_target       (hb_target),
        .hb_addr         (hb_addr),
        .hb_we           (hb_we),
        .hb_wdata        (hb_wdata),
        .hb_done         (mac_hb_done[mode]),
        .hb_rdata        (mac_hb_rdata[64*mode+63:64*mode]),
        .mode_valid      (mode_valid[mode]),
        .mode_value      (mode_values[32*mode+31:32*mode])
      );
    end
  endgenerate

  // record and slope stream
  jw_output_stage #(
    .MODES (MODES)
  ) u_output_stage (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .mode_valid   (mode_valid[0]),
    .mode_values  (mode_values),
    .done_tag     (done_tag),
    .done_nx      (done_nx),
    .done_ny      (done_ny),
    .recon_done   (recon_done),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_ready    (rec_ready),
    .st_req       (st_req),
    .st_bank      (st_bank),
    .st_addr      (st_addr),
    .st_gnt       (st_gnt),
    .st_valid     (st_valid),
    .st_data      (st_data),
    .sw_valid     (sw_valid),
    .slope_valid  (slope_valid),
    .slope_last   (slope_last),
    .slope_data   (slope_data),
    .slope_ready  (slope_ready),
    .ev_record    (ev_record),
    .ev_rec_drop  (ev_rec_drop),
    .ev_slope_cut (ev_slope_cut)
  );

  // raw-frame path
  jw_raw_pipe u_raw_pipe (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (raw_in_valid),
    .in_data   (raw_in_data),
    .out_valid (raw_out_valid),
    .out_data  (raw_out_data)
  );

  // ring node, bridge and registers
  wire        br_start;
  wire        br_write;
  wire [15:0] br_addr;
  wire [63:0] br_wdata;
  wire        br_done;
  wire        br_error;
  wire [63:0] br_rdata;
  wire        br_core_ready;
  wire        acc_valid;
  wire        acc_write;
  wire [15:0] acc_addr;
  wire [63:0] acc_wdata;
  wire        acc_done;
  wire        acc_error;
  wire [63:0] acc_rdata;

  jw_ring_node #(
    .NODE_ID (NODE_ID)
  ) u_ring_node (
    .clk            (clk_ring),
    .rst_n          (ring_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .br_start       (br_start),
    .br_write       (br_write),
    .br_addr        (br_addr),
    .br_wdata       (br_wdata),
    .br_done        (br_done),
    .br_error       (br_error),
    .br_rdata       (br_rdata),
    .br_core_ready  (br_core_ready)
  );

  jw_ring_bridge u_ring_bridge (
    .clk_ring        (clk_ring),
    .rst_ring_n      (ring_rst_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_n),
    .scan_en         (scan_en),
    .ring_start      (br_start),
    .ring_write      (br_write),
    .ring_addr       (br_addr),
    .ring_wdata      (br_wdata),
    .ring_done       (br_done),
    .ring_error      (br_error),
    .ring_rdata      (br_rdata),
    .ring_core_ready (br_core_ready),
    .acc_valid       (acc_valid),
    .acc_write       (acc_write),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_done        (acc_done),
    .acc_error       (acc_error),
    .acc_rdata       (acc_rdata)
  );

  jw_config_regs #(
    .MODES (MODES)
  ) u_config_regs (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_error      (acc_error),
    .acc_rdata      (acc_rdata),
    .cfg_x0         (cfg_x0),
    .cfg_y0         (cfg_y0),
    .cfg_px         (cfg_px),
    .cfg_py         (cfg_py),
    .cfg_nx         (cfg_nx),
    .cfg_ny         (cfg_ny),
    .cfg_grid_ok    (cfg_grid_ok),
    .ev_short_frame (ev_short_frame),
    .ev_long_frame  (ev_long_frame),
    .ev_drop_beat   (ev_drop_beat),
    .ev_grid_error  (ev_grid_error),
    .ev_record      (ev_record),
    .ev_rec_drop    (ev_rec_drop),
    .ev_slope_cut   (ev_slope_cut),
    .hb_start       (hb_start),
    .hb_target      (hb_target),
    .hb_addr        (hb_addr),
    .hb_we          (hb_we),
    .hb_wdata       (hb_wdata),
    .tbl_hb_done    (tbl_hb_done),
    .tbl_hb_rdata   (tbl_hb_rdata),
    .slp_hb_done    (slp_hb_done),
    .slp_hb_rdata   (slp_hb_rdata),
    .mac_hb_done    (mac_hb_done),
    .mac_hb_rdata   (mac_hb_rdata)
  );

endmodule
