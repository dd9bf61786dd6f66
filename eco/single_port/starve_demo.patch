Grant wait demonstration: engine 1 is left out of the staging requests

This patch is applied to a copy of the single-port sources, never to the sources themselves. The
requests that the ring write's turn passes to the arbiter leave out requester 2 (engine 1), so
engine 1 waits for its first beat for ever and the check on each reader's grant wait must stop the
bench.

--- a/rtl/edec_stage_ctrl.sv
+++ b/rtl/edec_stage_ctrl.sv
@@ -133,7 +133,8 @@
 
   // Grant one read in each cycle that the ring write leaves free. The write goes first whenever the
   // FIFO offers a beat, so the FIFO drains exactly as with a port of its own.
-  assign request = ring_wr_valid ? '0 : eligible;
+  // Mutant: requester 2 (engine 1) never reaches the arbiter.
+  assign request = ring_wr_valid ? '0 : eligible & ~(REQUESTERS'(1) << 2);
 
   edec_stage_arbiter #(
     .REQUESTERS(REQUESTERS)
