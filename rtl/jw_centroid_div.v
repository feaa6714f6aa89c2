module jw_centroid_div (
  input             clk,
  input             rst_n,
  input             scan_en,

  input             drain_even_valid,
  input      [27:0] drain_even_i,
  input      [33:0] drain_even_sx,
  input      [33:0] drain_even_sy,
  input      [4:0]  drain_even_row,
  input      [4:0]  drain_even_col,
  input             drain_even_final,
  input             drain_odd_valid,
  input      [27:0] drain_odd_i,
  input      [33:0] drain_odd_sx,
  input      [33:0] drain_odd_sy,
  input      [4:0]  drain_odd_row,
  input      [4:0]  drain_odd_col,
  input             drain_odd_final,

  output reg        div_valid,
  output reg        div_is_y,
  output reg [15:0] div_quotient,
  output reg        div_zero,
  output reg [27:0] div_intensity,
  output reg [4:0]  div_row,
  output reg [4:0]  div_col,
  output reg        div_final
);

  // two restoring steps: {quotient bits, remainder}
  function [29:0] divide_step;
    input [27:0] remainder;
    input [1:0]  bits;
    input [27:0] divisor;
    reg   [29:0] first;
    reg   [27:0] middle;
    reg   [29:0] second;
    reg   [27:0] last;
    begin
      first = {1'b0, remainder, bits[1]} - {2'b00, divisor};
      middle = first[29] ? {remainder[26:0], bits[1]} : first[27:0];
      second = {1'b0, middle, bits[0]} - {2'b00, divisor};
      last = second[29] ? {middle[26:0], bits[0]} : second[27:0];
      divide_step = {~first[29], ~second[29], last};
    end
  endfunction

  // window capture
  wire drain_valid;
  wire window_clk;

  // the banks hold their drain words at zero outside the valid cycle
  assign drain_valid = drain_even_valid | drain_odd_valid;

  jw_clock_gate u_cg_window (
    .clk     (clk),
    .enable  (drain_valid),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  reg [27:0] window_i;
  reg [33:0] window_sx;
  reg [33:0] window_sy;

  always @(posedge window_clk) begin
    window_i <= drain_even_i | drain_odd_i;
    window_sx <= drain_even_sx | drain_odd_sx;
    window_sy <= drain_even_sy | drain_odd_sy;
  end

  reg [4:0] window_row;
  reg [4:0] window_col;
  reg       window_final;
  reg       window_zero;

  always @(posedge clk) begin
    if (drain_valid) begin
      window_row <= drain_even_row | drain_odd_row;
      window_col <= drain_even_col | drain_odd_col;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_final <= 1'b0;
      window_zero <= 1'b0;
    end else if (drain_valid) begin
      window_final <= drain_even_final | drain_odd_final;
      window_zero <= ~|(drain_even_i | drain_odd_i);
    end
  end

  // issue x, then y
  reg issue_x;
  reg issue_y;
  reg select_y_c0;
  reg select_y_c1;
  reg select_y_c2;
  reg select_y_c3;
  reg select_y_c4;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_x <= 1'b0;
      issue_y <= 1'b0;
      select_y_c0 <= 1'b0;
      select_y_c1 <= 1'b0;
      select_y_c2 <= 1'b0;
      select_y_c3 <= 1'b0;
      select_y_c4 <= 1'b0;
    end else begin
      issue_x <= drain_valid;
      issue_y <= issue_x;
      select_y_c0 <= issue_x;
      select_y_c1 <= issue_x;
      select_y_c2 <= issue_x;
      select_y_c3 <= issue_x;
      select_y_c4 <= issue_x;
    end
  end

  wire [33:0] dividend;

  assign dividend[33:27] = select_y_c0 ? window_sy[33:27] : window_sx[33:27];
  assign dividend[26:20] = select_y_c1 ? window_sy[26:20] : window_sx[26:20];
  assign dividend[19:13] = select_y_c2 ? window_sy[19:13] : window_sx[19:13];
  assign dividend[12:6] = select_y_c3 ? window_sy[12:6] : window_sx[12:6];
  assign dividend[5:0] = select_y_c4 ? window_sy[5:0] : window_sx[5:0];

  // stage chains, index 0 is the issue
  wire [8*28-1:0] remainder_chain;
  wire [8*28-1:0] divisor_chain;
  wire [55:0]     quotient_chain;
  wire [7:0]      valid_chain;
  wire [7:0]      is_y_chain;
  wire [7:0]      zero_chain;
  wire [7:0]      final_chain;
  wire [8*5-1:0]  row_chain;
  wire [8*5-1:0]  col_chain;
  wire [3:0]      low_first;
  wire [1:0]      low_second;

  // the first remainder is S / 64; S[5:0] and ten zeros follow
  assign remainder_chain[27:0] = dividend[33:6];
  assign divisor_chain[27:0] = window_i;
  assign valid_chain[0] = issue_x | issue_y;
  assign is_y_chain[0] = issue_y;
  assign zero_chain[0] = window_zero;
  assign final_chain[0] = window_final;
  assign row_chain[4:0] = window_row;
  assign col_chain[4:0] = window_col;

  genvar stage;
  generate
    for (stage = 1; stage < 8; stage = stage + 1) begin : g_stage
      wire [27:0] remainder_in;
      wire [27:0] divisor_in;
      wire [1:0]  bits;
      wire [29:0] step;
      wire [1:0]  quotient_bits;
      wire        stage_clk;

      assign remainder_in = remainder_chain[28*stage-1:28*(stage-1)];
      assign divisor_in = divisor_chain[28*stage-1:28*(stage-1)];

      if (stage == 1) begin : g_bits
        assign bits = dividend[5:4];
      end else if (stage == 2) begin : g_bits
        assign bits = low_first[3:2];
      end else if (stage == 3) begin : g_bits
        assign bits = low_second;
      end else begin : g_bits
        assign bits = 2'b00;
      end

      assign step = divide_step(remainder_in, bits, divisor_in);
      assign quotient_bits = step[29:28] & {2{~zero_chain[stage-1]}};

      jw_clock_gate u_cg_stage (
        .clk     (clk),
        .enable  (valid_chain[stage-1]),
        .scan_en (scan_en),
        .gclk    (stage_clk)
      );

      reg [27:0]        remainder;
      reg [27:0]        divisor;
      reg [2*stage-1:0] quotient;

      always @(posedge stage_clk) begin
        remainder <= step[27:0];
        divisor <= divisor_in;
      end

      if (stage == 1) begin : g_quotient
        always @(posedge stage_clk) begin
          quotient <= quotient_bits;
        end
      end else begin : g_quotient
        always @(posedge stage_clk) begin
          quotient <= {quotient_chain[stage*(stage-1)-1:(stage-1)*(stage-2)], quotient_bits};
        end
      end

      // dividend bits still to come
      if (stage == 1) begin : g_low
        reg [3:0] low;

        always @(posedge stage_clk) begin
          low <= dividend[3:0];
        end

        assign low_first = low;
      end else if (stage == 2) begin : g_low
        reg [1:0] low;

        always @(posedge stage_clk) begin
          low <= low_first[1:0];
        end

        assign low_second = low;
      end

      reg       valid;
      reg       is_y;
      reg       zero;
      reg       last_window;
      reg [4:0] row;
      reg [4:0] col;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid <= 1'b0;
          is_y <= 1'b0;
          zero <= 1'b0;
          last_window <= 1'b0;
        end else begin
          valid <= valid_chain[stage-1];
          is_y <= is_y_chain[stage-1];
          zero <= zero_chain[stage-1];
          last_window <= final_chain[stage-1];
        end
      end

      always @(posedge clk) begin
        row <= row_chain[5*stage-1:5*(stage-1)];
        col <= col_chain[5*stage-1:5*(stage-1)];
      end

      assign remainder_chain[28*stage+27:28*stage] = remainder;
      assign divisor_chain[28*stage+27:28*stage] = divisor;
      assign quotient_chain[stage*(stage-1)+2*stage-1:stage*(stage-1)] = quotient;
      assign valid_chain[stage] = valid;
      assign is_y_chain[stage] = is_y;
      assign zero_chain[stage] = zero;
      assign final_chain[stage] = last_window;
      assign row_chain[5*stage+4:5*stage] = row;
      assign col_chain[5*stage+4:5*stage] = col;
    end
  endgenerate

  // last stage drives the outputs
  wire [29:0] last_step;
  wire        output_clk;

  assign last_step = divide_step(remainder_chain[223:196], 2'b00, divisor_chain[223:196]);

  jw_clock_gate u_cg_output (
    .clk     (clk),
    .enable  (valid_chain[7]),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always @(posedge output_clk) begin
    div_quotient <= {quotient_chain[55:42], last_step[29:28] & {2{~zero_chain[7]}}};
    div_intensity <= divisor_chain[223:196];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_valid <= 1'b0;
      div_is_y <= 1'b0;
      div_zero <= 1'b0;
      div_final <= 1'b0;
    end else begin
      div_valid <= valid_chain[7];
      div_is_y <= is_y_chain[7];
      div_zero <= zero_chain[7];
      div_final <= final_chain[7];
    end
  end

  always @(posedge clk) begin
    div_row <= row_chain[39:35];
    div_col <= col_chain[39:35];
  end

endmodule
