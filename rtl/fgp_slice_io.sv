module fgp_slice_io (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          sr_in_valid,
  output logic          sr_in_ready,
  input  logic          sr_in_head,
  input  logic          sr_in_last,
  input  logic [31:0]   sr_in_data,

  output logic          sr_out_valid,
  input  logic          sr_out_ready,
  output logic          sr_out_head,
  output logic          sr_out_last,
  output logic [31:0]   sr_out_data,

  input  logic          fg_in_valid,
  output logic          fg_in_ready,
  input  logic          fg_in_head,
  input  logic          fg_in_last,
  input  logic [31:0]   fg_in_data,

  output logic          fg_out_valid,
  input  logic          fg_out_ready,
  output logic          fg_out_head,
  output logic          fg_out_last,
  output logic [31:0]   fg_out_data,

  input  logic          bc_valid,
  input  logic [1:0]    bc_sel,
  input  logic [8:0]    bc_addr,
  input  logic [127:0]  bc_data,
  input  logic          bc_last,

  // upscaler side
  output logic          up_in_valid,
  input  logic          up_in_ready,
  output logic          up_in_head,
  output logic          up_in_last,
  output logic [31:0]   up_in_data,
  input  logic          up_out_valid,
  output logic          up_out_ready,
  input  logic          up_out_head,
  input  logic          up_out_last,
  input  logic [31:0]   up_out_data,

  // grain path, first stage
  output logic          grain_in_valid,
  output logic          grain_in_head,
  output logic          grain_in_last,
  output logic [1:0]    grain_in_type,
  output logic [15:0]   grain_in_data,
  output logic          grain_en,

  // grain path, last stage
  input  logic          grain_out_valid,
  input  logic          grain_out_head,
  input  logic          grain_out_last,
  input  logic [15:0]   grain_out_data,

  // frame state
  input  logic          loaded_next,
  input  logic          load_done,
  input  logic [12:0]   width,
  input  logic [12:0]   last_row,
  input  logic [6:0]    grain_avail_next,
  output logic          frame_done,

  // broadcast port register
  output logic          bcq_valid,
  output logic [1:0]    bcq_sel,
  output logic [8:0]    bcq_addr,
  output logic [127:0]  bcq_data,
  output logic          bcq_last
);

  localparam logic [1:0] TYPE_Y = 2'd0;
  localparam logic [1:0] TYPE_Y2 = 2'd1;
  localparam logic [1:0] TYPE_CB = 2'd2;
  localparam logic [1:0] TYPE_CR = 2'd3;

  // upscaler input skid buffer
  logic        sr_skid_valid;
  logic        sr_skid_head;
  logic        sr_skid_last;
  logic [31:0] sr_skid_data;
  logic        sr_accept;
  logic        up_take;

  assign sr_accept = sr_in_valid & sr_in_ready;
  assign up_take = up_in_valid & up_in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sr_in_ready <= 1'b0;
      sr_skid_valid <= 1'b0;
      up_in_valid <= 1'b0;
    end else if (sr_skid_valid) begin
      if (up_take) begin
        sr_skid_valid <= 1'b0;
        sr_in_ready <= 1'b1;
      end
    end else if (sr_accept) begin
      if (!up_in_valid || up_take) begin
        up_in_valid <= 1'b1;
      end else begin
        sr_skid_valid <= 1'b1;
        sr_in_ready <= 1'b0;
      end
    end else begin
      sr_in_ready <= 1'b1;
      if (up_take) begin
        up_in_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sr_skid_valid) begin
      if (up_take) begin
        up_in_head <= sr_skid_head;
        up_in_last <= sr_skid_last;
        up_in_data <= sr_skid_data;
      end
    end else if (sr_accept) begin
      if (!up_in_valid || up_take) begin
        up_in_head <= sr_in_head;
        up_in_last <= sr_in_last;
        up_in_data <= sr_in_data;
      end else begin
        sr_skid_head <= sr_in_head;
        sr_skid_last <= sr_in_last;
        sr_skid_data <= sr_in_data;
      end
    end
  end

  // upscaler output register with skid
  logic        up_skid_valid;
  logic        up_skid_head;
  logic        up_skid_last;
  logic [31:0] up_skid_data;
  logic        up_push;
  logic        sr_out_take;

  assign up_push = up_out_valid & up_out_ready;
  assign sr_out_take = sr_out_valid & sr_out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_out_ready <= 1'b0;
      up_skid_valid <= 1'b0;
      sr_out_valid <= 1'b0;
    end else if (up_skid_valid) begin
      if (sr_out_take) begin
        up_skid_valid <= 1'b0;
        up_out_ready <= 1'b1;
      end
    end else if (up_push) begin
      if (!sr_out_valid || sr_out_take) begin
        sr_out_valid <= 1'b1;
      end else begin
        up_skid_valid <= 1'b1;
        up_out_ready <= 1'b0;
      end
    end else begin
      up_out_ready <= 1'b1;
      if (sr_out_take) begin
        sr_out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (up_skid_valid) begin
      if (sr_out_take) begin
        sr_out_head <= up_skid_head;
        sr_out_last <= up_skid_last;
        sr_out_data <= up_skid_data;
      end
    end else if (up_push) begin
      if (!sr_out_valid || sr_out_take) begin
        sr_out_head <= up_out_head;
        sr_out_last <= up_out_last;
        sr_out_data <= up_out_data;
      end else begin
        up_skid_head <= up_out_head;
        up_skid_last <= up_out_last;
        up_skid_data <= up_out_data;
      end
    end
  end

  // grain output register with skid
  // the whole grain path advances on grain_en, a flop, so that the output ready never fans out
  // into the pipeline. the skid takes the one transfer in flight when fg_out_ready drops.
  logic        fg_skid_valid;
  logic        fg_skid_head;
  logic        fg_skid_last;
  logic [15:0] fg_skid_data;
  logic        fg_skid_valid_next;
  logic        grain_push;
  logic        fg_out_take;

  assign grain_push = grain_en & grain_out_valid;
  assign fg_out_take = fg_out_valid & fg_out_ready;

  always_comb begin
    fg_skid_valid_next = fg_skid_valid;
    if (fg_skid_valid) begin
      if (fg_out_take) begin
        fg_skid_valid_next = 1'b0;
      end
    end else if (grain_push && fg_out_valid && !fg_out_ready) begin
      fg_skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fg_skid_valid <= 1'b0;
      grain_en <= 1'b0;
      fg_out_valid <= 1'b0;
    end else begin
      fg_skid_valid <= fg_skid_valid_next;
      grain_en <= !fg_skid_valid_next;
      if (fg_skid_valid) begin
        if (fg_out_take) begin
          fg_out_valid <= 1'b1;
        end
      end else if (grain_push) begin
        fg_out_valid <= 1'b1;
      end else if (fg_out_take) begin
        fg_out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fg_skid_valid) begin
      if (fg_out_take) begin
        fg_out_head <= fg_skid_head;
        fg_out_last <= fg_skid_last;
        fg_out_data <= {16'b0, fg_skid_data};
      end
    end else if (grain_push) begin
      if (!fg_out_valid || fg_out_take) begin
        fg_out_head <= grain_out_head;
        fg_out_last <= grain_out_last;
        fg_out_data <= {16'b0, grain_out_data};
      end else begin
        fg_skid_head <= grain_out_head;
        fg_skid_last <= grain_out_last;
        fg_skid_data <= grain_out_data;
      end
    end
  end

  // end of frame at the output
  logic [12:0] out_row;

  always_ff @(posedge clk) begin
    if (fg_out_take && fg_out_head) begin
      out_row <= fg_out_data[15:3];
    end
  end

  assign frame_done = fg_out_take & !fg_out_head & fg_out_last & (out_row == last_row);

  // grain input register and admission
  // fg_in_ready is computed a cycle ahead and is high only when the sample it admits can enter
  // the pipeline at once with its grain value, so the latency from fg_in to fg_out is fixed.
  // a header takes one bubble cycle, in which the fetch checks the row it fetched ahead.
  logic        fg_accept;
  logic        accept_head;
  logic        accept_data;
  logic        expect_head;
  logic        expect_head_next;
  logic        input_done;
  logic        input_done_next;
  logic        head_pending_next;
  logic        data_pending_next;
  logic        grain_ok_next;
  logic [12:0] in_row;
  logic        row_even;
  logic [1:0]  phase;
  logic [12:0] luma_count;
  logic [12:0] width_less_one;
  logic [1:0]  accept_type;

  assign fg_accept = fg_in_valid & fg_in_ready;
  assign accept_head = fg_accept & fg_in_head;
  assign accept_data = fg_accept & !fg_in_head;

  always_comb begin
    expect_head_next = expect_head;
    if (load_done || (accept_data && fg_in_last)) begin
      expect_head_next = 1'b1;
    end else if (accept_head) begin
      expect_head_next = 1'b0;
    end
  end

  always_comb begin
    input_done_next = input_done;
    if (load_done) begin
      input_done_next = 1'b0;
    end else if (accept_data && fg_in_last && in_row == last_row) begin
      input_done_next = 1'b1;
    end
  end

  assign head_pending_next = accept_head | (grain_in_valid & grain_in_head & !grain_en);
  assign data_pending_next = accept_data | (grain_in_valid & !grain_in_head & !grain_en);
  assign grain_ok_next = grain_avail_next > {6'b0, data_pending_next};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fg_in_ready <= 1'b0;
      expect_head <= 1'b1;
      input_done <= 1'b0;
      grain_in_valid <= 1'b0;
    end else begin
      fg_in_ready <= !fg_skid_valid_next & loaded_next & !input_done_next
                     & (expect_head_next | (!head_pending_next & grain_ok_next));
      expect_head <= expect_head_next;
      input_done <= input_done_next;
      if (fg_accept) begin
        grain_in_valid <= 1'b1;
      end else if (grain_en) begin
        grain_in_valid <= 1'b0;
      end
    end
  end

  // sample type from the order Y, Y, Cb, Cr of even rows
  always_ff @(posedge clk) begin
    width_less_one <= width - 13'd1;
  end

  always_comb begin
    accept_type = TYPE_Y;
    if (row_even) begin
      accept_type = phase;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_head) begin
      in_row <= fg_in_data[15:3];
      row_even <= !fg_in_data[3];
      phase <= TYPE_Y;
      luma_count <= 13'd0;
    end else if (accept_data) begin
      if (!accept_type[1]) begin
        luma_count <= luma_count + 13'd1;
      end
      case (phase)
        TYPE_Y: phase <= (luma_count == width_less_one) ? TYPE_CB : TYPE_Y2;
        TYPE_Y2: phase <= TYPE_CB;
        TYPE_CB: phase <= TYPE_CR;
        default: phase <= TYPE_Y;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fg_accept) begin
      grain_in_head <= fg_in_head;
      grain_in_last <= fg_in_last;
      grain_in_type <= accept_type;
      grain_in_data <= fg_in_data[15:0];
    end
  end

  // broadcast port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcq_valid <= 1'b0;
    end else begin
      bcq_valid <= bc_valid;
    end
  end

  always_ff @(posedge clk) begin
    bcq_sel <= bc_sel;
    bcq_addr <= bc_addr;
    bcq_data <= bc_data;
    bcq_last <= bc_last;
  end

  logic unused_in;
  assign unused_in = ^fg_in_data[31:16];

endmodule
