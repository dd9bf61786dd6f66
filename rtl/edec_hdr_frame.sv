// Frame header sequencer

module edec_hdr_frame
  import edec_tables_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         abort,
  input  logic         start,
  input  logic         cfg_key_frame,
  input  logic [1:0]   cfg_log2_parts,
  output logic         bool_start,
  output logic         go,
  output logic [7:0]   prob,
  input  logic         ready,
  input  logic         bool_done,
  input  logic         bool_bit,
  output logic         coef_start,
  input  logic         coef_done,
  output logic         mb_start,
  input  logic         mb_done,
  output logic         drain,
  input  logic         drained,
  input  logic         out_empty,
  output logic         rec_valid,
  output logic [63:0]  rec_data,
  input  logic         rec_room,
  output logic         error,
  output logic         frame_done,
  output logic         key_frame,
  output logic         refresh_entropy,
  output logic         segmentation_enabled,
  output logic         update_map,
  output logic         skip_enabled,
  output logic [23:0]  segment_prob,
  output logic [7:0]   prob_skip,
  output logic [7:0]   prob_intra,
  output logic [7:0]   prob_last,
  output logic [7:0]   prob_golden,
  output logic [31:0]  ymode_prob,
  output logic [23:0]  uv_mode_prob,
  output logic [303:0] mv_prob,
  output logic         sign_bias_golden,
  output logic         sign_bias_alt
);

  typedef enum logic [5:0] {
    H_IDLE,
    H_INIT,
    H_COLOR,
    H_CLAMP,
    H_SEG_EN,
    H_SEG_MAP,
    H_SEG_DATA,
    H_SEG_MODE,
    H_SEG_Q,
    H_SEG_LF,
    H_SEG_PROB,
    H_FILTER,
    H_LEVEL,
    H_SHARP,
    H_LF_EN,
    H_LF_UPDATE,
    H_LF_DELTA,
    H_PARTS,
    H_Y_AC,
    H_Q_DELTA,
    H_REF_GOLDEN,
    H_REF_ALT,
    H_COPY_GOLDEN,
    H_COPY_ALT,
    H_SIGN_GOLDEN,
    H_SIGN_ALT,
    H_REFRESH,
    H_REF_LAST,
    H_COEF,
    H_SKIP_EN,
    H_SKIP_PROB,
    H_PROB_INTRA,
    H_PROB_LAST,
    H_PROB_GOLDEN,
    H_YMODE_UPDATE,
    H_YMODE_PROB,
    H_UV_UPDATE,
    H_UV_PROB,
    H_MV_PROB,
    H_RECORDS,
    H_MB,
    H_DRAIN,
    H_FLUSH
  } header_state_t;

  typedef enum logic [1:0] {
    R_FLAG,
    R_BITS,
    R_SIGN
  } read_phase_t;

  header_state_t state;
  logic [5:0]    index;
  logic [4:0]    mv_index;
  logic          mv_comp;
  logic          field_on;
  logic [3:0]    field_bits;
  logic          field_flagged;
  logic          field_signed;
  logic          field_last;
  logic          reading;
  logic          read_launch;
  read_phase_t   phase;
  logic [3:0]    bits_left;
  logic          waiting;
  logic [7:0]    read_prob;
  logic          read_done;
  logic          present;
  logic [7:0]    value;
  logic          negative;
  logic [7:0]    value_next;
  logic          negative_next;
  logic          present_next;
  logic          advance;
  logic [1:0]    record;

  // header fields
  logic          color_space;
  logic          clamping_type;
  logic          update_data;
  logic          segment_absolute;
  logic [3:0][7:0] segment_q;
  logic [3:0][6:0] segment_lf;
  logic          filter_type;
  logic [5:0]    filter_level;
  logic [2:0]    sharpness;
  logic          lf_delta_enabled;
  logic          lf_delta_update;
  logic [3:0][6:0] ref_delta;
  logic [3:0][6:0] mode_delta;
  logic [1:0]    log2_parts;
  logic [6:0]    y_ac_qi;
  logic [4:0][4:0] q_delta;
  logic          refresh_golden;
  logic          refresh_alt;
  logic [1:0]    copy_golden;
  logic [1:0]    copy_alt;
  logic          refresh_last;
  logic          ymode_update;
  logic          uv_update;

  // probabilities kept for a frame with refresh_entropy_probs = 0
  logic          saved_valid;
  logic [31:0]   saved_ymode;
  logic [23:0]   saved_uv;
  logic [303:0]  saved_mv;
  logic [151:0]  mv_default_row;
  logic [151:0]  mv_default_col;
  logic [151:0]  mv_update_all;
  logic [7:0]    mv_update_byte;
  logic [5:0]    mv_slot;

  assign mv_default_row = mv_default_prob(1'b0);
  assign mv_update_all = mv_update_prob(mv_comp);

  always_comb begin
    mv_update_byte = 8'd128;
    for (int i = 0; i < 19; i++) begin
      if (mv_index == 5'(i)) begin
        mv_update_byte = mv_update_all[8*i +: 8];
      end
    end
  end
  assign mv_slot = mv_comp ? 6'd19 + 6'(mv_index) : 6'(mv_index);
  assign mv_default_col = mv_default_prob(1'b1);

  // lay out fields by step (VP8 Data Format and Decoding Guide, section 19.2)
  always_comb begin
    field_on = 1'b1;
    field_bits = 4'd1;
    field_flagged = 1'b0;
    field_signed = 1'b0;
    field_last = 1'b1;
    case (state)
      H_COLOR, H_CLAMP: field_on = key_frame;
      H_SEG_MAP, H_SEG_DATA: field_on = segmentation_enabled;
      H_SEG_MODE: field_on = update_data;
      H_SEG_Q: begin
        field_on = update_data;
        field_bits = 4'd7;
        field_flagged = 1'b1;
        field_signed = 1'b1;
        field_last = index == 6'd3;
      end
      H_SEG_LF: begin
        field_on = update_data;
        field_bits = 4'd6;
        field_flagged = 1'b1;
        field_signed = 1'b1;
        field_last = index == 6'd3;
      end
      H_SEG_PROB: begin
        field_on = update_map;
        field_bits = 4'd8;
        field_flagged = 1'b1;
        field_last = index == 6'd2;
      end
      H_LEVEL: field_bits = 4'd6;
      H_SHARP: field_bits = 4'd3;
      H_LF_UPDATE: field_on = lf_delta_enabled;
      H_LF_DELTA: begin
        field_on = lf_delta_update;
        field_bits = 4'd6;
        field_flagged = 1'b1;
        field_signed = 1'b1;
        field_last = index == 6'd7;
      end
      H_PARTS: field_bits = 4'd2;
      H_Y_AC: field_bits = 4'd7;
      H_Q_DELTA: begin
        field_bits = 4'd4;
        field_flagged = 1'b1;
        field_signed = 1'b1;
        field_last = index == 6'd4;
      end
      H_REF_GOLDEN, H_REF_ALT, H_SIGN_GOLDEN, H_SIGN_ALT, H_REF_LAST: field_on = !key_frame;
      H_COPY_GOLDEN: begin
        field_on = !key_frame && !refresh_golden;
        field_bits = 4'd2;
      end
      H_COPY_ALT: begin
        field_on = !key_frame && !refresh_alt;
        field_bits = 4'd2;
      end
      H_SKIP_PROB: begin
        field_on = skip_enabled;
        field_bits = 4'd8;
      end
      H_PROB_INTRA, H_PROB_LAST, H_PROB_GOLDEN: begin
        field_on = !key_frame;
        field_bits = 4'd8;
      end
      H_YMODE_UPDATE, H_UV_UPDATE: field_on = !key_frame;
      H_YMODE_PROB: begin
        field_on = ymode_update;
        field_bits = 4'd8;
        field_last = index == 6'd3;
      end
      H_UV_PROB: begin
        field_on = uv_update;
        field_bits = 4'd8;
        field_last = index == 6'd2;
      end
      H_MV_PROB: begin
        field_on = !key_frame;
        field_bits = 4'd7;
        field_flagged = 1'b1;
        field_last = index == 6'd37;
      end
      default: field_on = 1'b1;
    endcase
  end

  // read flag, literal and sign
  assign go = reading && !waiting && ready;
  assign prob = reading ? read_prob : 8'd0;

  always_comb begin
    value_next = value;
    negative_next = negative;
    present_next = present;
    read_done = 1'b0;
    if (reading && waiting && bool_done) begin
      case (phase)
        R_FLAG: begin
          present_next = bool_bit;
          read_done = !bool_bit;
        end
        R_BITS: begin
          value_next = {value[6:0], bool_bit};
          read_done = bits_left == 4'd1 && !field_signed;
        end
        default: begin
          negative_next = bool_bit;
          read_done = 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      waiting <= 1'b0;
      phase <= R_FLAG;
      bits_left <= '0;
      read_prob <= 8'd128;
      value <= '0;
      negative <= 1'b0;
      present <= 1'b0;
    end else if (abort) begin
      reading <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (read_launch) begin
        reading <= 1'b1;
        phase <= field_flagged ? R_FLAG : R_BITS;
        bits_left <= field_bits;
        value <= '0;
        negative <= 1'b0;
        present <= 1'b1;
        read_prob <= (state == H_MV_PROB) ? mv_update_byte : 8'd128;
      end else begin
        value <= value_next;
        negative <= negative_next;
        present <= present_next;
        if (go) begin
          waiting <= 1'b1;
        end
        if (waiting && bool_done) begin
          waiting <= 1'b0;
          read_prob <= 8'd128;
          case (phase)
            R_FLAG: phase <= R_BITS;
            R_BITS: begin
              bits_left <= bits_left - 4'd1;
              if (bits_left == 4'd1) begin
                phase <= R_SIGN;
              end
            end
            default: phase <= R_FLAG;
          endcase
        end
        if (read_done) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // advance the steps
  assign read_launch = !reading && !read_done && field_on && state >= H_COLOR && state <= H_MV_PROB
                       && state != H_COEF;
  assign advance = read_done || (!reading && !field_on && state >= H_COLOR && state <= H_MV_PROB && state != H_COEF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= H_IDLE;
      index <= '0;
      mv_index <= '0;
      mv_comp <= 1'b0;
      bool_start <= 1'b0;
      coef_start <= 1'b0;
      mb_start <= 1'b0;
      drain <= 1'b0;
      rec_valid <= 1'b0;
      record <= '0;
      error <= 1'b0;
      frame_done <= 1'b0;
    end else if (abort) begin
      state <= H_IDLE;
      bool_start <= 1'b0;
      coef_start <= 1'b0;
      mb_start <= 1'b0;
      drain <= 1'b0;
      rec_valid <= 1'b0;
      error <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      bool_start <= 1'b0;
      coef_start <= 1'b0;
      mb_start <= 1'b0;
      rec_valid <= 1'b0;
      error <= 1'b0;
      frame_done <= 1'b0;

      if (advance) begin
        if (field_last || !field_on) begin
          index <= '0;
          state <= header_state_t'(state + 6'd1);
        end else begin
          index <= index + 6'd1;
        end
        if (state == H_MV_PROB) begin
          mv_index <= (mv_index == 5'd18) ? 5'd0 : mv_index + 5'd1;
          mv_comp <= mv_comp ^ (mv_index == 5'd18);
        end
        if (state == H_PARTS && read_done && value_next[1:0] != cfg_log2_parts) begin
          error <= 1'b1;
        end
      end

      case (state)
        H_IDLE: begin
          if (start) begin
            state <= H_INIT;
            bool_start <= 1'b1;
            index <= '0;
            mv_index <= '0;
            mv_comp <= 1'b0;
          end
        end

        H_INIT: begin
          if (ready && !bool_start) begin
            state <= H_COLOR;
          end
        end

        H_COEF: begin
          if (index == 6'd0) begin
            coef_start <= 1'b1;
            index <= 6'd1;
          end else if (coef_done) begin
            index <= '0;
            state <= H_SKIP_EN;
          end
        end

        // push the frame records
        H_RECORDS: begin
          if (rec_room && !rec_valid) begin
            rec_valid <= 1'b1;
            record <= index[1:0];
            if (index == 6'd3) begin
              index <= '0;
              state <= H_MB;
            end else begin
              index <= index + 6'd1;
            end
          end
        end

        H_MB: begin
          if (index == 6'd0) begin
            mb_start <= 1'b1;
            index <= 6'd1;
          end else if (mb_done) begin
            index <= '0;
            state <= H_DRAIN;
            drain <= 1'b1;
          end
        end

        H_DRAIN: begin
          if (drained) begin
            drain <= 1'b0;
            state <= H_FLUSH;
          end
        end

        H_FLUSH: begin
          if (out_empty) begin
            frame_done <= 1'b1;
            state <= H_IDLE;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // assemble the frame records
  always_comb begin
    rec_data = '0;
    case (record)
      2'd0: begin
        rec_data[63:60] = 4'd1;
        rec_data[59] = key_frame;
        rec_data[58] = color_space;
        rec_data[57] = clamping_type;
        rec_data[56:55] = log2_parts;
        rec_data[54] = filter_type;
        rec_data[53:48] = filter_level;
        rec_data[47:45] = sharpness;
        rec_data[44:38] = y_ac_qi;
        rec_data[37:33] = q_delta[0];
        rec_data[32:28] = q_delta[1];
        rec_data[27:23] = q_delta[2];
        rec_data[22:18] = q_delta[3];
        rec_data[17:13] = q_delta[4];
        rec_data[12] = refresh_entropy;
        rec_data[11] = refresh_golden;
        rec_data[10] = refresh_alt;
        rec_data[9:8] = copy_golden;
        rec_data[7:6] = copy_alt;
        rec_data[5] = sign_bias_golden;
        rec_data[4] = sign_bias_alt;
        rec_data[3] = refresh_last;
        rec_data[2] = skip_enabled;
        rec_data[1] = segmentation_enabled;
        rec_data[0] = update_map;
      end
      2'd1: begin
        rec_data[63:60] = 4'd2;
        rec_data[59] = segment_absolute;
        rec_data[31:0] = segment_q;
      end
      2'd2: begin
        rec_data[63:60] = 4'd3;
        rec_data[27:0] = segment_lf;
      end
      default: begin
        rec_data[63:60] = 4'd4;
        rec_data[59] = lf_delta_enabled;
        rec_data[55:28] = ref_delta;
        rec_data[27:0] = mode_delta;
      end
    endcase
  end

  // store the fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_frame <= 1'b0;
      color_space <= 1'b0;
      clamping_type <= 1'b0;
      segmentation_enabled <= 1'b0;
      update_map <= 1'b0;
      update_data <= 1'b0;
      segment_absolute <= 1'b0;
      segment_q <= '0;
      segment_lf <= '0;
      segment_prob <= '1;
      filter_type <= 1'b0;
      filter_level <= '0;
      sharpness <= '0;
      lf_delta_enabled <= 1'b0;
      lf_delta_update <= 1'b0;
      ref_delta <= '0;
      mode_delta <= '0;
      log2_parts <= '0;
      y_ac_qi <= '0;
      q_delta <= '0;
      refresh_golden <= 1'b0;
      refresh_alt <= 1'b0;
      copy_golden <= '0;
      copy_alt <= '0;
      sign_bias_golden <= 1'b0;
      sign_bias_alt <= 1'b0;
      refresh_entropy <= 1'b0;
      refresh_last <= 1'b0;
      skip_enabled <= 1'b0;
      prob_skip <= '0;
      prob_intra <= '0;
      prob_last <= '0;
      prob_golden <= '0;
      ymode_update <= 1'b0;
      uv_update <= 1'b0;
      ymode_prob <= YMODE_PROB_DEFAULT;
      uv_mode_prob <= UV_MODE_PROB_DEFAULT;
      mv_prob <= {mv_default_col, mv_default_row};
      saved_valid <= 1'b0;
    end else if (state == H_IDLE && start && !abort) begin
      key_frame <= cfg_key_frame;

      // reset at key frames, else restore a saved set
      if (cfg_key_frame) begin
        segment_absolute <= 1'b0;
        segment_q <= '0;
        segment_lf <= '0;
        ref_delta <= '0;
        mode_delta <= '0;
        ymode_prob <= YMODE_PROB_DEFAULT;
        uv_mode_prob <= UV_MODE_PROB_DEFAULT;
        mv_prob <= {mv_default_col, mv_default_row};
      end else if (saved_valid) begin
        ymode_prob <= saved_ymode;
        uv_mode_prob <= saved_uv;
        mv_prob <= saved_mv;
      end
      saved_valid <= 1'b0;
    end else if (advance && !abort) begin
      // Write probability bytes through constant selects. A variable
      // part-select write becomes a signed shift in the synthesis netlist,
      // and one simulator reads its negative offset as zero.
      case (state)
        H_COLOR: color_space <= field_on & value_next[0];
        H_CLAMP: clamping_type <= field_on & value_next[0];
        H_SEG_EN: segmentation_enabled <= value_next[0];
        H_SEG_MAP: update_map <= field_on & value_next[0];
        H_SEG_DATA: update_data <= field_on & value_next[0];
        H_SEG_MODE: begin
          if (field_on) begin
            segment_absolute <= value_next[0];
          end
        end
        H_SEG_Q: begin
          if (field_on) begin
            segment_q[index[1:0]] <= !present_next ? 8'd0 : (negative_next ? -value_next : value_next);
          end
        end
        H_SEG_LF: begin
          if (field_on) begin
            segment_lf[index[1:0]] <= !present_next ? 7'd0 : (negative_next ? -value_next[6:0] : value_next[6:0]);
          end
        end
        H_SEG_PROB: begin
          if (field_on) begin
            for (int i = 0; i < 3; i++) begin
              if (index[1:0] == 2'(i)) begin
                segment_prob[8*i +: 8] <= present_next ? value_next : 8'd255;
              end
            end
          end
        end
        H_FILTER: filter_type <= value_next[0];
        H_LEVEL: filter_level <= value_next[5:0];
        H_SHARP: sharpness <= value_next[2:0];
        H_LF_EN: lf_delta_enabled <= value_next[0];
        H_LF_UPDATE: lf_delta_update <= field_on & value_next[0];
        H_LF_DELTA: begin
          if (field_on && present_next) begin
            if (index[2]) begin
              mode_delta[index[1:0]] <= negative_next ? -value_next[6:0] : value_next[6:0];
            end else begin
              ref_delta[index[1:0]] <= negative_next ? -value_next[6:0] : value_next[6:0];
            end
          end
        end
        H_PARTS: log2_parts <= value_next[1:0];
        H_Y_AC: y_ac_qi <= value_next[6:0];
        H_Q_DELTA: begin
          q_delta[index[2:0]] <= !present_next ? 5'd0 : (negative_next ? -value_next[4:0] : value_next[4:0]);
        end
        H_REF_GOLDEN: refresh_golden <= !field_on | value_next[0];
        H_REF_ALT: refresh_alt <= !field_on | value_next[0];
        H_COPY_GOLDEN: copy_golden <= field_on ? value_next[1:0] : 2'd0;
        H_COPY_ALT: copy_alt <= field_on ? value_next[1:0] : 2'd0;
        H_SIGN_GOLDEN: sign_bias_golden <= field_on & value_next[0];
        H_SIGN_ALT: sign_bias_alt <= field_on & value_next[0];

        H_REFRESH: begin
          refresh_entropy <= value_next[0];
          saved_valid <= !value_next[0];
        end
        H_REF_LAST: refresh_last <= !field_on | value_next[0];
        H_SKIP_EN: skip_enabled <= value_next[0];
        H_SKIP_PROB: begin
          if (field_on) begin
            prob_skip <= value_next;
          end
        end
        H_PROB_INTRA: prob_intra <= value_next;
        H_PROB_LAST: prob_last <= value_next;
        H_PROB_GOLDEN: prob_golden <= value_next;
        H_YMODE_UPDATE: ymode_update <= field_on & value_next[0];
        H_YMODE_PROB: begin
          if (field_on) begin
            for (int i = 0; i < 4; i++) begin
              if (index[1:0] == 2'(i)) begin
                ymode_prob[8*i +: 8] <= value_next;
              end
            end
          end
        end
        H_UV_UPDATE: uv_update <= field_on & value_next[0];
        H_UV_PROB: begin
          if (field_on) begin
            for (int i = 0; i < 3; i++) begin
              if (index[1:0] == 2'(i)) begin
                uv_mode_prob[8*i +: 8] <= value_next;
              end
            end
          end
        end

        // map an update x to 2x, or 1 for x = 0
        H_MV_PROB: begin
          if (field_on && present_next) begin
            for (int i = 0; i < 38; i++) begin
              if (mv_slot == 6'(i)) begin
                mv_prob[8*i +: 8] <= (value_next[6:0] == 7'd0) ? 8'd1 : {value_next[6:0], 1'b0};
              end
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Save the set as the coefficient pass starts: key-frame defaults are in
  // by then, and this frame's mode and vector updates come later.
  always_ff @(posedge clk) begin
    if (state == H_COEF && index == 6'd0 && !refresh_entropy) begin
      saved_ymode <= ymode_prob;
      saved_uv <= uv_mode_prob;
      saved_mv <= mv_prob;
    end
  end

endmodule
