// ============================================================================
// vhe_cpl_path.sv : fabric completion path and completion merge
// ============================================================================

module vhe_cpl_path
  import vhe_pkg::*;
(
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         core_rst_n,
  input  logic         init_done,

  input  logic         fcpl_valid,
  output logic         fcpl_ready,
  input  logic [127:0] fcpl_hdr,
  input  logic         fcpl_last,

  output logic         hcpl_valid,
  input  logic         hcpl_ready,
  output logic [127:0] hcpl_hdr,
  output logic         hcpl_built,
  output logic [5:0]   hcpl_vh,

  input  logic         trap_cpl_valid,
  output logic         trap_cpl_ready,
  input  logic [127:0] trap_cpl_hdr,
  input  logic [5:0]   trap_cpl_vh,

  output logic         stage1_valid,
  output logic [9:0]   stage1_tag,
  output logic         stage1_read,
  output logic [7:0]   stage1_bus,
  input  logic         stage1_tag_free,
  input  logic [37:0]  tag_read_word,
  input  logic [14:0]  bmap_read_entry,
  input  logic         bmap_hold,
  input  logic [3:0]   scrub_urgent,

  output logic         free_en,
  output logic [9:0]   free_tag,
  input  logic [3:0]   scrub_free,
  input  logic [31:0]  scrub_free_addr,
  input  logic         reissued,
  input  logic [9:0]   reissued_tag,

  output logic         ev_cpl_drop
);

  function automatic logic scrub_hit(input logic [9:0] tag, input logic [3:0] valid, input logic [31:0] addr);
    return valid[tag[9:8]] & (addr[8 * int'(tag[9:8]) +: 8] == tag[7:0]);
  endfunction

  // --------------------------------------------------------------------------
  // Stage 0: input skid buffer
  // --------------------------------------------------------------------------

  logic         s0_valid;
  logic         s0_ready;
  logic [128:0] s0_data;
  logic         s0_fire;
  logic [1:0]   s0_bank;
  logic         scrub_hold;
  logic         s1_ready;

  vhe_skid #(.WIDTH(129)) u_input_skid (
    .clk        (clk),
    .port_rst_n (port_rst_n),
    .core_rst_n (core_rst_n),
    .accept_en  (init_done),
    .in_valid   (fcpl_valid),
    .in_ready   (fcpl_ready),
    .in_data    ({fcpl_last, fcpl_hdr}),
    .out_valid  (s0_valid),
    .out_ready  (s0_ready),
    .out_data   (s0_data)
  );

  // A hold empties stage 1, which frees the bus map port for the sequencer
  // and the tag table port for the scrubber. Looking at the stage-0 bank as
  // well keeps the scrubber from being limited to every other cycle.
  assign s0_bank    = {s0_data[23], s0_data[19]};
  assign scrub_hold = (stage1_valid & scrub_urgent[stage1_tag[9:8]]) | (s0_valid & scrub_urgent[s0_bank]);
  assign s0_ready   = s1_ready & ~bmap_hold & ~scrub_hold;
  assign s0_fire    = s0_valid & s0_ready;

  // --------------------------------------------------------------------------
  // Stage 0: stale completions
  // --------------------------------------------------------------------------

  // A completion can wait in the skid buffer while the host stalls, and its
  // tag can time out and be reissued meanwhile. A reissue marks any
  // completion of that tag in stage 0 or 1 stale. The shadow of the two
  // buffer entries below follows the moves of vhe_skid and must change with it.
  logic         reissue_hit_head;
  logic         reissue_hit_held;
  logic         reissue_hit_s1;
  logic         s0_input_fire;
  logic         s0_out_free;
  logic [9:0]   head_tag;
  logic         head_stale;
  logic         held_valid;
  logic [9:0]   held_tag;
  logic         held_stale;

  assign s0_input_fire = fcpl_valid & fcpl_ready;
  assign s0_out_free   = s0_ready | ~s0_valid;
  assign head_tag      = {s0_data[23], s0_data[19], s0_data[79:72]};

  assign reissue_hit_head = reissued & (reissued_tag == head_tag);
  assign reissue_hit_held = reissued & (reissued_tag == held_tag);
  assign reissue_hit_s1   = reissued & (reissued_tag == stage1_tag);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      held_valid <= 1'b0;
      held_stale <= 1'b0;
      head_stale <= 1'b0;
    end else begin
      if (s0_out_free) begin
        held_valid <= 1'b0;
        head_stale <= held_valid & (held_stale | reissue_hit_held);
      end else begin
        head_stale <= head_stale | reissue_hit_head;
        if (s0_input_fire) begin
          held_valid <= 1'b1;
          held_stale <= 1'b0;
        end else begin
          held_stale <= held_stale | reissue_hit_held;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!s0_out_free && s0_input_fire) begin
      held_tag <= {fcpl_hdr[23], fcpl_hdr[19], fcpl_hdr[79:72]};
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: tag and bus lookup
  // --------------------------------------------------------------------------

  logic [127:0] s1_hdr;
  logic         s1_last;
  logic         s1_stale;
  logic         s1_drop;
  logic         s2_ready;

  logic         s2_valid;
  logic [127:0] s2_hdr;
  logic         s2_last;
  logic [9:0]   s2_tag;
  logic         s2_drop;
  logic         s2_fresh;

  logic         s3_valid;
  logic [127:0] s3_hdr;
  logic [5:0]   s3_vh;
  logic         s3_last;
  logic [9:0]   s3_tag;
  logic         s3_drop;
  logic         s3_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage1_valid <= 1'b0;
    end else if (s1_ready) begin
      stage1_valid <= s0_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_fire) begin
      s1_last <= s0_data[128];
      s1_hdr  <= s0_data[127:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s1_stale <= 1'b0;
    end else if (s0_fire) begin
      s1_stale <= head_stale | reissue_hit_head;
    end else begin
      s1_stale <= s1_stale | reissue_hit_s1;
    end
  end

  assign stage1_tag  = {s1_hdr[23], s1_hdr[19], s1_hdr[79:72]};
  assign stage1_bus  = s1_hdr[63:56];
  assign s1_ready    = ~stage1_valid | s2_ready;
  assign stage1_read = stage1_valid & s2_ready;

  // A last completion of the same tag further on will free it first
  assign s1_drop = stage1_tag_free
                 | (s2_valid & s2_last & (s2_tag == stage1_tag))
                 | (s3_valid & s3_last & (s3_tag == stage1_tag))
                 | s1_stale
                 | reissue_hit_s1
                 | scrub_hit(stage1_tag, scrub_free, scrub_free_addr);

  // --------------------------------------------------------------------------
  // Stage 2: tag word and bus map word
  // --------------------------------------------------------------------------

  logic [37:0]  tag_hold;
  logic [14:0]  bmap_hold_entry;
  logic [37:0]  tag_bits;
  logic [14:0]  bmap_bits;
  // Time and reserved fields are padded to zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  tag_word_t    tag_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         bmap_valid;
  logic [7:0]   bmap_host_bus;
  logic [5:0]   bmap_vh;
  logic [127:0] restored_hdr;
  logic         s2_move;

  assign s2_ready = ~s2_valid | s3_ready;
  assign s2_move  = s2_valid & s3_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s2_valid <= 1'b0;
      s2_fresh <= 1'b0;
    end else begin
      s2_fresh <= stage1_read;
      if (s2_ready) begin
        s2_valid <= stage1_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_read) begin
      s2_hdr  <= s1_hdr;
      s2_last <= s1_last;
      s2_tag  <= stage1_tag;
      s2_drop <= s1_drop;
    end else if (s2_valid) begin
      s2_drop <= s2_drop | scrub_hit(s2_tag, scrub_free, scrub_free_addr);
    end
  end

  // Macro read data lasts one cycle, so a stalled stage 2 keeps its own copy
  always_ff @(posedge clk) begin
    if (s2_fresh && !s2_move) begin
      tag_hold        <= tag_read_word;
      bmap_hold_entry <= bmap_read_entry;
    end
  end

  assign tag_bits   = s2_fresh ? tag_read_word : tag_hold;
  assign bmap_bits  = s2_fresh ? bmap_read_entry : bmap_hold_entry;
  assign tag_entry  = tag_word_t'({26'b0, tag_bits});

  assign {bmap_valid, bmap_host_bus, bmap_vh} = bmap_bits;

  // Host requester ID, tag, TC and Attr; completer bus of the tag's own VH
  always_comb begin
    restored_hdr         = s2_hdr;
    restored_hdr[95:80]  = tag_entry.host_rid;
    restored_hdr[79:72]  = tag_entry.host_tag[7:0];
    restored_hdr[23]     = tag_entry.host_tag[9];
    restored_hdr[19]     = tag_entry.host_tag[8];
    restored_hdr[22:20]  = tag_entry.tc;
    restored_hdr[18]     = tag_entry.attr[2];
    restored_hdr[13:12]  = tag_entry.attr[1:0];
    if (bmap_valid && bmap_vh == tag_entry.vh) begin
      restored_hdr[63:56] = bmap_host_bus;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: drop, free and merge
  // --------------------------------------------------------------------------

  logic         fabric_want;
  logic         trap_turn_q;
  logic         trap_pick;
  logic         fabric_grant;
  logic         s3_leave;
  logic         out_valid_in;
  logic         out_ready_in;
  logic [134:0] out_data_in;
  logic [134:0] out_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s3_valid <= 1'b0;
    end else if (s3_ready) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_move) begin
      s3_hdr  <= restored_hdr;
      s3_vh   <= tag_entry.vh;
      s3_last <= s2_last;
      s3_tag  <= s2_tag;
      s3_drop <= s2_drop | scrub_hit(s2_tag, scrub_free, scrub_free_addr);
    end else if (s3_valid) begin
      s3_drop <= s3_drop | scrub_hit(s3_tag, scrub_free, scrub_free_addr);
    end
  end

  // Fabric and trap completions alternate when both wait
  assign fabric_want    = s3_valid & ~s3_drop;
  assign trap_pick      = trap_cpl_valid & (~fabric_want | trap_turn_q);
  assign trap_cpl_ready = out_ready_in & (~fabric_want | trap_turn_q);
  assign fabric_grant   = fabric_want & out_ready_in & ~trap_pick;
  assign s3_leave       = s3_valid & (s3_drop | fabric_grant);
  assign s3_ready       = ~s3_valid | s3_leave;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      trap_turn_q <= 1'b0;
    end else if (fabric_grant) begin
      trap_turn_q <= 1'b1;
    end else if (trap_cpl_valid && trap_cpl_ready) begin
      trap_turn_q <= 1'b0;
    end
  end

  assign out_valid_in = fabric_want | trap_cpl_valid;
  assign out_data_in  = trap_pick ? {1'b1, trap_cpl_vh, trap_cpl_hdr} : {1'b0, s3_vh, s3_hdr};

  assign free_en     = fabric_grant & s3_last;
  assign free_tag    = s3_tag;
  assign ev_cpl_drop = s3_valid & s3_drop;

  // --------------------------------------------------------------------------
  // Stage 4: output skid buffer
  // --------------------------------------------------------------------------

  vhe_skid #(.WIDTH(135)) u_output_skid (
    .clk        (clk),
    .port_rst_n (port_rst_n),
    .core_rst_n (core_rst_n),
    .accept_en  (1'b1),
    .in_valid   (out_valid_in),
    .in_ready   (out_ready_in),
    .in_data    (out_data_in),
    .out_valid  (hcpl_valid),
    .out_ready  (hcpl_ready),
    .out_data   (out_data)
  );

  assign hcpl_built = out_data[134];
  assign hcpl_vh    = out_data[133:128];
  assign hcpl_hdr   = out_data[127:0];

endmodule
