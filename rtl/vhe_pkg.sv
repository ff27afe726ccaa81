// ============================================================================
// vhe_pkg.sv : shared sizes, field layouts and codes
// ============================================================================

package vhe_pkg;

  // Sizing
  localparam int NUM_VDSP       = 10;
  localparam int NUM_WIN_MACROS = NUM_VDSP / 2;
  localparam int NUM_BRIDGES    = NUM_VDSP + 1;
  localparam int NUM_VH         = 64;
  localparam int NUM_TAGS       = 1024;
  localparam int NP_DEPTH       = 8;
  localparam logic [7:0] REVISION = 8'h0A;

  // Window entry, one per vDSP, two per window macro word
  typedef struct packed {
    logic [7:0]  usp_secondary;   // entry 0 of macro 0 only, zero elsewhere
    logic [1:0]  reserved;
    logic        mse;
    logic        present;
    logic [3:0]  egress;
    logic [7:0]  phys_count;
    logic [7:0]  phys_base;
    logic [7:0]  subordinate;
    logic [7:0]  secondary;
    logic [27:0] pref_limit;
    logic [27:0] pref_base;
    logic [11:0] mem_limit;
    logic [11:0] mem_base;
  } win_entry_t;

  // Tag table word
  typedef struct packed {
    logic [17:0] reserved;
    logic [7:0]  alloc_time;
    logic [2:0]  attr;
    logic [2:0]  tc;
    logic [9:0]  host_tag;
    logic [15:0] host_rid;
    logic [5:0]  vh;
  } tag_word_t;

  // Bus map word
  typedef struct packed {
    logic [14:0] reserved;
    logic        valid;
    logic [7:0]  host_bus;
    logic [1:0]  reserved_vh;
    logic [5:0]  vh;
  } busmap_word_t;

  // Completion status codes
  localparam logic [2:0] CPL_SC = 3'b000;
  localparam logic [2:0] CPL_UR = 3'b001;
  localparam logic [2:0] CPL_CA = 3'b100;

endpackage
