module jw_ring_node #(
  parameter [7:0] NODE_ID = 8'h05
) (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         ring_in_valid,
  input  [31:0] ring_in_data,
  output        ring_out_valid,
  output [31:0] ring_out_data,
  output        br_start,
  output        br_write,
  output [15:0] br_addr,
  output [63:0] br_wdata,
  input         br_done,
  input         br_error,
  input  [63:0] br_rdata,
  input         br_core_ready
);

  localparam [3:0] KIND_WRITE     = 4'd1;
  localparam [3:0] KIND_READ      = 4'd2;
  localparam [3:0] KIND_WRITE_ACK = 4'd8;
  localparam [3:0] KIND_READ_DATA = 4'd9;
  localparam [3:0] KIND_BUSY      = 4'd10;
  localparam [3:0] KIND_ERROR     = 4'd11;

  // input register and word count
  reg        in_valid;
  reg [31:0] in_data;
  reg [1:0]  in_index;
  reg        prev_open;

  wire packet_open = in_valid && (in_index != 2'd2);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_index <= 2'd0;
      prev_open <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
      prev_open <= packet_open;
      if (ring_in_valid)
        in_index <= packet_open ? in_index + 2'd1 : 2'd0;
    end
  end

  always @(posedge clk) in_data <= ring_in_data;

  // header decision
  reg taking;
  reg in_flight;

  wire [3:0] in_kind = in_data[23:20];
  wire       request = in_valid && (in_index == 2'd0) && (in_data[31:24] == NODE_ID) &&
                       (in_kind == KIND_WRITE || in_kind == KIND_READ);
  wire       answer = request && (!br_core_ready || in_flight);
  wire       take = request && br_core_ready && !in_flight;
  wire [3:0] answer_kind = br_core_ready ? KIND_BUSY : KIND_ERROR;

  wire        last_word = taking && in_valid && (in_index == 2'd2);
  wire        pass_valid = in_valid && !take && !taking;
  wire [31:0] pass_data = answer ? {in_data[31:24], answer_kind, in_data[19:0]} : in_data;

  // an idle cycle after an open packet is kept in the queue, so the next
  // node still sees the packet as cut short
  wire pass_gap = !in_valid && prev_open;

  // request fields
  reg        start;
  reg        req_write;
  reg [15:0] req_addr;
  reg [63:0] req_data;

  wire load_read = br_done && !br_error && !req_write;
  wire first_word = taking && in_valid && in_index == 2'd1;

  wire request_clk;
  wire data_low_clk;
  wire data_high_clk;

  jw_clock_gate u_cg_request (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always @(posedge request_clk) begin
    req_addr <= in_data[15:0];
  end

  // each half of the data words has a gate of its own, since the two words of a
  // request arrive on different edges
  jw_clock_gate u_cg_data_low (
    .clk     (clk),
    .enable  (load_read || first_word),
    .scan_en (scan_en),
    .gclk    (data_low_clk)
  );

  jw_clock_gate u_cg_data_high (
    .clk     (clk),
    .enable  (load_read || last_word),
    .scan_en (scan_en),
    .gclk    (data_high_clk)
  );

  always @(posedge data_low_clk) begin
    req_data[31:0] <= load_read ? br_rdata[31:0] : in_data;
  end

  always @(posedge data_high_clk) begin
    req_data[63:32] <= load_read ? br_rdata[63:32] : in_data;
  end

  // response
  reg       resp_pending;
  reg [3:0] resp_kind;
  reg [1:0] resp_step;
  reg [1:0] queue_count;

  wire queue_empty = (queue_count == 2'd0);
  wire sending = (resp_step != 2'd0);

  // never straight behind a cut packet, which the header would complete
  wire resp_begin = resp_pending && !sending && !in_valid && !prev_open && queue_empty;
  wire resp_end = (resp_step == 2'd2);

  // this gate also opens while the reset is asserted, because a reset that is low from time
  // zero has no falling edge in a two-state simulator
  wire resp_kind_clk;

  jw_clock_gate u_cg_resp_kind (
    .clk     (clk),
    .enable  (br_done || !rst_n),
    .scan_en (scan_en),
    .gclk    (resp_kind_clk)
  );

  always @(posedge resp_kind_clk or negedge rst_n) begin
    if (!rst_n)
      resp_kind <= 4'd0;
    else if (br_error)
      resp_kind <= KIND_ERROR;
    else
      resp_kind <= req_write ? KIND_WRITE_ACK : KIND_READ_DATA;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taking <= 1'b0;
      in_flight <= 1'b0;
      start <= 1'b0;
      req_write <= 1'b0;
      resp_pending <= 1'b0;
      resp_step <= 2'd0;
    end else begin
      start <= last_word;

      if (take)
        taking <= 1'b1;
      else if (!in_valid || in_index == 2'd2)
        taking <= 1'b0;

      if (take)
        in_flight <= 1'b1;
      else if ((taking && !in_valid) || resp_end)
        in_flight <= 1'b0;

      if (take)
        req_write <= (in_kind == KIND_WRITE);

      if (br_done)
        resp_pending <= 1'b1;
      else if (resp_end)
        resp_pending <= 1'b0;

      if (resp_begin)
        resp_step <= 2'd1;
      else if (resp_step == 2'd1)
        resp_step <= 2'd2;
      else
        resp_step <= 2'd0;
    end
  end

  // pass-through queue
  reg [2:0]  queue_valid;
  reg [31:0] queue_data0;
  reg [31:0] queue_data1;
  reg [31:0] queue_data2;
  reg [1:0]  queue_head;
  reg [1:0]  queue_tail;

  wire push = (sending || !queue_empty) && (pass_valid || pass_gap);
  wire pop = !sending && !queue_empty;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 3'd0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (push) begin
        if (queue_tail == 2'd0)
          queue_valid[0] <= pass_valid;
        if (queue_tail == 2'd1)
          queue_valid[1] <= pass_valid;
        if (queue_tail == 2'd2)
          queue_valid[2] <= pass_valid;
        queue_tail <= (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;
      end

      if (pop)
        queue_head <= (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;

      if (push && !pop)
        queue_count <= queue_count + 2'd1;
      else if (pop && !push)
        queue_count <= queue_count - 2'd1;
    end
  end

  wire queue_clk0;
  wire queue_clk1;
  wire queue_clk2;

  jw_clock_gate u_cg_queue0 (
    .clk     (clk),
    .enable  (push && queue_tail == 2'd0),
    .scan_en (scan_en),
    .gclk    (queue_clk0)
  );

  jw_clock_gate u_cg_queue1 (
    .clk     (clk),
    .enable  (push && queue_tail == 2'd1),
    .scan_en (scan_en),
    .gclk    (queue_clk1)
  );

  jw_clock_gate u_cg_queue2 (
    .clk     (clk),
    .enable  (push && queue_tail == 2'd2),
    .scan_en (scan_en),
    .gclk    (queue_clk2)
  );

  always @(posedge queue_clk0) queue_data0 <= pass_data;
  always @(posedge queue_clk1) queue_data1 <= pass_data;
  always @(posedge queue_clk2) queue_data2 <= pass_data;

  reg        head_valid;
  reg [31:0] head_data;

  always @(*) begin
    case (queue_head)
      2'd0: begin
        head_valid = queue_valid[0];
        head_data = queue_data0;
      end
      2'd1: begin
        head_valid = queue_valid[1];
        head_data = queue_data1;
      end
      default: begin
        head_valid = queue_valid[2];
        head_data = queue_data2;
      end
    endcase
  end

  // output register
  reg        out_valid;
  reg [31:0] out_data;
  reg        next_valid;
  reg [31:0] next_data;

  always @(*) begin
    if (resp_begin) begin
      next_valid = 1'b1;
      next_data = {NODE_ID, resp_kind, 4'd0, req_addr};
    end else if (resp_step == 2'd1) begin
      next_valid = 1'b1;
      next_data = req_data[31:0];
    end else if (resp_step == 2'd2) begin
      next_valid = 1'b1;
      next_data = req_data[63:32];
    end else if (!queue_empty) begin
      next_valid = head_valid;
      next_data = head_data;
    end else begin
      next_valid = pass_valid;
      next_data = pass_data;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= next_valid;
  end

  wire out_clk;

  jw_clock_gate u_cg_out (
    .clk     (clk),
    .enable  (next_valid),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always @(posedge out_clk) out_data <= next_data;

  assign ring_out_valid = out_valid;
  assign ring_out_data = out_data;
  assign br_start = start;
  assign br_write = req_write;
  assign br_addr = req_addr;
  assign br_wdata = req_data;

endmodule
