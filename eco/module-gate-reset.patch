module-gate-reset.patch   Module gate reset term from reset_seen

The module clock gates of the lanes and the refit open during reset on
~reset_seen instead of ~core_rst_n. reset_seen is low in every cycle in which
core_rst_n is low, so each module gate still covers the gates behind it, and
rst_n no longer reaches a module gate's enable. Applied to a copy of rtl/ by
flow/eco/eco.mk (release 1.2).

--- rtl/omp.sv
+++ rtl/omp.sv
@@ -178,6 +178,10 @@
 
     assign core_rst_n = reset_seen | rst_n;
 
+    // The module clock gates open on reset_seen alone, which is low in every
+    // cycle that core_rst_n is low, so rst_n reaches no module gate's enable
+    // (release 1.2, a metal-only change).
+
     // ----------------------------------------------------------------------
     // Bus link and intake
     // ----------------------------------------------------------------------
@@ -395,6 +399,7 @@
         ) u_lane (
             .clk          (clk),
             .rst_n        (core_rst_n),
+            .module_rst_n (reset_seen),
             .scan_en      (scan_en),
             .start        (lane_start),
             .abort        (lane_abort),
@@ -503,6 +508,7 @@
     omp_refit u_refit (
         .clk            (clk),
         .rst_n          (core_rst_n),
+        .module_rst_n   (reset_seen),
         .scan_en        (scan_en),
         .start          (refit_start),
         .pick           (refit_pick),
--- rtl/omp_lane.sv
+++ rtl/omp_lane.sv
@@ -8,6 +8,7 @@
 ) (
     input  logic                          clk,
     input  logic                          rst_n,
+    input  logic                          module_rst_n,
     input  logic                          scan_en,
 
     input  logic                          start,
@@ -268,8 +269,9 @@
     // ----------------------------------------------------------------------
 
     // One gate ahead of the lane's own gates, so that the trunk stops at it
-    // between passes. Its enable covers every enable behind it.
-    assign module_enable = start | reading | access_hit | (|bank_en) | ~rst_n | valid1 | valid2 | score_valid;
+    // between passes. Its enable covers every enable behind it: module_rst_n
+    // is low whenever rst_n is, and it comes from a register, not the port.
+    assign module_enable = start | reading | access_hit | (|bank_en) | ~module_rst_n | valid1 | valid2 | score_valid;
 
     omp_clock_gate u_module_gate (
         .clk_in      (clk),
--- rtl/omp_refit.sv
+++ rtl/omp_refit.sv
@@ -5,6 +5,7 @@
 module omp_refit (
     input  logic               clk,
     input  logic               rst_n,
+    input  logic               module_rst_n,
     input  logic               scan_en,
 
     input  logic               start,
@@ -1345,7 +1346,7 @@
     // between solves. Its enable covers every enable behind it.
     assign module_enable = start | solve_start | (state != IDLE) | done | solve_done
                          | d0_atom | d0_basis | (|d_atom) | (|d_basis) | access_en
-                         | update_write | basis_en | ~rst_n | work_write | product_valid
+                         | update_write | basis_en | ~module_rst_n | work_write | product_valid
                          | wide_go | (|wide_valid) | solved | use_load | (|use_valid)
                          | cm_go | (|cm_valid) | update_send | update_valid;
 
