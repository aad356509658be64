// AHB-Lite slave, clock-domain bridge, register file, counters and rewrite log (port list fixed; body to be written)
module control
  import herkimer_pkg::*;
(
  input  logic clk_core,
  input  logic clk_fab,
  input  logic core_reset,
  input  logic fab_reset,
  input  logic scan_en,

  input  logic ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  output logic [11:0] field_width,
  output logic [COLUMNS-2:0][11:0] pitch,
  output logic [19:0] window_before,
  output logic [19:0] window_after,
  output logic [7:0] max_width,
  output logic [7:0] max_height,
  output logic [7:0] merge_timeout,
  output logic [COLUMNS-1:0] offset_write,
  output logic [19:0] offset_data,
  output logic [REGIONS-1:0] region_wake,
  input  logic [COLUMNS-1:0][19:0] col_offset,

  output logic table_request,
  output logic table_write,
  output logic [1:0] table_copy,
  output logic [6:0] table_index,
  output logic [31:0] table_wdata,
  input  logic table_done,
  input  logic [31:0] table_rdata,

  input  logic [COLUMNS-1:0] miss_valid,
  input  column_record_t [COLUMNS-1:0] miss_record,
  input  logic [COLUMNS-1:0][19:0] miss_position,
  output logic [COLUMNS-1:0] miss_taken,

  input  logic [19:0] stage_position,
  input  logic position_valid,
  input  logic [COLUMNS-1:0][LEVEL_BITS-1:0] queue_level,
  input  logic [COLUMNS-1:0][QUEUED_TIME_BITS-1:0] queued_time,
  input  logic block_idle,
  input  logic [2:0] count_shots_in,
  input  logic [2:0] count_discard,
  input  logic [2:0] count_empty,
  input  logic [COLUMNS-1:0] count_merged,
  input  logic [COLUMNS-1:0] count_issued,
  input  logic [COLUMNS-1:0] count_missed
);

endmodule
