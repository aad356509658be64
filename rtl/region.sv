// Four columns behind one regional clock gate. The enable register beside the gate stays set
// while anything is bound for the region, a register access needs it, or any column still holds a
// shot, a pulse or a raised col_valid, so no gated flop stops with a pulse in it. Reset forces the
// enable on, and the port handshakes are forced inactive for as long as reset is asserted. The
// ports take the reset from a stage of their own (port_reset), which asserts and releases with the
// region's reset but drives only the eight port gates.
module region
  import herkimer_pkg::*;
#(
  parameter int REGION = 0
) (
  input  logic clk,
  input  logic reset,
  input  logic port_reset,
  input  logic scan_en,
  input  logic inbound,
  input  logic register_wake,

  input  logic [3:0] xbar_valid,
  input  logic [3:0][1:0] xbar_slot,
  input  xbar_entry_t [LANES-1:0] xbar_bus,
  input  row_stamp_t xbar_stamp,
  output logic [3:0] xbar_credit,
  output logic [3:0][RELEASE_BITS-1:0] write_time_release,

  input  logic [19:0] stage_position,
  input  logic [LAP_BITS-1:0] stage_lap,
  input  logic position_valid,
  input  logic [19:0] window_before,
  input  logic [19:0] window_after,
  input  logic [7:0] max_width,
  input  logic [7:0] max_height,
  input  logic [7:0] merge_timeout,
  input  logic [3:0] offset_write,
  input  logic [19:0] offset_data,
  output logic [3:0][19:0] col_offset,

  output logic [3:0] miss_valid,
  output column_record_t [3:0] miss_record,
  output logic [3:0][19:0] miss_position,
  input  logic [3:0] miss_taken,

  output logic [255:0] col_shot,
  output logic [3:0] col_valid,
  input  logic [3:0] col_ready,
  output logic [3:0] col_blank,

  output logic [3:0][LEVEL_BITS-1:0] queue_level,
  output logic idle,
  output logic [3:0] count_merged,
  output logic [3:0] count_issued,
  output logic [3:0] count_missed
);

  // Gated clock
  logic gated_clk;
  logic [3:0] column_busy;

  region_enable u_enable (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .wake(inbound || register_wake || (|column_busy)),
    .gated_clk(gated_clk)
  );

  // Distribution register. It is on the gated clock, which is safe because a region gates only
  // when it holds no shot and wakes two edges before its first entry, so a stale position never
  // reaches a compare.
  logic [19:0] local_position;
  logic [LAP_BITS-1:0] local_lap;
  logic local_position_valid;

  always_ff @(posedge gated_clk) begin
    local_position <= stage_position;
    local_lap <= stage_lap;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      local_position_valid <= 1'b0;
    end else begin
      local_position_valid <= position_valid;
    end
  end

  // Row stamp beside the columns' entry registers, loaded on the same edges, so that each column
  // places its arrived shot's window in the merge stage with short wires. Placing it from the row
  // bus directly would put the compares behind the slot select at the end of wires across the die.
  row_stamp_t arrived_stamp;

  always_ff @(posedge gated_clk) begin
    arrived_stamp <= xbar_stamp;
  end

  // Local copies of the aperture and merge timeout fields. The register file lies across the die,
  // and every column's merge unit uses these fields in the cycle of the compare, so one tree from
  // the register file to all sixteen columns set the slowest path of the block (run signoff_6).
  // They change only while the block is idle, and the copies take them on the first gated edge,
  // two edges before a region's first entry can reach a merge compare.
  logic [7:0] local_max_width;
  logic [7:0] local_max_height;
  logic [7:0] local_merge_timeout;

  always_ff @(posedge gated_clk) begin
    local_max_width <= max_width;
    local_max_height <= max_height;
    local_merge_timeout <= merge_timeout;
  end

  // The window fields get local copies for the same reason: each deadline unit adds them to its
  // column offset on every edge, and the path from the register file through one tree to all
  // sixteen deadline units was the slowest once the aperture fields had their copies (run
  // route_session_1). The bases then follow a new window one edge later, still well before a
  // shot that arrives after a wake reaches the head.
  logic [19:0] local_window_before;
  logic [19:0] local_window_after;

  always_ff @(posedge gated_clk) begin
    local_window_before <= window_before;
    local_window_after <= window_after;
  end

  // Columns
  logic [3:0] column_empty;
  column_record_t [3:0] shot;
  logic [3:0] shot_valid;
  logic [3:0] shot_blank;

  for (genvar index = 0; index < 4; index++) begin : g_column
    column u_column (
      .clk(gated_clk),
      .reset(reset),
      .xbar_valid(xbar_valid[index]),
      .xbar_slot(xbar_slot[index]),
      .xbar_bus(xbar_bus),
      .arrived_stamp(arrived_stamp),
      .xbar_credit(xbar_credit[index]),
      .write_time_release(write_time_release[index]),
      .position(local_position),
      .position_lap(local_lap),
      .position_valid(local_position_valid),
      .window_before(local_window_before),
      .window_after(local_window_after),
      .max_width(local_max_width),
      .max_height(local_max_height),
      .merge_timeout(local_merge_timeout),
      .offset_write(offset_write[index]),
      .offset_data(offset_data),
      .col_offset(col_offset[index]),
      .miss_valid(miss_valid[index]),
      .miss_record(miss_record[index]),
      .miss_position(miss_position[index]),
      .miss_taken(miss_taken[index]),
      .col_shot(shot[index]),
      .col_valid(shot_valid[index]),
      .col_ready(col_ready[index]),
      .col_blank(shot_blank[index]),
      .queue_level(queue_level[index]),
      .empty(column_empty[index]),
      .busy(column_busy[index]),
      .count_merged(count_merged[index]),
      .count_issued(count_issued[index]),
      .count_missed(count_missed[index])
    );
  end

  // Column ports
  assign col_shot = shot;
  assign col_valid = shot_valid & ~{4{port_reset}};
  assign col_blank = shot_blank | {4{port_reset}};
  assign idle = &column_empty;

endmodule
