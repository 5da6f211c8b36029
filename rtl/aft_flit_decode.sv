// Flit decode and the completion, port configuration and queue configuration issue.
// A completion flit sends each valid completion to its port's slice, both in one
// cycle unless they share a slice, in which case completion 0 goes first and the
// flit takes two cycles. A port flit goes to its slice's pcfg registers and a
// queue flit asks the configuration SRAMs for a write, and is popped when the
// write is done. Decoding stops while any slice asks for completions to stop.
module aft_flit_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  input  logic        head_valid,
  // Flit bits that no type names are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] head_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        pop,

  input  logic [3:0]  cpl_stop,

  output logic [3:0]  cpl_valid,
  output logic [5:0]  cpl_rec [4],

  output logic [3:0]  pcfg_valid,
  output logic [5:0]  pcfg_rec,
  output logic [10:0] pcfg_base,
  output logic [11:0] pcfg_size,

  output logic        write_request,
  output logic [7:0]  write_queue,
  output logic [31:0] write_word,
  input  logic        write_cycle
);

  localparam logic [1:0] TYPE_COMPLETE = 2'b00;
  localparam logic [1:0] TYPE_QUEUE = 2'b01;
  localparam logic [1:0] TYPE_PORT = 2'b10;

  logic [3:0] cpl_stop_q;
  logic       first_done_q;
  logic       go;
  logic [1:0] flit_type;
  logic [7:0] port0;
  logic [7:0] port1;
  logic       valid0;
  logic       valid1;
  logic       split;
  logic       issue0;
  logic       issue1;
  logic       port_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_stop_q <= 4'b0;
    end else begin
      cpl_stop_q <= cpl_stop;
    end
  end

  assign go = head_valid & run & !(|cpl_stop_q);
  assign flit_type = head_data[63:62];

  // Completions
  assign port0 = head_data[7:0];
  assign valid0 = head_data[8];
  assign port1 = head_data[23:16];
  assign valid1 = head_data[24];
  assign split = valid0 & valid1 & (port0[1:0] == port1[1:0]) & !first_done_q;

  assign issue0 = go & (flit_type == TYPE_COMPLETE) & valid0 & !first_done_q;
  assign issue1 = go & (flit_type == TYPE_COMPLETE) & valid1 & !split;

  always_ff @(posedge clk) begin
    if (!rst_n || !head_valid) begin
      first_done_q <= 1'b0;
    end else if (go && flit_type == TYPE_COMPLETE) begin
      first_done_q <= split;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      logic hit0;
      logic hit1;

      hit0 = issue0 && port0[1:0] == 2'(slice);
      hit1 = issue1 && port1[1:0] == 2'(slice);
      if (!rst_n) begin
        cpl_valid[slice] <= 1'b0;
        cpl_rec[slice] <= 6'd0;
      end else begin
        cpl_valid[slice] <= hit0 | hit1;
        cpl_rec[slice] <= hit0 ? port0[7:2] : port1[7:2];
      end
    end
  end

  // Port configuration
  assign port_write = go & (flit_type == TYPE_PORT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pcfg_valid <= 4'b0;
      pcfg_rec <= 6'd0;
      pcfg_base <= 11'd0;
      pcfg_size <= 12'd0;
    end else begin
      pcfg_valid <= {4{port_write}} & (4'b0001 << head_data[1:0]);
      if (port_write) begin
        pcfg_rec <= head_data[7:2];
        pcfg_base <= head_data[18:8];
        pcfg_size <= head_data[30:19];
      end
    end
  end

  // Queue configuration
  assign write_request = go & (flit_type == TYPE_QUEUE) & !write_cycle;
  assign write_queue = head_data[7:0];
  assign write_word = head_data[39:8];

  // Pop
  always_comb begin
    case (flit_type)
      TYPE_COMPLETE: pop = go & !split;
      TYPE_QUEUE:    pop = head_valid & write_cycle;
      default:       pop = go;
    endcase
  end

endmodule
