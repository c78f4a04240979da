module fgp_grain_plan (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  input  logic [12:0]  width,
  input  logic [12:0]  height,
  input  logic [15:0]  grain_seed,
  input  logic         overlap,

  // row header leaving the input register
  input  logic         head_check,
  input  logic [12:0]  head_row,
  output logic         flush,

  // next block for the fetch engine
  output logic         block_valid,
  input  logic         block_take,
  output logic         block_first,
  output logic         block_even,
  output logic         block_luma_up,
  output logic         block_chroma_up,
  output logic         block_row_top,
  output logic [4:0]   block_groups,
  output logic [5:0]   block_span,
  output logic [8:0]   luma_cur_addr,
  output logic [2:0]   luma_cur_words,
  output logic [3:0]   luma_cur_pos,
  output logic [8:0]   luma_up_addr,
  output logic [2:0]   luma_up_words,
  output logic [3:0]   luma_up_pos,
  output logic [7:0]   chroma_cur_addr,
  output logic [3:0]   chroma_cur_pos,
  output logic [7:0]   chroma_up_addr,
  output logic [3:0]   chroma_up_pos
);

  function automatic logic [15:0] stripe_seed(input logic [15:0] seed, input logic [7:0] stripe);
    logic [7:0] high;
    logic [7:0] low;
    high = 8'(stripe * 8'd37 + 8'd178);
    low = 8'(stripe * 8'd173 + 8'd105);
    return seed ^ {high, low};
  endfunction

  function automatic logic [15:0] random_step(input logic [15:0] state);
    return {state[0] ^ state[1] ^ state[3] ^ state[12], state[15:1]};
  endfunction

  function automatic logic [2:0] div12(input logic [6:0] value);
    logic [2:0] quotient;
    quotient = 3'd0;
    for (int m = 1; m <= 6; m++) begin
      if (value >= 7'(12 * m)) begin
        quotient = 3'(m);
      end
    end
    return quotient;
  endfunction

  // header check against the row fetched ahead
  // the row that follows a job in this slice's bands is fetched ahead. a header that names
  // another row flushes the fetch and restarts it at that row.
  logic        ahead;
  logic [12:0] ahead_row;
  logic        restart;
  logic        confirm;

  assign confirm = head_check & ahead & (head_row == ahead_row);
  assign restart = head_check & !confirm;
  assign flush = clear | restart;

  // row job
  logic        job_busy;
  logic [12:0] job_row;
  logic [13:0] job_left;
  logic        job_first;
  logic [15:0] random_cur;
  logic [15:0] random_up;
  logic [12:0] next_row;
  logic [13:0] next_row_sum;
  logic        next_pending;
  logic        predict;
  logic        job_start;
  logic [12:0] start_row;
  logic [7:0]  start_stripe;
  logic        produce;
  logic        job_end;
  logic        stage_free;

  assign next_row_sum = (job_row[4:0] == 5'd31) ? 14'(job_row) + 14'd97 : 14'(job_row) + 14'd1;
  assign predict = !job_busy & next_pending & !ahead;
  assign job_start = restart | predict;
  assign start_row = restart ? head_row : next_row;
  assign start_stripe = start_row[12:5];
  assign job_end = job_left <= 14'd32;

  always_ff @(posedge clk) begin
    next_row <= next_row_sum[12:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      ahead <= 1'b0;
      job_busy <= 1'b0;
      next_pending <= 1'b0;
    end else begin
      if (job_start) begin
        ahead <= !restart;
        job_busy <= 1'b1;
        next_pending <= 1'b0;
      end else begin
        if (confirm) begin
          ahead <= 1'b0;
        end
        if (produce && job_end) begin
          job_busy <= 1'b0;
          next_pending <= next_row_sum < {1'b0, height};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      job_row <= start_row;
      job_left <= {1'b0, width};
      job_first <= 1'b1;
      random_cur <= stripe_seed(grain_seed, start_stripe);
      random_up <= stripe_seed(grain_seed, start_stripe - 8'd1);
      if (!restart) begin
        ahead_row <= start_row;
      end
    end else if (produce) begin
      job_left <= job_left - 14'd32;
      job_first <= 1'b0;
      random_cur <= random_step(random_cur);
      random_up <= random_step(random_up);
    end
  end

  // block geometry, first stage
  logic        stage_valid;
  logic        stage_first;
  logic        stage_even;
  logic        stage_luma_up;
  logic        stage_chroma_up;
  logic        stage_row_top;
  logic [4:0]  stage_groups;
  logic [5:0]  stage_span;
  logic [8:0]  stage_luma_cur_base;
  logic [5:0]  stage_luma_cur_col;
  logic [6:0]  stage_luma_cur_end;
  logic [8:0]  stage_luma_up_base;
  logic [5:0]  stage_luma_up_col;
  logic [6:0]  stage_luma_up_end;
  logic [7:0]  stage_chroma_cur_base;
  logic [4:0]  stage_chroma_cur_col;
  logic [7:0]  stage_chroma_up_base;
  logic [4:0]  stage_chroma_up_col;

  logic [15:0] step_cur;
  logic [15:0] step_up;
  logic [3:0]  cur_x;
  logic [3:0]  cur_y;
  logic [3:0]  up_x;
  logic [3:0]  up_y;
  logic [4:0]  row_in_stripe;
  logic        stripe_above;
  logic [4:0]  groups;
  logic [6:0]  luma_cur_col;
  logic [6:0]  luma_up_col;
  logic [4:0]  chroma_cur_col;
  logic [4:0]  chroma_up_col;

  logic unused_random;

  assign step_cur = random_step(random_cur);
  assign unused_random = ^{step_cur[7:0], step_up[7:0]};
  assign step_up = random_step(random_up);
  assign cur_x = step_cur[15:12];
  assign cur_y = step_cur[11:8];
  assign up_x = step_up[15:12];
  assign up_y = step_up[11:8];
  assign row_in_stripe = job_row[4:0];
  assign stripe_above = overlap & (job_row[12:5] != 8'd0);
  assign groups = job_end ? 5'((job_left + 14'd1) >> 1) : 5'd17;
  assign luma_cur_col = 7'd9 + {2'b0, cur_x, 1'b0};
  assign luma_up_col = 7'd9 + {2'b0, up_x, 1'b0};
  assign chroma_cur_col = 5'd6 + {1'b0, cur_x};
  assign chroma_up_col = 5'd6 + {1'b0, up_x};

  assign stage_free = !stage_valid | !block_valid;
  assign produce = job_busy & !job_start & stage_free;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage_valid <= 1'b0;
    end else if (produce) begin
      stage_valid <= 1'b1;
    end else if (!block_valid || block_take) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (produce) begin
      stage_first <= job_first;
      stage_even <= !job_row[0];
      stage_luma_up <= stripe_above & (row_in_stripe < 5'd2);
      stage_chroma_up <= stripe_above & (row_in_stripe == 5'd0);
      stage_row_top <= row_in_stripe == 5'd0;
      stage_groups <= groups;
      stage_span <= job_end ? job_left[5:0] : 6'd33;
      stage_luma_cur_base <= 9'd7 * (9'd9 + {4'b0, cur_y, 1'b0} + {4'b0, row_in_stripe});
      stage_luma_cur_col <= luma_cur_col[5:0];
      stage_luma_cur_end <= luma_cur_col + {1'b0, groups, 1'b0} - 7'd1;
      stage_luma_up_base <= 9'd7 * (9'd41 + {4'b0, up_y, 1'b0} + {8'b0, row_in_stripe[0]});
      stage_luma_up_col <= luma_up_col[5:0];
      stage_luma_up_end <= luma_up_col + {1'b0, groups, 1'b0} - 7'd1;
      stage_chroma_cur_base <= {(6'd6 + {2'b0, cur_y} + {2'b0, row_in_stripe[4:1]}), 2'b0};
      stage_chroma_cur_col <= chroma_cur_col;
      stage_chroma_up_base <= {(6'd22 + {2'b0, up_y}), 2'b0};
      stage_chroma_up_col <= chroma_up_col;
    end
  end

  // block geometry, word addresses
  logic move;

  assign move = stage_valid & (!block_valid | block_take);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      block_valid <= 1'b0;
    end else if (move) begin
      block_valid <= 1'b1;
    end else if (block_take) begin
      block_valid <= 1'b0;
    end
  end

  function automatic logic [15:0] word_span(input logic [8:0] base, input logic [5:0] col,
                                            input logic [6:0] end_col);
    logic [2:0] first;
    logic [2:0] last;
    logic [3:0] pos;
    logic [8:0] addr;
    first = div12({1'b0, col});
    last = div12(end_col);
    pos = 4'(col - 6'(12 * first));
    addr = base + {6'b0, first};
    return {addr, last - first + 3'd1, pos};
  endfunction

  always_ff @(posedge clk) begin
    if (move) begin
      block_first <= stage_first;
      block_even <= stage_even;
      block_luma_up <= stage_luma_up;
      block_chroma_up <= stage_chroma_up;
      block_row_top <= stage_row_top;
      block_groups <= stage_groups;
      block_span <= stage_span;
      {luma_cur_addr, luma_cur_words, luma_cur_pos}
        <= word_span(stage_luma_cur_base, stage_luma_cur_col, stage_luma_cur_end);
      {luma_up_addr, luma_up_words, luma_up_pos}
        <= word_span(stage_luma_up_base, stage_luma_up_col, stage_luma_up_end);
      chroma_cur_addr <= stage_chroma_cur_base + {6'b0, stage_chroma_cur_col >= 5'd12};
      chroma_cur_pos <= (stage_chroma_cur_col >= 5'd12) ? 4'(stage_chroma_cur_col - 5'd12)
                        : stage_chroma_cur_col[3:0];
      chroma_up_addr <= stage_chroma_up_base + {6'b0, stage_chroma_up_col >= 5'd12};
      chroma_up_pos <= (stage_chroma_up_col >= 5'd12) ? 4'(stage_chroma_up_col - 5'd12)
                       : stage_chroma_up_col[3:0];
    end
  end

endmodule
