// West-edge input register with a registered ready
module shot_input
  import herkimer_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic stall,
  input  logic stall_next,

  input  logic [255:0] shot_in_data,
  input  logic shot_in_valid,
  output logic shot_in_ready,

  input  word_stamp_t stage_stamp,
  input  logic stage_started,

  output logic [255:0] word,
  output logic [LANES-1:0][COLUMNS-1:0] word_column_select,
  output word_stamp_t word_stamp,
  output logic word_valid,
  output logic take
);

  logic ready;
  logic word_valid_next;
  logic word_clk;

  assign shot_in_ready = ready & !reset;
  assign take = shot_in_valid & shot_in_ready;

  // The stall is registered, so we know one cycle ahead whether the register
  // will be held. Ready is low exactly in the cycles in which a held word
  // occupies it, and a taken word always finds the register free. No word is
  // taken before the stage count has started, since none could be placed.
  assign word_valid_next = take | (word_valid & stall);

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      word_valid <= word_valid_next;
      ready <= stage_started & !(stall_next & word_valid_next);
    end
  end

  // Offer stamp
  // A word keeps the stamp of the first cycle in which it was offered, however long it then waits.
  // The stamp is sampled again in every cycle until the stage count has started, so a word offered
  // before then gets the first valid position.
  logic offered;
  word_stamp_t offer_stamp;
  word_stamp_t take_stamp;

  always_ff @(posedge clk) begin
    if (reset) begin
      offered <= 1'b0;
    end else begin
      offered <= shot_in_valid & !take & stage_started;
    end
  end

  always_ff @(posedge clk) begin
    if (!offered) begin
      offer_stamp <= stage_stamp;
    end
  end

  assign take_stamp = offered ? offer_stamp : stage_stamp;

  clock_gate u_word_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  // The lanes select their column's stitch edges from a one-hot column
  always_ff @(posedge word_clk) begin
    word <= shot_in_data;
    word_stamp <= take_stamp;
    for (int slot = 0; slot < LANES; slot++) begin
      word_column_select[slot] <= shot_in_data[64*slot+61] ? '0 : COLUMNS'(1) << shot_in_data[64*slot+57+:4];
    end
  end

endmodule
