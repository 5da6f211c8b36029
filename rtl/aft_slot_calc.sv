// Flow hash and slot of a request
module aft_slot_calc (
  input  logic [25:0] flow,
  input  logic [11:0] base,
  input  logic [11:0] mask,
  output logic [11:0] slot
);

  logic [11:0] hash;

  assign hash = flow[11:0] ^ flow[23:12] ^ {10'b0, flow[25:24]};

  // The adder wraps at 4096
  assign slot = base + (hash & mask);

endmodule
