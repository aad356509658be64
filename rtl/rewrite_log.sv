// Rewrite log on clk_core: a FIFO of LOG_DEPTH entries filled from the
// pending-miss registers. While it has room we take one miss per cycle,
// searching round-robin from the column after the last one taken, and raise
// miss_taken for it in the same cycle. The winner is registered, and its record
// is selected in the next cycle, when the column still holds it, into the
// incoming register. The incoming entry is written into the store on the next
// edge, and counts as part of the log from the incoming register on. Every
// store entry has its own clock gate, opened only for its write.
module rewrite_log
  import herkimer_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic [COLUMNS-1:0] miss_valid,
  input  column_record_t [COLUMNS-1:0] miss_record,
  input  logic [COLUMNS-1:0][19:0] miss_position,
  output logic [COLUMNS-1:0] miss_taken,

  input  logic pop,
  output logic [5:0] count,
  output logic full,
  output logic wait_event,
  output log_entry_t head
);

  logic [COLUMNS-1:0] after_last;
  logic [COLUMNS-1:0] upper;
  logic [COLUMNS-1:0] candidates;
  logic [COLUMNS-1:0] winner;
  logic [COLUMN_BITS-1:0] winner_column;
  logic any_miss;
  logic take;
  logic taken_valid;
  logic [COLUMNS-1:0] taken_winner;
  logic [COLUMN_BITS-1:0] taken_column;
  logic [5:0] total;
  logic [5:0] next_total;
  logic total_full;
  logic pop_entry;
  log_entry_t new_entry;
  log_entry_t incoming;
  logic incoming_valid;
  logic incoming_clk;
  logic [LOG_DEPTH-1:0] write_select;
  logic [LOG_DEPTH-1:0] read_select;
  log_entry_t stored [LOG_DEPTH];
  log_entry_t stored_head;
  logic stored_empty;
  logic empty;
  logic read_clk;
  logic [5:0] stored_count;
  logic [5:0] next_count;
  logic [5:0] next_stored;

  assign any_miss = |miss_valid;
  assign take = any_miss && !total_full;
  assign wait_event = any_miss && total_full;

  // Round-robin pick, lowest column after the last one taken first
  always_comb begin
    upper = miss_valid & after_last;
    candidates = upper != '0 ? upper : miss_valid;

    winner = '0;
    winner_column = '0;
    for (int column = COLUMNS - 1; column >= 0; column--) begin
      if (candidates[column]) begin
        winner = '0;
        winner[column] = 1'b1;
        winner_column = COLUMN_BITS'(column);
      end
    end
  end

  assign miss_taken = take ? winner : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      after_last <= '1;
    end else if (take) begin
      for (int column = 0; column < COLUMNS; column++) begin
        after_last[column] <= COLUMN_BITS'(column) > winner_column;
      end
    end
  end

  // Winner, registered so that the record select starts from a flop
  always_ff @(posedge clk) begin
    if (reset) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      taken_winner <= winner;
      taken_column <= winner_column;
    end
  end

  // Incoming entry
  always_comb begin
    new_entry = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      if (taken_winner[column]) begin
        new_entry.record = new_entry.record | miss_record[column];
        new_entry.position = new_entry.position | miss_position[column];
      end
    end
    new_entry.column = taken_column;
  end

  clock_gate u_incoming_gate (
    .clk(clk),
    .enable(taken_valid),
    .test_enable(scan_en),
    .gated_clk(incoming_clk)
  );

  always_ff @(posedge incoming_clk) begin
    incoming <= new_entry;
  end

  // A pop while the only entry is still incoming moves the read side past the slot that
  // entry is being written into, so the entry is removed all the same.
  assign pop_entry = pop && !empty;
  assign next_count = count + 6'(taken_valid) - 6'(pop_entry);
  assign next_total = total + 6'(take) - 6'(pop_entry);
  assign next_stored = stored_count + 6'(incoming_valid) - 6'(pop_entry);

  always_ff @(posedge clk) begin
    if (reset) begin
      incoming_valid <= 1'b0;
      total <= '0;
      total_full <= 1'b0;
      count <= '0;
      stored_count <= '0;
      full <= 1'b0;
      stored_empty <= 1'b1;
      empty <= 1'b1;
      write_select <= LOG_DEPTH'(1);
    end else begin
      incoming_valid <= taken_valid;
      total <= next_total;
      total_full <= next_total == 6'(LOG_DEPTH);
      count <= next_count;
      stored_count <= next_stored;
      full <= next_count == 6'(LOG_DEPTH);
      stored_empty <= next_stored == '0;
      empty <= next_count == '0;
      if (incoming_valid) begin
        write_select <= {write_select[LOG_DEPTH-2:0], write_select[LOG_DEPTH-1]};
      end
    end
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(pop_entry || reset),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      read_select <= LOG_DEPTH'(1);
    end else begin
      read_select <= {read_select[LOG_DEPTH-2:0], read_select[LOG_DEPTH-1]};
    end
  end

  // Store
  for (genvar entry = 0; entry < LOG_DEPTH; entry++) begin : g_entry
    logic enable;
    logic gated_clk;
    log_entry_t data;

    assign enable = incoming_valid && write_select[entry];

    clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= incoming;
    end

    assign stored[entry] = data;
  end

  // Oldest entry
  always_comb begin
    stored_head = '0;
    for (int entry = 0; entry < LOG_DEPTH; entry++) begin
      if (read_select[entry]) begin
        stored_head = stored_head | stored[entry];
      end
    end
  end

  assign head = stored_empty ? incoming : stored_head;

endmodule
