// ----------------------------------------------------------------------------
// krtw_miss_op_arbiter.sv
// Walker operation requests towards the lookup pipeline
// ----------------------------------------------------------------------------

module krtw_miss_op_arbiter
  import krtw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 inv_enter,

  // Walkers
  input  logic [WALKERS-1:0]   request,
  input  logic [1:0]           kind [WALKERS],
  input  req_t                 req [WALKERS],
  input  logic [2:0]           fault [WALKERS],
  input  logic [UNIT_W-1:0]    fill_base [WALKERS],
  input  logic [UNIT_W-1:0]    fill_limit [WALKERS],
  input  payload_t             payload [WALKERS],
  output logic [WALKERS-1:0]   walker_grant,

  // Lookup pipeline
  output logic                 op_valid,
  output op_t                  op,
  input  logic                 op_grant
);

  logic [WALKER_W-1:0]  selected;
  logic [WALKERS-1:0]   selected_grant;
  logic [WALKERS-1:0]   dropping;
  logic [WALKERS-1:0]   eligible;
  logic [WALKERS-1:0]   winner;
  logic [WALKER_W-1:0]  winner_index;
  logic                 hold;

  // ==========================================================================
  // Selection
  // ==========================================================================

  // Poisoned walkers drop fill and response-only requests at the entry edge.
  // Replays stay.
  for (genvar k = 0; k < WALKERS; k++) begin : g_drop
    assign dropping[k] = inv_enter && kind[k] != OP_REPLAY;
  end

  always_comb begin
    selected_grant           = '0;
    selected_grant[selected] = op_valid && op_grant;
  end

  assign walker_grant = selected_grant;
  assign hold         = op_valid && !op_grant && !dropping[selected];
  assign eligible     = request & ~selected_grant & ~dropping;

  krtw_miss_arbiter u_arbiter (
    .clk         (clk),
    .rst         (rst),
    .request     (eligible),
    .advance     (!hold && eligible != '0),
    .grant       (winner),
    .grant_index (winner_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      selected <= '0;
    end else if (!hold) begin
      op_valid <= winner != '0;
      selected <= winner_index;
    end
  end

  // ==========================================================================
  // Operation
  // ==========================================================================

  // The selected walker holds its registers until the grant
  always_comb begin
    op.kind       = kind[selected];
    op.walker     = selected;
    op.req        = req[selected];
    op.fault      = fault[selected];
    op.fill_base  = fill_base[selected];
    op.fill_limit = fill_limit[selected];
    op.payload    = payload[selected];
  end

endmodule
