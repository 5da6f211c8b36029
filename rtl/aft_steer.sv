// E2 arbiter and the request registers towards the four slices.
// Each lane offers its oldest request. A slice takes one request a cycle: the
// older one wins, and lane 0 wins between requests of equal age. A slice whose
// registered dec_hold is high takes no request in that cycle. The same choice is
// made one cycle ahead for the lanes' ready registers.
module aft_steer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_valid [2],
  input  logic [1:0]  head_slice [2],
  input  logic [2:0]  head_age   [2],
  input  logic [11:0] head_slot  [2],
  input  logic [7:0]  head_queue [2],
  input  logic [7:0]  head_cand  [2],
  input  logic        head_limit [2],
  output logic        head_win   [2],

  input  logic        next_valid [2],
  input  logic [1:0]  next_slice [2],
  input  logic [2:0]  next_age   [2],
  output logic        next_lose  [2],

  input  logic [3:0]  dec_hold,

  output logic [3:0]  req_valid,
  output logic [3:0]  req_lane,
  output logic [11:0] req_slot  [4],
  output logic [7:0]  req_queue [4],
  output logic [7:0]  req_cand  [4],
  output logic [3:0]  req_limit
);

  logic [3:0] dec_hold_q;
  logic       same_slice;
  logic       lane1_older;
  logic [3:0] take [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_hold_q <= 4'b0;
    end else begin
      dec_hold_q <= dec_hold;
    end
  end

  // Arbitration
  assign same_slice = head_valid[0] & head_valid[1] & (head_slice[0] == head_slice[1]);
  assign lane1_older = head_age[1] > head_age[0];

  assign head_win[0] = head_valid[0] & !dec_hold_q[head_slice[0]] & !(same_slice & lane1_older);
  assign head_win[1] = head_valid[1] & !dec_hold_q[head_slice[1]] & !(same_slice & !lane1_older);

  assign take[0] = {4{head_win[0]}} & (4'b0001 << head_slice[0]);
  assign take[1] = {4{head_win[1]}} & (4'b0001 << head_slice[1]);

  // Next cycle's arbitration, for the ready registers of the lanes
  logic next_same;
  logic next_lane1_older;

  assign next_same = next_valid[0] & next_valid[1] & (next_slice[0] == next_slice[1]);
  assign next_lane1_older = next_age[1] > next_age[0];
  assign next_lose[0] = next_valid[0] & (dec_hold[next_slice[0]] | (next_same & next_lane1_older));
  assign next_lose[1] = next_valid[1] & (dec_hold[next_slice[1]] | (next_same & !next_lane1_older));

  // E2 registers
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (!rst_n) begin
        req_valid[slice] <= 1'b0;
        req_lane[slice] <= 1'b0;
        req_slot[slice] <= 12'd0;
        req_queue[slice] <= 8'd0;
        req_cand[slice] <= 8'd0;
        req_limit[slice] <= 1'b0;
      end else begin
        req_valid[slice] <= take[0][slice] | take[1][slice];
        req_lane[slice] <= take[1][slice];
        req_slot[slice] <= take[1][slice] ? head_slot[1] : head_slot[0];
        req_queue[slice] <= take[1][slice] ? head_queue[1] : head_queue[0];
        req_cand[slice] <= take[1][slice] ? head_cand[1] : head_cand[0];
        req_limit[slice] <= take[1][slice] ? head_limit[1] : head_limit[0];
      end
    end
  end

endmodule
