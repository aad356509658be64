// Stage position into clk_core: synchroniser per bit, then Gray to binary, and the count of the
// position's wraps, its pass. Each step is taken as the shorter way round, so a step forward across
// 2^20 adds a pass and a step back across it removes one. lap_position is the last valid position,
// which equals position while the position is valid, so that it and lap always belong together.
// started is set by the first valid position after the core reset, and lap and lap_position mean
// nothing before it.
module stage_sync
  import herkimer_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [19:0] position_gray,
  input  logic position_valid,
  output logic [19:0] position,
  output logic [LAP_BITS-1:0] lap,
  output logic [19:0] lap_position,
  output logic started,
  output logic valid
);

  logic [19:0] gray_synced;
  logic valid_synced;
  logic [19:0] binary;

  sync_cell #(.WIDTH(21), .STAGES(3)) u_sync (
    .clk(clk),
    .data_in({position_valid, position_gray}),
    .data_out({valid_synced, gray_synced})
  );

  // Gray to binary
  always_comb begin
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      binary[bit_index] = ^(gray_synced >> bit_index);
    end
  end

  always_ff @(posedge clk) begin
    position <= binary;
  end

  // The pass follows the valid positions only: while the position is not valid it and its reference
  // hold, and the first valid position after that is one step from the last valid one. step is
  // binary - reference modulo 2^20: below 2^19 it is a step forward, which wraps when binary <
  // reference; from 2^19 up it is a step back, which wraps when binary > reference.
  //
  // The reference has no reset, so the first valid position after the core reset only loads it.
  logic [19:0] reference;
  logic [20:0] step;
  logic stepping;

  assign lap_position = reference;

  assign step = {1'b0, binary} - {1'b0, reference};
  assign stepping = valid_synced && started;

  always_ff @(posedge clk) begin
    if (valid_synced) begin
      reference <= binary;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      started <= 1'b0;
    end else if (valid_synced) begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lap <= '0;
    end else if (stepping && !step[19] && step[20]) begin
      lap <= lap + 1'b1;
    end else if (stepping && step[19] && !step[20]) begin
      lap <= lap - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= valid_synced;
    end
  end

endmodule
