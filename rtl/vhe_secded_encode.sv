// ============================================================================
// vhe_secded_encode.sv : check bits of the shadow SEC-DED code
// ============================================================================

// Odd-weight column code over 32 data bits. Every data bit has a column of
// weight three and every check bit one of weight one, so a single error
// gives an odd syndrome and a double error an even, non-zero one.
//
//   Check bit   Data bits covered
//   ---------   ---------------------------------------------------------
//   0           0 1 2 3 4 5 6 7 8 9 10 11 12
//   1           0 1 2 3 13 14 15 16 17 18 19 20 21 22
//   2           4 5 6 7 13 14 15 16 23 24 25 26 27 28
//   3           0 4 8 9 13 17 18 19 23 24 25 29 30
//   4           1 5 8 10 11 14 17 20 21 23 26 27 29 31
//   5           2 6 9 10 12 15 18 20 22 24 26 28 30 31
//   6           3 7 11 12 16 19 21 22 25 27 28 29 30 31

module vhe_secded_encode (
  input  logic [31:0] data,
  output logic [6:0]  check
);

  // Column of each data bit
  localparam logic [6:0] COLUMN [32] = '{
    7'b0001011, 7'b0010011, 7'b0100011, 7'b1000011,
    7'b0001101, 7'b0010101, 7'b0100101, 7'b1000101,
    7'b0011001, 7'b0101001, 7'b0110001, 7'b1010001,
    7'b1100001, 7'b0001110, 7'b0010110, 7'b0100110,
    7'b1000110, 7'b0011010, 7'b0101010, 7'b1001010,
    7'b0110010, 7'b1010010, 7'b1100010, 7'b0011100,
    7'b0101100, 7'b1001100, 7'b0110100, 7'b1010100,
    7'b1100100, 7'b1011000, 7'b1101000, 7'b1110000
  };

  always_comb begin
    check = '0;
    for (int i = 0; i < 32; i++) begin
      check = check ^ ({7{data[i]}} & COLUMN[i]);
    end
  end

endmodule
