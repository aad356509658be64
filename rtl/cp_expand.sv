// One merger lane: character table lookup and record expansion
//
// A CP record reads its character from the lane's own table copy in its first
// cycle in the input register, or in the next one when a control access holds
// the port. The table data are valid only in the cycle after the read, so we
// keep them in registers that the stall does not hold, one beside the input
// register and one beside the lookup register, until the record is expanded.
// A table write that starts after a record was taken therefore cannot change it.
module cp_expand
  import herkimer_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic stall,

  input  logic in_valid,
  input  input_record_t in_record,
  input  logic lookup_valid,
  output logic [1:0] lookup_kind,
  output logic lookup_cp,
  output logic lookup_flat,
  output logic lookup_column_ok,
  output logic signed [12:0] lookup_x,
  output logic [7:0] lookup_width,

  input  logic table_enable,
  input  logic table_write,
  input  logic [6:0] table_index,
  input  logic [22:0] table_wdata,
  output logic [31:0] table_read_data,

  output logic [1:0] kind,
  output logic [3:0] column,
  output logic [19:0] y,
  output logic [7:0] height,
  output logic [7:0] dose,
  output logic [6:0] character,
  output logic [6:0] adder,
  output logic [WRITE_TIME_BITS-1:0] write_time
);

  logic lane_read;
  logic input_read;
  logic read_fresh;
  logic input_fresh;
  logic [63:0] read_data;
  input_record_t lookup_record;
  char_entry_t input_entry;
  char_entry_t held_entry;
  char_entry_t entry;
  logic lookup_clk;
  logic input_capture_clk;
  logic capture_clk;
  logic expand_clk;

  // Table port, shared with control accesses. A record reads once, in the first
  // cycle in which the access leaves the port free.
  assign lane_read = in_valid & (in_record.kind == KIND_CP) & !in_record.column[4] & !input_read & !table_enable;

  char_table_ram u_table (
    .clk(clk),
    .enable(lane_read | table_enable),
    .write(table_enable & table_write),
    .address(table_enable ? table_index : in_record.w[6:0]),
    .write_data({41'b0, table_wdata}),
    .read_data(read_data)
  );

  assign table_read_data = read_data[31:0];

  // Read state of the input and lookup records
  always_ff @(posedge clk) begin
    if (reset) begin
      input_read <= 1'b0;
      read_fresh <= 1'b0;
      input_fresh <= 1'b0;
    end else begin
      input_read <= stall & (input_read | lane_read);
      read_fresh <= lane_read & !stall;
      input_fresh <= lane_read & stall;
    end
  end

  // Entry of a record read while it waits in the input register
  clock_gate u_input_capture_gate (
    .clk(clk),
    .enable(input_fresh),
    .test_enable(scan_en),
    .gated_clk(input_capture_clk)
  );

  always_ff @(posedge input_capture_clk) begin
    input_entry <= read_data[22:0];
  end

  // Lookup register
  clock_gate u_lookup_gate (
    .clk(clk),
    .enable(!stall & in_valid),
    .test_enable(scan_en),
    .gated_clk(lookup_clk)
  );

  // The CP flag and the zero size of a VSB shot get their own flops, because
  // the width selects and the empty test hang on them
  always_ff @(posedge lookup_clk) begin
    lookup_record <= in_record;
    lookup_cp <= in_record.kind == KIND_CP;
    lookup_flat <= (in_record.kind == KIND_VSB) & ((in_record.w == 8'd0) | (in_record.h == 8'd0));
  end

  // Entry of the lookup record, captured in the cycle after its read whatever
  // the stall. A record that was read while it waited brings its entry along as
  // it moves in, straight from the macro when the read was in the cycle before.
  clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_fresh | (input_read & !stall)),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    held_entry <= (input_read & !input_fresh) ? input_entry : read_data[22:0];
  end

  // The table data come straight from the macro in the cycle after a read made
  // as the record moved in, and from the capture register otherwise
  assign entry = read_fresh ? read_data[22:0] : held_entry;

  // Expanded record
  logic [7:0] shot_width;
  logic [6:0] shot_adder;

  assign shot_width = lookup_cp ? entry.width : lookup_record.w;
  assign shot_adder = lookup_cp ? entry.adder : 7'd0;
  assign lookup_kind = lookup_record.kind;
  assign lookup_column_ok = !lookup_record.column[4];
  assign lookup_x = lookup_record.x;
  assign lookup_width = shot_width;

  clock_gate u_expand_gate (
    .clk(clk),
    .enable(!stall & lookup_valid),
    .test_enable(scan_en),
    .gated_clk(expand_clk)
  );

  always_ff @(posedge expand_clk) begin
    kind <= lookup_record.kind;
    column <= lookup_record.column[3:0];
    y <= lookup_record.y;
    height <= lookup_cp ? entry.height : lookup_record.h;
    dose <= lookup_record.dose;
    character <= lookup_record.w[6:0];
    adder <= shot_adder;
    write_time <= {1'b0, lookup_record.dose} + {2'b00, shot_adder};
  end

endmodule
