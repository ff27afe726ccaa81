// ============================================================================
// vhe_skid.sv : two-entry skid buffer with registered ready
// ============================================================================

module vhe_skid #(
  parameter int WIDTH = 152
) (
  input  logic             clk,
  input  logic             port_rst_n,
  input  logic             core_rst_n,
  input  logic             accept_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_free;
  logic             skid_valid_next;

  assign in_fire  = in_valid & in_ready;
  assign out_free = out_ready | ~out_valid;

  always_comb begin
    skid_valid_next = skid_valid;
    if (out_free) begin
      skid_valid_next = 1'b0;
    end else if (in_fire) begin
      skid_valid_next = 1'b1;
    end
  end

  // Ready comes from its own flop, reset one cycle ahead of the data path
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= accept_en & ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (out_free) begin
        out_valid <= skid_valid | in_fire;
      end
    end
  end

  // Data registers
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!out_free && in_fire) begin
      skid_data <= in_data;
    end
  end

endmodule
