// ----------------------------------------------------------------------------
// krtw_bank.sv
// One range-cache bank with its payload SRAM
// ----------------------------------------------------------------------------

module krtw_bank
  import krtw_pkg::*;
  import krtw_lookup_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Operation entering R2
  input  operand_t              operand_next,
  input  logic                  operand_load,
  input  logic                  fill_target,
  input  logic [WORD_W-1:0]     fill_word,

  // Uncorrectable payload
  input  logic                  clear_valid,
  input  logic [INDEX_W-1:0]    clear_index,

  // R4 result
  output logic                  hit,
  output logic [INDEX_W-1:0]    index,
  output logic [UNIT_W-1:0]     base,
  output logic [WORD_W-1:0]     read_data
);

  // ==========================================================================
  // R2 operand copy
  // ==========================================================================

  operand_t  operand;
  logic      fill_here;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand.read  <= 1'b0;
      operand.fill  <= 1'b0;
      operand.inval <= 1'b0;
      fill_here     <= 1'b0;
    end else begin
      operand.read  <= operand_next.read;
      operand.fill  <= operand_next.fill;
      operand.inval <= operand_next.inval;
      fill_here     <= fill_target;
    end
  end

  // The range loads only when an operation that probes the banks enters, so
  // during the empty slot behind a fill it still holds the fill's range, which
  // is written into the victim entry at R4.
  always_ff @(posedge clk) begin
    if (operand_load) begin
      operand.any_window  <= operand_next.any_window;
      operand.window      <= operand_next.window;
      operand.probe_base  <= operand_next.probe_base;
      operand.probe_limit <= operand_next.probe_limit;
    end
  end

  // ==========================================================================
  // Entries and R3 compare
  // ==========================================================================

  logic [ENTRIES-1:0]   entry_valid;
  logic [ENTRIES-1:0]   entry_write;
  logic [ENTRIES-1:0]   entry_clear;
  logic                 probe;
  logic [ENTRIES-1:0]   match_next;
  logic [ENTRIES-1:0]   match;
  logic [UNIT_W-1:0]    matched_bases [ENTRIES];

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~entry_clear) | entry_write;
    end
  end

  assign probe = operand.read || operand.fill || operand.inval;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                 gated_clk;
    logic [WINDOW_W-1:0]  entry_window;
    logic [UNIT_W-1:0]    entry_base;
    logic [UNIT_W-1:0]    entry_limit;

    krtw_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[i]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_window <= operand.window;
      entry_base   <= operand.probe_base;
      entry_limit  <= operand.probe_limit;
    end

    // Overlap of [base, limit] with the probe range
    assign match_next[i] = probe && entry_valid[i]
                        && (operand.any_window || entry_window == operand.window)
                        && entry_base <= operand.probe_limit
                        && operand.probe_base <= entry_limit;

    assign matched_bases[i] = match[i] ? entry_base : '0;
  end

  logic  r3_read;
  logic  r3_fill;
  logic  r3_fill_here;
  logic  r3_inval;

  always_ff @(posedge clk) begin
    match <= match_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r3_read      <= 1'b0;
      r3_fill      <= 1'b0;
      r3_fill_here <= 1'b0;
      r3_inval     <= 1'b0;
    end else begin
      r3_read      <= operand.read;
      r3_fill      <= operand.fill;
      r3_fill_here <= fill_here;
      r3_inval     <= operand.inval;
    end
  end

  // ==========================================================================
  // Victim choice
  // ==========================================================================

  logic [ENTRIES-1:0]   first_overlap;
  logic [ENTRIES-1:0]   first_free;
  logic [ENTRIES-1:0]   pointed;
  logic [ENTRIES-1:0]   victim;
  logic [INDEX_W-1:0]   pointer;
  logic                 fill_write;
  logic                 use_pointer;

  assign first_overlap = match & (~match + ENTRIES'(1));
  assign first_free    = ~entry_valid & (entry_valid + ENTRIES'(1));

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      pointed[i] = pointer == INDEX_W'(i);
    end
  end

  assign use_pointer = match == '0 && entry_valid == '1;

  always_comb begin
    if (match != '0) begin
      victim = first_overlap;
    end else if (entry_valid != '1) begin
      victim = first_free;
    end else begin
      victim = pointed;
    end
  end

  assign fill_write = r3_fill && r3_fill_here;

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else if (fill_write && use_pointer) begin
      pointer <= (pointer == INDEX_W'(ENTRIES - 1)) ? '0 : pointer + INDEX_W'(1);
    end
  end

  // ==========================================================================
  // Entry writes at R4
  // ==========================================================================

  // A fill wins over the clear of the same entry at the same edge
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_write[i] = fill_write && victim[i];
      entry_clear[i] = ((r3_fill || r3_inval) && match[i])
                    || (clear_valid && clear_index == INDEX_W'(i));
    end
  end

  // ==========================================================================
  // Payload access
  // ==========================================================================

  logic                 read_access;
  logic [ENTRIES-1:0]   selected;
  logic [INDEX_W-1:0]   address;
  logic [UNIT_W-1:0]    matched_base;

  assign read_access = r3_read && match != '0;
  assign selected    = fill_write ? victim : match;

  always_comb begin
    address      = '0;
    matched_base = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (selected[i]) begin
        address = address | INDEX_W'(i);
      end
      matched_base = matched_base | matched_bases[i];
    end
  end

  krtw_payload_ram u_payload (
    .clk        (clk),
    .enable     (read_access || fill_write),
    .write      (fill_write),
    .address    (address),
    .write_data (fill_word),
    .read_data  (read_data)
  );

  // ==========================================================================
  // R4 result
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      hit <= 1'b0;
    end else begin
      hit <= read_access;
    end
  end

  always_ff @(posedge clk) begin
    index <= address;
    base  <= matched_base;
  end

endmodule
