// Regional clock enable check, bound into every region outside the sign-off bench
module region_clock_check #(
  parameter int REGION = 0,
  parameter int SETTLE_CYCLES = 16
) (
  input  logic clk,
  input  logic reset,
  input  logic inbound,
  input  logic register_wake,
  input  logic idle,
  input  logic [3:0] col_valid,
  input  logic enable
);

  // A region is quiet while it is out of reset, holds no shot, offers none at its ports, has
  // nothing bound for it and no register access. Returned credits and registered pulses may keep
  // the clock on for a few cycles after that, so the enable is judged only after SETTLE_CYCLES
  // quiet cycles.
  logic quiet;

  assign quiet = !reset && !inbound && !register_wake && idle && col_valid == '0;

  // Checked stretches
  int quiet_cycles = 0;
  longint checked_cycles = 0;
  longint stretch_cycles = 0;
  longint stretch_high = 0;
  longint stretch_start;
  longint stretch_end;
  longint longest_cycles = 0;
  longint longest_start = -1;
  longint longest_end = -1;
  int failures = 0;

  function automatic void close_stretch();
    if (stretch_high > 0) begin
      failures++;
      $display("REGION CLOCK FAIL region %0d: clock enable high in %0d of %0d cycles of the quiet stretch from %0d ns to %0d ns",
               REGION, stretch_high, stretch_cycles, stretch_start, stretch_end);
    end
    stretch_cycles = 0;
    stretch_high = 0;
  endfunction

  always @(posedge clk) begin
    if (!quiet) begin
      quiet_cycles = 0;
      if (stretch_cycles > 0) begin
        close_stretch();
      end
    end else if (quiet_cycles < SETTLE_CYCLES) begin
      quiet_cycles++;
    end else begin
      if (stretch_cycles == 0) begin
        stretch_start = longint'($realtime);
      end
      stretch_end = longint'($realtime);
      stretch_cycles++;
      checked_cycles++;
      if (enable) begin
        stretch_high++;
      end
      if (stretch_cycles > longest_cycles) begin
        longest_cycles = stretch_cycles;
        longest_start = stretch_start;
        longest_end = stretch_end;
      end
    end
  end

  final begin
    string verdict;

    if (stretch_cycles > 0) begin
      close_stretch();
    end
    verdict = failures > 0 ? "enable high" : "enable low in all";
    $display("REGION CLOCK region %0d: %0d quiet cycles checked, longest stretch %0d cycles from %0d ns to %0d ns, %s",
             REGION, checked_cycles, longest_cycles, longest_start, longest_end, verdict);
    if (failures > 0) begin
      $error("region %0d clock enabled in %0d quiet stretches", REGION, failures);
    end
  end

endmodule

bind region region_clock_check #(.REGION(REGION)) u_region_clock_check (
  .clk(clk),
  .reset(reset),
  .inbound(inbound),
  .register_wake(register_wake),
  .idle(idle),
  .col_valid(col_valid),
  .enable(u_enable.enable)
);
