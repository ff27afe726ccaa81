// ============================================================================
// vhe_reset_xcheck_tb.v : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module vhe_reset_xcheck_tb;

  reg          clk;
  reg          reg_clk;
  reg          rst_n;
  reg          reg_rst_n;
  reg          apply_reset;
  integer      cycle;
  integer      errors;
  integer      sweep_cycles;

  wire         hreq_ready;
  wire         hcpl_valid;
  wire [127:0] hcpl_hdr;
  wire [23:0]  hcpl_sb;
  wire         freq_valid;
  wire [127:0] freq_hdr;
  wire [23:0]  freq_sb;
  wire         fcpl_ready;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [15:0]  scan_out;

  ravenna_vhe dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hreq_valid (1'b0),
    .hreq_ready (hreq_ready),
    .hreq_hdr   (128'b0),
    .hreq_sb    (24'b0),
    .hcpl_valid (hcpl_valid),
    .hcpl_ready (1'b1),
    .hcpl_hdr   (hcpl_hdr),
    .hcpl_sb    (hcpl_sb),
    .freq_valid (freq_valid),
    .freq_ready (1'b1),
    .freq_hdr   (freq_hdr),
    .freq_sb    (freq_sb),
    .fcpl_valid (1'b0),
    .fcpl_ready (fcpl_ready),
    .fcpl_hdr   (128'b0),
    .fcpl_sb    (24'b0),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (16'b0),
    .reg_wdata  (32'b0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'b0),
    .scan_out   (scan_out)
  );

  // Clocks
  initial clk = 1'b0;
  always #0.4445 clk = ~clk;
  initial reg_clk = 1'b0;
  always #2.0 reg_clk = ~reg_clk;

  // Control outputs: valids, readies, the acknowledge and np_credit
  task check_known;
    input [255:0] phase;
    begin
      if ((^{hreq_ready, hcpl_valid, freq_valid, fcpl_ready, reg_ack, hcpl_sb[11:8]}) === 1'bx) begin
        $display("XCHECK FAIL %0s cycle %0d: hreq_ready=%b hcpl_valid=%b freq_valid=%b fcpl_ready=%b reg_ack=%b np_credit=%b",
                 phase, cycle, hreq_ready, hcpl_valid, freq_valid, fcpl_ready, reg_ack, hcpl_sb[11:8]);
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    errors = 0;
    cycle  = 0;
    if (!$value$plusargs("sweep_cycles=%d", sweep_cycles)) sweep_cycles = 2100;
    apply_reset = !$test$plusargs("no_reset");
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    if (!apply_reset) begin
      rst_n     = 1'b1;
      reg_rst_n = 1'b1;
    end

    // Eight cycles of reset, then every control output known in each cycle
    repeat (8) @(posedge reg_clk);
    @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (sweep_cycles) begin
      @(negedge clk);
      cycle = cycle + 1;
      check_known("after reset");
    end

    // The sweep must have ended with both inputs ready
    if (hreq_ready !== 1'b1 || fcpl_ready !== 1'b1) begin
      $display("XCHECK FAIL hreq_ready=%b fcpl_ready=%b after %0d cycles", hreq_ready, fcpl_ready, cycle);
      errors = errors + 1;
    end
    if (errors == 0) $display("XCHECK PASS %0d cycles, every control output known", cycle);
    else $display("XCHECK FAIL %0d cycles with unknown control outputs", errors);
    $finish;
  end

endmodule
