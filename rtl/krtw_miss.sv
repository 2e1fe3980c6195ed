// ----------------------------------------------------------------------------
// krtw_miss.sv
// Miss path: pending buffer, walkers and caches
// ----------------------------------------------------------------------------

module krtw_miss
  import krtw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   port_clear,
  input  logic                   scan_en,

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

  // Walker operations
  output logic                   op_valid,
  output op_t                    op,
  input  logic                   op_grant,
  input  logic                   replay_done,
  input  logic [WALKER_W-1:0]    replay_walker,
  input  logic                   replay_hit,

  // Misses
  input  logic                   miss_valid,
  input  req_t                   miss_req,
  output logic [7:0]             pend_count,

  // Invalidation (its range is applied in the lookup pipeline)
  input  logic                   inv_enter,
  /* verilator lint_off UNUSEDSIGNAL */
  input  inv_t                   inv,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   old_reads_pending,
  output logic                   poisoned_busy,

  // Configuration
  input  logic [TBL_ADDR_W-1:0]  table_base,
  input  window_cfg_t            window_cfg [WINDOWS],
  output logic                   tbl_err_inc
);

  // Pending buffer
  logic [WALKERS-1:0]     walker_idle;
  logic [WALKERS-1:0]     take;
  req_t                   take_req;

  // Operations
  logic [WALKERS-1:0]     op_request;
  logic [1:0]             op_kind [WALKERS];
  req_t                   op_req [WALKERS];
  logic [2:0]             op_fault [WALKERS];
  logic [UNIT_W-1:0]      op_fill_base [WALKERS];
  logic [UNIT_W-1:0]      op_fill_limit [WALKERS];
  payload_t               op_payload [WALKERS];
  logic [WALKERS-1:0]     op_walker_grant;

  // Root cache
  logic [WALKERS-1:0]     root_request;
  logic [WALKERS-1:0]     root_install;
  logic [WALKERS-1:0]     root_grant;
  logic                   root_enable;
  logic [15:0]            root_index;
  logic                   root_cached;
  logic [4:0]             root_size;
  logic [4:0]             root_width;
  logic [43:0]            root_base;

  // Walk cache
  logic [WALKERS-1:0]     cache_request;
  logic [WALKERS-1:0]     cache_insert;
  logic [WALKERS-1:0]     cache_grant;
  logic [WALKERS-1:0]     cache_done;
  logic                   cache_hit;
  logic [43:0]            cache_base;
  logic [4:0]             cache_width;

  // Table port
  logic [WALKERS-1:0]     read_request;
  logic [WALKERS-1:0]     read_waiting;
  logic [WALKERS-1:0]     read_grant;
  logic [WALKERS-1:0]     response_valid;
  logic [63:0]            response_data;
  logic                   response_error;

  // Walk registers
  logic [WINDOW_W-1:0]    walker_window [WALKERS];
  logic [1:0]             walker_level [WALKERS];
  logic [4:0]             walker_remaining [WALKERS];
  logic [4:0]             walker_width [WALKERS];
  logic [UNIT_W-1:0]      walker_prefix [WALKERS];
  logic [TBL_ADDR_W-1:0]  walker_address [WALKERS];
  logic [43:0]            walker_base [WALKERS];

  // Invalidation tracking
  logic [WALKERS-1:0]     poisoned;
  logic [WALKERS-1:0]     stale_read;

  // ==========================================================================
  // Pending buffer
  // ==========================================================================

  krtw_pending u_pending (
    .clk         (clk),
    .rst         (rst),
    .miss_valid  (miss_valid),
    .miss_req    (miss_req),
    .pend_count  (pend_count),
    .walker_idle (walker_idle),
    .take        (take),
    .take_req    (take_req)
  );

  // ==========================================================================
  // Walkers
  // ==========================================================================

  for (genvar k = 0; k < WALKERS; k++) begin : g_walker
    krtw_walker u_walker (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .table_base     (table_base),
      .inv_enter      (inv_enter),
      .take           (take[k]),
      .take_req       (take_req),
      .idle           (walker_idle[k]),
      .op_request     (op_request[k]),
      .op_kind        (op_kind[k]),
      .op_req         (op_req[k]),
      .op_fault       (op_fault[k]),
      .op_fill_base   (op_fill_base[k]),
      .op_fill_limit  (op_fill_limit[k]),
      .op_payload     (op_payload[k]),
      .op_grant       (op_walker_grant[k]),
      .replay_done    (replay_done && replay_walker == WALKER_W'(k)),
      .replay_hit     (replay_hit),
      .root_request   (root_request[k]),
      .root_install   (root_install[k]),
      .root_grant     (root_grant[k]),
      .root_enable    (root_enable),
      .root_index     (root_index),
      .root_cached    (root_cached),
      .root_size      (root_size),
      .root_width     (root_width),
      .root_base      (root_base),
      .cache_request  (cache_request[k]),
      .cache_insert   (cache_insert[k]),
      .cache_grant    (cache_grant[k]),
      .cache_done     (cache_done[k]),
      .cache_hit      (cache_hit),
      .cache_base     (cache_base),
      .cache_width    (cache_width),
      .read_request   (read_request[k]),
      .read_waiting   (read_waiting[k]),
      .read_grant     (read_grant[k]),
      .response_valid (response_valid[k]),
      .response_data  (response_data),
      .response_error (response_error),
      .window         (walker_window[k]),
      .level          (walker_level[k]),
      .remaining      (walker_remaining[k]),
      .width          (walker_width[k]),
      .prefix         (walker_prefix[k]),
      .table_address  (walker_address[k]),
      .poisoned       (poisoned[k]),
      .stale_read     (stale_read[k])
    );

    assign walker_base[k] = walker_address[k][TBL_ADDR_W-1:5];
  end

  assign old_reads_pending = stale_read != '0;
  assign poisoned_busy     = poisoned != '0;

  // ==========================================================================
  // Operation requests
  // ==========================================================================

  krtw_miss_op_arbiter u_op_arbiter (
    .clk          (clk),
    .rst          (rst),
    .inv_enter    (inv_enter),
    .request      (op_request),
    .kind         (op_kind),
    .req          (op_req),
    .fault        (op_fault),
    .fill_base    (op_fill_base),
    .fill_limit   (op_fill_limit),
    .payload      (op_payload),
    .walker_grant (op_walker_grant),
    .op_valid     (op_valid),
    .op           (op),
    .op_grant     (op_grant)
  );

  // ==========================================================================
  // Root cache
  // ==========================================================================

  krtw_root_cache u_root_cache (
    .clk           (clk),
    .rst           (rst),
    .window_cfg    (window_cfg),
    .flush         (inv_enter),
    .flush_all     (inv.all_windows),
    .flush_window  (inv.window),
    .request       (root_request),
    .install       (root_install),
    .window        (walker_window),
    .size          (walker_remaining),
    .width         (walker_width),
    .base          (walker_base),
    .grant         (root_grant),
    .result_enable (root_enable),
    .result_index  (root_index),
    .result_cached (root_cached),
    .result_size   (root_size),
    .result_width  (root_width),
    .result_base   (root_base)
  );

  // ==========================================================================
  // Walk cache
  // ==========================================================================

  krtw_walk_cache u_walk_cache (
    .clk        (clk),
    .rst        (rst),
    .inv_enter  (inv_enter),
    .request    (cache_request),
    .insert     (cache_insert),
    .window     (walker_window),
    .level      (walker_level),
    .prefix     (walker_prefix),
    .next_base  (walker_base),
    .next_width (walker_width),
    .grant      (cache_grant),
    .done       (cache_done),
    .hit        (cache_hit),
    .hit_base   (cache_base),
    .hit_width  (cache_width)
  );

  // ==========================================================================
  // Table port
  // ==========================================================================

  krtw_table_port u_table_port (
    .clk            (clk),
    .rst            (rst),
    .port_clear     (port_clear),
    .tbl_req_valid  (tbl_req_valid),
    .tbl_req_ready  (tbl_req_ready),
    .tbl_req_addr   (tbl_req_addr),
    .tbl_req_id     (tbl_req_id),
    .tbl_resp_valid (tbl_resp_valid),
    .tbl_resp_ready (tbl_resp_ready),
    .tbl_resp_data  (tbl_resp_data),
    .tbl_resp_id    (tbl_resp_id),
    .tbl_resp_error (tbl_resp_error),
    .read_request   (read_request),
    .read_address   (walker_address),
    .read_grant     (read_grant),
    .read_waiting   (read_waiting),
    .response_valid (response_valid),
    .response_data  (response_data),
    .response_error (response_error),
    .tbl_err_inc    (tbl_err_inc)
  );

endmodule
