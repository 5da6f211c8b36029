// Traffic between slices: grants to appends, popped slots to decrements, room bits.
// Every path goes through exactly one register here, so each slice sees the same
// latency from every other slice. A grant carries the lane of its response, and
// the lane 0 grant is the older append of the cycle.
module aft_crossbar (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  rsp_lane,
  input  logic [3:0]  grant_valid,
  input  logic [7:0]  grant_port [4],
  input  logic [11:0] grant_slot [4],

  output logic [3:0]  app0_valid,
  output logic [5:0]  app0_rec  [4],
  output logic [11:0] app0_slot [4],
  output logic [3:0]  app1_valid,
  output logic [5:0]  app1_rec  [4],
  output logic [11:0] app1_slot [4],

  input  logic [3:0]  pop_valid,
  input  logic [11:0] pop_slot [4],

  output logic [3:0]  dec0_valid,
  output logic [11:0] dec0_slot [4],
  output logic [3:0]  dec1_valid,
  output logic [11:0] dec1_slot [4],

  input  logic [63:0] room_out [4],
  output logic [255:0] room_in
);

  logic        lane_grant_valid [2];
  logic [7:0]  lane_grant_port  [2];
  logic [11:0] lane_grant_slot  [2];

  // Grants by lane
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_grant_valid[lane] = 1'b0;
      lane_grant_port[lane] = 8'd0;
      lane_grant_slot[lane] = 12'd0;
      for (int slice = 0; slice < 4; slice++) begin
        if (grant_valid[slice] && rsp_lane[slice] == lane[0]) begin
          lane_grant_valid[lane] = 1'b1;
          lane_grant_port[lane] = lane_grant_port[lane] | grant_port[slice];
          lane_grant_slot[lane] = lane_grant_slot[lane] | grant_slot[slice];
        end
      end
    end
  end

  // Appends
  // A single append of the cycle always goes on app0.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      logic hit0;
      logic hit1;

      hit0 = lane_grant_valid[0] && lane_grant_port[0][1:0] == 2'(slice);
      hit1 = lane_grant_valid[1] && lane_grant_port[1][1:0] == 2'(slice);
      if (!rst_n) begin
        app0_valid[slice] <= 1'b0;
        app0_rec[slice] <= 6'd0;
        app0_slot[slice] <= 12'd0;
        app1_valid[slice] <= 1'b0;
        app1_rec[slice] <= 6'd0;
        app1_slot[slice] <= 12'd0;
      end else begin
        app0_valid[slice] <= hit0 | hit1;
        app0_rec[slice] <= hit0 ? lane_grant_port[0][7:2] : lane_grant_port[1][7:2];
        app0_slot[slice] <= hit0 ? lane_grant_slot[0] : lane_grant_slot[1];
        app1_valid[slice] <= hit0 & hit1;
        app1_rec[slice] <= lane_grant_port[1][7:2];
        app1_slot[slice] <= lane_grant_slot[1];
      end
    end
  end

  // Decrements
  // A slice pops at most once a cycle, and the pops of one cycle come from at
  // most two completions, so no slot slice gets more than two.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      logic        first_valid;
      logic [11:0] first_slot;
      logic        second_valid;
      logic [11:0] second_slot;

      first_valid = 1'b0;
      first_slot = 12'd0;
      second_valid = 1'b0;
      second_slot = 12'd0;
      for (int source = 0; source < 4; source++) begin
        if (pop_valid[source] && pop_slot[source][1:0] == 2'(slice)) begin
          if (!first_valid) begin
            first_valid = 1'b1;
            first_slot = pop_slot[source];
          end else if (!second_valid) begin
            second_valid = 1'b1;
            second_slot = pop_slot[source];
          end
        end
      end

      if (!rst_n) begin
        dec0_valid[slice] <= 1'b0;
        dec0_slot[slice] <= 12'd0;
        dec1_valid[slice] <= 1'b0;
        dec1_slot[slice] <= 12'd0;
      end else begin
        dec0_valid[slice] <= first_valid;
        dec0_slot[slice] <= first_slot;
        dec1_valid[slice] <= second_valid;
        dec1_slot[slice] <= second_slot;
      end
    end
  end

  // Room bits, port = 4 * record + slice
  always_ff @(posedge clk) begin
    for (int record = 0; record < 64; record++) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (!rst_n) begin
          room_in[4 * record + slice] <= 1'b0;
        end else begin
          room_in[4 * record + slice] <= room_out[slice][record];
        end
      end
    end
  end

endmodule
