// Both configuration SRAMs and the queue configuration write.
// Each lane reads its SRAM at the accepting edge, addressed from the pins. A
// queue flit asks for a write, both lanes then take no request at the next edge,
// and the write uses that edge, so requests already accepted keep their latency.
module aft_cfg_lookup (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read_enable [2],
  input  logic [7:0]  read_queue  [2],
  output logic [31:0] read_word   [2],

  input  logic        write_request,
  input  logic [7:0]  write_queue,
  input  logic [31:0] write_word,
  output logic        write_cycle
);

  logic        write_q;
  logic [7:0]  queue_q;
  logic [31:0] word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= write_request & !write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      queue_q <= write_queue;
      word_q <= write_word;
    end
  end

  assign write_cycle = write_q;

  for (genvar lane = 0; lane < 2; lane++) begin : g_ram
    aft_sp_ram u_ram (
      .clk        (clk),
      .enable     (read_enable[lane] | write_q),
      .write      (write_q),
      .address    (write_q ? queue_q : read_queue[lane]),
      .write_data (word_q),
      .read_data  (read_word[lane])
    );
  end

endmodule
