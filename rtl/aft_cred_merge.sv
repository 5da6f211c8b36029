// Credit reports from the four slices onto the two credit lanes.
// Each slice writes its reports straight into its own 12-entry queue. Each cycle
// lane 0 takes the head of the first non-empty queue from a rotating start, and
// lane 1 the head of the next non-empty queue, or else the second entry of the
// same queue. The start moves past the last queue served, so a non-empty queue
// is served within two cycles. cred_stop to a slice is raised at 7 entries: with
// 11 more reports possible before the slice stops and at least 5 leaving
// meanwhile, a queue never holds more than 12.
module aft_cred_merge (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  cred_valid,
  input  logic [23:0] cred_data [4],
  output logic [3:0]  cred_stop,

  output logic        sched_cred_valid [2],
  output logic [23:0] sched_cred_data  [2],
  output logic        release_valid    [2],
  output logic [7:0]  release_queue    [2]
);

  localparam int DEPTH = 12;
  localparam logic [3:0] STOP_LEVEL = 4'd7;

  logic [23:0] entry_q [4][DEPTH];
  logic [3:0]  write_q [4];
  logic [3:0]  read_q  [4];
  logic [3:0]  level_q [4];
  logic [1:0]  start_q;

  logic [3:0]  not_empty;
  logic [3:0]  read_next [4];
  logic [23:0] head [4];
  logic [23:0] behind [4];
  logic        first_valid;
  logic [1:0]  first;
  logic        second_valid;
  logic [1:0]  second;
  logic        second_same;
  logic [1:0]  pop [4];

  for (genvar slice = 0; slice < 4; slice++) begin : g_head
    assign not_empty[slice] = level_q[slice] != 4'd0;
    assign read_next[slice] = (read_q[slice] == 4'(DEPTH - 1)) ? 4'd0 : read_q[slice] + 4'd1;
    assign head[slice] = entry_q[slice][read_q[slice]];
    assign behind[slice] = entry_q[slice][read_next[slice]];
  end

  // Pick the reports of the cycle
  always_comb begin
    first_valid = 1'b0;
    first = 2'd0;
    second_valid = 1'b0;
    second = 2'd0;
    for (int step = 0; step < 4; step++) begin
      logic [1:0] slice;

      slice = start_q + 2'(step);
      if (not_empty[slice]) begin
        if (!first_valid) begin
          first_valid = 1'b1;
          first = slice;
        end else if (!second_valid) begin
          second_valid = 1'b1;
          second = slice;
        end
      end
    end
    second_same = first_valid & !second_valid & (level_q[first] >= 4'd2);
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      pop[slice] = 2'd0;
      if (first_valid && first == 2'(slice)) begin
        pop[slice] = second_same ? 2'd2 : 2'd1;
      end
      if (second_valid && second == 2'(slice)) begin
        pop[slice] = 2'd1;
      end
    end
  end

  // Queues
  // A slice cannot give its own port number, so cause 01 reports get it here.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (cred_valid[slice]) begin
        entry_q[slice][write_q[slice]] <= cred_data[slice];
        if (cred_data[slice][23:22] == 2'b01) begin
          entry_q[slice][write_q[slice]][1:0] <= 2'(slice);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      logic [3:0] level_next;
      logic [4:0] read_sum;

      level_next = level_q[slice] + {3'b0, cred_valid[slice]} - {2'b0, pop[slice]};
      read_sum = {1'b0, read_q[slice]} + {3'b0, pop[slice]};
      if (!rst_n) begin
        write_q[slice] <= 4'd0;
        read_q[slice] <= 4'd0;
        level_q[slice] <= 4'd0;
        cred_stop[slice] <= 1'b0;
      end else begin
        if (cred_valid[slice]) begin
          write_q[slice] <= (write_q[slice] == 4'(DEPTH - 1)) ? 4'd0 : write_q[slice] + 4'd1;
        end
        read_q[slice] <= (read_sum >= 5'(DEPTH)) ? 4'(read_sum - 5'(DEPTH)) : read_sum[3:0];
        level_q[slice] <= level_next;
        cred_stop[slice] <= level_next >= STOP_LEVEL;
      end
    end
  end

  // Lane registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 2'd0;
      sched_cred_valid[0] <= 1'b0;
      sched_cred_data[0] <= 24'd0;
      sched_cred_valid[1] <= 1'b0;
      sched_cred_data[1] <= 24'd0;
    end else begin
      if (second_valid) begin
        start_q <= second + 2'd1;
      end else if (first_valid) begin
        start_q <= first + 2'd1;
      end
      sched_cred_valid[0] <= first_valid;
      sched_cred_data[0] <= first_valid ? head[first] : 24'd0;
      sched_cred_valid[1] <= second_valid | second_same;
      if (second_valid) begin
        sched_cred_data[1] <= head[second];
      end else if (second_same) begin
        sched_cred_data[1] <= behind[first];
      end else begin
        sched_cred_data[1] <= 24'd0;
      end
    end
  end

  // Cause 00 releases the queue's inflight count
  for (genvar lane = 0; lane < 2; lane++) begin : g_release
    assign release_valid[lane] = sched_cred_valid[lane] & (sched_cred_data[lane][23:22] == 2'b00);
    assign release_queue[lane] = sched_cred_data[lane][7:0];
  end

endmodule
