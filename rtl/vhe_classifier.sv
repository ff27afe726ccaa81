// ============================================================================
// vhe_classifier.sv : request class, configuration and shadow decode
// ============================================================================

module vhe_classifier
  import vhe_pkg::*;
(
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] hdr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]   vh,
  output logic         is_mem_read,
  output logic         is_mem_write,
  output logic         is_cfg0,
  output logic         is_cfg1,
  output logic         is_cfg,
  output logic         is_msg,
  output logic         is_np,
  output logic         slot_valid,
  output logic [2:0]   slot,
  output logic         shadow_read,
  output logic [1:0]   shadow_macro,
  output logic [10:0]  shadow_word,
  output logic         partial_write,
  output logic         win_update,
  output logic [$clog2(NUM_WIN_MACROS)-1:0] win_macro,
  output logic         job_capable
);

  localparam int WIN_MACRO_BITS = $clog2(NUM_WIN_MACROS);

  logic [4:0] device;
  logic [2:0] function_number;
  logic [9:0] dw_index;
  logic [3:0] byte_enable;
  logic       bridge0_target;
  logic       vdsp_target;
  logic [3:0] bridge;
  logic [9:0] bridge_index;
  logic       is_cfg_write;

  vhe_req_class u_class (
    .fmt          (hdr[31:29]),
    .pkt_type     (hdr[28:24]),
    .is_mem_read  (is_mem_read),
    .is_mem_write (is_mem_write),
    .is_cfg0      (is_cfg0),
    .is_cfg1      (is_cfg1),
    .is_msg       (is_msg),
    .is_np        (is_np)
  );

  // Configuration fields
  assign is_cfg          = is_cfg0 | is_cfg1;
  assign is_cfg_write    = is_cfg & hdr[30];
  assign device          = hdr[87:83];
  assign function_number = hdr[82:80];
  assign dw_index        = hdr[75:66];
  assign byte_enable     = hdr[35:32];

  // Shadow slot of the doubleword
  always_comb begin
    slot_valid = 1'b1;
    slot       = 3'd0;
    case (dw_index)
      10'd1:   slot = 3'd0;
      10'd3:   slot = 3'd1;
      10'd6:   slot = 3'd2;
      10'd8:   slot = 3'd3;
      10'd9:   slot = 3'd4;
      10'd10:  slot = 3'd5;
      10'd11:  slot = 3'd6;
      10'd15:  slot = 3'd7;
      default: slot_valid = 1'b0;
    endcase
  end

  // Candidate bridge, confirmed in stage 2 against the window
  assign bridge0_target = is_cfg0 & (device == 5'd0) & (function_number == 3'd0);
  assign vdsp_target    = is_cfg1 & (device < 5'(NUM_VDSP)) & (function_number == 3'd0);
  assign bridge         = is_cfg1 ? 4'(device) + 4'd1 : 4'd0;

  // Shadow word address (vh * (NUM_VDSP + 1) + bridge) * 8 + slot
  assign bridge_index  = 10'(vh) * 10'(NUM_BRIDGES) + 10'(bridge);
  assign partial_write = (byte_enable != 4'b1111) & (byte_enable != 4'b0000);
  assign shadow_read   = (bridge0_target | vdsp_target) & slot_valid & (~is_cfg_write | partial_write);
  assign shadow_macro  = bridge_index[9:8];
  assign shadow_word   = {bridge_index[7:0], slot};

  // Writes that change a window entry and need a write-buffer entry
  always_comb begin
    win_update  = 1'b0;
    job_capable = 1'b0;
    win_macro   = '0;
    if (is_cfg_write & bridge0_target) begin
      win_update = (dw_index == 10'd6);
    end
    if (is_cfg_write & vdsp_target) begin
      win_update  = slot_valid & (slot != 3'd1) & (slot != 3'd7);
      job_capable = (dw_index == 10'd6);
      win_macro   = device[WIN_MACRO_BITS:1];
    end
  end

endmodule
