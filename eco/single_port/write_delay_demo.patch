Ring write demonstration: the ring write reaches the port one cycle late

This patch is applied to a copy of the single-port sources, never to the sources themselves. Each
beat that the ring write takes waits a cycle in a holding register before it goes to u_stage, and
reads keep out of that cycle as well, so no read meets a write and none reads a beat before it is
written. The FIFO drains as before, the records stay correct and the other checks hold, but the
write no longer takes the port in the cycle after its beat, and ring_write_next_cycle must fail.

--- a/rtl/edec_stage_ctrl.sv
+++ b/rtl/edec_stage_ctrl.sv
@@ -131,9 +131,27 @@
     end
   end
 
+  // Mutant: the ring write waits a cycle in a holding register, and reads keep out of that cycle too.
+  logic        held_ok;
+  logic [8:0]  held_addr;
+  logic [63:0] held_data;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      held_ok <= 1'b0;
+    end else begin
+      held_ok <= write_ok;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    held_addr <= ring_base(ring_wr_ring) + {3'd0, write_tail};
+    held_data <= ring_wr_data;
+  end
+
   // Grant one read in each cycle that the ring write leaves free. The write goes first whenever the
   // FIFO offers a beat, so the FIFO drains exactly as with a port of its own.
-  assign request = ring_wr_valid ? '0 : eligible;
+  assign request = (ring_wr_valid || held_ok) ? '0 : eligible;
 
   edec_stage_arbiter #(
     .REQUESTERS(REQUESTERS)
@@ -176,14 +194,14 @@
       port_we <= 1'b0;
       port_addr <= '0;
     end else begin
-      port_en <= write_ok || (|grant);
-      port_we <= write_ok;
-      port_addr <= ring_wr_valid ? ring_base(ring_wr_ring) + {3'd0, write_tail} : grant_addr;
+      port_en <= held_ok || (|grant);
+      port_we <= held_ok;
+      port_addr <= held_ok ? held_addr : grant_addr;
     end
   end
 
   always_ff @(posedge clk) begin
-    port_data <= ring_wr_data;
+    port_data <= held_data;
   end
 
   assign pending = rd_gnt | read_stage_1 | read_stage_2;
