--- a/rtl/vhe_pick.sv
+++ b/rtl/vhe_pick.sv
@@ -209,6 +209,13 @@
   logic                unrouted;
   logic                drop;
   logic                broadcast_more;
+  logic                window_seen;
+  logic                window_twice;
+  logic                mse_hit;
+  (* keep *) logic     mem_refused;
+  (* keep *) logic     refused_ur_push;
+  (* keep *) logic     refused_may_leave;
+  (* keep *) logic     refused_drop;
   logic                chosen_mse;
   logic                at_secondary;
   logic [7:0]          remap_delta;
@@ -243,6 +250,28 @@
   // Lowest candidate wins
   assign chosen = candidates & (~candidates + 1'b1);
 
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
+  assign mse_hit = |(pick_window_hit & pick_mse);
+
+  // The refusal overrides revision A's outcome at the hand-off instead of
+  // masking the candidates, because the forward decision is the latest
+  // signal of the stage. The kept nets are where the ECO attaches it.
+  assign mem_refused       = main_valid & pick_main.mem & ~pick_main.bridge_hit & (window_twice | ~mse_hit);
+  assign refused_ur_push   = mem_refused & pick_main.np & ~trap_full;
+  assign refused_may_leave = ~(mem_refused & pick_main.np & trap_full);
+  assign refused_drop      = mem_refused & ~pick_main.np;
+
   assign forward        = |candidates;
   assign unrouted       = ~forward & ~pick_main.bridge_hit;
   assign drop           = unrouted & ~pick_main.np;
@@ -266,11 +295,13 @@
   // Hand-off to stage 4 and the completion queue
   // ==========================================================================
 
-  assign fwd_valid = main_valid & forward & stage4_ready;
+  assign fwd_valid = main_valid & forward & stage4_ready & ~mem_refused;
   assign trap_push = main_valid & pick_main.bridge_hit & ~trap_full;
-  assign ur_push   = main_valid & unrouted & pick_main.np & ~trap_full;
+  assign ur_push   = (main_valid & unrouted & pick_main.np & ~trap_full) | refused_ur_push;
 
-  assign main_leave = (fwd_valid & ~broadcast_more) | trap_push | ur_push | (main_valid & drop);
+  // A refused request leaves as an Unsupported Request or a drop
+  assign main_leave = ((fwd_valid & ~broadcast_more) | trap_push | ur_push | (main_valid & drop) | mem_refused)
+                    & refused_may_leave;
 
   always_comb begin
     fwd_hdr = pick_main.hdr;
@@ -309,7 +340,7 @@
       ev_ur   <= 1'b0;
       ev_mse  <= 1'b0;
     end else begin
-      ev_drop <= main_valid & drop;
+      ev_drop <= (main_valid & drop) | refused_drop;
       ev_ur   <= ur_push;
       ev_mse  <= fwd_valid & pick_main.mem & ~chosen_mse;
     end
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
