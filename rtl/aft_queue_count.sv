// Inflight count of every queue and its limit check. A request reads its queue's
// count as it leaves E0 and is checked at E1 against the limit, counting the
// reservations made in the cycle of the read and, when both lanes carry the queue,
// the first one's in arbitration order (older first, then lane 0). Releases take
// effect one edge after they leave the response and credit output registers. Each
// count sums its own hits from nibble decodes of the six queue numbers in
// aft_count_array.
module aft_queue_count (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic [7:0] e0_queue [2],
  input  logic       e1_valid [2],
  input  logic [7:0] e1_queue [2],
  input  logic [2:0] e1_age   [2],
  input  logic [7:0] e1_limit [2],
  output logic       e1_pass  [2],

  input  logic       release_valid [4],
  input  logic [7:0] release_queue [4]
);

  localparam int GROUPS = 16;
  localparam int GROUP_SIZE = 16;

  logic [7:0] count [256];
  logic [7:0] e1_read [2];
  logic [1:0] e1_forward [2];
  logic       reserve [2];
  logic       same_queue;
  logic       lane1_first;
  logic [1:0] step [2];

  // Limit check, in arbitration order within one queue
  assign same_queue = e1_valid[0] & e1_valid[1] & (e1_queue[0] == e1_queue[1]);
  assign lane1_first = e1_age[1] > e1_age[0];
  assign step[0] = e1_forward[0] + {1'b0, same_queue & lane1_first};
  assign step[1] = e1_forward[1] + {1'b0, same_queue & !lane1_first};

  for (genvar lane = 0; lane < 2; lane++) begin : g_check
    logic [3:0] below;

    // The forward count is added here rather than at the read, which keeps the
    // 256-way read alone in front of the E1 register.
    for (genvar offset = 0; offset < 4; offset++) begin : g_offset
      assign below[offset] = {1'b0, e1_read[lane]} + 9'(offset) < {1'b0, e1_limit[lane]};
    end

    assign e1_pass[lane] = below[step[lane]];
    assign reserve[lane] = e1_valid[lane] & e1_pass[lane];
  end

  // Count read as the request leaves E0
  for (genvar lane = 0; lane < 2; lane++) begin : g_read
    logic [15:0] read_group;
    logic [15:0] read_member;
    logic [7:0]  read_word;

    assign read_group = 16'd1 << e0_queue[lane][7:4];
    assign read_member = 16'd1 << e0_queue[lane][3:0];

    always_comb begin
      read_word = '0;
      for (int group = 0; group < GROUPS; group++) begin
        logic [7:0] group_word;

        group_word = '0;
        for (int member = 0; member < GROUP_SIZE; member++) begin
          group_word |= {8{read_member[member]}} & count[group * GROUP_SIZE + member];
        end
        read_word |= {8{read_group[group]}} & group_word;
      end
    end

    always_ff @(posedge clk) begin
      e1_read[lane] <= read_word;
      e1_forward[lane] <= {1'b0, reserve[0] && e1_queue[0] == e0_queue[lane]}
                        + {1'b0, reserve[1] && e1_queue[1] == e0_queue[lane]};
    end
  end

  // Queue decode in two nibbles
  logic [15:0] release_group  [4];
  logic [15:0] release_member [4];
  logic [15:0] reserve_group  [2];
  logic [15:0] reserve_member [2];

  for (genvar source = 0; source < 4; source++) begin : g_release_decode
    assign release_group[source] = 16'd1 << release_queue[source][7:4];
    assign release_member[source] = {15'd0, release_valid[source] & rst_n} << release_queue[source][3:0];
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_reserve_decode
    assign reserve_group[lane] = 16'd1 << e1_queue[lane][7:4];
    assign reserve_member[lane] = {15'd0, reserve[lane] & rst_n} << e1_queue[lane][3:0];
  end

  // Counts, with a clock gate for each group of 16
  logic [15:0] group_enable;

  for (genvar group = 0; group < GROUPS; group++) begin : g_enable
    assign group_enable[group] = !rst_n
                               | (e1_valid[0] && e1_queue[0][7:4] == 4'(group))
                               | (e1_valid[1] && e1_queue[1][7:4] == 4'(group))
                               | (release_valid[0] && release_queue[0][7:4] == 4'(group))
                               | (release_valid[1] && release_queue[1][7:4] == 4'(group))
                               | (release_valid[2] && release_queue[2][7:4] == 4'(group))
                               | (release_valid[3] && release_queue[3][7:4] == 4'(group));
  end

  aft_count_array u_counts (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .group_enable   (group_enable),
    .release_group  (release_group),
    .release_member (release_member),
    .reserve_group  (reserve_group),
    .reserve_member (reserve_member),
    .count          (count)
  );

endmodule
