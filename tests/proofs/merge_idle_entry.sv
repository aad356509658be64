// Merge stage against a second copy that sees other entry data and row stamp in every cycle without
// entry_valid
module merge_idle_entry
  import herkimer_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [7:0] max_width,
  input  logic [7:0] max_height,
  input  logic [7:0] merge_timeout,
  input  logic entry_valid,
  input  logic [1:0] entry_flush,
  input  column_record_t [1:0] entry_record,
  input  logic [1:0][WRITE_TIME_BITS-1:0] entry_time,
  input  row_stamp_t [1:0] entry_stamp,
  input  logic [19:0] low_base,
  input  logic staging_full,
  output logic differ
);

  logic [1:0] push_valid;
  column_record_t [1:0] push_record;
  logic [1:0][LAP_BITS-1:0] push_lap;
  logic [1:0] push_below_base;
  logic [1:0] absorbed;
  logic [1:0][WRITE_TIME_BITS-1:0] absorbed_time;
  logic [1:0] entry_retired;
  logic [1:0] holding;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic flush;
    column_record_t record;
    logic [WRITE_TIME_BITS-1:0] write_time;
    row_stamp_t stamp;
    row_stamp_t arrived_stamp;

    assign flush = entry_valid ? entry_flush[0] : entry_flush[copy];
    assign record = entry_valid ? entry_record[0] : entry_record[copy];
    assign write_time = entry_valid ? entry_time[0] : entry_time[copy];
    assign stamp = entry_valid ? entry_stamp[0] : entry_stamp[copy];

    // The region's stamp register, loaded with the entry register
    always_ff @(posedge clk) begin
      arrived_stamp <= stamp;
    end

    shot_merge u_merge (
      .clk(clk),
      .reset(reset),
      .max_width(max_width),
      .max_height(max_height),
      .merge_timeout(merge_timeout),
      .entry_valid(entry_valid),
      .entry_flush(flush),
      .entry_record(record),
      .entry_time(write_time),
      .arrived_stamp(arrived_stamp),
      .low_base(low_base),
      .staging_full(staging_full),
      .push_valid(push_valid[copy]),
      .push_record(push_record[copy]),
      .push_lap(push_lap[copy]),
      .push_below_base(push_below_base[copy]),
      .absorbed(absorbed[copy]),
      .absorbed_time(absorbed_time[copy]),
      .entry_retired(entry_retired[copy]),
      .holding(holding[copy])
    );
  end

  // The column adds absorbed_time to its write-time release only with absorbed.
  assign differ = push_valid[0] != push_valid[1]
               || push_record[0] != push_record[1]
               || push_lap[0] != push_lap[1]
               || push_below_base[0] != push_below_base[1]
               || absorbed[0] != absorbed[1]
               || (absorbed[0] && absorbed_time[0] != absorbed_time[1])
               || entry_retired[0] != entry_retired[1]
               || holding[0] != holding[1];

endmodule
