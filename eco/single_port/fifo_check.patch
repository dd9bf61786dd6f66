Single-port derivative: a check that the stream FIFO never overflows

The ring write keeps the FIFO's pops exactly as in release 1.3, and this check stands at the FIFO's
write side so that any change that slows the pops shows as a beat pushed into a full FIFO.

Hunks, in order:
1. rtl/edec_stream_fifo.sv: the check that no beat is pushed while the FIFO is full.

--- a/rtl/edec_stream_fifo.sv
+++ b/rtl/edec_stream_fifo.sv
@@ -50,6 +50,10 @@
     end
   end
 
+  // never take a beat into a full FIFO
+  no_overflow : assert property (@(posedge fab_clk) disable iff (fab_rst_n !== 1'b1) !(push && full))
+    else $error("stream FIFO pushed while full");
+
   // Synchronize the write pointer through three stages. An asynchronous fabric reset throws it back to zero,
   // and the extra stage makes sure the clk side sees fab_reset_clk (two stages) no later than that jump.
   edec_sync #(
