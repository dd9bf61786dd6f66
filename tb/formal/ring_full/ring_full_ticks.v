// Clock edges as step enables

(* techmap_celltype = "$dff" *)
module ring_full_tick_dff (CLK, D, Q);

  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;

  input  [WIDTH-1:0] D;
  input              CLK;
  output [WIDTH-1:0] Q;

  // map rising-edge flops only, and leave anything else for the check that follows
  wire _TECHMAP_FAIL_ = !CLK_POLARITY;

  \$ff #(
    .WIDTH(WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D(CLK ? D : Q),
    .Q(Q)
  );

endmodule

// An asynchronous reset shows at once and clears the stored value in every step that it lasts.
(* techmap_celltype = "$aldff" *)
module ring_full_tick_aldff (CLK, ALOAD, AD, D, Q);

  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ALOAD_POLARITY = 1'b1;

  input  [WIDTH-1:0] AD;
  input  [WIDTH-1:0] D;
  input              CLK;
  input              ALOAD;
  output [WIDTH-1:0] Q;

  wire _TECHMAP_FAIL_ = !CLK_POLARITY;

  wire             load = ALOAD == ALOAD_POLARITY;
  wire [WIDTH-1:0] stored;

  \$ff #(
    .WIDTH(WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D(load ? AD : CLK ? D : stored),
    .Q(stored)
  );

  assign Q = load ? AD : stored;

endmodule
