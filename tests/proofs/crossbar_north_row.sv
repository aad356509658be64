// Crossbar centre and row buses against the copy whose north row register loads on every edge
module crossbar_north_row
  import herkimer_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic stall,
  input  logic [LANES-1:0] in_valid,
  input  logic [LANES-1:0][3:0] in_column,
  input  xbar_entry_t [LANES-1:0] in_entry,
  input  word_stamp_t in_stamp,
  input  logic [COLUMNS-1:0] xbar_credit,
  output logic differ
);

  logic [1:0] full;
  logic [1:0][LANES-1:0] send;
  logic [1:0][LANES-1:0][3:0] head_column;
  xbar_entry_t [1:0][LANES-1:0] head_entry;
  word_stamp_t [1:0] head_stamp;
  logic [1:0][1:0] row_active;
  logic [1:0][REGIONS-1:0] centre_inbound;
  logic [1:0] busy;
  logic [1:0][COLUMNS-1:0] xbar_valid;
  logic [1:0][COLUMNS-1:0][1:0] xbar_slot;
  xbar_entry_t [1:0][1:0][LANES-1:0] xbar_bus;
  row_stamp_t [1:0][1:0] xbar_stamp;
  logic [1:0][REGIONS-1:0] row_inbound;

  crossbar_centre u_intact_centre (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .stall(stall),
    .in_valid(in_valid),
    .in_column(in_column),
    .in_entry(in_entry),
    .in_stamp(in_stamp),
    .xbar_credit(xbar_credit),
    .full(full[0]),
    .send(send[0]),
    .head_column(head_column[0]),
    .head_entry(head_entry[0]),
    .head_stamp(head_stamp[0]),
    .row_active(row_active[0]),
    .inbound(centre_inbound[0]),
    .busy(busy[0])
  );

  crossbar_centre_north_row u_mutant_centre (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .stall(stall),
    .in_valid(in_valid),
    .in_column(in_column),
    .in_entry(in_entry),
    .in_stamp(in_stamp),
    .xbar_credit(xbar_credit),
    .full(full[1]),
    .send(send[1]),
    .head_column(head_column[1]),
    .head_entry(head_entry[1]),
    .head_stamp(head_stamp[1]),
    .row_active(row_active[1]),
    .inbound(centre_inbound[1]),
    .busy(busy[1])
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_rows
    row_bus u_rows (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .send(send[copy]),
      .head_column(head_column[copy]),
      .head_entry(head_entry[copy]),
      .head_stamp(head_stamp[copy]),
      .row_active(row_active[copy]),
      .xbar_valid(xbar_valid[copy]),
      .xbar_slot(xbar_slot[copy]),
      .xbar_bus(xbar_bus[copy]),
      .xbar_stamp(xbar_stamp[copy]),
      .inbound(row_inbound[copy])
    );
  end

  // Everything the front end passes on, with the north row and its stamp compared while a north
  // column takes it
  assign differ = full[0] != full[1]
               || send[0] != send[1]
               || head_column[0] != head_column[1]
               || head_entry[0] != head_entry[1]
               || head_stamp[0] != head_stamp[1]
               || row_active[0][1] != row_active[1][1]
               || centre_inbound[0] != centre_inbound[1]
               || busy[0] != busy[1]
               || xbar_valid[0] != xbar_valid[1]
               || xbar_slot[0] != xbar_slot[1]
               || xbar_bus[0][1] != xbar_bus[1][1]
               || xbar_stamp[0][1] != xbar_stamp[1][1]
               || (|xbar_valid[0][ROW_COLUMNS-1:0] && (xbar_bus[0][0] != xbar_bus[1][0] || xbar_stamp[0][0] != xbar_stamp[1][0]))
               || row_inbound[0] != row_inbound[1];

endmodule
