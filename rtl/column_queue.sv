// Column queue: a five-entry staging FIFO, the queue memory, the fetch register and a two-entry
// head buffer. Staged shots win the single SRAM port, so that staging returns the crossbar credits
// in time, and a read goes first only when the head is due a refill (its last shot is on offer and
// nothing is on its way), when staging is empty or when the memory is full. While the memory holds
// nothing, staged shots go straight to the fetch register, which keeps its shot while the head is
// full, so up to three shots wait at the head. A tag that the deadline unit computes from the fetch
// register is kept beside each head shot. Each staged shot keeps the pass of its window beside it.
// The queue memory has no room for it, so a shot read from there takes its pass from the shot ahead,
// one pass further when its address is in the pass store.
module column_queue
  import herkimer_pkg::*;
#(
  parameter int TAG_BITS = 20
) (
  input  logic clk,
  input  logic reset,

  input  logic push_valid,
  input  column_record_t push_record,
  input  logic [LAP_BITS-1:0] push_lap,
  input  logic push_below_base,
  output logic staging_full,
  output logic staging_pop,

  output column_record_t fill_record,
  output logic [LAP_BITS-1:0] fill_lap,
  output logic fill_memory,
  output logic fill_next_pass,
  output logic fill_valid,
  input  logic [TAG_BITS-1:0] fill_tag,

  output logic [1:0] head_count,
  output logic head_first,
  output column_record_t [HEAD_DEPTH-1:0] slot_record,
  output logic [HEAD_DEPTH-1:0][TAG_BITS-1:0] slot_tag,
  input  logic pop,
  input  logic head_offered,

  output logic [LEVEL_BITS-1:0] level,
  output logic empty
);

  // Pass check against the shot pushed before, which is the one ahead of this shot at the head.
  // last_y, last_below_base and last_lap have no reset, since the first shot after a reset finds the
  // memory empty and takes the bypass whatever its check says.
  logic [LAP_BITS-1:0] push_chained_lap;
  logic push_next_pass;
  logic push_unchained;
  logic [19:0] last_y;
  logic last_below_base;
  logic [LAP_BITS-1:0] last_lap;

  assign push_chained_lap = chained_lap_of(last_lap, last_y, last_below_base, push_record.y, push_below_base);
  assign push_next_pass = push_lap == push_chained_lap + 1'b1;
  assign push_unchained = push_lap != push_chained_lap && !push_next_pass;

  always_ff @(posedge clk) begin
    if (push_valid) begin
      last_y <= push_record.y;
      last_below_base <= push_below_base;
      last_lap <= push_lap;
    end
  end

  // Staging FIFO
  column_record_t staging [STAGING_DEPTH];
  logic [LAP_BITS-1:0] staging_lap [STAGING_DEPTH];
  logic staging_next_pass [STAGING_DEPTH];
  logic staging_unchained [STAGING_DEPTH];
  logic [2:0] staging_write;
  logic [2:0] staging_read;
  logic [2:0] staging_count;
  logic staging_nonempty;

  assign staging_nonempty = staging_count != 3'd0;
  assign staging_full = staging_count == 3'(STAGING_DEPTH);

  // The free slot under the write pointer follows the pushed record on every edge, so only the
  // pointer depends on the merge decision.
  always_ff @(posedge clk) begin
    if (!staging_full) begin
      staging[staging_write] <= push_record;
      staging_lap[staging_write] <= push_lap;
      staging_next_pass[staging_write] <= push_next_pass;
      staging_unchained[staging_write] <= push_unchained;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      staging_write <= '0;
      staging_read <= '0;
      staging_count <= '0;
    end else begin
      if (push_valid) begin
        staging_write <= staging_write == 3'(STAGING_DEPTH - 1) ? 3'd0 : staging_write + 3'd1;
      end
      if (staging_pop) begin
        staging_read <= staging_read == 3'(STAGING_DEPTH - 1) ? 3'd0 : staging_read + 3'd1;
      end
      staging_count <= staging_count + 3'(push_valid) - 3'(staging_pop);
    end
  end

  // Port arbitration
  logic [7:0] memory_write;
  logic [7:0] memory_read;
  logic [8:0] memory_count;
  logic memory_empty;
  logic memory_last;
  logic memory_full;
  logic read_data_valid;
  logic read_next_pass;
  logic pass_store_full;
  logic pass_store_push;
  logic pass_store_pop;
  logic fetch_valid;
  logic fetch_hold;
  logic fetch_move;
  logic head_room;
  logic refill_due;
  logic read_issue;
  logic write_issue;
  logic bypass;

  assign fetch_hold = fetch_valid && head_count == 2'(HEAD_DEPTH);
  assign fetch_move = fetch_valid && head_count != 2'(HEAD_DEPTH);
  assign head_room = 3'(head_count) + 3'(read_data_valid) + 3'(fetch_valid) < 3'(HEAD_DEPTH + 1);

  // A refill is due when the last head shot is on offer, so that the next one follows within four
  // cycles. head_offered is the port's valid register and never ready, which arrives late.
  assign refill_due = !read_data_valid && !fetch_valid && (head_count == 2'd0 || (head_count == 2'd1 && head_offered));

  assign read_issue = !memory_empty && head_room && (!staging_nonempty || memory_full || refill_due);
  assign bypass = staging_nonempty && memory_empty && !read_data_valid && head_room;

  // The memory takes its last word only while the head has room. Memory and head then hold at
  // most QUEUE_WORDS + HEAD_DEPTH shots, which keeps the column's capacity at 264 shots. A staged
  // shot whose pass the memory cannot give, not even through the pass store, waits for the bypass.
  assign write_issue = staging_nonempty && !staging_unchained[staging_read]
                       && !(staging_next_pass[staging_read] && pass_store_full)
                       && !read_issue && !bypass && !memory_full && !(memory_last && !head_room);
  assign staging_pop = write_issue || bypass;

  // The port never reads and writes in one cycle, so the empty and full flags follow from the
  // old count and are registered rather than decoded from the new one.
  always_ff @(posedge clk) begin
    if (reset) begin
      memory_write <= '0;
      memory_read <= '0;
      memory_count <= '0;
      memory_empty <= 1'b1;
      memory_last <= 1'b0;
      memory_full <= 1'b0;
      read_data_valid <= 1'b0;
      read_next_pass <= 1'b0;
    end else begin
      if (write_issue) begin
        memory_write <= memory_write + 1'b1;
        memory_count <= memory_count + 1'b1;
        memory_empty <= 1'b0;
        memory_last <= memory_count == 9'(QUEUE_WORDS - 2);
        memory_full <= memory_count == 9'(QUEUE_WORDS - 1);
      end else if (read_issue) begin
        memory_read <= memory_read + 1'b1;
        memory_count <= memory_count - 1'b1;
        memory_empty <= memory_count == 9'd1;
        memory_last <= memory_full;
        memory_full <= 1'b0;
      end
      read_data_valid <= read_issue;
      read_next_pass <= pass_store_pop;
    end
  end

  // Pass store
  // A shot that the memory takes one pass beyond the one that chaining from the shot ahead gives
  // leaves its address here. While the stage moves one count per clk_stage cycle, at most three such
  // shots can be in the memory of a column that drains at the contract's rate.
  localparam int PASS_STORE_DEPTH = 3;

  logic [7:0] pass_store [PASS_STORE_DEPTH];
  logic [1:0] pass_store_write;
  logic [1:0] pass_store_read;
  logic [1:0] pass_store_count;

  assign pass_store_full = pass_store_count == 2'(PASS_STORE_DEPTH);
  assign pass_store_push = write_issue && staging_next_pass[staging_read];
  assign pass_store_pop = read_issue && pass_store_count != 2'd0 && pass_store[pass_store_read] == memory_read;

  always_ff @(posedge clk) begin
    if (pass_store_push) begin
      pass_store[pass_store_write] <= memory_write;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_store_write <= '0;
      pass_store_read <= '0;
      pass_store_count <= '0;
    end else begin
      if (pass_store_push) begin
        pass_store_write <= pass_store_write == 2'(PASS_STORE_DEPTH - 1) ? 2'd0 : pass_store_write + 2'd1;
      end
      if (pass_store_pop) begin
        pass_store_read <= pass_store_read == 2'(PASS_STORE_DEPTH - 1) ? 2'd0 : pass_store_read + 2'd1;
      end
      pass_store_count <= pass_store_count + 2'(pass_store_push) - 2'(pass_store_pop);
    end
  end

  // Queue memory
  logic [63:0] read_data;

  queue_ram u_ram (
    .clk(clk),
    .enable(read_issue || write_issue),
    .write(write_issue),
    .address(read_issue ? memory_read : memory_write),
    .write_data(staging[staging_read]),
    .read_data(read_data)
  );

  // Fetch register
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= fetch_hold || read_data_valid || bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (read_data_valid) begin
      fill_record <= column_record_t'(read_data);
      fill_memory <= 1'b1;
      fill_next_pass <= read_next_pass;
    end else if (!fetch_hold) begin
      fill_record <= staging[staging_read];
      fill_lap <= staging_lap[staging_read];
      fill_memory <= 1'b0;
    end
  end

  assign fill_valid = fetch_move;

  // Head buffer: two slots and a pointer to the first, so a pop only moves the pointer. A fill
  // always finds the head with at most one shot, so it lands in the slot after the first.
  logic fill_slot;

  assign fill_slot = head_first ^ head_count[0];

  always_ff @(posedge clk) begin
    if (fetch_move) begin
      slot_record[fill_slot] <= fill_record;
      slot_tag[fill_slot] <= fill_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_count <= '0;
      head_first <= 1'b0;
    end else begin
      head_count <= head_count + 2'(fetch_move) - 2'(pop);
      head_first <= head_first ^ pop;
    end
  end

  // Level and occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      level <= '0;
    end else begin
      level <= LEVEL_BITS'(staging_count) + memory_count + LEVEL_BITS'(read_data_valid) + LEVEL_BITS'(fetch_valid) + LEVEL_BITS'(head_count);
    end
  end

  assign empty = !staging_nonempty && memory_empty && !read_data_valid && !fetch_valid && head_count == 2'd0;

endmodule
