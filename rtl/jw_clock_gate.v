module jw_clock_gate (
  input  clk,
  input  enable,
  input  scan_en,
  output gclk
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gclk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (scan_en)
  );

endmodule
