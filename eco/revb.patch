--- a/rtl/vhe_pick.sv
+++ b/rtl/vhe_pick.sv
@@ -209,6 +209,10 @@
   logic                unrouted;
   logic                drop;
   logic                broadcast_more;
+  logic                window_seen;
+  logic                window_twice;
+  logic                mse_hit;
+  logic                mem_refused;
   logic                chosen_mse;
   logic                at_secondary;
   logic [7:0]          remap_delta;
@@ -243,7 +247,22 @@
   // Lowest candidate wins
   assign chosen = candidates & (~candidates + 1'b1);
 
-  assign forward        = |candidates;
+  // Two windows or mse clear refuse a memory request
+  always_comb begin
+    window_seen  = 1'b0;
+    window_twice = 1'b0;
+    for (int d = 0; d < NUM_VDSP; d++) begin
+      window_twice = window_twice | (pick_mem_hit[d] & pick_pref_hit[d])
+                   | (window_seen & pick_window_hit[d]);
+      window_seen  = window_seen | pick_window_hit[d];
+    end
+  end
+
+  // With at most one window hit, the mse of every hit vDSP is the lowest one's
+  assign mse_hit     = |(pick_window_hit & pick_mse);
+  assign mem_refused = pick_main.mem & (window_twice | ~mse_hit);
+
+  assign forward        = (|candidates) & ~mem_refused;
   assign unrouted       = ~forward & ~pick_main.bridge_hit;
   assign drop           = unrouted & ~pick_main.np;
   assign broadcast_more = msg_broadcast & (|(broadcast_left & ~chosen));
--- a/rtl/vhe_pkg.sv
+++ b/rtl/vhe_pkg.sv
@@ -11,7 +11,7 @@
   localparam int NUM_VH         = 64;
   localparam int NUM_TAGS       = 1024;
   localparam int NP_DEPTH       = 8;
-  localparam logic [7:0] REVISION = 8'h0A;
+  localparam logic [7:0] REVISION = 8'h0B;
 
   // Window entry, one per vDSP, two per window macro word
   typedef struct packed {
