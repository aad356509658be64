// One more reset stage near a unit: asserts at once, releases one clock edge later
(* keep_hierarchy *)
module reset_pipe (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  // The synchronised reset fans out to some 25,000 flops. A copy of this stage beside
  // each unit splits that net, and synthesis keeps the copies because the module is kept.
  always_ff @(posedge clk or posedge reset_in) begin
    if (reset_in) begin
      reset_out <= 1'b1;
    end else begin
      reset_out <= 1'b0;
    end
  end

endmodule
