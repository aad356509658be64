// Four-state reset check: no control output may be unknown once the resets have acted
`timescale 1ns/1ps
module xcheck_reset_tb;

  localparam int COLUMNS = 16;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_stage = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_stage_n = 1'b0;
  logic [255:0] shot_in_data = '0;
  logic shot_in_valid = 1'b0;
  logic shot_in_ready;
  logic [19:0] stage_pos_gray = '0;
  logic [64*COLUMNS-1:0] col_shot;
  logic [COLUMNS-1:0] col_valid;
  logic [COLUMNS-1:0] col_ready = '0;
  logic [COLUMNS-1:0] col_blank;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [17:0] scan_out;
  integer failures = 0;

  always #0.4717 clk_core = !clk_core;
  always #1.25 clk_fab = !clk_fab;
  always #4.0 clk_stage = !clk_stage;

  herkimer_sm dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .clk_stage(clk_stage),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .rst_stage_n(rst_stage_n),
    .shot_in_data(shot_in_data),
    .shot_in_valid(shot_in_valid),
    .shot_in_ready(shot_in_ready),
    .stage_pos_gray(stage_pos_gray),
    .col_shot(col_shot),
    .col_valid(col_valid),
    .col_ready(col_ready),
    .col_blank(col_blank),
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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(18'd0),
    .scan_out(scan_out)
  );

  task automatic expect_known(input string name, input logic [1023:0] value, input integer width);
    for (int index = 0; index < width; index++) begin
      if (value[index] !== 1'b0 && value[index] !== 1'b1) begin
        $display("XCHECK unknown %s[%0d] at %0t", name, index, $time);
        failures++;
        return;
      end
    end
  endtask

  // One AHB read, with the data checked for unknown bits
  task automatic read_register(input logic [15:0] address);
    @(posedge clk_fab);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'd2;
    ahb_hwrite <= 1'b0;
    @(posedge clk_fab);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'd0;
    @(negedge clk_fab);
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge clk_fab);
    end
    $display("XCHECK read 0x%04h = %h", address, ahb_hrdata);
    expect_known($sformatf("register 0x%04h", address), ahb_hrdata, 32);
  endtask

  // Resets at their minimum length, then a few cycles for the synchronisers
  initial begin
    #40;
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_stage_n = 1'b1;
    repeat (40) @(posedge clk_core);
    repeat (200) begin
      @(negedge clk_core);
      expect_known("shot_in_ready", shot_in_ready, 1);
      expect_known("col_valid", col_valid, COLUMNS);
      expect_known("col_blank", col_blank, COLUMNS);
      expect_known("col_shot", col_shot, 64 * COLUMNS);
      expect_known("ahb_hreadyout", ahb_hreadyout, 1);
      expect_known("ahb_hresp", ahb_hresp, 1);
      expect_known("ahb_hrdata", ahb_hrdata, 32);
      expect_known("scan_out", scan_out, 18);
    end
    // Status, log and counters
    read_register(16'h0004);
    read_register(16'h0040);
    read_register(16'h0044);
    read_register(16'h0034);
    read_register(16'h0300);
    read_register(16'h0400);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown outputs", failures);
    end
    $finish;
  end

endmodule
