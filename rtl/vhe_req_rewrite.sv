// ============================================================================
// vhe_req_rewrite.sv : stage 4 tag swap, non-posted queue, output buffer
// ============================================================================

module vhe_req_rewrite
  import vhe_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] in_hdr,
  input  logic [5:0]   in_vh,
  input  logic [3:0]   in_egress,
  input  logic         in_broadcast,
  input  logic         in_np,
  output logic         stage4_ready,
  input  logic         tag_avail,
  input  logic [9:0]   tag_next,
  output logic         tag_take,
  output logic [63:0]  tag_word,
  input  logic [15:0]  phys_rid,
  output logic         freq_valid,
  input  logic         freq_ready,
  output logic [127:0] freq_hdr,
  output logic [23:0]  freq_sb
);

  localparam int PTR_WIDTH = $clog2(NP_DEPTH);

  // ==========================================================================
  // Stage 4 register
  // ==========================================================================

  logic         stage_valid;
  logic [127:0] stage_hdr;
  logic [5:0]   stage_vh;
  logic [3:0]   stage_egress;
  logic         stage_broadcast;
  logic         stage_np;
  logic         stage_leave;

  assign stage4_ready = ~stage_valid | stage_leave;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid | (stage_valid & ~stage_leave);
    end
  end

  logic stage_clk;

  vhe_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_hdr       <= in_hdr;
    stage_vh        <= in_vh;
    stage_egress    <= in_egress;
    stage_broadcast <= in_broadcast;
    stage_np        <= in_np;
  end

  // ==========================================================================
  // Non-posted queue
  // ==========================================================================

  logic [127:0]          queue_hdr    [NP_DEPTH];
  logic [5:0]            queue_vh     [NP_DEPTH];
  logic [3:0]            queue_egress [NP_DEPTH];
  logic [NP_DEPTH-1:0]   entry_clk;
  logic [PTR_WIDTH-1:0]  write_ptr;
  logic [PTR_WIDTH-1:0]  read_ptr;
  logic [PTR_WIDTH:0]    queue_count;
  logic                  queue_empty;
  logic                  queue_full;
  logic                  out_space;
  logic                  head_go;
  logic                  direct_go;
  logic                  posted_go;
  logic                  push;

  assign queue_empty = (queue_count == '0);
  assign queue_full  = (queue_count == (PTR_WIDTH+1)'(NP_DEPTH));

  // The queue head goes first once it has a tag, so a stream of posted
  // requests cannot starve it
  assign head_go   = ~queue_empty & tag_avail & out_space;
  assign direct_go = stage_valid & stage_np & queue_empty & tag_avail & out_space;
  assign posted_go = stage_valid & ~stage_np & out_space & ~head_go;
  assign push      = stage_valid & stage_np & ~direct_go & (~queue_full | head_go);

  assign stage_leave = direct_go | posted_go | push;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (head_go) begin
        read_ptr <= read_ptr + 1'b1;
      end
      queue_count <= queue_count + (PTR_WIDTH+1)'(push) - (PTR_WIDTH+1)'(head_go);
    end
  end

  // Entry registers
  for (genvar i = 0; i < NP_DEPTH; i++) begin : g_entry
    logic [127:0] entry_hdr;
    logic [5:0]   entry_vh;
    logic [3:0]   entry_egress;

    vhe_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_ptr == PTR_WIDTH'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry_hdr    <= stage_hdr;
      entry_vh     <= stage_vh;
      entry_egress <= stage_egress;
    end

    assign queue_hdr[i]    = entry_hdr;
    assign queue_vh[i]     = entry_vh;
    assign queue_egress[i] = entry_egress;
  end

  // ==========================================================================
  // Requester ID and tag swap
  // ==========================================================================

  logic [127:0] send_hdr;
  logic [5:0]   send_vh;
  logic [3:0]   send_egress;
  logic         send_broadcast;
  logic [127:0] out_hdr;
  tag_word_t    word;

  assign send_hdr       = head_go ? queue_hdr[read_ptr]    : stage_hdr;
  assign send_vh        = head_go ? queue_vh[read_ptr]     : stage_vh;
  assign send_egress    = head_go ? queue_egress[read_ptr] : stage_egress;
  assign send_broadcast = ~head_go & stage_broadcast;

  assign tag_take = head_go | direct_go;

  always_comb begin
    out_hdr         = send_hdr;
    out_hdr[63:48]  = phys_rid;
    if (tag_take) begin
      out_hdr[47:40] = tag_next[7:0];
      out_hdr[23]    = tag_next[9];
      out_hdr[19]    = tag_next[8];
    end
  end

  always_comb begin
    word          = '0;
    word.vh       = send_vh;
    word.host_rid = send_hdr[63:48];
    word.host_tag = {send_hdr[23], send_hdr[19], send_hdr[47:40]};
    word.tc       = send_hdr[22:20];
    word.attr     = {send_hdr[18], send_hdr[13:12]};
  end

  assign tag_word = word;

  // ==========================================================================
  // Stage 5 output buffer
  // ==========================================================================

  logic [138:0] out_data;

  vhe_skid #(
    .WIDTH (139)
  ) u_out_skid (
    .clk        (clk),
    .port_rst_n (core_rst_n),
    .core_rst_n (core_rst_n),
    .accept_en  (1'b1),
    .in_valid   (head_go | direct_go | posted_go),
    .in_ready   (out_space),
    .in_data    ({send_broadcast, send_vh, send_egress, out_hdr}),
    .out_valid  (freq_valid),
    .out_ready  (freq_ready),
    .out_data   (out_data)
  );

  assign freq_hdr = out_data[127:0];
  assign freq_sb  = {13'd0, out_data[138:128]};

endmodule
