module jw_recon_ctrl (
  input             clk,
  input             rst_n,
  input             scan_en,

  input             sw_valid,
  input             sw_bank,
  input      [8:0]  sw_addr,
  input      [63:0] sw_data,
  input             sw_final,

  input      [5:0]  done_nx,
  input      [5:0]  done_ny,

  output reg        mac_rd,
  output reg [8:0]  mac_addr,
  output reg        mac_first,
  output reg        mac_last,
  output reg [1:0]   mac_slope_valid,
  output reg [143:0] mac_slope,
  output reg        recon_done,

  input             st_req,
  input             st_bank,
  input      [8:0]  st_addr,
  output            st_gnt,
  output            st_valid,
  output     [63:0] st_data,

  input             hb_start,
  input      [3:0]  hb_target,
  input      [8:0]  hb_addr,
  input             hb_we,
  input      [63:0] hb_wdata,
  output            hb_done,
  output     [63:0] hb_rdata
);

  // sequence state, local copies of the mac_* outputs
  reg       seq_busy;
  reg [4:0] seq_slot;
  reg [8:0] seq_addr;
  reg       seq_read;
  reg       seq_last;
  reg [4:0] last_row;
  reg [5:0] grid_nx;

  wire       seq_start;
  wire       seq_end;
  wire       busy_next;
  wire [4:0] slot_next;
  wire [8:0] addr_next;
  wire       read_next;
  wire       last_next;

  assign seq_start = sw_valid & sw_final;
  assign seq_end = seq_read & seq_last;
  assign busy_next = seq_start | (seq_busy & ~seq_end);
  assign slot_next = seq_start ? 5'd0 : seq_slot + 5'd1;
  assign addr_next = seq_start ? 9'd0 : seq_addr + {8'd0, seq_read};
  assign read_next = busy_next & (slot_next != 5'd31);
  assign last_next = read_next & ~seq_start & (addr_next == {last_row, 4'hf});

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_busy <= 1'b0;
      seq_slot <= 5'd0;
      seq_addr <= 9'd0;
      seq_read <= 1'b0;
      seq_last <= 1'b0;
      last_row <= 5'd0;
      grid_nx <= 6'd0;
      mac_rd <= 1'b0;
      mac_addr <= 9'd0;
      mac_first <= 1'b0;
      mac_last <= 1'b0;
      recon_done <= 1'b0;
    end else begin
      seq_busy <= busy_next;
      seq_slot <= slot_next;
      seq_addr <= addr_next;
      seq_read <= read_next;
      seq_last <= last_next;
      mac_rd <= read_next;
      mac_addr <= addr_next;
      mac_first <= read_next & (addr_next == 9'd0);
      mac_last <= last_next;
      recon_done <= seq_end;
      if (seq_start) begin
        last_row <= done_ny[4:0] - 5'd1;
        grid_nx <= done_nx;
      end
    end
  end

  // host access, targets 2 and 3
  // slope words are read-only, so hb_we and hb_wdata are never used
  reg       host_pending;
  reg       host_bank;
  reg [8:0] host_addr;

  wire host_start;
  wire write_even;
  wire write_odd;
  wire host_even;
  wire host_odd;
  wire stream_even;
  wire stream_odd;

  assign host_start = hb_start & (hb_target[3:1] == 3'b001);
  assign write_even = sw_valid & ~sw_bank;
  assign write_odd = sw_valid & sw_bank;
  assign host_even = host_pending & ~host_bank & ~write_even & ~seq_read;
  assign host_odd = host_pending & host_bank & ~write_odd & ~seq_read;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_bank <= 1'b0;
      host_addr <= 9'd0;
    end else begin
      if (host_start) begin
        host_pending <= 1'b1;
        host_bank <= hb_target[0];
        host_addr <= hb_addr;
      end else if (host_even | host_odd) begin
        host_pending <= 1'b0;
      end
    end
  end

  // stream takes what is left
  assign stream_even = st_req & ~st_bank & ~write_even & ~seq_read & ~(host_pending & ~host_bank);
  assign stream_odd = st_req & st_bank & ~write_odd & ~seq_read & ~(host_pending & host_bank);
  assign st_gnt = stream_even | stream_odd;

  // bank ports
  wire        even_en;
  wire [8:0]  even_addr;
  wire [63:0] even_rdata;
  wire        even_rvalid;
  wire        odd_en;
  wire [8:0]  odd_addr;
  wire [63:0] odd_rdata;
  wire        odd_rvalid;

  assign even_en = write_even | seq_read | host_even | stream_even;
  assign even_addr = write_even ? sw_addr : seq_read ? seq_addr : host_even ? host_addr : st_addr;
  assign odd_en = write_odd | seq_read | host_odd | stream_odd;
  assign odd_addr = write_odd ? sw_addr : seq_read ? seq_addr : host_odd ? host_addr : st_addr;

  jw_sram_512x64 u_bank_even (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (even_en),
    .we      (write_even),
    .addr    (even_addr),
    .wdata   (sw_data),
    .rdata   (even_rdata),
    .rvalid  (even_rvalid)
  );

  jw_sram_512x64 u_bank_odd (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (odd_en),
    .we      (write_odd),
    .addr    (odd_addr),
    .wdata   (sw_data),
    .rdata   (odd_rdata),
    .rvalid  (odd_rvalid)
  );

  // read returns, two cycles after the request
  reg read_d1;
  reg read_d2;
  reg keep_even_d1;
  reg keep_odd_d1;
  reg host_even_d1;
  reg host_odd_d1;
  reg stream_valid_d1;
  reg stream_even_d1;
  reg stream_odd_d1;
  reg stream_valid_d2;

  // each select below feeds 36 or 64 gates, so it is cloned to keep every copy at 16 loads or fewer
  reg keep_even_c0;
  reg keep_even_c1;
  reg keep_even_c2;
  reg keep_odd_c0;
  reg keep_odd_c1;
  reg keep_odd_c2;
  reg host_even_c0;
  reg host_even_c1;
  reg host_even_c2;
  reg host_even_c3;
  reg host_odd_c0;
  reg host_odd_c1;
  reg host_odd_c2;
  reg host_odd_c3;
  reg stream_even_c0;
  reg stream_even_c1;
  reg stream_even_c2;
  reg stream_even_c3;
  reg stream_odd_c0;
  reg stream_odd_c1;
  reg stream_odd_c2;
  reg stream_odd_c3;
  reg host_done;

  wire keep_even;
  wire keep_odd;

  assign keep_even = {1'b0, seq_addr[3:0], 1'b0} < grid_nx;
  assign keep_odd = {1'b0, seq_addr[3:0], 1'b1} < grid_nx;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1 <= 1'b0;
      read_d2 <= 1'b0;
      keep_even_d1 <= 1'b0;
      keep_odd_d1 <= 1'b0;
      keep_even_c0 <= 1'b0;
      keep_even_c1 <= 1'b0;
      keep_even_c2 <= 1'b0;
      keep_odd_c0 <= 1'b0;
      keep_odd_c1 <= 1'b0;
      keep_odd_c2 <= 1'b0;
      host_even_d1 <= 1'b0;
      host_odd_d1 <= 1'b0;
      host_even_c0 <= 1'b0;
      host_even_c1 <= 1'b0;
      host_even_c2 <= 1'b0;
      host_even_c3 <= 1'b0;
      host_odd_c0 <= 1'b0;
      host_odd_c1 <= 1'b0;
      host_odd_c2 <= 1'b0;
      host_odd_c3 <= 1'b0;
      host_done <= 1'b0;
      stream_valid_d1 <= 1'b0;
      stream_even_d1 <= 1'b0;
      stream_odd_d1 <= 1'b0;
      stream_valid_d2 <= 1'b0;
      stream_even_c0 <= 1'b0;
      stream_even_c1 <= 1'b0;
      stream_even_c2 <= 1'b0;
      stream_even_c3 <= 1'b0;
      stream_odd_c0 <= 1'b0;
      stream_odd_c1 <= 1'b0;
      stream_odd_c2 <= 1'b0;
      stream_odd_c3 <= 1'b0;
    end else begin
      read_d1 <= seq_read;
      read_d2 <= read_d1;
      keep_even_d1 <= keep_even;
      keep_odd_d1 <= keep_odd;
      keep_even_c0 <= keep_even_d1;
      keep_even_c1 <= keep_even_d1;
      keep_even_c2 <= keep_even_d1;
      keep_odd_c0 <= keep_odd_d1;
      keep_odd_c1 <= keep_odd_d1;
      keep_odd_c2 <= keep_odd_d1;
      host_even_d1 <= host_even;
      host_odd_d1 <= host_odd;
      host_even_c0 <= host_even_d1;
      host_even_c1 <= host_even_d1;
      host_even_c2 <= host_even_d1;
      host_even_c3 <= host_even_d1;
      host_odd_c0 <= host_odd_d1;
      host_odd_c1 <= host_odd_d1;
      host_odd_c2 <= host_odd_d1;
      host_odd_c3 <= host_odd_d1;
      host_done <= host_even_d1 | host_odd_d1;
      stream_valid_d1 <= st_gnt;
      stream_even_d1 <= stream_even;
      stream_odd_d1 <= stream_odd;
      stream_valid_d2 <= stream_valid_d1;
      stream_even_c0 <= stream_even_d1;
      stream_even_c1 <= stream_even_d1;
      stream_even_c2 <= stream_even_d1;
      stream_even_c3 <= stream_even_d1;
      stream_odd_c0 <= stream_odd_d1;
      stream_odd_c1 <= stream_odd_d1;
      stream_odd_c2 <= stream_odd_d1;
      stream_odd_c3 <= stream_odd_d1;
    end
  end

  // host and stream data, straight from the bank registers
  assign hb_done = host_done;
  assign hb_rdata[15:0] = ({16{host_even_c0}} & even_rdata[15:0]) | ({16{host_odd_c0}} & odd_rdata[15:0]);
  assign hb_rdata[31:16] = ({16{host_even_c1}} & even_rdata[31:16]) | ({16{host_odd_c1}} & odd_rdata[31:16]);
  assign hb_rdata[47:32] = ({16{host_even_c2}} & even_rdata[47:32]) | ({16{host_odd_c2}} & odd_rdata[47:32]);
  assign hb_rdata[63:48] = ({16{host_even_c3}} & even_rdata[63:48]) | ({16{host_odd_c3}} & odd_rdata[63:48]);

  assign st_valid = stream_valid_d2;
  assign st_data[15:0] = ({16{stream_even_c0}} & even_rdata[15:0]) | ({16{stream_odd_c0}} & odd_rdata[15:0]);
  assign st_data[31:16] = ({16{stream_even_c1}} & even_rdata[31:16]) | ({16{stream_odd_c1}} & odd_rdata[31:16]);
  assign st_data[47:32] = ({16{stream_even_c2}} & even_rdata[47:32]) | ({16{stream_odd_c2}} & odd_rdata[47:32]);
  assign st_data[63:48] = ({16{stream_even_c3}} & even_rdata[63:48]) | ({16{stream_odd_c3}} & odd_rdata[63:48]);

  // slopes to the mode tiles, masked outside the grid
  wire [71:0] slope_next;
  wire        slope_clk;

  assign slope_next[11:0] = {12{keep_even_c0}} & even_rdata[11:0];
  assign slope_next[23:12] = {12{keep_even_c1}} & even_rdata[23:12];
  assign slope_next[35:24] = {12{keep_even_c2}} & even_rdata[35:24];
  assign slope_next[47:36] = {12{keep_odd_c0}} & odd_rdata[11:0];
  assign slope_next[59:48] = {12{keep_odd_c1}} & odd_rdata[23:12];
  assign slope_next[71:60] = {12{keep_odd_c2}} & odd_rdata[35:24];

  jw_clock_gate u_cg_mac_slope (
    .clk     (clk),
    .enable  (read_d2),
    .scan_en (scan_en),
    .gclk    (slope_clk)
  );

  // one copy for each half of the mode tiles
  always @(posedge slope_clk) begin
    mac_slope[71:0] <= slope_next;
    mac_slope[143:72] <= slope_next;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_slope_valid <= 2'b00;
    end else begin
      mac_slope_valid <= {read_d2, read_d2};
    end
  end

endmodule
