// E7 response registers at the pins, and the reservation releases they carry
module aft_rsp_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  rsp_valid,
  input  logic [3:0]  rsp_lane,
  input  logic [15:0] rsp_data  [4],
  input  logic [7:0]  rsp_queue [4],
  input  logic [3:0]  rsp_release,

  output logic        sched_rsp_valid [2],
  output logic [15:0] sched_rsp_data  [2],
  output logic        release_valid   [2],
  output logic [7:0]  release_queue   [2]
);

  // At most one slice answers on each lane in a cycle, so the lanes are ORed.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic        valid;
      logic [15:0] data;
      logic        release_flag;
      logic [7:0]  queue;

      valid = 1'b0;
      data = 16'd0;
      release_flag = 1'b0;
      queue = 8'd0;
      for (int slice = 0; slice < 4; slice++) begin
        if (rsp_valid[slice] && rsp_lane[slice] == lane[0]) begin
          valid = 1'b1;
          data = data | rsp_data[slice];
          release_flag = release_flag | rsp_release[slice];
          queue = queue | rsp_queue[slice];
        end
      end

      if (!rst_n) begin
        sched_rsp_valid[lane] <= 1'b0;
        sched_rsp_data[lane] <= 16'd0;
        release_valid[lane] <= 1'b0;
        release_queue[lane] <= 8'd0;
      end else begin
        sched_rsp_valid[lane] <= valid;
        sched_rsp_data[lane] <= data;
        release_valid[lane] <= release_flag;
        release_queue[lane] <= queue;
      end
    end
  end

endmodule
