// ============================================================================
// vhe_req_class.sv : host request class from Fmt and Type
// ============================================================================

module vhe_req_class (
  input  logic [2:0] fmt,
  input  logic [4:0] pkt_type,
  output logic       is_mem_read,
  output logic       is_mem_write,
  output logic       is_cfg0,
  output logic       is_cfg1,
  output logic       is_msg,
  output logic       is_np
);

  logic is_cfg_type;
  logic is_cpl;
  logic is_unsupported;
  logic is_np_with_data;

  assign is_mem_read  = (pkt_type == 5'b00000) & (fmt[2:1] == 2'b00);
  assign is_mem_write = (pkt_type == 5'b00000) & (fmt[2:1] == 2'b01);

  assign is_cfg_type = (fmt == 3'b000) | (fmt == 3'b010);
  assign is_cfg0     = (pkt_type == 5'b00100) & is_cfg_type;
  assign is_cfg1     = (pkt_type == 5'b00101) & is_cfg_type;

  assign is_msg = (pkt_type[4:3] == 2'b10) & (fmt[2] == 1'b0) & fmt[0];
  assign is_cpl = (pkt_type[4:1] == 4'b0101);

  assign is_unsupported = ~(is_mem_read | is_mem_write | is_cfg0 | is_cfg1 | is_msg | is_cpl);

  // IO write, AtomicOps and deferrable memory write carry data but expect a completion
  assign is_np_with_data = ((pkt_type == 5'b00010) & (fmt == 3'b010))
                         | ((pkt_type == 5'b01100) & (fmt[2:1] == 2'b01))
                         | ((pkt_type == 5'b01101) & (fmt[2:1] == 2'b01))
                         | ((pkt_type == 5'b01110) & (fmt[2:1] == 2'b01))
                         | ((pkt_type == 5'b11011) & (fmt[2:1] == 2'b01));

  // Configuration writes expect a completion, so they count as non-posted
  assign is_np = is_mem_read | is_cfg0 | is_cfg1 | (is_unsupported & (~fmt[1] | is_np_with_data));

endmodule
