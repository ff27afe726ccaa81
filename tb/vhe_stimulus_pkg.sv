// ============================================================================
// vhe_stimulus_pkg.sv : stimulus builders and topology of the testbench
// ============================================================================

package vhe_stimulus_pkg;

  import vhe_ref_model_pkg::*;

  typedef struct {
    logic [127:0] hdr;
    logic [23:0]  sb;
  } beat_t;

  typedef struct {
    logic [127:0] hdr;
    logic [23:0]  sb;
    longint       due;
  } fabric_cpl_t;

  // Topology ranges stay below bus 200 because directed tests use the buses
  // above. Ten vDSPs do not fit in steps of six from bus 8, so they start at
  // bus 0 in steps of five.
  localparam int PHYS_FITS  = (8 + 4 * NUM_VDSP * 6 <= 200);
  localparam int PHYS_FIRST = PHYS_FITS ? 8 : 0;
  localparam int PHYS_STEP  = PHYS_FITS ? 6 : 5;

  // Bus map as it stood before a rewrite that is still in flight
  class busmap_view;
    int          id;
    logic [14:0] entry [NUM_PHYS];
  endclass

  // Kept in a class so that Verilator does not inline every builder at each call
  class vhe_stimulus;

    vhe_ref_model  model;
    longint        now = 0;
    beat_t         host_queue [$];
    fabric_cpl_t   fabric_queue [$];
    logic [7:0]    phys_bus_pool [$];

    function new(vhe_ref_model model_handle);
      model = model_handle;
    endfunction

    // ------------------------------------------------------------------------
    // Random helpers
    // ------------------------------------------------------------------------
    function bit chance(int percent);
      return ($urandom % 100) < percent;
    endfunction

    function int pick(int low, int high);
      return low + int'($urandom % (high - low + 1));
    endfunction

    function logic [31:0] random32();
      return $urandom;
    endfunction

    // ------------------------------------------------------------------------
    // Header builders
    // ------------------------------------------------------------------------
    // DW0 with Fmt and Type, random TC, Attr, tag bits and the other pass-through fields
    function logic [31:0] random_dw0(logic [2:0] fmt, logic [4:0] req_type);
      logic [31:0] dw0 = random32();
      dw0[31:29] = fmt;
      dw0[28:24] = req_type;
      return dw0;
    endfunction

    function logic [23:0] host_sideband(int vh);
      logic [23:0] sb = 24'(random32());
      sb[5:0] = 6'(vh);
      return sb;
    endfunction

    function logic [127:0] mem_request(bit write, logic [63:0] address);
      logic [127:0] hdr;
      bit           four_dw = address[63:32] != 0;

      // Drawn only for a 32-bit address: the plain bench build does not
      // keep a short-circuit with a draw on its right side
      if (!four_dw) four_dw = chance(25);
      hdr[31:0]  = random_dw0({1'b0, write, four_dw}, TYPE_MEM);
      hdr[63:32] = random32();
      if (four_dw) begin
        hdr[95:64]  = address[63:32];
        hdr[127:96] = address[31:0];
      end else begin
        hdr[95:64]  = address[31:0];
        hdr[127:96] = random32();
      end
      return hdr;
    endfunction

    function logic [127:0] cfg_request(bit type1, bit write, logic [7:0] bus,
                                       logic [4:0] device, logic [2:0] function_number,
                                       logic [9:0] dw, logic [3:0] byte_enable,
                                       logic [31:0] data);
      logic [127:0] hdr = '0;
      logic [31:0]  dw0 = random32();

      hdr[31:29]  = write ? 3'b010 : 3'b000;
      hdr[28:24]  = type1 ? TYPE_CFG1 : TYPE_CFG0;
      hdr[23]     = dw0[23];
      hdr[22:20]  = dw0[22:20];
      hdr[19]     = dw0[19];
      hdr[18]     = dw0[18];
      hdr[13:12]  = dw0[13:12];
      hdr[9:0]    = 10'd1;
      hdr[63:48]  = 16'(random32());
      hdr[47:40]  = 8'(random32());
      hdr[35:32]  = byte_enable;
      hdr[95:88]  = bus;
      hdr[87:83]  = device;
      hdr[82:80]  = function_number;
      hdr[75:72]  = dw[9:6];
      hdr[71:66]  = dw[5:0];
      hdr[127:96] = write ? data : 32'h0;
      return hdr;
    endfunction

    function logic [127:0] message(logic [2:0] routing, logic [31:0] dw2, logic [31:0] dw3);
      logic [127:0] hdr;
      hdr[31:0]   = random_dw0(chance(50) ? 3'b001 : 3'b011, {2'b10, routing});
      hdr[63:32]  = random32();
      hdr[95:64]  = dw2;
      hdr[127:96] = dw3;
      return hdr;
    endfunction

    function logic [127:0] fabric_completion(logic [9:0] tag, logic [15:0] completer,
                                             bit with_data);
      logic [127:0] hdr;
      hdr[31:0]   = random32();
      hdr[31:29]  = with_data ? 3'b010 : 3'b000;
      hdr[28:24]  = TYPE_CPL;
      hdr[63:32]  = random32();
      hdr[63:48]  = completer;
      hdr[47:45]  = chance(95) ? STATUS_SC : 3'(random32());
      hdr[95:64]  = random32();
      hdr[95:80]  = model.phys_rid;
      hdr[127:96] = random32();
      return with_cpl_tag(hdr, tag);
    endfunction

    function logic [23:0] fabric_sideband(bit last);
      logic [23:0] sb = 24'(random32());
      sb[0] = last;
      return sb;
    endfunction

    function void send(logic [127:0] hdr, int vh);
      host_queue.push_back('{hdr: hdr, sb: host_sideband(vh)});
    endfunction

    // ------------------------------------------------------------------------
    // Topology
    // ------------------------------------------------------------------------
    int          vh_list [4] = '{0, 5, 42, 63};
    logic [7:0]  usp_bus [4];

    function bit topo_present(int k, int d);
      return !(k == 2 && d >= 6);
    endfunction

    function logic [7:0] topo_secondary(int d);
      return 8'(8'h10 + 16 * d);
    endfunction

    function logic [7:0] topo_subordinate(int k, int d);
      return topo_secondary(d) + ((k == 1 && d == 5) ? 8'd5 : 8'd3);
    endfunction

    function logic [7:0] topo_phys_base(int k, int d);
      return 8'(PHYS_FIRST + (k * NUM_VDSP + d) * PHYS_STEP);
    endfunction

    function logic [7:0] topo_phys_count(int d);
      return (d % 3 == 2) ? 8'd3 : 8'd4;
    endfunction

    function logic [11:0] topo_mem_base(int d);
      return 12'(12'h800 + 16 * d);
    endfunction

    function logic [11:0] topo_mem_limit(int k, int d);
      return (k == 1 && d == 3) ? 12'h85F : topo_mem_base(d) + 12'hF;
    endfunction

    function logic [15:0] topo_pref_upper(int d);
      return 16'(16'h0010 + d);
    endfunction

    function bit topo_mse(int k, int d);
      return !(k == 3 && d == 7);
    endfunction

    function void cfg_write(int vh, bit type1, logic [7:0] bus, int device, int dw,
                            logic [31:0] data, logic [3:0] byte_enable = 4'hF);
      send(cfg_request(type1, 1'b1, bus, 5'(device), 3'b000, 10'(dw), byte_enable, data), vh);
    endfunction

    function void cfg_read(int vh, bit type1, logic [7:0] bus, int device, int dw);
      send(cfg_request(type1, 1'b0, bus, 5'(device), 3'b000, 10'(dw), 4'hF, 32'h0), vh);
    endfunction

    // Bridge d+1 of the k-th VH in the list
    function void bridge_write(int k, int d, int dw, logic [31:0] data,
                               logic [3:0] byte_enable = 4'hF);
      cfg_write(vh_list[k], 1'b1, usp_bus[k], d, dw, data, byte_enable);
    endfunction

    function void bridge_read(int k, int d, int dw);
      cfg_read(vh_list[k], 1'b1, usp_bus[k], d, dw);
    endfunction

    // ------------------------------------------------------------------------
    // Traffic generators
    // ------------------------------------------------------------------------
    function logic [63:0] routed_address(int k, int d);
      if (chance(50)) begin
        return {32'h0, topo_mem_base(d) + 12'(pick(0, 15)), 20'(random32())};
      end
      return {16'h0, topo_pref_upper(d), random32()};
    endfunction

    // A case selector with a draw is drawn into a variable first, because
    // the plain bench build draws it again at each item it compares
    function logic [63:0] any_address();
      int choice = pick(0, 3);

      case (choice)
        0: return {random32(), random32()};
        1: return {32'h0, random32()};
        2: return {16'h0, 16'(pick(16'h0010, 16'h0018)), random32()};
        default: return {32'h0, 12'(pick(12'h7F0, 12'h890)), 20'(random32())};
      endcase
    endfunction

    function void send_memory(int count, int read_pct, int hit_pct = 100);
      repeat (count) begin
        int          k = pick(0, 3);
        int          d = pick(0, NUM_VDSP - 1);
        logic [63:0] address;

        if (!topo_present(k, d) || !topo_mse(k, d)) d = pick(0, 5);
        // Revision B refuses the window that vDSP 3 of the second VH shares
        // with vDSPs 4 and 5, and the rates count forwarded requests only
        if (model.revision == 8'h0B && k == 1 && d inside {4, 5}) d = pick(0, 2);
        address = chance(hit_pct) ? routed_address(k, d) : any_address();
        send(mem_request(chance(read_pct) ? 1'b0 : 1'b1, address), vh_list[k]);
      end
    endfunction

    // Configuration accesses that leave the windows and bus numbers alone
    function void send_trap_access(int k);
      int d  = topo_present(k, 7) ? pick(0, NUM_VDSP - 1) : pick(0, 5);
      int dw = chance(85) ? pick(0, 15) : pick(16, 1023);

      if (chance(50)) begin
        if (chance(20)) cfg_read(vh_list[k], 1'b0, 8'(random32()), 0, dw);
        else bridge_read(k, d, dw);
      end else begin
        int target = chance(50) ? 15 : (chance(50) ? 3 : dw);
        if (target inside {1, 6, 8, 9, 10, 11}) target = 15;
        if (chance(20)) cfg_write(vh_list[k], 1'b0, 8'(random32()), 0, target, random32(),
                                  4'(random32()));
        else bridge_write(k, d, target, random32(), 4'(random32()));
      end
    endfunction

    function logic [127:0] random_message(int k);
      int d      = pick(0, NUM_VDSP - 1);
      int choice = pick(0, 4);

      case (choice)
        0: return message(ROUTE_BROADCAST, random32(), random32());
        1: return message(ROUTE_ID, {topo_secondary(d) + 8'(pick(0, 5)), 24'(random32())},
                          random32());
        2: begin
          logic [63:0] address = chance(80) ? routed_address(k, d) : any_address();
          // Address-routed messages stay off the VH that has a vDSP with mse clear
          if (k == 3) address = routed_address(k, d % 7);
          return message(ROUTE_ADDRESS, address[63:32], address[31:0]);
        end
        3: return message(3'(pick(4, 7)), random32(), random32());
        default: return message(3'b000, random32(), random32());
      endcase
    endfunction

    function void send_mixed(int count);
      repeat (count) begin
        int k    = pick(0, 3);
        int kind = pick(0, 99);

        if (kind < 60) begin
          send_memory(1, 45, 90);
        end else if (kind < 75) begin
          send_trap_access(k);
        end else if (kind < 85) begin
          send(random_message(k), vh_list[k]);
        end else if (kind < 92) begin
          int d = pick(0, NUM_VDSP - 1);
          send(cfg_request(1'b1, chance(50), topo_secondary(d) + 8'(pick(0, 5)), 5'(pick(0, 3)),
                           3'(pick(0, 1)), 10'(pick(0, 63)), 4'hF, random32()), vh_list[k]);
        end else begin
          logic [127:0] hdr = {random32(), random32(), random32(), random32()};
          if (hdr[28:24] inside {TYPE_CFG0, TYPE_CFG1}) hdr[28:24] = 5'b00010;
          if (classify(hdr) == CLASS_MESSAGE && hdr[26:24] == ROUTE_ADDRESS) hdr[26:24] = 3'b000;
          send(hdr, pick(0, 63));
        end
      end
    endfunction

    function void send_stray_completions(int count);
      repeat (count) begin
        logic [9:0] tag;
        do tag = 10'(random32()); while (model.tag_in_use(tag));
        fabric_queue.push_back('{hdr: fabric_completion(tag, 16'(random32()), 1'b1),
                                 sb: fabric_sideband(chance(50)), due: now});
      end
    endfunction

  endclass

endpackage
