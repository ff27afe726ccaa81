// ============================================================================
// fakeram_256x64.sv : simulation model of the 256x64 macro
// ============================================================================

module fakeram_256x64 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic [63:0] mem [256];

  // Read data is valid only in the cycle after an access, so it is
  // scrambled otherwise to expose any late use.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 64'({2{32'hDEAD_BEEF}});
    end
  end

endmodule
