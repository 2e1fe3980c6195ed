// ----------------------------------------------------------------------------
// krtw_ring_node.sv
// Configuration ring node
// ----------------------------------------------------------------------------

module krtw_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_port_clear,

  // Ring pins
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // Ring side of the crossing
  input  logic        cross_free,
  output logic        cross_command_load,
  output logic        cross_write,
  output logic [7:0]  cross_addr,
  output logic [3:0]  cross_data_load,
  output logic [15:0] cross_data_word,
  output logic        cross_start,
  output logic        cross_complete_allowed,
  input  logic        cross_done,
  input  logic [51:0] cross_read_data
);

  // ==========================================================================
  // Header fields
  // ==========================================================================

  localparam int HOP_MSB      = 15;
  localparam int HOP_LSB      = 12;
  localparam int WRITE_BIT    = 11;
  localparam int REFUSED_BIT  = 10;
  localparam int FETCHED_BIT  = 9;

  // ==========================================================================
  // Frame tracking
  // ==========================================================================

  logic        in_valid;
  logic        synced;
  logic [2:0]  word;
  logic        header;
  logic        frame_end;
  logic        frame_cut;

  // Input is dropped from the first edge of the port clear
  assign in_valid  = ring_in_valid && !ring_port_clear;
  assign header    = in_valid && synced && (word == 3'd0);
  assign frame_end = in_valid && (word == 3'd4);
  assign frame_cut = !in_valid && (word != 3'd0);

  // A header is taken only after an idle cycle, both after reset and after
  // the end of the last frame.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      synced <= 1'b0;
      word   <= 3'd0;
    end else if (!in_valid) begin
      synced <= 1'b1;
      word   <= 3'd0;
    end else if (header) begin
      word   <= 3'd1;
    end else if (word == 3'd4) begin
      synced <= 1'b0;
      word   <= 3'd0;
    end else if (word != 3'd0) begin
      word   <= word + 3'd1;
    end
  end

  // ==========================================================================
  // Target detection
  // ==========================================================================

  logic [3:0]  hop;
  logic        write_frame;
  logic        target;
  logic        accepted;
  logic        target_write;
  logic        target_read;

  assign hop         = ring_in_data[HOP_MSB:HOP_LSB];
  assign write_frame = ring_in_data[WRITE_BIT];
  assign target      = header && (hop == 4'd1);
  assign accepted    = target && cross_free;

  // Valid while word is nonzero, reloaded at every header
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      target_write <= 1'b0;
      target_read  <= 1'b0;
    end else if (header) begin
      target_write <= accepted && write_frame;
      target_read  <= accepted && !write_frame;
    end
  end

  // ==========================================================================
  // Access hand-off
  // ==========================================================================

  // Reads start at the header, writes after their last data word
  assign cross_command_load = accepted;
  assign cross_write        = write_frame;
  assign cross_addr         = ring_in_data[7:0];
  assign cross_data_word    = ring_in_data;
  assign cross_start        = (accepted && !write_frame) || (target_write && frame_end);

  for (genvar k = 0; k < 4; k++) begin : g_data_load
    assign cross_data_load[k] = target_write && in_valid && (word == 3'(k + 1));
  end

  // A fetch lands in the buffer only after the buffer's last word has left,
  // and is held back for one edge when its frame is cut short.
  assign cross_complete_allowed = !target_read || (word == 3'd0) || frame_end;

  // ==========================================================================
  // Fetch buffer
  // ==========================================================================

  logic [51:0] fetch_data;
  logic        fetch_valid;
  logic        fetch_keep;
  logic        capture;

  assign capture = cross_done && fetch_keep;

  // A fetch whose frame was cut short is dropped when it completes
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      fetch_keep <= 1'b0;
    end else if (accepted) begin
      fetch_keep <= !write_frame;
    end else if ((target_read && frame_cut) || cross_done) begin
      fetch_keep <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      fetch_valid <= 1'b0;
    end else if (capture) begin
      fetch_valid <= 1'b1;
    end else if (target_read && frame_end) begin
      fetch_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (capture) begin
      fetch_data <= cross_read_data;
    end
  end

  // ==========================================================================
  // Output words
  // ==========================================================================

  logic [15:0] header_out;
  logic [15:0] word_out;
  logic [15:0] fetch_word;

  always_comb begin
    header_out                  = ring_in_data;
    header_out[HOP_MSB:HOP_LSB] = hop - 4'd1;
    if (target) begin
      header_out[REFUSED_BIT] = !accepted;
      if (!write_frame) begin
        header_out[FETCHED_BIT] = accepted && fetch_valid;
      end
    end
  end

  // Bits 63:52 of every register read as 0
  assign fetch_word = (word == 3'd1) ? fetch_data[15:0]  :
                      (word == 3'd2) ? fetch_data[31:16] :
                      (word == 3'd3) ? fetch_data[47:32] :
                                       {12'd0, fetch_data[51:48]};

  always_comb begin
    if (header) begin
      word_out = header_out;
    end else if (target_read && (word != 3'd0)) begin
      word_out = fetch_word;
    end else begin
      word_out = ring_in_data;
    end
  end

  // One cycle from pin to pin. Words before the first idle cycle after a
  // reset or a frame are dropped, since this node cannot tell a header among
  // them and must not pass on a frame whose hop count it did not decrement.
  always_ff @(posedge ring_clk) begin
    if (ring_port_clear) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid && synced;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= word_out;
  end

endmodule
