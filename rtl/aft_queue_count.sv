// Inflight count of every queue, with the limit check at E2.
// A request reads its queue's count as it leaves E0, adding the reservations of
// the two requests checked in that cycle, and is checked at E1 against the limit
// from the configuration SRAM. Two requests of one queue in one cycle are checked
// in arbitration order (older first, then lane 0). Releases come from the
// response and credit output registers and take effect one edge after they
// leave. The counts sit in groups of 16 queues behind clock gates.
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
  logic [8:0] e1_count [2];
  logic       reserve [2];
  logic       same_queue;
  logic       lane1_first;
  logic       group_clock [GROUPS];
  logic       group_enable [GROUPS];

  // Limit check, in arbitration order within one queue
  assign same_queue = e1_valid[0] & e1_valid[1] & (e1_queue[0] == e1_queue[1]);
  assign lane1_first = e1_age[1] > e1_age[0];

  assign e1_pass[0] = (same_queue & lane1_first) ? (e1_count[0] + 9'd1 < {1'b0, e1_limit[0]})
                                                 : (e1_count[0] < {1'b0, e1_limit[0]});
  assign e1_pass[1] = (same_queue & !lane1_first) ? (e1_count[1] + 9'd1 < {1'b0, e1_limit[1]})
                                                  : (e1_count[1] < {1'b0, e1_limit[1]});

  assign reserve[0] = e1_valid[0] & e1_pass[0];
  assign reserve[1] = e1_valid[1] & e1_pass[1];

  // Count read as the request leaves E0
  for (genvar lane = 0; lane < 2; lane++) begin : g_read
    logic [1:0] forward;
    logic [8:0] e1_count_q;

    assign e1_count[lane] = e1_count_q;

    assign forward = {1'b0, reserve[0] && e1_queue[0] == e0_queue[lane]}
                   + {1'b0, reserve[1] && e1_queue[1] == e0_queue[lane]};

    always_ff @(posedge clk) begin
      e1_count_q <= {1'b0, count[e0_queue[lane]]} + {7'b0, forward};
    end
  end

  // Queue decode, shared by all counts
  logic [255:0] release_hit [4];
  logic [255:0] reserve_hit [2];

  for (genvar source = 0; source < 4; source++) begin : g_release_hit
    assign release_hit[source] = {255'b0, release_valid[source]} << release_queue[source];
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_reserve_hit
    assign reserve_hit[lane] = {255'b0, reserve[lane]} << e1_queue[lane];
  end

  // Count update
  // Releases are taken first and stop at zero, then the reservations are added.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign group_enable[group] = !rst_n
                               | (e1_valid[0] && e1_queue[0][7:4] == 4'(group))
                               | (e1_valid[1] && e1_queue[1][7:4] == 4'(group))
                               | (release_valid[0] && release_queue[0][7:4] == 4'(group))
                               | (release_valid[1] && release_queue[1][7:4] == 4'(group))
                               | (release_valid[2] && release_queue[2][7:4] == 4'(group))
                               | (release_valid[3] && release_queue[3][7:4] == 4'(group));

    aft_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable[group]),
      .test_enable (scan_en),
      .gated_clk   (group_clock[group])
    );

    for (genvar member = 0; member < GROUP_SIZE; member++) begin : g_queue
      localparam int QUEUE = group * GROUP_SIZE + member;

      logic [2:0] released;
      logic [1:0] reserved;
      logic [3:0] delta;
      logic       underflow;
      logic [7:0] count_q;

      assign count[QUEUE] = count_q;

      assign released = {2'b0, release_hit[0][QUEUE]} + {2'b0, release_hit[1][QUEUE]}
                      + {2'b0, release_hit[2][QUEUE]} + {2'b0, release_hit[3][QUEUE]};
      assign reserved = {1'b0, reserve_hit[0][QUEUE]} + {1'b0, reserve_hit[1][QUEUE]};
      assign delta = {2'b0, reserved} - {1'b0, released};
      assign underflow = (count_q[7:3] == 5'd0) && (count_q[2:0] < released);

      always_ff @(posedge group_clock[group]) begin
        if (!rst_n) begin
          count_q <= 8'd0;
        end else if (underflow) begin
          count_q <= {6'b0, reserved};
        end else begin
          count_q <= count_q + {{4{delta[3]}}, delta};
        end
      end
    end
  end

endmodule
