// ============================================================================
// vhe_port_checks.sv : stream and reset rules at the ports
// ============================================================================

module vhe_port_checks #(
  parameter int RESET_SYNC_EDGES = 4,
  parameter int SWEEP_CYCLES     = 2048
) (
  input logic         clk,
  input logic         rst_n,
  input logic         hreq_valid,
  input logic         hreq_ready,
  input logic         hcpl_valid,
  input logic         hcpl_ready,
  input logic [127:0] hcpl_hdr,
  input logic [23:0]  hcpl_sb,
  input logic         freq_valid,
  input logic         freq_ready,
  input logic [127:0] freq_hdr,
  input logic [23:0]  freq_sb,
  input logic         fcpl_valid,
  input logic         fcpl_ready,
  input logic         reg_clk,
  input logic         reg_rst_n,
  input logic         reg_req,
  input logic         reg_ack
);

  // --------------------------------------------------------------------------
  // Reset tracking
  // --------------------------------------------------------------------------
  int  edges_in_reset   = 0;
  int  edges_after_reset = 0;
  bit  started          = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_in_reset    <= edges_in_reset + 1;
      edges_after_reset <= 0;
      started           <= 1'b1;
    end else begin
      edges_in_reset    <= 0;
      edges_after_reset <= edges_after_reset + 1;
    end
  end

  // Logic behind the ports may still run for a few edges after rst_n falls
  wire in_reset  = !rst_n && edges_in_reset >= RESET_SYNC_EDGES;
  wire sweeping  = rst_n && edges_after_reset < SWEEP_CYCLES;
  wire running   = started && rst_n && edges_after_reset >= SWEEP_CYCLES;
  wire streaming = started && rst_n;

  // --------------------------------------------------------------------------
  // Ready and valid during reset and the sweep
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (started && (in_reset || sweeping)) begin
      if (hreq_ready) $error("hreq_ready high during reset or sweep");
      if (fcpl_ready) $error("fcpl_ready high during reset or sweep");
      if (hreq_valid && hreq_ready) $error("hreq transfer during reset or sweep");
      if (fcpl_valid && fcpl_ready) $error("fcpl transfer during reset or sweep");
    end
    if (started && in_reset) begin
      if (hcpl_valid) $error("hcpl_valid high during reset");
      if (freq_valid) $error("freq_valid high during reset");
    end
  end

  // --------------------------------------------------------------------------
  // Output streams hold until the transfer
  // --------------------------------------------------------------------------
  logic         hcpl_waiting = 1'b0;
  logic [127:0] hcpl_hdr_held;
  logic [23:0]  hcpl_sb_held;
  logic         freq_waiting = 1'b0;
  logic [127:0] freq_hdr_held;
  logic [23:0]  freq_sb_held;

  always @(posedge clk) begin
    if (streaming && hcpl_waiting) begin
      if (!hcpl_valid) begin
        $error("hcpl_valid fell before the transfer");
      end else if (hcpl_hdr != hcpl_hdr_held || {hcpl_sb[23:12], hcpl_sb[7:0]} !=
                   {hcpl_sb_held[23:12], hcpl_sb_held[7:0]}) begin
        $error("hcpl header or sideband changed before the transfer");
      end
    end
    if (streaming && freq_waiting) begin
      if (!freq_valid) begin
        $error("freq_valid fell before the transfer");
      end else if (freq_hdr != freq_hdr_held || freq_sb != freq_sb_held) begin
        $error("freq header or sideband changed before the transfer");
      end
    end

    hcpl_waiting  <= rst_n && hcpl_valid && !hcpl_ready;
    hcpl_hdr_held <= hcpl_hdr;
    hcpl_sb_held  <= hcpl_sb;
    freq_waiting  <= rst_n && freq_valid && !freq_ready;
    freq_hdr_held <= freq_hdr;
    freq_sb_held  <= freq_sb;
  end

  // --------------------------------------------------------------------------
  // Sideband rules
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (running) begin
      if (hcpl_sb[11:8] > 4'd8) $error("np_credit %0d out of range", hcpl_sb[11:8]);
    end
    if (streaming && hcpl_valid && (hcpl_sb[7] || hcpl_sb[23:12] != 0)) begin
      $error("hcpl_sb reserved bits set: %h", hcpl_sb);
    end
    if (streaming && freq_valid && freq_sb[23:11] != 0) begin
      $error("freq_sb reserved bits set: %h", freq_sb);
    end
  end

  // --------------------------------------------------------------------------
  // Register port handshake
  // --------------------------------------------------------------------------
  int   reg_edges_in_reset = 0;
  logic reg_ack_before     = 1'b0;
  logic reg_req_before     = 1'b0;

  always @(posedge reg_clk) begin
    reg_edges_in_reset <= reg_rst_n ? 0 : reg_edges_in_reset + 1;
    if (!reg_rst_n && reg_edges_in_reset >= RESET_SYNC_EDGES && reg_ack) begin
      $error("reg_ack high during reg_rst_n");
    end
    if (reg_rst_n && reg_ack && !reg_ack_before && !reg_req_before) begin
      $error("reg_ack rose without reg_req");
    end
    reg_ack_before <= reg_ack;
    reg_req_before <= reg_req;
  end

endmodule
