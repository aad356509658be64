// Input select of a column's port registers: ready arrives late in the cycle from the column's
// port, so it only picks between two candidate values formed without it. The module is kept as
// a level of its own, because flat synthesis folded ready into the window compare and the head
// slot select, nine logic levels ahead of the shot register's fan-out (worst setup path of
// sign-off run signoff_10), and kept wires inside the deadline unit did not stop it.
(* keep_hierarchy *)
module ready_select #(
  parameter int WIDTH = 1
) (
  input  logic valid,
  input  logic ready,
  input  logic [WIDTH-1:0] after_transfer,
  input  logic [WIDTH-1:0] held,
  output logic transfer,
  output logic [WIDTH-1:0] next
);

  assign transfer = valid && ready;
  assign next = transfer ? after_transfer : held;

endmodule
