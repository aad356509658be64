// Regional clock enable register and gate, on the ungated clock beside the gate
module region_enable (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic wake,
  output logic gated_clk
);

  // Forced on in reset, so that every gated flop sees the core reset
  logic enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b1;
    end else begin
      enable <= wake;
    end
  end

  clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

endmodule
