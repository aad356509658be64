// Column deadline unit. As a shot enters the head buffer we give it the window bounds
// lo = y - WINDOW_BEFORE - COL_OFFSET and hi = lo + WINDOW_BEFORE + WINDOW_AFTER, and the pass of
// the stage in which lo lies, so each cycle only compares the registered position and its pass with
// them and d counts on past 2^20 instead of wrapping round. A shot from staging brings the pass that
// the column gave it as it entered the merge stage. One from the queue memory takes the pass that
// puts lo nearest to the lo of the shot ahead of it, or the pass after that when the queue says so. Both head entries are judged every cycle and col_ready only picks between
// them at the port registers, so the second head shot follows a transfer without a gap. A shot
// found past its window in either entry keeps a mark until it leaves, and a marked head moves to
// the pending-miss register.
module deadline_unit
  import herkimer_pkg::*;
#(
  parameter int TAG_BITS = 42 + WRITE_TIME_BITS + LAP_BITS
) (
  input  logic clk,
  input  logic reset,

  input  logic [19:0] position,
  input  logic [LAP_BITS-1:0] position_lap,
  input  logic position_valid,
  input  logic [19:0] window_before,
  input  logic [19:0] window_after,

  input  logic offset_write,
  input  logic [19:0] offset_data,
  output logic [19:0] offset,
  output logic [19:0] low_base,

  input  column_record_t fill_record,
  input  logic [LAP_BITS-1:0] fill_lap,
  input  logic fill_memory,
  input  logic fill_next_pass,
  output logic [TAG_BITS-1:0] fill_tag,

  input  logic fill_valid,
  input  logic [1:0] head_count,
  input  logic head_first,
  input  column_record_t [HEAD_DEPTH-1:0] slot_record,
  input  logic [HEAD_DEPTH-1:0][TAG_BITS-1:0] slot_tag,
  output logic pop,

  output column_record_t shot,
  output logic valid,
  input  logic ready,
  output logic blank,

  output logic transfer,
  output logic late_move,
  output logic [WRITE_TIME_BITS-1:0] shot_time,
  output logic [WRITE_TIME_BITS-1:0] late_time,

  output logic miss_valid,
  output column_record_t miss_record,
  output logic [19:0] miss_position,
  input  logic miss_taken
);

  typedef struct packed {
    logic [19:0] low;
    logic [19:0] high;
    logic wraps;
    logic below_base;
    logic [WRITE_TIME_BITS-1:0] write_time;
    logic [LAP_BITS-1:0] lap;
  } head_tag_t;

  // Column offset and window bases
  logic [19:0] high_base;
  logic bases_wrap;

  always_ff @(posedge clk) begin
    if (reset) begin
      offset <= '0;
    end else if (offset_write) begin
      offset <= offset_data;
    end
  end

  // Refreshed on every edge. Offsets and windows change only while the column is empty, and a
  // shot needs several edges to reach the head after a wake, so every bound uses current values.
  always_ff @(posedge clk) begin
    low_base <= window_before + offset;
    high_base <= offset - window_after;
    bases_wrap <= low_base < high_base;
  end

  // Window bounds of the shot entering the head. The window wraps past 2^20 exactly when
  // high - low, taken from the two borrows and the bases, comes out negative.
  logic [20:0] low_difference;
  logic [20:0] high_difference;
  head_tag_t new_tag;

  assign low_difference = {1'b0, fill_record.y} - {1'b0, low_base};
  assign high_difference = {1'b0, fill_record.y} - {1'b0, high_base};

  // Window state of both head slots
  head_tag_t [HEAD_DEPTH-1:0] tag;

  // Slot that a fill lands in. The other slot holds the shot ahead in queue order: the head, or the
  // head that has just left.
  logic fill_slot;
  head_tag_t ahead_tag;
  logic [LAP_BITS-1:0] chained_lap;

  assign fill_slot = head_first ^ head_count[0];
  assign ahead_tag = slot_tag[!fill_slot];

  // The step is taken from the two records, so that it runs beside lo. The queue checks every shot
  // that it writes to the memory with the same rule.
  assign chained_lap = chained_lap_of(ahead_tag.lap, slot_record[!fill_slot].y, ahead_tag.below_base, fill_record.y,
                                      low_difference[20]);

  assign new_tag.low = low_difference[19:0];
  assign new_tag.high = high_difference[19:0];
  assign new_tag.wraps = high_difference[20] ? low_difference[20] && bases_wrap : low_difference[20] || bases_wrap;
  assign new_tag.below_base = low_difference[20];
  assign new_tag.write_time = write_time_of(fill_record);
  assign new_tag.lap = fill_memory ? chained_lap + LAP_BITS'(fill_next_pass) : fill_lap;
  assign fill_tag = new_tag;

  logic [HEAD_DEPTH-1:0] low_half;
  logic [HEAD_DEPTH-1:0] past_low;
  logic [HEAD_DEPTH-1:0] past_high;
  logic [HEAD_DEPTH-1:0] in_window;
  logic [HEAD_DEPTH-1:0][LAP_BITS-1:0] lap_difference;
  logic [HEAD_DEPTH-1:0] same_lap;
  logic [HEAD_DEPTH-1:0] next_lap;
  logic [HEAD_DEPTH-1:0] ahead_of;
  logic [HEAD_DEPTH-1:0] past;

  // For a window that wraps past 2^20 the two bound tests flip, hence the XOR with wraps, which
  // gives d <= W for d modulo 2^20. The passes place d itself: below 0 when the position is in an
  // earlier pass than lo, or in lo's pass and below lo; within one revolution of lo when it is in
  // lo's pass at or above lo, or in the next pass below lo; further on beyond it. The window test
  // selects on past_low last, as the modulo test alone did.
  for (genvar slot = 0; slot < HEAD_DEPTH; slot++) begin : g_window
    assign tag[slot] = slot_tag[slot];
    assign low_half[slot] = position[18:0] >= tag[slot].low[18:0];
    assign past_low[slot] = position[19] == tag[slot].low[19] ? low_half[slot] : position[19];
    assign past_high[slot] = position > tag[slot].high;
    assign lap_difference[slot] = position_lap - tag[slot].lap;
    assign same_lap[slot] = lap_difference[slot] == '0;
    assign next_lap[slot] = lap_difference[slot] == LAP_BITS'(1);
    assign ahead_of[slot] = lap_difference[slot][LAP_BITS-1] || (same_lap[slot] && !past_low[slot]);
    assign in_window[slot] = past_low[slot] ? same_lap[slot] && !(past_high[slot] ^ tag[slot].wraps)
                                            : next_lap[slot] && (past_high[slot] ^ tag[slot].wraps);
    assign past[slot] = !ahead_of[slot] && !in_window[slot];
  end

  // Past marks, one per slot, so that a mark moves with its shot when the head pointer does
  logic [HEAD_DEPTH-1:0] mark;
  logic [HEAD_DEPTH-1:0] mark_next;
  logic [HEAD_DEPTH-1:0][19:0] mark_position;
  logic [19:0] column_position;

  assign column_position = position + offset;

  for (genvar slot = 0; slot < HEAD_DEPTH; slot++) begin : g_mark
    assign mark_next[slot] = !(fill_valid && fill_slot == 1'(slot))
                             && (mark[slot] || (position_valid && past[slot]));

    always_ff @(posedge clk) begin
      if (reset) begin
        mark[slot] <= 1'b0;
      end else begin
        mark[slot] <= mark_next[slot];
      end
    end

    always_ff @(posedge clk) begin
      if (!mark[slot]) begin
        mark_position[slot] <= column_position;
      end
    end
  end

  // Head and next shot, in queue order
  logic [HEAD_DEPTH-1:0] head_valid;
  column_record_t [HEAD_DEPTH-1:0] head_record;
  logic [HEAD_DEPTH-1:0][WRITE_TIME_BITS-1:0] head_time;
  logic [HEAD_DEPTH-1:0] head_inside;
  logic [HEAD_DEPTH-1:0] head_marked;

  assign head_valid[0] = head_count != 2'd0;
  assign head_valid[1] = head_count[1];

  for (genvar rank = 0; rank < HEAD_DEPTH; rank++) begin : g_rank
    assign head_record[rank] = slot_record[head_first ^ 1'(rank)];
    assign head_time[rank] = tag[head_first ^ 1'(rank)].write_time;
    assign head_inside[rank] = in_window[head_first ^ 1'(rank)];
    assign head_marked[rank] = mark[head_first ^ 1'(rank)];
  end

  // Late flag: the mark of the slot that is the head after the edge, in a register of its own so
  // that the late move, which steers the port registers' inputs, still comes straight from flops.
  logic late;

  always_ff @(posedge clk) begin
    if (reset) begin
      late <= 1'b0;
    end else if (pop) begin
      late <= head_valid[1] && mark_next[!head_first];
    end else begin
      late <= head_valid[0] && mark_next[head_first];
    end
  end

  assign late_move = late && position_valid && !miss_valid;

  // Port registers
  // Every value that the port registers load is formed from registers and the position compare
  // only; ready arrives late in the cycle from the column's port and only selects between the
  // two candidates, in a level of its own (ready_select).
  logic offer_first;
  logic offer_second;
  logic hold_valid;
  column_record_t hold_shot;
  logic [WRITE_TIME_BITS-1:0] hold_time;

  assign pop = transfer || late_move;

  assign offer_first = head_valid[0] && position_valid && head_inside[0] && !late;
  assign offer_second = head_valid[1] && position_valid && head_inside[1] && !head_marked[1];

  // The late move comes from registers, so it is resolved ahead of ready.
  assign hold_valid = late_move ? offer_second : offer_first;
  assign hold_shot = late_move ? head_record[1] : head_record[0];
  assign hold_time = late_move ? head_time[1] : head_time[0];

  // The port registers' next values after a transfer and without one
  localparam int PORT_BITS = 2 + $bits(column_record_t) + WRITE_TIME_BITS;
  logic next_valid;
  logic next_blank;
  column_record_t next_shot;
  logic [WRITE_TIME_BITS-1:0] next_time;
  column_record_t shot_after_transfer;
  column_record_t shot_held;

  assign shot_after_transfer = offer_second ? head_record[1] : '0;
  assign shot_held = hold_valid ? hold_shot : '0;

  ready_select #(.WIDTH(PORT_BITS)) u_ready_select (
    .valid(valid),
    .ready(ready),
    .after_transfer({offer_second, !offer_second, shot_after_transfer, head_time[1]}),
    .held({hold_valid, !hold_valid, shot_held, hold_time}),
    .transfer(transfer),
    .next({next_valid, next_blank, next_shot, next_time})
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
      blank <= 1'b1;
      shot <= '0;
    end else begin
      valid <= next_valid;
      blank <= next_blank;
      shot <= next_shot;
    end
  end

  always_ff @(posedge clk) begin
    shot_time <= next_time;
  end

  assign late_time = head_time[0];

  // Pending-miss register
  always_ff @(posedge clk) begin
    if (reset) begin
      miss_valid <= 1'b0;
    end else if (late_move) begin
      miss_valid <= 1'b1;
    end else if (miss_taken) begin
      miss_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (late_move) begin
      miss_record <= head_record[0];
      miss_position <= mark_position[head_first];
    end
  end

endmodule
