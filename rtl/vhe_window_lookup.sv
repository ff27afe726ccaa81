// ============================================================================
// vhe_window_lookup.sv : window macros, write buffer and entry update
// ============================================================================

module vhe_window_lookup
  import vhe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  core_rst_n,
  input  logic                                  scan_en,
  input  logic                                  sweep_write,
  input  logic [5:0]                            sweep_addr,
  input  logic                                  read_valid,
  input  logic [5:0]                            read_vh,
  input  logic                                  query_needs,
  input  logic                                  query_partial,
  input  logic [$clog2(NUM_WIN_MACROS)-1:0]     query_macro,
  output logic                                  buffer_ready,
  output logic                                  buffer_index,
  output logic                                  writeback_due,
  input  logic                                  update_valid,
  input  logic                                  update_forward,
  input  logic                                  update_partial,
  input  logic                                  update_index,
  input  logic [5:0]                            update_vh,
  input  logic [$clog2(NUM_WIN_MACROS)-1:0]     update_macro,
  input  logic                                  update_half,
  input  logic                                  update_cfg,
  input  logic                                  update_usp,
  input  logic [2:0]                            update_slot,
  input  logic [31:0]                           update_data,
  input  logic [3:0]                            update_be,
  input  logic                                  update_port,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]                           port_value,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                  partial_abort,
  output logic [NUM_WIN_MACROS-1:0][255:0]      fwd_word,
  output win_entry_t                            old_entry,
  output win_entry_t                            new_entry
);

  localparam int NUM_ENTRIES    = 2;
  localparam int AGE_LIMIT      = 8;
  localparam int WIN_MACRO_BITS = $clog2(NUM_WIN_MACROS);

  // ==========================================================================
  // Write buffer state
  // ==========================================================================

  logic [NUM_ENTRIES-1:0]        buffer_valid;
  logic [NUM_ENTRIES-1:0]        buffer_pending;
  logic [5:0]                    buffer_vh    [NUM_ENTRIES];
  logic [WIN_MACRO_BITS-1:0]     buffer_macro [NUM_ENTRIES];
  logic [255:0]                  buffer_word  [NUM_ENTRIES];
  logic [3:0]                    buffer_age   [NUM_ENTRIES];

  logic [NUM_ENTRIES-1:0]        update_hit;
  logic [NUM_ENTRIES-1:0]        word_load;
  logic [NUM_ENTRIES-1:0]        commit_now;
  logic [NUM_ENTRIES-1:0]        commit_late;
  logic [NUM_ENTRIES-1:0]        valid_after;
  logic [5:0]                    vh_after     [NUM_ENTRIES];
  logic [WIN_MACRO_BITS-1:0]     macro_after  [NUM_ENTRIES];
  logic [NUM_ENTRIES-1:0]        query_hit;
  logic [NUM_ENTRIES-1:0]        entry_old;
  logic [NUM_WIN_MACROS-1:0][NUM_ENTRIES-1:0] forward_hit;
  logic [NUM_WIN_MACROS-1:0][NUM_ENTRIES-1:0] forward_sel;
  logic [NUM_WIN_MACROS-1:0]                  use_ram;

  logic                          writeback_slot;
  logic                          writeback;
  logic                          writeback_index;
  logic [NUM_ENTRIES-1:0]        writeback_hit;
  logic [NUM_ENTRIES-1:0]        older_copy;
  logic                          read_issue;

  logic [NUM_WIN_MACROS-1:0][255:0] ram_rdata;
  logic [255:0]                  target_word;
  logic [255:0]                  new_word;

  // ==========================================================================
  // Commit of the stage 2 update
  // ==========================================================================

  // A partial write keeps its entry invalid for one more cycle, until the
  // shadow check of the old doubleword is known. It always takes a free
  // entry, so an abort leaves nothing to restore.
  always_comb begin
    for (int k = 0; k < NUM_ENTRIES; k++) begin
      update_hit[k]  = update_valid & (update_index == k[0]);
      word_load[k]   = update_hit[k] & update_forward;
      commit_now[k]  = word_load[k] & ~update_partial;
      commit_late[k] = buffer_pending[k] & ~partial_abort;
    end
  end

  // ==========================================================================
  // Entry state after this edge, seen by the op in stage 1
  // ==========================================================================

  always_comb begin
    for (int k = 0; k < NUM_ENTRIES; k++) begin
      valid_after[k] = buffer_valid[k] | buffer_pending[k] | update_hit[k];
      vh_after[k]    = update_hit[k] ? update_vh    : buffer_vh[k];
      macro_after[k] = update_hit[k] ? update_macro : buffer_macro[k];
      query_hit[k]   = valid_after[k] & (vh_after[k] == read_vh) & (macro_after[k] == query_macro);
      entry_old[k]   = buffer_valid[k] & (buffer_age[k] >= 4'(AGE_LIMIT));
      for (int m = 0; m < NUM_WIN_MACROS; m++) begin
        forward_hit[m][k] = ((buffer_valid[k] | commit_late[k]) & (buffer_vh[k] == read_vh) & (buffer_macro[k] == WIN_MACRO_BITS'(m)))
                          | (commit_now[k] & (update_vh == read_vh) & (update_macro == WIN_MACRO_BITS'(m)));
      end
    end
  end

  // A partial write needs a free entry and no older copy of its word
  always_comb begin
    if (query_partial) begin
      buffer_ready = ~(|query_hit) & ~(&valid_after);
    end else begin
      buffer_ready = (|query_hit) | ~(&valid_after);
    end
  end

  assign buffer_index  = query_hit[0] ? 1'b0 : (query_hit[1] ? 1'b1 : valid_after[0]);
  assign writeback_due = |entry_old;

  // Forward selects come from flops, so they are settled long before the
  // macro data arrives
  always_ff @(posedge clk) begin
    forward_sel <= forward_hit;
    for (int m = 0; m < NUM_WIN_MACROS; m++) begin
      use_ram[m] <= ~(|forward_hit[m]);
    end
  end

  // ==========================================================================
  // Write-back slot
  // ==========================================================================

  // The slot is decided from flops only, so the macro controls never wait
  // for the pipeline hold logic. Stage 1 cannot launch in a slot.
  assign writeback_slot = ~read_valid | writeback_due | (query_needs & ~buffer_ready);
  assign writeback      = writeback_slot & ~sweep_write & (|buffer_valid);
  assign read_issue     = read_valid & ~writeback_slot;

  // The older copy that a held partial write waits for is found from the
  // entry registers alone. A valid entry that the stage 2 op updates holds
  // the same VH and macro, so query_hit is not needed here, and the select
  // of 1,280 write-data muxes does not wait for the stage 2 compare.
  always_comb begin
    for (int k = 0; k < NUM_ENTRIES; k++) begin
      older_copy[k] = query_partial & buffer_valid[k]
                    & (buffer_vh[k] == read_vh) & (buffer_macro[k] == query_macro);
    end
  end

  always_comb begin
    if (older_copy[0]) begin
      writeback_index = 1'b0;
    end else if (older_copy[1]) begin
      writeback_index = 1'b1;
    end else begin
      writeback_index = buffer_valid[1] & (~buffer_valid[0] | (buffer_age[1] > buffer_age[0]));
    end
  end

  always_comb begin
    for (int k = 0; k < NUM_ENTRIES; k++) begin
      writeback_hit[k] = writeback & (writeback_index == k[0]);
    end
  end

  // ==========================================================================
  // Window macros
  // ==========================================================================

  // Stage 1 reads in every cycle without a write-back, also while it is
  // held, so the read enable does not depend on the launch decision
  for (genvar m = 0; m < NUM_WIN_MACROS; m++) begin : g_macro
    logic         ram_ce;
    logic         ram_we;
    logic [5:0]   ram_addr;
    logic [255:0] ram_wdata;
    logic         macro_writeback;

    assign macro_writeback = writeback & (buffer_macro[writeback_index] == WIN_MACRO_BITS'(m));
    assign ram_ce    = sweep_write | read_issue | macro_writeback;
    assign ram_we    = sweep_write | macro_writeback;
    assign ram_addr  = sweep_write ? sweep_addr : (writeback ? buffer_vh[writeback_index] : read_vh);
    assign ram_wdata = sweep_write ? '0 : buffer_word[writeback_index];

    vhe_win_ram u_ram (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (ram_wdata),
      .rdata (ram_rdata[m])
    );

    // Stage 2 forwarding, a single mux level after the macro
    assign fwd_word[m] = use_ram[m] ? ram_rdata[m] : (forward_sel[m][0] ? buffer_word[0] : buffer_word[1]);
  end

  // ==========================================================================
  // Entry update of the stage 2 op
  // ==========================================================================

  assign target_word = fwd_word[update_macro];
  assign old_entry   = update_half ? target_word[255:128] : target_word[127:0];

  // The old doubleword is rebuilt from the window fields, which always
  // match the corrected shadow word, so the merge does not wait for the
  // shadow check
  logic [31:0] old_dw;
  logic [31:0] update_dw;

  always_comb begin
    old_dw = '0;
    case (update_slot)
      3'd0: old_dw[1] = old_entry.mse;
      3'd2: begin
        if (update_usp) begin
          old_dw[15:8] = old_entry.usp_secondary;
        end else begin
          old_dw[15:8]  = old_entry.secondary;
          old_dw[23:16] = old_entry.subordinate;
        end
      end
      3'd3: begin
        old_dw[15:4]  = old_entry.mem_base;
        old_dw[31:20] = old_entry.mem_limit;
      end
      3'd4: begin
        old_dw[15:4]  = old_entry.pref_base[11:0];
        old_dw[31:20] = old_entry.pref_limit[11:0];
      end
      3'd5: old_dw[15:0] = old_entry.pref_base[27:12];
      3'd6: old_dw[15:0] = old_entry.pref_limit[27:12];
      default: begin
      end
    endcase
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      update_dw[8*i +: 8] = update_be[i] ? update_data[8*i +: 8] : old_dw[8*i +: 8];
    end
  end

  always_comb begin
    new_entry = old_entry;
    if (update_cfg) begin
      case (update_slot)
        3'd0: begin
          if (!update_usp) begin
            new_entry.mse = update_dw[1];
          end
        end
        3'd2: begin
          if (update_usp) begin
            new_entry.usp_secondary = update_dw[15:8];
          end else begin
            new_entry.secondary   = update_dw[15:8];
            new_entry.subordinate = update_dw[23:16];
          end
        end
        3'd3: begin
          new_entry.mem_base  = update_dw[15:4];
          new_entry.mem_limit = update_dw[31:20];
        end
        3'd4: begin
          new_entry.pref_base[11:0]  = update_dw[15:4];
          new_entry.pref_limit[11:0] = update_dw[31:20];
        end
        3'd5: begin
          new_entry.pref_base[27:12] = update_dw[15:0];
        end
        3'd6: begin
          new_entry.pref_limit[27:12] = update_dw[15:0];
        end
        default: begin
        end
      endcase
    end
    if (update_port) begin
      new_entry.egress     = port_value[3:0];
      new_entry.present    = port_value[4];
      new_entry.phys_base  = port_value[15:8];
      new_entry.phys_count = port_value[23:16];
    end
  end

  assign new_word = update_half ? {new_entry, target_word[127:0]} : {target_word[255:128], new_entry};

  // ==========================================================================
  // Buffer registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_ENTRIES; k++) begin
      if (!core_rst_n) begin
        buffer_valid[k]   <= 1'b0;
        buffer_pending[k] <= 1'b0;
        buffer_age[k]     <= '0;
      end else begin
        buffer_pending[k] <= word_load[k] & update_partial;
        if (commit_now[k] || commit_late[k]) begin
          buffer_valid[k] <= 1'b1;
          buffer_age[k]   <= '0;
        end else begin
          if (writeback_hit[k]) begin
            buffer_valid[k] <= 1'b0;
          end
          if (buffer_age[k] < 4'(AGE_LIMIT)) begin
            buffer_age[k] <= buffer_age[k] + 4'd1;
          end
        end
      end
    end
  end

  // Entry words on gated clocks
  for (genvar k = 0; k < NUM_ENTRIES; k++) begin : g_entry
    logic                      entry_clk;
    logic [255:0]              entry_word;
    logic [5:0]                entry_vh;
    logic [WIN_MACRO_BITS-1:0] entry_macro;

    vhe_clock_gate u_gate (
      .clk       (clk),
      .enable    (word_load[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word  <= new_word;
      entry_vh    <= update_vh;
      entry_macro <= update_macro;
    end

    assign buffer_word[k]  = entry_word;
    assign buffer_vh[k]    = entry_vh;
    assign buffer_macro[k] = entry_macro;
  end

endmodule
