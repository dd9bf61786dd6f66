Single-port derivative: the flag queue in a single-port 512x16 SRAM

The flag queue moves from RM_IHPSG13_2P_512x16 to RM_IHPSG13_1P_512x16. The four-cycle read wheel
(engine e reads in phase e) and the write guard stay. The header decoder writes in any cycle that no
read takes, and an engine reads about once a macroblock, so its writes wait rarely and briefly.

Hunks, in order:
1. rtl/edec_sram_1p_512x16.sv: the wrapper of the new macro, with the capture register beside it.
2. and 3. rtl/edec_flag_queue.sv: one port register set in place of the write and read registers.
4. rtl/edec_flag_queue.sv: a flag write is taken, and fw_ready raised, only when no read issues in
   the cycle; an abort still accepts and drops it.
5. rtl/edec_flag_queue.sv: the port register takes the read of the turn or the flag write, and the
   read's return flag keeps its timing.
6. rtl/edec_flag_queue.sv: the single-port macro in place of the two-port one.

--- a/rtl/edec_sram_1p_512x16.sv
+++ b/rtl/edec_sram_1p_512x16.sv
@@ -0,0 +1,45 @@
+// Single-port 512x16 SRAM wrapper
+
+module edec_sram_1p_512x16 (
+  input  logic          clk,
+  input  logic          en,
+  input  logic          we,
+  input  logic [8:0]    addr,
+  input  logic [15:0]   wr_data,
+  output logic [15:0]   rd_data
+);
+
+  logic [15:0] dout;
+  logic        wen;
+  logic        ren;
+
+  assign wen = en & we;
+  assign ren = en & ~we;
+
+  // delay select and BIST tied off
+  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
+    .A_CLK(clk),
+    .A_MEN(en),
+    .A_WEN(wen),
+    .A_REN(ren),
+    .A_ADDR(addr),
+    .A_DIN(wr_data),
+    .A_DLY(1'b1),
+    .A_DOUT(dout),
+    .A_BM({16{1'b1}}),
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
--- a/rtl/edec_flag_queue.sv
+++ b/rtl/edec_flag_queue.sv
@@ -35,9 +35,6 @@
   logic             entry_free;
   logic             write_take;
 
-  logic             sram_wr_en;
-  logic [8:0]       sram_wr_addr;
-  logic [15:0]      sram_wr_data;
 
   logic             pick_req;
   logic [6:0]       pick_row;
@@ -46,8 +43,11 @@
   logic             pick_stored;
   logic             read_issue;
 
+  logic             port_en;
+  logic             port_we;
+  logic [8:0]       port_addr;
+  logic [15:0]      port_data;
   logic             sram_rd_en;
-  logic [8:0]       sram_rd_addr;
   logic [1:0]       read_engine;
   logic [ENGINES-1:0] read_return;
 
@@ -69,23 +69,10 @@
   assign previous_key = {fw_row - 7'd4, fw_col};
   assign entry_free = (fw_row < 7'd4) || (slot_read_any[write_slot] && (slot_read_key[write_slot] >= previous_key));
 
-  // accept and drop flag writes while aborting, so the header decoder never waits on an aborted frame
-  assign fw_ready = abort || entry_free;
-  assign write_take = fw_valid && entry_free && !abort;
-
-  // write port
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      sram_wr_en <= 1'b0;
-    end else begin
-      sram_wr_en <= write_take;
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    sram_wr_addr <= {fw_row[1:0], fw_col};
-    sram_wr_data <= fw_data;
-  end
+  // Write in any cycle that no read takes. Flag writes are accepted and dropped while aborting, so the
+  // header decoder never waits on an aborted frame.
+  assign fw_ready = abort || (entry_free && !read_issue);
+  assign write_take = fw_valid && entry_free && !read_issue && !abort;
 
   // write progress; flags arrive in raster order
   always_ff @(posedge clk or negedge rst_n) begin
@@ -120,17 +107,22 @@
   assign pick_stored = written_any && (written_key >= pick_key);
   assign read_issue = pick_req && pick_stored && !abort;
 
-  // read port
+  // register the SRAM port: the read of this turn or the flag write
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      port_en <= 1'b0;
+      port_we <= 1'b0;
       sram_rd_en <= 1'b0;
     end else begin
+      port_en <= read_issue || write_take;
+      port_we <= write_take;
       sram_rd_en <= read_issue;
     end
   end
 
   always_ff @(posedge clk) begin
-    sram_rd_addr <= {pick_row[1:0], pick_col};
+    port_addr <= read_issue ? {pick_row[1:0], pick_col} : {fw_row[1:0], fw_col};
+    port_data <= fw_data;
     read_engine <= turn;
   end
 
@@ -164,13 +156,12 @@
     end
   end
 
-  edec_sram_2p_512x16 u_flag_queue (
+  edec_sram_1p_512x16 u_flag_queue (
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
     .rd_data(fl_data)
   );
 
