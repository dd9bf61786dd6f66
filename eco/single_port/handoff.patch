Single-port derivative: the handoff ring in a single-port 512x32 SRAM

The handoff ring moves from RM_IHPSG13_2P_512x32 to RM_IHPSG13_1P_512x32 and keeps its four-cycle
wheel. Turn e belongs to consumer e and its producer: the consumer's read if it asks, otherwise the
producer's write, so no two engines contend for a cycle. A ring read still takes at most 6 cycles (3
waiting for the turn, the read, the capture register and the transport). A producer holds its offer
until the ring takes it, at most one more turn of the wheel when its consumer reads, and the forward
path's register shows that offer to the consumer in every cycle until then, so a context is never
out of the consumer's reach between its end and its ring write.

Hunks, in order:
1. rtl/edec_sram_1p_512x32.sv: the wrapper of the new macro, with the capture register beside it.
2. and 3. rtl/edec_handoff.sv: one port register set in place of the write and read registers, and
   the consumer of each producer as a signal of its own.
4. rtl/edec_handoff.sv: a producer writes in its consumer's turn when the consumer does not read,
   and only while its engine is in use.
5. rtl/edec_handoff.sv: the write port registers go, since the port register below takes the write.
6. rtl/edec_handoff.sv: the port register takes the turn's read or write; the read's return flags
   keep their timing.
7. rtl/edec_handoff.sv: the single-port macro in place of the two-port one, and the context bound's
   signals: the consumer waits for a context that its producer offers or has written to the ring.
8. rtl/edec_handoff.sv: the bound starts at the first cycle in which the consumer waits and its
   context is offered or written, whichever source it is then read from, and the context must
   arrive within 6 cycles.

