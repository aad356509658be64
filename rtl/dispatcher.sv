// Overlap-shot dispatch and queued write time
//
// Every cycle we compare the queued write time of each adjacent column pair and
// form two candidate sums per column, without and with the overlap shot, so the
// decision only selects between them. The write times of a word's other shots
// were summed per column in the trimming stage and are added as the word
// leaves. A word with several overlap shots holds the stall, and we decide one
// of its overlap shots per cycle in slot order. The word's stamp leaves with it.
module dispatcher
  import herkimer_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic stall,
  input  logic stall_next,

  input  logic in_valid,
  input  logic [LANES-1:0][COLUMNS-1:0] in_kept_column,
  input  logic [LANES-1:0] in_overlap,
  input  logic [LANES-1:0][3:0] in_zone,
  input  logic [LANES-1:0][WRITE_TIME_BITS-1:0] in_write_time,

  input  logic [LANES-1:0] trim_send,
  input  logic [LANES-1:0] trim_overlap,
  input  logic [LANES-1:0] trim_flush,
  input  logic [LANES-1:0][3:0] trim_column,
  input  column_record_t [LANES-1:0] trim_record,
  input  logic [LANES-1:0][11:0] trim_x_upper,
  input  logic [LANES-1:0][WRITE_TIME_BITS-1:0] trim_write_time,
  input  word_stamp_t trim_stamp,

  input  logic [COLUMNS-1:0][RELEASE_BITS-1:0] write_time_release,
  output logic [COLUMNS-1:0][QUEUED_TIME_BITS-1:0] queued_time,
  output logic overlap_stall,

  output logic [LANES-1:0] out_valid,
  output logic [LANES-1:0][3:0] out_column,
  output xbar_entry_t [LANES-1:0] out_entry,
  output word_stamp_t out_stamp,

  output logic [REGIONS-1:0] inbound,
  output logic busy
);

  localparam int INCREMENT_BITS = WRITE_TIME_BITS + 2;

  // Per-column write time of the kept shots of the word entering the trim
  // register, from each lane's registered kept column
  logic [COLUMNS-1:0][INCREMENT_BITS-1:0] increment_next;
  logic [COLUMNS-1:0] increment_hit;
  logic [COLUMNS-1:0][INCREMENT_BITS-1:0] increment;
  logic [COLUMNS-1:0] increment_live;
  logic [COLUMNS-1:0] increment_live_next;
  logic [COLUMNS-1:0] increment_add;
  logic increment_clk;
  logic [COLUMNS-1:0][LANES-1:0] kept_by_column;

  for (genvar index = 0; index < COLUMNS; index++) begin : g_kept
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign kept_by_column[index][lane] = in_kept_column[lane][index];
    end
  end

  for (genvar index = 0; index < COLUMNS; index++) begin : g_increment
    always_comb begin
      increment_next[index] = '0;
      increment_hit[index] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (kept_by_column[index][lane]) begin
          increment_next[index] += INCREMENT_BITS'(in_write_time[lane]);
        end
      end
      increment_hit[index] = |kept_by_column[index];
    end
  end

  clock_gate u_increment_gate (
    .clk(clk),
    .enable(!stall & in_valid),
    .test_enable(scan_en),
    .gated_clk(increment_clk)
  );

  always_ff @(posedge increment_clk) begin
    increment <= increment_next;
  end

  // The increments are added in the cycle in which the word leaves. That
  // cycle is known one edge ahead from the next stall, so each column gets its
  // own registered add flag instead of a gate on the stall.
  assign increment_live_next = stall ? increment_live : increment_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      increment_live <= '0;
      increment_add <= '0;
    end else begin
      increment_live <= increment_live_next;
      increment_add <= stall_next ? '0 : increment_live_next;
    end
  end

  // Overlap shots still waiting for a decision
  logic [LANES-1:0] decided;
  logic [LANES-1:0] decided_upper;
  logic [LANES-1:0] pending;
  logic [LANES-1:0] first;
  logic [2:0] pending_count;
  logic decide;

  assign pending = trim_send & trim_overlap & ~decided;
  assign first = pending & (~pending + 1'b1);

  always_comb begin
    pending_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      pending_count += 3'(pending[lane]);
    end
  end

  // A held word with two or more undecided overlap shots decides its first one
  // now. A moving word has at most one left, which the stall guarantees.
  assign decide = (|pending) & (!stall | (pending_count >= 3'd2));

  // Zone and write time of the overlap shot decided in the next cycle, taken
  // from the word arriving or from the held word's next undecided shot. They
  // are registered to keep the lane select out of the accumulator loop.
  logic [LANES-1:0] pending_next;
  logic [LANES-1:0] first_next;
  logic [COLUMNS-2:0] zone;
  logic [WRITE_TIME_BITS-1:0] overlap_time;
  logic [COLUMNS-2:0] zone_next;
  logic [WRITE_TIME_BITS-1:0] overlap_time_next;

  assign pending_next = !stall ? in_overlap : pending & ~(decide ? first : '0);
  assign first_next = pending_next & (~pending_next + 1'b1);

  always_comb begin
    zone_next = '0;
    overlap_time_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (first_next[lane]) begin
        zone_next = (COLUMNS-1)'(1) << (!stall ? in_zone[lane] : trim_column[lane]);
        overlap_time_next = !stall ? in_write_time[lane] : trim_write_time[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      zone <= '0;
    end else begin
      zone <= zone_next;
    end
  end

  logic overlap_clk;

  clock_gate u_overlap_gate (
    .clk(clk),
    .enable(|pending_next),
    .test_enable(scan_en),
    .gated_clk(overlap_clk)
  );

  always_ff @(posedge overlap_clk) begin
    overlap_time <= overlap_time_next;
  end

  // Compare of every adjacent pair; ties go to the lower column
  logic [COLUMNS-2:0] upper_less;

  always_comb begin
    for (int boundary = 0; boundary < COLUMNS - 1; boundary++) begin
      upper_less[boundary] = queued_time[boundary+1] < queued_time[boundary];
    end
  end

  // Each column takes the overlap shot from its own compare and the zone
  logic [COLUMNS-1:0] take_overlap;

  always_comb begin
    for (int index = 0; index < COLUMNS; index++) begin
      take_overlap[index] = 1'b0;
      if (index < COLUMNS - 1) begin
        take_overlap[index] |= zone[index] & !upper_less[index];
      end
      if (index > 0) begin
        take_overlap[index] |= zone[index-1] & upper_less[index-1];
      end
      take_overlap[index] &= decide;
    end
  end

  // Accumulators, on the free-running clock. Both sums are formed in parallel
  // with the compares, and the decision only selects one. The low 11 bits are
  // summed in full, and their carry into the upper bits, between -1 and +2,
  // picks one of four upper values formed from the register alone. This
  // carry select keeps the upper bits out of the loop's carry chain.
  localparam int LOW_BITS = 11;
  localparam int HIGH_BITS = QUEUED_TIME_BITS - LOW_BITS;

  logic [COLUMNS-1:0][LOW_BITS-1:0] added;
  logic [COLUMNS-1:0][LOW_BITS+2:0] low_without;
  logic [COLUMNS-1:0][LOW_BITS+2:0] low_with;
  logic [COLUMNS-1:0][3:0][HIGH_BITS-1:0] high_choice;
  logic [COLUMNS-1:0][QUEUED_TIME_BITS-1:0] sum_without;
  logic [COLUMNS-1:0][QUEUED_TIME_BITS-1:0] sum_with;

  function automatic logic [HIGH_BITS-1:0] pick_high(logic [3:0][HIGH_BITS-1:0] choice, logic [2:0] carry);
    case (carry)
      3'b111: return choice[0];
      3'b001: return choice[2];
      3'b010: return choice[3];
      default: return choice[1];
    endcase
  endfunction

  for (genvar index = 0; index < COLUMNS; index++) begin : g_sum
    assign added[index] = increment_add[index] ? LOW_BITS'(increment[index]) : '0;
    assign low_without[index] = (LOW_BITS+3)'(queued_time[index][LOW_BITS-1:0]) + (LOW_BITS+3)'(added[index]) - (LOW_BITS+3)'(write_time_release[index]);
    assign low_with[index] = (LOW_BITS+3)'(queued_time[index][LOW_BITS-1:0]) + (LOW_BITS+3)'(added[index]) - (LOW_BITS+3)'(write_time_release[index]) + (LOW_BITS+3)'(overlap_time);

    for (genvar carry = 0; carry < 4; carry++) begin : g_high
      assign high_choice[index][carry] = queued_time[index][QUEUED_TIME_BITS-1:LOW_BITS] + HIGH_BITS'(carry) - HIGH_BITS'(1);
    end

    assign sum_without[index] = {pick_high(high_choice[index], low_without[index][LOW_BITS+2:LOW_BITS]), low_without[index][LOW_BITS-1:0]};
    assign sum_with[index] = {pick_high(high_choice[index], low_with[index][LOW_BITS+2:LOW_BITS]), low_with[index][LOW_BITS-1:0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queued_time <= '0;
    end else begin
      for (int index = 0; index < COLUMNS; index++) begin
        queued_time[index] <= take_overlap[index] ? sum_with[index] : sum_without[index];
      end
    end
  end

  // Decision of each lane; a lane not yet decided uses its own zone's compare
  logic [LANES-1:0] upper;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      upper[lane] = trim_overlap[lane] & (decided[lane] ? decided_upper[lane] : upper_less[trim_column[lane]]);
    end
  end

  // Decisions taken while the word is held
  always_ff @(posedge clk) begin
    if (reset) begin
      decided <= '0;
      decided_upper <= '0;
    end else if (!stall) begin
      decided <= '0;
    end else if (decide) begin
      decided <= decided | first;
      decided_upper <= (decided_upper & ~first) | (upper & first);
    end
  end

  // Next cycle must hold the trim register: a word arriving with two or more
  // overlap shots, or a held word that will still have two after this cycle
  logic [2:0] arriving_count;

  always_comb begin
    arriving_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      arriving_count += 3'(in_overlap[lane]);
    end
  end

  assign overlap_stall = stall ? (pending_count >= 3'd3) : (arriving_count >= 3'd2);

  // Dispatcher output register
  logic output_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= '0;
    end else if (!stall) begin
      out_valid <= trim_send;
    end
  end

  clock_gate u_output_gate (
    .clk(clk),
    .enable(!stall & (|trim_send)),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  xbar_entry_t [LANES-1:0] entry_next;
  logic [LANES-1:0][3:0] column_next;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_output
    assign column_next[lane] = trim_column[lane] + 4'(upper[lane]);
    assign entry_next[lane].flush = trim_flush[lane];
    assign entry_next[lane].record = upper[lane] ? {trim_record[lane].cp, trim_record[lane].y, trim_x_upper[lane], trim_record[lane].dose, trim_record[lane].shape} : trim_record[lane];
    assign entry_next[lane].write_time = trim_write_time[lane];
  end

  always_ff @(posedge output_clk) begin
    out_column <= column_next;
    out_entry <= entry_next;
    out_stamp <= trim_stamp;
  end

  // Regions with an entry on its way; an overlap shot counts for both columns
  logic [LANES-1:0][REGIONS-1:0] trim_region;
  logic [LANES-1:0][REGIONS-1:0] output_region;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_region
    logic [1:0] upper_region;

    assign upper_region = 2'((trim_column[lane] + 4'd1) >> 2);
    assign trim_region[lane] = !trim_send[lane] ? '0 : (REGIONS'(1) << trim_column[lane][3:2]) | (trim_overlap[lane] ? REGIONS'(1) << upper_region : '0);
    assign output_region[lane] = out_valid[lane] ? REGIONS'(1) << out_column[lane][3:2] : '0;
  end

  always_comb begin
    inbound = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      inbound |= trim_region[lane] | output_region[lane];
    end
  end

  assign busy = (|trim_send) | (|out_valid);

endmodule
