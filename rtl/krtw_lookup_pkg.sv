// ----------------------------------------------------------------------------
// krtw_lookup_pkg.sv
// Records passed along the lookup pipeline
// ----------------------------------------------------------------------------

package krtw_lookup_pkg;

  import krtw_pkg::*;

  // Payload SRAM
  localparam int INDEX_W  = 5;
  localparam int WORD_W   = 46;
  localparam int OFFSET_W = ADDR_W - UNIT_W;

  // Kind of the operation in a rank
  typedef struct packed {
    logic                  lookup;
    logic                  replay;
    logic                  fill;
    logic                  respond;
    logic                  inval;
  } kind_t;

  // Operand copy that one bank compares against
  typedef struct packed {
    logic                  read;
    logic                  fill;
    logic                  inval;
    logic                  any_window;
    logic [WINDOW_W-1:0]   window;
    logic [UNIT_W-1:0]     probe_base;
    logic [UNIT_W-1:0]     probe_limit;
  } operand_t;

  // Operation carried alongside the banks
  typedef struct packed {
    kind_t                 kind;
    logic                  old;
    logic [WALKER_W-1:0]   walker;
    req_t                  req;
    logic [2:0]            fault;
    logic [UNIT_W-1:0]     fill_base;
    payload_t              payload;
  } stage_t;

  // Response as held in the queue
  typedef struct packed {
    logic [TAG_W-1:0]      tag;
    logic [ADDR_W-1:0]     addr;
    logic [DEVICE_W-1:0]   device;
    logic [2:0]            fault;
  } response_t;

  // Every operation but an invalidation holds a response-queue slot
  function automatic logic holds_slot(input kind_t kind);
    return kind != '0 && !kind.inval;
  endfunction

  // Slot holders still in flight at an invalidation's entry edge become old
  function automatic logic mark_old(input kind_t kind, input logic old, input logic inv_enter);
    return (old || inv_enter) && holds_slot(kind);
  endfunction

endpackage
