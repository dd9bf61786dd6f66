Single-port derivative: the staging rings in one single-port 512x64 SRAM

The staging rings move from two two-port 512x32 macros to one RM_IHPSG13_1P_512x64, a whole beat a
word at the same addresses. Its one port serves the ring write and the five readers. The write takes
the port in every cycle in which the FIFO offers a beat, as the write port of release 1.3 does, so
the FIFO drains exactly as before and s_axis_tready keeps release 1.3's behaviour. Reads take the
cycles that the write leaves, in round-robin order with one read outstanding each, and their data
still follows the grant by exactly 3 cycles.

Hunks, in order:
1. rtl/edec_sram_1p_512x64.sv: the wrapper of the new macro, with the capture register beside it.
2. rtl/edec_stage_ctrl.sv: one port register set and the arbiter's request in place of the write
   and read port registers.
3. rtl/edec_stage_ctrl.sv: the write address and data registers leave the overflow flag's block.
4. rtl/edec_stage_ctrl.sv: the arbiter sees no request in a cycle in which the FIFO offers a beat.
5. rtl/edec_stage_ctrl.sv: the port register takes the ring write or the granted read, the read
   pipeline keeps its timing, and the one macro replaces the two, its word repeated as before.
6. rtl/edec_stage_ctrl.sv: checks that no read is granted in a ring write cycle and that no reader
   that can read waits 250 cycles for its grant.

