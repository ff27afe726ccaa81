// ============================================================================
// fakeram7_64x256.sv : simulation model of the 64x256 macro
// ============================================================================

module fakeram7_64x256 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0]  wd_in,
  output logic [255:0]  rd_out
);

  logic [255:0] mem [64];

  // Read data is valid only in the cycle after an access, so it is
  // scrambled otherwise to expose any late use.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 256'({8{32'hDEAD_BEEF}});
    end
  end

endmodule
