  // stream cut run

  localparam int CUT_COLUMNS = 6;
  localparam int CUT_TRIALS = 5;

  // the previous frame's stream waits with five words read and one left in the banks
  // it gets a one-cycle opening at this offset from the last beat of the frame's window (0, 0)
  task automatic cut_trial(input int frame, input int offset, output bit cut);
    longint close;
    int cuts_before = terminators_seen;
    int waited = 0;
    logic [63:0] data;

    while (items_started <= frame) @(negedge clk_core);
    close = item_start_cycle[frame] + longint'((grid_y0 + 63) * 128 + (grid_x0 + 63) / 16);
    slope_open_cycle = close + offset;
    while (core_cycle < slope_open_cycle) @(negedge clk_core);
    if (slope_valid !== 1'b1) fail($sformatf("frame %0d: no stream waits for the opening", frame - 1));

    while (core_cycle < close + 96) @(negedge clk_core);
    slope_drain = 1'b1;
    while (slope_drain) begin
      core_cycles(1);
      waited++;
      if (waited > 2000) fail_now($sformatf("frame %0d: the held stream did not end", frame - 1));
    end
    cut = terminators_seen != cuts_before;
    if (cut && words_before_cut != CUT_COLUMNS - 1)
      fail($sformatf("offset %0d: %0d words before the terminator, expected %0d", offset, words_before_cut,
                     CUT_COLUMNS - 1));
    host_read(ADDR_COUNTERS + 16'd6, data);
    if (data !== 64'(terminators_seen))
      fail($sformatf("offset %0d: SLOPE_CUTS is %0d after %0d terminators", offset, data, terminators_seen));
    $display("opening at offset %0d: the stream is %0s", offset, cut ? "cut" : "whole");
  endtask

  task automatic run_stream_cut();
    logic [15:0] tags[CUT_TRIALS + 1];
    logic [15:0] expected_counters[7];
    int beats, low, high;
    bit cut, low_seen = 1'b0, high_seen = 1'b0;

    watchdog_ns = 2.0e6;
    start_reset();
    write_grid(0, 0, 64, 64, CUT_COLUMNS, 1);
    load_tables(1);
    ring_period = ring_frame_period;

    slope_hold = 1'b1;
    slope_cuts_allowed = 1'b1;
    beats = last_beat(0) + 1 + 40;
    for (int frame = 0; frame <= CUT_TRIALS; frame++) begin
      tags[frame] = 16'(host_random());
      expect_frame(tags[frame], 16'(700 + frame));
      push_item(2'd0, tags[frame], 16'(700 + frame), beats);
    end

    // the last opening that leaves the stream whole is the one whose last read meets the slope write
    low = 0;
    high = 32;
    for (int trial = 1; trial <= CUT_TRIALS; trial++) begin
      cut_trial(trial, (low + high) / 2, cut);
      if (cut) begin
        high = (low + high) / 2;
        high_seen = 1'b1;
      end else begin
        low = (low + high) / 2;
        low_seen = 1'b1;
      end
    end
    if (!low_seen || !high_seen || high != low + 1)
      fail($sformatf("the cut boundary is not inside offsets 0 to 32 (whole up to %0d, cut from %0d)", low, high));
    else $display("whole up to offset %0d, cut from %0d", low, high);

    slope_drain = 1'b1;
    wait_outputs(20000);
    core_cycles(1000);
    expected_counters = '{16'(CUT_TRIALS + 1), 16'(CUT_TRIALS), 16'd0, 16'd0, 16'd0, 16'd0, 16'(terminators_seen)};
    check_counters(expected_counters);
  endtask
