// History list storage of the slice: four banks of 512 entries.
// Appended entries wait in a write buffer until their bank's write port is
// free, and every bank writes one waiting entry each cycle as a masked quarter
// word. A pop registers the head address that the records selected, reads the
// bank at the next edge, and takes the entry from the write buffer instead
// while it is still unwritten.
module aft_history #(
  parameter int PORT_RECORDS = 64,
  parameter int RECORD_BITS  = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   append0_valid,
  input  logic [10:0]            append0_entry,
  input  logic [11:0]            append0_slot,
  input  logic                   append1_valid,
  input  logic [10:0]            append1_entry,
  input  logic [11:0]            append1_slot,

  input  logic                   pop_valid,
  input  logic                   pop_empty,
  input  logic [10:0]            pop_entry,
  input  logic [RECORD_BITS-1:0] pop_record,

  output logic                   popped_valid,
  output logic [11:0]            popped_slot,
  output logic                   report_valid,
  output logic [22:0]            report
);

  // An entry is {3'b000, parity, slot} with odd parity.

  // Write buffer depth
  // Appends are never stopped, so the buffer holds the worst backlog. Each
  // bank writes one entry a cycle and the slice takes two appends a cycle.
  // A port's consecutive entries rotate over the banks, except where a ring
  // whose size is not a multiple of four wraps and two consecutive entries
  // share a bank. One port thus gives a bank at most two entries before it
  // moves on, and a bank can fall behind by one entry a cycle only while new
  // ports keep coming: at most PORT_RECORDS entries, for example 64 rings of
  // 17 entries whose tails all sit at their last entry (bank 0, then bank 0
  // again), appended two a cycle. While two banks are behind the buffer does
  // not grow. Four more entries cover the cycle between arrival and write.
  localparam int BUFFER_DEPTH = PORT_RECORDS + 4;

  // Select stage
  logic                   select_valid;
  logic                   select_empty;
  logic [10:0]            select_entry;
  logic [RECORD_BITS-1:0] select_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= pop_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_empty <= pop_empty;
    select_entry <= pop_entry;
    select_record <= pop_record;
  end

  // Write buffer
  logic [1:0][10:0] push_entry;
  logic [1:0][12:0] push_data;
  logic [3:0]       write_enable;
  logic [3:0][8:0]  write_place;
  logic [3:0][12:0] write_entry;
  logic             forward_hit;
  logic [12:0]      forward_entry;

  // An assigned entry is registered before it joins the buffer. A pop that
  // finds it in the list looks up the buffer no earlier than the cycle after
  // that, so the staging register needs no forward of its own.
  logic [1:0] push_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= '0;
    end else begin
      push_valid <= {append1_valid, append0_valid};
    end
  end

  always_ff @(posedge clk) begin
    push_entry[0] <= append0_entry;
    push_entry[1] <= append1_entry;
    push_data[0] <= {~^append0_slot, append0_slot};
    push_data[1] <= {~^append1_slot, append1_slot};
  end

  aft_write_buffer #(
    .DEPTH (BUFFER_DEPTH)
  ) u_write_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push_valid  (push_valid),
    .push_entry  (push_entry),
    .push_data   (push_data),
    .write_valid (write_enable),
    .write_place (write_place),
    .write_data  (write_entry),
    .pop_valid   (select_valid && !select_empty),
    .pop_entry   (select_entry),
    .pop_hit     (forward_hit),
    .pop_data    (forward_entry)
  );

  // Bank ports
  // Each append writes its own 16-bit quarter only.
  logic [3:0][63:0] write_data;
  logic [3:0][63:0] write_mask;
  logic [3:0]       read_enable;
  logic [63:0]      read_data [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_data[b] = {4{3'b000, write_entry[b]}};
      write_mask[b] = 64'hffff << {write_place[b][1:0], 4'b0000};
      read_enable[b] = select_valid && !select_empty && select_entry[1:0] == 2'(b);
    end
  end

  aft_tp_ram u_hist_bank0 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (select_entry[10:4]),
    .read_data     (read_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_place[0][8:2]),
    .write_data    (write_data[0]),
    .write_mask    (write_mask[0])
  );

  aft_tp_ram u_hist_bank1 (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (select_entry[10:4]),
    .read_data     (read_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_place[1][8:2]),
    .write_data    (write_data[1]),
    .write_mask    (write_mask[1])
  );

  aft_tp_ram u_hist_bank2 (
    .clk           (clk),
    .read_enable   (read_enable[2]),
    .read_address  (select_entry[10:4]),
    .read_data     (read_data[2]),
    .write_enable  (write_enable[2]),
    .write_address (write_place[2][8:2]),
    .write_data    (write_data[2]),
    .write_mask    (write_mask[2])
  );

  aft_tp_ram u_hist_bank3 (
    .clk           (clk),
    .read_enable   (read_enable[3]),
    .read_address  (select_entry[10:4]),
    .read_data     (read_data[3]),
    .write_enable  (write_enable[3]),
    .write_address (write_place[3][8:2]),
    .write_data    (write_data[3]),
    .write_mask    (write_mask[3])
  );

  // Read stage
  logic                   read_valid;
  logic                   read_empty;
  logic [RECORD_BITS-1:0] read_record;
  logic [3:0]             read_bank;
  logic [1:0]             read_quarter;
  logic                   read_forwarded;
  logic [12:0]            read_forward;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_empty <= select_empty;
    read_record <= select_record;
    read_bank <= 4'b0001 << select_entry[1:0];
    read_quarter <= select_entry[3:2];
    read_forwarded <= forward_hit;
    read_forward <= forward_entry;
  end

  // Entry check
  logic [63:0] bank_word;
  logic [12:0] stored_entry;
  logic [12:0] entry;
  logic        parity_error;

  always_comb begin
    bank_word = '0;
    for (int b = 0; b < 4; b++) begin
      bank_word = bank_word | (read_data[b] & {64{read_bank[b]}});
    end
  end

  assign stored_entry = bank_word[{read_quarter, 4'b0000} +: 13];
  assign entry = read_forwarded ? read_forward : stored_entry;
  assign parity_error = !(^entry);

  // Pop output and error reports
  // An empty list reports the completion's port in the queue field. The slice
  // knows only the record (bits 7:2), and the top fills in bits 1:0 with the
  // slice number. A popped entry with a parity error names no trustworthy
  // slot, so its report carries the slot as read and queue 0.
  assign report_valid = read_valid && (read_empty || parity_error);

  always_comb begin
    report = '0;
    if (read_empty) begin
      report[22:21] = 2'b01;
      report[7:0] = 8'({read_record, 2'b00});
    end else begin
      report[22:21] = 2'b11;
      report[19:8] = entry[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped_valid <= 1'b0;
      popped_slot <= '0;
    end else begin
      popped_valid <= read_valid && !read_empty && !parity_error;
      if (read_valid && !read_empty) begin
        popped_slot <= entry[11:0];
      end
    end
  end

endmodule
