// ----------------------------------------------------------------------------
// krtw_resp_queue.sv
// Ten-entry response queue driving the response port
// ----------------------------------------------------------------------------

module krtw_resp_queue
  import krtw_pkg::*;
  import krtw_lookup_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  port_clear,
  input  logic                  inv_enter,

  // R6 write
  input  logic                  write_valid,
  input  response_t             write_response,
  input  logic                  write_old,

  // Response port
  output logic                  resp_valid,
  input  logic                  resp_ready,
  output logic [TAG_W-1:0]      resp_tag,
  output logic [ADDR_W-1:0]     resp_addr,
  output logic [DEVICE_W-1:0]   resp_device,
  output logic [2:0]            resp_fault,

  // Scheduler
  output logic                  transfer,
  output logic                  queue_old
);

  // The head register is one of the ten slots
  localparam int         DEPTH = RESP_SLOTS - 1;
  localparam logic [3:0] LAST  = 4'(DEPTH - 1);

  response_t   store [DEPTH];
  logic [3:0]  read_pointer;
  logic [3:0]  write_pointer;
  logic [3:0]  stored;
  response_t   head;
  logic [3:0]  old_count;

  logic        head_open;
  logic        take_stored;
  logic        push;
  logic [3:0]  occupied;

  // ==========================================================================
  // Head
  // ==========================================================================

  // resp_ready drives the head enable without a register, and the head
  // reloads at the edge of its own transfer.
  assign transfer    = resp_valid && resp_ready;
  assign head_open   = !resp_valid || resp_ready;
  assign take_stored = head_open && stored != '0;
  assign push        = write_valid && !(head_open && stored == '0);

  always_ff @(posedge clk) begin
    if (port_clear) begin
      resp_valid <= 1'b0;
    end else if (head_open) begin
      resp_valid <= take_stored || write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_open) begin
      head <= take_stored ? store[read_pointer] : write_response;
    end
  end

  assign resp_tag    = head.tag;
  assign resp_addr   = head.addr;
  assign resp_device = head.device;
  assign resp_fault  = head.fault;

  // ==========================================================================
  // Store behind the head
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (push) begin
      store[write_pointer] <= write_response;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      stored        <= '0;
    end else begin
      if (take_stored) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 4'd1;
      end
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 4'd1;
      end
      stored <= stored + 4'(push) - 4'(take_stored);
    end
  end

  // ==========================================================================
  // Old responses
  // ==========================================================================

  // Old responses always sit at the front and are only counted
  assign occupied = 4'(resp_valid) + stored;

  always_ff @(posedge clk) begin
    if (rst) begin
      old_count <= '0;
    end else if (inv_enter) begin
      old_count <= occupied + 4'(write_valid) - 4'(transfer);
    end else begin
      old_count <= old_count + 4'(write_valid && write_old) - 4'(transfer && old_count != '0);
    end
  end

  assign queue_old = old_count != '0;

endmodule
