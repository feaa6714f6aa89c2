module jw_ring_bridge (
  input         clk_ring,
  input         rst_ring_n,
  input         clk_core,
  input         rst_core_n,
  input         scan_en,

  input         ring_start,
  input         ring_write,
  input  [15:0] ring_addr,
  input  [63:0] ring_wdata,
  output        ring_done,
  output        ring_error,
  output [63:0] ring_rdata,
  output        ring_core_ready,

  output        acc_valid,
  output        acc_write,
  output [15:0] acc_addr,
  output [63:0] acc_wdata,
  input         acc_done,
  input         acc_error,
  input  [63:0] acc_rdata
);

  reg        req_toggle;
  reg        ack_toggle;
  reg        held_write;
  reg [15:0] held_addr;
  reg [63:0] held_wdata;
  reg        resp_error;
  reg [63:0] resp_rdata;

  // reset levels, each seen from the other domain
  wire core_up;
  wire ring_up;

  // these synchronizers keep running through their own domain's reset, so
  // that the side coming out of reset already knows the other side's state
  jw_sync u_sync_core_reset (
    .clk   (clk_ring),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_up)
  );

  jw_sync u_sync_ring_reset (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_ring_n),
    .q     (ring_up)
  );

  // ring half
  wire ack_sync;

  jw_sync u_sync_ack (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // the toggle takes two more flops than the reset level, so the clear from
  // the other side's reset always lands before a toggle change it caused
  reg        ack_delay1;
  reg        ack_delay2;
  reg        ack_seen;
  reg        ring_busy;
  reg        ready;
  reg        done;
  reg        done_error;
  reg [63:0] done_rdata;

  wire ring_finish = core_up && ring_busy && (ack_delay2 != ack_seen);
  wire ring_abort = !core_up && ring_busy;

  always @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      req_toggle <= 1'b0;
      ack_delay1 <= 1'b0;
      ack_delay2 <= 1'b0;
      ack_seen <= 1'b0;
      ring_busy <= 1'b0;
      ready <= 1'b0;
      done <= 1'b0;
      done_error <= 1'b0;
    end else begin
      ready <= core_up;
      done <= ring_finish || ring_abort;

      if (!core_up) begin
        req_toggle <= 1'b0;
        ack_delay1 <= 1'b0;
        ack_delay2 <= 1'b0;
        ack_seen <= 1'b0;
      end else begin
        if (ring_start)
          req_toggle <= !req_toggle;
        ack_delay1 <= ack_sync;
        ack_delay2 <= ack_delay1;
        ack_seen <= ack_delay2;
      end

      if (ring_start)
        ring_busy <= 1'b1;
      else if (ring_finish || ring_abort)
        ring_busy <= 1'b0;

      if (ring_finish)
        done_error <= resp_error;
      else if (ring_abort)
        done_error <= 1'b1;
    end
  end

  // the copies load with the toggle and hold for as long as the core may read them. They also
  // load on every edge of a ring reset, which clears ring_write.
  wire held_clk;

  jw_clock_gate u_cg_held (
    .clk     (clk_ring),
    .enable  (ring_start || !rst_ring_n),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always @(posedge held_clk) begin
    held_write <= ring_write;
    held_addr <= ring_addr;
    held_wdata <= ring_wdata;
  end

  // core response, stable once the acknowledge has passed four flops
  wire done_rdata_clk;

  jw_clock_gate u_cg_done_rdata (
    .clk     (clk_ring),
    .enable  (ring_finish),
    .scan_en (scan_en),
    .gclk    (done_rdata_clk)
  );

  always @(posedge done_rdata_clk) begin
    done_rdata <= resp_rdata;
  end

  assign ring_done = done;
  assign ring_error = done_error;
  assign ring_rdata = done_rdata;
  assign ring_core_ready = ready;

  // core half
  wire req_sync;

  jw_sync u_sync_req (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  reg        req_delay1;
  reg        req_delay2;
  reg        req_seen;
  reg        core_busy;
  reg        discard;
  reg        valid;
  reg        write;
  reg [15:0] addr;
  reg [63:0] wdata;

  wire issue = ring_up && !core_busy && (req_delay2 != req_seen);

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      req_delay1 <= 1'b0;
      req_delay2 <= 1'b0;
      req_seen <= 1'b0;
      ack_toggle <= 1'b0;
      core_busy <= 1'b0;
      discard <= 1'b0;
      valid <= 1'b0;
      write <= 1'b0;
    end else begin
      valid <= issue;

      if (!ring_up) begin
        req_delay1 <= 1'b0;
        req_delay2 <= 1'b0;
        req_seen <= 1'b0;
      end else begin
        req_delay1 <= req_sync;
        req_delay2 <= req_delay1;
        if (issue)
          req_seen <= req_delay2;
      end

      if (!ring_up)
        ack_toggle <= 1'b0;
      else if (acc_done && !discard)
        ack_toggle <= !ack_toggle;

      if (issue)
        core_busy <= 1'b1;
      else if (acc_done)
        core_busy <= 1'b0;

      // the access still completes in the core, but nobody waits for it
      if (acc_done)
        discard <= 1'b0;
      else if (!ring_up && core_busy)
        discard <= 1'b1;

      if (issue)
        write <= held_write;
    end
  end

  // ring request, stable once the toggle has passed four flops
  wire request_clk;

  jw_clock_gate u_cg_request (
    .clk     (clk_core),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always @(posedge request_clk) begin
    addr <= held_addr;
    wdata <= held_wdata;
  end

  // the answer is taken at the end of its done cycle and on every edge of a core reset, which
  // clears acc_error. It holds until the next access ends, which the ring cannot start before it
  // has read this one.
  wire resp_clk;

  jw_clock_gate u_cg_resp (
    .clk     (clk_core),
    .enable  (acc_done || !rst_core_n),
    .scan_en (scan_en),
    .gclk    (resp_clk)
  );

  always @(posedge resp_clk) begin
    resp_error <= acc_error;
    resp_rdata <= acc_rdata;
  end

  assign acc_valid = valid;
  assign acc_write = write;
  assign acc_addr = addr;
  assign acc_wdata = wdata;

endmodule
