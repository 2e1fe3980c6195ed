// ----------------------------------------------------------------------------
// krtw_pending.sv
// Pending buffer of parked misses
// ----------------------------------------------------------------------------

module krtw_pending
  import krtw_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // Misses from R6
  input  logic                miss_valid,
  input  req_t                miss_req,
  output logic [7:0]          pend_count,

  // Walkers
  input  logic [WALKERS-1:0]  walker_idle,
  output logic [WALKERS-1:0]  take,
  output req_t                take_req
);

  logic        write_valid;
  logic [6:0]  write_address;
  req_t        write_data;
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic        readable;
  logic        pop;

  // ==========================================================================
  // Pointers and count
  // ==========================================================================

  // The newest entry reaches the macro one edge after its miss, so it is not
  // readable while its write is still in the write stage.
  assign readable = pend_count > {7'd0, write_valid};
  assign pop      = readable && (walker_idle != '0);

  // Oldest entry to the lowest idle walker
  assign take = pop ? (walker_idle & (~walker_idle + WALKERS'(1))) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid   <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      pend_count    <= '0;
    end else begin
      write_valid <= miss_valid;

      if (miss_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 7'd1;
      end

      if (miss_valid && !pop) begin
        pend_count <= pend_count + 8'd1;
      end else if (pop && !miss_valid) begin
        pend_count <= pend_count - 8'd1;
      end
    end
  end

  // ==========================================================================
  // Write stage and macro
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (miss_valid) begin
      write_address <= write_pointer;
      write_data    <= miss_req;
    end
  end

  krtw_pending_ram u_ram (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (pop),
    .read_address  (read_pointer),
    .read_data     (take_req)
  );

endmodule
