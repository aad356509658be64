// Crossbar centre: two-word buffer, collision order and column credits
//
// The head word sends each of its entries to the row buses as soon as the
// entry's column has a credit and no earlier slot of the word still waits for
// that column, so a column sees its entries in slot order. The next word starts
// only when the head word is complete. The second word slot takes the word
// that is already on its way when the registered stall rises. Each word slot
// keeps the word's stamp.
module crossbar_centre
  import herkimer_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic stall,

  input  logic [LANES-1:0] in_valid,
  input  logic [LANES-1:0][3:0] in_column,
  input  xbar_entry_t [LANES-1:0] in_entry,
  input  word_stamp_t in_stamp,

  input  logic [COLUMNS-1:0] xbar_credit,

  output logic full,
  output logic [LANES-1:0] send,
  output logic [LANES-1:0][3:0] head_column,
  output xbar_entry_t [LANES-1:0] head_entry,
  output word_stamp_t head_stamp,
  output logic [1:0] row_active,
  output logic [REGIONS-1:0] inbound,
  output logic busy
);

  logic [LANES-1:0] head_pending;
  logic [LANES-1:0] next_pending;
  logic [LANES-1:0][3:0] next_column;
  xbar_entry_t [LANES-1:0] next_entry;
  word_stamp_t next_stamp;
  logic head_valid;
  logic next_valid;

  assign head_valid = |head_pending;
  assign next_valid = |next_pending;

  // Credits; a credit returned this cycle can be spent this cycle
  logic [COLUMNS-1:0][2:0] credit;
  logic [COLUMNS-1:0] available;
  logic [COLUMNS-1:0] spent;

  always_comb begin
    for (int index = 0; index < COLUMNS; index++) begin
      available[index] = xbar_credit[index] | (credit[index] != 3'd0);
    end
  end

  // Entries of the head word that go out this cycle
  for (genvar slot = 0; slot < LANES; slot++) begin : g_send
    logic blocked;

    always_comb begin
      blocked = 1'b0;
      for (int earlier = 0; earlier < slot; earlier++) begin
        blocked |= head_pending[earlier] & (head_column[earlier] == head_column[slot]);
      end
    end

    assign send[slot] = head_pending[slot] & !blocked & available[head_column[slot]];
  end

  always_comb begin
    spent = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      if (send[slot]) begin
        spent[head_column[slot]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= {COLUMNS{3'(XBAR_CREDITS)}};
    end else begin
      for (int index = 0; index < COLUMNS; index++) begin
        credit[index] <= credit[index] - 3'(spent[index]) + 3'(xbar_credit[index]);
      end
    end
  end

  // Word movement
  logic incoming;
  logic head_free;
  logic shift;
  logic to_head;
  logic to_next;

  assign incoming = !stall & (|in_valid);
  assign head_free = (head_pending & ~send) == '0;
  assign shift = head_free & next_valid;
  assign to_head = head_free & !next_valid & incoming;
  assign to_next = incoming & (next_valid | !head_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_pending <= '0;
      next_pending <= '0;
    end else begin
      if (shift) begin
        head_pending <= next_pending;
      end else if (to_head) begin
        head_pending <= in_valid;
      end else begin
        head_pending <= head_pending & ~send;
      end

      if (to_next) begin
        next_pending <= in_valid;
      end else if (shift) begin
        next_pending <= '0;
      end
    end
  end

  // The stall must rise when the buffer will hold two words, because one more
  // word is already on its way from the dispatcher output register
  assign full = (shift | to_head | !head_free) & (to_next | (next_valid & !head_free));

  // Word data, each slot clocked only when it loads
  logic head_clk;
  logic next_clk;

  clock_gate u_head_gate (
    .clk(clk),
    .enable(shift | to_head),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  clock_gate u_next_gate (
    .clk(clk),
    .enable(to_next),
    .test_enable(scan_en),
    .gated_clk(next_clk)
  );

  // A lane of the head takes the waiting word's entry when there is one, and
  // otherwise the arriving word's. Selecting on the lane's own pending bit
  // gives the same result, because a lane without a pending entry is unused.
  always_ff @(posedge head_clk) begin
    for (int slot = 0; slot < LANES; slot++) begin
      if (next_pending[slot]) begin
        head_column[slot] <= next_column[slot];
        head_entry[slot] <= next_entry[slot];
      end else begin
        head_column[slot] <= in_column[slot];
        head_entry[slot] <= in_entry[slot];
      end
    end
    head_stamp <= next_valid ? next_stamp : in_stamp;
  end

  always_ff @(posedge next_clk) begin
    next_column <= in_column;
    next_entry <= in_entry;
    next_stamp <= in_stamp;
  end

  // Row bus gates open while the head word has an entry for the row
  logic [LANES-1:0] head_north;
  logic [LANES-1:0] head_south;
  logic [LANES-1:0][REGIONS-1:0] head_region;
  logic [LANES-1:0][REGIONS-1:0] next_region;

  for (genvar slot = 0; slot < LANES; slot++) begin : g_row
    assign head_north[slot] = head_pending[slot] & !head_column[slot][3];
    assign head_south[slot] = head_pending[slot] & head_column[slot][3];
    assign head_region[slot] = head_pending[slot] ? REGIONS'(1) << head_column[slot][3:2] : '0;
    assign next_region[slot] = next_pending[slot] ? REGIONS'(1) << next_column[slot][3:2] : '0;
  end

  assign row_active = {|head_south, |head_north};

  always_comb begin
    inbound = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      inbound |= head_region[slot] | next_region[slot];
    end
  end

  assign busy = head_valid | next_valid;

endmodule
