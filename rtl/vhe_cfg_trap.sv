// ============================================================================
// vhe_cfg_trap.sv : shadow macros, bridge decode and built completions
// ============================================================================

module vhe_cfg_trap
  import vhe_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         sweep_write,
  input  logic [10:0]  sweep_addr,
  input  logic         read_issue,
  input  logic [1:0]   read_macro,
  input  logic [10:0]  read_word,
  input  logic         cfg_valid,
  input  logic         cfg0,
  input  logic         cfg1,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] cfg_hdr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         slot_valid,
  input  logic         shadow_read_done,
  input  logic [1:0]   shadow_macro,
  input  logic [10:0]  shadow_word,
  input  logic         job_capable,
  input  logic [7:0]   usp_secondary,
  input  logic         dev_present,
  output logic         bridge_hit,
  output logic         usp_bus,
  output logic         window_forward,
  output logic         partial_abort,
  input  logic         trap_push,
  input  logic         ur_push,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] pick_hdr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]   pick_vh,
  input  logic         pick_is_cfg,
  input  logic         job_wait,
  input  logic         bmap_done,
  output logic         trap_full,
  output logic         trap_cpl_valid,
  input  logic         trap_cpl_ready,
  output logic [127:0] trap_cpl_hdr,
  output logic [5:0]   trap_cpl_vh,
  input  logic [31:0]  bridge_id,
  input  logic [31:0]  ecc_inject_data,
  input  logic [6:0]   ecc_inject_check,
  input  logic         ecc_inject_armed,
  output logic         ecc_inject_used,
  output logic         ev_ecc_corr,
  output logic         ev_ecc_uncorr
);

  localparam int NUM_SHADOW_MACROS = (NUM_VH * NUM_BRIDGES * 8 + 2047) / 2048;
  localparam int QUEUE_DEPTH       = 2;

  logic [NUM_SHADOW_MACROS-1:0][38:0] ram_rdata;
  logic [38:0]  shadow_data;
  logic [31:0]  corrected;
  logic         error_single;
  logic         error_double;

  logic [7:0]   bus;
  logic [4:0]   device;
  logic [2:0]   function_number;
  logic [3:0]   byte_enable;
  logic         is_write;
  logic         partial_write;

  logic         trap_first;
  logic [31:0]  trap_data;
  logic         trap_single;
  logic         trap_double;
  logic         trap_read_used;
  logic         trap_store;
  logic         trap_partial;
  logic         trap_job;
  logic [9:0]   trap_dw;
  logic [1:0]   store_macro;
  logic [10:0]  store_word;
  logic         trap_abort;
  logic         store_now;
  logic [31:0]  merged_dw;
  logic [6:0]   store_check;
  logic [38:0]  store_wdata;

  // ==========================================================================
  // Shadow macros
  // ==========================================================================

  // The store lands at the edge that ends the first stage 3 cycle, and
  // configuration accesses are spaced four cycles apart, so it never meets
  // the read of the next access
  assign store_now = trap_first & trap_store & ~(trap_partial & trap_double);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      merged_dw[8*i +: 8] = pick_hdr[32+i] ? pick_hdr[96+8*i +: 8] : trap_data[8*i +: 8];
    end
  end

  vhe_secded_encode u_encode (
    .data  (merged_dw),
    .check (store_check)
  );

  assign store_wdata = ecc_inject_armed ? {store_check ^ ecc_inject_check, merged_dw ^ ecc_inject_data}
                                        : {store_check, merged_dw};

  for (genvar j = 0; j < NUM_SHADOW_MACROS; j++) begin : g_macro
    logic        ram_ce;
    logic        ram_we;
    logic        macro_store;
    logic [10:0] ram_addr;
    logic [38:0] ram_wdata;

    assign macro_store = store_now & (store_macro == 2'(j));
    assign ram_ce    = sweep_write | macro_store | (read_issue & (read_macro == 2'(j)));
    assign ram_we    = sweep_write | macro_store;
    assign ram_addr  = sweep_write ? sweep_addr : (macro_store ? store_word : read_word);
    assign ram_wdata = sweep_write ? '0 : store_wdata;

    vhe_shadow_ram u_ram (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (ram_wdata),
      .rdata (ram_rdata[j])
    );
  end

  // ==========================================================================
  // Stage 2: bridge decode and shadow check
  // ==========================================================================

  always_comb begin
    shadow_data = '0;
    for (int j = 0; j < NUM_SHADOW_MACROS; j++) begin
      shadow_data = shadow_data | ({39{shadow_macro == 2'(j)}} & ram_rdata[j]);
    end
  end

  vhe_secded_decode u_decode (
    .data         (shadow_data[31:0]),
    .check        (shadow_data[38:32]),
    .corrected    (corrected),
    .error_single (error_single),
    .error_double (error_double)
  );

  assign bus             = cfg_hdr[95:88];
  assign device          = cfg_hdr[87:83];
  assign function_number = cfg_hdr[82:80];
  assign byte_enable     = cfg_hdr[35:32];
  assign is_write        = cfg_hdr[30];
  assign partial_write   = (byte_enable != 4'b1111) & (byte_enable != 4'b0000);

  assign usp_bus    = cfg1 & (bus == usp_secondary) & (bus != 8'd0);
  assign bridge_hit = (cfg0 & (device == 5'd0) & (function_number == 3'd0))
                    | (usp_bus & (device < 5'(NUM_VDSP)) & (function_number == 3'd0) & dev_present);

  // The window update goes ahead on everything but the shadow check; a
  // partial write is confirmed one cycle later through partial_abort
  assign window_forward = cfg_valid & bridge_hit & is_write & slot_valid & (byte_enable != 4'b0000);
  assign partial_abort  = store_now ^ (trap_first & trap_store);

  // ==========================================================================
  // Stage 3 registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      trap_first      <= 1'b0;
      ev_ecc_corr     <= 1'b0;
      ev_ecc_uncorr   <= 1'b0;
      ecc_inject_used <= 1'b0;
    end else begin
      trap_first      <= cfg_valid;
      ev_ecc_corr     <= trap_first & trap_read_used & trap_single;
      ev_ecc_uncorr   <= trap_first & trap_read_used & trap_double;
      ecc_inject_used <= store_now & ecc_inject_armed;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      trap_data      <= corrected;
      trap_single    <= error_single;
      trap_double    <= error_double;
      trap_read_used <= bridge_hit & shadow_read_done;
      trap_store     <= window_forward;
      trap_partial   <= partial_write;
      trap_job       <= job_capable;
      trap_dw        <= cfg_hdr[75:66];
      store_macro    <= shadow_macro;
      store_word     <= shadow_word;
    end
  end

  assign trap_abort = trap_read_used & trap_double;

  // ==========================================================================
  // Completion build
  // ==========================================================================

  logic [31:0]  read_mask;
  logic [31:0]  read_template;
  logic         read_ok;
  logic [2:0]   cpl_status;
  logic [15:0]  completer_id;
  logic [31:0]  cpl_data;
  logic [127:0] cpl_hdr;

  always_comb begin
    read_mask     = 32'h0000_0000;
    read_template = 32'h0000_0000;
    case (trap_dw)
      10'd0:  read_template = bridge_id;
      10'd1:  read_mask     = 32'h0000_0006;
      10'd2:  read_template = 32'h0604_0000;
      10'd3: begin
        read_mask     = 32'h0000_00FF;
        read_template = 32'h0001_0000;
      end
      10'd6:  read_mask     = 32'h00FF_FFFF;
      10'd8:  read_mask     = 32'hFFF0_FFF0;
      10'd9: begin
        read_mask     = 32'hFFF0_FFF0;
        read_template = 32'h0001_0001;
      end
      10'd10: read_mask     = 32'h0000_FFFF;
      10'd11: read_mask     = 32'h0000_FFFF;
      10'd15: read_mask     = 32'h0000_00FF;
      default: begin
      end
    endcase
  end

  always_comb begin
    read_ok      = 1'b0;
    cpl_status   = CPL_UR;
    completer_id = pick_is_cfg ? pick_hdr[95:80] : 16'h0000;
    cpl_data     = 32'h0000_0000;
    if (trap_push) begin
      read_ok    = ~pick_hdr[30] & ~trap_abort;
      cpl_status = trap_abort ? CPL_CA : CPL_SC;
      cpl_data   = read_ok ? ((trap_data & read_mask) | read_template) : 32'h0000_0000;
    end
  end

  // Fmt, Type, T9, TC, T8, Attr[2], Attr[1:0], Length
  assign cpl_hdr[31:0]   = {read_ok ? 3'b010 : 3'b000, 5'b01010,
                            pick_hdr[23], pick_hdr[22:20], pick_hdr[19], pick_hdr[18],
                            4'b0000, pick_hdr[13:12], 2'b00, read_ok ? 10'd1 : 10'd0};
  assign cpl_hdr[63:32]  = {completer_id, cpl_status, 1'b0, 12'd4};
  assign cpl_hdr[95:64]  = {pick_hdr[63:48], pick_hdr[47:40], 8'h00};
  assign cpl_hdr[127:96] = cpl_data;

  // ==========================================================================
  // Completion queue
  // ==========================================================================

  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_DEPTH-1:0] queue_wait;
  logic [127:0]           queue_hdr [QUEUE_DEPTH];
  logic [5:0]             queue_vh  [QUEUE_DEPTH];
  logic                   write_ptr;
  logic                   read_ptr;
  logic                   push;
  logic                   pop;

  assign push      = trap_push | ur_push;
  assign pop       = trap_cpl_valid & trap_cpl_ready;
  assign trap_full = &queue_valid;

  assign trap_cpl_valid = queue_valid[read_ptr] & ~queue_wait[read_ptr];
  assign trap_cpl_hdr   = queue_hdr[read_ptr];
  assign trap_cpl_vh    = queue_vh[read_ptr];

  // A write that started a bus-map job is held back until the job is done
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      queue_valid <= '0;
      queue_wait  <= '0;
      write_ptr   <= 1'b0;
      read_ptr    <= 1'b0;
    end else begin
      if (bmap_done) begin
        queue_wait <= '0;
      end
      if (pop) begin
        queue_valid[read_ptr] <= 1'b0;
        read_ptr              <= ~read_ptr;
      end
      if (push) begin
        queue_valid[write_ptr] <= 1'b1;
        queue_wait[write_ptr]  <= trap_push & trap_job & job_wait;
        write_ptr              <= ~write_ptr;
      end
    end
  end

  // Entry registers
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] entry_hdr;
    logic [5:0]   entry_vh;

    vhe_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_ptr == 1'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_hdr <= cpl_hdr;
      entry_vh  <= pick_vh;
    end

    assign queue_hdr[i] = entry_hdr;
    assign queue_vh[i]  = entry_vh;
  end

endmodule
