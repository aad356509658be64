// Reference model of what Herkimer-SM shows at its ports and registers (simulation only)
package herkimer_model_pkg;
  import herkimer_pkg::*;

  // Stage positions
  localparam int POSITION_RANGE = 1 << Y_BITS;
  localparam int POSITION_MASK = POSITION_RANGE - 1;
  localparam int POSITION_HALF = POSITION_RANGE / 2;

  // Column capacity after the crossbar, and QUEUE_LEVEL of a full column
  localparam int QUEUE_DEPTH = 1 + STAGING_DEPTH + QUEUE_WORDS + HEAD_DEPTH;
  localparam int QUEUE_LEVEL_FULL = STAGING_DEPTH + QUEUE_WORDS + HEAD_DEPTH;

  // Register addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_FIELD_WIDTH = 16'h0008;
  localparam logic [15:0] REG_WINDOW_BEFORE = 16'h000C;
  localparam logic [15:0] REG_WINDOW_AFTER = 16'h0010;
  localparam logic [15:0] REG_MAX_APERTURE = 16'h0014;
  localparam logic [15:0] REG_MERGE_TIMEOUT = 16'h0018;
  localparam logic [15:0] REG_STAGE_POSITION = 16'h001C;
  localparam logic [15:0] REG_COUNT_SHOTS_IN = 16'h0020;
  localparam logic [15:0] REG_COUNT_DISCARD = 16'h0024;
  localparam logic [15:0] REG_COUNT_EMPTY = 16'h0028;
  localparam logic [15:0] REG_COUNT_MERGED = 16'h002C;
  localparam logic [15:0] REG_COUNT_ISSUED = 16'h0030;
  localparam logic [15:0] REG_COUNT_MISSED = 16'h0034;
  localparam logic [15:0] REG_COUNT_LOG_WAIT = 16'h0038;
  localparam logic [15:0] REG_LOG_COUNT = 16'h0040;
  localparam logic [15:0] REG_LOG_SHOT_LO = 16'h0044;
  localparam logic [15:0] REG_LOG_SHOT_HI = 16'h0048;
  localparam logic [15:0] REG_LOG_INFO = 16'h004C;
  localparam logic [15:0] REG_LOG_POP = 16'h0050;
  localparam logic [15:0] REG_PITCH = 16'h0100;
  localparam logic [15:0] REG_COL_OFFSET = 16'h0200;
  localparam logic [15:0] REG_QUEUE_LEVEL = 16'h0300;
  localparam logic [15:0] REG_QUEUED_TIME = 16'h0400;
  localparam logic [15:0] REG_CHAR_TABLE = 16'h1000;
  localparam int CHAR_COPY_STRIDE = 16'h0200;

  // Reset values
  localparam logic [31:0] ID_VALUE = {16'h4853, 8'(COLUMNS), 8'd1};
  localparam int FIELD_WIDTH_RESET = 4000;
  localparam int WINDOW_RESET = 256;
  localparam int MAX_APERTURE_RESET = 'hFFFF;
  localparam int MERGE_TIMEOUT_RESET = 8;
  localparam int PITCH_RESET = 3800;

  // STATUS bits
  localparam int STATUS_POSITION_VALID = 0;
  localparam int STATUS_LOG_FULL = 1;
  localparam int STATUS_IDLE = 2;

  typedef enum logic [2:0] {
    ACCESS_NONE,
    ACCESS_RO,
    ACCESS_RW,
    ACCESS_RC,
    ACCESS_WO,
    ACCESS_TABLE
  } access_e;

  typedef struct packed {
    access_e access;
    logic [31:0] mask;
    logic [31:0] reset_value;
  } register_info_t;

  function automatic register_info_t register_entry(access_e access, logic [31:0] mask, logic [31:0] reset_value);
    register_info_t info;
    info.access = access;
    info.mask = mask;
    info.reset_value = reset_value;
    return info;
  endfunction

  // Register map: access type, implemented bits and reset value of one address
  function automatic register_info_t register_info(logic [15:0] address);
    int offset;
    if (address[1:0] != 2'b00) begin
      return register_entry(ACCESS_NONE, '0, '0);
    end
    case (address)
      REG_ID: return register_entry(ACCESS_RO, '1, ID_VALUE);
      REG_STATUS: return register_entry(ACCESS_RO, 32'h7, '0);
      REG_FIELD_WIDTH: return register_entry(ACCESS_RW, 32'hFFF, FIELD_WIDTH_RESET);
      REG_WINDOW_BEFORE: return register_entry(ACCESS_RW, 32'hFFFFF, WINDOW_RESET);
      REG_WINDOW_AFTER: return register_entry(ACCESS_RW, 32'hFFFFF, WINDOW_RESET);
      REG_MAX_APERTURE: return register_entry(ACCESS_RW, 32'hFFFF, MAX_APERTURE_RESET);
      REG_MERGE_TIMEOUT: return register_entry(ACCESS_RW, 32'hFF, MERGE_TIMEOUT_RESET);
      REG_STAGE_POSITION: return register_entry(ACCESS_RO, 32'hFFFFF, '0);
      REG_COUNT_SHOTS_IN, REG_COUNT_DISCARD, REG_COUNT_EMPTY, REG_COUNT_MERGED,
      REG_COUNT_ISSUED, REG_COUNT_MISSED, REG_COUNT_LOG_WAIT: return register_entry(ACCESS_RC, '1, '0);
      REG_LOG_COUNT: return register_entry(ACCESS_RO, 32'h3F, '0);
      REG_LOG_SHOT_LO, REG_LOG_SHOT_HI: return register_entry(ACCESS_RO, '1, '0);
      REG_LOG_INFO: return register_entry(ACCESS_RO, 32'h1F0F_FFFF, '0);
      REG_LOG_POP: return register_entry(ACCESS_WO, '0, '0);
      default: ;
    endcase
    offset = int'(address);
    if (offset >= REG_PITCH && offset < REG_PITCH + 4 * (COLUMNS - 1)) begin
      return register_entry(ACCESS_RW, 32'hFFF, PITCH_RESET);
    end
    if (offset >= REG_COL_OFFSET && offset < REG_COL_OFFSET + 4 * COLUMNS) begin
      return register_entry(ACCESS_RW, 32'hFFFFF, '0);
    end
    if (offset >= REG_QUEUE_LEVEL && offset < REG_QUEUE_LEVEL + 4 * COLUMNS) begin
      return register_entry(ACCESS_RO, 32'h1FF, '0);
    end
    if (offset >= REG_QUEUED_TIME && offset < REG_QUEUED_TIME + 4 * COLUMNS) begin
      return register_entry(ACCESS_RO, 32'h3FFFF, '0);
    end
    if (offset >= REG_CHAR_TABLE && offset < REG_CHAR_TABLE + 4 * CHAR_COPY_STRIDE) begin
      return register_entry(ACCESS_TABLE, 32'h7FFFFF, '0);
    end
    return register_entry(ACCESS_NONE, '0, '0);
  endfunction

  // Legal AHB access: word size, aligned, mapped
  function automatic bit access_legal(logic [15:0] address, logic [2:0] size);
    return size == 3'd2 && register_info(address).access != ACCESS_NONE;
  endfunction

  // Responses that the core reset allows: 0 OKAY, 1 ERROR, 2 either. The edge counts are the rising
  // clk_fab edges at which rst_core_n is low, up to the one that ends the data phase, and are 0 when
  // rst_core_n is high there. An edge at the very moment of the fall is left out of fewest_edges and
  // counted in most_edges. core_quiet means that rst_core_n was high at the address phase and had
  // been released more than 16 clk_fab cycles before it. From CORE_RESET_ERROR_EDGE on the reset
  // forces ERROR, and before it the reset changes no response.
  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_EITHER = 2;
  localparam int CORE_RESET_ERROR_EDGE = 5;

  function automatic int core_reset_response(bit legal, bit core_quiet, int fewest_edges, int most_edges);
    if (!legal || fewest_edges >= CORE_RESET_ERROR_EDGE) begin
      return RESPONSE_ERROR;
    end
    if (!core_quiet || most_edges >= CORE_RESET_ERROR_EDGE) begin
      return RESPONSE_EITHER;
    end
    return RESPONSE_OKAY;
  endfunction

  function automatic logic [15:0] char_table_address(int copy, int index);
    return 16'(REG_CHAR_TABLE + CHAR_COPY_STRIDE * copy + 4 * index);
  endfunction

  // Gray code of the stage position
  function automatic logic [19:0] to_gray(logic [19:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [19:0] from_gray(logic [19:0] gray);
    logic [19:0] value;
    value[19] = gray[19];
    for (int bit_index = 18; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
    end
    return value;
  endfunction

  // Input records
  function automatic logic [63:0] input_record(logic [1:0] kind, int column, int y, int x, int w, int h, int dose);
    input_record_t record;
    record.kind = kind;
    record.column = column[4:0];
    record.y = y[19:0];
    record.x = x[12:0];
    record.w = w[7:0];
    record.h = h[7:0];
    record.dose = dose[7:0];
    return record;
  endfunction

  function automatic logic [63:0] vsb_input(int column, int x, int y, int w, int h, int dose);
    return input_record(KIND_VSB, column, y, x, w, h, dose);
  endfunction

  function automatic logic [63:0] cp_input(int column, int x, int y, int character, int dose);
    return input_record(KIND_CP, column, y, x, character & 'h7F, 0, dose);
  endfunction

  function automatic logic [63:0] flush_input(int column);
    return input_record(KIND_FLUSH, column, 0, 0, 0, 0, 0);
  endfunction

  function automatic logic [63:0] empty_input();
    return input_record(KIND_EMPTY, 0, 0, 0, 0, 0, 0);
  endfunction

  // Column records
  function automatic column_record_t vsb_record(int x, int y, int w, int h, int dose);
    column_record_t record;
    record.cp = 1'b0;
    record.y = y[19:0];
    record.x = x[11:0];
    record.dose = dose[7:0];
    record.shape = {w[7:0], h[7:0], 7'b0};
    return record;
  endfunction

  function automatic column_record_t cp_record(int x, int y, int character, int adder, int dose, bit cut_side, int cut_width);
    column_record_t record;
    record.cp = 1'b1;
    record.y = y[19:0];
    record.x = x[11:0];
    record.dose = dose[7:0];
    record.shape = {character[6:0], adder[6:0], cut_side, cut_width[7:0]};
    return record;
  endfunction

  function automatic int write_time(column_record_t record);
    return int'(write_time_of(record));
  endfunction

  function automatic string record_text(column_record_t record);
    if (record.cp) begin
      return $sformatf("CP x %0d y %0d char %0d adder %0d cut %0d/%0d dose %0d", record.x, record.y,
                       record.shape[22:16], record.shape[15:9], record.shape[8], record.shape[7:0], record.dose);
    end
    return $sformatf("VSB x %0d y %0d w %0d h %0d dose %0d", record.x, record.y,
                     vsb_width(record), vsb_height(record), record.dose);
  endfunction

  // Character table entry fields
  function automatic logic [22:0] char_entry(int width, int height, int adder);
    return {adder[6:0], height[7:0], width[7:0]};
  endfunction

  // Register values the pipeline reads
  class herkimer_config;
    int field_width;
    int pitch [COLUMNS-1];
    int window_before;
    int window_after;
    int max_width;
    int max_height;
    int merge_timeout;
    int col_offset [COLUMNS];

    function new();
      reset();
    endfunction

    function void reset();
      field_width = FIELD_WIDTH_RESET;
      for (int b = 0; b < COLUMNS - 1; b++) begin
        pitch[b] = PITCH_RESET;
      end
      window_before = WINDOW_RESET;
      window_after = WINDOW_RESET;
      max_width = MAX_APERTURE_RESET & 'hFF;
      max_height = (MAX_APERTURE_RESET >> 8) & 'hFF;
      merge_timeout = MERGE_TIMEOUT_RESET;
      for (int c = 0; c < COLUMNS; c++) begin
        col_offset[c] = 0;
      end
    endfunction

    // Stitch line S(b) of the zone between columns b and b+1, in column b's coordinates
    function int stitch_line(int b);
      return (pitch[b] + field_width) / 2;
    endfunction

    function int window_low(int c);
      return (c == 0) ? 0 : stitch_line(c - 1) - pitch[c - 1];
    endfunction

    function int window_high(int c);
      return (c == COLUMNS - 1) ? field_width : stitch_line(c);
    endfunction

    function int column_position(int position, int c);
      return (position + col_offset[c]) & POSITION_MASK;
    endfunction

    // Stored value of a register that the pipeline reads; the other registers return 0
    function logic [31:0] read(logic [15:0] address);
      int offset = int'(address);
      case (address)
        REG_FIELD_WIDTH: return field_width;
        REG_WINDOW_BEFORE: return window_before;
        REG_WINDOW_AFTER: return window_after;
        REG_MAX_APERTURE: return (max_height << 8) | max_width;
        REG_MERGE_TIMEOUT: return merge_timeout;
        default: ;
      endcase
      if (offset >= REG_PITCH && offset < REG_PITCH + 4 * (COLUMNS - 1)) begin
        return pitch[(offset - REG_PITCH) / 4];
      end
      if (offset >= REG_COL_OFFSET && offset < REG_COL_OFFSET + 4 * COLUMNS) begin
        return col_offset[(offset - REG_COL_OFFSET) / 4];
      end
      return '0;
    endfunction

    function bit holds(logic [15:0] address);
      return register_info(address).access == ACCESS_RW;
    endfunction

    function void write(logic [15:0] address, logic [31:0] data);
      int offset = int'(address);
      case (address)
        REG_FIELD_WIDTH: field_width = data[11:0];
        REG_WINDOW_BEFORE: window_before = data[19:0];
        REG_WINDOW_AFTER: window_after = data[19:0];
        REG_MAX_APERTURE: begin
          max_width = data[7:0];
          max_height = data[15:8];
        end
        REG_MERGE_TIMEOUT: merge_timeout = data[7:0];
        default: ;
      endcase
      if (offset >= REG_PITCH && offset < REG_PITCH + 4 * (COLUMNS - 1)) begin
        pitch[(offset - REG_PITCH) / 4] = data[11:0];
      end
      if (offset >= REG_COL_OFFSET && offset < REG_COL_OFFSET + 4 * COLUMNS) begin
        col_offset[(offset - REG_COL_OFFSET) / 4] = data[19:0];
      end
    endfunction
  endclass

  // Window of a head shot for the column's position p(c)
  typedef enum logic [1:0] {
    HEAD_BEFORE,
    HEAD_INSIDE,
    HEAD_PAST
  } head_state_e;

  function automatic head_state_e head_state(int column_position, int y, int window_before, int window_after);
    int distance = (column_position - y + window_before) & POSITION_MASK;
    if (distance >= POSITION_HALF) begin
      return HEAD_BEFORE;
    end
    if (distance <= window_before + window_after) begin
      return HEAD_INSIDE;
    end
    return HEAD_PAST;
  endfunction

  // d of a shot when shot_in takes it, which fixes the shot's pass
  function automatic int taken_distance(int column_position, int y, int window_before);
    int distance = (column_position - y + window_before) & POSITION_MASK;
    return (distance >= POSITION_HALF) ? distance - POSITION_RANGE : distance;
  endfunction

  // One step of the stage position, taken the shorter way round
  function automatic int position_step(int from, int to);
    int step = (to - from) & POSITION_MASK;
    return (step >= POSITION_HALF) ? step - POSITION_RANGE : step;
  endfunction

  // Trimming and overlap test of one input slot
  typedef enum logic [2:0] {
    SLOT_DISCARD,
    SLOT_FLUSH,
    SLOT_EMPTY,
    SLOT_SHOT,
    SLOT_OVERLAP
  } slot_kind_e;

  typedef struct packed {
    slot_kind_e kind;
    logic [4:0] column;
    column_record_t record;
    column_record_t upper;
  } trim_result_t;

  function automatic column_record_t placed_record(logic [63:0] slot, logic [22:0] character, int x, bit cut_side, int cut_width, int width);
    input_record_t record = slot;
    if (record.kind == KIND_CP) begin
      return cp_record(x, record.y, record.w[6:0], character[22:16], record.dose, cut_side, cut_width);
    end
    return vsb_record(x, record.y, width, record.h, record.dose);
  endfunction

  // The character argument is the table entry of a CP shot's character
  function automatic trim_result_t trim_record(herkimer_config settings, logic [63:0] slot, logic [22:0] character);
    input_record_t record = slot;
    trim_result_t result = '0;
    int column = int'(record.column);
    int x = int'($signed(record.x));
    bit cp = record.kind == KIND_CP;
    int width;
    int height;
    int low;
    int high;
    int start;
    int stop;

    result.column = record.column;
    if (record.kind == KIND_EMPTY || column >= COLUMNS) begin
      result.kind = SLOT_DISCARD;
      return result;
    end
    if (record.kind == KIND_FLUSH) begin
      result.kind = SLOT_FLUSH;
      return result;
    end

    width = cp ? int'(character[7:0]) : int'(record.w);
    height = cp ? int'(character[15:8]) : int'(record.h);
    if (width == 0 || (!cp && height == 0)) begin
      result.kind = SLOT_EMPTY;
      return result;
    end

    // Wholly inside the zone on the right or on the left
    if (column < COLUMNS - 1 && x >= settings.pitch[column] && x + width <= settings.field_width) begin
      result.kind = SLOT_OVERLAP;
      result.record = placed_record(slot, character, x, 1'b0, 0, width);
      result.upper = placed_record(slot, character, x - settings.pitch[column], 1'b0, 0, width);
      return result;
    end
    if (column > 0 && x >= 0 && x + width <= settings.field_width - settings.pitch[column - 1]) begin
      result.kind = SLOT_OVERLAP;
      result.column = 5'(column - 1);
      result.record = placed_record(slot, character, x + settings.pitch[column - 1], 1'b0, 0, width);
      result.upper = placed_record(slot, character, x, 1'b0, 0, width);
      return result;
    end

    // Clip to the column's window
    low = settings.window_low(column);
    high = settings.window_high(column);
    start = (x > low) ? x : low;
    stop = (x + width < high) ? x + width : high;
    if (stop <= start) begin
      result.kind = SLOT_EMPTY;
      return result;
    end
    result.kind = SLOT_SHOT;
    if (start > x) begin
      result.record = placed_record(slot, character, start, 1'b1, start - x, stop - start);
    end else begin
      result.record = placed_record(slot, character, start, 1'b0, x + width - stop, stop - start);
    end
    return result;
  endfunction

  // Merge rule: next joins held in x or in y
  function automatic bit merge_shots(column_record_t held, column_record_t next, int max_width, int max_height,
                                     output column_record_t merged);
    int held_width = int'(vsb_width(held));
    int held_height = int'(vsb_height(held));
    int next_width = int'(vsb_width(next));
    int next_height = int'(vsb_height(next));
    merged = held;
    if (held.cp || next.cp || held.dose != next.dose) begin
      return 1'b0;
    end
    if (int'(next.x) == int'(held.x) + held_width && next.y == held.y && next_height == held_height
        && held_width + next_width <= max_width) begin
      merged.shape[22:15] = 8'(held_width + next_width);
      return 1'b1;
    end
    if (int'(next.y) == ((int'(held.y) + held_height) & POSITION_MASK) && next.x == held.x && next_width == held_width
        && held_height + next_height <= max_height) begin
      merged.shape[14:7] = 8'(held_height + next_height);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // A merge that starts with part can still grow into whole
  function automatic bit merge_prefix(column_record_t part, column_record_t whole);
    return !part.cp && !whole.cp && part.x == whole.x && part.y == whole.y && part.dose == whole.dose
        && vsb_width(part) <= vsb_width(whole) && vsb_height(part) <= vsb_height(whole);
  endfunction

  // Expected shots and their accounting
  typedef enum logic [1:0] {
    SHOT_PENDING,
    SHOT_ISSUED,
    SHOT_LOGGED,
    SHOT_LOST
  } shot_state_e;

  typedef struct {
    bit flush;
    int lower;
    int upper;
    column_record_t lower_record;
    column_record_t upper_record;
    bit has_alternative;
    column_record_t lower_alternative;
    column_record_t upper_alternative;
    int required;
    int owner;
    shot_state_e state;
    bit merge_allowed;
    int max_width;
    int max_height;
    longint accept_cycle;
    longint offer_cycle;
  } expected_shot_t;

  // Predicts each column's shots from the accepted words and matches what the columns issue and log.
  // Freedoms: the column of an overlap shot (unless required), merges of consecutive abutting shots,
  // issue or miss, and log order between columns.
  class herkimer_scoreboard;
    herkimer_config settings;

    // Character table, with the entries that an AHB write is changing
    logic [22:0] table_entry [128];
    bit table_known [128];
    logic [22:0] table_next [128];
    bit table_changing [128];

    expected_shot_t shots[$];
    int column_list [COLUMNS][$];
    int transfer_front [COLUMNS];
    int open_front [COLUMNS];
    string error;

    // Events since the counters were last cleared
    int shots_in;
    int discards;
    int empties;
    int issued;
    int logged;
    int absorbed;
    int pending;
    int words;
    int issued_by_column [COLUMNS];
    int logged_by_column [COLUMNS];
    int merged_outputs;

    // Shot made from each slot of the last word, or -1
    int slot_shot [LANES];

    // Match details of the last transfer or log entry
    int last_first_shot;
    int last_chain_length;

    function new();
      settings = new();
      for (int index = 0; index < 128; index++) begin
        table_entry[index] = '0;
        table_known[index] = 1'b0;
        table_next[index] = '0;
        table_changing[index] = 1'b0;
      end
      clear_shots();
      clear_counts();
    endfunction

    function void clear_counts();
      shots_in = 0;
      discards = 0;
      empties = 0;
      issued = 0;
      logged = 0;
      absorbed = 0;
      words = 0;
      merged_outputs = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        issued_by_column[c] = 0;
        logged_by_column[c] = 0;
      end
    endfunction

    function void clear_shots();
      shots.delete();
      for (int c = 0; c < COLUMNS; c++) begin
        column_list[c].delete();
        transfer_front[c] = 0;
        open_front[c] = 0;
      end
      pending = 0;
    endfunction

    // Core reset: every shot in the block is lost, registers and counters return to reset
    function void core_reset();
      foreach (shots[id]) begin
        if (!shots[id].flush && shots[id].state == SHOT_PENDING) begin
          shots[id].state = SHOT_LOST;
        end
      end
      clear_shots();
      clear_counts();
      settings.reset();
    endfunction

    // Character table writes: old entry before the address phase, new one after the response
    function void table_write_start(int index, logic [22:0] entry);
      table_next[index] = entry;
      table_changing[index] = 1'b1;
    endfunction

    function void table_write_end(int index);
      table_entry[index] = table_next[index];
      table_known[index] = 1'b1;
      table_changing[index] = 1'b0;
    endfunction

    function void table_write_abandon(int index);
      table_changing[index] = 1'b0;
    endfunction

    // A table write answered ERROR because of a core reset may or may not have reached the table,
    // so the entry stays open until it is read back
    function void table_write_found(int index, logic [22:0] entry);
      table_entry[index] = entry;
      table_known[index] = 1'b1;
      table_changing[index] = 1'b0;
    endfunction

    // One word taken at shot_in. Its shots' passes were fixed in the cycle in which it was first
    // offered, which may lie well before the cycle that took it.
    function bit add_word(logic [255:0] data, longint cycle, longint offer_cycle);
      words++;
      for (int slot = 0; slot < LANES; slot++) begin
        int count = shots.size();
        slot_shot[slot] = -1;
        if (!add_slot(data[64*slot+:64], cycle, offer_cycle)) begin
          error = {$sformatf("word %0d slot %0d: ", words, slot), error};
          return 1'b0;
        end
        if (shots.size() > count && !shots[count].flush) begin
          slot_shot[slot] = count;
        end
      end
      return 1'b1;
    endfunction

    function bit add_slot(logic [63:0] slot, longint cycle, longint offer_cycle);
      input_record_t record = slot;
      logic [22:0] character = '0;
      trim_result_t result;
      trim_result_t alternative;
      bit has_alternative = 1'b0;
      expected_shot_t shot;
      int index = int'(record.w[6:0]);

      if (record.kind == KIND_CP && record.column < COLUMNS) begin
        if (!table_known[index] && !table_changing[index]) begin
          error = $sformatf("CP shot uses character %0d, which was never written", index);
          return 1'b0;
        end
        character = table_known[index] ? table_entry[index] : table_next[index];
        if (table_changing[index] && table_known[index]) begin
          has_alternative = 1'b1;
          alternative = trim_record(settings, slot, table_next[index]);
        end
      end
      result = trim_record(settings, slot, character);
      if (has_alternative && (alternative.kind != result.kind || alternative.column != result.column)) begin
        error = $sformatf("character %0d changes shape while CP shots use it", index);
        return 1'b0;
      end

      if ((record.kind == KIND_VSB || record.kind == KIND_CP) && record.column < COLUMNS) begin
        shots_in++;
      end

      case (result.kind)
        SLOT_DISCARD: begin
          discards++;
          return 1'b1;
        end
        SLOT_EMPTY: begin
          empties++;
          return 1'b1;
        end
        default: ;
      endcase

      shot.flush = result.kind == SLOT_FLUSH;
      shot.lower = int'(result.column);
      shot.upper = (result.kind == SLOT_OVERLAP) ? int'(result.column) + 1 : -1;
      shot.lower_record = result.record;
      shot.upper_record = result.upper;
      shot.has_alternative = has_alternative;
      shot.lower_alternative = has_alternative ? alternative.record : '0;
      shot.upper_alternative = has_alternative ? alternative.upper : '0;
      shot.required = -1;
      shot.owner = -1;
      shot.state = SHOT_PENDING;
      shot.merge_allowed = settings.merge_timeout != 0;
      shot.max_width = settings.max_width;
      shot.max_height = settings.max_height;
      shot.accept_cycle = cycle;
      shot.offer_cycle = offer_cycle;
      shots.push_back(shot);
      column_list[shot.lower].push_back(shots.size() - 1);
      if (shot.upper >= 0) begin
        column_list[shot.upper].push_back(shots.size() - 1);
      end
      if (!shot.flush) begin
        pending++;
      end
      return 1'b1;
    endfunction

    function bit available(int id, int column);
      return !shots[id].flush && shots[id].state == SHOT_PENDING && (shots[id].owner == -1 || shots[id].owner == column);
    endfunction

    function bit unresolved_overlap(int id);
      return shots[id].upper >= 0 && shots[id].owner == -1;
    endfunction

    function column_record_t record_in(int id, int column);
      return (column == shots[id].upper) ? shots[id].upper_record : shots[id].lower_record;
    endfunction

    function bit record_equal(int id, int column, column_record_t target);
      if (record_in(id, column) == target) begin
        return 1'b1;
      end
      if (!shots[id].has_alternative) begin
        return 1'b0;
      end
      return ((column == shots[id].upper) ? shots[id].upper_alternative : shots[id].lower_alternative) == target;
    endfunction

    // Try the target as the merge of this column's consecutive shots from list index start. Returns the
    // list index after the last shot used, or -1. Unresolved overlap shots that the chain passes over
    // must have gone to the other column.
    function int try_chain(int column, int start, column_record_t target, bit commit, shot_state_e final_state);
      int taken[$];
      int passed[$];
      int stop = -1;
      column_record_t merged;
      column_record_t next_record;
      column_record_t result;
      int first = column_list[column][start];

      taken.push_back(first);
      if (record_equal(first, column, target)) begin
        stop = start + 1;
      end else if (merge_prefix(record_in(first, column), target) && shots[first].merge_allowed) begin
        merged = record_in(first, column);
        for (int index = start + 1; index < column_list[column].size(); index++) begin
          int next = column_list[column][index];
          if (shots[next].flush) begin
            break;
          end
          if (!available(next, column)) begin
            if (shots[next].owner != column && shots[next].owner != -1) begin
              continue;
            end
            break;
          end
          next_record = record_in(next, column);
          if (shots[next].merge_allowed
              && merge_shots(merged, next_record, shots[next].max_width, shots[next].max_height, result)
              && merge_prefix(result, target)) begin
            merged = result;
            taken.push_back(next);
            if (merged == target) begin
              stop = index + 1;
              break;
            end
          end else if (unresolved_overlap(next)) begin
            passed.push_back(next);
          end else begin
            break;
          end
        end
      end

      if (stop < 0 || !commit) begin
        return stop;
      end

      foreach (taken[index]) begin
        int id = taken[index];
        if (shots[id].required >= 0 && shots[id].required != column) begin
          error = $sformatf("overlap shot %s went to column %0d, but column %0d had clearly less queued write time",
                            record_text(record_in(id, column)), column, shots[id].required);
          return -1;
        end
        shots[id].owner = column;
        shots[id].state = final_state;
        pending--;
      end
      foreach (passed[index]) begin
        int id = passed[index];
        shots[id].owner = (column == shots[id].lower) ? shots[id].upper : shots[id].lower;
      end
      last_first_shot = first;
      last_chain_length = taken.size();
      absorbed += taken.size() - 1;
      if (taken.size() > 1) begin
        merged_outputs++;
      end
      return stop;
    endfunction

    // A transfer at the column port
    function bit match_transfer(int column, column_record_t record);
      for (int index = transfer_front[column]; index < column_list[column].size(); index++) begin
        int id = column_list[column][index];
        int stop;
        if (!available(id, column)) begin
          continue;
        end
        stop = try_chain(column, index, record, 1'b0, SHOT_ISSUED);
        if (stop >= 0) begin
          void'(try_chain(column, index, record, 1'b1, SHOT_ISSUED));
          if (error != "") begin
            return 1'b0;
          end
          transfer_front[column] = stop;
          issued++;
          issued_by_column[column]++;
          return 1'b1;
        end
      end
      error = $sformatf("column %0d issued %s, which is no expected shot or merge of consecutive shots (next expected: %s)",
                        column, record_text(record), next_expected(column));
      return 1'b0;
    endfunction

    // A rewrite log entry: it starts at the oldest shot of the column not yet accounted for
    function bit match_log(int column, column_record_t record);
      int skipped[$];
      advance_open(column);
      for (int index = open_front[column]; index < column_list[column].size(); index++) begin
        int id = column_list[column][index];
        int stop;
        if (!available(id, column)) begin
          continue;
        end
        stop = try_chain(column, index, record, 1'b0, SHOT_LOGGED);
        if (stop >= 0) begin
          void'(try_chain(column, index, record, 1'b1, SHOT_LOGGED));
          if (error != "") begin
            return 1'b0;
          end
          foreach (skipped[position]) begin
            int other = skipped[position];
            shots[other].owner = (column == shots[other].lower) ? shots[other].upper : shots[other].lower;
          end
          if (stop > transfer_front[column]) begin
            transfer_front[column] = stop;
          end
          logged++;
          logged_by_column[column]++;
          return 1'b1;
        end
        if (!unresolved_overlap(id)) begin
          break;
        end
        skipped.push_back(id);
      end
      error = $sformatf("column %0d logged %s, but its oldest open shot is %s", column, record_text(record),
                        next_expected(column));
      return 1'b0;
    endfunction

    function void advance_open(int column);
      while (open_front[column] < column_list[column].size()
             && !available(column_list[column][open_front[column]], column)) begin
        open_front[column]++;
      end
    endfunction

    function string next_expected(int column);
      advance_open(column);
      if (open_front[column] >= column_list[column].size()) begin
        return "none";
      end
      return record_text(record_in(column_list[column][open_front[column]], column));
    endfunction

    // Oldest shot still open for the column, or -1
    function int head_shot(int column);
      advance_open(column);
      if (open_front[column] >= column_list[column].size()) begin
        return -1;
      end
      return column_list[column][open_front[column]];
    endfunction

    // Queued write time and shot count of a column when no merge or dispatch choice is open;
    // -1 when an unresolved overlap shot makes it unknown
    function int expected_queued_time(int column);
      int total = 0;
      foreach (column_list[column][index]) begin
        int id = column_list[column][index];
        if (!available(id, column)) begin
          continue;
        end
        if (unresolved_overlap(id)) begin
          return -1;
        end
        total += write_time(record_in(id, column));
      end
      return total;
    endfunction

    function int expected_shot_count(int column);
      int total = 0;
      foreach (column_list[column][index]) begin
        int id = column_list[column][index];
        if (available(id, column)) begin
          if (unresolved_overlap(id)) begin
            return -1;
          end
          total++;
        end
      end
      return total;
    endfunction

    // Every shot was issued or logged exactly once
    function bit all_accounted();
      foreach (shots[id]) begin
        if (!shots[id].flush && shots[id].state == SHOT_PENDING) begin
          error = $sformatf("shot for column %0d%s (%s) was neither issued nor logged", shots[id].lower,
                            (shots[id].upper >= 0) ? $sformatf(" or %0d", shots[id].upper) : "",
                            record_text(shots[id].lower_record));
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction
  endclass

endpackage
