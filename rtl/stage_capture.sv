// Stage position capture at the west edge, on clk_stage
module stage_capture (
  input  logic clk_stage,
  input  logic reset,
  input  logic [19:0] stage_pos_gray,
  output logic [19:0] position_gray,
  output logic position_valid
);

  logic captured;

  // The capture register holds during a stage reset, so the word does not change at the edge at
  // which valid falls. The stage controller leaves the same reset and may jump by many counts then.
  always_ff @(posedge clk_stage) begin
    if (!reset) begin
      position_gray <= stage_pos_gray;
    end
  end

  // Valid rises one edge after the first capture out of reset, so the Gray word is settled before valid crosses.
  always_ff @(posedge clk_stage) begin
    if (reset) begin
      captured <= 1'b0;
      position_valid <= 1'b0;
    end else begin
      captured <= 1'b1;
      position_valid <= captured;
    end
  end

endmodule
