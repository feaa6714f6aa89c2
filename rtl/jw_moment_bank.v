module jw_moment_bank #(
  parameter PARITY = 0
) (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             in_valid,
  input      [3:0]  in_col,
  input             in_load,
  input             in_close,
  input             in_final,
  input      [4:0]  in_row,
  input      [19:0] in_i,
  input      [25:0] in_sx,
  input      [25:0] in_sy,
  output reg        drain_valid,
  output reg [27:0] drain_i,
  output reg [33:0] drain_sx,
  output reg [33:0] drain_sy,
  output reg [4:0]  drain_row,
  output reg [4:0]  drain_col,
  output reg        drain_final
);

  localparam [0:0] PARITY_BIT = PARITY;

  // column decode in two halves; the valid and load flags enter the low half only, which keeps
  // each of them at four loads
  wire [3:0] low_write;
  wire [3:0] low_held;
  wire [3:0] high_hit;

  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : g_part
      localparam [1:0] PART = part;

      assign low_write[part] = in_valid & (in_col[1:0] == PART);
      assign low_held[part] = ~in_load & (in_col[1:0] == PART);
      assign high_hit[part] = in_col[3:2] == PART;
    end
  endgenerate

  wire [15:0] column_write;
  wire [15:0] column_held;

  wire [16*28-1:0] entry_i;
  wire [16*34-1:0] entry_sx;
  wire [16*34-1:0] entry_sy;

  wire [27:0] sum_i;
  wire [33:0] sum_sx;
  wire [33:0] sum_sy;

  genvar entry;
  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
      localparam [3:0] INDEX = entry;
      wire entry_clk;
      reg [27:0] total_i;
      reg [33:0] total_sx;
      reg [33:0] total_sy;

      assign column_write[entry] = low_write[INDEX[1:0]] & high_hit[INDEX[3:2]];
      assign column_held[entry] = low_held[INDEX[1:0]] & high_hit[INDEX[3:2]];

      jw_clock_gate u_cg_entry (
        .clk     (clk),
        .enable  (column_write[entry]),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        total_i <= sum_i;
        total_sx <= sum_sx;
        total_sy <= sum_sy;
      end

      assign entry_i[28*entry+27:28*entry] = total_i;
      assign entry_sx[34*entry+33:34*entry] = total_sx;
      assign entry_sy[34*entry+33:34*entry] = total_sy;
    end
  endgenerate

  // shared read and add
  reg [27:0] held_i;
  reg [33:0] held_sx;
  reg [33:0] held_sy;
  integer k;

  always @(*) begin
    held_i = 28'd0;
    held_sx = 34'd0;
    held_sy = 34'd0;
    for (k = 0; k < 16; k = k + 1) begin
      held_i = held_i | ({28{column_held[k]}} & entry_i[28*k +: 28]);
      held_sx = held_sx | ({34{column_held[k]}} & entry_sx[34*k +: 34]);
      held_sy = held_sy | ({34{column_held[k]}} & entry_sy[34*k +: 34]);
    end
  end

  assign sum_i = held_i + {8'd0, in_i};
  assign sum_sx = held_sx + {8'd0, in_sx};
  assign sum_sy = held_sy + {8'd0, in_sy};

  // drain (s8)
  wire drain_enable = in_valid & in_close;
  wire drain_clk;

  // the drain words are zero outside their valid cycle, so the divider
  // merges both banks with an or and no wide select
  jw_clock_gate u_cg_drain (
    .clk     (clk),
    .enable  (drain_enable | drain_valid),
    .scan_en (scan_en),
    .gclk    (drain_clk)
  );

  always @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_i <= 28'd0;
      drain_sx <= 34'd0;
      drain_sy <= 34'd0;
      drain_row <= 5'd0;
      drain_col <= 5'd0;
    end else if (drain_enable) begin
      drain_i <= sum_i;
      drain_sx <= sum_sx;
      drain_sy <= sum_sy;
      drain_row <= in_row;
      drain_col <= {in_col, PARITY_BIT};
    end else begin
      drain_i <= 28'd0;
      drain_sx <= 34'd0;
      drain_sy <= 34'd0;
      drain_row <= 5'd0;
      drain_col <= 5'd0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_final <= 1'b0;
    end else begin
      drain_valid <= drain_enable;
      drain_final <= drain_enable & in_final;
    end
  end

endmodule
