Port sharing demonstration: the read arbiter looks at the previous cycle's write

This patch is applied to a copy of the single-port sources, never to the sources themselves. The
arbiter's requests are held back by the port register's write flag, which shows the ring write of
the cycle before, in place of the ring write on offer. In the first cycle of a run of ring writes a
read is granted beside the write, and the check that no read is granted in a ring write cycle must
stop the bench.

--- a/rtl/edec_stage_ctrl.sv
+++ b/rtl/edec_stage_ctrl.sv
@@ -133,7 +133,8 @@
 
   // Grant one read in each cycle that the ring write leaves free. The write goes first whenever the
   // FIFO offers a beat, so the FIFO drains exactly as with a port of its own.
-  assign request = ring_wr_valid ? '0 : eligible;
+  // Mutant: the requests are held back by the previous cycle's write.
+  assign request = port_we ? '0 : eligible;
 
   edec_stage_arbiter #(
     .REQUESTERS(REQUESTERS)
