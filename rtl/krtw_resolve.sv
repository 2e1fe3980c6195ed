// ----------------------------------------------------------------------------
// krtw_resolve.sv
// Bank select, payload check and translation
// ----------------------------------------------------------------------------

module krtw_resolve
  import krtw_pkg::*;
  import krtw_secded_pkg::*;
  import krtw_lookup_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  inv_enter,

  // R4 operation and bank results
  input  stage_t                r4,
  input  logic [BANKS-1:0]      bank_hit,
  input  logic [INDEX_W-1:0]    bank_index [BANKS],
  input  logic [UNIT_W-1:0]     bank_base  [BANKS],
  input  logic [WORD_W-1:0]     bank_data  [BANKS],

  // Misses and replays
  output logic                  miss_valid,
  output req_t                  miss_req,
  output logic                  replay_done,
  output logic [WALKER_W-1:0]   replay_walker,
  output logic                  replay_hit,

  // Scheduler
  output logic                  r5_lookup,
  output logic                  miss_free,
  output logic                  resolve_old,

  // Uncorrectable entry
  output logic [BANKS-1:0]      clear_valid,
  output logic [INDEX_W-1:0]    clear_index,

  // Response queue
  output logic                  write_valid,
  output response_t             write_response,
  output logic                  write_old,

  // Counters
  output logic                  corr_inc,
  output logic                  uncorr_inc
);

  // ==========================================================================
  // R5 bank select and syndrome
  // ==========================================================================

  logic [CODE_W-1:0]      selected_word;
  logic [UNIT_W-1:0]      selected_base;
  logic [INDEX_W-1:0]     selected_index;
  logic [1:0]             selected_bank;
  logic [UNIT_W-1:0]      base;

  always_comb begin
    selected_word  = '0;
    selected_base  = '0;
    selected_index = '0;
    selected_bank  = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_hit[b]) begin
        selected_word  = selected_word | bank_data[b][CODE_W-1:0];
        selected_base  = selected_base | bank_base[b];
        selected_index = selected_index | bank_index[b];
        selected_bank  = selected_bank | 2'(b);
      end
    end
  end

  assign base = r4.kind.fill ? r4.fill_base : selected_base;

  logic                   r5_replay;
  logic                   r5_fill;
  logic                   r5_respond;
  logic                   r5_old;
  logic                   r5_hit;
  logic [WALKER_W-1:0]    r5_walker;
  req_t                   r5_req;
  logic [2:0]             r5_fault;
  logic [DATA_W-1:0]      r5_data;
  logic [SYNDROME_W-1:0]  r5_syndrome;
  logic                   r5_parity;
  logic [UNIT_W-1:0]      r5_offset;
  logic [1:0]             r5_bank;
  logic [INDEX_W-1:0]     r5_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      r5_lookup    <= 1'b0;
      r5_replay    <= 1'b0;
      r5_fill      <= 1'b0;
      r5_respond   <= 1'b0;
      r5_old       <= 1'b0;
      r5_hit       <= 1'b0;
    end else begin
      r5_lookup    <= r4.kind.lookup;
      r5_replay    <= r4.kind.replay;
      r5_fill      <= r4.kind.fill;
      r5_respond   <= r4.kind.respond;
      r5_old       <= mark_old(r4.kind, r4.old, inv_enter);
      r5_hit       <= bank_hit != '0 || r4.kind.fill;
    end
  end

  always_ff @(posedge clk) begin
    r5_walker   <= r4.walker;
    r5_req      <= r4.req;
    r5_fault    <= r4.fault;
    r5_data     <= selected_word[DATA_W-1:0];
    r5_syndrome <= secded_syndrome(selected_word[CODE_W-2:0]);
    r5_parity   <= secded_parity(selected_word);

    // A fill answers from its own payload, which needs no check
    if (r4.kind.fill) begin
      r5_data     <= r4.payload;
      r5_syndrome <= '0;
      r5_parity   <= 1'b0;
    end

    // Plain range select, Icarus fails on an indexed part-select of a struct member
    r5_offset   <= r4.req.addr[ADDR_W-1:ADDR_W-UNIT_W] - base;
    r5_bank     <= selected_bank;
    r5_index    <= selected_index;
  end

  // ==========================================================================
  // Misses and replays
  // ==========================================================================

  logic  read_op;

  assign read_op = r5_lookup || r5_replay;

  assign miss_valid    = r5_lookup && !r5_hit;
  assign miss_req      = r5_req;
  assign replay_done   = r5_replay;
  assign replay_walker = r5_walker;
  assign replay_hit    = r5_hit;

  assign miss_free     = read_op && !r5_hit;

  // ==========================================================================
  // R6 correction, permission and translation
  // ==========================================================================

  logic [DATA_W-1:0]      data;
  payload_t               payload;
  logic                   read_hit;
  logic                   has_response;
  logic                   uncorrectable;
  logic                   permitted;
  logic [2:0]             fault;
  logic [UNIT_W-1:0]      device_unit;
  response_t              response;

  assign data          = r5_data ^ secded_flip(r5_syndrome, r5_parity);
  assign payload       = payload_t'(data);
  assign read_hit      = read_op && r5_hit;
  assign has_response  = read_hit || r5_fill || r5_respond;
  assign uncorrectable = secded_uncorrectable(r5_syndrome, r5_parity);
  assign permitted     = r5_req.write ? payload.perm_write : payload.perm_read;
  assign device_unit   = payload.device_base + r5_offset;

  always_comb begin
    if (r5_respond) begin
      fault = r5_fault;
    end else if (read_hit && uncorrectable) begin
      fault = FAULT_PAYLOAD;
    end else if (!permitted) begin
      fault = FAULT_PERM;
    end else begin
      fault = FAULT_NONE;
    end
  end

  always_comb begin
    response.tag    = r5_req.tag;
    response.fault  = fault;
    response.addr   = '0;
    response.device = '0;
    if (fault == FAULT_NONE) begin
      response.addr   = {device_unit, r5_req.addr[OFFSET_W-1:0]};
      response.device = payload.device;
    end
  end

  logic                   r6_write;
  logic                   r6_old;
  response_t              r6_response;
  logic                   r6_corrected;
  logic                   r6_uncorrectable;
  logic [1:0]             r6_bank;
  logic [INDEX_W-1:0]     r6_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      r6_write         <= 1'b0;
      r6_old           <= 1'b0;
      r6_corrected     <= 1'b0;
      r6_uncorrectable <= 1'b0;
    end else begin
      r6_write         <= has_response;
      r6_old           <= (r5_old || inv_enter) && has_response;
      r6_corrected     <= read_hit && r5_parity && !uncorrectable;
      r6_uncorrectable <= read_hit && uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    r6_response <= response;
    r6_bank     <= r5_bank;
    r6_index    <= r5_index;
  end

  assign write_valid    = r6_write;
  assign write_response = r6_response;
  assign write_old      = r6_old;

  assign corr_inc   = r6_corrected;
  assign uncorr_inc = r6_uncorrectable;

  // The entry is cleared one edge after R6, when a later fill may already have
  // rewritten it. Losing that entry costs one walk and is otherwise safe.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      clear_valid[b] = r6_uncorrectable && r6_bank == 2'(b);
    end
  end

  assign clear_index = r6_index;

  // ==========================================================================
  // Old responses
  // ==========================================================================

  assign resolve_old = r5_old || r6_old;

endmodule
