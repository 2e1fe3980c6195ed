// ----------------------------------------------------------------------------
// krtw_inval.sv
// Invalidation control and completion
// ----------------------------------------------------------------------------

module krtw_inval
  import krtw_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Start from the register map
  input  logic        start,
  input  inv_t        start_inv,
  output logic        idle,

  // Status
  output logic        status_busy,
  output logic        status_done,
  output logic [7:0]  status_count,

  // Lookup pipeline and miss path
  output logic        inv_valid,
  output inv_t        inv,
  input  logic        inv_grant,
  input  logic        inv_enter,
  input  logic        inv_r4_done,
  input  logic        old_resp_pending,
  input  logic        old_reads_pending,
  input  logic        poisoned_busy
);

  // ==========================================================================
  // States
  // ==========================================================================

  typedef enum logic [2:0] {
    STATE_IDLE     = 3'd0,
    STATE_REQUEST  = 3'd1,
    STATE_GRANTED  = 3'd2,
    STATE_RUNNING  = 3'd3,
    STATE_DRAINING = 3'd4
  } state_t;

  state_t state;
  logic   r4_seen;
  logic   drained;
  logic   complete;

  assign drained  = r4_seen && !old_resp_pending && !old_reads_pending;
  assign complete = (state == STATE_RUNNING) && drained;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_REQUEST;
          end
        end
        STATE_REQUEST: begin
          if (inv_grant) begin
            state <= STATE_GRANTED;
          end
        end
        STATE_GRANTED: begin
          if (inv_enter) begin
            state <= STATE_RUNNING;
          end
        end
        STATE_RUNNING: begin
          if (drained && poisoned_busy) begin
            state <= STATE_DRAINING;
          end else if (drained) begin
            state <= STATE_IDLE;
          end
        end
        STATE_DRAINING: begin
          if (!poisoned_busy) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // R4 pass of the running invalidation
  always_ff @(posedge clk) begin
    if (rst || (state != STATE_RUNNING)) begin
      r4_seen <= 1'b0;
    end else if (inv_r4_done) begin
      r4_seen <= 1'b1;
    end
  end

  // Held from the start until the next start
  always_ff @(posedge clk) begin
    if ((state == STATE_IDLE) && start) begin
      inv <= start_inv;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      status_done  <= 1'b0;
      status_count <= 8'd0;
    end else if ((state == STATE_IDLE) && start) begin
      status_done  <= 1'b0;
    end else if (complete) begin
      status_done  <= 1'b1;
      status_count <= status_count + 8'd1;
    end
  end

  assign idle        = (state == STATE_IDLE);
  assign status_busy = !idle;
  assign inv_valid   = (state == STATE_REQUEST);

endmodule
