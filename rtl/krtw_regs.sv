// ----------------------------------------------------------------------------
// krtw_regs.sv
// Configuration registers and error counters
// ----------------------------------------------------------------------------

module krtw_regs
  import krtw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Access held by the crossing
  input  logic                   access_valid,
  input  logic                   access_write,
  input  logic [7:0]             access_addr,
  input  logic [51:0]            access_data,
  output logic                   access_done,
  output logic [51:0]            read_value,

  // Invalidation control
  input  logic                   inval_idle,
  input  logic                   inval_busy,
  input  logic                   inval_done,
  input  logic [7:0]             inval_count,
  output logic                   inval_start,
  output inv_t                   inval_request,
  input  logic                   inv_enter,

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
  // Access decode
  // ==========================================================================

  logic                   window_select;
  logic [WINDOW_W-1:0]    window_index;
  logic                   applied_at_entry;
  logic                   start_only;
  logic                   staged;
  logic                   apply;
  logic                   write_access;
  logic [4:0]             inv_window;
  logic                   inv_all_windows;
  logic [WINDOW_W-1:0]    inv_window_index;
  logic [UNIT_W-1:0]      inv_base;
  logic [UNIT_W-1:0]      inv_limit;

  assign window_select    = (access_addr[7:4] == REG_WINDOW_FIRST[7:4]);
  assign window_index     = access_addr[3:0];
  assign write_access     = access_valid && access_write;
  assign applied_at_entry = access_write && ((access_addr == REG_TABLE_BASE) || window_select);
  assign start_only       = access_write && (access_addr == REG_INV_START);
  assign inv_all_windows  = inv_window[4];
  assign inv_window_index = inv_window[3:0];

  // Starting writes wait in the crossing while an invalidation is busy
  assign inval_start = access_valid && inval_idle && (start_only || (applied_at_entry && !staged));
  assign apply       = access_valid && staged && inv_enter;

  always_comb begin
    if (applied_at_entry) begin
      access_done = apply;
    end else if (start_only) begin
      access_done = access_valid && inval_idle;
    end else begin
      access_done = access_valid;
    end
  end

  // A TABLE_BASE or WINDOW write stays held in the crossing until its
  // invalidation enters R2, and is dropped if the crossing abandons it.
  always_ff @(posedge clk) begin
    if (rst) begin
      staged <= 1'b0;
    end else begin
      staged <= access_valid && applied_at_entry && !inv_enter && (staged || inval_start);
    end
  end

  // Invalidation named by the starting write
  always_comb begin
    if (access_addr == REG_TABLE_BASE) begin
      inval_request.all_windows = 1'b1;
      inval_request.window      = '0;
      inval_request.base        = '0;
      inval_request.limit       = '1;
    end else if (window_select) begin
      inval_request.all_windows = 1'b0;
      inval_request.window      = window_index;
      inval_request.base        = '0;
      inval_request.limit       = '1;
    end else begin
      inval_request.all_windows = inv_all_windows;
      inval_request.window      = inv_window_index;
      inval_request.base        = inv_base;
      inval_request.limit       = inv_limit;
    end
  end

  // ==========================================================================
  // Table base and windows
  // ==========================================================================

  logic table_base_clk;
  logic table_base_enable;

  assign table_base_enable = rst || (apply && (access_addr == REG_TABLE_BASE));

  krtw_clock_gate u_table_base_gate (
    .clk        (clk),
    .enable     (table_base_enable),
    .scan_en    (scan_en),
    .gated_clk  (table_base_clk)
  );

  always_ff @(posedge table_base_clk) begin
    if (rst) begin
      table_base <= '0;
    end else begin
      table_base <= access_data[51:3];
    end
  end

  localparam int WINDOW_BITS = $bits(window_cfg_t);

  logic [WINDOWS*WINDOW_BITS-1:0] window_bits;
  logic [WINDOWS-1:0]             window_enable;

  always_comb begin
    for (int i = 0; i < WINDOWS; i++) begin
      window_enable[i] = rst || (apply && window_select && (window_index == WINDOW_W'(i)));
    end
  end

  for (genvar w = 0; w < WINDOWS; w++) begin : g_window
    logic        window_clk;
    logic [WINDOW_BITS-1:0] window_value;

    krtw_clock_gate u_window_gate (
      .clk        (clk),
      .enable     (window_enable[w]),
      .scan_en    (scan_en),
      .gated_clk  (window_clk)
    );

    always_ff @(posedge window_clk) begin
      if (rst) begin
        window_value <= '0;
      end else begin
        window_value <= access_data[16:0];
      end
    end

    assign window_bits[WINDOW_BITS*w +: WINDOW_BITS] = window_value;
  end

  always_comb begin
    for (int i = 0; i < WINDOWS; i++) begin
      window_cfg[i] = window_bits[WINDOW_BITS*i +: WINDOW_BITS];
    end
  end

  // ==========================================================================
  // Invalidation range and error injection
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      inv_window <= '0;
      inv_base   <= '0;
      inv_limit  <= '0;
    end else if (write_access) begin
      if (access_addr == REG_INV_WINDOW) begin
        inv_window <= access_data[4:0];
      end
      if (access_addr == REG_INV_BASE) begin
        inv_base <= access_data[UNIT_W-1:0];
      end
      if (access_addr == REG_INV_LIMIT) begin
        inv_limit <= access_data[UNIT_W-1:0];
      end
    end
  end

  // A write in the same cycle as a fill's use arms the next fill
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_single <= 1'b0;
      inject_double <= 1'b0;
    end else if (write_access && (access_addr == REG_ERR_INJECT)) begin
      inject_single <= access_data[0];
      inject_double <= access_data[1];
    end else if (inject_used) begin
      inject_single <= 1'b0;
      inject_double <= 1'b0;
    end
  end

  // ==========================================================================
  // Error counters
  // ==========================================================================

  logic [31:0] corr_count;
  logic [31:0] uncorr_count;
  logic [31:0] tbl_err_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_count    <= '0;
      uncorr_count  <= '0;
      tbl_err_count <= '0;
    end else begin
      if (corr_inc && (corr_count != '1)) begin
        corr_count <= corr_count + 32'd1;
      end
      if (uncorr_inc && (uncorr_count != '1)) begin
        uncorr_count <= uncorr_count + 32'd1;
      end
      if (tbl_err_inc && (tbl_err_count != '1)) begin
        tbl_err_count <= tbl_err_count + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Read map
  // ==========================================================================

  always_comb begin
    if (window_select) begin
      read_value = 52'(window_cfg[window_index]);
    end else begin
      case (access_addr)
        REG_TABLE_BASE:    read_value = {table_base, 3'd0};
        REG_INV_WINDOW:    read_value = 52'(inv_window);
        REG_INV_BASE:      read_value = 52'(inv_base);
        REG_INV_LIMIT:     read_value = 52'(inv_limit);
        REG_INV_STATUS:    read_value = 52'({inval_count, 6'd0, inval_done, inval_busy});
        REG_ERR_INJECT:    read_value = 52'({inject_double, inject_single});
        REG_CORR_COUNT:    read_value = 52'(corr_count);
        REG_UNCORR_COUNT:  read_value = 52'(uncorr_count);
        REG_TBL_ERR_COUNT: read_value = 52'(tbl_err_count);
        default:           read_value = '0;
      endcase
    end
  end

endmodule
