// ----------------------------------------------------------------------------
// krtw_table_port.sv
// Table read requests and response routing
// ----------------------------------------------------------------------------

module krtw_table_port
  import krtw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   port_clear,

  // Table port pins
  output logic                   tbl_req_valid,
  input  logic                   tbl_req_ready,
  output logic [TBL_ADDR_W-1:0]  tbl_req_addr,
  output logic [WALKER_W-1:0]    tbl_req_id,
  input  logic                   tbl_resp_valid,
  output logic                   tbl_resp_ready,
  input  logic [63:0]            tbl_resp_data,
  input  logic [WALKER_W-1:0]    tbl_resp_id,
  input  logic                   tbl_resp_error,

  // Walkers
  input  logic [WALKERS-1:0]     read_request,
  input  logic [TBL_ADDR_W-1:0]  read_address [WALKERS],
  output logic [WALKERS-1:0]     read_grant,
  input  logic [WALKERS-1:0]     read_waiting,
  output logic [WALKERS-1:0]     response_valid,
  output logic [63:0]            response_data,
  output logic                   response_error,
  output logic                   tbl_err_inc
);

  logic                  load;
  logic [WALKERS-1:0]    winner;
  logic [WALKER_W-1:0]   winner_index;
  logic                  response_pin_valid;
  logic [WALKER_W-1:0]   response_id;
  logic [WALKERS-1:0]    response_target;
  logic [59:0]           response_fields;

  // ==========================================================================
  // Request register
  // ==========================================================================

  // tbl_req_ready frees the register in the same cycle, so the next read is
  // loaded at the edge of the transfer and no read is presented twice.
  assign load       = !port_clear && (!tbl_req_valid || tbl_req_ready);
  assign read_grant = load ? winner : '0;

  krtw_miss_arbiter u_arbiter (
    .clk         (clk),
    .rst         (rst),
    .request     (read_request),
    .advance     (load && (read_request != '0)),
    .grant       (winner),
    .grant_index (winner_index)
  );

  always_ff @(posedge clk) begin
    if (port_clear) begin
      tbl_req_valid <= 1'b0;
    end else if (load) begin
      tbl_req_valid <= read_request != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (load && (read_request != '0)) begin
      tbl_req_addr <= read_address[winner_index];
      tbl_req_id   <= winner_index;
    end
  end

  // ==========================================================================
  // Response pin register
  // ==========================================================================

  always_ff @(posedge clk) begin
    tbl_resp_ready <= !port_clear;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_pin_valid <= 1'b0;
    end else begin
      response_pin_valid <= tbl_resp_valid && tbl_resp_ready;
    end
  end

  // Entry bits 59:56 are ignored by every entry format, so they are not
  // registered
  always_ff @(posedge clk) begin
    if (tbl_resp_valid && tbl_resp_ready) begin
      response_fields <= {tbl_resp_data[63:60], tbl_resp_data[55:0]};
      response_id     <= tbl_resp_id;
      response_error  <= tbl_resp_error;
    end
  end

  assign response_data = {response_fields[59:56], 4'd0, response_fields[55:0]};

  // ==========================================================================
  // Routing
  // ==========================================================================

  // A response for a walker that is not waiting is dropped
  always_comb begin
    response_target              = '0;
    response_target[response_id] = response_pin_valid;
  end

  assign response_valid = response_target & read_waiting;
  assign tbl_err_inc    = response_error && (response_valid != '0);

endmodule
