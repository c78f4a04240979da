module fgp_grain_fetch (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic [12:0]     width,
  input  logic [12:0]     height,
  input  logic [15:0]     grain_seed,
  input  logic            overlap,

  // grain path input register
  input  logic            head_check,
  input  logic [12:0]     head_row,
  input  logic            pop,
  output logic [9:0]      grain,
  output logic [6:0]      avail_next,

  // template reads
  output logic            luma0_rd,
  output logic [7:0]      luma0_rd_addr,
  output logic            luma1_rd,
  output logic [7:0]      luma1_rd_addr,
  output logic            chroma_rd,
  output logic [7:0]      chroma_rd_addr,
  input  logic [119:0]    luma0_rdata,
  input  logic [119:0]    luma1_rdata,
  input  logic [119:0]    cb_rdata,
  input  logic [119:0]    cr_rdata
);

  localparam int DEPTH = 10;
  localparam int PTR_W = $clog2(DEPTH);

  // passes of a group, in stream order
  localparam logic [2:0] PASS_LUMA_UP = 3'd0;
  localparam logic [2:0] PASS_LUMA_PRE = 3'd1;
  localparam logic [2:0] PASS_LUMA = 3'd2;
  localparam logic [2:0] PASS_CHROMA_UP = 3'd3;
  localparam logic [2:0] PASS_CHROMA_PRE = 3'd4;
  localparam logic [2:0] PASS_CHROMA = 3'd5;

  // where a blended pair goes
  localparam logic [1:0] TO_FIFO = 2'd0;
  localparam logic [1:0] TO_UP = 2'd1;
  localparam logic [1:0] TO_CUR = 2'd2;

  // blend weights (old, new)
  localparam logic [1:0] MIX_KEEP = 2'd0;
  localparam logic [1:0] MIX_27_17 = 2'd1;
  localparam logic [1:0] MIX_17_27 = 2'd2;
  localparam logic [1:0] MIX_23_22 = 2'd3;

  function automatic logic signed [15:0] mix(input logic signed [9:0] old_value,
                                             input logic signed [9:0] new_value,
                                             input logic [1:0] weights);
    logic               keep;
    logic               luma;
    logic               chroma;
    logic signed [15:0] x;
    logic signed [15:0] y;
    keep = weights == MIX_KEEP;
    luma = weights == MIX_27_17 || weights == MIX_17_27;
    chroma = weights == MIX_23_22;
    x = 16'((weights == MIX_17_27 || keep) ? new_value : old_value);
    y = 16'((weights == MIX_17_27) ? old_value : new_value);
    return (x <<< 4)
           + (luma ? x <<< 3 : chroma ? x <<< 2 : 16'sd0)
           + (keep ? 16'sd0 : x <<< 1)
           + (keep ? 16'sd0 : x)
           + (y <<< 4)
           + (luma ? y : chroma ? y <<< 2 : 16'sd0)
           + (chroma ? y <<< 1 : 16'sd0)
           + 16'sd16;
  endfunction

  function automatic logic [9:0] round_clip(input logic signed [10:0] value);
    if (value > 11'sd511) begin
      return 10'h1ff;
    end else if (value < -11'sd512) begin
      return 10'h200;
    end
    return value[9:0];
  endfunction

  // block plan
  logic        flush;
  logic        plan_valid;
  logic        plan_take;
  logic        plan_first;
  logic        plan_even;
  logic        plan_luma_up;
  logic        plan_chroma_up;
  logic        plan_row_top;
  logic [4:0]  plan_groups;
  logic [5:0]  plan_span;
  logic [8:0]  luma_cur_addr;
  logic [2:0]  luma_cur_words;
  logic [3:0]  luma_cur_pos;
  logic [8:0]  luma_up_addr;
  logic [2:0]  luma_up_words;
  logic [3:0]  luma_up_pos;
  logic [7:0]  chroma_cur_addr;
  logic [3:0]  chroma_cur_pos;
  logic [7:0]  chroma_up_addr;
  logic [3:0]  chroma_up_pos;

  fgp_grain_plan u_plan (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .width           (width),
    .height          (height),
    .grain_seed      (grain_seed),
    .overlap         (overlap),
    .head_check      (head_check),
    .head_row        (head_row),
    .flush           (flush),
    .block_valid     (plan_valid),
    .block_take      (plan_take),
    .block_first     (plan_first),
    .block_even      (plan_even),
    .block_luma_up   (plan_luma_up),
    .block_chroma_up (plan_chroma_up),
    .block_row_top   (plan_row_top),
    .block_groups    (plan_groups),
    .block_span      (plan_span),
    .luma_cur_addr   (luma_cur_addr),
    .luma_cur_words  (luma_cur_words),
    .luma_cur_pos    (luma_cur_pos),
    .luma_up_addr    (luma_up_addr),
    .luma_up_words   (luma_up_words),
    .luma_up_pos     (luma_up_pos),
    .chroma_cur_addr (chroma_cur_addr),
    .chroma_cur_pos  (chroma_cur_pos),
    .chroma_up_addr  (chroma_up_addr),
    .chroma_up_pos   (chroma_up_pos)
  );

  // current block and pass
  logic        block_valid;
  logic [4:0]  block_group;
  logic [4:0]  block_groups;
  logic [5:0]  block_span;
  logic        block_first;
  logic        block_even;
  logic        block_luma_up;
  logic        block_chroma_up;
  logic        block_row_top;
  logic [2:0]  pass;
  logic [2:0]  next_pass;
  logic        group_done;
  logic        left_edge;
  logic        luma_split;
  logic        chroma_split;
  logic        tail_group;
  logic        last_group;
  logic        pass_output;
  logic        pass_ready;
  logic        holds_ready;
  logic        issue;
  logic        credit_ok;

  // luma windows
  logic             luma_cur_want;
  logic [8:0]       luma_cur_want_addr;
  logic             luma_cur_grant;
  logic             luma_cur_bank;
  logic             luma_cur_ready;
  logic             luma_cur_issue;
  logic [1:0][9:0]  luma_cur_pair;
  logic             luma_up_want;
  logic [8:0]       luma_up_want_addr;
  logic             luma_up_grant;
  logic             luma_up_bank;
  logic             luma_up_ready;
  logic             luma_up_issue;
  logic [1:0][9:0]  luma_up_pair;

  fgp_grain_source u_luma_cur (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (flush),
    .load          (plan_take),
    .load_active   (1'b1),
    .load_addr     (luma_cur_addr),
    .load_words    (luma_cur_words),
    .load_pos      (luma_cur_pos),
    .want          (luma_cur_want),
    .want_addr     (luma_cur_want_addr),
    .grant         (luma_cur_grant),
    .land_word     (luma_cur_bank ? luma1_rdata : luma0_rdata),
    .ready         (luma_cur_ready),
    .issue         (luma_cur_issue),
    .sample_first  (luma_cur_pair[0]),
    .sample_second (luma_cur_pair[1])
  );

  fgp_grain_source u_luma_up (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (flush),
    .load          (plan_take),
    .load_active   (plan_luma_up),
    .load_addr     (luma_up_addr),
    .load_words    (luma_up_words),
    .load_pos      (luma_up_pos),
    .want          (luma_up_want),
    .want_addr     (luma_up_want_addr),
    .grant         (luma_up_grant),
    .land_word     (luma_up_bank ? luma1_rdata : luma0_rdata),
    .ready         (luma_up_ready),
    .issue         (luma_up_issue),
    .sample_first  (luma_up_pair[0]),
    .sample_second (luma_up_pair[1])
  );

  // luma SRAM arbitration, current stripe first
  logic luma_cur_low;
  logic luma_cur_high;
  logic luma_up_low;
  logic luma_up_high;

  assign luma_cur_low = luma_cur_want & !luma_cur_want_addr[8];
  assign luma_cur_high = luma_cur_want & luma_cur_want_addr[8];
  assign luma_up_low = luma_up_want & !luma_up_want_addr[8] & !luma_cur_low;
  assign luma_up_high = luma_up_want & luma_up_want_addr[8] & !luma_cur_high;
  assign luma_cur_grant = luma_cur_low | luma_cur_high;
  assign luma_up_grant = luma_up_low | luma_up_high;

  assign luma0_rd = luma_cur_low | luma_up_low;
  assign luma0_rd_addr = luma_cur_low ? luma_cur_want_addr[7:0] : luma_up_want_addr[7:0];
  assign luma1_rd = luma_cur_high | luma_up_high;
  assign luma1_rd_addr = luma_cur_high ? luma_cur_want_addr[7:0] : luma_up_want_addr[7:0];

  always_ff @(posedge clk) begin
    if (luma_cur_grant) begin
      luma_cur_bank <= luma_cur_want_addr[8];
    end
    if (luma_up_grant) begin
      luma_up_bank <= luma_up_want_addr[8];
    end
  end

  // chroma word positions
  logic [7:0] chroma_cur_word;
  logic [3:0] chroma_cur_sample;
  logic [7:0] chroma_up_word;
  logic [3:0] chroma_up_sample;
  logic       chroma_held_valid;
  logic [7:0] chroma_held_word;
  logic       chroma_read_pass;
  logic       chroma_pass;
  logic       chroma_up_pass;
  logic [7:0] chroma_pass_word;

  assign chroma_up_pass = pass == PASS_CHROMA_UP;
  assign chroma_read_pass = chroma_up_pass | (pass == PASS_CHROMA_PRE)
                            | ((pass == PASS_CHROMA) & !chroma_split);
  assign chroma_pass = issue & chroma_read_pass;
  assign chroma_pass_word = chroma_up_pass ? chroma_up_word : chroma_cur_word;

  // chroma keeps no window and reads its word in the cycle of its pass. the SRAM outputs hold
  // a word until the next access, so a repeated word is not read again.
  assign chroma_rd = chroma_pass & !(chroma_held_valid & (chroma_held_word == chroma_pass_word));
  assign chroma_rd_addr = chroma_pass_word;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      chroma_held_valid <= 1'b0;
    end else if (chroma_rd) begin
      chroma_held_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (chroma_rd) begin
      chroma_held_word <= chroma_pass_word;
    end
    if (plan_take) begin
      chroma_cur_word <= chroma_cur_addr;
      chroma_cur_sample <= chroma_cur_pos;
      chroma_up_word <= chroma_up_addr;
      chroma_up_sample <= chroma_up_pos;
    end else if (chroma_pass) begin
      if (chroma_up_pass) begin
        chroma_up_word <= chroma_up_word + {7'b0, chroma_up_sample == 4'd11};
        chroma_up_sample <= (chroma_up_sample == 4'd11) ? 4'd0 : chroma_up_sample + 4'd1;
      end else begin
        chroma_cur_word <= chroma_cur_word + {7'b0, chroma_cur_sample == 4'd11};
        chroma_cur_sample <= (chroma_cur_sample == 4'd11) ? 4'd0 : chroma_cur_sample + 4'd1;
      end
    end
  end

  // pass sequence of a group
  // at the left edge of a block in a row that also blends with the stripe above, the horizontal
  // blends of both stripes run as separate passes into the hold registers, and the final pass
  // blends the two holds vertically.
  assign tail_group = block_group == 5'd16;
  assign last_group = block_group == block_groups - 5'd1;
  assign left_edge = overlap & !block_first & (block_group == 5'd0);
  assign luma_split = block_luma_up & left_edge;
  assign chroma_split = block_even & block_chroma_up & left_edge;

  always_comb begin
    next_pass = PASS_CHROMA;
    group_done = 1'b0;
    case (pass)
      PASS_LUMA_UP: next_pass = PASS_LUMA_PRE;
      PASS_LUMA_PRE: next_pass = PASS_LUMA;
      PASS_LUMA: begin
        next_pass = block_chroma_up ? PASS_CHROMA_UP : PASS_CHROMA;
        group_done = !block_even;
      end
      PASS_CHROMA_UP: next_pass = chroma_split ? PASS_CHROMA_PRE : PASS_CHROMA;
      PASS_CHROMA_PRE: next_pass = PASS_CHROMA;
      default: group_done = 1'b1;
    endcase
  end

  always_comb begin
    case (pass)
      PASS_LUMA_UP: pass_ready = luma_up_ready;
      PASS_LUMA_PRE: pass_ready = luma_cur_ready;
      PASS_LUMA: pass_ready = luma_split ? holds_ready
                              : luma_cur_ready & (!block_luma_up | luma_up_ready);
      PASS_CHROMA: pass_ready = !chroma_split | holds_ready;
      default: pass_ready = 1'b1;
    endcase
  end

  assign pass_output = ((pass == PASS_LUMA) | (pass == PASS_CHROMA)) & !tail_group;
  assign issue = block_valid & pass_ready & (!pass_output | credit_ok);
  assign plan_take = plan_valid & !block_valid;
  assign luma_cur_issue = issue & ((pass == PASS_LUMA_PRE) | ((pass == PASS_LUMA) & !luma_split));
  assign luma_up_issue = issue & block_luma_up
                         & ((pass == PASS_LUMA_UP) | ((pass == PASS_LUMA) & !luma_split));

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      block_valid <= 1'b0;
    end else if (issue && group_done && last_group) begin
      block_valid <= 1'b0;
    end else if (plan_take) begin
      block_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_take) begin
      block_group <= 5'd0;
      block_groups <= plan_groups;
      block_span <= plan_span;
      block_first <= plan_first;
      block_even <= plan_even;
      block_luma_up <= plan_luma_up;
      block_chroma_up <= plan_chroma_up;
      block_row_top <= plan_row_top;
      pass <= (plan_luma_up && overlap && !plan_first) ? PASS_LUMA_UP : PASS_LUMA;
    end else if (issue) begin
      if (group_done) begin
        block_group <= block_group + 5'd1;
        pass <= PASS_LUMA;
      end else begin
        pass <= next_pass;
      end
    end
  end

  // luma pairs from the windows
  logic             p1_valid;
  logic [2:0]       p1_pass;
  logic             p1_tail;
  logic             p1_left_edge;
  logic             p1_split;
  logic             p1_vertical;
  logic             p1_row_top;
  logic             p1_pair;
  logic             p1_to_hold;
  logic [3:0]       p1_chroma_sample;
  logic [1:0][9:0]  p1_luma_cur;
  logic [1:0][9:0]  p1_luma_up;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    p1_pass <= pass;
    p1_tail <= tail_group;
    p1_left_edge <= left_edge;
    p1_split <= (pass >= PASS_CHROMA_UP) ? chroma_split : luma_split;
    p1_vertical <= (pass >= PASS_CHROMA_UP) ? block_chroma_up : block_luma_up;
    p1_row_top <= block_row_top;
    p1_pair <= {block_group, 1'b1} < block_span;
    p1_to_hold <= (pass == PASS_LUMA_UP) | (pass == PASS_LUMA_PRE) | (pass == PASS_CHROMA_PRE)
                  | (chroma_up_pass & left_edge);
    p1_chroma_sample <= chroma_up_pass ? chroma_up_sample : chroma_cur_sample;
    p1_luma_cur <= luma_cur_pair;
    p1_luma_up <= luma_up_pair;
  end

  // blend operands and the right-hand columns for the next block
  logic [11:0][9:0] cb_samples;
  logic [11:0][9:0] cr_samples;
  logic [1:0][9:0]  chroma_value;
  logic [1:0][9:0]  tail_luma_cur;
  logic [1:0][9:0]  tail_luma_up;
  logic [1:0][9:0]  tail_chroma_cur;
  logic [1:0][9:0]  tail_chroma_up;
  logic [1:0][9:0]  up_hold;
  logic [1:0][9:0]  cur_hold;
  logic             raw_up;

  assign cb_samples = cb_rdata;
  assign cr_samples = cr_rdata;
  assign chroma_value[0] = cb_samples[p1_chroma_sample];
  assign chroma_value[1] = cr_samples[p1_chroma_sample];
  assign raw_up = (p1_pass == PASS_CHROMA_UP) & !p1_left_edge;

  always_ff @(posedge clk) begin
    if (p1_valid && p1_tail) begin
      if (p1_pass == PASS_LUMA) begin
        tail_luma_cur <= p1_luma_cur;
        tail_luma_up <= p1_luma_up;
      end
      if (p1_pass == PASS_CHROMA_UP) begin
        tail_chroma_up <= chroma_value;
      end
      if (p1_pass == PASS_CHROMA) begin
        tail_chroma_cur <= chroma_value;
      end
    end
  end

  logic            e1_valid;
  logic [1:0]      e1_dest;
  logic            e1_two;
  logic            e1_to_hold;
  logic [1:0][9:0] e1_new;
  logic [1:0][9:0] e1_old;
  logic [1:0][1:0] e1_weights;
  logic [1:0]      top_weights;

  assign top_weights = p1_row_top ? MIX_27_17 : MIX_17_27;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= p1_valid & !p1_tail & !raw_up;
    end
  end

  always_ff @(posedge clk) begin
    e1_to_hold <= p1_to_hold;
    e1_two <= (p1_pass == PASS_CHROMA) | p1_pair;
    e1_dest <= TO_FIFO;
    e1_old <= tail_luma_cur;
    e1_new <= p1_luma_cur;
    e1_weights <= {MIX_KEEP, MIX_KEEP};
    case (p1_pass)
      PASS_LUMA_UP: begin
        e1_dest <= TO_UP;
        e1_old <= tail_luma_up;
        e1_new <= p1_luma_up;
        e1_weights <= {MIX_17_27, MIX_27_17};
      end
      PASS_LUMA_PRE: begin
        e1_dest <= TO_CUR;
        e1_weights <= {MIX_17_27, MIX_27_17};
      end
      PASS_LUMA: begin
        if (p1_split) begin
          e1_old <= up_hold;
          e1_new <= cur_hold;
          e1_weights <= {top_weights, top_weights};
        end else if (p1_vertical) begin
          e1_old <= p1_luma_up;
          e1_weights <= {top_weights, top_weights};
        end else if (p1_left_edge) begin
          e1_weights <= {MIX_17_27, MIX_27_17};
        end
      end
      PASS_CHROMA_UP: begin
        e1_dest <= TO_UP;
        e1_old <= tail_chroma_up;
        e1_new <= chroma_value;
        e1_weights <= {MIX_23_22, MIX_23_22};
      end
      PASS_CHROMA_PRE: begin
        e1_dest <= TO_CUR;
        e1_old <= tail_chroma_cur;
        e1_new <= chroma_value;
        e1_weights <= {MIX_23_22, MIX_23_22};
      end
      default: begin
        e1_old <= tail_chroma_cur;
        e1_new <= chroma_value;
        if (p1_split) begin
          e1_old <= up_hold;
          e1_new <= cur_hold;
          e1_weights <= {MIX_23_22, MIX_23_22};
        end else if (p1_vertical) begin
          e1_old <= up_hold;
          e1_weights <= {MIX_23_22, MIX_23_22};
        end else if (p1_left_edge) begin
          e1_weights <= {MIX_23_22, MIX_23_22};
        end
      end
    endcase
  end

  // blend, round and clip
  logic                   e2_valid;
  logic [1:0]             e2_dest;
  logic                   e2_two;
  logic [1:0][15:0]       e2_sum;
  logic [1:0][9:0]        blended;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
    end
  end

  always_ff @(posedge clk) begin
    e2_dest <= e1_dest;
    e2_two <= e1_two;
    e2_sum[0] <= mix(e1_old[0], e1_new[0], e1_weights[0]);
    e2_sum[1] <= mix(e1_old[1], e1_new[1], e1_weights[1]);
  end

  assign blended[0] = round_clip(e2_sum[0][15:5]);
  assign blended[1] = round_clip(e2_sum[1][15:5]);

  always_ff @(posedge clk) begin
    if (e2_valid && e2_dest == TO_UP) begin
      up_hold <= blended;
    end else if (p1_valid && raw_up) begin
      up_hold <= chroma_value;
    end
    if (e2_valid && e2_dest == TO_CUR) begin
      cur_hold <= blended;
    end
  end

  // a pass that blends the holds waits until the passes filling them have left the operand stage
  assign holds_ready = !(p1_valid & p1_to_hold) & !(e1_valid & e1_to_hold);

  // grain FIFO, one pair an entry in stream order
  logic                   fifo_write;
  logic [1:0][9:0]        fifo_value [DEPTH];
  logic                   fifo_two [DEPTH];
  logic [PTR_W-1:0]       write_ptr;
  logic [PTR_W-1:0]       read_ptr;
  logic                   read_index;
  logic [PTR_W:0]         credits;
  logic                   entry_done;
  logic [6:0]             avail;

  assign fifo_write = e2_valid & (e2_dest == TO_FIFO);

  always_ff @(posedge clk) begin
    if (fifo_write) begin
      fifo_value[write_ptr] <= blended;
      fifo_two[write_ptr] <= e2_two;
    end
  end

  assign grain = fifo_value[read_ptr][read_index];
  assign entry_done = pop & (read_index | !fifo_two[read_ptr]);
  assign credit_ok = credits != '0;
  assign avail_next = flush ? 7'd0
                      : avail + (fifo_write ? {5'b0, e2_two, !e2_two} : 7'd0) - {6'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_ptr <= '0;
      read_ptr <= '0;
      read_index <= 1'b0;
      credits <= (PTR_W + 1)'(DEPTH);
      avail <= 7'd0;
    end else begin
      avail <= avail_next;
      if (fifo_write) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (entry_done) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
        read_index <= 1'b0;
      end else if (pop) begin
        read_index <= 1'b1;
      end
      credits <= credits - {{PTR_W{1'b0}}, issue & pass_output} + {{PTR_W{1'b0}}, entry_done};
    end
  end

endmodule
