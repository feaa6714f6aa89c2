module jw_pixel_lane #(
  parameter LANE = 0
) (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             pix_valid,
  input      [15:0] pix_in,
  input      [6:0]  beat_x,
  input             even_valid,
  input      [10:0] even_base,
  input             odd_valid,
  input      [10:0] odd_base,
  input      [15:0] thr_even,
  input      [15:0] thr_odd,
  output reg [15:0] lane_v,
  output reg [21:0] lane_w,
  output reg [1:0]  lane_side
);

  localparam [3:0] LANE_X = LANE;

  // input register (s0) and delay to s2
  wire pixel_clk;

  jw_clock_gate u_cg_pixel (
    .clk     (clk),
    .enable  (pix_valid),
    .scan_en (scan_en),
    .gclk    (pixel_clk)
  );

  reg [15:0] pixel_s0;
  reg [15:0] pixel_s1;
  reg [15:0] pixel_s2;

  always @(posedge pixel_clk) begin
    pixel_s0 <= pix_in;
  end

  always @(posedge clk) begin
    pixel_s1 <= pixel_s0;
    pixel_s2 <= pixel_s1;
  end

  // window membership
  wire [10:0] x = {beat_x, LANE_X};
  wire [11:0] even_offset = {1'b0, x} - {1'b0, even_base};
  wire [11:0] odd_offset = {1'b0, x} - {1'b0, odd_base};
  wire        in_even = even_valid & (even_offset[11:6] == 6'd0);
  wire        in_odd = odd_valid & (odd_offset[11:6] == 6'd0);

  // value above the window's threshold
  wire [15:0] threshold = in_odd ? thr_odd : thr_even;
  wire [16:0] excess = {1'b0, pixel_s2} - {1'b0, threshold};
  wire [15:0] value = ((in_even | in_odd) & ~excess[16]) ? excess[15:0] : 16'd0;

  wire [5:0] local_x = in_odd ? odd_offset[5:0] : even_offset[5:0];

  // value stage (s3), lx twice for the two halves of the product
  reg [15:0] value_s3;
  reg [5:0]  local_x_s3_c0;
  reg [5:0]  local_x_s3_c1;
  reg [1:0]  side_s3;

  always @(posedge clk) begin
    value_s3 <= value;
    local_x_s3_c0 <= local_x;
    local_x_s3_c1 <= local_x;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_s3 <= 2'b00;
      lane_side <= 2'b00;
    end else begin
      side_s3 <= {in_odd, in_even};
      lane_side <= side_s3;
    end
  end

  // weight stage (s4)
  wire [13:0] weight_low = value_s3[7:0] * local_x_s3_c0;
  wire [13:0] weight_high = value_s3[15:8] * local_x_s3_c1;

  always @(posedge clk) begin
    lane_v <= value_s3;
    lane_w <= {weight_high, 8'd0} + {8'd0, weight_low};
  end

endmodule
