// Event counters on clk_core. Events are registered, summed into one increment
// per counter, and added two cycles after they happen. A clear is delayed by
// the same two cycles, so the events of the clearing cycle land after it.
// Each counter half sits behind its own clock gate, open only when it changes.
module event_counters
  import herkimer_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic [2:0] count_shots_in,
  input  logic [2:0] count_discard,
  input  logic [2:0] count_empty,
  input  logic [COLUMNS-1:0] count_merged,
  input  logic [COLUMNS-1:0] count_issued,
  input  logic [COLUMNS-1:0] count_missed,
  input  logic log_wait,

  input  logic [6:0] clear,
  output logic [6:0][31:0] counter_value,
  output logic [6:0] counter_settled
);

  localparam int INCREMENT_BITS = $clog2(COLUMNS + 1);

  logic [2:0] shots_in_event;
  logic [2:0] discard_event;
  logic [2:0] empty_event;
  logic [COLUMNS-1:0] merged_event;
  logic [COLUMNS-1:0] issued_event;
  logic [COLUMNS-1:0] missed_event;
  logic log_wait_event;
  logic [6:0][INCREMENT_BITS-1:0] increment;
  logic [6:0] clear_delay;
  logic [6:0] clear_now;

  function automatic logic [INCREMENT_BITS-1:0] ones(input logic [COLUMNS-1:0] pulses);
    logic [INCREMENT_BITS-1:0] total;
    total = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      total = total + INCREMENT_BITS'(pulses[column]);
    end
    return total;
  endfunction

  // Event registers
  always_ff @(posedge clk) begin
    if (reset) begin
      shots_in_event <= '0;
      discard_event <= '0;
      empty_event <= '0;
      merged_event <= '0;
      issued_event <= '0;
      missed_event <= '0;
      log_wait_event <= 1'b0;
    end else begin
      shots_in_event <= count_shots_in;
      discard_event <= count_discard;
      empty_event <= count_empty;
      merged_event <= count_merged;
      issued_event <= count_issued;
      missed_event <= count_missed;
      log_wait_event <= log_wait;
    end
  end

  // Increments and aligned clears
  always_ff @(posedge clk) begin
    if (reset) begin
      increment <= '0;
      clear_delay <= '0;
      clear_now <= '0;
    end else begin
      increment[0] <= INCREMENT_BITS'(shots_in_event);
      increment[1] <= INCREMENT_BITS'(discard_event);
      increment[2] <= INCREMENT_BITS'(empty_event);
      increment[3] <= ones(merged_event);
      increment[4] <= ones(issued_event);
      increment[5] <= ones(missed_event);
      increment[6] <= INCREMENT_BITS'(log_wait_event);
      clear_delay <= clear;
      clear_now <= clear_delay;
    end
  end

  // Counters, each split into halves so that no adder spans 32 bits. A carry out of the
  // lower half reaches the upper half one cycle later, and counter_settled is 0 meanwhile.
  for (genvar counter = 0; counter < 7; counter++) begin : g_counter
    logic low_enable;
    logic high_enable;
    logic low_clk;
    logic high_clk;
    logic [16:0] low_sum;
    logic [15:0] low;
    logic [15:0] high;
    logic carry;

    assign low_sum = (clear_now[counter] ? 17'd0 : {1'b0, low}) + 17'(increment[counter]);
    assign low_enable = reset || clear_now[counter] || increment[counter] != '0;
    assign high_enable = reset || clear_now[counter] || carry;

    clock_gate u_low_gate (
      .clk(clk),
      .enable(low_enable),
      .test_enable(scan_en),
      .gated_clk(low_clk)
    );

    clock_gate u_high_gate (
      .clk(clk),
      .enable(high_enable),
      .test_enable(scan_en),
      .gated_clk(high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (reset) begin
        low <= '0;
      end else begin
        low <= low_sum[15:0];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        carry <= 1'b0;
      end else begin
        carry <= low_sum[16];
      end
    end

    // A clear drops a carry that is still pending, because it belongs to the old count
    always_ff @(posedge high_clk) begin
      if (reset || clear_now[counter]) begin
        high <= '0;
      end else begin
        high <= high + 16'd1;
      end
    end

    assign counter_value[counter] = {high, low};
    assign counter_settled[counter] = !carry;
  end

endmodule
