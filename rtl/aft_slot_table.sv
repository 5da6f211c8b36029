// Slot table of the slice: four banks of 256 slots, two 32-bit slots a word.
// A request and at most one decrement on another bank enter at E3 and read
// their banks at E4. The decision in the E4 to E5 stage works on the newest
// copy of the entry (bank data, or the results registered at E5 and E6) and
// E5's register writes the bank at E6, while a copy of every result waits one
// more cycle at E6 for forwarding. A decrement on the request's own slot is
// merged and applied first. After reset the table is cleared in 128 cycles.
module aft_slot_table (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             req_valid,
  input  logic             req_lane,
  input  logic [11:0]      req_slot,
  input  logic [7:0]       req_queue,
  input  logic [7:0]       req_cand,
  input  logic             req_limit,
  input  logic [255:0]     room_in,

  output logic             rsp_valid,
  output logic             rsp_lane,
  output logic [15:0]      rsp_data,
  output logic [7:0]       rsp_queue,
  output logic             rsp_release,
  output logic             grant_valid,
  output logic [7:0]       grant_port,
  output logic [11:0]      grant_slot,

  input  logic [3:0]       dec_valid,
  input  logic [3:0][11:0] dec_slot,
  output logic [3:0]       dec_eligible,
  input  logic [3:0]       dec_take,

  input  logic             report_ok,
  output logic             report_valid,
  output logic [22:0]      report,
  output logic [1:0]       report_pending,

  output logic             ready
);

  // A slot entry is {parity, queue, count, owner}, odd parity, in bits 24:0
  // of its half word. Bits 31:25 are written as zero and never read.
  typedef struct packed {
    logic       parity;
    logic [7:0] queue_number;
    logic [7:0] count;
    logic [7:0] owner;
  } slot_entry_t;

  function automatic slot_entry_t make_entry(logic [7:0] owner, logic [7:0] count, logic [7:0] queue);
    make_entry = '{parity: ~^{queue, count, owner}, queue_number: queue, count: count, owner: owner};
  endfunction

  localparam slot_entry_t EMPTY_ENTRY = '{parity: 1'b1, queue_number: 8'd0, count: 8'd0, owner: 8'd0};

  // Outcomes on the response
  localparam logic [1:0] OUTCOME_PINNED = 2'b00;
  localparam logic [1:0] OUTCOME_NEW    = 2'b01;
  localparam logic [1:0] OUTCOME_LIMIT  = 2'b10;
  localparam logic [1:0] OUTCOME_ROOM   = 2'b11;

  // Causes of a decrement report
  localparam logic [1:0] CAUSE_NORMAL = 2'b00;
  localparam logic [1:0] CAUSE_ZERO   = 2'b10;
  localparam logic [1:0] CAUSE_PARITY = 2'b11;

  // Clear after reset
  logic [7:0] clear_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_word <= '0;
      ready <= 1'b0;
    end else if (!ready) begin
      clear_word <= clear_word + 8'd1;
      ready <= clear_word == 8'd127;
    end
  end

  // E3 request register
  logic         e3_valid;
  logic         e3_lane;
  logic [11:0]  e3_slot;
  logic [7:0]   e3_queue;
  logic [7:0]   e3_cand;
  logic         e3_limit;
  logic [255:0] room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
    end else begin
      e3_valid <= req_valid && ready;
    end
  end

  always_ff @(posedge clk) begin
    e3_lane <= req_lane;
    e3_slot <= req_slot;
    e3_queue <= req_queue;
    e3_cand <= req_cand;
    e3_limit <= req_limit;
    room <= room_in;
  end

  // Pipeline registers, declared ahead of the forward compares
  logic         e4_valid;
  logic         e4_lane;
  logic [11:0]  e4_slot;
  logic [7:0]   e4_queue;
  logic [7:0]   e4_cand;
  logic         e4_limit;
  logic         e4_merge;
  logic [3:0]   e4_forward;
  logic [3:0]   e4_bank;
  logic         e4_half;

  logic         e4d_valid;
  logic [11:0]  e4d_slot;
  logic         e4d_merged;
  logic [3:0]   e4d_forward;
  logic [3:0]   e4d_bank;
  logic         e4d_half;

  logic         e5_valid;
  logic         e5_lane;
  logic [11:0]  e5_slot;
  logic [7:0]   e5_queue;
  slot_entry_t  e5_entry;
  logic [7:0]   e5_owner;
  logic [1:0]   e5_outcome;
  logic         e5_error;
  logic         e5_release;
  logic         e5_grant;

  logic         e5d_valid;
  logic [11:0]  e5d_slot;
  slot_entry_t  e5d_entry;
  logic         e5d_write;
  logic         e5d_merged;
  logic [1:0]   e5d_cause;
  logic         e5d_unpin;
  logic [7:0]   e5d_queue;

  slot_entry_t  e6_entry;
  slot_entry_t  e6d_entry;

  // Decrement issue
  // A head may go when its bank is free of the request or when it is on the
  // request's own slot.
  logic [1:0]  e3_bank_number;
  logic [3:0]  e3_bank;
  logic [3:0]  dec_same_slot;
  logic        dec_issue;
  logic [11:0] dec_issue_slot;
  logic [3:0]  dec_bank;
  logic        merge;

  assign e3_bank_number = e3_slot[3:2];
  assign e3_bank = {4{e3_valid}} & (4'b0001 << e3_bank_number);

  always_comb begin
    dec_issue_slot = '0;
    for (int b = 0; b < 4; b++) begin
      dec_same_slot[b] = dec_slot[b][11:2] == e3_slot[11:2];
      dec_eligible[b] = dec_valid[b] && ready && report_ok && !(e3_bank[b] && !dec_same_slot[b]);
      dec_issue_slot = dec_issue_slot | (dec_slot[b] & {12{dec_take[b]}});
    end
  end

  assign dec_issue = |dec_take;
  assign dec_bank = dec_take;
  assign merge = dec_issue && e3_valid && dec_issue_slot[11:2] == e3_slot[11:2];

  // Forward selects
  // Compared one stage early: what sits at E4 now is at E5 when this slot
  // decides, and what sits at E5 is at E6. The younger copy wins.
  // Slots of one slice share bits 1:0, so only bits 11:2 are compared.
  function automatic logic [3:0] forward_select(logic [9:0] slot,
                                                logic a_valid, logic [9:0] a_slot,
                                                logic b_valid, logic [9:0] b_slot,
                                                logic c_valid, logic [9:0] c_slot,
                                                logic d_valid, logic [9:0] d_slot);
    logic a_hit;
    logic b_hit;
    logic c_hit;
    logic d_hit;
    a_hit = a_valid && a_slot == slot;
    b_hit = b_valid && b_slot == slot;
    c_hit = c_valid && c_slot == slot;
    d_hit = d_valid && d_slot == slot;
    forward_select = {d_hit && !a_hit && !b_hit, c_hit && !a_hit && !b_hit, b_hit, a_hit};
  endfunction

  logic [3:0] e3_forward;
  logic [3:0] e3d_forward;

  assign e3_forward = forward_select(e3_slot[11:2],
                                     e4_valid, e4_slot[11:2],
                                     e4d_valid && !e4d_merged, e4d_slot[11:2],
                                     e5_valid, e5_slot[11:2],
                                     e5d_valid && !e5d_merged, e5d_slot[11:2]);
  assign e3d_forward = forward_select(dec_issue_slot[11:2],
                                      e4_valid, e4_slot[11:2],
                                      e4d_valid && !e4d_merged, e4d_slot[11:2],
                                      e5_valid, e5_slot[11:2],
                                      e5d_valid && !e5d_merged, e5d_slot[11:2]);

  // Bank reads
  logic [3:0]       read_enable;
  logic [3:0][6:0]  read_address;
  logic [63:0]      read_data [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_enable[b] = e3_bank[b] || dec_bank[b];
      read_address[b] = e3_bank[b] ? e3_slot[11:5] : dec_issue_slot[11:5];
    end
  end

  // E4 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e4_valid <= 1'b0;
      e4d_valid <= 1'b0;
    end else begin
      e4_valid <= e3_valid;
      e4d_valid <= dec_issue;
    end
  end

  always_ff @(posedge clk) begin
    e4_lane <= e3_lane;
    e4_slot <= e3_slot;
    e4_queue <= e3_queue;
    e4_cand <= e3_cand;
    e4_limit <= e3_limit;
    e4_merge <= merge;
    e4_forward <= e3_forward;
    e4_bank <= e3_bank;
    e4_half <= e3_slot[4];
    e4d_slot <= dec_issue_slot;
    e4d_merged <= merge;
    e4d_forward <= e3d_forward;
    e4d_bank <= dec_bank;
    e4d_half <= dec_issue_slot[4];
  end

  // Newest copy of the entry
  function automatic slot_entry_t newest_entry(logic [3:0] bank, logic half, logic [3:0] forward,
                                               logic [1:0][24:0] data0, logic [1:0][24:0] data1,
                                               logic [1:0][24:0] data2, logic [1:0][24:0] data3,
                                               slot_entry_t from_e5, slot_entry_t from_e5d,
                                               slot_entry_t from_e6, slot_entry_t from_e6d);
    logic [1:0][24:0] word;
    logic [24:0]      stored;
    word = (data0 & {50{bank[0]}}) | (data1 & {50{bank[1]}}) | (data2 & {50{bank[2]}}) | (data3 & {50{bank[3]}});
    stored = word[half];
    newest_entry = (stored & {25{forward == 4'b0000}})
                 | (from_e5 & {25{forward[0]}})
                 | (from_e5d & {25{forward[1]}})
                 | (from_e6 & {25{forward[2]}})
                 | (from_e6d & {25{forward[3]}});
  endfunction

  // Entry bits of both halves of each bank's word
  logic [3:0][1:0][24:0] stored_halves;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      stored_halves[b][0] = read_data[b][24:0];
      stored_halves[b][1] = read_data[b][56:32];
    end
  end

  slot_entry_t entry;
  slot_entry_t dec_entry;

  assign entry = newest_entry(e4_bank, e4_half, e4_forward,
                              stored_halves[0], stored_halves[1], stored_halves[2], stored_halves[3],
                              e5_entry, e5d_entry, e6_entry, e6d_entry);
  assign dec_entry = newest_entry(e4d_bank, e4d_half, e4d_forward,
                                  stored_halves[0], stored_halves[1], stored_halves[2], stored_halves[3],
                                  e5_entry, e5d_entry, e6_entry, e6d_entry);

  // Request decision
  // The candidate's room bit does not depend on the entry and is ready long
  // before the owner's, so only the owner's select and the pinned choice sit
  // behind the bank data.
  logic        parity_error;
  logic        count_zero;
  logic        merge_applies;
  logic        pinned;
  logic [7:0]  count_now;
  logic        owner_room;
  logic        cand_room;
  logic        has_room;
  logic        grant;
  logic [1:0]  outcome;
  logic        error;
  logic        release_unit;
  slot_entry_t new_entry;

  assign parity_error = !(^entry);
  assign count_zero = entry.count == 8'd0;
  assign merge_applies = e4_merge && !parity_error && !count_zero;
  assign pinned = !count_zero && !(merge_applies && entry.count == 8'd1);
  assign count_now = merge_applies ? entry.count - 8'd1 : entry.count;
  assign owner_room = room[entry.owner];
  assign cand_room = room[e4_cand];
  assign has_room = pinned ? owner_room : cand_room;

  always_comb begin
    grant = 1'b0;
    error = 1'b0;
    release_unit = 1'b0;
    outcome = OUTCOME_PINNED;
    if (e4_limit) begin
      outcome = OUTCOME_LIMIT;
    end else if (parity_error) begin
      error = 1'b1;
      release_unit = 1'b1;
      outcome = 2'b01;
    end else if (pinned && entry.queue_number != e4_queue) begin
      error = 1'b1;
      release_unit = 1'b1;
      outcome = 2'b00;
    end else if (!has_room) begin
      release_unit = 1'b1;
      outcome = OUTCOME_ROOM;
    end else begin
      grant = 1'b1;
      outcome = pinned ? OUTCOME_PINNED : OUTCOME_NEW;
    end
  end

  always_comb begin
    if (grant && pinned) begin
      new_entry = make_entry(entry.owner, count_now + 8'd1, entry.queue_number);
    end else if (grant) begin
      new_entry = make_entry(e4_cand, 8'd1, e4_queue);
    end else if (merge_applies) begin
      new_entry = make_entry(entry.owner, count_now, entry.queue_number);
    end else begin
      new_entry = entry;
    end
  end

  // Decrement decision
  logic        dec_parity_error;
  logic [1:0]  dec_cause;
  slot_entry_t dec_new_entry;

  assign dec_parity_error = !(^dec_entry);

  always_comb begin
    if (dec_parity_error) begin
      dec_cause = CAUSE_PARITY;
    end else if (dec_entry.count == 8'd0) begin
      dec_cause = CAUSE_ZERO;
    end else begin
      dec_cause = CAUSE_NORMAL;
    end
  end

  assign dec_new_entry = dec_cause == CAUSE_NORMAL ? make_entry(dec_entry.owner, dec_entry.count - 8'd1, dec_entry.queue_number) : dec_entry;

  // E5 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e5_valid <= 1'b0;
      e5d_valid <= 1'b0;
    end else begin
      e5_valid <= e4_valid;
      e5d_valid <= e4d_valid;
    end
  end

  always_ff @(posedge clk) begin
    e5_lane <= e4_lane;
    e5_slot <= e4_slot;
    e5_queue <= e4_queue;
    e5_entry <= new_entry;
    e5_owner <= pinned ? entry.owner : e4_cand;
    e5_outcome <= outcome;
    e5_error <= error;
    e5_release <= release_unit;
    e5_grant <= grant;
    e5d_slot <= e4d_slot;
    e5d_entry <= dec_new_entry;
    e5d_write <= !e4d_merged;
    e5d_merged <= e4d_merged;
    e5d_cause <= dec_cause;
    e5d_unpin <= dec_cause == CAUSE_NORMAL && dec_entry.count == 8'd1;
    e5d_queue <= dec_entry.queue_number;
  end

  // Bank writes from E5
  // Every result is written back, a refused one unchanged, and a decrement
  // merged with a request leaves the write to the request. Each write enables
  // its own half only, so the neighbour slot of the word is never written
  // back from a stale read.
  logic [3:0]       write_enable;
  logic [3:0][6:0]  write_address;
  logic [3:0][63:0] write_data;
  logic [3:0][63:0] write_mask;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (!ready) begin
        write_enable[b] = 1'b1;
        write_address[b] = clear_word[6:0];
        write_data[b] = {2{7'b0000000, EMPTY_ENTRY}};
        write_mask[b] = '1;
      end else if (e5_valid && e5_slot[3:2] == 2'(b)) begin
        write_enable[b] = 1'b1;
        write_address[b] = e5_slot[11:5];
        write_data[b] = {2{7'b0000000, e5_entry}};
        write_mask[b] = e5_slot[4] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      end else begin
        write_enable[b] = e5d_valid && e5d_write && e5d_slot[3:2] == 2'(b);
        write_address[b] = e5d_slot[11:5];
        write_data[b] = {2{7'b0000000, e5d_entry}};
        write_mask[b] = e5d_slot[4] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      end
    end
  end

  aft_tp_ram u_slot_bank0 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .write_mask    (write_mask[0])
  );

  aft_tp_ram u_slot_bank1 (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .write_mask    (write_mask[1])
  );

  aft_tp_ram u_slot_bank2 (
    .clk           (clk),
    .read_enable   (read_enable[2]),
    .read_address  (read_address[2]),
    .read_data     (read_data[2]),
    .write_enable  (write_enable[2]),
    .write_address (write_address[2]),
    .write_data    (write_data[2]),
    .write_mask    (write_mask[2])
  );

  aft_tp_ram u_slot_bank3 (
    .clk           (clk),
    .read_enable   (read_enable[3]),
    .read_address  (read_address[3]),
    .read_data     (read_data[3]),
    .write_enable  (write_enable[3]),
    .write_address (write_address[3]),
    .write_data    (write_data[3]),
    .write_mask    (write_mask[3])
  );

  // E6 forward copies
  // Their selects were compared at E3 against the slots then at E5.
  always_ff @(posedge clk) begin
    e6_entry <= e5_entry;
    e6d_entry <= e5d_entry;
  end

  // E6 output registers
  // The depth is saturated here from E5's new entry, outside the loop.
  logic [4:0] depth;

  assign depth = e5_entry.count > 8'd31 ? 5'd31 : e5_entry.count[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_lane <= 1'b0;
      rsp_data <= '0;
      rsp_queue <= '0;
      rsp_release <= 1'b0;
      grant_valid <= 1'b0;
      grant_port <= '0;
      grant_slot <= '0;
    end else begin
      rsp_valid <= e5_valid;
      rsp_lane <= e5_lane;
      rsp_data <= {depth, e5_error, e5_outcome, e5_owner};
      rsp_queue <= e5_queue;
      rsp_release <= e5_valid && e5_release;
      grant_valid <= e5_valid && e5_grant;
      grant_port <= e5_owner;
      grant_slot <= e5_slot;
    end
  end

  // Decrement report, queued at E6
  assign report_valid = e5d_valid;
  assign report = {e5d_cause, e5d_unpin, e5d_slot, e5d_queue};
  assign report_pending = 2'(e4d_valid) + 2'(e5d_valid);

endmodule
