// ----------------------------------------------------------------------------
// krtw_secded_pkg.sv
// SEC-DED code of the range payload word
// ----------------------------------------------------------------------------

package krtw_secded_pkg;

  localparam int DATA_W     = 34;
  localparam int CHECK_W    = 7;
  localparam int CODE_W     = DATA_W + CHECK_W;
  localparam int SYNDROME_W = 6;

  // Position codes, the integers from 3 upward that are not powers of two.
  // Data bit i takes bits [6i+5:6i]. The table is one flat vector because
  // Icarus does not accept an array parameter.
  localparam logic [DATA_W*SYNDROME_W-1:0] POSITION = {
    6'd40, 6'd39, 6'd38, 6'd37, 6'd36, 6'd35, 6'd34, 6'd33, 6'd31, 6'd30,
    6'd29, 6'd28, 6'd27, 6'd26, 6'd25, 6'd24, 6'd23, 6'd22, 6'd21, 6'd20,
    6'd19, 6'd18, 6'd17, 6'd15, 6'd14, 6'd13, 6'd12, 6'd11, 6'd10, 6'd9,
    6'd7,  6'd6,  6'd5,  6'd3
  };

  localparam logic [SYNDROME_W-1:0] LAST_POSITION = 6'd40;

  // Hamming check bits
  function automatic logic [SYNDROME_W-1:0] secded_hamming(input logic [DATA_W-1:0] data);
    logic [SYNDROME_W-1:0] check;
    check = '0;
    for (int i = 0; i < DATA_W; i++) begin
      for (int j = 0; j < SYNDROME_W; j++) begin
        if (POSITION[i*SYNDROME_W+j]) begin
          check[j] = check[j] ^ data[i];
        end
      end
    end
    return check;
  endfunction

  // Check bits with overall parity on top
  function automatic logic [CODE_W-1:0] secded_encode(input logic [DATA_W-1:0] data);
    logic [SYNDROME_W-1:0] check;
    check = secded_hamming(data);
    return {^{data, check}, check, data};
  endfunction

  // Overall parity bit is left out, secded_parity covers it
  function automatic logic [SYNDROME_W-1:0] secded_syndrome(
    input logic [DATA_W+SYNDROME_W-1:0] word
  );
    return secded_hamming(word[DATA_W-1:0]) ^ word[DATA_W +: SYNDROME_W];
  endfunction

  function automatic logic secded_parity(input logic [CODE_W-1:0] word);
    return ^word;
  endfunction

  // Data bit named by the syndrome of a single error
  function automatic logic [DATA_W-1:0] secded_flip(
    input logic [SYNDROME_W-1:0] syndrome,
    input logic                  parity
  );
    logic [DATA_W-1:0] flip;
    for (int i = 0; i < DATA_W; i++) begin
      flip[i] = parity && (syndrome == POSITION[i*SYNDROME_W +: SYNDROME_W]);
    end
    return flip;
  endfunction

  // A syndrome of zero or a power of two with odd parity is a check-bit error
  function automatic logic secded_uncorrectable(
    input logic [SYNDROME_W-1:0] syndrome,
    input logic                  parity
  );
    return parity ? (syndrome > LAST_POSITION) : (syndrome != '0);
  endfunction

endpackage
