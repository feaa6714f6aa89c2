module jw_segment_reduce (
  input              clk,
  input              rst_n,

  input      [255:0] lane_v,
  input      [351:0] lane_w,
  input      [31:0]  lane_side,

  input              seg_even_valid,
  input      [3:0]   seg_even_col,
  input              seg_even_load,
  input              seg_even_close,
  input              seg_even_final,
  input              seg_odd_valid,
  input      [3:0]   seg_odd_col,
  input              seg_odd_load,
  input              seg_odd_close,
  input              seg_odd_final,
  input      [5:0]   seg_ly,
  input      [4:0]   seg_row,

  output reg         acc_even_valid,
  output reg [3:0]   acc_even_col,
  output reg         acc_even_load,
  output reg         acc_even_close,
  output reg         acc_even_final,
  output reg [19:0]  acc_even_i,
  output reg [25:0]  acc_even_sx,
  output reg [25:0]  acc_even_sy,
  output reg         acc_odd_valid,
  output reg [3:0]   acc_odd_col,
  output reg         acc_odd_load,
  output reg         acc_odd_close,
  output reg         acc_odd_final,
  output reg [19:0]  acc_odd_i,
  output reg [25:0]  acc_odd_sx,
  output reg [25:0]  acc_odd_sy,
  output reg [4:0]   acc_row
);

  // lane shares by side
  wire [255:0] even_v;
  wire [351:0] even_w;
  wire [255:0] odd_v;
  wire [351:0] odd_w;

  genvar lane;
  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : g_lane
      wire take_even = lane_side[2*lane] & ~lane_side[2*lane+1];
      wire take_odd = lane_side[2*lane+1] & ~lane_side[2*lane];

      assign even_v[16*lane+15:16*lane] = take_even ? lane_v[16*lane+15:16*lane] : 16'd0;
      assign even_w[22*lane+21:22*lane] = take_even ? lane_w[22*lane+21:22*lane] : 22'd0;
      assign odd_v[16*lane+15:16*lane] = take_odd ? lane_v[16*lane+15:16*lane] : 16'd0;
      assign odd_w[22*lane+21:22*lane] = take_odd ? lane_w[22*lane+21:22*lane] : 22'd0;
    end
  endgenerate

  // group sums of four lanes (s5)
  genvar group;
  generate
    for (group = 0; group < 4; group = group + 1) begin : g_group
      reg [17:0] even_v_part;
      reg [23:0] even_w_part;
      reg [17:0] odd_v_part;
      reg [23:0] odd_w_part;

      always @(posedge clk) begin
        even_v_part <= {2'b00, even_v[64*group+15:64*group]}
                     + {2'b00, even_v[64*group+31:64*group+16]}
                     + {2'b00, even_v[64*group+47:64*group+32]}
                     + {2'b00, even_v[64*group+63:64*group+48]};
        even_w_part <= {2'b00, even_w[88*group+21:88*group]}
                     + {2'b00, even_w[88*group+43:88*group+22]}
                     + {2'b00, even_w[88*group+65:88*group+44]}
                     + {2'b00, even_w[88*group+87:88*group+66]};
        odd_v_part <= {2'b00, odd_v[64*group+15:64*group]}
                    + {2'b00, odd_v[64*group+31:64*group+16]}
                    + {2'b00, odd_v[64*group+47:64*group+32]}
                    + {2'b00, odd_v[64*group+63:64*group+48]};
        odd_w_part <= {2'b00, odd_w[88*group+21:88*group]}
                    + {2'b00, odd_w[88*group+43:88*group+22]}
                    + {2'b00, odd_w[88*group+65:88*group+44]}
                    + {2'b00, odd_w[88*group+87:88*group+66]};
      end
    end
  endgenerate

  // segment sums (s6)
  reg [19:0] even_i_s6;
  reg [25:0] even_sx_s6;
  reg [19:0] odd_i_s6;
  reg [25:0] odd_sx_s6;

  always @(posedge clk) begin
    even_i_s6 <= {2'b00, g_group[0].even_v_part} + {2'b00, g_group[1].even_v_part}
               + {2'b00, g_group[2].even_v_part} + {2'b00, g_group[3].even_v_part};
    even_sx_s6 <= {2'b00, g_group[0].even_w_part} + {2'b00, g_group[1].even_w_part}
                + {2'b00, g_group[2].even_w_part} + {2'b00, g_group[3].even_w_part};
    odd_i_s6 <= {2'b00, g_group[0].odd_v_part} + {2'b00, g_group[1].odd_v_part}
              + {2'b00, g_group[2].odd_v_part} + {2'b00, g_group[3].odd_v_part};
    odd_sx_s6 <= {2'b00, g_group[0].odd_w_part} + {2'b00, g_group[1].odd_w_part}
               + {2'b00, g_group[2].odd_w_part} + {2'b00, g_group[3].odd_w_part};
  end

  // moments (s7), each product split in halves so that every copy of ly serves ten bits
  reg [5:0] ly_s6_c0;
  reg [5:0] ly_s6_c1;
  reg [5:0] ly_s6_c2;
  reg [5:0] ly_s6_c3;

  wire [15:0] even_sy_low = even_i_s6[9:0] * ly_s6_c0;
  wire [15:0] even_sy_high = even_i_s6[19:10] * ly_s6_c1;
  wire [15:0] odd_sy_low = odd_i_s6[9:0] * ly_s6_c2;
  wire [15:0] odd_sy_high = odd_i_s6[19:10] * ly_s6_c3;

  always @(posedge clk) begin
    acc_even_i <= even_i_s6;
    acc_even_sx <= even_sx_s6;
    acc_even_sy <= {even_sy_high, 10'd0} + {10'd0, even_sy_low};
    acc_odd_i <= odd_i_s6;
    acc_odd_sx <= odd_sx_s6;
    acc_odd_sy <= {odd_sy_high, 10'd0} + {10'd0, odd_sy_low};
  end

  // segment control, from s2 to s7
  reg [3:0] even_flags_s3;
  reg [3:0] even_flags_s4;
  reg [3:0] even_flags_s5;
  reg [3:0] even_flags_s6;
  reg [3:0] odd_flags_s3;
  reg [3:0] odd_flags_s4;
  reg [3:0] odd_flags_s5;
  reg [3:0] odd_flags_s6;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_flags_s3 <= 4'd0;
      even_flags_s4 <= 4'd0;
      even_flags_s5 <= 4'd0;
      even_flags_s6 <= 4'd0;
      odd_flags_s3 <= 4'd0;
      odd_flags_s4 <= 4'd0;
      odd_flags_s5 <= 4'd0;
      odd_flags_s6 <= 4'd0;
      acc_even_valid <= 1'b0;
      acc_even_load <= 1'b0;
      acc_even_close <= 1'b0;
      acc_even_final <= 1'b0;
      acc_odd_valid <= 1'b0;
      acc_odd_load <= 1'b0;
      acc_odd_close <= 1'b0;
      acc_odd_final <= 1'b0;
    end else begin
      even_flags_s3 <= {seg_even_valid, seg_even_load, seg_even_close, seg_even_final};
      even_flags_s4 <= even_flags_s3;
      even_flags_s5 <= even_flags_s4;
      even_flags_s6 <= even_flags_s5;
      odd_flags_s3 <= {seg_odd_valid, seg_odd_load, seg_odd_close, seg_odd_final};
      odd_flags_s4 <= odd_flags_s3;
      odd_flags_s5 <= odd_flags_s4;
      odd_flags_s6 <= odd_flags_s5;
      acc_even_valid <= even_flags_s6[3];
      acc_even_load <= even_flags_s6[2];
      acc_even_close <= even_flags_s6[1];
      acc_even_final <= even_flags_s6[0];
      acc_odd_valid <= odd_flags_s6[3];
      acc_odd_load <= odd_flags_s6[2];
      acc_odd_close <= odd_flags_s6[1];
      acc_odd_final <= odd_flags_s6[0];
    end
  end

  reg [3:0] even_col_s3;
  reg [3:0] even_col_s4;
  reg [3:0] even_col_s5;
  reg [3:0] even_col_s6;
  reg [3:0] odd_col_s3;
  reg [3:0] odd_col_s4;
  reg [3:0] odd_col_s5;
  reg [3:0] odd_col_s6;
  reg [5:0] ly_s3;
  reg [5:0] ly_s4;
  reg [5:0] ly_s5;
  reg [4:0] row_s3;
  reg [4:0] row_s4;
  reg [4:0] row_s5;
  reg [4:0] row_s6;

  always @(posedge clk) begin
    even_col_s3 <= seg_even_col;
    even_col_s4 <= even_col_s3;
    even_col_s5 <= even_col_s4;
    even_col_s6 <= even_col_s5;
    acc_even_col <= even_col_s6;
    odd_col_s3 <= seg_odd_col;
    odd_col_s4 <= odd_col_s3;
    odd_col_s5 <= odd_col_s4;
    odd_col_s6 <= odd_col_s5;
    acc_odd_col <= odd_col_s6;
    ly_s3 <= seg_ly;
    ly_s4 <= ly_s3;
    ly_s5 <= ly_s4;
    ly_s6_c0 <= ly_s5;
    ly_s6_c1 <= ly_s5;
    ly_s6_c2 <= ly_s5;
    ly_s6_c3 <= ly_s5;
    row_s3 <= seg_row;
    row_s4 <= row_s3;
    row_s5 <= row_s4;
    row_s6 <= row_s5;
    acc_row <= row_s6;
  end

endmodule
