// Row-bus registers toward the north and south column rows
module row_bus
  import herkimer_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic [LANES-1:0] send,
  input  logic [LANES-1:0][3:0] head_column,
  input  xbar_entry_t [LANES-1:0] head_entry,
  input  word_stamp_t head_stamp,
  input  logic [1:0] row_active,

  output logic [COLUMNS-1:0] xbar_valid,
  output logic [COLUMNS-1:0][1:0] xbar_slot,
  output xbar_entry_t [1:0][LANES-1:0] xbar_bus,
  output row_stamp_t [1:0] xbar_stamp,
  output logic [REGIONS-1:0] inbound
);

  // Column strobes and slot numbers
  always_ff @(posedge clk) begin
    if (reset) begin
      xbar_valid <= '0;
      xbar_slot <= '0;
    end else begin
      for (int index = 0; index < COLUMNS; index++) begin
        xbar_valid[index] <= 1'b0;
        for (int slot = 0; slot < LANES; slot++) begin
          if (send[slot] && head_column[slot] == 4'(index)) begin
            xbar_valid[index] <= 1'b1;
            xbar_slot[index] <= 2'(slot);
          end
        end
      end
    end
  end

  // Row stamp, formed once for both rows. A window start above the opposite position lies nearest
  // to the stamp's position in the pass before when that position is in its lower half, and in the
  // stamp's own pass otherwise. A start at or below it lies in the stamp's pass or the next.
  row_stamp_t stamp_next;
  logic upper_half;

  assign upper_half = head_stamp.position[19];
  assign stamp_next.opposite = head_stamp.position ^ 20'h80000;
  assign stamp_next.lap_above = upper_half ? head_stamp.lap : head_stamp.lap - 1'b1;
  assign stamp_next.lap_below = upper_half ? head_stamp.lap + 1'b1 : head_stamp.lap;

  // Bus data; a row loads all four slots while the head word has an entry for
  // it, and the strobes say which slots are meant for which column
  for (genvar row = 0; row < 2; row++) begin : g_row
    logic row_clk;
    xbar_entry_t [LANES-1:0] row_entry;
    row_stamp_t row_stamp;

    clock_gate u_row_gate (
      .clk(clk),
      .enable(row_active[row]),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_entry <= head_entry;
      row_stamp <= stamp_next;
    end

    assign xbar_bus[row] = row_entry;
    assign xbar_stamp[row] = row_stamp;
  end

  always_comb begin
    for (int region = 0; region < REGIONS; region++) begin
      inbound[region] = |xbar_valid[4*region+:4];
    end
  end

endmodule
