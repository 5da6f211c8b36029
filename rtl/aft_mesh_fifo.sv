// Crossing FIFO from mesh_clk to core_clk, 16 flits of 64 bits.
// The mesh side registers the flit at the pins and then writes it into flop
// storage. Gray pointers cross through two-flop synchronizers. The core side
// copies the entry at its read address into the head register only when the
// synchronized write pointer shows the entry full, and frees the entry when the
// flit is popped, so a flit still in the head register at a core reset is read
// again after it. The core side is cleared by its own copy of the mesh reset.
module aft_mesh_fifo (
  input  logic        mesh_clk,
  input  logic        mesh_rst_n,
  input  logic        flit_valid,
  input  logic [63:0] flit_data,
  output logic        entry_freed,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fifo_rst_n,
  input  logic        read_enable,
  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head_data
);

  // Mesh side
  logic        flit_valid_q;
  logic [63:0] flit_data_q;
  logic [63:0] storage_q [16];
  logic [4:0]  write_q;
  logic [4:0]  write_gray_q;
  logic [4:0]  write_next;
  logic [4:0]  read_gray_mesh;
  logic [4:0]  read_mesh;
  logic [4:0]  freed_q;
  logic [4:0]  read_gray_core;

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      flit_valid_q <= 1'b0;
    end else begin
      flit_valid_q <= flit_valid;
    end
  end

  always_ff @(posedge mesh_clk) begin
    flit_data_q <= flit_data;
  end

  always_ff @(posedge mesh_clk) begin
    if (flit_valid_q) begin
      storage_q[write_q[3:0]] <= flit_data_q;
    end
  end

  assign write_next = write_q + 5'd1;

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      write_q <= 5'd0;
      write_gray_q <= 5'd0;
    end else if (flit_valid_q) begin
      write_q <= write_next;
      write_gray_q <= write_next ^ (write_next >> 1);
    end
  end

  aft_sync #(
    .WIDTH (5)
  ) u_read_sync (
    .clk   (mesh_clk),
    .rst_n (mesh_rst_n),
    .d     (read_gray_core),
    .q     (read_gray_mesh)
  );

  // Entries freed by the core side, one a cycle
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_read_binary
    assign read_mesh[bit_index] = ^read_gray_mesh[4:bit_index];
  end

  assign entry_freed = freed_q != read_mesh;

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      freed_q <= 5'd0;
    end else if (entry_freed) begin
      freed_q <= freed_q + 5'd1;
    end
  end

  // Core side
  logic [4:0]  write_gray_core;
  logic [4:0]  read_q;
  logic [4:0]  read_next;
  logic [4:0]  address_q;
  logic [4:0]  address_gray;
  logic        entry_full;
  logic        load;

  aft_sync #(
    .WIDTH (5)
  ) u_write_sync (
    .clk   (core_clk),
    .rst_n (fifo_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_core)
  );

  assign address_gray = address_q ^ (address_q >> 1);
  assign entry_full = address_gray != write_gray_core;
  assign load = read_enable & entry_full & (!head_valid | pop);
  assign read_next = read_q + 5'd1;

  always_ff @(posedge core_clk) begin
    if (!fifo_rst_n) begin
      read_q <= 5'd0;
      read_gray_core <= 5'd0;
    end else if (pop) begin
      read_q <= read_next;
      read_gray_core <= read_next ^ (read_next >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!fifo_rst_n) begin
      address_q <= 5'd0;
      head_valid <= 1'b0;
    end else if (!core_rst_n) begin
      address_q <= read_q;
      head_valid <= 1'b0;
    end else begin
      if (load) begin
        address_q <= address_q + 5'd1;
      end
      head_valid <= load | (head_valid & !pop);
    end
  end

  // Mesh-written storage read into a core register, bounded by constraint
  always_ff @(posedge core_clk) begin
    if (load) begin
      head_data <= storage_q[address_q[3:0]];
    end
  end

endmodule
