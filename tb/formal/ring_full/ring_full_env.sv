// Reset rules of the ring proof

module ring_full_env (
  input  wire       clk,
  input  wire       fab_clk,
  input  wire       rst_n,
  input  wire       fab_rst_n,
  input  wire       clk_rst_n,
  input  wire       fab_rst_n_sync,
  output reg  [4:0] fab_reset_clk_edges,
  output reg  [4:0] clk_reset_fab_edges,
  output wire       counts_hold
);

  localparam [4:0] RESET_EDGES = 5'd16;

  reg       first_step;
  reg       rst_n_last;
  reg       fab_rst_n_last;
  reg       clk_rst_n_last;
  reg       fab_rst_n_sync_last;
  reg [4:0] rst_clk_edges;
  reg [4:0] rst_fab_edges;
  reg [4:0] fab_rst_clk_edges;
  reg [4:0] fab_rst_fab_edges;

  wire clk_rise = clk;
  wire fab_clk_rise = fab_clk;

  initial begin
    first_step = 1'b1;
    rst_n_last = 1'b0;
    fab_rst_n_last = 1'b0;
    clk_rst_n_last = 1'b0;
    fab_rst_n_sync_last = 1'b0;
    rst_clk_edges = 5'd0;
    rst_fab_edges = 5'd0;
    fab_rst_clk_edges = 5'd0;
    fab_rst_fab_edges = 5'd0;
    fab_reset_clk_edges = 5'd0;
    clk_reset_fab_edges = 5'd0;
  end

  // Count the edges of both clocks while each reset pin is low. An edge counts only when the pin was
  // already low in the step before, because an edge in the step of the fall samples the old value.
  always @($global_clock) begin
    first_step <= 1'b0;
    rst_n_last <= rst_n;
    fab_rst_n_last <= fab_rst_n;
    clk_rst_n_last <= clk_rst_n;
    fab_rst_n_sync_last <= fab_rst_n_sync;

    if (rst_n || rst_n_last) begin
      rst_clk_edges <= 5'd0;
      rst_fab_edges <= 5'd0;
    end else begin
      if (clk_rise && rst_clk_edges != RESET_EDGES) rst_clk_edges <= rst_clk_edges + 5'd1;
      if (fab_clk_rise && rst_fab_edges != RESET_EDGES) rst_fab_edges <= rst_fab_edges + 5'd1;
    end

    if (fab_rst_n || fab_rst_n_last) begin
      fab_rst_clk_edges <= 5'd0;
      fab_rst_fab_edges <= 5'd0;
    end else begin
      if (clk_rise && fab_rst_clk_edges != RESET_EDGES) fab_rst_clk_edges <= fab_rst_clk_edges + 5'd1;
      if (fab_clk_rise && fab_rst_fab_edges != RESET_EDGES) fab_rst_fab_edges <= fab_rst_fab_edges + 5'd1;
    end

    // count the edges that the other domain sees while each side is held in reset
    if (fab_rst_n_sync || fab_rst_n_sync_last) begin
      fab_reset_clk_edges <= 5'd0;
    end else if (clk_rise && fab_reset_clk_edges != RESET_EDGES) begin
      fab_reset_clk_edges <= fab_reset_clk_edges + 5'd1;
    end

    if (clk_rst_n || clk_rst_n_last) begin
      clk_reset_fab_edges <= 5'd0;
    end else if (fab_clk_rise && clk_reset_fab_edges != RESET_EDGES) begin
      clk_reset_fab_edges <= clk_reset_fab_edges + 5'd1;
    end
  end

  // power up with both resets low
  always @* begin
    if (first_step) assume (!rst_n && !fab_rst_n);
  end

  // release a reset only after 16 cycles of the slower clock
  always @* begin
    if (rst_n && !rst_n_last) assume (rst_clk_edges == RESET_EDGES && rst_fab_edges == RESET_EDGES);
    if (fab_rst_n && !fab_rst_n_last) assume (fab_rst_clk_edges == RESET_EDGES && fab_rst_fab_edges == RESET_EDGES);
  end

  // the counts stay in range and those of the synchronized resets follow the pins
  assign counts_hold = rst_clk_edges <= RESET_EDGES && rst_fab_edges <= RESET_EDGES
                       && fab_rst_clk_edges <= RESET_EDGES && fab_rst_fab_edges <= RESET_EDGES
                       && fab_reset_clk_edges <= RESET_EDGES && clk_reset_fab_edges <= RESET_EDGES
                       && (!clk_rst_n_last || rst_n_last) && (!fab_rst_n_sync_last || fab_rst_n_last)
                       && (!rst_n_last || (rst_clk_edges == 5'd0 && rst_fab_edges == 5'd0))
                       && (!fab_rst_n_last || (fab_rst_clk_edges == 5'd0 && fab_rst_fab_edges == 5'd0))
                       && (!clk_rst_n_last || clk_reset_fab_edges == 5'd0)
                       && (!fab_rst_n_sync_last || fab_reset_clk_edges == 5'd0)
                       && (rst_n || clk_reset_fab_edges >= rst_fab_edges)
                       && (!rst_n || clk_rst_n || clk_reset_fab_edges == RESET_EDGES)
                       && (fab_rst_n || fab_reset_clk_edges >= fab_rst_clk_edges)
                       && (!fab_rst_n || fab_rst_n_sync || fab_reset_clk_edges == RESET_EDGES);

endmodule
