// ----------------------------------------------------------------------------
// krtw_pkg.sv
// Shared widths, codes and record types
// ----------------------------------------------------------------------------

package krtw_pkg;

  // Widths
  localparam int ADDR_W     = 46;
  localparam int UNIT_W     = 24;
  localparam int WINDOW_W   = 4;
  localparam int TAG_W      = 10;
  localparam int DEVICE_W   = 8;
  localparam int TBL_ADDR_W = 49;
  localparam int WALKERS    = 8;
  localparam int WALKER_W   = 3;
  localparam int BANKS      = 4;
  localparam int RESP_SLOTS = 10;
  localparam int PEND_DEPTH = 128;
  localparam int WINDOWS    = 16;

  // Fault codes
  localparam logic [2:0] FAULT_NONE     = 3'd0;
  localparam logic [2:0] FAULT_DISABLED = 3'd1;
  localparam logic [2:0] FAULT_SIZE     = 3'd2;
  localparam logic [2:0] FAULT_NO_XLATE = 3'd3;
  localparam logic [2:0] FAULT_PERM     = 3'd4;
  localparam logic [2:0] FAULT_TABLE    = 3'd5;
  localparam logic [2:0] FAULT_PAYLOAD  = 3'd6;

  // Register addresses
  localparam logic [7:0] REG_TABLE_BASE    = 8'h00;
  localparam logic [7:0] REG_INV_WINDOW    = 8'h01;
  localparam logic [7:0] REG_INV_BASE      = 8'h02;
  localparam logic [7:0] REG_INV_LIMIT     = 8'h03;
  localparam logic [7:0] REG_INV_START     = 8'h04;
  localparam logic [7:0] REG_INV_STATUS    = 8'h05;
  localparam logic [7:0] REG_ERR_INJECT    = 8'h06;
  localparam logic [7:0] REG_CORR_COUNT    = 8'h08;
  localparam logic [7:0] REG_UNCORR_COUNT  = 8'h09;
  localparam logic [7:0] REG_TBL_ERR_COUNT = 8'h0A;
  localparam logic [7:0] REG_WINDOW_FIRST  = 8'h10;

  // Walker operation kinds
  localparam logic [1:0] OP_REPLAY = 2'd1;
  localparam logic [1:0] OP_FILL   = 2'd2;
  localparam logic [1:0] OP_RESP   = 2'd3;

  // Request as captured at the pins and parked in the pending buffer
  typedef struct packed {
    logic                  write;
    logic [TAG_W-1:0]      tag;
    logic [WINDOW_W-1:0]   window;
    logic [ADDR_W-1:0]     addr;
  } req_t;

  // Translation payload of one range
  typedef struct packed {
    logic                  perm_write;
    logic                  perm_read;
    logic [UNIT_W-1:0]     device_base;
    logic [DEVICE_W-1:0]   device;
  } payload_t;

  // Operation requested by the miss path
  typedef struct packed {
    logic [1:0]            kind;
    logic [WALKER_W-1:0]   walker;
    req_t                  req;
    logic [2:0]            fault;
    logic [UNIT_W-1:0]     fill_base;
    logic [UNIT_W-1:0]     fill_limit;
    payload_t              payload;
  } op_t;

  // Invalidation requested by the invalidation control
  typedef struct packed {
    logic                  all_windows;
    logic [WINDOW_W-1:0]   window;
    logic [UNIT_W-1:0]     base;
    logic [UNIT_W-1:0]     limit;
  } inv_t;

  // Window register
  typedef struct packed {
    logic                  enable;
    logic [15:0]           root_index;
  } window_cfg_t;

endpackage
