// Per-boundary stitch lines and zone ends for the trimming stage
module stitch_lines
  import herkimer_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic refresh,

  input  logic [11:0] field_width,
  input  logic [COLUMNS-2:0][11:0] pitch,

  output logic [COLUMNS-2:0][11:0] stitch,
  output logic [COLUMNS-2:0][11:0] zone_end
);

  logic line_clk;

  // The lines are refreshed when a word enters an empty input register, which
  // the first word after any change of FIELD_WIDTH or PITCH does, because
  // those change only while the block is idle. The word selects its edges in
  // the cycle after, from the refreshed lines.
  clock_gate u_line_gate (
    .clk(clk),
    .enable(refresh),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    for (int boundary = 0; boundary < COLUMNS - 1; boundary++) begin
      stitch[boundary] <= 12'(({1'b0, pitch[boundary]} + {1'b0, field_width}) >> 1);
      zone_end[boundary] <= field_width - pitch[boundary];
    end
  end

endmodule
