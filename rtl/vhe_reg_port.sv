// ============================================================================
// vhe_reg_port.sv : register port, reg_clk side of the handshake
// ============================================================================

module vhe_reg_port (
  input  logic        reg_clk,
  input  logic        port_rst_n,
  input  logic        core_rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  // reg_addr[1:0] are ignored by definition
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access_req,
  output logic        access_we,
  output logic [13:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic [31:0] access_rdata,
  input  logic        clk_domain_rst_n
);

  logic ack_seen;
  logic core_up;
  logic start;
  logic finish;

  // --------------------------------------------------------------------------
  // Synchronisers
  // --------------------------------------------------------------------------

  vhe_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (core_rst_n),
    .d     (access_ack),
    .q     (ack_seen)
  );

  vhe_sync u_core_reset_sync (
    .clk   (reg_clk),
    .rst_n (core_rst_n),
    .d     (clk_domain_rst_n),
    .q     (core_up)
  );

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  // A new access starts only after both levels have returned to zero
  assign start  = reg_req & ~reg_ack & ~access_req & ~ack_seen;
  assign finish = access_req & ack_seen & core_up;

  always_ff @(posedge reg_clk) begin
    if (!core_rst_n) begin
      access_req <= 1'b0;
    end else if (start) begin
      access_req <= 1'b1;
    end else if (finish) begin
      access_req <= 1'b0;
    end
  end

  // The captured fields stay stable while access_req is high
  always_ff @(posedge reg_clk) begin
    if (start) begin
      access_we    <= reg_we;
      access_addr  <= reg_addr[15:2];
      access_wdata <= reg_wdata;
    end
  end

  // The core holds access_rdata while its acknowledge is high
  always_ff @(posedge reg_clk) begin
    if (finish) begin
      reg_rdata <= access_rdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      reg_ack <= 1'b0;
    end else if (finish) begin
      reg_ack <= 1'b1;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

endmodule
