// ----------------------------------------------------------------------------
// scan_flush.sv
// Flush test of every scan chain in shift mode
// ----------------------------------------------------------------------------

module scan_flush;

  localparam int CHAINS = 16;
  localparam int MARGIN = 256;

  logic              clk      = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs are left open, since every flop takes SI while shifting
  kyneton_rtw dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ring_clk   (ring_clk),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Both clocks shift at 100 MHz, in phase
  always #5 clk      = !clk;
  always #5 ring_clk = !ring_clk;

  int          length    [CHAINS];
  logic [31:0] state     [CHAINS];
  bit          sent      [CHAINS][$];
  bit          seen      [CHAINS][$];
  int          longest;
  int          cycles;
  int          failures;
  int          found;

  // Shift delay at which scan_out repeats scan_in, inverted once per flop
  function automatic int measured_length(int chain);
    for (int lag = 1; lag < cycles - MARGIN / 2; lag++) begin
      bit match = 1'b1;
      for (int k = lag; k < cycles && match; k++) begin
        match = seen[chain][k] == (sent[chain][k - lag] ^ lag[0]);
      end
      if (match) begin
        return lag;
      end
    end
    return -1;
  endfunction

  initial begin
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i])) begin
        $fatal(1, "no length given for chain %0d", i);
      end
      longest  = (length[i] > longest) ? length[i] : longest;
      state[i] = 32'h9e37_79b9 ^ (32'h0101_0101 * (i + 1));
    end
    cycles = longest + MARGIN;

    // Stimulus at the falling edge, response sampled before the rising edge
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        seen[i].push_back(scan_out[i]);
        state[i] ^= state[i] << 13;
        state[i] ^= state[i] >> 17;
        state[i] ^= state[i] << 5;
        scan_in[i] = state[i][0];
        sent[i].push_back(state[i][0]);
      end
    end

    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      found = measured_length(i);
      if (found == length[i]) begin
        $display("PASS chain %2d  length %5d  measured %5d", i, length[i], found);
      end else if (found < 0) begin
        $display("FAIL chain %2d  length %5d  measured  none", i, length[i]);
        failures++;
      end else begin
        $display("FAIL chain %2d  length %5d  measured %5d", i, length[i], found);
        failures++;
      end
    end
    $display("%s: %0d chains, %0d cycles", failures ? "SCAN FLUSH FAILED" : "SCAN FLUSH PASSED",
             CHAINS, cycles);
    $finish;
  end

endmodule
