Speed grade: gate the clock of each engine's configuration copy

The copy loads once a frame, and its 264 ungated bits drew 1.45 mW of the workload's 43.28 mW in
run fast3, over the goal of 43.0 mW (sign-off's power by instance). Synthesis gave the bank no
gate of its own, because its load enable comes from frame control. The copy now takes its clock
from a gate on that enable, as the engine's slots do, and still loads in the same cycle from the
same value.

Hunk of rtl/edec_row_engine.sv:
1. A clock gate on cfg_load, with its test enable on scan_en, clocks the copy. The pending
   configuration changes only on a configuration beat, and none is taken while one is pending, so
   the value is stable at the gated edge.

--- a/rtl/edec_row_engine.sv
+++ b/rtl/edec_row_engine.sv
@@ -74,15 +74,26 @@
   logic [1:0]  log2_parts;
   logic [23:0] slot0_size;
   logic [23:0] slot1_size;
+  logic        cfg_clk;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // gate the copy on its load
+  // The pending configuration changes only on a configuration beat, and none is taken while one is
+  // pending, so the value is stable at the gated edge that loads the copy.
+  edec_clock_gate u_cfg_gate (
+    .clk(clk),
+    .enable(cfg_load),
+    .test_enable(scan_en),
+    .gclk(cfg_clk)
+  );
+
+  always_ff @(posedge cfg_clk or negedge rst_n) begin
     if (!rst_n) begin
       width_mb <= '0;
       height_mb <= '0;
       log2_parts <= '0;
       slot0_size <= '0;
       slot1_size <= '0;
-    end else if (cfg_load) begin
+    end else begin
       width_mb <= cfg_next.width_mb;
       height_mb <= cfg_next.height_mb;
       log2_parts <= cfg_next.log2_parts;