--- a/rtl/edec_sram_1p_512x64.sv
+++ b/rtl/edec_sram_1p_512x64.sv
@@ -0,0 +1,45 @@
+// Single-port 512x64 SRAM wrapper
+
+module edec_sram_1p_512x64 (
+  input  logic          clk,
+  input  logic          en,
+  input  logic          we,
+  input  logic [8:0]    addr,
+  input  logic [63:0]   wr_data,
+  output logic [63:0]   rd_data
+);
+
+  logic [63:0] dout;
+  logic        wen;
+  logic        ren;
+
+  assign wen = en & we;
+  assign ren = en & ~we;
+
+  // delay select and BIST tied off
+  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
+    .A_CLK(clk),
+    .A_MEN(en),
+    .A_WEN(wen),
+    .A_REN(ren),
+    .A_ADDR(addr),
+    .A_DIN(wr_data),
+    .A_DLY(1'b1),
+    .A_DOUT(dout),
+    .A_BM({64{1'b1}}),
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
--- a/rtl/edec_stage_ctrl.sv
+++ b/rtl/edec_stage_ctrl.sv
@@ -33,21 +33,20 @@
   logic [5:0]  write_tail;
   logic        write_full;
   logic        write_ok;
-  logic        wr_en;
-  logic [8:0]  wr_addr;
-  logic [63:0] wr_data;
 
   logic [REQUESTERS-1:0]      eligible;
+  logic [REQUESTERS-1:0]      request;
   logic [REQUESTERS-1:0]      grant;
   logic [REQUESTERS-1:0]      pending;
   logic [REQUESTERS-1:0][8:0] request_addr;
   logic [8:0]                 grant_addr;
   logic [REQUESTERS-1:0]      read_stage_1;
   logic [REQUESTERS-1:0]      read_stage_2;
-  logic                       rd_en;
-  logic [8:0]                 rd_addr;
-  logic [31:0]                stage_lo_data;
-  logic [31:0]                stage_hi_data;
+  logic                       port_en;
+  logic                       port_we;
+  logic [8:0]                 port_addr;
+  logic [63:0]                port_data;
+  logic [63:0]                stage_data;
 
   function automatic logic [8:0] ring_base(input logic [3:0] ring);
     return {5'd0, ring} * 9'(RING_BEATS);
@@ -88,23 +87,15 @@
     end
   end
 
-  // register the write port; a write into a full ring is dropped and flagged
+  // a write into a full ring is dropped and flagged
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      wr_en <= 1'b0;
-      wr_addr <= '0;
       overflow <= 1'b0;
     end else begin
-      wr_en <= write_ok;
-      wr_addr <= ring_base(ring_wr_ring) + {3'd0, write_tail};
       overflow <= ring_wr_valid && !clear && write_full;
     end
   end
 
-  always_ff @(posedge clk) begin
-    wr_data <= ring_wr_data;
-  end
-
   // free head beats
   always_comb begin
     for (int ring = 0; ring < RINGS; ring++) begin
@@ -140,13 +131,16 @@
     end
   end
 
-  // grant one read per cycle
+  // Grant one read in each cycle that the ring write leaves free. The write goes first whenever the
+  // FIFO offers a beat, so the FIFO drains exactly as with a port of its own.
+  assign request = ring_wr_valid ? '0 : eligible;
+
   edec_stage_arbiter #(
     .REQUESTERS(REQUESTERS)
   ) u_arbiter (
     .clk(clk),
     .rst_n(rst_n),
-    .request(eligible),
+    .request(request),
     .grant(grant)
   );
 
@@ -164,47 +158,49 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       rd_gnt <= '0;
-      rd_en <= 1'b0;
-      rd_addr <= '0;
       read_stage_1 <= '0;
       read_stage_2 <= '0;
       rd_valid <= '0;
     end else begin
       rd_gnt <= grant;
-      rd_en <= |grant;
-      rd_addr <= grant_addr;
       read_stage_1 <= rd_gnt;
       read_stage_2 <= read_stage_1;
       rd_valid <= read_stage_2;
     end
   end
 
-  assign pending = rd_gnt | read_stage_1 | read_stage_2;
+  // register the SRAM port: the ring write or the granted read
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      port_en <= 1'b0;
+      port_we <= 1'b0;
+      port_addr <= '0;
+    end else begin
+      port_en <= write_ok || (|grant);
+      port_we <= write_ok;
+      port_addr <= ring_wr_valid ? ring_base(ring_wr_ring) + {3'd0, write_tail} : grant_addr;
+    end
+  end
 
-  // low and high words of every beat
-  edec_sram_2p_512x32 u_stage_lo (
-    .clk(clk),
-    .wr_en(wr_en),
-    .wr_addr(wr_addr),
-    .wr_data(wr_data[31:0]),
-    .rd_en(rd_en),
-    .rd_addr(rd_addr),
-    .rd_data(stage_lo_data)
-  );
+  always_ff @(posedge clk) begin
+    port_data <= ring_wr_data;
+  end
+
+  assign pending = rd_gnt | read_stage_1 | read_stage_2;
 
-  edec_sram_2p_512x32 u_stage_hi (
+  // one beat a word
+  edec_sram_1p_512x64 u_stage (
     .clk(clk),
-    .wr_en(wr_en),
-    .wr_addr(wr_addr),
-    .wr_data(wr_data[63:32]),
-    .rd_en(rd_en),
-    .rd_addr(rd_addr),
-    .rd_data(stage_hi_data)
+    .en(port_en),
+    .we(port_we),
+    .addr(port_addr),
+    .wr_data(port_data),
+    .rd_data(stage_data)
   );
 
   // repeat the read data halfway along the block
   always_ff @(posedge clk) begin
-    rd_data <= {stage_hi_data, stage_lo_data};
+    rd_data <= stage_data;
   end
 
   // check the ring rules
@@ -216,4 +212,30 @@
       else $error("staging ring %0d freed while empty", ring);
   end
 
+  // the ring write never shares its cycle with a read
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(ring_wr_valid && (|grant)))
+    else $error("staging read granted in a ring write cycle");
+
+  // Bound the wait of every reader that can read. A run of ring writes lasts at most 49 cycles (the
+  // FIFO's eight beats and those that arrive at fab_clk's rate meanwhile), and round robin serves a
+  // reader within five free cycles, so no wait reaches 250 cycles.
+  for (genvar requester = 0; requester < REQUESTERS; requester++) begin : u_wait
+    logic [7:0] wait_cycles;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        wait_cycles <= '0;
+      end else if (!eligible[requester] || grant[requester]) begin
+        wait_cycles <= '0;
+      end else if (wait_cycles != 8'hff) begin
+        wait_cycles <= wait_cycles + 8'd1;
+      end
+    end
+
+    grant_within_250_cycles : assert property (
+      @(posedge clk) disable iff (rst_n !== 1'b1)
+      wait_cycles < 8'd250
+    ) else $error("staging reader %0d waited 250 cycles for a grant", requester);
+  end
+
 endmodule
