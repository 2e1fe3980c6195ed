// ----------------------------------------------------------------------------
// krtw_pending_ram.sv
// Pending buffer storage on the 128x64 register file
// ----------------------------------------------------------------------------

module krtw_pending_ram
  import krtw_pkg::*;
(
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  req_t        write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output req_t        read_data
);

  localparam int REQ_W = 1 + TAG_W + WINDOW_W + ADDR_W;

  // Bits above the request are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  fakeregfile_128x64 u_macro (
    .rdata_out (read_word),
    .raddr_in  (read_address),
    .rclk      (clk),
    .ren_in    (read_enable),
    .waddr_in  (write_address),
    .wclk      (clk),
    .wen_in    (write_enable),
    .wdata_in  ({{(64 - REQ_W){1'b0}}, write_data}),
    .wmask_in  ({64{1'b1}})
  );

  assign read_data = read_word[REQ_W-1:0];

endmodule
