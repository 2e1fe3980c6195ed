// ----------------------------------------------------------------------------
// fakeram_32x46.v
// Simulation model of the fakeram_32x46 macro
// ----------------------------------------------------------------------------

module fakeram_32x46 (
  output reg  [45:0] rd_out,
  input       [4:0] addr_in,
  input              we_in,
  input       [45:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [45:0] mem [0:31];

  // Read before write on the one port, as the Liberty view times it
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
