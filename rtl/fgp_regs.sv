module fgp_regs
  import fgp_pkg::*;
(
  input  logic             clk_ctrl,
  input  logic             ctrl_rst_n,
  input  logic             core_rst_n,

  input  logic             axil_awvalid,
  output logic             axil_awready,
  input  logic [15:0]      axil_awaddr,
  input  logic             axil_wvalid,
  output logic             axil_wready,
  input  logic [31:0]      axil_wdata,
  input  logic [3:0]       axil_wstrb,
  output logic             axil_bvalid,
  input  logic             axil_bready,
  output logic [1:0]       axil_bresp,
  input  logic             axil_arvalid,
  output logic             axil_arready,
  input  logic [15:0]      axil_araddr,
  output logic             axil_rvalid,
  input  logic             axil_rready,
  output logic [31:0]      axil_rdata,
  output logic [1:0]       axil_rresp,
  output logic             irq,

  output logic             cmd_valid,
  output logic [1:0]       cmd_op,
  output logic [2:0]       cmd_slot,
  input  logic             cmd_done,

  output logic             win_req,
  output logic             win_gauss,
  output logic             win_we,
  output logic [7:0]       win_addr,
  output logic [127:0]     win_wdata,
  input  logic             prm_done,
  input  logic [63:0]      prm_rdata,
  input  logic             gss_done,
  input  logic [127:0]     gss_rdata,

  input  logic [7:0]       slot_committed,
  input  logic [7:0]       slot_decoded,
  input  logic [7:0]       slot_restored,
  input  logic [7:0]       slot_aborted,
  input  logic [7:0]       slot_upscaled,
  input  logic [7:0]       slot_displayed,
  input  logic [3:0]       disp_count,
  input  logic [2:0]       disp_head,
  input  logic             cmd_error_toggle,
  output logic             gauss_ready,
  input  logic [3:0][15:0] wm_core_bin,
  input  logic [3:0][15:0] wm_final_bin,
  input  logic [3:0][15:0] wm_up_bin
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    W_IDLE,
    W_ACCEPT,
    W_ACT,
    W_WAIT_CMD,
    W_WAIT_WIN,
    W_RESP
  } write_state_t;

  typedef enum logic [2:0] {
    R_IDLE,
    R_ACCEPT,
    R_ACT,
    R_WAIT_WIN,
    R_RESP
  } read_state_t;

  write_state_t write_state;
  read_state_t read_state;

  logic awready_q;
  logic wready_q;
  logic bvalid_q;
  logic arready_q;
  logic rvalid_q;
  logic irq_q;

  logic [15:0] write_addr;
  logic [31:0] write_data;
  logic [3:0] write_strb;
  logic [15:0] read_addr;

  logic core_rst_q;
  logic [7:0] committed_q;
  logic [7:0] upscaled_q;
  logic [7:0] displayed_q;
  logic cmd_done_q;
  logic cmd_error_q;
  logic prm_done_q;
  logic gss_done_q;

  logic core_reset_fall;
  logic cmd_done_event;
  logic cmd_error_event;
  logic win_event;

  logic cmd_pending;
  logic win_pending;

  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [3:0] irq_set;
  logic [3:0] irq_clear;
  logic [7:0] aborted;
  logic [7:0] aborted_next;

  logic [31:0] param_hold;
  logic [2:0][31:0] gauss_hold;

  logic write_aligned;
  logic write_is_cmd;
  logic write_is_param;
  logic write_is_gauss;
  logic write_is_window;
  logic write_is_reg;
  logic write_final_half;
  logic write_to_ctrl;
  logic write_to_irq_status;
  logic write_to_irq_enable;
  logic [1:0] write_op;

  logic read_aligned;
  logic read_is_param;
  logic read_is_gauss;
  logic read_is_window;
  logic read_is_reg;
  logic [31:0] read_value;
  logic [31:0] window_word;

  logic read_issue;
  logic write_issue;
  logic cmd_issue;

  // ready and valid go low in the first cycle of a control reset, before the flops clear
  assign axil_awready = awready_q & ctrl_rst_n;
  assign axil_wready = wready_q & ctrl_rst_n;
  assign axil_bvalid = bvalid_q & ctrl_rst_n;
  assign axil_arready = arready_q & ctrl_rst_n;
  assign axil_rvalid = rvalid_q & ctrl_rst_n;
  assign irq = irq_q;

  // core domain samples, these run through a control reset so no stale edge is seen after it
  always_ff @(posedge clk_ctrl) begin
    core_rst_q <= core_rst_n;
    committed_q <= slot_committed;
    upscaled_q <= slot_upscaled;
    displayed_q <= slot_displayed;
    cmd_done_q <= cmd_done;
    cmd_error_q <= cmd_error_toggle;
    prm_done_q <= prm_done;
    gss_done_q <= gss_done;
  end

  assign core_reset_fall = core_rst_q & ~core_rst_n;
  assign cmd_done_event = cmd_done ^ cmd_done_q;
  assign cmd_error_event = cmd_error_toggle ^ cmd_error_q;
  assign win_event = win_gauss ? gss_done ^ gss_done_q : prm_done ^ prm_done_q;

  // write address decode
  always_comb begin
    write_aligned = write_addr[1:0] == 2'd0;
    write_is_cmd = write_aligned && (write_addr[15:2] == REG_SLOT_COMMIT[15:2] ||
                                     write_addr[15:2] == REG_SLOT_RELEASE[15:2] ||
                                     write_addr[15:2] == REG_DISP_PUSH[15:2]);
    write_is_param = write_addr[15:11] == PARAM_WINDOW[15:11];
    write_is_gauss = write_addr[15:12] == GAUSS_WINDOW[15:12];
    write_is_window = write_aligned & (write_is_param | write_is_gauss);
    write_final_half = write_is_param ? write_addr[2] : write_addr[3:2] == 2'd3;
    write_to_ctrl = write_aligned && write_addr[15:2] == REG_CTRL[15:2];
    write_to_irq_status = write_aligned && write_addr[15:2] == REG_IRQ_STATUS[15:2];
    write_to_irq_enable = write_aligned && write_addr[15:2] == REG_IRQ_ENABLE[15:2];

    case (write_addr[15:2])
      REG_ID[15:2],
      REG_CTRL[15:2],
      REG_STATUS[15:2],
      REG_IRQ_STATUS[15:2],
      REG_IRQ_ENABLE[15:2],
      REG_SLOT_STATE[15:2],
      REG_SLOT_STATE2[15:2],
      REG_ABORTED[15:2],
      REG_WM_CORE0[15:2],
      REG_WM_CORE0[15:2] + 14'd1,
      REG_WM_CORE0[15:2] + 14'd2,
      REG_WM_CORE0[15:2] + 14'd3,
      REG_WM_UP0[15:2],
      REG_WM_UP0[15:2] + 14'd1,
      REG_WM_UP0[15:2] + 14'd2,
      REG_WM_UP0[15:2] + 14'd3,
      REG_WM_FINAL0[15:2],
      REG_WM_FINAL0[15:2] + 14'd1,
      REG_WM_FINAL0[15:2] + 14'd2,
      REG_WM_FINAL0[15:2] + 14'd3: write_is_reg = write_aligned;
      default: write_is_reg = 1'b0;
    endcase

    case (write_addr[15:2])
      REG_SLOT_RELEASE[15:2]: write_op = CMD_RELEASE;
      REG_DISP_PUSH[15:2]: write_op = CMD_DISP_PUSH;
      default: write_op = CMD_COMMIT;
    endcase
  end

  // read address decode and register values
  always_comb begin
    read_is_param = read_addr[15:11] == PARAM_WINDOW[15:11];
    read_is_gauss = read_addr[15:12] == GAUSS_WINDOW[15:12];
    read_aligned = read_addr[1:0] == 2'd0;
    read_is_window = read_aligned & (read_is_param | read_is_gauss);
    read_is_reg = read_aligned;
    read_value = '0;

    case (read_addr[15:2])
      REG_ID[15:2]: read_value = ID_VALUE;
      REG_CTRL[15:2]: read_value = {31'd0, gauss_ready};
      REG_STATUS[15:2]: read_value = {21'd0, disp_head, disp_count, 3'd0, ~core_rst_n};
      REG_IRQ_STATUS[15:2]: read_value = {28'd0, irq_status};
      REG_IRQ_ENABLE[15:2]: read_value = {28'd0, irq_enable};
      REG_SLOT_COMMIT[15:2],
      REG_SLOT_RELEASE[15:2],
      REG_DISP_PUSH[15:2]: read_value = '0;
      REG_SLOT_STATE[15:2]: read_value = {slot_displayed, slot_upscaled, slot_decoded, slot_committed};
      REG_SLOT_STATE2[15:2]: read_value = {16'd0, slot_aborted, slot_restored};
      REG_ABORTED[15:2]: read_value = {24'd0, aborted};
      REG_WM_CORE0[15:2]: read_value = {16'd0, wm_core_bin[0]};
      REG_WM_CORE0[15:2] + 14'd1: read_value = {16'd0, wm_core_bin[1]};
      REG_WM_CORE0[15:2] + 14'd2: read_value = {16'd0, wm_core_bin[2]};
      REG_WM_CORE0[15:2] + 14'd3: read_value = {16'd0, wm_core_bin[3]};
      REG_WM_UP0[15:2]: read_value = {16'd0, wm_up_bin[0]};
      REG_WM_UP0[15:2] + 14'd1: read_value = {16'd0, wm_up_bin[1]};
      REG_WM_UP0[15:2] + 14'd2: read_value = {16'd0, wm_up_bin[2]};
      REG_WM_UP0[15:2] + 14'd3: read_value = {16'd0, wm_up_bin[3]};
      REG_WM_FINAL0[15:2]: read_value = {16'd0, wm_final_bin[0]};
      REG_WM_FINAL0[15:2] + 14'd1: read_value = {16'd0, wm_final_bin[1]};
      REG_WM_FINAL0[15:2] + 14'd2: read_value = {16'd0, wm_final_bin[2]};
      REG_WM_FINAL0[15:2] + 14'd3: read_value = {16'd0, wm_final_bin[3]};
      default: read_is_reg = 1'b0;
    endcase

    if (read_is_param) begin
      window_word = read_addr[2] ? prm_rdata[63:32] : prm_rdata[31:0];
    end else begin
      window_word = gss_rdata[32*read_addr[3:2] +: 32];
    end
  end

  // one window request at a time, a read goes first when both are ready in the same cycle
  assign read_issue = read_state == R_ACT && read_is_window && core_rst_n && !win_pending;
  assign write_issue = write_state == W_ACT && write_is_window && core_rst_n && write_strb == 4'hF &&
                       write_final_half && !win_pending && !read_issue;
  assign cmd_issue = write_state == W_ACT && write_is_cmd && core_rst_n && write_strb[0] && !cmd_pending;

  // request trackers follow the core domain, so they clear on a core reset and survive a
  // control reset, and a request left running by a control reset is waited for before the next
  always_ff @(posedge clk_ctrl) begin
    if (!core_rst_n) begin
      cmd_pending <= 1'b0;
      win_pending <= 1'b0;
    end else begin
      if (cmd_issue) begin
        cmd_pending <= 1'b1;
      end else if (cmd_done_event) begin
        cmd_pending <= 1'b0;
      end
      if (read_issue || write_issue) begin
        win_pending <= 1'b1;
      end else if (win_event) begin
        win_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (cmd_issue) begin
      cmd_op <= write_op;
      cmd_slot <= write_data[2:0];
    end
    if (read_issue) begin
      win_gauss <= read_is_gauss;
      win_we <= 1'b0;
      win_addr <= read_is_param ? read_addr[10:3] : read_addr[11:4];
    end else if (write_issue) begin
      win_gauss <= write_is_gauss;
      win_we <= 1'b1;
      win_addr <= write_is_param ? write_addr[10:3] : write_addr[11:4];
      if (write_is_param) begin
        win_wdata <= {64'd0, write_data, param_hold};
      end else begin
        win_wdata <= {write_data, gauss_hold[2], gauss_hold[1], gauss_hold[0]};
      end
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (!ctrl_rst_n) begin
      cmd_valid <= 1'b0;
      win_req <= 1'b0;
    end else begin
      cmd_valid <= cmd_issue;
      win_req <= read_issue | write_issue;
    end
  end

  // window halves held until the final word of an entry
  always_ff @(posedge clk_ctrl) begin
    if (write_state == W_ACT && write_is_window && core_rst_n && write_strb == 4'hF && !write_final_half) begin
      if (write_is_param) begin
        param_hold <= write_data;
      end else begin
        gauss_hold[write_addr[3:2]] <= write_data;
      end
    end
  end

  // write channel
  always_ff @(posedge clk_ctrl) begin
    if (!ctrl_rst_n) begin
      write_state <= W_IDLE;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
      axil_bresp <= RESP_OKAY;
    end else begin
      case (write_state)
        W_IDLE: begin
          if (axil_awvalid && axil_wvalid) begin
            awready_q <= 1'b1;
            wready_q <= 1'b1;
            write_state <= W_ACCEPT;
          end
        end
        W_ACCEPT: begin
          if (axil_awvalid && axil_wvalid) begin
            awready_q <= 1'b0;
            wready_q <= 1'b0;
            write_state <= W_ACT;
          end
        end
        W_ACT: begin
          if (write_is_cmd) begin
            if (!core_rst_n) begin
              bvalid_q <= 1'b1;
              axil_bresp <= RESP_SLVERR;
              write_state <= W_RESP;
            end else if (!write_strb[0]) begin
              bvalid_q <= 1'b1;
              axil_bresp <= RESP_OKAY;
              write_state <= W_RESP;
            end else if (cmd_issue) begin
              write_state <= W_WAIT_CMD;
            end
          end else if (write_is_window) begin
            if (!core_rst_n || write_strb != 4'hF) begin
              bvalid_q <= 1'b1;
              axil_bresp <= RESP_SLVERR;
              write_state <= W_RESP;
            end else if (!write_final_half) begin
              bvalid_q <= 1'b1;
              axil_bresp <= RESP_OKAY;
              write_state <= W_RESP;
            end else if (write_issue) begin
              write_state <= W_WAIT_WIN;
            end
          end else begin
            bvalid_q <= 1'b1;
            axil_bresp <= write_is_reg ? RESP_OKAY : RESP_SLVERR;
            write_state <= W_RESP;
          end
        end
        // a completion seen together with the core reset still counts, because the core acted
        W_WAIT_CMD: begin
          if (cmd_done_event || !core_rst_n) begin
            bvalid_q <= 1'b1;
            axil_bresp <= cmd_done_event ? RESP_OKAY : RESP_SLVERR;
            write_state <= W_RESP;
          end
        end
        W_WAIT_WIN: begin
          if (win_event || !core_rst_n) begin
            bvalid_q <= 1'b1;
            axil_bresp <= win_event ? RESP_OKAY : RESP_SLVERR;
            write_state <= W_RESP;
          end
        end
        W_RESP: begin
          if (axil_bready) begin
            bvalid_q <= 1'b0;
            write_state <= W_IDLE;
          end
        end
        default: write_state <= W_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (write_state == W_ACCEPT) begin
      write_addr <= axil_awaddr;
      write_data <= axil_wdata;
      write_strb <= axil_wstrb;
    end
  end

  // read channel
  always_ff @(posedge clk_ctrl) begin
    if (!ctrl_rst_n) begin
      read_state <= R_IDLE;
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
      axil_rresp <= RESP_OKAY;
    end else begin
      case (read_state)
        R_IDLE: begin
          if (axil_arvalid) begin
            arready_q <= 1'b1;
            read_state <= R_ACCEPT;
          end
        end
        R_ACCEPT: begin
          if (axil_arvalid) begin
            arready_q <= 1'b0;
            read_state <= R_ACT;
          end
        end
        R_ACT: begin
          if (read_is_window) begin
            if (!core_rst_n) begin
              rvalid_q <= 1'b1;
              axil_rresp <= RESP_SLVERR;
              read_state <= R_RESP;
            end else if (read_issue) begin
              read_state <= R_WAIT_WIN;
            end
          end else begin
            rvalid_q <= 1'b1;
            axil_rresp <= read_is_reg ? RESP_OKAY : RESP_SLVERR;
            read_state <= R_RESP;
          end
        end
        R_WAIT_WIN: begin
          if (win_event || !core_rst_n) begin
            rvalid_q <= 1'b1;
            axil_rresp <= win_event ? RESP_OKAY : RESP_SLVERR;
            read_state <= R_RESP;
          end
        end
        R_RESP: begin
          if (axil_rready) begin
            rvalid_q <= 1'b0;
            read_state <= R_IDLE;
          end
        end
        default: read_state <= R_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (read_state == R_ACCEPT) begin
      read_addr <= axil_araddr;
    end
    if (read_state == R_ACT && !read_is_window) begin
      axil_rdata <= read_is_reg ? read_value : 32'd0;
    end else if (read_state == R_ACT && !core_rst_n) begin
      axil_rdata <= '0;
    end else if (read_state == R_WAIT_WIN) begin
      axil_rdata <= win_event ? window_word : 32'd0;
    end
  end

  // control register survives a control reset alone, so template generation keeps running
  always_ff @(posedge clk_ctrl) begin
    if (!ctrl_rst_n && !core_rst_n) begin
      gauss_ready <= 1'b0;
    end else if (write_state == W_ACT && write_to_ctrl && write_strb[0]) begin
      gauss_ready <= write_data[0];
    end
  end

  // interrupts
  assign irq_set = {cmd_error_event,
                    |(slot_displayed & ~displayed_q),
                    |(slot_upscaled & ~upscaled_q),
                    core_reset_fall};
  assign irq_clear = (write_state == W_ACT && write_to_irq_status && write_strb[0]) ? write_data[3:0] : 4'd0;

  // a command that completes in the last core cycles before the reset is seen in the same
  // control cycle as the reset and is missing from the sampled bitmap, so apply it here
  always_comb begin
    aborted_next = committed_q;
    if (cmd_pending && cmd_done_event && !cmd_error_event) begin
      if (cmd_op == CMD_COMMIT) begin
        aborted_next[cmd_slot] = 1'b1;
      end else if (cmd_op == CMD_RELEASE) begin
        aborted_next[cmd_slot] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (!ctrl_rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq_q <= 1'b0;
      aborted <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (write_state == W_ACT && write_to_irq_enable && write_strb[0]) begin
        irq_enable <= write_data[3:0];
      end
      irq_q <= |(irq_status & irq_enable);
      if (core_reset_fall) begin
        aborted <= aborted_next;
      end
    end
  end

endmodule
