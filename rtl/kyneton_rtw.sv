// ----------------------------------------------------------------------------
// kyneton_rtw.sv
// Host-address range translator, top level
// ----------------------------------------------------------------------------

module kyneton_rtw
  import krtw_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  // Requests
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [ADDR_W-1:0]      req_addr,
  input  logic [WINDOW_W-1:0]    req_window,
  input  logic [TAG_W-1:0]       req_tag,
  input  logic                   req_write,

  // Responses
  output logic                   resp_valid,
  input  logic                   resp_ready,
  output logic [TAG_W-1:0]       resp_tag,
  output logic [ADDR_W-1:0]      resp_addr,
  output logic [DEVICE_W-1:0]    resp_device,
  output logic [2:0]             resp_fault,

  // Table port
  output logic                   tbl_req_valid,
  input  logic                   tbl_req_ready,
  output logic [TBL_ADDR_W-1:0]  tbl_req_addr,
  output logic [WALKER_W-1:0]    tbl_req_id,
  input  logic                   tbl_resp_valid,
  output logic                   tbl_resp_ready,
  input  logic [63:0]            tbl_resp_data,
  input  logic [WALKER_W-1:0]    tbl_resp_id,
  input  logic                   tbl_resp_error,

  // Configuration ring
  input  logic                   ring_in_valid,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [15:0]            ring_out_data,

  // Scan
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst;
  logic core_port_clear;
  logic ring_rst;
  logic ring_port_clear;

  krtw_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .logic_rst   (core_rst),
    .port_clear  (core_port_clear)
  );

  krtw_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n       (ring_rst_n),
    .scan_mode   (scan_mode),
    .logic_rst   (ring_rst),
    .port_clear  (ring_port_clear)
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Signals between the units
  // ==========================================================================

  // Walker operations
  logic                 op_valid;
  op_t                  op;
  logic                 op_grant;
  logic                 replay_done;
  logic [WALKER_W-1:0]  replay_walker;
  logic                 replay_hit;

  // Misses
  logic                 miss_valid;
  req_t                 miss_req;
  logic [7:0]           pend_count;

  // Invalidation
  logic                 inv_valid;
  inv_t                 inv;
  logic                 inv_grant;
  logic                 inv_enter;
  logic                 inv_r4_done;
  logic                 old_resp_pending;
  logic                 old_reads_pending;
  logic                 poisoned_busy;

  // Configuration
  logic [TBL_ADDR_W-1:0] table_base;
  window_cfg_t          window_cfg [WINDOWS];
  logic                 inject_single;
  logic                 inject_double;
  logic                 inject_used;
  logic                 corr_inc;
  logic                 uncorr_inc;
  logic                 tbl_err_inc;

  // ==========================================================================
  // Lookup pipeline
  // ==========================================================================

  krtw_lookup #(
    .ENTRIES (ENTRIES)
  ) u_lookup (
    .clk               (clk),
    .rst               (core_rst),
    .port_clear        (core_port_clear),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_addr          (req_addr),
    .req_window        (req_window),
    .req_tag           (req_tag),
    .req_write         (req_write),
    .resp_valid        (resp_valid),
    .resp_ready        (resp_ready),
    .resp_tag          (resp_tag),
    .resp_addr         (resp_addr),
    .resp_device       (resp_device),
    .resp_fault        (resp_fault),
    .op_valid          (op_valid),
    .op                (op),
    .op_grant          (op_grant),
    .replay_done       (replay_done),
    .replay_walker     (replay_walker),
    .replay_hit        (replay_hit),
    .miss_valid        (miss_valid),
    .miss_req          (miss_req),
    .pend_count        (pend_count),
    .inv_valid         (inv_valid),
    .inv               (inv),
    .inv_grant         (inv_grant),
    .inv_enter         (inv_enter),
    .inv_r4_done       (inv_r4_done),
    .old_resp_pending  (old_resp_pending),
    .inject_single     (inject_single),
    .inject_double     (inject_double),
    .inject_used       (inject_used),
    .corr_inc          (corr_inc),
    .uncorr_inc        (uncorr_inc)
  );

  // ==========================================================================
  // Miss path
  // ==========================================================================

  krtw_miss u_miss (
    .clk               (clk),
    .rst               (core_rst),
    .port_clear        (core_port_clear),
    .scan_en           (scan_en),
    .tbl_req_valid     (tbl_req_valid),
    .tbl_req_ready     (tbl_req_ready),
    .tbl_req_addr      (tbl_req_addr),
    .tbl_req_id        (tbl_req_id),
    .tbl_resp_valid    (tbl_resp_valid),
    .tbl_resp_ready    (tbl_resp_ready),
    .tbl_resp_data     (tbl_resp_data),
    .tbl_resp_id       (tbl_resp_id),
    .tbl_resp_error    (tbl_resp_error),
    .op_valid          (op_valid),
    .op                (op),
    .op_grant          (op_grant),
    .replay_done       (replay_done),
    .replay_walker     (replay_walker),
    .replay_hit        (replay_hit),
    .miss_valid        (miss_valid),
    .miss_req          (miss_req),
    .pend_count        (pend_count),
    .inv_enter         (inv_enter),
    .inv               (inv),
    .old_reads_pending (old_reads_pending),
    .poisoned_busy     (poisoned_busy),
    .table_base        (table_base),
    .window_cfg        (window_cfg),
    .tbl_err_inc       (tbl_err_inc)
  );

  // ==========================================================================
  // Configuration, invalidation control and ring
  // ==========================================================================

  krtw_config u_config (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .ring_port_clear   (ring_port_clear),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .inv_valid         (inv_valid),
    .inv               (inv),
    .inv_grant         (inv_grant),
    .inv_enter         (inv_enter),
    .inv_r4_done       (inv_r4_done),
    .old_resp_pending  (old_resp_pending),
    .old_reads_pending (old_reads_pending),
    .poisoned_busy     (poisoned_busy),
    .table_base        (table_base),
    .window_cfg        (window_cfg),
    .inject_single     (inject_single),
    .inject_double     (inject_double),
    .inject_used       (inject_used),
    .corr_inc          (corr_inc),
    .uncorr_inc        (uncorr_inc),
    .tbl_err_inc       (tbl_err_inc)
  );

endmodule
