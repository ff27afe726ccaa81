// ============================================================================
// vhe_secded_decode.sv : syndrome check and single-bit correction
// ============================================================================

module vhe_secded_decode (
  input  logic [31:0] data,
  input  logic [6:0]  check,
  output logic [31:0] corrected,
  output logic        error_single,
  output logic        error_double
);

  // Same columns as vhe_secded_encode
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

  logic [6:0]  expected;
  logic [6:0]  syndrome;
  logic [31:0] flip;

  vhe_secded_encode u_encode (
    .data  (data),
    .check (expected)
  );

  assign syndrome = expected ^ check;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      flip[i] = (syndrome == COLUMN[i]);
    end
  end

  // Correctable syndromes: one data column or one check bit. Every other
  // non-zero syndrome is uncorrectable.
  function automatic logic [127:0] correctable_syndromes();
    logic [127:0] table_bits;
    table_bits = '0;
    for (int i = 0; i < 32; i++) begin
      table_bits[COLUMN[i]] = 1'b1;
    end
    for (int i = 0; i < 7; i++) begin
      table_bits[1 << i] = 1'b1;
    end
    return table_bits;
  endfunction

  localparam logic [127:0] SINGLE_SYNDROMES = correctable_syndromes();

  assign corrected    = data ^ flip;
  assign error_single = SINGLE_SYNDROMES[syndrome];
  assign error_double = (syndrome != '0) & ~SINGLE_SYNDROMES[syndrome];

endmodule
