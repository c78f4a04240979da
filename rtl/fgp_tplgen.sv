module fgp_tplgen
  import fgp_pkg::*;
(
  input  logic          clk_core,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          scan_mode,

  input  logic          gauss_ready,
  input  logic          dq_valid,
  input  logic [2:0]    dq_slot,
  output logic          dq_pop,

  output logic          tg_prm_req,
  output logic [7:0]    tg_prm_addr,
  input  logic          tg_prm_gnt,
  input  logic [63:0]   tg_prm_rdata,

  output logic          tg_gss_req,
  output logic [7:0]    tg_gss_addr,
  input  logic          tg_gss_gnt,
  input  logic [127:0]  tg_gss_rdata,

  output logic          set_valid,
  output logic [2:0]    set_slot,
  input  logic          set_taken,

  input  logic [7:0][12:0] slot_width,
  input  logic [7:0][12:0] slot_height,

  input  logic          mst_rd_en,
  input  logic [1:0]    mst_rd_sel,
  input  logic [8:0]    mst_rd_addr,
  output logic [127:0]  mst_rd_data
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_PARAMS,
    S_PLANE_START,
    S_PLANE,
    S_ROW_SETUP,
    S_ROW_FILL,
    S_ROW_PREFILL,
    S_ROW_STEPS,
    S_ROW_END,
    S_FINISH,
    S_READY
  } state_t;

  localparam logic [1:0] PLANE_Y = 2'd0;
  localparam logic [1:0] PLANE_CB = 2'd1;
  localparam logic [1:0] PLANE_CR = 2'd2;

  // position of an ar coefficient for a row and column offset; msb flags a tap used at this lag
  function automatic logic [5:0] coeff_position(input int row_offset, input int column, input logic [1:0] lag);
    int l;
    logic [4:0] position;
    case (lag)
      2'd0: l = 0;
      2'd1: l = 1;
      2'd2: l = 2;
      default: l = 3;
    endcase
    if (row_offset > l || column > l || column < -l) begin
      return 6'd0;
    end
    position = 5'((l - row_offset) * (2 * l + 1) + column + l);
    return {1'b1, position};
  endfunction

  state_t                      state;
  logic                        gauss_ready_q;
  logic [2:0]                  slot_q;

  logic [112:0]                header;
  logic [12:0]                 upscaled_width;
  logic [12:0]                 frame_height;
  logic [15:0]                 grain_seed;
  logic                        apply_grain;
  logic                        overlap_flag;
  logic                        clip_restricted;
  logic                        chroma_from_luma;
  logic [1:0]                  grain_scaling_minus_8;
  logic [1:0]                  lag;
  logic [1:0]                  scale_shift;
  logic [1:0]                  align;
  logic [3:0]                  num_y_points;
  logic [3:0]                  num_cb_points;
  logic [3:0]                  num_cr_points;
  logic [7:0]                  cb_mult;
  logic [7:0]                  cb_luma_mult;
  logic [8:0]                  cb_offset;
  logic [7:0]                  cr_mult;
  logic [7:0]                  cr_luma_mult;
  logic [8:0]                  cr_offset;

  logic [4:0]                  prm_next;
  logic [4:0]                  prm_last;
  logic                        prm_busy;
  logic                        prm_tag_valid;
  logic [4:0]                  prm_tag_word;
  logic                        prm_idle;
  logic                        block_start;
  logic                        block_busy;
  logic                        block_req;
  logic [4:0]                  block_word;
  logic                        block_write;
  logic [3:0]                  block_index;
  logic [127:0]                block_data;

  logic [1:0]                  plane;
  logic                        plane_luma;
  logic [6:0]                  width_last;
  logic [6:0]                  height_last;
  logic [2:0]                  words_per_row;

  logic [6:0]                  row;
  logic [6:0]                  pos;
  logic [1:0]                  phase;
  logic [2:0]                  prefill_count;
  logic                        ar_row;
  logic                        run;
  logic                        step_ready;
  logic                        step_last;
  logic                        streams_loaded;
  logic                        streams_ready;
  logic                        port_quiet;
  logic                        row_done;
  logic                        write_pending;
  logic                        engine_clk;

  logic [2:0][6:0][7:0]        coeff_rows;
  logic [2:0][7:0]             coeff_left;
  logic signed [7:0]           coeff_luma;
  logic                        coeff_capture;
  logic [5:0]                  luma_tap;

  logic                        noise_start;
  logic [15:0]                 noise_seed;
  logic                        noise_active;
  logic                        noise_available;
  logic signed [10:0]          noise;
  logic                        noise_pop;

  logic [8:0]                  row_base;
  logic [2:0][8:0]             prior_base;
  // luma rows start at word 491 and step by 14, so the base is always odd: bit 0 is no register
  logic [8:1]                  luma_base;
  logic [3:0][83:0]            overflow;

  logic                        plane_ce;
  logic                        plane_we;
  logic [8:0]                  plane_addr;
  logic [1:0]                  plane_target;
  logic                        plane_read;
  logic [1:0]                  plane_stream;
  logic                        plane_fill;
  logic [1:0]                  plane_fill_stream;
  logic [1:0]                  plane_fill_target;
  logic                        plane_fill_high;
  logic [119:0]                plane_rdata;
  logic                        luma_ce;
  logic [8:0]                  luma_addr;
  logic                        luma_stream;
  logic                        luma_fill;
  logic                        luma_fill_stream;
  logic                        luma_fill_high;
  logic [119:0]                luma_rdata;
  logic                        write_grant;

  logic [2:0]                  prior_req;
  logic [2:0]                  prior_gnt;
  logic [2:0][8:0]             prior_addr;
  logic [2:0]                  prior_loaded;
  logic [2:0]                  prior_ready;
  logic [2:0][6:0][10:0]       prior_window;
  logic [1:0]                  lrow_req;
  logic [1:0]                  lrow_gnt;
  logic [1:0][8:0]             lrow_addr;
  logic [1:0]                  lrow_loaded;
  logic [1:0]                  lrow_ready;
  logic [1:0][1:0][10:0]       lrow_window;
  logic                        prior_start;
  logic                        lrow_start;
  logic                        prior_shift;
  logic                        lrow_shift;

  logic [6:0][10:0]            lane_sample;
  logic [6:0][7:0]             lane_coeff;
  logic [6:0][18:0]            lane_product;
  logic signed [19:0]          tree_low;
  logic signed [19:0]          tree_high;
  logic signed [21:0]          accumulator;
  logic signed [21:0]          prior_sum;

  logic signed [12:0]          luma_sum;
  logic [1:0][10:0]            luma_delay;
  logic signed [10:0]          side_sample;
  logic signed [7:0]           side_coeff;
  logic signed [18:0]          side_product;
  logic signed [10:0]          grain_last;
  logic signed [10:0]          grain_before;
  logic signed [10:0]          noise_q;
  logic                        ar_pos;
  logic signed [14:0]          loop_low;
  logic signed [12:0]          loop_high;
  logic signed [21:0]          loop_product;
  logic signed [21:0]          partial_sum;
  logic signed [26:0]          offset_sum;
  logic signed [17:0]          filtered;
  logic signed [10:0]          g_next;

  logic [11:0][9:0]            out_word;
  logic [3:0]                  word_slot;
  logic [8:0]                  out_addr;
  logic                        word_full;

  logic [3:0]                  ram_ce;
  logic [3:0]                  ram_we;
  logic [3:0][7:0]             ram_addr;
  logic [3:0][127:0]           ram_wdata;
  logic [3:0][127:0]           ram_rdata;
  logic [1:0]                  broadcast_source;
  logic                        plane_luma_ce;
  logic                        plane_cb_ce;
  logic                        plane_cr_ce;

  // parameter reads: words 1 to 3 of the set, then the coefficients of each plane
  assign prm_idle = !prm_busy && !prm_tag_valid;

  always_comb begin
    if (prm_busy) begin
      tg_prm_req = 1'b1;
      tg_prm_addr = {slot_q, prm_next};
    end else begin
      tg_prm_req = block_req;
      tg_prm_addr = {slot_q, block_word};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      prm_busy <= 1'b0;
      prm_tag_valid <= 1'b0;
    end else begin
      prm_tag_valid <= prm_busy && tg_prm_gnt;
      if (state == S_IDLE && gauss_ready_q && dq_valid) begin
        prm_busy <= 1'b1;
      end else if (state == S_PLANE_START) begin
        prm_busy <= 1'b1;
      end else if (tg_prm_gnt && prm_next == prm_last) begin
        prm_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == S_IDLE) begin
      prm_next <= 5'd1;
      prm_last <= 5'd3;
    end else if (state == S_PLANE_START) begin
      prm_next <= {1'b1, plane, 2'd0};
      prm_last <= {1'b1, plane, 2'd3};
    end else if (prm_busy && tg_prm_gnt) begin
      prm_next <= prm_next + 5'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (prm_busy && tg_prm_gnt) begin
      prm_tag_word <= prm_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (prm_tag_valid) begin
      case (prm_tag_word)
        5'd1: begin
          apply_grain <= tg_prm_rdata[FLAG_APPLY_GRAIN];
          overlap_flag <= tg_prm_rdata[FLAG_OVERLAP];
          clip_restricted <= tg_prm_rdata[FLAG_CLIP_RESTRICTED];
          chroma_from_luma <= tg_prm_rdata[FLAG_CHROMA_FROM_LUMA];
          grain_seed <= tg_prm_rdata[47:32];
          grain_scaling_minus_8 <= tg_prm_rdata[49:48];
          lag <= tg_prm_rdata[51:50];
          align <= 2'd3 - tg_prm_rdata[53:52];
          scale_shift <= tg_prm_rdata[55:54];
        end
        5'd2: begin
          num_y_points <= tg_prm_rdata[3:0];
          num_cb_points <= tg_prm_rdata[11:8];
          num_cr_points <= tg_prm_rdata[19:16];
          cb_mult <= tg_prm_rdata[31:24];
          cb_luma_mult <= tg_prm_rdata[39:32];
          cr_mult <= tg_prm_rdata[47:40];
          cr_luma_mult <= tg_prm_rdata[55:48];
        end
        5'd3: begin
          cb_offset <= tg_prm_rdata[8:0];
          cr_offset <= tg_prm_rdata[24:16];
        end
        default: begin
        end
      endcase
    end
  end

  // parameter block for the slices, built in the cb sram while luma is generated
  assign header = {cr_offset, cr_luma_mult, cr_mult, cb_offset, cb_luma_mult, cb_mult, grain_scaling_minus_8,
                   num_cr_points, num_cb_points, num_y_points, chroma_from_luma, clip_restricted, overlap_flag,
                   apply_grain, grain_seed, frame_height, upscaled_width, slot_q};

  assign block_start = state == S_PARAMS && prm_idle;

  fgp_tplgen_block u_block (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .start         (block_start),
    .header        (header),
    .num_y_points  (num_y_points),
    .num_cb_points (num_cb_points),
    .num_cr_points (num_cr_points),
    .busy          (block_busy),
    .rd_req        (block_req),
    .rd_word       (block_word),
    .rd_gnt        (tg_prm_gnt && !prm_busy),
    .rd_data       (tg_prm_rdata),
    .write         (block_write),
    .write_index   (block_index),
    .write_word    (block_data)
  );

  // plane geometry
  assign plane_luma = plane == PLANE_Y;
  assign width_last = plane_luma ? 7'd81 : 7'd43;
  assign height_last = plane_luma ? 7'd72 : 7'd37;
  assign words_per_row = plane_luma ? 3'd7 : 3'd4;

  // row sequencing
  assign ar_row = row >= 7'd3;
  assign run = state == S_ROW_STEPS && (phase != 2'd0 || step_ready);
  assign step_last = run && phase == 2'd2 && pos == width_last;

  // the cb pass overwrites the sram that holds the parameter block, so it waits for the block
  assign row_done = state == S_ROW_END && port_quiet && !(row == height_last && plane_luma && block_busy);

  // frame sequencing
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= S_IDLE;
      plane <= PLANE_Y;
      gauss_ready_q <= 1'b0;
      dq_pop <= 1'b0;
      set_valid <= 1'b0;
    end else begin
      gauss_ready_q <= gauss_ready;
      dq_pop <= 1'b0;
      case (state)
        S_IDLE: begin
          if (gauss_ready_q && dq_valid) begin
            dq_pop <= 1'b1;
            state <= S_PARAMS;
          end
        end
        S_PARAMS: begin
          if (prm_idle) begin
            plane <= PLANE_Y;
            if (apply_grain) begin
              state <= S_PLANE_START;
            end else begin
              state <= S_FINISH;
            end
          end
        end
        S_PLANE_START: begin
          state <= S_PLANE;
        end
        S_PLANE: begin
          if (prm_idle) begin
            state <= S_ROW_SETUP;
          end
        end
        S_ROW_SETUP: begin
          if (ar_row) begin
            state <= S_ROW_FILL;
          end else begin
            state <= S_ROW_STEPS;
          end
        end
        S_ROW_FILL: begin
          if (streams_loaded) begin
            state <= S_ROW_PREFILL;
          end
        end
        S_ROW_PREFILL: begin
          if (prefill_count == 3'd6) begin
            state <= S_ROW_STEPS;
          end
        end
        S_ROW_STEPS: begin
          if (step_last) begin
            state <= S_ROW_END;
          end
        end
        S_ROW_END: begin
          if (row_done) begin
            if (row != height_last) begin
              state <= S_ROW_SETUP;
            end else if (plane != PLANE_CR) begin
              plane <= plane + 2'd1;
              state <= S_PLANE_START;
            end else begin
              state <= S_FINISH;
            end
          end
        end
        S_FINISH: begin
          if (!block_busy) begin
            set_valid <= 1'b1;
            state <= S_READY;
          end
        end
        S_READY: begin
          if (set_taken) begin
            set_valid <= 1'b0;
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // the size comes from the slot table because word 0 may have been written after commit
  always_ff @(posedge clk_core) begin
    if (state == S_IDLE) begin
      slot_q <= dq_slot;
      upscaled_width <= slot_width[dq_slot];
      frame_height <= slot_height[dq_slot];
    end
  end

  assign set_slot = slot_q;

  always_ff @(posedge clk_core) begin
    if (state == S_ROW_SETUP) begin
      prefill_count <= 3'd0;
    end else if (state == S_ROW_PREFILL) begin
      prefill_count <= prefill_count + 3'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == S_PLANE_START) begin
      row <= 7'd0;
    end else if (row_done) begin
      row <= row + 7'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == S_ROW_SETUP) begin
      pos <= 7'd0;
      phase <= 2'd0;
    end else if (run) begin
      if (phase == 2'd2) begin
        pos <= pos + 7'd1;
        phase <= 2'd0;
      end else begin
        phase <= phase + 2'd1;
      end
    end
  end

  // ar coefficients of the current plane: three rows of seven above, three to the left, one luma
  assign coeff_capture = prm_tag_valid && prm_tag_word[4];

  for (genvar r = 0; r < 3; r++) begin : g_coeff_row
    for (genvar j = 0; j < 7; j++) begin : g_coeff_column
      logic [5:0] tap;
      assign tap = coeff_position(r + 1, j - 3, lag);
      always_ff @(posedge clk_core) begin
        if (state == S_PLANE_START) begin
          coeff_rows[r][j] <= 8'd0;
        end else if (coeff_capture && tap[5] && tap[4:3] == prm_tag_word[1:0]) begin
          coeff_rows[r][j] <= tg_prm_rdata[8*tap[2:0] +: 8] ^ 8'h80;
        end
      end
    end
  end

  for (genvar j = 0; j < 3; j++) begin : g_coeff_left
    logic [5:0] tap;
    assign tap = coeff_position(0, j - 3, lag);
    always_ff @(posedge clk_core) begin
      if (state == S_PLANE_START) begin
        coeff_left[j] <= 8'd0;
      end else if (coeff_capture && tap[5] && tap[4:3] == prm_tag_word[1:0]) begin
        coeff_left[j] <= tg_prm_rdata[8*tap[2:0] +: 8] ^ 8'h80;
      end
    end
  end

  assign luma_tap = coeff_position(0, 0, lag);

  always_ff @(posedge clk_core) begin
    if (state == S_PLANE_START) begin
      coeff_luma <= 8'sd0;
    end else if (coeff_capture && !plane_luma && num_y_points != 4'd0 && luma_tap[5] && luma_tap[4:3] == prm_tag_word[1:0]) begin
      coeff_luma <= tg_prm_rdata[8*luma_tap[2:0] +: 8] ^ 8'h80;
    end
  end

  // white noise
  assign noise_start = state == S_PLANE_START;
  assign noise_pop = run && phase == 2'd0;

  always_comb begin
    case (plane)
      PLANE_Y: begin
        noise_seed = grain_seed;
        noise_active = num_y_points != 4'd0;
      end
      PLANE_CB: begin
        noise_seed = grain_seed ^ 16'hB524;
        noise_active = num_cb_points != 4'd0 || chroma_from_luma;
      end
      default: begin
        noise_seed = grain_seed ^ 16'h49D8;
        noise_active = num_cr_points != 4'd0 || chroma_from_luma;
      end
    endcase
  end

  fgp_tplgen_noise u_noise (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .start       (noise_start),
    .seed        (noise_seed),
    .active      (noise_active),
    .scale_shift (scale_shift),
    .gss_req     (tg_gss_req),
    .gss_addr    (tg_gss_addr),
    .gss_gnt     (tg_gss_gnt),
    .gss_rdata   (tg_gss_rdata),
    .pop         (noise_pop),
    .available   (noise_available),
    .noise       (noise)
  );

  // row bases: rows y-1..y-3 of this plane, luma rows 2y-3 and 2y-2 for chroma
  always_ff @(posedge clk_core) begin
    if (state == S_PLANE_START) begin
      row_base <= 9'd0;
      luma_base <= 8'(9'd491 >> 1);
    end else if (row_done) begin
      row_base <= row_base + 9'(words_per_row);
      prior_base <= {prior_base[1:0], row_base};
      luma_base <= luma_base + 8'd7;
    end
  end

  // unfiltered noise can be +512, which a 10-bit template sample cannot hold, so it is flagged per row for the read back
  always_ff @(posedge clk_core) begin
    if (state == S_PLANE_START) begin
      overflow[0] <= 84'd0;
    end else if (row_done) begin
      overflow <= {overflow[2:0], 84'd0};
    end else if (run && phase == 2'd2) begin
      overflow[0][pos] <= !ar_pos && noise_q == 11'sd512;
    end
  end

  // engine sram ports, writes first
  assign write_grant = write_pending;
  assign prior_gnt[0] = !write_grant && prior_req[0];
  assign prior_gnt[1] = !write_grant && !prior_req[0] && prior_req[1];
  assign prior_gnt[2] = !write_grant && prior_req[1:0] == 2'b00 && prior_req[2];
  assign lrow_gnt[0] = lrow_req[0];
  assign lrow_gnt[1] = !lrow_req[0] && lrow_req[1];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      plane_ce <= 1'b0;
      plane_read <= 1'b0;
      plane_fill <= 1'b0;
      luma_ce <= 1'b0;
      luma_fill <= 1'b0;
    end else begin
      plane_ce <= write_grant || prior_gnt != 3'd0;
      plane_read <= !write_grant && prior_gnt != 3'd0;
      plane_fill <= plane_read;
      luma_ce <= lrow_gnt != 2'd0;
      luma_fill <= luma_ce;
    end
  end

  always_ff @(posedge clk_core) begin
    plane_we <= write_grant;
    plane_target <= plane;
    if (write_grant) begin
      plane_addr <= out_addr;
    end else if (prior_gnt[0]) begin
      plane_addr <= prior_addr[0];
      plane_stream <= 2'd0;
    end else if (prior_gnt[1]) begin
      plane_addr <= prior_addr[1];
      plane_stream <= 2'd1;
    end else begin
      plane_addr <= prior_addr[2];
      plane_stream <= 2'd2;
    end
    plane_fill_stream <= plane_stream;
    plane_fill_target <= plane_target;
    plane_fill_high <= plane_addr[8];
    luma_addr <= lrow_gnt[0] ? lrow_addr[0] : lrow_addr[1];
    luma_stream <= !lrow_gnt[0];
    luma_fill_stream <= luma_stream;
    luma_fill_high <= luma_addr[8];
  end

  assign port_quiet = !write_pending && !plane_ce && !plane_fill && !luma_ce && !luma_fill;

  // row streams
  assign prior_start = state == S_ROW_SETUP && ar_row;
  assign lrow_start = prior_start && !plane_luma;
  assign prior_shift = state == S_ROW_PREFILL || (run && phase == 2'd2);
  assign lrow_shift = (state == S_ROW_PREFILL && prefill_count >= 3'd2) || (run && phase != 2'd0);
  assign streams_loaded = prior_loaded == 3'b111 && (plane_luma || lrow_loaded == 2'b11);
  assign streams_ready = prior_ready == 3'b111 && (plane_luma || lrow_ready == 2'b11);
  assign step_ready = noise_available && (!ar_row || streams_ready);

  // the arithmetic only moves on a step cycle
  fgp_cg u_engine_cg (
    .clk     (clk_core),
    .en      (run),
    .test_en (scan_en),
    .gclk    (engine_clk)
  );

  for (genvar d = 0; d < 3; d++) begin : g_prior
    fgp_tplgen_stream #(
      .WINDOW (7),
      .SHIFTS (1)
    ) u_stream (
      .clk_core  (clk_core),
      .rst_n     (rst_n),
      .start     (prior_start),
      .base      (prior_base[d]),
      .words     (words_per_row),
      .rd_req    (prior_req[d]),
      .rd_addr   (prior_addr[d]),
      .rd_gnt    (prior_gnt[d]),
      .fill      (plane_fill && plane_fill_stream == 2'(d)),
      .fill_word (plane_rdata),
      .overflow  (overflow[d + 1]),
      .shift     (prior_shift),
      .loaded    (prior_loaded[d]),
      .ready     (prior_ready[d]),
      .window    (prior_window[d])
    );
  end

  for (genvar k = 0; k < 2; k++) begin : g_luma
    fgp_tplgen_stream #(
      .WINDOW (2),
      .SHIFTS (2)
    ) u_stream (
      .clk_core  (clk_core),
      .rst_n     (rst_n),
      .start     (lrow_start),
      .base      ({luma_base, 1'b1} + 9'(7 * k)),
      .words     (3'd7),
      .rd_req    (lrow_req[k]),
      .rd_addr   (lrow_addr[k]),
      .rd_gnt    (lrow_gnt[k]),
      .fill      (luma_fill && luma_fill_stream == 1'(k)),
      .fill_word (luma_rdata),
      .overflow  (84'd0),
      .shift     (lrow_shift),
      .loaded    (lrow_loaded[k]),
      .ready     (lrow_ready[k]),
      .window    (lrow_window[k])
    );
  end

  // prior-row sums, one row a phase, three samples ahead of the recurrence
  always_ff @(posedge engine_clk) begin
    case (phase)
      2'd0: begin
        lane_sample <= prior_window[0];
        lane_coeff <= coeff_rows[0];
      end
      2'd1: begin
        lane_sample <= prior_window[1];
        lane_coeff <= coeff_rows[1];
      end
      default: begin
        lane_sample <= prior_window[2];
        lane_coeff <= coeff_rows[2];
      end
    endcase
  end

  for (genvar j = 0; j < 7; j++) begin : g_lane
    fgp_tplgen_mult u_mult (
      .clk      (engine_clk),
      .sample   (lane_sample[j]),
      .coeff    (lane_coeff[j]),
      .product  (lane_product[j])
    );
  end

  always_ff @(posedge engine_clk) begin
    tree_low <= 20'($signed(lane_product[0])) + 20'($signed(lane_product[1])) + 20'($signed(lane_product[2]))
              + 20'($signed(lane_product[3]));
    tree_high <= 20'($signed(lane_product[4])) + 20'($signed(lane_product[5])) + 20'($signed(lane_product[6]));
    case (phase)
      2'd1: accumulator <= 22'(tree_low) + 22'(tree_high);
      2'd2: accumulator <= accumulator + 22'(tree_low) + 22'(tree_high);
      default: prior_sum <= accumulator + 22'(tree_low) + 22'(tree_high);
    endcase
  end

  // luma term, left neighbours two and three: one shared multiplier, one product a phase
  assign luma_sum = 13'($signed(lrow_window[0][0])) + 13'($signed(lrow_window[0][1]))
                  + 13'($signed(lrow_window[1][0])) + 13'($signed(lrow_window[1][1])) + 13'sd2;

  always_ff @(posedge engine_clk) begin
    if (phase == 2'd0) begin
      luma_delay <= {luma_delay[0], plane_luma ? 11'd0 : 11'(luma_sum >>> 2)};
    end
  end

  always_comb begin
    case (phase)
      2'd0: begin
        side_sample = luma_delay[1];
        side_coeff = coeff_luma;
      end
      2'd1: begin
        side_sample = grain_last;
        side_coeff = coeff_left[1];
      end
      default: begin
        side_sample = grain_before;
        side_coeff = coeff_left[0];
      end
    endcase
  end

  fgp_tplgen_mult u_side (
    .clk      (engine_clk),
    .sample   (side_sample),
    .coeff    (side_coeff),
    .product  (side_product)
  );

  // recurrence along the row, scaled by 9 - ar_coeff_shift so the integer part always starts at bit 9
  always_ff @(posedge engine_clk) begin
    loop_low <= $signed({1'b0, grain_last[5:0]}) * $signed(coeff_left[2]);
    loop_high <= $signed(grain_last[10:6]) * $signed(coeff_left[2]);
    loop_product <= (22'(loop_low) + (22'(loop_high) <<< 6)) <<< align;
  end

  always_ff @(posedge engine_clk) begin
    case (phase)
      2'd0: begin
        noise_q <= noise;
        partial_sum <= partial_sum + 22'(side_product);
      end
      2'd1: begin
        ar_pos <= ar_row && pos >= 7'd3 && pos <= width_last - 7'd3;
        offset_sum <= (27'(partial_sum) <<< align) + (27'(side_product) <<< align) + $signed({18'(noise_q), 9'd256});
      end
      default: begin
        partial_sum <= prior_sum + 22'(side_product);
        grain_last <= g_next;
        grain_before <= grain_last;
      end
    endcase
  end

  assign filtered = 18'((offset_sum + 27'(loop_product)) >>> 9);

  always_comb begin
    if (!ar_pos) begin
      g_next = noise_q;
    end else if (filtered > 18'sd511) begin
      g_next = 11'sd511;
    end else if (filtered < -18'sd512) begin
      g_next = -11'sd512;
    end else begin
      g_next = 11'(filtered);
    end
  end

  // template words
  assign word_full = word_slot == 4'd11 || pos == width_last;

  always_ff @(posedge engine_clk) begin
    if (phase == 2'd2) begin
      for (int i = 0; i < 12; i++) begin
        if (4'(i) == word_slot) begin
          out_word[i] <= g_next[9:0];
        end else if (word_slot == 4'd0) begin
          out_word[i] <= 10'd0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (run && phase == 2'd2 && word_full) begin
      write_pending <= 1'b1;
    end else if (write_grant) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == S_PLANE_START) begin
      word_slot <= 4'd0;
      out_addr <= 9'd0;
    end else begin
      if (run && phase == 2'd2) begin
        word_slot <= word_full ? 4'd0 : word_slot + 4'd1;
      end
      if (write_grant) begin
        out_addr <= out_addr + 9'd1;
      end
    end
  end

  // master srams
  assign plane_luma_ce = plane_ce && plane_target == PLANE_Y;
  assign plane_cb_ce = plane_ce && plane_target == PLANE_CB;
  assign plane_cr_ce = plane_ce && plane_target == PLANE_CR;
  assign ram_wdata[0] = {8'd0, out_word};
  assign ram_wdata[1] = {8'd0, out_word};
  assign ram_wdata[2] = block_write ? block_data : {8'd0, out_word};
  assign ram_wdata[3] = {8'd0, out_word};

  always_comb begin
    if (set_valid) begin
      ram_ce[0] = mst_rd_en && mst_rd_sel == BC_LUMA && !mst_rd_addr[8];
      ram_ce[1] = mst_rd_en && mst_rd_sel == BC_LUMA && mst_rd_addr[8];
      ram_ce[2] = mst_rd_en && (mst_rd_sel == BC_CB || mst_rd_sel == BC_PARAMS);
      ram_ce[3] = mst_rd_en && mst_rd_sel == BC_CR;
      ram_we = 4'd0;
      ram_addr[0] = mst_rd_addr[7:0];
      ram_addr[1] = mst_rd_addr[7:0];
      ram_addr[2] = mst_rd_sel == BC_PARAMS ? 8'(MASTER_PARAM_BASE) + mst_rd_addr[7:0] : mst_rd_addr[7:0];
      ram_addr[3] = mst_rd_addr[7:0];
    end else begin
      ram_ce[0] = (plane_luma_ce && !plane_addr[8]) || (luma_ce && !luma_addr[8]);
      ram_ce[1] = (plane_luma_ce && plane_addr[8]) || (luma_ce && luma_addr[8]);
      ram_ce[2] = plane_cb_ce || block_write;
      ram_ce[3] = plane_cr_ce;
      ram_we[0] = plane_luma_ce && plane_we;
      ram_we[1] = plane_luma_ce && plane_we;
      ram_we[2] = (plane_cb_ce && plane_we) || block_write;
      ram_we[3] = plane_we;
      ram_addr[0] = plane_luma_ce ? plane_addr[7:0] : luma_addr[7:0];
      ram_addr[1] = plane_luma_ce ? plane_addr[7:0] : luma_addr[7:0];
      ram_addr[2] = block_write ? 8'(MASTER_PARAM_BASE) + 8'(block_index) : plane_addr[7:0];
      ram_addr[3] = plane_addr[7:0];
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_ram
    fgp_sram_256x128 u_ram (
      .clk       (clk_core),
      .scan_mode (scan_mode),
      .ce        (ram_ce[m]),
      .we        (ram_we[m]),
      .addr      (ram_addr[m]),
      .wdata     (ram_wdata[m]),
      .rdata     (ram_rdata[m])
    );
  end

  // read data
  always_ff @(posedge clk_core) begin
    if (mst_rd_en) begin
      case (mst_rd_sel)
        BC_LUMA: broadcast_source <= mst_rd_addr[8] ? 2'd1 : 2'd0;
        BC_CR: broadcast_source <= 2'd3;
        default: broadcast_source <= 2'd2;
      endcase
    end
  end

  assign mst_rd_data = ram_rdata[broadcast_source];

  always_comb begin
    case (plane_fill_target)
      PLANE_Y: plane_rdata = plane_fill_high ? ram_rdata[1][119:0] : ram_rdata[0][119:0];
      PLANE_CB: plane_rdata = ram_rdata[2][119:0];
      default: plane_rdata = ram_rdata[3][119:0];
    endcase
  end

  assign luma_rdata = luma_fill_high ? ram_rdata[1][119:0] : ram_rdata[0][119:0];

endmodule
