// ----------------------------------------------------------------------------
// fourstate_tb.sv
// Control outputs known after reset, inputs unknown
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fourstate_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam real CORE_HALF   = 0.5555;
  localparam real RING_HALF   = 5.0;
  localparam int  RESET_RING  = 8;
  localparam int  RUN_RING    = 60;
  localparam int  REPORTED    = 10;

  // The specification forces the ports to 0 after the second edge at which
  // the synchronizer's first stage has seen the reset pin low
  localparam int  FORCED_EDGE = 3;

  // ==========================================================================
  // Ports
  // ==========================================================================

  // Every input but the clocks starts unknown
  reg         clk = 1'b0;
  reg         ring_clk = 1'b0;
  reg         rst_n;
  reg         ring_rst_n;
  reg         req_valid;
  reg  [45:0] req_addr;
  reg  [3:0]  req_window;
  reg  [9:0]  req_tag;
  reg         req_write;
  reg         resp_ready;
  reg         tbl_req_ready;
  reg         tbl_resp_valid;
  reg  [63:0] tbl_resp_data;
  reg  [2:0]  tbl_resp_id;
  reg         tbl_resp_error;
  reg         ring_in_valid;
  reg  [15:0] ring_in_data;
  reg         scan_en;
  reg         scan_mode;
  reg  [15:0] scan_in;

  wire        req_ready;
  wire        resp_valid;
  wire [9:0]  resp_tag;
  wire [45:0] resp_addr;
  wire [7:0]  resp_device;
  wire [2:0]  resp_fault;
  wire        tbl_req_valid;
  wire [48:0] tbl_req_addr;
  wire [2:0]  tbl_req_id;
  wire        tbl_resp_ready;
  wire        ring_out_valid;
  wire [15:0] ring_out_data;
  wire [15:0] scan_out;

  kyneton_rtw dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_addr       (req_addr),
    .req_window     (req_window),
    .req_tag        (req_tag),
    .req_write      (req_write),
    .resp_valid     (resp_valid),
    .resp_ready     (resp_ready),
    .resp_tag       (resp_tag),
    .resp_addr      (resp_addr),
    .resp_device    (resp_device),
    .resp_fault     (resp_fault),
    .tbl_req_valid  (tbl_req_valid),
    .tbl_req_ready  (tbl_req_ready),
    .tbl_req_addr   (tbl_req_addr),
    .tbl_req_id     (tbl_req_id),
    .tbl_resp_valid (tbl_resp_valid),
    .tbl_resp_ready (tbl_resp_ready),
    .tbl_resp_data  (tbl_resp_data),
    .tbl_resp_id    (tbl_resp_id),
    .tbl_resp_error (tbl_resp_error),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(CORE_HALF) clk = !clk;
  always #(RING_HALF) ring_clk = !ring_clk;

  // ==========================================================================
  // Edges since the reset pins went low
  // ==========================================================================

  reg        reset_applied = 1'b0;
  integer    core_edges = 0;
  integer    ring_edges = 0;
  integer    core_checked = 0;
  integer    ring_checked = 0;
  integer    failures = 0;

  always @(posedge clk) begin
    if (reset_applied) begin
      core_edges <= core_edges + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (reset_applied) begin
      ring_edges <= ring_edges + 1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Outputs are sampled midway between edges, as the far side sees them
  task report_unknown(input [8*16-1:0] name, input [15:0] value);
    begin
      failures = failures + 1;
      if (failures <= REPORTED) begin
        $display("unknown %0s = %0b at %t", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_edges >= FORCED_EDGE) begin
      core_checked = core_checked + 1;
      if ((^req_ready) === 1'bx)      report_unknown("req_ready", req_ready);
      if ((^resp_valid) === 1'bx)     report_unknown("resp_valid", resp_valid);
      if ((^tbl_req_valid) === 1'bx)  report_unknown("tbl_req_valid", tbl_req_valid);
      if ((^tbl_resp_ready) === 1'bx) report_unknown("tbl_resp_ready", tbl_resp_ready);
      if ((^scan_out) === 1'bx)       report_unknown("scan_out", scan_out);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= FORCED_EDGE) begin
      ring_checked = ring_checked + 1;
      if ((^ring_out_valid) === 1'bx) report_unknown("ring_out_valid", ring_out_valid);
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Both resets are applied together with the interface idle: valid inputs
  // 0, ready inputs 1, mode pins functional. Data inputs stay unknown.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (2) @(negedge ring_clk);

    rst_n          = 1'b0;
    ring_rst_n     = 1'b0;
    scan_en        = 1'b0;
    scan_mode      = 1'b0;
    req_valid      = 1'b0;
    tbl_resp_valid = 1'b0;
    ring_in_valid  = 1'b0;
    resp_ready     = 1'b1;
    tbl_req_ready  = 1'b1;
    reset_applied  = 1'b1;

    repeat (RESET_RING) @(negedge ring_clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    repeat (RUN_RING) @(negedge ring_clk);

    if (failures == 0 && core_checked > 0 && ring_checked > 0) begin
      $display("FOURSTATE PASS: %0d core and %0d ring cycles checked", core_checked, ring_checked);
    end else begin
      $display("FOURSTATE FAIL: %0d unknown outputs in %0d core and %0d ring cycles", failures, core_checked, ring_checked);
    end
    $finish;
  end

endmodule
