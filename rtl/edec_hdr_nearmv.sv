// Near motion vector search

module edec_hdr_nearmv
  import edec_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        start,
  input  logic [1:0]  above_ref,
  input  logic        above_split,
  input  logic [29:0] above_mv,
  input  logic [1:0]  left_ref,
  input  logic        left_split,
  input  logic [29:0] left_mv,
  input  logic [1:0]  corner_ref,
  input  logic        corner_split,
  input  logic [29:0] corner_mv,
  input  logic [1:0]  ref_frame,
  input  logic        sign_bias_golden,
  input  logic        sign_bias_alt,
  input  logic [1:0]  pick,
  output logic        done,
  output logic [31:0] mode_prob,
  output logic [29:0] candidate
);

  // Vectors are kept halved, as {row, col} of 15 bits each: the VP8 Data Format and Decoding Guide reads
  // every delta doubled and clamps to multiples of 128, so no vector is odd.

  localparam logic [1:0] SRC_NONE = 2'd0;
  localparam logic [1:0] SRC_ABOVE = 2'd1;
  localparam logic [1:0] SRC_LEFT = 2'd2;
  localparam logic [1:0] SRC_CORNER = 2'd3;

  logic [1:0]  stage;
  logic [3:0]  sign_bias;
  logic [2:0]  inter;
  logic [2:0]  nonzero;
  logic [2:0]  split;
  logic [29:0] biased [3];
  logic        equal_above_left;
  logic        equal_above_corner;
  logic        equal_left_corner;
  logic [1:0]  source [3];
  logic [1:0]  picked;
  logic [1:0]  search_source [3];
  logic [2:0]  search_count [4];
  logic [31:0] context_row [4];

  assign sign_bias = {sign_bias_alt, sign_bias_golden, 2'b00};

  function automatic logic [29:0] negate_mv(input logic [29:0] mv);
    logic [14:0] mv_row;
    logic [14:0] mv_col;
    mv_row = -mv[29:15];
    mv_col = -mv[14:0];
    return {mv_row, mv_col};
  endfunction

  // count neighbours above, left, above-left
  always_comb begin
    logic [1:0] last;
    logic       same;
    logic [1:0] swap_source;
    logic [2:0] swap_count;
    swap_source = SRC_NONE;
    swap_count = '0;
    same = 1'b0;
    for (int i = 0; i < 3; i++) begin
      search_source[i] = SRC_NONE;
    end
    for (int i = 0; i < 4; i++) begin
      search_count[i] = '0;
    end
    last = 2'd0;

    if (inter[0]) begin
      if (nonzero[0]) begin
        last = 2'd1;
        search_source[1] = SRC_ABOVE;
      end
      search_count[last] = 3'd2;
    end

    if (inter[1]) begin
      if (nonzero[1]) begin
        if (!(last == 2'd1 && equal_above_left)) begin
          last = last + 2'd1;
          search_source[last] = SRC_LEFT;
        end
        search_count[last] = search_count[last] + 3'd2;
      end else begin
        search_count[0] = search_count[0] + 3'd2;
      end
    end

    if (inter[2]) begin
      if (nonzero[2]) begin
        if (last != 2'd0) begin
          same = (search_source[last] == SRC_ABOVE) ? equal_above_corner : equal_left_corner;
        end
        if (!same) begin
          last = last + 2'd1;
          if (last != 2'd3) begin
            search_source[last] = SRC_CORNER;
          end
        end
        search_count[last] = search_count[last] + 3'd1;
      end else begin
        search_count[0] = search_count[0] + 3'd1;
      end
    end

    // merge a third vector into the nearest
    if (search_count[3] != 3'd0 && equal_above_corner) begin
      search_count[1] = search_count[1] + 3'd1;
    end

    search_count[3] = {1'b0, split[0], 1'b0} + {1'b0, split[1], 1'b0} + {2'b00, split[2]};
    if (search_count[2] > search_count[1]) begin
      swap_source = search_source[1];
      search_source[1] = search_source[2];
      search_source[2] = swap_source;
      swap_count = search_count[1];
      search_count[1] = search_count[2];
      search_count[2] = swap_count;
    end
    if (search_count[1] >= search_count[0]) begin
      search_source[0] = search_source[1];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      context_row[i] = mode_context(search_count[i]);
    end
  end

  // pick best, nearest or near
  always_comb begin
    picked = SRC_NONE;
    for (int i = 0; i < 3; i++) begin
      if (pick == 2'(i)) begin
        picked = source[i];
      end
    end
    case (picked)
      SRC_ABOVE: candidate = biased[0];
      SRC_LEFT: candidate = biased[1];
      SRC_CORNER: candidate = biased[2];
      default: candidate = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      done <= 1'b0;
    end else if (abort) begin
      stage <= '0;
      done <= 1'b0;
    end else begin
      stage <= {stage[0], start};
      done <= stage[1];
    end
  end

  always_ff @(posedge clk) begin
    // apply the sign bias
    if (start) begin
      inter <= {corner_ref != 2'd0, left_ref != 2'd0, above_ref != 2'd0};
      nonzero <= {corner_mv != '0, left_mv != '0, above_mv != '0};
      split <= {corner_split, left_split, above_split};
      biased[0] <= (sign_bias[above_ref] != sign_bias[ref_frame]) ? negate_mv(above_mv) : above_mv;
      biased[1] <= (sign_bias[left_ref] != sign_bias[ref_frame]) ? negate_mv(left_mv) : left_mv;
      biased[2] <= (sign_bias[corner_ref] != sign_bias[ref_frame]) ? negate_mv(corner_mv) : corner_mv;
    end

    // compare the pairs
    if (stage[0]) begin
      equal_above_left <= biased[0] == biased[1];
      equal_above_corner <= biased[0] == biased[2];
      equal_left_corner <= biased[1] == biased[2];
    end

    // register candidates and probabilities
    if (stage[1]) begin
      for (int i = 0; i < 3; i++) begin
        source[i] <= search_source[i];
      end
      for (int i = 0; i < 4; i++) begin
        mode_prob[8*i +: 8] <= context_row[i][8*i +: 8];
      end
    end
  end

endmodule
