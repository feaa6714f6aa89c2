`timescale 1ns/1ps

module jerome_wfs_tb;

  localparam logic [7:0] NODE_ID = 8'h05;
  localparam int MODES = 8;
  localparam int FRAME_BEATS = 262144;
  localparam int RESPONSE_TIMEOUT = 4000;

  localparam logic [3:0] KIND_WRITE = 4'd1;
  localparam logic [3:0] KIND_READ = 4'd2;
  localparam logic [3:0] KIND_WRITE_ACK = 4'd8;
  localparam logic [3:0] KIND_READ_DATA = 4'd9;
  localparam logic [3:0] KIND_BUSY = 4'd10;
  localparam logic [3:0] KIND_ERROR = 4'd11;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_ORIGIN = 16'h0001;
  localparam logic [15:0] ADDR_PITCH = 16'h0002;
  localparam logic [15:0] ADDR_SIZE = 16'h0003;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_COUNTERS = 16'h0010;
  localparam logic [15:0] ADDR_TABLE = 16'h1000;
  localparam logic [15:0] ADDR_SLOPES = 16'h2000;
  localparam logic [15:0] ADDR_MATRIX = 16'h4000;
  localparam logic [63:0] ID_VALUE = 64'h4A57_0108;

  string test_name;
  string case_root;
  real core_period;
  real ring_period;
  real ring_frame_period;
  real ring_phase;
  longint unsigned seed;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n;
  logic rst_ring_n;

  logic          pix_valid = 1'b0;
  logic          pix_sof = 1'b0;
  logic [15:0]   pix_tag = '0;
  logic [255:0]  pix_data = '0;
  logic          raw_in_valid = 1'b0;
  logic [271:0]  raw_in_data = '0;
  wire           raw_out_valid;
  wire  [271:0]  raw_out_data;
  wire           rec_valid;
  wire  [271:0]  rec_data;
  logic          rec_ready = 1'b1;
  wire           slope_valid;
  wire           slope_last;
  wire  [63:0]   slope_data;
  logic          slope_ready = 1'b1;
  logic          ring_in_valid = 1'b0;
  logic [31:0]   ring_in_data = '0;
  wire           ring_out_valid;
  wire  [31:0]   ring_out_data;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;

  jerome_wfs dut (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .pix_valid     (pix_valid),
    .pix_sof       (pix_sof),
    .pix_tag       (pix_tag),
    .pix_data      (pix_data),
    .raw_in_valid  (raw_in_valid),
    .raw_in_data   (raw_in_data),
    .raw_out_valid (raw_out_valid),
    .raw_out_data  (raw_out_data),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready),
    .slope_valid   (slope_valid),
    .slope_last    (slope_last),
    .slope_data    (slope_data),
    .slope_ready   (slope_ready),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // errors and random numbers

  int errors = 0;
  real watchdog_ns = 2.0e6;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic fail_now(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
    #(1.0);
  endtask

  // splitmix64, one state for each process so that runs repeat across simulators
  longint unsigned random_core;
  longint unsigned random_raw;
  longint unsigned random_ring;
  longint unsigned random_host;

  function automatic logic [63:0] next_random(inout longint unsigned state);
    logic [63:0] z;
    state = state + 64'h9E37_79B9_7F4A_7C15;
    z = state;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] host_random();
    return next_random(random_host);
  endfunction

  function automatic int host_between(input int low, input int high);
    logic [63:0] value = next_random(random_host);
    return low + int'(value[62:32] % (high - low + 1));
  endfunction

  // cycle counts and reset tracking

  longint core_cycle = 0;
  longint ring_cycle = 0;
  int core_edges = 0;
  int ring_edges = 0;
  bit core_judged = 1'b0;
  bit ring_judged = 1'b0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_ring) ring_cycle <= ring_cycle + 1;

  // a reset ends at the second edge after the pin rises, so the third edge is the first that samples
  // with test_mode high the synchronizers are bypassed and the first edge samples
  int release_edges;
  always_comb release_edges = test_mode ? 0 : 2;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) core_edges <= 0;
    else if (core_edges < 3) core_edges <= core_edges + 1;

  always @(posedge clk_ring or negedge rst_ring_n)
    if (!rst_ring_n) ring_edges <= 0;
    else if (ring_edges < 3) ring_edges <= ring_edges + 1;

  always @(negedge rst_core_n) core_judged = 1'b1;
  always @(negedge rst_ring_n) ring_judged = 1'b1;

  // pixel formula

  function automatic logic [15:0] pixel(input logic [15:0] frame_seed, input int x, input int y);
    logic [31:0] h;
    int s, cell_x, cell_y, ox, oy, dx, dy, d, amp, value;
    s = int'(frame_seed);
    h = 32'(x) * 32'h9E37_79B1 + 32'(y) * 32'h85EB_CA77 + 32'(s) * 32'hC2B2_AE3D;
    h = h ^ (h >> 15);
    cell_x = x >> 6;
    cell_y = y >> 6;
    ox = 16 + (5 * cell_x + 3 * cell_y + s) % 32;
    oy = 16 + (7 * cell_x + 11 * cell_y + 2 * s) % 32;
    dx = (x & 63) - ox;
    dy = (y & 63) - oy;
    d = (dx < 0 ? -dx : dx) + (dy < 0 ? -dy : dy);
    amp = 100 + (13 * cell_x + 29 * cell_y + 7 * s) % 2600;
    value = 100 + int'(h[5:0]) + (d < 24 ? (24 - d) * amp : 0);
    return value > 65535 ? 16'hFFFF : 16'(value);
  endfunction

  function automatic logic [255:0] beat_data(input logic [15:0] frame_seed, input int beat);
    logic [255:0] data;
    int y = (beat >> 7) & 2047;
    int x = (beat & 127) * 16;
    for (int lane = 0; lane < 16; lane++) data[16 * lane +: 16] = pixel(frame_seed, x + lane, y);
    return data;
  endfunction

  // pixel items: kind 0 frame, 1 orphan beats, 2 idle gap

  typedef struct packed {
    logic [1:0]  kind;
    logic [15:0] tag;
    logic [15:0] seed;
    logic [31:0] count;
  } item_t;

  item_t pixel_items[$];
  item_t current_item;
  bit item_active = 1'b0;
  int item_beat = 0;
  int items_started = 0;
  int items_done = 0;
  int item_index = -1;
  longint item_start_cycle[int];
  longint full_frame_ends[$];
  int frames_started = 0;
  bit pixel_abort = 1'b0;
  int ready_release_item = -1;
  bit rec_hold = 1'b0;
  bit slope_hold = 1'b0;

  always @(negedge clk_core) begin : pixel_driver
    logic [63:0] noise;
    if (pixel_abort) begin
      pixel_items.delete();
      if (item_active) items_done++;
      item_active = 1'b0;
      pixel_abort = 1'b0;
    end
    while (!item_active && pixel_items.size() > 0) begin
      current_item = pixel_items.pop_front();
      item_index = items_started;
      items_started++;
      item_start_cycle[item_index] = core_cycle;
      item_beat = 0;
      if (current_item.count == 0) items_done++;
      else item_active = 1'b1;
      if (item_index == ready_release_item) begin
        rec_hold = 1'b0;
        slope_hold = 1'b0;
      end
    end
    noise = next_random(random_core);
    if (item_active && current_item.kind != 2'd2) begin
      pix_valid = 1'b1;
      pix_sof = current_item.kind == 2'd0 && item_beat == 0;
      pix_tag = pix_sof ? current_item.tag : noise[15:0];
      pix_data = beat_data(current_item.seed, item_beat);
      if (pix_sof) frames_started++;
      if (current_item.kind == 2'd0 && item_beat == FRAME_BEATS - 1) full_frame_ends.push_back(core_cycle);
    end else begin
      pix_valid = 1'b0;
      pix_sof = noise[16];
      pix_tag = noise[47:32];
      pix_data = {4{noise}};
    end
    if (item_active) begin
      item_beat++;
      if (item_beat == int'(current_item.count)) begin
        item_active = 1'b0;
        items_done++;
      end
    end
  end

  // raw-frame path: random words in, the same words two cycles later

  logic          raw_stage1_valid = 1'b0;
  logic          raw_stage2_valid = 1'b0;
  logic [271:0]  raw_stage1_data;
  logic [271:0]  raw_stage2_data;
  logic          raw_stage1_known = 1'b0;
  logic          raw_stage2_known = 1'b0;
  longint        raw_words_checked = 0;
  bit            raw_path_good = 1'b1;

  always @(negedge clk_core) begin : raw_driver
    logic [63:0] word;
    word = next_random(random_raw);
    // the cycle after a core reset ends always carries a word
    raw_in_valid = word[0] || word[1] || (rst_core_n && core_edges == release_edges);
    for (int part = 0; part < 5; part++) begin
      word = next_random(random_raw);
      if (part < 4) raw_in_data[64 * part +: 64] = word;
      else raw_in_data[271:256] = word[15:0];
    end
    scan_in = word[47:32];
  end

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n || core_edges < release_edges) begin
      raw_stage1_valid <= 1'b0;
      raw_stage2_valid <= 1'b0;
      raw_stage1_known <= 1'b0;
      raw_stage2_known <= 1'b0;
    end else begin
      raw_stage1_valid <= raw_in_valid;
      raw_stage2_valid <= raw_stage1_valid;
      if (raw_in_valid) begin
        raw_stage1_data <= raw_in_data;
        raw_stage1_known <= 1'b1;
      end
      if (raw_stage1_valid) begin
        raw_stage2_data <= raw_stage1_data;
        raw_stage2_known <= raw_stage1_known;
      end
    end

  always @(negedge clk_core) begin : raw_monitor
    if (core_judged) begin
      if (core_edges <= release_edges) begin
        if (raw_out_valid !== 1'b0) begin
          fail("raw_out_valid is not low during a core reset");
          raw_path_good = 1'b0;
        end
      end else begin
        if (raw_out_valid !== raw_stage2_valid) begin
          fail($sformatf("raw_out_valid is %b, expected %b", raw_out_valid, raw_stage2_valid));
          raw_path_good = 1'b0;
        end
        if (raw_stage2_known) begin
          if (raw_out_data !== raw_stage2_data) begin
            fail($sformatf("raw_out_data is %h, expected %h", raw_out_data, raw_stage2_data));
            raw_path_good = 1'b0;
          end
          if (raw_stage2_valid) raw_words_checked++;
        end
      end
    end
  end

  // records

  logic [271:0] expected_records[$];
  logic [271:0] alternate_records[$];
  int records_taken = 0;
  int records_offered = 0;
  bit rec_random = 1'b0;
  bit rec_was_waiting = 1'b0;
  logic [271:0] rec_previous;
  longint last_offer_cycle = -1;
  longint worst_latency = -1;
  longint worst_interval = -1;
  bit measure_latency = 1'b0;

  always @(negedge clk_core) begin : record_monitor
    logic [63:0] noise;
    noise = next_random(random_core);
    rec_ready = !rec_hold && !(rec_random && noise[2:0] == 3'd0);
    if (core_judged) begin
      if (core_edges <= release_edges) begin
        if (rec_valid !== 1'b0) fail("rec_valid is not low during a core reset");
        rec_was_waiting = 1'b0;
      end else if ($isunknown(rec_valid)) begin
        fail("rec_valid is unknown");
      end else begin
        if (rec_was_waiting && (!rec_valid || rec_data !== rec_previous))
          fail("rec_valid or rec_data changed before the record was taken");
        if (rec_valid) begin
          if ($isunknown(rec_data)) fail("rec_data is unknown while rec_valid is high");
          if (!rec_was_waiting) begin
            records_offered++;
            if (last_offer_cycle >= 0 && core_cycle - last_offer_cycle > worst_interval)
              worst_interval = core_cycle - last_offer_cycle;
            last_offer_cycle = core_cycle;
            if (measure_latency) begin
              if (full_frame_ends.size() == 0) fail("record offered with no complete frame before it");
              else begin
                if (core_cycle - full_frame_ends[0] > worst_latency) worst_latency = core_cycle - full_frame_ends[0];
                void'(full_frame_ends.pop_front());
              end
            end
          end
          if (rec_ready) begin
            if (records_taken >= expected_records.size())
              fail($sformatf("unexpected record %h", rec_data));
            else if (rec_data !== expected_records[records_taken] && rec_data !== alternate_records[records_taken])
              fail($sformatf("record %0d is %h, expected %h", records_taken, rec_data,
                             expected_records[records_taken]));
            records_taken++;
          end
        end
        rec_was_waiting = rec_valid && !rec_ready;
        rec_previous = rec_data;
      end
    end
  end

  // slope stream

  logic [64:0] expected_slopes[$];
  int slopes_taken = 0;
  bit slope_random = 1'b0;
  int slope_low_eighths = 1;
  bit slope_was_waiting = 1'b0;
  logic [64:0] slope_previous;
  localparam logic [64:0] TERMINATOR = {1'b1, 64'hFFFF_FFFF_FFFF_FFFF};

  // held streams: one-cycle openings, draining up to a word with slope_last, and cut streams
  longint slope_open_cycle = -1;
  bit slope_drain = 1'b0;
  bit slope_cuts_allowed = 1'b0;
  int terminators_seen = 0;
  int words_before_cut = 0;
  int stream_position = 0;

  always @(negedge clk_core) begin : slope_monitor
    logic [63:0] noise;
    noise = next_random(random_core);
    slope_ready = !slope_hold && !(slope_random && int'(noise[2:0]) < slope_low_eighths)
               || core_cycle == slope_open_cycle || slope_drain;
    if (core_judged) begin
      if (core_edges <= release_edges) begin
        if (slope_valid !== 1'b0) fail("slope_valid is not low during a core reset");
        slope_was_waiting = 1'b0;
        stream_position = 0;
      end else if ($isunknown(slope_valid)) begin
        fail("slope_valid is unknown");
      end else begin
        if (slope_was_waiting && (!slope_valid || {slope_last, slope_data} !== slope_previous))
          fail("slope_valid, slope_last or slope_data changed before the word was taken");
        if (slope_valid) begin
          if ($isunknown({slope_last, slope_data})) fail("slope_last or slope_data is unknown while slope_valid is high");
          if (slope_ready) begin
            // a terminator may only end a stream that still had words to send
            if (slope_cuts_allowed && {slope_last, slope_data} === TERMINATOR && stream_position > 0
                && slopes_taken < expected_slopes.size()) begin
              words_before_cut = stream_position;
              while (slopes_taken < expected_slopes.size() && !expected_slopes[slopes_taken][64]) slopes_taken++;
              slopes_taken++;
              terminators_seen++;
              stream_position = 0;
            end else begin
              if (slopes_taken >= expected_slopes.size())
                fail($sformatf("unexpected slope word %b %h", slope_last, slope_data));
              else if ({slope_last, slope_data} !== expected_slopes[slopes_taken])
                fail($sformatf("slope word %0d is %b %h, expected %b %h", slopes_taken, slope_last, slope_data,
                               expected_slopes[slopes_taken][64], expected_slopes[slopes_taken][63:0]));
              slopes_taken++;
              stream_position = slope_last ? 0 : stream_position + 1;
            end
            if (slope_last) slope_drain = 1'b0;
          end
        end
        slope_was_waiting = slope_valid && !slope_ready;
        slope_previous = {slope_last, slope_data};
      end
    end
  end

  // ring: one driver takes slots from a queue, one monitor cuts the output into packets

  typedef struct packed {
    logic        valid;
    logic [31:0] data;
    logic        pass_start;
    logic        request_start;
    logic        request_end;
  } slot_t;

  slot_t ring_slots[$];
  logic [95:0] pass_expected[$];
  longint pass_sent[$];
  int passes_seen = 0;
  longint last_pass_cycle = 0;
  int requests_sent = 0;
  longint request_start_cycle = 0;
  longint request_end_cycle = 0;
  real request_end_time = 0.0;

  always @(negedge clk_ring) begin : ring_driver
    slot_t slot;
    logic [63:0] noise;
    noise = next_random(random_ring);
    if (ring_slots.size() > 0) begin
      slot = ring_slots.pop_front();
      ring_in_valid = slot.valid;
      ring_in_data = slot.valid ? slot.data : noise[31:0];
      if (slot.pass_start) pass_sent.push_back(ring_cycle);
      if (slot.request_start) request_start_cycle = ring_cycle;
      if (slot.request_end) begin
        request_end_cycle = ring_cycle;
        request_end_time = $realtime + ring_period / 2.0;
        requests_sent++;
      end
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = noise[31:0];
    end
  end

  logic [95:0] responses[$];
  longint response_cycles[$];
  int responses_wanted = 0;
  int monitor_count = 0;
  logic [95:0] monitor_words;
  longint monitor_first = 0;
  bit fragments_allowed = 1'b0;

  function automatic void take_packet(input logic [95:0] words, input longint first);
    longint delay;
    if (pass_expected.size() > 0 && pass_expected[0] === words) begin
      delay = first - pass_sent[0];
      if (delay < 2 || delay > 5)
        fail($sformatf("passing packet %h left after %0d ring cycles", words, delay));
      void'(pass_expected.pop_front());
      void'(pass_sent.pop_front());
      passes_seen++;
      last_pass_cycle = first;
    end else if (words[95:88] == NODE_ID && words[87:84] inside {KIND_WRITE_ACK, KIND_READ_DATA, KIND_BUSY, KIND_ERROR}) begin
      if (responses_wanted <= 0) fail($sformatf("response %h that no request waits for", words));
      else begin
        responses.push_back(words);
        response_cycles.push_back(first);
        responses_wanted--;
      end
    end else begin
      fail($sformatf("unexpected packet %h on ring_out", words));
    end
  endfunction

  bit trace_ring = 1'b0;

  always @(negedge clk_ring) begin : ring_monitor
    if (trace_ring && (ring_in_valid || ring_out_valid))
      $display("ring %0d: in %b %h out %b %h", ring_cycle, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
    if (ring_judged) begin
      if (ring_edges <= release_edges) begin
        if (ring_out_valid !== 1'b0) fail("ring_out_valid is not low during a ring reset");
        monitor_count = 0;
      end else if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid is unknown");
      end else if (ring_out_valid) begin
        if ($isunknown(ring_out_data)) fail("ring_out_data is unknown while ring_out_valid is high");
        if (monitor_count == 0) monitor_first = ring_cycle;
        monitor_words = {monitor_words[63:0], ring_out_data};
        monitor_count++;
        if (monitor_count == 3) begin
          take_packet(monitor_words, monitor_first);
          monitor_count = 0;
        end
      end else if (monitor_count != 0) begin
        if (!fragments_allowed) fail($sformatf("ring packet of %0d words", monitor_count));
        monitor_count = 0;
      end
    end
  end

  // host accesses

  task automatic send_packet(input logic [31:0] header, input logic [31:0] low, input logic [31:0] high,
                             input bit pass, input int idle_after);
    ring_slots.push_back('{1'b1, header, pass, !pass, 1'b0});
    ring_slots.push_back('{1'b1, low, 1'b0, 1'b0, 1'b0});
    ring_slots.push_back('{1'b1, high, 1'b0, 1'b0, !pass});
    repeat (idle_after) ring_slots.push_back('{1'b0, 32'h0, 1'b0, 1'b0, 1'b0});
    if (pass) pass_expected.push_back({header, low, high});
  endtask

  function automatic logic [31:0] request_header(input logic [3:0] kind, input logic [15:0] address);
    return {NODE_ID, kind, 4'h0, address};
  endfunction

  task automatic send_request(input logic [3:0] kind, input logic [15:0] address, input logic [63:0] data,
                              input int idle_after);
    send_packet(request_header(kind, address), data[31:0], data[63:32], 1'b0, idle_after);
  endtask

  task automatic wait_response(output logic [95:0] words, output longint cycle);
    int waited = 0;
    while (responses.size() == 0) begin
      @(negedge clk_ring);
      waited++;
      if (waited > RESPONSE_TIMEOUT) fail_now("no response from the node");
    end
    words = responses.pop_front();
    cycle = response_cycles.pop_front();
  endtask

  // every checked host access goes through one process, because Verilator inlines each call of a timed task

  typedef struct packed {
    logic [3:0]  kind;
    logic [15:0] address;
    logic [63:0] data;
    logic [3:0]  expected_kind;
    logic        check_data;
    logic [63:0] expected_data;
  } access_t;

  access_t access_queue[$];
  logic [63:0] access_results[$];
  int access_tickets = 0;
  int accesses_done = 0;

  initial begin : access_server
    access_t access;
    logic [95:0] words;
    longint cycle;
    logic [3:0] kind;
    logic [63:0] data;
    forever begin
      while (access_queue.size() == 0) @(negedge clk_ring);
      access = access_queue[0];
      responses_wanted++;
      send_request(access.kind, access.address, access.data, 1);
      wait_response(words, cycle);
      kind = words[87:84];
      data = {words[31:0], words[63:32]};
      if (words[95:88] !== NODE_ID || words[83:80] !== 4'h0 || words[79:64] !== access.address)
        fail($sformatf("response header %h to a request for %h", words[95:64], access.address));
      else if (kind !== access.expected_kind)
        fail($sformatf("kind %0d to %h answered with kind %0d, expected %0d", access.kind, access.address, kind,
                       access.expected_kind));
      else if (access.check_data && data !== access.expected_data)
        fail($sformatf("kind %0d to %h answered with %h, expected %h", access.kind, access.address, data,
                       access.expected_data));
      access_results.push_back(data);
      void'(access_queue.pop_front());
      accesses_done++;
    end
  end

  task automatic ring_access(input logic [3:0] kind, input logic [15:0] address, input logic [63:0] data,
                             input logic [3:0] expected_kind, input bit check_data, input logic [63:0] expected_data,
                             output logic [63:0] result);
    int ticket = access_tickets++;
    access_queue.push_back('{kind, address, data, expected_kind, check_data, expected_data});
    while (accesses_done <= ticket) @(negedge clk_ring);
    result = access_results.pop_front();
  endtask

  task automatic host_write(input logic [15:0] address, input logic [63:0] data);
    logic [63:0] result;
    ring_access(KIND_WRITE, address, data, KIND_WRITE_ACK, 1'b1, data, result);
  endtask

  task automatic host_read(input logic [15:0] address, output logic [63:0] data);
    ring_access(KIND_READ, address, host_random(), KIND_READ_DATA, 1'b0, '0, data);
  endtask

  task automatic host_check(input logic [15:0] address, input logic [63:0] expected);
    logic [63:0] result;
    ring_access(KIND_READ, address, host_random(), KIND_READ_DATA, 1'b1, expected, result);
  endtask

  task automatic host_expect_error(input logic [3:0] kind, input logic [15:0] address, input logic [63:0] data);
    logic [63:0] result;
    ring_access(kind, address, data, KIND_ERROR, 1'b1, data, result);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge clk_ring);
  endtask

  // resets

  real reset_minimum;

  task automatic reset_pulse(input bit core, input bit ring, input real length);
    core_judged |= core;
    ring_judged |= ring;
    if (core) rst_core_n = 1'b0;
    if (ring) rst_ring_n = 1'b0;
    #(length);
    if (core) rst_core_n = 1'b1;
    if (ring) rst_ring_n = 1'b1;
  endtask

  // waits until a core reset has reached the ring half and the row-0 thresholds are reloaded
  task automatic settle();
    while (core_edges != 3 || ring_edges != 3) @(negedge clk_ring);
    core_cycles(48);
    ring_cycles(8);
  endtask

  task automatic start_reset();
    core_judged = 1'b1;
    ring_judged = 1'b1;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(10.0 * ring_period + 10.0 * core_period + 0.3);
    rst_core_n = 1'b1;
    #(1.7 * core_period);
    rst_ring_n = 1'b1;
    settle();
  endtask

  task automatic check_counters(input logic [15:0] expected[7]);
    for (int index = 0; index < 7; index++) host_check(ADDR_COUNTERS + 16'(index), 64'(expected[index]));
  endtask

  // grid and bench copies of the tables

  int grid_x0 = 0, grid_y0 = 0, grid_px = 64, grid_py = 64, grid_nx = 32, grid_ny = 32;
  logic [63:0] table_copy [0:1023];
  logic [63:0] matrix_copy [0:MODES * 512 - 1];

  function automatic bit grid_legal(input int x0, input int y0, input int px, input int py, input int nx, input int ny);
    return px >= 64 && px <= 2048 && py >= 64 && py <= 2048 && nx >= 1 && nx <= 32 && ny >= 1 && ny <= 32
        && x0 + (nx - 1) * px + 63 <= 2047 && y0 + (ny - 1) * py + 63 <= 2047;
  endfunction

  task automatic write_grid(input int x0, input int y0, input int px, input int py, input int nx, input int ny);
    host_write(ADDR_ORIGIN, {32'h0, 5'h0, 11'(y0), 5'h0, 11'(x0)});
    host_write(ADDR_PITCH, {32'h0, 4'h0, 12'(py), 4'h0, 12'(px)});
    host_write(ADDR_SIZE, {48'h0, 2'h0, 6'(ny), 2'h0, 6'(nx)});
    grid_x0 = x0;
    grid_y0 = y0;
    grid_px = px;
    grid_py = py;
    grid_nx = nx;
    grid_ny = ny;
  endtask

  task automatic write_table(input int row, input int column, input logic [63:0] word);
    host_write(ADDR_TABLE + 16'(32 * row + column), word);
    table_copy[32 * row + column] = word;
  endtask

  task automatic write_matrix(input int mode, input int address, input logic [63:0] word);
    host_write(ADDR_MATRIX + 16'(512 * mode + address), word);
    matrix_copy[512 * mode + address] = word;
  endtask

  // random tables for the bench's own runs: one window in eight sees no light and one is invalid
  task automatic load_tables(input int rows);
    logic [63:0] word;
    for (int row = 0; row < rows; row++)
      for (int column = 0; column < 32; column++) begin
        word = host_random();
        word[15:0] = word[15:13] == 3'd0 ? 16'hFFFF : 16'(host_between(0, 320));
        word[31:16] = word[18:16] == 3'd0 ? word[31:16] : 16'(host_between(20 * 1024, 44 * 1024));
        word[47:32] = word[34:32] == 3'd0 ? word[47:32] : 16'(host_between(20 * 1024, 44 * 1024));
        word[48] = word[52:50] != 3'd0;
        write_table(row, column, word);
      end
    for (int mode = 0; mode < MODES; mode++)
      for (int address = 0; address < 16 * rows; address++) write_matrix(mode, address, host_random());
  endtask

  // expected values computed by the bench from the specification's rules

  logic [63:0] frame_words [0:1023];

  task automatic window_sums(input logic [15:0] frame_seed, input int row, input int column,
                             output longint intensity, output longint moment_x, output longint moment_y);
    int left = grid_x0 + column * grid_px;
    int top = grid_y0 + row * grid_py;
    int threshold = int'(table_copy[32 * row + column][15:0]);
    int value;
    intensity = 0;
    moment_x = 0;
    moment_y = 0;
    for (int index = 0; index < 4096; index++) begin
      value = int'(pixel(frame_seed, left + index % 64, top + index / 64)) - threshold;
      if (value > 0) begin
        intensity += value;
        moment_x += longint'(value) * (index % 64);
        moment_y += longint'(value) * (index / 64);
      end
    end
  endtask

  function automatic logic [63:0] slope_word(input longint intensity, input longint moment_x, input longint moment_y,
                                             input logic [63:0] entry);
    longint centre_x, centre_y, slope_x, slope_y;
    if (!entry[48] || intensity == 0) return 64'h0;
    centre_x = (1024 * moment_x) / intensity;
    centre_y = (1024 * moment_y) / intensity;
    slope_x = centre_x - longint'(entry[31:16]);
    slope_y = centre_y - longint'(entry[47:32]);
    return {intensity[27:0], slope_y[17:0], slope_x[17:0]};
  endfunction

  function automatic logic [31:0] round_mode(input longint total);
    longint quotient = total >>> 13;
    longint remainder = total - (quotient <<< 13);
    if (remainder > 4096 || (remainder == 4096 && quotient[0])) quotient++;
    return quotient[31:0];
  endfunction

  function automatic logic [271:0] record_value(input logic [15:0] tag, input int changed_address,
                                                input logic [63:0] changed_word);
    logic [271:0] record = '0;
    logic [63:0] coefficients, word;
    longint total;
    int address;
    for (int mode = 0; mode < MODES; mode++) begin
      total = 0;
      for (int row = 0; row < grid_ny; row++)
        for (int column = 0; column < grid_nx; column++) begin
          address = 512 * mode + 16 * row + column / 2;
          coefficients = address == changed_address ? changed_word : matrix_copy[address];
          if (column % 2 == 1) coefficients = coefficients >> 32;
          word = frame_words[32 * row + column];
          total += longint'($signed(word[17:0])) * longint'($signed(coefficients[15:0]))
                 + longint'($signed(word[35:18])) * longint'($signed(coefficients[31:16]));
        end
      record[32 * mode +: 32] = round_mode(total);
    end
    record[271:256] = tag;
    return record;
  endfunction

  task automatic compute_frame(input logic [15:0] frame_seed);
    longint intensity, moment_x, moment_y;
    for (int row = 0; row < grid_ny; row++)
      for (int column = 0; column < grid_nx; column++) begin
        window_sums(frame_seed, row, column, intensity, moment_x, moment_y);
        frame_words[32 * row + column] = slope_word(intensity, moment_x, moment_y, table_copy[32 * row + column]);
      end
  endtask

  task automatic expect_stream();
    for (int row = 0; row < grid_ny; row++)
      for (int column = 0; column < grid_nx; column++)
        expected_slopes.push_back({row == grid_ny - 1 && column == grid_nx - 1, frame_words[32 * row + column]});
  endtask

  // expected frames, also from one process; either record may see one matrix word changed
  typedef struct packed {
    logic [15:0] tag;
    logic [15:0] seed;
    logic [31:0] primary_address;
    logic [31:0] alternate_address;
    logic [63:0] word;
  } frame_job_t;

  frame_job_t frame_jobs[$];
  int frame_jobs_done = 0;
  logic [63:0] frame_history [0:15][0:1023];

  initial begin : frame_server
    frame_job_t job;
    forever begin
      while (frame_jobs.size() == 0) @(negedge clk_core);
      job = frame_jobs[0];
      compute_frame(job.seed);
      expected_records.push_back(record_value(job.tag, int'(job.primary_address), job.word));
      alternate_records.push_back(record_value(job.tag, int'(job.alternate_address), job.word));
      expect_stream();
      for (int index = 0; index < 1024; index++) frame_history[frame_jobs_done % 16][index] = frame_words[index];
      void'(frame_jobs.pop_front());
      frame_jobs_done++;
    end
  end

  task automatic expect_changed_frame(input logic [15:0] tag, input logic [15:0] frame_seed, input int primary_address,
                                      input int alternate_address, input logic [63:0] word);
    int ticket = frame_jobs_done + frame_jobs.size();
    frame_jobs.push_back('{tag, frame_seed, 32'(primary_address), 32'(alternate_address), word});
    while (frame_jobs_done <= ticket) @(negedge clk_core);
  endtask

  task automatic expect_frame(input logic [15:0] tag, input logic [15:0] frame_seed);
    expect_changed_frame(tag, frame_seed, -1, -1, '0);
  endtask

  function automatic int last_beat(input int row);
    return (grid_y0 + row * grid_py + 63) * 128 + (grid_x0 + (grid_nx - 1) * grid_px + 63) / 16;
  endfunction

  task automatic push_item(input logic [1:0] kind, input logic [15:0] tag, input logic [15:0] frame_seed, input int count);
    pixel_items.push_back('{kind, tag, frame_seed, 32'(count)});
  endtask

  task automatic wait_outputs(input int limit);
    int waited = 0;
    while (records_taken < expected_records.size() || slopes_taken < expected_slopes.size()) begin
      core_cycles(1);
      waited++;
      if (waited > limit)
        fail_now($sformatf("%0d of %0d records and %0d of %0d slope words after %0d cycles", records_taken,
                           expected_records.size(), slopes_taken, expected_slopes.size(), limit));
    end
  endtask

  `include "bench_cases.svh"
  `include "bench_host.svh"
  `include "bench_resets.svh"
  `include "bench_stream.svh"

  // run selection and clocks

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.0;
    trace_ring = $test$plusargs("trace_ring");
    // tables load over a fast ring, frames run with the ring at its real period
    case (test_name)
      "resets": ring_period = 40.0;
      "reset_random": ring_period = 12.0;
      "host_traffic": ring_period = 10.0;
      default: ring_period = 5.0;
    endcase
    ring_frame_period = test_name inside {"host_traffic", "resets", "reset_random"} ? ring_period : 40.0;
    if ($value$plusargs("ring_ns=%f", ring_period)) ring_frame_period = ring_period;
    ring_phase = 0.13 * ring_period + 0.31;
    reset_minimum = 3.0 * (ring_period > core_period ? ring_period : core_period) + 0.7;
    random_core = seed * 64'h1000_0001 + 64'h11;
    random_raw = seed * 64'h1000_0003 + 64'h22;
    random_ring = seed * 64'h1000_0007 + 64'h33;
    random_host = seed * 64'h1000_0009 + 64'h44;
    $display("run %s: clk_core %0.2f ns, clk_ring %0.2f ns, then %0.2f ns for frames, seed %0d", test_name, core_period,
             ring_period, ring_frame_period, seed);

    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(ring_phase);
        forever #(ring_period / 2.0) clk_ring = ~clk_ring;
      end
      begin
        #(watchdog_ns);
        while ($realtime < watchdog_ns) #(watchdog_ns - $realtime);
        fail_now($sformatf("watchdog at %0.0f ns", watchdog_ns));
      end
    join_none

    if (test_name == "reset_random") begin
      rst_core_n = 1'b1;
      rst_ring_n = 1'b1;
    end else begin
      rst_core_n = 1'b0;
      rst_ring_n = 1'b0;
      core_judged = 1'b1;
      ring_judged = 1'b1;
    end

    case (test_name)
      "workload", "grid_edges", "thresholds", "zero_invalid", "frame_errors", "backpressure", "row0_rewrite":
        run_case(test_name);
      "host_traffic": run_host_traffic();
      "resets": run_resets();
      "reset_random": run_reset_random();
      "stream_cut": run_stream_cut();
      default: fail_now($sformatf("unknown run %s", test_name));
    endcase

    if (raw_words_checked == 0) fail("no raw word was checked");
    if (raw_path_good && raw_words_checked > 0) $display("FIGURE raw_latency_cycles 2");
    $display("%0d core cycles, %0d records, %0d slope words, %0d raw words checked", core_cycle, records_taken,
             slopes_taken, raw_words_checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
