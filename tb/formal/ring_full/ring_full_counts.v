// Ring beat counts of the proof

module ring_full_counts (
  input  wire       clk,
  input  wire       fab_clk,
  input  wire       clk_live,
  input  wire       fab_live,
  input  wire       push_ring,
  input  wire       pop_ring,
  input  wire       free_ring,
  input  wire [5:0] freed_delta,
  output reg  [7:0] pushed,
  output reg  [7:0] popped,
  output reg  [7:0] freed_total,
  output reg  [7:0] seen_total
);

  initial begin
    pushed = 8'd0;
    popped = 8'd0;
    freed_total = 8'd0;
    seen_total = 8'd0;
  end

  // Count in every step. A count of the clk side holds zero while that side is in reset or cleared, and
  // so does the count of beats pushed, because a beat pushed then never reaches the ring.
  always @($global_clock) begin
    if (!clk_live) begin
      pushed <= 8'd0;
      popped <= 8'd0;
      freed_total <= 8'd0;
    end else begin
      if (fab_clk && push_ring) pushed <= pushed + 8'd1;
      if (clk && pop_ring) popped <= popped + 8'd1;
      if (clk && free_ring) freed_total <= freed_total + 8'd1;
    end

    if (!fab_live) begin
      seen_total <= 8'd0;
    end else if (fab_clk) begin
      seen_total <= seen_total + {2'd0, freed_delta};
    end
  end

endmodule
