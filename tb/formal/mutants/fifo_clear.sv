// Record buffer after clear

module fifo_clear (
  input logic clk,
  input logic rst_n,
  input logic clear
);

  logic rec_valid;
  logic clear_before;

  edec_engine_fifo u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .rec_valid(rec_valid)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_before <= 1'b0;
    end else begin
      clear_before <= clear;
    end
  end

  initial assume (!rst_n);

  always @* begin
    if (rst_n && clear_before) begin
      assert (!rec_valid);
    end
  end

endmodule
