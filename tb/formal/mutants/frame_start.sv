// Engine starts against done

module frame_start (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] engine_done
);

  logic engine_start;
  logic abort;
  logic started;

  edec_frame_ctrl u_frame_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .engine_start(engine_start),
    .engine_done(engine_done),
    .abort(abort)
  );

  // track a start that engine 2's done or an abort has not yet answered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (abort) begin
      started <= 1'b0;
    end else if (engine_start) begin
      started <= 1'b1;
    end else if (engine_done[2]) begin
      started <= 1'b0;
    end
  end

  initial assume (!rst_n);

  always @* begin
    if (rst_n) begin
      assert (!(engine_start && started));
    end
  end

endmodule
