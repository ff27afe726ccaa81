// ============================================================================
// vhe_reset_sync.sv : reset synchroniser with an early port reset
// ============================================================================

module vhe_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic port_rst_n,
  output logic core_rst_n
);

  logic first_stage;
  logic second_stage;
  logic third_stage;

  // The scan flip-flops have no asynchronous reset, so the reset is
  // sampled like data and acts synchronously one stage later.
  always_ff @(posedge clk) begin
    first_stage  <= async_rst_n;
    second_stage <= first_stage;
    third_stage  <= second_stage;
  end

  // Port ready flops leave reset with the rest but enter it one cycle early
  assign port_rst_n = test_mode ? async_rst_n : (second_stage & third_stage);
  assign core_rst_n = test_mode ? async_rst_n : third_stage;

endmodule
