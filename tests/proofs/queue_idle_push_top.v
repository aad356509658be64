// Queue pair with its memory pins compared
module queue_idle_push_top (
  input clk,
  input reset,
  input push_valid,
  input [127:0] push_record,
  input [15:0] push_lap,
  input [1:0] push_below_base,
  input [58:0] fill_tag,
  input pop,
  input head_offered,
  input [63:0] read_data,
  output differ
);

  wire overflow;
  wire queue_differ;
  wire [1:0] enable;
  wire [1:0] write;
  wire [15:0] address;
  wire [127:0] write_data;

  // Yosys has turned each queue_ram instance into ports of the pair. The memory acts alike in both
  // copies while its pins agree whenever it uses them, so one read_data feeds both.
  queue_idle_push_pair pair (
    .clk(clk),
    .reset(reset),
    .push_valid(push_valid),
    .push_record(push_record),
    .push_lap(push_lap),
    .push_below_base(push_below_base),
    .fill_tag(fill_tag),
    .pop(pop),
    .head_offered(head_offered),
    .overflow(overflow),
    .differ(queue_differ),
    .\g_copy[0].u_queue.u_ram.enable (enable[0]),
    .\g_copy[0].u_queue.u_ram.write (write[0]),
    .\g_copy[0].u_queue.u_ram.address (address[7:0]),
    .\g_copy[0].u_queue.u_ram.write_data (write_data[63:0]),
    .\g_copy[0].u_queue.u_ram.read_data (read_data),
    .\g_copy[1].u_queue.u_ram.enable (enable[1]),
    .\g_copy[1].u_queue.u_ram.write (write[1]),
    .\g_copy[1].u_queue.u_ram.address (address[15:8]),
    .\g_copy[1].u_queue.u_ram.write_data (write_data[127:64]),
    .\g_copy[1].u_queue.u_ram.read_data (read_data)
  );

  // Nothing is judged after an overflow
  reg legal;

  initial legal = 1'b1;

  always @(posedge clk) begin
    if (overflow) begin
      legal <= 1'b0;
    end
  end

  assign differ = legal && (queue_differ
               || enable[0] != enable[1]
               || (enable[0] && (write[0] != write[1] || address[7:0] != address[15:8]))
               || (enable[0] && write[0] && write_data[63:0] != write_data[127:64]));

endmodule
