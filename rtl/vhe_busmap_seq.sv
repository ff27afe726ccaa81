// ============================================================================
// vhe_busmap_seq.sv : bus map macro, sweep, range jobs and reads
// ============================================================================

module vhe_busmap_seq
  import vhe_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        sweep_done,

  input  logic        cpl_read,
  input  logic [7:0]  cpl_bus,
  output logic [14:0] read_entry,
  output logic        cpl_hold,

  input  logic        job_valid,
  input  logic [5:0]  job_vh,
  input  logic [16:0] job_old,
  input  logic [32:0] job_new,
  output logic        busy,
  output logic        done,

  input  logic        reg_read_req,
  input  logic [7:0]  reg_read_bus,
  output logic        reg_read_done
);

  typedef enum logic [1:0] {
    JOB_IDLE,
    JOB_CLEAR,
    JOB_WRITE,
    JOB_FINISH
  } job_state_t;

  job_state_t  state_q;
  logic [7:0]  sweep_addr_q;
  logic [7:0]  job_addr_q;
  logic [7:0]  remaining_q;
  logic [8:0]  host_bus_q;
  logic [5:0]  vh_q;
  logic        present_q;
  logic [7:0]  new_count_q;
  logic [7:0]  new_base_q;
  logic [7:0]  subordinate_q;
  logic [7:0]  secondary_q;
  logic        old_present_q;
  logic [7:0]  old_count_q;
  logic [7:0]  old_base_q;
  logic [2:0]  wait_q;

  logic        old_present;
  logic [7:0]  old_count;
  logic [7:0]  old_base;

  logic        sweep_want;
  logic        job_want;
  logic        read_want;
  logic        slot;
  logic        sweep_grant;
  logic        job_grant;
  logic        read_grant;
  logic        last_entry;
  logic        clear_skip;
  logic        job_step;
  logic [7:0]  new_offset;
  busmap_word_t entry;

  assign old_present = job_old[16];
  assign old_count   = job_old[15:8];
  assign old_base    = job_old[7:0];

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------

  assign sweep_want = ~sweep_done;
  assign job_want   = ((state_q == JOB_CLEAR) & ~clear_skip) | (state_q == JOB_WRITE);
  assign read_want  = reg_read_req & ~reg_read_done;
  assign slot       = ~cpl_read & (sweep_want | job_want | read_want);

  assign sweep_grant = slot & sweep_want;
  assign job_grant   = slot & ~sweep_want & job_want;
  assign read_grant  = slot & ~sweep_want & ~job_want;

  // The completion path always wins the port. After four lost cycles its
  // input is held until a slot comes free.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wait_q <= '0;
    end else if (slot || !(sweep_want || job_want || read_want)) begin
      wait_q <= '0;
    end else if (wait_q != 3'd4) begin
      wait_q <= wait_q + 3'd1;
    end
  end

  assign cpl_hold = (wait_q == 3'd4);

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sweep_addr_q <= '0;
      sweep_done   <= 1'b0;
    end else if (sweep_grant) begin
      sweep_addr_q <= sweep_addr_q + 8'd1;
      if (sweep_addr_q == 8'hFF) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Range jobs
  // --------------------------------------------------------------------------

  // The new range is written before the old one is cleared, and an old
  // entry that lies in the new range is stepped over. A completion then
  // never sees an entry cleared between its old and new mapping.
  assign new_offset = job_addr_q - new_base_q;
  assign clear_skip = (state_q == JOB_CLEAR) & (new_offset < new_count_q);
  assign job_step   = job_grant | clear_skip;
  assign last_entry = job_step & (remaining_q == 8'd1);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state_q <= JOB_IDLE;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state_q)
        JOB_IDLE: begin
          if (job_valid) begin
            if (job_new[31:24] != 8'd0) begin
              state_q <= JOB_WRITE;
            end else if (old_present && old_count != 8'd0) begin
              state_q <= JOB_CLEAR;
            end else begin
              state_q <= JOB_FINISH;
            end
          end
        end
        JOB_WRITE: begin
          if (last_entry) begin
            if (old_present_q && old_count_q != 8'd0) begin
              state_q <= JOB_CLEAR;
            end else begin
              state_q <= JOB_IDLE;
              done    <= 1'b1;
            end
          end
        end
        JOB_CLEAR: begin
          if (last_entry) begin
            state_q <= JOB_IDLE;
            done    <= 1'b1;
          end
        end
        default: begin
          state_q <= JOB_IDLE;
          done    <= 1'b1;
        end
      endcase
    end
  end

  assign busy = (state_q != JOB_IDLE);

  // Job registers
  always_ff @(posedge clk) begin
    if (state_q == JOB_IDLE && job_valid) begin
      vh_q          <= job_vh;
      present_q     <= job_new[32];
      new_count_q   <= job_new[31:24];
      new_base_q    <= job_new[23:16];
      subordinate_q <= job_new[15:8];
      secondary_q   <= job_new[7:0];
      host_bus_q    <= {1'b0, job_new[7:0]};
      old_present_q <= old_present;
      old_count_q   <= old_count;
      old_base_q    <= old_base;
      if (job_new[31:24] != 8'd0) begin
        job_addr_q  <= job_new[23:16];
        remaining_q <= job_new[31:24];
      end else begin
        job_addr_q  <= old_base;
        remaining_q <= old_count;
      end
    end else if (state_q == JOB_WRITE && last_entry) begin
      job_addr_q  <= old_base_q;
      remaining_q <= old_count_q;
    end else if (job_step) begin
      job_addr_q  <= job_addr_q + 8'd1;
      remaining_q <= remaining_q - 8'd1;
      if (state_q == JOB_WRITE) begin
        host_bus_q <= host_bus_q + 9'd1;
      end
    end
  end

  // host_bus_q is nine bits wide. A range that runs past bus 255 is never valid.
  always_comb begin
    entry          = '0;
    entry.vh       = vh_q;
    entry.host_bus = host_bus_q[7:0];
    entry.valid    = present_q & (secondary_q != 8'd0) & (host_bus_q <= {1'b0, subordinate_q});
  end

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reg_read_done <= 1'b0;
    end else begin
      reg_read_done <= read_grant;
    end
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [31:0]  ram_wdata;
  // Reserved bits of the macro word are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  busmap_word_t ram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ram_ce    = cpl_read | slot;
  assign ram_we    = sweep_grant | job_grant;
  assign ram_wdata = (sweep_grant || state_q == JOB_CLEAR) ? 32'd0 : 32'(entry);

  always_comb begin
    if (cpl_read) begin
      ram_addr = cpl_bus;
    end else if (sweep_want) begin
      ram_addr = sweep_addr_q;
    end else if (job_want) begin
      ram_addr = job_addr_q;
    end else begin
      ram_addr = reg_read_bus;
    end
  end

  vhe_busmap_ram u_busmap_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  assign read_entry = {ram_rdata.valid, ram_rdata.host_bus, ram_rdata.vh};

endmodule
