package herkimer_pkg;

  // Size
  localparam int COLUMNS = 16;
  localparam int LANES = 4;
  localparam int REGIONS = COLUMNS / 4;
  localparam int ROW_COLUMNS = COLUMNS / 2;
  localparam int COLUMN_BITS = 5;
  localparam int LOG_DEPTH = 32;

  // Column buffering
  localparam int STAGING_DEPTH = 5;
  localparam int QUEUE_WORDS = 256;
  localparam int HEAD_DEPTH = 2;
  localparam int XBAR_CREDITS = STAGING_DEPTH + 1;

  // Field widths
  localparam int Y_BITS = 20;
  localparam int X_BITS = 12;
  localparam int DOSE_BITS = 8;
  localparam int WRITE_TIME_BITS = 9;
  localparam int RELEASE_BITS = 11;
  localparam int QUEUED_TIME_BITS = 18;
  localparam int LEVEL_BITS = 9;
  localparam int MERGE_TIMER_BITS = 8;

  // Stage passes: the block counts how often the 20-bit position wraps, and each shot carries the
  // low bits of the pass in which its window starts, so that d keeps counting past 2^20.
  localparam int LAP_BITS = 8;

  // Input record kinds
  localparam logic [1:0] KIND_VSB = 2'd0;
  localparam logic [1:0] KIND_CP = 2'd1;
  localparam logic [1:0] KIND_FLUSH = 2'd2;
  localparam logic [1:0] KIND_EMPTY = 2'd3;

  // Input record, one slot of shot_in_data
  typedef struct packed {
    logic [1:0] kind;
    logic [4:0] column;
    logic [19:0] y;
    logic signed [12:0] x;
    logic [7:0] w;
    logic [7:0] h;
    logic [7:0] dose;
  } input_record_t;

  // Column record, as seen at col_shot
  typedef struct packed {
    logic cp;
    logic [19:0] y;
    logic [11:0] x;
    logic [7:0] dose;
    logic [22:0] shape;
  } column_record_t;

  // Crossbar bus entry: a column record, or a flush for the column
  typedef struct packed {
    logic flush;
    column_record_t record;
    logic [WRITE_TIME_BITS-1:0] write_time;
  } xbar_entry_t;

  // Stage position and pass at which a word was offered
  typedef struct packed {
    logic [LAP_BITS-1:0] lap;
    logic [19:0] position;
  } word_stamp_t;

  // The stamp on the row buses: the position half a revolution from the stamp's, and the passes
  // of a window start above and below that position, so that a column only compares and selects
  typedef struct packed {
    logic [19:0] opposite;
    logic [LAP_BITS-1:0] lap_above;
    logic [LAP_BITS-1:0] lap_below;
  } row_stamp_t;

  // Character table entry, low bits of the table word
  typedef struct packed {
    logic [6:0] adder;
    logic [7:0] height;
    logic [7:0] width;
  } char_entry_t;

  // Rewrite log entry
  typedef struct packed {
    column_record_t record;
    logic [4:0] column;
    logic [19:0] position;
  } log_entry_t;

  // VSB shape fields
  function automatic logic [7:0] vsb_width(column_record_t record);
    return record.shape[22:15];
  endfunction

  function automatic logic [7:0] vsb_height(column_record_t record);
    return record.shape[14:7];
  endfunction

  // CP shape fields
  function automatic logic [6:0] cp_character(column_record_t record);
    return record.shape[22:16];
  endfunction

  function automatic logic [6:0] cp_adder(column_record_t record);
    return record.shape[15:9];
  endfunction

  function automatic logic [WRITE_TIME_BITS-1:0] write_time_of(column_record_t record);
    return {1'b0, record.dose} + (record.cp ? {2'b00, record.shape[15:9]} : '0);
  endfunction

  // Pass of a shot's window start lo = y - low_base, taken from the shot ahead of it in its column so
  // that lo lies within -2^19 to 2^19 - 1 counts of that shot's lo. below_base says y < low_base,
  // where lo wraps. lo - ahead lo is y - ahead y modulo 2^20, a step back from 2^19 up. lo lies below
  // ahead lo when y < ahead y and both wrap alike, or when only the ahead lo wraps.
  function automatic logic [LAP_BITS-1:0] chained_lap_of(logic [LAP_BITS-1:0] ahead_lap, logic [19:0] ahead_y,
                                                         logic ahead_below_base, logic [19:0] y, logic below_base);
    logic [20:0] step;
    logic below;

    step = {1'b0, y} - {1'b0, ahead_y};
    below = below_base == ahead_below_base ? step[20] : !below_base;

    // A step forward to a lower lo enters the next pass, a step back to a higher lo the one before
    if (!step[19] && below) begin
      return ahead_lap + 1'b1;
    end
    if (step[19] && !below) begin
      return ahead_lap - 1'b1;
    end
    return ahead_lap;
  endfunction

endpackage
