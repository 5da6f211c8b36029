// Low three bits of every inflight count less the cycle's releases
module aft_count_release (
  input  logic [2:0]  low [256],

  input  logic [15:0] release_group  [4],
  input  logic [15:0] release_member [4],

  // Bit 3 is the sign.
  output logic [3:0]  low_released [256]
);

  localparam int GROUPS = 16;
  localparam int GROUP_SIZE = 16;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    for (genvar member = 0; member < GROUP_SIZE; member++) begin : g_queue
      localparam int QUEUE = group * GROUP_SIZE + member;

      logic [3:0] hit;
      logic [2:0] released;

      for (genvar source = 0; source < 4; source++) begin : g_source
        assign hit[source] = release_group[source][group] & release_member[source][member];
      end

      // Sum of the hits
      assign released[0] = ^hit;
      assign released[1] = ((hit[0] & hit[1]) ^ (hit[2] & hit[3])) | ((hit[0] ^ hit[1]) & (hit[2] ^ hit[3]));
      assign released[2] = &hit;

      assign low_released[QUEUE] = {1'b0, low[QUEUE]} - {1'b0, released};
    end
  end

endmodule
