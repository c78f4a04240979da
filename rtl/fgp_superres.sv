module fgp_superres
  import fgp_pkg::SAMPLE_W;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_head,
  input  logic        in_last,
  input  logic [31:0] in_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_head,
  output logic        out_last,
  output logic [31:0] out_data
);

  localparam int TAPS = 8;
  localparam int COEF_W = 9;
  localparam int USER_W = 18;
  localparam int TOTAL_W = 19;
  localparam int ROUND_BITS = 7;
  localparam int ROUND_OFFSET = 1 << (ROUND_BITS - 1);
  localparam int STAGES = 5;

  function automatic logic [TAPS-1:0][COEF_W-1:0] filter_row(
    input logic signed [COEF_W-1:0] tap0,
    input logic signed [COEF_W-1:0] tap1,
    input logic signed [COEF_W-1:0] tap2,
    input logic signed [COEF_W-1:0] tap3,
    input logic signed [COEF_W-1:0] tap4,
    input logic signed [COEF_W-1:0] tap5,
    input logic signed [COEF_W-1:0] tap6,
    input logic signed [COEF_W-1:0] tap7
  );
    filter_row = {tap7, tap6, tap5, tap4, tap3, tap2, tap1, tap0};
  endfunction

  // Upscale_Filter of the AV1 upscaling process
  function automatic logic [TAPS-1:0][COEF_W-1:0] upscale_filter(input logic [5:0] phase);
    case (phase)
      6'd0: upscale_filter = filter_row(0, 0, 0, 128, 0, 0, 0, 0);
      6'd1: upscale_filter = filter_row(0, 0, -1, 128, 2, -1, 0, 0);
      6'd2: upscale_filter = filter_row(0, 1, -3, 127, 4, -2, 1, 0);
      6'd3: upscale_filter = filter_row(0, 1, -4, 127, 6, -3, 1, 0);
      6'd4: upscale_filter = filter_row(0, 2, -6, 126, 8, -3, 1, 0);
      6'd5: upscale_filter = filter_row(0, 2, -7, 125, 11, -4, 1, 0);
      6'd6: upscale_filter = filter_row(-1, 2, -8, 125, 13, -5, 2, 0);
      6'd7: upscale_filter = filter_row(-1, 3, -9, 124, 15, -6, 2, 0);
      6'd8: upscale_filter = filter_row(-1, 3, -10, 123, 18, -6, 2, -1);
      6'd9: upscale_filter = filter_row(-1, 3, -11, 122, 20, -7, 3, -1);
      6'd10: upscale_filter = filter_row(-1, 4, -12, 121, 22, -8, 3, -1);
      6'd11: upscale_filter = filter_row(-1, 4, -13, 120, 25, -9, 3, -1);
      6'd12: upscale_filter = filter_row(-1, 4, -14, 118, 28, -9, 3, -1);
      6'd13: upscale_filter = filter_row(-1, 4, -15, 117, 30, -10, 4, -1);
      6'd14: upscale_filter = filter_row(-1, 5, -16, 116, 32, -11, 4, -1);
      6'd15: upscale_filter = filter_row(-1, 5, -16, 114, 35, -12, 4, -1);
      6'd16: upscale_filter = filter_row(-1, 5, -17, 112, 38, -12, 4, -1);
      6'd17: upscale_filter = filter_row(-1, 5, -18, 111, 40, -13, 5, -1);
      6'd18: upscale_filter = filter_row(-1, 5, -18, 109, 43, -14, 5, -1);
      6'd19: upscale_filter = filter_row(-1, 6, -19, 107, 45, -14, 5, -1);
      6'd20: upscale_filter = filter_row(-1, 6, -19, 105, 48, -15, 5, -1);
      6'd21: upscale_filter = filter_row(-1, 6, -19, 103, 51, -16, 5, -1);
      6'd22: upscale_filter = filter_row(-1, 6, -20, 101, 53, -16, 6, -1);
      6'd23: upscale_filter = filter_row(-1, 6, -20, 99, 56, -17, 6, -1);
      6'd24: upscale_filter = filter_row(-1, 6, -20, 97, 58, -17, 6, -1);
      6'd25: upscale_filter = filter_row(-1, 6, -20, 95, 61, -18, 6, -1);
      6'd26: upscale_filter = filter_row(-2, 7, -20, 93, 64, -18, 6, -2);
      6'd27: upscale_filter = filter_row(-2, 7, -20, 91, 66, -19, 6, -1);
      6'd28: upscale_filter = filter_row(-2, 7, -20, 88, 69, -19, 6, -1);
      6'd29: upscale_filter = filter_row(-2, 7, -20, 86, 71, -19, 6, -1);
      6'd30: upscale_filter = filter_row(-2, 7, -20, 84, 74, -20, 7, -2);
      6'd31: upscale_filter = filter_row(-2, 7, -20, 81, 76, -20, 7, -1);
      6'd32: upscale_filter = filter_row(-2, 7, -20, 79, 79, -20, 7, -2);
      6'd33: upscale_filter = filter_row(-1, 7, -20, 76, 81, -20, 7, -2);
      6'd34: upscale_filter = filter_row(-2, 7, -20, 74, 84, -20, 7, -2);
      6'd35: upscale_filter = filter_row(-1, 6, -19, 71, 86, -20, 7, -2);
      6'd36: upscale_filter = filter_row(-1, 6, -19, 69, 88, -20, 7, -2);
      6'd37: upscale_filter = filter_row(-1, 6, -19, 66, 91, -20, 7, -2);
      6'd38: upscale_filter = filter_row(-2, 6, -18, 64, 93, -20, 7, -2);
      6'd39: upscale_filter = filter_row(-1, 6, -18, 61, 95, -20, 6, -1);
      6'd40: upscale_filter = filter_row(-1, 6, -17, 58, 97, -20, 6, -1);
      6'd41: upscale_filter = filter_row(-1, 6, -17, 56, 99, -20, 6, -1);
      6'd42: upscale_filter = filter_row(-1, 6, -16, 53, 101, -20, 6, -1);
      6'd43: upscale_filter = filter_row(-1, 5, -16, 51, 103, -19, 6, -1);
      6'd44: upscale_filter = filter_row(-1, 5, -15, 48, 105, -19, 6, -1);
      6'd45: upscale_filter = filter_row(-1, 5, -14, 45, 107, -19, 6, -1);
      6'd46: upscale_filter = filter_row(-1, 5, -14, 43, 109, -18, 5, -1);
      6'd47: upscale_filter = filter_row(-1, 5, -13, 40, 111, -18, 5, -1);
      6'd48: upscale_filter = filter_row(-1, 4, -12, 38, 112, -17, 5, -1);
      6'd49: upscale_filter = filter_row(-1, 4, -12, 35, 114, -16, 5, -1);
      6'd50: upscale_filter = filter_row(-1, 4, -11, 32, 116, -16, 5, -1);
      6'd51: upscale_filter = filter_row(-1, 4, -10, 30, 117, -15, 4, -1);
      6'd52: upscale_filter = filter_row(-1, 3, -9, 28, 118, -14, 4, -1);
      6'd53: upscale_filter = filter_row(-1, 3, -9, 25, 120, -13, 4, -1);
      6'd54: upscale_filter = filter_row(-1, 3, -8, 22, 121, -12, 4, -1);
      6'd55: upscale_filter = filter_row(-1, 3, -7, 20, 122, -11, 3, -1);
      6'd56: upscale_filter = filter_row(-1, 2, -6, 18, 123, -10, 3, -1);
      6'd57: upscale_filter = filter_row(0, 2, -6, 15, 124, -9, 3, -1);
      6'd58: upscale_filter = filter_row(0, 2, -5, 13, 125, -8, 2, -1);
      6'd59: upscale_filter = filter_row(0, 1, -4, 11, 125, -7, 2, 0);
      6'd60: upscale_filter = filter_row(0, 1, -3, 8, 126, -6, 2, 0);
      6'd61: upscale_filter = filter_row(0, 1, -3, 6, 127, -4, 1, 0);
      6'd62: upscale_filter = filter_row(0, 1, -2, 4, 127, -3, 1, 0);
      6'd63: upscale_filter = filter_row(0, 0, -1, 2, 128, -1, 0, 0);
      default: upscale_filter = '0;
    endcase
  endfunction

  typedef enum logic [2:0] {
    READ_USER,
    READ_STEP,
    READ_WIDTH,
    FILL,
    RUN,
    DRAIN
  } state_t;

  state_t state;
  logic [1:0] fill_count;
  logic input_done;
  logic shift_pending;
  logic [12:0] outputs_left;
  logic [14:0] step;
  logic [13:0] subpel;
  logic [USER_W-1:0] user;
  logic [TAPS-1:0][SAMPLE_W-1:0] window;

  logic advance;
  logic head_busy;
  logic accept;
  logic take_user;
  logic fill_step;
  logic issue;
  logic shift;
  logic final_output;
  logic row_input_done;
  logic [SAMPLE_W-1:0] new_sample;
  logic [14:0] subpel_sum;
  logic identity;
  logic [5:0] phase;
  logic [TAPS-1:0][COEF_W-1:0] coefficients;

  logic [STAGES:1] valid;
  logic [STAGES:1] head;
  logic [STAGES:1] last;

  logic [1:0] weight0;
  logic [2:0] weight1;
  logic [4:0] weight2;
  logic [7:0] weight3;
  logic [7:0] weight4;
  logic [4:0] weight5;
  logic [2:0] weight6;
  logic [1:0] weight7;

  logic [10:0] term0;
  logic [12:0] term1;
  logic [13:0] term2_low;
  logic [9:0] term2_high;
  logic [13:0] term3_low;
  logic [12:0] term3_high;
  logic [13:0] term4_low;
  logic [12:0] term4_high;
  logic [13:0] term5_low;
  logic [9:0] term5_high;
  logic [12:0] term6;
  logic [10:0] term7;

  logic [14:0] tap2;
  logic [16:0] tap3;
  logic [16:0] tap4;
  logic [14:0] tap5;
  logic [13:0] outer_positive;
  logic [11:0] outer_negative;

  logic [17:0] positive;
  logic [15:0] negative;

  logic signed [TOTAL_W-1:0] total;

  logic push;
  logic out_free;
  logic overflow;
  logic [SAMPLE_W-1:0] sample;
  logic [USER_W-1:0] item_word;
  logic [USER_W-1:0] out_word;
  logic skid_valid;
  logic skid_head;
  logic skid_last;
  logic [USER_W-1:0] skid_word;

  // the row length field and in_head are redundant with in_last and the header order
  logic [3:0] unused_inputs;
  assign unused_inputs = {in_head, in_data[31:29]};

  // input handshake, closed during reset
  always_comb begin
    case (state)
      READ_USER: in_ready = rst_n & advance & ~head_busy;
      READ_STEP: in_ready = rst_n & advance;
      READ_WIDTH: in_ready = rst_n & advance;
      FILL: in_ready = rst_n & advance & ~input_done;
      RUN: in_ready = rst_n & advance & shift_pending & ~input_done;
      DRAIN: in_ready = rst_n & advance;
      default: in_ready = 1'b0;
    endcase
  end

  assign accept = in_valid & in_ready;
  assign take_user = accept & (state == READ_USER);
  assign fill_step = (state == FILL) & advance & (input_done | in_valid);
  assign issue = (state == RUN) & advance & (~shift_pending | input_done | in_valid);
  assign shift = fill_step | (issue & shift_pending);
  assign row_input_done = input_done | (accept & in_last);

  // past the last input the window repeats it, which is the right edge clamp
  assign new_sample = input_done ? window[TAPS-1] : in_data[SAMPLE_W-1:0];

  // position within the source row
  assign subpel_sum = {1'b0, subpel} + step;

  // A step of exactly one sample only comes from a frame without super-resolution,
  // whose rows must pass unchanged. One more fill shift and phase 0 give that copy.
  assign identity = step[14];
  assign phase = identity ? 6'd0 : subpel[13:8];
  assign coefficients = upscale_filter(phase);

  // row sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= READ_USER;
      fill_count <= '0;
      input_done <= 1'b0;
      shift_pending <= 1'b0;
      outputs_left <= '0;
      final_output <= 1'b0;
    end else begin
      case (state)
        READ_USER: begin
          if (take_user) begin
            state <= READ_STEP;
          end
        end
        READ_STEP: begin
          if (accept) begin
            state <= READ_WIDTH;
          end
        end
        READ_WIDTH: begin
          if (accept) begin
            state <= FILL;
            outputs_left <= in_data[25:13];
            final_output <= in_data[25:13] == 13'd1;
            fill_count <= '0;
            input_done <= 1'b0;
          end
        end
        FILL: begin
          if (fill_step) begin
            fill_count <= fill_count + 2'd1;
            input_done <= row_input_done;
            if (fill_count == {1'b1, identity}) begin
              state <= RUN;
              shift_pending <= 1'b1;
            end
          end
        end
        RUN: begin
          if (issue) begin
            outputs_left <= outputs_left - 13'd1;
            final_output <= outputs_left == 13'd2;
            shift_pending <= subpel_sum[14];
            input_done <= row_input_done;
            if (final_output & row_input_done) begin
              state <= READ_USER;
            end else if (final_output) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (accept & in_last) begin
            state <= READ_USER;
          end
        end
        default: begin
          state <= READ_USER;
        end
      endcase
    end
  end

  // Row fields load in every cycle of their header state, valid or not, to keep
  // in_valid out of their enables. Nothing reads them until the state moves on.
  always_ff @(posedge clk) begin
    if ((state == READ_USER) & ~head_busy) begin
      user <= in_data[USER_W-1:0];
    end

    if (state == READ_STEP) begin
      step <= in_data[28:14];
      subpel <= in_data[13:0];
    end else if (issue) begin
      subpel <= subpel_sum[13:0];
    end
  end

  // sample window
  always_ff @(posedge clk) begin
    // the first sample fills the whole window, a few shifts short of output 0
    if (fill_step & (fill_count == 2'd0)) begin
      window <= {TAPS{in_data[SAMPLE_W-1:0]}};
    end else if (shift) begin
      window <= {new_sample, window[TAPS-1:1]};
    end
  end

  // Taps 0, 2, 5 and 7 are never positive and the others never negative, so only
  // magnitudes are kept and the sign is applied in the adder tree.
  always_ff @(posedge clk) begin
    if (issue) begin
      weight0 <= 2'(-coefficients[0]);
      weight1 <= 3'(coefficients[1]);
      weight2 <= 5'(-coefficients[2]);
      weight3 <= 8'(coefficients[3]);
      weight4 <= 8'(coefficients[4]);
      weight5 <= 5'(-coefficients[5]);
      weight6 <= 3'(coefficients[6]);
      weight7 <= 2'(-coefficients[7]);
    end
  end

  // products, at most four partial products each
  always_ff @(posedge clk) begin
    if (advance) begin
      term0 <= 11'(window[0]) * 11'(weight0);
      term1 <= 13'(window[1]) * 13'(weight1);
      term2_low <= 14'(window[2]) * 14'(weight2[3:0]);
      term2_high <= weight2[4] ? window[2] : '0;
      term3_low <= 14'(window[3]) * 14'(weight3[3:0]);
      term3_high <= 13'(window[3]) * 13'(weight3[7:4]);
      term4_low <= 14'(window[4]) * 14'(weight4[3:0]);
      term4_high <= 13'(window[4]) * 13'(weight4[7:4]);
      term5_low <= 14'(window[5]) * 14'(weight5[3:0]);
      term5_high <= weight5[4] ? window[5] : '0;
      term6 <= 13'(window[6]) * 13'(weight6);
      term7 <= 11'(window[7]) * 11'(weight7);
    end
  end

  // tap sums, with the rounding offset on the outer pair
  always_ff @(posedge clk) begin
    if (advance) begin
      tap2 <= 15'(term2_low) + {term2_high, 4'b0};
      tap3 <= 17'(term3_low) + {term3_high, 4'b0};
      tap4 <= 17'(term4_low) + {term4_high, 4'b0};
      tap5 <= 15'(term5_low) + {term5_high, 4'b0};
      outer_positive <= 14'(term1) + 14'(term6) + 14'(ROUND_OFFSET);
      outer_negative <= 12'(term0) + 12'(term7);
    end
  end

  // The positive taps of one phase sum to at most 172, so 18 bits hold their sum
  // although the operand widths would allow more.
  always_ff @(posedge clk) begin
    if (advance) begin
      positive <= 18'(tap3) + 18'(tap4) + 18'(outer_positive);
      negative <= 16'(tap2) + 16'(tap5) + 16'(outer_negative);
    end
  end

  // filter sum
  always_ff @(posedge clk) begin
    if (advance) begin
      total <= $signed({1'b0, positive}) - $signed({3'b0, negative});
    end
  end

  // item flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      head <= '0;
      last <= '0;
    end else if (advance) begin
      valid <= {valid[STAGES-1:1], issue | take_user};
      head <= {head[STAGES-1:1], take_user};
      last <= {last[STAGES-1:1], issue & final_output};
    end
  end

  // The user word is read from the front end when the header item leaves the last
  // stage, so the next row header waits while one is still in the pipeline.
  assign head_busy = |head;

  // round and clip
  assign overflow = |total[TOTAL_W-2:SAMPLE_W+ROUND_BITS];
  assign sample = total[TOTAL_W-1] ? '0 : overflow ? '1 : total[SAMPLE_W+ROUND_BITS-1:ROUND_BITS];

  assign item_word = head[STAGES] ? user : USER_W'(sample);

  // output register and skid
  assign advance = ~skid_valid;
  assign push = valid[STAGES] & advance;
  assign out_free = ~out_valid | out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_head <= 1'b0;
      out_last <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | push;
      skid_valid <= 1'b0;
      if (skid_valid) begin
        out_head <= skid_head;
        out_last <= skid_last;
      end else if (push) begin
        out_head <= head[STAGES];
        out_last <= last[STAGES];
      end
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free & skid_valid) begin
      out_word <= skid_word;
    end else if (out_free & push) begin
      out_word <= item_word;
    end

    if (~out_free & push) begin
      skid_word <= item_word;
      skid_head <= head[STAGES];
      skid_last <= last[STAGES];
    end
  end

  assign out_data = 32'(out_word);

endmodule
