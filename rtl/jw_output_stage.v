module jw_output_stage #(
  parameter MODES = 8
) (
  input                    clk,
  input                    rst_n,
  input                    scan_en,

  input                    mode_valid,
  input  [MODES*32-1:0]    mode_values,
  input  [15:0]            done_tag,
  input  [5:0]             done_nx,
  input  [5:0]             done_ny,
  input                    recon_done,

  output reg               rec_valid,
  output [271:0]           rec_data,
  input                    rec_ready,

  output reg               st_req,
  output                   st_bank,
  output [8:0]             st_addr,
  input                    st_gnt,
  input                    st_valid,
  input  [63:0]            st_data,
  input                    sw_valid,

  output reg               slope_valid,
  output reg               slope_last,
  output reg [63:0]        slope_data,
  input                    slope_ready,

  output reg               ev_record,
  output reg               ev_rec_drop,
  output reg               ev_slope_cut
);

  // record
  reg  [15:0]         rec_tag;
  wire [MODES*32-1:0] rec_modes;

  wire rec_load;
  wire rec_tag_clk;

  assign rec_load = mode_valid & (~rec_valid | rec_ready);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      ev_record <= 1'b0;
      ev_rec_drop <= 1'b0;
    end else begin
      rec_valid <= rec_load | (rec_valid & ~rec_ready);
      ev_record <= rec_load;
      ev_rec_drop <= mode_valid & ~rec_load;
    end
  end

  jw_clock_gate u_cg_rec_tag (
    .clk     (clk),
    .enable  (rec_load),
    .scan_en (scan_en),
    .gclk    (rec_tag_clk)
  );

  always @(posedge rec_tag_clk) begin
    rec_tag <= done_tag;
  end

  // one gate per mode slot, since the record spans the north edge
  genvar slot;
  generate
    for (slot = 0; slot < MODES; slot = slot + 1) begin : g_slot
      wire       slot_clk;
      reg [31:0] mode_value;

      jw_clock_gate u_cg_rec_mode (
        .clk     (clk),
        .enable  (rec_load),
        .scan_en (scan_en),
        .gclk    (slot_clk)
      );

      always @(posedge slot_clk) begin
        mode_value <= mode_values[32*slot+31:32*slot];
      end

      assign rec_modes[32*slot+31:32*slot] = mode_value;
    end

    if (MODES < 8) begin : g_empty_slots
      assign rec_data = {rec_tag, {(8-MODES)*32{1'b0}}, rec_modes};
    end else begin : g_full_slots
      assign rec_data = {rec_tag, rec_modes};
    end
  endgenerate

  // stream requests and starts
  reg       stream_request_c0;
  reg       stream_request_c1;
  reg       stream_pending;
  reg [4:0] pending_last_col;
  reg [4:0] pending_last_row;
  reg       stream_active;
  reg       request_open;
  reg [4:0] last_col;
  reg [4:0] last_row;
  reg [4:0] read_row;
  reg [4:0] read_col;
  reg [2:0] reserved;
  reg       cut_owed;
  reg       final_d1;
  reg       final_d2;

  wire stream_start;
  wire stream_drop;
  wire stream_end;
  wire granted;
  wire read_final;
  wire stream_cut;
  wire request_open_next;
  wire queue_pop;
  wire [2:0] reserved_granted;

  assign st_bank = read_col[0];
  assign st_addr = {read_row, read_col[4:1]};

  assign granted = st_req & st_gnt;
  assign read_final = (read_col == last_col) & (read_row == last_row);
  assign stream_drop = stream_pending & sw_valid;
  assign stream_start = stream_pending & ~stream_active & ~sw_valid;
  assign stream_cut = request_open & sw_valid & ~(granted & read_final);
  assign stream_end = slope_valid & slope_ready & slope_last;
  assign request_open_next = stream_start | (request_open & ~stream_cut & ~(granted & read_final));
  assign reserved_granted = reserved + {2'd0, granted};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_request_c0 <= 1'b0;
      stream_request_c1 <= 1'b0;
      stream_pending <= 1'b0;
      pending_last_col <= 5'd0;
      pending_last_row <= 5'd0;
      stream_active <= 1'b0;
      request_open <= 1'b0;
      st_req <= 1'b0;
      last_col <= 5'd0;
      last_row <= 5'd0;
      read_row <= 5'd0;
      read_col <= 5'd0;
      reserved <= 3'd0;
      cut_owed <= 1'b0;
      final_d1 <= 1'b0;
      final_d2 <= 1'b0;
      ev_slope_cut <= 1'b0;
    end else begin
      // the grid sizes stay put for far longer than this extra cycle
      stream_request_c0 <= recon_done;
      stream_request_c1 <= recon_done;
      if (stream_request_c0) begin
        pending_last_col <= done_nx[4:0] - 5'd1;
      end
      if (stream_request_c1) begin
        pending_last_row <= done_ny[4:0] - 5'd1;
      end
      if (stream_request_c0) begin
        stream_pending <= 1'b1;
      end else if (stream_drop | stream_start) begin
        stream_pending <= 1'b0;
      end

      if (stream_start) begin
        stream_active <= 1'b1;
        last_col <= pending_last_col;
        last_row <= pending_last_row;
        read_row <= 5'd0;
        read_col <= 5'd0;
      end else if (stream_end) begin
        stream_active <= 1'b0;
      end

      if (granted) begin
        if (read_col == last_col) begin
          read_col <= 5'd0;
          read_row <= read_row + 5'd1;
        end else begin
          read_col <= read_col + 5'd1;
        end
      end

      // slope_ready reaches these through the pop alone, at the last gate
      request_open <= request_open_next;
      reserved <= queue_pop ? reserved_granted - 3'd1 : reserved_granted;
      st_req <= request_open_next & (queue_pop | (reserved_granted != 3'd4));

      if (stream_cut) begin
        cut_owed <= 1'b1;
      end else if (stream_end) begin
        cut_owed <= 1'b0;
      end

      final_d1 <= granted & read_final;
      final_d2 <= final_d1;
      ev_slope_cut <= stream_cut | stream_drop;
    end
  end

  // word queue between the banks and the output register
  wire [259:0] queue_words;
  reg  [1:0]  write_pointer;
  reg  [1:0]  read_pointer;
  reg  [2:0]  queue_count;
  wire [2:0]  queue_written;
  wire [64:0] queue_head;
  wire        queue_held;
  wire        out_free;
  wire        send_terminator;
  wire        out_load;

  assign queue_head = queue_words[65*read_pointer +: 65];
  assign queue_written = queue_count + {2'd0, st_valid};
  assign queue_held = queue_count != 3'd0;
  assign out_free = ~slope_valid | slope_ready;
  assign queue_pop = out_free & queue_held;

  // the terminator waits until every word already read has left the queue
  assign send_terminator = cut_owed & (reserved == 3'd0) & ~(slope_valid & slope_last);
  assign out_load = out_free & (queue_held | send_terminator);

  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_queue
      wire       entry_clk;
      reg [64:0] word;

      jw_clock_gate u_cg_queue (
        .clk     (clk),
        .enable  (st_valid & (write_pointer == entry)),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= {final_d2, st_data};
      end

      assign queue_words[65*entry+64:65*entry] = word;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (st_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= queue_pop ? queue_written - 3'd1 : queue_written;
    end
  end

  // output register
  wire slope_data_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_valid <= 1'b0;
      slope_last <= 1'b0;
    end else if (out_free) begin
      slope_valid <= queue_held | send_terminator;
      slope_last <= queue_held ? queue_head[64] : send_terminator;
    end
  end

  jw_clock_gate u_cg_slope_data (
    .clk     (clk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (slope_data_clk)
  );

  always @(posedge slope_data_clk) begin
    slope_data <= queue_head[63:0] | {64{~queue_held}};
  end

endmodule
