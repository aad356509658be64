// Self-checking top-level testbench of Herkimer-SM
`include "herkimer_tb_stimulus.svh"

module herkimer_tb;
  import herkimer_pkg::*;
  import herkimer_model_pkg::*;
  import herkimer_tb_pkg::*;

  // Inputs change this long after their clock's rising edge, so that no flop of the design, gated
  // clocks included, can see a new value at the edge that launched it.
  localparam real CORE_DRIVE_NS = 0.1;
  localparam real FAB_DRIVE_NS = 0.3;
  localparam real STAGE_DRIVE_NS = 1.0;
  localparam real FAB_PERIOD_NS = 2.5;
  localparam real STAGE_PERIOD_NS = 8.0;
  localparam real RESET_MINIMUM_NS = 32.0;

  // Design ports
  logic clk_core;
  logic clk_fab;
  logic clk_stage;
  logic rst_core_n;
  logic rst_fab_n;
  logic rst_stage_n;
  logic [255:0] shot_in_data;
  logic shot_in_valid;
  logic shot_in_ready;
  logic [19:0] stage_pos_gray;
  logic [64*COLUMNS-1:0] col_shot;
  logic [COLUMNS-1:0] col_valid;
  logic [COLUMNS-1:0] col_ready;
  logic [COLUMNS-1:0] col_blank;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en;
  logic scan_mode;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  herkimer_sm dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .clk_stage(clk_stage),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .rst_stage_n(rst_stage_n),
    .shot_in_data(shot_in_data),
    .shot_in_valid(shot_in_valid),
    .shot_in_ready(shot_in_ready),
    .stage_pos_gray(stage_pos_gray),
    .col_shot(col_shot),
    .col_valid(col_valid),
    .col_ready(col_ready),
    .col_blank(col_blank),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // One slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // Run state. A case that sets case_name has it printed with any failure inside it.
  string test_name;
  string case_name;
  int unsigned seed;
  real core_period_ns;
  bit failed;
  bit port_checks_on;
  longint core_cycle;
  herkimer_scoreboard board;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      if (case_name != "") begin
        $display("BENCH FAIL %s (test %s, case %s, %0.3f ns)", reason, test_name, case_name, $realtime);
      end else begin
        $display("BENCH FAIL %s (test %s, %0.3f ns)", reason, test_name, $realtime);
      end
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  // Random numbers from the run's own seed
  shot_source source;

  function automatic int unsigned random_next();
    return source.next();
  endfunction

  function automatic int random_range(int low, int high);
    return source.range(low, high);
  endfunction

  function automatic bit random_chance(int percent);
    return source.chance(percent);
  endfunction

  // Clocks, started from the main process at random phases
  int core_period_ps;

  task automatic start_clocks();
    int core_phase_ps = random_range(50, core_period_ps - 50);
    int fab_phase_ps = random_range(50, 2450);
    int stage_phase_ps = random_range(50, 7950);
    fork
      begin
        #(core_phase_ps * 1ps);
        forever begin
          clk_core = 1'b1;
          #((core_period_ps / 2) * 1ps);
          clk_core = 1'b0;
          #((core_period_ps - core_period_ps / 2) * 1ps);
        end
      end
      begin
        #(fab_phase_ps * 1ps);
        forever begin
          clk_fab = 1'b1;
          #(FAB_PERIOD_NS / 2);
          clk_fab = 1'b0;
          #(FAB_PERIOD_NS / 2);
        end
      end
      begin
        #(stage_phase_ps * 1ps);
        forever begin
          clk_stage = 1'b1;
          #(STAGE_PERIOD_NS / 2);
          clk_stage = 1'b0;
          #(STAGE_PERIOD_NS / 2);
        end
      end
    join_none
  endtask

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // Reset history
  realtime core_reset_fall;
  realtime core_reset_rise;
  realtime stage_reset_fall;
  realtime stage_reset_rise;

  // Each release of rst_core_n starts an epoch, whose first rise of shot_in_ready is noted. Until
  // the stage position has been valid since the release, no word may be taken.
  typedef struct {
    longint release_cycle;
    longint ready_cycle;
  } core_epoch_t;

  core_epoch_t core_epochs[$];
  bit ready_awaited;
  bit ready_before_position;
  bit ready_due_from_release;
  longint ready_deadline;

  always @(negedge rst_core_n) begin
    core_reset_fall = $realtime;
    ready_awaited = 1'b0;
    if (board != null) begin
      board.core_reset();
      clear_counter_bases();
    end
  end

  always @(posedge rst_core_n) begin
    core_reset_rise = $realtime;
    core_epochs.push_back('{core_cycle, -1});
    ready_awaited = 1'b1;
    ready_before_position = position_surely_invalid();
    ready_due_from_release = stage_capture_due();
    ready_deadline = ready_due_from_release ? core_cycle + 8 : -1;
  end

  always @(negedge rst_stage_n) begin
    stage_reset_fall = $realtime;
  end

  // Rising clk_stage edges since the release of rst_stage_n. An edge at the very moment of the
  // release is counted, which is the lenient reading for a checker.
  int stage_edges_released;
  realtime stage_edge_time;

  always @(posedge rst_stage_n) begin
    stage_reset_rise = $realtime;
    stage_edges_released = (stage_edge_time == $realtime) ? 1 : 0;
  end

  always @(posedge clk_stage) begin
    stage_edge_time = $realtime;
    if (rst_stage_n && stage_reset_rise != $realtime) begin
      stage_edges_released++;
    end
  end

  // The position may still be invalid until the fourth clk_stage edge after rst_stage_n rises. We
  // give the reset synchroniser one more edge, since the release is asynchronous to clk_stage, and
  // expect shot_in_ready within 8 clk_core cycles of that fifth edge.
  function automatic bit stage_capture_due();
    return rst_stage_n && stage_edges_released >= 5;
  endfunction

  // Resets change just after a falling edge of their own clock, away from every rising edge that
  // samples them.
  task automatic assert_core_reset();
    @(negedge clk_core);
    #0.05;
    rst_core_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(negedge clk_core);
    #0.05;
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_core_reset(real length_ns);
    assert_core_reset();
    #(length_ns);
    release_core_reset();
  endtask

  // The slave takes transfers from the third clk_fab edge after rst_fab_n rises
  int fab_resets_started = 0;
  int fab_resets_done = 0;

  task automatic wait_fab_release();
    repeat (2) @(posedge clk_fab);
    #0.1;
    fab_resets_done++;
  endtask

  task automatic pulse_fab_reset(real length_ns);
    @(negedge clk_fab);
    #0.05;
    fab_resets_started++;
    rst_fab_n = 1'b0;
    #(length_ns);
    @(negedge clk_fab);
    #0.05;
    rst_fab_n = 1'b1;
    wait_fab_release();
  endtask

  task automatic pulse_stage_reset(real length_ns);
    @(negedge clk_stage);
    #0.05;
    rst_stage_n = 1'b0;
    #(length_ns);
    @(negedge clk_stage);
    #0.05;
    rst_stage_n = 1'b1;
  endtask

  // All three together, for exactly the given length
  task automatic pulse_all_resets(real length_ns);
    @(negedge clk_core);
    #0.05;
    fab_resets_started++;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_stage_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_stage_n = 1'b1;
    wait_fab_release();
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Stage position driver and capture history
  typedef enum {
    STAGE_HOLD,
    STAGE_FORWARD,
    STAGE_WANDER,
    STAGE_TARGET
  } stage_mode_e;

  stage_mode_e stage_mode;
  int stage_position;
  int stage_target;
  int stage_current;
  int stage_previous;
  int stage_earlier;
  longint stage_capture_cycle;

  // Positions captured while rst_stage_n is high, the only ones that the core may act on, with the
  // clk_core cycle of each capture. travel counts the position on across passes, each step from the
  // capture before taken the shorter way round, also the one across a stage reset.
  typedef struct {
    int position;
    longint travel;
    longint cycle;
    bit after_reset;
  } stage_sample_t;

  int stage_valid_current;
  int stage_valid_previous;
  bit stage_seen [int];
  stage_sample_t stage_history[$];
  longint stage_travel;
  bit stage_reset_since_capture;

  always @(negedge rst_stage_n) begin
    stage_reset_since_capture = 1'b1;
  end

  always @(posedge clk_stage) begin
    stage_earlier = stage_previous;
    stage_previous = stage_current;
    stage_current = int'(from_gray(stage_pos_gray));
    stage_capture_cycle = core_cycle;
    if (rst_stage_n) begin
      if (stage_history.size() > 0) begin
        stage_travel += position_step(stage_history[stage_history.size() - 1].position, stage_current);
      end
      stage_valid_previous = stage_valid_current;
      stage_valid_current = stage_current;
      stage_seen[stage_current] = 1'b1;
      stage_history.push_back('{stage_current, stage_travel, core_cycle, stage_reset_since_capture});
      stage_reset_since_capture = 1'b0;
    end

    #(STAGE_DRIVE_NS);
    case (stage_mode)
      STAGE_FORWARD: stage_position = (stage_position + 1) & POSITION_MASK;
      STAGE_WANDER: stage_position = (stage_position + random_range(-1, 1)) & POSITION_MASK;
      STAGE_TARGET: begin
        if (stage_position != stage_target) begin
          if (((stage_target - stage_position) & POSITION_MASK) < POSITION_HALF) begin
            stage_position = (stage_position + 1) & POSITION_MASK;
          end else begin
            stage_position = (stage_position - 1) & POSITION_MASK;
          end
        end
      end
      default: ;
    endcase
    stage_pos_gray = to_gray(20'(stage_position));
    source.position = stage_position;
  end

  task automatic wait_stage_edges(int edges);
    repeat (edges) @(posedge clk_stage);
  endtask

  // Move the stage to a position and wait until the design has captured it
  task automatic stage_go(int position);
    stage_target = position & POSITION_MASK;
    stage_mode = STAGE_TARGET;
    wait (stage_current == stage_target);
  endtask

  // No position can have crossed: the stage reset has been low long enough, or was released too
  // recently. After the release the valid flag rises at the fourth clk_stage edge at the earliest
  // (two edges of reset synchroniser, the first capture, then the flag), and still has to cross.
  function automatic bit position_surely_invalid();
    if (!rst_stage_n) begin
      return $realtime - stage_reset_fall > STAGE_PERIOD_NS + 10 * core_period_ns;
    end
    return stage_edges_released < 4;
  endfunction

  function automatic bit position_maybe_invalid();
    return !rst_stage_n || $realtime - stage_reset_rise < 4 * STAGE_PERIOD_NS;
  endfunction

  function automatic head_state_e column_head_state(int c, column_record_t record, int position);
    return head_state(board.settings.column_position(position, c), record.y, board.settings.window_before,
                      board.settings.window_after);
  endfunction

  // Captures whose position the core may hold in a given clk_core cycle: the last one by then and
  // the one before it. The core keeps the last position from before a stage reset until a new one
  // has crossed, so after a recent reset that one counts too.
  function automatic void taken_samples(longint cycle, ref int samples[$]);
    int last = stage_history.size() - 1;
    samples.delete();
    while (last >= 0 && stage_history[last].cycle > cycle) begin
      last--;
    end
    if (last < 0) begin
      return;
    end
    samples.push_back(last);
    if (last > 0) begin
      samples.push_back(last - 1);
    end
    for (int index = last; index > 0 && index > last - 6; index--) begin
      if (stage_history[index].after_reset) begin
        samples.push_back(index - 1);
      end
    end
  endfunction

  // Captures whose position can fix the pass of a word first offered in a given clk_core cycle. The
  // core starts afresh at each release of rst_core_n, from the last capture before the release
  // unless a stage reset followed that one. A word offered before the core has had a position since
  // the release takes the first one that it gets, which is among the captures up to the first rise
  // of shot_in_ready.
  function automatic int first_capture_after(longint release_cycle);
    int last = stage_history.size() - 1;
    while (last >= 0 && stage_history[last].cycle > release_cycle) begin
      last--;
    end
    if (last < 0) begin
      return 0;
    end
    if (last + 1 < stage_history.size() && stage_history[last + 1].after_reset) begin
      return last + 1;
    end
    return last;
  endfunction

  function automatic void pass_samples(longint cycle, ref int samples[$]);
    int epoch = core_epochs.size() - 1;
    int first;
    longint ready_cycle;
    int recent[$];
    samples.delete();
    while (epoch > 0 && core_epochs[epoch].release_cycle > cycle) begin
      epoch--;
    end
    if (epoch < 0) begin
      return;
    end
    first = first_capture_after(core_epochs[epoch].release_cycle);
    ready_cycle = core_epochs[epoch].ready_cycle;
    if (ready_cycle < 0 || cycle < ready_cycle) begin
      for (int index = first; index < stage_history.size(); index++) begin
        if (ready_cycle >= 0 && stage_history[index].cycle > ready_cycle) begin
          break;
        end
        samples.push_back(index);
      end
      return;
    end
    taken_samples(cycle, recent);
    foreach (recent[index]) begin
      if (recent[index] >= first) begin
        samples.push_back(recent[index]);
      end
    end
  endfunction

  // d of a shot at a capture, counted on from the capture that fixed its pass
  function automatic longint counted_distance(int c, column_record_t record, int taken, int index);
    int start = taken_distance(board.settings.column_position(stage_history[taken].position, c), record.y,
                               board.settings.window_before);
    return longint'(start) + stage_history[index].travel - stage_history[taken].travel;
  endfunction

  // A transfer is judged against the position of the current or the previous clk_stage cycle. A
  // position captured during rst_stage_n is never valid, so from the fall of the reset until a new
  // position has crossed, only the last two captured before it count.
  function automatic void check_window(int c, column_record_t record);
    head_state_e now = column_head_state(c, record, stage_valid_current);
    head_state_e earlier = column_head_state(c, record, stage_valid_previous);
    if (position_surely_invalid()) begin
      fail($sformatf("column %0d transferred while the stage position was not valid", c));
    end
    if (now != HEAD_INSIDE && earlier != HEAD_INSIDE) begin
      fail($sformatf("column %0d transferred %s outside its window (p(c) %0d and %0d, %s and %s)", c,
                     record_text(record), board.settings.column_position(stage_valid_current, c),
                     board.settings.column_position(stage_valid_previous, c), now.name(), earlier.name()));
    end
  endfunction

  // Column sinks
  typedef enum {
    SINK_ALWAYS,
    SINK_NEVER,
    SINK_RANDOM,
    SINK_QUARTER,
    SINK_BUDGET
  } sink_mode_e;

  sink_mode_e sink_mode [COLUMNS];
  int sink_percent [COLUMNS];
  int sink_wait [COLUMNS];
  int sink_budget [COLUMNS];

  always @(posedge clk_core) begin
    logic [COLUMNS-1:0] next_ready;
    for (int c = 0; c < COLUMNS; c++) begin
      automatic bit transfer = col_valid[c] && col_ready[c];
      next_ready[c] = 1'b0;
      case (sink_mode[c])
        SINK_ALWAYS: next_ready[c] = 1'b1;
        SINK_RANDOM: next_ready[c] = random_chance(sink_percent[c]);
        SINK_QUARTER: begin
          if (transfer) begin
            sink_wait[c] = 3;
          end else if (sink_wait[c] > 0) begin
            sink_wait[c]--;
          end
          next_ready[c] = sink_wait[c] == 0;
        end
        SINK_BUDGET: begin
          if (transfer && sink_budget[c] > 0) begin
            sink_budget[c]--;
          end
          next_ready[c] = sink_budget[c] > 0;
        end
        default: ;
      endcase
    end
    #(CORE_DRIVE_NS);
    col_ready = next_ready;
  end

  function automatic void set_sinks(sink_mode_e mode, int percent = 50);
    for (int c = 0; c < COLUMNS; c++) begin
      sink_mode[c] = mode;
      sink_percent[c] = percent;
      sink_wait[c] = 0;
    end
  endfunction

  // Shot stream driver
  typedef struct {
    logic [255:0] data;
    logic [31:0] required;
  } stream_word_t;

  localparam logic [31:0] NO_REQUIREMENT = '1;

  stream_word_t stream_words[$];
  int stream_gap_percent;
  bit stream_paused;
  bit stream_presenting;
  longint words_accepted;
  longint last_accept_cycle;
  longint last_offer_cycle;

  // The word at shot_in is offered at the first clk_core edge that sees it valid out of core reset.
  // A word that waits through a core reset is offered afresh after it.
  bit stream_offered;
  longint stream_offer_cycle;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      stream_offered = 1'b0;
    end else if (shot_in_valid && !stream_offered) begin
      stream_offered = 1'b1;
      stream_offer_cycle = core_cycle;
    end
    if (shot_in_valid && shot_in_ready) begin
      accept_word(shot_in_data);
      stream_presenting = 1'b0;
    end

    #(CORE_DRIVE_NS);
    if (!stream_presenting && stream_words.size() > 0 && !stream_paused && !random_chance(stream_gap_percent)) begin
      stream_presenting = 1'b1;
      stream_offered = 1'b0;
      shot_in_data = stream_words[0].data;
    end
    shot_in_valid = stream_presenting;
    if (!stream_presenting) begin
      shot_in_data = {random_next(), random_next(), random_next(), random_next(),
                      random_next(), random_next(), random_next(), random_next()};
    end
  end

  function automatic void accept_word(logic [255:0] data);
    stream_word_t word = stream_words.pop_front();
    if (word.data != data) begin
      fail("stream driver lost track of its word");
    end
    if (!board.add_word(data, core_cycle, stream_offer_cycle)) begin
      fail(board.error);
    end
    for (int slot = 0; slot < LANES; slot++) begin
      if (word.required[8*slot+:8] != 8'hFF && board.slot_shot[slot] >= 0) begin
        board.shots[board.slot_shot[slot]].required = int'(word.required[8*slot+:8]);
      end
    end
    words_accepted++;
    last_accept_cycle = core_cycle;
    last_offer_cycle = stream_offer_cycle;
  endfunction

  function automatic void send_word(logic [255:0] data, logic [31:0] required = NO_REQUIREMENT);
    stream_word_t word;
    word.data = data;
    word.required = required;
    stream_words.push_back(word);
  endfunction

  task automatic wait_stream_empty(int limit_cycles = 20000);
    int cycles = 0;
    while (stream_words.size() > 0) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > limit_cycles) begin
        fail($sformatf("shot_in stalled with %0d words left", stream_words.size()));
      end
    end
  endtask

  // Column ports and shot_in, every clk_core edge. A case may name a column that must not offer a
  // shot while it runs.
  logic [COLUMNS-1:0] last_valid;
  logic [COLUMNS-1:0] last_ready;
  logic [64*COLUMNS-1:0] last_shot;
  longint transfers_total;
  int column_watched;

  // Transfers of every column in order, kept while a case needs them
  bit transfer_trace_on;
  column_record_t transfer_trace [COLUMNS][$];

  always @(posedge clk_core) begin
    if (port_checks_on) begin
      check_core_ports();
      if (rst_core_n && ready_awaited) begin
        check_ready_after_core_reset();
      end
    end
    last_valid = col_valid;
    last_ready = col_ready;
    last_shot = col_shot;
  end

  // shot_in_ready after the release of rst_core_n: not before the stage position has been valid
  // since the release, and within 8 clk_core cycles of the release, or of the fifth clk_stage edge
  // after rst_stage_n when the position was not valid at the release
  function automatic void check_ready_after_core_reset();
    longint released = core_epochs[core_epochs.size() - 1].release_cycle;
    if (ready_before_position && !position_surely_invalid()) begin
      ready_before_position = 1'b0;
    end
    if (shot_in_ready) begin
      if (ready_before_position) begin
        fail($sformatf("shot_in_ready rose %0d clk_core cycles after rst_core_n ended, before the stage position was valid",
                       core_cycle - released));
      end
      ready_awaited = 1'b0;
      core_epochs[core_epochs.size() - 1].ready_cycle = core_cycle;
      return;
    end
    if (ready_deadline < 0 && stage_capture_due()) begin
      ready_deadline = core_cycle + 8;
    end
    if (ready_deadline >= 0 && core_cycle >= ready_deadline) begin
      fail($sformatf("shot_in_ready did not rise within 8 cycles of %s", ready_due_from_release ? "the end of rst_core_n"
                     : "the fifth clk_stage edge after rst_stage_n"));
    end
  endfunction

  function automatic void check_core_ports();
    if (col_blank !== ~col_valid) begin
      fail($sformatf("col_blank %h is not the complement of col_valid %h", col_blank, col_valid));
    end
    if (!rst_core_n && (shot_in_ready || col_valid != '0)) begin
      fail($sformatf("port open during rst_core_n (shot_in_ready %b, col_valid %h)", shot_in_ready, col_valid));
    end

    if (position_surely_invalid() && col_valid != '0) begin
      fail($sformatf("col_valid %h while the stage position is not valid", col_valid));
    end
    if (column_watched >= 0 && col_valid[column_watched]) begin
      fail($sformatf("column %0d offered %s", column_watched, record_text(col_shot[64*column_watched+:64])));
    end

    for (int c = 0; c < COLUMNS; c++) begin
      column_record_t record = col_shot[64*c+:64];
      column_record_t previous = last_shot[64*c+:64];

      if (rst_core_n && !col_valid[c] && record != '0) begin
        fail($sformatf("col_shot of column %0d is %h while col_valid is 0", c, record));
      end

      // The head stays until it is transferred or its window closes
      if (rst_core_n && last_valid[c] && !last_ready[c] && $realtime - core_reset_rise > 4 * core_period_ns) begin
        if (col_valid[c] && record != previous) begin
          fail($sformatf("column %0d changed its head from %s to %s without a transfer", c,
                         record_text(previous), record_text(record)));
        end
        if (!col_valid[c] && !position_maybe_invalid()
            && column_head_state(c, previous, stage_current) == HEAD_INSIDE
            && column_head_state(c, previous, stage_previous) == HEAD_INSIDE
            && column_head_state(c, previous, stage_earlier) == HEAD_INSIDE) begin
          fail($sformatf("column %0d dropped col_valid for %s inside its window", c, record_text(previous)));
        end
      end

      if (col_valid[c] && col_ready[c]) begin
        handle_transfer(c, record);
      end
    end
  endfunction

  function automatic void handle_transfer(int c, column_record_t record);
    int first;
    board.error = "";
    if (!board.match_transfer(c, record)) begin
      fail(board.error);
    end
    check_window(c, record);
    transfers_total++;
    if (transfer_trace_on) begin
      transfer_trace[c].push_back(record);
    end

    // A lone VSB shot waits out MERGE_TIMEOUT before it moves on
    first = board.last_first_shot;
    if (!record.cp && board.last_chain_length == 1 && board.settings.merge_timeout > 0
        && board.column_list[c].size() > 0 && board.column_list[c][board.column_list[c].size() - 1] == first
        && core_cycle - board.shots[first].accept_cycle < board.settings.merge_timeout) begin
      fail($sformatf("column %0d issued %s %0d cycles after it was taken, before MERGE_TIMEOUT %0d", c,
                     record_text(record), core_cycle - board.shots[first].accept_cycle, board.settings.merge_timeout));
    end
  endfunction

  `include "herkimer_tb_ahb.svh"
  `include "herkimer_tb_tests.svh"

  // Each run is a process of its own, which keeps the simulator's build time short
  event test_start;
  bit test_done;
  bit test_known;

  initial begin
    @(test_start);
    if (test_name == "workload") begin
      test_known = 1'b1;
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "stage_latency") begin
      test_known = 1'b1;
      test_stage_latency();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "merge") begin
      test_known = 1'b1;
      test_merge();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "cp_table") begin
      test_known = 1'b1;
      test_cp_table();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "stitch") begin
      test_known = 1'b1;
      test_stitch();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "misses") begin
      test_known = 1'b1;
      test_misses();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "backpressure") begin
      test_known = 1'b1;
      test_backpressure();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "ahb") begin
      test_known = 1'b1;
      test_ahb();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "reset_core") begin
      test_known = 1'b1;
      test_reset_core();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "reset_fab") begin
      test_known = 1'b1;
      test_reset_fab();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "reset_stage") begin
      test_known = 1'b1;
      test_reset_stage();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "reset_all") begin
      test_known = 1'b1;
      test_reset_all();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "backlog_burst") begin
      test_known = 1'b1;
      test_backlog_burst();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "wide_gap") begin
      test_known = 1'b1;
      test_wide_gap();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "fill_latency") begin
      test_known = 1'b1;
      test_fill_latency();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "pipeline_window") begin
      test_known = 1'b1;
      test_pipeline_window();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "merge_hold_window") begin
      test_known = 1'b1;
      test_merge_hold_window();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "held_word_window") begin
      test_known = 1'b1;
      test_held_word_window();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "position_wrap") begin
      test_known = 1'b1;
      test_position_wrap();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    #1;
    if (!test_known) begin
      fail($sformatf("unknown test %s", test_name));
    end
  end

  // Start of every run: ports idle, all resets asserted from time 0, then released. Most runs release
  // rst_stage_n first and rst_core_n once the position is valid, so shot_in_ready must follow within
  // 8 cycles. The reset_all run releases rst_core_n just after rst_stage_n, before a position can be
  // valid. The reset_stage run releases rst_core_n and rst_fab_n at 32 to 48 ns and leaves
  // rst_stage_n low for its first case. Its stage position lies 1,000 to 12,000 counts past 2^19,
  // so that a pass taken from a flop without reset, which Verilator starts at 0, would put every
  // shot of that case one pass back.
  task automatic start_run();
    bit stage_last = test_name == "reset_stage";
    bit core_early = test_name == "reset_all";
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    shot_in_valid = 1'b0;
    shot_in_data = '0;
    col_ready = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    stage_mode = STAGE_HOLD;
    stage_position = stage_last ? POSITION_HALF + random_range(1000, 12000) : random_range(0, POSITION_MASK);
    stage_target = stage_position;
    stage_pos_gray = to_gray(20'(stage_position));
    source.position = stage_position;
    stage_current = stage_position;
    stage_previous = stage_position;
    stage_earlier = stage_position;
    stage_valid_current = stage_position;
    stage_valid_previous = stage_position;
    stage_travel = 0;
    stage_reset_since_capture = 1'b0;
    set_sinks(SINK_ALWAYS);
    stream_gap_percent = 0;
    stream_paused = 1'b0;
    stream_presenting = 1'b0;
    words_accepted = 0;
    transfers_total = 0;
    for (int c = 0; c < COLUMNS; c++) begin
      sink_budget[c] = 0;
    end
    last_valid = '0;
    last_ready = '0;
    last_shot = '0;
    ahb_lock = 1'b0;
    ahb_checks_on = 1'b0;
    clear_counter_bases();

    if (stage_last) begin
      case_name = "power-up with rst_stage_n released last";
      #30;
      port_checks_on = 1'b1;
      ahb_checks_on = 1'b1;
      #(random_range(2000, 14000) * 1ps);
      release_core_reset();
      @(negedge clk_fab);
      #0.05;
      rst_fab_n = 1'b1;
      repeat (2) @(posedge clk_fab);
      #0.1;
      return;
    end

    #40;
    port_checks_on = 1'b1;
    ahb_checks_on = 1'b1;
    #(random_range(20000, 30000) * 1ps);
    rst_stage_n = 1'b1;
    if (core_early) begin
      #(random_range(0, 5000) * 1ps);
    end else begin
      wait_stage_edges(random_range(6, 8));
    end
    release_core_reset();
    #(random_range(0, 5000) * 1ps);
    @(negedge clk_fab);
    #0.05;
    rst_fab_n = 1'b1;

    wait (!ready_awaited);
    wait_stage_edges(6);
  endtask

  initial begin : main
    int unsigned name_hash;
    clk_core = 1'b0;
    clk_fab = 1'b0;
    clk_stage = 1'b0;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_stage_n = 1'b0;
    failed = 1'b0;
    port_checks_on = 1'b0;
    core_cycle = 0;
    core_reset_fall = 0;
    core_reset_rise = 0;
    stage_reset_fall = 0;
    stage_reset_rise = 0;
    stage_edge_time = -1;
    stage_edges_released = 0;
    ready_awaited = 1'b0;
    ready_before_position = 1'b0;
    ready_due_from_release = 1'b0;
    ready_deadline = -1;
    stream_offered = 1'b0;
    stream_offer_cycle = 0;
    last_offer_cycle = 0;
    case_name = "";
    column_watched = -1;
    transfer_trace_on = 1'b0;
    board = null;
    test_done = 1'b0;
    test_known = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.9433;
    end
    name_hash = 32'h811C9DC5;
    for (int index = 0; index < test_name.len(); index++) begin
      name_hash = (name_hash ^ test_name[index]) * 32'h0100_0193;
    end
    board = new();
    source = new(board, (seed * 32'h9E37_79B9) ^ name_hash);

    core_period_ps = int'(core_period_ns * 1000.0 + 0.5);
    start_clocks();

    // Watchdog
    fork
      begin
        #(200_000);
        fail("watchdog: the run did not finish in 200 us");
      end
    join_none

    start_run();
    -> test_start;
    wait (test_done);

    note($sformatf("%0d words, %0d shots in, %0d transfers, %0d log entries, %0d merges absorbing %0d, %0d empty, %0d discarded",
                   words_accepted, board.shots_in, transfers_total, board.logged, board.merged_outputs, board.absorbed,
                   board.empties, board.discards));
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
