module fgp_params
  import fgp_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  wm_rst_n,
  input  logic                  scan_mode,
  input  logic                  ctrl_phase,

  input  logic                  cmd_valid,
  input  logic [1:0]            cmd_op,
  input  logic [2:0]            cmd_slot,
  output logic                  cmd_done,
  output logic                  cmd_error_toggle,

  input  logic                  win_req,
  input  logic                  win_gauss,
  input  logic                  win_we,
  input  logic [7:0]            win_addr,
  input  logic [63:0]           win_wdata,
  output logic                  prm_done,
  output logic [63:0]           prm_rdata,

  input  logic                  tg_prm_req,
  input  logic [7:0]            tg_prm_addr,
  output logic                  tg_prm_gnt,
  output logic [63:0]           tg_prm_rdata,

  input  logic [3:0][15:0]      wm_core_bin,
  input  logic [3:0][15:0]      wm_final_bin,
  input  logic [7:0]            slot_upscaled_set,
  input  logic [7:0]            slot_displayed_set,

  output logic                  dq_valid,
  output logic [2:0]            dq_slot,
  input  logic                  dq_pop,

  output logic [7:0]            slot_committed,
  output logic [7:0]            slot_decoded,
  output logic [7:0]            slot_restored,
  output logic [7:0]            slot_aborted,
  output logic [7:0]            slot_upscaled,
  output logic [7:0]            slot_displayed,
  output logic [7:0]            slot_cleared,
  output logic [3:0]            disp_count,
  output logic [2:0]            disp_head,

  output logic [7:0][12:0]      slot_frame_width,
  output logic [7:0][12:0]      slot_upscaled_width,
  output logic [7:0][12:0]      slot_frame_height,
  output logic [7:0]            slot_superres,
  output logic [7:0][1:0]       slot_wm_core,
  output logic [7:0][15:0]      slot_wm_base,
  output logic [7:0][15:0]      slot_wm_final_base,
  output logic [7:0][14:0]      slot_step_luma,
  output logic [7:0][13:0]      slot_subpel_luma,
  output logic [7:0][14:0]      slot_step_chroma,
  output logic [7:0][13:0]      slot_subpel_chroma
);

  typedef enum logic [3:0] {
    C_IDLE,
    C_CHECK,
    C_READ0,
    C_READ1,
    C_READ3,
    C_READ_DONE,
    C_STEP_START,
    C_STEP_WAIT,
    C_SUB_START,
    C_SUB_WAIT,
    C_FIN1,
    C_FIN2,
    C_LOAD
  } cmd_state_t;

  cmd_state_t state;
  logic [1:0] op_q;
  logic [2:0] slot_q;

  logic window_access;
  logic window_read_q;
  logic commit_read;
  logic commit_gnt;
  logic read_valid_q;
  logic [1:0] commit_word;
  logic [1:0] read_word_q;
  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  logic [63:0] ram_rdata;

  logic [12:0] frame_width_q;
  logic [12:0] upscaled_width_q;
  logic [12:0] frame_height_q;
  logic superres_q;
  logic [1:0] wm_core_q;
  logic [15:0] wm_base_q;
  logic [15:0] wm_final_base_q;

  logic plane_chroma;
  logic [12:0] plane_down;
  logic [12:0] plane_up;
  logic [11:0] up_half;
  logic [13:0] up_minus_down;
  logic [12:0] down_minus_up;
  logic upscaled_wider;
  logic subpel_negative;
  logic [14:0] step_q;
  logic [13:0] error_q;
  logic [13:0] half_error_q;
  logic [13:0] subpel_quotient;
  logic [13:0] subpel_signed;
  logic [13:0] subpel_sum;
  logic [14:0] step_luma_q;
  logic [13:0] subpel_luma_q;
  logic [13:0] subpel_chroma_q;

  logic div_start;
  logic [26:0] div_numerator;
  logic div_done;
  logic [14:0] div_quotient;
  logic [12:0] div_remainder;

  logic queued;
  logic command_error;
  logic command_finish;
  logic release_now;
  logic push_now;
  logic load_now;
  logic [7:0] slot_onehot;
  logic [7:0] load_select;
  logic [7:0] status_clear;

  logic [7:0][2:0] queue_slot;
  logic [7:0] queue_valid;
  logic [3:0] queue_count;
  logic pop_now;
  logic [2:0] push_index;

  logic [2:0] check_slot;
  logic check1_valid;
  logic [2:0] check1_slot;
  logic [15:0] check1_watermark;
  logic [15:0] check1_base;
  logic [12:0] check1_height;
  logic [15:0] check1_final_watermark;
  logic [15:0] check1_final_base;
  logic check2_valid;
  logic [2:0] check2_slot;
  logic [15:0] check2_distance;
  logic [15:0] check2_final_distance;
  logic [12:0] check2_height;
  logic check2_decoded;
  logic check2_restored;
  logic [7:0] check2_select;
  logic [7:0] decoded_set;
  logic [7:0] restored_set;

  // parameter SRAM, the window wins the cycle, then the commit, then the template generator
  assign window_access = ctrl_phase & win_req & ~win_gauss & rst_n;
  assign commit_read = state == C_READ0 || state == C_READ1 || state == C_READ3;
  assign commit_gnt = commit_read & ~window_access;
  assign tg_prm_gnt = tg_prm_req & ~window_access & ~commit_read;

  assign ram_ce = window_access | commit_read | tg_prm_req;
  assign ram_we = window_access & win_we;

  always_comb begin
    if (window_access) begin
      ram_addr = win_addr;
    end else if (commit_read) begin
      ram_addr = {slot_q, 3'd0, commit_word};
    end else begin
      ram_addr = tg_prm_addr;
    end
  end

  fgp_sram_256x64 u_ram (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .ce        (ram_ce),
    .we        (ram_we),
    .addr      (ram_addr),
    .wdata     (win_wdata),
    .rdata     (ram_rdata)
  );

  assign tg_prm_rdata = ram_rdata;

  // window completion
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      window_read_q <= 1'b0;
    end else begin
      window_read_q <= window_access & ~win_we;
    end
  end

  always_ff @(posedge clk_core) begin
    if (window_read_q) begin
      prm_rdata <= ram_rdata;
    end
  end

  // completion toggles keep their value through a core reset alone, so a reset is never
  // taken for a completion on the control side
  always_ff @(posedge clk_core) begin
    if (!wm_rst_n) begin
      prm_done <= 1'b0;
    end else if ((window_access & win_we) | window_read_q) begin
      prm_done <= ~prm_done;
    end
  end

  // command checks
  assign slot_onehot = 8'd1 << slot_q;
  assign queued = |(queue_valid & {queue_slot[7] == slot_q, queue_slot[6] == slot_q,
                                   queue_slot[5] == slot_q, queue_slot[4] == slot_q,
                                   queue_slot[3] == slot_q, queue_slot[2] == slot_q,
                                   queue_slot[1] == slot_q, queue_slot[0] == slot_q});

  always_comb begin
    case (op_q)
      CMD_COMMIT: command_error = slot_committed[slot_q];
      CMD_RELEASE: command_error = ~slot_committed[slot_q] | queued;
      CMD_DISP_PUSH: command_error = ~slot_committed[slot_q] | queue_count[3];
      default: command_error = 1'b1;
    endcase
  end

  assign release_now = state == C_CHECK && !command_error && op_q == CMD_RELEASE;
  assign push_now = state == C_CHECK && !command_error && op_q == CMD_DISP_PUSH;
  assign load_now = state == C_LOAD;
  assign command_finish = rst_n && ((state == C_CHECK && (command_error || op_q != CMD_COMMIT)) || load_now);

  always_ff @(posedge clk_core) begin
    if (!wm_rst_n) begin
      cmd_done <= 1'b0;
      cmd_error_toggle <= 1'b0;
    end else begin
      if (command_finish) begin
        cmd_done <= ~cmd_done;
      end
      if (rst_n && state == C_CHECK && command_error) begin
        cmd_error_toggle <= ~cmd_error_toggle;
      end
    end
  end

  // command sequence, commit reads words 0, 1 and 3 of the slot
  always_comb begin
    case (state)
      C_READ1: commit_word = 2'd1;
      C_READ3: commit_word = 2'd3;
      default: commit_word = 2'd0;
    endcase
  end

  assign up_half = plane_up[12:1];
  assign div_start = state == C_STEP_START || state == C_SUB_START;
  assign subpel_sum = subpel_signed + 14'd128 - half_error_q;

  // initialSubpelX numerator sign
  assign upscaled_wider = ~up_minus_down[13] & (|up_minus_down);

  always_comb begin
    if (state == C_STEP_START) begin
      div_numerator = {plane_down, 2'b00, up_half};
    end else if (upscaled_wider) begin
      div_numerator = {1'b0, up_minus_down[12:0], 13'd0} - {15'd0, up_half};
    end else begin
      div_numerator = {1'b0, down_minus_up, 1'b0, up_half};
    end
  end

  fgp_params_div u_div (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .start     (div_start),
    .numerator (div_numerator),
    .divisor   (plane_up),
    .done      (div_done),
    .quotient  (div_quotient),
    .remainder (div_remainder)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= C_IDLE;
    end else begin
      case (state)
        C_IDLE: begin
          if (ctrl_phase && cmd_valid) begin
            state <= C_CHECK;
          end
        end
        C_CHECK: begin
          if (!command_error && op_q == CMD_COMMIT) begin
            state <= C_READ0;
          end else begin
            state <= C_IDLE;
          end
        end
        C_READ0: begin
          if (commit_gnt) begin
            state <= C_READ1;
          end
        end
        C_READ1: begin
          if (commit_gnt) begin
            state <= C_READ3;
          end
        end
        C_READ3: begin
          if (commit_gnt) begin
            state <= C_READ_DONE;
          end
        end
        C_READ_DONE: state <= C_STEP_START;
        C_STEP_START: state <= C_STEP_WAIT;
        C_STEP_WAIT: begin
          if (div_done) begin
            state <= C_SUB_START;
          end
        end
        C_SUB_START: state <= C_SUB_WAIT;
        C_SUB_WAIT: begin
          if (div_done) begin
            state <= C_FIN1;
          end
        end
        C_FIN1: state <= C_FIN2;
        C_FIN2: begin
          if (plane_chroma) begin
            state <= C_LOAD;
          end else begin
            state <= C_STEP_START;
          end
        end
        C_LOAD: state <= C_IDLE;
        default: state <= C_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= commit_gnt;
    end
  end

  always_ff @(posedge clk_core) begin
    read_word_q <= commit_word;

    if (state == C_IDLE && ctrl_phase && cmd_valid) begin
      op_q <= cmd_op;
      slot_q <= cmd_slot;
    end

    if (read_valid_q && read_word_q == 2'd0) begin
      frame_width_q <= ram_rdata[12:0];
      upscaled_width_q <= ram_rdata[28:16];
      frame_height_q <= ram_rdata[44:32];
    end
    if (read_valid_q && read_word_q == 2'd1) begin
      superres_q <= ram_rdata[1];
      wm_core_q <= ram_rdata[9:8];
      wm_base_q <= ram_rdata[31:16];
    end
    if (read_valid_q && read_word_q == 2'd3) begin
      wm_final_base_q <= ram_rdata[47:32];
    end

    case (state)
      C_READ_DONE: begin
        plane_chroma <= 1'b0;
        plane_down <= frame_width_q;
        plane_up <= upscaled_width_q;
      end
      C_STEP_START: begin
        up_minus_down <= {1'b0, plane_up} - {1'b0, plane_down};
        down_minus_up <= plane_down - plane_up;
      end
      C_STEP_WAIT: begin
        if (div_done) begin
          step_q <= div_quotient[14:0];
          error_q <= {2'b00, up_half} - {1'b0, div_remainder};
        end
      end
      C_SUB_START: begin
        subpel_negative <= upscaled_wider;
        // err / 2 rounds toward zero
        half_error_q <= 14'($signed(error_q + {13'd0, error_q[13]}) >>> 1);
      end
      C_SUB_WAIT: begin
        if (div_done) begin
          subpel_quotient <= div_quotient[13:0];
        end
      end
      C_FIN1: begin
        subpel_signed <= subpel_negative ? -subpel_quotient : subpel_quotient;
      end
      C_FIN2: begin
        if (plane_chroma) begin
          subpel_chroma_q <= subpel_sum;
        end else begin
          step_luma_q <= step_q;
          subpel_luma_q <= subpel_sum;
          plane_chroma <= 1'b1;
          plane_down <= 13'(({1'b0, frame_width_q} + 14'd1) >> 1);
          plane_up <= 13'(({1'b0, upscaled_width_q} + 14'd1) >> 1);
        end
      end
      default: begin
      end
    endcase
  end

  // slot table, the write enables come from their own flops because each drives 131 bits
  always_ff @(posedge clk_core) begin
    if (state == C_FIN2 && plane_chroma) begin
      load_select <= slot_onehot;
    end else begin
      load_select <= '0;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (load_select[slot]) begin
        slot_frame_width[slot] <= frame_width_q;
        slot_upscaled_width[slot] <= upscaled_width_q;
        slot_frame_height[slot] <= frame_height_q;
        slot_superres[slot] <= superres_q;
        slot_wm_core[slot] <= wm_core_q;
        slot_wm_base[slot] <= wm_base_q;
        slot_wm_final_base[slot] <= wm_final_base_q;
        slot_step_luma[slot] <= step_luma_q;
        slot_subpel_luma[slot] <= subpel_luma_q;
        slot_step_chroma[slot] <= step_q;
        slot_subpel_chroma[slot] <= subpel_chroma_q;
      end
    end
  end

  // slot status
  assign status_clear = (load_now || release_now) ? slot_onehot : 8'd0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slot_committed <= '0;
      slot_decoded <= '0;
      slot_restored <= '0;
      slot_upscaled <= '0;
      slot_displayed <= '0;
    end else begin
      if (load_now) begin
        slot_committed <= slot_committed | slot_onehot;
      end else if (release_now) begin
        slot_committed <= slot_committed & ~slot_onehot;
      end
      slot_decoded <= (slot_decoded | decoded_set) & ~status_clear;
      slot_restored <= (slot_restored | restored_set) & ~status_clear;
      slot_upscaled <= (slot_upscaled | (slot_upscaled_set & slot_committed)) & ~status_clear;
      slot_displayed <= (slot_displayed | (slot_displayed_set & slot_committed)) & ~status_clear;
    end
  end

  // a release or commit ends the slot's earlier frame for the broadcast unit
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slot_cleared <= '0;
    end else begin
      slot_cleared <= status_clear;
    end
  end

  // slots cut by a core reset, kept through it; the committed bits still hold their old value in
  // the first cycle of the reset, so every slot committed when it began is taken
  always_ff @(posedge clk_core) begin
    if (!wm_rst_n) begin
      slot_aborted <= '0;
    end else if (!rst_n) begin
      slot_aborted <= slot_aborted | slot_committed;
    end else if (load_now) begin
      slot_aborted <= slot_aborted & ~slot_onehot;
    end
  end

  // display queue, entry 0 is the head
  assign pop_now = dq_pop & queue_valid[0];
  assign push_index = pop_now ? 3'(queue_count - 4'd1) : queue_count[2:0];

  always_ff @(posedge clk_core) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (push_now && push_index == 3'(entry)) begin
        queue_slot[entry] <= slot_q;
      end else if (pop_now && entry < 7) begin
        queue_slot[entry] <= queue_slot[entry + 1];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_count <= '0;
    end else begin
      if (push_now && !pop_now) begin
        queue_valid <= {queue_valid[6:0], 1'b1};
        queue_count <= queue_count + 4'd1;
      end else if (pop_now && !push_now) begin
        queue_valid <= {1'b0, queue_valid[7:1]};
        queue_count <= queue_count - 4'd1;
      end
    end
  end

  // entries are not reset, so an empty queue reports slot 0
  assign dq_valid = queue_valid[0];
  assign dq_slot = queue_valid[0] ? queue_slot[0] : 3'd0;
  assign disp_count = queue_count;
  assign disp_head = dq_slot;

  // decoded and restored detection, one slot a cycle through three stages
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      check_slot <= '0;
      check1_valid <= 1'b0;
      check2_valid <= 1'b0;
    end else begin
      check_slot <= check_slot + 3'd1;
      check1_valid <= slot_committed[check_slot];
      check2_valid <= check1_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    check1_slot <= check_slot;
    check1_watermark <= wm_core_bin[slot_wm_core[check_slot]];
    check1_base <= slot_wm_base[check_slot];
    check1_height <= slot_frame_height[check_slot];
    check1_final_watermark <= wm_final_bin[slot_wm_core[check_slot]];
    check1_final_base <= slot_wm_final_base[check_slot];
    check2_slot <= check1_slot;
    check2_distance <= check1_watermark - check1_base;
    check2_final_distance <= check1_final_watermark - check1_final_base;
    check2_height <= check1_height;
  end

  // a distance covers the frame when it is not negative and reaches the height
  assign check2_decoded = !check2_distance[15] && check2_distance[14:0] >= {2'd0, check2_height};
  assign check2_restored = !check2_final_distance[15] && check2_final_distance[14:0] >= {2'd0, check2_height};
  assign check2_select = check2_valid ? (8'd1 << check2_slot) & slot_committed : 8'd0;
  assign decoded_set = check2_decoded ? check2_select : 8'd0;
  assign restored_set = check2_restored ? check2_select : 8'd0;

endmodule
