// Register file on clk_core. Each access from the bridge is decoded in the
// cycle after it starts, where writes to plain registers, counters and the log
// take effect, and a read is selected in the cycle after that. The character
// table and the column offsets run their own handshakes, and access_done then
// returns the acknowledge. Every configuration register sits behind its own
// clock gate, which opens only for its write.
module register_file
  import herkimer_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic access_start,
  input  logic [13:0] access_address,
  input  logic access_write,
  input  logic [31:0] access_wdata,
  output logic access_done,
  output logic [31:0] read_data,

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
  // Table entries hold bits 22:0 only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] table_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [19:0] stage_position,
  input  logic position_valid,
  input  logic [COLUMNS-1:0][LEVEL_BITS-1:0] queue_level,
  input  logic [COLUMNS-1:0][QUEUED_TIME_BITS-1:0] queued_time,
  input  logic block_idle,

  input  logic [6:0][31:0] counter_value,
  input  logic [6:0] counter_settled,
  output logic [6:0] counter_clear,

  input  logic [5:0] log_count,
  input  logic log_full,
  input  log_entry_t log_head,
  output logic log_pop
);

  // Byte addresses
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_FIELD_WIDTH = 16'h0008;
  localparam logic [15:0] ADDRESS_WINDOW_BEFORE = 16'h000C;
  localparam logic [15:0] ADDRESS_WINDOW_AFTER = 16'h0010;
  localparam logic [15:0] ADDRESS_MAX_APERTURE = 16'h0014;
  localparam logic [15:0] ADDRESS_MERGE_TIMEOUT = 16'h0018;
  localparam logic [15:0] ADDRESS_STAGE_POSITION = 16'h001C;
  localparam logic [15:0] ADDRESS_COUNT_FIRST = 16'h0020;
  localparam logic [15:0] ADDRESS_LOG_COUNT = 16'h0040;
  localparam logic [15:0] ADDRESS_LOG_SHOT_LO = 16'h0044;
  localparam logic [15:0] ADDRESS_LOG_SHOT_HI = 16'h0048;
  localparam logic [15:0] ADDRESS_LOG_INFO = 16'h004C;
  localparam logic [15:0] ADDRESS_LOG_POP = 16'h0050;
  localparam logic [7:0] PAGE_LOW = 8'h00;
  localparam logic [7:0] PAGE_PITCH = 8'h01;
  localparam logic [7:0] PAGE_COL_OFFSET = 8'h02;
  localparam logic [7:0] PAGE_QUEUE_LEVEL = 8'h03;
  localparam logic [7:0] PAGE_QUEUED_TIME = 8'h04;

  localparam int LOW_WORDS = 21;
  localparam logic [31:0] ID_VALUE = {16'h4853, 8'(COLUMNS), 8'd1};

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_READ,
    STATE_TABLE,
    STATE_WAKE,
    STATE_FINISH
  } state_t;

  state_t state;
  logic [1:0] wake_count;
  logic [15:0] byte_address;
  logic [7:0] page;
  logic [5:0] index;
  logic decode_cycle;
  logic table_access;
  logic offset_access;
  logic config_write;
  logic [31:0] read_value;
  logic [31:0] log_field;
  logic [LOW_WORDS-1:0] word_select;
  logic log_select;
  logic [COLUMNS-2:0] pitch_select;
  logic [COLUMNS-1:0] offset_select;
  logic [COLUMNS-1:0] level_select;
  logic [COLUMNS-1:0] time_select;
  logic [31:0] low_word [LOW_WORDS];
  logic read_hold;

  assign byte_address = {access_address, 2'b00};
  assign page = byte_address[15:8];
  assign index = byte_address[7:2];
  assign decode_cycle = state == STATE_DECODE;

  // Address classes
  assign table_access = byte_address[15:11] == 5'b00010;
  assign offset_access = access_write && page == PAGE_COL_OFFSET && index < 6'(COLUMNS);

  // Access sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      table_request <= 1'b0;
      offset_write <= '0;
      region_wake <= '0;
      wake_count <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (access_start) begin
            state <= STATE_DECODE;
          end
        end

        STATE_DECODE: begin
          if (table_access) begin
            state <= STATE_TABLE;
            table_request <= 1'b1;
          end else if (offset_access) begin
            state <= STATE_WAKE;
            wake_count <= 2'd2;
            for (int column = 0; column < COLUMNS; column++) begin
              offset_write[column] <= index == 6'(column);
            end
            for (int region = 0; region < REGIONS; region++) begin
              region_wake[region] <= index[5:2] == 4'(region);
            end
          end else if (!access_write) begin
            state <= STATE_READ;
          end else begin
            state <= STATE_FINISH;
          end
        end

        STATE_READ: begin
          if (!read_hold) begin
            state <= STATE_FINISH;
          end
        end

        STATE_TABLE: begin
          if (table_done) begin
            state <= STATE_FINISH;
            table_request <= 1'b0;
          end
        end

        STATE_WAKE: begin
          if (wake_count == 2'd0) begin
            state <= STATE_FINISH;
            offset_write <= '0;
            region_wake <= '0;
          end else begin
            wake_count <= wake_count - 2'd1;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign access_done = state == STATE_FINISH;

  // Request fields stay in the bridge registers for the whole access
  assign table_write = access_write;
  assign table_copy = byte_address[10:9];
  assign table_index = byte_address[8:2];
  assign table_wdata = access_wdata;
  assign offset_data = access_wdata[19:0];

  // Strobes
  always_comb begin
    for (int counter = 0; counter < 7; counter++) begin
      counter_clear[counter] = decode_cycle && access_write
                            && byte_address == ADDRESS_COUNT_FIRST + 16'(4 * counter);
    end
  end

  // The pop is registered because it sits in front of the log fill level
  always_ff @(posedge clk) begin
    if (reset) begin
      log_pop <= 1'b0;
    end else begin
      log_pop <= decode_cycle && access_write && byte_address == ADDRESS_LOG_POP;
    end
  end

  // Configuration registers
  assign config_write = decode_cycle && access_write;

  config_register #(.WIDTH(12), .RESET_VALUE(12'd4000)) u_field_width (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write(config_write && byte_address == ADDRESS_FIELD_WIDTH),
    .write_data(access_wdata[11:0]),
    .value(field_width)
  );

  config_register #(.WIDTH(20), .RESET_VALUE(20'd256)) u_window_before (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write(config_write && byte_address == ADDRESS_WINDOW_BEFORE),
    .write_data(access_wdata[19:0]),
    .value(window_before)
  );

  config_register #(.WIDTH(20), .RESET_VALUE(20'd256)) u_window_after (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write(config_write && byte_address == ADDRESS_WINDOW_AFTER),
    .write_data(access_wdata[19:0]),
    .value(window_after)
  );

  config_register #(.WIDTH(16), .RESET_VALUE(16'hFFFF)) u_max_aperture (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write(config_write && byte_address == ADDRESS_MAX_APERTURE),
    .write_data(access_wdata[15:0]),
    .value({max_height, max_width})
  );

  config_register #(.WIDTH(8), .RESET_VALUE(8'd8)) u_merge_timeout (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write(config_write && byte_address == ADDRESS_MERGE_TIMEOUT),
    .write_data(access_wdata[7:0]),
    .value(merge_timeout)
  );

  for (genvar boundary = 0; boundary < COLUMNS - 1; boundary++) begin : g_pitch
    config_register #(.WIDTH(12), .RESET_VALUE(12'd3800)) u_pitch (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .write(config_write && page == PAGE_PITCH && index == 6'(boundary)),
      .write_data(access_wdata[11:0]),
      .value(pitch[boundary])
    );
  end

  // Log fields, taken one cycle ahead to keep the wide head select out of the read select
  always_ff @(posedge clk) begin
    if (decode_cycle) begin
      if (log_count == '0) begin
        log_field <= '0;
      end else if (word_select[ADDRESS_LOG_SHOT_LO[6:2]]) begin
        log_field <= log_head.record[31:0];
      end else if (word_select[ADDRESS_LOG_SHOT_HI[6:2]]) begin
        log_field <= log_head.record[63:32];
      end else begin
        log_field <= {3'd0, log_head.column, 4'd0, log_head.position};
      end
    end
  end

  // Read selects, one per register and decoded as the access starts, so that each drives
  // only the bits of its own register in the read select
  always_ff @(posedge clk) begin
    if (access_start) begin
      for (int word = 0; word < LOW_WORDS; word++) begin
        word_select[word] <= page == PAGE_LOW && index == 6'(word);
      end
      log_select <= page == PAGE_LOW && index >= ADDRESS_LOG_SHOT_LO[7:2] && index <= ADDRESS_LOG_INFO[7:2];
      for (int boundary = 0; boundary < COLUMNS - 1; boundary++) begin
        pitch_select[boundary] <= page == PAGE_PITCH && index == 6'(boundary);
      end
      for (int column = 0; column < COLUMNS; column++) begin
        offset_select[column] <= page == PAGE_COL_OFFSET && index == 6'(column);
        level_select[column] <= page == PAGE_QUEUE_LEVEL && index == 6'(column);
        time_select[column] <= page == PAGE_QUEUED_TIME && index == 6'(column);
      end
    end
  end

  // Low page in word order
  always_comb begin
    for (int word = 0; word < LOW_WORDS; word++) begin
      low_word[word] = '0;
    end
    low_word[ADDRESS_ID[6:2]] = ID_VALUE;
    low_word[ADDRESS_STATUS[6:2]] = {29'd0, block_idle, log_full, position_valid};
    low_word[ADDRESS_FIELD_WIDTH[6:2]] = {20'd0, field_width};
    low_word[ADDRESS_WINDOW_BEFORE[6:2]] = {12'd0, window_before};
    low_word[ADDRESS_WINDOW_AFTER[6:2]] = {12'd0, window_after};
    low_word[ADDRESS_MAX_APERTURE[6:2]] = {16'd0, max_height, max_width};
    low_word[ADDRESS_MERGE_TIMEOUT[6:2]] = {24'd0, merge_timeout};
    low_word[ADDRESS_STAGE_POSITION[6:2]] = {12'd0, stage_position};
    for (int counter = 0; counter < 7; counter++) begin
      low_word[ADDRESS_COUNT_FIRST[6:2] + 5'(counter)] = counter_value[counter];
    end
    low_word[ADDRESS_LOG_COUNT[6:2]] = {26'd0, log_count};
  end

  always_comb begin
    read_value = log_select ? log_field : '0;
    for (int word = 0; word < LOW_WORDS; word++) begin
      if (word_select[word]) begin
        read_value = read_value | low_word[word];
      end
    end
    for (int boundary = 0; boundary < COLUMNS - 1; boundary++) begin
      if (pitch_select[boundary]) begin
        read_value = read_value | {20'd0, pitch[boundary]};
      end
    end
    for (int column = 0; column < COLUMNS; column++) begin
      if (offset_select[column]) begin
        read_value = read_value | {12'd0, col_offset[column]};
      end
      if (level_select[column]) begin
        read_value = read_value | {{(32 - LEVEL_BITS){1'b0}}, queue_level[column]};
      end
      if (time_select[column]) begin
        read_value = read_value | {{(32 - QUEUED_TIME_BITS){1'b0}}, queued_time[column]};
      end
    end
  end

  // A counter read waits while the counter carries into its upper half
  assign read_hold = (word_select[ADDRESS_COUNT_FIRST[6:2] +: 7] & ~counter_settled) != '0;

  // Read data stay put until the next read, which the fabric end qualifies with the acknowledge.
  // Table entries carry only bits 22:0, so the rest reads as 0.
  always_ff @(posedge clk) begin
    if (state == STATE_READ && !read_hold) begin
      read_data <= read_value;
    end else if (state == STATE_TABLE && table_done && !access_write) begin
      read_data <= {9'd0, table_rdata[22:0]};
    end
  end

endmodule
