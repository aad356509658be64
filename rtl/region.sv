// Four columns behind one regional clock gate (port list fixed; body to be written)
module region
  import herkimer_pkg::*;
#(
  parameter int REGION = 0
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic inbound,
  input  logic register_wake,

  input  logic [3:0] xbar_valid,
  input  logic [3:0][1:0] xbar_slot,
  input  xbar_entry_t [LANES-1:0] xbar_bus,
  output logic [3:0] xbar_credit,
  output logic [3:0][RELEASE_BITS-1:0] write_time_release,

  input  logic [19:0] stage_position,
  input  logic position_valid,
  input  logic [19:0] window_before,
  input  logic [19:0] window_after,
  input  logic [7:0] max_width,
  input  logic [7:0] max_height,
  input  logic [7:0] merge_timeout,
  input  logic [3:0] offset_write,
  input  logic [19:0] offset_data,
  output logic [3:0][19:0] col_offset,

  output logic [3:0] miss_valid,
  output column_record_t [3:0] miss_record,
  output logic [3:0][19:0] miss_position,
  input  logic [3:0] miss_taken,

  output logic [255:0] col_shot,
  output logic [3:0] col_valid,
  input  logic [3:0] col_ready,
  output logic [3:0] col_blank,

  output logic [3:0][LEVEL_BITS-1:0] queue_level,
  output logic idle,
  output logic [3:0] count_merged,
  output logic [3:0] count_issued,
  output logic [3:0] count_missed
);

endmodule
