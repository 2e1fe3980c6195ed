// ----------------------------------------------------------------------------
// krtw_crossing_ring.sv
// Ring side of the register access crossing
// ----------------------------------------------------------------------------

module krtw_crossing_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,

  // Ring node
  input  logic        command_load,
  input  logic        command_write,
  input  logic [7:0]  command_addr,
  input  logic [3:0]  data_load,
  input  logic [15:0] data_word,
  input  logic        start,
  input  logic        complete_allowed,
  output logic        free,
  output logic        done,

  // Held access
  output logic        request,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [51:0] access_data,

  // Reset handshake
  output logic        ring_hold,
  output logic        ring_echo,
  input  logic        core_hold,
  input  logic        core_echo,

  // Core side
  input  logic        acknowledge
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic acknowledge_sync;
  logic core_hold_sync;
  logic core_echo_sync;

  krtw_sync u_acknowledge_sync (
    .clk       (ring_clk),
    .rst       (ring_rst),
    .async_in  (acknowledge),
    .sync_out  (acknowledge_sync)
  );

  krtw_sync u_core_hold_sync (
    .clk       (ring_clk),
    .rst       (ring_rst),
    .async_in  (core_hold),
    .sync_out  (core_hold_sync)
  );

  krtw_sync u_core_echo_sync (
    .clk       (ring_clk),
    .rst       (ring_rst),
    .async_in  (core_echo),
    .sync_out  (core_echo_sync)
  );

  // ==========================================================================
  // Reset handshake
  // ==========================================================================

  logic half_rst;

  // After a ring reset this half stays cleared until the core side echoes
  // the hold, which it does only once its acknowledge is low and its access
  // dropped.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_hold <= 1'b1;
    end else if (core_echo_sync) begin
      ring_hold <= 1'b0;
    end
  end

  // Loaded at the same edge that clears the request, so an echo of 1 always
  // means that the request is low.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_echo <= 1'b0;
    end else begin
      ring_echo <= core_hold_sync;
    end
  end

  assign half_rst = ring_rst || ring_hold || core_hold_sync;

  // ==========================================================================
  // Request
  // ==========================================================================

  logic held;
  logic complete;

  // The request returns to zero, so a reset of either side can only clear a
  // level and never looks like a new request or a new acknowledge.
  assign complete = request && acknowledge_sync && complete_allowed;

  always_ff @(posedge ring_clk) begin
    if (half_rst) begin
      held    <= 1'b0;
      request <= 1'b0;
    end else begin
      if (start) begin
        held <= 1'b1;
      end else if (complete) begin
        held <= 1'b0;
      end

      if (complete) begin
        request <= 1'b0;
      end else if ((held || start) && !acknowledge_sync) begin
        request <= 1'b1;
      end
    end
  end

  assign free = !held && !half_rst;
  assign done = complete && !half_rst;

  // ==========================================================================
  // Held command and data
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (command_load) begin
      access_write <= command_write;
      access_addr  <= command_addr;
    end
  end

  // No register holds bits 63:52, so they are not carried
  for (genvar k = 0; k < 3; k++) begin : g_data
    always_ff @(posedge ring_clk) begin
      if (data_load[k]) begin
        access_data[16*k +: 16] <= data_word;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (data_load[3]) begin
      access_data[51:48] <= data_word[3:0];
    end
  end

endmodule
