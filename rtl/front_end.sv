// Input stage, four merger lanes, dispatcher and crossbar centre (port list fixed; body to be written)
module front_end
  import herkimer_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic [255:0] shot_in_data,
  input  logic shot_in_valid,
  output logic shot_in_ready,

  input  logic [11:0] field_width,
  input  logic [COLUMNS-2:0][11:0] pitch,

  input  logic table_request,
  input  logic table_write,
  input  logic [1:0] table_copy,
  input  logic [6:0] table_index,
  input  logic [31:0] table_wdata,
  output logic table_done,
  output logic [31:0] table_rdata,

  output logic [COLUMNS-1:0] xbar_valid,
  output logic [COLUMNS-1:0][1:0] xbar_slot,
  output xbar_entry_t [1:0][LANES-1:0] xbar_bus,
  input  logic [COLUMNS-1:0] xbar_credit,
  input  logic [COLUMNS-1:0][RELEASE_BITS-1:0] write_time_release,
  output logic [REGIONS-1:0] region_inbound,

  output logic [COLUMNS-1:0][QUEUED_TIME_BITS-1:0] queued_time,
  output logic idle,
  output logic [2:0] count_shots_in,
  output logic [2:0] count_discard,
  output logic [2:0] count_empty
);

endmodule
