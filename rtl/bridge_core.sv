// Bridge end on clk_core: takes one request per toggle and returns its acknowledge.
// The fabric reset state overrides the delayed toggle, and either reset clears
// the served and acknowledge toggles. An access already started still runs
// to its end, so the front end and region handshakes are never cut.
module bridge_core (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic fab_in_reset,
  input  logic request_toggle,
  input  logic [13:0] request_address,
  input  logic request_write,
  input  logic [31:0] request_wdata,
  output logic core_in_reset,
  output logic ack_toggle,

  output logic access_start,
  output logic [13:0] access_address,
  output logic access_write,
  output logic [31:0] access_wdata,
  input  logic access_done
);

  logic fab_down;
  logic request_synced;
  logic [1:0] request_delay;
  logic request_seen;
  logic served;
  logic busy;
  logic take;
  logic capture_clk;

  // Reset state for the fabric end
  always_ff @(posedge clk) begin
    core_in_reset <= reset;
  end

  // Fabric state and request
  sync_cell #(.WIDTH(1), .STAGES(3)) u_fab_reset_sync (
    .clk(clk),
    .data_in(fab_in_reset),
    .data_out(fab_down)
  );

  sync_cell #(.WIDTH(1), .STAGES(3)) u_request_sync (
    .clk(clk),
    .data_in(request_toggle),
    .data_out(request_synced)
  );

  always_ff @(posedge clk) begin
    if (reset || fab_down) begin
      request_delay <= '0;
    end else begin
      request_delay <= {request_delay[0], request_synced};
    end
  end

  assign request_seen = request_delay[1];
  assign take = !busy && !fab_down && request_seen != served;

  // Toggle pair and access
  always_ff @(posedge clk) begin
    if (reset) begin
      served <= 1'b0;
      ack_toggle <= 1'b0;
      busy <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= take;

      if (take) begin
        served <= request_seen;
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end

      if (fab_down) begin
        served <= 1'b0;
        ack_toggle <= 1'b0;
      end else if (access_done) begin
        ack_toggle <= served;
      end
    end
  end

  // Held request, qualified by the delayed toggle
  clock_gate u_capture_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_address <= request_address;
    access_write <= request_write;
    access_wdata <= request_wdata;
  end

endmodule
