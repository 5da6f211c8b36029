// Reset synchronizer: asynchronous assertion, synchronous release
module aft_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic meta;
  logic sync;

  // These two flops keep their asynchronous clear and stay off the scan chains.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  assign rst_n = sync;

endmodule
