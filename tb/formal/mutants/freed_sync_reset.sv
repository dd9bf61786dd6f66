// Freed count synchronizer reset miter

module freed_sync_reset (
  input logic       fab_clk,
  input logic       fab_rst_n,
  input logic       clear,
  input logic       clk_reset_fab,
  input logic       discard_next,
  input logic       take,
  input logic       give,
  input logic [3:0] give_beats,
  input logic [6:0] freed_gray
);

  logic trigger;
  logic first_step;
  logic fab_clk_last;
  logic fab_rst_n_last;
  logic reset_clocked;

  miter u_miter (
    .in_fab_clk(fab_clk),
    .in_fab_rst_n(fab_rst_n),
    .in_clear(clear),
    .in_clk_reset_fab(clk_reset_fab),
    .in_discard_next(discard_next),
    .in_take(take),
    .in_give(give),
    .in_give_beats(give_beats),
    .in_freed_gray(freed_gray),
    .trigger(trigger)
  );

  initial begin
    first_step = 1'b1;
    fab_clk_last = 1'b0;
    fab_rst_n_last = 1'b0;
    reset_clocked = 1'b0;
  end

  // Note a rising edge of fab_clk while the reset is low. An edge counts only when the reset was
  // already low in the step before, because an edge in the step of the fall samples the old value.
  always @($global_clock) begin
    first_step <= 1'b0;
    fab_clk_last <= fab_clk;
    fab_rst_n_last <= fab_rst_n;
    if (fab_rst_n || fab_rst_n_last) begin
      reset_clocked <= 1'b0;
    end else if (fab_clk && !fab_clk_last && !first_step) begin
      reset_clocked <= 1'b1;
    end
  end

  initial assume (!fab_rst_n);

  // Release the counter's reset only after a fab_clk edge. It falls with the fab_rst_n pin, which is
  // held for 16 cycles of the slower clock while both clocks run (Kettledrum-EDEC interface, sections
  // Clocks and Resets).
  always @* begin
`ifndef UNCLOCKED
    if (fab_rst_n && !fab_rst_n_last) begin
      assume (reset_clocked);
    end
`endif
    assert (!trigger);
  end

endmodule
