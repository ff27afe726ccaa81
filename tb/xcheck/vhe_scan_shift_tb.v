// ============================================================================
// vhe_scan_shift_tb.v : shift a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module vhe_scan_shift_tb;

  localparam CHAINS = 16;
  localparam MAX_CYCLES = 4096;

  reg              clk;
  reg              reg_clk;
  reg  [15:0]      scan_in;
  wire [15:0]      scan_out;
  reg  [15:0]      sent     [0:MAX_CYCLES-1];
  reg  [15:0]      received [0:MAX_CYCLES-1];
  integer          length   [0:CHAINS-1];
  integer          cycles;
  integer          chain;
  integer          t;
  integer          errors;
  integer          longest;
  integer          given;
  reg  [31:0]      lfsr;
  reg              polarity;
  reg              decided;
  reg [8*8-1:0]    name;

  ravenna_vhe dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .hreq_valid (1'b0),
    .hreq_ready (),
    .hreq_hdr   (128'b0),
    .hreq_sb    (24'b0),
    .hcpl_valid (),
    .hcpl_ready (1'b1),
    .hcpl_hdr   (),
    .hcpl_sb    (),
    .freq_valid (),
    .freq_ready (1'b1),
    .freq_hdr   (),
    .freq_sb    (),
    .fcpl_valid (1'b0),
    .fcpl_ready (),
    .fcpl_hdr   (128'b0),
    .fcpl_sb    (24'b0),
    .reg_clk    (reg_clk),
    .reg_rst_n  (1'b1),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (16'b0),
    .reg_wdata  (32'b0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Both clocks at the shift rate, in phase
  initial clk = 1'b0;
  always #5 clk = ~clk;
  initial reg_clk = 1'b0;
  always #5 reg_clk = ~reg_clk;

  initial begin
    errors  = 0;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(name, "len%0d=%%d", chain);
      if (!$value$plusargs(name, given)) begin
        $display("SCAN FAIL no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = 2 * longest + 64;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL chains too long for the bench (%0d cycles)", cycles);
      $finish;
    end

    // Pseudo-random pattern, a fresh bit per chain and cycle
    lfsr = 32'h1234_5678;
    scan_in = 16'b0;
    for (t = 0; t < cycles; t = t + 1) begin
      @(negedge clk);
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      scan_in = lfsr[15:0] ^ lfsr[31:16];
      sent[t] = scan_in;
      @(posedge clk);
      #1;
      received[t] = scan_out;
    end

    // A bit taken at edge t by the first flop of a chain of n flops reaches
    // the output after edge t + n - 1, inverted or not for the whole chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      decided = 1'b0;
      polarity = 1'b0;
      for (t = length[chain] - 1; t < cycles; t = t + 1) begin
        if (received[t][chain] === 1'bx || received[t][chain] === 1'bz) begin
          $display("SCAN FAIL chain %0d unknown output at cycle %0d", chain, t);
          errors = errors + 1;
          t = cycles;
        end else if (!decided) begin
          polarity = received[t][chain] ^ sent[t - length[chain] + 1][chain];
          decided = 1'b1;
        end else if ((received[t][chain] ^ sent[t - length[chain] + 1][chain]) !== polarity) begin
          $display("SCAN FAIL chain %0d: bit of cycle %0d lost after %0d flops", chain,
                   t - length[chain] + 1, length[chain]);
          errors = errors + 1;
          t = cycles;
        end
      end
      if (errors == 0) begin
        $display("SCAN chain %0d: %0d flops, %0s", chain, length[chain],
                 polarity ? "inverting" : "non-inverting");
      end
    end
    if (errors == 0) $display("SCAN PASS %0d chains flushed", CHAINS);
    else $display("SCAN FAIL %0d chains", errors);
    $finish;
  end

endmodule
