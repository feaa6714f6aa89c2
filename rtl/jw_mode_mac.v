module jw_mode_mac #(
  parameter INDEX = 0
) (
  input             clk,
  input             rst_n,
  input             scan_en,

  input             mac_rd,
  input      [8:0]  mac_addr,
  input             mac_first,
  input             mac_last,
  input             mac_slope_valid,
  input      [71:0] mac_slope,

  input             hb_start,
  input      [3:0]  hb_target,
  input      [8:0]  hb_addr,
  input             hb_we,
  input      [63:0] hb_wdata,
  output reg        hb_done,
  output     [63:0] hb_rdata,

  output reg        mode_valid,
  output reg [31:0] mode_value
);

  localparam [3:0] TARGET = 4'd8 + INDEX[3:0];

  // sign-extension constant of the 32 booth rows, -4 * 2^18 * 0x5555 modulo 2^45
  localparam [44:0] ROW_CONSTANT = 45'h1FFA_AAB0_0000;

  // engine request, registered beside the bank
  reg       engine_read;
  reg [8:0] engine_address;
  reg       engine_first;
  reg       engine_last;
  reg       fetch_first;
  reg       fetch_last;
  reg       data_first;
  reg       data_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_read <= 1'b0;
      engine_first <= 1'b0;
      engine_last <= 1'b0;
      fetch_first <= 1'b0;
      fetch_last <= 1'b0;
      data_first <= 1'b0;
      data_last <= 1'b0;
    end else begin
      engine_read <= mac_rd;
      engine_first <= mac_first;
      engine_last <= mac_last;
      fetch_first <= engine_first;
      fetch_last <= engine_last;
      data_first <= fetch_first;
      data_last <= fetch_last;
    end
  end

  always @(posedge clk) begin
    engine_address <= mac_addr;
  end

  // host access
  reg host_pending;
  reg host_issued;
  reg host_read_issued;
  reg host_read_done_c0;
  reg host_read_done_c1;
  reg host_read_done_c2;
  reg host_read_done_c3;
  reg host_read_done_c4;

  wire host_issue;
  wire host_take;

  assign host_issue = host_pending & ~engine_read;
  assign host_take = hb_start & (hb_target == TARGET);

  // the host fields cross the die, so the tile takes its own copy
  reg  [8:0]  host_addr;
  reg         host_we;
  reg  [63:0] host_wdata;
  wire        host_clk;

  jw_clock_gate u_cg_host (
    .clk     (clk),
    .enable  (host_take),
    .scan_en (scan_en),
    .gclk    (host_clk)
  );

  always @(posedge host_clk) begin
    host_addr <= hb_addr;
    host_we <= hb_we;
    host_wdata <= hb_wdata;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_issued <= 1'b0;
      host_read_issued <= 1'b0;
      hb_done <= 1'b0;
      host_read_done_c0 <= 1'b0;
      host_read_done_c1 <= 1'b0;
      host_read_done_c2 <= 1'b0;
      host_read_done_c3 <= 1'b0;
      host_read_done_c4 <= 1'b0;
    end else begin
      if (host_take) begin
        host_pending <= 1'b1;
      end else if (host_issue) begin
        host_pending <= 1'b0;
      end
      host_issued <= host_issue;
      host_read_issued <= host_issue & ~host_we;
      hb_done <= host_issued;
      host_read_done_c0 <= host_read_issued;
      host_read_done_c1 <= host_read_issued;
      host_read_done_c2 <= host_read_issued;
      host_read_done_c3 <= host_read_issued;
      host_read_done_c4 <= host_read_issued;
    end
  end

  // matrix bank
  wire [63:0] bank_rdata;
  wire [8:0]  bank_addr;

  // selected by the host's issue, so the engine's read flag keeps few loads
  assign bank_addr = host_issue ? host_addr : engine_address;

  jw_sram_512x64 u_bank (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .en      (engine_read | host_pending),
    .we      (host_issue & host_we),
    .addr    (bank_addr),
    .wdata   (host_wdata),
    .rdata   (bank_rdata),
    .rvalid  ()
  );

  assign hb_rdata[12:0] = bank_rdata[12:0] & {13{host_read_done_c0}};
  assign hb_rdata[25:13] = bank_rdata[25:13] & {13{host_read_done_c1}};
  assign hb_rdata[38:26] = bank_rdata[38:26] & {13{host_read_done_c2}};
  assign hb_rdata[51:39] = bank_rdata[51:39] & {13{host_read_done_c3}};
  assign hb_rdata[63:52] = bank_rdata[63:52] & {12{host_read_done_c4}};

  // booth digits of the coefficient word, 8 a product
  wire [31:0] digit_one;
  wire [31:0] digit_two;
  wire [31:0] digit_negative;

  genvar digit;
  generate
    for (digit = 0; digit < 32; digit = digit + 1) begin : g_encode
      wire high;
      wire middle;
      wire low;

      assign high = bank_rdata[2*digit+1];
      assign middle = bank_rdata[2*digit];

      if (digit % 8 == 0) begin : g_low
        assign low = 1'b0;
      end else begin : g_low
        assign low = bank_rdata[2*digit-1];
      end

      assign digit_one[digit] = middle ^ low;
      assign digit_two[digit] = (high & ~middle & ~low) | (~high & middle & low);
      assign digit_negative[digit] = high;
    end
  endgenerate

  // operands: coded coefficients and own slopes, in copies
  wire operand_clk;

  jw_clock_gate u_cg_operand (
    .clk     (clk),
    .enable  (mac_slope_valid),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  reg [31:0] booth_one_c0;
  reg [31:0] booth_one_c1;
  reg [31:0] booth_two_c0;
  reg [31:0] booth_two_c1;
  reg [31:0] booth_negative_c0;
  reg [31:0] booth_negative_c1;
  reg [71:0] slope_c0;
  reg [71:0] slope_c1;

  always @(posedge operand_clk) begin
    booth_one_c0 <= digit_one;
    booth_one_c1 <= digit_one;
    booth_two_c0 <= digit_two;
    booth_two_c1 <= digit_two;
    booth_negative_c0 <= digit_negative;
    booth_negative_c1 <= digit_negative;
    slope_c0 <= mac_slope;
    slope_c1 <= mac_slope;
  end

  reg operand_valid;
  reg operand_first;
  reg operand_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
    end else begin
      operand_valid <= mac_slope_valid;
      operand_first <= data_first;
      operand_last <= data_last;
    end
  end

  // products in carry-save form, Booth radix 4
  // method: Scalable High-Radix Montgomery Multiplier (thesis), section 1.2 (Booth encoding) and section 2.2 (carry-save form)
  wire [4*33-1:0] product_sum;
  wire [4*30-1:0] product_carry;

  genvar product;
  generate
    for (product = 0; product < 4; product = product + 1) begin : g_product
      wire [271:0] rows;
      wire [33:0]  negative;

      assign negative[33:16] = 18'd0;

      for (digit = 0; digit < 8; digit = digit + 1) begin : g_digit
        wire [17:0] slope;
        wire [18:0] one;
        wire [18:0] two;
        wire [18:0] invert;
        wire [18:0] multiple;
        wire [18:0] selected;

        // slope copy c0 serves digits 0 to 3, booth copy c0 row bits 9:0
        if (digit < 4) begin : g_slope
          assign slope = slope_c0[18*product+17:18*product];
        end else begin : g_slope
          assign slope = slope_c1[18*product+17:18*product];
        end

        assign one = {{9{booth_one_c1[8*product+digit]}}, {10{booth_one_c0[8*product+digit]}}};
        assign two = {{9{booth_two_c1[8*product+digit]}}, {10{booth_two_c0[8*product+digit]}}};
        assign invert = {{9{booth_negative_c1[8*product+digit]}}, {10{booth_negative_c0[8*product+digit]}}};

        assign multiple = (one & {slope[17], slope}) | (two & {slope, 1'b0});
        assign selected = multiple ^ invert;

        // row minus 2^18 is the sign-extended multiple
        assign rows[34*digit+33:34*digit] = {15'd0, ~selected[18], selected[17:0]} << (2 * digit);
        assign negative[2*digit] = booth_negative_c1[8*product+digit];
        assign negative[2*digit+1] = 1'b0;
      end

      wire [33:0] row0;
      wire [33:0] row1;
      wire [33:0] row2;
      wire [33:0] row3;
      wire [33:0] row4;
      wire [33:0] row5;
      wire [33:0] row6;
      wire [33:0] row7;

      assign row0 = rows[33:0];
      assign row1 = rows[67:34];
      assign row2 = rows[101:68];
      assign row3 = rows[135:102];
      assign row4 = rows[169:136];
      assign row5 = rows[203:170];
      assign row6 = rows[237:204];
      assign row7 = rows[271:238];

      // nine rows to two; every row stays below 2^34
      wire [33:0] sum_a;
      wire [33:0] carry_a;
      wire [33:0] sum_b;
      wire [33:0] carry_b;
      wire [33:0] sum_c;
      wire [33:0] carry_c;
      wire [33:0] sum_d;
      wire [33:0] carry_d;
      wire [33:0] sum_e;
      wire [33:0] carry_e;
      wire [33:0] sum_f;
      wire [33:0] carry_f;
      wire [33:0] sum_g;
      wire [33:0] carry_g;

      assign sum_a = row0 ^ row1 ^ row2;
      assign carry_a = {row0[32:0] & row1[32:0] | row0[32:0] & row2[32:0] | row1[32:0] & row2[32:0], 1'b0};
      assign sum_b = row3 ^ row4 ^ row5;
      assign carry_b = {row3[32:0] & row4[32:0] | row3[32:0] & row5[32:0] | row4[32:0] & row5[32:0], 1'b0};
      assign sum_c = row6 ^ row7 ^ negative;
      assign carry_c = {row6[32:0] & row7[32:0] | row6[32:0] & negative[32:0] | row7[32:0] & negative[32:0], 1'b0};

      assign sum_d = sum_a ^ carry_a ^ sum_b;
      assign carry_d = {sum_a[32:0] & carry_a[32:0] | sum_a[32:0] & sum_b[32:0] | carry_a[32:0] & sum_b[32:0], 1'b0};
      assign sum_e = carry_b ^ sum_c ^ carry_c;
      assign carry_e = {carry_b[32:0] & sum_c[32:0] | carry_b[32:0] & carry_c[32:0] | sum_c[32:0] & carry_c[32:0], 1'b0};

      assign sum_f = sum_d ^ carry_d ^ sum_e;
      assign carry_f = {sum_d[32:0] & carry_d[32:0] | sum_d[32:0] & sum_e[32:0] | carry_d[32:0] & sum_e[32:0], 1'b0};

      assign sum_g = sum_f ^ carry_f ^ carry_e;
      assign carry_g = {sum_f[32:0] & carry_f[32:0] | sum_f[32:0] & carry_e[32:0] | carry_f[32:0] & carry_e[32:0], 1'b0};

      // sum bit 33 and carry bits 0, 1, 3 and 5 are always clear
      assign product_sum[33*product+32:33*product] = sum_g[32:0];
      assign product_carry[30*product+29:30*product] = {carry_g[33:6], carry_g[4], carry_g[2]};
    end
  endgenerate

  wire partial_clk;

  jw_clock_gate u_cg_partial (
    .clk     (clk),
    .enable  (operand_valid),
    .scan_en (scan_en),
    .gclk    (partial_clk)
  );

  reg [4*33-1:0] partial_sum;
  reg [4*30-1:0] partial_carry;

  always @(posedge partial_clk) begin
    partial_sum <= product_sum;
    partial_carry <= product_carry;
  end

  reg partial_valid;
  reg partial_last;
  reg accumulate_c0;
  reg accumulate_c1;
  reg accumulate_c2;
  reg accumulate_c3;
  reg accumulate_c4;
  reg accumulate_c5;
  reg accumulate_c6;
  reg accumulate_c7;
  reg accumulate_c8;
  reg accumulate_c9;
  reg accumulate_c10;
  reg accumulate_c11;

  // accumulate is low for the first address of a frame
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_last <= 1'b0;
      accumulate_c0 <= 1'b0;
      accumulate_c1 <= 1'b0;
      accumulate_c2 <= 1'b0;
      accumulate_c3 <= 1'b0;
      accumulate_c4 <= 1'b0;
      accumulate_c5 <= 1'b0;
      accumulate_c6 <= 1'b0;
      accumulate_c7 <= 1'b0;
      accumulate_c8 <= 1'b0;
      accumulate_c9 <= 1'b0;
      accumulate_c10 <= 1'b0;
      accumulate_c11 <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
      partial_last <= operand_last;
      accumulate_c0 <= ~operand_first;
      accumulate_c1 <= ~operand_first;
      accumulate_c2 <= ~operand_first;
      accumulate_c3 <= ~operand_first;
      accumulate_c4 <= ~operand_first;
      accumulate_c5 <= ~operand_first;
      accumulate_c6 <= ~operand_first;
      accumulate_c7 <= ~operand_first;
      accumulate_c8 <= ~operand_first;
      accumulate_c9 <= ~operand_first;
      accumulate_c10 <= ~operand_first;
      accumulate_c11 <= ~operand_first;
    end
  end

  // accumulator: eight rows, its own two and the constant folded to two
  reg [44:0] acc_sum;
  reg [44:2] acc_carry;

  wire [44:0] kept_sum;
  wire [44:0] kept_carry;
  wire [44:0] term0;
  wire [44:0] term1;
  wire [44:0] term2;
  wire [44:0] term3;
  wire [44:0] term4;
  wire [44:0] term5;
  wire [44:0] term6;
  wire [44:0] term7;

  assign kept_sum = acc_sum & {{7{accumulate_c5}}, {7{accumulate_c4}}, {7{accumulate_c3}}, {8{accumulate_c2}}, {8{accumulate_c1}}, {8{accumulate_c0}}};
  assign kept_carry = {acc_carry & {{7{accumulate_c11}}, {7{accumulate_c10}}, {7{accumulate_c9}}, {7{accumulate_c8}}, {7{accumulate_c7}}, {8{accumulate_c6}}}, 2'b00};

  assign term0 = {12'd0, partial_sum[32:0]};
  assign term1 = {11'd0, partial_carry[29:2], 1'b0, partial_carry[1], 1'b0, partial_carry[0], 2'b00};
  assign term2 = {12'd0, partial_sum[65:33]};
  assign term3 = {11'd0, partial_carry[59:32], 1'b0, partial_carry[31], 1'b0, partial_carry[30], 2'b00};
  assign term4 = {12'd0, partial_sum[98:66]};
  assign term5 = {11'd0, partial_carry[89:62], 1'b0, partial_carry[61], 1'b0, partial_carry[60], 2'b00};
  assign term6 = {12'd0, partial_sum[131:99]};
  assign term7 = {11'd0, partial_carry[119:92], 1'b0, partial_carry[91], 1'b0, partial_carry[90], 2'b00};

  wire [44:0] fold_sum_a;
  wire [44:0] fold_carry_a;
  wire [44:0] fold_sum_b;
  wire [44:0] fold_carry_b;
  wire [44:0] fold_sum_c;
  wire [44:0] fold_carry_c;
  wire [44:0] fold_sum_d;
  wire [44:0] fold_carry_d;
  wire [44:0] fold_sum_e;
  wire [44:0] fold_carry_e;
  wire [44:0] fold_sum_f;
  wire [44:0] fold_carry_f;
  wire [44:0] fold_sum_g;
  wire [44:0] fold_carry_g;
  wire [44:0] fold_sum_h;
  wire [44:0] fold_carry_h;
  wire [44:0] fold_sum_i;
  wire [44:1] fold_carry_i;

  assign fold_sum_a = kept_sum ^ kept_carry ^ ROW_CONSTANT;
  assign fold_carry_a = {kept_sum[43:0] & kept_carry[43:0] | kept_sum[43:0] & ROW_CONSTANT[43:0] | kept_carry[43:0] & ROW_CONSTANT[43:0], 1'b0};
  assign fold_sum_b = term0 ^ term1 ^ term2;
  assign fold_carry_b = {term0[43:0] & term1[43:0] | term0[43:0] & term2[43:0] | term1[43:0] & term2[43:0], 1'b0};
  assign fold_sum_c = term3 ^ term4 ^ term5;
  assign fold_carry_c = {term3[43:0] & term4[43:0] | term3[43:0] & term5[43:0] | term4[43:0] & term5[43:0], 1'b0};

  assign fold_sum_d = fold_sum_a ^ fold_carry_a ^ fold_sum_b;
  assign fold_carry_d = {fold_sum_a[43:0] & fold_carry_a[43:0] | fold_sum_a[43:0] & fold_sum_b[43:0] | fold_carry_a[43:0] & fold_sum_b[43:0], 1'b0};
  assign fold_sum_e = fold_carry_b ^ fold_sum_c ^ fold_carry_c;
  assign fold_carry_e = {fold_carry_b[43:0] & fold_sum_c[43:0] | fold_carry_b[43:0] & fold_carry_c[43:0] | fold_sum_c[43:0] & fold_carry_c[43:0], 1'b0};

  assign fold_sum_f = fold_sum_d ^ fold_carry_d ^ fold_sum_e;
  assign fold_carry_f = {fold_sum_d[43:0] & fold_carry_d[43:0] | fold_sum_d[43:0] & fold_sum_e[43:0] | fold_carry_d[43:0] & fold_sum_e[43:0], 1'b0};
  assign fold_sum_g = fold_carry_e ^ term6 ^ term7;
  assign fold_carry_g = {fold_carry_e[43:0] & term6[43:0] | fold_carry_e[43:0] & term7[43:0] | term6[43:0] & term7[43:0], 1'b0};

  assign fold_sum_h = fold_sum_f ^ fold_carry_f ^ fold_sum_g;
  assign fold_carry_h = {fold_sum_f[43:0] & fold_carry_f[43:0] | fold_sum_f[43:0] & fold_sum_g[43:0] | fold_carry_f[43:0] & fold_sum_g[43:0], 1'b0};

  assign fold_sum_i = fold_sum_h ^ fold_carry_h ^ fold_carry_g;
  assign fold_carry_i = fold_sum_h[43:0] & fold_carry_h[43:0] | fold_sum_h[43:0] & fold_carry_g[43:0] | fold_carry_h[43:0] & fold_carry_g[43:0];

  wire acc_clk;

  jw_clock_gate u_cg_acc (
    .clk     (clk),
    .enable  (partial_valid),
    .scan_en (scan_en),
    .gclk    (acc_clk)
  );

  always @(posedge acc_clk) begin
    acc_sum <= fold_sum_i;
    acc_carry <= fold_carry_i[44:2];
  end

  reg total_pending;
  reg round_pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_pending <= 1'b0;
      round_pending <= 1'b0;
      mode_valid <= 1'b0;
    end else begin
      total_pending <= partial_valid & partial_last;
      round_pending <= total_pending;
      mode_valid <= round_pending;
    end
  end

  // final sum, kept bits 44:12 and a sticky bit for 11:0
  wire [44:0] total_next;
  wire        total_clk;

  assign total_next = acc_sum + {acc_carry, 2'b00};

  jw_clock_gate u_cg_total (
    .clk     (clk),
    .enable  (total_pending),
    .scan_en (scan_en),
    .gclk    (total_clk)
  );

  reg [33:0] total;

  always @(posedge total_clk) begin
    total <= {total_next[44:12], |total_next[11:0]};
  end

  // drop 13 bits, ties to even
  wire round_up;
  wire value_clk;

  assign round_up = total[1] & (total[0] | total[2]);

  jw_clock_gate u_cg_value (
    .clk     (clk),
    .enable  (round_pending),
    .scan_en (scan_en),
    .gclk    (value_clk)
  );

  always @(posedge value_clk) begin
    mode_value <= total[33:2] + {31'd0, round_up};
  end

endmodule
