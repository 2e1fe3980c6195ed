// ----------------------------------------------------------------------------
// krtw_miss_arbiter.sv
// Round-robin arbiter over the walkers
// ----------------------------------------------------------------------------

module krtw_miss_arbiter
  import krtw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [WALKERS-1:0]   request,
  input  logic                 advance,
  output logic [WALKERS-1:0]   grant,
  output logic [WALKER_W-1:0]  grant_index
);

  logic [WALKER_W-1:0] first;

  // Nearest requester at or after the pointer
  always_comb begin
    grant_index = first;
    for (int offset = WALKERS - 1; offset >= 0; offset--) begin
      if (request[first + WALKER_W'(offset)]) begin
        grant_index = first + WALKER_W'(offset);
      end
    end
  end

  always_comb begin
    grant              = '0;
    grant[grant_index] = |request;
  end

  // Pointer moves past the winner
  always_ff @(posedge clk) begin
    if (rst) begin
      first <= '0;
    end else if (advance) begin
      first <= grant_index + WALKER_W'(1);
    end
  end

endmodule
