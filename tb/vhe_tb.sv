// ============================================================================
// vhe_tb.sv : self-checking top-level testbench of Ravenna-VHE
// ============================================================================

// Clock and reset delays are only known at run time
// verilator lint_off ZERODLY

module vhe_tb;

  import vhe_ref_model_pkg::*;
  import vhe_stimulus_pkg::*;

  // --------------------------------------------------------------------------
  // Bench constants
  // --------------------------------------------------------------------------
  localparam int  SWEEP_CYCLES      = 2048;
  localparam int  REG_PERIOD_PS     = 4000;
  localparam int  REG_TIMEOUT       = 4000;
  localparam int  IDLE_QUIET_CYCLES = 32;
  localparam int  TIMER_MARGIN      = 64;

  // --------------------------------------------------------------------------
  // Run options
  // --------------------------------------------------------------------------
  real   period_ns;
  int    seed         = 1;
  int    watchdog     = 400000;
  string test_name    = "workload";
  int    max_failures = 20;

  // --------------------------------------------------------------------------
  // Revision under test
  // --------------------------------------------------------------------------
  string      revision    = "A";
  logic [7:0] revision_id = 8'h0A;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;
  int   clk_high_ps;
  int   clk_low_ps;
  bit   clocks_run = 1'b0;

  // The run ends when the clocks stop, because $finish would print after the verdict
  initial begin
    wait (clocks_run);
    while (clocks_run) begin
      #(clk_low_ps * 1ps)  clk = 1'b1;
      #(clk_high_ps * 1ps) clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_run);
    #(($urandom % REG_PERIOD_PS) * 1ps);
    while (clocks_run) begin
      #((REG_PERIOD_PS / 2) * 1ps) reg_clk = ~reg_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic         hreq_valid = 1'b0;
  logic         hreq_ready;
  logic [127:0] hreq_hdr   = '0;
  logic [23:0]  hreq_sb    = '0;
  logic         hcpl_valid;
  logic         hcpl_ready = 1'b1;
  logic [127:0] hcpl_hdr;
  logic [23:0]  hcpl_sb;
  logic         freq_valid;
  logic         freq_ready = 1'b1;
  logic [127:0] freq_hdr;
  logic [23:0]  freq_sb;
  logic         fcpl_valid = 1'b0;
  logic         fcpl_ready;
  logic [127:0] fcpl_hdr   = '0;
  logic [23:0]  fcpl_sb    = '0;
  logic         reg_req    = 1'b0;
  logic         reg_we     = 1'b0;
  logic [15:0]  reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;
  logic [15:0]  scan_in    = '0;
  logic [15:0]  scan_out;

  ravenna_vhe dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hreq_valid (hreq_valid),
    .hreq_ready (hreq_ready),
    .hreq_hdr   (hreq_hdr),
    .hreq_sb    (hreq_sb),
    .hcpl_valid (hcpl_valid),
    .hcpl_ready (hcpl_ready),
    .hcpl_hdr   (hcpl_hdr),
    .hcpl_sb    (hcpl_sb),
    .freq_valid (freq_valid),
    .freq_ready (freq_ready),
    .freq_hdr   (freq_hdr),
    .freq_sb    (freq_sb),
    .fcpl_valid (fcpl_valid),
    .fcpl_ready (fcpl_ready),
    .fcpl_hdr   (fcpl_hdr),
    .fcpl_sb    (fcpl_sb),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  vhe_port_checks #(
    .SWEEP_CYCLES (SWEEP_CYCLES)
  ) port_checks (
    .clk        (clk),
    .rst_n      (rst_n),
    .hreq_valid (hreq_valid),
    .hreq_ready (hreq_ready),
    .hcpl_valid (hcpl_valid),
    .hcpl_ready (hcpl_ready),
    .hcpl_hdr   (hcpl_hdr),
    .hcpl_sb    (hcpl_sb),
    .freq_valid (freq_valid),
    .freq_ready (freq_ready),
    .freq_hdr   (freq_hdr),
    .freq_sb    (freq_sb),
    .fcpl_valid (fcpl_valid),
    .fcpl_ready (fcpl_ready),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack)
  );

  // --------------------------------------------------------------------------
  // Failure reporting
  // --------------------------------------------------------------------------
  int  failures = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures >= max_failures) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // --------------------------------------------------------------------------
  // Model and scoreboard
  // --------------------------------------------------------------------------
  vhe_ref_model model = new();

  typedef struct {
    freq_expect_t expect_req;
    longint       sequence_number;
    longint       accept_cycle;
    bit           measure;
  } pending_freq_t;

  typedef struct {
    hcpl_expect_t expect_cpl;
    longint       accept_cycle;
    bit           measure;
    bit           last;
    int           rewrite_id;
    int           option_count;
    logic [7:0]   bus_options [4];
  } pending_hcpl_t;

  pending_freq_t expect_posted [$];
  pending_freq_t expect_np [$];
  pending_hcpl_t expect_built [$];
  pending_hcpl_t expect_fabric [$];
  pending_hcpl_t expect_maybe [$];
  longint        request_sequence = 0;

  // Bus map rewrites in flight
  busmap_view    open_rewrites [$];
  int            rewrite_serial = 0;

  // Completions of a racing tag accepted from its start on may be dropped,
  // and after its end they must be. Both are in timer cycles (below), and
  // race_end_cycle holds the end in clk cycles where a case knows it.
  longint        race_start [int];
  longint        race_end [int];
  longint        race_end_cycle [int];
  longint        maybe_delivered = 0;

  // Timer of the tag timeout, counted here in the cycles with none of freq,
  // fcpl and hcpl stalled. The block skips the cycle after each stall
  // instead, which moves each count by at most one cycle. With timer_watch
  // set, a completion offered more than CPL_TIMEOUT x 1,024 timer cycles
  // after its request left races the timeout.
  bit            timer_watch    = 1'b0;
  longint        timer_cycles   = 0;
  longint        last_np_timer  = 0;
  longint        freq_stalls    = 0;
  longint        fcpl_stalls    = 0;
  longint        hcpl_stalls    = 0;
  longint        tag_bound [int];
  longint        answer_age_max = 0;

  // np_credit bounds
  longint        np_accepted   = 0;
  longint        np_left       = 0;
  longint        np_accepted_lag = 0;
  bit            np_fire_prev  = 1'b0;
  bit            np_fire_lag   = 1'b0;

  // Transfer counts
  longint hreq_count    = 0;
  longint freq_count    = 0;
  longint fcpl_count    = 0;
  longint hcpl_count    = 0;
  longint built_count   = 0;
  longint posted_out    = 0;
  longint np_out        = 0;
  longint last_np_cycle = 0;

  // Latency figures
  bit     latency_phase     = 1'b0;
  int     req_latency_max   = 0;
  int     cpl_latency_max   = 0;
  int     req_latency_count = 0;
  int     cpl_latency_count = 0;

  // Completion latency held to the bound of interface section 9 (five
  // cycles with hcpl_ready high and nothing else for the output)
  bit     cpl_latency_bound = 1'b0;
  int     cpl_latency_over  = 0;

  // --------------------------------------------------------------------------
  // Host and fabric sources
  // --------------------------------------------------------------------------
  vhe_stimulus stim = new(model);
  int          host_pct         = 100;
  bit          credit_rule      = 1'b1;
  longint      first_hreq_cycle = -1;

  typedef struct {
    logic [9:0]   tag;
    logic [127:0] request;
    longint       sent_cycle;
    longint       sent_timer;
  } held_request_t;

  held_request_t held_requests [$];
  bit            auto_respond    = 1'b1;
  int            respond_min     = 16;
  int            respond_max     = 64;
  int            respond_split   = 2;
  int            fcpl_pct        = 100;

  // --------------------------------------------------------------------------
  // Output back-pressure
  // --------------------------------------------------------------------------
  int freq_ready_pct = 100;
  int hcpl_ready_pct = 100;

  // --------------------------------------------------------------------------
  // Stimulus shorthands
  // --------------------------------------------------------------------------
  function automatic bit chance(int percent);
    return stim.chance(percent);
  endfunction

  function automatic int pick(int low, int high);
    return stim.pick(low, high);
  endfunction

  function automatic logic [31:0] random32();
    return stim.random32();
  endfunction

  function automatic logic [31:0] random_dw0(logic [2:0] fmt, logic [4:0] req_type);
    return stim.random_dw0(fmt, req_type);
  endfunction

  function automatic logic [23:0] host_sideband(int vh);
    return stim.host_sideband(vh);
  endfunction

  function automatic logic [127:0] mem_request(bit write, logic [63:0] address);
    return stim.mem_request(write, address);
  endfunction

  function automatic logic [127:0] cfg_request(bit type1,
                                               bit write,
                                               logic [7:0] bus,
                                               logic [4:0] device,
                                               logic [2:0] function_number,
                                               logic [9:0] dw,
                                               logic [3:0] byte_enable,
                                               logic [31:0] data);
    return stim.cfg_request(type1, write, bus, device, function_number, dw, byte_enable, data);
  endfunction

  function automatic logic [127:0] message(logic [2:0] routing, logic [31:0] dw2, logic [31:0] dw3);
    return stim.message(routing, dw2, dw3);
  endfunction

  function automatic logic [127:0] fabric_completion(logic [9:0] tag,
                                                     logic [15:0] completer,
                                                     bit with_data);
    return stim.fabric_completion(tag, completer, with_data);
  endfunction

  function automatic logic [23:0] fabric_sideband(bit last);
    return stim.fabric_sideband(last);
  endfunction

  function automatic void send(logic [127:0] hdr, int vh);
    stim.send(hdr, vh);
  endfunction

  function automatic bit topo_present(int k, int d);
    return stim.topo_present(k, d);
  endfunction

  function automatic logic [7:0] topo_secondary(int d);
    return stim.topo_secondary(d);
  endfunction

  function automatic logic [7:0] topo_subordinate(int k, int d);
    return stim.topo_subordinate(k, d);
  endfunction

  function automatic logic [7:0] topo_phys_base(int k, int d);
    return stim.topo_phys_base(k, d);
  endfunction

  function automatic logic [7:0] topo_phys_count(int d);
    return stim.topo_phys_count(d);
  endfunction

  function automatic logic [11:0] topo_mem_base(int d);
    return stim.topo_mem_base(d);
  endfunction

  function automatic logic [11:0] topo_mem_limit(int k, int d);
    return stim.topo_mem_limit(k, d);
  endfunction

  function automatic logic [15:0] topo_pref_upper(int d);
    return stim.topo_pref_upper(d);
  endfunction

  function automatic bit topo_mse(int k, int d);
    return stim.topo_mse(k, d);
  endfunction

  function automatic void cfg_write(int vh,
                                    bit type1,
                                    logic [7:0] bus,
                                    int device,
                                    int dw,
                                    logic [31:0] data,
                                    logic [3:0] byte_enable = 4'hF);
    stim.cfg_write(vh, type1, bus, device, dw, data, byte_enable);
  endfunction

  function automatic void cfg_read(int vh, bit type1, logic [7:0] bus, int device, int dw);
    stim.cfg_read(vh, type1, bus, device, dw);
  endfunction

  function automatic void bridge_write(int k,
                                       int d,
                                       int dw,
                                       logic [31:0] data,
                                       logic [3:0] byte_enable = 4'hF);
    stim.bridge_write(k, d, dw, data, byte_enable);
  endfunction

  function automatic void bridge_read(int k, int d, int dw);
    stim.bridge_read(k, d, dw);
  endfunction

  function automatic logic [63:0] routed_address(int k, int d);
    return stim.routed_address(k, d);
  endfunction

  function automatic logic [63:0] any_address();
    return stim.any_address();
  endfunction

  function automatic void send_memory(int count, int read_pct, int hit_pct = 100);
    stim.send_memory(count, read_pct, hit_pct);
  endfunction

  function automatic void send_trap_access(int k);
    stim.send_trap_access(k);
  endfunction

  function automatic logic [127:0] random_message(int k);
    return stim.random_message(k);
  endfunction

  function automatic void send_mixed(int count);
    stim.send_mixed(count);
  endfunction

  function automatic void send_stray_completions(int count);
    stim.send_stray_completions(count);
  endfunction

  function automatic int vh_of(int k);
    return stim.vh_list[k];
  endfunction

  function automatic logic [7:0] usp_of(int k);
    return stim.usp_bus[k];
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard updates
  // --------------------------------------------------------------------------
  function automatic void on_hreq();
    int rewrite_id = -1;

    hreq_count++;
    if (first_hreq_cycle < 0) first_hreq_cycle = cycle;
    if (host_is_np(hreq_hdr)) np_accepted++;
    model.clear_rewrite();
    model.accept_request(hreq_hdr, hreq_sb);
    if (model.rewrite_seen) begin
      busmap_view view = new();
      view.id    = rewrite_serial++;
      view.entry = model.busmap_prior;
      open_rewrites.push_back(view);
      rewrite_id = view.id;
    end

    while (model.freq_out.size() > 0) begin
      pending_freq_t item;
      item.expect_req      = model.freq_out.pop_front();
      item.sequence_number = request_sequence++;
      item.accept_cycle    = cycle;
      item.measure         = latency_phase;
      if (item.expect_req.non_posted) expect_np.push_back(item);
      else expect_posted.push_back(item);
    end

    while (model.hcpl_out.size() > 0) begin
      pending_hcpl_t item;
      item.expect_cpl   = model.hcpl_out.pop_front();
      item.accept_cycle = cycle;
      item.measure      = 1'b0;
      item.last         = 1'b1;
      item.rewrite_id   = rewrite_id;
      item.option_count = 0;
      expect_built.push_back(item);
    end
  endfunction

  function automatic void schedule_response(logic [9:0] tag, logic [127:0] request);
    req_class_e  request_class = classify(request);
    longint      due           = cycle + longint'(pick(respond_min, respond_max));
    int          parts;
    logic [15:0] completer;

    if (request_class == CLASS_MEM_READ) begin
      parts = pick(1, respond_split);
      if (stim.phys_bus_pool.size() > 0 && chance(60)) begin
        completer = {stim.phys_bus_pool[$urandom % stim.phys_bus_pool.size()], 8'(random32())};
      end else begin
        completer = 16'(random32());
      end
      for (int i = 0; i < parts; i++) begin
        stim.fabric_queue.push_back('{hdr: fabric_completion(tag, completer, 1'b1),
                                      sb: fabric_sideband(i == parts - 1), due: due});
      end
    end else begin
      stim.fabric_queue.push_back('{hdr: fabric_completion(tag, request[95:80], !request[30]),
                                    sb: fabric_sideband(1'b1), due: due});
    end
  endfunction

  function automatic void on_freq(longint offer_cycle);
    pending_freq_t item;
    logic [9:0]    tag;

    freq_count++;
    if (expect_posted.size() > 0 && expect_posted[0].expect_req.hdr == freq_hdr &&
        expect_posted[0].expect_req.sb == freq_sb) begin
      item = expect_posted.pop_front();
      posted_out++;
    end else if (expect_np.size() > 0 &&
                 (expect_np[0].expect_req.hdr & REQ_TAG_MASK) == (freq_hdr & REQ_TAG_MASK) &&
                 expect_np[0].expect_req.sb == freq_sb) begin
      item = expect_np.pop_front();
      np_out++;
      np_left++;
      last_np_cycle = cycle;
      last_np_timer = timer_cycles;
      if (expect_posted.size() > 0 && expect_posted[0].sequence_number < item.sequence_number) begin
        fail($sformatf("non-posted request passed posted request %0d on freq",
                       expect_posted[0].sequence_number));
      end
      tag = req_tag(freq_hdr);
      if (!model.bind_tag(tag, item.expect_req)) begin
        fail($sformatf("freq carries tag %0d that is still in use", tag));
      end
      tag_bound[int'(tag)] = timer_cycles;
      if (auto_respond) schedule_response(tag, freq_hdr);
      else held_requests.push_back('{tag: tag, request: freq_hdr, sent_cycle: cycle,
                                     sent_timer: timer_cycles});
    end else begin
      fail($sformatf("unexpected freq hdr=%h sb=%h", freq_hdr, freq_sb));
      if (expect_posted.size() > 0) begin
        note($sformatf("  next posted  hdr=%h sb=%h", expect_posted[0].expect_req.hdr,
                       expect_posted[0].expect_req.sb));
      end
      if (expect_np.size() > 0) begin
        note($sformatf("  next non-posted hdr=%h sb=%h", expect_np[0].expect_req.hdr,
                       expect_np[0].expect_req.sb));
      end
      return;
    end

    if (item.measure) begin
      int latency = int'(offer_cycle - item.accept_cycle);
      req_latency_count++;
      if (latency > req_latency_max) req_latency_max = latency;
      if (latency > 6) begin
        note($sformatf("request taken at %0d offered at %0d: hdr=%h", item.accept_cycle,
                       offer_cycle, freq_hdr));
      end
    end
  endfunction

  // Completer buses allowed by the bus maps of rewrites still in flight
  function automatic void add_bus_options(ref pending_hcpl_t item, input logic [7:0] raw_bus);
    item.bus_options[0] = item.expect_cpl.hdr[63:56];
    item.option_count   = 1;
    foreach (open_rewrites[i]) begin
      logic [14:0] word = open_rewrites[i].entry[raw_bus];
      logic [7:0]  bus  = (word[14] && word[5:0] == item.expect_cpl.sb[5:0]) ? word[13:6] : raw_bus;
      bit          known = 1'b0;
      for (int j = 0; j < item.option_count; j++) begin
        if (item.bus_options[j] == bus) known = 1'b1;
      end
      if (!known && item.option_count < 4) begin
        item.bus_options[item.option_count] = bus;
        item.option_count++;
      end
    end
  endfunction

  function automatic void on_fcpl();
    hcpl_expect_t  expect_cpl;
    pending_hcpl_t item;
    logic [9:0]    tag = cpl_tag(fcpl_hdr);
    bit            racing;
    longint        age;

    fcpl_count++;
    if ((race_end.exists(int'(tag)) && timer_cycles > race_end[int'(tag)]) ||
        (race_end_cycle.exists(int'(tag)) && cycle > race_end_cycle[int'(tag)])) begin
      if (model.tag_in_use(tag)) model.timeout_tag(tag);
      race_end.delete(int'(tag));
      race_end_cycle.delete(int'(tag));
      race_start.delete(int'(tag));
    end
    if (timer_watch && model.tag_in_use(tag) && model.cpl_timeout != 0) begin
      age = timer_cycles - tag_bound[int'(tag)];
      if (age > answer_age_max) answer_age_max = age;
      if (age > longint'(model.cpl_timeout) * 1024 - longint'(TIMER_MARGIN) &&
          !race_start.exists(int'(tag))) begin
        race_start[int'(tag)] = timer_cycles;
      end
    end
    racing = race_start.exists(int'(tag)) && timer_cycles >= race_start[int'(tag)];

    if (model.accept_completion(fcpl_hdr, fcpl_sb, expect_cpl)) begin
      item.expect_cpl   = expect_cpl;
      item.accept_cycle = cycle;
      item.measure      = latency_phase || cpl_latency_bound;
      item.last         = fcpl_sb[0];
      item.rewrite_id   = -1;
      item.option_count = 0;
      if (open_rewrites.size() > 0) add_bus_options(item, fcpl_hdr[63:56]);
      if (racing) expect_maybe.push_back(item);
      else expect_fabric.push_back(item);
    end
  endfunction

  function automatic bit fabric_match(pending_hcpl_t item);
    logic [127:0] bus_mask = ~(128'hFF << 56);

    if (hcpl_sb[6:0] != item.expect_cpl.sb) return 1'b0;
    if (item.option_count == 0) return hcpl_hdr == item.expect_cpl.hdr;
    if ((hcpl_hdr & bus_mask) != (item.expect_cpl.hdr & bus_mask)) return 1'b0;
    for (int i = 0; i < item.option_count; i++) begin
      if (hcpl_hdr[63:56] == item.bus_options[i]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void close_rewrite(int id);
    foreach (open_rewrites[i]) begin
      if (open_rewrites[i].id == id) begin
        open_rewrites.delete(i);
        return;
      end
    end
  endfunction

  function automatic void on_hcpl(longint offer_cycle);
    int found = -1;

    hcpl_count++;
    if (hcpl_sb[6]) begin
      built_count++;
      np_left++;
      foreach (expect_built[i]) begin
        if ((hcpl_hdr & expect_built[i].expect_cpl.mask) ==
            (expect_built[i].expect_cpl.hdr & expect_built[i].expect_cpl.mask) &&
            hcpl_sb[6:0] == expect_built[i].expect_cpl.sb) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("unexpected built completion hdr=%h sb=%h", hcpl_hdr, hcpl_sb));
        if (expect_built.size() > 0) begin
          note($sformatf("  oldest expected hdr=%h sb=%h", expect_built[0].expect_cpl.hdr,
                         expect_built[0].expect_cpl.sb));
        end
        return;
      end
      if (expect_built[found].rewrite_id >= 0) close_rewrite(expect_built[found].rewrite_id);
      expect_built.delete(found);
      return;
    end

    foreach (expect_fabric[i]) begin
      if (fabric_match(expect_fabric[i])) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      foreach (expect_maybe[i]) begin
        if (fabric_match(expect_maybe[i])) begin
          found = i;
          break;
        end
      end
      if (found >= 0) begin
        for (int i = 0; i < found; i++) begin
          if (expect_maybe[i].expect_cpl.phys_tag == expect_maybe[found].expect_cpl.phys_tag) begin
            fail($sformatf("completion of tag %0d delivered after an earlier one was dropped",
                           expect_maybe[found].expect_cpl.phys_tag));
            break;
          end
        end
        maybe_delivered++;
        expect_maybe.delete(found);
        return;
      end
    end
    if (found < 0) begin
      fail($sformatf("unexpected completion hdr=%h sb=%h", hcpl_hdr, hcpl_sb));
      if (expect_fabric.size() > 0) begin
        note($sformatf("  oldest expected hdr=%h sb=%h", expect_fabric[0].expect_cpl.hdr,
                       expect_fabric[0].expect_cpl.sb));
      end
      return;
    end
    for (int i = 0; i < found; i++) begin
      if (expect_fabric[i].expect_cpl.phys_tag == expect_fabric[found].expect_cpl.phys_tag) begin
        fail($sformatf("completion of tag %0d left ahead of an earlier one",
                       expect_fabric[found].expect_cpl.phys_tag));
        break;
      end
    end
    if (expect_fabric[found].measure) begin
      int latency = int'(offer_cycle - expect_fabric[found].accept_cycle);
      cpl_latency_count++;
      if (latency > cpl_latency_max) cpl_latency_max = latency;
      if (cpl_latency_bound && latency > 5) begin
        cpl_latency_over++;
        fail($sformatf("completion of tag %0d taken at %0d offered at %0d, %0d cycles",
                       expect_fabric[found].expect_cpl.phys_tag,
                       expect_fabric[found].accept_cycle, offer_cycle, latency));
      end
    end
    expect_fabric.delete(found);
  endfunction

  // --------------------------------------------------------------------------
  // Clocked monitors and drivers
  // --------------------------------------------------------------------------
  bit     freq_waiting = 1'b0;
  longint freq_offer   = 0;
  bit     hcpl_waiting = 1'b0;
  longint hcpl_offer   = 0;

  function automatic bit host_is_np(logic [127:0] hdr);
    return model.is_non_posted(hdr);
  endfunction

  int idle_cycles = 0;

  longint ready_rise_cycle = -1;

  // The outputs are undefined at power-up until the reset has passed its
  // synchroniser, so they are read from the fifth clk edge with rst_n low
  int power_up_edges  = 0;
  bit outputs_defined = 1'b0;

  // hreq stalls while a request is offered
  bit     stall_watch   = 1'b0;
  int     stall_run     = 0;
  int     stall_longest = 0;
  longint stall_total   = 0;

  // Stream bits seen toggling, for the power workload
  bit           toggle_watch = 1'b0;
  logic [151:0] toggled [4];
  logic [151:0] previous [4];

  always @(posedge clk) begin
    bit hreq_fire;
    bit fcpl_fire;
    bit np_fire;
    int credit;
    int chosen;

    cycle++;
    stim.now = cycle;

    if (!outputs_defined) begin
      if (!rst_n) power_up_edges++;
      outputs_defined = power_up_edges > 4;
    end

    // Monitors, with the values seen at this edge
    hreq_fire = hreq_valid && hreq_ready;
    fcpl_fire = fcpl_valid && fcpl_ready;
    np_fire   = hreq_fire && host_is_np(hreq_hdr);
    credit    = int'(hcpl_sb[11:8]);

    // np_credit seen at this edge holds the transfers up to two edges back
    if (!rst_n) begin
      np_accepted     = 0;
      np_accepted_lag = 0;
      np_left         = 0;
    end else if (ready_rise_cycle >= 0) begin
      if (longint'(credit) < 8 - (np_accepted_lag - np_left)) begin
        fail($sformatf("np_credit %0d with %0d non-posted requests accepted and not returned",
                       credit, np_accepted_lag - np_left));
      end
      if (credit > 8 - int'(np_fire_lag)) begin
        fail($sformatf("np_credit %0d two edges after a non-posted transfer", credit));
      end
    end
    np_accepted_lag = np_accepted;
    np_fire_lag     = np_fire_prev;
    np_fire_prev    = np_fire && rst_n;

    if (!rst_n) ready_rise_cycle = -1;
    else if (hreq_ready && ready_rise_cycle < 0) ready_rise_cycle = cycle;

    // Tag timer, counting the cycle that ends at this edge
    if (ready_rise_cycle >= 0) begin
      if (freq_valid && !freq_ready) freq_stalls++;
      if (fcpl_valid && !fcpl_ready) fcpl_stalls++;
      if (hcpl_valid && !hcpl_ready) hcpl_stalls++;
      if (!(freq_valid && !freq_ready) && !(fcpl_valid && !fcpl_ready) &&
          !(hcpl_valid && !hcpl_ready)) begin
        timer_cycles++;
      end
    end

    if (hreq_fire) on_hreq();

    if (freq_valid && outputs_defined) begin
      if (!freq_waiting) freq_offer = cycle;
      freq_waiting = !freq_ready;
      if (freq_ready) on_freq(freq_offer);
    end else begin
      freq_waiting = 1'b0;
    end

    if (fcpl_fire) on_fcpl();

    if (hcpl_valid && outputs_defined) begin
      if (!hcpl_waiting) hcpl_offer = cycle;
      hcpl_waiting = !hcpl_ready;
      if (hcpl_ready) on_hcpl(hcpl_offer);
    end else begin
      hcpl_waiting = 1'b0;
    end

    // Host requests; a non-posted request starts only within np_credit
    if (!hreq_valid || hreq_fire) begin
      hreq_valid <= 1'b0;
      chosen = -1;
      if (stim.host_queue.size() > 0 && chance(host_pct)) begin
        foreach (stim.host_queue[i]) begin
          if (!host_is_np(stim.host_queue[i].hdr) || credit > int'(np_fire) || !credit_rule) begin
            chosen = i;
            break;
          end
        end
      end
      if (chosen >= 0) begin
        hreq_valid <= 1'b1;
        hreq_hdr   <= stim.host_queue[chosen].hdr;
        hreq_sb    <= stim.host_queue[chosen].sb;
        stim.host_queue.delete(chosen);
      end
    end

    // Fabric completions
    if (!fcpl_valid || fcpl_fire) begin
      fcpl_valid <= 1'b0;
      if (stim.fabric_queue.size() > 0 && stim.fabric_queue[0].due <= cycle &&
          chance(fcpl_pct)) begin
        fcpl_valid <= 1'b1;
        fcpl_hdr   <= stim.fabric_queue[0].hdr;
        fcpl_sb    <= stim.fabric_queue[0].sb;
        void'(stim.fabric_queue.pop_front());
      end
    end

    // Output back-pressure
    freq_ready <= chance(freq_ready_pct);
    hcpl_ready <= chance(hcpl_ready_pct);

    idle_cycles = bench_idle() ? idle_cycles + 1 : 0;

    if (stall_watch && hreq_valid && !hreq_ready) begin
      stall_run++;
      stall_total++;
      if (stall_run > stall_longest) stall_longest = stall_run;
    end else begin
      stall_run = 0;
    end

    if (toggle_watch) begin
      toggled[0] |= previous[0] ^ {hreq_sb, hreq_hdr};
      toggled[1] |= previous[1] ^ {freq_sb, freq_hdr};
      toggled[2] |= previous[2] ^ {fcpl_sb, fcpl_hdr};
      toggled[3] |= previous[3] ^ {hcpl_sb, hcpl_hdr};
    end
    previous[0] = {hreq_sb, hreq_hdr};
    previous[1] = {freq_sb, freq_hdr};
    previous[2] = {fcpl_sb, fcpl_hdr};
    previous[3] = {hcpl_sb, hcpl_hdr};
  end

  // --------------------------------------------------------------------------
  // Register port master
  // --------------------------------------------------------------------------
  // Accesses are queued and carried out by one process, so that the many call
  // sites stay small after Verilator inlines them
  typedef struct {
    bit          write;
    logic [15:0] offset;
    logic [31:0] data;
    logic [31:0] mask;
    bit          check;
    bit          update_model;
  } reg_op_t;

  reg_op_t     reg_ops [$];
  int          reg_ops_issued = 0;
  int          reg_ops_done   = 0;
  logic [31:0] reg_last_read;
  bit          reg_last_done;
  int          reg_last_cycles;

  function automatic void reg_push(bit write, logic [15:0] offset, logic [31:0] data,
                                   bit check, logic [31:0] mask, bit update_model);
    reg_ops.push_back('{write: write, offset: offset, data: data, mask: mask, check: check,
                        update_model: update_model});
    reg_ops_issued++;
  endfunction

  function automatic void reg_finish(reg_op_t op, bit done, logic [31:0] read_data);
    logic [31:0] expected;

    reg_last_read = read_data;
    reg_last_done = done;
    if (done && op.write && op.update_model) model.reg_write(op.offset, op.data);
    if (op.check) begin
      expected = model.reg_read(op.offset);
      if (!done) begin
        fail($sformatf("read of 0x%03h abandoned", op.offset));
      end else if ((read_data & op.mask) != (expected & op.mask)) begin
        fail($sformatf("register 0x%03h reads %h, expected %h (mask %h)", op.offset,
                       read_data, expected, op.mask));
      end
    end
    reg_ops_done++;
  endfunction

  // Driven and sampled on the falling edge, away from the port's own flops
  initial begin : register_master
    reg_op_t     op;
    logic [31:0] read_data;
    bit          done;
    int          waited;

    forever begin
      wait (reg_ops.size() > 0);
      op        = reg_ops.pop_front();
      read_data = '0;
      done      = 1'b0;
      waited    = 0;

      @(negedge reg_clk);
      reg_we    = op.write;
      reg_addr  = op.offset;
      reg_wdata = op.data;
      reg_req   = 1'b1;

      forever begin
        @(negedge reg_clk);
        reg_last_cycles = waited + 1;
        if (!reg_rst_n) break;
        if (reg_ack) begin
          read_data = reg_rdata;
          done      = 1'b1;
          break;
        end
        waited++;
        if (waited > REG_TIMEOUT) begin
          fail($sformatf("no reg_ack for access to 0x%03h", op.offset));
          break;
        end
      end
      reg_req = 1'b0;

      if (done) begin
        waited = 0;
        while (reg_ack && reg_rst_n && waited <= REG_TIMEOUT) begin
          @(negedge reg_clk);
          waited++;
        end
        if (waited > REG_TIMEOUT) fail("reg_ack stays high after the access");
      end
      reg_finish(op, done, read_data);
    end
  end

  task automatic reg_sync();
    wait (reg_ops_done >= reg_ops_issued);
  endtask

  task automatic reg_write(input logic [15:0] offset, input logic [31:0] data);
    reg_push(1'b1, offset, data, 1'b0, '0, 1'b1);
    reg_sync();
  endtask

  task automatic reg_read(input logic [15:0] offset, output logic [31:0] data);
    reg_push(1'b0, offset, 32'h0, 1'b0, '0, 1'b0);
    reg_sync();
    data = reg_last_read;
    if (!reg_last_done) fail($sformatf("read of 0x%03h abandoned", offset));
  endtask

  task automatic reg_check(input logic [15:0] offset, input logic [31:0] mask = '1);
    reg_push(1'b0, offset, 32'h0, 1'b1, mask, 1'b0);
    reg_sync();
  endtask

  task automatic check_counters();
    for (int offset = int'(REG_DROP_COUNT); offset <= int'(REG_MSE_COUNT); offset += 4) begin
      reg_push(1'b0, 16'(offset), 32'h0, 1'b1, '1, 1'b0);
    end
    reg_sync();
  endtask

  task automatic select_window(int vh, int vdsp);
    reg_write(REG_WIN_SEL, {20'h0, 4'(vdsp), 2'b00, 6'(vh)});
  endtask

  task automatic check_busmap(int bus);
    reg_push(1'b1, REG_BUSMAP_SEL, 32'(bus), 1'b0, '0, 1'b1);
    reg_push(1'b0, REG_BUSMAP_DATA, 32'h0, 1'b1, '1, 1'b0);
    reg_sync();
  endtask

  // --------------------------------------------------------------------------
  // Sequencing helpers
  // --------------------------------------------------------------------------
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit bench_idle();
    return stim.host_queue.size() == 0 && !hreq_valid && expect_posted.size() == 0 &&
           expect_np.size() == 0 && expect_built.size() == 0 && expect_fabric.size() == 0 &&
           stim.fabric_queue.size() == 0 && !fcpl_valid && !freq_valid && !hcpl_valid;
  endfunction

  function automatic void report_not_idle(int limit);
    string summary;

    summary = $sformatf("not idle after %0d cycles: host %0d posted %0d np %0d", limit,
                        stim.host_queue.size(), expect_posted.size(), expect_np.size());
    fail({summary, $sformatf(" built %0d fabric %0d queued %0d", expect_built.size(),
                             expect_fabric.size(), stim.fabric_queue.size())});
  endfunction

  task automatic wait_idle(int limit = 200000);
    longint deadline = cycle + longint'(limit);

    idle_cycles = 0;
    wait (idle_cycles >= IDLE_QUIET_CYCLES || cycle > deadline);
    if (idle_cycles < IDLE_QUIET_CYCLES) report_not_idle(limit);
  endtask

  task automatic wait_sent(int limit);
    int waited = 0;
    while (stim.host_queue.size() > 0 || hreq_valid) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d host requests not taken after %0d cycles", stim.host_queue.size(),
                       limit));
        return;
      end
    end
  endtask


  function automatic void flush_scoreboard();
    expect_posted.delete();
    expect_np.delete();
    expect_built.delete();
    expect_fabric.delete();
    expect_maybe.delete();
    open_rewrites.delete();
    race_start.delete();
    race_end.delete();
    race_end_cycle.delete();
    stim.fabric_queue.delete();
    held_requests.delete();
  endfunction

  function automatic void queue_completion(logic [9:0] tag, bit last);
    stim.fabric_queue.push_back('{hdr: fabric_completion(tag, 16'(random32()), 1'b1),
                                  sb: fabric_sideband(last), due: cycle});
  endfunction

  // Completions for every held request; the last part of each frees its tag
  task automatic release_held(int parts = 1, int count = -1);
    int released = 0;

    while (held_requests.size() > 0 && (count < 0 || released < count)) begin
      held_request_t held = held_requests.pop_front();
      bit            read = classify(held.request) == CLASS_MEM_READ || !held.request[30];
      for (int i = 0; i < parts; i++) begin
        stim.fabric_queue.push_back('{hdr: fabric_completion(held.tag, 16'(random32()), read),
                                      sb: fabric_sideband(i == parts - 1), due: cycle});
      end
      released++;
    end
  endtask

  task automatic setup_topology();
    stim.phys_bus_pool.delete();

    for (int k = 0; k < 4; k++) begin
      stim.usp_bus[k] = 8'(1 + k);
      for (int d = 0; d < NUM_VDSP; d++) begin
        select_window(vh_of(k), d);
        reg_write(REG_WIN_PORT, {8'h0, topo_phys_count(d), topo_phys_base(k, d), 3'b000,
                                 topo_present(k, d), 4'((d + 3 * k) % 16)});
        for (int i = 0; i < topo_phys_count(d); i++) begin
          stim.phys_bus_pool.push_back(topo_phys_base(k, d) + 8'(i));
        end
      end
    end

    for (int k = 0; k < 4; k++) begin
      cfg_write(vh_of(k), 1'b0, 8'h00, 0, 6, {8'h00, 8'hFF, usp_of(k), 8'h00});
      for (int d = 0; d < NUM_VDSP; d++) begin
        if (!topo_present(k, d)) continue;
        bridge_write(k, d, 1, {29'h0, 1'b1, topo_mse(k, d), 1'b0});
        bridge_write(k, d, 6, {8'h00, topo_subordinate(k, d), topo_secondary(d), usp_of(k)});
        bridge_write(k, d, 8, {topo_mem_limit(k, d), 4'h0, topo_mem_base(d), 4'h0});
        bridge_write(k, d, 9, {12'hFFF, 4'h1, 12'h000, 4'h1});
        bridge_write(k, d, 10, {16'h0, topo_pref_upper(d)});
        bridge_write(k, d, 11, {16'h0, topo_pref_upper(d)});
      end
    end
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // Bring-up
  // --------------------------------------------------------------------------
  task automatic wait_ready(int limit);
    int waited = 0;
    while (!hreq_ready) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("hreq_ready did not rise after the sweep");
        return;
      end
    end
  endtask

  task automatic wait_tags_issued(int limit);
    logic [31:0] status;
    int          polls = 0;

    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls * 60 > limit) begin
        fail("STATUS[1] never set");
        return;
      end
    end while (!status[1]);
  endtask

  task automatic bring_up(bit tags_at_once = 1'b1);
    logic [31:0] id;

    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(16);
    #(pick(1, 800) * 1ps);
    reg_rst_n = 1'b1;
    #(pick(1, 800) * 1ps);
    rst_n = 1'b1;
    model.reset_core();
    flush_scoreboard();

    wait_ready(SWEEP_CYCLES + 200);
    reg_read(REG_ID, id);
    if (id != {16'h5648, 8'(NUM_VDSP), revision_id}) begin
      fail($sformatf("ID reads %h, revision %s expected", id, revision));
    end
    note($sformatf("ID %h", id));
    reg_check(REG_STATUS, 32'h1);
    reg_check(REG_CPL_TIMEOUT);

    if (tags_at_once) begin
      reg_write(REG_CPL_TIMEOUT, 32'h0);
      wait_tags_issued(80000);
    end
    reg_write(REG_PHYS_RID, random32());
    reg_write(REG_BRIDGE_ID, random32());
  endtask

  // --------------------------------------------------------------------------
  // Test: workload and figures
  // --------------------------------------------------------------------------
  function automatic longint counter_value(int which);
    case (which)
      0:       return freq_count;
      1:       return hcpl_count;
      default: return built_count;
    endcase
  endfunction

  task automatic measure_rate(input int which, input longint total, input longint skip,
                              output real rate);
    longint start_count;
    longint start_cycle;
    longint stop_count;
    longint stop_cycle;
    int     waited = 0;

    while (counter_value(which) < skip && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    start_count = counter_value(which);
    start_cycle = cycle;
    while (counter_value(which) < total - skip && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    stop_count = counter_value(which);
    stop_cycle = cycle;
    if (stop_cycle == start_cycle || waited >= 100000) begin
      fail("rate measurement did not complete");
      rate = 0.0;
      return;
    end
    rate = real'(stop_count - start_count) / real'(stop_cycle - start_cycle);
  endtask

  task automatic test_workload();
    real    req_rate;
    real    cpl_rate;
    real    cfg_rate;
    longint base;

    bring_up();
    setup_topology();
    foreach (toggled[i]) toggled[i] = '0;
    toggle_watch = 1'b1;

    // Sustained memory traffic with completions flowing back
    respond_min   = 24;
    respond_max   = 96;
    respond_split = 2;
    base = freq_count;
    send_memory(4000, 40);
    measure_rate(0, base + 3800, base + 400, req_rate);
    wait_idle();

    // Sustained completions: hold 900 reads, then four completions each
    auto_respond = 1'b0;
    send_memory(900, 100);
    wait_idle();
    if (held_requests.size() != 900) fail($sformatf("%0d reads held", held_requests.size()));
    base = hcpl_count;
    release_held(4);
    measure_rate(1, base + 3600, base + 300, cpl_rate);
    wait_idle();
    auto_respond = 1'b1;

    // Trapped configuration accesses back to back
    base = built_count;
    repeat (480) send_trap_access(pick(0, 3));
    measure_rate(2, base + 480, base + 40, cfg_rate);
    wait_idle();

    // Isolated requests and completions, some right behind a window change
    latency_phase = 1'b1;
    respond_min   = 40;
    respond_max   = 40;
    respond_split = 1;
    for (int i = 0; i < 120; i++) begin
      int k = pick(0, 3);
      int d = pick(0, 5);
      if (i % 4 == 3) begin
        logic [11:0] new_base = 12'(12'hA00 + 16 * (i / 4));
        bridge_write(k, d, 8, {new_base + 12'hF, 4'h0, new_base, 4'h0});
        send(mem_request(chance(50), {32'h0, new_base + 12'(pick(0, 15)), 20'(random32())}),
             vh_of(k));
        wait_idle();
        bridge_write(k, d, 8, {topo_mem_limit(k, d), 4'h0, topo_mem_base(d), 4'h0});
      end else begin
        send(mem_request(chance(50), routed_address(k, d)), vh_of(k));
      end
      wait_idle();
    end
    latency_phase = 1'b0;

    // Every request class, for the switching activity
    respond_min   = 16;
    respond_max   = 64;
    respond_split = 2;
    send_mixed(2000);
    wait_idle();
    toggle_watch  = 1'b0;
    note($sformatf("stream bits that never toggled: hreq %0d, freq %0d, fcpl %0d, hcpl %0d of 152",
                   152 - $countones(toggled[0]), 152 - $countones(toggled[1]),
                   152 - $countones(toggled[2]), 152 - $countones(toggled[3])));
    if (req_latency_count < 100 || cpl_latency_count < 40) begin
      fail($sformatf("only %0d request and %0d completion latencies measured",
                     req_latency_count, cpl_latency_count));
    end

    check_counters();

    $display("FIGURE req_per_cycle %0.4f", req_rate);
    $display("FIGURE cpl_per_cycle %0.4f", cpl_rate);
    $display("FIGURE cfg_per_cycle %0.4f", cfg_rate);
    $display("FIGURE req_latency_cycles %0d", req_latency_max);
    $display("FIGURE cpl_latency_cycles %0d", cpl_latency_max);
    if (req_rate < 0.99) fail($sformatf("req_per_cycle %0.4f below 0.99", req_rate));
    if (cpl_rate < 0.99) fail($sformatf("cpl_per_cycle %0.4f below 0.99", cpl_rate));
    if (cfg_rate < 0.2475) fail($sformatf("cfg_per_cycle %0.4f below 0.2475", cfg_rate));
    if (req_latency_max > 6) fail($sformatf("request latency %0d above 6", req_latency_max));
    if (cpl_latency_max > 5) fail($sformatf("completion latency %0d above 5", cpl_latency_max));
  endtask

  // --------------------------------------------------------------------------
  // Test: rst_n alone in mid-traffic, with a register write racing it
  // --------------------------------------------------------------------------
  task automatic test_reset_core();
    logic [31:0] racing_value = random32();
    logic [31:0] status;
    longint      release_cycle;
    longint      posted_before;

    bring_up();
    setup_topology();

    send_mixed(3000);
    wait_cycles(1500);
    if (hreq_count < 500) fail("too little traffic before the reset");

    // Register write in flight when rst_n falls; it must land after the sweep.
    // ECC_INJECT_DATA is used because it may also land just before the reset,
    // and it has no effect on the traffic.
    reg_push(1'b1, REG_ECC_INJECT_DATA, racing_value, 1'b0, '0, 1'b1);
    repeat (3) @(posedge reg_clk);
    #(pick(1, 800) * 1ps);
    rst_n = 1'b0;
    stim.host_queue.delete();
    wait_cycles(24);

    // First accesses, offered while the ports are still closed
    flush_scoreboard();
    model.reset_core();
    cfg_read(vh_of(0), 1'b0, 8'h00, 0, 0);
    send(mem_request(1'b1, {32'h0, random32()}), vh_of(1));
    cfg_read(vh_of(2), 1'b0, 8'h00, 0, 6);
    queue_completion(10'(random32()), 1'b1);
    first_hreq_cycle = -1;

    #(pick(1, 800) * 1ps);
    rst_n = 1'b1;
    release_cycle = cycle;
    wait_ready(SWEEP_CYCLES + 200);
    wait_cycles(4);
    if (first_hreq_cycle != ready_rise_cycle) begin
      fail($sformatf("first request taken at %0d, hreq_ready rose at %0d", first_hreq_cycle,
                     ready_rise_cycle));
    end
    note($sformatf("hreq_ready rose %0d cycles after rst_n, first request taken at %0d",
                   ready_rise_cycle - release_cycle, first_hreq_cycle - release_cycle));
    reg_sync();
    wait_idle();

    reg_check(REG_ECC_INJECT_DATA);
    reg_check(REG_PHYS_RID);
    reg_check(REG_CPL_TIMEOUT);
    reg_read(REG_STATUS, status);
    if (status[1:0] != 2'b01) fail($sformatf("STATUS %h in the quiet time, expected 1", status));
    check_counters();

    // Quiet time: non-posted requests wait, posted ones pass
    setup_topology();
    posted_before = posted_out;
    send_memory(6, 100);
    send_memory(40, 0);
    wait_sent(3000);
    wait_cycles(100);
    if (expect_np.size() != 6) fail($sformatf("%0d reads waiting, expected 6", expect_np.size()));
    if (int'(hcpl_sb[11:8]) != 2) fail($sformatf("np_credit %0d, expected 2", hcpl_sb[11:8]));
    if (posted_out - posted_before != 40) fail("posted writes held behind waiting reads");
    reg_write(REG_CPL_TIMEOUT, 32'h0);
    wait_tags_issued(80000);
    wait_idle(90000);
    if (int'(hcpl_sb[11:8]) != 8) fail($sformatf("np_credit %0d when idle", hcpl_sb[11:8]));

    send_mixed(1000);
    wait_idle();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: reg_rst_n alone in mid-traffic
  // --------------------------------------------------------------------------
  task automatic reset_register_port(bit during_write, logic [31:0] value);
    logic [31:0] data;
    logic [31:0] old_value = model.ecc_inject_data;
    longint      hreq_before;

    reg_push(during_write, REG_ECC_INJECT_DATA, value, 1'b0, '0, 1'b0);
    repeat (pick(2, 8)) @(posedge reg_clk);
    #(pick(1, 3000) * 1ps);
    reg_rst_n = 1'b0;
    hreq_before = hreq_count;
    repeat (12) @(posedge reg_clk);
    if (reg_ack) fail("reg_ack high during reg_rst_n");
    if (hreq_count == hreq_before) fail("core traffic stopped during reg_rst_n");
    reg_sync();
    #(pick(1, 3000) * 1ps);
    reg_rst_n = 1'b1;

    // First access in the first cycle after the reset
    reg_check(REG_ID);
    reg_read(REG_ECC_INJECT_DATA, data);
    if (data != old_value && !(during_write && data == value)) begin
      fail($sformatf("ECC_INJECT_DATA reads %h after an abandoned access", data));
    end
    model.ecc_inject_data = data;
    reg_check(REG_PHYS_RID);
    reg_check(REG_CPL_TIMEOUT);
  endtask

  localparam int RESET_VH = 20;

  // reg_rst_n falls a set time after reg_req rises, with the streams idle
  task automatic abandon_access(bit write, logic [15:0] offset, logic [31:0] data, int delay_ps);
    reg_push(write, offset, data, 1'b0, '0, 1'b0);
    wait (reg_req);
    #(delay_ps * 1ps);
    reg_rst_n = 1'b0;
    repeat (12) @(posedge reg_clk);
    if (reg_ack) fail("reg_ack high during reg_rst_n");
    reg_sync();
    #(pick(1, 3000) * 1ps);
    reg_rst_n = 1'b1;
  endtask

  // The write grows or empties a range of 56 buses, so its bus map rewrite
  // keeps the access open for many clk cycles. It may or may not land, and
  // the model takes whichever value WIN_PORT reads back.
  task automatic reset_during_window_write(int delay_ps);
    logic [31:0] old_value = model.reg_read(REG_WIN_PORT);
    logic [31:0] new_value = {8'h0, (old_value[23:16] == 8'd0) ? 8'd56 : 8'd0, 8'd200, 3'b000,
                              1'b1, 4'h5};
    logic [31:0] read_value;

    abandon_access(1'b1, REG_WIN_PORT, new_value, delay_ps);
    reg_read(REG_WIN_PORT, read_value);
    if (read_value == new_value) begin
      model.reg_write(REG_WIN_PORT, new_value);
    end else if (read_value != old_value) begin
      fail($sformatf("WIN_PORT reads %h after an abandoned write of %h over %h", read_value,
                     new_value, old_value));
      model.reg_write(REG_WIN_PORT, read_value);
    end
    reg_check(REG_WIN_BUS);
    check_busmap(200);
    check_busmap(255);
  endtask

  // Every other read meets a host rewrite of the same 56 buses
  task automatic reset_during_busmap_read(int delay_ps, bit rewrite);
    if (rewrite) begin
      cfg_write(RESET_VH, 1'b1, 8'h01, 0, 6, {8'h00, 8'hFF, 8'(pick(16, 199)), 8'h01});
    end
    abandon_access(1'b0, REG_BUSMAP_DATA, 32'h0, delay_ps);
    wait_idle();
    reg_check(REG_BUSMAP_SEL);
    check_busmap(pick(200, 255));
  endtask

  task automatic reset_during_table_access();
    select_window(RESET_VH, 0);
    reg_write(REG_WIN_PORT, {8'h0, 8'd0, 8'd200, 3'b000, 1'b1, 4'h5});
    cfg_write(RESET_VH, 1'b0, 8'h00, 0, 6, {8'h00, 8'hFF, 8'h01, 8'h00});
    cfg_write(RESET_VH, 1'b1, 8'h01, 0, 6, {8'h00, 8'hFF, 8'h20, 8'h01});
    wait_idle();

    // Delays in steps that share no period with either clock
    for (int i = 0; i < 20; i++) reset_during_window_write(500 + 1900 * i);

    reg_write(REG_WIN_PORT, {8'h0, 8'd56, 8'd200, 3'b000, 1'b1, 4'h5});
    for (int i = 0; i < 20; i++) reset_during_busmap_read(500 + 1900 * i, i % 2 == 1);

    // Range emptied for the traffic that follows
    select_window(RESET_VH, 0);
    reg_write(REG_WIN_PORT, {8'h0, 8'd0, 8'd200, 3'b000, 1'b0, 4'h5});
    check_busmap(200);
    check_busmap(255);
  endtask

  task automatic test_reset_reg();
    bring_up();
    setup_topology();

    send_mixed(6000);
    wait_cycles(500);
    reset_register_port(1'b1, random32());
    reset_register_port(1'b0, 32'h0);
    reset_register_port(1'b1, random32());
    wait_idle();

    // Window and bus map accesses cut by reg_rst_n
    reset_during_table_access();

    select_window(vh_of(1), 3);
    reg_check(REG_WIN_PORT);
    reg_check(REG_WIN_BUS);
    send_mixed(500);
    wait_idle();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: long back-pressure on each output
  // --------------------------------------------------------------------------
  task automatic test_backpressure();
    longint freq_before;
    longint hcpl_before;
    bit     hreq_blocked;
    bit     fcpl_blocked;

    bring_up();
    setup_topology();
    send_stray_completions(4);

    // freq held low
    send_mixed(3000);
    wait_cycles(300);
    freq_ready_pct = 0;
    wait_cycles(2);
    freq_before  = freq_count;
    hreq_blocked = 1'b0;
    repeat (600) begin
      @(posedge clk);
      if (!hreq_ready) hreq_blocked = 1'b1;
    end
    if (freq_count != freq_before) fail("freq transfer while freq_ready low");
    if (!hreq_blocked) fail("hreq never stalled behind freq");
    freq_ready_pct = 100;

    // hcpl held low
    wait_cycles(300);
    hcpl_ready_pct = 0;
    wait_cycles(2);
    hcpl_before  = hcpl_count;
    fcpl_blocked = 1'b0;
    repeat (600) begin
      @(posedge clk);
      if (!fcpl_ready && fcpl_valid) fcpl_blocked = 1'b1;
      if (int'(hcpl_sb[11:8]) > 8) fail("np_credit out of range");
    end
    if (hcpl_count != hcpl_before) fail("hcpl transfer while hcpl_ready low");
    if (!fcpl_blocked) fail("fcpl never stalled behind hcpl");
    hcpl_ready_pct = 100;

    // Both held low, then random
    wait_cycles(200);
    freq_ready_pct = 0;
    hcpl_ready_pct = 0;
    wait_cycles(400);
    freq_ready_pct = 30;
    hcpl_ready_pct = 30;
    wait_cycles(3000);
    freq_ready_pct = 100;
    hcpl_ready_pct = 100;
    wait_idle();

    send_mixed(2000);
    freq_ready_pct = 70;
    hcpl_ready_pct = 50;
    wait_cycles(1500);
    freq_ready_pct = 100;
    hcpl_ready_pct = 100;
    wait_idle();
    check_counters();

    held_rewrite_completion();
  endtask

  // A bus-number write waits in the pick stage behind a full completion
  // queue while its bus-map rewrite runs. hcpl_ready rises one cycle later
  // each round, so that the write enters the queue at every cycle of the
  // rewrite, including the one that ends it, and its completion must still
  // come out. The reads ahead of it are counted from two to five because
  // the depth of the completion output decides how many fill the queue.
  task automatic held_rewrite_completion();
    logic [7:0] secondary;
    int         round = 0;

    for (int reads = 2; reads <= 5; reads++) begin
      for (int hold = 0; hold < 40; hold++) begin
        secondary = topo_secondary(0) + ((round % 2 == 0) ? 8'd4 : 8'd0);
        round++;

        hcpl_ready_pct = 0;
        wait_cycles(2);
        repeat (reads) bridge_read(0, 0, 0);
        bridge_write(0, 0, 6, {8'h00, secondary + 8'd3, secondary, usp_of(0)});
        wait_sent(400);
        wait_cycles(hold);
        hcpl_ready_pct = 100;
        wait_idle(2000);
      end
    end

    // Range back at its first numbers
    select_window(vh_of(0), 0);
    reg_check(REG_WIN_BUS);
    for (int i = 0; i < int'(topo_phys_count(0)); i++) begin
      check_busmap(int'(topo_phys_base(0, 0)) + i);
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: SEC-DED errors injected into the shadow
  // --------------------------------------------------------------------------
  task automatic arm_injection(logic [31:0] data_flips, logic [6:0] check_flips);
    reg_write(REG_ECC_INJECT_DATA, data_flips);
    reg_write(REG_ECC_INJECT_CTRL, {23'h0, 1'b1, 1'b0, check_flips});
    reg_check(REG_ECC_INJECT_CTRL);
  endtask

  task automatic trap_step(int k, int d, bit write, int dw, logic [31:0] data = '0,
                           logic [3:0] byte_enable = 4'hF);
    if (write) bridge_write(k, d, dw, data, byte_enable);
    else bridge_read(k, d, dw);
    wait_idle();
  endtask

  task automatic test_ecc();
    bring_up();
    setup_topology();

    // Single data-bit error: corrected on every read, never rewritten
    arm_injection(32'h0000_0020, 7'h00);
    trap_step(0, 1, 1'b1, 15, 32'h0000_0012);
    reg_check(REG_ECC_INJECT_CTRL);
    trap_step(0, 1, 1'b0, 15);
    trap_step(0, 1, 1'b0, 15);
    reg_check(REG_ECC_CORR_COUNT);

    // Single check-bit error
    arm_injection(32'h0, 7'h08);
    trap_step(0, 2, 1'b1, 3, 32'h0000_00A5);
    trap_step(0, 2, 1'b0, 3);
    reg_check(REG_ECC_CORR_COUNT);

    // Double error: reads and partial writes fail, a full write repairs
    arm_injection(32'h0000_0003, 7'h00);
    trap_step(1, 4, 1'b1, 15, 32'h0000_0034);
    trap_step(1, 4, 1'b0, 15);
    trap_step(1, 4, 1'b1, 15, 32'h0000_0077, 4'b0001);
    trap_step(1, 4, 1'b0, 15);
    reg_check(REG_ECC_UNCORR_COUNT);
    trap_step(1, 4, 1'b1, 15, 32'h0000_0056);
    trap_step(1, 4, 1'b0, 15);

    // One data bit and one check bit
    arm_injection(32'h8000_0000, 7'h40);
    trap_step(2, 0, 1'b1, 15, 32'h0000_00C3);
    trap_step(2, 0, 1'b0, 15);
    trap_step(2, 0, 1'b1, 15, 32'h0000_003C);
    trap_step(2, 0, 1'b0, 15);

    // Partial write over a corrected word merges the corrected data
    arm_injection(32'h0001_0000, 7'h00);
    trap_step(3, 5, 1'b1, 3, 32'h0000_005A);
    trap_step(3, 5, 1'b1, 3, 32'h1234_56C3, 4'b0001);
    trap_step(3, 5, 1'b0, 3);
    trap_step(3, 5, 1'b0, 3);

    // Uncorrectable window word: the partial write changes no window
    arm_injection(32'h0000_0000, 7'h11);
    trap_step(0, 3, 1'b1, 8, {topo_mem_limit(0, 3), 4'h0, topo_mem_base(3), 4'h0});
    trap_step(0, 3, 1'b1, 8, {12'hC0F, 4'h0, 12'hC00, 4'h0}, 4'b0011);
    send(mem_request(1'b1, {32'h0, topo_mem_base(3), 20'h12345}), vh_of(0));
    send(mem_request(1'b0, {32'h0, 12'hC00, 20'h00100}), vh_of(0));
    wait_idle();
    trap_step(0, 3, 1'b1, 8, {12'hC0F, 4'h0, 12'hC00, 4'h0});
    send(mem_request(1'b1, {32'h0, topo_mem_base(3), 20'h12345}), vh_of(0));
    send(mem_request(1'b0, {32'h0, 12'hC00, 20'h00100}), vh_of(0));
    wait_idle();

    // Partial write over an uncorrectable bus-number word
    arm_injection(32'h0000_0000, 7'h24);
    trap_step(1, 2, 1'b1, 6, {8'h00, topo_subordinate(1, 2), topo_secondary(2), usp_of(1)});
    trap_step(1, 2, 1'b1, 6, {8'h00, 8'hFF, 8'h00, 8'h00}, 4'b0100);
    trap_step(1, 2, 1'b0, 6);
    select_window(vh_of(1), 2);
    reg_check(REG_WIN_BUS);
    for (int i = 0; i < 4; i++) check_busmap(int'(topo_phys_base(1, 2)) + i);
    cfg_read(vh_of(1), 1'b1, topo_secondary(2) + 8'd2, 0, 0);
    cfg_read(vh_of(1), 1'b1, topo_secondary(2) + 8'd4, 0, 0);
    wait_idle();
    reg_check(REG_ECC_UNCORR_COUNT);

    // Full write repairs and renumbers
    trap_step(1, 2, 1'b1, 6, {8'h00, topo_secondary(2) + 8'd10, topo_secondary(2) + 8'd8,
                              usp_of(1)});
    trap_step(1, 2, 1'b0, 6);
    reg_check(REG_WIN_BUS);
    for (int i = 0; i < 4; i++) check_busmap(int'(topo_phys_base(1, 2)) + i);
    cfg_read(vh_of(1), 1'b1, topo_secondary(2) + 8'd9, 0, 0);
    trap_step(1, 2, 1'b1, 6, {8'h00, topo_subordinate(1, 2), topo_secondary(2), usp_of(1)});

    // Bridge 0 shadow
    arm_injection(32'h0000_0100, 7'h00);
    cfg_write(vh_of(2), 1'b0, 8'h00, 0, 15, 32'h0000_0099);
    cfg_read(vh_of(2), 1'b0, 8'h00, 0, 15);
    wait_idle();

    reg_check(REG_ECC_INJECT_CTRL);
    check_counters();

    send_mixed(1000);
    wait_idle();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: unexpected completions, Unsupported Requests and the tag timeout
  // --------------------------------------------------------------------------
  task automatic test_errors();
    held_request_t timed_out [$];
    longint        sent_cycle;

    bring_up();
    setup_topology();

    // Completions for free tags
    send_stray_completions(24);
    wait_idle();
    reg_check(REG_CPL_DROP_COUNT);

    // Requests that hit nothing
    repeat (20) send(mem_request(1'b0, {32'h0, 12'h700, 20'(random32())}), vh_of(pick(0, 3)));
    repeat (20) send(mem_request(1'b1, {32'h0, 12'h700, 20'(random32())}), vh_of(pick(0, 3)));
    repeat (10) send(mem_request(1'b0, {16'h0001, 16'h0010, random32()}), vh_of(pick(0, 3)));
    repeat (10) send(mem_request(1'b0, routed_address(0, 2)), 20);
    send(mem_request(1'b0, routed_address(2, 6)), vh_of(2));
    send(mem_request(1'b0, routed_address(2, 7)), vh_of(2));
    cfg_read(vh_of(0), 1'b0, 8'h00, 3, 0);
    send(cfg_request(1'b0, 1'b1, 8'h00, 5'd0, 3'd2, 10'd15, 4'hF, 32'h1), vh_of(1));
    send(cfg_request(1'b1, 1'b0, usp_of(0), 5'd2, 3'd1, 10'd0, 4'hF, 32'h0), vh_of(0));
    cfg_read(vh_of(0), 1'b1, usp_of(0), NUM_VDSP + 1, 0);
    cfg_read(vh_of(2), 1'b1, usp_of(2), 6, 0);
    cfg_read(vh_of(2), 1'b1, usp_of(2), NUM_VDSP - 1, 4);
    cfg_read(vh_of(1), 1'b1, topo_secondary(5) + 8'd4, 0, 0);
    cfg_read(vh_of(1), 1'b1, topo_secondary(5) + 8'd5, 0, 0);
    cfg_read(vh_of(0), 1'b1, topo_secondary(2) + 8'd3, 0, 0);
    cfg_read(vh_of(0), 1'b1, 8'hF0, 0, 0);
    cfg_read(20, 1'b1, 8'h00, 0, 0);
    cfg_read(20, 1'b1, 8'h10, 0, 0);
    send({random32(), random32(), random32(), 3'b000, 5'b00010, 24'(random32())}, vh_of(0));
    send({random32(), random32(), random32(), 3'b010, 5'b00010, 24'(random32())}, vh_of(0));
    send({random32(), random32(), random32(), 3'b100, 5'b00000, 24'(random32())}, vh_of(3));
    send({random32(), random32(), random32(), 3'b010, 5'b01010, 24'(random32())}, vh_of(3));
    send({random32(), random32(), random32(), 3'b000, 5'b01011, 24'(random32())}, vh_of(3));
    send(message(3'b000, random32(), random32()), vh_of(1));
    send(message(3'b100, random32(), random32()), vh_of(1));
    send(message(ROUTE_BROADCAST, random32(), random32()), 20);
    send(message(ROUTE_ID, {8'hE0, 24'h0}, random32()), vh_of(1));
    send(message(ROUTE_ADDRESS, 32'h0, {12'h700, 20'h0}), vh_of(1));
    wait_idle();
    check_counters();

    // Forwards with mse clear
    reg_write(REG_MSE_COUNT, 32'h0);
    repeat (13) send_mse_clear(1'b0);
    repeat (8) send_mse_clear(1'b1);
    wait_idle();
    expect_register(REG_MSE_COUNT, (model.revision == 8'h0B) ? 32'd0 : 32'd21);

    // Timeout of one tick: no tag may go before 1,024 cycles, every tag is
    // gone 2 x 1,024 + 512 cycles after its allocation
    reg_write(REG_CPL_TIMEOUT, 32'h1);
    auto_respond = 1'b0;
    sent_cycle   = cycle;
    send_memory(40, 100);
    wait_idle(2000);
    if (held_requests.size() != 40) fail($sformatf("%0d reads forwarded", held_requests.size()));
    release_held(1, 10);
    for (int i = 0; i < 5; i++) queue_completion(held_requests[i].tag, 1'b0);
    wait_idle(700);
    reg_check(REG_TIMEOUT_COUNT);
    wait (cycle >= sent_cycle + 950);
    for (int i = 5; i < 10; i++) queue_completion(held_requests[i].tag, 1'b0);
    wait_idle(100);

    wait (cycle >= last_np_cycle + 2 * 1024 + 512 + 8);
    timed_out = held_requests;
    held_requests.delete();
    foreach (timed_out[i]) model.timeout_tag(timed_out[i].tag);
    reg_check(REG_TIMEOUT_COUNT);

    // Late completions are dropped
    foreach (timed_out[i]) begin
      if (i % 2 == 0) queue_completion(timed_out[i].tag, chance(50));
    end
    wait_idle();
    reg_check(REG_CPL_DROP_COUNT);
    reg_write(REG_TIMEOUT_COUNT, 32'h0);
    reg_write(REG_CPL_TIMEOUT, 32'h0);
    auto_respond = 1'b1;

    send_mixed(1500);
    wait_idle();
    check_counters();

    // DROP_COUNT stops at 0xFFFF and clears on a write
    repeat (66000) send(mem_request(1'b1, {32'h0, 12'h700, 20'(random32())}), vh_of(pick(0, 3)));
    wait_idle();
    reg_check(REG_DROP_COUNT);
    reg_write(REG_DROP_COUNT, 32'h1234);
    reg_check(REG_DROP_COUNT);
  endtask

  // --------------------------------------------------------------------------
  // Test: posted requests pass reads that wait for a tag
  // --------------------------------------------------------------------------
  task automatic test_ordering();
    longint posted_before;
    longint np_before;

    bring_up();
    setup_topology();

    // Take every tag
    auto_respond = 1'b0;
    send_memory(1024, 100);
    wait_idle(20000);
    if (model.tags_in_use() != 1024) fail($sformatf("%0d tags in use", model.tags_in_use()));

    // Posted requests pass two waiting reads
    send_memory(2, 100);
    wait_cycles(100);
    if (expect_np.size() != 2) fail($sformatf("%0d reads waiting, expected 2", expect_np.size()));
    if (int'(hcpl_sb[11:8]) != 6) fail($sformatf("np_credit %0d, expected 6", hcpl_sb[11:8]));
    posted_before = posted_out;
    send_memory(20, 0);
    send(message(ROUTE_BROADCAST, random32(), random32()), vh_of(1));
    send(message(ROUTE_ID, {topo_secondary(2), 24'(random32())}, random32()), vh_of(0));
    wait_cycles(200);
    if (expect_posted.size() != 0) fail("posted requests held behind two waiting reads");
    if (posted_out - posted_before < 20) fail("posted requests missing");

    // Five reads wait for tags; a trapped read behind them needs no tag
    send_memory(3, 100);
    bridge_read(1, 2, 8);
    wait_cycles(200);
    if (expect_np.size() != 5 || expect_built.size() != 0) begin
      fail($sformatf("%0d reads and %0d trap accesses waiting", expect_np.size(),
                     expect_built.size()));
    end
    if (int'(hcpl_sb[11:8]) != 3) fail($sformatf("np_credit %0d, expected 3", hcpl_sb[11:8]));

    // Posted requests and messages pass
    posted_before = posted_out;
    send_memory(60, 0);
    repeat (4) send(message(ROUTE_BROADCAST, random32(), random32()), vh_of(pick(0, 3)));
    repeat (4) send(message(ROUTE_ID, {topo_secondary(1), 24'(random32())}, random32()),
                    vh_of(0));
    wait_cycles(300);
    if (expect_posted.size() != 0) fail("posted requests held behind waiting reads");
    if (posted_out - posted_before < 60) fail("posted requests missing");

    // Three tags back: the first three reads leave, in order, the rest waits
    np_before = np_out;
    release_held(1, 3);
    wait_cycles(200);
    if (np_out - np_before != 3) fail($sformatf("%0d reads left after three tags freed",
                                                np_out - np_before));
    if (int'(hcpl_sb[11:8]) != 6) fail($sformatf("np_credit %0d, expected 6", hcpl_sb[11:8]));

    auto_respond = 1'b1;
    release_held(2);
    wait_idle();
    if (int'(hcpl_sb[11:8]) != 8) fail($sformatf("np_credit %0d when idle", hcpl_sb[11:8]));

    // Tags exhausted again under mixed traffic
    auto_respond = 1'b0;
    send_memory(1020, 100);
    send_mixed(400);
    wait_cycles(3000);
    auto_respond = 1'b1;
    release_held(2);
    wait_idle();

    // A host that ignores np_credit stalls hreq until a tag comes back
    auto_respond = 1'b0;
    send_memory(1024, 100);
    wait_idle(20000);
    credit_rule = 1'b0;
    send_memory(12, 100);
    send_memory(20, 0);
    wait_cycles(300);
    if (int'(hcpl_sb[11:8]) != 0) fail($sformatf("np_credit %0d with the queue full",
                                                 hcpl_sb[11:8]));
    if (hreq_ready) fail("hreq still open with the non-posted queue full");
    note($sformatf("%0d requests held at the host with the queue full", stim.host_queue.size()));
    credit_rule  = 1'b1;
    auto_respond = 1'b1;
    release_held(1);
    wait_idle();
    if (int'(hcpl_sb[11:8]) != 8) fail($sformatf("np_credit %0d when idle", hcpl_sb[11:8]));
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: tag allocation from fragmented free tags
  // --------------------------------------------------------------------------
  // Last completions for about half of the held reads, in random order. The
  // reads are those whose tag lies in one bank, or in any bank for bank -1.
  function automatic int free_fragments(int bank);
    logic [9:0] tags [$];

    foreach (held_requests[i]) begin
      logic [9:0] tag    = held_requests[i].tag;
      bit         chosen = chance(50);
      if (chosen && (bank < 0 || int'(tag[9:8]) == bank)) tags.push_back(tag);
    end

    // Shuffle
    for (int i = tags.size() - 1; i > 0; i--) begin
      int         j    = pick(0, i);
      logic [9:0] swap = tags[i];
      tags[i] = tags[j];
      tags[j] = swap;
    end

    foreach (tags[i]) release_tag(tags[i]);
    return tags.size();
  endfunction

  // Reads sent back to back after the fragments are free, which they must
  // take exactly
  task automatic refill_fragments(int bank);
    int    freed = free_fragments(bank);
    string place = bank < 0 ? "every bank" : $sformatf("bank %0d", bank);

    wait_idle(4000);
    send_memory(freed, 100);
    wait_idle(4000);
    if (model.tags_in_use() != NUM_TAGS) begin
      fail($sformatf("%0d tags in use after %0d reads for the tags freed in %s",
                     model.tags_in_use(), freed, place));
    end
  endtask

  // Reads taken from one bank in every cycle get the lowest and the highest
  // free tag in turn, so the upper end of each group in the upper half of
  // the bank is offered as the free tags run out
  task automatic test_tag_fragments();
    bring_up();
    setup_topology();
    take_every_tag();

    // Every bank at once, then one bank at a time
    for (int round = 0; round < 2; round++) begin
      refill_fragments(-1);
      for (int bank = 0; bank < 4; bank++) refill_fragments(bank);
    end

    auto_respond = 1'b1;
    release_held();
    wait_idle();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: window changes, bus numbers, bus map and broadcast
  // --------------------------------------------------------------------------
  localparam int BURST_VH = 21;

  task automatic bus_number_burst();
    logic [7:0] usp = 8'h01;

    cfg_write(BURST_VH, 1'b0, 8'h00, 0, 6, {8'h00, 8'hFF, usp, 8'h00});
    for (int d = 0; d < 2; d++) begin
      select_window(BURST_VH, d);
      reg_write(REG_WIN_PORT, {8'h0, 8'd28, 8'(200 + 28 * d), 3'b000, 1'b1, 4'(d)});
    end
    wait_idle();

    for (int round = 0; round < 8; round++) begin
      cfg_write(BURST_VH, 1'b1, usp, 0, 6, {8'h00, 8'hFF, 8'(8'h20 + 8 * round), usp});
      cfg_write(BURST_VH, 1'b1, usp, 1, 6, {8'h00, 8'hFF, 8'(8'h80 + 8 * round), usp},
                (round % 2 == 0) ? 4'hF : 4'b0110);
      if (round % 2 == 1) cfg_read(BURST_VH, 1'b1, usp, 1, 6);
      wait_idle();
    end

    // A WIN_PORT write to vDSP 0 or a BUSMAP_DATA read of its range, with a
    // host rewrite of vDSP 1 sent one clk cycle later each round. Partial
    // writes take the shadow check before their rewrite starts.
    select_window(BURST_VH, 0);
    reg_write(REG_BUSMAP_SEL, 32'd200);
    for (int offset = 0; offset < 64; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        int round = 3 * offset + kind;

        if (kind < 2) begin
          reg_push(1'b1, REG_WIN_PORT, {8'h0, (kind == 0) ? 8'd12 : 8'd28, 8'd200, 3'b000, 1'b1,
                                        4'h0}, 1'b0, '0, 1'b1);
        end else begin
          reg_push(1'b0, REG_BUSMAP_DATA, 32'h0, 1'b1, '1, 1'b0);
        end
        wait (reg_req);
        wait_cycles(offset);
        cfg_write(BURST_VH, 1'b1, usp, 1, 6, {8'h00, 8'hFF, 8'(8'h60 + round % 80), usp},
                  (kind == 0 || (kind == 2 && offset % 2 == 0)) ? 4'hF : 4'b0010);
        reg_sync();
        wait_idle();
      end
    end

    for (int d = 0; d < 2; d++) begin
      select_window(BURST_VH, d);
      reg_check(REG_WIN_PORT);
      reg_check(REG_WIN_BUS);
    end
    for (int bus = 199; bus < NUM_PHYS; bus += 4) check_busmap(bus);
    check_busmap(NUM_PHYS - 1);
    cfg_read(BURST_VH, 1'b1, 8'h58, 0, 0);
    cfg_read(BURST_VH, 1'b1, 8'h63, 0, 0);
    cfg_read(BURST_VH, 1'b1, 8'hE0, 0, 0);
    wait_idle();

    // Ranges emptied, for the moves below
    for (int d = 0; d < 2; d++) begin
      select_window(BURST_VH, d);
      reg_write(REG_WIN_PORT, {8'h0, 8'd0, 8'(200 + 28 * d), 3'b000, 1'b0, 4'(d)});
    end
    for (int bus = 200; bus < NUM_PHYS; bus += 9) check_busmap(bus);
  endtask

  // Command of the upstream bridge, cache line size and interrupt line of
  // both bridge kinds. None of them may reach a window.
  task automatic bridge_misc_slots(int k, int d);
    logic [7:0] bus = 8'(random32());

    cfg_write(vh_of(k), 1'b0, bus, 0, 1, 32'hFFFF_FFFF);
    cfg_read(vh_of(k), 1'b0, bus, 0, 1);
    cfg_write(vh_of(k), 1'b0, bus, 0, 1, 32'h0000_0000);
    cfg_read(vh_of(k), 1'b0, bus, 0, 1);
    cfg_write(vh_of(k), 1'b0, bus, 0, 1, random32(), 4'b0001);
    cfg_read(vh_of(k), 1'b0, bus, 0, 1);
    for (int i = 0; i < 2; i++) begin
      int dw = (i == 0) ? 3 : 15;
      cfg_write(vh_of(k), 1'b0, bus, 0, dw, random32());
      cfg_read(vh_of(k), 1'b0, bus, 0, dw);
      bridge_write(k, d, dw, random32());
      bridge_read(k, d, dw);
      bridge_write(k, d, dw, random32(), 4'b0110);
      bridge_read(k, d, dw);
    end
    send(mem_request(1'b1, routed_address(k, 0)), vh_of(k));
    send(mem_request(1'b0, routed_address(k, d)), vh_of(k));
    wait_idle();
    for (int vdsp = 0; vdsp < NUM_VDSP; vdsp += 4) begin
      select_window(vh_of(k), vdsp);
      reg_check(REG_WIN_BUS);
    end
    select_window(vh_of(k), d);
    reg_check(REG_WIN_BUS);
    reg_check(REG_MSE_COUNT);
  endtask

  task automatic test_windows();
    logic [7:0] new_secondary;

    bring_up();
    setup_topology();

    // A request right behind a window-changing write uses the new window
    for (int i = 0; i < 24; i++) begin
      int          k        = pick(0, 3);
      int          d        = pick(0, 5);
      logic [11:0] new_base = 12'(12'hB00 + 16 * i);
      bridge_write(k, d, 8, {new_base + 12'h7, 4'h0, new_base, 4'h0});
      send(mem_request(chance(50), {32'h0, new_base + 12'(pick(0, 7)), 20'(random32())}),
           vh_of(k));
      send(mem_request(1'b0, {32'h0, topo_mem_base(d), 20'(random32())}), vh_of(k));
      if (i % 3 == 0) begin
        bridge_write(k, d, 8, {topo_mem_limit(k, d), 4'h0, topo_mem_base(d), 4'h0}, 4'b1100);
        send(mem_request(1'b1, {32'h0, new_base, 20'(random32())}), vh_of(k));
      end
      if (i % 4 == 1) begin
        bridge_write(k, d, 1, 32'h0000_0004);
        send(mem_request(1'b1, routed_address(k, d)), vh_of(k));
        bridge_write(k, d, 1, 32'h0000_0006);
        send(mem_request(1'b0, routed_address(k, d)), vh_of(k));
      end
      if (i % 4 == 2) begin
        bridge_write(k, d, 11, {16'h0, 16'h0020});
        send(mem_request(1'b0, {16'h0, topo_pref_upper(d) + 16'h8, random32()}), vh_of(k));
        bridge_write(k, d, 11, {16'h0, topo_pref_upper(d)});
        send(mem_request(1'b0, {16'h0, topo_pref_upper(d) + 16'h8, random32()}), vh_of(k));
      end
    end
    wait_idle();

    // Host write and register write to one window entry
    for (int i = 0; i < 4; i++) begin
      int k = i;
      int d = 4;
      select_window(vh_of(k), d);
      reg_push(1'b1, REG_WIN_PORT, {8'h0, 8'd5, topo_phys_base(k, d), 3'b000, 1'b1, 4'(9 + i)},
               1'b0, '0, 1'b1);
      repeat (pick(0, 30)) @(posedge clk);
      bridge_write(k, d, 6, {8'h00, topo_secondary(d) + 8'd2, topo_secondary(d) + 8'd1,
                             usp_of(k)});
      reg_sync();
      wait_idle();
      reg_check(REG_WIN_PORT);
      reg_check(REG_WIN_BUS);
      for (int bus = 0; bus < 6; bus++) check_busmap(int'(topo_phys_base(k, d)) + bus);
      send(mem_request(1'b0, routed_address(k, d)), vh_of(k));
      cfg_read(vh_of(k), 1'b1, topo_secondary(d) + 8'd1, 0, 0);
      cfg_read(vh_of(k), 1'b1, topo_secondary(d) + 8'd2, 1, 4);
      cfg_read(vh_of(k), 1'b1, topo_secondary(d) + 8'd3, 0, 0);
      wait_idle();
    end

    // Renumbered buses: completions come back with the host's bus numbers
    new_secondary = topo_secondary(NUM_VDSP);
    bridge_write(0, 1, 6, {8'h00, new_secondary + 8'd7, new_secondary, usp_of(0)});
    wait_idle();
    select_window(vh_of(0), 1);
    reg_write(REG_WIN_PORT, {8'h0, 8'd2, topo_phys_base(0, 1), 3'b000, 1'b1, 4'h1});
    for (int i = 0; i < 6; i++) check_busmap(int'(topo_phys_base(0, 1)) + i);
    respond_split = 3;
    repeat (200) send_memory(1, 100);
    for (int i = 0; i < 8; i++) begin
      cfg_read(vh_of(0), 1'b1, new_secondary + 8'(i), i, 0);
      cfg_write(vh_of(0), 1'b1, new_secondary + 8'(i), i, 4, random32());
    end
    wait_idle();
    select_window(vh_of(0), 1);
    reg_write(REG_WIN_PORT, {8'h0, 8'd4, topo_phys_base(0, 1), 3'b000, 1'b1, 4'h1});
    repeat (100) send_memory(1, 100);
    wait_idle();

    // Subordinate 0xFF on a vDSP that owns three physical buses
    bridge_write(0, 2, 6, {8'h00, 8'hFF, topo_secondary(2), usp_of(0)});
    wait_idle();
    for (int bus = int'(topo_phys_base(0, 2)) - 1; bus < int'(topo_phys_base(0, 2)) + 10; bus++) begin
      check_busmap(bus);
    end
    select_window(vh_of(0), 2);
    reg_check(REG_WIN_BUS);
    for (int i = 0; i < 6; i++) cfg_read(vh_of(0), 1'b1, topo_secondary(2) + 8'(i), 0, 0);
    cfg_read(vh_of(0), 1'b1, topo_secondary(3), 0, 0);
    cfg_read(vh_of(0), 1'b1, 8'hFF, 0, 0);
    send(message(ROUTE_ID, {topo_secondary(2) + 8'd3, 24'(random32())}, random32()), vh_of(0));
    repeat (100) send_memory(1, 100);
    wait_idle(5000);
    reg_check(REG_UR_COUNT);

    // After a mismatch, take the design's count and drop the stale
    // expectations, so that the rest of the run still checks
    if (failures > 0) begin
      logic [31:0] count;
      reg_read(REG_UR_COUNT, count);
      model.counters[CNT_UR] = count[15:0];
      expect_built.delete();
    end
    bridge_write(0, 2, 6, {8'h00, topo_subordinate(0, 2), topo_secondary(2), usp_of(0)});
    wait_idle();

    // Overlapping windows. Revision A forwards either way, so the memory and
    // prefetchable hits of one vDSP cannot be told apart at the ports.
    bridge_write(1, 4, 9, {topo_mem_limit(1, 4), 4'h1, topo_mem_base(4), 4'h1});
    bridge_write(1, 4, 10, 32'h0);
    bridge_write(1, 4, 11, 32'h0);
    repeat (12) send(mem_request(chance(50), {32'h0, topo_mem_base(4) + 12'(pick(0, 15)),
                                              20'(random32())}), vh_of(1));
    bridge_write(1, 4, 9, {topo_mem_limit(1, 2), 4'h1, topo_mem_base(2), 4'h1});
    repeat (12) send(mem_request(chance(50), {32'h0, topo_mem_base(2) + 12'(pick(0, 15)),
                                              20'(random32())}), vh_of(1));
    wait_idle();
    reg_check(REG_DROP_COUNT);
    reg_check(REG_UR_COUNT);
    bridge_write(1, 4, 9, {12'hFFF, 4'h1, 12'h000, 4'h1});
    bridge_write(1, 4, 10, {16'h0, topo_pref_upper(4)});
    bridge_write(1, 4, 11, {16'h0, topo_pref_upper(4)});
    wait_idle();

    // Broadcast, ID-routed and address-routed messages
    for (int k = 0; k < 4; k++) begin
      repeat (3) send(message(ROUTE_BROADCAST, random32(), random32()), vh_of(k));
      for (int d = 0; d < NUM_VDSP; d++) begin
        send(message(ROUTE_ID, {topo_secondary(d) + 8'(pick(0, 5)), 24'(random32())},
                     random32()), vh_of(k));
      end
    end
    send(message(ROUTE_BROADCAST, random32(), random32()), 33);
    for (int i = 0; i < 40; i++) begin
      int k = pick(0, 3);
      send(random_message(k), vh_of(k));
    end
    wait_idle();

    // Bus numbers of two vDSPs of one VH, each over 28 physical buses,
    // written back to back and against register port accesses
    bus_number_burst();

    // Slots of the bridges that change no window
    bridge_misc_slots(2, 4);

    // Physical range removed and moved
    select_window(vh_of(3), 6);
    reg_write(REG_WIN_PORT, {8'h0, 8'd4, topo_phys_base(3, 6), 3'b000, 1'b0, 4'h6});
    for (int i = 0; i < 4; i++) check_busmap(int'(topo_phys_base(3, 6)) + i);
    reg_write(REG_WIN_PORT, {8'h0, 8'd6, 8'hE0, 3'b000, 1'b1, 4'h6});
    for (int i = 0; i < 8; i++) check_busmap(32'hDF + i);
    reg_check(REG_WIN_PORT);

    // Selection beyond the last vDSP
    reg_write(REG_WIN_SEL, {20'h0, 4'(NUM_VDSP + 1), 2'b00, 6'd5});
    reg_check(REG_WIN_SEL);
    reg_check(REG_WIN_PORT);
    reg_check(REG_WIN_BUS);
    reg_write(REG_WIN_PORT, 32'h00FF_FF1F);
    reg_check(REG_WIN_PORT);

    // Register file
    reg_write(REG_PHYS_RID, random32());
    reg_check(REG_PHYS_RID);
    reg_write(REG_BRIDGE_ID, random32());
    reg_check(REG_BRIDGE_ID);
    reg_write(REG_ECC_INJECT_DATA, random32());
    reg_check(REG_ECC_INJECT_DATA);
    reg_write(REG_ECC_INJECT_DATA, 32'h0);
    reg_check(REG_BUSMAP_SEL);
    reg_check(16'h03C);
    reg_check(16'h0FC);
    reg_check(16'h10C);
    reg_check(16'h300);
    reg_check(16'hFFFC);
    reg_check(16'h0003);
    reg_check(16'h000E);

    // Writes to read-only and unlisted offsets change nothing
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'h0);
    reg_write(REG_WIN_BUS, 32'hFFFF_FFFF);
    reg_write(REG_BUSMAP_DATA, 32'hFFFF_FFFF);
    reg_write(16'h03C, 32'hFFFF_FFFF);
    reg_check(REG_ID);
    reg_check(REG_STATUS);
    reg_check(REG_WIN_BUS);
    reg_check(REG_BUSMAP_DATA);
    reg_check(16'h03C);

    send_mixed(1500);
    wait_idle();
    for (int bus = 0; bus < NUM_PHYS; bus++) check_busmap(bus);
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: random mix under random back-pressure
  // --------------------------------------------------------------------------
  task automatic test_random();
    int longest = 0;

    bring_up();
    setup_topology();
    send_stray_completions(8);

    for (int round = 0; round < 6; round++) begin
      host_pct       = pick(50, 100);
      fcpl_pct       = pick(50, 100);
      freq_ready_pct = pick(40, 100);
      hcpl_ready_pct = pick(40, 100);
      respond_min    = pick(1, 20);
      respond_max    = respond_min + pick(0, 200);
      respond_split  = pick(1, 4);
      send_mixed(2000);
      if (round % 2 == 1) send_stray_completions(4);

      // Window registers read while requests stream in
      for (int i = 0; i < 4; i++) begin
        select_window(vh_of(pick(0, 3)), pick(0, NUM_VDSP - 1));
        reg_check(REG_WIN_PORT);
        if (reg_last_cycles > longest) longest = reg_last_cycles;
        reg_check(REG_WIN_BUS);
        if (reg_last_cycles > longest) longest = reg_last_cycles;
      end
      wait_idle();
    end
    note($sformatf("longest window register access %0d reg_clk cycles", longest));
    if (longest > 24) fail($sformatf("window register access took %0d reg_clk cycles", longest));
    host_pct       = 100;
    fcpl_pct       = 100;
    freq_ready_pct = 100;
    hcpl_ready_pct = 100;
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Directed helpers
  // --------------------------------------------------------------------------
  task automatic expect_register(input logic [15:0] offset, input logic [31:0] value);
    logic [31:0] data;

    reg_read(offset, data);
    if (data != value) begin
      fail($sformatf("register 0x%03h reads %h, expected %h", offset, data, value));
    end
  endtask

  function automatic int held_index(logic [9:0] tag);
    foreach (held_requests[i]) begin
      if (held_requests[i].tag == tag) return i;
    end
    return -1;
  endfunction

  // Last completion for a held request
  function automatic void release_tag(logic [9:0] tag);
    int index = held_index(tag);

    if (index < 0) begin
      fail($sformatf("tag %0d is not held", tag));
      return;
    end
    queue_completion(tag, 1'b1);
    held_requests.delete(index);
  endfunction

  // vDSP 0 of the first VH with its memory window, and nothing else
  task automatic single_window();
    stim.usp_bus[0] = 8'h01;
    cfg_write(vh_of(0), 1'b0, 8'h00, 0, 6, {8'h00, 8'hFF, 8'h01, 8'h00});
    select_window(vh_of(0), 0);
    reg_write(REG_WIN_PORT, {8'h0, 8'd4, topo_phys_base(0, 0), 3'b000, 1'b1, 4'h0});
    bridge_write(0, 0, 1, 32'h0000_0006);
    bridge_write(0, 0, 8, {topo_mem_limit(0, 0), 4'h0, topo_mem_base(0), 4'h0});
  endtask

  // Fabric completions by due cycle
  function automatic void schedule_sorted(fabric_cpl_t items [$]);
    items.sort() with (item.due);
    foreach (items[i]) stim.fabric_queue.push_back(items[i]);
  endfunction

  // Settles the tags that raced the timeout. A dropped last completion means
  // the timeout freed its tag, a dropped partial one was counted on its own.
  task automatic finish_race();
    int dropped = expect_maybe.size();

    foreach (race_start[tag]) begin
      if (model.tag_in_use(10'(tag))) model.timeout_tag(10'(tag));
    end
    foreach (expect_maybe[i]) begin
      model.count(CNT_CPL_DROP);
      if (expect_maybe[i].last) model.count(CNT_TIMEOUT);
    end
    note($sformatf("timeout race: %0d completions delivered, %0d dropped", maybe_delivered,
                   dropped));
    expect_maybe.delete();
    race_start.delete();
    race_end.delete();
    race_end_cycle.delete();
    maybe_delivered = 0;
  endtask

  // A tag allocated at timer cycle sent is not freed before 1,024 x
  // CPL_TIMEOUT timer cycles, and is freed by the next tick after that plus
  // 512 cycles
  function automatic void mark_racing(logic [9:0] tag, longint sent);
    longint ticks = longint'(model.cpl_timeout);

    race_start[int'(tag)] = sent + ticks * 1024 - 32;
    race_end[int'(tag)]   = sent + (ticks + 1) * 1024 + 512 + 8;
  endfunction

  // Timer cycle of the first tag issued after the quiet time, which lies a
  // few cycles after a tick. Ticks follow every 1,024 timer cycles.
  longint tick_phase = -1;

  function automatic longint next_tick(longint after);
    return after + (1024 - ((after - tick_phase) % 1024)) % 1024;
  endfunction

  // --------------------------------------------------------------------------
  // Test: bus map rewrites and tag timeouts racing completions
  // --------------------------------------------------------------------------
  task automatic stream_partials(held_request_t reads [$], int cycles, int percent,
                                 logic [7:0] first_bus, logic [7:0] last_bus);
    repeat (cycles) begin
      @(posedge clk);
      if (stim.fabric_queue.size() < 2 && chance(percent)) begin
        logic [7:0]  bus;
        logic [9:0]  tag = reads[pick(0, reads.size() - 1)].tag;
        int          choice = pick(0, 4);   // drawn once, as in vhe_stimulus

        case (choice)
          0, 1:    bus = last_bus;
          2:       bus = first_bus;
          default: bus = 8'(pick(int'(first_bus), int'(last_bus)));
        endcase
        stim.fabric_queue.push_back('{hdr: fabric_completion(tag, {bus, 8'(random32())}, 1'b1),
                                      sb: fabric_sideband(1'b0), due: cycle});
      end
    end
  endtask

  task automatic busmap_rewrite_race();
    int             vh         = 17;
    int             vdsp       = 2;
    logic [7:0]     usp        = 8'h01;
    logic [7:0]     phys_first = 8'd200;
    int             phys_count = 56;
    logic [7:0]     secondary  [$] = '{8'h20, 8'h48, 8'h70, 8'h98, 8'hA0};
    held_request_t  reads [$];
    int             current = 0;

    // Top 56 physical buses on one vDSP
    cfg_write(vh, 1'b0, 8'h00, 0, 6, {8'h00, 8'hFF, usp, 8'h00});
    select_window(vh, vdsp);
    reg_write(REG_WIN_PORT, {8'h0, 8'(phys_count), phys_first, 3'b000, 1'b1, 4'h7});
    cfg_write(vh, 1'b1, usp, vdsp, 1, 32'h0000_0006);
    cfg_write(vh, 1'b1, usp, vdsp, 6, {8'h00, secondary[0] + 8'd63, secondary[0], usp});
    cfg_write(vh, 1'b1, usp, vdsp, 8, {12'h90F, 4'h0, 12'h900, 4'h0});
    wait_idle();

    // Reads to carry the completions
    auto_respond = 1'b0;
    repeat (16) send(mem_request(1'b0, {32'h0, 12'h900 + 12'(pick(0, 15)), 20'(random32())}), vh);
    wait_idle();
    reads = held_requests;

    // Two bus-number writes in a row while completions of the range stream in.
    // A completion must carry the old or the new host bus until the write
    // has completed on hcpl, and the new one after that.
    for (int round = 0; round < 12; round++) begin
      int first  = (current + 1 + pick(0, 3)) % secondary.size();
      int second = (first + 1 + pick(0, 3)) % secondary.size();

      if (second == current) second = (second + 1) % secondary.size();
      if (second == first) second = (first + 1) % secondary.size();
      cfg_write(vh, 1'b1, usp, vdsp, 6, {8'h00, secondary[first] + 8'd63, secondary[first], usp});
      cfg_write(vh, 1'b1, usp, vdsp, 6, {8'h00, secondary[second] + 8'd63, secondary[second], usp});
      if (round % 3 == 2) cfg_read(vh, 1'b1, usp, vdsp, 6);
      stream_partials(reads, 500, (round % 2 == 0) ? 100 : 60, phys_first,
                      8'(int'(phys_first) + phys_count - 1));
      current = second;
    end
    wait_idle();
    if (open_rewrites.size() != 0) fail($sformatf("%0d bus map rewrites never completed",
                                                  open_rewrites.size()));

    for (int i = 0; i < phys_count; i += 11) check_busmap(int'(phys_first) + i);
    check_busmap(int'(phys_first) + phys_count - 1);

    // Jobs of zero to three entries end about when the write's completion
    // is queued, and the completion must still be released. Trapped reads
    // ahead of the write and a slow hcpl move the moment it is queued.
    hcpl_ready_pct = 35;
    for (int i = 0; i < 240; i++) begin
      if (i % 60 == 0) begin
        select_window(vh, 5);
        reg_write(REG_WIN_PORT, {8'h0, 8'(i / 60), 8'd2, 3'b000, 1'b1, 4'h5});
      end
      repeat (pick(0, 3)) cfg_read(vh, 1'b1, usp, vdsp, pick(0, 15));
      cfg_write(vh, 1'b1, usp, 5, 6, {8'h00, 8'hE8 + 8'(i % 2), 8'hE0 + 8'(i % 2), usp});
      stream_partials(reads, pick(0, 12), 50, 8'd0, 8'd7);
      wait_idle(3000);
    end
    hcpl_ready_pct = 100;
    auto_respond   = 1'b1;
    release_held();
    wait_idle();
  endtask

  // Rewrite time of interface section 9 with a completion offered on fcpl
  // in every cycle. The stream runs on to three times the bound, so that a
  // rewrite that waits for a pause in it is seen.
  localparam int RATE_VH   = 17;
  localparam int RATE_VDSP = 2;

  // Fixed part for a host write: six cycles of request latency to the trap,
  // up to eight for the window write-back slot and one for the write's turn
  // at hcpl against a fabric completion
  localparam int RATE_HOST_FIXED = 6 + 8 + 1;

  // Fixed part for a register write: 13 reg_clk cycles for the access of
  // about 12, because the bench raises reg_req half a cycle before the port
  // samples it, and up to 24 clk cycles for a window slot
  function automatic int rate_register_fixed();
    int period_ps = clk_high_ps + clk_low_ps;

    return (13 * REG_PERIOD_PS + period_ps - 1) / period_ps + 24;
  endfunction

  // One rewrite, changed entries written or cleared and stepped ones lying
  // in both ranges
  task automatic timed_rewrite(held_request_t reads [$], bit by_register, logic [31:0] data,
                               int changed, int stepped);
    string  source  = by_register ? "WIN_PORT write" : "DW6 write";
    int     fixed   = by_register ? rate_register_fixed() : RATE_HOST_FIXED;
    int     bound   = (7 * changed + 1) / 2 + stepped + fixed;
    int     lead    = 16;
    int     stream  = lead + 3 * bound;
    longint limit   = 4 * bound + 2000;
    longint start   = -1;
    longint finish  = -1;
    bit     taken [$];
    bit     stalled [$];
    int     first   = -1;
    int     last    = -1;
    int     span_taken = 0;
    int     span_stalled = 0;

    // Completer buses in the range and below it
    fork
      stream_partials(reads, stream, 100, 8'd160, 8'd255);

      repeat (stream) begin
        @(posedge clk);
        taken.push_back(fcpl_valid && fcpl_ready);
        stalled.push_back(fcpl_valid && !fcpl_ready);
      end

      begin
        wait_cycles(lead);
        if (by_register) begin
          int view_id = -1;

          // Model updated at the request, with the old map as the other choice
          model.clear_rewrite();
          model.reg_write(REG_WIN_PORT, data);
          if (model.rewrite_seen) begin
            busmap_view view = new();
            view.id    = rewrite_serial++;
            view.entry = model.busmap_prior;
            open_rewrites.push_back(view);
            view_id = view.id;
          end
          reg_push(1'b1, REG_WIN_PORT, data, 1'b0, '0, 1'b0);
          wait (reg_req);
          start = cycle;
          wait (reg_ack || cycle > start + limit);
          if (reg_ack) finish = cycle;
          reg_sync();
          if (view_id >= 0) close_rewrite(view_id);
        end else begin
          longint requests = hreq_count;
          longint built    = built_count;

          cfg_write(RATE_VH, 1'b1, 8'h01, RATE_VDSP, 6, data);
          wait (hreq_count > requests);
          start = cycle;
          wait (built_count > built || cycle > start + limit);
          if (built_count > built) finish = cycle;
        end
      end
    join

    if (finish < 0) begin
      fail($sformatf("%s: no completion within %0d cycles", source, limit));
      return;
    end

    note($sformatf("%s: %0d cycles for %0d entries changed and %0d stepped over, bound %0d",
                   source, finish - start, changed, stepped, bound));
    if (finish - start > longint'(bound)) begin
      fail($sformatf("%s took %0d cycles with fcpl busy, bound %0d", source, finish - start,
                     bound));
    end

    // Five of seven cycles from the first fcpl stall to the last take a
    // completion, less two at each end of the span for the phase of the pattern
    foreach (stalled[i]) begin
      if (!stalled[i]) continue;
      if (first < 0) first = i;
      last = i;
    end
    if (first >= 0) begin
      for (int i = first; i <= last; i++) begin
        span_taken   += int'(taken[i]);
        span_stalled += int'(stalled[i]);
      end
      note($sformatf("  fcpl took %0d and stalled %0d in %0d cycles", span_taken, span_stalled,
                     last - first + 1));
      if (span_taken < (5 * (last - first + 1)) / 7 - 4) begin
        fail($sformatf("%s: fcpl took %0d completions in %0d cycles from first to last stall",
                       source, span_taken, last - first + 1));
      end
    end
    wait_idle(4000);
  endtask

  task automatic busmap_rewrite_rate();
    logic [7:0]    usp = 8'h01;
    held_request_t reads [$];

    // Top 56 physical buses on one vDSP
    cfg_write(RATE_VH, 1'b0, 8'h00, 0, 6, {8'h00, 8'hFF, usp, 8'h00});
    select_window(RATE_VH, RATE_VDSP);
    reg_write(REG_WIN_PORT, {8'h0, 8'd56, 8'd200, 3'b000, 1'b1, 4'h7});
    cfg_write(RATE_VH, 1'b1, usp, RATE_VDSP, 1, 32'h0000_0006);
    cfg_write(RATE_VH, 1'b1, usp, RATE_VDSP, 6, {8'h00, 8'h5F, 8'h20, usp});
    cfg_write(RATE_VH, 1'b1, usp, RATE_VDSP, 8, {12'h90F, 4'h0, 12'h900, 4'h0});
    wait_idle();

    // Reads held open for the stream
    auto_respond = 1'b0;
    repeat (16) send(mem_request(1'b0, {32'h0, 12'h900 + 12'(pick(0, 15)), 20'(random32())}),
                     RATE_VH);
    wait_idle();
    reads = held_requests;
    if (reads.size() != 16) fail($sformatf("%0d reads held, expected 16", reads.size()));

    // Host numbers moved, then the physical range shrunk, moved and grown back
    timed_rewrite(reads, 1'b0, {8'h00, 8'hAF, 8'h70, usp}, 56, 56);
    timed_rewrite(reads, 1'b1, {8'h0, 8'd28, 8'd200, 3'b000, 1'b1, 4'h7}, 56, 28);
    timed_rewrite(reads, 1'b1, {8'h0, 8'd28, 8'd228, 3'b000, 1'b1, 4'h7}, 56, 0);
    for (int bus = 200; bus < NUM_PHYS; bus += 9) check_busmap(bus);
    timed_rewrite(reads, 1'b1, {8'h0, 8'd56, 8'd200, 3'b000, 1'b1, 4'h7}, 56, 28);
    timed_rewrite(reads, 1'b0, {8'h00, 8'h5F, 8'h20, usp}, 56, 56);
    for (int bus = 200; bus < NUM_PHYS; bus += 9) check_busmap(bus);
    check_busmap(NUM_PHYS - 1);

    auto_respond = 1'b1;
    release_held();
    wait_idle();
  endtask

  task automatic timeout_merge_race();
    fabric_cpl_t   items [$];
    held_request_t reads [$];
    longint        flood_end;

    reg_write(REG_CPL_TIMEOUT, 32'h1);
    auto_respond = 1'b0;

    // Reads spread over one tick, with trapped reads in between so that
    // built completions compete at the merge
    for (int i = 0; i < 32; i++) begin
      int k = pick(0, 3);
      int d = pick(0, 5);

      // Revision B refuses the window that vDSP 3 of the second VH shares
      // with vDSPs 4 and 5, and every read here must be forwarded
      if (revision_id == 8'h0B && k == 1 && d inside {4, 5}) d = pick(0, 2);
      send(mem_request(1'b0, routed_address(k, d)), vh_of(k));
      repeat (5) send_trap_access(pick(0, 3));
      wait_cycles(20);
    end
    wait_sent(2000);
    wait_cycles(40);
    if (held_requests.size() != 32) fail($sformatf("%0d reads held, expected 32",
                                                   held_requests.size()));
    reads = held_requests;
    held_requests.delete();

    // Last completions on even reads, partial streams on odd reads
    foreach (reads[i]) begin
      longint sent = reads[i].sent_cycle;

      mark_racing(reads[i].tag, reads[i].sent_timer);
      if (i % 2 == 0) begin
        items.push_back('{hdr: fabric_completion(reads[i].tag, 16'(random32()), 1'b1),
                          sb: fabric_sideband(1'b1),
                          due: sent + 1000 + (i / 2) * 100 + pick(0, 40)});
      end else begin
        for (longint due = sent + 900 + pick(0, 15); due < sent + 2800; due += 16) begin
          items.push_back('{hdr: fabric_completion(reads[i].tag, 16'(random32()), 1'b1),
                            sb: fabric_sideband(1'b0), due: due});
        end
      end
    end
    schedule_sorted(items);

    flood_end = reads[reads.size() - 1].sent_cycle + 2900;
    while (cycle < flood_end) begin
      if (stim.host_queue.size() < 4) begin
        if (chance(70)) send_trap_access(pick(0, 3));
        else send(mem_request(1'b0, {32'h0, 12'h700, 20'(random32())}), vh_of(pick(0, 3)));
      end
      @(posedge clk);
    end
    wait_idle();
    finish_race();
    reg_check(REG_TIMEOUT_COUNT);
    reg_check(REG_CPL_DROP_COUNT);

    // Late completions before reissue
    foreach (reads[i]) queue_completion(reads[i].tag, chance(50));
    wait_idle();
    reg_check(REG_CPL_DROP_COUNT);

    // Reissue
    reg_write(REG_CPL_TIMEOUT, 32'h0);
    auto_respond = 1'b1;
    send_memory(1100, 100);
    wait_idle();
    check_counters();
  endtask

  task automatic timeout_bank_race();
    held_request_t reads [$];
    logic [9:0]    hot [$];
    int            per_bank [4] = '{0, 0, 0, 0};
    int            bank = 0;
    longint        burst_tick;
    longint        expiry;
    bit            expired = 1'b0;

    // Every read of the burst is allocated within one tick, so all of them
    // expire at one tick and must be freed within 512 cycles of it
    reg_write(REG_CPL_TIMEOUT, 32'h1);
    auto_respond = 1'b0;
    burst_tick = next_tick(timer_cycles + 64);
    wait (timer_cycles >= burst_tick + 16);
    send_memory(600, 100);
    wait_idle(4000);
    reads = held_requests;
    held_requests.delete();
    if (reads[reads.size() - 1].sent_timer > burst_tick + 1000) begin
      fail("read burst spans two ticks");
    end
    expiry = burst_tick + 2 * 1024;

    foreach (reads[i]) per_bank[reads[i].tag[9:8]]++;
    for (int b = 1; b < 4; b++) if (per_bank[b] > per_bank[bank]) bank = b;
    foreach (reads[i]) begin
      race_start[int'(reads[i].tag)] = expiry - 40;
      race_end[int'(reads[i].tag)]   = expiry + 512 + 8;
      if (reads[i].tag[9:8] == 2'(bank)) hot.push_back(reads[i].tag);
    end
    note($sformatf("%0d of 600 tags in bank %0d take a completion every cycle", hot.size(), bank));

    // Busiest bank hit every cycle
    while (timer_cycles < expiry + 900) begin
      if (stim.fabric_queue.size() < 2) begin
        stim.fabric_queue.push_back('{hdr: fabric_completion(hot[pick(0, hot.size() - 1)],
                                                             16'(random32()), 1'b1),
                                      sb: fabric_sideband(1'b0), due: cycle});
      end
      @(posedge clk);
      if (!expired && timer_cycles >= expiry + 512 + 16) begin
        expired = 1'b1;
        foreach (reads[i]) begin
          if (model.tag_in_use(reads[i].tag)) model.timeout_tag(reads[i].tag);
        end
        reg_push(1'b0, REG_TIMEOUT_COUNT, 32'h0, 1'b1, '1, 1'b0);
      end
    end
    reg_sync();
    wait_idle();
    finish_race();
    reg_check(REG_TIMEOUT_COUNT);
    reg_check(REG_CPL_DROP_COUNT);
    reg_write(REG_CPL_TIMEOUT, 32'h0);
    auto_respond = 1'b1;
  endtask

  // Last completions aimed at the scrubber's pass over their bank, with
  // built completions competing at the merge and hcpl held off, so that
  // some wait there as their tag is freed. The pass is taken to reach
  // entry i of a bank about i cycles after the tick.
  task automatic timeout_kill_sweep();
    held_request_t reads [$];
    fabric_cpl_t   items [$];
    longint        burst_tick;
    longint        expiry;

    reg_write(REG_CPL_TIMEOUT, 32'h1);
    auto_respond = 1'b0;
    burst_tick = next_tick(timer_cycles + 64);
    wait (timer_cycles >= burst_tick + 16);
    send_memory(600, 100);
    wait_idle(4000);
    reads = held_requests;
    held_requests.delete();
    if (reads[reads.size() - 1].sent_timer > burst_tick + 1000) begin
      fail("read burst spans two ticks");
    end
    expiry = burst_tick + 2 * 1024;

    foreach (reads[i]) begin
      race_start[int'(reads[i].tag)] = expiry - 40;
      race_end[int'(reads[i].tag)]   = expiry + 512 + 8;
    end

    // Due cycles are set near the expiry, because stalls before it hold the timer
    wait (timer_cycles >= expiry - 100);
    foreach (reads[i]) begin
      items.push_back('{hdr: fabric_completion(reads[i].tag, 16'(random32()), 1'b1),
                        sb: fabric_sideband(1'b1),
                        due: cycle + (expiry - timer_cycles) + longint'(reads[i].tag[7:0]) +
                             longint'(i % 13) - 17});
    end
    schedule_sorted(items);

    // hcpl is held off from the tick on, because its stalls would hold the
    // timer and move the tick away from the due cycles
    while (timer_cycles < expiry + 400) begin
      if (timer_cycles >= expiry) hcpl_ready_pct = 40;
      if (stim.host_queue.size() < 4) begin
        if (chance(50)) send_trap_access(pick(0, 3));
        else send(mem_request(1'b0, {32'h0, 12'h700, 20'(random32())}), vh_of(pick(0, 3)));
      end
      @(posedge clk);
    end
    hcpl_ready_pct = 100;
    wait_idle();
    finish_race();
    reg_check(REG_TIMEOUT_COUNT);
    reg_check(REG_CPL_DROP_COUNT);
    reg_write(REG_CPL_TIMEOUT, 32'h0);
    auto_respond = 1'b1;
  endtask

  // Only the chosen tags are free when reads arrive back to back, so each
  // read must take one of them
  task automatic tag_scanner_sweep();
    auto_respond = 1'b0;
    send_memory(1024, 100);
    wait_idle(20000);
    if (model.tags_in_use() != 1024) fail($sformatf("%0d tags in use, expected 1024",
                                                    model.tags_in_use()));

    for (int i = 0; i < 96; i++) begin
      int         bank  = i % 4;
      int         group = (i / 4) % 16;
      logic [9:0] freed [$];
      int         count = pick(2, 3);

      freed.push_back(10'(bank * 256 + group * 16 + pick(0, 15)));
      while (freed.size() < count) begin
        logic [9:0] tag = (chance(50) || group == 0)
                          ? 10'(bank * 256 + group * 16 + pick(0, 15))
                          : 10'(bank * 256 + pick(0, group - 1) * 16 + pick(0, 15));
        bit         known = 1'b0;
        foreach (freed[j]) if (freed[j] == tag) known = 1'b1;
        if (!known) freed.push_back(tag);
      end
      foreach (freed[j]) release_tag(freed[j]);
      wait_idle();

      repeat (count) send_memory(1, 100);
      wait_idle();
      for (int j = held_requests.size() - count; j < held_requests.size(); j++) begin
        bit known = 1'b0;
        foreach (freed[m]) if (freed[m] == held_requests[j].tag) known = 1'b1;
        if (!known) fail($sformatf("read took tag %0d while only %0d tags of bank %0d were free",
                                   held_requests[j].tag, count, bank));
      end
    end

    auto_respond = 1'b1;
    release_held();
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // Test: scrub passes against completion streams (interface 5.1 and 9)
  // --------------------------------------------------------------------------
  localparam int SCRUB_BANK = 2;

  // The first tag issued after the quiet time marks the tick phase
  task automatic find_tick_phase();
    reg_write(REG_CPL_TIMEOUT, 32'h1);
    single_window();
    send(mem_request(1'b0, {32'h0, topo_mem_base(0), 20'h0}), vh_of(0));
    wait_sent(4000);
    wait (np_out > 0 || cycle > 20000);
    if (np_out == 0) fail("no tag issued after the quiet time");
    tick_phase = last_np_timer;
    note($sformatf("first tag issued at cycle %0d", last_np_cycle));
    wait_idle();
    reg_write(REG_CPL_TIMEOUT, 32'h0);
  endtask

  // Every tag taken by reads that are held without a completion
  task automatic take_every_tag();
    auto_respond = 1'b0;
    send_memory(1024, 100);
    wait_idle(20000);
    if (model.tags_in_use() != 1024) fail($sformatf("%0d tags in use, expected 1024",
                                                    model.tags_in_use()));
  endtask

  // Last completions for the held reads whose tag lies in a bank from a
  // first entry on (in_bank), or outside that bank (!in_bank)
  task automatic release_bank(int bank, int first_entry, bit in_bank);
    logic [9:0] tags [$];

    foreach (held_requests[i]) begin
      logic [9:0] tag = held_requests[i].tag;
      bit         here = tag[9:8] == 2'(bank) && int'(tag[7:0]) >= first_entry;
      if (here == in_bank) tags.push_back(tag);
    end
    foreach (tags[i]) release_tag(tags[i]);
  endtask

  // The 256 tags of one bank are all taken within one tick, and the other
  // 768 are free again before those expire. From just before the expiry
  // tick, completions of that bank arrive in every cycle, most of them for
  // the tag that a pass in tag order meets last. Every tag must be freed
  // within 512 cycles of the tick at which its age exceeds CPL_TIMEOUT
  // (5.1): completions accepted later must all be dropped.
  task automatic scrub_full_bank();
    held_request_t hot [$];
    logic [9:0]    last_tag = {2'(SCRUB_BANK), 8'hFF};
    longint        fill_tick;
    longint        bank_tick;
    longint        expiry;
    longint        expiry_cycle = -1;
    longint        streamed = 0;
    longint        stalls_before;

    reg_write(REG_CPL_TIMEOUT, 32'h3);
    fill_tick = next_tick(timer_cycles + 64);
    wait (timer_cycles >= fill_tick + 16);
    take_every_tag();
    release_bank(SCRUB_BANK, 0, 1'b1);
    wait_idle(4000);

    // Only the bank's tags are free, so the next reads take all of them
    bank_tick = next_tick(timer_cycles + 16);
    if (bank_tick != fill_tick + 2 * 1024) fail("tags not all taken within two ticks");
    wait (timer_cycles >= bank_tick + 16);
    send_memory(256, 100);
    wait_idle(4000);
    foreach (held_requests[i]) begin
      if (held_requests[i].tag[9:8] == 2'(SCRUB_BANK)) hot.push_back(held_requests[i]);
    end
    if (hot.size() != 256) fail($sformatf("%0d reads hold a tag of bank %0d, expected 256",
                                          hot.size(), SCRUB_BANK));
    if (hot[hot.size() - 1].sent_timer >= bank_tick + 1024) fail("bank reads span two ticks");

    // The fill's tags go before they can expire
    release_bank(SCRUB_BANK, 0, 1'b0);
    wait_idle(4000);
    if (timer_cycles >= fill_tick + 4 * 1024 - 32) fail("fill tags released after their expiry");
    if (model.tags_in_use() != 256) fail($sformatf("%0d tags in use, expected 256",
                                                   model.tags_in_use()));

    expiry = bank_tick + 4 * 1024;
    foreach (hot[i]) begin
      race_start[int'(hot[i].tag)] = expiry - 40;
      race_end[int'(hot[i].tag)]   = expiry + 512 + 8;
    end
    note($sformatf("bank %0d full from timer cycle %0d, expiry tick at %0d", SCRUB_BANK,
                   hot[hot.size() - 1].sent_timer, expiry));

    // The bank's completions are held at fcpl while it is urgent, which
    // stops the timer but not the pass. The free bound is set in clk cycles
    // from the expiry tick for that reason.
    wait (timer_cycles >= expiry - 24);
    stalls_before = fcpl_stalls;
    while (timer_cycles < expiry + 640) begin
      if (stim.fabric_queue.size() < 2) begin
        logic [9:0] tag = chance(75) ? last_tag : hot[pick(0, hot.size() - 1)].tag;
        stim.fabric_queue.push_back('{hdr: fabric_completion(tag, 16'(random32()), 1'b1),
                                      sb: fabric_sideband(1'b0), due: cycle});
        streamed++;
      end
      @(posedge clk);
      if (expiry_cycle < 0 && timer_cycles >= expiry) begin
        expiry_cycle = cycle;
        foreach (hot[i]) race_end_cycle[int'(hot[i].tag)] = expiry_cycle + 512 + 8;
      end
    end
    wait_idle();
    note($sformatf("%0d completions streamed on bank %0d, fcpl stalled %0d cycles", streamed,
                   SCRUB_BANK, fcpl_stalls - stalls_before));
    held_requests.delete();
    finish_race();
    reg_check(REG_TIMEOUT_COUNT);
    reg_check(REG_CPL_DROP_COUNT);
    reg_write(REG_CPL_TIMEOUT, 32'h0);
    auto_respond = 1'b1;
  endtask

  // One bank keeps its first 64 tags and frees the rest; every other bank
  // stays full, and CPL_TIMEOUT is long enough that nothing expires. At
  // each tick a burst of reads takes the free tags while the scrub pass
  // reads the bank. One completion of that bank arrives just after the
  // tick, and one of another bank a varied time later. hcpl_ready stays
  // high and nothing else competes for hcpl, so every completion must be
  // offered within five cycles (section 9).
  task automatic scrub_latency();
    held_request_t keep [$];
    logic [9:0]    own [$];
    logic [9:0]    other [$];
    int            rounds = 48;

    take_every_tag();
    release_bank(SCRUB_BANK, 64, 1'b1);
    wait_idle(4000);
    keep = held_requests;
    foreach (keep[i]) begin
      if (keep[i].tag[9:8] == 2'(SCRUB_BANK)) own.push_back(keep[i].tag);
      else other.push_back(keep[i].tag);
    end
    reg_write(REG_CPL_TIMEOUT, 32'd200);

    cpl_latency_bound = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      longint tick = next_tick(timer_cycles + 64);

      wait (timer_cycles >= tick - 12);
      send_memory(96, 100);
      wait (timer_cycles >= tick + 2);
      queue_completion(own[pick(0, own.size() - 1)], 1'b0);
      wait (timer_cycles >= tick + 34 + (round % 24));
      queue_completion(other[pick(0, other.size() - 1)], 1'b0);

      // The burst's tags are freed after the pass
      wait (timer_cycles >= tick + 600);
      wait_sent(2000);
      wait_idle(2000);
      while (held_requests.size() > keep.size()) begin
        held_request_t burst = held_requests.pop_back();
        queue_completion(burst.tag, 1'b1);
      end
      wait_idle(2000);
    end
    cpl_latency_bound = 1'b0;
    note($sformatf("%0d rounds, longest completion latency %0d, %0d over five", rounds,
                   cpl_latency_max, cpl_latency_over));

    reg_write(REG_CPL_TIMEOUT, 32'h0);
    auto_respond = 1'b1;
    release_held();
    wait_idle();
  endtask

  // The scrub cases alone; the races run ends with the same two and the
  // rewrite rate case
  task automatic test_scrub();
    bring_up(1'b0);
    find_tick_phase();
    setup_topology();
    scrub_full_bank();
    scrub_latency();
    check_counters();
  endtask

  task automatic test_races();
    bring_up(1'b0);
    find_tick_phase();
    setup_topology();

    busmap_rewrite_race();
    timeout_merge_race();
    timeout_bank_race();
    timeout_kill_sweep();
    tag_scanner_sweep();

    send_mixed(1000);
    wait_idle();
    check_counters();

    // The scrub cases of the plan's section 9 and the rewrite rate case end
    // this run, because the sign-off command takes at most twelve runs
    scrub_full_bank();
    scrub_latency();
    check_counters();

    busmap_rewrite_rate();
    check_counters();
  endtask

  task automatic test_rewrite_rate();
    bring_up();
    busmap_rewrite_rate();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: every window field through routing and readback
  // --------------------------------------------------------------------------
  localparam int FIELD_VH = 30;

  function automatic void field_write(logic [7:0] usp, int vdsp, int dw, logic [31:0] data);
    cfg_write(FIELD_VH, 1'b1, usp, vdsp, dw, data);
  endfunction

  function automatic void clear_windows(logic [7:0] usp, int vdsp);
    field_write(usp, vdsp, 8, {12'h000, 4'h0, 12'hFFF, 4'h0});
    field_write(usp, vdsp, 9, {12'h000, 4'h0, 12'hFFF, 4'h0});
    field_write(usp, vdsp, 10, 32'h0000_FFFF);
    field_write(usp, vdsp, 11, 32'h0000_0000);
    field_write(usp, vdsp, 6, {8'h00, 8'h00, 8'h00, usp});
  endfunction

  // Window edges
  function automatic void probe_window(logic [63:0] base, logic [63:0] limit, logic [63:0] step,
                                       logic [63:0] top);
    logic [63:0] offset = 64'(random32()) % step;

    send(mem_request(chance(50), base + offset), FIELD_VH);
    send(mem_request(chance(50), limit + offset), FIELD_VH);
    if (base != 0) send(mem_request(chance(50), base - step + offset), FIELD_VH);
    if (limit != top) send(mem_request(chance(50), limit + step + offset), FIELD_VH);
  endfunction

  task automatic field_probe(logic [7:0] usp, int vdsp);
    logic [11:0] mem_base    = 12'(random32());
    logic [11:0] mem_limit   = mem_base + 12'(pick(0, 12'hFFF - mem_base) % 97);
    logic [27:0] pref_base   = 28'(random32());
    logic [27:0] pref_limit  = pref_base + 28'(pick(0, 28'hFFF_FFFF - pref_base) % 4099);
    logic [7:0]  secondary   = 8'(pick(1, 255));
    logic [7:0]  subordinate = secondary + 8'(pick(0, 255 - int'(secondary)));
    int          count       = int'(model.windows[FIELD_VH][vdsp].phys_count);
    int          base        = int'(model.windows[FIELD_VH][vdsp].phys_base);

    field_write(usp, vdsp, 1, {29'h0, 1'b1, 1'(chance(50)), 1'b0});
    field_write(usp, vdsp, 6, {8'h00, subordinate, secondary, usp});
    field_write(usp, vdsp, 8, {mem_limit, 4'h0, mem_base, 4'h0});
    field_write(usp, vdsp, 9, {pref_limit[11:0], 4'h1, pref_base[11:0], 4'h1});
    field_write(usp, vdsp, 10, {16'h0, pref_base[27:12]});
    field_write(usp, vdsp, 11, {16'h0, pref_limit[27:12]});

    // A window write to another macro moves the write buffer off this entry,
    // so the probes below read the entry back from its macro
    field_write(usp, (vdsp + 2) % NUM_VDSP, 1,
                {29'h0, 1'b1, model.windows[FIELD_VH][(vdsp + 2) % NUM_VDSP].mse, 1'b0});
    wait_cycles(8);

    probe_window({32'h0, mem_base, 20'h0}, {32'h0, mem_limit, 20'h0}, 64'h10_0000,
                 {32'h0, 12'hFFF, 20'h0});
    probe_window({16'h0, pref_base, 20'h0}, {16'h0, pref_limit, 20'h0}, 64'h10_0000,
                 {16'h0, 28'hFFF_FFFF, 20'h0});

    // Type 1 accesses at the range ends
    cfg_read(FIELD_VH, 1'b1, secondary, pick(0, 31), pick(0, 63));
    cfg_read(FIELD_VH, 1'b1, secondary + 8'(count) - 8'd1, 0, pick(0, 63));
    cfg_read(FIELD_VH, 1'b1, secondary + 8'(count), 0, pick(0, 63));
    cfg_read(FIELD_VH, 1'b1, subordinate, 0, pick(0, 63));
    cfg_read(FIELD_VH, 1'b1, subordinate + 8'd1, 0, pick(0, 63));
    cfg_read(FIELD_VH, 1'b1, secondary - 8'd1, 0, pick(0, 63));
    send(message(ROUTE_ID, {secondary + 8'(pick(0, count)), 24'(random32())}, random32()),
         FIELD_VH);
    wait_idle();

    select_window(FIELD_VH, vdsp);
    reg_check(REG_WIN_PORT);
    reg_check(REG_WIN_BUS);
    check_busmap(base);
    check_busmap((base + count - 1) % NUM_PHYS);
    check_busmap((base + count) % NUM_PHYS);

    clear_windows(usp, vdsp);
    wait_idle();
  endtask

  task automatic field_sweep();
    logic [7:0] usp = 8'h01;

    for (int d = 0; d < NUM_VDSP; d++) begin
      select_window(FIELD_VH, d);
      reg_write(REG_WIN_PORT, {8'h0, 8'd0, 8'd0, 3'b000, 1'b1, 4'(d)});
    end
    cfg_write(FIELD_VH, 1'b0, 8'h00, 0, 6, {8'h00, 8'hFF, usp, 8'h00});
    for (int d = 0; d < NUM_VDSP; d++) clear_windows(usp, d);
    wait_idle();

    for (int round = 0; round < 6; round++) begin
      // Ranges are emptied before they move, so that no two ever overlap
      for (int d = 0; d < NUM_VDSP; d++) begin
        select_window(FIELD_VH, d);
        reg_write(REG_WIN_PORT, {8'h0, 8'd0, model.windows[FIELD_VH][d].phys_base, 3'b000,
                                 1'b1, 4'(random32())});
      end
      for (int d = 0; d < NUM_VDSP; d++) begin
        int slot  = NUM_PHYS / NUM_VDSP;
        int count = pick(1, 12);
        int base  = slot * ((d + 3 * round) % NUM_VDSP) + pick(0, slot - count);
        select_window(FIELD_VH, d);
        reg_write(REG_WIN_PORT, {8'h0, 8'(count), 8'(base), 3'b000,
                                 1'(!(round == 3 && d % 3 == 0)), 4'(random32())});
      end

      usp = 8'(pick(1, 255));
      cfg_write(FIELD_VH, 1'b0, 8'h00, 0, 6, {8'h00, 8'hFF, usp, 8'h00});
      for (int d = 0; d < NUM_VDSP; d++) field_probe(usp, d);
    end

    // Wide physical ranges, one vDSP at a time
    for (int d = 0; d < NUM_VDSP; d++) begin
      select_window(FIELD_VH, d);
      reg_write(REG_WIN_PORT, {8'h0, 8'd0, model.windows[FIELD_VH][d].phys_base, 3'b000,
                               1'b1, 4'(d)});
    end
    for (int d = 0; d < NUM_VDSP; d++) begin
      int base  = (d % 2 == 0) ? pick(0, 127) : pick(128, 255);
      int count = (d % 2 == 0) ? pick(128, 256 - base) : pick(1, 256 - base);
      select_window(FIELD_VH, d);
      reg_write(REG_WIN_PORT, {8'h0, 8'(count), 8'(base), 3'b000, 1'b1, 4'(random32())});
      reg_check(REG_WIN_PORT);
      check_busmap(base);
      check_busmap(base + count - 1);
      if (base + count < NUM_PHYS) check_busmap(base + count);
      reg_write(REG_WIN_PORT, {8'h0, 8'd0, 8'(base), 3'b000, 1'b0, 4'h0});
      check_busmap(base + count - 1);
    end
  endtask

  // Window accesses under posted traffic
  task automatic window_access_under_load();
    int     window_ops = 0;
    int     slots      = 0;
    int     longest    = 0;
    longint stall_before;

    send_memory(10000, 0);
    wait_cycles(40);
    stall_watch   = 1'b1;
    stall_before  = stall_total;
    stall_longest = 0;
    for (int i = 0; i < 30; i++) begin
      select_window(vh_of(i % 4), pick(0, NUM_VDSP - 1));
      reg_check(REG_WIN_PORT);
      if (reg_last_cycles > longest) longest = reg_last_cycles;
      reg_check(REG_WIN_BUS);
      if (reg_last_cycles > longest) longest = reg_last_cycles;
      reg_write(REG_WIN_PORT, model.reg_read(REG_WIN_PORT));
      if (reg_last_cycles > longest) longest = reg_last_cycles;
      window_ops += 3;
      slots      += 4;
    end
    stall_watch = 1'b0;
    if (stim.host_queue.size() == 0) fail("memory traffic ended before the window accesses");
    note($sformatf("%0d window accesses under load: longest %0d reg_clk cycles, hreq stalled %0d cycles, longest stall %0d",
                   window_ops, longest, stall_total - stall_before, stall_longest));
    if (longest > 24) fail($sformatf("window register access took %0d reg_clk cycles", longest));
    if (stall_longest > 1) fail($sformatf("hreq stalled %0d cycles in a row for a window access",
                                          stall_longest));
    // A WIN_PORT write needs a second slot to write the merged word back
    if (stall_total - stall_before > slots) begin
      fail($sformatf("hreq stalled %0d cycles for %0d window accesses",
                     stall_total - stall_before, window_ops));
    end
    wait_idle();
  endtask

  // Window reads take the free slots between trapped accesses, which keep
  // their rate of one per four cycles
  task automatic window_reads_during_traps();
    int     trap_count = 1200;
    int     window_ops = 0;
    int     built_before;
    longint first_cycle;
    longint last_cycle;
    longint extra;

    wait_idle();
    built_before = int'(built_count);
    repeat (trap_count) send_trap_access(pick(0, 3));
    wait (built_count > built_before);
    first_cycle = cycle;
    while (stim.host_queue.size() > 40) begin
      select_window(vh_of(pick(0, 3)), pick(0, NUM_VDSP - 1));
      reg_check(REG_WIN_PORT);
      reg_check(REG_WIN_BUS);
      window_ops += 2;
    end
    wait (built_count >= built_before + trap_count);
    last_cycle = cycle;
    extra = (last_cycle - first_cycle) - 4 * longint'(trap_count - 1);
    note($sformatf("%0d trapped accesses with %0d window reads took %0d cycles beyond four each",
                   trap_count, window_ops, extra));
    if (extra > longint'(window_ops) + 8) begin
      fail($sformatf("%0d window reads slowed trapped accesses by %0d cycles", window_ops, extra));
    end
    wait_idle();
  endtask

  // Window operations between trapped accesses
  task automatic window_ops_between_traps();
    for (int i = 0; i < 40; i++) begin
      int k = i % 4;
      int d = pick(0, 5);

      for (int j = 0; j < 60; j++) begin
        int choice = pick(0, 3);

        case (choice)
          0: bridge_write(k, d, 8, {topo_mem_limit(k, d), 4'h0, topo_mem_base(d), 4'h0});
          1: bridge_read(k, d, chance(50) ? 6 : 8);
          default: send_trap_access(k);
        endcase
      end
      wait_cycles(pick(0, 40));
      select_window(vh_of(k), d);
      reg_check(REG_WIN_PORT);
      reg_check(REG_WIN_BUS);
      reg_write(REG_WIN_PORT, model.reg_read(REG_WIN_PORT));
      reg_check(REG_WIN_PORT);
      wait_idle();
    end
  endtask

  task automatic test_fields();
    bring_up();

    field_sweep();
    setup_topology();
    window_access_under_load();
    window_reads_during_traps();
    window_ops_between_traps();

    send_mixed(1500);
    wait_idle();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: register map, counters, resets and saturation
  // --------------------------------------------------------------------------
  function automatic void send_unrouted(bit write);
    send(mem_request(write, {32'h0, 12'h700, 20'(random32())}), vh_of(pick(0, 3)));
  endfunction

  function automatic void send_mse_clear(bit write);
    send(mem_request(write, routed_address(3, 7)), vh_of(3));
  endfunction

  // Distinct non-zero values
  task automatic load_distinct_values();
    held_request_t expired [$];

    for (int offset = int'(REG_DROP_COUNT); offset <= int'(REG_MSE_COUNT); offset += 4) begin
      reg_write(16'(offset), 32'h0);
    end

    repeat (3) send_unrouted(1'b1);
    repeat (5) send_unrouted(1'b0);
    send_stray_completions(7);
    repeat (9) send_mse_clear((revision_id == 8'h0B) ? 1'b1 : chance(50));
    wait_idle();

    arm_injection(32'h0000_0400, 7'h00);
    trap_step(0, 1, 1'b1, 15, 32'h0000_0021);
    repeat (4) trap_step(0, 1, 1'b0, 15);
    arm_injection(32'h0000_0000, 7'h30);
    trap_step(1, 2, 1'b1, 15, 32'h0000_0042);
    repeat (6) trap_step(1, 2, 1'b0, 15);

    reg_write(REG_CPL_TIMEOUT, 32'h1);
    auto_respond = 1'b0;
    send_memory(2, 100);
    wait_idle();
    wait (cycle >= last_np_cycle + 2 * 1024 + 512 + 8);
    expired = held_requests;
    held_requests.delete();
    foreach (expired[i]) model.timeout_tag(expired[i].tag);
    auto_respond = 1'b1;

    reg_write(REG_CPL_TIMEOUT, 32'h0000_00A7);
    reg_write(REG_PHYS_RID, 32'h0000_B1C2);
    reg_write(REG_BRIDGE_ID, 32'hD3E4_F5A6);
    reg_write(REG_ECC_INJECT_DATA, 32'h0123_4567);
    reg_write(REG_ECC_INJECT_CTRL, 32'h0000_005A);
    reg_write(REG_WIN_SEL, 32'h0000_052A);
    reg_write(REG_BUSMAP_SEL, 32'h0000_003B);
  endtask

  task automatic check_distinct_values();
    expect_register(REG_CPL_TIMEOUT, 32'h0000_00A7);
    expect_register(REG_PHYS_RID, 32'h0000_B1C2);
    expect_register(REG_BRIDGE_ID, 32'hD3E4_F5A6);
    expect_register(REG_ECC_INJECT_DATA, 32'h0123_4567);
    expect_register(REG_ECC_INJECT_CTRL, 32'h0000_005A);
    expect_register(REG_DROP_COUNT, (revision_id == 8'h0B) ? 32'd12 : 32'd3);
    expect_register(REG_UR_COUNT, 32'd5);
    expect_register(REG_CPL_DROP_COUNT, 32'd7);
    expect_register(REG_TIMEOUT_COUNT, 32'd2);
    expect_register(REG_ECC_CORR_COUNT, 32'd4);
    expect_register(REG_ECC_UNCORR_COUNT, 32'd6);
    expect_register(REG_MSE_COUNT, (revision_id == 8'h0B) ? 32'd0 : 32'd9);
    expect_register(REG_WIN_SEL, 32'h0000_052A);
    expect_register(REG_BUSMAP_SEL, 32'h0000_003B);
    for (int offset = 0; offset < 16'h0220; offset += 4) begin
      if (offset >= 16'h040 && offset < 16'h100) continue;
      if (offset >= 16'h110 && offset < 16'h200) continue;
      reg_push(1'b0, 16'(offset) | 16'(pick(0, 3)), 32'h0, 1'b1, '1, 1'b0);
    end
    reg_sync();
  endtask

  // Register access during rst_n
  task automatic access_during_reset(int round);
    logic [31:0] value = {16'h0, 8'hC0 + 8'(round), 8'h5A};

    rst_n = 1'b0;
    stim.host_queue.delete();
    wait_cycles(8);
    flush_scoreboard();
    model.reset_core();
    case (round % 3)
      0: reg_push(1'b1, REG_PHYS_RID, value, 1'b0, '0, 1'b1);
      1: reg_push(1'b0, REG_CPL_TIMEOUT, 32'h0, 1'b1, '1, 1'b0);
      default: reg_push(1'b1, REG_ECC_INJECT_DATA, value, 1'b0, '0, 1'b1);
    endcase
    wait_cycles(pick(20, 600));
    #(pick(1, 800) * 1ps);
    rst_n = 1'b1;
    wait_ready(SWEEP_CYCLES + 200);
    reg_sync();
    if (round % 3 == 0) expect_register(REG_PHYS_RID, value);
    if (round % 3 == 2) expect_register(REG_ECC_INJECT_DATA, value);
    expect_register(REG_CPL_TIMEOUT, 32'h0000_0040);
    check_counters();
  endtask

  // Counter saturation. DROP_COUNT is taken to 0xFFFF by the errors run,
  // and the ECC and timeout counters share this logic but need far longer.
  task automatic saturate_counters();
    int total = 65536 + 8;

    for (int round = 0; round < total; round++) begin
      wait (stim.host_queue.size() < 32);
      send_unrouted(1'b0);
      send_mse_clear(1'b1);
      send_stray_completions(1);
    end
    wait_idle(400000);

    expect_register(REG_UR_COUNT, 32'h0000_FFFF);
    expect_register(REG_MSE_COUNT, (model.revision == 8'h0B) ? 32'h0 : 32'h0000_FFFF);
    expect_register(REG_CPL_DROP_COUNT, 32'h0000_FFFF);
    check_counters();
    for (int offset = int'(REG_DROP_COUNT); offset <= int'(REG_MSE_COUNT); offset += 4) begin
      reg_write(16'(offset), random32());
      expect_register(16'(offset), 32'h0);
    end
    send_unrouted(1'b1);
    send_unrouted(1'b0);
    send_mse_clear(1'b0);
    send_stray_completions(1);
    wait_idle();
    expect_register(REG_DROP_COUNT, 32'd1);
    expect_register(REG_UR_COUNT, (model.revision == 8'h0B) ? 32'd2 : 32'd1);
    expect_register(REG_CPL_DROP_COUNT, 32'd1);
    check_counters();
  endtask

  task automatic test_registers();
    bring_up();
    setup_topology();

    // Distinct register values
    load_distinct_values();
    repeat (6) check_distinct_values();

    // Selection beyond the last vDSP
    for (int vdsp = NUM_VDSP; vdsp < 16; vdsp += 15 - NUM_VDSP) begin
      reg_write(REG_WIN_SEL, {20'h0, 4'(vdsp), 2'b00, 6'(vh_of(1))});
      reg_check(REG_WIN_SEL);
      reg_check(REG_WIN_PORT);
      reg_check(REG_WIN_BUS);
      reg_write(REG_WIN_PORT, 32'h00FF_FF1F);
      reg_check(REG_WIN_PORT);
    end
    for (int d = 0; d < NUM_VDSP; d++) begin
      select_window(vh_of(1), d);
      reg_check(REG_WIN_PORT);
      reg_check(REG_WIN_BUS);
    end
    for (int bus = 0; bus < 64; bus++) check_busmap(bus);
    reg_write(REG_BUSMAP_SEL, 32'h0000_0010);
    reg_write(REG_BUSMAP_DATA, 32'h0001_FF3F);
    reg_write(REG_WIN_SEL, 32'h0000_0105);
    reg_write(REG_PHYS_RID, 32'h0000_7E7E);
    reg_check(REG_BUSMAP_SEL);
    reg_check(REG_BUSMAP_DATA);
    reg_check(REG_WIN_SEL);
    send_memory(200, 50);
    wait_idle();

    // Counters across rst_n
    check_counters();
    for (int round = 0; round < 6; round++) access_during_reset(round);

    reg_write(REG_CPL_TIMEOUT, 32'h0);
    wait_tags_issued(80000);
    reg_write(REG_PHYS_RID, random32());
    reg_write(REG_BRIDGE_ID, random32());
    setup_topology();
    saturate_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: memory requests on overlapping windows and clear mse
  // --------------------------------------------------------------------------
  localparam int         ROUTING_VH  = 30;
  localparam logic [7:0] ROUTING_USP = 8'hE0;

  bit           routing_mse [NUM_VDSP];
  int           routing_drops = 0;
  int           routing_urs   = 0;
  int           routing_mses  = 0;
  logic [23:0]  routing_freq_sb;
  logic [127:0] routing_hcpl_hdr;

  always @(posedge clk) begin
    if (freq_valid && freq_ready) routing_freq_sb <= freq_sb;
    if (hcpl_valid && hcpl_ready) routing_hcpl_hdr <= hcpl_hdr;
  end

  // Windows in Address[31:20] (memory) and Address[47:20] (prefetchable);
  // a base above its limit switches the window off
  task automatic routing_vdsp(int d, bit mse, logic [11:0] mem_base, logic [11:0] mem_limit,
                              logic [27:0] pref_base, logic [27:0] pref_limit);
    routing_mse[d] = mse;
    select_window(ROUTING_VH, d);
    reg_write(REG_WIN_PORT, {27'h0, 1'b1, 4'(d)});
    cfg_write(ROUTING_VH, 1'b1, ROUTING_USP, d, 1, {29'h0, 1'b1, mse, 1'b0});
    cfg_write(ROUTING_VH, 1'b1, ROUTING_USP, d, 8, {mem_limit, 4'h0, mem_base, 4'h0});
    cfg_write(ROUTING_VH, 1'b1, ROUTING_USP, d, 9,
              {pref_limit[11:0], 4'h1, pref_base[11:0], 4'h1});
    cfg_write(ROUTING_VH, 1'b1, ROUTING_USP, d, 10, {16'h0, pref_base[27:12]});
    cfg_write(ROUTING_VH, 1'b1, ROUTING_USP, d, 11, {16'h0, pref_limit[27:12]});
    wait_idle();
  endtask

  function automatic logic [63:0] routing_address(logic [27:0] window);
    return {16'h0, window, 20'(random32())};
  endfunction

  // taken_a and taken_b name the vDSP that takes the request in each
  // revision, -1 where it is unrouted
  task automatic routing_case(string name, bit is_message, bit write, logic [27:0] window,
                              int taken_a, int taken_b);
    int           taken        = (revision_id == 8'h0B) ? taken_b : taken_a;
    logic [63:0]  address      = routing_address(window);
    longint       freq_before  = freq_count;
    longint       built_before = built_count;
    logic [31:0]  drops;
    logic [31:0]  urs;
    logic [31:0]  mses;
    string        label;
    string        problem      = "";

    if (is_message) begin
      label = {name, ", message:"};
      send(message(ROUTE_ADDRESS, address[63:32], address[31:0]), ROUTING_VH);
    end else begin
      label = write ? {name, ", write:"} : {name, ", read:"};
      send(mem_request(write, address), ROUTING_VH);
    end

    // A missed expectation is reported and dropped, so that the next case starts clean
    wait_idle(4000);
    if (!bench_idle()) flush_scoreboard();

    if (taken >= 0) begin
      if (!is_message && !routing_mse[taken]) routing_mses++;
      if (freq_count != freq_before + 1 || built_count != built_before) begin
        problem = $sformatf(" not forwarded to vDSP %0d", taken);
      end else if (routing_freq_sb[3:0] != 4'(taken)) begin
        problem = $sformatf(" forwarded to vDSP %0d, not %0d", routing_freq_sb[3:0], taken);
      end
    end else if (write || is_message) begin
      routing_drops++;
      if (freq_count != freq_before || built_count != built_before) begin
        problem = " forwarded or answered instead of dropped";
      end
    end else begin
      routing_urs++;
      if (freq_count != freq_before || built_count != built_before + 1 ||
          routing_hcpl_hdr[47:45] != STATUS_UR) begin
        problem = " not answered with Unsupported Request";
      end
    end

    reg_read(REG_DROP_COUNT, drops);
    reg_read(REG_UR_COUNT, urs);
    reg_read(REG_MSE_COUNT, mses);
    if (drops != 32'(routing_drops) || urs != 32'(routing_urs) || mses != 32'(routing_mses)) begin
      problem = {problem, $sformatf(" DROP_COUNT %0d UR_COUNT %0d MSE_COUNT %0d, expected %0d %0d %0d",
                                    drops, urs, mses, routing_drops, routing_urs, routing_mses)};
      routing_drops = int'(drops);
      routing_urs   = int'(urs);
      routing_mses  = int'(mses);
    end

    if (problem != "") begin
      fail({label, problem});
    end else begin
      note($sformatf("%s %s", label, (taken >= 0) ? $sformatf("vDSP %0d", taken) : "unrouted"));
    end
  endtask

  task automatic routing_pair(string name, logic [27:0] window, int taken_a, int taken_b);
    routing_case(name, 1'b0, 1'b0, window, taken_a, taken_b);
    routing_case(name, 1'b0, 1'b1, window, taken_a, taken_b);
  endtask

  task automatic test_mem_routing();
    logic [27:0] windows [$];

    bring_up();
    setup_topology();
    cfg_write(ROUTING_VH, 1'b0, 8'h00, 0, 6, {8'h00, 8'hFF, ROUTING_USP, 8'h00});
    wait_idle();

    // vDSP windows of the routing VH
    routing_vdsp(0, 1'b0, 12'hA00, 12'hA0F, 28'hFFF_FFFF, 28'h0);
    routing_vdsp(1, 1'b1, 12'hA10, 12'hA1F, 28'hFFF_FFFF, 28'h0);
    routing_vdsp(2, 1'b1, 12'hA20, 12'hA2F, 28'hFFF_FFFF, 28'h0);
    routing_vdsp(3, 1'b1, 12'hA28, 12'hA3F, 28'hFFF_FFFF, 28'h0);
    routing_vdsp(4, 1'b1, 12'hA40, 12'hA4F, 28'h000_0A40, 28'h000_0A4F);
    routing_vdsp(5, 1'b1, 12'hFFF, 12'h000, 28'h001_0000, 28'h001_000F);
    routing_vdsp(6, 1'b0, 12'hA60, 12'hA6F, 28'hFFF_FFFF, 28'h0);
    routing_vdsp(7, 1'b1, 12'hA68, 12'hA7F, 28'hFFF_FFFF, 28'h0);
    routing_vdsp(8, 1'b1, 12'hFFF, 12'h000, 28'h001_0008, 28'h001_001F);
    routing_vdsp(9, 1'b1, 12'hFFF, 12'h000, 28'h000_0A70, 28'h000_0A7F);
    for (int offset = int'(REG_DROP_COUNT); offset <= int'(REG_MSE_COUNT); offset += 4) begin
      reg_write(16'(offset), 32'h0);
    end

    // One request at a time
    routing_pair("single memory hit, mse set", 28'h000_0A15, 1, 1);
    routing_pair("single prefetchable hit, mse set", 28'h001_0003, 5, 5);
    routing_pair("mse clear on a lower vDSP that misses", 28'h000_0A1A, 1, 1);
    routing_pair("mse clear on the only hit", 28'h000_0A05, 0, -1);
    routing_pair("memory windows of two vDSPs", 28'h000_0A2C, 2, -1);
    routing_pair("both windows of one vDSP", 28'h000_0A44, 4, -1);
    routing_pair("memory and prefetchable window of two vDSPs", 28'h000_0A74, 7, -1);
    routing_pair("prefetchable windows of two vDSPs", 28'h001_000A, 5, -1);
    routing_pair("two vDSPs, mse clear on the lower", 28'h000_0A6A, 6, -1);
    routing_pair("no window", 28'h000_0A90, -1, -1);
    routing_case("address message on two vDSPs", 1'b1, 1'b0, 28'h000_0A2C, 2, 2);
    routing_case("address message on both windows", 1'b1, 1'b0, 28'h000_0A44, 4, 4);
    routing_case("address message, mse clear", 1'b1, 1'b0, 28'h000_0A05, 0, 0);

    // Back to back with output stalls, so that the spare pick entries fill
    windows = '{28'h000_0A15, 28'h001_0003, 28'h000_0A05, 28'h000_0A2C, 28'h000_0A44,
                28'h000_0A74, 28'h001_000A, 28'h000_0A6A, 28'h000_0A90};
    freq_ready_pct = 40;
    hcpl_ready_pct = 60;
    repeat (600) begin
      logic [63:0] address = routing_address(windows[pick(0, windows.size() - 1)]);
      send(mem_request(chance(50), address), ROUTING_VH);
    end
    wait_idle(40000);
    freq_ready_pct = 100;
    hcpl_ready_pct = 100;
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: IO writes, AtomicOps and deferrable writes from the host
  // --------------------------------------------------------------------------
  // Fmt and Type of the non-posted requests that carry data
  localparam logic [7:0] NP_WITH_DATA [9] = '{
    8'b010_00010,                   // IO write
    8'b010_01100, 8'b011_01100,     // FetchAdd
    8'b010_01101, 8'b011_01101,     // Swap
    8'b010_01110, 8'b011_01110,     // CAS
    8'b010_11011, 8'b011_11011      // deferrable memory write
  };

  // Neighbouring codes that keep the class of their Fmt[1]
  localparam logic [7:0] NP_NEIGHBOURS [6] = '{
    8'b011_00010, 8'b110_01100, 8'b111_01110, 8'b111_11011,
    8'b000_01101, 8'b001_11011
  };

  function automatic logic [127:0] fmt_type_request(logic [7:0] fmt_type);
    return {random32(), random32(), random32(), random_dw0(fmt_type[7:5], fmt_type[4:0])};
  endfunction

  task automatic test_np_with_data();
    int     vh = vh_of(2);
    longint built_before;
    int     ur_expected;
    int     drop_expected;

    bring_up();

    // Nine Unsupported Request completions, nothing dropped
    built_before = built_count;
    foreach (NP_WITH_DATA[i]) begin
      logic [127:0] hdr           = fmt_type_request(NP_WITH_DATA[i]);
      req_class_e   request_class = classify(hdr);

      if (request_class != CLASS_UNSUPPORTED_NP || !host_is_np(hdr)) begin
        fail($sformatf("model takes Fmt %03b Type %05b as %s", hdr[31:29], hdr[28:24],
                       request_class.name()));
      end
      send(hdr, vh);
    end
    wait_idle(4000);
    if (built_count - built_before != 9) begin
      fail($sformatf("%0d Unsupported Request completions, expected 9", built_count - built_before));
    end
    if (model.counters[CNT_UR] != 16'd9 || model.counters[CNT_DROP] != 16'd0) begin
      fail($sformatf("model counts %0d Unsupported Requests and %0d drops",
                     model.counters[CNT_UR], model.counters[CNT_DROP]));
    end
    expect_register(REG_UR_COUNT, 32'd9);
    expect_register(REG_DROP_COUNT, 32'd0);
    check_counters();

    // Neighbours follow interface section 2.1
    ur_expected   = 9;
    drop_expected = 0;
    foreach (NP_NEIGHBOURS[i]) begin
      logic [127:0] hdr = fmt_type_request(NP_NEIGHBOURS[i]);
      if (hdr[30]) drop_expected++;
      else ur_expected++;
      send(hdr, vh);
    end
    wait_idle(4000);
    expect_register(REG_UR_COUNT, 32'(ur_expected));
    expect_register(REG_DROP_COUNT, 32'(drop_expected));
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: tag timeout stopped while freq, fcpl or hcpl is stalled
  // --------------------------------------------------------------------------
  // Long enough for a tag to expire at CPL_TIMEOUT 1 if the timer ran on
  localparam int STALL_HOLD = 2800;

  function automatic logic [127:0] window_read();
    return mem_request(1'b0, {32'h0, topo_mem_base(0) + 12'(pick(0, 15)), 20'(random32())});
  endfunction

  task automatic wait_delivered(longint count, int limit);
    longint deadline = cycle + longint'(limit);

    wait (hcpl_count >= count || cycle > deadline);
    if (hcpl_count < count) fail($sformatf("%0d completions missing", count - hcpl_count));
  endtask

  // The crossbar holds freq while the host keeps offering reads. The reads
  // held in the block keep their tags through the hold, and the reads after
  // it must not take them while the fabric still has the held ones.
  task automatic stall_freq_hold();
    longint stalls_before = freq_stalls;
    longint hold_end;

    respond_min   = 4;
    respond_max   = 40;
    respond_split = 1;
    repeat (24) send(window_read(), vh_of(0));
    wait_cycles(16);
    freq_ready_pct = 0;
    hold_end = cycle + STALL_HOLD;
    while (cycle < hold_end) begin
      if (stim.host_queue.size() < 4) send(window_read(), vh_of(0));
      @(posedge clk);
    end
    freq_ready_pct = 100;
    if (freq_stalls - stalls_before < STALL_HOLD - 64) begin
      fail($sformatf("freq stalled for %0d cycles only", freq_stalls - stalls_before));
    end

    // Reads right behind the held ones
    repeat (160) send(window_read(), vh_of(0));
    wait_idle(4000);
  endtask

  // hcpl is held, so the fabric holds its completions at fcpl. The reads
  // take every tag, and the reads beyond them must wait for a completion
  // instead of taking a tag whose completion is held. freq is held while
  // the completions drain, because at one per cycle the last of them would
  // otherwise be offered about 1,024 timer cycles after its request.
  task automatic stall_fcpl_hold();
    longint stalls_before = fcpl_stalls;
    longint np_before     = np_out;
    longint hcpl_before   = hcpl_count;
    longint taken;
    longint start;

    respond_min    = 1;
    respond_max    = 4;
    respond_split  = 1;
    hcpl_ready_pct = 0;
    wait_cycles(2);
    start = cycle;
    repeat (64) send(window_read(), vh_of(0));
    repeat (NUM_TAGS - 64 + 32) send(window_read(), vh_of(0));
    wait (cycle >= start + STALL_HOLD);
    taken = np_out - np_before;
    note($sformatf("%0d of %0d reads left on freq with hcpl held", taken, NUM_TAGS + 32));
    if (fcpl_stalls - stalls_before < STALL_HOLD - 200) begin
      fail($sformatf("fcpl stalled for %0d cycles only", fcpl_stalls - stalls_before));
    end
    if (taken >= NUM_TAGS + 32) fail("no read waited for a tag");

    // Drain with freq held
    stalls_before  = freq_stalls;
    freq_ready_pct = 0;
    wait_cycles(2);
    hcpl_ready_pct = 100;
    wait_delivered(hcpl_before + taken, 3 * NUM_TAGS);
    wait_cycles(16);
    freq_ready_pct = 100;
    if (freq_stalls - stalls_before < taken / 2) begin
      fail($sformatf("freq stalled for %0d cycles only in the drain", freq_stalls - stalls_before));
    end
    wait_idle(4000);
  endtask

  // Reads that never get a completion expire by timer cycles alone. A
  // posted write held on freq stops the timer long enough for the reads to
  // outlive CPL_TIMEOUT x 2 + 512 clk cycles.
  task automatic stall_expiry();
    held_request_t reads [$];
    longint        bound = 0;
    longint        stalls_before;

    auto_respond = 1'b0;
    repeat (8) send(window_read(), vh_of(0));
    wait_idle(2000);
    reads = held_requests;
    held_requests.delete();
    if (reads.size() != 8) fail($sformatf("%0d reads held, expected 8", reads.size()));
    foreach (reads[i]) begin
      if (tag_bound[int'(reads[i].tag)] > bound) bound = tag_bound[int'(reads[i].tag)];
    end

    wait (timer_cycles >= bound + 1024 - 2 * TIMER_MARGIN);
    stalls_before  = freq_stalls;
    freq_ready_pct = 0;
    send(mem_request(1'b1, {32'h0, topo_mem_base(0), 20'(random32())}), vh_of(0));
    wait_cycles(STALL_HOLD - 1024);
    reg_check(REG_TIMEOUT_COUNT);
    freq_ready_pct = 100;
    if (freq_stalls - stalls_before < STALL_HOLD - 1024) begin
      fail($sformatf("posted write held on freq for %0d cycles only", freq_stalls - stalls_before));
    end

    wait (timer_cycles >= bound + 2 * 1024 + TIMER_MARGIN);
    wait_cycles(512 + 16);
    foreach (reads[i]) model.timeout_tag(reads[i].tag);
    reg_check(REG_TIMEOUT_COUNT);

    // Late completions are dropped
    foreach (reads[i]) queue_completion(reads[i].tag, 1'b1);
    wait_idle(2000);
    auto_respond = 1'b1;
  endtask

  // The fabric's completions are all taken into the block and wait there
  // behind a held hcpl, with freq and fcpl idle. The hold is longer than
  // two ticks and 512 cycles, so every tag would expire if the held output
  // did not stop the timer.
  localparam int HCPL_HOLD = 6000;

  task automatic hcpl_hold_round(int count);
    longint hcpl_before        = hcpl_count;
    longint fcpl_before        = fcpl_count;
    longint fcpl_stalls_before = fcpl_stalls;
    longint hcpl_stalls_before;
    longint hold_end;

    respond_min    = 1;
    respond_max    = 4;
    respond_split  = 1;
    hcpl_ready_pct = 0;
    wait_cycles(2);
    hold_end           = cycle + longint'(HCPL_HOLD);
    hcpl_stalls_before = hcpl_stalls;
    repeat (count) send(window_read(), vh_of(0));

    // Every completion taken at fcpl
    wait (fcpl_count >= fcpl_before + longint'(count) || cycle >= hold_end);
    if (fcpl_count < fcpl_before + longint'(count)) begin
      fail($sformatf("%0d of %0d completions taken with hcpl held", fcpl_count - fcpl_before,
                     count));
    end
    if (fcpl_stalls != fcpl_stalls_before) begin
      fail($sformatf("fcpl stalled for %0d cycles with hcpl held",
                     fcpl_stalls - fcpl_stalls_before));
    end

    wait (cycle >= hold_end);
    if (hcpl_count != hcpl_before) fail("hcpl transfer while hcpl_ready low");
    if (hcpl_stalls - hcpl_stalls_before < longint'(HCPL_HOLD) - 64) begin
      fail($sformatf("hcpl stalled for %0d cycles only", hcpl_stalls - hcpl_stalls_before));
    end
    hcpl_ready_pct = 100;
    wait_delivered(hcpl_before + longint'(count), 64);
    wait_idle(2000);
    reg_check(REG_CPL_DROP_COUNT);
    reg_check(REG_TIMEOUT_COUNT);
  endtask

  task automatic stall_hcpl_hold();
    hcpl_hold_round(3);
    hcpl_hold_round(6);
  endtask

  task automatic stall_bring_up();
    bring_up();
    single_window();
    wait_idle();
    reg_write(REG_CPL_TIMEOUT, 32'h1);
    timer_watch = 1'b1;
  endtask

  task automatic test_stall_timeout();
    stall_bring_up();

    stall_freq_hold();
    check_counters();
    stall_fcpl_hold();
    check_counters();
    note($sformatf("stalled cycles: freq %0d, fcpl %0d, hcpl %0d; oldest completion %0d timer cycles",
                   freq_stalls, fcpl_stalls, hcpl_stalls, answer_age_max));
    if (race_start.size() > 0) finish_race();

    stall_expiry();
    check_counters();
    stall_hcpl_hold();
    check_counters();
    timer_watch = 1'b0;
  endtask

  task automatic test_hcpl_hold();
    stall_bring_up();
    stall_hcpl_hold();
    check_counters();
    timer_watch = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------
  initial begin
    int    period_ps;
    string summary;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("BENCH FAIL: +period_ns missing");
      $fatal(1);
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("revision=%s", revision));
    case (revision)
      "A":     revision_id = 8'h0A;
      "B":     revision_id = 8'h0B;
      default: fail($sformatf("unknown revision %s", revision));
    endcase
    model.set_revision(revision_id);
    if (test_name == "registers") watchdog = 800000;
    void'($value$plusargs("watchdog=%d", watchdog));
    void'($value$plusargs("max_failures=%d", max_failures));
    void'($urandom(seed));

    period_ps   = int'(period_ns * 1000.0);
    clk_high_ps = period_ps / 2;
    clk_low_ps  = period_ps - clk_high_ps;
    if (clk_high_ps < 1) begin
      $display("BENCH FAIL: period_ns %f unusable", period_ns);
      $fatal(1);
    end
    note($sformatf("test %s revision %s seed %0d clk period %0d ps", test_name, revision, seed,
                   period_ps));
    clocks_run = 1'b1;

    case (test_name)
      "workload":     test_workload();
      "reset_core":   test_reset_core();
      "reset_reg":    test_reset_reg();
      "backpressure": begin
        test_backpressure();
        test_stall_timeout();
      end
      "ecc":          test_ecc();
      "errors": begin
        test_errors();
        test_np_with_data();
      end
      "ordering": begin
        test_ordering();
        test_tag_fragments();
      end
      "windows":      test_windows();
      "random":       test_random();
      "races":        test_races();
      "scrub":        test_scrub();
      "fields":       test_fields();
      "registers":    test_registers();
      "mem_routing":  test_mem_routing();
      "np_with_data": test_np_with_data();
      "stall_timeout": test_stall_timeout();
      "hcpl_hold":    test_hcpl_hold();
      "rewrite_rate": test_rewrite_rate();
      "tag_fragments": test_tag_fragments();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle(20000);
    note($sformatf("%0d requests in, %0d out; %0d completions in, %0d out (%0d built)",
                   hreq_count, freq_count, fcpl_count, hcpl_count, built_count));
    note($sformatf("cases:%s", model.event_summary()));
    summary = $sformatf("counters: drop %0d ur %0d cpl_drop %0d timeout %0d",
                        model.counters[CNT_DROP], model.counters[CNT_UR],
                        model.counters[CNT_CPL_DROP], model.counters[CNT_TIMEOUT]);
    note({summary, $sformatf(" ecc_corr %0d ecc_uncorr %0d mse %0d", model.counters[CNT_ECC_CORR],
                             model.counters[CNT_ECC_UNCORR], model.counters[CNT_MSE])});
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    clocks_run = 1'b0;
  end

  initial begin
    wait (clocks_run);
    wait_cycles(watchdog);
    fail($sformatf("watchdog expired after %0d cycles in test %s", watchdog, test_name));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
