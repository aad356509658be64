// Herkimer-SM shot merger, one flat block
module herkimer_sm
  import herkimer_pkg::*;
(
  // Clocks and resets
  input  logic clk_core,
  input  logic clk_fab,
  input  logic clk_stage,
  input  logic rst_core_n,
  input  logic rst_fab_n,
  input  logic rst_stage_n,

  // Shot stream, west
  input  logic [255:0] shot_in_data,
  input  logic shot_in_valid,
  output logic shot_in_ready,

  // Stage position, west
  input  logic [19:0] stage_pos_gray,

  // Column ports, north and south
  output logic [64*COLUMNS-1:0] col_shot,
  output logic [COLUMNS-1:0] col_valid,
  input  logic [COLUMNS-1:0] col_ready,
  output logic [COLUMNS-1:0] col_blank,

  // AHB-Lite slave, east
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

  // Test
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  // Resets
  logic core_reset;
  logic fab_reset;
  logic stage_reset;

  reset_sync u_core_reset (
    .clk(clk_core),
    .reset_n(rst_core_n),
    .scan_mode(scan_mode),
    .reset(core_reset)
  );

  reset_sync u_fab_reset (
    .clk(clk_fab),
    .reset_n(rst_fab_n),
    .scan_mode(scan_mode),
    .reset(fab_reset)
  );

  reset_sync u_stage_reset (
    .clk(clk_stage),
    .reset_n(rst_stage_n),
    .scan_mode(scan_mode),
    .reset(stage_reset)
  );

  // Core reset, one more stage beside each unit
  logic front_reset;
  logic control_reset;
  logic [REGIONS-1:0] region_reset;

  reset_pipe u_front_reset (
    .clk(clk_core),
    .reset_in(core_reset),
    .reset_out(front_reset)
  );

  reset_pipe u_control_reset (
    .clk(clk_core),
    .reset_in(core_reset),
    .reset_out(control_reset)
  );

  for (genvar region_index = 0; region_index < REGIONS; region_index++) begin : g_region_reset
    reset_pipe u_region_reset (
      .clk(clk_core),
      .reset_in(core_reset),
      .reset_out(region_reset[region_index])
    );
  end

  // A stage of its own for each region's column ports: the region's reset net reaches thousands
  // of flops through a buffer tree, which made col_valid late (run signoff_6). This copy drives
  // only the port gates and asserts and releases on the same edges.
  logic [REGIONS-1:0] port_reset;

  for (genvar region_index = 0; region_index < REGIONS; region_index++) begin : g_port_reset
    reset_pipe u_port_reset (
      .clk(clk_core),
      .reset_in(core_reset),
      .reset_out(port_reset[region_index])
    );
  end

  // Stage position
  logic [19:0] position_gray;
  logic position_gray_valid;
  logic [19:0] stage_position;
  logic [LAP_BITS-1:0] stage_lap;
  logic [19:0] lap_position;
  logic stage_started;
  logic position_valid;

  stage_capture u_stage_capture (
    .clk_stage(clk_stage),
    .reset(stage_reset),
    .stage_pos_gray(stage_pos_gray),
    .position_gray(position_gray),
    .position_valid(position_gray_valid)
  );

  stage_sync u_stage_sync (
    .clk(clk_core),
    .reset(core_reset),
    .position_gray(position_gray),
    .position_valid(position_gray_valid),
    .position(stage_position),
    .lap(stage_lap),
    .lap_position(lap_position),
    .started(stage_started),
    .valid(position_valid)
  );

  // Pass and last valid position, as words are stamped with them
  word_stamp_t stage_stamp;

  assign stage_stamp.lap = stage_lap;
  assign stage_stamp.position = lap_position;

  // Configuration from the register file
  logic [11:0] field_width;
  logic [COLUMNS-2:0][11:0] pitch;
  logic [19:0] window_before;
  logic [19:0] window_after;
  logic [7:0] max_width;
  logic [7:0] max_height;
  logic [7:0] merge_timeout;
  logic [COLUMNS-1:0] offset_write;
  logic [19:0] offset_data;
  logic [REGIONS-1:0] region_wake;
  logic [COLUMNS-1:0][19:0] col_offset;

  // Character table access
  logic table_request;
  logic table_write;
  logic [1:0] table_copy;
  logic [6:0] table_index;
  logic [31:0] table_wdata;
  logic table_done;
  logic [31:0] table_rdata;

  // Crossbar to the columns
  logic [COLUMNS-1:0] xbar_valid;
  logic [COLUMNS-1:0][1:0] xbar_slot;
  xbar_entry_t [1:0][LANES-1:0] xbar_bus;
  row_stamp_t [1:0] xbar_stamp;
  logic [COLUMNS-1:0] xbar_credit;
  logic [COLUMNS-1:0][RELEASE_BITS-1:0] write_time_release;
  logic [REGIONS-1:0] region_inbound;

  // Misses
  logic [COLUMNS-1:0] miss_valid;
  column_record_t [COLUMNS-1:0] miss_record;
  logic [COLUMNS-1:0][19:0] miss_position;
  logic [COLUMNS-1:0] miss_taken;

  // Status and events
  logic [COLUMNS-1:0][LEVEL_BITS-1:0] queue_level;
  logic [COLUMNS-1:0][QUEUED_TIME_BITS-1:0] queued_time;
  logic front_idle;
  logic [REGIONS-1:0] region_idle;
  logic [2:0] count_shots_in;
  logic [2:0] count_discard;
  logic [2:0] count_empty;
  logic [COLUMNS-1:0] count_merged;
  logic [COLUMNS-1:0] count_issued;
  logic [COLUMNS-1:0] count_missed;

  // Input, lanes, dispatcher and crossbar centre
  front_end u_front_end (
    .clk(clk_core),
    .reset(front_reset),
    .scan_en(scan_en),
    .shot_in_data(shot_in_data),
    .shot_in_valid(shot_in_valid),
    .shot_in_ready(shot_in_ready),
    .field_width(field_width),
    .pitch(pitch),
    .stage_stamp(stage_stamp),
    .stage_started(stage_started),
    .table_request(table_request),
    .table_write(table_write),
    .table_copy(table_copy),
    .table_index(table_index),
    .table_wdata(table_wdata),
    .table_done(table_done),
    .table_rdata(table_rdata),
    .xbar_valid(xbar_valid),
    .xbar_slot(xbar_slot),
    .xbar_bus(xbar_bus),
    .xbar_stamp(xbar_stamp),
    .xbar_credit(xbar_credit),
    .write_time_release(write_time_release),
    .region_inbound(region_inbound),
    .queued_time(queued_time),
    .idle(front_idle),
    .count_shots_in(count_shots_in),
    .count_discard(count_discard),
    .count_empty(count_empty)
  );

  // Four columns per gated region; regions 0 and 1 on the north row, 2 and 3 on the south row
  for (genvar region_index = 0; region_index < REGIONS; region_index++) begin : g_region
    localparam int FIRST = 4 * region_index;
    localparam int ROW = FIRST / ROW_COLUMNS;

    region #(.REGION(region_index)) u_region (
      .clk(clk_core),
      .reset(region_reset[region_index]),
      .port_reset(port_reset[region_index]),
      .scan_en(scan_en),
      .inbound(region_inbound[region_index]),
      .register_wake(region_wake[region_index]),
      .xbar_valid(xbar_valid[FIRST+:4]),
      .xbar_slot(xbar_slot[FIRST+:4]),
      .xbar_bus(xbar_bus[ROW]),
      .xbar_stamp(xbar_stamp[ROW]),
      .xbar_credit(xbar_credit[FIRST+:4]),
      .write_time_release(write_time_release[FIRST+:4]),
      .stage_position(stage_position),
      .stage_lap(stage_lap),
      .position_valid(position_valid),
      .window_before(window_before),
      .window_after(window_after),
      .max_width(max_width),
      .max_height(max_height),
      .merge_timeout(merge_timeout),
      .offset_write(offset_write[FIRST+:4]),
      .offset_data(offset_data),
      .col_offset(col_offset[FIRST+:4]),
      .miss_valid(miss_valid[FIRST+:4]),
      .miss_record(miss_record[FIRST+:4]),
      .miss_position(miss_position[FIRST+:4]),
      .miss_taken(miss_taken[FIRST+:4]),
      .col_shot(col_shot[64*FIRST+:256]),
      .col_valid(col_valid[FIRST+:4]),
      .col_ready(col_ready[FIRST+:4]),
      .col_blank(col_blank[FIRST+:4]),
      .queue_level(queue_level[FIRST+:4]),
      .idle(region_idle[region_index]),
      .count_merged(count_merged[FIRST+:4]),
      .count_issued(count_issued[FIRST+:4]),
      .count_missed(count_missed[FIRST+:4])
    );
  end

  // AHB slave, bridge, registers and rewrite log
  control u_control (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .core_reset(control_reset),
    .fab_reset(fab_reset),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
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
    .miss_valid(miss_valid),
    .miss_record(miss_record),
    .miss_position(miss_position),
    .miss_taken(miss_taken),
    .stage_position(stage_position),
    .position_valid(position_valid),
    .queue_level(queue_level),
    .queued_time(queued_time),
    .block_idle(front_idle & (&region_idle)),
    .count_shots_in(count_shots_in),
    .count_discard(count_discard),
    .count_empty(count_empty),
    .count_merged(count_merged),
    .count_issued(count_issued),
    .count_missed(count_missed)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
