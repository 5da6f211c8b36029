// The 256 inflight counts and their update, in groups of 16 behind clock gates.
// The releases are taken from the low three bits first, in aft_count_release. The
// reservations come late from the limit check and are added to the result in a
// few levels: they set the low bits, and a carry or borrow out of the low bits
// steps the high five bits by one.
module aft_count_array (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] group_enable,
  input  logic [15:0] release_group  [4],
  input  logic [15:0] release_member [4],
  input  logic [15:0] reserve_group  [2],
  input  logic [15:0] reserve_member [2],

  output logic [7:0]  count [256]
);

  localparam int GROUPS = 16;
  localparam int GROUP_SIZE = 16;

  logic [2:0] low [256];
  logic [3:0] low_released [256];

  // The release arithmetic is a module of its own so that synthesis maps it
  // apart. Mapped by area together with the reservation logic, it was merged
  // into ten levels behind the reservation hits.
  aft_count_release u_release (
    .low            (low),
    .release_group  (release_group),
    .release_member (release_member),
    .low_released   (low_released)
  );

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic group_clock;

    aft_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable[group]),
      .test_enable (scan_en),
      .gated_clk   (group_clock)
    );

    for (genvar member = 0; member < GROUP_SIZE; member++) begin : g_queue
      localparam int QUEUE = group * GROUP_SIZE + member;

      logic [1:0] reserve_hit;
      logic [1:0] reserved;
      logic [3:0] rest;
      logic [4:0] high;
      logic       high_zero;
      logic       clamp;
      logic       reach;
      logic       carry;
      logic       borrow;
      logic [4:0] ones;
      logic [4:0] zeros;
      logic [4:0] toggle;
      logic [7:0] count_next;
      logic [7:0] count_n_q;

      // The flops hold the count inverted, so that the kit's QN-only flops
      // drive the reads without inverters.
      assign count[QUEUE] = ~count_n_q;
      assign low[QUEUE] = count[QUEUE][2:0];
      assign high = count[QUEUE][7:3];
      assign rest = low_released[QUEUE];

      for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        assign reserve_hit[lane] = reserve_group[lane][group] & reserve_member[lane][member];
      end

      assign reserved[0] = reserve_hit[0] ^ reserve_hit[1];
      assign reserved[1] = reserve_hit[0] & reserve_hit[1];

      // A count that the releases take below zero stops at zero and then takes
      // the reservations. Reset clears the count in the same way.
      assign high_zero = high == 5'd0;
      assign clamp = (high_zero & rest[3]) | !rst_n;

      // Carry into bit 2, and out of the low bits
      assign reach = reserved[1] | (reserved[0] & rest[0]);
      assign carry = !rest[3] & rest[2] & rest[1] & reach;
      assign borrow = rest[3] & !(rest[1] & reach) & !high_zero;

      // High bits step by one, and reset toggles every bit that is set
      always_comb begin
        ones[0] = 1'b1;
        zeros[0] = 1'b1;
        for (int bit_index = 1; bit_index < 5; bit_index++) begin
          ones[bit_index] = ones[bit_index - 1] & high[bit_index - 1];
          zeros[bit_index] = zeros[bit_index - 1] & !high[bit_index - 1];
        end
      end

      assign toggle = ({5{carry}} & ones) | ({5{borrow}} & zeros) | ({5{!rst_n}} & high);
      assign count_next[7:3] = high ^ toggle;
      assign count_next[2:0] = clamp ? {1'b0, reserved}
                                     : {rest[2] ^ (rest[1] & reach), rest[1] ^ reach, rest[0] ^ reserved[0]};

      always_ff @(posedge group_clock) begin
        count_n_q <= ~count_next;
      end
    end
  end

endmodule
