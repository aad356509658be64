// Stimulus tasks and the runs of the testbench

  function automatic logic [255:0] make_word(logic [63:0] slot0, logic [63:0] slot1, logic [63:0] slot2,
                                             logic [63:0] slot3);
    return {slot3, slot2, slot1, slot0};
  endfunction

  function automatic logic [31:0] requirement(int slot, int column);
    logic [31:0] value = NO_REQUIREMENT;
    value[8*slot+:8] = 8'(column);
    return value;
  endfunction

  // Character table entries through AHB, each through a different copy
  task automatic write_characters(int first, int count, int min_width, int max_width);
    ahb_acquire();
    for (int index = first; index < first + count; index++) begin
      logic [22:0] entry = char_entry(random_range(min_width, max_width), random_range(1, 120), random_range(0, 127));
      logic [31:0] data = {9'(random_next()), entry};
      ahb_ops.push_back(ahb_op(1'b1, char_table_address(index % 4, index), data));
    end
    ahb_execute();
    foreach (ahb_ops[index]) begin
      if (ahb_ops[index].response) begin
        fail("character table write answered ERROR");
      end
    end
    ahb_release();
    #2;
    for (int index = first; index < first + count; index++) begin
      if (max_width <= 120) begin
        source.characters.push_back(index);
      end else begin
        source.wide_characters.push_back(index);
      end
    end
  endtask

  task automatic configure_wide_windows();
    write_ok(REG_WINDOW_BEFORE, 32'h3FFFF);
    write_ok(REG_WINDOW_AFTER, 32'h3FFFF);
    source.y_low = -2000;
    source.y_high = 2000;
  endtask

  task automatic send_contract_words(int count, int overlap_percent, int cp_percent);
    repeat (count) begin
      send_word(source.contract_word(overlap_percent, cp_percent));
    end
  endtask

  // Stage to blank latency samples
  int latency_worst;
  int latency_samples;
  longint latency_sum;

  task automatic measure_blank(int c, longint capture_cycle);
    int edges;
    if (col_blank[c]) begin
      fail($sformatf("column %0d was blanked before the position left its window", c));
    end
    for (int cycle = 0; cycle < 24; cycle++) begin
      @(negedge clk_core);
      if (col_blank[c]) begin
        break;
      end
    end
    if (!col_blank[c]) begin
      fail($sformatf("column %0d did not blank after its head left the window", c));
    end
    edges = int'(core_cycle - capture_cycle);
    latency_samples++;
    latency_sum += edges;
    if (edges > latency_worst) begin
      latency_worst = edges;
    end
  endtask

  // Sustained stream at the contract rate, then an all-idle window
  task automatic test_workload();
    longint start_cycle;
    longint end_cycle;
    longint start_words;
    longint start_transfers;
    real shots_in_rate;
    real shots_out_rate;
    realtime full_start;
    realtime full_end;
    realtime idle_start;
    realtime idle_end;

    configure_wide_windows();
    write_characters(0, 16, 8, 80);
    stage_mode = STAGE_WANDER;

    // Queues build a backlog before the sinks start, so that no column runs dry
    set_sinks(SINK_NEVER);
    for (int index = 0; index < 2800; index++) begin
      send_word(source.workload_word(index));
    end
    wait (words_accepted > 0);
    wait_core(120);
    set_sinks(SINK_QUARTER);
    wait_core(200);

    // Full load
    start_cycle = core_cycle;
    start_words = words_accepted;
    start_transfers = transfers_total;
    full_start = $realtime;
    wait_core(2300);
    end_cycle = core_cycle;
    full_end = $realtime;
    shots_in_rate = 4.0 * real'(words_accepted - start_words) / real'(end_cycle - start_cycle);
    shots_out_rate = real'(transfers_total - start_transfers) / real'(COLUMNS * (end_cycle - start_cycle));
    if (stream_words.size() == 0) begin
      fail("the stream ran out inside the full-load window");
    end

    // Drain, then all regions idle with the stage still moving
    wait_stream_empty();
    settle();
    wait_core(50);
    idle_start = $realtime;
    wait_core(2200);
    idle_end = $realtime;

    $display("FIGURE shots_in_per_cycle %0.4f", shots_in_rate);
    $display("FIGURE shots_out_per_column_per_cycle %0.4f", shots_out_rate);
    $display("FIGURE full_load_start_ns %0d", longint'(full_start));
    $display("FIGURE full_load_end_ns %0d", longint'(full_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
    if (shots_in_rate < 3.96) begin
      fail($sformatf("sustained input rate %0.4f shots per cycle is below 3.96", shots_in_rate));
    end
    if (shots_out_rate < 0.2475) begin
      fail($sformatf("sustained output rate %0.4f shots per column per cycle is below 0.2475", shots_out_rate));
    end
    finish_test();
  endtask

  // Windows, offsets, and the latency from a stage edge to blanking
  task automatic window_end_probe(int c, int position);
    wait (stage_current == ((position + 1) & POSITION_MASK));
    if (!col_valid[c]) begin
      fail($sformatf("column %0d did not offer its head inside the window", c));
    end
    measure_blank(c, stage_capture_cycle);
  endtask

  task automatic test_stage_latency();
    localparam int WINDOW = 16;
    int start;
    int offsets[COLUMNS];
    int probe_columns[4] = '{0, 5, 10, 15};
    int target;
    logic [63:0] slots[LANES];

    latency_worst = 0;
    latency_samples = 0;
    latency_sum = 0;
    write_ok(REG_WINDOW_BEFORE, WINDOW);
    write_ok(REG_WINDOW_AFTER, WINDOW);
    stage_mode = STAGE_HOLD;
    start = stage_position;

    // Column 7 sees its position wrap through zero during the sweep
    for (int c = 0; c < COLUMNS; c++) begin
      offsets[c] = (c == 7) ? (-start - 25) & POSITION_MASK : random_range(0, POSITION_MASK);
      write_ok(16'(REG_COL_OFFSET + 4 * c), offsets[c]);
    end
    for (int c = 0; c < COLUMNS; c++) begin
      read_expect(16'(REG_COL_OFFSET + 4 * c), offsets[c], "COL_OFFSET");
    end

    // Three heads per column with windows opening 20, 70 and 120 counts ahead
    for (int c = 0; c < COLUMNS; c++) begin
      case (c % 3)
        0: sink_mode[c] = SINK_ALWAYS;
        1: sink_mode[c] = SINK_NEVER;
        default: begin
          sink_mode[c] = SINK_RANDOM;
          sink_percent[c] = 20;
        end
      endcase
    end
    for (int shot = 0; shot < 3; shot++) begin
      for (int group = 0; group < 4; group++) begin
        for (int slot = 0; slot < LANES; slot++) begin
          int c = 4 * group + slot;
          int open = start + 20 + 50 * shot;
          slots[slot] = vsb_input(c, 300 + 200 * shot, (open + offsets[c] + WINDOW) & POSITION_MASK, 30, 20, 50);
        end
        send_word(make_word(slots[0], slots[1], slots[2], slots[3]));
      end
    end
    wait_stream_empty();
    wait_core(100);

    fork
      begin
        for (int shot = 0; shot < 3; shot++) begin
          fork
            window_end_probe(1, start + 20 + 50 * shot + 2 * WINDOW);
            window_end_probe(4, start + 20 + 50 * shot + 2 * WINDOW);
            window_end_probe(10, start + 20 + 50 * shot + 2 * WINDOW);
            window_end_probe(13, start + 20 + 50 * shot + 2 * WINDOW);
          join
        end
      end
      begin
        stage_mode = STAGE_FORWARD;
        wait (stage_current == ((start + 200) & POSITION_MASK));
        stage_mode = STAGE_HOLD;
      end
    join
    settle();
    for (int c = 0; c < COLUMNS; c++) begin
      if (c % 3 == 0 && (board.issued_by_column[c] != 3 || board.logged_by_column[c] != 0)) begin
        fail($sformatf("ready column %0d issued %0d and logged %0d of 3 shots", c, board.issued_by_column[c],
                       board.logged_by_column[c]));
      end
      if (c % 3 == 1 && board.logged_by_column[c] != 3) begin
        fail($sformatf("column %0d, never ready, logged %0d of 3 shots", c, board.logged_by_column[c]));
      end
    end

    // Heads at the low edge of their window, stage stepping across it
    target = (start + 400) & POSITION_MASK;
    foreach (probe_columns[index]) begin
      int c = probe_columns[index];
      sink_mode[c] = SINK_NEVER;
      slots[index] = vsb_input(c, 1000, (target + offsets[c] + WINDOW) & POSITION_MASK, 40, 40, 60);
    end
    send_word(make_word(slots[0], slots[1], slots[2], slots[3]));
    stage_go(target);
    for (int trial = 0; trial < 100; trial++) begin
      foreach (probe_columns[index]) begin
        int c = probe_columns[index];
        for (int cycle = 0; cycle < 40 && !col_valid[c]; cycle++) begin
          @(posedge clk_core);
        end
        if (!col_valid[c]) begin
          fail($sformatf("column %0d did not offer its head at the low edge of the window", c));
        end
      end
      wait_stage_edges(random_range(0, 2));
      stage_target = (target - 1) & POSITION_MASK;
      wait (stage_current == stage_target);
      fork
        measure_blank(probe_columns[0], stage_capture_cycle);
        measure_blank(probe_columns[1], stage_capture_cycle);
        measure_blank(probe_columns[2], stage_capture_cycle);
        measure_blank(probe_columns[3], stage_capture_cycle);
      join
      stage_go(target);
    end
    foreach (probe_columns[index]) begin
      sink_mode[probe_columns[index]] = SINK_ALWAYS;
    end

    note($sformatf("stage to blank: %0d samples, mean %0.2f, worst %0d cycles", latency_samples,
                   real'(latency_sum) / latency_samples, latency_worst));
    $display("FIGURE stage_to_blank_cycles %0d", latency_worst);
    if (latency_worst > 8) begin
      fail($sformatf("col_blank rose %0d clk_core edges after the capturing clk_stage edge", latency_worst));
    end

    held_gaps_random(8);
    backlog_across_the_wrap();
    finish_test();
  endtask

  // Merging
  logic [63:0] column_slots [COLUMNS][$];

  function automatic void x_chain(int c, int x, int y, int w, int h, int dose, int count);
    for (int index = 0; index < count; index++) begin
      column_slots[c].push_back(vsb_input(c, x + w * index, y, w, h, dose));
    end
  endfunction

  function automatic void y_chain(int c, int x, int y, int w, int h, int dose, int count);
    for (int index = 0; index < count; index++) begin
      column_slots[c].push_back(vsb_input(c, x, (y + h * index) & POSITION_MASK, w, h, dose));
    end
  endfunction

  // Two columns' records move through every slot, with a third column as filler
  function automatic void send_interleaved(int first, int second, int filler);
    int index = 0;
    while (column_slots[first].size() > 0 || column_slots[second].size() > 0) begin
      logic [63:0] slots[LANES];
      for (int slot = 0; slot < LANES; slot++) begin
        slots[slot] = empty_input();
      end
      if (column_slots[first].size() > 0) begin
        slots[index % 4] = column_slots[first].pop_front();
      end
      if (column_slots[second].size() > 0) begin
        slots[(index + 1) % 4] = column_slots[second].pop_front();
      end
      slots[(index + 2) % 4] = source.ordinary_shot(filler);
      send_word(make_word(slots[0], slots[1], slots[2], slots[3]));
      index++;
    end
  endfunction

  function automatic void merge_chains(int first, int second, int width_limit, int height_limit);
    int y_first = source.column_y(first);
    int y_second = source.column_y(second);
    int w = (width_limit < 200) ? 10 : 20;
    int h = (height_limit < 200) ? 15 : 20;

    // Runs that reach the aperture limit
    x_chain(first, 300, y_first, w, 30, 40, 16);
    y_chain(second, 500, y_second, 40, h, 50, 16);
    column_slots[first].push_back(flush_input(first));

    // A flush, a CP shot and a dose change end a merge
    x_chain(first, 1000, y_first + 500, 15, 12, 60, 4);
    column_slots[first].push_back(flush_input(first));
    x_chain(first, 1060, y_first + 500, 15, 12, 60, 4);
    x_chain(first, 2000, y_first + 700, 10, 10, 80, 3);
    column_slots[first].push_back(cp_input(first, 2500, y_first + 900, source.characters[0], 80));
    x_chain(first, 2030, y_first + 700, 10, 10, 80, 3);
    x_chain(first, 3000, y_first + 1000, 10, 10, 70, 3);
    x_chain(first, 3030, y_first + 1000, 10, 10, 71, 3);
    y_chain(second, 1500, y_second + 600, 25, 30, 50, 3);
    column_slots[second].push_back(flush_input(second));
    y_chain(second, 1500, y_second + 690, 25, 30, 50, 3);

    // x then y
    column_slots[second].push_back(vsb_input(second, 2000, y_second + 900, 20, 10, 55));
    column_slots[second].push_back(vsb_input(second, 2020, y_second + 900, 20, 10, 55));
    column_slots[second].push_back(vsb_input(second, 2000, y_second + 910, 40, 10, 55));
  endfunction

  // Each column in turn gets four shots in one word, which arrive on consecutive cycles and fill
  // staging, then four flushes, an x run, a y run and four flushes again. The flushes and merges
  // return credits while staging drains, and every column sees eight flushes.
  function automatic void column_sweep(int dose);
    for (int c = 0; c < COLUMNS; c++) begin
      int y = source.column_y(c);
      logic [63:0] flushes = flush_input(c);
      send_word(make_word(source.ordinary_shot(c), source.ordinary_shot(c), source.ordinary_shot(c),
                          source.ordinary_shot(c)));
      send_word(make_word(flushes, flushes, flushes, flushes));
      send_word(make_word(vsb_input(c, 1000, y, 20, 15, dose), vsb_input(c, 1020, y, 20, 15, dose),
                          vsb_input(c, 1040, y, 20, 15, dose), vsb_input(c, 1060, y, 20, 15, dose)));
      send_word(make_word(vsb_input(c, 2000, y, 30, 12, dose), vsb_input(c, 2000, (y + 12) & POSITION_MASK, 30, 12, dose),
                          vsb_input(c, 2000, (y + 24) & POSITION_MASK, 30, 12, dose),
                          vsb_input(c, 2000, (y + 36) & POSITION_MASK, 30, 12, dose)));
      send_word(make_word(flushes, flushes, flushes, flushes));
    end
  endfunction

  task automatic test_merge();
    int merged_before;

    gap_widened_by_merge();
    configure_wide_windows();
    write_characters(0, 4, 8, 60);
    stage_mode = STAGE_WANDER;

    // Default aperture and timeout
    merge_chains(5, 6, 255, 255);
    send_interleaved(5, 6, 9);
    merge_chains(12, 2, 255, 255);
    send_interleaved(12, 2, 3);
    settle();
    if (board.merged_outputs == 0) begin
      fail("abutting shots sent back to back never merged");
    end
    note($sformatf("%0d merged shots absorbed %0d", board.merged_outputs, board.absorbed));

    // Every column, with the sinks open and then with the queues backing up
    column_sweep(90);
    settle();
    set_sinks(SINK_NEVER);
    column_sweep(91);
    wait_stream_empty();
    wait_core(100);
    set_sinks(SINK_ALWAYS);
    settle();

    // Aperture limits
    write_ok(REG_MAX_APERTURE, (45 << 8) | 50);
    merge_chains(5, 6, 50, 45);
    send_interleaved(5, 6, 9);
    settle();
    write_ok(REG_MAX_APERTURE, MAX_APERTURE_RESET);

    // MERGE_TIMEOUT 0 merges nothing
    write_ok(REG_MERGE_TIMEOUT, 0);
    merged_before = board.merged_outputs;
    merge_chains(7, 8, 255, 255);
    send_interleaved(7, 8, 0);
    settle();
    if (board.merged_outputs != merged_before) begin
      fail("shots merged with MERGE_TIMEOUT 0");
    end

    // Short timeout with gaps in the stream, then a long one on lone shots
    write_ok(REG_MERGE_TIMEOUT, 3);
    stream_gap_percent = 60;
    merge_chains(10, 11, 255, 255);
    send_interleaved(10, 11, 1);
    settle();
    stream_gap_percent = 0;
    write_ok(REG_MERGE_TIMEOUT, 200);
    send_word(make_word(vsb_input(2, 700, source.column_y(2), 30, 30, 30), cp_input(3, 900, source.column_y(3), source.characters[1], 40),
                        empty_input(), empty_input()));
    settle();
    write_ok(REG_MERGE_TIMEOUT, MERGE_TIMEOUT_RESET);
    finish_test();
  endtask

  // Character table and CP shots
  task automatic table_traffic();
    for (int round = 0; round < 6; round++) begin
      for (int index = 0; index < 8; index++) begin
        logic [22:0] entry = board.table_entry[index];
        entry[22:16] = 7'(random_next());
        write_ok(char_table_address(random_range(0, 3), index), {9'(random_next()), entry});
        wait_core(random_range(0, 20));
      end
      #2;
      for (int index = 0; index < 6; index++) begin
        int character = random_range(0, 47);
        read_expect(char_table_address(random_range(0, 3), character), {9'b0, board.table_entry[character]},
                    "CHAR_TABLE");
      end
    end
  endtask

  task automatic do_check_queue_registers();
    ahb_acquire();
    for (int c = 0; c < COLUMNS; c++) begin
      ahb_ops.push_back(ahb_op(1'b0, 16'(REG_QUEUED_TIME + 4 * c)));
      ahb_ops.push_back(ahb_op(1'b0, 16'(REG_QUEUE_LEVEL + 4 * c)));
    end
    ahb_execute();
    for (int c = 0; c < COLUMNS; c++) begin
      int time_expected = board.expected_queued_time(c);
      int level_expected = board.expected_shot_count(c);
      if (ahb_ops[2 * c].response || ahb_ops[2 * c + 1].response) begin
        fail("queue register read answered ERROR");
      end
      if (ahb_ops[2 * c].data != time_expected) begin
        fail($sformatf("QUEUED_TIME[%0d] reads %0d, expected %0d", c, ahb_ops[2 * c].data, time_expected));
      end
      if (ahb_ops[2 * c + 1].data != level_expected) begin
        fail($sformatf("QUEUE_LEVEL[%0d] reads %0d, expected %0d", c, ahb_ops[2 * c + 1].data, level_expected));
      end
    end
    ahb_release();
  endtask

  task automatic test_cp_table();
    logic [63:0] slots[LANES];

    configure_wide_windows();
    stage_mode = STAGE_WANDER;

    // Entries through every copy, read back from all four
    write_characters(0, 40, 1, 100);
    write_characters(40, 8, 210, 250);
    write_ok(char_table_address(1, 48), char_entry(0, 30, 5));
    for (int index = 0; index < 12; index++) begin
      for (int copy = 0; copy < 4; copy++) begin
        read_expect(char_table_address(copy, index), {9'b0, board.table_entry[index]}, "CHAR_TABLE");
      end
    end
    read_expect(char_table_address(3, 48), {9'b0, char_entry(0, 30, 5)}, "CHAR_TABLE");
    read_expect(char_table_address(2, 45), {9'b0, board.table_entry[45]}, "CHAR_TABLE");

    // CP traffic with back-pressure while the table is written and read
    set_sinks(SINK_RANDOM, 40);
    for (int index = 0; index < 250; index++) begin
      if (index % 4 == 0) begin
        int b = random_range(0, COLUMNS - 2);
        int wide = source.wide_characters[random_range(0, source.wide_characters.size() - 1)];
        slots[0] = source.crossing_cp(b, 1'b0, wide);
        slots[1] = source.crossing_cp(b, 1'b1, wide);
        slots[2] = (random_chance(20)) ? cp_input((b + 5) % COLUMNS, 1000, source.column_y((b + 5) % COLUMNS), 48, 20)
                                       : source.ordinary_shot((b + 5) % COLUMNS, 80);
        slots[3] = source.overlap_shot((b + 8) % (COLUMNS - 1), random_chance(50), 90);
        send_word(make_word(slots[0], slots[1], slots[2], slots[3]));
      end else begin
        send_word(source.contract_word(30, 70));
      end
    end
    fork
      table_traffic();
      wait_stream_empty();
    join
    set_sinks(SINK_ALWAYS);
    settle();

    // Write time accounting while the columns hold their shots
    set_sinks(SINK_NEVER);
    send_contract_words(30, 0, 50);
    for (int group = 0; group < 4; group++) begin
      send_word(make_word(flush_input(group), flush_input(group + 4), flush_input(group + 8), flush_input(group + 12)));
    end
    wait_stream_empty();
    wait_core(100);
    check_queue_registers();
    for (int c = 0; c < COLUMNS; c++) begin
      sink_budget[c] = 2;
      sink_mode[c] = SINK_BUDGET;
    end
    wait_core(100);
    check_queue_registers();
    set_sinks(SINK_ALWAYS);
    settle();

    table_write_in_stall();
    finish_test();
  endtask

  // Column 0 fills and holds words in the pipeline and at shot_in, and character 60 gets a new adder
  // 300 cycles into the stall. A CP shot of a word taken before the write keeps the old adder and one
  // taken after the response gets the new. The first pass, 11 to 99, checks the records at the ports
  // with every other column ready. The second, back to 11, holds every column and first checks the
  // write times in QUEUED_TIME.
  task automatic table_write_in_stall();
    localparam int CHARACTER = 60;
    int width = random_range(40, 140);
    int height = random_range(10, 120);
    int low_cycles;
    int adders[2] = '{11, 99};
    logic [63:0] slots[LANES];

    stage_mode = STAGE_HOLD;
    write_ok(char_table_address(random_range(0, 3), CHARACTER), {9'(random_next()), char_entry(width, height, 11)});
    #2;
    for (int pass = 0; pass < 2; pass++) begin
      set_sinks(pass == 0 ? SINK_ALWAYS : SINK_NEVER);
      sink_mode[0] = SINK_NEVER;
      for (int index = 0; index < 300; index++) begin
        slots[0] = source.ordinary_shot(0);
        for (int slot = 1; slot < LANES; slot++) begin
          int c = 1 + (3 * index + slot - 1) % (COLUMNS - 1);
          slots[slot] = cp_input(c, random_range(source.ordinary_low(c), source.ordinary_high(c) - width), source.column_y(c),
                                 CHARACTER, random_range(1, 120));
        end
        send_word(make_word(slots[0], slots[1], slots[2], slots[3]));
      end

      low_cycles = 0;
      for (int cycle = 0; low_cycles < 20; cycle++) begin
        @(posedge clk_core);
        low_cycles = shot_in_ready ? 0 : low_cycles + 1;
        if (cycle > 2000) begin
          fail("shot_in_ready did not fall with column 0 full");
        end
      end
      wait_core(280);
      write_ok(char_table_address(random_range(0, 3), CHARACTER),
               {9'(random_next()), char_entry(width, height, adders[1 - pass])});
      wait_core(100);
      sink_mode[0] = SINK_ALWAYS;
      wait_stream_empty();

      if (pass == 1) begin
        for (int cycle = 0; board.expected_shot_count(0) != 0; cycle++) begin
          if (cycle > 2000) begin
            fail("column 0 did not drain");
          end
          @(posedge clk_core);
        end
        wait_core(20);
        check_queue_registers();
        set_sinks(SINK_ALWAYS);
      end
      settle();
    end
  endtask

  // Stitch lines and dispatch
  function automatic void send_slots(logic [63:0] records[$]);
    while (records.size() > 0) begin
      logic [63:0] slots[LANES];
      for (int slot = 0; slot < LANES; slot++) begin
        slots[slot] = (records.size() > 0) ? records.pop_front() : empty_input();
      end
      send_word(make_word(slots[0], slots[1], slots[2], slots[3]));
    end
  endfunction

  // Shots of column c that end or start exactly at one of its zone or window edges, or one count
  // past it. Each gets its own dose, so that none of them merge.
  function automatic void edge_shots(int c, ref logic [63:0] records[$]);
    int field_width = board.settings.field_width;
    int low = board.settings.window_low(c);
    int high = board.settings.window_high(c);
    int character = 50;
    int width = source.character_width(character);
    int dose = 30;

    // Left zone and low window edge
    if (c == 0) begin
      records.push_back(vsb_input(c, 0, source.column_y(c), 1, 20, dose++));
      records.push_back(vsb_input(c, -1, source.column_y(c), 2, 20, dose++));
      records.push_back(vsb_input(c, -2, source.column_y(c), 2, 20, dose++));
    end else begin
      int zone_end = field_width - board.settings.pitch[c - 1];
      records.push_back(vsb_input(c, zone_end - 50, source.column_y(c), 50, 20, dose++));
      records.push_back(vsb_input(c, zone_end - 50, source.column_y(c), 51, 20, dose++));
      records.push_back(vsb_input(c, zone_end - 130, source.column_y(c), 130, 20, dose++));
      records.push_back(vsb_input(c, zone_end - 129, source.column_y(c), 130, 20, dose++));
      records.push_back(vsb_input(c, low, source.column_y(c), zone_end - low + 1, 20, dose++));
      records.push_back(vsb_input(c, low - 1, source.column_y(c), zone_end - low + 2, 20, dose++));
      records.push_back(vsb_input(c, low - 160, source.column_y(c), 160, 20, dose++));
      records.push_back(vsb_input(c, low - 160, source.column_y(c), 161, 20, dose++));
      records.push_back(cp_input(c, zone_end - width, source.column_y(c), character, dose++));
      records.push_back(cp_input(c, zone_end - width + 1, source.column_y(c), character, dose++));
    end

    // Right zone and high window edge
    if (c == COLUMNS - 1) begin
      records.push_back(vsb_input(c, high - 100, source.column_y(c), 100, 20, dose++));
      records.push_back(vsb_input(c, high - 100, source.column_y(c), 101, 20, dose++));
      records.push_back(vsb_input(c, high, source.column_y(c), 10, 20, dose++));
      records.push_back(cp_input(c, high - width + 1, source.column_y(c), character, dose++));
    end else begin
      int zone_start = board.settings.pitch[c];
      records.push_back(vsb_input(c, field_width - 50, source.column_y(c), 50, 20, dose++));
      records.push_back(vsb_input(c, field_width - 50, source.column_y(c), 51, 20, dose++));
      records.push_back(vsb_input(c, zone_start, source.column_y(c), 50, 20, dose++));
      records.push_back(vsb_input(c, zone_start - 1, source.column_y(c), 50, 20, dose++));
      records.push_back(vsb_input(c, high - 150, source.column_y(c), 150, 20, dose++));
      records.push_back(vsb_input(c, high - 150, source.column_y(c), 151, 20, dose++));
      records.push_back(vsb_input(c, high, source.column_y(c), 150, 20, dose++));
      records.push_back(vsb_input(c, high - 1, source.column_y(c), 150, 20, dose++));
      records.push_back(cp_input(c, field_width - width, source.column_y(c), character, dose++));
      records.push_back(cp_input(c, field_width - width + 1, source.column_y(c), character, dose++));
      records.push_back(cp_input(c, zone_start - 1, source.column_y(c), character, dose++));
    end
  endfunction

  // Every column's edge shots with the stitch lines at one value. Even and odd boundaries get zones of
  // 200 and 199 counts, so that S(b) is the same but the zone ends differ.
  task automatic stitch_line_edges(int stitch);
    logic [63:0] records[$];
    int field_width = stitch + 100;
    write_ok(REG_FIELD_WIDTH, field_width);
    for (int b = 0; b < COLUMNS - 1; b++) begin
      write_ok(16'(REG_PITCH + 4 * b), field_width - ((b % 2 == 0) ? 200 : 199));
    end
    for (int c = 0; c < COLUMNS; c++) begin
      edge_shots(c, records);
    end
    send_slots(records);
    settle();
  endtask

  task automatic test_stitch();
    logic [63:0] records[$];
    int narrow;
    int wide;
    int field_width;
    int pitch;

    gap_widened_by_neighbour();
    configure_wide_windows();
    write_characters(0, 16, 8, 60);
    write_characters(40, 8, 210, 250);
    write_ok(char_table_address(0, 48), char_entry(0, 20, 3));
    write_ok(char_table_address(2, 49), char_entry(40, 40, 9));
    write_ok(char_table_address(3, 50), char_entry(130, 40, 11));
    #2;
    stage_mode = STAGE_WANDER;

    // Every boundary at the reset FIELD_WIDTH and PITCH
    for (int b = 0; b < COLUMNS - 1; b++) begin
      pitch = board.settings.pitch[b];
      narrow = source.characters[random_range(0, source.characters.size() - 1)];
      wide = source.wide_characters[random_range(0, source.wide_characters.size() - 1)];
      records.push_back(vsb_input(b, pitch - 50, source.column_y(b), 200, 20, 30));
      records.push_back(vsb_input(b + 1, -50, source.column_y(b + 1), 200, 20, 30));
      records.push_back(source.overlap_shot(b, 1'b0));
      records.push_back(source.overlap_shot(b, 1'b1));
      records.push_back(source.crossing_cp(b, 1'b0, wide));
      records.push_back(source.crossing_cp(b, 1'b1, wide));
      records.push_back(source.overlap_shot(b, random_chance(50), 100));
      records.push_back(cp_input(b + 1, -10, source.column_y(b + 1), narrow, 40));
    end

    // Outer zones stay with the end columns
    records.push_back(vsb_input(0, -50, source.column_y(0), 100, 20, 30));
    records.push_back(vsb_input(0, 10, source.column_y(0), 100, 20, 31));
    records.push_back(vsb_input(0, -300, source.column_y(0), 100, 20, 32));
    records.push_back(cp_input(0, -20, source.column_y(0), 49, 33));
    records.push_back(vsb_input(COLUMNS - 1, 3850, source.column_y(COLUMNS - 1), 100, 20, 30));
    records.push_back(vsb_input(COLUMNS - 1, 3950, source.column_y(COLUMNS - 1), 100, 20, 31));
    records.push_back(vsb_input(COLUMNS - 1, 4010, source.column_y(COLUMNS - 1), 50, 20, 32));
    records.push_back(cp_input(COLUMNS - 1, 3980, source.column_y(COLUMNS - 1), 49, 33));

    // The example of the interface, boundary 3
    records.push_back(vsb_input(3, 3850, source.column_y(3), 100, 10, 20));
    records.push_back(vsb_input(4, 50, source.column_y(4), 100, 10, 21));
    records.push_back(vsb_input(3, 3750, source.column_y(3), 200, 10, 22));
    records.push_back(vsb_input(4, -50, source.column_y(4), 200, 10, 23));
    records.push_back(cp_input(3, 3790, source.column_y(3), 50, 24));
    records.push_back(cp_input(4, 80, source.column_y(4), 49, 25));
    send_slots(records);
    settle();

    // Every column's edge shots in every slot
    for (int rotation = 0; rotation < LANES; rotation++) begin
      for (int slot = 0; slot < rotation; slot++) begin
        records.push_back(empty_input());
      end
      for (int c = 0; c < COLUMNS; c++) begin
        edge_shots(c, records);
      end
      send_slots(records);
      settle();
    end

    // Other FIELD_WIDTH and a PITCH per boundary
    field_width = 3600;
    write_ok(REG_FIELD_WIDTH, field_width);
    for (int b = 0; b < COLUMNS - 1; b++) begin
      write_ok(16'(REG_PITCH + 4 * b), 3300 + 13 * b);
    end
    for (int b = 0; b < COLUMNS - 1; b++) begin
      read_expect(16'(REG_PITCH + 4 * b), 3300 + 13 * b, "PITCH");
    end
    for (int b = 0; b < COLUMNS - 1; b++) begin
      pitch = board.settings.pitch[b];
      for (int shot = 0; shot < 8; shot++) begin
        int w = random_range(1, 200);
        bit upper = random_chance(50);
        int x = upper ? random_range(-200, field_width - pitch + 200) : random_range(pitch - 200, field_width + 20);
        if (random_chance(30)) begin
          int index = random_chance(50) ? source.characters[random_range(0, source.characters.size() - 1)]
                                        : source.wide_characters[random_range(0, source.wide_characters.size() - 1)];
          records.push_back(cp_input(upper ? b + 1 : b, x, source.column_y(b), index, random_range(1, 255)));
        end else begin
          records.push_back(vsb_input(upper ? b + 1 : b, x, source.column_y(b), w, random_range(1, 100), random_range(1, 255)));
        end
      end
    end
    send_slots(records);
    settle();

    // Every bit of every stitch line at 1 and at 0. A shot is cut at S(b) only when it crosses a zone
    // edge, and none is wider than 255 counts, so the zones stay narrow and FIELD_WIDTH moves the lines.
    stitch_line_edges('hAAA);
    stitch_line_edges('h555);
    write_ok(REG_FIELD_WIDTH, FIELD_WIDTH_RESET);
    for (int b = 0; b < COLUMNS - 1; b++) begin
      write_ok(16'(REG_PITCH + 4 * b), PITCH_RESET);
    end

    // A tie goes to the lower column; the second overlap shot of a word sees the first
    send_word(make_word(source.overlap_shot(2, random_chance(50), 0, 40), empty_input(), empty_input(), empty_input()),
              requirement(0, 2));
    settle();
    send_word(make_word(source.overlap_shot(4, 1'b0, 0, 40), source.overlap_shot(4, 1'b1, 0, 40), empty_input(), empty_input()),
              requirement(0, 4) & requirement(1, 5));
    settle();

    // A clearly busier column loses every overlap shot
    sink_mode[8] = SINK_NEVER;
    sink_mode[11] = SINK_NEVER;
    for (int index = 0; index < 12; index++) begin
      logic [63:0] busy8 = vsb_input(8, 400 + 250 * index, source.column_y(8), 30, 30, 250);
      logic [63:0] busy11 = vsb_input(11, 400 + 250 * index, source.column_y(11), 30, 30, 250);
      send_word(make_word(busy8, busy11, empty_input(), empty_input()));
    end
    wait_stream_empty();
    wait_core(100);
    for (int index = 0; index < 10; index++) begin
      send_word(make_word(source.overlap_shot(7, random_chance(50), 0, 20), empty_input(), source.overlap_shot(11, 1'b0, 0, 20),
                          empty_input()),
                requirement(0, 7) & requirement(2, 12));
      wait_core(random_range(0, 6));
    end
    wait_stream_empty();
    wait_core(50);
    set_sinks(SINK_ALWAYS);
    settle();

    // Empties and discards
    records.push_back(vsb_input(5, 1000, source.column_y(5), 0, 20, 30));
    records.push_back(vsb_input(5, 1100, source.column_y(5), 20, 0, 30));
    records.push_back(vsb_input(5, 4010, source.column_y(5), 50, 20, 30));
    records.push_back(vsb_input(5, -300, source.column_y(5), 100, 20, 30));
    records.push_back(cp_input(6, 1000, source.column_y(6), 48, 30));
    records.push_back(empty_input());
    records.push_back(vsb_input(20, 1000, 0, 20, 20, 30));
    records.push_back(flush_input(31));
    records.push_back(cp_input(16, 1000, 0, 1, 30));
    records.push_back(input_record(KIND_EMPTY, 3, 100, 100, 20, 20, 20));
    send_slots(records);
    finish_test();
  endtask

  // Misses and the rewrite log
  bit log_drainer_on;

  task automatic log_drainer();
    while (log_drainer_on) begin
      drain_log();
      wait_core(30);
    end
  endtask

  task automatic test_misses();
    int position;
    int window_end;
    logic [31:0] value;
    logic [31:0] first_wait;
    int level_total;
    logic [63:0] slots[LANES];

    stage_mode = STAGE_FORWARD;
    source.y_low = -50;
    source.y_high = 300;

    // Eight columns find their heads late in the same cycle
    position = stage_position;
    window_end = position + 60;
    for (int c = 0; c < 8; c++) begin
      sink_mode[c] = SINK_NEVER;
    end
    for (int group = 0; group < 2; group++) begin
      for (int slot = 0; slot < LANES; slot++) begin
        slots[slot] = vsb_input(4 * group + slot, 500, (window_end - WINDOW_RESET) & POSITION_MASK, 20, 20, 20);
      end
      send_word(make_word(slots[0], slots[1], slots[2], slots[3]));
    end
    wait (stage_current == ((window_end + 3) & POSITION_MASK));
    wait_core(20);
    read_expect(REG_LOG_COUNT, 8, "LOG_COUNT");
    settle();
    for (int c = 0; c < 8; c++) begin
      if (board.logged_by_column[c] != 1) begin
        fail($sformatf("column %0d logged %0d shots, expected 1", c, board.logged_by_column[c]));
      end
    end

    // Every column misses shots whose fields take alternating bit patterns, and each log entry is read
    // back in full. The CP shots are cut, on the right in column 0 and on the left elsewhere.
    write_ok(char_table_address(0, 5), char_entry(130, 'h55, 'h2A));
    write_ok(char_table_address(1, 6), char_entry(130, 'h2A, 'h55));
    #2;
    for (int pattern = 0; pattern < 3; pattern++) begin
      position = stage_position;
      for (int group = 0; group < 4; group++) begin
        for (int slot = 0; slot < LANES; slot++) begin
          int c = 4 * group + slot;
          int y = (position - 900 - 16 * c) & POSITION_MASK;
          case (pattern)
            0: slots[slot] = vsb_input(c, 'hAAA, y, 'hAA, 'h55, 'h55);
            1: slots[slot] = vsb_input(c, 'h555, y, 'h55, 'hAA, 'hAA);
            default: slots[slot] = cp_input(c, (c == 0) ? 3871 : 71, y, 5 + c % 2, 'hA5 ^ c);
          endcase
        end
        send_word(make_word(slots[0], slots[1], slots[2], slots[3]));
      end
      settle();
    end
    for (int c = 0; c < COLUMNS; c++) begin
      if (board.logged_by_column[c] != ((c < 8) ? 4 : 3)) begin
        fail($sformatf("column %0d logged %0d shots, expected every late one", c, board.logged_by_column[c]));
      end
    end

    // The log fills, pending registers fill, late heads wait in their queues
    set_sinks(SINK_NEVER);
    position = stage_position;
    for (int round = 0; round < 4; round++) begin
      for (int group = 0; group < 4; group++) begin
        for (int slot = 0; slot < LANES; slot++) begin
          slots[slot] = vsb_input(4 * group + slot, 300 + 100 * round, (position - 700) & POSITION_MASK, 20, 20, 20);
        end
        send_word(make_word(slots[0], slots[1], slots[2], slots[3]));
      end
    end
    wait_stream_empty();
    wait_core(400);
    read_expect(REG_LOG_COUNT, LOG_DEPTH, "LOG_COUNT");
    read_ok(REG_STATUS, value);
    if (!value[STATUS_LOG_FULL] || value[STATUS_IDLE]) begin
      fail($sformatf("STATUS %h with the log full and shots waiting", value));
    end
    read_expect(REG_COUNT_MISSED, 32'(expected_count(5) + LOG_DEPTH + COLUMNS), "COUNT_MISSED");
    read_ok(REG_COUNT_LOG_WAIT, first_wait);
    wait_core(50);
    read_ok(REG_COUNT_LOG_WAIT, value);
    if (first_wait == 0 || value <= first_wait) begin
      fail($sformatf("COUNT_LOG_WAIT %0d then %0d while misses wait on a full log", first_wait, value));
    end
    level_total = 0;
    for (int c = 0; c < COLUMNS; c++) begin
      read_ok(16'(REG_QUEUE_LEVEL + 4 * c), value);
      level_total += value;
    end
    if (level_total != 4 * COLUMNS - LOG_DEPTH - COLUMNS) begin
      fail($sformatf("late heads in the queues: %0d, expected %0d", level_total, 4 * COLUMNS - LOG_DEPTH - COLUMNS));
    end
    settle();

    // Every column stops taking shots for 2 us in mid-stream
    set_sinks(SINK_ALWAYS);
    log_drainer_on = 1'b1;
    fork
      log_drainer();
      begin
        for (int index = 0; index < 330; index++) begin
          int first = random_range(0, COLUMNS - 1);
          int second = (first + random_range(1, COLUMNS - 1)) % COLUMNS;
          send_word(make_word(source.ordinary_shot(first), empty_input(), source.ordinary_shot(second), empty_input()));
          wait_core(random_range(6, 10));
        end
        wait_stream_empty();
        log_drainer_on = 1'b0;
      end
      begin
        wait_core(600);
        set_sinks(SINK_NEVER);
        #2000;
        set_sinks(SINK_ALWAYS);
      end
    join
    settle();

    window_closed_behind_late_head();
    fresh_shot_after_stale_late_shots();
    shots_passed_in_pipeline();
    word_held_while_windows_pass();
    word_held_while_windows_pass_random();
    shot_passed_while_held_for_merge();
    windows_across_the_wrap();
    finish_test(1'b1);
  endtask

  // Column 9 holds a late head (A) behind a full log and a full pending-miss register, with a shot
  // (B) behind it that is inside its window. The stage then runs 1,200 counts on, 1,150 past the end
  // of B's window, where d of B read modulo 2^20 would be before the window because W is 2^19 - 1001.
  // Counted on, it is past, so once the log is read out, B must be logged like the rest.
  task automatic window_closed_behind_late_head();
    localparam int FILLER = 6;
    localparam int HOLDER = 9;
    int window = POSITION_HALF - 1001;
    int position;
    int logged_filler;
    int logged_holder;
    logic [31:0] level;
    logic [31:0] missed;
    logic [63:0] records[$];

    stage_mode = STAGE_HOLD;
    set_sinks(SINK_ALWAYS);
    write_ok(REG_WINDOW_BEFORE, 0);
    write_ok(REG_WINDOW_AFTER, window);
    write_ok(REG_MERGE_TIMEOUT, 0);
    write_ok(REG_COUNT_MISSED, 0);
    wait_stage_edges(2);
    position = stage_position;
    logged_filler = board.logged_by_column[FILLER];
    logged_holder = board.logged_by_column[HOLDER];

    // 32 late shots fill the log and the 33rd takes column 6's pending-miss register
    for (int index = 0; index <= LOG_DEPTH; index++) begin
      records.push_back(vsb_input(FILLER, 300 + 20 * index, (position - window - 10) & POSITION_MASK, 10, 10, 30));
    end
    send_slots(records);
    wait_stream_empty();
    wait_core(150);
    read_expect(REG_LOG_COUNT, LOG_DEPTH, "LOG_COUNT with the log filled");

    // M takes column 9's pending-miss register, A stays at the head, B waits behind it
    send_word(make_word(vsb_input(HOLDER, 1000, (position - window - 10) & POSITION_MASK, 20, 20, 40),
                        vsb_input(HOLDER, 1100, (position - window - 8) & POSITION_MASK, 20, 20, 41),
                        vsb_input(HOLDER, 1200, (position - window + 50) & POSITION_MASK, 20, 20, 42),
                        empty_input()));
    wait_stream_empty();
    wait_core(100);
    read_expect(REG_COUNT_MISSED, LOG_DEPTH + 2, "COUNT_MISSED with a late head held");
    read_expect(16'(REG_QUEUE_LEVEL + 4 * HOLDER), 2, "QUEUE_LEVEL[9] with a late head held");

    stage_mode = STAGE_FORWARD;
    wait (stage_current == ((position + 1200) & POSITION_MASK));
    stage_mode = STAGE_HOLD;

    drain_log();
    wait_core(100);
    drain_log();
    read_ok(16'(REG_QUEUE_LEVEL + 4 * HOLDER), level);
    read_ok(REG_COUNT_MISSED, missed);
    logged_filler = board.logged_by_column[FILLER] - logged_filler;
    logged_holder = board.logged_by_column[HOLDER] - logged_holder;
    if (logged_holder != 3 || logged_filler != LOG_DEPTH + 1 || level != 0 || missed != LOG_DEPTH + 4) begin
      fail({$sformatf("column 9 logged %0d of 3 shots and column 6 %0d of 33, ", logged_holder, logged_filler),
            $sformatf("QUEUE_LEVEL[9] reads %0d and COUNT_MISSED %0d (expected 3, 33, 0 and 36), ", level, missed),
            $sformatf("column 9 still holds %s", board.next_expected(HOLDER))});
    end

    write_ok(REG_WINDOW_BEFORE, WINDOW_RESET);
    write_ok(REG_WINDOW_AFTER, WINDOW_RESET);
    write_ok(REG_MERGE_TIMEOUT, MERGE_TIMEOUT_RESET);
  endtask

  // Column 13 logs two late shots, whose d lies just below 2^19, and empties. A new shot for it, 100
  // counts before its window, is then held for merging while the stage carries the late shots' windows
  // on to read as before. The column was empty in between, so the new shot must wait for its window
  // and be issued. The second round starts with the column moved on by three shots, which leaves the
  // late shots in the other of the two head places.
  task automatic fresh_shot_after_stale_late_shots();
    localparam int COLUMN = 13;
    int start;
    int position;
    int late_y;
    int fresh_y;
    int logged;
    logic [31:0] level;

    stage_mode = STAGE_HOLD;
    set_sinks(SINK_ALWAYS);
    wait_stage_edges(2);
    for (int round = 0; round < 2; round++) begin
      start = stage_position;
      position = board.settings.column_position(start, COLUMN);
      logged = board.logged_by_column[COLUMN];
      late_y = (position + board.settings.window_before - POSITION_HALF + 6) & POSITION_MASK;
      send_word(make_word(vsb_input(COLUMN, 600, late_y, 20, 20, 50),
                          vsb_input(COLUMN, 700, (late_y + 2) & POSITION_MASK, 20, 20, 51),
                          empty_input(), empty_input()));
      settle();
      if (board.logged_by_column[COLUMN] - logged != 2) begin
        fail($sformatf("column 13 logged %0d of 2 late shots", board.logged_by_column[COLUMN] - logged));
      end

      // The late shots read as before from 6 and 8 counts on, within the 255 cycles of the hold
      write_ok(REG_MERGE_TIMEOUT, 255);
      fresh_y = (position + board.settings.window_before + 100) & POSITION_MASK;
      send_word(make_word(vsb_input(COLUMN, 800, fresh_y, 20, 20, 52), empty_input(), empty_input(), empty_input()));
      stage_mode = STAGE_FORWARD;
      wait (stage_current == ((start + 50) & POSITION_MASK));
      read_ok(16'(REG_QUEUE_LEVEL + 4 * COLUMN), level);
      if (level != 1) begin
        fail($sformatf("QUEUE_LEVEL[13] reads %0d with a shot 50 counts before its window, expected 1", level));
      end
      wait (stage_current == ((start + 110) & POSITION_MASK));
      stage_mode = STAGE_HOLD;
      settle();
      if (board.logged_by_column[COLUMN] - logged != 2) begin
        fail("column 13 logged a shot that waited for its window");
      end
      write_ok(REG_MERGE_TIMEOUT, MERGE_TIMEOUT_RESET);
    end
  endtask

  // Reads the log out until the block is idle, for at most the given number of rounds
  task automatic drain_until_idle(int rounds);
    logic [31:0] status;
    for (int round = 0; round < rounds; round++) begin
      drain_log();
      read_ok(REG_STATUS, status);
      if (status[STATUS_IDLE]) begin
        break;
      end
      wait_core(100);
    end
    drain_log();
  endtask

  // Column 9 holds two late shots behind a full log and fills with shots before their windows, so its
  // last words wait in the pipeline. Shots for column 3, each inside its window with about 50 counts
  // left, are taken behind them. The stage then runs 1,200 counts on, and once the log is read out
  // column 9 moves again. Column 3's shots reach the head 1,150 counts past their windows, where d
  // read modulo 2^20 would show them before, and must be logged.
  task automatic shots_passed_in_pipeline();
    localparam int FILLER = 6;
    localparam int HOLDER = 9;
    localparam int WAITER = 3;
    localparam int WAITING = 3;
    int window = POSITION_HALF - 1001;
    int position;
    int logged_filler;
    int logged_holder;
    int issued_holder;
    int logged_waiter;
    int columns[3] = '{FILLER, HOLDER, WAITER};
    logic [31:0] level;
    logic [31:0] missed;
    logic [63:0] records[$];

    stage_mode = STAGE_HOLD;
    set_sinks(SINK_ALWAYS);
    write_ok(REG_WINDOW_BEFORE, 0);
    write_ok(REG_WINDOW_AFTER, window);
    write_ok(REG_MERGE_TIMEOUT, 0);
    foreach (columns[index]) begin
      write_ok(16'(REG_COL_OFFSET + 4 * columns[index]), 0);
    end
    write_ok(REG_COUNT_MISSED, 0);
    wait_stage_edges(2);
    position = stage_position;
    logged_filler = board.logged_by_column[FILLER];
    logged_holder = board.logged_by_column[HOLDER];
    issued_holder = board.issued_by_column[HOLDER];
    logged_waiter = board.logged_by_column[WAITER];

    // 32 late shots fill the log and the 33rd takes column 6's pending-miss register
    for (int index = 0; index <= LOG_DEPTH; index++) begin
      records.push_back(vsb_input(FILLER, 300 + 20 * index, (position - window - 10) & POSITION_MASK, 10, 10, 30));
    end
    send_slots(records);
    wait_stream_empty();
    wait_core(150);
    read_expect(REG_LOG_COUNT, LOG_DEPTH, "LOG_COUNT with the log filled");

    // Column 9: a late shot for its pending-miss register, one that stays at its head, then one more
    // shot before its window than the column can hold
    records.delete();
    records.push_back(vsb_input(HOLDER, 200, (position - window - 10) & POSITION_MASK, 10, 10, 40));
    records.push_back(vsb_input(HOLDER, 220, (position - window - 8) & POSITION_MASK, 10, 10, 41));
    for (int index = 0; index <= QUEUE_DEPTH; index++) begin
      records.push_back(vsb_input(HOLDER, 300 + 12 * index, (position + 990) & POSITION_MASK, 10, 10, 42));
    end
    send_slots(records);

    // Column 3's words, which shot_in must take while column 9's last words block the pipeline
    for (int index = 0; index < WAITING; index++) begin
      send_word(make_word(vsb_input(WAITER, 500 + 40 * index, (position - window + 50 + index) & POSITION_MASK, 20,
                                    20, 43),
                          empty_input(), empty_input(), empty_input()));
    end
    wait_stream_empty(2000);
    wait_core(100);
    read_expect(REG_COUNT_MISSED, LOG_DEPTH + 2, "COUNT_MISSED with late heads held");
    read_expect(16'(REG_QUEUE_LEVEL + 4 * WAITER), 0, "QUEUE_LEVEL[3] with its shots in the pipeline");

    stage_mode = STAGE_FORWARD;
    wait (stage_current == ((position + 1200) & POSITION_MASK));
    stage_mode = STAGE_HOLD;

    drain_until_idle(40);
    read_ok(16'(REG_QUEUE_LEVEL + 4 * WAITER), level);
    read_ok(REG_COUNT_MISSED, missed);
    logged_filler = board.logged_by_column[FILLER] - logged_filler;
    logged_holder = board.logged_by_column[HOLDER] - logged_holder;
    issued_holder = board.issued_by_column[HOLDER] - issued_holder;
    logged_waiter = board.logged_by_column[WAITER] - logged_waiter;
    if (logged_waiter != WAITING || level != 0 || missed != LOG_DEPTH + 3 + WAITING || logged_filler != LOG_DEPTH + 1
        || logged_holder != 2 || issued_holder != QUEUE_DEPTH + 1) begin
      fail({$sformatf("column 3 logged %0d of %0d shots, QUEUE_LEVEL[3] reads %0d and COUNT_MISSED %0d (expected 0 and %0d), ",
                      logged_waiter, WAITING, level, missed, LOG_DEPTH + 3 + WAITING),
            $sformatf("column 6 logged %0d of 33, column 9 logged %0d of 2 and issued %0d of %0d", logged_filler,
                      logged_holder, issued_holder, QUEUE_DEPTH + 1)});
    end

    write_ok(REG_WINDOW_BEFORE, WINDOW_RESET);
    write_ok(REG_WINDOW_AFTER, WINDOW_RESET);
    write_ok(REG_MERGE_TIMEOUT, MERGE_TIMEOUT_RESET);
  endtask

  // y of a shot in column c whose d is the given value at the present stage position
  function automatic int shot_y(int c, int distance);
    return (board.settings.column_position(stage_position, c) + board.settings.window_before - distance) & POSITION_MASK;
  endfunction

  // One VSB shot in a word of its own, in the given slot
  function automatic logic [255:0] lone_word(int slot, logic [63:0] record);
    logic [63:0] slots[LANES];
    foreach (slots[index]) begin
      slots[index] = (index == slot) ? record : empty_input();
    end
    return make_word(slots[0], slots[1], slots[2], slots[3]);
  endfunction

  // Stall behind a late head, with the stage held. The filler column's 33 late shots fill the log
  // and the column's pending-miss register. The holder then gets a late shot for its own register,
  // a late head that stays, and shots at d = distance, a word each, until shot_in_ready stays 0 for
  // 100 cycles with no word offered. Traffic for other columns may go into the holder's words.
  // Returns the number of holder shots after the late ones.
  task automatic stall_behind_late_head(int filler, int holder, int distance, int traffic[$], output int waiting);
    int window = board.settings.window_before + board.settings.window_after;
    int quiet;
    logic [63:0] slots[LANES];

    for (int index = 0; index <= LOG_DEPTH; index++) begin
      send_word(lone_word(index % LANES, vsb_input(filler, 300 + 20 * index, shot_y(filler, window + 10), 10, 10, 30)));
    end
    wait_stream_empty();
    wait_core(150);
    read_expect(REG_LOG_COUNT, LOG_DEPTH, "LOG_COUNT with the log filled");
    read_expect(REG_COUNT_MISSED, LOG_DEPTH + 1, "COUNT_MISSED with the log and a pending-miss register full");

    send_word(lone_word(0, vsb_input(holder, 200, shot_y(holder, window + 10), 10, 10, 40)));
    send_word(lone_word(0, vsb_input(holder, 220, shot_y(holder, window + 8), 10, 10, 41)));
    waiting = 0;
    forever begin
      for (quiet = 0; quiet < 100; quiet++) begin
        @(posedge clk_core);
        if (shot_in_ready || stream_words.size() > 0) begin
          break;
        end
      end
      if (quiet == 100) begin
        break;
      end
      if (waiting > QUEUE_DEPTH + 64) begin
        fail($sformatf("shot_in_ready still rose after %0d shots for column %0d", waiting, holder));
      end

      // With the head, QUEUE_DEPTH - 1 more shots fill the column, and the words after them the pipeline
      foreach (slots[slot]) begin
        slots[slot] = empty_input();
      end
      slots[waiting % LANES] = vsb_input(holder, 200 + 12 * (waiting % 300), shot_y(holder, distance), 10, 10, 42);
      if (traffic.size() > 0 && random_chance(60)) begin
        int c = traffic[random_range(0, traffic.size() - 1)];
        slots[(waiting + 1 + random_range(0, 2)) % LANES] = source.ordinary_shot(c);
      end
      send_word(make_word(slots[0], slots[1], slots[2], slots[3]));
      waiting++;
      if (waiting >= QUEUE_DEPTH - 1) begin
        wait_stream_empty(2000);
      end
    end
    read_expect(16'(REG_QUEUE_LEVEL + 4 * holder), QUEUE_LEVEL_FULL, "QUEUE_LEVEL of the stalled column");
    read_expect(REG_COUNT_MISSED, LOG_DEPTH + 2, "COUNT_MISSED with a late head held");
  endtask

  // A word offered at shot_in while the block has stopped taking words, and held there while the
  // stage passes the windows of its shots. Column 2 fills the log and its pending-miss register, and
  // column 13 stalls the block behind a late head. The held word carries a shot for column 13 and two
  // for column 10, which holds nothing, inside their windows with 50 and 49 counts left. The stage
  // runs 1,200 counts on before software reads the log out. Column 10's shots took their pass when
  // their word was offered, so both must be logged, although W is 2^19 - 1001 and d read modulo 2^20
  // where shot_in takes the word would show them before their windows.
  task automatic word_held_while_windows_pass();
    localparam int FILLER = 2;
    localparam int HOLDER = 13;
    localparam int WAITER = 10;
    localparam int TRAVEL = 1200;
    int window = POSITION_HALF - 1001;
    int columns[3] = '{FILLER, HOLDER, WAITER};
    int logged_before[3];
    int issued_before[3];
    int logged[3];
    int issued[3];
    int waiting;
    int position;
    int no_traffic[$];
    longint words_before;
    logic [31:0] levels[2];
    logic [31:0] missed;
    logic [31:0] log_count;

    settle();
    case_name = "word held at shot_in while its windows pass";
    stage_mode = STAGE_HOLD;
    stream_gap_percent = 0;
    set_sinks(SINK_ALWAYS);
    write_ok(REG_WINDOW_BEFORE, 0);
    write_ok(REG_WINDOW_AFTER, window);
    write_ok(REG_MERGE_TIMEOUT, 0);
    for (int c = 0; c < COLUMNS; c++) begin
      write_ok(16'(REG_COL_OFFSET + 4 * c), 0);
    end
    write_ok(REG_COUNT_MISSED, 0);
    wait_stage_edges(2);
    position = stage_position;
    foreach (columns[index]) begin
      logged_before[index] = board.logged_by_column[columns[index]];
      issued_before[index] = board.issued_by_column[columns[index]];
    end

    stall_behind_late_head(FILLER, HOLDER, -990, no_traffic, waiting);

    // The held word, offered while shot_in_ready is 0
    words_before = words_accepted;
    send_word(make_word(vsb_input(HOLDER, 3700, shot_y(HOLDER, -990), 10, 10, 42),
                        vsb_input(WAITER, 500, shot_y(WAITER, window - 50), 20, 20, 43),
                        vsb_input(WAITER, 540, shot_y(WAITER, window - 49), 20, 20, 44), empty_input()));
    wait (shot_in_valid);
    column_watched = WAITER;
    stage_mode = STAGE_FORWARD;
    wait (stage_current == ((position + TRAVEL) & POSITION_MASK));
    stage_mode = STAGE_HOLD;
    if (words_accepted != words_before) begin
      fail("shot_in took the held word before the log was read out");
    end

    drain_until_idle(40);
    column_watched = -1;
    read_ok(16'(REG_QUEUE_LEVEL + 4 * WAITER), levels[0]);
    read_ok(16'(REG_QUEUE_LEVEL + 4 * HOLDER), levels[1]);
    read_ok(REG_COUNT_MISSED, missed);
    read_ok(REG_LOG_COUNT, log_count);
    foreach (columns[index]) begin
      logged[index] = board.logged_by_column[columns[index]] - logged_before[index];
      issued[index] = board.issued_by_column[columns[index]] - issued_before[index];
    end
    if (logged[2] != 2 || issued[2] != 0 || levels[0] != 0 || missed != LOG_DEPTH + 5 || logged[0] != LOG_DEPTH + 1
        || logged[1] != 2 || issued[1] != waiting + 1 || levels[1] != 0 || log_count != 0) begin
      fail({$sformatf("column 10 logged %0d and issued %0d of its 2 held shots, QUEUE_LEVEL[10] reads %0d and COUNT_MISSED %0d ",
                      logged[2], issued[2], levels[0], missed),
            $sformatf("(expected 2, 0, 0 and %0d), column 2 logged %0d of 33, column 13 logged %0d of 2 and issued %0d of %0d, ",
                      LOG_DEPTH + 5, logged[0], logged[1], issued[1], waiting + 1),
            $sformatf("QUEUE_LEVEL[13] reads %0d and LOG_COUNT %0d", levels[1], log_count)});
    end

    write_ok(REG_WINDOW_BEFORE, WINDOW_RESET);
    write_ok(REG_WINDOW_AFTER, WINDOW_RESET);
    write_ok(REG_MERGE_TIMEOUT, MERGE_TIMEOUT_RESET);
    case_name = "";
  endtask

  // The same stall in random columns with random offsets, W 100 to 400 counts short of 2^19 and
  // traffic for the other columns, whose sinks take shots at random. The held word carries a shot
  // for each of three columns that hold nothing. Two of them have 20 to 300 counts of their windows
  // left and the third more than the stage will travel. The stage runs on past the first two, and
  // the log stays full for 1,000 to 3,000 cycles more before software reads it out. The first two
  // must be logged and the third issued.
  task automatic word_held_while_windows_pass_random();
    int order[COLUMNS];
    int filler;
    int holder;
    int waiters[3];
    int traffic[$];
    int gap = random_range(100, 400);
    int lead = random_range(0, 255);
    int window = POSITION_HALF - gap;
    int left[3];
    int travel;
    int position;
    int waiting;
    int logged_before[3];
    int issued_before[3];
    int y_range[2];
    longint words_before;
    logic [63:0] slots[LANES];

    settle();
    case_name = "word held at shot_in while its windows pass, random";
    foreach (order[index]) begin
      order[index] = index;
    end
    for (int index = COLUMNS - 1; index > 0; index--) begin
      int other = random_range(0, index);
      int column = order[index];
      order[index] = order[other];
      order[other] = column;
    end
    filler = order[0];
    holder = order[1];
    for (int index = 0; index < 3; index++) begin
      waiters[index] = order[2 + index];
    end
    for (int index = 5; index < COLUMNS; index++) begin
      traffic.push_back(order[index]);
    end

    stage_mode = STAGE_HOLD;
    stream_gap_percent = 0;
    set_sinks(SINK_RANDOM, 40);
    sink_mode[filler] = SINK_ALWAYS;
    sink_mode[holder] = SINK_ALWAYS;
    foreach (waiters[index]) begin
      sink_mode[waiters[index]] = SINK_ALWAYS;
    end
    write_ok(REG_WINDOW_BEFORE, lead);
    write_ok(REG_WINDOW_AFTER, window - lead);
    write_ok(REG_MERGE_TIMEOUT, random_chance(50) ? 0 : MERGE_TIMEOUT_RESET);
    for (int c = 0; c < COLUMNS; c++) begin
      write_ok(16'(REG_COL_OFFSET + 4 * c), random_range(0, POSITION_MASK));
    end
    write_ok(REG_COUNT_MISSED, 0);
    y_range[0] = source.y_low;
    y_range[1] = source.y_high;
    source.y_low = -150;
    source.y_high = 150;
    wait_stage_edges(2);
    position = stage_position;
    foreach (waiters[index]) begin
      logged_before[index] = board.logged_by_column[waiters[index]];
      issued_before[index] = board.issued_by_column[waiters[index]];
    end

    travel = gap + 300 + random_range(20, 100);
    stall_behind_late_head(filler, holder, -random_range(0, travel - 50), traffic, waiting);

    left[0] = random_range(20, 300);
    left[1] = random_range(20, 300);
    left[2] = travel + random_range(30, 200);
    words_before = words_accepted;
    slots[0] = vsb_input(holder, 3700, shot_y(holder, 0), 10, 10, 42);
    for (int index = 0; index < 3; index++) begin
      slots[1 + index] = vsb_input(waiters[index], 1000, shot_y(waiters[index], window - left[index]), 20, 20, 50 + index);
    end
    send_word(make_word(slots[0], slots[1], slots[2], slots[3]));
    wait (shot_in_valid);
    stage_mode = STAGE_FORWARD;
    wait (stage_current == ((position + travel) & POSITION_MASK));
    stage_mode = STAGE_HOLD;
    wait_core(random_range(1000, 3000));
    if (words_accepted != words_before) begin
      fail("shot_in took the held word before the log was read out");
    end

    set_sinks(SINK_ALWAYS);
    drain_until_idle(40);
    for (int index = 0; index < 3; index++) begin
      int logged = board.logged_by_column[waiters[index]] - logged_before[index];
      int issued = board.issued_by_column[waiters[index]] - issued_before[index];
      if (logged != (index < 2) || issued != (index == 2)) begin
        fail($sformatf("column %0d, whose held shot had %0d counts of its window left when offered, logged %0d and issued %0d after %0d counts of travel (W %0d)",
                       waiters[index], left[index], logged, issued, travel, window));
      end
    end
    settle();

    write_ok(REG_WINDOW_BEFORE, WINDOW_RESET);
    write_ok(REG_WINDOW_AFTER, WINDOW_RESET);
    write_ok(REG_MERGE_TIMEOUT, MERGE_TIMEOUT_RESET);
    for (int c = 0; c < COLUMNS; c++) begin
      write_ok(16'(REG_COL_OFFSET + 4 * c), 0);
    end
    source.y_low = y_range[0];
    source.y_high = y_range[1];
    case_name = "";
  endtask

  // A lone VSB shot for column 5, inside its window 3 counts before its end, is held for merging while
  // the stage moves on. W is 2^19 - 10, so d read modulo 2^20 shows the shot past for 9 counts only and
  // then before its window. It reaches the head 17 counts past the window and must be logged.
  task automatic shot_passed_while_held_for_merge();
    localparam int COLUMN = 5;
    localparam int HOLD = 255;
    // The hold lasts 255 clk_core cycles (241 ns), in which 40 stage counts (320 ns) do not fit. We
    // move 20 counts (168 ns at most), which still leaves the 9 counts of the modulo reading behind.
    localparam int TRAVEL = 20;
    int window = POSITION_HALF - 10;
    int position;
    int logged;
    longint taken;
    logic [31:0] level;
    logic [31:0] missed;

    stage_mode = STAGE_HOLD;
    set_sinks(SINK_ALWAYS);
    write_ok(REG_WINDOW_BEFORE, 0);
    write_ok(REG_WINDOW_AFTER, window);
    write_ok(REG_MERGE_TIMEOUT, HOLD);
    write_ok(16'(REG_COL_OFFSET + 4 * COLUMN), 0);
    write_ok(REG_COUNT_MISSED, 0);
    wait_stage_edges(2);
    position = stage_position;
    logged = board.logged_by_column[COLUMN];

    send_word(make_word(vsb_input(COLUMN, 1000, (position - window + 3) & POSITION_MASK, 20, 20, 60), empty_input(),
                        empty_input(), empty_input()));
    wait_stream_empty();
    taken = last_accept_cycle;
    stage_mode = STAGE_FORWARD;
    wait (stage_current == ((position + TRAVEL) & POSITION_MASK));
    stage_mode = STAGE_HOLD;
    if (core_cycle - taken + 8 >= HOLD) begin
      fail($sformatf("the stage reached its end %0d cycles after the shot was taken, too late for the merge hold",
                     core_cycle - taken));
    end

    wait_core(HOLD);
    drain_until_idle(20);
    read_ok(16'(REG_QUEUE_LEVEL + 4 * COLUMN), level);
    read_ok(REG_COUNT_MISSED, missed);
    logged = board.logged_by_column[COLUMN] - logged;
    if (logged != 1 || level != 0 || missed != 1) begin
      fail($sformatf("column 5 logged %0d of 1 shot, QUEUE_LEVEL[5] reads %0d and COUNT_MISSED %0d (expected 0 and 1)",
                     logged, level, missed));
    end

    write_ok(REG_WINDOW_BEFORE, WINDOW_RESET);
    write_ok(REG_WINDOW_AFTER, WINDOW_RESET);
    write_ok(REG_MERGE_TIMEOUT, MERGE_TIMEOUT_RESET);
  endtask

  // Driven there one count at a time, the stage would take milliseconds, so it jumps during a stage
  // reset. The block takes the jump as one step the shorter way round.
  task automatic stage_jump(int position);
    logic [31:0] status;
    @(negedge clk_stage);
    #0.05;
    rst_stage_n = 1'b0;
    stage_position = position;
    stage_target = position;
    stage_pos_gray = to_gray(20'(position));
    source.position = position;
    #(RESET_MINIMUM_NS);
    @(negedge clk_stage);
    #0.05;
    rst_stage_n = 1'b1;
    wait_stage_edges(8);
    read_ok(REG_STATUS, status);
    if (!status[STATUS_POSITION_VALID]) begin
      fail("STATUS shows no valid position 8 clk_stage edges after rst_stage_n");
    end
  endtask

  // y of a shot whose window starts at a given position, in a column without offset
  function automatic int window_y(int start);
    return (start + board.settings.window_before) & POSITION_MASK;
  endfunction

  // The stage jumps during a stage reset to 300 counts before 2^20, and W is 512. Column 6 fills the
  // log, and column 9 holds a late head with two shots behind it whose windows end 112 and 122 counts
  // past 0. Column 12, never ready, holds a head whose window ends 162 counts past 0, and column 3 a
  // shot whose window opens 50 counts past 0. The stage then runs forward to 200 counts past 0, so
  // column 3 must issue its shot and every other shot must be logged once the log is read out.
  task automatic windows_across_the_wrap();
    localparam int FILLER = 6;
    localparam int HOLDER = 9;
    localparam int EARLY = 3;
    localparam int NEVER = 12;
    localparam int LEAD = 300;
    localparam int TRAVEL = 500;
    int window;
    int home;
    int late;
    int logged_filler;
    int logged_holder;
    int logged_never;
    int issued_early;
    logic [31:0] level;
    logic [31:0] missed;
    logic [63:0] records[$];

    settle();
    stage_mode = STAGE_HOLD;
    stream_gap_percent = 0;
    set_sinks(SINK_ALWAYS);
    sink_mode[NEVER] = SINK_NEVER;
    write_ok(REG_WINDOW_BEFORE, WINDOW_RESET);
    write_ok(REG_WINDOW_AFTER, WINDOW_RESET);
    for (int c = 0; c < COLUMNS; c++) begin
      write_ok(16'(REG_COL_OFFSET + 4 * c), 0);
    end
    write_ok(REG_COUNT_MISSED, 0);
    window = 2 * WINDOW_RESET;

    home = POSITION_RANGE - LEAD;
    stage_jump(home);
    logged_filler = board.logged_by_column[FILLER];
    logged_holder = board.logged_by_column[HOLDER];
    logged_never = board.logged_by_column[NEVER];
    issued_early = board.issued_by_column[EARLY];

    // 32 late shots fill the log and the 33rd takes column 6's pending-miss register
    late = home - window - 90;
    for (int index = 0; index <= LOG_DEPTH; index++) begin
      records.push_back(vsb_input(FILLER, 300 + 20 * index, window_y(late), 10, 10, 30));
    end
    send_slots(records);
    wait_stream_empty();
    wait_core(150);
    read_expect(REG_LOG_COUNT, LOG_DEPTH, "LOG_COUNT with the log filled");

    // Column 9: one late shot for the pending-miss register, one that stays at the head, two behind it
    send_word(make_word(vsb_input(HOLDER, 1000, window_y(late), 20, 20, 40),
                        vsb_input(HOLDER, 1100, window_y(late + 2), 20, 20, 41),
                        vsb_input(HOLDER, 1200, window_y(home - 100), 20, 20, 42),
                        vsb_input(HOLDER, 1300, window_y(home - 90), 20, 20, 43)));
    send_word(make_word(vsb_input(EARLY, 1000, window_y(home + LEAD + 50), 20, 20, 44),
                        vsb_input(NEVER, 1000, window_y(home - 50), 20, 20, 45), empty_input(), empty_input()));
    wait_stream_empty();
    wait_core(100);
    read_expect(16'(REG_QUEUE_LEVEL + 4 * HOLDER), 3, "QUEUE_LEVEL[9] with a late head held");
    if (col_valid[EARLY] || !col_valid[NEVER]) begin
      fail($sformatf("col_valid %h before the wrap, expected column 3 waiting and column 12 offering", col_valid));
    end

    stage_mode = STAGE_FORWARD;
    wait (stage_current == ((home + TRAVEL) & POSITION_MASK));
    stage_mode = STAGE_HOLD;
    wait_core(50);
    if (board.issued_by_column[EARLY] - issued_early != 1) begin
      fail("column 3 did not issue its shot, whose window opened 50 counts past 0");
    end

    drain_until_idle(40);
    read_ok(16'(REG_QUEUE_LEVEL + 4 * HOLDER), level);
    read_ok(REG_COUNT_MISSED, missed);
    logged_filler = board.logged_by_column[FILLER] - logged_filler;
    logged_holder = board.logged_by_column[HOLDER] - logged_holder;
    logged_never = board.logged_by_column[NEVER] - logged_never;
    if (logged_holder != 4 || logged_never != 1 || logged_filler != LOG_DEPTH + 1 || level != 0
        || missed != LOG_DEPTH + 6) begin
      fail({$sformatf("column 9 logged %0d of 4 shots, column 12 %0d of 1 and column 6 %0d of 33, ", logged_holder,
                      logged_never, logged_filler),
            $sformatf("QUEUE_LEVEL[9] reads %0d and COUNT_MISSED %0d (expected 0 and 38)", level, missed)});
    end
    sink_mode[NEVER] = SINK_ALWAYS;
    settle();

    stalled_words_across_the_wrap();
    held_words_while_the_stage_wraps();
    offsets_across_the_wrap();
  endtask

  // Each word below holds two overlap shots, so it waits a cycle in the pipeline while the next one
  // follows it without a gap. Words alternate between shots whose windows start just below 2^20 (columns 0 to 3, 8
  // and 10) and just above 0 (columns 4 to 7, 12 and 14), in the same lanes, with the stage held 200
  // counts past 0. The first kind lies inside its window and must be issued at once, and the second
  // must wait until the stage reaches its window.
  task automatic stalled_words_across_the_wrap();
    localparam int WORDS = 8;
    int position = stage_position;
    int issued_before[COLUMNS];
    int logged_before[COLUMNS];
    int issued[2];
    int total;
    int logged;
    logic [63:0] slots[LANES];

    for (int c = 0; c < COLUMNS; c++) begin
      issued_before[c] = board.issued_by_column[c];
      logged_before[c] = board.logged_by_column[c];
    end

    for (int index = 0; index < WORDS; index++) begin
      int kind = index % 2;
      int round = index / 2;
      int start = kind ? position + 60 + 4 * round : position - 300 + 4 * round;
      for (int lane = 0; lane < 2; lane++) begin
        int c = 4 * kind + 2 * lane;
        int x = board.settings.pitch[c] + 10 + 40 * round;
        slots[lane] = (round % 2) ? vsb_input(c + 1, x - board.settings.pitch[c], window_y(start), 20, 20, 70 + round)
                                  : vsb_input(c, x, window_y(start), 20, 20, 70 + round);
      end
      for (int lane = 2; lane < LANES; lane++) begin
        slots[lane] = vsb_input(4 + 4 * kind + 2 * lane, 1000 + 100 * round, window_y(start), 20, 20, 80 + round);
      end
      send_word(make_word(slots[0], slots[1], slots[2], slots[3]));
    end
    wait_stream_empty();
    wait_core(150);
    issued = '{0, 0};
    for (int c = 0; c < COLUMNS; c++) begin
      issued[(c % 8) / 4] += board.issued_by_column[c] - issued_before[c];
    end
    if (issued[0] != 2 * WORDS || issued[1] != 0) begin
      fail($sformatf("issued %0d of %0d shots inside their windows and %0d of %0d before them", issued[0], 2 * WORDS,
                     issued[1], 2 * WORDS));
    end

    stage_go(position + 100);
    settle();
    total = 0;
    logged = 0;
    for (int c = 0; c < COLUMNS; c++) begin
      total += board.issued_by_column[c] - issued_before[c];
      logged += board.logged_by_column[c] - logged_before[c];
    end
    if (total != 4 * WORDS || logged != 0) begin
      fail($sformatf("issued %0d and logged %0d of %0d shots around the wrap", total, logged, 4 * WORDS));
    end
  endtask

  // Whether the core held a position on one side of 0 (at or above 2^19, or below it) when a word
  // was offered in the given clk_core cycle
  function automatic bit offered_on_side(longint cycle, bit high);
    int samples[$];
    pass_samples(cycle, samples);
    if (samples.size() == 0) begin
      return 1'b0;
    end
    foreach (samples[index]) begin
      if ((stage_history[samples[index]].position >= POSITION_HALF) != high) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Every word below holds two overlap shots, so it waits a cycle in the trim stage with the next word
  // right behind it. The stage moves one count per clk_stage cycle in the given direction, and the
  // words follow each other without a gap from the capture of the last position before the step
  // across 0, so that one word is offered in the pass before the step and the next in the pass after
  // it. Columns 8 to 13 get shots whose windows start at late_start, and every other column shots
  // whose windows start 100 counts before 0. Every shot must be issued inside its window.
  task automatic words_taken_across_the_wrap(int direction, int late_start);
    localparam int WORDS = 24;
    localparam int LATE_FIRST = 8;
    localparam int LATE_COLUMNS = 6;
    int last = (direction > 0) ? POSITION_MASK : 0;
    int home = (last - direction) & POSITION_MASK;
    int stop = (direction > 0) ? 32 : POSITION_RANGE - 20;
    int early_y = window_y(POSITION_RANGE - 100);
    int late_y = window_y(late_start);
    int issued_before[COLUMNS];
    int issued[2];
    int logged_before;
    int first_after;
    longint accepted;
    longint offered[WORDS];
    logic [63:0] slots[LANES];

    stage_go(home);
    wait_stage_edges(2);
    for (int c = 0; c < COLUMNS; c++) begin
      issued_before[c] = board.issued_by_column[c];
    end
    logged_before = board.logged;
    accepted = words_accepted;
    stage_target = stop;
    stage_mode = STAGE_TARGET;
    wait (stage_current == last);

    // Overlap shots in zones 0/1 or 2/3 and 4/5 or 6/7, a late shot for columns 8 to 13 in turn, and
    // an early one for columns 14 and 15 in turn. Doses differ from word to word, so nothing merges.
    for (int index = 0; index < WORDS; index++) begin
      int dose = 64 + index;
      for (int lane = 0; lane < 2; lane++) begin
        int c = 4 * lane + 2 * (index % 2);
        int x = board.settings.pitch[c] + 10 + 40 * (index / 2 % 4);
        slots[lane] = (index / 2 % 2) ? vsb_input(c + 1, x - board.settings.pitch[c], early_y, 20, 20, dose)
                                      : vsb_input(c, x, early_y, 20, 20, dose);
      end
      slots[2] = vsb_input(LATE_FIRST + index % LATE_COLUMNS, 1000 + 40 * (index / LATE_COLUMNS % 4), late_y, 20, 20,
                           dose);
      slots[3] = vsb_input(14 + index % 2, 1000 + 40 * (index / 2 % 4), early_y, 20, 20, dose);
      send_word(make_word(slots[0], slots[1], slots[2], slots[3]));
    end

    // A shot that waits behind more than two others of its column takes its pass from the shot ahead.
    // The word offered last before the step must therefore be among the first 18, so that its late
    // shot is among the first three of its column.
    for (int index = 0; index < WORDS; index++) begin
      wait (words_accepted > accepted + index);
      offered[index] = last_offer_cycle;
    end
    first_after = WORDS;
    for (int index = WORDS - 1; index >= 0; index--) begin
      if (offered_on_side(offered[index], stop >= POSITION_HALF)) begin
        first_after = index;
      end
    end
    if (!offered_on_side(offered[0], home >= POSITION_HALF) || first_after > 3 * LATE_COLUMNS) begin
      fail($sformatf("the stage did not cross 0 between the first and word %0d of %0d, from %0d to %0d",
                     3 * LATE_COLUMNS, WORDS, home, stop));
    end

    wait (stage_current == stage_target);
    wait_core(100);
    issued = '{0, 0};
    for (int c = 0; c < COLUMNS; c++) begin
      issued[c >= LATE_FIRST && c < LATE_FIRST + LATE_COLUMNS] += board.issued_by_column[c] - issued_before[c];
    end
    if (issued[0] != 3 * WORDS || issued[1] != WORDS) begin
      fail({$sformatf("issued %0d of %0d early and %0d of %0d late shots ", issued[0], 3 * WORDS, issued[1], WORDS),
            $sformatf("taken while the stage moved from %0d across 0 to %0d", home, stop)});
    end
    settle();
    if (board.logged != logged_before) begin
      fail($sformatf("logged %0d shots taken while the stage moved across 0", board.logged - logged_before));
    end
  endtask

  // The stage jumps to 1 and runs back across 0. Every window starts before 0, so a word taken at 0
  // has all its windows one pass back. The stage then runs forward across 0, and the late shots of a
  // word taken just before 0, whose windows start 3 counts past 0, have them one pass on.
  task automatic held_words_while_the_stage_wraps();
    settle();
    stage_mode = STAGE_HOLD;
    stream_gap_percent = 0;
    set_sinks(SINK_ALWAYS);
    stage_jump(1);
    words_taken_across_the_wrap(-1, POSITION_RANGE - 60);
    words_taken_across_the_wrap(1, 3);
    stage_mode = STAGE_HOLD;
  endtask

  // Column offsets for the probes below: a rotated pattern with 10 of its 20 bits set, inverted in
  // every odd column and in the second round, so that every bit of every lane's pick is seen both ways
  function automatic int offset_pattern(int c, int round);
    logic [39:0] doubled = {20'h5A3C6, 20'h5A3C6};
    logic [19:0] value = doubled[20-c+:20];
    return int'(value ^ {20{c % 2 == 1}} ^ {20{round == 1}});
  endfunction

  // y of a shot whose window starts at a given stage position P in column c
  function automatic int offset_window_y(int c, int start);
    return (start + board.settings.window_before + board.settings.col_offset[c]) & POSITION_MASK;
  endfunction

  // A probe that names one column and is taken by it or by a neighbour
  function automatic logic [63:0] offset_probe(int named, int taking, int lane, int start);
    int lower = (named < taking) ? named : taking;
    int x = 1000 + 40 * lane;
    if (named != taking) begin
      x = (named == lower) ? board.settings.pitch[lower] + 10 + 40 * lane : 10 + 40 * lane;
    end
    return vsb_input(named, x, offset_window_y(taking, start), 20, 20, 1 + lane);
  endfunction

  // One batch of probes, all with window start lo = start, sent to an idle block. A column keeps the
  // pass that the front end gives a shot only for the first three shots that reach it empty, since
  // later ones take their pass from the shot ahead, so no column gets more than two shots here.
  // Batches 0 and 1 send through the own offsets of lanes 0 and 1, then of lanes 2 and 3. Batches 2
  // to 9 send one lane's overlap probes, each in a word of its own, to the odd columns and then to
  // the even ones. A ballast shot of dose 255 in every column of the other parity, sent first, makes
  // each probe go to the neighbour of the column that it names.
  task automatic send_offset_batch(int batch, int start, output int sent);
    logic [63:0] slots[LANES];
    int heavy = (batch - 2) / 4;
    int lane = (batch - 2) % 4;

    sent = 0;
    if (batch < 2) begin
      for (int index = 0; index < COLUMNS; index++) begin
        for (int slot = 0; slot < LANES; slot++) begin
          int c = (index + 4 * slot) % COLUMNS;
          slots[slot] = (slot / 2 == batch) ? offset_probe(c, c, slot, start) : empty_input();
        end
        send_word(make_word(slots[0], slots[1], slots[2], slots[3]));
        sent += 2;
      end
    end else begin

      // Ballast
      for (int group = 0; group < 2; group++) begin
        for (int slot = 0; slot < LANES; slot++) begin
          int c = 2 * (4 * group + slot) + heavy;
          slots[slot] = vsb_input(c, 2000, offset_window_y(c, start), 20, 20, 255);
        end
        send_word(make_word(slots[0], slots[1], slots[2], slots[3]));
        sent += LANES;
      end
      wait_stream_empty();
      wait_core(40);

      // Overlap probes, taken by the lighter column
      for (int taking = 1 - heavy; taking < COLUMNS; taking += 2) begin
        for (int side = -1; side <= 1; side += 2) begin
          int named = taking + side;
          if (named < 0 || named >= COLUMNS) begin
            continue;
          end
          for (int slot = 0; slot < LANES; slot++) begin
            slots[slot] = (slot == lane) ? offset_probe(named, taking, lane, start) : empty_input();
          end
          send_word(make_word(slots[0], slots[1], slots[2], slots[3]), requirement(lane, taking));
          sent++;
        end
      end
    end
    wait_stream_empty();
    wait_core(100);
  endtask

  // Each lane picks the offsets of a record's column and of both neighbours from a copy, and a bit
  // flipped there moves the window start lo by a power of two. Probes whose lo is exactly 0 are
  // taken while the stage stands 40 counts before 2^20, so they must wait and be issued once it
  // crosses 0. The same probes with lo = 2^20 - 1 are then taken 40 counts past 0, inside their
  // windows. A flipped bit puts lo across the wrap from one kind or the other, which gets the shot
  // logged at once or held a whole pass. Every column has its own offset, and the second round
  // inverts them all.
  task automatic offsets_across_the_wrap();
    localparam int LEAD = 40;
    localparam int BATCHES = 10;
    int issued_before;
    int sent;

    settle();
    stage_mode = STAGE_HOLD;
    stream_gap_percent = 0;
    write_ok(REG_WINDOW_BEFORE, WINDOW_RESET);
    write_ok(REG_WINDOW_AFTER, WINDOW_RESET);
    write_ok(REG_MERGE_TIMEOUT, 0);

    for (int round = 0; round < 2; round++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        write_ok(16'(REG_COL_OFFSET + 4 * c), offset_pattern(c, round));
      end
      write_ok(REG_COUNT_MISSED, 0);

      for (int batch = 0; batch < BATCHES; batch++) begin
        stage_jump(POSITION_RANGE - LEAD);

        // Window starts at 0, taken before the wrap
        set_sinks(SINK_NEVER);
        issued_before = board.issued;
        send_offset_batch(batch, 0, sent);
        if (col_valid != '0) begin
          fail($sformatf("col_valid %h with every head before its window, which starts at 0", col_valid));
        end
        read_expect(REG_COUNT_MISSED, 0, $sformatf("COUNT_MISSED in batch %0d with every window starting at 0", batch));
        set_sinks(SINK_ALWAYS);
        stage_go(LEAD);
        wait_core(100);
        if (board.issued - issued_before != sent) begin
          fail($sformatf("round %0d batch %0d: issued %0d of %0d shots whose windows start at 0 once the stage crossed it",
                         round, batch, board.issued - issued_before, sent));
        end
        read_expect(REG_COUNT_MISSED, 0, $sformatf("COUNT_MISSED in batch %0d once the stage crossed 0", batch));

        // Window starts at 2^20 - 1, taken past the wrap
        set_sinks(SINK_NEVER);
        issued_before = board.issued;
        send_offset_batch(batch, POSITION_MASK, sent);
        set_sinks(SINK_ALWAYS);
        wait_core(100);
        if (board.issued - issued_before != sent) begin
          fail($sformatf("round %0d batch %0d: issued %0d of %0d shots whose windows start 41 counts back across 0",
                         round, batch, board.issued - issued_before, sent));
        end
        read_expect(REG_COUNT_MISSED, 0, $sformatf("COUNT_MISSED in batch %0d with windows starting 41 counts back", batch));
        settle();
      end
    end

    for (int c = 0; c < COLUMNS; c++) begin
      write_ok(16'(REG_COL_OFFSET + 4 * c), 0);
    end
    write_ok(REG_MERGE_TIMEOUT, MERGE_TIMEOUT_RESET);
  endtask

  // Queue memory backlogs across the wrap
  function automatic int backlog_offset(int c, int round);
    case ((c + round) % 4)
      0: return 0;
      1: return 40 + 13 * c;
      2: return POSITION_RANGE - 150 + c;
      default: return 3000 + 517 * c;
    endcase
  endfunction

  // Window starts of one column's backlog, counted from the wrap of P, so a negative start lies in
  // the pass before. With low_base L, y = start + L modulo 2^20 wraps through 2^20 at start -L and
  // comes up through L at start 0. The shot at index 4 is the first below L and the one at index 7
  // the first at or above L again.
  function automatic void backlog_starts(int base, int round, int tail, ref int starts[$]);
    starts = '{-base - 300, -base - 290, -base - 280};
    if (round == 0) begin
      starts.push_back(-base - 1);
      starts.push_back(-base);
    end else begin
      starts.push_back(-base - 200);
      starts.push_back(-base + base / 3);
    end
    starts.push_back(-base + base / 2);
    starts.push_back(-1);
    starts.push_back(0);
    for (int index = 0; index < tail; index++) begin
      starts.push_back(20 + 10 * index);
    end
  endfunction

  // Every column gets the same backlog of 18 shots while its port is held and the stage stands 120
  // counts past 0, inside every window. The first three fill the head and the fetch register, so the
  // rest pass through the queue memory, and a shot read from there takes its pass from the shot
  // ahead. At index 4 y wraps from at or above low_base to below it with both windows in the pass
  // before the stage, and at index 7 it comes back up to low_base as the windows enter the stage's
  // pass. Offsets give low bases of 256, a few hundred, about 100 with the sum wrapping past 2^20,
  // and several thousand, and round 1 moves each column to another kind. Every column must take its
  // whole backlog, then issue it in order with nothing logged once its port is ready. A shot whose
  // pass the queue misjudges as it is written waits in staging for an empty memory, so its column
  // stops taking shots far short of 264 while the port is held.
  task automatic backlog_across_the_wrap();
    localparam int LEAD = 120;
    localparam int TAIL = 10;
    localparam int GROUPS = COLUMNS / LANES;
    int bases[COLUMNS];
    int starts[COLUMNS][$];
    int issued[COLUMNS];
    column_record_t expected[COLUMNS][$];
    int reach;
    int shots;
    longint accepted;
    bit taken;
    bit done;
    logic [63:0] slots[LANES];

    for (int round = 0; round < 2; round++) begin
      case_name = $sformatf("queue memory backlog across the wrap, round %0d", round);
      settle();
      stage_mode = STAGE_HOLD;
      set_sinks(SINK_ALWAYS);

      // Offsets, then windows wide enough to hold P = LEAD for every shot
      reach = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        write_ok(16'(REG_COL_OFFSET + 4 * c), backlog_offset(c, round));
        bases[c] = (WINDOW_RESET + backlog_offset(c, round)) & POSITION_MASK;
        reach = (bases[c] > reach) ? bases[c] : reach;
      end
      write_ok(REG_WINDOW_BEFORE, WINDOW_RESET);
      write_ok(REG_WINDOW_AFTER, LEAD + reach + 300 - WINDOW_RESET);
      write_ok(REG_MERGE_TIMEOUT, 0);
      write_ok(REG_COUNT_MISSED, 0);
      stage_jump(LEAD);
      set_sinks(SINK_NEVER);
      wait_core(4);

      // Backlogs
      for (int c = 0; c < COLUMNS; c++) begin
        backlog_starts(bases[c], round, TAIL, starts[c]);
        issued[c] = board.issued_by_column[c];
        transfer_trace[c].delete();
        expected[c].delete();
      end
      transfer_trace_on = 1'b1;
      shots = starts[0].size();
      accepted = words_accepted;
      for (int index = 0; index < shots; index++) begin
        for (int group = 0; group < GROUPS; group++) begin
          for (int slot = 0; slot < LANES; slot++) begin
            int c = LANES * group + slot;
            int y = (starts[c][index] + bases[c]) & POSITION_MASK;
            slots[slot] = vsb_input(c, 1000 + 40 * slot, y, 20, 10, 10 + index);
            expected[c].push_back(vsb_record(1000 + 40 * slot, y, 20, 10, 10 + index));
          end
          send_word(make_word(slots[0], slots[1], slots[2], slots[3]));
        end
      end

      // Held ports
      wait_words_taken(accepted + shots * GROUPS, 4000, taken);
      if (!taken) begin
        fail($sformatf("shot_in took %0d of %0d words with every port held and %0d shots per column",
                       words_accepted - accepted, shots * GROUPS, shots));
      end
      wait_core(40);
      for (int c = 0; c < COLUMNS; c++) begin
        read_expect(16'(REG_QUEUE_LEVEL + 4 * c), shots, $sformatf("QUEUE_LEVEL[%0d] with the port held", c));
      end

      // Ready ports, stage still inside every window
      set_sinks(SINK_ALWAYS);
      done = 1'b0;
      for (int cycle = 0; cycle < 1000 && !done; cycle++) begin
        @(posedge clk_core);
        done = 1'b1;
        for (int c = 0; c < COLUMNS; c++) begin
          done &= board.issued_by_column[c] - issued[c] == shots;
        end
      end
      for (int c = 0; c < COLUMNS; c++) begin
        int count = board.issued_by_column[c] - issued[c];
        if (count != shots) begin
          fail($sformatf("column %0d (low_base %0d) issued %0d of %0d shots inside their windows, stopping before %s",
                         c, bases[c], count, shots, record_text(expected[c][count])));
        end
        expect_trace(c, expected[c]);
      end
      expect_nothing_logged("backlog inside its windows");
      transfer_trace_on = 1'b0;
    end

    settle();
    write_ok(REG_WINDOW_AFTER, WINDOW_RESET);
    write_ok(REG_MERGE_TIMEOUT, MERGE_TIMEOUT_RESET);
    for (int c = 0; c < COLUMNS; c++) begin
      write_ok(16'(REG_COL_OFFSET + 4 * c), 0);
    end
    case_name = "";
  endtask

  // Gaps that merges and dispatch widen
  task automatic wait_words_taken(longint count, int limit_cycles, output bit taken);
    for (int cycle = 0; cycle < limit_cycles && words_accepted < count; cycle++) begin
      @(posedge clk_core);
    end
    taken = words_accepted >= count;
  endtask

  task automatic wait_issued(int c, int count, int limit_cycles, string what);
    for (int cycle = 0; board.issued_by_column[c] < count; cycle++) begin
      if (cycle == limit_cycles) begin
        fail($sformatf("column %0d issued %0d of %0d shots (%s) in %0d cycles", c, board.issued_by_column[c], count,
                       what, limit_cycles));
      end
      @(posedge clk_core);
    end
  endtask

  task automatic expect_blanked(int c, int cycles, string what);
    repeat (cycles) begin
      @(negedge clk_core);
      if (!col_blank[c]) begin
        fail($sformatf("column %0d offered %s while %s", c, record_text(col_shot[64*c+:64]), what));
      end
    end
  endtask

  task automatic expect_nothing_logged(string what);
    logic [31:0] missed;
    logic [31:0] entries;
    read_ok(REG_COUNT_MISSED, missed);
    read_ok(REG_LOG_COUNT, entries);
    if (missed != 0 || entries != 0) begin
      fail($sformatf("%s: COUNT_MISSED %0d and LOG_COUNT %0d, expected 0 and 0", what, missed, entries));
    end
  endtask

  function automatic void expect_trace(int c, column_record_t expected[$]);
    string issued = "";
    string wanted = "";
    bit same = transfer_trace[c].size() == expected.size();
    foreach (expected[index]) begin
      wanted = {wanted, (index > 0) ? ", " : "", record_text(expected[index])};
      if (same && transfer_trace[c][index] != expected[index]) begin
        same = 1'b0;
      end
    end
    foreach (transfer_trace[c][index]) begin
      issued = {issued, (index > 0) ? ", " : "", record_text(transfer_trace[c][index])};
    end
    if (!same) begin
      fail($sformatf("column %0d issued %s, expected %s", c, issued, wanted));
    end
  endfunction

  function automatic logic [255:0] empty_word();
    return make_word(empty_input(), empty_input(), empty_input(), empty_input());
  endfunction

  // Column 0, stopped by col_ready 0 with the stage held at P = 10,200, gets X1 to X3, then H and N,
  // which merge in y, then F. Windows start at 10,000 for X1 to X3 and H, 10,100 for N and 534,387
  // for F, so every step of the input is below 2^19 and F is offered at d = -524,187. The merged
  // shot keeps H's window, which puts F 524,387 counts behind the shot ahead of it in the column.
  // F must wait at P, blanked and not logged, and be issued once the stage reaches its window.
  task automatic gap_widened_by_merge();
    localparam int COLUMN = 0;
    localparam int HOME = 10200;
    localparam int AHEAD = 10000;
    localparam int FAR = 534387;
    localparam int HOLD = 32;
    string far_text;
    column_record_t expected[$];
    longint accepted;
    int issued;
    bit taken;

    case_name = "y-merge widens the gap";
    settle();
    stage_mode = STAGE_HOLD;
    set_sinks(SINK_ALWAYS);
    write_ok(REG_WINDOW_BEFORE, WINDOW_RESET);
    write_ok(REG_WINDOW_AFTER, WINDOW_RESET);
    write_ok(16'(REG_COL_OFFSET + 4 * COLUMN), 0);
    write_ok(REG_MERGE_TIMEOUT, HOLD);
    write_ok(REG_COUNT_MISSED, 0);
    stage_jump(HOME);
    sink_mode[COLUMN] = SINK_NEVER;
    wait_core(2);
    issued = board.issued_by_column[COLUMN];
    transfer_trace[COLUMN].delete();
    transfer_trace_on = 1'b1;
    far_text = record_text(vsb_record(0, window_y(FAR), 10, 10, 5));

    // X1 to X3, an empty word, H, N and F
    accepted = words_accepted;
    send_word(lone_word(0, vsb_input(COLUMN, 0, window_y(AHEAD), 10, 10, 1)));
    send_word(lone_word(1, vsb_input(COLUMN, 0, window_y(AHEAD), 10, 10, 2)));
    send_word(lone_word(2, vsb_input(COLUMN, 0, window_y(AHEAD), 10, 10, 3)));
    send_word(empty_word());
    send_word(lone_word(3, vsb_input(COLUMN, 0, window_y(AHEAD), 10, 100, 4)));
    send_word(lone_word(0, vsb_input(COLUMN, 0, window_y(AHEAD + 100), 10, 50, 4)));
    send_word(lone_word(1, vsb_input(COLUMN, 0, window_y(FAR), 10, 10, 5)));

    // The column stays stopped until N has gone in and its merge hold has run out. F may be held
    // back at shot_in, so its word is not waited for.
    wait_words_taken(accepted + 6, 2000, taken);
    if (!taken) begin
      note("the words up to N were not taken while column 0 was stopped");
    end
    wait_core(HOLD + 40);
    sink_mode[COLUMN] = SINK_ALWAYS;
    wait_issued(COLUMN, issued + 4, 2000, "X1 to X3 and the merge of H and N");
    expected = '{vsb_record(0, window_y(AHEAD), 10, 10, 1), vsb_record(0, window_y(AHEAD), 10, 10, 2),
                 vsb_record(0, window_y(AHEAD), 10, 10, 3), vsb_record(0, window_y(AHEAD), 10, 150, 4)};
    expect_trace(COLUMN, expected);

    // F waits at P
    expect_blanked(COLUMN, 300, $sformatf("%s waits at P %0d, %0d counts before its window", far_text, HOME,
                                          FAR - HOME));
    expect_nothing_logged($sformatf("%s was logged with the stage held at P %0d, %0d counts before its window",
                                    far_text, HOME, FAR - HOME));

    // Into F's window by a jump and 20 single counts
    stage_jump(FAR - 10);
    stage_go(FAR + 10);
    wait_stream_empty();
    wait_issued(COLUMN, issued + 5, 2000, "F inside its window");
    expect_nothing_logged($sformatf("%s inside its window", far_text));
    expected.push_back(vsb_record(0, window_y(FAR), 10, 10, 5));
    expect_trace(COLUMN, expected);

    transfer_trace_on = 1'b0;
    write_ok(REG_MERGE_TIMEOUT, MERGE_TIMEOUT_RESET);
    settle();
    case_name = "";
  endtask

  // Column 0, stopped by col_ready 0 with the stage held at P = 10,200, gets X1, X2 and E, then O, an
  // overlap shot of zone 0/1 tagged for column 0, then F. Windows start at 10,000, 272,194 and
  // 534,388, so the steps of column 0's input are 262,194. Column 0 holds 63 cycles of write time
  // against column 1's 0, so column 1 takes O, and F lies 524,388 counts behind E in column 0. F
  // must wait at P, blanked and not logged. The stage then visits O's window, where column 1 issues
  // it at x 50, and F's, where column 0 issues F.
  task automatic gap_widened_by_neighbour();
    localparam int COLUMN = 0;
    localparam int NEIGHBOUR = 1;
    localparam int HOME = 10200;
    localparam int AHEAD = 10000;
    localparam int MIDDLE = 272194;
    localparam int FAR = 534388;
    string far_text;
    column_record_t expected[$];
    column_record_t overlap_expected[$];
    logic [255:0] overlap_word;
    logic [31:0] level;
    longint accepted;
    int issued;
    int issued_neighbour;
    bit taken;

    case_name = "overlap shot taken by the neighbour widens the gap";
    settle();
    stage_mode = STAGE_HOLD;
    set_sinks(SINK_ALWAYS);
    write_ok(REG_WINDOW_BEFORE, WINDOW_RESET);
    write_ok(REG_WINDOW_AFTER, WINDOW_RESET);
    write_ok(REG_MERGE_TIMEOUT, MERGE_TIMEOUT_RESET);
    write_ok(REG_FIELD_WIDTH, FIELD_WIDTH_RESET);
    write_ok(REG_PITCH, PITCH_RESET);
    write_ok(16'(REG_COL_OFFSET + 4 * COLUMN), 0);
    write_ok(16'(REG_COL_OFFSET + 4 * NEIGHBOUR), 0);
    write_ok(REG_COUNT_MISSED, 0);
    stage_jump(HOME);
    sink_mode[COLUMN] = SINK_NEVER;
    wait_core(2);
    issued = board.issued_by_column[COLUMN];
    issued_neighbour = board.issued_by_column[NEIGHBOUR];
    transfer_trace[COLUMN].delete();
    transfer_trace[NEIGHBOUR].delete();
    transfer_trace_on = 1'b1;
    far_text = record_text(vsb_record(0, window_y(FAR), 10, 10, 24));

    // X1, X2 and E, an empty word, O, an empty word and F
    accepted = words_accepted;
    send_word(lone_word(0, vsb_input(COLUMN, 0, window_y(AHEAD), 10, 10, 20)));
    send_word(lone_word(1, vsb_input(COLUMN, 0, window_y(AHEAD), 10, 10, 21)));
    send_word(lone_word(2, vsb_input(COLUMN, 0, window_y(AHEAD), 10, 10, 22)));
    send_word(empty_word());
    overlap_word = lone_word(3, vsb_input(COLUMN, 3850, window_y(MIDDLE), 100, 10, 23));
    send_word(overlap_word, requirement(3, NEIGHBOUR));
    send_word(empty_word());
    send_word(lone_word(0, vsb_input(COLUMN, 0, window_y(FAR), 10, 10, 24)));

    // Column 0 stays stopped until O is dispatched, so that the compare is exact. Should O's word
    // still wait at shot_in, either column may take it once column 0 drains.
    wait_words_taken(accepted + 5, 2000, taken);
    if (!taken) begin
      foreach (stream_words[index]) begin
        if (stream_words[index].data == overlap_word) begin
          stream_words[index].required = NO_REQUIREMENT;
        end
      end
      note("O's word was not taken while column 0 was stopped, so either column may take O");
    end
    wait_core(100);
    sink_mode[COLUMN] = SINK_ALWAYS;
    wait_issued(COLUMN, issued + 3, 2000, "X1, X2 and E");
    if (taken) begin
      read_ok(16'(REG_QUEUE_LEVEL + 4 * NEIGHBOUR), level);
      if (level != 1) begin
        fail($sformatf("QUEUE_LEVEL[1] reads %0d with O waiting for its window, expected 1 %s", level,
                       "(queued write time 63 in column 0 and 0 in column 1)"));
      end
    end

    // F waits at P
    expect_blanked(COLUMN, 300, $sformatf("%s waits at P %0d, %0d counts before its window", far_text, HOME,
                                          FAR - HOME));
    expect_nothing_logged($sformatf("%s was logged with the stage held at P %0d, %0d counts before its window",
                                    far_text, HOME, FAR - HOME));

    // O's window, then F's
    stage_jump(MIDDLE - 10);
    stage_go(MIDDLE + 10);
    if (taken) begin
      wait_issued(NEIGHBOUR, issued_neighbour + 1, 2000, "O inside its window");
      overlap_expected.push_back(vsb_record(50, window_y(MIDDLE), 100, 10, 23));
      expect_trace(NEIGHBOUR, overlap_expected);
    end else begin
      wait_core(200);
    end
    expect_blanked(COLUMN, 50, $sformatf("%s waits %0d counts before its window", far_text, FAR - MIDDLE - 10));
    stage_jump(FAR - 10);
    stage_go(FAR + 10);
    wait_stream_empty();
    expected = '{vsb_record(0, window_y(AHEAD), 10, 10, 20), vsb_record(0, window_y(AHEAD), 10, 10, 21),
                 vsb_record(0, window_y(AHEAD), 10, 10, 22)};
    if (!taken && transfer_trace[NEIGHBOUR].size() == 0) begin
      expected.push_back(vsb_record(3850, window_y(MIDDLE), 100, 10, 23));
    end
    expected.push_back(vsb_record(0, window_y(FAR), 10, 10, 24));
    wait_issued(COLUMN, issued + expected.size(), 2000, "F inside its window");
    expect_nothing_logged($sformatf("%s inside its window", far_text));
    expect_trace(COLUMN, expected);

    transfer_trace_on = 1'b0;
    settle();
    case_name = "";
  endtask

  // Words of one random round, sent together
  logic [255:0] round_words[$];
  logic [31:0] round_requirements[$];

  function automatic void plan_word(logic [255:0] data, logic [31:0] required = NO_REQUIREMENT);
    round_words.push_back(data);
    round_requirements.push_back(required);
  endfunction

  function automatic void plan_shot(int c, int low, int dose);
    int w = random_range(1, 120);
    int x = random_range(source.ordinary_low(c), source.ordinary_high(c) - w);
    if (random_chance(50)) begin
      plan_word(empty_word());
    end
    plan_word(lone_word(random_range(0, LANES - 1), vsb_input(c, x, offset_window_y(c, low), w, random_range(1, 120),
                                                              dose)));
  endfunction

  // Random rounds of the two cases above. A column c, stopped by col_ready 0, gets one to four shots
  // inside their windows, then a shot A or a chain of two to four shots that merge in y into A, maybe
  // an overlap shot O that a neighbour takes because c holds more write time, then F, whose window
  // starts more than 2^19 counts after A's, and up to two shots right behind F. Every step of c's
  // input is below 2^19, and every shot is offered at d of -2^19 or more. Once c drains, the stage
  // jumps to F, in some rounds by way of O's window, and steps through the windows left. Column c must
  // issue every shot and log none. O is issued where the stage stops in its window and logged where
  // it jumps past.
  task automatic held_gaps_random(int rounds);
    localparam int HOLD = 32;
    localparam int MARGIN = 1000;

    for (int round = 0; round < rounds; round++) begin
      int c = random_range(1, COLUMNS - 2);
      int neighbour = random_chance(50) ? c + 1 : c - 1;
      int lower = (c < neighbour) ? c : neighbour;
      int window_before = random_range(32, 256);
      int window_after = random_range(32, 256);
      int window = window_before + window_after;
      int offset = random_range(0, POSITION_MASK);
      int home = random_range(0, POSITION_MASK);
      int style = round % 3;
      bit chained = style != 1;
      bit overlap = style != 0;
      bit visit = overlap && random_chance(50);
      int open_shots = random_range(1, 4);
      int trailing = random_range(0, 2);
      int chain_length = chained ? random_range(2, 4) : 1;
      int dose = random_range(30, 100);
      int lows[$];
      int ahead;
      int last;
      int far;
      int far_high;
      int middle = 0;
      int stop;
      int w;
      int x;
      int h;
      int slot;
      int wait_for;
      int issued;
      int logged;
      int issued_neighbour;
      int logged_neighbour;
      int absorbed;
      bit taken;
      string plan;
      logic [255:0] overlap_word = '0;

      case_name = $sformatf("held gaps above 2^19, round %0d", round);
      settle();
      stage_mode = STAGE_HOLD;
      set_sinks(SINK_ALWAYS);
      write_ok(REG_WINDOW_BEFORE, window_before);
      write_ok(REG_WINDOW_AFTER, window_after);
      write_ok(REG_MERGE_TIMEOUT, HOLD);
      for (int column = c - 1; column <= c + 1; column++) begin
        write_ok(16'(REG_COL_OFFSET + 4 * column), offset);
      end
      write_ok(REG_COUNT_MISSED, 0);
      stage_jump(home);
      round_words.delete();
      round_requirements.delete();

      // Shots inside their windows
      for (int index = 0; index < open_shots; index++) begin
        lows.push_back(random_range(home - window + 2, home - 2));
      end
      lows.sort();
      foreach (lows[index]) begin
        plan_shot(c, lows[index], dose++);
      end

      // A, or the chain that merges into it, in consecutive words
      ahead = random_range(lows[open_shots - 1], home - 2);
      last = ahead;
      w = random_range(1, 120);
      x = random_range(source.ordinary_low(c), source.ordinary_high(c) - w);
      for (int index = 0; index < chain_length; index++) begin
        h = random_range(8, 255 / chain_length);
        plan_word(lone_word(random_range(0, LANES - 1), vsb_input(c, x, offset_window_y(c, last), w, h, dose)));
        if (index < chain_length - 1) begin
          last += h;
        end
      end
      dose++;
      wait_for = round_words.size();

      // F's window start, more than 2^19 counts after A's
      far_high = home + POSITION_HALF;
      if (!overlap && last + POSITION_HALF - 1 < far_high) begin
        far_high = last + POSITION_HALF - 1;
      end
      far = random_chance(25) ? far_high : random_range(ahead + POSITION_HALF + 1, far_high);

      // O between them, after enough empty words for the merges to have settled in c's queued time
      if (overlap) begin
        int zone = board.settings.field_width - board.settings.pitch[lower];
        int tag = random_chance(50) ? c : neighbour;
        middle = random_range(far - POSITION_HALF + 1 + MARGIN, last + POSITION_HALF - 1 - MARGIN);
        w = random_range(1, (zone < 100) ? zone : 100);
        x = random_range(0, zone - w) + ((tag == lower) ? board.settings.pitch[lower] : 0);
        slot = random_range(0, LANES - 1);
        repeat (4) plan_word(empty_word());
        overlap_word = lone_word(slot, vsb_input(tag, x, offset_window_y(tag, middle), w, random_range(1, 120),
                                                 random_range(1, 20)));
        plan_word(overlap_word, requirement(slot, neighbour));
        wait_for = round_words.size();
      end

      // F and the shots right behind it
      lows.delete();
      lows.push_back(far);
      for (int index = 0; index < trailing; index++) begin
        lows.push_back(random_range(far, (far + 30 < home + POSITION_HALF) ? far + 30 : home + POSITION_HALF));
      end
      lows.sort();
      foreach (lows[index]) begin
        plan_shot(c, lows[index], dose++);
      end
      stop = lows[trailing];
      plan = {$sformatf("column %0d at P %0d with W %0d: %0d inside, A at %0d", c, home, window, open_shots, ahead),
              chained ? $sformatf(" merged from %0d", chain_length) : "",
              overlap ? $sformatf(", O at %0d for column %0d", middle, neighbour) : "",
              $sformatf(", F at %0d offered at d %0d, %0d behind F", far, home - far, trailing)};
      note(plan);

      // Column c stays stopped until the words ahead of F, O's included, are in
      sink_mode[c] = SINK_NEVER;
      wait_core(2);
      issued = board.issued_by_column[c];
      logged = board.logged_by_column[c];
      issued_neighbour = board.issued_by_column[neighbour];
      logged_neighbour = board.logged_by_column[neighbour];
      absorbed = board.absorbed;
      wait_for += int'(words_accepted);
      foreach (round_words[index]) begin
        send_word(round_words[index], round_requirements[index]);
      end
      wait_words_taken(wait_for, 2000, taken);
      if (!taken && overlap) begin
        foreach (stream_words[index]) begin
          if (stream_words[index].data == overlap_word) begin
            stream_words[index].required = NO_REQUIREMENT;
          end
        end
        note("O's word was not taken while the column was stopped, so either column may take O");
      end
      wait_core(HOLD + 60);
      sink_mode[c] = SINK_ALWAYS;
      wait_issued(c, issued + open_shots + 1, 2000, "the shots inside their windows");
      expect_blanked(c, 200, $sformatf("F waits at P %0d, %0d counts before its window", home, far - home));
      expect_nothing_logged($sformatf("%s: logged with the stage held", plan));

      // To F, in some rounds by way of O's window
      if (visit) begin
        stage_jump((middle - 5) & POSITION_MASK);
        stage_go(middle + 3);
        wait_core(200);
      end
      stage_jump((far - 5) & POSITION_MASK);
      stage_go(stop + 5);
      wait_stream_empty();
      wait_core(100);
      settle();
      if (board.absorbed - absorbed != chain_length - 1) begin
        fail($sformatf("%s: %0d of the %0d shots after A merged into it", plan, board.absorbed - absorbed,
                       chain_length - 1));
      end
      if (overlap && !taken) begin
        note("O's column was free, so only the model checks this round's outcome");
      end else if (board.logged_by_column[c] != logged
                   || board.issued_by_column[c] - issued != open_shots + 2 + trailing) begin
        fail($sformatf("%s: column %0d issued %0d and logged %0d, expected %0d and 0", plan, c,
                       board.issued_by_column[c] - issued, board.logged_by_column[c] - logged,
                       open_shots + 2 + trailing));
      end else if (overlap && (board.issued_by_column[neighbour] - issued_neighbour != int'(visit)
                               || board.logged_by_column[neighbour] - logged_neighbour != int'(!visit))) begin
        fail($sformatf("%s: column %0d issued %0d and logged %0d of O, expected %0d and %0d", plan, neighbour,
                       board.issued_by_column[neighbour] - issued_neighbour,
                       board.logged_by_column[neighbour] - logged_neighbour, visit, !visit));
      end
      lows.delete();
    end

    write_ok(REG_WINDOW_BEFORE, WINDOW_RESET);
    write_ok(REG_WINDOW_AFTER, WINDOW_RESET);
    write_ok(REG_MERGE_TIMEOUT, MERGE_TIMEOUT_RESET);
    for (int c = 0; c < COLUMNS; c++) begin
      write_ok(16'(REG_COL_OFFSET + 4 * c), 0);
    end
    case_name = "";
  endtask

  task automatic test_pipeline_window();
    shots_passed_in_pipeline();
    finish_test(1'b1);
  endtask

  task automatic test_merge_hold_window();
    shot_passed_while_held_for_merge();
    finish_test();
  endtask

  task automatic test_held_word_window();
    stage_mode = STAGE_HOLD;
    word_held_while_windows_pass();
    word_held_while_windows_pass_random();
    finish_test(1'b1);
  endtask

  task automatic test_position_wrap();
    windows_across_the_wrap();
    finish_test(1'b1);
  endtask

  // Back-pressure, collisions and a full column. The cost of a word is judged from the steady spacing of
  // accepts late in a burst, once the input stage and pipeline buffers have filled.
  task automatic collision_burst(string name, int cost, logic [255:0] words[$]);
    localparam int SETTLED = 20;
    longint start_words;
    longint settled_cycle;
    longint span;
    int expected = cost * (words.size() - 1 - SETTLED);
    wait_stream_empty();
    wait_core(60);
    start_words = words_accepted;
    foreach (words[index]) begin
      send_word(words[index]);
    end
    wait (words_accepted > start_words + SETTLED);
    settled_cycle = last_accept_cycle;
    wait_stream_empty();
    span = last_accept_cycle - settled_cycle;
    note($sformatf("%s: words %0d to %0d taken in %0d cycles, %0d expected", name, SETTLED, words.size() - 1, span,
                   expected));
    if (span > expected + 1 || span < expected - 1) begin
      fail($sformatf("%s: words %0d to %0d took %0d cycles, expected %0d", name, SETTLED, words.size() - 1, span,
                     expected));
    end
  endtask

  // One shot for every column, four columns to a word
  function automatic void send_round();
    for (int group = 0; group < 4; group++) begin
      send_word(make_word(source.ordinary_shot(group), source.ordinary_shot(group + 4), source.ordinary_shot(group + 8),
                          source.ordinary_shot(group + 12)));
    end
  endfunction

  // Each column holds two heads and one shot in queue memory when one more shot arrives and its sink
  // starts. The start moves by one cycle per round, so the memory read of the last queued shot meets
  // the new shot in staging at every offset.
  task automatic read_bypass_sweep();
    longint first_word;
    for (int delay = 0; delay < 40; delay++) begin
      set_sinks(SINK_NEVER);
      repeat (3) begin
        send_round();
      end
      wait_stream_empty();
      wait_core(30);
      first_word = words_accepted;
      send_round();
      wait (words_accepted > first_word);
      wait_core(delay);
      set_sinks(SINK_ALWAYS);
      wait_stream_empty();
      for (int cycle = 0; board.pending > 0; cycle++) begin
        if (cycle > 400) begin
          fail($sformatf("%0d shots still open after a sink start %0d cycles into the round", board.pending, delay));
        end
        @(posedge clk_core);
      end
    end
  endtask

  // Each column in turn is named in the first words of a block of 64, while two other columns per
  // word take turns in slots 1 and 2. Every column stays within 17 records in any 64 words, so every
  // word must be taken in its own cycle.
  task automatic column_bursts(int burst);
    longint first_words;
    longint first_cycle;
    longint taken;
    int other = 0;
    wait_stream_empty();
    wait_core(60);
    first_words = words_accepted;
    for (int index = 0; index < 64 * COLUMNS; index++) begin
      int target = index / 64;
      logic [63:0] slots[LANES];
      slots[0] = (index % 64 < burst) ? source.ordinary_shot(target) : empty_input();
      slots[3] = empty_input();
      for (int slot = 1; slot < 3; slot++) begin
        do begin
          other = (other + 1) % COLUMNS;
        end while (other == target);
        slots[slot] = source.ordinary_shot(other);
      end
      send_word(make_word(slots[0], slots[1], slots[2], slots[3]));
    end
    wait (words_accepted > first_words);
    first_cycle = last_accept_cycle;
    wait_stream_empty();
    taken = words_accepted - first_words;
    if (last_accept_cycle - first_cycle != taken - 1) begin
      fail($sformatf("bursts of %0d words for one column: %0d words taken in %0d cycles", burst, taken,
                     last_accept_cycle - first_cycle + 1));
    end
  endtask

  task automatic test_backpressure();
    logic [255:0] words[$];
    int low_cycles;
    int cycles;
    logic [31:0] value;
    int shots_for_full;
    int shots_before;

    configure_wide_windows();
    write_characters(0, 8, 8, 60);
    stage_mode = STAGE_WANDER;

    // Ready held high, then random per column
    send_contract_words(300, 20, 20);
    settle();
    for (int c = 0; c < COLUMNS; c++) begin
      if (c % 5 == 0) begin
        sink_mode[c] = SINK_QUARTER;
      end else begin
        sink_mode[c] = SINK_RANDOM;
        sink_percent[c] = random_range(5, 95);
      end
    end
    send_contract_words(300, 20, 20);
    settle();
    set_sinks(SINK_ALWAYS);

    // A staged shot while the queue memory is read empty
    read_bypass_sweep();
    settle();

    // Credits returned by flushes and merges while staging drains into backed-up queues
    set_sinks(SINK_NEVER);
    column_sweep(92);
    wait_stream_empty();
    wait_core(100);
    set_sinks(SINK_ALWAYS);
    settle();

    // Bursts of five words for one column at a time
    column_bursts(5);
    set_sinks(SINK_QUARTER);
    column_bursts(5);
    settle();
    set_sinks(SINK_ALWAYS);

    // One extra cycle per extra record for a column, k-1 for k overlap shots
    for (int index = 0; index < 48; index++) begin
      int a = (5 * index) % COLUMNS;
      words.push_back(make_word(source.ordinary_shot(a), source.ordinary_shot((a + 4) % COLUMNS), source.ordinary_shot((a + 8) % COLUMNS),
                                source.ordinary_shot((a + 12) % COLUMNS)));
    end
    collision_burst("four columns", 1, words);
    words.delete();
    for (int index = 0; index < 48; index++) begin
      int a = (5 * index) % COLUMNS;
      words.push_back(make_word(source.ordinary_shot(a), source.ordinary_shot((a + 4) % COLUMNS), source.ordinary_shot(a),
                                source.ordinary_shot((a + 8) % COLUMNS)));
    end
    collision_burst("two records for one column", 2, words);
    words.delete();
    for (int index = 0; index < 40; index++) begin
      int a = (5 * index) % COLUMNS;
      words.push_back(make_word(source.ordinary_shot(a), source.ordinary_shot(a), source.ordinary_shot((a + 8) % COLUMNS),
                                source.ordinary_shot(a)));
    end
    collision_burst("three records for one column", 3, words);
    words.delete();
    for (int index = 0; index < 40; index++) begin
      int a = (5 * index) % COLUMNS;
      words.push_back(make_word(source.ordinary_shot(a), source.ordinary_shot(a), source.ordinary_shot(a), source.ordinary_shot(a)));
    end
    collision_burst("four records for one column", 4, words);
    words.delete();
    for (int index = 0; index < 40; index++) begin
      int a = (3 * index) % 7;
      words.push_back(make_word(source.overlap_shot(a, random_chance(50)), source.ordinary_shot(a + 3),
                                source.overlap_shot(a + 8, random_chance(50)), source.ordinary_shot((a + 12) % COLUMNS)));
    end
    collision_burst("two overlap shots", 2, words);
    words.delete();
    settle();

    // Column 3 fills to capacity and shot_in_ready falls
    sink_mode[3] = SINK_NEVER;
    shots_before = board.column_list[3].size();
    for (int index = 0; index < 300; index++) begin
      int others[3];
      for (int slot = 0; slot < 3; slot++) begin
        others[slot] = 4 + 4 * slot + index % 4;
      end
      send_word(make_word(source.ordinary_shot(others[0]), source.ordinary_shot(3), source.ordinary_shot(others[1]), source.ordinary_shot(others[2])));
    end
    low_cycles = 0;
    cycles = 0;
    while (low_cycles < 200) begin
      @(posedge clk_core);
      low_cycles = shot_in_ready ? 0 : low_cycles + 1;
      cycles++;
      if (cycles > 4000) begin
        fail("shot_in_ready did not fall with column 3 full");
      end
    end
    shots_for_full = board.column_list[3].size() - shots_before;
    note($sformatf("shot_in_ready fell with %0d shots taken for column 3", shots_for_full));
    if (shots_for_full < QUEUE_DEPTH) begin
      fail($sformatf("shot_in_ready fell after %0d shots for column 3, which holds %0d", shots_for_full, QUEUE_DEPTH));
    end
    read_expect(16'(REG_QUEUE_LEVEL + 4 * 3), QUEUE_LEVEL_FULL, "QUEUE_LEVEL[3]");
    sink_mode[3] = SINK_ALWAYS;
    wait_stream_empty();
    settle();

    contract_rate_streams();
    backlog_burst_rounds();
    settle();
    fill_latency_rounds();
    settle();
    wide_gap_rounds();
    finish_test();
    report_gap_faults();
  endtask

  // A stream that keeps the contract, sent back to back: shot_in_ready must stay 1 in every cycle
  // and every word must be taken in its own cycle
  task automatic full_rate_stream(string name, logic [255:0] words[$]);
    longint first_words = words_accepted;
    longint first_cycle;
    int count = words.size();
    wait_core(8);
    foreach (words[index]) begin
      send_word(words[index]);
    end
    while (words_accepted < first_words + count) begin
      @(negedge clk_core);
      if (shot_in_valid && !shot_in_ready) begin
        fail($sformatf("%s: shot_in_ready is 0 with %0d of %0d words taken", name, words_accepted - first_words, count));
      end
      if (words_accepted == first_words + 1) begin
        first_cycle = last_accept_cycle;
      end
    end
    if (last_accept_cycle - first_cycle != count - 1) begin
      fail($sformatf("%s: %0d words taken in %0d cycles", name, count, last_accept_cycle - first_cycle + 1));
    end
    note($sformatf("%s: %0d words taken in %0d cycles", name, count, last_accept_cycle - first_cycle + 1));
    settle();
  endtask

  // Group g (columns 4g to 4g+3) is named in words 11111011111011110 of each 68-word period from word
  // 17g, and the two words between its runs name group g+2. Every column has 16 records in 68 words.
  function automatic void group_turns(int periods, ref logic [255:0] words[$]);
    bit named[17] = '{1, 1, 1, 1, 1, 0, 1, 1, 1, 1, 1, 0, 1, 1, 1, 1, 0};
    for (int index = 0; index < 68 * periods; index++) begin
      int group = (index / 17) % 4;
      int step = index % 17;
      logic [63:0] slots[LANES];
      for (int slot = 0; slot < LANES; slot++) begin
        int c = 4 * ((named[step] ? group : group + 2) % 4) + (slot + index) % 4;
        slots[slot] = (step == 16) ? empty_input() : source.ordinary_shot(c);
      end
      words.push_back(make_word(slots[0], slots[1], slots[2], slots[3]));
    end
  endfunction

  // Random words within the contract: four different columns or fewer, no overlap shot, at most 16
  // records for a column in any 64 words and no column in more than five words in a row. Columns of
  // the last word are favoured, so runs of up to five words are common.
  function automatic void random_contract_words(int count, ref logic [255:0] words[$]);
    logic [COLUMNS-1:0] named[$];
    logic [COLUMNS-1:0] chosen;
    int run [COLUMNS];
    int candidates[$];
    int continuing[$];
    int recent;
    int pick;
    logic [63:0] slots[LANES];
    for (int c = 0; c < COLUMNS; c++) begin
      run[c] = 0;
    end
    for (int index = 0; index < count; index++) begin
      candidates.delete();
      chosen = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        recent = 0;
        for (int back = 1; back < 64 && back <= named.size(); back++) begin
          recent += named[named.size() - back][c];
        end
        if (recent < 16 && run[c] < 5) begin
          candidates.push_back(c);
        end
      end
      for (int slot = 0; slot < LANES; slot++) begin
        slots[slot] = empty_input();
        if (candidates.size() > 0 && random_chance(97)) begin
          pick = random_range(0, candidates.size() - 1);
          continuing.delete();
          foreach (candidates[index]) begin
            if (run[candidates[index]] > 0) begin
              continuing.push_back(index);
            end
          end
          if (continuing.size() > 0 && random_chance(75)) begin
            pick = continuing[random_range(0, continuing.size() - 1)];
          end
          chosen[candidates[pick]] = 1'b1;
          slots[slot] = source.ordinary_shot(candidates[pick]);
          candidates.delete(pick);
        end
      end
      for (int c = 0; c < COLUMNS; c++) begin
        run[c] = chosen[c] ? run[c] + 1 : 0;
      end
      named.push_back(chosen);
      words.push_back(make_word(slots[0], slots[1], slots[2], slots[3]));
    end
  endfunction

  task automatic contract_rate_streams();
    logic [255:0] words[$];
    bit named[17] = '{1, 1, 1, 1, 1, 0, 1, 1, 1, 1, 1, 0, 1, 1, 1, 1, 1};

    stage_mode = STAGE_HOLD;
    set_sinks(SINK_ALWAYS);
    write_ok(REG_WINDOW_BEFORE, 4000);
    write_ok(REG_WINDOW_AFTER, 4000);
    write_ok(REG_MERGE_TIMEOUT, 0);
    source.y_low = -2000;
    source.y_high = 2000;

    // One column in words 11111011111011111, then six empty words
    foreach (named[index]) begin
      words.push_back(make_word(empty_input(), named[index] ? source.ordinary_shot(5) : empty_input(), empty_input(),
                                empty_input()));
    end
    repeat (6) begin
      words.push_back(make_word(empty_input(), empty_input(), empty_input(), empty_input()));
    end
    full_rate_stream("one column in runs of five", words);
    words.delete();

    // Four groups taking turns, without and with merging
    group_turns(40, words);
    full_rate_stream("four groups in turn", words);
    write_ok(REG_MERGE_TIMEOUT, MERGE_TIMEOUT_RESET);
    words.delete();
    group_turns(40, words);
    full_rate_stream("four groups in turn, MERGE_TIMEOUT 8", words);
    words.delete();

    random_contract_words(3000, words);
    full_rate_stream("random words within the contract", words);
    words.delete();

    write_ok(REG_WINDOW_BEFORE, WINDOW_RESET);
    write_ok(REG_WINDOW_AFTER, WINDOW_RESET);
  endtask

  // Column 5 takes the densest stream that the contract allows, runs of 5, 5, 5 and 1 words with one
  // word between runs, twice 64 words apart. Its sink stays off through the first burst and starts a
  // few words before the second, so the queue memory still holds a backlog when the second begins.
  // Eight rounds start the sink at words 56 to 63, which puts the refill reads, one in four cycles,
  // at every phase of the runs.
  task automatic test_backlog_burst();
    backlog_burst_rounds();
    finish_test();
  endtask

  task automatic backlog_burst_rounds();
    localparam int COLUMN = 5;
    bit named[19] = '{1, 1, 1, 1, 1, 0, 1, 1, 1, 1, 1, 0, 1, 1, 1, 1, 1, 0, 1};
    logic [255:0] words[$];
    longint first_words;
    int other = 0;

    configure_wide_windows();
    stage_mode = STAGE_HOLD;
    set_sinks(SINK_ALWAYS);
    for (int lead = 56; lead < 64; lead++) begin
      // First burst, 45 words without the column, second burst, 40 more words
      for (int index = 0; index < 123; index++) begin
        int step = index % 64;
        logic [63:0] slots[LANES];
        slots[0] = (index < 83 && step < 19 && named[step]) ? source.ordinary_shot(COLUMN) : empty_input();
        for (int slot = 1; slot < LANES; slot++) begin
          slots[slot] = source.ordinary_shot((other < COLUMN) ? other : other + 1);
          other = (other + 1) % (COLUMNS - 1);
        end
        words.push_back(make_word(slots[0], slots[1], slots[2], slots[3]));
      end

      sink_mode[COLUMN] = SINK_NEVER;
      first_words = words_accepted;
      fork
        begin
          wait (words_accepted >= first_words + lead);
          sink_mode[COLUMN] = SINK_ALWAYS;
        end
        full_rate_stream($sformatf("column 5 with a backlog in its queue memory, sink from word %0d, then runs of five",
                                   lead), words);
      join
      words.delete();
    end
  endtask

  // With MERGE_TIMEOUT 0, a VSB shot for a column that holds none shows at col_valid FILL_LATENCY edges
  // after the edge at which shot_in takes its word, and of three such shots in consecutive words the
  // third leaves at most three edges after the first (the interface, Stage position and windows).
  // While the queue memory is empty a staged shot goes straight to the fetch register. Lone shots
  // for every column, each slot in turn, then three shots for column 9.
  task automatic test_fill_latency();
    fill_latency_rounds();
    finish_test();
  endtask

  task automatic fill_latency_rounds();
    localparam int FILL_LATENCY = 13;
    localparam int COLUMN = 9;
    longint accept;
    longint first_left;
    longint first_words;

    configure_wide_windows();
    write_ok(REG_MERGE_TIMEOUT, 0);
    stage_mode = STAGE_HOLD;
    set_sinks(SINK_ALWAYS);
    wait_stage_edges(4);
    settle();

    for (int round = 0; round < COLUMNS; round++) begin
      int c = (5 * round + 2) % COLUMNS;
      logic [63:0] slots[LANES];
      foreach (slots[slot]) begin
        slots[slot] = (slot == round % LANES) ? source.ordinary_shot(c) : empty_input();
      end
      first_words = words_accepted;
      send_word(make_word(slots[0], slots[1], slots[2], slots[3]));
      wait (words_accepted == first_words + 1);
      accept = last_accept_cycle;
      do begin
        @(posedge clk_core);
      end while (!col_valid[c] && core_cycle < accept + 40);
      if (core_cycle - accept != FILL_LATENCY) begin
        fail($sformatf("a lone shot for column %0d in slot %0d showed at col_valid %0d edges after its word was taken, expected %0d",
                       c, round % LANES, core_cycle - accept, FILL_LATENCY));
      end
      wait_core(20 + round);
    end

    first_words = words_accepted;
    for (int index = 0; index < 3; index++) begin
      send_word(make_word(source.ordinary_shot(COLUMN), empty_input(), empty_input(), empty_input()));
    end
    wait (words_accepted == first_words + 1);
    accept = last_accept_cycle;
    do begin
      @(posedge clk_core);
    end while (!(col_valid[COLUMN] && col_ready[COLUMN]) && core_cycle < accept + 40);
    first_left = core_cycle;
    for (int index = 1; index < 3; index++) begin
      do begin
        @(posedge clk_core);
      end while (!(col_valid[COLUMN] && col_ready[COLUMN]) && core_cycle < first_left + 40);
    end
    if (first_left - accept != FILL_LATENCY || core_cycle - first_left > 3) begin
      fail($sformatf("three shots in consecutive words left column %0d %0d and %0d edges after the first word was taken, expected %0d and at most %0d",
                     COLUMN, first_left - accept, core_cycle - accept, FILL_LATENCY, FILL_LATENCY + 3));
    end
    note($sformatf("lone shots show %0d edges after their word; three in a row leave within %0d edges",
                   FILL_LATENCY, core_cycle - first_left));
    write_ok(REG_MERGE_TIMEOUT, MERGE_TIMEOUT_RESET);
  endtask

  // Wide gaps between the window starts of a column. An overlap shot that column 1 takes lets the
  // next shot of column 0 start 2^19 counts or more after the shot ahead of it in column 0. The
  // stream still keeps the contract, so every word must be taken in its own cycle, and the shots
  // behind the gap must wait for the stage and be issued inside their windows.
  localparam int GAP_FILLER_LEAD = 1000;

  typedef struct {
    logic [255:0] data;
    logic [31:0] required;
    int position;
    int starts [LANES];
    logic [COLUMNS-1:0] fresh;
  } gap_word_t;

  gap_word_t gap_plan[$];
  int gap_segment_first[$];
  column_record_t gap_expected [2][$];
  int gap_planned [2];
  int gap_issued_start [2];
  int gap_filler;
  int gap_stage;
  string gap_round;
  string gap_faults[$];

  // Column 0 shot whose window starts at a given stage position
  function automatic logic [63:0] gap_column_shot(int start, output column_record_t record);
    int w = random_range(1, 120);
    logic [63:0] slot = vsb_input(0, random_range(0, board.settings.pitch[0] - w), window_y(start), w,
                                  random_range(1, 120), random_range(100, 255));
    record = trim_record(board.settings, slot, '0).record;
    return slot;
  endfunction

  // Overlap shot of zone 0/1, tagged for column 0, 40 counts wide and 20 counts into the zone
  function automatic logic [63:0] gap_overlap_shot(int start, output column_record_t record);
    logic [63:0] slot = vsb_input(0, board.settings.pitch[0] + 20, window_y(start), 40, random_range(1, 120),
                                  random_range(1, 20));
    record = trim_record(board.settings, slot, '0).upper;
    return slot;
  endfunction

  // One segment of a round, offered with the stage at the given position. Slot 0 of every fourth
  // word from the first carries the overlap shots, then the column 0 shots. Slots 1 and 2 carry
  // columns 2 to 15 in turn, each shot 1,000 counts into its window. The round empties the fresh
  // columns before the segment, so they start afresh.
  function automatic void plan_gap_words(int count, int position, int overlaps[$], int shots, int shot_start,
                                         logic [COLUMNS-1:0] fresh = '0);
    gap_segment_first.push_back(gap_plan.size());
    for (int index = 0; index < count; index++) begin
      gap_word_t word;
      logic [63:0] slots[LANES];
      column_record_t record;
      word.position = position;
      word.required = NO_REQUIREMENT;
      word.fresh = (index == 0) ? fresh : '0;
      slots[0] = empty_input();
      slots[3] = empty_input();
      for (int slot = 0; slot < LANES; slot++) begin
        word.starts[slot] = 0;
      end

      if (index % 4 == 0 && overlaps.size() > 0) begin
        word.starts[0] = overlaps.pop_front();
        slots[0] = gap_overlap_shot(word.starts[0], record);
        word.required = requirement(0, 1);
        gap_expected[1].push_back(record);
        gap_planned[1]++;
      end else if (index % 4 == 0 && shots > 0) begin
        word.starts[0] = shot_start;
        slots[0] = gap_column_shot(shot_start, record);
        gap_expected[0].push_back(record);
        gap_planned[0]++;
        shots--;
      end

      for (int slot = 1; slot < 3; slot++) begin
        int c = 2 + gap_filler;
        int w = random_range(1, 120);
        gap_filler = (gap_filler + 1) % (COLUMNS - 2);
        word.starts[slot] = position - GAP_FILLER_LEAD;
        slots[slot] = vsb_input(c, random_range(source.ordinary_low(c), source.ordinary_high(c) - w),
                                window_y(word.starts[slot]), w, random_range(1, 120), random_range(1, 255));
      end
      word.data = make_word(slots[0], slots[1], slots[2], slots[3]);
      gap_plan.push_back(word);
    end
  endfunction

  // The round's whole stream against the contract, with every shot offered at d from -2^19 to W.
  // Positions and window starts are counted on across passes.
  function automatic string gap_contract_fault();
    int window = board.settings.window_before + board.settings.window_after;
    logic [COLUMNS-1:0] named[$];
    int runs [COLUMNS];
    int last_start [COLUMNS];
    bit started [COLUMNS];

    for (int c = 0; c < COLUMNS; c++) begin
      runs[c] = 0;
      started[c] = 1'b0;
    end
    foreach (gap_plan[index]) begin
      logic [COLUMNS-1:0] word_columns = '0;
      int overlaps = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        if (gap_plan[index].fresh[c]) begin
          started[c] = 1'b0;
        end
      end
      for (int slot = 0; slot < LANES; slot++) begin
        trim_result_t result = trim_record(board.settings, gap_plan[index].data[64*slot+:64], '0);
        int start = gap_plan[index].starts[slot];
        int distance = gap_plan[index].position - start;
        int columns[$];
        if (result.kind == SLOT_DISCARD) begin
          continue;
        end
        if (result.kind == SLOT_OVERLAP) begin
          columns = '{int'(result.column), int'(result.column) + 1};
          overlaps++;
        end else if (result.kind == SLOT_SHOT) begin
          columns = '{int'(result.column)};
        end else begin
          return $sformatf("word %0d slot %0d holds neither a shot nor an empty slot", index, slot);
        end
        foreach (columns[side]) begin
          int c = columns[side];
          column_record_t record = (side == 0) ? result.record : result.upper;
          int y = (start + board.settings.window_before + board.settings.col_offset[c]) & POSITION_MASK;
          if (word_columns[c]) begin
            return $sformatf("word %0d names column %0d twice", index, c);
          end
          word_columns[c] = 1'b1;
          if (int'(record.y) != y) begin
            return $sformatf("word %0d slot %0d: y %0d does not start its window at %0d", index, slot, record.y, start);
          end
          if (started[c] && (start < last_start[c] || start - last_start[c] >= POSITION_HALF)) begin
            return $sformatf("word %0d: column %0d gets window start %0d behind %0d", index, c, start, last_start[c]);
          end
          if (distance < -POSITION_HALF || distance > window) begin
            return $sformatf("word %0d slot %0d is offered at d %0d", index, slot, distance);
          end
          started[c] = 1'b1;
          last_start[c] = start;
        end
      end
      if (overlaps > 1) begin
        return $sformatf("word %0d holds %0d overlap shots", index, overlaps);
      end

      named.push_back(word_columns);
      for (int c = 0; c < COLUMNS; c++) begin
        int recent = 0;
        runs[c] = word_columns[c] ? runs[c] + 1 : 0;
        if (runs[c] > 5) begin
          return $sformatf("column %0d is named in six words in a row up to word %0d", c, index);
        end
        for (int back = 1; back <= 64 && back <= named.size(); back++) begin
          recent += named[named.size() - back][c];
        end
        if (recent > 16) begin
          return $sformatf("column %0d is named %0d times in the 64 words up to word %0d", c, recent, index);
        end
      end
    end
    return "";
  endfunction

  task automatic begin_gap_round(string name, int position);
    gap_round = name;
    case_name = name;
    gap_plan.delete();
    gap_segment_first.delete();
    for (int c = 0; c < 2; c++) begin
      gap_expected[c].delete();
      gap_planned[c] = 0;
      gap_issued_start[c] = board.issued_by_column[c];
      transfer_trace[c].delete();
    end
    gap_filler = 0;
    stage_jump(position & POSITION_MASK);
    gap_stage = position;
    write_ok(REG_COUNT_MISSED, 0);
    transfer_trace_on = 1'b1;
  endtask

  function automatic void check_gap_plan();
    string fault = gap_contract_fault();
    if (fault != "") begin
      fail($sformatf("%s: the planned stream breaks the contract (%s)", gap_round, fault));
    end
  endfunction

  // Words of one segment. A short rate is kept for the end of the run, so that every round is seen.
  task automatic send_gap_segment(int segment, string what, bit rate_checked);
    int first = gap_segment_first[segment];
    int stop = (segment + 1 < gap_segment_first.size()) ? gap_segment_first[segment + 1] : gap_plan.size();
    int count = stop - first;
    int limit = 20 * count + 2000;
    longint first_words = words_accepted;
    longint first_cycle = -1;
    longint span;
    int low_cycles = 0;
    string text;

    if (rate_checked) begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (sink_mode[c] != SINK_ALWAYS) begin
          fail($sformatf("%s, %s: column %0d is not ready while the rate is measured", gap_round, what, c));
        end
      end
    end
    for (int index = first; index < stop; index++) begin
      send_word(gap_plan[index].data, gap_plan[index].required);
    end

    for (int cycle = 0; words_accepted < first_words + count; cycle++) begin
      if (cycle == limit) begin
        fail($sformatf("%s, %s: shot_in stalled with %0d of %0d words taken", gap_round, what,
                       words_accepted - first_words, count));
      end
      @(negedge clk_core);
      if (shot_in_valid && !shot_in_ready) begin
        low_cycles++;
      end
      if (first_cycle < 0 && words_accepted > first_words) begin
        first_cycle = last_accept_cycle;
      end
    end
    span = last_accept_cycle - first_cycle + 1;
    text = $sformatf("%s, %s: %0d words took %0d cycles, shot_in_ready 0 in %0d of them", gap_round, what, count, span,
                     low_cycles);
    note(text);
    if (rate_checked && (span != count || low_cycles != 0)) begin
      gap_faults.push_back(text);
    end
  endtask

  // Stage moves during a round are jumps forward of less than 2^19 counts
  task automatic gap_jump(int position);
    if (position <= gap_stage || position - gap_stage >= POSITION_HALF) begin
      fail($sformatf("%s: planned stage jump of %0d counts", gap_round, position - gap_stage));
    end
    stage_jump(position & POSITION_MASK);
    gap_stage = position;
  endtask

  task automatic gap_step_to(int position);
    stage_go(position & POSITION_MASK);
    gap_stage = position;
  endtask

  task automatic wait_filler_drained();
    for (int cycle = 0; ; cycle++) begin
      bit open = 1'b0;
      for (int c = 2; c < COLUMNS; c++) begin
        if (board.head_shot(c) >= 0) begin
          open = 1'b1;
        end
      end
      if (!open) begin
        break;
      end
      if (cycle == 2000) begin
        fail($sformatf("%s: filler shots of columns 2 to 15 still open after 2000 cycles", gap_round));
      end
      @(posedge clk_core);
    end
  endtask

  task automatic wait_gap_issued(int c, int count, string what);
    wait_issued(c, gap_issued_start[c] + count, 4000, $sformatf("%s, %s", gap_round, what));
  endtask

  task automatic end_gap_round();
    wait_gap_issued(0, gap_planned[0], "every shot of column 0");
    wait_gap_issued(1, gap_planned[1], "every overlap shot");
    expect_nothing_logged(gap_round);
    expect_trace(0, gap_expected[0]);
    expect_trace(1, gap_expected[1]);
    transfer_trace_on = 1'b0;
    settle();
    case_name = "";
  endtask

  // Column 0 holds a backlog of shots whose windows start at A, column 1 takes an overlap shot at
  // A + bridge, and 59 more shots for column 0 start at A + gap. Either the backlog of 128 shots is
  // sent with the stage 40 counts before its window, which then steps to A + 2 and holds, or column
  // 0 is not ready while it gets 60 shots with the stage at A + 20 and becomes ready as the words
  // with the gap start. The stage then visits the overlap shot's window and the window of the shots
  // behind the gap.
  task automatic single_gap_round(string name, bit port_held, int bridge, int gap);
    int base = random_range(0, POSITION_MASK);
    int ahead = base + 40;
    int position = port_held ? ahead + 20 : ahead + 2;
    int backlog = port_held ? 60 : 128;
    int none[$];
    int bridges[$];

    begin_gap_round(name, port_held ? position : base);
    plan_gap_words(4 * backlog, port_held ? position : base, none, backlog, ahead);
    bridges.push_back(ahead + bridge);
    plan_gap_words(240, position, bridges, 59, ahead + gap);
    check_gap_plan();

    // Backlog
    if (port_held) begin
      sink_mode[0] = SINK_NEVER;
      send_gap_segment(0, "backlog with column 0 not ready", 1'b0);
      wait_core(40);
      sink_mode[0] = SINK_ALWAYS;
    end else begin
      send_gap_segment(0, "backlog before its window", 1'b1);
      gap_step_to(position);
      wait_core(40);
    end

    // Gap
    send_gap_segment(1, "words across the gap", 1'b1);
    wait_gap_issued(0, backlog, "backlog");
    wait_filler_drained();
    gap_jump(ahead + bridge + 20);
    wait_gap_issued(1, 1, "overlap shot inside its window");
    gap_jump(ahead + gap + 20);
    end_gap_round();
  endtask

  // Three gaps of 2^19 + 10 in a row. Each stream comes while column 0 drains the shots that
  // arrived behind the last gap, so that shots behind two gaps are held at once. Column 0 is held
  // not ready from each jump into a window until the next stream starts, so that the stream meets
  // the whole group of 59 shots.
  task automatic chained_gap_round(string name, int gaps);
    localparam int GAP = POSITION_HALF + 10;
    int ahead = random_range(0, POSITION_MASK);
    int position = ahead + 20;
    int starts[$];
    int none[$];

    begin_gap_round(name, position);
    plan_gap_words(240, position, none, 60, ahead);
    starts.push_back(ahead);
    for (int step = 0; step < gaps; step++) begin
      int start = starts[step];
      int bridges[$];
      bridges.push_back(start + POSITION_HALF / 2);
      plan_gap_words(240, (step == 0) ? position : start + 30, bridges, 59, start + GAP,
                     (step == 0) ? '0 : ~COLUMNS'(1));
      starts.push_back(start + GAP);
    end
    check_gap_plan();

    sink_mode[0] = SINK_NEVER;
    send_gap_segment(0, "backlog with column 0 not ready", 1'b0);
    wait_core(40);
    for (int step = 0; step < gaps; step++) begin
      int held = 0;
      sink_mode[0] = SINK_ALWAYS;
      send_gap_segment(step + 1, $sformatf("words across gap %0d", step + 1), 1'b1);
      foreach (board.column_list[0][index]) begin
        int id = board.column_list[0][index];
        if (board.available(id, 0) && board.shots[id].upper < 0) begin
          held++;
        end
      end
      note($sformatf("%s: column 0 holds 59 shots behind gap %0d and %0d ahead of it", gap_round, step + 1,
                     held - 59));
      wait_gap_issued(0, 60 + 59 * step, $sformatf("shots ahead of gap %0d", step + 1));
      wait_filler_drained();
      sink_mode[0] = SINK_NEVER;
      gap_jump(starts[step] + POSITION_HALF / 2 + 20);
      wait_gap_issued(1, step + 1, $sformatf("overlap shot of gap %0d", step + 1));
      gap_jump(starts[step + 1] + 30);
    end
    sink_mode[0] = SINK_ALWAYS;
    end_gap_round();
  endtask

  // Column 0's shots at A and at A + 1,049,576, more than 2^20 apart, with two overlap shots between
  // them at A + 393,000 and A + 786,000, which column 1 takes. Each step is below 2^19. The stage
  // holds 344 counts before the end of A's window while column 0 holds A's backlog, so that the
  // second overlap shot can be offered. The stage then reaches the first overlap shot's window, the
  // shots behind the gap are sent, and the stage visits the second overlap shot's window and theirs.
  task automatic wrapped_gap_round(string name);
    localparam int FIRST = 393000;
    localparam int SECOND = 786000;
    localparam int BEHIND = 1049576;
    int ahead = random_range(0, POSITION_MASK);
    int position = ahead + 261800;
    int later = ahead + 525400;
    int none[$];
    int bridges[$];

    begin_gap_round(name, position);
    plan_gap_words(240, position, none, 60, ahead);
    bridges.push_back(ahead + FIRST);
    bridges.push_back(ahead + SECOND);
    plan_gap_words(16, position, bridges, 0, 0);
    plan_gap_words(240, later, none, 60, ahead + BEHIND);
    check_gap_plan();

    sink_mode[0] = SINK_NEVER;
    send_gap_segment(0, "backlog with column 0 not ready", 1'b0);
    wait_core(40);
    sink_mode[0] = SINK_ALWAYS;
    send_gap_segment(1, "two overlap shots", 1'b1);
    wait_gap_issued(0, 60, "backlog");
    wait_filler_drained();
    gap_jump(later);
    wait_gap_issued(1, 1, "first overlap shot inside its window");
    send_gap_segment(2, "words behind the gap", 1'b1);
    wait_filler_drained();
    gap_jump(ahead + SECOND + 20);
    wait_gap_issued(1, 2, "second overlap shot inside its window");
    gap_jump(ahead + BEHIND + 20);
    end_gap_round();
  endtask

  // Column 0 is held not ready through a backlog of 40 shots whose windows start at A and four
  // streams. Stream k carries an overlap shot at the previous group's start + 2^17, which column 1
  // takes, and 20 shots for column 0 that start 2^19 plus some tens of counts after the previous
  // group. Each stream is offered with its shots at d = -2^19 + 10, which carries the group two
  // streams back past its window. The log is left full, so a late head waits at the front of column
  // 0 with every later group behind it, some of them more than 2^20 counts past their windows.
  // Column 0 then becomes ready and the log is read out. The groups on either side of the last gap
  // must be issued inside their windows, and every earlier shot must have been logged. If column 0
  // has to be made ready for a stream to be taken, that stream's gap is the last one.
  localparam int STACK_BACKLOG = 40;
  localparam int STACK_GROUP = 20;
  localparam int STACK_GAPS = 4;
  localparam int STACK_BRIDGE = POSITION_HALF / 4;

  int stack_starts[$];
  int stack_logged;
  bit stack_released;

  // Open column 0 shots by group, leaving out the oldest ones, which sit in the log or the
  // pending-miss register
  function automatic void count_stacked(int groups, int gone, ref int held[$]);
    held.delete();
    for (int group = 0; group < groups; group++) begin
      held.push_back(0);
    end
    foreach (board.column_list[0][index]) begin
      int id = board.column_list[0][index];
      if (!board.available(id, 0) || board.shots[id].upper >= 0) begin
        continue;
      end
      if (gone > 0) begin
        gone--;
        continue;
      end
      for (int group = 0; group < groups; group++) begin
        if (int'(board.shots[id].lower_record.y) == window_y(stack_starts[group])) begin
          held[group]++;
        end
      end
    end
  endfunction

  // Once every word is in place, the late shots that the bench has not read out fill the log, then
  // the pending-miss register, and QUEUE_LEVEL[0] counts the rest
  task automatic report_stacked(int groups, int late, string when, bit settled);
    logic [31:0] missed;
    logic [31:0] entries;
    logic [31:0] level;
    int drained = board.logged_by_column[0] - stack_logged;
    int left = late - drained;
    int held[$];
    int total = 0;
    string text;

    read_ok(REG_COUNT_MISSED, missed);
    read_ok(REG_LOG_COUNT, entries);
    read_ok(REG_QUEUE_LEVEL, level);
    count_stacked(groups, int'(missed) - drained, held);
    text = $sformatf("%s: %s, column 0 holds %0d shots ahead of gap 1", gap_round, when, held[0]);
    for (int group = 1; group < groups; group++) begin
      text = {text, $sformatf(", %0d behind gap %0d", held[group], group)};
    end
    foreach (held[group]) begin
      total += held[group];
    end
    note($sformatf("%s (QUEUE_LEVEL %0d, LOG_COUNT %0d, COUNT_MISSED %0d, %0d read out)", text, level, entries, missed,
                   drained));
    if (settled && (entries != ((left < LOG_DEPTH) ? left : LOG_DEPTH)
                    || missed != drained + ((left < LOG_DEPTH + 1) ? left : LOG_DEPTH + 1) || level != total)) begin
      fail($sformatf("%s: LOG_COUNT %0d, COUNT_MISSED %0d and QUEUE_LEVEL[0] %0d with %0d late shots, %0d read out", gap_round,
                     entries, missed, level, late, drained));
    end
  endtask

  // Oldest log entry read out and removed
  task automatic pop_log_entry();
    ahb_acquire();
    ahb_ops.push_back(ahb_op(1'b0, REG_LOG_SHOT_LO));
    ahb_ops.push_back(ahb_op(1'b0, REG_LOG_SHOT_HI));
    ahb_ops.push_back(ahb_op(1'b0, REG_LOG_INFO));
    ahb_ops.push_back(ahb_op(1'b1, REG_LOG_POP, random_next()));
    ahb_execute();
    foreach (ahb_ops[index]) begin
      if (ahb_ops[index].response || ahb_aborted) begin
        fail($sformatf("log access 0x%04h answered ERROR", ahb_ops[index].address));
      end
    end
    check_log_entry(ahb_ops[0].data, ahb_ops[1].data, ahb_ops[2].data);
    ahb_release();
  endtask

  // Column 0 ready, log read out until every late shot is logged
  task automatic release_stacked(int late);
    sink_mode[0] = SINK_ALWAYS;
    for (int round = 0; round < 40 && board.logged_by_column[0] - stack_logged < late; round++) begin
      drain_log();
      wait_core(50);
    end
    if (board.logged_by_column[0] - stack_logged != late) begin
      fail($sformatf("%s: column 0 logged %0d of %0d late shots and issued %0d", gap_round,
                     board.logged_by_column[0] - stack_logged, late, transfer_trace[0].size()));
    end
  endtask

  // One stream while column 0 is held. Nothing bounds the input rate then, so a stream that stops
  // for 1,000 cycles is not failed. The log is read out one entry at a time until the stream moves
  // on, and column 0 is made ready only once the log is empty.
  task automatic send_stacked_segment(int segment, string what, int late);
    int first = gap_segment_first[segment];
    int stop = (segment + 1 < gap_segment_first.size()) ? gap_segment_first[segment + 1] : gap_plan.size();
    int count = stop - first;
    longint first_words = words_accepted;
    longint first_cycle = -1;
    int low_cycles = 0;

    for (int index = first; index < stop; index++) begin
      send_word(gap_plan[index].data, gap_plan[index].required);
    end

    fork
      begin
        longint seen = words_accepted;
        int quiet = 0;
        while (words_accepted < first_words + count) begin
          @(negedge clk_core);
          if (shot_in_valid && !shot_in_ready) begin
            low_cycles++;
          end
          if (first_cycle < 0 && words_accepted > first_words) begin
            first_cycle = last_accept_cycle;
          end
          quiet = (words_accepted == seen) ? quiet + 1 : 0;
          seen = words_accepted;
          if (quiet == 30000) begin
            fail($sformatf("%s, %s: shot_in stalled with %0d of %0d words taken", gap_round, what,
                           words_accepted - first_words, count));
          end
        end
      end
      begin
        longint seen = words_accepted;
        int quiet = 0;
        while (words_accepted < first_words + count && quiet < 1000) begin
          @(posedge clk_core);
          quiet = (words_accepted == seen) ? quiet + 1 : 0;
          seen = words_accepted;
        end
        if (quiet == 1000) begin
          report_stacked(segment + 1, late, $sformatf("%s stopped with %0d of %0d words taken", what,
                                                      words_accepted - first_words, count), 1'b0);
        end
        while (words_accepted < first_words + count) begin
          logic [31:0] entries;
          read_ok(REG_LOG_COUNT, entries);
          if (entries != 0) begin
            pop_log_entry();
          end else if (sink_mode[0] == SINK_NEVER) begin
            note($sformatf("%s, %s: column 0 made ready with the log empty", gap_round, what));
            sink_mode[0] = SINK_ALWAYS;
            stack_released = 1'b1;
          end
          wait_core(10);
        end
      end
    join
    note($sformatf("%s, %s: %0d words took %0d cycles, shot_in_ready 0 in %0d of them", gap_round, what, count,
                   last_accept_cycle - first_cycle + 1, low_cycles));
  endtask

  task automatic stacked_gap_round(string name);
    int offers[$];
    int bridges[$];
    int bridge[$];
    int none[$];
    int logged_upper;
    int late;
    int last;
    int ahead;
    column_record_t issued[$];
    column_record_t bridged[$];
    logic [31:0] waited;

    stack_starts.delete();
    stack_starts.push_back(random_range(0, POSITION_MASK));
    for (int gap = 1; gap <= STACK_GAPS; gap++) begin
      int excess = random_range(20, 90);
      offers.push_back(stack_starts[gap - 1] + excess + 10);
      bridges.push_back(stack_starts[gap - 1] + STACK_BRIDGE);
      stack_starts.push_back(stack_starts[gap - 1] + POSITION_HALF + excess);
    end

    begin_gap_round(name, stack_starts[0] + 20);
    plan_gap_words(4 * STACK_BACKLOG, stack_starts[0] + 20, none, STACK_BACKLOG, stack_starts[0]);
    for (int gap = 1; gap <= STACK_GAPS; gap++) begin
      bridge.delete();
      bridge.push_back(bridges[gap - 1]);
      plan_gap_words(4 * (STACK_GROUP + 1), offers[gap - 1], bridge, STACK_GROUP, stack_starts[gap], ~COLUMNS'(1));
    end
    check_gap_plan();
    stack_logged = board.logged_by_column[0];
    stack_released = 1'b0;
    logged_upper = board.logged_by_column[1];

    // Backlog
    sink_mode[0] = SINK_NEVER;
    send_stacked_segment(0, "backlog with column 0 not ready", 0);
    wait_filler_drained();

    // Streams
    for (last = 1; last <= STACK_GAPS; last++) begin
      gap_jump(offers[last - 1]);
      late = (last == 1) ? 0 : STACK_BACKLOG + (last - 2) * STACK_GROUP;
      send_stacked_segment(last, $sformatf("words across gap %0d with column 0 not ready", last), late);
      wait_filler_drained();
      if (last >= 3 || stack_released) begin
        wait_core(100);
        report_stacked(last + 1, late, $sformatf("after the words across gap %0d", last), !stack_released);
      end
      if (last == STACK_GAPS || stack_released) begin
        break;
      end
      gap_jump(bridges[last - 1] + 20);
      wait_gap_issued(1, last, $sformatf("overlap shot of gap %0d", last));
    end
    if (stack_released) begin
      note($sformatf("%s: column 0 was made ready in the words across gap %0d, so the round ends there", gap_round,
                     last));
    end

    // Release. The group ahead of the last gap is inside its window, the one behind it before.
    release_stacked(late);
    ahead = (last == 1) ? STACK_BACKLOG : STACK_GROUP;
    wait_gap_issued(0, ahead, $sformatf("shots ahead of gap %0d", last));
    gap_jump(bridges[last - 1] + 20);
    wait_gap_issued(1, last, $sformatf("overlap shot of gap %0d", last));
    gap_jump(stack_starts[last] + 20);
    wait_gap_issued(0, ahead + STACK_GROUP, $sformatf("shots behind gap %0d", last));

    // Checks
    settle();
    for (int index = late; index < late + ahead + STACK_GROUP; index++) begin
      issued.push_back(gap_expected[0][index]);
    end
    expect_trace(0, issued);
    for (int index = 0; index < last; index++) begin
      bridged.push_back(gap_expected[1][index]);
    end
    expect_trace(1, bridged);
    if (board.logged_by_column[0] - stack_logged != late || board.logged_by_column[1] != logged_upper) begin
      fail($sformatf("%s: columns 0 and 1 logged %0d and %0d shots, expected %0d and 0", gap_round,
                     board.logged_by_column[0] - stack_logged, board.logged_by_column[1] - logged_upper, late));
    end
    read_expect(REG_COUNT_MISSED, late, "COUNT_MISSED");
    read_ok(REG_COUNT_LOG_WAIT, waited);
    if ((waited != 0) != (late > LOG_DEPTH)) begin
      fail($sformatf("%s: COUNT_LOG_WAIT %0d with %0d late shots", gap_round, waited, late));
    end
    note($sformatf("%s: %0d shots logged, %0d issued by column 0 and %0d by column 1, COUNT_LOG_WAIT %0d", gap_round,
                   late, transfer_trace[0].size(), transfer_trace[1].size(), waited));
    check_counters(1'b1);
    write_ok(REG_COUNT_LOG_WAIT, 0);
    transfer_trace_on = 1'b0;
    case_name = "";
  endtask

  task automatic test_wide_gap();
    wide_gap_rounds();
    finish_test();
    report_gap_faults();
  endtask

  task automatic wide_gap_rounds();
    write_ok(REG_WINDOW_BEFORE, 1 << 17);
    write_ok(REG_WINDOW_AFTER, 1 << 17);
    write_ok(REG_MERGE_TIMEOUT, 0);
    for (int c = 0; c < COLUMNS; c++) begin
      write_ok(16'(REG_COL_OFFSET + 4 * c), 0);
    end
    stage_mode = STAGE_HOLD;
    set_sinks(SINK_ALWAYS);
    gap_faults.delete();

    single_gap_round("gap of 2^19 behind 128 waiting shots", 1'b0, 200000, POSITION_HALF);
    single_gap_round("gap of 2^19 - 10,000 behind 128 waiting shots", 1'b0, 200000, POSITION_HALF - 10000);
    single_gap_round("gap of 2^19 + 10 behind a backlog from a stopped port", 1'b1, POSITION_HALF / 2,
                     POSITION_HALF + 10);
    single_gap_round("gap of 2^19 - 10 behind a backlog from a stopped port", 1'b1, POSITION_HALF / 2,
                     POSITION_HALF - 10);
    chained_gap_round("three gaps of 2^19 + 10 in a row", 3);
    wrapped_gap_round("gap of more than 2^20 across two overlap shots");
    stacked_gap_round("four gaps of 2^19 + tens behind a stopped port");
  endtask

  function automatic void report_gap_faults();
    string faults = "";
    foreach (gap_faults[index]) begin
      faults = {faults, (index > 0) ? "; " : "", gap_faults[index]};
    end
    if (gap_faults.size() > 0) begin
      fail($sformatf("full input rate missed in %0d streams: %s", gap_faults.size(), faults));
    end
  endfunction

  // AHB slave and register map
  function automatic void map_addresses(ref logic [15:0] addresses[$]);
    logic [15:0] singles[20] = '{REG_ID, REG_STATUS, REG_FIELD_WIDTH, REG_WINDOW_BEFORE, REG_WINDOW_AFTER,
                                 REG_MAX_APERTURE, REG_MERGE_TIMEOUT, REG_STAGE_POSITION, REG_COUNT_SHOTS_IN,
                                 REG_COUNT_DISCARD, REG_COUNT_EMPTY, REG_COUNT_MERGED, REG_COUNT_ISSUED,
                                 REG_COUNT_MISSED, REG_COUNT_LOG_WAIT, REG_LOG_COUNT, REG_LOG_SHOT_LO,
                                 REG_LOG_SHOT_HI, REG_LOG_INFO, REG_LOG_POP};
    foreach (singles[index]) begin
      addresses.push_back(singles[index]);
    end
    for (int b = 0; b < COLUMNS - 1; b++) begin
      addresses.push_back(16'(REG_PITCH + 4 * b));
    end
    for (int c = 0; c < COLUMNS; c++) begin
      addresses.push_back(16'(REG_COL_OFFSET + 4 * c));
      addresses.push_back(16'(REG_QUEUE_LEVEL + 4 * c));
      addresses.push_back(16'(REG_QUEUED_TIME + 4 * c));
    end
  endfunction

  function automatic logic [31:0] status_expected();
    logic [31:0] value = '0;
    value[STATUS_POSITION_VALID] = 1'b1;
    value[STATUS_IDLE] = 1'b1;
    return value;
  endfunction

  task automatic do_check_reset_values();
    logic [15:0] addresses[$];
    map_addresses(addresses);
    ahb_acquire();
    foreach (addresses[index]) begin
      ahb_ops.push_back(ahb_op(1'b0, addresses[index]));
    end
    ahb_execute();
    foreach (ahb_ops[index]) begin
      logic [15:0] address = ahb_ops[index].address;
      logic [31:0] expected = register_info(address).reset_value;
      if (address == REG_STATUS) begin
        expected = status_expected();
      end
      if (address == REG_STAGE_POSITION) begin
        expected = stage_position;
      end
      if (ahb_ops[index].response || ahb_ops[index].data !== expected) begin
        fail($sformatf("register 0x%04h reads %h%s after reset, expected %h", address, ahb_ops[index].data,
                       ahb_ops[index].response ? " with ERROR" : "", expected));
      end
    end
    ahb_release();
  endtask

  task automatic test_ahb();
    logic [15:0] addresses[$];
    logic [15:0] unmapped[12] = '{16'h003C, 16'h0054, 16'h00FC, 16'h013C, 16'h0240, 16'h0340, 16'h0440,
                                  16'h0800, 16'h0FFC, 16'h1800, 16'h8000, 16'hFFFC};
    logic [31:0] value;
    bit error;

    stage_mode = STAGE_HOLD;
    wait_stage_edges(4);
    check_reset_values();

    // Every RW register: ones, a pattern, then back to reset, each write followed at once by a read
    map_addresses(addresses);
    foreach (addresses[index]) begin
      register_info_t info = register_info(addresses[index]);
      if (info.access == ACCESS_RW) begin
        logic [31:0] pattern = random_next();
        ahb_acquire();
        ahb_ops.push_back(ahb_op(1'b1, addresses[index], '1));
        ahb_ops.push_back(ahb_op(1'b0, addresses[index]));
        ahb_ops.push_back(ahb_op(1'b1, addresses[index], pattern));
        ahb_ops.push_back(ahb_op(1'b0, addresses[index]));
        ahb_ops.push_back(ahb_op(1'b1, addresses[index], info.reset_value));
        ahb_ops.push_back(ahb_op(1'b0, addresses[index]));
        ahb_execute();
        if (ahb_ops[1].data !== info.mask || ahb_ops[3].data !== (pattern & info.mask)
            || ahb_ops[5].data !== info.reset_value) begin
          fail($sformatf("RW register 0x%04h reads %h, %h, %h after writes of ones, %h and its reset value",
                         addresses[index], ahb_ops[1].data, ahb_ops[3].data, ahb_ops[5].data, pattern));
        end
        ahb_release();
      end
    end

    // Writes to read-only registers are ignored and answered OKAY
    foreach (addresses[index]) begin
      register_info_t info = register_info(addresses[index]);
      if (info.access == ACCESS_RO) begin
        write_ok(addresses[index], random_next());
      end
    end
    check_reset_values();
    read_expect(REG_LOG_POP, 0, "LOG_POP");
    write_ok(REG_LOG_POP, 0);
    read_expect(REG_LOG_COUNT, 0, "LOG_COUNT");

    // Counters count and clear one at a time
    configure_wide_windows();
    x_chain(9, 1000, source.column_y(9), 10, 10, 10, 6);
    for (int index = 0; index < 6; index++) begin
      send_word(make_word(source.ordinary_shot(index), empty_input(), vsb_input(20 + index, 100, 0, 10, 10, 10),
                          column_slots[9].pop_front()));
    end
    send_word(make_word(vsb_input(2, 500, source.column_y(2), 0, 10, 10), flush_input(9), empty_input(), empty_input()));
    settle();
    write_ok(REG_WINDOW_BEFORE, WINDOW_RESET);
    write_ok(REG_WINDOW_AFTER, WINDOW_RESET);
    check_counters(1'b0);
    for (int index = 0; index < COUNTERS; index++) begin
      write_ok(16'(REG_COUNT_SHOTS_IN + 4 * index), random_next());
      check_counters(1'b0);
    end
    for (int index = 0; index < COUNTERS; index++) begin
      read_expect(16'(REG_COUNT_SHOTS_IN + 4 * index), 0, "cleared counter");
    end

    // Errors: size, alignment, unmapped; none of them writes anything
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      reg_read(REG_FIELD_WIDTH, value, error);
      if (error || value != FIELD_WIDTH_RESET) begin
        fail("FIELD_WIDTH read failed");
      end
      ahb_acquire();
      ahb_ops.push_back(ahb_op(1'b1, REG_FIELD_WIDTH, 1234, 3'(size)));
      ahb_ops.push_back(ahb_op(1'b0, REG_FIELD_WIDTH, 0, 3'(size)));
      ahb_execute();
      ahb_release();
    end
    for (int offset = 1; offset < 4; offset++) begin
      reg_write(16'(REG_WINDOW_BEFORE + offset), 77, error);
      reg_read(16'(REG_WINDOW_BEFORE + offset), value, error);
      reg_write(16'(REG_CHAR_TABLE + 4 * 10 + offset), 77, error);
    end
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], random_next(), error);
      reg_read(unmapped[index], value, error);
    end
    check_reset_values();

    // Errors inside a pipelined sequence, then IDLE, BUSY and deselected cycles between transfers
    ahb_acquire();
    ahb_ops.push_back(ahb_op(1'b0, REG_ID));
    ahb_ops.push_back(ahb_op(1'b0, 16'h003C));
    ahb_ops.push_back(ahb_op(1'b0, REG_ID));
    ahb_ops.push_back(ahb_op(1'b1, 16'h0800, 5));
    ahb_ops.push_back(ahb_op(1'b1, REG_WINDOW_AFTER, 300));
    ahb_ops.push_back(ahb_op(1'b0, REG_WINDOW_AFTER));
    ahb_ops.push_back(ahb_op(1'b0, REG_PITCH));
    ahb_ops.push_back(ahb_op(1'b0, 16'(REG_PITCH + 4)));
    ahb_ops[7].sequential = 1'b1;
    ahb_ops.push_back(ahb_op(1'b0, REG_ID));
    ahb_ops[8].idle_before = 2;
    ahb_ops.push_back(ahb_op(1'b1, REG_WINDOW_AFTER, WINDOW_RESET));
    ahb_ops[9].idle_before = 3;
    ahb_ops[9].busy_before = 1'b1;
    ahb_ops.push_back(ahb_op(1'b0, REG_WINDOW_AFTER));
    ahb_ops[10].idle_before = 4;
    ahb_ops[10].deselect_before = 1'b1;
    ahb_ops.push_back(ahb_op(1'b0, REG_WINDOW_BEFORE));
    ahb_ops[11].idle_before = 1;
    ahb_execute();
    if (ahb_ops[0].data != ID_VALUE || ahb_ops[2].data != ID_VALUE || ahb_ops[8].data != ID_VALUE
        || ahb_ops[5].data != 300 || ahb_ops[6].data != PITCH_RESET || ahb_ops[7].data != PITCH_RESET
        || ahb_ops[10].data != WINDOW_RESET || ahb_ops[11].data != WINDOW_RESET) begin
      fail("pipelined sequence read wrong data");
    end
    ahb_release();

    // Long runs of deselected and idle cycles change nothing
    for (int round = 0; round < 20; round++) begin
      ahb_acquire();
      ahb_ops.push_back(ahb_op(1'b0, REG_WINDOW_BEFORE));
      ahb_ops[0].idle_before = random_range(1, 5);
      ahb_ops[0].deselect_before = random_chance(50);
      ahb_ops[0].busy_before = random_chance(50);
      ahb_execute();
      if (ahb_ops[0].data != WINDOW_RESET) begin
        fail("a cycle without a transfer wrote a register");
      end
      ahb_release();
    end

    // Table through one copy, read through all; STAGE_POSITION while the stage stands
    write_ok(char_table_address(2, 5), 32'hFFFF_FFFF);
    for (int copy = 0; copy < 4; copy++) begin
      read_expect(char_table_address(copy, 5), 32'h007F_FFFF, "CHAR_TABLE");
    end
    read_expect(REG_STAGE_POSITION, stage_position, "STAGE_POSITION");

    // Zero-width shots until COUNT_SHOTS_IN and COUNT_EMPTY carry into their upper halves
    for (int index = 0; index < 16400; index++) begin
      int c = index % 4;
      send_word(make_word(vsb_input(c, 500, 0, 0, 10, 10), vsb_input(c + 4, 500, 0, 0, 10, 10),
                          vsb_input(c + 8, 500, 0, 0, 10, 10), vsb_input(c + 12, 500, 0, 0, 10, 10)));
    end
    wait_stream_empty(20000);
    finish_test();
  endtask

  // Traffic for the reset runs: words near the stage position, random sinks
  bit traffic_on;
  bit reader_on;

  task automatic random_traffic();
    while (traffic_on) begin
      if (stream_words.size() < 4) begin
        send_word(source.contract_word(20, 0));
      end
      wait_core(random_range(1, 4));
    end
  endtask

  // Background register reads; answers are judged by the protocol checks and the core reset rules
  task automatic register_reader();
    logic [31:0] value;
    bit error;
    int resets_before;
    while (reader_on) begin
      wait (fab_resets_done == fab_resets_started);
      resets_before = fab_resets_started;
      reg_read(REG_ID, value, error);
      if (!error && value != ID_VALUE && fab_resets_started == resets_before) begin
        fail($sformatf("ID read %h", value));
      end
      reg_read(REG_COUNT_ISSUED, value, error);
      wait_core(random_range(0, 30));
    end
  endtask

  // After a core reset, until shot_in_ready has risen, which the port checks time. The first edge
  // lets the release be noted when the caller has only just released rst_core_n.
  task automatic check_core_recovery();
    @(posedge clk_core);
    wait (!ready_awaited);
  endtask

  // Accesses from the first cycle after a core reset until one is answered OKAY
  task automatic access_after_core_reset(logic [15:0] address, logic [31:0] expected);
    logic [31:0] value;
    bit error = 1'b1;
    realtime released = core_reset_rise;
    while (error) begin
      reg_read(address, value, error);
      if ($realtime - released > 30 * FAB_PERIOD_NS) begin
        fail("register accesses still answered ERROR long after rst_core_n ended");
      end
    end
    if (value != expected) begin
      fail($sformatf("first register read after rst_core_n gave %h, expected %h", value, expected));
    end
  endtask

  // Length of one register access, in clk_fab cycles
  task automatic transfer_length(output int cycles);
    ahb_acquire();
    ahb_ops.push_back(ahb_op(1'b0, REG_WINDOW_AFTER));
    ahb_execute();
    cycles = int'((ahb_ops[0].finished - ahb_ops[0].presented) / FAB_PERIOD_NS + 0.5);
    ahb_release();
  endtask

  // Latest OKAY and earliest ERROR of the accesses cut by rst_core_n, in clk_fab edges of the reset
  int cut_latest_okay;
  int cut_earliest_error;

  function automatic bit near_core_edge();
    realtime last = core_edges[(core_edges_seen - 1) % EDGE_HISTORY];
    return $realtime - last < 0.02 || last + core_period_ns - $realtime < 0.02;
  endfunction

  // Delay to a moment shortly before the clk_fab edge that ends the present cycle, with no clk_core
  // edge between the two, and at least 20 ps from either clock's edges
  function automatic realtime delay_to_fab_edge(realtime into_cycle);
    realtime fab_edge = $realtime - into_cycle + FAB_PERIOD_NS;
    realtime core_period = core_period_ps * 0.001;
    realtime core_edge = core_edges[(core_edges_seen - 1) % EDGE_HISTORY];
    int gap_ps;
    while (core_edge + core_period < fab_edge) begin
      core_edge += core_period;
    end
    gap_ps = int'((fab_edge - core_edge) * 1000.0);
    if (gap_ps < 60) begin
      return core_edge - 0.03 - $realtime;
    end
    return fab_edge - random_range(20, (gap_ps < 370) ? gap_ps - 20 : 350) * 0.001 - $realtime;
  endfunction

  // One access, kind 0 a read, 1 a write and 2 a table write, with rst_core_n asserted in the given
  // clk_fab cycle after its address phase. finish_op judges the response; here we judge what it did.
  task automatic core_reset_in_access(int kind, int cycle);
    int character = 100 + cycle % 28;
    logic [15:0] address = REG_WINDOW_AFTER;
    logic [31:0] data = 500 + cycle;
    logic [31:0] value;
    logic [22:0] old_entry;
    logic [22:0] new_entry;
    ahb_op_t op;

    // Known contents ahead of the access
    write_ok(REG_WINDOW_AFTER, 300 + cycle);
    if (kind == 2) begin
      old_entry = char_entry(random_range(1, 100), random_range(1, 100), random_range(0, 63));
      new_entry = old_entry ^ 23'h40_0101;
      write_ok(char_table_address(random_range(0, 3), character), {9'(random_next()), old_entry});
      address = char_table_address(random_range(0, 3), character);
      data = {9'(random_next()), new_entry};
    end
    #2;

    // A word in the pipeline and one waiting at shot_in across the reset
    send_word(source.contract_word(0, 0));
    wait_stream_empty();
    send_word(source.contract_word(0, 0));
    stream_paused = 1'b1;
    fork
      begin
        ahb_acquire();
        ahb_ops.push_back(ahb_op(kind != 0, address, data));
        ahb_execute();
        op = ahb_ops[0];
        ahb_release();
      end
      begin
        // The address phase is presented FAB_DRIVE_NS into its cycle
        realtime into_cycle = (cycle == 0) ? FAB_DRIVE_NS : 0.0;
        wait (ahb_hsel && ahb_htrans[1]);
        repeat (cycle) @(posedge clk_fab);

        // The fall goes at a random point of the cycle, or in two runs of three just before the
        // clk_fab edge that ends it and after the last clk_core edge ahead of that one. That edge
        // then counts as the first of the reset although neither clock has acted on it yet.
        if (random_chance(67)) begin
          #(delay_to_fab_edge(into_cycle));
        end else begin
          #(random_range(50, 2450 - int'(into_cycle * 1000.0)) * 1ps);
          if (near_core_edge()) begin
            #0.03;
          end
        end
        rst_core_n = 1'b0;
        stream_paused = 1'b0;
        #(RESET_MINIMUM_NS);
        #(random_range(0, 4000) * 1ps);
        release_core_reset();
      end
    join
    check_core_recovery();
    if (op.finished > core_reset_fall) begin
      int edges = fab_edges_in_core_reset(op.finished);
      if (!op.response && edges > cut_latest_okay) begin
        cut_latest_okay = edges;
      end
      if (op.response && edges < cut_earliest_error) begin
        cut_earliest_error = edges;
      end
    end
    if (kind == 0 && !op.response && op.data != 300 + cycle && op.data != WINDOW_RESET) begin
      fail($sformatf("WINDOW_AFTER read %0d with OKAY across rst_core_n, expected %0d or %0d", op.data, 300 + cycle,
                     WINDOW_RESET));
    end

    // The reset has cleared the register, written or not, but the table keeps a write that was made
    access_after_core_reset(REG_WINDOW_AFTER, WINDOW_RESET);
    if (kind == 2) begin
      read_ok(char_table_address(random_range(0, 3), character), value);
      if (value != {9'b0, new_entry} && (!op.response || value != {9'b0, old_entry})) begin
        fail($sformatf("character %0d reads %h after a write of %h answered %s across rst_core_n (before it %h)",
                       character, value, new_entry, op.response ? "ERROR" : "OKAY", old_entry));
      end
      board.table_write_found(character, value[22:0]);
    end
    settle();
  endtask

  task automatic test_reset_core();
    int length;

    stage_mode = STAGE_WANDER;
    source.y_low = -100;
    source.y_high = 100;
    set_sinks(SINK_RANDOM, 50);
    write_ok(16'(REG_COL_OFFSET + 4 * 3), 77);

    // Mid-traffic, with register reads running
    traffic_on = 1'b1;
    reader_on = 1'b1;
    fork
      random_traffic();
      register_reader();
      begin
        wait_core(400);
        pulse_core_reset(40);
        check_core_recovery();
        wait_core(400);
        traffic_on = 1'b0;
        reader_on = 1'b0;
      end
    join
    read_expect(16'(REG_COL_OFFSET + 4 * 3), 0, "COL_OFFSET[3] after rst_core_n");
    settle();

    // A read, a write and a table write, each with rst_core_n asserted in every clk_fab cycle from
    // its address phase to past its response
    transfer_length(length);
    note($sformatf("register access takes %0d clk_fab cycles", length));
    cut_latest_okay = 0;
    cut_earliest_error = 1000;
    for (int kind = 0; kind < 3; kind++) begin
      for (int cycle = 0; cycle <= length + 2; cycle++) begin
        core_reset_in_access(kind, cycle);
      end
    end
    note($sformatf("accesses cut by rst_core_n: latest OKAY at clk_fab edge %0d, earliest ERROR at edge %0d",
                   cut_latest_okay, cut_earliest_error));
    finish_test();
  endtask

  task automatic test_reset_fab();
    int length;
    logic [31:0] value;
    logic [31:0] log_low;
    logic [31:0] log_high;
    logic [31:0] log_info;
    bit popping;

    stage_mode = STAGE_WANDER;
    source.y_low = -100;
    source.y_high = 100;
    set_sinks(SINK_RANDOM, 50);

    // Mid-traffic, with register reads running
    traffic_on = 1'b1;
    reader_on = 1'b1;
    fork
      random_traffic();
      register_reader();
      begin
        wait_core(400);
        pulse_fab_reset(40);
        wait_core(400);
        traffic_on = 1'b0;
        reader_on = 1'b0;
      end
    join
    settle();

    // At each cycle of a write; after the release the first access is served at the first edge
    transfer_length(length);
    note($sformatf("register access takes %0d clk_fab cycles", length));
    for (int cycle = 0; cycle <= length + 1; cycle++) begin
      popping = cycle % 2;
      if (popping) begin
        // two late shots give the log entries to pop
        send_word(make_word(vsb_input(1, 500, (stage_position - 700) & POSITION_MASK, 10, 10, 10),
                            vsb_input(2, 500, (stage_position - 700) & POSITION_MASK, 10, 10, 10),
                            empty_input(), empty_input()));
        wait_core(120);
        read_ok(REG_LOG_SHOT_LO, log_low);
        read_ok(REG_LOG_SHOT_HI, log_high);
        read_ok(REG_LOG_INFO, log_info);
        read_expect(REG_LOG_COUNT, 2, "LOG_COUNT");
      end
      fork
        begin
          ahb_acquire();
          ahb_ops.push_back(popping ? ahb_op(1'b1, REG_LOG_POP, 0) : ahb_op(1'b1, REG_WINDOW_BEFORE, 400 + cycle));
          ahb_execute();
          ahb_release();
        end
        begin
          wait (ahb_hsel && ahb_htrans[1]);
          repeat (cycle) @(posedge clk_fab);
          @(negedge clk_fab);
          #0.05;
          rst_fab_n = 1'b0;
        end
      join

      // A transfer offered during the reset must not be taken
      #0.5;
      ahb_hsel = 1'b1;
      ahb_htrans = 2'd2;
      ahb_hwrite = 1'b1;
      ahb_haddr = REG_WINDOW_AFTER;
      ahb_hwdata = 32'h1234;
      #40;
      @(negedge clk_fab);
      #0.05;
      rst_fab_n = 1'b1;
      wait_fab_release();
      ahb_acquire();
      ahb_ops.push_back(ahb_op(1'b0, popping ? REG_LOG_COUNT : REG_WINDOW_BEFORE));
      present_address(0);
      ahb_execute(1'b1);
      if (ahb_ops[0].response || ahb_aborted) begin
        fail("the first access after rst_fab_n was answered ERROR");
      end
      value = ahb_ops[0].data;
      ahb_release();
      if (popping) begin
        if (value != 2 && value != 1) begin
          fail($sformatf("LOG_COUNT %0d after a LOG_POP cut by rst_fab_n, expected 2 or 1", value));
        end
        if (value == 1) begin
          check_log_entry(log_low, log_high, log_info);
        end
      end else begin
        if (value != board.settings.window_before && value != 400 + cycle) begin
          fail($sformatf("WINDOW_BEFORE %0d after a write cut by rst_fab_n", value));
        end
        board.settings.window_before = value;
        write_ok(REG_WINDOW_BEFORE, WINDOW_RESET);
      end
      read_expect(REG_WINDOW_AFTER, WINDOW_RESET, "WINDOW_AFTER after a transfer offered in rst_fab_n");
      settle();
    end

    // In test mode the pin resets the slave directly, so the slave leaves its wait states as the pin
    // falls and takes the address phase at the first clk_fab edge after the pin rises
    scan_mode = 1'b1;
    for (int cycle = 1; cycle <= 4; cycle++) begin
      fork
        begin
          ahb_acquire();
          ahb_ops.push_back(ahb_op(1'b0, REG_WINDOW_BEFORE));
          ahb_execute();
          ahb_release();
        end
        begin
          wait (ahb_hsel && ahb_htrans[1]);
          repeat (cycle) @(posedge clk_fab);
          @(negedge clk_fab);
          #0.05;
          fab_resets_started++;
          rst_fab_n = 1'b0;
          #0.1;
          if (!ahb_hreadyout || ahb_hresp) begin
            fail($sformatf("in test mode rst_fab_n left hreadyout %b and hresp %b", ahb_hreadyout, ahb_hresp));
          end
        end
      join
      #0.5;
      ahb_hsel = 1'b1;
      ahb_htrans = 2'd2;
      ahb_hwrite = 1'b1;
      ahb_haddr = REG_WINDOW_AFTER;
      ahb_hwdata = 32'h4321;
      #(RESET_MINIMUM_NS);
      @(negedge clk_fab);
      #0.05;
      rst_fab_n = 1'b1;
      fab_resets_done++;
      ahb_acquire();
      ahb_ops.push_back(ahb_op(1'b0, REG_WINDOW_AFTER));
      present_address(0);
      ahb_execute(1'b1);
      if (ahb_ops[0].response || ahb_aborted || ahb_ops[0].data != WINDOW_RESET) begin
        fail($sformatf("first access at the release of rst_fab_n in test mode read %h%s, expected %h", ahb_ops[0].data,
                       ahb_ops[0].response ? " with ERROR" : "", WINDOW_RESET));
      end
      ahb_release();
    end
    repeat (2) @(posedge clk_fab);
    scan_mode = 1'b0;
    read_expect(REG_WINDOW_BEFORE, WINDOW_RESET, "WINDOW_BEFORE after rst_fab_n in test mode");
    finish_test();
  endtask

  // Sixteen words of one VSB shot each, for columns 0 to 15, offered after a core reset while
  // rst_stage_n still holds the position invalid, with the stage standing at the given position.
  // WINDOW_BEFORE is 2^18 and WINDOW_AFTER 2^18 - 1, and column c's shot lies 16,000 + 32,000c
  // counts into its window, plus up to 8,000. The words wait at shot_in until the stage reset ends,
  // and the first valid position fixes their pass, so every shot must be issued and none logged.
  task automatic shots_across_stage_reset_release(int position);
    localparam int BEFORE = 1 << 18;
    int distance[COLUMNS];
    int issued_before;
    int missing;
    longint words_before;
    logic [31:0] value;

    // Every COL_OFFSET keeps its reset value 0
    set_sinks(SINK_ALWAYS);
    access_after_core_reset(REG_WINDOW_BEFORE, WINDOW_RESET);
    write_ok(REG_WINDOW_BEFORE, BEFORE);
    write_ok(REG_WINDOW_AFTER, BEFORE - 1);
    write_ok(REG_MERGE_TIMEOUT, 0);
    read_ok(REG_STATUS, value);
    if (value[STATUS_POSITION_VALID]) begin
      fail("STATUS shows the position valid during rst_stage_n");
    end

    issued_before = board.issued;
    words_before = words_accepted;
    for (int c = 0; c < COLUMNS; c++) begin
      distance[c] = 16000 + 32000 * c + random_range(0, 8000);
      send_word(lone_word(c % LANES, vsb_input(c, 1000 + 40 * c, (position + BEFORE - distance[c]) & POSITION_MASK, 20, 20,
                                               30 + c)));
    end
    wait (shot_in_valid);
    wait_core(random_range(100, 200));
    if (words_accepted != words_before) begin
      fail("shot_in took a word while rst_stage_n held the position invalid");
    end

    @(negedge clk_stage);
    #0.05;
    rst_stage_n = 1'b1;
    wait_stream_empty(2000);
    for (int cycle = 0; board.issued - issued_before < COLUMNS && cycle < 400; cycle++) begin
      @(posedge clk_core);
    end
    missing = -1;
    for (int c = COLUMNS - 1; c >= 0; c--) begin
      if (board.column_list[c].size() == 0 || board.shots[board.column_list[c][0]].state != SHOT_ISSUED) begin
        missing = c;
      end
    end
    if (missing >= 0) begin
      fail($sformatf("%0d of 16 shots issued and %0d logged at P %0d; column %0d did not issue its shot, %0d counts into its window",
                     board.issued - issued_before, board.logged, position, missing, distance[missing]));
    end
    read_expect(REG_COUNT_ISSUED, COLUMNS, "COUNT_ISSUED");
    read_expect(REG_COUNT_MISSED, 0, "COUNT_MISSED");
    read_expect(REG_LOG_COUNT, 0, "LOG_COUNT");

    write_ok(REG_WINDOW_BEFORE, WINDOW_RESET);
    write_ok(REG_WINDOW_AFTER, WINDOW_RESET);
    write_ok(REG_MERGE_TIMEOUT, MERGE_TIMEOUT_RESET);
  endtask

  // The run starts with rst_stage_n held low after the other resets (start_run)
  task automatic power_up_with_stage_reset_last();
    shots_across_stage_reset_release(stage_position);
    case_name = "";
  endtask

  // The block works at a position A when all three resets fall, and the stage moves 2^19 + 1,000
  // to 12,000 counts on while rst_stage_n is low. rst_core_n and rst_fab_n end first. The core
  // counts passes afresh from the first valid position after its reset, so A must play no part.
  task automatic stage_reset_outlasting_core_reset();
    int home;

    case_name = "stage reset outlasting a mid-run core reset";
    stage_mode = STAGE_HOLD;
    send_contract_words(8, 20, 0);
    settle();
    home = (stage_position + POSITION_HALF + random_range(1000, 12000)) & POSITION_MASK;

    @(negedge clk_core);
    #0.05;
    fab_resets_started++;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_stage_n = 1'b0;
    stage_position = home;
    stage_target = home;
    #(random_range(32000, 48000) * 1ps);
    release_core_reset();
    @(negedge clk_fab);
    #0.05;
    rst_fab_n = 1'b1;
    wait_fab_release();

    shots_across_stage_reset_release(home);
    case_name = "";
  endtask

  task automatic test_reset_stage();
    logic [31:0] value;
    logic [63:0] slots[LANES];
    int position;

    power_up_with_stage_reset_last();
    stage_reset_outlasting_core_reset();

    stage_mode = STAGE_FORWARD;
    source.y_low = -50;
    source.y_high = 300;
    set_sinks(SINK_RANDOM, 60);

    traffic_on = 1'b1;
    fork
      random_traffic();
      begin
        wait_core(500);

        // These heads reach the end of their window during the reset
        for (int c = 12; c < 16; c++) begin
          sink_mode[c] = SINK_NEVER;
        end
        position = stage_position;
        for (int slot = 0; slot < LANES; slot++) begin
          slots[slot] = vsb_input(12 + slot, 2000, (position + 16 - WINDOW_RESET) & POSITION_MASK, 20, 20, 20);
        end
        send_word(make_word(slots[0], slots[1], slots[2], slots[3]));
        wait_core(30);
        @(negedge clk_stage);
        #0.05;
        rst_stage_n = 1'b0;
        wait_core(40);
        read_ok(REG_STATUS, value);
        if (value[STATUS_POSITION_VALID]) begin
          fail("STATUS shows the position valid during rst_stage_n");
        end
        #600;
        @(negedge clk_stage);
        #0.05;
        rst_stage_n = 1'b1;

        // First word and access after the release
        read_ok(REG_ID, value);
        send_word(source.contract_word(0, 0));
        for (int c = 12; c < 16; c++) begin
          sink_mode[c] = SINK_RANDOM;
        end
        wait_core(600);

        // At its minimum length, with heads waiting inside their windows
        for (int c = 8; c < 12; c++) begin
          sink_mode[c] = SINK_NEVER;
        end
        position = stage_position;
        for (int slot = 0; slot < LANES; slot++) begin
          slots[slot] = vsb_input(8 + slot, 1500, (position + 60) & POSITION_MASK, 20, 20, 20);
        end
        send_word(make_word(slots[0], slots[1], slots[2], slots[3]));
        wait_core(40);
        pulse_stage_reset(RESET_MINIMUM_NS);
        read_ok(REG_ID, value);
        wait_stage_edges(8);
        for (int c = 8; c < 12; c++) begin
          sink_mode[c] = SINK_RANDOM;
        end
        wait_core(400);
        traffic_on = 1'b0;
      end
    join
    finish_test();
    for (int c = 12; c < 16; c++) begin
      if (board.logged_by_column[c] == 0) begin
        fail($sformatf("column %0d logged nothing, but its head's window closed during rst_stage_n", c));
      end
    end

    for (int round = 0; round < 8; round++) begin
      stage_reset_to_home(round == 7);
    end
    finish_test();
  endtask

  // The stage controller leaves rst_stage_n with the block, so its position can jump to a home count
  // as the reset falls. Home differs from the present position in all 20 Gray bits. W is 2^19 - 2^16,
  // and two ready columns hold heads before their windows: column 1 one count ahead of its window,
  // column 6 half a revolution. Columns 11 and 12 hold heads at the two ends of their windows, without
  // ready. The jump counts as one step the shorter way round, so column 6 stays before its window,
  // and the others are issued, logged or left waiting by the way the step goes. In the last round
  // home lies exactly 2^19 counts away, a step that is taken back, so every head ends up before its
  // window and none may be issued or logged. A core reset clears the heads that home leaves waiting.
  task automatic stage_reset_to_home(bit half_turn);
    localparam int BEFORE = 1 << 15;
    localparam int AFTER = POSITION_HALF - (1 << 16) - BEFORE;
    int columns[4] = '{1, 6, 11, 12};
    int position;
    int home;
    int moved;
    logic [31:0] value;

    settle();
    stage_mode = STAGE_HOLD;
    set_sinks(SINK_ALWAYS);
    sink_mode[11] = SINK_NEVER;
    sink_mode[12] = SINK_NEVER;
    write_ok(REG_WINDOW_BEFORE, BEFORE);
    write_ok(REG_WINDOW_AFTER, AFTER);
    wait_stage_edges(3);
    position = stage_position;
    send_word(make_word(vsb_input(1, 1000, (position + BEFORE + 1) & POSITION_MASK, 20, 20, 20),
                        vsb_input(6, 1000, (position + BEFORE - POSITION_HALF) & POSITION_MASK, 20, 20, 21),
                        vsb_input(11, 1000, (position - AFTER) & POSITION_MASK, 20, 20, 22),
                        vsb_input(12, 1000, (position + BEFORE) & POSITION_MASK, 20, 20, 23)));
    wait_stream_empty();
    wait_core(60);
    if (col_valid[1] || col_valid[6] || !col_valid[11] || !col_valid[12]) begin
      fail($sformatf("heads set up for the stage reset show col_valid %h", col_valid));
    end

    // The jump and the fall of the reset together
    moved = 0;
    foreach (columns[index]) begin
      moved -= board.issued_by_column[columns[index]] + board.logged_by_column[columns[index]];
    end
    home = half_turn ? (position + POSITION_HALF) & POSITION_MASK : position ^ 'hAAAAA;
    @(negedge clk_stage);
    #0.05;
    rst_stage_n = 1'b0;
    stage_position = home;
    stage_target = home;
    stage_pos_gray = to_gray(20'(home));
    source.position = home;
    #(RESET_MINIMUM_NS + random_range(0, 8000) * 0.001);
    @(negedge clk_stage);
    #0.05;
    rst_stage_n = 1'b1;

    wait_stage_edges(8);
    read_ok(REG_STATUS, value);
    if (!value[STATUS_POSITION_VALID]) begin
      fail("STATUS shows no valid position 8 clk_stage edges after rst_stage_n");
    end
    wait_core(40);
    drain_log();
    foreach (columns[index]) begin
      moved += board.issued_by_column[columns[index]] + board.logged_by_column[columns[index]];
    end
    if (half_turn && (moved != 0 || col_valid != '0)) begin
      fail($sformatf("after a stage step of exactly 2^19 counts, %0d heads were issued or logged and col_valid is %h", moved,
                     col_valid));
    end

    pulse_core_reset(RESET_MINIMUM_NS);
    check_core_recovery();
    access_after_core_reset(REG_WINDOW_BEFORE, WINDOW_RESET);
  endtask

  task automatic test_reset_all();
    int length;
    logic [31:0] value;
    bit error;

    stage_mode = STAGE_WANDER;
    source.y_low = -100;
    source.y_high = 100;

    // Random state, then one reset or all three at their minimum length
    for (int round = 0; round < 8; round++) begin
      set_sinks(SINK_RANDOM, random_range(20, 90));
      traffic_on = 1'b1;
      reader_on = 1'b1;
      fork
        random_traffic();
        register_reader();
        begin
          wait_core(random_range(200, 700));
          case (round % 4)
            0: pulse_core_reset(RESET_MINIMUM_NS);
            1: pulse_fab_reset(RESET_MINIMUM_NS);
            2: pulse_stage_reset(RESET_MINIMUM_NS);
            default: pulse_all_resets(RESET_MINIMUM_NS);
          endcase
          check_core_recovery();
          wait_core(300);
          traffic_on = 1'b0;
          reader_on = 1'b0;
        end
      join
      settle();
    end

    // All three at each cycle of a register access crossing the bridge
    set_sinks(SINK_ALWAYS);
    transfer_length(length);
    for (int cycle = 0; cycle <= length + 1; cycle++) begin
      fork
        begin
          if (cycle % 2) begin
            reg_write(REG_WINDOW_BEFORE, 500, error);
          end else begin
            reg_read(REG_WINDOW_BEFORE, value, error);
          end
        end
        begin
          wait (ahb_hsel && ahb_htrans[1]);
          repeat (cycle) @(posedge clk_fab);
          pulse_all_resets(RESET_MINIMUM_NS);
        end
      join
      check_core_recovery();
      access_after_core_reset(REG_WINDOW_BEFORE, WINDOW_RESET);
      board.settings.window_before = WINDOW_RESET;
      send_contract_words(4, 20, 0);
      settle();
    end

    // Normal operation
    set_sinks(SINK_RANDOM, 60);
    send_contract_words(200, 20, 0);
    finish_test();
  endtask