--- a/rtl/edec_sram_1p_512x32.sv
+++ b/rtl/edec_sram_1p_512x32.sv
@@ -0,0 +1,45 @@
+// Single-port 512x32 SRAM wrapper
+
+module edec_sram_1p_512x32 (
+  input  logic          clk,
+  input  logic          en,
+  input  logic          we,
+  input  logic [8:0]    addr,
+  input  logic [31:0]   wr_data,
+  output logic [31:0]   rd_data
+);
+
+  logic [31:0] dout;
+  logic        wen;
+  logic        ren;
+
+  assign wen = en & we;
+  assign ren = en & ~we;
+
+  // delay select and BIST tied off
+  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
+    .A_CLK(clk),
+    .A_MEN(en),
+    .A_WEN(wen),
+    .A_REN(ren),
+    .A_ADDR(addr),
+    .A_DIN(wr_data),
+    .A_DLY(1'b1),
+    .A_DOUT(dout),
+    .A_BM({32{1'b1}}),
+    .A_BIST_CLK(1'b0),
+    .A_BIST_EN(1'b0),
+    .A_BIST_MEN(1'b0),
+    .A_BIST_WEN(1'b0),
+    .A_BIST_REN(1'b0),
+    .A_BIST_ADDR('0),
+    .A_BIST_DIN('0),
+    .A_BIST_BM('0)
+  );
+
+  // capture beside the macro: its read data arrives late in the cycle
+  always_ff @(posedge clk) begin
+    rd_data <= dout;
+  end
+
+endmodule
--- a/rtl/edec_handoff.sv
+++ b/rtl/edec_handoff.sv
@@ -33,14 +33,16 @@
   logic [ENGINES-1:0]        read_any;
   logic [ENGINES-1:0][13:0]  read_key;
 
+  logic [ENGINES-1:0][1:0]   consumer_of;
   logic [ENGINES-1:0]        entry_free;
   logic [ENGINES-1:0]        write_take;
   logic                      write_any;
   logic [1:0]                write_engine;
 
-  logic                      sram_wr_en;
-  logic [8:0]                sram_wr_addr;
-  logic [31:0]               sram_wr_data;
+  logic                      port_en;
+  logic                      port_we;
+  logic [8:0]                port_addr;
+  logic [31:0]               port_data;
 
   logic [ENGINES-1:0]        forward_valid;
   logic [ENGINES-1:0][13:0]  forward_key;
@@ -67,7 +69,6 @@
 
   logic [ENGINES-1:0]        read_busy;
   logic                      sram_rd_en;
-  logic [8:0]                sram_rd_addr;
   logic [1:0]                sram_rd_engine;
   logic [ENGINES-1:0]        ram_return;
   logic [ENGINES-1:0]        ram_deliver;
@@ -103,16 +104,18 @@
 
   // write guard
   // A producer overwrites (r - 4, c) with (r, c), and its consumer reads (r - 4, c) as the above context of row r - 3.
+  // Turn e belongs to consumer e and its producer: the consumer's read if it asks, else the producer's write.
   always_comb begin
     for (int p = 0; p < ENGINES; p++) begin
-      logic [1:0]  consumer;
       logic [13:0] previous_key;
-      consumer = (2'(p) == last_engine) ? 2'd0 : 2'(p + 1);
+      consumer_of[p] = (2'(p) == last_engine) ? 2'd0 : 2'(p + 1);
       previous_key = {ho_wr_row[p] - 7'd4, ho_wr_col[p]};
-      entry_free[p] = (ho_wr_row[p] < 7'd4) || (read_any[consumer] && (read_key[consumer] >= previous_key));
-      write_take[p] = ho_wr_valid[p] && (turn == 2'(p)) && entry_free[p] && !abort;
+      entry_free[p] = (ho_wr_row[p] < 7'd4) || (read_any[consumer_of[p]] && (read_key[consumer_of[p]] >= previous_key));
+      write_take[p] = ho_wr_valid[p] && (turn == consumer_of[p]) && !read_issue[consumer_of[p]] && entry_free[p]
+        && (2'(p) <= last_engine) && !abort;
       // accept and drop while aborting, so no engine waits on an aborted frame
-      ho_wr_ready[p] = abort || ((turn == 2'(p)) && entry_free[p] && (2'(p) <= last_engine));
+      ho_wr_ready[p] = abort || ((turn == consumer_of[p]) && !read_issue[consumer_of[p]] && entry_free[p]
+        && (2'(p) <= last_engine));
     end
   end
 
@@ -128,20 +131,6 @@
     end
   end
 
-  // write port
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      sram_wr_en <= 1'b0;
-    end else begin
-      sram_wr_en <= write_any;
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    sram_wr_addr <= {ho_wr_row[write_engine][1:0], ho_wr_col[write_engine]};
-    sram_wr_data <= {22'd0, ho_wr_ctx[write_engine]};
-  end
-
   // position written per producer
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -227,17 +216,22 @@
     end
   end
 
-  // read port
+  // register the SRAM port: the read or the write of this turn
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      port_en <= 1'b0;
+      port_we <= 1'b0;
       sram_rd_en <= 1'b0;
     end else begin
+      port_en <= read_any_issue || write_any;
+      port_we <= write_any;
       sram_rd_en <= read_any_issue;
     end
   end
 
   always_ff @(posedge clk) begin
-    sram_rd_addr <= {read_slot, read_col};
+    port_addr <= read_any_issue ? {read_slot, read_col} : {ho_wr_row[write_engine][1:0], ho_wr_col[write_engine]};
+    port_data <= {22'd0, ho_wr_ctx[write_engine]};
     sram_rd_engine <= read_engine;
   end
 
@@ -294,29 +288,31 @@
     end
   end
 
-  edec_sram_2p_512x32 u_handoff (
+  edec_sram_1p_512x32 u_handoff (
     .clk(clk),
-    .wr_en(sram_wr_en),
-    .wr_addr(sram_wr_addr),
-    .wr_data(sram_wr_data),
-    .rd_en(sram_rd_en),
-    .rd_addr(sram_rd_addr),
+    .en(port_en),
+    .we(port_we),
+    .addr(port_addr),
+    .wr_data(port_data),
     .rd_data({sram_rd_unused, sram_rd_ctx})
   );
 
-  // bound of every link: cycles since a waiting consumer's context was offered
+  // Bound of every link: cycles since a waiting consumer's context was ready, offered by its producer
+  // or held in the ring, whichever comes first.
   for (genvar e = 0; e < ENGINES; e++) begin : link
     logic [1:0]  producer;
     logic        offered;
     logic [13:0] offered_key;
+    logic        in_ring;
     logic        consumer_waits;
     logic        tracking;
     logic [2:0]  wait_cycles;
 
     assign producer = (e == 0) ? last_engine : 2'(e - 1);
-    assign offered = ho_wr_valid[producer] && (e <= int'(last_engine));
     assign offered_key = {ho_wr_row[producer], ho_wr_col[producer]};
-    assign consumer_waits = ho_rd_req[e] && !ho_rd_valid[e] && (want_key[e] == offered_key);
+    assign offered = ho_wr_valid[producer] && (offered_key == want_key[e]);
+    assign in_ring = written_any[producer] && (written_key[producer] >= want_key[e]);
+    assign consumer_waits = ho_rd_req[e] && !ho_rd_valid[e] && (e <= int'(last_engine));
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
@@ -325,7 +321,7 @@
       end else if (abort || ho_rd_valid[e]) begin
         tracking <= 1'b0;
         wait_cycles <= '0;
-      end else if (!tracking && offered && consumer_waits) begin
+      end else if (!tracking && consumer_waits && (offered || in_ring)) begin
         tracking <= 1'b1;
         wait_cycles <= 3'd1;
       end else if (tracking && (wait_cycles != 3'd7)) begin
