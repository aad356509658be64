// AHB-Lite master, slave protocol checks and register tasks of the testbench

  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    logic [2:0] size;
    bit sequential;
    int idle_before;
    bit busy_before;
    bit deselect_before;
    bit response;
    bit done;
    realtime presented;
    realtime accepted;
    realtime finished;
  } ahb_op_t;

  ahb_op_t ahb_ops[$];
  bit ahb_lock;
  bit ahb_checks_on;
  bit ahb_aborted;

  function automatic ahb_op_t ahb_op(bit write, logic [15:0] address, logic [31:0] data = '0, logic [2:0] size = 3'd2);
    ahb_op_t op;
    op.write = write;
    op.address = address;
    op.data = data;
    op.size = size;
    op.sequential = 1'b0;
    op.idle_before = 0;
    op.busy_before = 1'b0;
    op.deselect_before = 1'b0;
    op.response = 1'b0;
    op.done = 1'b0;
    op.presented = 0;
    op.accepted = 0;
    op.finished = 0;
    return op;
  endfunction

  task automatic ahb_acquire();
    while (ahb_lock) begin
      @(posedge clk_fab);
    end
    ahb_lock = 1'b1;
    ahb_ops.delete();
  endtask

  function automatic void ahb_release();
    ahb_lock = 1'b0;
  endfunction

  function automatic void present_idle(bit busy, bit deselect);
    ahb_hsel = !deselect;
    ahb_htrans = busy ? 2'd1 : 2'd0;
    ahb_haddr = 16'(random_next());
    ahb_hwrite = random_next() & 1;
    ahb_hsize = 3'd2;
    if (deselect) begin
      // another slave's transfer
      ahb_htrans = 2'(random_next());
    end
  endfunction

  function automatic void present_address(int index);
    ahb_hsel = 1'b1;
    ahb_htrans = ahb_ops[index].sequential ? 2'd3 : 2'd2;
    ahb_haddr = ahb_ops[index].address;
    ahb_hwrite = ahb_ops[index].write;
    ahb_hsize = ahb_ops[index].size;
    ahb_ops[index].presented = $realtime;
    if (ahb_ops[index].write && register_info(ahb_ops[index].address).access == ACCESS_TABLE
        && access_legal(ahb_ops[index].address, ahb_ops[index].size)) begin
      board.table_write_start((int'(ahb_ops[index].address) >> 2) & 'h7F, ahb_ops[index].data[22:0]);
    end
  endfunction

  function automatic int allowed_response(ahb_op_t op);
    bit high_at_address = rst_core_n ? core_reset_fall < core_reset_rise : core_reset_fall > op.presented;
    bit core_quiet = high_at_address && core_reset_rise + 16 * FAB_PERIOD_NS < op.presented;
    return core_reset_response(access_legal(op.address, op.size), core_quiet, core_reset_fab_edges(),
                               core_reset_fab_edges(1'b1));
  endfunction

  // Recent clock edges, oldest overwritten first
  localparam int EDGE_HISTORY = 256;
  realtime core_edges [EDGE_HISTORY];
  realtime fab_edges [EDGE_HISTORY];
  int core_edges_seen = 0;
  int fab_edges_seen = 0;

  always @(posedge clk_core) begin
    core_edges[core_edges_seen % EDGE_HISTORY] = $realtime;
    core_edges_seen++;
  end

  always @(posedge clk_fab) begin
    fab_edges[fab_edges_seen % EDGE_HISTORY] = $realtime;
    fab_edges_seen++;
  end

  // Time of the n-th edge at or after a moment; -1 when fewer have been recorded, and 0 when the
  // history no longer reaches back that far
  function automatic realtime nth_edge(bit fab, realtime moment, int n);
    int seen = fab ? fab_edges_seen : core_edges_seen;
    int oldest = (seen > EDGE_HISTORY) ? seen - EDGE_HISTORY : 0;
    for (int index = oldest; index < seen; index++) begin
      realtime when = fab ? fab_edges[index % EDGE_HISTORY] : core_edges[index % EDGE_HISTORY];
      if (when >= moment - 0.001) begin
        if (index == oldest && oldest > 0) begin
          return 0;
        end
        if (index + n - 1 >= seen) begin
          return -1;
        end
        return fab ? fab_edges[(index + n - 1) % EDGE_HISTORY] : core_edges[(index + n - 1) % EDGE_HISTORY];
      end
    end
    return -1;
  endfunction

  // Rising clk_fab edges since the last fall of rst_core_n, up to the edge at a given moment and
  // counting that one even before the history has it. The block may take an edge at the moment of
  // the fall either way, so it is counted only with edge_at_fall set. The checker judges the
  // ERROR bound without it and the OKAY bound with it, the lenient reading of each.
  function automatic int fab_edges_in_core_reset(realtime moment, bit edge_at_fall = 1'b0);
    realtime after = edge_at_fall ? core_reset_fall - 0.0005 : core_reset_fall + 0.001;
    int count = 1;
    int oldest = (fab_edges_seen > EDGE_HISTORY) ? fab_edges_seen - EDGE_HISTORY : 0;
    for (int index = oldest; index < fab_edges_seen; index++) begin
      realtime when = fab_edges[index % EDGE_HISTORY];
      if (when > after && when < moment - 0.001) begin
        count++;
      end
    end
    return count;
  endfunction

  // The same for the present edge, and 0 while rst_core_n is high. A fall in this very time step
  // may not have reached core_reset_fall yet, and changes nothing at this edge.
  function automatic int core_reset_fab_edges(bit edge_at_fall = 1'b0);
    if (rst_core_n || core_reset_fall < core_reset_rise || $realtime - core_reset_fall < 0.001) begin
      return 0;
    end
    return fab_edges_in_core_reset($realtime, edge_at_fall);
  endfunction

  // clk_core edges from the first clk_fab edge of the data phase to the acknowledge, by access
  // (the Herkimer-SM interface, section AHB-Lite behaviour)
  function automatic int round_trip_core_edges(ahb_op_t op);
    int offset = int'(op.address);
    if (register_info(op.address).access == ACCESS_TABLE) begin
      return 13;
    end
    if (op.write && offset >= REG_COL_OFFSET && offset < REG_COL_OFFSET + 4 * COLUMNS) begin
      return 12;
    end
    return op.write ? 9 : 10;
  endfunction

  // Shortest register round trip. Every access leaves in the first clk_fab edge of its data phase.
  // The core edges above include the request toggle's five flops and the register file's own
  // cycles, and the acknowledge passes five clk_fab flops before the registered hreadyout. Edges
  // that meet are counted as sampling, so the bound errs on the short side.
  function automatic void check_round_trip(ahb_op_t op);
    realtime request;
    realtime acknowledge;
    realtime ready;
    if (op.accepted == 0) begin
      return;
    end
    request = op.accepted + FAB_PERIOD_NS;
    acknowledge = nth_edge(1'b0, request, round_trip_core_edges(op));
    if (acknowledge == 0) begin
      return;
    end
    ready = (acknowledge < 0) ? -1 : nth_edge(1'b1, acknowledge, 6);
    if (ready < 0 || ready >= $realtime - 0.001) begin
      fail($sformatf("AHB %s of 0x%04h answered OKAY %0.3f ns after its address phase, sooner than the bridge can return",
                     op.write ? "write" : "read", op.address, $realtime - op.accepted));
    end
  endfunction

  function automatic void finish_op(int index);
    ahb_op_t op = ahb_ops[index];
    int allowed = allowed_response(op);
    int table_index = (int'(op.address) >> 2) & 'h7F;
    bit is_table = register_info(op.address).access == ACCESS_TABLE && access_legal(op.address, op.size);
    bit cut;

    op.response = ahb_hresp;
    op.done = 1'b1;
    op.finished = $realtime;
    if (!op.write) begin
      op.data = ahb_hrdata;
    end
    ahb_ops[index] = op;

    if (!op.response) begin
      check_round_trip(op);
    end

    if (allowed != RESPONSE_EITHER && op.response != allowed) begin
      string kind = op.write ? "write" : "read";
      string given = op.response ? "ERROR" : "OKAY";
      string wanted = (allowed == RESPONSE_ERROR) ? "ERROR" : "OKAY";
      fail($sformatf("AHB %s of 0x%04h size %0d answered %s at clk_fab edge %0d of rst_core_n, expected %s", kind,
                     op.address, op.size, given, core_reset_fab_edges(), wanted));
    end

    // Model state follows the writes that were taken. A write cut by rst_core_n, if it was made at
    // all, was made before the reset, which has cleared the register again but not the table.
    cut = core_reset_fall > op.presented;
    if (op.write && is_table) begin
      if (op.response && !cut) begin
        board.table_write_abandon(table_index);
      end else if (!op.response) begin
        fork
          begin
            #1;
            board.table_write_end(table_index);
          end
        join_none
      end
    end
    if (op.write && !op.response && !cut) begin
      if (board.settings.holds(op.address)) begin
        board.settings.write(op.address, op.data);
      end
      if (register_info(op.address).access == ACCESS_RC) begin
        counter_cleared(op.address);
      end
    end
  endfunction

  // Runs ahb_ops as one pipelined sequence; the caller holds the lock. With immediate set, the caller
  // has already presented the first address phase for the coming edge. One process runs every
  // sequence, which keeps the simulator from copying the bus sequencer into each caller.
  bit ahb_start;
  bit ahb_finished;
  bit ahb_immediate;

  task automatic ahb_execute(bit immediate = 1'b0);
    ahb_immediate = immediate;
    ahb_finished = 1'b0;
    ahb_start = 1'b1;
    wait (ahb_finished);
  endtask

  // Single accesses queue up for the same process and are answered by ticket
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
  } ahb_request_t;

  ahb_request_t ahb_requests[$];
  int ahb_requested;
  int ahb_served;
  logic [31:0] ahb_reply_data [int];
  bit ahb_reply_error [int];

  task automatic reg_access(bit write, logic [15:0] address, inout logic [31:0] data, output bit error);
    ahb_request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.data = data;
    ahb_requests.push_back(request);
    ahb_requested++;
    ticket = ahb_requested;
    wait (ahb_served >= ticket);
    data = ahb_reply_data[ticket];
    error = ahb_reply_error[ticket];
    ahb_reply_data.delete(ticket);
    ahb_reply_error.delete(ticket);
  endtask

  initial begin : ahb_sequencer
    ahb_request_t request;
    ahb_start = 1'b0;
    ahb_requested = 0;
    ahb_served = 0;
    forever begin
      wait (ahb_start || (ahb_requested > ahb_served && !ahb_lock));
      if (ahb_start) begin
        ahb_start = 1'b0;
        run_sequence(ahb_immediate);
        ahb_finished = 1'b1;
      end else begin
        request = ahb_requests.pop_front();
        ahb_lock = 1'b1;
        ahb_ops.delete();
        ahb_ops.push_back(ahb_op(request.write, request.address, request.data));
        run_sequence(1'b0);
        ahb_reply_data[ahb_served + 1] = ahb_ops[0].data;
        ahb_reply_error[ahb_served + 1] = ahb_ops[0].response || ahb_aborted;
        ahb_lock = 1'b0;
        ahb_served++;
      end
    end
  end

  task automatic run_sequence(bit immediate);
    int count = ahb_ops.size();
    int next_op = 0;
    int address_op = -1;
    int data_op = -1;
    int completed = 0;
    int idle_left;
    int cycles = 0;

    ahb_aborted = 1'b0;
    if (count == 0) begin
      return;
    end
    idle_left = ahb_ops[0].idle_before;
    if (immediate) begin
      address_op = 0;
      next_op = 1;
      idle_left = (count > 1) ? ahb_ops[1].idle_before : 0;
    end else begin
      @(posedge clk_fab);
      #(FAB_DRIVE_NS);
    end
    forever begin
      if (address_op < 0) begin
        if (next_op < count && idle_left == 0 && rst_fab_n) begin
          present_address(next_op);
          address_op = next_op;
          next_op++;
          if (next_op < count) begin
            idle_left = ahb_ops[next_op].idle_before;
          end
        end else if (next_op < count) begin
          present_idle(ahb_ops[next_op].busy_before, ahb_ops[next_op].deselect_before);
        end else begin
          present_idle(1'b0, 1'b0);
        end
      end

      @(posedge clk_fab);
      cycles++;
      if (!rst_fab_n) begin
        // the master is reset with the bus: the sequence is abandoned
        ahb_aborted = 1'b1;
        for (int index = 0; index < count; index++) begin
          if (!ahb_ops[index].done && ahb_ops[index].write
              && register_info(ahb_ops[index].address).access == ACCESS_TABLE) begin
            board.table_write_abandon((int'(ahb_ops[index].address) >> 2) & 'h7F);
          end
        end
        break;
      end
      if (ahb_hreadyout) begin
        if (address_op >= 0) begin
          ahb_ops[address_op].accepted = $realtime;
        end
        if (data_op >= 0) begin
          finish_op(data_op);
          completed++;
          cycles = 0;
        end
        data_op = address_op;
        if (address_op < 0 && next_op < count && idle_left > 0) begin
          idle_left--;
        end
        address_op = -1;
      end
      if (completed == count) begin
        break;
      end
      if (cycles > 200) begin
        fail($sformatf("AHB transfer to 0x%04h not answered in 200 clk_fab cycles", ahb_ops[completed].address));
      end

      #(FAB_DRIVE_NS);
      if (data_op >= 0) begin
        ahb_hwdata = ahb_ops[data_op].write ? ahb_ops[data_op].data : random_next();
      end
    end

    #(FAB_DRIVE_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
  endtask

  // Slave protocol, every clk_fab edge
  bit ahb_data_phase;
  bit ahb_data_write;
  bit ahb_error_first;

  always @(posedge clk_fab) begin
    if (ahb_checks_on) begin
      check_ahb_slave();
    end
  end

  function automatic void check_ahb_slave();
    if (!rst_fab_n) begin
      if (!ahb_hreadyout || ahb_hresp) begin
        fail($sformatf("during rst_fab_n hreadyout is %b and hresp %b", ahb_hreadyout, ahb_hresp));
      end
      ahb_data_phase = 1'b0;
      ahb_error_first = 1'b0;
      return;
    end

    if (!ahb_data_phase) begin
      if (!ahb_hreadyout || ahb_hresp || ahb_hrdata != 0) begin
        fail($sformatf("no transfer in data phase, but hreadyout %b hresp %b hrdata %h", ahb_hreadyout, ahb_hresp,
                       ahb_hrdata));
      end
    end else if (!ahb_hreadyout) begin
      if (ahb_hresp) begin
        if (ahb_error_first) begin
          fail("ERROR response held longer than its first cycle");
        end
        ahb_error_first = 1'b1;
      end else if (ahb_error_first) begin
        fail("ERROR response dropped hresp before its second cycle");
      end
      if (ahb_hrdata != 0) begin
        fail($sformatf("hrdata %h during a wait state", ahb_hrdata));
      end
    end else begin
      if (ahb_hresp && !ahb_error_first) begin
        fail("one-cycle ERROR response");
      end
      if (!ahb_hresp && ahb_error_first) begin
        fail("ERROR response without its second cycle");
      end
      if ((ahb_hresp || ahb_data_write) && ahb_hrdata != 0) begin
        fail($sformatf("hrdata %h at the end of a %s", ahb_hrdata, ahb_hresp ? "ERROR" : "write"));
      end
      ahb_data_phase = 1'b0;
      ahb_error_first = 1'b0;
    end

    if (ahb_hreadyout) begin
      ahb_data_phase = ahb_hsel && ahb_htrans[1];
      ahb_data_write = ahb_hwrite;
    end
  endfunction

  task automatic reg_read(logic [15:0] address, output logic [31:0] data, output bit error);
    data = '0;
    reg_access(1'b0, address, data, error);
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data, output bit error);
    reg_access(1'b1, address, data, error);
  endtask

  task automatic read_ok(logic [15:0] address, output logic [31:0] data);
    bit error;
    reg_read(address, data, error);
    if (error) begin
      fail($sformatf("read of 0x%04h answered ERROR", address));
    end
  endtask

  task automatic write_ok(logic [15:0] address, logic [31:0] data);
    bit error;
    reg_write(address, data, error);
    if (error) begin
      fail($sformatf("write of 0x%04h answered ERROR", address));
    end
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_ok(address, data);
    if (data !== expected) begin
      fail($sformatf("%s (0x%04h) reads %h, expected %h", what, address, data, expected));
    end
  endtask

  // Counters: the model counts events, a clearing write sets the base
  localparam int COUNTERS = 7;
  longint counter_base [COUNTERS];

  function automatic longint model_count(int index);
    case (index)
      0: return board.shots_in;
      1: return board.discards;
      2: return board.empties;
      3: return board.absorbed;
      4: return board.issued;
      5: return board.logged;
      default: return 0;
    endcase
  endfunction

  function automatic void clear_counter_bases();
    for (int index = 0; index < COUNTERS; index++) begin
      counter_base[index] = 0;
    end
  endfunction

  function automatic void counter_cleared(logic [15:0] address);
    int index = (int'(address) - REG_COUNT_SHOTS_IN) / 4;
    counter_base[index] = model_count(index);
  endfunction

  function automatic longint expected_count(int index);
    return model_count(index) - counter_base[index];
  endfunction

  // Counters against the model, once the block is idle and the log drained
  task automatic do_check_counters(bit log_waited);
    logic [31:0] value;
    read_expect(REG_COUNT_SHOTS_IN, 32'(expected_count(0)), "COUNT_SHOTS_IN");
    read_expect(REG_COUNT_DISCARD, 32'(expected_count(1)), "COUNT_DISCARD");
    read_expect(REG_COUNT_EMPTY, 32'(expected_count(2)), "COUNT_EMPTY");
    read_expect(REG_COUNT_MERGED, 32'(expected_count(3)), "COUNT_MERGED");
    read_expect(REG_COUNT_ISSUED, 32'(expected_count(4)), "COUNT_ISSUED");
    read_expect(REG_COUNT_MISSED, 32'(expected_count(5)), "COUNT_MISSED");
    read_ok(REG_COUNT_LOG_WAIT, value);
    if (!log_waited && value != 0) begin
      fail($sformatf("COUNT_LOG_WAIT %0d, but the log never filled", value));
    end
  endtask

  // Rewrite log. The shot must have been past its window, with d counted on across passes from the
  // capture that fixed its pass when its word was offered, at the capture whose position the entry
  // holds.
  function automatic bit logged_past(int c, column_record_t record, longint offer_cycle, int position);
    int samples[$];
    int window = board.settings.window_before + board.settings.window_after;
    int first;
    pass_samples(offer_cycle, samples);
    if (samples.size() == 0) begin
      return 1'b0;
    end
    first = samples[0];
    foreach (samples[index]) begin
      if (samples[index] < first) begin
        first = samples[index];
      end
    end
    for (int index = stage_history.size() - 1; index >= first; index--) begin
      if (board.settings.column_position(stage_history[index].position, c) == position) begin
        foreach (samples[taken]) begin
          if (samples[taken] <= index && counted_distance(c, record, samples[taken], index) > window) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_log_entry(logic [31:0] low, logic [31:0] high, logic [31:0] info);
    column_record_t record = {high, low};
    int c = int'(info[28:24]);
    int position = int'(info[19:0]);
    if ((info & ~32'h1F0F_FFFF) != 0 || c >= COLUMNS) begin
      fail($sformatf("LOG_INFO %h is malformed", info));
    end
    board.error = "";
    if (!board.match_log(c, record)) begin
      fail(board.error);
    end
    if (!stage_seen.exists((position - board.settings.col_offset[c]) & POSITION_MASK)) begin
      fail($sformatf("column %0d logged position %0d, which the stage never had", c, position));
    end
    if (!logged_past(c, record, board.shots[board.last_first_shot].offer_cycle, position)) begin
      fail($sformatf("column %0d logged %s at p(c) %0d, which is not past its window", c, record_text(record), position));
    end
  endfunction

  task automatic do_drain_log();
    logic [31:0] count;
    read_ok(REG_LOG_COUNT, count);
    while (count != 0) begin
      if (count > LOG_DEPTH) begin
        fail($sformatf("LOG_COUNT %0d exceeds the log", count));
      end
      repeat (count) begin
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
      end
      read_ok(REG_LOG_COUNT, count);
    end
  endtask

  // Waits until the block is idle with every shot issued or logged and the log read out
  task automatic do_settle();
    localparam int LIMIT_US = 40;
    realtime start = $realtime;
    logic [31:0] status;
    wait_stream_empty();
    forever begin
      do_drain_log();
      read_ok(REG_STATUS, status);
      if (status[STATUS_IDLE]) begin
        do_drain_log();
        if (board.pending == 0) begin
          break;
        end
        if (!board.all_accounted()) begin
          fail({"STATUS shows idle, but ", board.error});
        end
      end
      if ($realtime - start > LIMIT_US * 1000.0) begin
        void'(board.all_accounted());
        fail($sformatf("block not idle after %0d us, %0d shots open: %s", LIMIT_US, board.pending, board.error));
      end
      wait_core(16);
    end
  endtask

  // End of a test: everything accounted for, counters, queues and log empty
  task automatic do_finish_test(bit log_waited);
    logic [31:0] value;
    do_settle();
    if (!board.all_accounted()) begin
      fail(board.error);
    end
    do_check_counters(log_waited);
    ahb_acquire();
    for (int c = 0; c < COLUMNS; c++) begin
      ahb_ops.push_back(ahb_op(1'b0, 16'(REG_QUEUE_LEVEL + 4 * c)));
      ahb_ops.push_back(ahb_op(1'b0, 16'(REG_QUEUED_TIME + 4 * c)));
    end
    ahb_execute();
    foreach (ahb_ops[index]) begin
      if (ahb_ops[index].response || ahb_ops[index].data != 0) begin
        fail($sformatf("idle block reads %h at 0x%04h", ahb_ops[index].data, ahb_ops[index].address));
      end
    end
    ahb_release();
    read_expect(REG_LOG_COUNT, 0, "LOG_COUNT");
    read_ok(REG_STATUS, value);
    if (value[STATUS_IDLE] != 1'b1 || value[STATUS_LOG_FULL] != 1'b0) begin
      fail($sformatf("STATUS %h at the end", value));
    end
  endtask

  // Longer register work runs in one process, called through these
  typedef enum {
    SERVICE_SETTLE,
    SERVICE_DRAIN_LOG,
    SERVICE_FINISH,
    SERVICE_COUNTERS,
    SERVICE_QUEUE_REGISTERS,
    SERVICE_RESET_VALUES
  } service_e;

  service_e service_kinds[$];
  bit service_flags[$];
  int service_requested;
  int service_served;

  task automatic service(service_e kind, bit flag = 1'b0);
    int ticket;
    service_kinds.push_back(kind);
    service_flags.push_back(flag);
    service_requested++;
    ticket = service_requested;
    wait (service_served >= ticket);
  endtask

  initial begin : register_service
    service_e kind;
    bit flag;
    service_requested = 0;
    service_served = 0;
    forever begin
      wait (service_requested > service_served);
      kind = service_kinds.pop_front();
      flag = service_flags.pop_front();
      case (kind)
        SERVICE_SETTLE: do_settle();
        SERVICE_DRAIN_LOG: do_drain_log();
        SERVICE_FINISH: do_finish_test(flag);
        SERVICE_COUNTERS: do_check_counters(flag);
        SERVICE_QUEUE_REGISTERS: do_check_queue_registers();
        default: do_check_reset_values();
      endcase
      service_served++;
    end
  end

  task automatic settle();
    service(SERVICE_SETTLE);
  endtask

  task automatic drain_log();
    service(SERVICE_DRAIN_LOG);
  endtask

  task automatic finish_test(bit log_waited = 1'b0);
    service(SERVICE_FINISH, log_waited);
  endtask

  task automatic check_counters(bit log_waited);
    service(SERVICE_COUNTERS, log_waited);
  endtask

  task automatic check_queue_registers();
    service(SERVICE_QUEUE_REGISTERS);
  endtask

  task automatic check_reset_values();
    service(SERVICE_RESET_VALUES);
  endtask
