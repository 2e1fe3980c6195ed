// ----------------------------------------------------------------------------
// kyneton_rtw_tb.sv
// Self-checking top-level testbench of the translator
// ----------------------------------------------------------------------------

module kyneton_rtw_tb;

  import krtw_model_pkg::*;
  import krtw_tb_pkg::*;
  import krtw_tb_tests_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real    RING_PERIOD_NS = 10.0;
  localparam real    RING_PHASE_NS  = 3.7;
  localparam longint CYCLE_LIMIT    = 600000;

  real period_ns;
  real clk_high_ns;
  real clk_low_ns;

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  // Rising edges so far; a falling edge is a bench step only after a new one,
  // because a random start can give a falling edge at time 0
  longint clk_rises         = 0;
  longint clk_rises_stepped = 0;
  longint ring_rises         = 0;
  longint ring_rises_stepped = 0;

  always @(posedge clk) begin
    clk_rises++;
  end

  always @(posedge ring_clk) begin
    ring_rises++;
  end

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));

    // Whole picoseconds, so that the period stays exact
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns  = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high_ns;
    forever begin
      if (core_slow_period_ns > 0.0) begin
        #(core_slow_period_ns / 2.0);
        clk = 1'b1;
        #(core_slow_period_ns / 2.0);
        clk = 1'b0;
      end else begin
        #(clk_low_ns);
        clk = 1'b1;
        #(clk_high_ns);
        clk = 1'b0;
      end
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        rst_n          = 1'b0;
  logic        ring_rst_n     = 1'b0;
  logic        req_valid      = 1'b0;
  logic        req_ready;
  logic [45:0] req_addr       = '0;
  logic [3:0]  req_window     = '0;
  logic [9:0]  req_tag        = '0;
  logic        req_write      = 1'b0;
  logic        resp_valid;
  logic        resp_ready     = 1'b0;
  logic [9:0]  resp_tag;
  logic [45:0] resp_addr;
  logic [7:0]  resp_device;
  logic [2:0]  resp_fault;
  logic        tbl_req_valid;
  logic        tbl_req_ready  = 1'b0;
  logic [48:0] tbl_req_addr;
  logic [2:0]  tbl_req_id;
  logic        tbl_resp_valid = 1'b0;
  logic        tbl_resp_ready;
  logic [63:0] tbl_resp_data  = '0;
  logic [2:0]  tbl_resp_id    = '0;
  logic        tbl_resp_error = 1'b0;
  logic        ring_in_valid  = 1'b0;
  logic [15:0] ring_in_data   = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [15:0] scan_out;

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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Environment
  // ==========================================================================

  bench_env   env;
  bench_tests tests;

  // Inputs change at falling edges and outputs are read there, half a cycle
  // away from the rising edges at which both sides sample
  always @(negedge clk) begin
    core_outputs_t outputs;
    core_inputs_t  inputs;
    if (env != null && clk_rises > clk_rises_stepped) begin
      clk_rises_stepped = clk_rises;
      outputs.req_ready      = req_ready;
      outputs.resp_valid     = resp_valid;
      outputs.resp_tag       = resp_tag;
      outputs.resp_addr      = resp_addr;
      outputs.resp_device    = resp_device;
      outputs.resp_fault     = resp_fault;
      outputs.tbl_req_valid  = tbl_req_valid;
      outputs.tbl_req_addr   = tbl_req_addr;
      outputs.tbl_req_id     = tbl_req_id;
      outputs.tbl_resp_ready = tbl_resp_ready;
      env.core_step(outputs, inputs);
      rst_n          = inputs.rst_n;
      req_valid      = inputs.req_valid;
      req_addr       = inputs.req_addr;
      req_window     = inputs.req_window;
      req_tag        = inputs.req_tag;
      req_write      = inputs.req_write;
      resp_ready     = inputs.resp_ready;
      tbl_req_ready  = inputs.tbl_req_ready;
      tbl_resp_valid = inputs.tbl_resp_valid;
      tbl_resp_data  = inputs.tbl_resp_data;
      tbl_resp_id    = inputs.tbl_resp_id;
      tbl_resp_error = inputs.tbl_resp_error;
    end
  end

  always @(negedge ring_clk) begin
    bit        in_valid;
    bit [15:0] in_data;
    bit        reset_n;
    if (env != null && ring_rises > ring_rises_stepped) begin
      ring_rises_stepped = ring_rises;
      env.ring.step(ring_out_valid, ring_out_data, env.cycle, in_valid, in_data, reset_n);
      ring_in_valid = in_valid;
      ring_in_data  = in_data;
      ring_rst_n    = reset_n;
    end
  end

  // ==========================================================================
  // Test and verdict
  // ==========================================================================

  task automatic finish();
    if (bench_errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", bench_errors, first_error);
      $fatal(1, "testbench found %0d errors", bench_errors);
    end
  endtask

  initial begin
    string      name;
    longint     seed;

    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    bench_trace = $test$plusargs("trace");
    env   = new(64'(seed));
    tests = new(env);
    $display("test %s, seed %0d, clk period %0.3f ns", name, seed, period_ns);

    fork
      tests.run(name);
      begin
        while (env.cycle < CYCLE_LIMIT && bench_errors <= ERRORS_SHOWN) begin
          @(env.tick);
        end
        if (bench_errors == 0) begin
          bench_error($sformatf("watchdog: test %s still running after %0d cycles", name, CYCLE_LIMIT));
        end
      end
    join_any
    env.wait_cycles(20);
    $display("%0d cycles, %0d requests answered, %0d table reads", env.cycle, env.requests.answered_count,
             env.responder.total_reads);
    finish();
  end

endmodule
