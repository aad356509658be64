// AHB-Lite slave, clock-domain bridge, register file, counters and rewrite log
module control
  import herkimer_pkg::*;
(
  input  logic clk_core,
  input  logic clk_fab,
  input  logic core_reset,
  input  logic fab_reset,
  input  logic rst_core_n,
  input  logic scan_en,
  input  logic scan_mode,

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

  // Fabric side
  logic launch;
  logic [13:0] launch_address;
  logic launch_write;
  logic bridge_busy;
  logic core_down;
  logic core_reset_fab;
  logic core_reset_seen;
  logic fab_in_reset;
  logic request_toggle;
  logic [13:0] request_address;
  logic request_write;
  logic [31:0] request_wdata;

  // Core side
  logic core_in_reset;
  logic ack_toggle;
  logic access_start;
  logic [13:0] access_address;
  logic access_write;
  logic [31:0] access_wdata;
  logic access_done;
  logic [31:0] read_data;
  logic [6:0][31:0] counter_value;
  logic [6:0] counter_settled;
  logic [6:0] counter_clear;
  logic [5:0] log_count;
  logic log_full;
  logic log_wait;
  logic log_pop;
  log_entry_t log_head;

  // Core reset on clk_fab
  reset_sync u_core_reset_fab (
    .clk(clk_fab),
    .reset_n(rst_core_n),
    .scan_mode(scan_mode),
    .reset(core_reset_fab)
  );

  // The reset_sync output asserts at an arbitrary point of the clk_fab cycle,
  // so two more flops settle it before the slave uses it.
  sync_cell #(.WIDTH(1), .STAGES(2)) u_core_reset_seen (
    .clk(clk_fab),
    .data_in(core_reset_fab),
    .data_out(core_reset_seen)
  );

  ahb_slave u_ahb_slave (
    .clk(clk_fab),
    .reset(fab_reset),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .launch(launch),
    .launch_address(launch_address),
    .launch_write(launch_write),
    .bridge_busy(bridge_busy),
    .core_down(core_down),
    .core_reset_seen(core_reset_seen),
    .core_read_data(read_data)
  );

  bridge_fab u_bridge_fab (
    .clk(clk_fab),
    .reset(fab_reset),
    .scan_en(scan_en),
    .launch(launch),
    .launch_address(launch_address),
    .launch_write(launch_write),
    .launch_wdata(ahb_hwdata),
    .busy(bridge_busy),
    .core_down(core_down),
    .fab_in_reset(fab_in_reset),
    .request_toggle(request_toggle),
    .request_address(request_address),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .core_in_reset(core_in_reset),
    .ack_toggle(ack_toggle)
  );

  bridge_core u_bridge_core (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .fab_in_reset(fab_in_reset),
    .request_toggle(request_toggle),
    .request_address(request_address),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .core_in_reset(core_in_reset),
    .ack_toggle(ack_toggle),
    .access_start(access_start),
    .access_address(access_address),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .access_done(access_done)
  );

  register_file u_register_file (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .access_start(access_start),
    .access_address(access_address),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .read_data(read_data),
    .field_width(field_width),
    .pitch(pitch),
    .window_before(window_before),
    .window_after(window_after),
    .max_width(max_width),
    .max_height(max_height),
    .merge_timeout(merge_timeout),
    .offset_write(offset_write),
    .offset_data(offset_data),
    .region_wake(region_wake),
    .col_offset(col_offset),
    .table_request(table_request),
    .table_write(table_write),
    .table_copy(table_copy),
    .table_index(table_index),
    .table_wdata(table_wdata),
    .table_done(table_done),
    .table_rdata(table_rdata),
    .stage_position(stage_position),
    .position_valid(position_valid),
    .queue_level(queue_level),
    .queued_time(queued_time),
    .block_idle(block_idle),
    .counter_value(counter_value),
    .counter_settled(counter_settled),
    .counter_clear(counter_clear),
    .log_count(log_count),
    .log_full(log_full),
    .log_head(log_head),
    .log_pop(log_pop)
  );

  event_counters u_event_counters (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .count_shots_in(count_shots_in),
    .count_discard(count_discard),
    .count_empty(count_empty),
    .count_merged(count_merged),
    .count_issued(count_issued),
    .count_missed(count_missed),
    .log_wait(log_wait),
    .clear(counter_clear),
    .counter_value(counter_value),
    .counter_settled(counter_settled)
  );

  rewrite_log u_rewrite_log (
    .clk(clk_core),
    .reset(core_reset),
    .scan_en(scan_en),
    .miss_valid(miss_valid),
    .miss_record(miss_record),
    .miss_position(miss_position),
    .miss_taken(miss_taken),
    .pop(log_pop),
    .count(log_count),
    .full(log_full),
    .wait_event(log_wait),
    .head(log_head)
  );

endmodule
