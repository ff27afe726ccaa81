// ============================================================================
// vhe_ref_model.sv : behavioural reference model of Ravenna-VHE
// ============================================================================

package vhe_ref_model_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int NUM_VDSP    = 10;
  localparam int NUM_BRIDGES = NUM_VDSP + 1;
  localparam int NUM_VH      = 64;
  localparam int NUM_TAGS    = 1024;
  localparam int NUM_PHYS    = 256;
  localparam int NUM_SLOTS   = 8;

  // --------------------------------------------------------------------------
  // Register offsets
  // --------------------------------------------------------------------------
  localparam logic [15:0] REG_ID               = 16'h0000;
  localparam logic [15:0] REG_STATUS           = 16'h0004;
  localparam logic [15:0] REG_CPL_TIMEOUT      = 16'h0008;
  localparam logic [15:0] REG_PHYS_RID         = 16'h000C;
  localparam logic [15:0] REG_BRIDGE_ID        = 16'h0010;
  localparam logic [15:0] REG_ECC_INJECT_DATA  = 16'h0014;
  localparam logic [15:0] REG_ECC_INJECT_CTRL  = 16'h0018;
  localparam logic [15:0] REG_DROP_COUNT       = 16'h0020;
  localparam logic [15:0] REG_UR_COUNT         = 16'h0024;
  localparam logic [15:0] REG_CPL_DROP_COUNT   = 16'h0028;
  localparam logic [15:0] REG_TIMEOUT_COUNT    = 16'h002C;
  localparam logic [15:0] REG_ECC_CORR_COUNT   = 16'h0030;
  localparam logic [15:0] REG_ECC_UNCORR_COUNT = 16'h0034;
  localparam logic [15:0] REG_MSE_COUNT        = 16'h0038;
  localparam logic [15:0] REG_WIN_SEL          = 16'h0100;
  localparam logic [15:0] REG_WIN_PORT         = 16'h0104;
  localparam logic [15:0] REG_WIN_BUS          = 16'h0108;
  localparam logic [15:0] REG_BUSMAP_SEL       = 16'h0200;
  localparam logic [15:0] REG_BUSMAP_DATA      = 16'h0204;

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------
  localparam logic [2:0] STATUS_SC = 3'b000;
  localparam logic [2:0] STATUS_UR = 3'b001;
  localparam logic [2:0] STATUS_CA = 3'b100;

  localparam logic [4:0] TYPE_MEM  = 5'b00000;
  localparam logic [4:0] TYPE_CFG0 = 5'b00100;
  localparam logic [4:0] TYPE_CFG1 = 5'b00101;
  localparam logic [4:0] TYPE_CPL  = 5'b01010;

  localparam logic [2:0] ROUTE_ADDRESS   = 3'b001;
  localparam logic [2:0] ROUTE_ID        = 3'b010;
  localparam logic [2:0] ROUTE_BROADCAST = 3'b011;

  // Fields of a built completion that are defined; the rest is not compared
  localparam logic [127:0] BUILT_CPL_MASK =
    {32'hFFFF_FFFF, 32'hFFFF_FF7F, 32'hFFFF_EFFF, 32'hFFFC_33FF};

  // Request header with the tag bits cleared
  localparam logic [127:0] REQ_TAG_MASK =
    {32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_00FF, 32'hFF77_FFFF};

  typedef enum int {
    CNT_DROP,
    CNT_UR,
    CNT_CPL_DROP,
    CNT_TIMEOUT,
    CNT_ECC_CORR,
    CNT_ECC_UNCORR,
    CNT_MSE,
    NUM_COUNTERS
  } counter_e;

  typedef enum int {
    CLASS_MEM_READ,
    CLASS_MEM_WRITE,
    CLASS_CFG0,
    CLASS_CFG1,
    CLASS_MESSAGE,
    CLASS_COMPLETION,
    CLASS_UNSUPPORTED_NP,
    CLASS_UNSUPPORTED_P
  } req_class_e;

  // --------------------------------------------------------------------------
  // State records
  // --------------------------------------------------------------------------
  typedef struct {
    logic [11:0] mem_base;
    logic [11:0] mem_limit;
    logic [27:0] pref_base;
    logic [27:0] pref_limit;
    logic [7:0]  secondary;
    logic [7:0]  subordinate;
    logic        mse;
    logic [3:0]  egress;
    logic        present;
    logic [7:0]  phys_base;
    logic [7:0]  phys_count;
  } window_t;

  typedef struct {
    logic [5:0] vh;
    logic [7:0] host_bus;
    logic       valid;
  } busmap_entry_t;

  typedef struct {
    bit          in_use;
    logic [5:0]  vh;
    logic [15:0] rid;
    logic [9:0]  tag;
    logic [2:0]  tc;
    logic [2:0]  attr;
  } tag_entry_t;

  typedef struct {
    logic [31:0] data;
    int          flips;
  } shadow_word_t;

  // Expected transfer on freq
  typedef struct {
    logic [127:0] hdr;
    logic [23:0]  sb;
    bit           non_posted;
    logic [5:0]   vh;
    logic [15:0]  host_rid;
    logic [9:0]   host_tag;
    logic [2:0]   tc;
    logic [2:0]   attr;
  } freq_expect_t;

  // Expected transfer on hcpl
  typedef struct {
    logic [127:0] hdr;
    logic [127:0] mask;
    logic [6:0]   sb;
    bit           built;
    logic [9:0]   phys_tag;
  } hcpl_expect_t;

  // --------------------------------------------------------------------------
  // Header fields
  // --------------------------------------------------------------------------
  function automatic logic [9:0] req_tag(logic [127:0] hdr);
    return {hdr[23], hdr[19], hdr[47:40]};
  endfunction

  function automatic logic [9:0] cpl_tag(logic [127:0] hdr);
    return {hdr[23], hdr[19], hdr[79:72]};
  endfunction

  function automatic logic [127:0] with_req_tag(logic [127:0] hdr, logic [9:0] tag);
    logic [127:0] result = hdr;
    result[23]    = tag[9];
    result[19]    = tag[8];
    result[47:40] = tag[7:0];
    return result;
  endfunction

  function automatic logic [127:0] with_cpl_tag(logic [127:0] hdr, logic [9:0] tag);
    logic [127:0] result = hdr;
    result[23]    = tag[9];
    result[19]    = tag[8];
    result[79:72] = tag[7:0];
    return result;
  endfunction

  function automatic logic [2:0] hdr_attr(logic [127:0] hdr);
    return {hdr[18], hdr[13:12]};
  endfunction

  function automatic logic [9:0] cfg_dw_index(logic [127:0] hdr);
    return {hdr[75:72], hdr[71:66]};
  endfunction

  function automatic logic [63:0] mem_address(logic [127:0] hdr);
    if (hdr[29]) begin
      return {hdr[95:64], hdr[127:96]};
    end
    return {32'h0, hdr[95:64]};
  endfunction

  function automatic req_class_e classify(logic [127:0] hdr);
    logic [2:0] fmt      = hdr[31:29];
    logic [4:0] req_type = hdr[28:24];

    if (req_type == TYPE_MEM && fmt inside {3'b000, 3'b001}) return CLASS_MEM_READ;
    if (req_type == TYPE_MEM && fmt inside {3'b010, 3'b011}) return CLASS_MEM_WRITE;
    if (req_type == TYPE_CFG0 && fmt inside {3'b000, 3'b010}) return CLASS_CFG0;
    if (req_type == TYPE_CFG1 && fmt inside {3'b000, 3'b010}) return CLASS_CFG1;
    if (req_type[4:3] == 2'b10 && fmt inside {3'b001, 3'b011}) return CLASS_MESSAGE;
    if (req_type inside {5'b01010, 5'b01011}) return CLASS_COMPLETION;
    if (req_type == 5'b00010 && fmt == 3'b010) return CLASS_UNSUPPORTED_NP;
    if (req_type inside {5'b01100, 5'b01101, 5'b01110, 5'b11011} && fmt inside {3'b010, 3'b011}) return CLASS_UNSUPPORTED_NP;
    return fmt[1] ? CLASS_UNSUPPORTED_P : CLASS_UNSUPPORTED_NP;
  endfunction

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------
  class vhe_ref_model;

    // Configuration
    logic [7:0]    revision;

    // Window table and bus map
    window_t       windows [NUM_VH][NUM_VDSP];
    logic [7:0]    usp_secondary [NUM_VH];
    busmap_entry_t busmap [NUM_PHYS];

    // Shadow memory, sparse
    shadow_word_t  shadow [int];

    // Tag pool
    tag_entry_t    tags [NUM_TAGS];

    // Registers
    logic [7:0]    cpl_timeout;
    logic [15:0]   phys_rid;
    logic [31:0]   bridge_id;
    logic [31:0]   ecc_inject_data;
    logic [8:0]    ecc_inject_ctrl;
    logic [5:0]    win_sel_vh;
    logic [3:0]    win_sel_vdsp;
    logic [7:0]    busmap_sel;
    logic [15:0]   counters [NUM_COUNTERS];

    // Expectations produced by the last call
    freq_expect_t  freq_out [$];
    hcpl_expect_t  hcpl_out [$];

    // Occurrences of each case, for coverage
    int            events [string];

    // Bus map as it was before the first rewrite since the last clear_rewrite
    logic [14:0]   busmap_prior [NUM_PHYS];
    bit            rewrite_seen;

    function new();
      revision = 8'h0A;
      reset_core();
    endfunction

    // ------------------------------------------------------------------------
    // Reset and the initialisation sweep
    // ------------------------------------------------------------------------
    function void reset_core();
      window_t empty_window = '{default: '0};

      foreach (windows[v, d]) windows[v][d] = empty_window;
      foreach (usp_secondary[v]) usp_secondary[v] = '0;
      foreach (busmap[p]) busmap[p] = '{vh: '0, host_bus: '0, valid: 1'b0};
      shadow.delete();
      foreach (tags[t]) tags[t].in_use = 1'b0;
      rewrite_seen = 1'b0;

      cpl_timeout     = 8'h40;
      phys_rid        = '0;
      bridge_id       = '0;
      ecc_inject_data = '0;
      ecc_inject_ctrl = '0;
      win_sel_vh      = '0;
      win_sel_vdsp    = '0;
      busmap_sel      = '0;
      foreach (counters[i]) counters[i] = '0;

      freq_out.delete();
      hcpl_out.delete();
    endfunction

    function void set_revision(logic [7:0] value);
      revision = value;
    endfunction

    function void note_event(string name);
      events[name] = events.exists(name) ? events[name] + 1 : 1;
    endfunction

    function string event_summary();
      string summary = "";
      foreach (events[name]) summary = {summary, $sformatf(" %s=%0d", name, events[name])};
      return summary;
    endfunction

    function void count(counter_e which);
      if (counters[which] != 16'hFFFF) counters[which]++;
    endfunction

    // ------------------------------------------------------------------------
    // Window table and bus map
    // ------------------------------------------------------------------------
    function bit bus_fields_differ(window_t a, window_t b);
      return a.secondary != b.secondary || a.subordinate != b.subordinate ||
             a.present != b.present || a.phys_base != b.phys_base ||
             a.phys_count != b.phys_count;
    endfunction

    function logic [14:0] busmap_word(int bus);
      return {busmap[bus].valid, busmap[bus].host_bus, busmap[bus].vh};
    endfunction

    function void clear_rewrite();
      rewrite_seen = 1'b0;
    endfunction

    function void rewrite_busmap(int vh, window_t old_entry, window_t new_entry);
      if (!rewrite_seen) begin
        foreach (busmap_prior[p]) busmap_prior[p] = busmap_word(p);
        rewrite_seen = 1'b1;
      end

      if (old_entry.present) begin
        for (int i = 0; i < old_entry.phys_count; i++) begin
          busmap[(int'(old_entry.phys_base) + i) % NUM_PHYS] = '{vh: '0, host_bus: '0, valid: 1'b0};
        end
      end

      for (int i = 0; i < new_entry.phys_count; i++) begin
        busmap_entry_t entry;
        entry.vh       = 6'(vh);
        entry.host_bus = 8'(new_entry.secondary + i);
        entry.valid    = new_entry.present && new_entry.secondary != 0 &&
                         (int'(new_entry.secondary) + i) <= int'(new_entry.subordinate);
        busmap[(int'(new_entry.phys_base) + i) % NUM_PHYS] = entry;
      end
    endfunction

    function void set_window(int vh, int vdsp, window_t new_entry);
      window_t old_entry = windows[vh][vdsp];

      windows[vh][vdsp] = new_entry;
      if (bus_fields_differ(old_entry, new_entry)) begin
        rewrite_busmap(vh, old_entry, new_entry);
      end
    endfunction

    function void update_window(int vh, int bridge, int dw, logic [31:0] data);
      window_t entry;

      if (bridge == 0) begin
        if (dw == 6) usp_secondary[vh] = data[15:8];
        return;
      end

      entry = windows[vh][bridge - 1];
      case (dw)
        1:  entry.mse = data[1];
        6: begin
          entry.secondary   = data[15:8];
          entry.subordinate = data[23:16];
        end
        8: begin
          entry.mem_base  = data[15:4];
          entry.mem_limit = data[31:20];
        end
        9: begin
          entry.pref_base[11:0]  = data[15:4];
          entry.pref_limit[11:0] = data[31:20];
        end
        10: entry.pref_base[27:12]  = data[15:0];
        11: entry.pref_limit[27:12] = data[15:0];
        default: return;
      endcase
      set_window(vh, bridge - 1, entry);
    endfunction

    function bit mem_hit(window_t entry, logic [63:0] address);
      return address[63:32] == 0 && entry.mem_base <= address[31:20] &&
             address[31:20] <= entry.mem_limit;
    endfunction

    function bit pref_hit(window_t entry, logic [63:0] address);
      return address[63:48] == 0 && entry.pref_base <= address[47:20] &&
             address[47:20] <= entry.pref_limit;
    endfunction

    function bit bus_hit(window_t entry, logic [7:0] bus);
      return entry.secondary != 0 && entry.secondary <= bus && bus <= entry.subordinate;
    endfunction

    // Lowest present vDSP hit by the address, or -1
    function int lowest_address_hit(int vh, logic [63:0] address);
      for (int d = 0; d < NUM_VDSP; d++) begin
        window_t entry = windows[vh][d];
        if (entry.present && (mem_hit(entry, address) || pref_hit(entry, address))) return d;
      end
      return -1;
    endfunction

    function int windows_hit(int vh, logic [63:0] address);
      int hits = 0;
      for (int d = 0; d < NUM_VDSP; d++) begin
        window_t entry = windows[vh][d];
        if (entry.present) begin
          hits += int'(mem_hit(entry, address)) + int'(pref_hit(entry, address));
        end
      end
      return hits;
    endfunction

    // Lowest present vDSP with a bus hit whose physical range covers the bus, or -1
    function int bus_route(int vh, logic [7:0] bus);
      for (int d = 0; d < NUM_VDSP; d++) begin
        window_t entry = windows[vh][d];
        if (entry.present && bus_hit(entry, bus)) begin
          if (8'(bus - entry.secondary) < entry.phys_count) return d;
          return -1;
        end
      end
      return -1;
    endfunction

    // ------------------------------------------------------------------------
    // Shadow memory
    // ------------------------------------------------------------------------
    function int slot_of(int dw);
      case (dw)
        1:       return 0;
        3:       return 1;
        6:       return 2;
        8:       return 3;
        9:       return 4;
        10:      return 5;
        11:      return 6;
        15:      return 7;
        default: return -1;
      endcase
    endfunction

    function logic [31:0] slot_mask(int slot);
      case (slot)
        0:       return 32'h0000_0006;
        1:       return 32'h0000_00FF;
        2:       return 32'h00FF_FFFF;
        3:       return 32'hFFF0_FFF0;
        4:       return 32'hFFF0_FFF0;
        5:       return 32'h0000_FFFF;
        6:       return 32'h0000_FFFF;
        default: return 32'h0000_00FF;
      endcase
    endfunction

    function logic [31:0] dw_template(int dw);
      case (dw)
        0:       return bridge_id;
        2:       return 32'h0604_0000;
        3:       return 32'h0001_0000;
        9:       return 32'h0001_0001;
        default: return 32'h0;
      endcase
    endfunction

    function int shadow_address(int vh, int bridge, int slot);
      return (vh * NUM_BRIDGES + bridge) * NUM_SLOTS + slot;
    endfunction

    function shadow_word_t shadow_read(int address);
      if (shadow.exists(address)) return shadow[address];
      return '{data: 32'h0, flips: 0};
    endfunction

    // Only the number of flipped bits decides the SEC-DED outcome
    function void shadow_store(int address, logic [31:0] data);
      shadow_word_t word = '{data: data, flips: 0};

      if (ecc_inject_ctrl[8]) begin
        word.flips         = $countones(ecc_inject_data) + $countones(ecc_inject_ctrl[6:0]);
        ecc_inject_ctrl[8] = 1'b0;
      end
      shadow[address] = word;
    endfunction

    // ------------------------------------------------------------------------
    // Completions built by the block
    // ------------------------------------------------------------------------
    function void build_completion(logic [127:0] request, int vh, logic [2:0] status,
                                   bit with_data, logic [31:0] data, logic [15:0] completer);
      hcpl_expect_t expect_cpl;
      logic [127:0] hdr = '0;

      hdr[31:29]  = with_data ? 3'b010 : 3'b000;
      hdr[28:24]  = TYPE_CPL;
      hdr[22:20]  = request[22:20];
      hdr[18]     = request[18];
      hdr[13:12]  = request[13:12];
      hdr[9:0]    = with_data ? 10'd1 : 10'd0;
      hdr[63:48]  = completer;
      hdr[47:45]  = status;
      hdr[43:32]  = 12'd4;
      hdr[95:80]  = request[63:48];
      hdr         = with_cpl_tag(hdr, req_tag(request));
      hdr[127:96] = with_data ? data : 32'h0;

      case (status)
        STATUS_SC: note_event(with_data ? "trap_read" : "trap_write");
        STATUS_CA: note_event("trap_ca");
        default:   note_event("unsupported_request");
      endcase

      expect_cpl.hdr      = hdr;
      expect_cpl.mask     = BUILT_CPL_MASK;
      expect_cpl.sb       = {1'b1, 6'(vh)};
      expect_cpl.built    = 1'b1;
      expect_cpl.phys_tag = '0;
      hcpl_out.push_back(expect_cpl);
    endfunction

    function void unsupported_request(logic [127:0] request, int vh, bit configuration);
      count(CNT_UR);
      build_completion(request, vh, STATUS_UR, 1'b0, 32'h0,
                       configuration ? request[95:80] : 16'h0);
    endfunction

    function void unrouted(logic [127:0] request, int vh, bit non_posted, bit configuration);
      if (non_posted) begin
        unsupported_request(request, vh, configuration);
      end else begin
        count(CNT_DROP);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Configuration trap
    // ------------------------------------------------------------------------
    function void trap_access(logic [127:0] request, int vh, int bridge);
      bit           is_write  = request[30];
      int           dw        = int'(cfg_dw_index(request));
      int           slot      = (dw < 16) ? slot_of(dw) : -1;
      int           address   = shadow_address(vh, bridge, (slot < 0) ? 0 : slot);
      logic [15:0]  completer = request[95:80];
      logic [2:0]   status    = STATUS_SC;
      logic [31:0]  read_data = 32'h0;
      shadow_word_t word;

      if (!is_write) begin
        if (slot >= 0) begin
          word = shadow_read(address);
          if (word.flips >= 2) begin
            count(CNT_ECC_UNCORR);
            status = STATUS_CA;
          end else begin
            if (word.flips == 1) begin
              count(CNT_ECC_CORR);
              note_event("read_corrected");
            end
            read_data = (word.data & slot_mask(slot)) | dw_template(dw);
          end
        end else if (dw < 16) begin
          read_data = dw_template(dw);
        end
        build_completion(request, vh, status, status == STATUS_SC, read_data, completer);
        return;
      end

      begin
        logic [3:0]  byte_enable = request[35:32];
        logic [31:0] write_data  = request[127:96];
        logic [31:0] merged;

        if (slot >= 0 && byte_enable != 4'b0000) begin
          word = shadow_read(address);
          if (byte_enable != 4'b1111 && word.flips >= 2) begin
            count(CNT_ECC_UNCORR);
            note_event("partial_write_blocked");
            status = STATUS_CA;
          end else begin
            if (byte_enable != 4'b1111 && word.flips == 1) count(CNT_ECC_CORR);
            merged = word.data;
            for (int i = 0; i < 4; i++) begin
              if (byte_enable[i]) merged[8*i +: 8] = write_data[8*i +: 8];
            end
            shadow_store(address, merged);
            update_window(vh, bridge, dw, merged);
          end
        end
      end
      build_completion(request, vh, status, 1'b0, 32'h0, completer);
    endfunction

    // ------------------------------------------------------------------------
    // Host requests
    // ------------------------------------------------------------------------
    function void forward(logic [127:0] request, int vh, int vdsp, bit non_posted, bit broadcast);
      freq_expect_t expect_req;

      expect_req.hdr        = request;
      expect_req.hdr[63:48] = phys_rid;
      expect_req.sb         = {13'h0, broadcast, 6'(vh), windows[vh][vdsp].egress};
      expect_req.non_posted = non_posted;
      expect_req.vh         = 6'(vh);
      expect_req.host_rid   = request[63:48];
      expect_req.host_tag   = req_tag(request);
      expect_req.tc         = request[22:20];
      expect_req.attr       = hdr_attr(request);
      freq_out.push_back(expect_req);
      if (broadcast) note_event("broadcast_copy");
    endfunction

    function void route_memory(logic [127:0] request, int vh, bit non_posted);
      logic [63:0] address = mem_address(request);
      int          vdsp    = lowest_address_hit(vh, address);

      if (revision == 8'h0B) begin
        if (vdsp < 0 || windows_hit(vh, address) >= 2 || !windows[vh][vdsp].mse) begin
          unrouted(request, vh, non_posted, 1'b0);
          return;
        end
      end else if (vdsp < 0) begin
        unrouted(request, vh, non_posted, 1'b0);
        return;
      end else if (!windows[vh][vdsp].mse) begin
        count(CNT_MSE);
        note_event("mse_clear_forward");
      end
      forward(request, vh, vdsp, non_posted, 1'b0);
    endfunction

    function void route_cfg1(logic [127:0] request, int vh);
      logic [7:0]   bus      = request[95:88];
      logic [4:0]   device   = request[87:83];
      logic [2:0]   function_number = request[82:80];
      logic [127:0] remapped = request;
      int           vdsp;

      if (bus == usp_secondary[vh] && bus != 0) begin
        if (int'(device) < NUM_VDSP && function_number == 0 &&
            windows[vh][int'(device)].present) begin
          trap_access(request, vh, int'(device) + 1);
        end else begin
          unsupported_request(request, vh, 1'b1);
        end
        return;
      end

      vdsp = bus_route(vh, bus);
      if (vdsp < 0) begin
        unsupported_request(request, vh, 1'b1);
        return;
      end

      remapped[95:88] = windows[vh][vdsp].phys_base + (bus - windows[vh][vdsp].secondary);
      if (bus == windows[vh][vdsp].secondary) remapped[28:24] = TYPE_CFG0;
      note_event(remapped[28:24] == TYPE_CFG0 ? "cfg1_to_cfg0" : "cfg1_forward");
      forward(remapped, vh, vdsp, 1'b1, 1'b0);
    endfunction

    function void route_message(logic [127:0] request, int vh);
      logic [2:0]   routing  = request[26:24];
      logic [127:0] remapped = request;
      int           vdsp;
      bit           sent     = 1'b0;

      case (routing)
        ROUTE_BROADCAST: begin
          for (int d = 0; d < NUM_VDSP; d++) begin
            if (windows[vh][d].present) begin
              forward(request, vh, d, 1'b0, 1'b1);
              sent = 1'b1;
            end
          end
        end
        ROUTE_ID: begin
          vdsp = bus_route(vh, request[95:88]);
          if (vdsp >= 0) begin
            remapped[95:88] = windows[vh][vdsp].phys_base +
                              (request[95:88] - windows[vh][vdsp].secondary);
            forward(remapped, vh, vdsp, 1'b0, 1'b0);
            note_event("id_message");
            sent = 1'b1;
          end
        end
        ROUTE_ADDRESS: begin
          vdsp = lowest_address_hit(vh, {request[95:64], request[127:96]});
          if (vdsp >= 0) begin
            forward(request, vh, vdsp, 1'b0, 1'b0);
            sent = 1'b1;
          end
        end
        default: ;
      endcase
      if (!sent) count(CNT_DROP);
    endfunction

    // Applies one accepted hreq transfer; the expectations land in freq_out and hcpl_out
    function void accept_request(logic [127:0] request, logic [23:0] sideband);
      int vh = int'(sideband[5:0]);

      case (classify(request))
        CLASS_MEM_READ:  route_memory(request, vh, 1'b1);
        CLASS_MEM_WRITE: route_memory(request, vh, 1'b0);
        CLASS_CFG0: begin
          if (request[87:83] == 0 && request[82:80] == 0) begin
            trap_access(request, vh, 0);
          end else begin
            unsupported_request(request, vh, 1'b1);
          end
        end
        CLASS_CFG1:           route_cfg1(request, vh);
        CLASS_MESSAGE:        route_message(request, vh);
        CLASS_UNSUPPORTED_NP: unsupported_request(request, vh, 1'b0);
        default:              count(CNT_DROP);
      endcase
    endfunction

    function bit is_non_posted(logic [127:0] request);
      req_class_e request_class = classify(request);
      return request_class inside {CLASS_MEM_READ, CLASS_CFG0, CLASS_CFG1, CLASS_UNSUPPORTED_NP};
    endfunction

    // ------------------------------------------------------------------------
    // Tag pool
    // ------------------------------------------------------------------------
    // Records the tag seen on freq; returns 0 when the tag was already in use
    function bit bind_tag(logic [9:0] tag, freq_expect_t request);
      if (tags[tag].in_use) return 1'b0;
      tags[tag] = '{in_use: 1'b1, vh: request.vh, rid: request.host_rid,
                    tag: request.host_tag, tc: request.tc, attr: request.attr};
      return 1'b1;
    endfunction

    function bit tag_in_use(logic [9:0] tag);
      return tags[tag].in_use;
    endfunction

    function void timeout_tag(logic [9:0] tag);
      if (tags[tag].in_use) begin
        tags[tag].in_use = 1'b0;
        count(CNT_TIMEOUT);
        note_event("tag_timeout");
      end
    endfunction

    function int tags_in_use();
      int total = 0;
      foreach (tags[t]) total += int'(tags[t].in_use);
      return total;
    endfunction

    // Applies one accepted fcpl transfer; returns 1 with the expected hcpl
    // transfer, or 0 when the completion is dropped
    function bit accept_completion(logic [127:0] completion, logic [23:0] sideband,
                                   output hcpl_expect_t expect_cpl);
      logic [9:0]    tag = cpl_tag(completion);
      tag_entry_t    entry;
      busmap_entry_t map_entry;

      expect_cpl = '{hdr: '0, mask: '0, sb: '0, built: 1'b0, phys_tag: '0};
      if (!tags[tag].in_use) begin
        count(CNT_CPL_DROP);
        note_event("completion_dropped");
        return 1'b0;
      end

      entry                 = tags[tag];
      expect_cpl.hdr        = with_cpl_tag(completion, entry.tag);
      expect_cpl.hdr[95:80] = entry.rid;
      expect_cpl.hdr[22:20] = entry.tc;
      expect_cpl.hdr[18]    = entry.attr[2];
      expect_cpl.hdr[13:12] = entry.attr[1:0];

      map_entry = busmap[completion[63:56]];
      if (map_entry.valid && map_entry.vh == entry.vh) begin
        expect_cpl.hdr[63:56] = map_entry.host_bus;
        note_event("completer_rewrite");
      end else if (map_entry.valid) begin
        note_event("completer_other_vh");
      end

      expect_cpl.mask     = '1;
      expect_cpl.sb       = {1'b0, entry.vh};
      expect_cpl.phys_tag = tag;

      if (sideband[0]) tags[tag].in_use = 1'b0;
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------
    function void reg_write(logic [15:0] offset, logic [31:0] data);
      window_t entry;

      case ({offset[15:2], 2'b00})
        REG_CPL_TIMEOUT:      cpl_timeout     = data[7:0];
        REG_PHYS_RID:         phys_rid        = data[15:0];
        REG_BRIDGE_ID:        bridge_id       = data;
        REG_ECC_INJECT_DATA:  ecc_inject_data = data;
        REG_ECC_INJECT_CTRL:  ecc_inject_ctrl = {data[8], 1'b0, data[6:0]};
        REG_DROP_COUNT:       counters[CNT_DROP]       = '0;
        REG_UR_COUNT:         counters[CNT_UR]         = '0;
        REG_CPL_DROP_COUNT:   counters[CNT_CPL_DROP]   = '0;
        REG_TIMEOUT_COUNT:    counters[CNT_TIMEOUT]    = '0;
        REG_ECC_CORR_COUNT:   counters[CNT_ECC_CORR]   = '0;
        REG_ECC_UNCORR_COUNT: counters[CNT_ECC_UNCORR] = '0;
        REG_MSE_COUNT:        counters[CNT_MSE]        = '0;
        REG_WIN_SEL: begin
          win_sel_vh   = data[5:0];
          win_sel_vdsp = data[11:8];
        end
        REG_WIN_PORT: begin
          if (int'(win_sel_vdsp) < NUM_VDSP) begin
            entry            = windows[win_sel_vh][int'(win_sel_vdsp)];
            entry.egress     = data[3:0];
            entry.present    = data[4];
            entry.phys_base  = data[15:8];
            entry.phys_count = data[23:16];
            set_window(int'(win_sel_vh), int'(win_sel_vdsp), entry);
          end
        end
        REG_BUSMAP_SEL:       busmap_sel = data[7:0];
        default: ;
      endcase
    endfunction

    // STATUS reads as fully up; the bench masks what it cannot know
    function logic [31:0] reg_read(logic [15:0] offset);
      window_t       entry;
      busmap_entry_t map_entry;

      case ({offset[15:2], 2'b00})
        REG_ID:               return {16'h5648, 8'(NUM_VDSP), revision};
        REG_STATUS:           return 32'h3;
        REG_CPL_TIMEOUT:      return {24'h0, cpl_timeout};
        REG_PHYS_RID:         return {16'h0, phys_rid};
        REG_BRIDGE_ID:        return bridge_id;
        REG_ECC_INJECT_DATA:  return ecc_inject_data;
        REG_ECC_INJECT_CTRL:  return {23'h0, ecc_inject_ctrl};
        REG_DROP_COUNT:       return {16'h0, counters[CNT_DROP]};
        REG_UR_COUNT:         return {16'h0, counters[CNT_UR]};
        REG_CPL_DROP_COUNT:   return {16'h0, counters[CNT_CPL_DROP]};
        REG_TIMEOUT_COUNT:    return {16'h0, counters[CNT_TIMEOUT]};
        REG_ECC_CORR_COUNT:   return {16'h0, counters[CNT_ECC_CORR]};
        REG_ECC_UNCORR_COUNT: return {16'h0, counters[CNT_ECC_UNCORR]};
        REG_MSE_COUNT:        return {16'h0, counters[CNT_MSE]};
        REG_WIN_SEL:          return {20'h0, win_sel_vdsp, 2'b00, win_sel_vh};
        REG_WIN_PORT: begin
          if (int'(win_sel_vdsp) >= NUM_VDSP) return 32'h0;
          entry = windows[win_sel_vh][int'(win_sel_vdsp)];
          return {8'h0, entry.phys_count, entry.phys_base, 3'b000, entry.present, entry.egress};
        end
        REG_WIN_BUS: begin
          if (int'(win_sel_vdsp) >= NUM_VDSP) return 32'h0;
          entry = windows[win_sel_vh][int'(win_sel_vdsp)];
          return {usp_secondary[win_sel_vh], 7'h0, entry.mse, entry.subordinate, entry.secondary};
        end
        REG_BUSMAP_SEL:       return {24'h0, busmap_sel};
        REG_BUSMAP_DATA: begin
          map_entry = busmap[busmap_sel];
          return {15'h0, map_entry.valid, map_entry.host_bus, 2'b00, map_entry.vh};
        end
        default:              return 32'h0;
      endcase
    endfunction

  endclass

endpackage
