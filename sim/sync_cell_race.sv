// Synchroniser for the bridge race runs: a changed input bit is taken one edge late at random
`ifdef HERKIMER_SYNC_RACE
module sync_cell #(
  parameter int WIDTH = 1,
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage [STAGES];
  logic [WIDTH-1:0] held_back = '0;

  // A bit held back at one edge is taken at the next, as a first stage that went metastable
  // resolves within one period
  always_ff @(posedge clk) begin
    for (int index = 0; index < WIDTH; index++) begin
      if (data_in[index] !== stage[0][index] && !held_back[index] && $urandom_range(1) == 1) begin
        held_back[index] <= 1'b1;
      end else begin
        stage[0][index] <= data_in[index];
        held_back[index] <= 1'b0;
      end
    end
    for (int index = 1; index < STAGES; index++) begin
      stage[index] <= stage[index-1];
    end
  end

  assign data_out = stage[STAGES-1];

endmodule
`endif
