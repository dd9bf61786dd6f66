Single-port derivative: the two-port wrappers go

No memory of the derivative is a two-port macro, so the two wrappers leave the sources.

Hunks, in order:
1. rtl/edec_sram_2p_512x16.sv: removed.
2. rtl/edec_sram_2p_512x32.sv: removed.

--- a/rtl/edec_sram_2p_512x16.sv
+++ /dev/null
@@ -1,58 +0,0 @@
-// Two-port 512x16 SRAM wrapper
-
-module edec_sram_2p_512x16 (
-  input  logic          clk,
-  input  logic          wr_en,
-  input  logic [8:0]    wr_addr,
-  input  logic [15:0]   wr_data,
-  input  logic          rd_en,
-  input  logic [8:0]    rd_addr,
-  output logic [15:0]   rd_data
-);
-
-  logic [15:0] dout;
-
-  // port A writes, port B reads; delay select and BIST tied off
-  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
-    .A_CLK(clk),
-    .A_MEN(wr_en),
-    .A_WEN(wr_en),
-    .A_REN(1'b0),
-    .A_ADDR(wr_addr),
-    .A_DIN(wr_data),
-    .A_DLY(1'b1),
-    .A_DOUT(),
-    .A_BM({16{1'b1}}),
-    .A_BIST_CLK(1'b0),
-    .A_BIST_EN(1'b0),
-    .A_BIST_MEN(1'b0),
-    .A_BIST_WEN(1'b0),
-    .A_BIST_REN(1'b0),
-    .A_BIST_ADDR('0),
-    .A_BIST_DIN('0),
-    .A_BIST_BM('0),
-    .B_CLK(clk),
-    .B_MEN(rd_en),
-    .B_WEN(1'b0),
-    .B_REN(rd_en),
-    .B_ADDR(rd_addr),
-    .B_DIN('0),
-    .B_DLY(1'b1),
-    .B_DOUT(dout),
-    .B_BM('0),
-    .B_BIST_CLK(1'b0),
-    .B_BIST_EN(1'b0),
-    .B_BIST_MEN(1'b0),
-    .B_BIST_WEN(1'b0),
-    .B_BIST_REN(1'b0),
-    .B_BIST_ADDR('0),
-    .B_BIST_DIN('0),
-    .B_BIST_BM('0)
-  );
-
-  // capture beside the macro: its read data arrives late in the cycle
-  always_ff @(posedge clk) begin
-    rd_data <= dout;
-  end
-
-endmodule
--- a/rtl/edec_sram_2p_512x32.sv
+++ /dev/null
@@ -1,58 +0,0 @@
-// Two-port 512x32 SRAM wrapper
-
-module edec_sram_2p_512x32 (
-  input  logic          clk,
-  input  logic          wr_en,
-  input  logic [8:0]    wr_addr,
-  input  logic [31:0]   wr_data,
-  input  logic          rd_en,
-  input  logic [8:0]    rd_addr,
-  output logic [31:0]   rd_data
-);
-
-  logic [31:0] dout;
-
-  // port A writes, port B reads; delay select and BIST tied off
-  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
-    .A_CLK(clk),
-    .A_MEN(wr_en),
-    .A_WEN(wr_en),
-    .A_REN(1'b0),
-    .A_ADDR(wr_addr),
-    .A_DIN(wr_data),
-    .A_DLY(1'b1),
-    .A_DOUT(),
-    .A_BM({32{1'b1}}),
-    .A_BIST_CLK(1'b0),
-    .A_BIST_EN(1'b0),
-    .A_BIST_MEN(1'b0),
-    .A_BIST_WEN(1'b0),
-    .A_BIST_REN(1'b0),
-    .A_BIST_ADDR('0),
-    .A_BIST_DIN('0),
-    .A_BIST_BM('0),
-    .B_CLK(clk),
-    .B_MEN(rd_en),
-    .B_WEN(1'b0),
-    .B_REN(rd_en),
-    .B_ADDR(rd_addr),
-    .B_DIN('0),
-    .B_DLY(1'b1),
-    .B_DOUT(dout),
-    .B_BM('0),
-    .B_BIST_CLK(1'b0),
-    .B_BIST_EN(1'b0),
-    .B_BIST_MEN(1'b0),
-    .B_BIST_WEN(1'b0),
-    .B_BIST_REN(1'b0),
-    .B_BIST_ADDR('0),
-    .B_BIST_DIN('0),
-    .B_BIST_BM('0)
-  );
-
-  // capture beside the macro: its read data arrives late in the cycle
-  always_ff @(posedge clk) begin
-    rd_data <= dout;
-  end
-
-endmodule
