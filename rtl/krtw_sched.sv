// ----------------------------------------------------------------------------
// krtw_sched.sv
// Lookup scheduler, grants, credits and operand select
// ----------------------------------------------------------------------------

module krtw_sched
  import krtw_pkg::*;
  import krtw_secded_pkg::*;
  import krtw_lookup_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  port_clear,

  // Requests
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [ADDR_W-1:0]     req_addr,
  input  logic [WINDOW_W-1:0]   req_window,
  input  logic [TAG_W-1:0]      req_tag,
  input  logic                  req_write,

  // Walker operations
  input  logic                  op_valid,
  input  op_t                   op,
  output logic                  op_grant,

  // Invalidations
  input  logic                  inv_valid,
  input  inv_t                  inv,
  output logic                  inv_grant,
  output logic                  inv_enter,
  output logic                  inv_r4_done,

  // Error injection
  input  logic                  inject_single,
  input  logic                  inject_double,
  output logic                  inject_used,

  // Pending-buffer room and response credits
  input  logic [7:0]            pend_count,
  input  logic                  r5_lookup,
  input  logic                  miss_free,
  input  logic                  resp_transfer,

  // Old responses beyond R4
  input  logic                  resolve_old,
  input  logic                  queue_old,
  output logic                  old_resp_pending,

  // Banks and R5
  output operand_t              operand_next,
  output logic                  operand_load,
  output logic [BANKS-1:0]      fill_target,
  output logic [WORD_W-1:0]     fill_word,
  output stage_t                r4
);

  localparam logic [3:0] SLOTS = 4'(RESP_SLOTS);
  localparam logic [8:0] DEPTH = 9'(PEND_DEPTH);

  stage_t      r2;
  stage_t      r3;
  logic [3:0]  credits_used;

  // ==========================================================================
  // R1 capture
  // ==========================================================================

  logic  accept;
  logic  r1_valid;
  req_t  r1;

  assign accept = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    r1.write  <= req_write;
    r1.tag    <= req_tag;
    r1.window <= req_window;
    r1.addr   <= req_addr;
  end

  // ==========================================================================
  // Grants
  // ==========================================================================

  logic        g1_valid;
  logic        g2_valid;
  logic        g3_valid;
  logic        g1_inval;
  logic        g2_inval;
  logic        g3_inval;
  op_t         g1_op;
  op_t         g2_op;
  op_t         g3_op;
  logic        slot_taken;
  logic        inval_ahead;
  logic        credit_free;

  // A fill or invalidation granted at the last edge also owns the next slot
  assign slot_taken  = g1_valid && (g1_inval || g1_op.kind == OP_FILL);

  assign inval_ahead = (g1_valid && g1_inval) || (g2_valid && g2_inval) || (g3_valid && g3_inval);

  // An acceptance at this edge is assumed, which keeps req_valid off the grant path
  assign credit_free = req_ready ? (credits_used < SLOTS - 4'd1) : (credits_used < SLOTS);

  // The invalidation control drops inv_valid only after the entry edge, so an
  // invalidation in R2 blocks a second grant of the same one.
  assign inv_grant = !rst && inv_valid && !slot_taken && !inval_ahead && !r2.kind.inval;

  // Invalidation first
  assign op_grant  = !rst && op_valid && !slot_taken && !inval_ahead && !inv_grant && credit_free;

  // Grant stages
  always_ff @(posedge clk) begin
    if (rst) begin
      g1_valid <= 1'b0;
      g2_valid <= 1'b0;
      g3_valid <= 1'b0;
      g1_inval <= 1'b0;
      g2_inval <= 1'b0;
      g3_inval <= 1'b0;
    end else begin
      g1_valid <= op_grant || inv_grant;
      g2_valid <= g1_valid;
      g3_valid <= g2_valid;
      g1_inval <= inv_grant;
      g2_inval <= g1_inval;
      g3_inval <= g2_inval;
    end
  end

  always_ff @(posedge clk) begin
    g1_op <= op;
    g2_op <= g1_op;
    g3_op <= g2_op;
  end

  assign inv_enter = g3_valid && g3_inval;

  // ==========================================================================
  // Response credits
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_used <= '0;
    end else begin
      credits_used <= credits_used + 4'(accept) + 4'(op_grant) - 4'(miss_free) - 4'(resp_transfer);
    end
  end

  // ==========================================================================
  // Request acceptance
  // ==========================================================================

  logic        slot_claimed;
  logic        credits_ok;
  logic [2:0]  lookups_in_flight;
  logic [8:0]  pend_committed;
  logic        room_ok;

  // Acceptance at the edge after next would enter R2 in a granted slot
  assign slot_claimed = g1_valid || (g2_valid && (g2_inval || g2_op.kind == OP_FILL));

  // One slot is left for a grant at this edge to keep op_grant off this path
  assign credits_ok = accept ? (credits_used <= SLOTS - 4'd3) : (credits_used <= SLOTS - 4'd2);

  // Lookups in R6 have already been counted by the pending buffer
  assign lookups_in_flight = 3'(r1_valid) + 3'(r2.kind.lookup) + 3'(r3.kind.lookup)
                           + 3'(r4.kind.lookup) + 3'(r5_lookup);

  assign pend_committed = 9'(pend_count) + 9'(lookups_in_flight);

  // Room for this acceptance and the next
  assign room_ok = accept ? (pend_committed <= DEPTH - 9'd2) : (pend_committed <= DEPTH - 9'd1);

  always_ff @(posedge clk) begin
    if (port_clear) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= !slot_claimed && credits_ok && room_ok;
    end
  end

  // ==========================================================================
  // R2 operation select
  // ==========================================================================

  stage_t               entering;
  logic [1:0]           fill_bank;

  always_comb begin
    entering           = '0;
    entering.walker    = g3_op.walker;
    entering.req       = g3_valid ? g3_op.req : r1;
    entering.fault     = g3_op.fault;
    entering.fill_base = g3_op.fill_base;
    entering.payload   = g3_op.payload;

    if (g3_valid && g3_inval) begin
      entering.kind.inval = 1'b1;
    end else if (g3_valid) begin
      entering.kind.replay  = g3_op.kind == OP_REPLAY;
      entering.kind.fill    = g3_op.kind == OP_FILL;
      entering.kind.respond = g3_op.kind == OP_RESP;
    end else begin
      entering.kind.lookup  = r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    r2 <= entering;
    if (rst) begin
      r2.kind <= '0;
      r2.old  <= 1'b0;
    end
  end

  // Lookups and replays probe one unit, fills and invalidations a range.
  // The address is cut with a plain range select, because Icarus fails on
  // an indexed part-select of a struct member.
  always_comb begin
    operand_next             = '0;
    operand_next.read        = entering.kind.lookup || entering.kind.replay;
    operand_next.fill        = entering.kind.fill;
    operand_next.inval       = entering.kind.inval;
    operand_next.window      = entering.req.window;
    operand_next.probe_base  = entering.req.addr[ADDR_W-1:ADDR_W-UNIT_W];
    operand_next.probe_limit = entering.req.addr[ADDR_W-1:ADDR_W-UNIT_W];

    if (entering.kind.inval) begin
      operand_next.any_window  = inv.all_windows;
      operand_next.window      = inv.window;
      operand_next.probe_base  = inv.base;
      operand_next.probe_limit = inv.limit;
    end else if (entering.kind.fill) begin
      operand_next.probe_base  = g3_op.fill_base;
      operand_next.probe_limit = g3_op.fill_limit;
    end
  end

  assign operand_load = operand_next.read || operand_next.fill || operand_next.inval;

  // Fill bank pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_bank <= '0;
    end else if (entering.kind.fill) begin
      fill_bank <= fill_bank + 2'd1;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fill_target[b] = entering.kind.fill && fill_bank == 2'(b);
    end
  end

  // ==========================================================================
  // R3 and R4 sideband
  // ==========================================================================

  always_ff @(posedge clk) begin
    r3     <= r2;
    r3.old <= mark_old(r2.kind, r2.old, inv_enter);
    r4     <= r3;
    r4.old <= mark_old(r3.kind, r3.old, inv_enter);
    if (rst) begin
      r3.kind <= '0;
      r3.old  <= 1'b0;
      r4.kind <= '0;
      r4.old  <= 1'b0;
    end
  end

  assign inv_r4_done = r3.kind.inval;

  // Error injection on the fill's SRAM word
  logic [1:0] inject_mask;

  assign inject_mask = r3.kind.fill ? {inject_double, inject_single || inject_double} : 2'b00;
  assign inject_used = r3.kind.fill && (inject_single || inject_double);
  assign fill_word   = {{(WORD_W - CODE_W){1'b0}}, secded_encode(r3.payload) ^ CODE_W'(inject_mask)};

  // ==========================================================================
  // Old responses
  // ==========================================================================

  assign old_resp_pending = r3.old || r4.old || resolve_old || queue_old;

endmodule
