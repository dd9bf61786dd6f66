Record comparison demonstration: the ring write inverts one bit at one staging address

This patch is applied to a copy of the single-port sources, never to the sources themselves. The
port register inverts bit 0 of every beat that the ring write puts at address 60, beat 4 of ring 1,
which holds token partition 0. The engines decode other tokens from that byte on, and the record
comparison against release 1.3 must find the first coefficient record that differs.

--- a/rtl/edec_stage_ctrl.sv
+++ b/rtl/edec_stage_ctrl.sv
@@ -182,8 +182,9 @@
     end
   end
 
+  // Mutant: bit 0 of each beat written at address 60 is inverted.
   always_ff @(posedge clk) begin
-    port_data <= ring_wr_data;
+    port_data <= ring_wr_data ^ {63'd0, ring_base(ring_wr_ring) + {3'd0, write_tail} == 9'd60};
   end
 
   assign pending = rd_gnt | read_stage_1 | read_stage_2;
