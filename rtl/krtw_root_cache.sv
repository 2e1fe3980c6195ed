// ----------------------------------------------------------------------------
// krtw_root_cache.sv
// Cached window roots and window configuration reads
// ----------------------------------------------------------------------------

module krtw_root_cache
  import krtw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  window_cfg_t            window_cfg [WINDOWS],

  // Flush at the entry of an invalidation
  input  logic                   flush,
  input  logic                   flush_all,
  input  logic [WINDOW_W-1:0]    flush_window,

  // Walker requests
  input  logic [WALKERS-1:0]     request,
  input  logic [WALKERS-1:0]     install,
  input  logic [WINDOW_W-1:0]    window [WALKERS],
  input  logic [4:0]             size [WALKERS],
  input  logic [4:0]             width [WALKERS],
  input  logic [43:0]            base [WALKERS],
  output logic [WALKERS-1:0]     grant,

  // Read result, valid in the cycle after the grant
  output logic                   result_enable,
  output logic [15:0]            result_index,
  output logic                   result_cached,
  output logic [4:0]             result_size,
  output logic [4:0]             result_width,
  output logic [43:0]            result_base
);

  logic [WINDOWS-1:0]    root_valid;
  logic [4:0]            root_size [WINDOWS];
  logic [4:0]            root_width [WINDOWS];
  logic [43:0]           root_base [WINDOWS];

  logic [WALKERS-1:0]    eligible;
  logic [WALKER_W-1:0]   selected;
  logic [WINDOW_W-1:0]   selected_window;
  window_cfg_t           selected_cfg;
  logic                  installing;

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // Nothing is read or installed at the edge of a flush, when the window
  // registers also change.
  assign eligible = flush ? '0 : request;

  krtw_miss_arbiter u_arbiter (
    .clk         (clk),
    .rst         (rst),
    .request     (eligible),
    .advance     (eligible != '0),
    .grant       (grant),
    .grant_index (selected)
  );

  assign selected_window = window[selected];
  assign installing      = (eligible != '0) && install[selected];

  // Element taken out first, Icarus fails on a field of a variably indexed element
  assign selected_cfg = window_cfg[selected_window];

  // ==========================================================================
  // Roots
  // ==========================================================================

  // A flush wins over an install at the same edge
  always_ff @(posedge clk) begin
    if (rst) begin
      root_valid <= '0;
    end else begin
      if (installing) begin
        root_valid[selected_window] <= 1'b1;
      end

      if (flush && flush_all) begin
        root_valid <= '0;
      end else if (flush) begin
        root_valid[flush_window] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (installing) begin
      root_size[selected_window]  <= size[selected];
      root_width[selected_window] <= width[selected];
      root_base[selected_window]  <= base[selected];
    end
  end

  // ==========================================================================
  // Read result
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (eligible != '0) begin
      result_enable <= selected_cfg.enable;
      result_index  <= selected_cfg.root_index;
      result_cached <= root_valid[selected_window];
      result_size   <= root_size[selected_window];
      result_width  <= root_width[selected_window];
      result_base   <= root_base[selected_window];
    end
  end

endmodule
