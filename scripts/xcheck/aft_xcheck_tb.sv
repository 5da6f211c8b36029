`timescale 1ns/1ps
// Four-state check of aft_top: no control output is X or Z once reset has been applied
module aft_xcheck_tb;

  localparam real CORE_HALF_NS = 0.625;
  localparam real MESH_HALF_NS = 0.5;
  localparam int  RESET_CYCLES = 16;
  localparam int  READY_TIMEOUT = 400;
  localparam int  TAIL_CYCLES = 200;

  logic        core_clk = 1'b0;
  logic        mesh_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        mesh_rst_n = 1'b0;
  logic        sched_req0_valid = 1'b0;
  logic [41:0] sched_req0_data = '0;
  logic        sched_req0_ready;
  logic        sched_req1_valid = 1'b0;
  logic [41:0] sched_req1_data = '0;
  logic        sched_req1_ready;
  logic        sched_rsp0_valid;
  logic [15:0] sched_rsp0_data;
  logic        sched_rsp1_valid;
  logic [15:0] sched_rsp1_data;
  logic        sched_cred0_valid;
  logic [23:0] sched_cred0_data;
  logic        sched_cred1_valid;
  logic [23:0] sched_cred1_data;
  logic        mesh_flit_valid = 1'b0;
  logic [63:0] mesh_flit_data = '0;
  logic        mesh_flit_credit;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  aft_top dut (.*);

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(MESH_HALF_NS) mesh_clk = ~mesh_clk;

  // Control outputs, sampled mid-cycle from the end of reset
  logic checking = 1'b0;
  int   unknown_count = 0;
  int   responses = 0;
  int   reports = 0;
  int   credits = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      if ((^{sched_req0_ready, sched_req1_ready, sched_rsp0_valid, sched_rsp1_valid,
             sched_cred0_valid, sched_cred1_valid}) === 1'bx) begin
        unknown_count++;
        if (unknown_count <= 10) begin
          $display("XCHECK unknown at %0t ps: req_ready %b%b rsp_valid %b%b cred_valid %b%b", $time,
                   sched_req0_ready, sched_req1_ready, sched_rsp0_valid, sched_rsp1_valid,
                   sched_cred0_valid, sched_cred1_valid);
        end
      end
      responses += sched_rsp0_valid + sched_rsp1_valid;
      reports += sched_cred0_valid + sched_cred1_valid;
    end
  end

  always @(negedge mesh_clk) begin
    if (checking) begin
      if (mesh_flit_credit !== 1'b0 && mesh_flit_credit !== 1'b1) begin
        unknown_count++;
        if (unknown_count <= 10) begin
          $display("XCHECK unknown at %0t ps: mesh_flit_credit %b", $time, mesh_flit_credit);
        end
      end
      credits += (mesh_flit_credit === 1'b1);
    end
  end

  // Stimulus
  task automatic send_flit(input logic [63:0] flit);
    wait (credits > 0);
    @(negedge mesh_clk);
    mesh_flit_valid <= 1'b1;
    mesh_flit_data <= flit;
    @(negedge mesh_clk);
    mesh_flit_valid <= 1'b0;
    mesh_flit_data <= '0;
  endtask

  task automatic send_requests(input logic [41:0] lane0, input logic [41:0] lane1);
    logic [1:0] pending;
    @(negedge core_clk);
    sched_req0_valid <= 1'b1;
    sched_req0_data <= lane0;
    sched_req1_valid <= 1'b1;
    sched_req1_data <= lane1;
    pending = 2'b11;
    while (pending != 2'b00) begin
      @(posedge core_clk);
      if (sched_req0_valid && sched_req0_ready) pending[0] = 1'b0;
      if (sched_req1_valid && sched_req1_ready) pending[1] = 1'b0;
      @(negedge core_clk);
      if (!pending[0]) sched_req0_valid <= 1'b0;
      if (!pending[1]) sched_req1_valid <= 1'b0;
    end
  endtask

  initial begin
    int waited;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    mesh_rst_n = 1'b1;
    checking = 1'b1;

    // Lanes ready once the slot table clear is done
    waited = 0;
    while (sched_req0_ready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (sched_req0_ready !== 1'b1) begin
      $display("XCHECK the lanes did not become ready within %0d cycles of reset", READY_TIMEOUT);
      $display("XCHECK FAIL");
      $finish;
    end

    // Queue 0: base 0, mask 0xFFF, limit 8
    send_flit({2'b01, 22'd0, 8'd8, 12'hFFF, 12'd0, 8'd0});
    repeat (16) @(posedge core_clk);

    // Two requests of queue 0; their candidates have no history room
    send_requests({8'd1, 8'd0, 26'd5}, {8'd2, 8'd0, 26'd6});

    // Completion for port 3, whose list is empty
    send_flit({2'b00, 53'd0, 1'b1, 8'd3});
    repeat (TAIL_CYCLES) @(posedge core_clk);

    $display("XCHECK %0d responses, %0d credit reports, %0d flit credits seen", responses, reports, credits);
    if (unknown_count == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK %0d samples with an unknown control output", unknown_count);
      $display("XCHECK FAIL");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("XCHECK time-out");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
