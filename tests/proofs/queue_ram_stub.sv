// Queue memory left open for the proofs
(* blackbox *)
module queue_ram (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
endmodule
