// Input register, merger lanes, dispatcher and crossbar centre
//
// We take one 256-bit word per cycle, expand CP shots from each lane's own
// character table, trim every shot to its column's window and give each
// overlap shot to the neighbour with less queued write time. Everything from
// the input register to the dispatcher moves in lockstep under one registered
// stall, raised when the crossbar centre will hold two words, when a word has
// more than one overlap shot left, and for the cycle of a table access.
//
// Each word carries the stage position and pass of the cycle in which it was first offered, and
// that stamp rides with the word to the row buses, from which each column places the windows of
// its records.
module front_end
  import herkimer_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic [255:0] shot_in_data,
  input  logic shot_in_valid,
  output logic shot_in_ready,

  input  logic [11:0] field_width,
  input  logic [COLUMNS-2:0][11:0] pitch,
  input  word_stamp_t stage_stamp,
  input  logic stage_started,

  input  logic table_request,
  input  logic table_write,
  input  logic [1:0] table_copy,
  input  logic [6:0] table_index,
  input  logic [31:0] table_wdata,
  output logic table_done,
  output logic [31:0] table_rdata,

  output logic [COLUMNS-1:0] xbar_valid,
  output logic [COLUMNS-1:0][1:0] xbar_slot,
  output xbar_entry_t [1:0][LANES-1:0] xbar_bus,
  output row_stamp_t [1:0] xbar_stamp,
  input  logic [COLUMNS-1:0] xbar_credit,
  input  logic [COLUMNS-1:0][RELEASE_BITS-1:0] write_time_release,
  output logic [REGIONS-1:0] region_inbound,

  output logic [COLUMNS-1:0][QUEUED_TIME_BITS-1:0] queued_time,
  output logic idle,
  output logic [2:0] count_shots_in,
  output logic [2:0] count_discard,
  output logic [2:0] count_empty
);

  // Global stall
  logic stall;
  logic stall_next;
  logic centre_full;
  logic overlap_stall;
  logic table_stall;

  assign stall_next = centre_full | overlap_stall | table_stall;

  always_ff @(posedge clk) begin
    if (reset) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  // Input register
  logic [255:0] input_word;
  logic [LANES-1:0][COLUMNS-1:0] input_column_select;
  word_stamp_t input_stamp;
  logic input_valid;
  logic input_take;

  shot_input u_shot_input (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .stall(stall),
    .stall_next(stall_next),
    .shot_in_data(shot_in_data),
    .shot_in_valid(shot_in_valid),
    .shot_in_ready(shot_in_ready),
    .stage_stamp(stage_stamp),
    .stage_started(stage_started),
    .word(input_word),
    .word_column_select(input_column_select),
    .word_stamp(input_stamp),
    .word_valid(input_valid),
    .take(input_take)
  );

  // Lane stage flags
  logic lookup_valid;
  logic expanded_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      expanded_valid <= 1'b0;
    end else if (!stall) begin
      lookup_valid <= input_valid;
      expanded_valid <= lookup_valid;
    end
  end

  // Word stamp, moving with the word
  word_stamp_t lookup_stamp;
  word_stamp_t expanded_stamp;
  word_stamp_t trim_stamp;

  always_ff @(posedge clk) begin
    if (!stall) begin
      lookup_stamp <= input_stamp;
      expanded_stamp <= lookup_stamp;
    end
    if (!stall && expanded_valid) begin
      trim_stamp <= expanded_stamp;
    end
  end

  // Character table port
  typedef enum logic [2:0] {
    TABLE_IDLE,
    TABLE_ACCESS,
    TABLE_CAPTURE,
    TABLE_DONE,
    TABLE_RELEASE
  } table_state_t;

  table_state_t table_state;
  logic [LANES-1:0][31:0] lane_read_data;

  // The grant stalls the access cycle, so no record leaves the input register
  // without its table read
  assign table_stall = (table_state == TABLE_IDLE) & table_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_state <= TABLE_IDLE;
    end else begin
      case (table_state)
        TABLE_IDLE: begin
          if (table_request) begin
            table_state <= TABLE_ACCESS;
          end
        end
        TABLE_ACCESS: begin
          table_state <= TABLE_CAPTURE;
        end
        TABLE_CAPTURE: begin
          table_state <= TABLE_DONE;
        end
        TABLE_DONE: begin
          table_state <= TABLE_RELEASE;
        end
        default: begin
          if (!table_request) begin
            table_state <= TABLE_IDLE;
          end
        end
      endcase
    end
  end

  logic table_clk;

  clock_gate u_table_gate (
    .clk(clk),
    .enable(table_state == TABLE_CAPTURE),
    .test_enable(scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_rdata <= table_write ? 32'd0 : lane_read_data[table_copy];
  end

  assign table_done = table_state == TABLE_DONE;

  // Merger lanes
  logic [LANES-1:0][1:0] kind;
  logic [LANES-1:0][3:0] column;
  logic [LANES-1:0][19:0] y;
  logic [LANES-1:0][7:0] height;
  logic [LANES-1:0][7:0] dose;
  logic [LANES-1:0][6:0] character;
  logic [LANES-1:0][6:0] adder;
  logic [LANES-1:0][WRITE_TIME_BITS-1:0] write_time;

  logic [LANES-1:0][1:0] lookup_kind;
  logic [LANES-1:0] lookup_column_ok;
  logic [LANES-1:0][12:0] lookup_x;
  logic [LANES-1:0] lookup_cp;
  logic [LANES-1:0] lookup_flat;
  logic [LANES-1:0][7:0] lookup_width;
  logic [COLUMNS-2:0][11:0] stitch;
  logic [COLUMNS-2:0][11:0] zone_end;

  logic [LANES-1:0] shot_seen;
  logic [LANES-1:0] discarded;
  logic [LANES-1:0] emptied;
  logic [LANES-1:0][COLUMNS-1:0] kept_column;
  logic [LANES-1:0] overlap;
  logic [LANES-1:0][3:0] zone;

  logic [LANES-1:0] trim_send;
  logic [LANES-1:0] trim_overlap;
  logic [LANES-1:0] trim_flush;
  logic [LANES-1:0][3:0] trim_column;
  column_record_t [LANES-1:0] trim_record;
  logic [LANES-1:0][11:0] trim_x_upper;
  logic [LANES-1:0][WRITE_TIME_BITS-1:0] trim_write_time;

  stitch_lines u_stitch_lines (
    .clk(clk),
    .scan_en(scan_en),
    .refresh(input_take & !input_valid),
    .field_width(field_width),
    .pitch(pitch),
    .stitch(stitch),
    .zone_end(zone_end)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cp_expand u_cp_expand (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .stall(stall),
      .in_valid(input_valid),
      .in_record(input_word[64*lane+:64]),
      .lookup_valid(lookup_valid),
      .lookup_kind(lookup_kind[lane]),
      .lookup_cp(lookup_cp[lane]),
      .lookup_flat(lookup_flat[lane]),
      .lookup_column_ok(lookup_column_ok[lane]),
      .lookup_x(lookup_x[lane]),
      .lookup_width(lookup_width[lane]),
      .table_enable((table_state == TABLE_ACCESS) & (table_write | (table_copy == 2'(lane)))),
      .table_write(table_write),
      .table_index(table_index),
      .table_wdata(table_wdata[22:0]),
      .table_read_data(lane_read_data[lane]),
      .kind(kind[lane]),
      .column(column[lane]),
      .y(y[lane]),
      .height(height[lane]),
      .dose(dose[lane]),
      .character(character[lane]),
      .adder(adder[lane]),
      .write_time(write_time[lane])
    );

    stitch_trim u_stitch_trim (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .stall(stall),
      .input_valid(input_valid),
      .input_column_select(input_column_select[lane]),
      .lookup_valid(lookup_valid),
      .lookup_kind(lookup_kind[lane]),
      .lookup_cp(lookup_cp[lane]),
      .lookup_flat(lookup_flat[lane]),
      .lookup_column_ok(lookup_column_ok[lane]),
      .lookup_x(lookup_x[lane]),
      .lookup_width(lookup_width[lane]),
      .in_valid(expanded_valid),
      .kind(kind[lane]),
      .column(column[lane]),
      .y(y[lane]),
      .height(height[lane]),
      .dose(dose[lane]),
      .character(character[lane]),
      .adder(adder[lane]),
      .write_time(write_time[lane]),
      .field_width(field_width),
      .pitch(pitch),
      .stitch(stitch),
      .zone_end(zone_end),
      .shot_seen(shot_seen[lane]),
      .discarded(discarded[lane]),
      .emptied(emptied[lane]),
      .kept_column(kept_column[lane]),
      .overlap(overlap[lane]),
      .zone(zone[lane]),
      .out_send(trim_send[lane]),
      .out_overlap(trim_overlap[lane]),
      .out_flush(trim_flush[lane]),
      .out_column(trim_column[lane]),
      .out_record(trim_record[lane]),
      .out_x_upper(trim_x_upper[lane]),
      .out_write_time(trim_write_time[lane])
    );
  end

  // Record counts, one report per word
  function automatic logic [2:0] lane_count(logic [LANES-1:0] flags);
    logic [2:0] total;
    total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total += 3'(flags[lane]);
    end
    return total;
  endfunction

  always_ff @(posedge clk) begin
    if (reset || stall) begin
      count_shots_in <= '0;
      count_discard <= '0;
      count_empty <= '0;
    end else begin
      count_shots_in <= lane_count(shot_seen);
      count_discard <= lane_count(discarded);
      count_empty <= lane_count(emptied);
    end
  end

  // Dispatch
  logic [LANES-1:0] dispatch_valid;
  logic [LANES-1:0][3:0] dispatch_column;
  xbar_entry_t [LANES-1:0] dispatch_entry;
  word_stamp_t dispatch_stamp;
  logic [REGIONS-1:0] dispatch_inbound;
  logic dispatch_busy;

  dispatcher u_dispatcher (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .stall(stall),
    .stall_next(stall_next),
    .in_valid(expanded_valid),
    .in_kept_column(kept_column),
    .in_overlap(overlap),
    .in_zone(zone),
    .in_write_time(write_time),
    .trim_send(trim_send),
    .trim_overlap(trim_overlap),
    .trim_flush(trim_flush),
    .trim_column(trim_column),
    .trim_record(trim_record),
    .trim_x_upper(trim_x_upper),
    .trim_write_time(trim_write_time),
    .trim_stamp(trim_stamp),
    .write_time_release(write_time_release),
    .queued_time(queued_time),
    .overlap_stall(overlap_stall),
    .out_valid(dispatch_valid),
    .out_column(dispatch_column),
    .out_entry(dispatch_entry),
    .out_stamp(dispatch_stamp),
    .inbound(dispatch_inbound),
    .busy(dispatch_busy)
  );

  // Crossbar
  logic [LANES-1:0] send;
  logic [LANES-1:0][3:0] head_column;
  xbar_entry_t [LANES-1:0] head_entry;
  word_stamp_t head_stamp;
  logic [1:0] row_active;
  logic [REGIONS-1:0] centre_inbound;
  logic [REGIONS-1:0] row_inbound;
  logic centre_busy;

  crossbar_centre u_crossbar_centre (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .stall(stall),
    .in_valid(dispatch_valid),
    .in_column(dispatch_column),
    .in_entry(dispatch_entry),
    .in_stamp(dispatch_stamp),
    .xbar_credit(xbar_credit),
    .full(centre_full),
    .send(send),
    .head_column(head_column),
    .head_entry(head_entry),
    .head_stamp(head_stamp),
    .row_active(row_active),
    .inbound(centre_inbound),
    .busy(centre_busy)
  );

  row_bus u_row_bus (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .send(send),
    .head_column(head_column),
    .head_entry(head_entry),
    .head_stamp(head_stamp),
    .row_active(row_active),
    .xbar_valid(xbar_valid),
    .xbar_slot(xbar_slot),
    .xbar_bus(xbar_bus),
    .xbar_stamp(xbar_stamp),
    .inbound(row_inbound)
  );

  assign region_inbound = dispatch_inbound | centre_inbound | row_inbound;

  // Idle once no record is left anywhere in the front end
  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= !(input_take | input_valid | lookup_valid | expanded_valid | dispatch_busy | centre_busy | (|xbar_valid));
    end
  end

endmodule
