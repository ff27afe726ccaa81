// ============================================================================
// vhe_req_path.sv : request path, host input to fabric output
// ============================================================================

module vhe_req_path
  import vhe_pkg::*;
(
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         core_rst_n,
  input  logic         init_done,
  input  logic         scan_en,
  input  logic         hreq_valid,
  output logic         hreq_ready,
  input  logic [127:0] hreq_hdr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  hreq_sb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         freq_valid,
  input  logic         freq_ready,
  output logic [127:0] freq_hdr,
  output logic [23:0]  freq_sb,
  input  logic         tag_avail,
  input  logic [9:0]   tag_next,
  output logic         tag_take,
  output logic [63:0]  tag_word,
  output logic         trap_cpl_valid,
  input  logic         trap_cpl_ready,
  output logic [127:0] trap_cpl_hdr,
  output logic [5:0]   trap_cpl_vh,
  output logic         bmap_job_valid,
  output logic [5:0]   bmap_job_vh,
  output logic [16:0]  bmap_job_old,
  output logic [32:0]  bmap_job_new,
  input  logic         bmap_busy,
  input  logic         bmap_done,
  input  logic         win_op_valid,
  input  logic         win_op_write,
  input  logic [5:0]   win_op_vh,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   win_op_vdsp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [23:0]  win_op_port,
  output logic         win_op_accept,
  output logic         win_op_done,
  output logic [23:0]  win_op_port_rd,
  output logic [31:0]  win_op_bus_rd,
  input  logic [15:0]  phys_rid,
  input  logic [31:0]  bridge_id,
  input  logic [31:0]  ecc_inject_data,
  input  logic [6:0]   ecc_inject_check,
  input  logic         ecc_inject_armed,
  output logic         ecc_inject_used,
  output logic         ev_drop,
  output logic         ev_ur,
  output logic         ev_mse,
  output logic         ev_ecc_corr,
  output logic         ev_ecc_uncorr,
  output logic [3:0]   np_credit,
  output logic         req_sweep_done
);

  localparam int WINOP_WAIT_LIMIT = 8;
  localparam int CFG_SPACING      = 4;
  localparam int WIN_MACRO_BITS   = $clog2(NUM_WIN_MACROS);

  typedef logic [WIN_MACRO_BITS-1:0] macro_t;

  // ==========================================================================
  // Initialisation sweep
  // ==========================================================================

  logic [10:0] sweep_count;
  logic        sweep_window;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sweep_count    <= '0;
      req_sweep_done <= 1'b0;
    end else if (!req_sweep_done) begin
      sweep_count    <= sweep_count + 11'd1;
      req_sweep_done <= (sweep_count == 11'd2047);
    end
  end

  assign sweep_window = ~req_sweep_done & (sweep_count[10:6] == 5'd0);

  // ==========================================================================
  // Stage 0: input buffer and non-posted credit
  // ==========================================================================

  logic         s0_valid;
  logic         s0_ready;
  logic [133:0] s0_data;
  logic         hreq_np;
  logic         np_transfer;
  logic [4:0]   np_pending;
  logic [4:0]   np_pending_next;
  logic         leave_stage3;

  // Only the VH of the sideband is carried, the rest is reserved
  vhe_skid #(
    .WIDTH (134)
  ) u_in_skid (
    .clk        (clk),
    .port_rst_n (port_rst_n),
    .core_rst_n (core_rst_n),
    .accept_en  (init_done),
    .in_valid   (hreq_valid),
    .in_ready   (hreq_ready),
    .in_data    ({hreq_sb[5:0], hreq_hdr}),
    .out_valid  (s0_valid),
    .out_ready  (s0_ready),
    .out_data   (s0_data)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  vhe_req_class u_hreq_class (
    .fmt          (hreq_hdr[31:29]),
    .pkt_type     (hreq_hdr[28:24]),
    .is_mem_read  (),
    .is_mem_write (),
    .is_cfg0      (),
    .is_cfg1      (),
    .is_msg       (),
    .is_np        (hreq_np)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign np_pending_next = np_pending + 5'(np_transfer) - 5'(leave_stage3) - 5'(tag_take);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      np_transfer <= 1'b0;
      np_pending  <= '0;
      np_credit   <= 4'd8;
    end else begin
      np_transfer <= hreq_valid & hreq_ready & hreq_np;
      np_pending  <= np_pending_next;
      np_credit   <= (np_pending_next >= 5'd8) ? 4'd0 : 4'(5'd8 - np_pending_next);
    end
  end

  // ==========================================================================
  // Stage 1: hazards and window-op injection
  // ==========================================================================

  logic         s1_valid;
  logic         s1_winop;
  logic [127:0] s1_hdr;
  logic [5:0]   s1_vh;
  logic         s1_winop_write;
  logic [WIN_MACRO_BITS:0] s1_winop_vdsp;
  logic [23:0]  s1_winop_port;

  // Decoded in stage 0 and registered with the header
  typedef struct packed {
    logic        mem_read;
    logic        mem_write;
    logic        cfg0;
    logic        cfg1;
    logic        cfg;
    logic        msg;
    logic        np;
    logic        slot_valid;
    logic [2:0]  slot;
    logic        shadow_read;
    logic [1:0]  shadow_macro;
    logic [10:0] shadow_word;
    logic        partial_write;
    logic        win_update;
    macro_t      win_macro;
    logic        job_capable;
  } class_t;

  class_t decoded;
  class_t s1_class;

  vhe_classifier u_classifier (
    .hdr           (s0_data[127:0]),
    .vh            (s0_data[133:128]),
    .is_mem_read   (decoded.mem_read),
    .is_mem_write  (decoded.mem_write),
    .is_cfg0       (decoded.cfg0),
    .is_cfg1       (decoded.cfg1),
    .is_cfg        (decoded.cfg),
    .is_msg        (decoded.msg),
    .is_np         (decoded.np),
    .slot_valid    (decoded.slot_valid),
    .slot          (decoded.slot),
    .shadow_read   (decoded.shadow_read),
    .shadow_macro  (decoded.shadow_macro),
    .shadow_word   (decoded.shadow_word),
    .partial_write (decoded.partial_write),
    .win_update    (decoded.win_update),
    .win_macro     (decoded.win_macro),
    .job_capable   (decoded.job_capable)
  );

  logic       s1_cfg;
  logic       s1_needs_buffer;
  macro_t     s1_macro;
  logic       s1_job_capable;

  assign s1_cfg          = ~s1_winop & s1_class.cfg;
  assign s1_needs_buffer = s1_winop ? s1_winop_write        : s1_class.win_update;
  assign s1_macro        = s1_winop ? s1_winop_vdsp[WIN_MACRO_BITS:1] : s1_class.win_macro;
  assign s1_job_capable  = s1_winop ? s1_winop_write        : s1_class.job_capable;

  // Stage 2 registers, loaded below
  logic         s2_valid;
  logic         s2_winop;
  logic [127:0] s2_hdr;
  logic [5:0]   s2_vh;
  logic         s2_mem;
  logic         s2_cfg0;
  logic         s2_cfg1;
  logic         s2_msg;
  logic         s2_np;
  logic         s2_slot_valid;
  logic [2:0]   s2_slot;
  logic         s2_shadow_read;
  logic [1:0]   s2_shadow_macro;
  logic [10:0]  s2_shadow_word;
  logic         s2_needs_buffer;
  logic         s2_partial_write;
  logic         s2_buffer_index;
  macro_t       s2_macro;
  logic         s2_job_capable;
  logic         s2_winop_write;
  logic         s2_winop_half;
  logic [23:0]  s2_winop_port;

  // Launch conditions
  logic       launch_ok;
  logic       cfg_launch_ok;
  logic       buffer_ready;
  logic       buffer_index;
  logic       writeback_due;
  logic       job_pending;
  logic [1:0] cfg_gap;
  logic       space_ok;
  logic       launch;
  logic       stage1_free;

  assign space_ok = s1_winop | (s1_cfg ? cfg_launch_ok : launch_ok);

  // A partial window write commits only after its shadow check, too late
  // to forward, so nothing is launched right behind it
  assign launch = s1_valid
                & space_ok
                & (~s1_cfg | (cfg_gap == 2'd0))
                & (~s1_needs_buffer | buffer_ready)
                & (~s1_job_capable | ~job_pending)
                & ~(s2_valid & s2_needs_buffer & s2_partial_write)
                & ~writeback_due;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_gap <= '0;
    end else if (launch && s1_cfg) begin
      cfg_gap <= 2'(CFG_SPACING - 1);
    end else if (cfg_gap != 2'd0) begin
      cfg_gap <= cfg_gap - 2'd1;
    end
  end

  // Window-op injection
  logic       winop_busy;
  logic       winop_waiting;
  logic [3:0] winop_wait_count;
  logic       winop_priority;
  logic       host_take;
  logic       winop_take;

  assign stage1_free    = ~s1_valid | launch;
  assign winop_waiting  = win_op_valid & ~winop_busy & init_done;
  assign winop_priority = (winop_wait_count >= 4'(WINOP_WAIT_LIMIT));
  assign s0_ready       = stage1_free & ~winop_priority;
  assign host_take      = s0_ready & s0_valid;
  assign winop_take     = stage1_free & winop_waiting & (~s0_valid | winop_priority);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      winop_wait_count <= '0;
    end else if (winop_take || !winop_waiting) begin
      winop_wait_count <= '0;
    end else if (!winop_priority) begin
      winop_wait_count <= winop_wait_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s1_valid      <= 1'b0;
      s1_winop      <= 1'b0;
      win_op_accept <= 1'b0;
      winop_busy    <= 1'b0;
    end else begin
      win_op_accept <= winop_take;
      if (stage1_free) begin
        s1_valid <= host_take | winop_take;
        s1_winop <= winop_take;
      end
      if (winop_take) begin
        winop_busy <= 1'b1;
      end else if (win_op_done) begin
        winop_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (host_take) begin
      s1_hdr   <= s0_data[127:0];
      s1_vh    <= s0_data[133:128];
      s1_class <= decoded;
    end else if (winop_take) begin
      s1_vh <= win_op_vh;
    end
    if (winop_take) begin
      s1_winop_write <= win_op_write;
      s1_winop_vdsp  <= win_op_vdsp[WIN_MACRO_BITS:0];
      s1_winop_port  <= win_op_port;
    end
  end

  // ==========================================================================
  // Stage 2 registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s2_valid <= 1'b0;
      s2_winop <= 1'b0;
    end else begin
      s2_valid <= launch & ~s1_winop;
      s2_winop <= launch & s1_winop;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      s2_hdr           <= s1_hdr;
      s2_vh            <= s1_vh;
      s2_mem           <= s1_class.mem_read | s1_class.mem_write;
      s2_cfg0          <= s1_class.cfg0;
      s2_cfg1          <= s1_class.cfg1;
      s2_msg           <= s1_class.msg;
      s2_np            <= s1_class.np;
      s2_slot_valid    <= s1_class.slot_valid;
      s2_slot          <= s1_class.slot;
      s2_shadow_read   <= s1_class.shadow_read;
      s2_shadow_macro  <= s1_class.shadow_macro;
      s2_shadow_word   <= s1_class.shadow_word;
      s2_needs_buffer  <= s1_needs_buffer;
      s2_partial_write <= ~s1_winop & s1_class.partial_write;
      s2_buffer_index  <= buffer_index;
      s2_macro         <= s1_macro;
      s2_job_capable   <= s1_job_capable;
      s2_winop_write   <= s1_winop_write;
      s2_winop_half    <= s1_winop_vdsp[0];
      s2_winop_port    <= s1_winop_port;
    end
  end

  // ==========================================================================
  // Stage 2: window lookup and per-vDSP compare
  // ==========================================================================

  logic [NUM_WIN_MACROS-1:0][255:0] fwd_word;
  /* verilator lint_off UNUSEDSIGNAL */
  win_entry_t                       old_entry;
  win_entry_t                       new_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                             s2_op;
  logic                             window_forward;
  logic                             partial_abort;

  assign s2_op = s2_valid | s2_winop;

  vhe_window_lookup u_window_lookup (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .sweep_write   (sweep_window),
    .sweep_addr    (sweep_count[5:0]),
    .read_valid    (s1_valid),
    .read_vh       (s1_vh),
    .query_needs   (s1_needs_buffer),
    .query_partial (s1_needs_buffer & ~s1_winop & s1_class.partial_write),
    .query_macro   (s1_macro),
    .buffer_ready  (buffer_ready),
    .buffer_index  (buffer_index),
    .writeback_due (writeback_due),
    .update_valid  (s2_op & s2_needs_buffer),
    .update_forward (s2_winop | window_forward),
    .update_partial (s2_partial_write),
    .update_index  (s2_buffer_index),
    .update_vh     (s2_vh),
    .update_macro  (s2_macro),
    .update_half   (s2_winop ? s2_winop_half : s2_hdr[83]),
    .update_cfg    (s2_valid & s2_needs_buffer),
    .update_usp    (s2_cfg0),
    .update_slot   (s2_slot),
    .update_data   (s2_hdr[127:96]),
    .update_be     (s2_hdr[35:32]),
    .update_port   (s2_winop & s2_winop_write),
    .port_value    (s2_winop_port),
    .partial_abort (partial_abort),
    .fwd_word      (fwd_word),
    .old_entry     (old_entry),
    .new_entry     (new_entry)
  );

  logic [63:20]              address;
  logic [NUM_VDSP-1:0]       mem_hit;
  logic [NUM_VDSP-1:0]       pref_hit;
  logic [NUM_VDSP-1:0]       bus_hit;
  logic [NUM_VDSP-1:0]       bus_in_range;
  logic [NUM_VDSP-1:0]       bus_at_secondary;
  logic [NUM_VDSP-1:0][7:0]  remap_delta;
  logic [NUM_VDSP-1:0][3:0]  egress;
  logic [NUM_VDSP-1:0]       mse;
  logic [NUM_VDSP-1:0]       present;

  // Four-DW headers carry Address[63:32] in DW2
  assign address = s2_hdr[29] ? {s2_hdr[95:64], s2_hdr[127:116]} : {32'd0, s2_hdr[95:84]};

  for (genvar d = 0; d < NUM_VDSP; d++) begin : g_vdsp
    vhe_vdsp_compare u_compare (
      .entry            (fwd_word[d/2][128*(d%2) +: 128]),
      .address          (address),
      .bus              (s2_hdr[95:88]),
      .mem_hit          (mem_hit[d]),
      .pref_hit         (pref_hit[d]),
      .bus_hit          (bus_hit[d]),
      .bus_in_range     (bus_in_range[d]),
      .bus_at_secondary (bus_at_secondary[d]),
      .remap_delta      (remap_delta[d]),
      .egress           (egress[d]),
      .mse              (mse[d]),
      .present          (present[d])
    );
  end

  // ==========================================================================
  // Configuration trap
  // ==========================================================================

  logic         bridge_hit;
  logic         usp_bus;
  logic         trap_push;
  logic         ur_push;
  logic [127:0] pick_hdr;
  logic [5:0]   pick_vh;
  logic         pick_is_cfg;
  logic         trap_full;
  logic         job_wait;
  logic [31:0]  present_by_device;

  // Devices N to 31 read as not present
  assign present_by_device = 32'(present);

  vhe_cfg_trap u_cfg_trap (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .sweep_write      (~req_sweep_done),
    .sweep_addr       (sweep_count),
    .read_issue       (s1_valid & ~s1_winop & s1_class.shadow_read & (cfg_gap == 2'd0)),
    .read_macro       (s1_class.shadow_macro),
    .read_word        (s1_class.shadow_word),
    .cfg_valid        (s2_valid & (s2_cfg0 | s2_cfg1)),
    .cfg0             (s2_cfg0),
    .cfg1             (s2_cfg1),
    .cfg_hdr          (s2_hdr),
    .slot_valid       (s2_slot_valid),
    .shadow_read_done (s2_shadow_read),
    .shadow_macro     (s2_shadow_macro),
    .shadow_word      (s2_shadow_word),
    .job_capable      (s2_job_capable),
    .usp_secondary    (fwd_word[0][127:120]),
    .dev_present      (present_by_device[s2_hdr[87:83]]),
    .bridge_hit       (bridge_hit),
    .usp_bus          (usp_bus),
    .window_forward   (window_forward),
    .partial_abort    (partial_abort),
    .trap_push        (trap_push),
    .ur_push          (ur_push),
    .pick_hdr         (pick_hdr),
    .pick_vh          (pick_vh),
    .pick_is_cfg      (pick_is_cfg),
    .job_wait         (job_wait),
    .bmap_done        (bmap_done),
    .trap_full        (trap_full),
    .trap_cpl_valid   (trap_cpl_valid),
    .trap_cpl_ready   (trap_cpl_ready),
    .trap_cpl_hdr     (trap_cpl_hdr),
    .trap_cpl_vh      (trap_cpl_vh),
    .bridge_id        (bridge_id),
    .ecc_inject_data  (ecc_inject_data),
    .ecc_inject_check (ecc_inject_check),
    .ecc_inject_armed (ecc_inject_armed),
    .ecc_inject_used  (ecc_inject_used),
    .ev_ecc_corr      (ev_ecc_corr),
    .ev_ecc_uncorr    (ev_ecc_uncorr)
  );

  // ==========================================================================
  // Stage 3: pick
  // ==========================================================================

  logic         stage4_ready;
  logic         fwd_valid;
  logic [127:0] fwd_hdr;
  logic [5:0]   fwd_vh;
  logic [3:0]   fwd_egress;
  logic         fwd_broadcast;
  logic         fwd_np;

  vhe_pick u_pick (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .in_valid            (s2_valid),
    .in_hdr              (s2_hdr),
    .in_vh               (s2_vh),
    .in_mem              (s2_mem),
    .in_cfg0             (s2_cfg0),
    .in_cfg1             (s2_cfg1),
    .in_msg              (s2_msg),
    .in_np               (s2_np),
    .in_bridge_hit       (bridge_hit),
    .in_usp_bus          (usp_bus),
    .in_mem_hit          (mem_hit),
    .in_pref_hit         (pref_hit),
    .in_mse              (mse),
    .in_bus_hit          (bus_hit),
    .in_bus_in_range     (bus_in_range),
    .in_bus_at_secondary (bus_at_secondary),
    .in_present          (present),
    .in_remap_delta      (remap_delta),
    .in_egress           (egress),
    .launch_ok           (launch_ok),
    .cfg_launch_ok       (cfg_launch_ok),
    .stage4_ready        (stage4_ready),
    .trap_full           (trap_full),
    .fwd_valid           (fwd_valid),
    .fwd_hdr             (fwd_hdr),
    .fwd_vh              (fwd_vh),
    .fwd_egress          (fwd_egress),
    .fwd_broadcast       (fwd_broadcast),
    .fwd_np              (fwd_np),
    .trap_push           (trap_push),
    .ur_push             (ur_push),
    .pick_hdr            (pick_hdr),
    .pick_vh             (pick_vh),
    .pick_is_cfg         (pick_is_cfg),
    .ev_drop             (ev_drop),
    .ev_ur               (ev_ur),
    .ev_mse              (ev_mse)
  );

  assign leave_stage3 = trap_push | ur_push;

  // ==========================================================================
  // Stages 4 and 5: tag swap and output buffer
  // ==========================================================================

  vhe_req_rewrite u_rewrite (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (fwd_valid),
    .in_hdr       (fwd_hdr),
    .in_vh        (fwd_vh),
    .in_egress    (fwd_egress),
    .in_broadcast (fwd_broadcast),
    .in_np        (fwd_np),
    .stage4_ready (stage4_ready),
    .tag_avail    (tag_avail),
    .tag_next     (tag_next),
    .tag_take     (tag_take),
    .tag_word     (tag_word),
    .phys_rid     (phys_rid),
    .freq_valid   (freq_valid),
    .freq_ready   (freq_ready),
    .freq_hdr     (freq_hdr),
    .freq_sb      (freq_sb)
  );

  // ==========================================================================
  // Bus-map jobs and window-op completion
  // ==========================================================================

  typedef enum logic [1:0] {
    JOB_IDLE,
    JOB_VERIFY,
    JOB_CHECK,
    JOB_WAIT
  } job_state_t;

  job_state_t  job_state;
  logic        job_winop;
  logic [15:0] job_old_bus;
  logic        job_differs;
  logic        job_changed;
  logic        job_commit;
  logic        job_finish;

  assign job_pending = bmap_busy | (job_state != JOB_IDLE) | (s2_op & s2_job_capable);
  assign job_differs = (bmap_job_new != {bmap_job_old, job_old_bus});
  assign job_changed = job_commit & job_differs;
  assign job_finish  = ((job_state == JOB_CHECK) & ~bmap_busy & ~job_changed) | ((job_state == JOB_WAIT) & bmap_done);

  // A trapped write that starts a job holds its completion until bmap_done
  assign job_wait = ((job_state == JOB_VERIFY) & job_changed & ~partial_abort)
                  | ((job_state == JOB_CHECK) & job_changed)
                  | ((job_state == JOB_WAIT) & ~bmap_done);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      job_state      <= JOB_IDLE;
      job_winop      <= 1'b0;
      bmap_job_valid <= 1'b0;
      win_op_done    <= 1'b0;
    end else begin
      bmap_job_valid <= 1'b0;
      win_op_done    <= (s2_winop & ~s2_winop_write) | (job_finish & job_winop);
      case (job_state)
        JOB_IDLE: begin
          if (s2_op && s2_job_capable) begin
            job_state <= JOB_VERIFY;
            job_winop <= s2_winop;
          end
        end
        // The shadow check of a partial write is known one cycle later
        JOB_VERIFY: begin
          job_state <= JOB_CHECK;
        end
        JOB_CHECK: begin
          if (!bmap_busy) begin
            if (job_changed) begin
              bmap_job_valid <= 1'b1;
              job_state      <= JOB_WAIT;
            end else begin
              job_state <= JOB_IDLE;
            end
          end
        end
        default: begin
          if (bmap_done) begin
            job_state <= JOB_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (job_state == JOB_VERIFY) begin
      job_commit <= job_commit & ~partial_abort;
    end
    if (s2_op && s2_job_capable) begin
      job_commit   <= s2_winop | window_forward;
      bmap_job_vh  <= s2_vh;
      bmap_job_old <= {old_entry.present, old_entry.phys_count, old_entry.phys_base};
      job_old_bus  <= {old_entry.subordinate, old_entry.secondary};
      bmap_job_new <= {new_entry.present, new_entry.phys_count, new_entry.phys_base,
                       new_entry.subordinate, new_entry.secondary};
    end
    if (s2_winop) begin
      win_op_port_rd <= {new_entry.phys_count, new_entry.phys_base, 3'b000,
                         new_entry.present, new_entry.egress};
      win_op_bus_rd  <= {fwd_word[0][127:120], 7'd0, new_entry.mse,
                         new_entry.subordinate, new_entry.secondary};
    end
  end

endmodule
