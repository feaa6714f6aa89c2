module jw_sram_512x64 (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             en,
  input             we,
  input      [8:0]  addr,
  input      [63:0] wdata,
  output reg [63:0] rdata,
  output reg        rvalid
);

  wire [63:0] dout;
  wire        read;
  reg         read_q;
  wire        capture_clk;

  assign read = en & ~we;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      read_q <= read;
      rvalid <= read_q;
    end
  end

  // read data is captured beside the pins with nothing in front of it
  jw_clock_gate u_cg_capture (
    .clk     (clk),
    .enable  (read_q),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always @(posedge capture_clk) begin
    rdata <= dout;
  end

endmodule
