// ----------------------------------------------------------------------------
// krtw_walk_cache.sv
// Two-way cache of non-leaf table entries
// ----------------------------------------------------------------------------

module krtw_walk_cache
  import krtw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   inv_enter,

  // Walker requests
  input  logic [WALKERS-1:0]     request,
  input  logic [WALKERS-1:0]     insert,
  input  logic [WINDOW_W-1:0]    window [WALKERS],
  input  logic [1:0]             level [WALKERS],
  input  logic [UNIT_W-1:0]      prefix [WALKERS],
  input  logic [43:0]            next_base [WALKERS],
  input  logic [4:0]             next_width [WALKERS],
  output logic [WALKERS-1:0]     grant,

  // Probe result
  output logic [WALKERS-1:0]     done,
  output logic                   hit,
  output logic [43:0]            hit_base,
  output logic [4:0]             hit_width
);

  localparam int SETS  = 256;
  localparam int WAYS  = 2;
  localparam int KEY_W = 2 + WINDOW_W + UNIT_W;

  // Valid bits and replacement
  logic [SETS-1:0]      way_valid [WAYS];
  logic                 victim;
  logic [WAYS-1:0]      set_valid;
  logic [WAYS-1:0]      insert_way;

  // Arbitration
  logic                 busy;
  logic [WALKERS-1:0]   eligible;
  logic [WALKER_W-1:0]  selected;
  logic [7:0]           selected_set;

  // Macro inputs
  logic [7:0]           ram_address;
  logic [KEY_W-1:0]     ram_key;
  logic [43:0]          ram_base;
  logic [4:0]           ram_width;
  logic [WAYS-1:0]      ram_enable;
  logic [WAYS-1:0]      ram_write;
  logic                 insert_pending;
  logic                 probe_issued;
  logic [WALKER_W-1:0]  probe_walker;

  // Only the key and the non-leaf fields are stored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]          tag_read [WAYS];
  logic [63:0]          entry_read [WAYS];
  /* verilator lint_on UNUSEDSIGNAL */

  // Compare stage
  logic                 compare_valid;
  logic [KEY_W-1:0]     compare_key;
  logic [WALKER_W-1:0]  compare_walker;
  logic [WAYS-1:0]      compare_set_valid;
  logic [WAYS-1:0]      way_hit;

  // Result stage
  logic                 result_valid;
  logic [WALKER_W-1:0]  result_walker;

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // An insert holds the port for two edges, and no request starts at the
  // edge of a clear.
  assign busy     = insert_pending || inv_enter;
  assign eligible = busy ? '0 : request;

  krtw_miss_arbiter u_arbiter (
    .clk         (clk),
    .rst         (rst),
    .request     (eligible),
    .advance     (eligible != '0),
    .grant       (grant),
    .grant_index (selected)
  );

  assign selected_set = prefix[selected][7:0]
                      ^ prefix[selected][15:8]
                      ^ prefix[selected][23:16]
                      ^ {window[selected], level[selected], 2'b00};

  // ==========================================================================
  // Macro input registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (eligible != '0) begin
      ram_address  <= selected_set;
      ram_key      <= {level[selected], window[selected], prefix[selected]};
      ram_base     <= next_base[selected];
      ram_width    <= next_width[selected];
      probe_walker <= selected;
    end
  end

  // First invalid way, else the victim toggle
  assign set_valid = {way_valid[1][ram_address], way_valid[0][ram_address]};

  always_comb begin
    if (!set_valid[0]) begin
      insert_way = 2'b01;
    end else if (!set_valid[1]) begin
      insert_way = 2'b10;
    end else begin
      insert_way = victim ? 2'b10 : 2'b01;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable     <= '0;
      ram_write      <= '0;
      insert_pending <= 1'b0;
      probe_issued   <= 1'b0;
      victim         <= 1'b0;
    end else begin
      ram_enable     <= '0;
      ram_write      <= '0;
      insert_pending <= 1'b0;
      probe_issued   <= 1'b0;

      // An insert still in flight is dropped with the clear
      if (insert_pending && !inv_enter) begin
        ram_enable <= insert_way;
        ram_write  <= insert_way;
        if (&set_valid) begin
          victim <= !victim;
        end
      end else if (eligible != '0) begin
        if (insert[selected]) begin
          insert_pending <= 1'b1;
        end else begin
          ram_enable   <= '1;
          probe_issued <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Valid bits
  // ==========================================================================

  // A way turns valid at the edge its macro is written, so a probe always
  // sees valid bits that match the words it reads. A clear wins.
  always_ff @(posedge clk) begin
    if (rst) begin
      way_valid[0] <= '0;
      way_valid[1] <= '0;
    end else if (inv_enter) begin
      way_valid[0] <= '0;
      way_valid[1] <= '0;
    end else begin
      for (int way = 0; way < WAYS; way++) begin
        if (ram_write[way]) begin
          way_valid[way][ram_address] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    krtw_wc_tag_ram u_tag_ram (
      .clk        (clk),
      .enable     (ram_enable[way]),
      .write      (ram_write[way]),
      .address    (ram_address),
      .write_data ({{(32 - KEY_W){1'b0}}, ram_key}),
      .read_data  (tag_read[way])
    );

    krtw_wc_data_ram u_data_ram (
      .clk        (clk),
      .enable     (ram_enable[way]),
      .write      (ram_write[way]),
      .address    (ram_address),
      .write_data ({1'b1, 1'b0, 10'd0, ram_base, 3'd0, ram_width}),
      .read_data  (entry_read[way])
    );
  end

  // ==========================================================================
  // Compare and result
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      compare_valid <= probe_issued && !inv_enter;
      result_valid  <= compare_valid && !inv_enter;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_issued) begin
      compare_key       <= ram_key;
      compare_walker    <= probe_walker;
      compare_set_valid <= set_valid;
    end
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    assign way_hit[way] = compare_set_valid[way] && (tag_read[way][KEY_W-1:0] == compare_key);
  end

  // Way 0 wins when two walkers inserted the same key
  always_ff @(posedge clk) begin
    if (compare_valid) begin
      result_walker <= compare_walker;
      hit           <= way_hit != '0;
      hit_base      <= way_hit[0] ? entry_read[0][51:8] : entry_read[1][51:8];
      hit_width     <= way_hit[0] ? entry_read[0][4:0] : entry_read[1][4:0];
    end
  end

  always_comb begin
    done                = '0;
    done[result_walker] = result_valid;
  end

endmodule
