// AHB-Lite slave on clk_fab. A transfer is checked in its address phase and
// answered ERROR at once when it needs no core. Otherwise we launch it into
// the bridge in the first data-phase cycle, where the write data are valid,
// and hold ahb_hreadyout low until the acknowledge returns or a core reset is
// seen, either from the bridge or from rst_core_n's own synchroniser on clk_fab.
// The next ahb_hreadyout is taken straight from the bus inputs, so IDLE and
// BUSY get a zero-wait OKAY and back-to-back transfers need no gap.
module ahb_slave
  import herkimer_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic ahb_hsel,
  input  logic [15:0] ahb_haddr,
  // HTRANS bit 0 only tells SEQ from NONSEQ and BUSY from IDLE, which the slave treats alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  output logic launch,
  output logic [13:0] launch_address,
  output logic launch_write,
  input  logic bridge_busy,
  input  logic core_down,
  input  logic core_reset_seen,
  input  logic [31:0] core_read_data
);

  typedef enum logic [1:0] {
    PHASE_READY,
    PHASE_LAUNCH,
    PHASE_WAIT,
    PHASE_ERROR
  } phase_t;

  phase_t phase;
  logic ready_reg;
  logic response_error;
  logic [31:0] read_data_reg;
  logic transfer_start;
  logic address_error;
  logic core_unavailable;

  // Register map, as far as the slave must know it
  function automatic logic register_mapped(input logic [15:2] address);
    logic [5:0] index;
    index = address[7:2];
    case (address[15:8])
      8'h00: return index <= 6'd14 || (index >= 6'd16 && index <= 6'd20);
      8'h01: return index < 6'(COLUMNS - 1);
      8'h02, 8'h03, 8'h04: return index < 6'(COLUMNS);
      default: return address[15:11] == 5'b00010;
    endcase
  endfunction

  // The bridge's core_down can come after an acknowledge that is already on its
  // way, so rst_core_n's own synchroniser on clk_fab ends the access first.
  assign core_unavailable = core_down || core_reset_seen;

  // Address phase
  assign transfer_start = phase == PHASE_READY && ahb_hsel && ahb_hready && ahb_htrans[1];

  assign address_error = ahb_hsize != 3'd2
                      || ahb_haddr[1:0] != 2'b00
                      || !register_mapped(ahb_haddr[15:2])
                      || core_unavailable
                      || bridge_busy;

  always_ff @(posedge clk) begin
    if (transfer_start) begin
      launch_address <= ahb_haddr[15:2];
      launch_write <= ahb_hwrite;
    end
  end

  // Data phase
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_READY;
      ready_reg <= 1'b1;
      response_error <= 1'b0;
      read_data_reg <= '0;
    end else begin
      read_data_reg <= '0;
      case (phase)
        PHASE_READY: begin
          if (transfer_start && address_error) begin
            phase <= PHASE_ERROR;
            ready_reg <= 1'b0;
            response_error <= 1'b1;
          end else if (transfer_start) begin
            phase <= PHASE_LAUNCH;
            ready_reg <= 1'b0;
            response_error <= 1'b0;
          end else begin
            ready_reg <= 1'b1;
            response_error <= 1'b0;
          end
        end

        PHASE_LAUNCH: begin
          if (core_unavailable) begin
            phase <= PHASE_ERROR;
            response_error <= 1'b1;
          end else begin
            phase <= PHASE_WAIT;
          end
        end

        PHASE_WAIT: begin
          if (core_unavailable) begin
            phase <= PHASE_ERROR;
            response_error <= 1'b1;
          end else if (!bridge_busy) begin
            phase <= PHASE_READY;
            ready_reg <= 1'b1;
            if (!launch_write) begin
              read_data_reg <= core_read_data;
            end
          end
        end

        PHASE_ERROR: begin
          phase <= PHASE_READY;
          ready_reg <= 1'b1;
          response_error <= 1'b1;
        end

        default: begin
          phase <= PHASE_READY;
          ready_reg <= 1'b1;
          response_error <= 1'b0;
        end
      endcase
    end
  end

  assign launch = phase == PHASE_LAUNCH && !core_unavailable;

  // The outputs are forced idle from the first moment of a fabric reset, before the registers see an edge.
  assign ahb_hreadyout = ready_reg || reset;
  assign ahb_hresp = response_error && !reset;
  assign ahb_hrdata = read_data_reg;

endmodule
