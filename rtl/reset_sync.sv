// Reset synchroniser: asserts at once, releases on the second clock edge.
// In scan mode the pin drives the reset directly, so the tester controls it.
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic [1:0] release_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  assign reset = scan_mode ? !reset_n : !release_stage[1];

endmodule
