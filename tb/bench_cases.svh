  // case runs

  logic [31:0]  case_sizes [0:3];
  logic [79:0]  case_setup [0:16383];
  logic [63:0]  case_items [0:4095];
  logic [271:0] case_records [0:4095];
  logic [64:0]  case_slopes [0:65535];
  logic [15:0]  case_counters [0:6];
  logic [95:0]  case_midframe [0:1024];
  logic [95:0]  case_gapwrites [0:1024];
  logic [95:0]  case_writes[$];
  int item_writes_done = 0;

  function automatic bit file_exists(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // mid-frame writes (grid registers, for the next frame) and writes during idle gaps, in item order
  task automatic item_writes(input int count);
    logic [95:0] entry;
    int index;
    longint item_end;
    for (int write = 0; write < count; write++) begin
      entry = case_writes[write];
      index = int'(entry[95:80]);
      while (items_started <= index) @(negedge clk_core);
      host_write(entry[79:64], entry[63:0]);
      item_end = item_start_cycle[index] + longint'(case_items[index][29:0]);
      if (core_cycle + 16 > item_end)
        fail($sformatf("write to %h during item %0d acknowledged %0d cycles before the item ends", entry[79:64],
                       index, item_end - core_cycle));
    end
    item_writes_done = 1;
  endtask

  task automatic run_case(input string name);
    string folder = {case_root, "/", name, "/"};
    string required[6] = '{"sizes.hex", "setup.hex", "frames.hex", "records.hex", "slopes.hex", "counters.hex"};
    int setup_count, item_count, record_count, slope_count, midframe_count, gap_count;
    longint beats = 0;
    logic [63:0] item;
    logic [15:0] expected_counters[7];

    foreach (required[index])
      if (!file_exists({folder, required[index]})) fail_now({"missing case file ", folder, required[index]});
    case_sizes[3] = 'x;
    $readmemh({folder, "sizes.hex"}, case_sizes);
    setup_count = int'(case_sizes[0]);
    item_count = int'(case_sizes[1]);
    record_count = int'(case_sizes[2]);
    slope_count = int'(case_sizes[3]);
    if ($isunknown(case_sizes[3]) || setup_count < 1 || setup_count > 16384 || item_count < 1 || item_count > 4096
        || record_count > 4096 || slope_count > 65536)
      fail_now($sformatf("case %s has sizes out of range", name));
    $readmemh({folder, "setup.hex"}, case_setup, 0, setup_count - 1);
    $readmemh({folder, "frames.hex"}, case_items, 0, item_count - 1);
    if (record_count > 0) $readmemh({folder, "records.hex"}, case_records, 0, record_count - 1);
    if (slope_count > 0) $readmemh({folder, "slopes.hex"}, case_slopes, 0, slope_count - 1);
    $readmemh({folder, "counters.hex"}, case_counters);
    midframe_count = 0;
    if (file_exists({folder, "midframe.hex"})) begin
      $readmemh({folder, "midframe.hex"}, case_midframe);
      midframe_count = int'(case_midframe[0]);
      if (midframe_count < 1 || midframe_count > 1024) fail_now("midframe.hex has a count out of range");
    end
    gap_count = 0;
    if (file_exists({folder, "gapwrites.hex"})) begin
      $readmemh({folder, "gapwrites.hex"}, case_gapwrites);
      gap_count = int'(case_gapwrites[0]);
      if (gap_count < 1 || gap_count > 1024) fail_now("gapwrites.hex has a count out of range");
    end
    for (int midframe = 1, gap = 1; midframe <= midframe_count || gap <= gap_count; )
      if (gap > gap_count || (midframe <= midframe_count && case_midframe[midframe][95:80] <= case_gapwrites[gap][95:80]))
        case_writes.push_back(case_midframe[midframe++]);
      else
        case_writes.push_back(case_gapwrites[gap++]);
    foreach (case_writes[index])
      if (int'(case_writes[index][95:80]) >= item_count) fail_now("a case write names an item that does not exist");
    for (int index = 0; index < record_count; index++) begin
      expected_records.push_back(case_records[index]);
      alternate_records.push_back(case_records[index]);
    end
    for (int index = 0; index < slope_count; index++) expected_slopes.push_back(case_slopes[index]);
    for (int index = 0; index < 7; index++) expected_counters[index] = case_counters[index];
    for (int index = 0; index < item_count; index++) beats += longint'(case_items[index][29:0]);
    $display("case %s: %0d setup writes, %0d items over %0d cycles, %0d records, %0d slope words", name,
             setup_count, item_count, beats, record_count, slope_count);
    watchdog_ns = 1.5 * (real'(beats) * core_period + real'(setup_count) * 30.0 * ring_period) + 2.0e6;

    if (name == "workload") begin
      measure_latency = 1'b1;
      rec_random = 1'b1;
      slope_random = 1'b1;
    end
    // the model assumes both readies low from the start up to the third frame's pix_sof
    if (name == "backpressure") begin
      for (int index = 0; index < 3; index++)
        if (item_count < 3 || case_items[index][31:30] != 2'd0)
          fail_now("backpressure case does not start with three frames");
      rec_hold = 1'b1;
      slope_hold = 1'b1;
      ready_release_item = 2;
    end

    start_reset();
    for (int index = 0; index < setup_count; index++) host_write(case_setup[index][79:64], case_setup[index][63:0]);
    ring_period = ring_frame_period;
    // power is taken from here on, once the ring clock runs at its real period
    $display("FIGURE frames_start_ns %0d", $rtoi($realtime) + 100);

    for (int index = 0; index < item_count; index++) begin
      item = case_items[index];
      push_item(item[31:30], item[63:48], item[47:32], int'(item[29:0]));
    end
    if (case_writes.size() > 0) begin
      fork
        item_writes(case_writes.size());
      join_none
    end
    while (items_done != item_count) @(negedge clk_core);
    while (case_writes.size() > 0 && item_writes_done == 0) @(negedge clk_core);
    wait_outputs(FRAME_BEATS);
    core_cycles(1000);
    if (records_taken != record_count || slopes_taken != slope_count)
      fail($sformatf("%0d records and %0d slope words taken, case expects %0d and %0d", records_taken, slopes_taken,
                     record_count, slope_count));
    check_counters(expected_counters);

    if (name == "workload") begin
      if (records_offered != record_count || worst_latency < 0) fail("workload did not give its records");
      else if (worst_latency > 640) fail($sformatf("record latency %0d cycles, limit 640", worst_latency));
      $display("FIGURE record_latency_cycles %0d", worst_latency);
      $display("FIGURE frame_interval_cycles %0d", worst_interval);
    end
  endtask
