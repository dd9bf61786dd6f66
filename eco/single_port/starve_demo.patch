Grant wait demonstration: the staging arbiter never grants engine 1

This patch is applied to a copy of the single-port sources, never to the sources themselves. The
arbiter leaves requester 2 (engine 1) out of every grant, so engine 1 waits for its first beat for
ever and the check on each reader's grant wait must stop the bench.

--- a/rtl/edec_stage_arbiter.sv
+++ b/rtl/edec_stage_arbiter.sv
@@ -11,10 +11,14 @@
 
   logic [REQUESTERS-1:0] above;
   logic [REQUESTERS-1:0] masked;
+  logic [REQUESTERS-1:0] served;
+
+  // Mutant: requester 2 (engine 1) is never granted.
+  assign served = request & ~(REQUESTERS'(1) << 2);
 
   // prefer requesters above the last grant, then wrap
-  assign masked = request & above;
-  assign grant = |masked ? masked & (~masked + 1'b1) : request & (~request + 1'b1);
+  assign masked = served & above;
+  assign grant = |masked ? masked & (~masked + 1'b1) : served & (~served + 1'b1);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
