// One request lane from the pins to the E2 arbiter.
// The configuration SRAM is read at the accepting edge (E0), so the slot and
// the target slice are known in the E0 cycle and registered at E1, where the
// request meets the limit check and the arbiter. A request that loses, and
// every request behind it, waits in a three-entry queue. Ready is registered
// and looks one cycle ahead: it falls while the lane is behind and when the
// next cycle's arbitration will make the lane wait.
module aft_req_lane (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sched_valid,
  input  logic [41:0] sched_data,
  output logic        sched_ready,
  input  logic        accept_enable,

  output logic        config_read,
  output logic [7:0]  config_queue,
  input  logic [31:0] config_word,

  output logic [7:0]  e0_queue,
  output logic        e1_valid,
  output logic [7:0]  e1_queue,
  output logic [2:0]  e1_age,
  output logic [7:0]  e1_limit,
  input  logic        e1_pass,

  output logic        head_valid,
  output logic [1:0]  head_slice,
  output logic [2:0]  head_age,
  output logic [11:0] head_slot,
  output logic [7:0]  head_queue,
  output logic [7:0]  head_cand,
  output logic        head_limit,
  input  logic        head_win,

  output logic        next_valid,
  output logic [1:0]  next_slice,
  output logic [2:0]  next_age,
  input  logic        next_lose
);

  localparam int WAIT_DEPTH = 3;

  // E0 register and skid entry
  // An entry accepted at the last edge finds its word on the SRAM output; the
  // word is copied into the entry when the entry stays, because the next read
  // or write replaces the SRAM output.
  logic        ready_q;
  logic        e0_valid_q;
  logic [41:0] e0_data_q;
  logic [2:0]  e0_age_q;
  logic        e0_fresh_q;
  logic [31:0] e0_word_q;
  logic        skid_valid_q;
  logic [41:0] skid_data_q;
  logic [2:0]  skid_age_q;
  logic        skid_fresh_q;
  logic [31:0] skid_word_q;

  // E1 register
  logic        e1_valid_q;
  logic [11:0] e1_slot_q;
  logic [7:0]  e1_limit_q;
  logic [7:0]  e1_queue_q;
  logic [7:0]  e1_cand_q;
  logic [2:0]  e1_age_q;

  // Wait queue, entry 0 is the oldest
  logic [1:0]  wait_count_q;
  logic [11:0] wait_slot_q  [WAIT_DEPTH];
  logic [7:0]  wait_queue_q [WAIT_DEPTH];
  logic [7:0]  wait_cand_q  [WAIT_DEPTH];
  logic        wait_limit_q [WAIT_DEPTH];
  logic [2:0]  wait_age_q   [WAIT_DEPTH];

  logic        accept;
  logic        advance;
  logic        e0_free;
  logic [31:0] e0_word;
  logic [31:0] skid_word;
  logic [11:0] e0_slot;
  logic [2:0]  e0_age_next;
  logic [2:0]  skid_age_next;
  logic [2:0]  e1_age_next;
  logic [2:0]  wait_age_next [WAIT_DEPTH];
  logic        waiting;
  logic        lost;
  logic        wait_pop;
  logic        wait_push;
  logic [1:0]  wait_count_next;
  logic [1:0]  push_index;
  logic        e0_valid_next;
  logic        skid_valid_next;
  logic [2:0]  lane_items;
  logic [2:0]  item_limit;

  assign sched_ready = ready_q;
  assign accept = sched_valid & ready_q;

  assign config_read = accept;
  assign config_queue = sched_data[33:26];

  // Ages saturate at 7
  assign e0_age_next = (e0_age_q == 3'd7) ? 3'd7 : e0_age_q + 3'd1;
  assign skid_age_next = (skid_age_q == 3'd7) ? 3'd7 : skid_age_q + 3'd1;
  assign e1_age_next = (e1_age_q == 3'd7) ? 3'd7 : e1_age_q + 3'd1;
  for (genvar i = 0; i < WAIT_DEPTH; i++) begin : g_age
    assign wait_age_next[i] = (wait_age_q[i] == 3'd7) ? 3'd7 : wait_age_q[i] + 3'd1;
  end

  // E0 moves on only while the wait queue has room for it at E1
  assign advance = e0_valid_q & (wait_count_q <= 2'd1);
  assign e0_free = advance | !e0_valid_q;

  assign e0_word = e0_fresh_q ? config_word : e0_word_q;
  assign skid_word = skid_fresh_q ? config_word : skid_word_q;

  aft_slot_calc u_slot_calc (
    .flow (e0_data_q[25:0]),
    .base (e0_word[11:0]),
    .mask (e0_word[23:12]),
    .slot (e0_slot)
  );

  assign e0_queue = e0_data_q[33:26];
  assign e1_valid = e1_valid_q;
  assign e1_queue = e1_queue_q;
  assign e1_age = e1_age_q;
  assign e1_limit = e1_limit_q;

  // Head offered to the arbiter
  assign waiting = wait_count_q != 2'd0;
  assign head_valid = waiting | e1_valid_q;
  assign head_slot = waiting ? wait_slot_q[0] : e1_slot_q;
  assign head_slice = head_slot[1:0];
  assign head_queue = waiting ? wait_queue_q[0] : e1_queue_q;
  assign head_cand = waiting ? wait_cand_q[0] : e1_cand_q;
  assign head_limit = waiting ? wait_limit_q[0] : !e1_pass;
  assign head_age = waiting ? wait_age_q[0] : e1_age_q;

  assign lost = head_valid & !head_win;
  assign wait_pop = waiting & head_win;
  assign wait_push = e1_valid_q & !(!waiting & head_win);
  assign wait_count_next = wait_count_q - {1'b0, wait_pop} + {1'b0, wait_push};
  assign push_index = wait_count_q - {1'b0, wait_pop};

  // Head of the next cycle
  always_comb begin
    next_valid = 1'b1;
    if (waiting && !wait_pop) begin
      next_slice = wait_slot_q[0][1:0];
      next_age = wait_age_next[0];
    end else if (wait_count_q >= 2'd2) begin
      next_slice = wait_slot_q[1][1:0];
      next_age = wait_age_next[1];
    end else if (wait_push) begin
      next_slice = e1_slot_q[1:0];
      next_age = e1_age_next;
    end else begin
      next_valid = advance;
      next_slice = e0_slot[1:0];
      next_age = e0_age_next;
    end
  end

  // E0 and skid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e0_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (e0_free) begin
      e0_valid_q <= skid_valid_q | accept;
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_q | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (e0_free) begin
      if (skid_valid_q) begin
        e0_data_q <= skid_data_q;
        e0_age_q <= skid_age_next;
        e0_fresh_q <= 1'b0;
        e0_word_q <= skid_word;
      end else begin
        e0_data_q <= sched_data;
        e0_age_q <= 3'd0;
        e0_fresh_q <= 1'b1;
      end
    end else begin
      e0_age_q <= e0_age_next;
      e0_fresh_q <= 1'b0;
      e0_word_q <= e0_word;
      if (accept) begin
        skid_data_q <= sched_data;
        skid_age_q <= 3'd0;
        skid_fresh_q <= 1'b1;
      end else begin
        skid_age_q <= skid_age_next;
        skid_fresh_q <= 1'b0;
        skid_word_q <= skid_word;
      end
    end
  end

  // E1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid_q <= 1'b0;
    end else begin
      e1_valid_q <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      e1_slot_q <= e0_slot;
      e1_limit_q <= e0_word[31:24];
      e1_queue_q <= e0_data_q[33:26];
      e1_cand_q <= e0_data_q[41:34];
      e1_age_q <= e0_age_next;
    end
  end

  // Wait queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count_q <= 2'd0;
    end else begin
      wait_count_q <= wait_count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WAIT_DEPTH; i++) begin
      if (wait_push && push_index == 2'(i)) begin
        wait_slot_q[i] <= e1_slot_q;
        wait_queue_q[i] <= e1_queue_q;
        wait_cand_q[i] <= e1_cand_q;
        wait_limit_q[i] <= !e1_pass;
        wait_age_q[i] <= e1_age_next;
      end else if (wait_pop && i < WAIT_DEPTH - 1) begin
        wait_slot_q[i] <= wait_slot_q[i + 1];
        wait_queue_q[i] <= wait_queue_q[i + 1];
        wait_cand_q[i] <= wait_cand_q[i + 1];
        wait_limit_q[i] <= wait_limit_q[i + 1];
        wait_age_q[i] <= wait_age_next[i + 1];
      end else begin
        wait_age_q[i] <= wait_age_next[i];
      end
    end
  end

  // Ready
  // A new request is taken only when it will reach E2 on time behind the items
  // already in the lane. One item less is allowed while the lane is behind or
  // will lose the next arbitration, so that the lane falls in step with the
  // other lane on a shared slice.
  assign e0_valid_next = e0_free ? (skid_valid_q | accept) : 1'b1;
  assign skid_valid_next = e0_free ? 1'b0 : (skid_valid_q | accept);
  assign lane_items = {1'b0, wait_count_next} + {2'b0, advance} + {2'b0, e0_valid_next} + {2'b0, skid_valid_next};
  assign item_limit = (wait_count_next != 2'd0 || lost || next_lose) ? 3'd1 : 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept_enable & !skid_valid_next & (lane_items <= item_limit);
    end
  end

endmodule
