// One hardened quarter of the atomic flow tracker.
// The slot table decides requests for the slots of this slice and applies the
// decrements of completed events, while the port records and history banks
// keep the lists of this slice's ports. Every input is registered on entry,
// every output leaves from a register, and traffic between the two roles runs
// through the top.
module aft_slice #(
  parameter int  PORT_RECORDS = 64,
  localparam int RECORD_BITS  = $clog2(PORT_RECORDS)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        req_valid,
  input  logic        req_lane,
  input  logic [11:0] req_slot,
  input  logic [7:0]  req_queue,
  input  logic [7:0]  req_cand,
  input  logic        req_limit,
  input  logic [255:0] room_in,

  output logic        rsp_valid,
  output logic        rsp_lane,
  output logic [15:0] rsp_data,
  output logic [7:0]  rsp_queue,
  output logic        rsp_release,
  output logic        grant_valid,
  output logic [7:0]  grant_port,
  output logic [11:0] grant_slot,

  input  logic        app0_valid,
  input  logic [RECORD_BITS-1:0] app0_rec,
  input  logic [11:0] app0_slot,
  input  logic        app1_valid,
  input  logic [RECORD_BITS-1:0] app1_rec,
  input  logic [11:0] app1_slot,
  output logic [PORT_RECORDS-1:0] room_out,

  input  logic        cpl_valid,
  input  logic [RECORD_BITS-1:0] cpl_rec,
  output logic        pop_valid,
  output logic [11:0] pop_slot,

  input  logic        dec0_valid,
  input  logic [11:0] dec0_slot,
  input  logic        dec1_valid,
  input  logic [11:0] dec1_slot,

  output logic        cred_valid,
  output logic [23:0] cred_data,
  input  logic        cred_stop,
  output logic        cpl_stop,
  output logic        dec_hold,

  input  logic        pcfg_valid,
  input  logic [RECORD_BITS-1:0] pcfg_rec,
  input  logic [10:0] pcfg_base,
  input  logic [11:0] pcfg_size,

  output logic        slice_ready
);

  // Reset
  // The synchronized reset arrives from the top and is registered once more.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chain ends
  // Chains are stitched after placement. These flops hold the chain outputs
  // until then, and test_mode has no use inside the slice.
  logic unused_test_mode;

  assign unused_test_mode = test_mode;

  always_ff @(posedge clk) begin
    scan_out <= scan_in;
  end

  // Input registers of the list role
  logic                   append0_valid;
  logic [RECORD_BITS-1:0] append0_record;
  logic [11:0]            append0_slot;
  logic                   append1_valid;
  logic [RECORD_BITS-1:0] append1_record;
  logic [11:0]            append1_slot;
  logic                   completion_valid;
  logic [RECORD_BITS-1:0] completion_record;
  logic                   config_valid;
  logic [RECORD_BITS-1:0] config_record;
  logic [10:0]            config_base;
  logic [11:0]            config_size;
  logic [1:0]             decrement_valid;
  logic [1:0][11:0]       decrement_slot;
  logic                   report_stop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      append0_valid <= 1'b0;
      append1_valid <= 1'b0;
      completion_valid <= 1'b0;
      config_valid <= 1'b0;
      decrement_valid <= '0;
      report_stop <= 1'b0;
    end else begin
      append0_valid <= app0_valid;
      append1_valid <= app1_valid;
      completion_valid <= cpl_valid;
      config_valid <= pcfg_valid;
      decrement_valid <= {dec1_valid, dec0_valid};
      report_stop <= cred_stop;
    end
  end

  always_ff @(posedge clk) begin
    append0_record <= app0_rec;
    append0_slot <= app0_slot;
    append1_record <= app1_rec;
    append1_slot <= app1_slot;
    completion_record <= cpl_rec;
    config_record <= pcfg_rec;
    config_base <= pcfg_base;
    config_size <= pcfg_size;
    decrement_slot <= {dec1_slot, dec0_slot};
  end

  // Slot table
  logic [3:0]       head_valid;
  logic [3:0][11:0] head_slot;
  logic [3:0]       head_eligible;
  logic [3:0]       head_take;
  logic             report_ok;
  logic             decrement_report_valid;
  logic [22:0]      decrement_report;
  logic [1:0]       decrement_pending;

  aft_slot_table u_slot_table (
    .clk              (clk),
    .rst_n            (reset_n),
    .req_valid        (req_valid),
    .req_lane         (req_lane),
    .req_slot         (req_slot),
    .req_queue        (req_queue),
    .req_cand         (req_cand),
    .req_limit        (req_limit),
    .room_in          (room_in),
    .rsp_valid        (rsp_valid),
    .rsp_lane         (rsp_lane),
    .rsp_data         (rsp_data),
    .rsp_queue        (rsp_queue),
    .rsp_release      (rsp_release),
    .grant_valid      (grant_valid),
    .grant_port       (grant_port),
    .grant_slot       (grant_slot),
    .dec_valid        (head_valid),
    .dec_slot         (head_slot),
    .dec_eligible     (head_eligible),
    .dec_take         (head_take),
    .report_ok        (report_ok),
    .report_valid     (decrement_report_valid),
    .report           (decrement_report),
    .report_pending   (decrement_pending),
    .ready            (slice_ready)
  );

  // Decrement queues
  logic decrement_stop;

  aft_dec_queue u_dec_queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .in_valid     (decrement_valid),
    .in_slot      (decrement_slot),
    .head_valid   (head_valid),
    .head_slot    (head_slot),
    .eligible     (head_eligible),
    .take         (head_take),
    .cred_stop    (report_stop),
    .dec_hold     (dec_hold),
    .stop_request (decrement_stop)
  );

  // Port records
  logic [10:0] append0_entry;
  logic [10:0] append1_entry;
  logic        pop_empty;
  logic [10:0] pop_entry;

  aft_port_records #(
    .PORT_RECORDS (PORT_RECORDS),
    .RECORD_BITS  (RECORD_BITS)
  ) u_port_records (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .config_valid   (config_valid),
    .config_record  (config_record),
    .config_base    (config_base),
    .config_size    (config_size),
    .append0_valid  (append0_valid),
    .append0_record (append0_record),
    .append1_valid  (append1_valid),
    .append1_record (append1_record),
    .append0_entry  (append0_entry),
    .append1_entry  (append1_entry),
    .pop_valid      (completion_valid),
    .pop_record     (completion_record),
    .pop_empty      (pop_empty),
    .pop_entry      (pop_entry),
    .room           (room_out)
  );

  // History banks
  logic        pop_report_valid;
  logic [22:0] pop_report;

  aft_history #(
    .PORT_RECORDS (PORT_RECORDS),
    .RECORD_BITS  (RECORD_BITS)
  ) u_history (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .append0_valid (append0_valid),
    .append0_entry (append0_entry),
    .append0_slot  (append0_slot),
    .append1_valid (append1_valid),
    .append1_entry (append1_entry),
    .append1_slot  (append1_slot),
    .pop_valid     (completion_valid),
    .pop_empty     (pop_empty),
    .pop_entry     (pop_entry),
    .pop_record    (completion_record),
    .popped_valid  (pop_valid),
    .popped_slot   (pop_slot),
    .report_valid  (pop_report_valid),
    .report        (pop_report)
  );

  // Credit reports
  logic report_queue_stop;

  aft_cred_out u_cred_out (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .dec_report_valid (decrement_report_valid),
    .dec_report       (decrement_report),
    .pop_report_valid (pop_report_valid),
    .pop_report       (pop_report),
    .dec_pending      (decrement_pending),
    .cred_stop        (report_stop),
    .cred_valid       (cred_valid),
    .cred_data        (cred_data),
    .issue_ok         (report_ok),
    .stop_request     (report_queue_stop)
  );

  // Completion stop
  // The pop path never stalls and makes empty-list reports of its own, so
  // completions also stop while the top holds back this slice's reports.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cpl_stop <= 1'b0;
    end else begin
      cpl_stop <= decrement_stop || report_queue_stop || report_stop;
    end
  end

endmodule
