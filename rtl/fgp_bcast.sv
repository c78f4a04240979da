module fgp_bcast
  import fgp_pkg::*;
(
  input  logic          clk_core,
  input  logic          rst_n,

  input  logic          set_valid,
  input  logic [2:0]    set_slot,
  output logic          set_taken,
  input  logic          dq_pop,
  input  logic [7:0]    slot_cleared,

  output logic          mst_rd_en,
  output logic [1:0]    mst_rd_sel,
  output logic [8:0]    mst_rd_addr,
  input  logic [127:0]  mst_rd_data,

  input  logic [3:0]    bc_req,
  output logic [3:0]    bc_valid,
  output logic [1:0]    bc_sel,
  output logic [8:0]    bc_addr,
  output logic [127:0]  bc_data,
  output logic          bc_last,

  output logic [7:0]    slot_displayed_set
);

  logic [3:0]       request_q;
  logic [3:0]       seen_low;
  logic [3:0]       holding;
  logic [3:0][2:0]  held_slot;
  logic             set_stale;
  logic [3:0]       held_stale;
  logic [3:0]       has_set;
  logic [3:0]       finished;
  logic [3:0]       showing;
  logic [1:0][3:0]  done_mask;
  logic [1:0]       all_done;
  logic             taken_sent;

  logic [3:0]       eligible;
  logic             load_start;
  logic             read_last;
  logic [3:0]       read_mask;
  logic             pipe_valid;
  logic [3:0]       pipe_mask;
  logic [1:0]       pipe_sel;
  logic [8:0]       pipe_addr;
  logic             pipe_last;

  // requests come from the far end of the band
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      request_q <= 4'd0;
    end else begin
      request_q <= bc_req;
    end
  end

  // a slice that asks again after a low has finished the frame it held
  assign finished = request_q & seen_low & holding;
  assign eligible = request_q & seen_low & ~has_set & {4{set_valid}};
  assign load_start = (!mst_rd_en || read_last) && eligible != 4'd0;

  // every slice that asks when a load starts takes the same pass of the bus; a slice that asks
  // later waits for the next pass, at most one load

  // slice state
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      seen_low <= 4'hF;
      holding <= 4'd0;
      has_set <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (load_start && eligible[k]) begin
          seen_low[k] <= 1'b0;
        end else if (!request_q[k]) begin
          seen_low[k] <= 1'b1;
        end
        if (mst_rd_en && read_last && read_mask[k]) begin
          holding[k] <= 1'b1;
        end else if (finished[k]) begin
          holding[k] <= 1'b0;
        end
        if (!set_valid) begin
          has_set[k] <= 1'b0;
        end else if (mst_rd_en && read_last && read_mask[k]) begin
          has_set[k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      if (load_start && eligible[k]) begin
        held_slot[k] <= set_slot;
      end
    end
  end

  // a showing goes stale when its slot is released or committed again after the generator took
  // the frame from the queue. Its finishes still close the showing's mask but set no displayed
  // bit, because the slot may hold another frame by then.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      set_stale <= 1'b0;
    end else if (dq_pop) begin
      set_stale <= 1'b0;
    end else if (slot_cleared[set_slot]) begin
      set_stale <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      held_stale <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (load_start && eligible[k]) begin
          held_stale[k] <= set_stale | slot_cleared[set_slot];
        end else if (slot_cleared[held_slot[k]]) begin
          held_stale[k] <= 1'b1;
        end
      end
    end
  end

  // display completion per showing. Every slice loads every showing in queue order, and N+2 is
  // loaded only after all four slices hold N+1, so one bit a slice tells the two in flight apart.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      showing <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (mst_rd_en && read_last && read_mask[k]) begin
          showing[k] <= ~showing[k];
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [3:0] mask;
      mask = done_mask[p];
      for (int k = 0; k < 4; k++) begin
        if (finished[k] && showing[k] == 1'(p)) begin
          mask[k] = 1'b1;
        end
      end
      all_done[p] = mask == 4'hF;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      done_mask <= '0;
      slot_displayed_set <= 8'd0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < 4; k++) begin
          if (all_done[p]) begin
            done_mask[p][k] <= 1'b0;
          end else if (finished[k] && showing[k] == 1'(p)) begin
            done_mask[p][k] <= 1'b1;
          end
        end
      end
      for (int s = 0; s < 8; s++) begin
        logic hit;
        hit = 1'b0;
        for (int k = 0; k < 4; k++) begin
          if (finished[k] && !held_stale[k] && held_slot[k] == 3'(s) && all_done[showing[k]]) begin
            hit = 1'b1;
          end
        end
        slot_displayed_set[s] <= hit;
      end
    end
  end

  // hand back the master srams once every slice holds the set
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      set_taken <= 1'b0;
      taken_sent <= 1'b0;
    end else begin
      set_taken <= set_valid && !taken_sent && has_set == 4'hF;
      if (!set_valid) begin
        taken_sent <= 1'b0;
      end else if (has_set == 4'hF) begin
        taken_sent <= 1'b1;
      end
    end
  end

  // read sequence: parameter block, luma, cb, cr
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mst_rd_en <= 1'b0;
    end else if (load_start) begin
      mst_rd_en <= 1'b1;
    end else if (read_last) begin
      mst_rd_en <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_last <= 1'b0;
    end else if (load_start) begin
      read_last <= 1'b0;
    end else if (mst_rd_en) begin
      read_last <= mst_rd_sel == BC_CR && mst_rd_addr == 9'(CHROMA_TPL_WORDS - 2);
    end
  end

  always_ff @(posedge clk_core) begin
    if (load_start) begin
      mst_rd_sel <= BC_PARAMS;
      mst_rd_addr <= 9'd0;
      read_mask <= eligible;
    end else if (mst_rd_en) begin
      if (mst_rd_sel == BC_PARAMS && mst_rd_addr == 9'(SLICE_PARAM_WORDS - 1)) begin
        mst_rd_sel <= BC_LUMA;
        mst_rd_addr <= 9'd0;
      end else if (mst_rd_sel == BC_LUMA && mst_rd_addr == 9'(LUMA_TPL_WORDS - 1)) begin
        mst_rd_sel <= BC_CB;
        mst_rd_addr <= 9'd0;
      end else if (mst_rd_sel == BC_CB && mst_rd_addr == 9'(CHROMA_TPL_WORDS - 1)) begin
        mst_rd_sel <= BC_CR;
        mst_rd_addr <= 9'd0;
      end else begin
        mst_rd_addr <= mst_rd_addr + 9'd1;
      end
    end
  end

  // read data arrives the cycle after the read
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pipe_valid <= 1'b0;
    end else begin
      pipe_valid <= mst_rd_en;
    end
  end

  always_ff @(posedge clk_core) begin
    if (mst_rd_en) begin
      pipe_mask <= read_mask;
      pipe_sel <= mst_rd_sel;
      pipe_addr <= mst_rd_addr;
      pipe_last <= read_last;
    end
  end

  // bus registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bc_valid <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        bc_valid[k] <= pipe_valid && pipe_mask[k];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (pipe_valid) begin
      bc_sel <= pipe_sel;
      bc_addr <= pipe_addr;
      bc_last <= pipe_last;
      bc_data <= mst_rd_data;
    end
  end

endmodule
