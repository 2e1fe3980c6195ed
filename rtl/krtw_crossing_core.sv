// ----------------------------------------------------------------------------
// krtw_crossing_core.sv
// Core side of the register access crossing
// ----------------------------------------------------------------------------

module krtw_crossing_core (
  input  logic        clk,
  input  logic        rst,

  // Ring side
  input  logic        request,
  input  logic        ring_hold,
  input  logic        ring_echo,
  output logic        acknowledge,
  output logic [51:0] read_data,

  // Reset handshake
  output logic        core_hold,
  output logic        core_echo,

  // Register map
  output logic        access_valid,
  input  logic        access_done,
  input  logic [51:0] read_value
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic request_sync;
  logic ring_hold_sync;
  logic ring_echo_sync;

  krtw_sync u_request_sync (
    .clk       (clk),
    .rst       (rst),
    .async_in  (request),
    .sync_out  (request_sync)
  );

  krtw_sync u_ring_hold_sync (
    .clk       (clk),
    .rst       (rst),
    .async_in  (ring_hold),
    .sync_out  (ring_hold_sync)
  );

  krtw_sync u_ring_echo_sync (
    .clk       (clk),
    .rst       (rst),
    .async_in  (ring_echo),
    .sync_out  (ring_echo_sync)
  );

  // ==========================================================================
  // Reset handshake
  // ==========================================================================

  logic half_rst;

  // After a core reset this half stays cleared until the ring side echoes
  // the hold, which it does only with its request low and its access dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_hold <= 1'b1;
    end else if (ring_echo_sync) begin
      core_hold <= 1'b0;
    end
  end

  // Loaded at the same edge that clears the acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      core_echo <= 1'b0;
    end else begin
      core_echo <= ring_hold_sync;
    end
  end

  assign half_rst = rst || core_hold || ring_hold_sync;

  // ==========================================================================
  // Access and acknowledge
  // ==========================================================================

  logic perform;

  assign access_valid = request_sync && !acknowledge && !half_rst;
  assign perform      = access_valid && access_done;

  always_ff @(posedge clk) begin
    if (half_rst) begin
      acknowledge <= 1'b0;
    end else if (perform) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // Held until the next access, so the ring side can take it at any edge
  // while the acknowledge is high
  always_ff @(posedge clk) begin
    if (perform) begin
      read_data <= read_value;
    end
  end

endmodule
