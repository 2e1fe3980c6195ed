// ----------------------------------------------------------------------------
// krtw_config.sv
// Configuration unit: ring node, crossing, registers
// ----------------------------------------------------------------------------

module krtw_config
  import krtw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   ring_clk,
  input  logic                   ring_rst,
  input  logic                   ring_port_clear,

  // Ring pins
  input  logic                   ring_in_valid,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [15:0]            ring_out_data,

  // Invalidation
  output logic                   inv_valid,
  output inv_t                   inv,
  input  logic                   inv_grant,
  input  logic                   inv_enter,
  input  logic                   inv_r4_done,
  input  logic                   old_resp_pending,
  input  logic                   old_reads_pending,
  input  logic                   poisoned_busy,

  // Configuration
  output logic [TBL_ADDR_W-1:0]  table_base,
  output window_cfg_t            window_cfg [WINDOWS],
  output logic                   inject_single,
  output logic                   inject_double,
  input  logic                   inject_used,

  // Error events
  input  logic                   corr_inc,
  input  logic                   uncorr_inc,
  input  logic                   tbl_err_inc
);

  // ==========================================================================
  // Ring node
  // ==========================================================================

  logic        cross_free;
  logic        cross_command_load;
  logic        cross_write;
  logic [7:0]  cross_addr;
  logic [3:0]  cross_data_load;
  logic [15:0] cross_data_word;
  logic        cross_start;
  logic        cross_complete_allowed;
  logic        cross_done;
  logic [51:0] read_data;

  krtw_ring_node u_ring_node (
    .ring_clk                (ring_clk),
    .ring_rst                (ring_rst),
    .ring_port_clear         (ring_port_clear),
    .ring_in_valid           (ring_in_valid),
    .ring_in_data            (ring_in_data),
    .ring_out_valid          (ring_out_valid),
    .ring_out_data           (ring_out_data),
    .cross_free              (cross_free),
    .cross_command_load      (cross_command_load),
    .cross_write             (cross_write),
    .cross_addr              (cross_addr),
    .cross_data_load         (cross_data_load),
    .cross_data_word         (cross_data_word),
    .cross_start             (cross_start),
    .cross_complete_allowed  (cross_complete_allowed),
    .cross_done              (cross_done),
    .cross_read_data         (read_data)
  );

  // ==========================================================================
  // Crossing
  // ==========================================================================

  logic        request;
  logic        acknowledge;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [51:0] access_data;
  logic        ring_hold;
  logic        ring_echo;
  logic        core_hold;
  logic        core_echo;
  logic        access_valid;
  logic        access_done;
  logic [51:0] read_value;

  krtw_crossing_ring u_crossing_ring (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .command_load      (cross_command_load),
    .command_write     (cross_write),
    .command_addr      (cross_addr),
    .data_load         (cross_data_load),
    .data_word         (cross_data_word),
    .start             (cross_start),
    .complete_allowed  (cross_complete_allowed),
    .free              (cross_free),
    .done              (cross_done),
    .request           (request),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_data       (access_data),
    .ring_hold         (ring_hold),
    .ring_echo         (ring_echo),
    .core_hold         (core_hold),
    .core_echo         (core_echo),
    .acknowledge       (acknowledge)
  );

  krtw_crossing_core u_crossing_core (
    .clk           (clk),
    .rst           (rst),
    .request       (request),
    .ring_hold     (ring_hold),
    .ring_echo     (ring_echo),
    .acknowledge   (acknowledge),
    .read_data     (read_data),
    .core_hold     (core_hold),
    .core_echo     (core_echo),
    .access_valid  (access_valid),
    .access_done   (access_done),
    .read_value    (read_value)
  );

  // ==========================================================================
  // Registers and invalidation control
  // ==========================================================================

  logic        inval_idle;
  logic        inval_busy;
  logic        inval_done;
  logic [7:0]  inval_count;
  logic        inval_start;
  inv_t        inval_request;

  krtw_regs u_regs (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_data    (access_data),
    .access_done    (access_done),
    .read_value     (read_value),
    .inval_idle     (inval_idle),
    .inval_busy     (inval_busy),
    .inval_done     (inval_done),
    .inval_count    (inval_count),
    .inval_start    (inval_start),
    .inval_request  (inval_request),
    .inv_enter      (inv_enter),
    .table_base     (table_base),
    .window_cfg     (window_cfg),
    .inject_single  (inject_single),
    .inject_double  (inject_double),
    .inject_used    (inject_used),
    .corr_inc       (corr_inc),
    .uncorr_inc     (uncorr_inc),
    .tbl_err_inc    (tbl_err_inc)
  );

  krtw_inval u_inval (
    .clk                (clk),
    .rst                (rst),
    .start              (inval_start),
    .start_inv          (inval_request),
    .idle               (inval_idle),
    .status_busy        (inval_busy),
    .status_done        (inval_done),
    .status_count       (inval_count),
    .inv_valid          (inv_valid),
    .inv                (inv),
    .inv_grant          (inv_grant),
    .inv_enter          (inv_enter),
    .inv_r4_done        (inv_r4_done),
    .old_resp_pending   (old_resp_pending),
    .old_reads_pending  (old_reads_pending),
    .poisoned_busy      (poisoned_busy)
  );

endmodule
