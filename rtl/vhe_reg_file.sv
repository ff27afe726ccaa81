// ============================================================================
// vhe_reg_file.sv : core-side registers, counters and access handshake
// ============================================================================

module vhe_reg_file
  import vhe_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        init_done,
  input  logic        scan_en,

  input  logic        access_req,
  input  logic        access_we,
  input  logic [13:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_ack,
  output logic [31:0] access_rdata,
  input  logic        reg_domain_rst_n,

  input  logic        tags_issued,
  input  logic        ev_drop,
  input  logic        ev_ur,
  input  logic        ev_cpl_drop,
  input  logic [2:0]  timeout_count,
  input  logic        ev_ecc_corr,
  input  logic        ev_ecc_uncorr,
  input  logic        ev_mse,

  output logic [7:0]  cpl_timeout,
  output logic [15:0] phys_rid,
  output logic [31:0] bridge_id,
  output logic [31:0] ecc_inject_data,
  output logic [6:0]  ecc_inject_check,
  output logic        ecc_inject_armed,
  input  logic        ecc_inject_used,

  output logic        win_op_valid,
  output logic        win_op_write,
  output logic [5:0]  win_op_vh,
  output logic [3:0]  win_op_vdsp,
  output logic [23:0] win_op_port,
  input  logic        win_op_accept,
  input  logic        win_op_done,
  input  logic [23:0] win_op_port_rd,
  input  logic [31:0] win_op_bus_rd,

  output logic        bmap_read_req,
  output logic [7:0]  bmap_read_bus,
  input  logic        bmap_read_done,
  input  logic [14:0] bmap_read_entry
);

  // --------------------------------------------------------------------------
  // Register map (word addresses)
  // --------------------------------------------------------------------------

  localparam logic [13:0] ADDR_ID              = 14'h000;
  localparam logic [13:0] ADDR_STATUS          = 14'h001;
  localparam logic [13:0] ADDR_CPL_TIMEOUT     = 14'h002;
  localparam logic [13:0] ADDR_PHYS_RID        = 14'h003;
  localparam logic [13:0] ADDR_BRIDGE_ID       = 14'h004;
  localparam logic [13:0] ADDR_ECC_INJECT_DATA = 14'h005;
  localparam logic [13:0] ADDR_ECC_INJECT_CTRL = 14'h006;
  localparam logic [13:0] ADDR_COUNTER_FIRST   = 14'h008;
  localparam logic [13:0] ADDR_WIN_SEL         = 14'h040;
  localparam logic [13:0] ADDR_WIN_PORT        = 14'h041;
  localparam logic [13:0] ADDR_WIN_BUS         = 14'h042;
  localparam logic [13:0] ADDR_BUSMAP_SEL      = 14'h080;
  localparam logic [13:0] ADDR_BUSMAP_DATA     = 14'h081;

  localparam int NUM_COUNTERS = 7;

  localparam logic [7:0] CPL_TIMEOUT_RESET = 8'h40;

  // --------------------------------------------------------------------------
  // Handshake synchronisers
  // --------------------------------------------------------------------------

  logic request_seen;
  logic reg_side_up;

  vhe_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (access_req),
    .q     (request_seen)
  );

  vhe_sync u_reg_reset_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (reg_domain_rst_n),
    .q     (reg_side_up)
  );

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WINDOW,
    ACCESS_BUSMAP,
    ACCESS_ACK
  } access_state_t;

  access_state_t state_q;
  logic          abandoned_q;
  logic          start;
  logic          vdsp_selected;
  logic          window_access;
  logic          busmap_access;
  logic          direct_write;
  logic          direct_read;
  logic          window_is_port_q;
  logic [5:0]    win_sel_vh;
  logic [3:0]    win_sel_vdsp;
  logic [7:0]    busmap_sel;
  logic [31:0]   read_value;
  logic          rdata_load;
  logic [31:0]   rdata_next;

  // The access fields are taken into clk flops once the request level has
  // passed its synchroniser, and decoded only from there. This keeps the
  // crossing itself a plain register load.
  logic          held_valid;
  logic          held_load;
  logic          held_we;
  logic [13:0]   held_addr;
  logic [31:0]   held_wdata;

  assign held_load = (state_q == ACCESS_IDLE) & request_seen & ~held_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      held_valid <= 1'b0;
    end else if (start || !request_seen) begin
      held_valid <= 1'b0;
    end else if (held_load) begin
      held_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (held_load) begin
      held_we    <= access_we;
      held_addr  <= access_addr;
      held_wdata <= access_wdata;
    end
  end

  // An access pending during rst_n waits here for the sweep
  assign start = (state_q == ACCESS_IDLE) & held_valid & request_seen & reg_side_up & init_done;

  assign vdsp_selected = (32'(win_sel_vdsp) < NUM_VDSP);
  assign window_access = vdsp_selected
                       & ((held_addr == ADDR_WIN_PORT) | ((held_addr == ADDR_WIN_BUS) & ~held_we));
  assign busmap_access = (held_addr == ADDR_BUSMAP_DATA) & ~held_we;
  assign direct_write  = start & held_we & ~window_access;
  assign direct_read   = start & ~held_we & ~window_access & ~busmap_access;

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  // A window or bus map access interrupted by reg_rst_n still runs to its
  // end, but without an acknowledge. A late acknowledge would otherwise
  // complete the next access.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state_q       <= ACCESS_IDLE;
      abandoned_q   <= 1'b0;
      access_ack    <= 1'b0;
      win_op_valid  <= 1'b0;
      bmap_read_req <= 1'b0;
    end else begin
      case (state_q)
        ACCESS_IDLE: begin
          abandoned_q <= 1'b0;
          if (start) begin
            if (window_access) begin
              state_q      <= ACCESS_WINDOW;
              win_op_valid <= 1'b1;
            end else if (busmap_access) begin
              state_q       <= ACCESS_BUSMAP;
              bmap_read_req <= 1'b1;
            end else begin
              state_q    <= ACCESS_ACK;
              access_ack <= 1'b1;
            end
          end
        end
        ACCESS_WINDOW: begin
          if (win_op_accept) begin
            win_op_valid <= 1'b0;
          end
          if (!reg_side_up) begin
            abandoned_q <= 1'b1;
          end
          if (win_op_done) begin
            state_q    <= (abandoned_q || !reg_side_up) ? ACCESS_IDLE : ACCESS_ACK;
            access_ack <= ~abandoned_q & reg_side_up;
          end
        end
        ACCESS_BUSMAP: begin
          if (!reg_side_up) begin
            abandoned_q <= 1'b1;
          end
          if (bmap_read_done) begin
            bmap_read_req <= 1'b0;
            state_q       <= (abandoned_q || !reg_side_up) ? ACCESS_IDLE : ACCESS_ACK;
            access_ack    <= ~abandoned_q & reg_side_up;
          end
        end
        default: begin
          if (!request_seen || !reg_side_up) begin
            state_q    <= ACCESS_IDLE;
            access_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Window operation fields stay stable until accepted
  always_ff @(posedge clk) begin
    if (start && window_access) begin
      win_op_write     <= held_we;
      win_op_vh        <= win_sel_vh;
      win_op_vdsp      <= win_sel_vdsp;
      win_op_port      <= held_wdata[23:0];
      window_is_port_q <= (held_addr == ADDR_WIN_PORT);
    end
  end

  assign bmap_read_bus = busmap_sel;

  // --------------------------------------------------------------------------
  // Small control registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cpl_timeout      <= CPL_TIMEOUT_RESET;
      ecc_inject_check <= '0;
      ecc_inject_armed <= 1'b0;
      win_sel_vh       <= '0;
      win_sel_vdsp     <= '0;
      busmap_sel       <= '0;
    end else begin
      if (direct_write && held_addr == ADDR_CPL_TIMEOUT) begin
        cpl_timeout <= held_wdata[7:0];
      end
      if (direct_write && held_addr == ADDR_ECC_INJECT_CTRL) begin
        ecc_inject_check <= held_wdata[6:0];
        ecc_inject_armed <= held_wdata[8];
      end else if (ecc_inject_used) begin
        ecc_inject_armed <= 1'b0;
      end
      if (direct_write && held_addr == ADDR_WIN_SEL) begin
        win_sel_vh   <= held_wdata[5:0];
        win_sel_vdsp <= held_wdata[11:8];
      end
      if (direct_write && held_addr == ADDR_BUSMAP_SEL) begin
        busmap_sel <= held_wdata[7:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Wide registers behind clock gates
  // --------------------------------------------------------------------------

  logic phys_rid_load;
  logic bridge_id_load;
  logic inject_data_load;
  logic phys_rid_clk;
  logic bridge_id_clk;
  logic inject_data_clk;
  logic rdata_clk;

  // The gates stay open in reset so that the synchronous reset lands
  assign phys_rid_load    = ~core_rst_n | (direct_write & (held_addr == ADDR_PHYS_RID));
  assign bridge_id_load   = ~core_rst_n | (direct_write & (held_addr == ADDR_BRIDGE_ID));
  assign inject_data_load = ~core_rst_n | (direct_write & (held_addr == ADDR_ECC_INJECT_DATA));

  vhe_clock_gate u_phys_rid_gate (
    .clk       (clk),
    .enable    (phys_rid_load),
    .scan_en   (scan_en),
    .gated_clk (phys_rid_clk)
  );

  vhe_clock_gate u_bridge_id_gate (
    .clk       (clk),
    .enable    (bridge_id_load),
    .scan_en   (scan_en),
    .gated_clk (bridge_id_clk)
  );

  vhe_clock_gate u_inject_data_gate (
    .clk       (clk),
    .enable    (inject_data_load),
    .scan_en   (scan_en),
    .gated_clk (inject_data_clk)
  );

  vhe_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (rdata_load),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge phys_rid_clk) begin
    if (!core_rst_n) begin
      phys_rid <= '0;
    end else begin
      phys_rid <= held_wdata[15:0];
    end
  end

  always_ff @(posedge bridge_id_clk) begin
    if (!core_rst_n) begin
      bridge_id <= '0;
    end else begin
      bridge_id <= held_wdata;
    end
  end

  always_ff @(posedge inject_data_clk) begin
    if (!core_rst_n) begin
      ecc_inject_data <= '0;
    end else begin
      ecc_inject_data <= held_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  logic [NUM_COUNTERS-1:0][2:0]  counter_step;
  logic [NUM_COUNTERS-1:0][15:0] counter_value;

  assign counter_step[0] = {2'b00, ev_drop};
  assign counter_step[1] = {2'b00, ev_ur};
  assign counter_step[2] = {2'b00, ev_cpl_drop};
  assign counter_step[3] = timeout_count;
  assign counter_step[4] = {2'b00, ev_ecc_corr};
  assign counter_step[5] = {2'b00, ev_ecc_uncorr};
  assign counter_step[6] = {2'b00, ev_mse};

  for (genvar k = 0; k < NUM_COUNTERS; k++) begin : g_counter

    logic        clear;
    logic        enable;
    logic        gated_clk;
    logic [15:0] count_q;
    logic [16:0] sum;

    assign clear  = direct_write & (held_addr == ADDR_COUNTER_FIRST + 14'(k));
    assign enable = ~core_rst_n | clear | (counter_step[k] != 3'd0);
    assign sum    = {1'b0, count_q} + {14'b0, counter_step[k]};

    vhe_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!core_rst_n || clear) begin
        count_q <= '0;
      end else if (sum[16]) begin
        count_q <= 16'hFFFF;
      end else begin
        count_q <= sum[15:0];
      end
    end

    assign counter_value[k] = count_q;

  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_comb begin
    read_value = '0;
    case (held_addr)
      ADDR_ID:              read_value = {16'h5648, 8'(NUM_VDSP), REVISION};
      ADDR_STATUS:          read_value = {30'b0, tags_issued, init_done};
      ADDR_CPL_TIMEOUT:     read_value = {24'b0, cpl_timeout};
      ADDR_PHYS_RID:        read_value = {16'b0, phys_rid};
      ADDR_BRIDGE_ID:       read_value = bridge_id;
      ADDR_ECC_INJECT_DATA: read_value = ecc_inject_data;
      ADDR_ECC_INJECT_CTRL: read_value = {23'b0, ecc_inject_armed, 1'b0, ecc_inject_check};
      ADDR_WIN_SEL:         read_value = {20'b0, win_sel_vdsp, 2'b0, win_sel_vh};
      ADDR_BUSMAP_SEL:      read_value = {24'b0, busmap_sel};
      default: begin
        for (int k = 0; k < NUM_COUNTERS; k++) begin
          if (held_addr == ADDR_COUNTER_FIRST + 14'(k)) begin
            read_value = {16'b0, counter_value[k]};
          end
        end
      end
    endcase
  end

  always_comb begin
    rdata_load = direct_read;
    rdata_next = read_value;
    if (state_q == ACCESS_WINDOW && win_op_done) begin
      rdata_load = 1'b1;
      rdata_next = window_is_port_q ? {8'b0, win_op_port_rd} : win_op_bus_rd;
    end else if (state_q == ACCESS_BUSMAP && bmap_read_done) begin
      rdata_load = 1'b1;
      rdata_next = {15'b0, bmap_read_entry[14:6], 2'b00, bmap_read_entry[5:0]};
    end
  end

  // access_rdata is read on reg_clk only while access_ack is high
  always_ff @(posedge rdata_clk) begin
    access_rdata <= rdata_next;
  end

endmodule
