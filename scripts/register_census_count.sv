// Register census counters

module edec_census_count #(
  parameter int    CLK_BITS = 1,
  parameter int    FAB_BITS = 1,
  parameter string COUNTS   = "census_counts.txt"
) (
  input logic                clk,
  input logic                fab_clk,
  input logic [CLK_BITS-1:0] clk_en,
  input logic [FAB_BITS-1:0] fab_en
);

  longint unsigned clk_cycles = 0;
  longint unsigned fab_cycles = 0;
  longint unsigned clk_high [CLK_BITS];
  longint unsigned fab_high [FAB_BITS];

  initial begin
    for (int i = 0; i < CLK_BITS; i++) begin
      clk_high[i] = 0;
    end
    for (int i = 0; i < FAB_BITS; i++) begin
      fab_high[i] = 0;
    end
  end

  // count each enable at the edge that it loads on
  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
    for (int i = 0; i < CLK_BITS; i++) begin
      clk_high[i] <= clk_high[i] + longint'(clk_en[i]);
    end
  end

  always @(posedge fab_clk) begin
    fab_cycles <= fab_cycles + 1;
    for (int i = 0; i < FAB_BITS; i++) begin
      fab_high[i] <= fab_high[i] + longint'(fab_en[i]);
    end
  end

  // write the counts when the bench finishes
  final begin
    int file;
    file = $fopen(COUNTS, "w");
    $fdisplay(file, "cycles clk %0d", clk_cycles);
    $fdisplay(file, "cycles fab_clk %0d", fab_cycles);
    for (int i = 0; i < CLK_BITS; i++) begin
      $fdisplay(file, "high clk %0d %0d", i, clk_high[i]);
    end
    for (int i = 0; i < FAB_BITS; i++) begin
      $fdisplay(file, "high fab_clk %0d %0d", i, fab_high[i]);
    end
    $fclose(file);
  end

endmodule
