// Column merge stage. The crossbar entry is registered and then compared with the held shot, and
// an abutting VSB shot of equal dose that still fits the aperture is joined into it. Every other
// record passes through the hold register, so at most one shot enters staging per cycle. CP shots,
// and every shot while MERGE_TIMEOUT is 0, are marked not mergeable there and leave on the next edge.
// A shot that enters the hold register gets the pass of its window start lo = y - low_base, the one
// that puts lo nearest to the position at which its word was offered, and a merged shot keeps the
// held shot's y and with it the pass of its window.
module shot_merge
  import herkimer_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic [7:0] max_width,
  input  logic [7:0] max_height,
  input  logic [7:0] merge_timeout,

  input  logic entry_valid,
  input  logic entry_flush,
  input  column_record_t entry_record,
  input  logic [WRITE_TIME_BITS-1:0] entry_time,
  input  row_stamp_t arrived_stamp,
  input  logic [19:0] low_base,

  input  logic staging_full,
  output logic push_valid,
  output column_record_t push_record,
  output logic [LAP_BITS-1:0] push_lap,
  output logic push_below_base,

  output logic absorbed,
  output logic [WRITE_TIME_BITS-1:0] absorbed_time,
  output logic entry_retired,
  output logic holding
);

  // Entry register
  logic arrived;
  logic arrived_flush;
  column_record_t next;
  logic [WRITE_TIME_BITS-1:0] next_time;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrived <= 1'b0;
    end else begin
      arrived <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrived_flush <= entry_flush;
    next <= entry_record;
    next_time <= entry_time;
  end

  // Pass of the arrived shot. arrived_stamp is its word's row stamp, registered by the region on the
  // edge that loads the entry register. A window start lo = y - low_base (modulo 2^20) above the
  // stamp's opposite position takes the stamp's above pass.
  //
  // lo is above the opposite position when excess = y - low_base - opposite - 1 is at least 0, or at
  // least -2^20 when y - low_base wraps. excess is written as a carry-save sum beside the compare of
  // y with low_base, so the test takes one carry chain. A subtraction followed by a compare, or the
  // same sum written with plain adders, synthesized 50 to 70 ps slower.
  logic below_base;
  logic [21:0] y_wide;
  logic [21:0] base_inverse;
  logic [21:0] opposite_inverse;
  logic [21:0] partial_sum;
  logic [21:0] partial_carry;
  logic [21:0] excess;
  logic start_above;
  logic [LAP_BITS-1:0] next_lap;

  assign below_base = next.y < low_base;
  assign y_wide = {2'b00, next.y};
  assign base_inverse = ~{2'b00, low_base};
  assign opposite_inverse = ~{2'b00, arrived_stamp.opposite};
  assign partial_sum = y_wide ^ base_inverse ^ opposite_inverse;
  assign partial_carry = {(y_wide[20:0] & base_inverse[20:0]) | (y_wide[20:0] & opposite_inverse[20:0]) | (base_inverse[20:0] & opposite_inverse[20:0]), 1'b1};
  assign excess = partial_sum + partial_carry;
  assign start_above = below_base ? !(excess[21] && !excess[20]) : !excess[21];
  assign next_lap = start_above ? arrived_stamp.lap_above : arrived_stamp.lap_below;

  // Held shot, with its far edges and the aperture room left
  logic held_valid;
  logic held_mergeable;
  column_record_t held;
  logic [LAP_BITS-1:0] held_lap;
  logic held_below_base;
  logic [12:0] held_right;
  logic [19:0] held_top;
  logic [7:0] room_width;
  logic [7:0] room_height;
  logic [MERGE_TIMER_BITS-1:0] idle_cycles;

  logic [7:0] next_width;
  logic [7:0] next_height;
  logic next_mergeable;

  assign next_width = vsb_width(next);
  assign next_height = vsb_height(next);
  assign next_mergeable = !next.cp && merge_timeout != 8'd0;

  // Abutting tests
  logic same_kind;
  logic merge_x;
  logic merge_y;
  logic merge;

  assign same_kind = arrived && !arrived_flush && held_valid && held_mergeable && next_mergeable && next.dose == held.dose;

  assign merge_x = same_kind
                && {1'b0, next.x} == held_right
                && next.y == held.y
                && next_height == vsb_height(held)
                && next_width <= room_width;

  assign merge_y = same_kind
                && next.y == held_top
                && next.x == held.x
                && next_width == vsb_width(held)
                && next_height <= room_height;

  assign merge = merge_x || merge_y;

  // Release decisions
  logic load;
  logic flush;
  logic expired;

  assign load = arrived && !arrived_flush && !merge;
  assign flush = arrived && arrived_flush;

  // A 9-bit compare, so that a timeout of 0 also expires at once
  assign expired = !held_mergeable || {1'b0, idle_cycles} + 9'd1 >= {1'b0, merge_timeout};

  always_comb begin
    if (!held_valid) begin
      push_valid = 1'b0;
    end else if (arrived) begin
      push_valid = !merge;
    end else begin
      push_valid = expired && !staging_full;
    end
  end

  assign push_record = held;
  assign push_lap = held_lap;
  assign push_below_base = held_below_base;

  // Hold register
  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (load) begin
      held_valid <= 1'b1;
    end else if (flush || push_valid) begin
      held_valid <= 1'b0;
    end
  end

  // An x merge leaves y, h and dose as they are and a y merge leaves x, w and dose, so those fields
  // reload from every arrival. Only the summed size and the kept edge wait for the merge decision.
  always_ff @(posedge clk) begin
    if (arrived && !arrived_flush) begin
      held.cp <= next.cp;
      held.dose <= next.dose;
      held.shape[6:0] <= next.shape[6:0];
      held_mergeable <= next_mergeable;
      held_right <= {1'b0, next.x} + {5'b0, next_width};
      held_top <= next.y + {12'b0, next_height};

      if (merge_x) begin
        held.shape[22:15] <= vsb_width(held) + next_width;
        room_width <= room_width - next_width;
      end else begin
        held.x <= next.x;
        held.shape[22:15] <= next.shape[22:15];
        room_width <= max_width > next_width ? max_width - next_width : 8'd0;
      end

      if (merge_y) begin
        held.shape[14:7] <= vsb_height(held) + next_height;
        room_height <= room_height - next_height;
      end else begin
        held.y <= next.y;
        held.shape[14:7] <= next.shape[14:7];
        room_height <= max_height > next_height ? max_height - next_height : 8'd0;
      end

      if (!merge) begin
        held_lap <= next_lap;
        held_below_base <= below_base;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || arrived) begin
      idle_cycles <= '0;
    end else if (held_valid && idle_cycles != '1) begin
      idle_cycles <= idle_cycles + 1'b1;
    end
  end

  assign absorbed = merge;
  assign absorbed_time = next_time;
  assign entry_retired = merge || flush;
  assign holding = arrived || held_valid;

endmodule
