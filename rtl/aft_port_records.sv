// History list records of the slice's ports.
// Each record holds the ring's base and size and the head, tail and occupancy
// of its list, in flops behind clock gates. Appends take their entries at
// the tail on arrival, a completion takes the head unless the list is empty,
// and the room bit of every record is registered from its size and occupancy.
module aft_port_records #(
  parameter int PORT_RECORDS = 64,
  parameter int RECORD_BITS  = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    config_valid,
  input  logic [RECORD_BITS-1:0]  config_record,
  input  logic [10:0]             config_base,
  input  logic [11:0]             config_size,

  input  logic                    append0_valid,
  input  logic [RECORD_BITS-1:0]  append0_record,
  input  logic                    append1_valid,
  input  logic [RECORD_BITS-1:0]  append1_record,
  output logic [10:0]             append0_entry,
  output logic [10:0]             append1_entry,

  input  logic                    pop_valid,
  input  logic [RECORD_BITS-1:0]  pop_record,
  output logic                    pop_empty,
  output logic [10:0]             pop_entry,

  output logic [PORT_RECORDS-1:0] room
);

  // Grants that can reach one port between the occupancy behind its room bit
  // and their own tail assignment: eight decision edges, two grants each.
  localparam int ROOM_THRESHOLD = 16;

  logic [PORT_RECORDS-1:0][10:0] base;
  logic [PORT_RECORDS-1:0][10:0] last;
  logic [PORT_RECORDS-1:0][10:0] head;
  logic [PORT_RECORDS-1:0][10:0] tail;
  logic [PORT_RECORDS-1:0][11:0] occupancy;

  // Record selects
  // The selects are AND-OR trees on a decoded record number, which maps far
  // smaller than indexing the packed arrays.
  logic [PORT_RECORDS-1:0] append0_decode;
  logic [PORT_RECORDS-1:0] append1_decode;
  logic [PORT_RECORDS-1:0] pop_decode;
  logic [PORT_RECORDS-1:0] config_decode;
  logic [10:0]             append0_stored_tail;
  logic [10:0]             append0_base;
  logic [10:0]             append0_last;
  logic [10:0]             append1_stored_tail;
  logic [10:0]             pop_stored_head;
  logic [10:0]             append1_base;
  logic [10:0]             append1_last;
  logic [10:0]             pop_base;
  logic [10:0]             pop_last;
  logic [11:0]             pop_occupancy;

  always_comb begin
    append0_stored_tail = '0;
    append0_base = '0;
    append0_last = '0;
    append1_stored_tail = '0;
    append1_base = '0;
    append1_last = '0;
    pop_stored_head = '0;
    pop_base = '0;
    pop_last = '0;
    pop_occupancy = '0;
    for (int r = 0; r < PORT_RECORDS; r++) begin
      append0_decode[r] = append0_record == RECORD_BITS'(r);
      append1_decode[r] = append1_record == RECORD_BITS'(r);
      pop_decode[r] = pop_record == RECORD_BITS'(r);
      config_decode[r] = config_record == RECORD_BITS'(r);
      append0_stored_tail = append0_stored_tail | (tail[r] & {11{append0_decode[r]}});
      append0_base = append0_base | (base[r] & {11{append0_decode[r]}});
      append0_last = append0_last | (last[r] & {11{append0_decode[r]}});
      append1_stored_tail = append1_stored_tail | (tail[r] & {11{append1_decode[r]}});
      append1_base = append1_base | (base[r] & {11{append1_decode[r]}});
      append1_last = append1_last | (last[r] & {11{append1_decode[r]}});
      pop_stored_head = pop_stored_head | (head[r] & {11{pop_decode[r]}});
      pop_base = pop_base | (base[r] & {11{pop_decode[r]}});
      pop_last = pop_last | (last[r] & {11{pop_decode[r]}});
      pop_occupancy = pop_occupancy | (occupancy[r] & {12{pop_decode[r]}});
    end
  end

  // Pointer updates
  // A new tail or head is registered here first and written into its record
  // at the next edge, so the 64-way selects do not feed the record flops. An
  // append or pop of the same record in that cycle takes the staged value.
  logic        stage0_valid;
  logic [RECORD_BITS-1:0] stage0_record;
  logic [10:0] stage0_tail;
  logic        stage1_valid;
  logic [RECORD_BITS-1:0] stage1_record;
  logic [10:0] stage1_tail;
  logic        stage_pop_valid;
  logic [RECORD_BITS-1:0] stage_pop_record;
  logic [10:0] stage_pop_head;
  logic [10:0] append0_tail;
  logic [10:0] append1_tail;

  always_comb begin
    if (stage1_valid && stage1_record == append0_record) begin
      append0_tail = stage1_tail;
    end else if (stage0_valid && stage0_record == append0_record) begin
      append0_tail = stage0_tail;
    end else begin
      append0_tail = append0_stored_tail;
    end
    if (stage1_valid && stage1_record == append1_record) begin
      append1_tail = stage1_tail;
    end else if (stage0_valid && stage0_record == append1_record) begin
      append1_tail = stage0_tail;
    end else begin
      append1_tail = append1_stored_tail;
    end
    if (stage_pop_valid && stage_pop_record == pop_record) begin
      pop_entry = stage_pop_head;
    end else begin
      pop_entry = pop_stored_head;
    end
  end

  // Ring ends
  // Each record keeps its last entry, base + size - 1 modulo 2,048, from its
  // configuration write, so no adder sits between the selects and the pointer
  // updates.
  logic [10:0] config_last;

  assign config_last = config_base + config_size[10:0] - 11'd1;

  // Tail assignment
  // Entry addresses wrap at 2,048, and the last entry of a ring is
  // base + size - 1 taken modulo 2,048.
  logic        same_record;
  logic [10:0] append0_plus_one;
  logic [10:0] append0_next;
  logic [10:0] append0_after_next;
  logic [10:0] append1_next;
  logic [10:0] append0_new_tail;
  logic [10:0] append1_new_tail;

  assign same_record = append0_valid && append1_valid && append0_record == append1_record;

  assign append0_plus_one = append0_tail + 11'd1;

  assign append0_next = append0_tail == append0_last ? append0_base : append0_tail + 11'd1;
  assign append1_next = append1_tail == append1_last ? append1_base : append1_tail + 11'd1;

  always_comb begin
    if (append0_tail == append0_last) begin
      append0_after_next = append0_base == append0_last ? append0_base : append0_base + 11'd1;
    end else if (append0_plus_one == append0_last) begin
      append0_after_next = append0_base;
    end else begin
      append0_after_next = append0_tail + 11'd2;
    end
  end

  assign append0_entry = append0_tail;
  assign append1_entry = same_record ? append0_next : append1_tail;
  assign append0_new_tail = append0_next;
  assign append1_new_tail = same_record ? append0_after_next : append1_next;

  // Head pop
  logic        pop_take;
  logic [10:0] pop_new_head;

  assign pop_empty = pop_occupancy == '0;
  assign pop_take = pop_valid && !pop_empty;
  assign pop_new_head = pop_entry == pop_last ? pop_base : pop_entry + 11'd1;

  // Staged pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage_pop_valid <= 1'b0;
    end else begin
      stage0_valid <= append0_valid;
      stage1_valid <= append1_valid && !same_record;
      stage_pop_valid <= pop_take;
    end
  end

  always_ff @(posedge clk) begin
    stage0_record <= append0_record;
    stage0_tail <= same_record ? append1_new_tail : append0_new_tail;
    stage1_record <= append1_record;
    stage1_tail <= append1_new_tail;
    stage_pop_record <= pop_record;
    stage_pop_head <= pop_new_head;
  end

  // Records
  // Each field group has its own clock gate, so a register loads only when
  // its group changes and needs no hold path.
  for (genvar r = 0; r < PORT_RECORDS; r++) begin : gen_record
    logic [10:0] record_base;
    logic [11:0] record_size;
    logic [10:0] record_last;
    logic [10:0] record_head;
    logic [10:0] record_tail;
    logic [11:0] record_occupancy;
    logic        record_room;
    logic config_hit;
    logic append0_hit;
    logic append1_hit;
    logic pop_hit;
    logic stage0_hit;
    logic stage1_hit;
    logic stage_pop_hit;

    assign config_hit = config_valid && config_decode[r];
    assign append0_hit = append0_valid && append0_decode[r];
    assign append1_hit = append1_valid && append1_decode[r];
    // The record's own occupancy gives the empty test, so the 64-way select
    // behind pop_empty stays out of the occupancy update.
    assign pop_hit = pop_valid && pop_decode[r] && record_occupancy != '0;
    assign stage0_hit = stage0_valid && stage0_record == RECORD_BITS'(r);
    assign stage1_hit = stage1_valid && stage1_record == RECORD_BITS'(r);
    assign stage_pop_hit = stage_pop_valid && stage_pop_record == RECORD_BITS'(r);

    logic config_clk;
    logic head_clk;
    logic tail_clk;
    logic occupancy_clk;

    aft_clock_gate u_config_gate (
      .clk         (clk),
      .enable      (!rst_n || config_hit),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    aft_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (!rst_n || config_hit || stage_pop_hit),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    aft_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (!rst_n || config_hit || stage0_hit || stage1_hit),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    aft_clock_gate u_occupancy_gate (
      .clk         (clk),
      .enable      (!rst_n || config_hit || append0_hit || append1_hit || pop_hit),
      .test_enable (scan_en),
      .gated_clk   (occupancy_clk)
    );


    // A configuration write wins over list traffic, which the port must not
    // have at that time.
    always_ff @(posedge config_clk) begin
      if (!rst_n) begin
        record_base <= '0;
        record_size <= '0;
        record_last <= '0;
      end else begin
        record_base <= config_base;
        record_size <= config_size;
        record_last <= config_last;
      end
    end

    always_ff @(posedge head_clk) begin
      if (!rst_n) begin
        record_head <= '0;
      end else if (config_hit) begin
        record_head <= config_base;
      end else begin
        record_head <= stage_pop_head;
      end
    end

    always_ff @(posedge tail_clk) begin
      if (!rst_n) begin
        record_tail <= '0;
      end else if (config_hit) begin
        record_tail <= config_base;
      end else if (stage1_hit) begin
        record_tail <= stage1_tail;
      end else begin
        record_tail <= stage0_tail;
      end
    end

    always_ff @(posedge occupancy_clk) begin
      if (!rst_n || config_hit) begin
        record_occupancy <= '0;
      end else begin
        record_occupancy <= record_occupancy + 12'(append0_hit) + 12'(append1_hit) - 12'(pop_hit);
      end
    end

    // Room bit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record_room <= 1'b0;
      end else begin
        record_room <= {1'b0, record_size} >= {1'b0, record_occupancy} + 13'(ROOM_THRESHOLD);
      end
    end

    assign base[r] = record_base;
    assign last[r] = record_last;
    assign head[r] = record_head;
    assign tail[r] = record_tail;
    assign occupancy[r] = record_occupancy;
    assign room[r] = record_room;
  end

endmodule
