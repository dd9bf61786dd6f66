Single-port derivative: a check that the ring write takes the port in the next cycle

The ring write goes first on u_stage's one port: a beat that the ring write takes in one cycle is
written in the next, at its ring's address and with its data, as release 1.3's write port did. The
FIFO drains without a ready from the stage, so a write that waits for the port or yields it to a read
would not slow the FIFO. It would be lost or land late, and this check names it in that cycle. The
check stands beside the port register that makes the choice.

Hunks, in order:
1. rtl/edec_stage_ctrl.sv: the check ring_write_next_cycle on the port register after every write.

--- a/rtl/edec_stage_ctrl.sv
+++ b/rtl/edec_stage_ctrl.sv
@@ -238,4 +238,13 @@
     ) else $error("staging reader %0d waited 250 cycles for a grant", requester);
   end
 
+  // A beat that the ring write takes is on the port in the next cycle, with its ring address and data, as
+  // on release 1.3's write port. A write that waits or yields to a read shows here first.
+  ring_write_next_cycle : assert property (
+    @(posedge clk) disable iff (rst_n !== 1'b1)
+    $past(write_ok) |-> port_en && port_we
+      && (port_addr == ring_base($past(ring_wr_ring)) + {3'd0, $past(write_tail)})
+      && (port_data == $past(ring_wr_data))
+  ) else $error("staging ring write of the previous cycle is not on the port");
+
 endmodule
