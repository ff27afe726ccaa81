// ============================================================================
// vhe_vdsp_compare.sv : stage 2 window and bus match of one vDSP
// ============================================================================

module vhe_vdsp_compare
  import vhe_pkg::*;
(
  /* verilator lint_off UNUSEDSIGNAL */
  input  win_entry_t  entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:20] address,
  input  logic [7:0]  bus,
  output logic        mem_hit,
  output logic        pref_hit,
  output logic        bus_hit,
  output logic        bus_in_range,
  output logic        bus_at_secondary,
  output logic [7:0]  remap_delta,
  output logic [3:0]  egress,
  output logic        mse,
  output logic        present
);

  logic [7:0] bus_offset;

  // Address windows
  assign mem_hit = entry.present
                 & (address[63:32] == '0)
                 & (entry.mem_base <= address[31:20])
                 & (address[31:20] <= entry.mem_limit);

  assign pref_hit = entry.present
                  & (address[63:48] == '0)
                  & (entry.pref_base <= address[47:20])
                  & (address[47:20] <= entry.pref_limit);

  // Bus range and remap
  assign bus_offset = bus - entry.secondary;

  assign bus_hit = entry.present
                 & (entry.secondary != 8'd0)
                 & (entry.secondary <= bus)
                 & (bus <= entry.subordinate);

  assign bus_in_range     = (bus_offset < entry.phys_count);
  assign bus_at_secondary = (bus == entry.secondary);
  assign remap_delta      = entry.phys_base - entry.secondary;

  assign egress  = entry.egress;
  assign mse     = entry.mse;
  assign present = entry.present;

endmodule
