// Macroblock header decoder

module edec_hdr_mb
  import edec_tables_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         abort,
  input  logic         start,
  input  logic [7:0]   width_mb,
  input  logic [7:0]   height_mb,
  input  logic         key_frame,
  input  logic         segmentation_enabled,
  input  logic         update_map,
  input  logic         skip_enabled,
  input  logic [23:0]  segment_prob,
  input  logic [7:0]   prob_skip,
  input  logic [7:0]   prob_intra,
  input  logic [7:0]   prob_last,
  input  logic [7:0]   prob_golden,
  input  logic [31:0]  ymode_prob,
  input  logic [23:0]  uv_mode_prob,
  input  logic [303:0] mv_prob,
  input  logic         sign_bias_golden,
  input  logic         sign_bias_alt,
  output logic         done,
  output logic         walk_start,
  output logic [3:0]   walk_tree,
  output logic [71:0]  walk_probs,
  input  logic         walk_done,
  input  logic [3:0]   walk_value,
  output logic         rec_valid,
  output logic [63:0]  rec_data,
  output logic         rec_last,
  input  logic         rec_room,
  output logic         fw_valid,
  output logic [6:0]   fw_row,
  output logic [6:0]   fw_col,
  output logic [15:0]  fw_data,
  input  logic         fw_ready,
  output logic         ctx_en,
  output logic         ctx_we,
  output logic [7:0]   ctx_addr,
  output logic [63:0]  ctx_wdata,
  input  logic [63:0]  ctx_rdata
);

  localparam logic [3:0] T_BOOL = 4'd0;
  localparam logic [3:0] T_SEGMENT = 4'd1;
  localparam logic [3:0] T_KF_YMODE = 4'd2;
  localparam logic [3:0] T_YMODE = 4'd3;
  localparam logic [3:0] T_UV_MODE = 4'd4;
  localparam logic [3:0] T_BMODE = 4'd5;
  localparam logic [3:0] T_MV_REF = 4'd6;
  localparam logic [3:0] T_SPLIT = 4'd7;
  localparam logic [3:0] T_SUB_MV_REF = 4'd8;
  localparam logic [3:0] T_SMALL_MV = 4'd9;

  localparam logic [2:0] B_PRED = 3'd4;
  localparam logic [2:0] MV_NEAREST = 3'd0;
  localparam logic [2:0] MV_NEAR = 3'd1;
  localparam logic [2:0] MV_ZERO = 3'd2;
  localparam logic [2:0] MV_NEW = 3'd3;
  localparam logic [2:0] MV_SPLIT = 3'd4;

  typedef enum logic [4:0] {
    M_IDLE,
    M_CTX_READ,
    M_SEGMENT,
    M_SKIP,
    M_IS_INTER,
    M_YMODE,
    M_BMODE,
    M_UV_MODE,
    M_REF_LAST,
    M_REF_GOLDEN,
    M_NEAR,
    M_MV_REF,
    M_CLAMP,
    M_SPLIT,
    M_SUB_LEFT,
    M_SUB_CTX,
    M_SUB_REF,
    M_MV_SHORT,
    M_MV_TREE,
    M_MV_LONG,
    M_MV_SIGN,
    M_MV_ADD,
    M_FILL,
    M_RECORD,
    M_FLAG,
    M_CTX_WRITE,
    M_NEXT,
    M_FINISH
  } mb_state_t;

  mb_state_t state;
  logic [6:0]  row;
  logic [6:0]  col;
  logic        last_col;
  logic        last_row;
  logic [2:0]  step;
  logic        walking;
  logic        walk_needed;

  // neighbour contexts
  logic [62:0] above_word0;
  logic [59:0] above_word1;
  logic [1:0]  above_ref;
  logic        above_split;
  logic [3:0][29:0] above_sub;
  logic [15:0] above_bmodes;
  logic [1:0]  left_ref;
  logic        left_split;
  logic [3:0][29:0] left_sub;
  logic [15:0] left_bmodes;
  logic [1:0]  corner_ref;
  logic        corner_split;
  logic [29:0] corner_mv;

  // current macroblock
  logic [1:0]  segment_id;
  logic        skip;
  logic        is_inter;
  logic [1:0]  ref_frame;
  logic [2:0]  ymode;
  logic [1:0]  uv_mode;
  logic [1:0]  split_type;
  logic [29:0] mv;
  logic [15:0][3:0] bmodes;
  logic [15:0][29:0] sub_mv;
  logic [3:0]  sub_index;
  logic [3:0]  part;
  logic [3:0]  part_last;
  logic [3:0]  first_sub;
  logic [29:0] fill_mv;
  logic [2:0]  sub_context;
  logic [3:0]  sub_read_index;
  logic [29:0] sub_read;
  logic [29:0] sub_left;
  logic [29:0] sub_above;
  logic [29:0] context_above;
  logic [3:0]  context_bmode_above;
  logic [3:0]  context_bmode_left;
  logic [4:0]  record;
  logic [4:0]  record_count;
  logic [2:0]  segment_code;

  // motion vector read
  logic        mv_comp;
  logic [3:0]  bit_pos;
  logic [9:0]  magnitude;
  logic [9:0]  magnitude_next;
  logic [14:0] delta_row;
  logic [14:0] delta_col;
  logic [151:0] comp_prob;
  logic        component_done;
  logic [14:0] component_value;

  // near search
  logic        near_start;
  logic        near_done;
  logic [31:0] near_prob;
  logic [1:0]  pick;
  logic [29:0] candidate;
  logic [29:0] clamped;
  logic [14:0] row_low;
  logic [14:0] row_high;
  logic [14:0] col_low;
  logic [14:0] col_high;

  assign last_col = {1'b0, col} == width_mb - 8'd1;
  assign last_row = {1'b0, row} == height_mb - 8'd1;

  // Context words hold the bottom subblock modes in key frames, and the
  // reference, split flag and bottom subblock vectors in inter frames.
  assign above_ref = above_word0[1:0];
  assign above_split = above_word0[2];
  assign above_sub[0] = above_word0[32:3];
  assign above_sub[1] = above_word0[62:33];
  assign above_sub[2] = above_word1[29:0];
  assign above_sub[3] = above_word1[59:30];
  assign above_bmodes = above_word0[15:0];

  assign segment_code = !segmentation_enabled ? 3'd0 : (update_map ? {1'b0, segment_id} : 3'd7);
  assign comp_prob = mv_comp ? mv_prob[303:152] : mv_prob[151:0];

  edec_hdr_nearmv u_nearmv (
    .clk(clk),
    .rst_n(rst_n),
    .abort(abort),
    .start(near_start),
    .above_ref(above_ref),
    .above_split(above_split),
    .above_mv(above_sub[3]),
    .left_ref(left_ref),
    .left_split(left_split),
    .left_mv(left_sub[3]),
    .corner_ref(corner_ref),
    .corner_split(corner_split),
    .corner_mv(corner_mv),
    .ref_frame(ref_frame),
    .sign_bias_golden(sign_bias_golden),
    .sign_bias_alt(sign_bias_alt),
    .pick(pick),
    .done(near_done),
    .mode_prob(near_prob),
    .candidate(candidate)
  );

  // clamp one macroblock past the edge
  assign col_low = -{1'b0, {1'b0, col} + 8'd1, 6'd0};
  assign col_high = {1'b0, width_mb - {1'b0, col}, 6'd0};
  assign row_low = -{1'b0, {1'b0, row} + 8'd1, 6'd0};
  assign row_high = {1'b0, height_mb - {1'b0, row}, 6'd0};
  assign clamped = {clamp(candidate[29:15], row_low, row_high), clamp(candidate[14:0], col_low, col_high)};

  function automatic logic [14:0] clamp(input logic [14:0] value, input logic [14:0] low, input logic [14:0] high);
    logic [14:0] result;
    result = value;
    if ($signed(value) < $signed(low)) begin
      result = low;
    end else if ($signed(value) > $signed(high)) begin
      result = high;
    end
    return result;
  endfunction

  // map split partitions (VP8 Data Format and Decoding Guide, section 17.1)
  function automatic logic [3:0] partition_of(input logic [1:0] split_kind, input logic [3:0] index);
    logic [3:0] result;
    case (split_kind)
      2'd0: result = {3'd0, index[3]};
      2'd1: result = {3'd0, index[1]};
      2'd2: result = {2'd0, index[3], index[1]};
      default: result = index;
    endcase
    return result;
  endfunction

  always_comb begin
    case (split_type)
      2'd0: first_sub = {part[0], 3'd0};
      2'd1: first_sub = {2'd0, part[0], 1'b0};
      2'd2: first_sub = {part[1], 1'b0, part[0], 1'b0};
      default: first_sub = part;
    endcase
    case (split_type)
      2'd0, 2'd1: part_last = 4'd1;
      2'd2: part_last = 4'd3;
      default: part_last = 4'd15;
    endcase
  end

  // read subblock vectors
  // One read port serves the left neighbour, the above one and the records in turn.
  always_comb begin
    case (state)
      M_SUB_LEFT: sub_read_index = first_sub - 4'd1;
      M_SUB_CTX: sub_read_index = first_sub - 4'd4;
      default: sub_read_index = record[3:0] - 4'd1;
    endcase
  end

  assign sub_read = sub_mv[sub_read_index];

  // find the subblock context
  assign context_above = (first_sub[3:2] != 2'd0) ? sub_read : above_sub[first_sub[1:0]];

  always_comb begin
    if (sub_left == sub_above) begin
      sub_context = (sub_above == '0) ? 3'd4 : 3'd3;
    end else if (sub_above == '0) begin
      sub_context = 3'd2;
    end else if (sub_left == '0) begin
      sub_context = 3'd1;
    end else begin
      sub_context = 3'd0;
    end
  end

  always_comb begin
    context_bmode_above = (sub_index[3:2] != 2'd0) ? bmodes[sub_index - 4'd4] : above_bmodes[4*sub_index[1:0] +: 4];
    context_bmode_left = (sub_index[1:0] != 2'd0) ? bmodes[sub_index - 4'd1] : left_bmodes[4*sub_index[3:2] +: 4];
  end

  // choose tree and probabilities
  always_comb begin
    walk_needed = 1'b1;
    walk_tree = T_BOOL;
    walk_probs = '0;
    case (state)
      M_SEGMENT: begin
        walk_needed = update_map;
        walk_tree = T_SEGMENT;
        walk_probs[23:0] = segment_prob;
      end
      M_SKIP: begin
        walk_needed = skip_enabled;
        walk_probs[7:0] = prob_skip;
      end
      M_IS_INTER: begin
        walk_needed = !key_frame;
        walk_probs[7:0] = prob_intra;
      end
      M_YMODE: begin
        walk_tree = key_frame ? T_KF_YMODE : T_YMODE;
        walk_probs[31:0] = key_frame ? KF_YMODE_PROB : ymode_prob;
      end
      M_BMODE: begin
        walk_tree = T_BMODE;
        walk_probs = key_frame ? kf_bmode_prob(context_bmode_above, context_bmode_left) : BMODE_PROB;
      end
      M_UV_MODE: begin
        walk_tree = T_UV_MODE;
        walk_probs[23:0] = key_frame ? KF_UV_MODE_PROB : uv_mode_prob;
      end
      M_REF_LAST: walk_probs[7:0] = prob_last;
      M_REF_GOLDEN: walk_probs[7:0] = prob_golden;
      M_MV_REF: begin
        walk_tree = T_MV_REF;
        walk_probs[31:0] = near_prob;
      end
      M_SPLIT: begin
        walk_tree = T_SPLIT;
        walk_probs[23:0] = MBSPLIT_PROB;
      end
      M_SUB_REF: begin
        walk_tree = T_SUB_MV_REF;
        walk_probs[23:0] = sub_mv_ref_prob(sub_context);
      end
      M_MV_SHORT: walk_probs[7:0] = comp_prob[7:0];
      M_MV_TREE: begin
        walk_tree = T_SMALL_MV;
        walk_probs[55:0] = comp_prob[71:16];
      end
      M_MV_LONG: begin
        for (int i = 0; i < 10; i++) begin
          if (bit_pos == 4'(i)) begin
            walk_probs[7:0] = comp_prob[8*(9 + i) +: 8];
          end
        end
      end
      M_MV_SIGN: walk_probs[7:0] = comp_prob[15:8];
      default: walk_needed = 1'b0;
    endcase
  end

  assign walk_start = walk_needed && !walking && !walk_done;

  // collect long vector bits
  always_comb begin
    magnitude_next = magnitude;
    magnitude_next[bit_pos] = walk_value[0];
  end

  always_comb begin
    component_done = 1'b0;
    if (walk_done) begin
      case (state)
        M_MV_TREE: component_done = walk_value[2:0] == 3'd0;
        M_MV_LONG: component_done = 1'b0;
        M_MV_SIGN: component_done = 1'b1;
        default: component_done = 1'b0;
      endcase
    end
    component_value = (state == M_MV_SIGN && walk_value[0]) ? -{5'd0, magnitude} : {5'd0, magnitude};
  end

  assign near_start = state == M_NEAR && step == 3'd0;

  // assemble the macroblock records
  always_comb begin
    record_count = 5'd0;
    if (ymode == B_PRED) begin
      record_count = is_inter ? 5'd16 : 5'd2;
    end
    rec_valid = state == M_RECORD;
    rec_last = last_row && last_col && record == record_count;
    rec_data = '0;
    if (record == 5'd0) begin
      rec_data[63:60] = 4'd8;
      rec_data[59:53] = row;
      rec_data[52:46] = col;
      rec_data[45:43] = segment_code;
      rec_data[42] = skip;
      rec_data[41:40] = ref_frame;
      rec_data[39:37] = ymode;
      rec_data[36:35] = uv_mode;
      rec_data[34:33] = split_type;
      rec_data[31:16] = {mv[29], mv[29:15]};
      rec_data[15:0] = {mv[14], mv[14:0]};
    end else if (!is_inter) begin
      rec_data[63:60] = 4'd9;
      rec_data[59] = record[1];
      rec_data[31:0] = record[1] ? bmodes[15:8] : bmodes[7:0];
    end else begin
      rec_data[63:60] = 4'd10;
      rec_data[59:56] = record[3:0] - 4'd1;
      rec_data[31:16] = {sub_read[29], sub_read[29:15]};
      rec_data[15:0] = {sub_read[14], sub_read[14:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= M_IDLE;
      row <= '0;
      col <= '0;
      step <= '0;
      walking <= 1'b0;
      done <= 1'b0;
      fw_valid <= 1'b0;
      fw_row <= '0;
      fw_col <= '0;
      fw_data <= '0;
      ctx_en <= 1'b0;
      ctx_we <= 1'b0;
      ctx_addr <= '0;
      record <= '0;
      pick <= '0;
      sub_index <= '0;
      part <= '0;
      mv_comp <= 1'b0;
      bit_pos <= '0;
    end else if (abort) begin
      state <= M_IDLE;
      walking <= 1'b0;
      done <= 1'b0;
      fw_valid <= 1'b0;
      ctx_en <= 1'b0;
      ctx_we <= 1'b0;
    end else begin
      done <= 1'b0;
      ctx_en <= 1'b0;
      ctx_we <= 1'b0;
      if (fw_valid && fw_ready) begin
        fw_valid <= 1'b0;
      end
      if (walk_start) begin
        walking <= 1'b1;
      end
      if (walk_done) begin
        walking <= 1'b0;
      end

      case (state)
        M_IDLE: begin
          if (start) begin
            row <= '0;
            col <= '0;
            step <= '0;
            record <= '0;
            state <= M_CTX_READ;
          end
        end

        // read both context words
        M_CTX_READ: begin
          step <= step + 3'd1;
          if (row == 7'd0) begin
            state <= M_SEGMENT;
            step <= '0;
          end else if (step <= 3'd1) begin
            ctx_en <= 1'b1;
            ctx_addr <= {col, step[0]};
          end else if (step == 3'd4) begin
            state <= M_SEGMENT;
            step <= '0;
          end
        end

        M_SEGMENT: begin
          if (!update_map || walk_done) begin
            state <= M_SKIP;
          end
        end

        M_SKIP: begin
          if (!skip_enabled || walk_done) begin
            state <= M_IS_INTER;
          end
        end

        M_IS_INTER: begin
          if (key_frame || walk_done) begin
            state <= (!key_frame && walk_value[0]) ? M_REF_LAST : M_YMODE;
          end
        end

        M_YMODE: begin
          if (walk_done) begin
            sub_index <= '0;
            state <= (walk_value[2:0] == B_PRED) ? M_BMODE : M_UV_MODE;
          end
        end

        M_BMODE: begin
          if (walk_done) begin
            sub_index <= sub_index + 4'd1;
            state <= (sub_index == 4'd15) ? M_UV_MODE : M_BMODE;
          end
        end

        M_UV_MODE: begin
          if (walk_done) begin
            state <= M_RECORD;
          end
        end

        M_REF_LAST: begin
          if (walk_done) begin
            state <= walk_value[0] ? M_REF_GOLDEN : M_NEAR;
          end
        end

        M_REF_GOLDEN: begin
          if (walk_done) begin
            state <= M_NEAR;
          end
        end

        M_NEAR: begin
          step <= 3'd1;
          if (near_done) begin
            step <= '0;
            state <= M_MV_REF;
          end
        end

        M_MV_REF: begin
          if (walk_done) begin
            mv_comp <= 1'b0;
            part <= '0;
            case (walk_value[2:0])
              MV_NEAREST: pick <= 2'd1;
              MV_NEAR: pick <= 2'd2;
              default: pick <= 2'd0;
            endcase
            state <= (walk_value[2:0] == MV_ZERO) ? M_RECORD : M_CLAMP;
          end
        end

        // clamp the chosen candidate
        M_CLAMP: begin
          case (ymode)
            MV_NEW: state <= M_MV_SHORT;
            MV_SPLIT: state <= M_SPLIT;
            default: state <= M_RECORD;
          endcase
        end

        M_SPLIT: begin
          if (walk_done) begin
            state <= M_SUB_LEFT;
          end
        end

        M_SUB_LEFT: begin
          state <= M_SUB_CTX;
        end

        M_SUB_CTX: begin
          state <= M_SUB_REF;
        end

        M_SUB_REF: begin
          if (walk_done) begin
            mv_comp <= 1'b0;
            state <= (walk_value[1:0] == 2'd3) ? M_MV_SHORT : M_FILL;
          end
        end

        M_MV_SHORT: begin
          if (walk_done) begin
            bit_pos <= '0;
            state <= walk_value[0] ? M_MV_LONG : M_MV_TREE;
          end
        end

        M_MV_TREE: begin
          if (walk_done) begin
            if (walk_value[2:0] != 3'd0) begin
              state <= M_MV_SIGN;
            end
          end
        end

        M_MV_LONG: begin
          if (walk_done) begin
            case (bit_pos)
              4'd2: bit_pos <= 4'd9;
              4'd4: begin
                if (magnitude_next[9:4] != 6'd0) begin
                  bit_pos <= 4'd3;
                end else begin
                  state <= M_MV_SIGN;
                end
              end
              4'd3: state <= M_MV_SIGN;
              default: bit_pos <= (bit_pos > 4'd4) ? bit_pos - 4'd1 : bit_pos + 4'd1;
            endcase
          end
        end

        M_MV_SIGN: begin
          if (walk_done) begin
            state <= M_MV_SHORT;
          end
        end

        M_MV_ADD: begin
          state <= (ymode == MV_SPLIT) ? M_FILL : M_RECORD;
        end

        M_FILL: begin
          part <= part + 4'd1;
          state <= (part == part_last) ? M_RECORD : M_SUB_LEFT;
        end

        M_RECORD: begin
          if (rec_room) begin
            record <= record + 5'd1;
            if (record == record_count) begin
              record <= '0;
              state <= M_FLAG;
            end
          end
        end

        M_FLAG: begin
          if (!fw_valid || fw_ready) begin
            fw_valid <= 1'b1;
            fw_row <= row;
            fw_col <= col;
            fw_data <= {11'd0, segment_code, ymode != B_PRED, skip};
            step <= '0;
            state <= M_CTX_WRITE;
          end
        end

        M_CTX_WRITE: begin
          ctx_en <= 1'b1;
          ctx_we <= 1'b1;
          ctx_addr <= {col, step[0]};
          step <= step + 3'd1;
          if (step[0]) begin
            step <= '0;
            state <= M_NEXT;
          end
        end

        M_NEXT: begin
          if (last_col) begin
            col <= '0;
            row <= row + 7'd1;
          end else begin
            col <= col + 7'd1;
          end
          state <= (last_col && last_row) ? M_FINISH : M_CTX_READ;
        end

        M_FINISH: begin
          if (!fw_valid) begin
            done <= 1'b1;
            state <= M_IDLE;
          end
        end

        default: state <= M_IDLE;
      endcase

      // end a vector component
      if (component_done) begin
        mv_comp <= 1'b1;
        state <= mv_comp ? M_MV_ADD : M_MV_SHORT;
      end
    end
  end

  // store fields and contexts
  always_ff @(posedge clk) begin
    if (state == M_CTX_READ) begin
      if (row == 7'd0) begin
        above_word0 <= '0;
        above_word1 <= '0;
      end else if (step == 3'd3) begin
        above_word0 <= ctx_rdata[62:0];
      end else if (step == 3'd4) begin
        above_word1 <= ctx_rdata[59:0];
      end
      if (col == 7'd0) begin
        left_ref <= '0;
        left_split <= 1'b0;
        left_sub <= '0;
        left_bmodes <= '0;
        corner_ref <= '0;
        corner_split <= 1'b0;
        corner_mv <= '0;
      end
      segment_id <= '0;
      skip <= 1'b0;
      is_inter <= 1'b0;
      ref_frame <= '0;
      ymode <= '0;
      uv_mode <= '0;
      split_type <= '0;
      mv <= '0;
    end

    if (walk_done) begin
      case (state)
        M_SEGMENT: segment_id <= walk_value[1:0];
        M_SKIP: skip <= walk_value[0];
        M_IS_INTER: is_inter <= walk_value[0];
        M_YMODE: begin
          ymode <= walk_value[2:0];
          case (walk_value[1:0])
            2'd1: bmodes <= {16{4'd2}};
            2'd2: bmodes <= {16{4'd3}};
            2'd3: bmodes <= {16{4'd1}};
            default: bmodes <= '0;
          endcase
        end
        M_BMODE: bmodes[sub_index] <= walk_value;
        M_UV_MODE: uv_mode <= walk_value[1:0];
        M_REF_LAST: ref_frame <= walk_value[0] ? 2'd2 : 2'd1;
        M_REF_GOLDEN: ref_frame <= {1'b1, walk_value[0]};
        M_MV_REF: ymode <= walk_value[2:0];
        M_SPLIT: split_type <= walk_value[1:0];
        M_SUB_REF: begin
          case (walk_value[1:0])
            2'd0: fill_mv <= sub_left;
            2'd1: fill_mv <= sub_above;
            default: fill_mv <= '0;
          endcase
        end
        M_MV_TREE: magnitude <= {7'd0, walk_value[2:0]};
        M_MV_LONG: begin
          magnitude <= magnitude_next;
          if (bit_pos == 4'd4 && magnitude_next[9:4] == 6'd0) begin
            magnitude[3] <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end

    if (state == M_MV_SHORT && walk_done) begin
      magnitude <= '0;
    end

    if (component_done) begin
      if (mv_comp) begin
        delta_col <= component_value;
      end else begin
        delta_row <= component_value;
      end
    end

    if (state == M_CLAMP) begin
      mv <= clamped;
    end

    if (state == M_MV_ADD) begin
      if (ymode == MV_SPLIT) begin
        fill_mv <= {mv[29:15] + delta_row, mv[14:0] + delta_col};
      end else begin
        mv <= {mv[29:15] + delta_row, mv[14:0] + delta_col};
      end
    end

    if (state == M_SUB_LEFT) begin
      sub_left <= (first_sub[1:0] != 2'd0) ? sub_read : left_sub[first_sub[3:2]];
    end

    if (state == M_SUB_CTX) begin
      sub_above <= context_above;
    end

    if (state == M_FILL) begin
      for (int i = 0; i < 16; i++) begin
        if (partition_of(split_type, 4'(i)) == part) begin
          sub_mv[i] <= fill_mv;
        end
      end
      if (part == part_last) begin
        mv <= fill_mv;
      end
    end

    // write contexts for the next row
    if (state == M_CTX_WRITE) begin
      if (key_frame) begin
        ctx_wdata <= step[0] ? 64'd0 : {48'd0, bmodes[15], bmodes[14], bmodes[13], bmodes[12]};
      end else if (ymode == MV_SPLIT && is_inter) begin
        ctx_wdata <= step[0] ? {4'd0, sub_mv[15], sub_mv[14]} : {1'b0, sub_mv[13], sub_mv[12], 1'b1, ref_frame};
      end else begin
        ctx_wdata <= step[0] ? {4'd0, mv, mv} : {1'b0, mv, mv, 1'b0, ref_frame};
      end
    end

    if (state == M_NEXT) begin
      if (key_frame) begin
        left_bmodes <= {bmodes[15], bmodes[11], bmodes[7], bmodes[3]};
      end
      left_ref <= ref_frame;
      left_split <= is_inter && ymode == MV_SPLIT;
      if (is_inter && ymode == MV_SPLIT) begin
        left_sub <= {sub_mv[15], sub_mv[11], sub_mv[7], sub_mv[3]};
      end else begin
        left_sub <= {mv, mv, mv, mv};
      end
      corner_ref <= above_ref;
      corner_split <= above_split;
      corner_mv <= above_sub[3];
    end
  end

endmodule
