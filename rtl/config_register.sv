// One configuration register behind its own clock gate, loaded on a write or reset
module config_register #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic write,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] value
);

  logic gated_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(write || reset),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      value <= RESET_VALUE;
    end else begin
      value <= write_data;
    end
  end

endmodule
