module jw_slope_unit (
  input             clk,
  input             rst_n,
  input             scan_en,

  input             drain_even_valid,
  input      [4:0]  drain_even_row,
  input      [4:0]  drain_even_col,
  input             drain_odd_valid,
  input      [4:0]  drain_odd_row,
  input      [4:0]  drain_odd_col,

  output reg        ref_req,
  output reg        ref_bank,
  output reg [8:0]  ref_addr,
  input             ref_valid,
  input      [63:0] ref_data,

  input             div_valid,
  input             div_is_y,
  input      [15:0] div_quotient,
  input             div_zero,
  input      [27:0] div_intensity,
  input      [4:0]  div_row,
  input      [4:0]  div_col,
  input             div_final,

  output reg        sw_valid,
  output reg        sw_bank,
  output reg [8:0]  sw_addr,
  output reg [63:0] sw_data,
  output reg        sw_final
);

  // reference request
  wire       drain_valid;
  wire [4:0] drain_row;
  wire [4:0] drain_col;

  // the banks hold their drain words at zero outside their valid cycle and never drain together,
  // so an or merges them and the valid flags drive no select
  assign drain_valid = drain_even_valid | drain_odd_valid;
  assign drain_row = drain_even_row | drain_odd_row;
  assign drain_col = drain_even_col | drain_odd_col;

  // a gate in front of registers with a reset also opens while the reset is asserted, because a
  // reset that is low from time zero has no falling edge in a two-state simulator
  wire reset_active = ~rst_n;
  wire ref_clk;

  jw_clock_gate u_cg_ref (
    .clk     (clk),
    .enable  (drain_valid | reset_active),
    .scan_en (scan_en),
    .gclk    (ref_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ref_req <= 1'b0;
    else
      ref_req <= drain_valid;
  end

  always @(posedge ref_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_bank <= 1'b0;
      ref_addr <= 9'd0;
    end else begin
      ref_bank <= drain_col[0];
      ref_addr <= {drain_row, drain_col[4:1]};
    end
  end

  // reference queue: Rx, Ry and the valid bit
  reg  [32:0] ref_entry [0:3];
  reg  [1:0]  write_pointer;
  reg  [1:0]  read_pointer;
  wire        take_x;
  wire        take_y;

  assign take_x = div_valid & ~div_is_y;
  assign take_y = div_valid & div_is_y;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      if (ref_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (take_x) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
      localparam [1:0] INDEX = entry;
      wire entry_clk;

      jw_clock_gate u_cg_entry (
        .clk     (clk),
        .enable  (ref_valid & (write_pointer == INDEX)),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        ref_entry[entry] <= ref_data[48:16];
      end
    end
  endgenerate

  // x quotient and the window's reference, held for the y cycle
  // both load every cycle, and the queue pops on the x result, so the y cycle starts from registers
  reg [15:0] quotient_x;
  reg [32:0] reference;

  always @(posedge clk) begin
    quotient_x <= div_quotient;
    reference <= ref_entry[read_pointer];
  end

  // slopes
  wire [17:0] slope_x;
  wire [17:0] slope_y;
  wire        word_kept;

  assign slope_x = {2'b00, quotient_x} - {2'b00, reference[15:0]};
  assign slope_y = {2'b00, div_quotient} - {2'b00, reference[31:16]};
  assign word_kept = reference[32] & ~div_zero;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sw_valid <= 1'b0;
      sw_final <= 1'b0;
    end else begin
      sw_valid <= take_y;
      sw_final <= take_y & div_final;
    end
  end

  wire write_clk;

  jw_clock_gate u_cg_write (
    .clk     (clk),
    .enable  (take_y | reset_active),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      sw_bank <= 1'b0;
      sw_addr <= 9'd0;
    end else begin
      sw_bank <= div_col[0];
      sw_addr <= {div_row, div_col[4:1]};
    end
  end

  always @(posedge clk) begin
    sw_data <= word_kept ? {div_intensity, slope_y, slope_x} : 64'd0;
  end

endmodule
