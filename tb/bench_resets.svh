  // reset runs

  longint reset_start_cycle = 0;
  int access_window = 20;
  int sweep_outcomes[3];

  task automatic timed_reset(input bit core, input bit ring, input real start, input real length);
    #(start - $realtime);
    reset_start_cycle = ring_cycle;
    reset_pulse(core, ring, length);
  endtask

  // a request to the node sent so that its last word is sampled at request_end_time
  task automatic start_request(input logic [3:0] kind, input logic [15:0] address, input logic [63:0] data);
    int sent = requests_sent;
    send_request(kind, address, data, 1);
    wait (requests_sent == sent + 1);
  endtask

  // ring cycles from the last word of a request to the last word of its response
  task automatic measure_access(output int cycles);
    logic [95:0] words;
    longint cycle;
    responses_wanted++;
    start_request(KIND_READ, ADDR_ID, host_random());
    wait_response(words, cycle);
    if (words[87:84] !== KIND_READ_DATA) fail("read of ID not answered with READ_DATA");
    cycles = int'(cycle + 2 - request_end_cycle);
  endtask

  task automatic sweep_step(input bit core, input bit ring, input int step, input bit write);
    logic [95:0] words;
    logic [63:0] origin, old_word, new_word, data, request_data;
    logic [3:0] kind;
    longint first;
    int address = 512 * (step % 8) + 16 * 10 + step % 16;
    bit answered = 1'b0, normal = 1'b0;
    int waited = 0;

    origin = {32'h0, 5'h0, 11'(host_between(1, 2047)), 5'h0, 11'(host_between(1, 2047))};
    host_write(ADDR_ORIGIN, origin);
    old_word = matrix_copy[address];
    new_word = host_random();
    request_data = write ? new_word : host_random();

    responses_wanted = 1;
    reset_start_cycle = 64'sh7FFF_FFFF_FFFF_FFFF;
    start_request(write ? KIND_WRITE : KIND_READ, ADDR_MATRIX + 16'(address), request_data);
    fork
      timed_reset(core, ring, request_end_time + (real'(step) + 0.3) * core_period, reset_minimum);
    join_none
    while (waited < access_window + 8 || rst_core_n !== 1'b1 || rst_ring_n !== 1'b1
           || (core && !ring && !answered && waited < 80)) begin
      ring_cycles(1);
      waited++;
      if (responses.size() > 0) begin
        words = responses.pop_front();
        first = response_cycles.pop_front();
        if (answered) fail("two responses to one request");
        answered = 1'b1;
        kind = words[87:84];
        data = {words[31:0], words[63:32]};
        if (words[95:88] !== NODE_ID || words[79:64] !== ADDR_MATRIX + 16'(address))
          fail($sformatf("response header %h during a reset sweep", words[95:64]));
        normal = write ? kind === KIND_WRITE_ACK && data === request_data : kind === KIND_READ_DATA && data === old_word;
        if (!normal && !(core && !ring && kind === KIND_ERROR && data === request_data))
          fail($sformatf("step %0d: response %h with reset core %b ring %b", step, words, core, ring));
        if (ring && first + 2 > reset_start_cycle)
          fail($sformatf("step %0d: response %h after a ring reset began", step, words));
      end
    end
    if (core && !ring && !answered) fail($sformatf("step %0d: no response to an access during a core reset", step));
    sweep_outcomes[!answered ? 2 : normal ? 0 : 1]++;
    responses_wanted = 0;
    settle();

    host_read(ADDR_MATRIX + 16'(address), data);
    if (write) begin
      if (data !== new_word && (normal || data !== old_word))
        fail($sformatf("step %0d: matrix word read as %h after a write of %h over %h", step, data, new_word, old_word));
      matrix_copy[address] = data;
    end else if (data !== old_word) fail($sformatf("step %0d: matrix word changed to %h", step, data));
    host_check(ADDR_ORIGIN, core ? 64'h0 : origin);
  endtask

  task automatic reset_sweep(input bit core, input bit ring, input int steps);
    sweep_outcomes = '{0, 0, 0};
    for (int step = 0; step < steps; step++) sweep_step(core, ring, step, step % 2 == 0);
    $display("reset sweep, core %b ring %b: %0d starts, %0d normal responses, %0d ERROR, %0d none", core, ring, steps,
             sweep_outcomes[0], sweep_outcomes[1], sweep_outcomes[2]);
  endtask

  // core reset while a frame runs, a record and a stream wait and an access is in flight
  task automatic core_reset_in_traffic();
    logic [95:0] words;
    longint cycle;
    logic [15:0] after_reset[7] = '{16'd0, 16'd0, 16'd0, 16'd5, 16'd0, 16'd0, 16'd0};
    int offered;
    int base = items_started;
    bit accepted = 1'b0;

    write_grid(0, 0, 64, 64, 32, 1);
    expect_frame(16'hC001, 16'd101);
    push_item(2'd0, 16'hC001, 16'd101, 8192);
    push_item(2'd0, 16'hC002, 16'd102, 8192);
    push_item(2'd0, 16'hC003, 16'd103, 8192);
    wait_outputs(20000);
    rec_hold = 1'b1;
    slope_hold = 1'b1;
    offered = records_offered;
    while (item_index != base + 2 || item_beat < 2000) @(negedge clk_core);
    if (records_offered != offered + 1) fail("the second frame's record is not waiting");
    if (!slope_valid) fail("the second frame's stream is not waiting");

    responses_wanted = 1;
    start_request(KIND_READ, ADDR_TABLE + 16'd5, 64'h5555_AAAA_0000_FFFF);
    #(ring_period + 0.3);
    reset_pulse(1'b1, 1'b0, reset_minimum);
    pixel_abort = 1'b1;

    // the first cycle after the reset ends: an orphan beat, a raw word and a ring packet
    wait (core_edges == 2);
    push_item(2'd1, 16'h0, 16'd104, 5);
    responses_wanted++;
    send_request(KIND_READ, ADDR_SIZE, host_random(), 1);
    // the request after the reset may still meet the ERROR of the one in flight, or the reset in the ring half
    for (int response = 0; response < 2; response++) begin
      wait_response(words, cycle);
      if (words[79:64] === ADDR_TABLE + 16'd5) begin
        if (words !== {request_header(KIND_ERROR, ADDR_TABLE + 16'd5), 32'h0000_FFFF, 32'h5555_AAAA})
          fail($sformatf("access in flight during a core reset answered with %h", words));
      end else if (words[79:64] === ADDR_SIZE && words[87:84] === KIND_READ_DATA) begin
        accepted = 1'b1;
        if (words[63:32] !== 32'h2020 || words[31:0] !== 32'h0) fail($sformatf("GRID_SIZE after a core reset read as %h", words));
      end else if (words[79:64] === ADDR_SIZE && words[87:84] inside {KIND_ERROR, KIND_BUSY})
        $display("request in the first ring cycle after a core reset answered with %s",
                 words[87:84] === KIND_ERROR ? "ERROR" : "BUSY");
      else fail($sformatf("request after a core reset answered with %h", words));
    end
    if (accepted) $display("request in the first ring cycle after a core reset answered with READ_DATA");
    rec_hold = 1'b0;
    slope_hold = 1'b0;
    settle();

    check_counters(after_reset);
    host_check(ADDR_ORIGIN, 64'h0);
    host_check(ADDR_PITCH, 64'h0040_0040);
    host_check(ADDR_SIZE, 64'h2020);
    host_check(ADDR_STATUS, 64'h1);
    host_check(ADDR_TABLE + 16'd5, table_copy[5]);
    host_check(ADDR_MATRIX + 16'(512 * 7 + 3), matrix_copy[512 * 7 + 3]);
  endtask

  // ring reset while a frame runs, a record and a stream wait and an access is in flight
  task automatic ring_reset_in_traffic();
    logic [95:0] words;
    longint cycle;
    logic [63:0] data, old_word, new_word;
    logic [15:0] final_counters[7] = '{16'd2, 16'd1, 16'd0, 16'd5, 16'd0, 16'd0, 16'd0};
    int offered;
    int base = items_started;
    int address = 512 * 2 + 16 * 20 + 3;

    write_grid(0, 0, 64, 64, 32, 1);
    rec_hold = 1'b1;
    slope_hold = 1'b1;
    expect_frame(16'hD001, 16'd201);
    expect_frame(16'hD002, 16'd202);
    offered = records_offered;
    push_item(2'd0, 16'hD001, 16'd201, 8192);
    push_item(2'd0, 16'hD002, 16'd202, 8192);
    while (item_index != base + 1 || item_beat < 2000) @(negedge clk_core);
    if (records_offered != offered + 1) fail("the first frame's record is not waiting");

    for (int number = 0; number < 3; number++) send_packet(passing_header(number), host_random(), host_random(), 1'b1, 1);
    wait_passes();
    old_word = matrix_copy[address];
    new_word = host_random();
    responses_wanted = 1;
    start_request(KIND_WRITE, ADDR_MATRIX + 16'(address), new_word);
    #(ring_period + 0.3);
    rst_ring_n = 1'b0;
    responses_wanted = 0;
    #(reset_minimum);
    rst_ring_n = 1'b1;

    // the first ring cycle after the reset ends
    wait (ring_edges == 2);
    responses_wanted = 1;
    send_request(KIND_READ, ADDR_SIZE, host_random(), 1);
    wait_response(words, cycle);
    if (words[87:84] !== KIND_READ_DATA || words[63:32] !== 32'h0120 || words[31:0] !== 32'h0)
      fail($sformatf("request in the first cycle after a ring reset answered with %h", words));
    rec_hold = 1'b0;
    slope_hold = 1'b0;
    wait_outputs(20000);

    // a longer ring reset ignores what arrives during it
    fork
      reset_pulse(1'b0, 1'b1, 12.0 * ring_period + 0.4);
    join_none
    ring_cycles(4);
    send_request(KIND_WRITE, ADDR_MATRIX + 16'(address), ~new_word, 0);
    ring_slots.push_back('{1'b1, passing_header(1), 1'b0, 1'b0, 1'b0});
    ring_slots.push_back('{1'b1, 32'h1111_2222, 1'b0, 1'b0, 1'b0});
    ring_slots.push_back('{1'b1, 32'h3333_4444, 1'b0, 1'b0, 1'b0});
    settle();

    host_read(ADDR_MATRIX + 16'(address), data);
    if (data !== new_word && data !== old_word)
      fail($sformatf("matrix word read as %h after a write of %h over %h cut by a ring reset", data, new_word, old_word));
    matrix_copy[address] = data;
    host_check(ADDR_SIZE, 64'h0120);
    check_counters(final_counters);
  endtask

  // first accesses after each kind of reset, in each of the first ring cycles that take a packet
  // the read is never of ID, because a spurious access of word 0 after a reset would answer it with ID
  task automatic first_access_after_reset();
    logic [95:0] words;
    longint cycle;
    logic [63:0] origin, expected, word, data;
    logic [15:0] address, request_address;
    logic [3:0] kind;
    bit core, ring, write;
    int tries, matrix_address;

    for (int trial = 0; trial < 12; trial++) begin
      core = trial % 3 != 1;
      ring = trial % 3 != 0;
      origin = {32'h0, 5'h0, 11'(host_between(1, 2047)), 5'h0, 11'(host_between(1, 2047))};
      host_write(ADDR_ORIGIN, origin);
      address = core ? ADDR_PITCH : ADDR_ORIGIN;
      expected = core ? 64'h0040_0040 : origin;
      matrix_address = 512 * (trial % MODES) + 16 * 12 + trial;
      word = host_random();

      // the core's counter passes 2 before the ring's does when both are reset
      reset_pulse(core, ring, reset_minimum);
      if (core) wait (core_edges == 2);
      if (ring) wait (ring_edges == 2);
      repeat (trial / 3) ring_slots.push_back('{1'b0, 32'h0, 1'b0, 1'b0, 1'b0});

      for (int access = 0; access < 2; access++) begin
        write = (access == 0) == (trial % 2 == 1);
        request_address = write ? ADDR_MATRIX + 16'(matrix_address) : address;
        tries = 0;
        // ERROR only while the core's reset has not reached the ring half
        do begin
          responses_wanted++;
          send_request(write ? KIND_WRITE : KIND_READ, request_address, write ? word : host_random(), 1);
          wait_response(words, cycle);
          kind = words[87:84];
          tries++;
        end while (kind === KIND_ERROR && core && access == 0 && tries < 20);
        data = {words[31:0], words[63:32]};
        if (words[95:88] !== NODE_ID || words[79:64] !== request_address)
          fail($sformatf("trial %0d: response header %h to a request for %h", trial, words[95:64], request_address));
        else if (write && (kind !== KIND_WRITE_ACK || data !== word))
          fail($sformatf("trial %0d: write after a reset (core %b ring %b) answered with %h", trial, core, ring, words));
        else if (!write && (kind !== KIND_READ_DATA || data !== expected))
          fail($sformatf("trial %0d: read of %h after a reset (core %b ring %b) answered with %h, expected data %h",
                         trial, address, core, ring, words, expected));
      end
      matrix_copy[matrix_address] = word;
      host_check(ADDR_MATRIX + 16'(matrix_address), word);
    end
  endtask

  // with test_mode high the pins act directly, so inputs in the first cycle after a release are taken
  task automatic test_mode_release();
    logic [95:0] words;
    logic [15:0] expected[7] = '{16'd0, 16'd0, 16'd0, 16'd2, 16'd0, 16'd0, 16'd0};
    int waited = 0;

    test_mode = 1'b1;

    // each pin rises between a rising and a falling edge, so the falling edge drives the first input
    @(negedge clk_core);
    #(0.75 * core_period);
    core_judged = 1'b1;
    rst_core_n = 1'b0;
    #(reset_minimum);
    @(negedge clk_core);
    #(0.75 * core_period);
    push_item(2'd1, 16'h0, 16'd105, 2);
    rst_core_n = 1'b1;
    core_cycles(8);
    settle();

    @(negedge clk_ring);
    #(0.75 * ring_period);
    ring_judged = 1'b1;
    rst_ring_n = 1'b0;
    #(reset_minimum);
    @(negedge clk_ring);
    #(0.75 * ring_period);
    responses_wanted++;
    send_request(KIND_READ, ADDR_PITCH, host_random(), 1);
    rst_ring_n = 1'b1;
    while (responses.size() == 0) begin
      ring_cycles(1);
      waited++;
      if (waited > 60) fail_now("no response to a packet in the first ring cycle after a reset in test_mode");
    end
    words = responses.pop_front();
    void'(response_cycles.pop_front());
    if (words !== {request_header(KIND_READ_DATA, ADDR_PITCH), 32'h0040_0040, 32'h0})
      fail($sformatf("packet in the first ring cycle after a reset in test_mode answered with %h", words));
    settle();

    test_mode = 1'b0;
    check_counters(expected);
  endtask

  // a frame whose pix_sof comes 40 cycles after a core reset ends uses row 0 as reloaded from the table
  // the grid stays at its reset value, so band 0 is read back from the slope banks
  task automatic row0_reload_bound();
    longint intensity, moment_x, moment_y;

    reset_pulse(1'b1, 1'b0, reset_minimum);
    wait (core_edges == 2);
    core_cycles(40);
    #(0.25 * core_period);
    push_item(2'd0, 16'hB001, 16'd501, 64 * 128 + 16);
    grid_x0 = 0;
    grid_y0 = 0;
    grid_px = 64;
    grid_py = 64;
    grid_nx = 32;
    grid_ny = 32;
    while (items_done < items_started || pixel_items.size() > 0) @(negedge clk_core);
    settle();
    for (int column = 0; column < 32; column++) begin
      window_sums(16'd501, 0, column, intensity, moment_x, moment_y);
      host_check(ADDR_SLOPES + 16'(column), slope_word(intensity, moment_x, moment_y, table_copy[column]));
    end
  endtask

  task automatic run_resets();
    int access_cycles, steps;
    watchdog_ns = 6.0e6;
    start_reset();
    check_defaults();
    write_grid(0, 0, 64, 64, 32, 1);
    load_tables(1);
    for (int step = 0; step < 16; step++) write_matrix(step % 8, 16 * 10 + step % 16, host_random());
    write_matrix(2, 16 * 20 + 3, host_random());

    measure_access(access_cycles);
    access_window = access_cycles;
    steps = int'((real'(access_cycles) + 2.0) * ring_period / core_period);
    $display("an access takes %0d ring cycles from its last word to its response's last word", access_cycles);
    reset_sweep(1'b1, 1'b0, steps);
    reset_sweep(1'b0, 1'b1, steps);
    reset_sweep(1'b1, 1'b1, steps);

    first_access_after_reset();
    test_mode_release();
    row0_reload_bound();
    core_reset_in_traffic();
    ring_reset_in_traffic();
  endtask

  // from whatever state the simulator starts in, minimum-length resets alone and together
  task automatic run_reset_random();
    logic [15:0] one_frame[7] = '{16'd1, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0};
    watchdog_ns = 2.0e6;
    core_cycles(20);
    #(0.3 * core_period);
    reset_pulse(1'b1, 1'b1, reset_minimum);
    settle();
    check_defaults();
    write_grid(0, 0, 64, 64, 32, 1);
    load_tables(1);
    expect_frame(16'hE001, 16'd301);
    push_item(2'd0, 16'hE001, 16'd301, 8192);
    wait_outputs(20000);
    check_counters(one_frame);

    reset_pulse(1'b1, 1'b0, reset_minimum);
    settle();
    check_defaults();
    write_grid(0, 0, 64, 64, 32, 1);
    reset_pulse(1'b0, 1'b1, reset_minimum);
    settle();
    host_check(ADDR_SIZE, 64'h0120);
    expect_frame(16'hE002, 16'd302);
    push_item(2'd0, 16'hE002, 16'd302, 8192);
    wait_outputs(20000);
    check_counters(one_frame);
  endtask
