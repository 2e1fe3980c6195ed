// ----------------------------------------------------------------------------
// krtw_lookup.sv
// Lookup pipeline unit, R1 to the response port
// ----------------------------------------------------------------------------

module krtw_lookup
  import krtw_pkg::*;
  import krtw_lookup_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  port_clear,
  input  logic                  scan_en,

  // Requests
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [ADDR_W-1:0]     req_addr,
  input  logic [WINDOW_W-1:0]   req_window,
  input  logic [TAG_W-1:0]      req_tag,
  input  logic                  req_write,

  // Responses
  output logic                  resp_valid,
  input  logic                  resp_ready,
  output logic [TAG_W-1:0]      resp_tag,
  output logic [ADDR_W-1:0]     resp_addr,
  output logic [DEVICE_W-1:0]   resp_device,
  output logic [2:0]            resp_fault,

  // Walker operations
  input  logic                  op_valid,
  input  op_t                   op,
  output logic                  op_grant,
  output logic                  replay_done,
  output logic [WALKER_W-1:0]   replay_walker,
  output logic                  replay_hit,

  // Misses
  output logic                  miss_valid,
  output req_t                  miss_req,
  input  logic [7:0]            pend_count,

  // Invalidation
  input  logic                  inv_valid,
  input  inv_t                  inv,
  output logic                  inv_grant,
  output logic                  inv_enter,
  output logic                  inv_r4_done,
  output logic                  old_resp_pending,

  // Payload errors
  input  logic                  inject_single,
  input  logic                  inject_double,
  output logic                  inject_used,
  output logic                  corr_inc,
  output logic                  uncorr_inc
);

  // ==========================================================================
  // Scheduler, R1 to R4 sideband
  // ==========================================================================

  operand_t             operand_next;
  logic                 operand_load;
  logic [BANKS-1:0]     fill_target;
  logic [WORD_W-1:0]    fill_word;
  stage_t               r4;
  logic                 r5_lookup;
  logic                 miss_free;
  logic                 resolve_old;
  logic                 queue_old;
  logic                 transfer;

  krtw_sched u_sched (
    .clk              (clk),
    .rst              (rst),
    .port_clear       (port_clear),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_addr         (req_addr),
    .req_window       (req_window),
    .req_tag          (req_tag),
    .req_write        (req_write),
    .op_valid         (op_valid),
    .op               (op),
    .op_grant         (op_grant),
    .inv_valid        (inv_valid),
    .inv              (inv),
    .inv_grant        (inv_grant),
    .inv_enter        (inv_enter),
    .inv_r4_done      (inv_r4_done),
    .inject_single    (inject_single),
    .inject_double    (inject_double),
    .inject_used      (inject_used),
    .pend_count       (pend_count),
    .r5_lookup        (r5_lookup),
    .miss_free        (miss_free),
    .resp_transfer    (transfer),
    .resolve_old      (resolve_old),
    .queue_old        (queue_old),
    .old_resp_pending (old_resp_pending),
    .operand_next     (operand_next),
    .operand_load     (operand_load),
    .fill_target      (fill_target),
    .fill_word        (fill_word),
    .r4               (r4)
  );

  // ==========================================================================
  // Range-cache banks
  // ==========================================================================

  logic [BANKS-1:0]     bank_hit;
  logic [INDEX_W-1:0]   bank_index [BANKS];
  logic [UNIT_W-1:0]    bank_base  [BANKS];
  logic [WORD_W-1:0]    bank_data  [BANKS];
  logic [BANKS-1:0]     clear_valid;
  logic [INDEX_W-1:0]   clear_index;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    krtw_bank #(
      .ENTRIES (ENTRIES)
    ) u_bank (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .operand_next (operand_next),
      .operand_load (operand_load),
      .fill_target  (fill_target[b]),
      .fill_word    (fill_word),
      .clear_valid  (clear_valid[b]),
      .clear_index  (clear_index),
      .hit          (bank_hit[b]),
      .index        (bank_index[b]),
      .base         (bank_base[b]),
      .read_data    (bank_data[b])
    );
  end

  // ==========================================================================
  // R5 and R6
  // ==========================================================================

  logic                 write_valid;
  response_t            write_response;
  logic                 write_old;

  krtw_resolve u_resolve (
    .clk            (clk),
    .rst            (rst),
    .inv_enter      (inv_enter),
    .r4             (r4),
    .bank_hit       (bank_hit),
    .bank_index     (bank_index),
    .bank_base      (bank_base),
    .bank_data      (bank_data),
    .miss_valid     (miss_valid),
    .miss_req       (miss_req),
    .replay_done    (replay_done),
    .replay_walker  (replay_walker),
    .replay_hit     (replay_hit),
    .r5_lookup      (r5_lookup),
    .miss_free      (miss_free),
    .resolve_old    (resolve_old),
    .clear_valid    (clear_valid),
    .clear_index    (clear_index),
    .write_valid    (write_valid),
    .write_response (write_response),
    .write_old      (write_old),
    .corr_inc       (corr_inc),
    .uncorr_inc     (uncorr_inc)
  );

  // ==========================================================================
  // Response queue
  // ==========================================================================

  krtw_resp_queue u_queue (
    .clk            (clk),
    .rst            (rst),
    .port_clear     (port_clear),
    .inv_enter      (inv_enter),
    .write_valid    (write_valid),
    .write_response (write_response),
    .write_old      (write_old),
    .resp_valid     (resp_valid),
    .resp_ready     (resp_ready),
    .resp_tag       (resp_tag),
    .resp_addr      (resp_addr),
    .resp_device    (resp_device),
    .resp_fault     (resp_fault),
    .transfer       (transfer),
    .queue_old      (queue_old)
  );

endmodule
