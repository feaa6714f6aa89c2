module jw_raw_pipe (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          in_valid,
  input  [271:0] in_data,
  output         out_valid,
  output [271:0] out_data
);

  reg         entry_valid;
  reg [271:0] entry_data;
  reg         exit_valid;
  reg [271:0] exit_data;

  // valids
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      exit_valid <= 1'b0;
    end else begin
      entry_valid <= in_valid;
      exit_valid <= entry_valid;
    end
  end

  // west edge
  wire entry_gclk;

  jw_clock_gate u_cg_entry (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (entry_gclk)
  );

  always @(posedge entry_gclk) entry_data <= in_data;

  // east edge
  wire exit_gclk;

  jw_clock_gate u_cg_exit (
    .clk     (clk),
    .enable  (entry_valid),
    .scan_en (scan_en),
    .gclk    (exit_gclk)
  );

  always @(posedge exit_gclk) exit_data <= entry_data;

  assign out_valid = exit_valid;
  assign out_data = exit_data;

endmodule
