// Column queue against a second copy that sees another pushed record in every cycle without push_valid
module queue_idle_push
  import herkimer_pkg::*;
#(
  parameter int TAG_BITS = 42 + WRITE_TIME_BITS + LAP_BITS
) (
  input  logic clk,
  input  logic reset,
  input  logic push_valid,
  input  column_record_t [1:0] push_record,
  input  logic [1:0][LAP_BITS-1:0] push_lap,
  input  logic [1:0] push_below_base,
  input  logic [TAG_BITS-1:0] fill_tag,
  input  logic pop,
  input  logic head_offered,
  output logic overflow,
  output logic differ
);

  logic [1:0] staging_full;
  logic [1:0] staging_pop;
  column_record_t [1:0] fill_record;
  logic [1:0][LAP_BITS-1:0] fill_lap;
  logic [1:0] fill_memory;
  logic [1:0] fill_next_pass;
  logic [1:0] fill_valid;
  logic [1:0][1:0] head_count;
  logic [1:0] head_first;
  column_record_t [1:0][HEAD_DEPTH-1:0] slot_record;
  logic [1:0][HEAD_DEPTH-1:0][TAG_BITS-1:0] slot_tag;
  logic [1:0][LEVEL_BITS-1:0] level;
  logic [1:0] empty;

  // fill_tag is shared, because the deadline unit forms it from the fetch register and the head
  // buffer stores both only when the fetch register moves its shot in. Equal slot records then show
  // equal fill records there, and the pass and source beside the record are compared at that edge.
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    column_record_t record;
    logic [LAP_BITS-1:0] lap;
    logic below_base;

    assign record = push_valid ? push_record[0] : push_record[copy];
    assign lap = push_valid ? push_lap[0] : push_lap[copy];
    assign below_base = push_valid ? push_below_base[0] : push_below_base[copy];

    column_queue #(.TAG_BITS(TAG_BITS)) u_queue (
      .clk(clk),
      .reset(reset),
      .push_valid(push_valid),
      .push_record(record),
      .push_lap(lap),
      .push_below_base(below_base),
      .staging_full(staging_full[copy]),
      .staging_pop(staging_pop[copy]),
      .fill_record(fill_record[copy]),
      .fill_lap(fill_lap[copy]),
      .fill_memory(fill_memory[copy]),
      .fill_next_pass(fill_next_pass[copy]),
      .fill_valid(fill_valid[copy]),
      .fill_tag(fill_tag),
      .head_count(head_count[copy]),
      .head_first(head_first[copy]),
      .slot_record(slot_record[copy]),
      .slot_tag(slot_tag[copy]),
      .pop(pop),
      .head_offered(head_offered),
      .level(level[copy]),
      .empty(empty[copy])
    );
  end

  // The crossbar's credits never let a push meet a full staging FIFO
  assign overflow = push_valid && staging_full[0];

  // The copies' state is compared too. The staging flags steer the memory writes and the pass
  // store, and with the outputs alone PDR found no answer in almost two hours. With the pointers,
  // counters, the last pushed shot, the occupied staging entries and the live pass store entries
  // in the property it proves in about six minutes.
  logic state_differ;
  logic [STAGING_DEPTH-1:0] entry_differ;

  assign state_differ = g_copy[0].u_queue.staging_count != g_copy[1].u_queue.staging_count
                     || g_copy[0].u_queue.staging_read != g_copy[1].u_queue.staging_read
                     || g_copy[0].u_queue.staging_write != g_copy[1].u_queue.staging_write
                     || g_copy[0].u_queue.memory_count != g_copy[1].u_queue.memory_count
                     || g_copy[0].u_queue.memory_read != g_copy[1].u_queue.memory_read
                     || g_copy[0].u_queue.memory_write != g_copy[1].u_queue.memory_write
                     || g_copy[0].u_queue.memory_empty != g_copy[1].u_queue.memory_empty
                     || g_copy[0].u_queue.memory_last != g_copy[1].u_queue.memory_last
                     || g_copy[0].u_queue.memory_full != g_copy[1].u_queue.memory_full
                     || g_copy[0].u_queue.read_data_valid != g_copy[1].u_queue.read_data_valid
                     || g_copy[0].u_queue.read_next_pass != g_copy[1].u_queue.read_next_pass
                     || g_copy[0].u_queue.pass_store_count != g_copy[1].u_queue.pass_store_count
                     || g_copy[0].u_queue.pass_store_read != g_copy[1].u_queue.pass_store_read
                     || g_copy[0].u_queue.pass_store_write != g_copy[1].u_queue.pass_store_write
                     || g_copy[0].u_queue.fetch_valid != g_copy[1].u_queue.fetch_valid
                     || g_copy[0].u_queue.last_y != g_copy[1].u_queue.last_y
                     || g_copy[0].u_queue.last_below_base != g_copy[1].u_queue.last_below_base
                     || g_copy[0].u_queue.last_lap != g_copy[1].u_queue.last_lap;

  for (genvar entry = 0; entry < STAGING_DEPTH; entry++) begin : g_entry
    logic [2:0] offset;
    logic occupied;

    assign offset = 3'(entry) >= g_copy[0].u_queue.staging_read ? 3'(entry) - g_copy[0].u_queue.staging_read
                                                                   : 3'(entry) + 3'(STAGING_DEPTH) - g_copy[0].u_queue.staging_read;
    assign occupied = offset < g_copy[0].u_queue.staging_count;
    assign entry_differ[entry] = occupied && (g_copy[0].u_queue.staging[entry] != g_copy[1].u_queue.staging[entry]
                                              || g_copy[0].u_queue.staging_lap[entry] != g_copy[1].u_queue.staging_lap[entry]
                                              || g_copy[0].u_queue.staging_next_pass[entry] != g_copy[1].u_queue.staging_next_pass[entry]
                                              || g_copy[0].u_queue.staging_unchained[entry] != g_copy[1].u_queue.staging_unchained[entry]);
  end

  // Live pass store entries
  localparam int PASS_STORE_DEPTH = 3;

  logic [PASS_STORE_DEPTH-1:0] store_differ;

  for (genvar entry = 0; entry < PASS_STORE_DEPTH; entry++) begin : g_store
    logic [1:0] offset;
    logic occupied;

    assign offset = 2'(entry) >= g_copy[0].u_queue.pass_store_read ? 2'(entry) - g_copy[0].u_queue.pass_store_read
                                                                     : 2'(entry) + 2'(PASS_STORE_DEPTH) - g_copy[0].u_queue.pass_store_read;
    assign occupied = offset < g_copy[0].u_queue.pass_store_count;
    assign store_differ[entry] = occupied && g_copy[0].u_queue.pass_store[entry] != g_copy[1].u_queue.pass_store[entry];
  end

  assign differ = state_differ
               || (|entry_differ)
               || (|store_differ)
               || staging_full[0] != staging_full[1]
               || fill_valid[0] != fill_valid[1]
               || (fill_valid[0] && (fill_memory[0] != fill_memory[1] || (!fill_memory[0] && fill_lap[0] != fill_lap[1])
                                     || (fill_memory[0] && fill_next_pass[0] != fill_next_pass[1])))
               || staging_pop[0] != staging_pop[1]
               || head_count[0] != head_count[1]
               || head_first[0] != head_first[1]
               || slot_record[0] != slot_record[1]
               || slot_tag[0] != slot_tag[1]
               || level[0] != level[1]
               || empty[0] != empty[1];

endmodule
