// ============================================================================
// vhe_pick.sv : stage 3 vDSP pick, bus remap and broadcast
// ============================================================================

module vhe_pick
  import vhe_pkg::*;
(
  input  logic                               clk,
  input  logic                               core_rst_n,
  input  logic                               scan_en,
  input  logic                               in_valid,
  input  logic [127:0]                       in_hdr,
  input  logic [5:0]                         in_vh,
  input  logic                               in_mem,
  input  logic                               in_cfg0,
  input  logic                               in_cfg1,
  input  logic                               in_msg,
  input  logic                               in_np,
  input  logic                               in_bridge_hit,
  input  logic                               in_usp_bus,
  input  logic [NUM_VDSP-1:0]                in_mem_hit,
  input  logic [NUM_VDSP-1:0]                in_pref_hit,
  input  logic [NUM_VDSP-1:0]                in_mse,
  input  logic [NUM_VDSP-1:0]                in_bus_hit,
  input  logic [NUM_VDSP-1:0]                in_bus_in_range,
  input  logic [NUM_VDSP-1:0]                in_bus_at_secondary,
  input  logic [NUM_VDSP-1:0]                in_present,
  input  logic [NUM_VDSP-1:0][7:0]           in_remap_delta,
  input  logic [NUM_VDSP-1:0][3:0]           in_egress,
  output logic                               launch_ok,
  output logic                               cfg_launch_ok,
  input  logic                               stage4_ready,
  input  logic                               trap_full,
  output logic                               fwd_valid,
  output logic [127:0]                       fwd_hdr,
  output logic [5:0]                         fwd_vh,
  output logic [3:0]                         fwd_egress,
  output logic                               fwd_broadcast,
  output logic                               fwd_np,
  output logic                               trap_push,
  output logic                               ur_push,
  output logic [127:0]                       pick_hdr,
  output logic [5:0]                         pick_vh,
  output logic                               pick_is_cfg,
  output logic                               ev_drop,
  output logic                               ev_ur,
  output logic                               ev_mse
);

  typedef struct packed {
    logic [127:0]              hdr;
    logic [5:0]                vh;
    logic                      mem;
    logic                      cfg0;
    logic                      cfg1;
    logic                      msg;
    logic                      np;
    logic                      bridge_hit;
    logic                      usp_bus;
    logic [NUM_VDSP-1:0]       bus_hit;
    logic [NUM_VDSP-1:0]       bus_in_range;
    logic [NUM_VDSP-1:0]       bus_at_secondary;
    logic [NUM_VDSP-1:0]       present;
    logic [NUM_VDSP-1:0][7:0]  remap_delta;
    logic [NUM_VDSP-1:0][3:0]  egress;
  } stage_t;

  // ==========================================================================
  // Stage 3 registers with two spare entries
  // ==========================================================================

  // Stage 2 results exist only in the cycle after the macro read, so they
  // always land here, in a spare entry when the main entry is held. Two
  // spares let stage 1 decide its launch from flops alone at full rate.
  stage_t               in_stage;
  stage_t               pick_main;
  stage_t               pick_spare0;
  stage_t               pick_spare1;
  logic                 main_valid;
  logic [1:0]           spare_count;
  logic                 main_leave;
  logic                 out_free;

  // Per-vDSP window hits and mse, kept apart for the revision B pick
  logic [NUM_VDSP-1:0]  pick_mem_hit;
  logic [NUM_VDSP-1:0]  pick_pref_hit;
  logic [NUM_VDSP-1:0]  pick_mse;
  logic [NUM_VDSP-1:0]  spare0_mem_hit;
  logic [NUM_VDSP-1:0]  spare0_pref_hit;
  logic [NUM_VDSP-1:0]  spare0_mse;
  logic [NUM_VDSP-1:0]  spare1_mem_hit;
  logic [NUM_VDSP-1:0]  spare1_pref_hit;
  logic [NUM_VDSP-1:0]  spare1_mse;

  assign in_stage.hdr              = in_hdr;
  assign in_stage.vh               = in_vh;
  assign in_stage.mem              = in_mem;
  assign in_stage.cfg0             = in_cfg0;
  assign in_stage.cfg1             = in_cfg1;
  assign in_stage.msg              = in_msg;
  assign in_stage.np               = in_np;
  assign in_stage.bridge_hit       = in_bridge_hit;
  assign in_stage.usp_bus          = in_usp_bus;
  assign in_stage.bus_hit          = in_bus_hit;
  assign in_stage.bus_in_range     = in_bus_in_range;
  assign in_stage.bus_at_secondary = in_bus_at_secondary;
  assign in_stage.present          = in_present;
  assign in_stage.remap_delta      = in_remap_delta;
  assign in_stage.egress           = in_egress;

  // Launch permits: a configuration access must land in the empty main entry
  assign out_free      = ~main_valid | main_leave;
  assign launch_ok     = (3'(main_valid) + 3'(spare_count) + 3'(in_valid)) <= 3'd2;
  assign cfg_launch_ok = ~main_valid & (spare_count == 2'd0) & ~in_valid;

  assert property (@(posedge clk) disable iff (!core_rst_n) !(in_valid && !out_free && spare_count == 2'd2));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      main_valid  <= 1'b0;
      spare_count <= '0;
    end else if (out_free) begin
      main_valid  <= (spare_count != 2'd0) | in_valid;
      spare_count <= (spare_count == 2'd0) ? 2'd0 : spare_count - 2'd1 + 2'(in_valid);
    end else if (in_valid) begin
      spare_count <= spare_count + 2'd1;
    end
  end

  // Entry registers on gated clocks, so the hold decision drives three
  // gate enables instead of every data flop
  logic main_clk;
  logic spare0_clk;
  logic spare1_clk;

  vhe_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (out_free),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  vhe_clock_gate u_spare0_gate (
    .clk       (clk),
    .enable    (out_free | (spare_count == 2'd0)),
    .scan_en   (scan_en),
    .gated_clk (spare0_clk)
  );

  vhe_clock_gate u_spare1_gate (
    .clk       (clk),
    .enable    (out_free | (spare_count == 2'd1)),
    .scan_en   (scan_en),
    .gated_clk (spare1_clk)
  );

  always_ff @(posedge main_clk) begin
    if (spare_count != 2'd0) begin
      pick_main     <= pick_spare0;
      pick_mem_hit  <= spare0_mem_hit;
      pick_pref_hit <= spare0_pref_hit;
      pick_mse      <= spare0_mse;
    end else begin
      pick_main     <= in_stage;
      pick_mem_hit  <= in_mem_hit;
      pick_pref_hit <= in_pref_hit;
      pick_mse      <= in_mse;
    end
  end

  always_ff @(posedge spare0_clk) begin
    if (spare_count == 2'd2) begin
      pick_spare0     <= pick_spare1;
      spare0_mem_hit  <= spare1_mem_hit;
      spare0_pref_hit <= spare1_pref_hit;
      spare0_mse      <= spare1_mse;
    end else begin
      pick_spare0     <= in_stage;
      spare0_mem_hit  <= in_mem_hit;
      spare0_pref_hit <= in_pref_hit;
      spare0_mse      <= in_mse;
    end
  end

  always_ff @(posedge spare1_clk) begin
    pick_spare1     <= in_stage;
    spare1_mem_hit  <= in_mem_hit;
    spare1_pref_hit <= in_pref_hit;
    spare1_mse      <= in_mse;
  end

  // ==========================================================================
  // Pick
  // ==========================================================================

  logic [2:0]          routing;
  logic                mem_route;
  logic                cfg_forward;
  logic                msg_id;
  logic                msg_broadcast;
  logic [NUM_VDSP-1:0] broadcast_sent;
  logic [NUM_VDSP-1:0] broadcast_left;
  logic [NUM_VDSP-1:0] pick_window_hit;
  logic [NUM_VDSP-1:0] bus_first;
  logic [NUM_VDSP-1:0] pick_bus_route;
  logic [NUM_VDSP-1:0] candidates;
  logic [NUM_VDSP-1:0] chosen;
  logic                forward;
  logic                unrouted;
  logic                drop;
  logic                broadcast_more;
  logic                chosen_mse;
  logic                at_secondary;
  logic [7:0]          remap_delta;
  logic [7:0]          remap_bus;

  assign routing       = pick_main.hdr[26:24];
  assign mem_route     = pick_main.mem | (pick_main.msg & (routing == 3'b001));
  assign msg_id        = pick_main.msg & (routing == 3'b010);
  assign msg_broadcast = pick_main.msg & (routing == 3'b011);
  assign cfg_forward   = pick_main.cfg1 & ~pick_main.usp_bus;

  assign pick_window_hit = pick_mem_hit | pick_pref_hit;
  assign broadcast_left  = pick_main.present & ~broadcast_sent;

  // The lowest bus hit decides. If its physical range misses the bus, the
  // request is unrouted.
  assign bus_first      = pick_main.bus_hit & (~pick_main.bus_hit + 1'b1);
  assign pick_bus_route = bus_first & pick_main.bus_in_range;

  always_comb begin
    if (mem_route) begin
      candidates = pick_window_hit;
    end else if (msg_broadcast) begin
      candidates = broadcast_left;
    end else if (cfg_forward | msg_id) begin
      candidates = pick_bus_route;
    end else begin
      candidates = '0;
    end
  end

  // Lowest candidate wins
  assign chosen = candidates & (~candidates + 1'b1);

  assign forward        = |candidates;
  assign unrouted       = ~forward & ~pick_main.bridge_hit;
  assign drop           = unrouted & ~pick_main.np;
  assign broadcast_more = msg_broadcast & (|(broadcast_left & ~chosen));
  assign chosen_mse     = |(chosen & pick_mse);
  assign at_secondary   = |(chosen & pick_main.bus_at_secondary);

  always_comb begin
    fwd_egress  = '0;
    remap_delta = '0;
    for (int d = 0; d < NUM_VDSP; d++) begin
      fwd_egress  = fwd_egress  | ({4{chosen[d]}} & pick_main.egress[d]);
      remap_delta = remap_delta | ({8{chosen[d]}} & pick_main.remap_delta[d]);
    end
  end

  // Physical bus = phys_base + (bus - secondary)
  assign remap_bus = pick_main.hdr[95:88] + remap_delta;

  // ==========================================================================
  // Hand-off to stage 4 and the completion queue
  // ==========================================================================

  assign fwd_valid = main_valid & forward & stage4_ready;
  assign trap_push = main_valid & pick_main.bridge_hit & ~trap_full;
  assign ur_push   = main_valid & unrouted & pick_main.np & ~trap_full;

  assign main_leave = (fwd_valid & ~broadcast_more) | trap_push | ur_push | (main_valid & drop);

  always_comb begin
    fwd_hdr = pick_main.hdr;
    if (cfg_forward | msg_id) begin
      fwd_hdr[95:88] = remap_bus;
    end
    if (cfg_forward & at_secondary) begin
      fwd_hdr[24] = 1'b0;
    end
  end

  assign fwd_vh        = pick_main.vh;
  assign fwd_broadcast = msg_broadcast;
  assign fwd_np        = pick_main.np;
  assign pick_hdr      = pick_main.hdr;
  assign pick_vh       = pick_main.vh;
  assign pick_is_cfg   = pick_main.cfg0 | pick_main.cfg1;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      broadcast_sent <= '0;
    end else if (main_leave) begin
      broadcast_sent <= '0;
    end else if (fwd_valid) begin
      broadcast_sent <= broadcast_sent | chosen;
    end
  end

  // ==========================================================================
  // Count events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ev_drop <= 1'b0;
      ev_ur   <= 1'b0;
      ev_mse  <= 1'b0;
    end else begin
      ev_drop <= main_valid & drop;
      ev_ur   <= ur_push;
      ev_mse  <= fwd_valid & pick_main.mem & ~chosen_mse;
    end
  end

endmodule
