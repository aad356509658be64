// Bridge end on clk_fab: request toggle and held request, acknowledge from clk_core.
// Either reset clears the pair. The core reset state crosses without the two
// extra acknowledge flops, so we always see a core reset before the acknowledge
// change that it causes.
module bridge_fab (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic launch,
  input  logic [13:0] launch_address,
  input  logic launch_write,
  input  logic [31:0] launch_wdata,
  output logic busy,
  output logic core_down,

  output logic fab_in_reset,
  output logic request_toggle,
  output logic [13:0] request_address,
  output logic request_write,
  output logic [31:0] request_wdata,
  input  logic core_in_reset,
  input  logic ack_toggle
);

  logic ack_synced;
  logic [1:0] ack_delay;
  logic request_clk;

  // Reset state for the core end
  always_ff @(posedge clk) begin
    fab_in_reset <= reset;
  end

  // Core state and acknowledge
  sync_cell #(.WIDTH(1), .STAGES(3)) u_core_reset_sync (
    .clk(clk),
    .data_in(core_in_reset),
    .data_out(core_down)
  );

  sync_cell #(.WIDTH(1), .STAGES(3)) u_ack_sync (
    .clk(clk),
    .data_in(ack_toggle),
    .data_out(ack_synced)
  );

  always_ff @(posedge clk) begin
    if (reset || core_down) begin
      ack_delay <= '0;
    end else begin
      ack_delay <= {ack_delay[0], ack_synced};
    end
  end

  // Request
  always_ff @(posedge clk) begin
    if (reset || core_down) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= !request_toggle;
    end
  end

  clock_gate u_request_gate (
    .clk(clk),
    .enable(launch),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address <= launch_address;
    request_write <= launch_write;
    request_wdata <= launch_wdata;
  end

  assign busy = request_toggle != ack_delay[1];

endmodule
