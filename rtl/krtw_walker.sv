// ----------------------------------------------------------------------------
// krtw_walker.sv
// One table walker, from replay to fill
// ----------------------------------------------------------------------------

module krtw_walker
  import krtw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [TBL_ADDR_W-1:0]  table_base,
  input  logic                   inv_enter,

  // Pending buffer
  input  logic                   take,
  input  req_t                   take_req,
  output logic                   idle,

  // Operations
  output logic                   op_request,
  output logic [1:0]             op_kind,
  output req_t                   op_req,
  output logic [2:0]             op_fault,
  output logic [UNIT_W-1:0]      op_fill_base,
  output logic [UNIT_W-1:0]      op_fill_limit,
  output payload_t               op_payload,
  input  logic                   op_grant,
  input  logic                   replay_done,
  input  logic                   replay_hit,

  // Root cache
  output logic                   root_request,
  output logic                   root_install,
  input  logic                   root_grant,
  input  logic                   root_enable,
  input  logic [15:0]            root_index,
  input  logic                   root_cached,
  input  logic [4:0]             root_size,
  input  logic [4:0]             root_width,
  input  logic [43:0]            root_base,

  // Walk cache
  output logic                   cache_request,
  output logic                   cache_insert,
  input  logic                   cache_grant,
  input  logic                   cache_done,
  input  logic                   cache_hit,
  input  logic [43:0]            cache_base,
  input  logic [4:0]             cache_width,

  // Table port
  output logic                   read_request,
  output logic                   read_waiting,
  input  logic                   read_grant,
  input  logic                   response_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]            response_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   response_error,

  // Walk registers read by the ports
  output logic [WINDOW_W-1:0]    window,
  output logic [1:0]             level,
  output logic [4:0]             remaining,
  output logic [4:0]             width,
  output logic [UNIT_W-1:0]      prefix,
  output logic [TBL_ADDR_W-1:0]  table_address,

  // Invalidation tracking
  output logic                   poisoned,
  output logic                   stale_read
);

  typedef enum logic [4:0] {
    IDLE,
    TAKE,
    REPLAY_REQUEST,
    REPLAY_WAIT,
    ROOT_REQUEST,
    ROOT_WAIT,
    ROOT_ADDRESS,
    ROOT_CHECK,
    ROOT_INSTALL,
    SIZE_CHECK,
    LEVEL_START,
    LEVEL_KEY,
    PROBE_REQUEST,
    PROBE_WAIT,
    READ_REQUEST,
    READ_WAIT,
    ENTRY_CHECK,
    INSERT,
    LEAF_LENGTH,
    LEAF_CHECK,
    FILL_REQUEST,
    RESPONSE_REQUEST
  } state_t;

  state_t                 state;
  state_t                 state_next;

  // Walk data, on the gated clock
  req_t                   request;
  logic [UNIT_W-1:0]      length;
  payload_t               payload;
  logic [2:0]             fault;
  logic                   entry_error;
  logic                   entry_valid;
  logic                   entry_leaf;
  logic                   entry_wide;

  // Derived values
  logic [UNIT_W-1:0]      unit_address;
  logic [UNIT_W-1:0]      remaining_mask;
  logic [UNIT_W-1:0]      region_start;
  logic [UNIT_W-1:0]      index;
  logic [TBL_ADDR_W-1:0]  address_sum;
  logic [4:0]             entry_size;
  logic                   level_fault;
  logic                   root_fault;
  logic                   size_fault;
  logic                   leaf_fault;
  logic                   last_level;

  logic                   data_enable;
  logic                   gated_clk;
  logic [UNIT_W-1:0]      consumed;

  function automatic logic [UNIT_W-1:0] low_mask(input logic [4:0] bits);
    for (int i = 0; i < UNIT_W; i++) begin
      low_mask[i] = i < int'(bits);
    end
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Plain range select, Icarus fails on an indexed part-select of a struct member
  assign unit_address   = request.addr[ADDR_W-1:ADDR_W-UNIT_W];
  assign remaining_mask = low_mask(remaining);
  assign region_start   = unit_address & ~remaining_mask;

  assign level_fault = (width == 5'd0) || (width > remaining);
  // Width beyond the tree size is a level check, made after the size check
  assign root_fault  = !entry_valid || entry_wide || (width == 5'd0);
  assign size_fault  = region_start != '0;
  assign last_level  = level == 2'd3;

  // Here length already holds the leaf length minus one
  assign leaf_fault = ((length & ~remaining_mask) != '0)
                   || ((unit_address & remaining_mask) > length);

  // Root index as read, or the index bits of this level
  assign index       = (level == 2'd0) ? consumed : (consumed & low_mask(width));
  assign address_sum = table_address + TBL_ADDR_W'(index);

  // Tree size beyond 24 is taken as 24
  assign entry_size = ({response_data[62:61], response_data[7:5]} > 5'd24)
                    ? 5'd24
                    : {response_data[62:61], response_data[7:5]};

  // ==========================================================================
  // State
  // ==========================================================================

  // A choice between two states is cast to state_t, as Icarus requires
  always_comb begin
    state_next = state;

    case (state)
      IDLE: begin
        if (take) begin
          state_next = TAKE;
        end
      end

      TAKE: begin
        state_next = REPLAY_REQUEST;
      end

      REPLAY_REQUEST: begin
        if (op_grant) begin
          state_next = REPLAY_WAIT;
        end
      end

      REPLAY_WAIT: begin
        if (replay_done) begin
          state_next = state_t'(replay_hit ? IDLE : ROOT_REQUEST);
        end
      end

      ROOT_REQUEST: begin
        if (root_grant) begin
          state_next = ROOT_WAIT;
        end
      end

      ROOT_WAIT: begin
        if (!root_enable) begin
          state_next = RESPONSE_REQUEST;
        end else if (root_cached) begin
          state_next = SIZE_CHECK;
        end else begin
          state_next = ROOT_ADDRESS;
        end
      end

      ROOT_ADDRESS: begin
        state_next = READ_REQUEST;
      end

      ROOT_CHECK: begin
        state_next = state_t'((entry_error || root_fault) ? RESPONSE_REQUEST : ROOT_INSTALL);
      end

      ROOT_INSTALL: begin
        if (root_grant) begin
          state_next = SIZE_CHECK;
        end
      end

      SIZE_CHECK: begin
        state_next = state_t'(size_fault ? RESPONSE_REQUEST : LEVEL_START);
      end

      LEVEL_START: begin
        state_next = state_t'(level_fault ? RESPONSE_REQUEST : LEVEL_KEY);
      end

      LEVEL_KEY: begin
        state_next = PROBE_REQUEST;
      end

      PROBE_REQUEST: begin
        if (cache_grant) begin
          state_next = PROBE_WAIT;
        end
      end

      PROBE_WAIT: begin
        if (cache_done && !cache_hit) begin
          state_next = READ_REQUEST;
        end else if (cache_done) begin
          state_next = state_t'(last_level ? RESPONSE_REQUEST : LEVEL_START);
        end
      end

      READ_REQUEST: begin
        if (read_grant) begin
          state_next = READ_WAIT;
        end
      end

      READ_WAIT: begin
        if (response_valid && stale_read) begin
          state_next = ROOT_REQUEST;
        end else if (response_valid) begin
          state_next = state_t'((level == 2'd0) ? ROOT_CHECK : ENTRY_CHECK);
        end
      end

      ENTRY_CHECK: begin
        if (entry_error || !entry_valid) begin
          state_next = RESPONSE_REQUEST;
        end else if (entry_leaf) begin
          state_next = LEAF_LENGTH;
        end else begin
          state_next = INSERT;
        end
      end

      INSERT: begin
        if (cache_grant) begin
          state_next = state_t'(last_level ? RESPONSE_REQUEST : LEVEL_START);
        end
      end

      LEAF_LENGTH: begin
        state_next = state_t'((length == '0) ? RESPONSE_REQUEST : LEAF_CHECK);
      end

      LEAF_CHECK: begin
        state_next = state_t'(leaf_fault ? RESPONSE_REQUEST : FILL_REQUEST);
      end

      FILL_REQUEST,
      RESPONSE_REQUEST: begin
        if (op_grant) begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    // Poisoning restarts the walk from the window check. A read already in
    // the table request register or beyond is waited for and discarded.
    if (inv_enter) begin
      case (state)
        IDLE,
        TAKE,
        REPLAY_REQUEST,
        REPLAY_WAIT: begin
        end

        READ_REQUEST: begin
          state_next = state_t'(read_grant ? READ_WAIT : ROOT_REQUEST);
        end

        READ_WAIT: begin
          state_next = state_t'(response_valid ? ROOT_REQUEST : READ_WAIT);
        end

        default: begin
          state_next = ROOT_REQUEST;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      poisoned   <= 1'b0;
      stale_read <= 1'b0;
    end else begin
      state      <= state_next;
      poisoned   <= (poisoned || (inv_enter && state != IDLE)) && state_next != IDLE;
      stale_read <= (stale_read || inv_enter) && state_next == READ_WAIT;
    end
  end

  // ==========================================================================
  // Walk data
  // ==========================================================================

  assign data_enable = state == TAKE
                    || state == ROOT_WAIT
                    || state == ROOT_ADDRESS
                    || state == ROOT_CHECK
                    || state == SIZE_CHECK
                    || state == LEVEL_START
                    || state == LEVEL_KEY
                    || state == ENTRY_CHECK
                    || state == LEAF_LENGTH
                    || state == LEAF_CHECK
                    || (state == READ_WAIT && response_valid)
                    || (state == PROBE_WAIT && cache_done)
                    || ((state == PROBE_REQUEST || state == INSERT) && cache_grant);

  krtw_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Every fault code is written by the step that can raise it
  always_ff @(posedge gated_clk) begin
    case (state)
      TAKE: begin
        request <= take_req;
      end

      ROOT_WAIT: begin
        level         <= 2'd0;
        fault         <= FAULT_DISABLED;
        consumed      <= UNIT_W'(root_index);
        remaining     <= root_size;
        width         <= root_width;
        table_address <= root_cached ? {root_base, 5'd0} : table_base;
      end

      ROOT_ADDRESS: begin
        table_address <= address_sum;
      end

      READ_WAIT: begin
        if (response_valid) begin
          entry_error   <= response_error;
          entry_valid   <= response_data[63];
          entry_leaf    <= response_data[62];
          entry_wide    <= response_data[55:52] != 4'd0;
          table_address <= {response_data[51:8], 5'd0};
          width         <= response_data[4:0];
          length        <= response_data[31:8];
          payload       <= {response_data[61], response_data[60], response_data[55:32], response_data[7:0]};
          if (level == 2'd0) begin
            remaining <= entry_size;
          end
        end
      end

      ROOT_CHECK,
      ENTRY_CHECK: begin
        fault <= entry_error ? FAULT_TABLE : FAULT_NO_XLATE;
      end

      SIZE_CHECK: begin
        fault <= FAULT_SIZE;
        level <= 2'd1;
      end

      LEVEL_START: begin
        fault     <= FAULT_NO_XLATE;
        remaining <= remaining - width;
      end

      // The walk-cache key keeps the consumed bits in place: index widths can
      // differ between subtrees, so right-aligned bits alone are ambiguous.
      LEVEL_KEY: begin
        consumed <= unit_address >> remaining;
        prefix   <= region_start;
      end

      PROBE_REQUEST: begin
        if (cache_grant) begin
          table_address <= address_sum;
        end
      end

      PROBE_WAIT: begin
        if (cache_done && cache_hit) begin
          table_address <= {cache_base, 5'd0};
          width         <= cache_width;
          level         <= level + 2'd1;
        end
      end

      INSERT: begin
        if (cache_grant) begin
          level <= level + 2'd1;
        end
      end

      LEAF_LENGTH: begin
        length <= length - UNIT_W'(1);
      end

      LEAF_CHECK: begin
        consumed <= region_start;
        length   <= region_start | length;
      end

      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign idle          = state == IDLE;
  assign root_request  = state == ROOT_REQUEST || state == ROOT_INSTALL;
  assign root_install  = state == ROOT_INSTALL;
  assign cache_request = state == PROBE_REQUEST || state == INSERT;
  assign cache_insert  = state == INSERT;
  assign read_request  = state == READ_REQUEST;
  assign read_waiting  = state == READ_WAIT;
  assign window        = request.window;

  assign op_request = state == REPLAY_REQUEST || state == FILL_REQUEST || state == RESPONSE_REQUEST;

  always_comb begin
    case (state)
      REPLAY_REQUEST:   op_kind = OP_REPLAY;
      FILL_REQUEST:     op_kind = OP_FILL;
      RESPONSE_REQUEST: op_kind = OP_RESP;
      default:          op_kind = 2'd0;
    endcase
  end

  assign op_req        = request;
  assign op_fault      = (state == RESPONSE_REQUEST) ? fault : FAULT_NONE;
  assign op_fill_base  = consumed;
  assign op_fill_limit = length;
  assign op_payload    = payload;

endmodule
