// Flit credits towards the mesh stop.
// The 16 initial credits go out once after each mesh reset, when the core side
// reports that it is out of reset, cleared and has seen the mesh reset. The flag
// that records them is cleared by the mesh reset only, so a core reset alone
// never repeats them. Every freed entry then returns one credit.
module aft_init_credit (
  input  logic mesh_clk,
  input  logic mesh_rst_n,
  input  logic core_ready,
  input  logic entry_freed,
  output logic flit_credit
);

  logic       ready_mesh;
  logic       initial_done_q;
  logic [4:0] owed_q;
  logic       initial_start;
  logic       send;

  aft_sync #(
    .WIDTH (1)
  ) u_ready_sync (
    .clk   (mesh_clk),
    .rst_n (mesh_rst_n),
    .d     (core_ready),
    .q     (ready_mesh)
  );

  assign initial_start = ready_mesh & !initial_done_q;

  // Credits are held back while the core side is in reset or clearing.
  assign send = ready_mesh & (owed_q != 5'd0);

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      initial_done_q <= 1'b0;
      owed_q <= 5'd0;
      flit_credit <= 1'b0;
    end else begin
      if (initial_start) begin
        initial_done_q <= 1'b1;
      end
      owed_q <= owed_q + (initial_start ? 5'd16 : 5'd0) + {4'b0, entry_freed} - {4'b0, send};
      flit_credit <= send;
    end
  end

endmodule
