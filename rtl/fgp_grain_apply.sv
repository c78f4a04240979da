module fgp_grain_apply
  import fgp_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            en,
  input  slice_params_t   params,

  input  logic            in_valid,
  input  logic            in_head,
  input  logic            in_last,
  input  logic [1:0]      in_type,
  input  logic [15:0]     in_data,
  input  logic [9:0]      in_grain,

  output logic            out_valid,
  output logic            out_head,
  output logic            out_last,
  output logic [15:0]     out_data
);

  localparam logic [1:0] TYPE_Y2 = 2'd1;
  localparam logic [1:0] TYPE_CR = 2'd3;

  // point sets, the luma set also serving chroma scaled from luma
  localparam logic [1:0] SET_Y = 2'd0;
  localparam logic [1:0] SET_CB = 2'd1;
  localparam logic [1:0] SET_CR = 2'd2;

  // co-sited luma before noise, kept for the chroma that follows
  logic [9:0] in_sample;
  logic       in_chroma;
  logic [9:0] last_luma;
  logic [9:0] average_luma;
  logic [10:0] luma_pair_sum;

  assign in_sample = in_data[9:0];
  assign in_chroma = in_type[1];
  assign luma_pair_sum = {1'b0, last_luma} + {1'b0, in_sample} + 11'd1;

  always_ff @(posedge clk) begin
    if (en && in_valid && !in_head && !in_chroma) begin
      last_luma <= in_sample;
      average_luma <= (in_type == TYPE_Y2) ? luma_pair_sum[10:1] : in_sample;
    end
  end

  // stage 2, partial products of the chroma combine
  logic              in_cr;
  logic [7:0]        sel_mult;
  logic [7:0]        sel_luma_mult;
  logic [8:0]        sel_offset;
  logic signed [7:0] mult_signed;
  logic signed [7:0] luma_mult_signed;
  logic              in_pass;
  logic [1:0]        in_set;

  assign in_cr = in_type == TYPE_CR;
  assign sel_mult = in_cr ? params.cr_mult : params.cb_mult;
  assign sel_luma_mult = in_cr ? params.cr_luma_mult : params.cb_luma_mult;
  assign sel_offset = in_cr ? params.cr_offset : params.cb_offset;
  assign mult_signed = {!sel_mult[7], sel_mult[6:0]};
  assign luma_mult_signed = {!sel_luma_mult[7], sel_luma_mult[6:0]};

  always_comb begin
    in_set = SET_Y;
    if (in_chroma && !params.chroma_scaling_from_luma) begin
      in_set = in_cr ? SET_CR : SET_CB;
    end
  end

  always_comb begin
    in_pass = !params.apply_grain;
    if (!in_chroma) begin
      in_pass = in_pass | (params.num_y_points == 4'd0);
    end else if (!params.chroma_scaling_from_luma) begin
      in_pass = in_pass | (in_cr ? params.num_cr_points == 4'd0 : params.num_cb_points == 4'd0);
    end
  end

  logic               s2_valid;
  logic               s2_head;
  logic               s2_last;
  logic               s2_chroma;
  logic               s2_combine;
  logic               s2_pass;
  logic [1:0]         s2_set;
  logic [9:0]         s2_sample;
  logic [9:0]         s2_grain;
  logic [9:0]         s2_average;
  logic [8:0]         s2_offset;
  logic [13:0]        s2_orig_low;
  logic signed [14:0] s2_orig_high;
  logic [13:0]        s2_luma_low;
  logic signed [14:0] s2_luma_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (en) begin
      s2_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      s2_head <= in_head;
      s2_last <= in_last;
      s2_chroma <= in_chroma;
      s2_combine <= in_chroma & !params.chroma_scaling_from_luma;
      s2_pass <= in_pass;
      s2_set <= in_set;
      s2_sample <= in_sample;
      s2_grain <= in_head ? {4'b0, in_data[15:10]} : in_grain;
      s2_average <= average_luma;
      s2_offset <= sel_offset;
      s2_orig_low <= in_sample * mult_signed[3:0];
      s2_orig_high <= $signed({1'b0, in_sample}) * $signed(mult_signed[7:4]);
      s2_luma_low <= average_luma * luma_mult_signed[3:0];
      s2_luma_high <= $signed({1'b0, average_luma}) * $signed(luma_mult_signed[7:4]);
    end
  end

  // stage 3, chroma combine with the offset added above the shift
  logic               s3_valid;
  logic               s3_head;
  logic               s3_last;
  logic               s3_chroma;
  logic               s3_combine;
  logic               s3_pass;
  logic [1:0]         s3_set;
  logic [9:0]         s3_sample;
  logic [9:0]         s3_grain;
  logic [9:0]         s3_average;
  logic signed [20:0] s3_combined;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else if (en) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      s3_head <= s2_head;
      s3_last <= s2_last;
      s3_chroma <= s2_chroma;
      s3_combine <= s2_combine;
      s3_pass <= s2_pass;
      s3_set <= s2_set;
      s3_sample <= s2_sample;
      s3_grain <= s2_grain;
      s3_average <= s2_average;
      s3_combined <= $signed({7'b0, s2_orig_low}) + ($signed(21'(s2_orig_high)) <<< 4)
                     + $signed({7'b0, s2_luma_low}) + ($signed(21'(s2_luma_high)) <<< 4)
                     + ($signed({12'b0, s2_offset}) - 21'sd256) * 21'sd256;
    end
  end

  // plane's points, chosen a stage ahead of the segment select to keep the plane mux off its path
  logic [13:0][7:0] s3_point_value;
  logic [3:0]       s3_point_count;

  always_comb begin
    s3_point_value = params.y_value;
    s3_point_count = params.num_y_points;
    if (s3_set == SET_CB) begin
      s3_point_value = {32'b0, params.cb_value};
      s3_point_count = params.num_cb_points;
    end else if (s3_set == SET_CR) begin
      s3_point_value = {32'b0, params.cr_value};
      s3_point_count = params.num_cr_points;
    end
  end

  // stage 4, scaling index
  logic        s4_valid;
  logic        s4_head;
  logic        s4_last;
  logic        s4_chroma;
  logic        s4_pass;
  logic [9:0]  s4_sample;
  logic [9:0]  s4_grain;
  logic [9:0]  s4_index;
  logic [13:0][7:0] s4_point_value;
  logic [3:0]  s4_point_count;
  logic        s4_set_y;
  logic        s4_set_cb;
  logic        s4_set_cr;
  logic [9:0]  merged;
  logic [14:0] combined_shifted;

  assign combined_shifted = s3_combined[20:6];

  always_comb begin
    merged = combined_shifted[9:0];
    if (combined_shifted[14]) begin
      merged = 10'd0;
    end else if (combined_shifted[13:10] != 4'd0) begin
      merged = 10'd1023;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else if (en) begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      s4_head <= s3_head;
      s4_last <= s3_last;
      s4_chroma <= s3_chroma;
      s4_pass <= s3_pass;
      s4_set_y <= s3_set == SET_Y;
      s4_set_cb <= s3_set == SET_CB;
      s4_set_cr <= s3_set == SET_CR;
      s4_point_value <= s3_point_value;
      s4_point_count <= s3_point_count;
      s4_sample <= s3_sample;
      s4_grain <= s3_grain;
      if (s3_combine) begin
        s4_index <= merged;
      end else if (s3_chroma) begin
        s4_index <= s3_average;
      end else begin
        s4_index <= s3_sample;
      end
    end
  end

  // stage 5, segment select
  logic [13:0][7:0] point_value;
  logic [3:0]       point_count;
  logic             set_y;
  logic             set_cb;
  logic             set_cr;

  assign set_y = s4_set_y;
  assign set_cb = s4_set_cb;
  assign set_cr = s4_set_cr;
  assign point_value = s4_point_value;
  assign point_count = s4_point_count;

  logic [13:0][7:0]  y_scaling;
  logic [9:0][7:0]   cb_scaling;
  logic [9:0][7:0]   cr_scaling;
  logic [12:0][24:0] y_slope;
  logic [8:0][24:0]  cb_slope;
  logic [8:0][24:0]  cr_slope;

  assign y_scaling = params.y_scaling;
  assign cb_scaling = params.cb_scaling;
  assign cr_scaling = params.cr_scaling;
  assign y_slope = params.y_slope;
  assign cb_slope = params.cb_slope;
  assign cr_slope = params.cr_slope;

  logic [7:0]  lut_x;
  logic [14:0] at_or_above;
  logic [13:0] base_point;
  logic [12:0] in_segment;
  logic [7:0]  distance [14];
  logic [7:0]  sel_base;
  logic [24:0] sel_slope;
  logic [7:0]  sel_distance;

  assign lut_x = s4_index[9:2];
  assign at_or_above[14] = 1'b0;

  // point values rise strictly, so at_or_above is a thermometer code. below the first point the
  // first scaling applies, and past the last point the slope is zero.
  for (genvar i = 0; i < 14; i++) begin : g_point
    assign at_or_above[i] = (4'(i) < point_count) & (lut_x >= point_value[i]);
    assign distance[i] = lut_x - point_value[i];
  end

  assign base_point[0] = !at_or_above[1] & (point_count != 4'd0);
  for (genvar i = 1; i < 14; i++) begin : g_base
    assign base_point[i] = at_or_above[i] & !at_or_above[i+1];
  end

  for (genvar i = 0; i < 13; i++) begin : g_segment
    assign in_segment[i] = at_or_above[i] & !at_or_above[i+1] & (4'(i + 1) < point_count);
  end

  always_comb begin
    sel_base = 8'd0;
    sel_slope = 25'd0;
    sel_distance = 8'd0;
    for (int i = 0; i < 14; i++) begin
      if (base_point[i] && set_y) begin
        sel_base = sel_base | y_scaling[i];
      end
    end
    for (int i = 0; i < 10; i++) begin
      if (base_point[i] && set_cb) begin
        sel_base = sel_base | cb_scaling[i];
      end
      if (base_point[i] && set_cr) begin
        sel_base = sel_base | cr_scaling[i];
      end
    end
    for (int i = 0; i < 13; i++) begin
      if (in_segment[i]) begin
        sel_distance = sel_distance | distance[i];
      end
      if (in_segment[i] && set_y) begin
        sel_slope = sel_slope | y_slope[i];
      end
    end
    for (int i = 0; i < 9; i++) begin
      if (in_segment[i] && set_cb) begin
        sel_slope = sel_slope | cb_slope[i];
      end
      if (in_segment[i] && set_cr) begin
        sel_slope = sel_slope | cr_slope[i];
      end
    end
  end

  logic        s5_valid;
  logic        s5_head;
  logic        s5_last;
  logic        s5_chroma;
  logic        s5_pass;
  logic [9:0]  s5_sample;
  logic [9:0]  s5_grain;
  logic [7:0]  s5_base;
  logic [24:0] s5_slope;
  logic [7:0]  s5_distance;
  logic [1:0]  s5_rem;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else if (en) begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      s5_head <= s4_head;
      s5_last <= s4_last;
      s5_chroma <= s4_chroma;
      s5_pass <= s4_pass;
      s5_sample <= s4_sample;
      s5_grain <= s4_grain;
      s5_base <= sel_base;
      s5_slope <= sel_slope;
      s5_distance <= sel_distance;
      s5_rem <= (lut_x == 8'd255) ? 2'd0 : s4_index[1:0];
    end
  end

  // stages 6 and 7, slope multiply
  // only bits 23:16 of y + ((d * slope + 32768) >> 16) are kept, which is exact because an
  // interpolated table value always lies in 0..255, so the products are taken modulo 2^24.
  // the end value uses d + 1 also where x + 1 is the next point, because the rounded slope
  // still lands exactly on that point's scaling.
  logic        s6_valid;
  logic        s6_head;
  logic        s6_last;
  logic        s6_chroma;
  logic        s6_pass;
  logic [9:0]  s6_sample;
  logic [9:0]  s6_grain;
  logic [7:0]  s6_base;
  logic [23:0] s6_slope;
  logic [1:0]  s6_rem;
  logic [23:0] s6_low;
  logic [19:0] s6_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else if (en) begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      s6_head <= s5_head;
      s6_last <= s5_last;
      s6_chroma <= s5_chroma;
      s6_pass <= s5_pass;
      s6_sample <= s5_sample;
      s6_grain <= s5_grain;
      s6_base <= s5_base;
      s6_slope <= s5_slope[23:0];
      s6_rem <= s5_rem;
      s6_low <= 24'(s5_slope[23:0] * s5_distance[3:0]);
      s6_high <= 20'(s5_slope[19:0] * s5_distance[7:4]);
    end
  end

  logic        s7_valid;
  logic        s7_head;
  logic        s7_last;
  logic        s7_chroma;
  logic        s7_pass;
  logic [9:0]  s7_sample;
  logic [9:0]  s7_grain;
  logic [7:0]  s7_start;
  logic [7:0]  s7_end;
  logic [1:0]  s7_rem;
  logic [23:0] start_sum;
  logic [23:0] end_sum;

  assign start_sum = s6_low + {s6_high, 4'b0} + {s6_base, 16'h8000};
  assign end_sum = s6_low + {s6_high, 4'b0} + {s6_base, 16'h8000} + s6_slope;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
    end else if (en) begin
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      s7_head <= s6_head;
      s7_last <= s6_last;
      s7_chroma <= s6_chroma;
      s7_pass <= s6_pass;
      s7_sample <= s6_sample;
      s7_grain <= s6_grain;
      s7_start <= start_sum[23:16];
      s7_end <= end_sum[23:16];
      s7_rem <= s6_rem;
    end
  end

  // stage 8, interpolation as ((4 - rem) * start + rem * end + 2) >> 2
  logic        s8_valid;
  logic        s8_head;
  logic        s8_last;
  logic        s8_chroma;
  logic        s8_pass;
  logic [9:0]  s8_sample;
  logic [9:0]  s8_grain;
  logic [7:0]  s8_scale;
  logic [9:0]  interp_sum;

  assign interp_sum = (s7_rem[1] ? {1'b0, s7_end, 1'b0} : {1'b0, s7_start, 1'b0})
                      + (s7_rem[0] ? {2'b0, s7_end} : {2'b0, s7_start})
                      + {2'b0, s7_start} + 10'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s8_valid <= 1'b0;
    end else if (en) begin
      s8_valid <= s7_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      s8_head <= s7_head;
      s8_last <= s7_last;
      s8_chroma <= s7_chroma;
      s8_pass <= s7_pass;
      s8_sample <= s7_sample;
      s8_grain <= s7_grain;
      s8_scale <= interp_sum[9:2];
    end
  end

  // stages 9 and 10, grain multiply and round
  logic               s9_valid;
  logic               s9_head;
  logic               s9_last;
  logic               s9_chroma;
  logic               s9_pass;
  logic [9:0]         s9_sample;
  logic [5:0]         s9_upper;
  logic signed [13:0] s9_low;
  logic signed [13:0] s9_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s9_valid <= 1'b0;
    end else if (en) begin
      s9_valid <= s8_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      s9_head <= s8_head;
      s9_last <= s8_last;
      s9_chroma <= s8_chroma;
      s9_pass <= s8_pass;
      s9_sample <= s8_sample;
      s9_upper <= s8_grain[5:0];
      s9_low <= $signed({1'b0, s8_scale[3:0]}) * $signed(s8_grain);
      s9_high <= $signed({1'b0, s8_scale[7:4]}) * $signed(s8_grain);
    end
  end

  logic               s10_valid;
  logic               s10_head;
  logic               s10_last;
  logic               s10_chroma;
  logic               s10_pass;
  logic [9:0]         s10_sample;
  logic [5:0]         s10_upper;
  logic signed [10:0] s10_noise;
  logic signed [18:0] noise_sum;
  logic signed [18:0] noise_round;

  always_comb begin
    noise_round = 19'sd128;
    case (params.grain_scaling_minus_8)
      2'd1: noise_round = 19'sd256;
      2'd2: noise_round = 19'sd512;
      2'd3: noise_round = 19'sd1024;
      default: noise_round = 19'sd128;
    endcase
  end

  assign noise_sum = 19'(s9_low) + (19'(s9_high) <<< 4) + noise_round;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s10_valid <= 1'b0;
    end else if (en) begin
      s10_valid <= s9_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      s10_head <= s9_head;
      s10_last <= s9_last;
      s10_chroma <= s9_chroma;
      s10_pass <= s9_pass;
      s10_sample <= s9_sample;
      s10_upper <= s9_upper;
      s10_noise <= 11'(noise_sum >>> (4'd8 + 4'(params.grain_scaling_minus_8)));
    end
  end

  // stage 11, add
  logic               s11_valid;
  logic               s11_head;
  logic               s11_last;
  logic               s11_chroma;
  logic               s11_pass;
  logic [9:0]         s11_sample;
  logic [5:0]         s11_upper;
  logic signed [11:0] s11_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s11_valid <= 1'b0;
    end else if (en) begin
      s11_valid <= s10_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      s11_head <= s10_head;
      s11_last <= s10_last;
      s11_chroma <= s10_chroma;
      s11_pass <= s10_pass;
      s11_sample <= s10_sample;
      s11_upper <= s10_upper;
      s11_sum <= $signed({2'b0, s10_sample}) + 12'(s10_noise);
    end
  end

  // stage 12, clip and pack
  logic signed [11:0] clip_low;
  logic signed [11:0] clip_high;
  logic [9:0]         clipped;

  always_comb begin
    clip_low = 12'sd0;
    clip_high = 12'sd1023;
    if (params.clip_to_restricted_range) begin
      clip_low = 12'sd64;
      clip_high = s11_chroma ? 12'sd960 : 12'sd940;
    end
    clipped = s11_sum[9:0];
    if (s11_sum < clip_low) begin
      clipped = clip_low[9:0];
    end else if (s11_sum > clip_high) begin
      clipped = clip_high[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (en) begin
      out_valid <= s11_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      out_head <= s11_head;
      out_last <= s11_last;
      if (s11_head) begin
        out_data <= {s11_upper, s11_sample};
      end else if (s11_pass) begin
        out_data <= {6'b0, s11_sample};
      end else begin
        out_data <= {6'b0, clipped};
      end
    end
  end

  logic unused_bits;
  assign unused_bits = ^{params.slot, params.width, params.height, params.grain_seed,
                         params.overlap_flag, luma_pair_sum[0], s3_combined[5:0], s5_slope[24],
                         start_sum[15:0], end_sum[15:0], interp_sum[1:0]};

endmodule
