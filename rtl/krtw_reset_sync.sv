// ----------------------------------------------------------------------------
// krtw_reset_sync.sv
// Three-stage reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module krtw_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic logic_rst,
  output logic port_clear
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Only stage2 samples stage1, so a metastable first stage never reaches
  // the port registers or the logic directly.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Scan bypass
  assign logic_rst  = scan_mode ? !rst_n : !stage3;
  assign port_clear = scan_mode ? !rst_n : (!stage2 || !stage3);

endmodule
