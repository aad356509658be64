// One writer column: merge stage, queue and deadline unit, with the column's registered pulses
module column
  import herkimer_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic xbar_valid,
  input  logic [1:0] xbar_slot,
  input  xbar_entry_t [LANES-1:0] xbar_bus,
  input  row_stamp_t arrived_stamp,
  output logic xbar_credit,
  output logic [RELEASE_BITS-1:0] write_time_release,

  input  logic [19:0] position,
  input  logic [LAP_BITS-1:0] position_lap,
  input  logic position_valid,
  input  logic [19:0] window_before,
  input  logic [19:0] window_after,
  input  logic [7:0] max_width,
  input  logic [7:0] max_height,
  input  logic [7:0] merge_timeout,
  input  logic offset_write,
  input  logic [19:0] offset_data,
  output logic [19:0] col_offset,

  output logic miss_valid,
  output column_record_t miss_record,
  output logic [19:0] miss_position,
  input  logic miss_taken,

  output column_record_t col_shot,
  output logic col_valid,
  input  logic col_ready,
  output logic col_blank,

  output logic [LEVEL_BITS-1:0] queue_level,
  output logic empty,
  output logic busy,
  output logic count_merged,
  output logic count_issued,
  output logic count_missed
);

  // Crossbar entry for this column
  xbar_entry_t entry;

  assign entry = xbar_bus[xbar_slot];

  // Merge stage
  logic [19:0] low_base;
  logic staging_full;
  logic staging_pop;
  logic push_valid;
  column_record_t push_record;
  logic [LAP_BITS-1:0] push_lap;
  logic push_below_base;
  logic absorbed;
  logic [WRITE_TIME_BITS-1:0] absorbed_time;
  logic entry_retired;
  logic holding;

  shot_merge u_merge (
    .clk(clk),
    .reset(reset),
    .max_width(max_width),
    .max_height(max_height),
    .merge_timeout(merge_timeout),
    .entry_valid(xbar_valid),
    .entry_flush(entry.flush),
    .entry_record(entry.record),
    .entry_time(entry.write_time),
    .arrived_stamp(arrived_stamp),
    .low_base(low_base),
    .staging_full(staging_full),
    .push_valid(push_valid),
    .push_record(push_record),
    .push_lap(push_lap),
    .push_below_base(push_below_base),
    .absorbed(absorbed),
    .absorbed_time(absorbed_time),
    .entry_retired(entry_retired),
    .holding(holding)
  );

  // Queue
  localparam int TAG_BITS = 42 + WRITE_TIME_BITS + LAP_BITS;

  column_record_t fill_record;
  logic [LAP_BITS-1:0] fill_lap;
  logic fill_memory;
  logic fill_next_pass;
  logic fill_valid;
  logic [TAG_BITS-1:0] fill_tag;
  logic [1:0] head_count;
  logic head_first;
  column_record_t [HEAD_DEPTH-1:0] slot_record;
  logic [HEAD_DEPTH-1:0][TAG_BITS-1:0] slot_tag;
  logic pop;
  logic queue_empty;

  column_queue #(.TAG_BITS(TAG_BITS)) u_queue (
    .clk(clk),
    .reset(reset),
    .push_valid(push_valid),
    .push_record(push_record),
    .push_lap(push_lap),
    .push_below_base(push_below_base),
    .staging_full(staging_full),
    .staging_pop(staging_pop),
    .fill_record(fill_record),
    .fill_lap(fill_lap),
    .fill_memory(fill_memory),
    .fill_next_pass(fill_next_pass),
    .fill_valid(fill_valid),
    .fill_tag(fill_tag),
    .head_count(head_count),
    .head_first(head_first),
    .slot_record(slot_record),
    .slot_tag(slot_tag),
    .pop(pop),
    .head_offered(col_valid),
    .level(queue_level),
    .empty(queue_empty)
  );

  // Deadline unit and port
  logic transfer;
  logic late_move;
  logic [WRITE_TIME_BITS-1:0] shot_time;
  logic [WRITE_TIME_BITS-1:0] late_time;

  deadline_unit #(.TAG_BITS(TAG_BITS)) u_deadline (
    .clk(clk),
    .reset(reset),
    .position(position),
    .position_lap(position_lap),
    .position_valid(position_valid),
    .window_before(window_before),
    .window_after(window_after),
    .offset_write(offset_write),
    .offset_data(offset_data),
    .offset(col_offset),
    .low_base(low_base),
    .fill_record(fill_record),
    .fill_lap(fill_lap),
    .fill_memory(fill_memory),
    .fill_next_pass(fill_next_pass),
    .fill_tag(fill_tag),
    .fill_valid(fill_valid),
    .head_count(head_count),
    .head_first(head_first),
    .slot_record(slot_record),
    .slot_tag(slot_tag),
    .pop(pop),
    .shot(col_shot),
    .valid(col_valid),
    .ready(col_ready),
    .blank(col_blank),
    .transfer(transfer),
    .late_move(late_move),
    .shot_time(shot_time),
    .late_time(late_time),
    .miss_valid(miss_valid),
    .miss_record(miss_record),
    .miss_position(miss_position),
    .miss_taken(miss_taken)
  );

  // A merge or flush and a staging pop can free two entries in one cycle, while the port returns
  // one credit per cycle, so the difference is owed here.
  logic [2:0] credits_owed;
  logic [2:0] credits_queue;
  logic [2:0] credits_due;

  assign credits_queue = credits_owed + 3'(staging_pop);
  assign credits_due = entry_retired ? credits_queue + 3'd1 : credits_queue;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_owed <= '0;
      xbar_credit <= 1'b0;
    end else begin
      credits_owed <= credits_due - 3'(credits_due != 3'd0);
      xbar_credit <= credits_due != 3'd0;
    end
  end

  // Write time leaving the column, with the sums formed ahead of the merge decision and ready
  logic [RELEASE_BITS-1:0] late_part;
  logic [RELEASE_BITS-1:0] stay_sum;
  logic [RELEASE_BITS-1:0] transfer_sum;
  logic [RELEASE_BITS-1:0] release_stay;
  logic [RELEASE_BITS-1:0] release_transfer;

  assign late_part = late_move ? RELEASE_BITS'(late_time) : '0;
  assign stay_sum = late_part + RELEASE_BITS'(absorbed_time);
  assign transfer_sum = RELEASE_BITS'(shot_time) + RELEASE_BITS'(absorbed_time);
  assign release_stay = absorbed ? stay_sum : late_part;
  assign release_transfer = absorbed ? transfer_sum : RELEASE_BITS'(shot_time);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_time_release <= '0;
      count_merged <= 1'b0;
      count_issued <= 1'b0;
      count_missed <= 1'b0;
    end else begin
      write_time_release <= transfer ? release_transfer : release_stay;
      count_merged <= absorbed;
      count_issued <= transfer;
      count_missed <= late_move;
    end
  end

  // Occupancy
  logic pulses;

  assign pulses = xbar_credit || credits_owed != 3'd0 || write_time_release != '0 || count_merged || count_issued || count_missed;
  assign empty = !holding && queue_empty && !miss_valid;
  assign busy = !empty || col_valid || pulses || offset_write;

endmodule
