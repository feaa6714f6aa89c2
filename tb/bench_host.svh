  // host traffic run

  localparam int TRAFFIC_FRAMES = 4;

  int traffic_items [0:TRAFFIC_FRAMES - 1];
  int traffic_jobs = 0;

  task automatic wait_passes();
    int waited = 0;
    while (pass_expected.size() > 0) begin
      ring_cycles(1);
      waited++;
      if (waited > RESPONSE_TIMEOUT) fail_now($sformatf("%0d passing packets did not leave", pass_expected.size()));
    end
  endtask

  task automatic check_defaults();
    logic [15:0] zeros[7] = '{default: 16'h0};
    host_check(ADDR_ID, ID_VALUE);
    host_check(ADDR_ORIGIN, 64'h0);
    host_check(ADDR_PITCH, 64'h0040_0040);
    host_check(ADDR_SIZE, 64'h2020);
    host_check(ADDR_STATUS, 64'h1);
    check_counters(zeros);
  endtask

  // GRID_STATUS against the legality rule, with junk above each field
  task automatic check_grid_rule();
    int edges [0:19][0:5] = '{
      '{0, 0, 64, 64, 32, 32}, '{0, 0, 63, 64, 1, 1}, '{0, 0, 64, 63, 1, 1}, '{0, 0, 2048, 2048, 1, 1},
      '{0, 0, 2049, 64, 1, 1}, '{0, 0, 64, 2049, 1, 1}, '{0, 0, 64, 64, 0, 1}, '{0, 0, 64, 64, 1, 0},
      '{0, 0, 64, 64, 33, 1}, '{0, 0, 64, 64, 1, 33}, '{1, 0, 64, 64, 32, 1}, '{0, 1, 64, 64, 1, 32},
      '{1984, 1984, 64, 64, 1, 1}, '{1985, 0, 64, 64, 1, 1}, '{0, 1985, 64, 64, 1, 1}, '{44, 19, 97, 131, 21, 16},
      '{2047, 2047, 4095, 4095, 63, 63}, '{0, 0, 4095, 64, 1, 1}, '{0, 0, 2048, 64, 2, 1}, '{0, 0, 1000, 1000, 2, 2}};
    int grid[6];
    logic [63:0] junk, origin, pitch, size;
    for (int trial = 0; trial < 44; trial++) begin
      if (trial < 20) begin
        for (int field = 0; field < 6; field++) grid[field] = edges[trial][field];
      end else begin
        grid[4] = host_between(1, 33);
        grid[5] = host_between(1, 33);
        grid[2] = host_between(62, 2050 / (grid[4] > 1 ? grid[4] - 1 : 1) + 2);
        grid[3] = host_between(62, 2050 / (grid[5] > 1 ? grid[5] - 1 : 1) + 2);
        grid[0] = 1984 - (grid[4] - 1) * grid[2] + host_between(-2, 2);
        grid[1] = 1984 - (grid[5] - 1) * grid[3] + host_between(-2, 2);
        grid[0] = grid[0] < 0 ? host_between(0, 3) : grid[0] > 2047 ? 2047 : grid[0];
        grid[1] = grid[1] < 0 ? host_between(0, 3) : grid[1] > 2047 ? 2047 : grid[1];
      end
      junk = host_random();
      origin = {16'(grid[1]), 16'(grid[0])} | (junk & ~64'h07FF_07FF);
      pitch = {16'(grid[3]), 16'(grid[2])} | (junk & ~64'h0FFF_0FFF);
      size = {8'(grid[5]), 8'(grid[4])} | (junk & ~64'h3F3F);
      host_write(ADDR_ORIGIN, origin);
      host_write(ADDR_PITCH, pitch);
      host_write(ADDR_SIZE, size);
      host_check(ADDR_STATUS, 64'(grid_legal(grid[0], grid[1], grid[2], grid[3], grid[4], grid[5])));
      if (trial % 4 == 0) begin
        host_check(ADDR_ORIGIN, origin & 64'h07FF_07FF);
        host_check(ADDR_PITCH, pitch & 64'h0FFF_0FFF);
        host_check(ADDR_SIZE, size & 64'h3F3F);
      end
    end
  endtask

  task automatic check_errors();
    logic [15:0] read_only[12] = '{16'h0000, 16'h0004, 16'h0010, 16'h0011, 16'h0012, 16'h0013, 16'h0014, 16'h0015,
                                   16'h0016, 16'h2000, 16'h2021, 16'h23FF};
    logic [15:0] unknown[17] = '{16'h0005, 16'h000F, 16'h0017, 16'h001F, 16'h0020, 16'h0FFF, 16'h1400, 16'h1FFF,
                                 16'h2400, 16'h3000, 16'h3FFF, 16'h5000, 16'h5FFF, 16'h6000, 16'h7FFF, 16'h8000,
                                 16'hFFFF};
    logic [15:0] zeros[7] = '{default: 16'h0};
    host_write(ADDR_ORIGIN, 64'h0123_0456);
    foreach (read_only[index]) host_expect_error(KIND_WRITE, read_only[index], host_random());
    foreach (unknown[index]) begin
      host_expect_error(KIND_WRITE, unknown[index], host_random());
      host_expect_error(KIND_READ, unknown[index], host_random());
    end
    host_check(ADDR_ID, ID_VALUE);
    host_check(ADDR_ORIGIN, 64'h0123_0456);
    check_counters(zeros);
  endtask

  // a request while another is in flight gets BUSY in its own slots
  task automatic check_busy();
    logic [95:0] words[2];
    longint cycles[2];
    logic [63:0] first_data, second_data;
    logic [15:0] address;
    logic [31:0] second_header;
    bit acked, busied;
    for (int trial = 0; trial < 3; trial++) begin
      address = ADDR_MATRIX + 16'(512 * trial + 400 + trial);
      first_data = host_random();
      second_data = host_random();
      second_header = request_header(trial == 1 ? KIND_READ : KIND_WRITE, address);
      responses_wanted += 2;
      send_request(KIND_WRITE, address, first_data, trial);
      send_packet(second_header, second_data[31:0], second_data[63:32], 1'b0, 1);
      wait_response(words[0], cycles[0]);
      wait_response(words[1], cycles[1]);
      acked = 1'b0;
      busied = 1'b0;
      for (int index = 0; index < 2; index++) begin
        if (words[index] === {request_header(KIND_WRITE_ACK, address), first_data[31:0], first_data[63:32]})
          acked = 1'b1;
        else if (words[index] === {{second_header[31:24], KIND_BUSY, second_header[19:0]}, second_data[31:0], second_data[63:32]}) begin
          busied = 1'b1;
          if (cycles[index] - request_start_cycle < 2 || cycles[index] - request_start_cycle > 5)
            fail($sformatf("BUSY left %0d ring cycles after its request", cycles[index] - request_start_cycle));
        end else fail($sformatf("response %h to back-to-back requests", words[index]));
      end
      if (!acked || !busied) fail($sformatf("back-to-back requests to %h: WRITE_ACK %b, BUSY %b", address, acked, busied));
      matrix_copy[512 * trial + 400 + trial] = first_data;
      host_check(address, first_data);
    end
  endtask

  function automatic logic [31:0] passing_header(input int number);
    logic [7:0] nodes[6] = '{8'h00, 8'h04, 8'h06, 8'hFF, NODE_ID, NODE_ID};
    logic [3:0] kinds[6] = '{KIND_WRITE, KIND_READ, KIND_WRITE, KIND_READ_DATA, 4'd0, 4'd3};
    logic [63:0] noise = host_random();
    return {nodes[number % 6], number % 6 == 5 && noise[0] ? KIND_ERROR : kinds[number % 6], noise[19:0]};
  endfunction

  task automatic check_passing();
    logic [63:0] word;
    logic [95:0] words;
    longint cycle;
    logic [15:0] address;

    for (int number = 0; number < 12; number++) send_packet(passing_header(number), host_random(), host_random(), 1'b1, 1);
    wait_passes();

    // a train with no idle cycle holds the response back until it has passed
    address = ADDR_MATRIX + 16'(512 * 5 + 7);
    responses_wanted++;
    send_request(KIND_READ, address, host_random(), 1);
    for (int number = 0; number < 10; number++) send_packet(passing_header(number), host_random(), host_random(), 1'b1, 0);
    ring_slots.push_back('{1'b0, 32'h0, 1'b0, 1'b0, 1'b0});
    wait_response(words, cycle);
    wait_passes();
    if (words !== {request_header(KIND_READ_DATA, address), matrix_copy[512 * 5 + 7][31:0], matrix_copy[512 * 5 + 7][63:32]})
      fail($sformatf("read behind a train answered with %h", words));
    if (cycle <= last_pass_cycle) fail("response inserted into a train of passing packets");

    // packets one idle cycle apart, the response goes into a gap
    for (int trial = 0; trial < 4; trial++) begin
      address = ADDR_MATRIX + 16'(512 * trial + 300);
      word = host_random();
      responses_wanted++;
      send_request(KIND_WRITE, address, word, 1 + trial);
      for (int number = 0; number < 8; number++) send_packet(passing_header(number + trial), host_random(), host_random(), 1'b1, 1);
      wait_response(words, cycle);
      wait_passes();
      if (words !== {request_header(KIND_WRITE_ACK, address), word[31:0], word[63:32]})
        fail($sformatf("write among passing packets answered with %h", words));
      matrix_copy[512 * trial + 300] = word;
    end

    // a packet cut short by an idle cycle is not a request
    address = ADDR_MATRIX + 16'(512 * 6 + 9);
    fragments_allowed = 1'b1;
    ring_slots.push_back('{1'b1, request_header(KIND_WRITE, address), 1'b0, 1'b0, 1'b0});
    ring_slots.push_back('{1'b1, 32'hDEAD_BEEF, 1'b0, 1'b0, 1'b0});
    repeat (2) ring_slots.push_back('{1'b0, 32'h0, 1'b0, 1'b0, 1'b0});
    ring_slots.push_back('{1'b1, request_header(KIND_WRITE, address), 1'b0, 1'b0, 1'b0});
    repeat (12) ring_slots.push_back('{1'b0, 32'h0, 1'b0, 1'b0, 1'b0});
    while (ring_slots.size() > 0) @(negedge clk_ring);
    ring_cycles(8);
    fragments_allowed = 1'b0;
    host_check(address, matrix_copy[512 * 6 + 9]);
  endtask

  // the word of the latest frame whose window closed before the request, or of any frame whose window closed during it
  task automatic check_slope_read(input int row, input int column);
    logic [63:0] data;
    longint issued, answered, close;
    bit any = 1'b0, match = 1'b0;
    int latest = -1;
    issued = core_cycle;
    host_read(ADDR_SLOPES + 16'(32 * row + column), data);
    answered = core_cycle;
    for (int frame = 0; frame < TRAFFIC_FRAMES; frame++)
      if (items_started > traffic_items[frame]) begin
        close = item_start_cycle[traffic_items[frame]] + (grid_y0 + row * grid_py + 63) * 128
              + (grid_x0 + column * grid_px + 63) / 16;
        if (close + 64 < issued) latest = frame;
        else if (close <= answered) begin
          any = 1'b1;
          if (data === frame_history[(traffic_jobs + frame) % 16][32 * row + column]) match = 1'b1;
        end
      end
    if (latest >= 0) begin
      any = 1'b1;
      if (data === frame_history[(traffic_jobs + latest) % 16][32 * row + column]) match = 1'b1;
    end
    if (any && !match) fail($sformatf("slope word (%0d, %0d) read as %h", row, column, data));
  endtask

  task automatic random_access(input int changed_address);
    logic [63:0] data, word;
    int row, column, mode, address, lower, upper;
    case (host_between(0, 11))
      0, 1: begin
        mode = host_between(0, MODES - 1);
        address = host_between(0, 31);
        host_check(ADDR_MATRIX + 16'(512 * mode + address), matrix_copy[512 * mode + address]);
      end
      2: begin
        mode = host_between(0, MODES - 1);
        address = host_between(0, 31);
        if (512 * mode + address != changed_address)
          host_write(ADDR_MATRIX + 16'(512 * mode + address), matrix_copy[512 * mode + address]);
      end
      3: begin
        mode = host_between(0, MODES - 1);
        address = host_between(32, 511);
        word = host_random();
        write_matrix(mode, address, word);
        host_check(ADDR_MATRIX + 16'(512 * mode + address), word);
      end
      4: begin
        row = host_between(0, 1);
        column = host_between(0, 31);
        host_check(ADDR_TABLE + 16'(32 * row + column), table_copy[32 * row + column]);
      end
      5: begin
        row = host_between(0, 1);
        column = host_between(0, 31);
        word = host_random();
        write_table(row, column, {word[63:49], table_copy[32 * row + column][48:0]});
      end
      // slope banks are read only once the first frame has written them
      6, 7, 8: if (records_offered > 0) check_slope_read(host_between(0, 1), host_between(0, 30));
      9: host_check(ADDR_SIZE, 64'h0000_021F);
      10: begin
        lower = records_offered;
        host_read(ADDR_COUNTERS, data);
        upper = records_offered;
        if (data < 64'(lower) || data > 64'(upper)) fail($sformatf("FRAMES read %0d between %0d and %0d records", data, lower, upper));
      end
      default: begin
        lower = frames_started > 0 ? frames_started - 1 : 0;
        host_read(ADDR_COUNTERS + 16'h1, data);
        upper = frames_started > 0 ? frames_started - 1 : 0;
        if (data < 64'(lower) || data > 64'(upper))
          fail($sformatf("SHORT_FRAMES read %0d between %0d and %0d", data, lower, upper));
      end
    endcase
  endtask

  task automatic run_host_traffic();
    logic [15:0] tags[TRAFFIC_FRAMES];
    logic [15:0] seeds[TRAFFIC_FRAMES];
    logic [15:0] final_counters[7] = '{16'd4, 16'd3, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0};
    logic [63:0] changed_word;
    int changed_address, beats;
    bit changed = 1'b0;

    watchdog_ns = 4.0e6;
    start_reset();
    check_defaults();
    check_grid_rule();
    check_errors();

    write_grid(37, 11, 64, 70, 31, 2);
    load_tables(2);
    check_busy();
    check_passing();

    // the third frame meets a matrix write near its reconstruction and may use either word
    beats = last_beat(1) + 1 + 300;
    changed_address = 512 * 3 + 16 + 5;
    changed_word = host_random();
    traffic_jobs = frame_jobs_done;
    for (int frame = 0; frame < TRAFFIC_FRAMES; frame++) begin
      tags[frame] = 16'(host_random());
      seeds[frame] = 16'(host_between(0, 65535));
      expect_changed_frame(tags[frame], seeds[frame], frame == 3 ? changed_address : -1, frame >= 2 ? changed_address : -1,
                           changed_word);
    end
    traffic_items = '{0, 1, 3, 4};
    push_item(2'd0, tags[0], seeds[0], beats);
    push_item(2'd0, tags[1], seeds[1], beats);
    push_item(2'd2, 16'h0, 16'h0, 700);
    push_item(2'd0, tags[2], seeds[2], beats);
    push_item(2'd0, tags[3], seeds[3], beats);
    rec_random = 1'b1;
    slope_random = 1'b1;
    slope_low_eighths = 7;

    while (items_done < 5) begin
      if (!changed && item_index == 3 && item_beat >= last_beat(1) - 24) begin
        host_write(ADDR_MATRIX + 16'(changed_address), changed_word);
        matrix_copy[changed_address] = changed_word;
        changed = 1'b1;
      end else random_access(changed ? -1 : changed_address);
    end
    if (!changed) fail("the matrix word was not changed during the third frame");
    wait_outputs(20000);
    core_cycles(2000);

    for (int row = 0; row < 2; row++)
      for (int column = 0; column < 31; column++)
        host_check(ADDR_SLOPES + 16'(32 * row + column), frame_history[(traffic_jobs + 3) % 16][32 * row + column]);
    for (int index = 0; index < 64; index++) host_check(ADDR_TABLE + 16'(index), table_copy[index]);
    check_counters(final_counters);
  endtask
