// Stitch-line trimming for one lane
//
// A shot wholly inside one of its column's zones is an overlap shot, which we
// pass on uncut with its x in the coordinates of both columns of the zone. Any
// other shot is clipped to its column's window, and a shot with nothing left
// is dropped. The work runs beside the lane's expansion: the column's edges
// are selected while the record waits in the input register, the room from x
// to each edge is compared with the width as the table data arrive, and the
// trimming cycle itself only assembles the record.
module stitch_trim
  import herkimer_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic stall,

  input  logic input_valid,
  input  logic [COLUMNS-1:0] input_column_select,

  input  logic lookup_valid,
  input  logic [1:0] lookup_kind,
  input  logic lookup_cp,
  input  logic lookup_flat,
  input  logic lookup_column_ok,
  input  logic signed [12:0] lookup_x,
  input  logic [7:0] lookup_width,

  input  logic in_valid,
  input  logic [1:0] kind,
  input  logic [3:0] column,
  input  logic [19:0] y,
  input  logic [7:0] height,
  input  logic [7:0] dose,
  input  logic [6:0] character,
  input  logic [6:0] adder,
  input  logic [WRITE_TIME_BITS-1:0] write_time,

  input  logic [11:0] field_width,
  input  logic [COLUMNS-2:0][11:0] pitch,
  input  logic [COLUMNS-2:0][11:0] stitch,
  input  logic [COLUMNS-2:0][11:0] zone_end,

  output logic shot_seen,
  output logic discarded,
  output logic emptied,
  output logic [COLUMNS-1:0] kept_column,
  output logic overlap,
  output logic [3:0] zone,

  output logic out_send,
  output logic out_overlap,
  output logic out_flush,
  output logic [3:0] out_column,
  output column_record_t out_record,
  output logic [11:0] out_x_upper,
  output logic [WRITE_TIME_BITS-1:0] out_write_time
);

  // The register file lies across the die from the lanes, and the width is
  // compared in the same cycle as the table data, so each lane keeps its own
  // registered copy. The register only changes while the block is idle.
  logic [11:0] field_width_copy;

  always_ff @(posedge clk) begin
    field_width_copy <= field_width;
  end

  // Edges of every column, indexed by column
  logic [COLUMNS-1:0][12:0] zone_start_of;
  logic [COLUMNS-1:0][11:0] left_pitch_of;
  logic [COLUMNS-1:0][11:0] left_end_of;
  logic [COLUMNS-1:0][11:0] window_high_of;

  // Column 0 has no left zone, so its zone end and left pitch read 0. The last
  // column has no right zone, so its zone starts at 4096, beyond any x.
  for (genvar index = 0; index < COLUMNS; index++) begin : g_edges
    if (index == 0) begin : g_first
      assign left_pitch_of[index] = '0;
      assign left_end_of[index] = '0;
    end else begin : g_left
      assign left_pitch_of[index] = pitch[index-1];
      assign left_end_of[index] = zone_end[index-1];
    end

    if (index == COLUMNS - 1) begin : g_last
      assign zone_start_of[index] = 13'h1000;
      assign window_high_of[index] = field_width_copy;
    end else begin : g_right
      assign zone_start_of[index] = {1'b0, pitch[index]};
      assign window_high_of[index] = stitch[index];
    end
  end

  // Edge select for the record in the input register
  logic [12:0] zone_start;
  logic [11:0] left_pitch;
  logic [11:0] left_end;
  logic [11:0] window_high;
  logic [12:0] zone_start_next;
  logic [11:0] left_pitch_next;
  logic [11:0] left_end_next;
  logic [11:0] window_high_next;
  logic [COLUMNS-1:0] lookup_column_select;
  logic edge_clk;

  always_comb begin
    zone_start_next = '0;
    left_pitch_next = '0;
    left_end_next = '0;
    window_high_next = '0;
    for (int index = 0; index < COLUMNS; index++) begin
      zone_start_next |= zone_start_of[index] & {13{input_column_select[index]}};
      left_pitch_next |= left_pitch_of[index] & {12{input_column_select[index]}};
      left_end_next |= left_end_of[index] & {12{input_column_select[index]}};
      window_high_next |= window_high_of[index] & {12{input_column_select[index]}};
    end
  end

  clock_gate u_edge_gate (
    .clk(clk),
    .enable(!stall & input_valid),
    .test_enable(scan_en),
    .gated_clk(edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    zone_start <= zone_start_next;
    left_pitch <= left_pitch_next;
    left_end <= left_end_next;
    window_high <= window_high_next;
    lookup_column_select <= input_column_select;
  end

  // Kind and column checks
  logic is_vsb;
  logic is_cp;
  logic column_ok;
  logic shot;
  logic zero_size;

  assign is_vsb = lookup_kind == KIND_VSB;
  assign is_cp = lookup_kind == KIND_CP;
  assign column_ok = lookup_column_ok;
  assign shot = lookup_valid & (is_vsb | is_cp) & column_ok;
  assign zero_size = lookup_cp ? (lookup_width == 8'd0) : lookup_flat;

  // Room from x to each edge; the shot ends at or before an edge when the
  // room is at least its width
  logic [11:0] window_low;
  logic signed [13:0] x_wide;
  logic signed [13:0] field_room;
  logic signed [13:0] left_room;
  logic signed [13:0] low_room;
  logic signed [13:0] high_room;

  function automatic logic fits(logic signed [13:0] room, logic [7:0] span);
    return !room[13] & ((room[12:8] != 5'd0) | (room[7:0] >= span));
  endfunction

  assign window_low = {1'b0, left_end[11:1]};
  assign x_wide = {lookup_x[12], lookup_x};
  assign field_room = $signed({2'b00, field_width_copy}) - x_wide;
  assign left_room = $signed({2'b00, left_end}) - x_wide;
  assign low_room = $signed({2'b00, window_low}) - x_wide;
  assign high_room = $signed({2'b00, window_high}) - x_wide;

  // Zone tests
  logic in_right;
  logic in_left;
  logic in_zone;

  assign in_right = (x_wide >= $signed({1'b0, zone_start})) & fits(field_room, lookup_width);
  assign in_left = !lookup_x[12] & fits(left_room, lookup_width) & !in_right;
  assign in_zone = in_right | in_left;

  // Window clip
  logic clip_low;
  logic clip_high;
  logic nothing_left;

  assign clip_low = !low_room[13] & (low_room != 14'd0);
  assign clip_high = !fits(high_room, lookup_width);
  assign nothing_left = fits(low_room, lookup_width) | high_room[13] | (high_room == 14'd0);

  // Trim decision, registered beside the expanded record
  logic kept;
  logic kept_next;
  logic overlap_next;
  logic flush;
  logic [11:0] start;
  logic [11:0] x_lower;
  logic [11:0] x_upper;
  logic [11:0] start_next;
  logic [11:0] x_lower_next;
  logic [11:0] x_upper_next;
  logic [7:0] full_width;
  logic [7:0] low_gap;
  logic [7:0] high_gap;
  logic cut_low;
  logic cut_high;
  logic lower_tag;
  logic decision_clk;

  assign overlap_next = shot & !zero_size & in_zone;
  assign kept_next = shot & !zero_size & !in_zone & !nothing_left;
  assign start_next = clip_low ? window_low : lookup_x[11:0];
  assign x_lower_next = in_left ? lookup_x[11:0] + left_pitch : lookup_x[11:0];
  assign x_upper_next = in_right ? lookup_x[11:0] - zone_start[11:0] : lookup_x[11:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      shot_seen <= 1'b0;
      discarded <= 1'b0;
      emptied <= 1'b0;
      kept <= 1'b0;
      kept_column <= '0;
      overlap <= 1'b0;
      flush <= 1'b0;
    end else if (!stall) begin
      shot_seen <= shot;
      discarded <= lookup_valid & ((lookup_kind == KIND_EMPTY) | !column_ok);
      emptied <= shot & !overlap_next & !kept_next;
      kept <= kept_next;
      kept_column <= kept_next ? lookup_column_select : '0;
      overlap <= overlap_next;
      flush <= lookup_valid & (lookup_kind == KIND_FLUSH) & column_ok;
    end
  end

  clock_gate u_decision_gate (
    .clk(clk),
    .enable(!stall & lookup_valid),
    .test_enable(scan_en),
    .gated_clk(decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    start <= start_next;
    x_lower <= x_lower_next;
    x_upper <= x_upper_next;
    full_width <= lookup_width;
    low_gap <= low_room[7:0];
    high_gap <= high_room[7:0];
    cut_low <= clip_low;
    cut_high <= clip_high;
    lower_tag <= in_left;
  end

  // Clipped width and cut; every one is below 256, so 8-bit differences
  // are enough
  logic [7:0] clipped_width;
  logic [7:0] cut;

  always_comb begin
    if (cut_low) begin
      clipped_width = full_width - low_gap;
      cut = low_gap;
    end else if (cut_high) begin
      clipped_width = high_gap;
      cut = full_width - high_gap;
    end else begin
      clipped_width = full_width;
      cut = 8'd0;
    end
  end

  // Column record: an overlap shot is uncut and in the lower column's
  // coordinates
  column_record_t record;

  always_comb begin
    record.cp = kind == KIND_CP;
    record.y = y;
    record.x = overlap ? x_lower : start;
    record.dose = dose;
    if (kind == KIND_CP) begin
      record.shape = {character, adder, overlap ? 9'd0 : {cut_low, cut}};
    end else begin
      record.shape = {overlap ? full_width : clipped_width, height, 7'd0};
    end
  end

  // Lower column of an overlap shot's zone, and otherwise the shot's own
  assign zone = (overlap & lower_tag) ? column - 4'd1 : column;

  // Trim register
  logic trim_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_send <= 1'b0;
      out_overlap <= 1'b0;
    end else if (!stall) begin
      out_send <= overlap | kept | flush;
      out_overlap <= overlap;
    end
  end

  clock_gate u_trim_gate (
    .clk(clk),
    .enable(!stall & in_valid),
    .test_enable(scan_en),
    .gated_clk(trim_clk)
  );

  always_ff @(posedge trim_clk) begin
    out_flush <= flush;
    out_column <= zone;
    out_record <= record;
    out_x_upper <= x_upper;
    out_write_time <= write_time;
  end

endmodule
