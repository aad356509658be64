// Merge stage against its copy that loads the held fields on a flush too
module merge_flush_load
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
  input  row_stamp_t entry_stamp,
  input  logic [19:0] low_base,
  input  logic staging_full,
  output logic differ
);

  // The region's stamp register, loaded with the entry register
  row_stamp_t arrived_stamp;

  always_ff @(posedge clk) begin
    arrived_stamp <= entry_stamp;
  end

  logic [1:0] push_valid;
  column_record_t [1:0] push_record;
  logic [1:0][LAP_BITS-1:0] push_lap;
  logic [1:0] push_below_base;
  logic [1:0] absorbed;
  logic [1:0][WRITE_TIME_BITS-1:0] absorbed_time;
  logic [1:0] entry_retired;
  logic [1:0] holding;

  shot_merge u_intact (
    .clk(clk),
    .reset(reset),
    .max_width(max_width),
    .max_height(max_height),
    .merge_timeout(merge_timeout),
    .entry_valid(entry_valid),
    .entry_flush(entry_flush),
    .entry_record(entry_record),
    .entry_time(entry_time),
    .arrived_stamp(arrived_stamp),
    .low_base(low_base),
    .staging_full(staging_full),
    .push_valid(push_valid[0]),
    .push_record(push_record[0]),
    .push_lap(push_lap[0]),
    .push_below_base(push_below_base[0]),
    .absorbed(absorbed[0]),
    .absorbed_time(absorbed_time[0]),
    .entry_retired(entry_retired[0]),
    .holding(holding[0])
  );

  shot_merge_flush_load u_mutant (
    .clk(clk),
    .reset(reset),
    .max_width(max_width),
    .max_height(max_height),
    .merge_timeout(merge_timeout),
    .entry_valid(entry_valid),
    .entry_flush(entry_flush),
    .entry_record(entry_record),
    .entry_time(entry_time),
    .arrived_stamp(arrived_stamp),
    .low_base(low_base),
    .staging_full(staging_full),
    .push_valid(push_valid[1]),
    .push_record(push_record[1]),
    .push_lap(push_lap[1]),
    .push_below_base(push_below_base[1]),
    .absorbed(absorbed[1]),
    .absorbed_time(absorbed_time[1]),
    .entry_retired(entry_retired[1]),
    .holding(holding[1])
  );

  // The pushed record and its pass count only with push_valid; the column queue keeps them only then.
  assign differ = push_valid[0] != push_valid[1]
               || (push_valid[0] && (push_record[0] != push_record[1] || push_lap[0] != push_lap[1]))
               || (push_valid[0] && push_below_base[0] != push_below_base[1])
               || absorbed[0] != absorbed[1]
               || absorbed_time[0] != absorbed_time[1]
               || entry_retired[0] != entry_retired[1]
               || holding[0] != holding[1];

endmodule
