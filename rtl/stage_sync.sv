// Stage position into clk_core: synchroniser per bit, then Gray to binary
module stage_sync (
  input  logic clk,
  input  logic reset,
  input  logic [19:0] position_gray,
  input  logic position_valid,
  output logic [19:0] position,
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

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= valid_synced;
    end
  end

endmodule
