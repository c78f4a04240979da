module fgp_merge_wm (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             wm_rst_n,

  input  logic             row_done,
  input  logic [17:0]      row_user,
  input  logic             row_start,
  input  logic [2:0]       row_start_slot,
  input  logic [1:0]       row_start_slice,

  input  logic [7:0]       slot_committed,
  input  logic [7:0]       slot_superres,
  input  logic [7:0][1:0]  slot_wm_core,
  input  logic [7:0][15:0] slot_wm_base,
  input  logic [7:0][12:0] slot_frame_height,

  output logic [3:0][15:0] wm_up_bin,
  output logic [7:0]       slot_upscaled_set
);

  localparam logic [13:0] FINISHED = 14'h3FFF;

  logic                   event_valid;
  logic [17:0]            event_user;
  logic                   event_stale;

  // rows of each slot inside each slice, and how many of the oldest belong to earlier commits
  logic                   start_valid;
  logic [2:0]             start_slot;
  logic [1:0]             start_slice;
  logic [7:0][3:0]        row_enter;
  logic [7:0][3:0]        row_leave;
  logic [7:0][3:0][3:0]   held_next;
  logic [7:0][3:0][3:0]   held;
  logic [7:0][3:0][3:0]   stale_rows;

  logic                   update_valid;
  logic [1:0]             update_core;
  logic [3:0]             update_order;
  logic [1:0]             update_plane;
  logic [1:0]             update_slice;
  logic [11:0]            update_next;

  // frames of a core in commit order, numbered modulo 16
  logic [7:0]             committed_seen;
  logic [7:0]             commit_event;
  logic [7:0]             release_event;
  logic [7:0]             slot_live;
  logic [7:0][3:0]        slot_order;
  logic [3:0][3:0]        commit_count;

  logic [3:0]             cur_valid;
  logic [3:0][2:0]        cur_slot;
  logic [3:0][3:0]        cur_order;
  logic [3:0][1:0]        cur_epoch;
  logic [3:0]             cur_begun;
  logic [3:0]             frame_begun;
  logic [3:0]             cur_done;
  logic [3:0]             cur_released;

  logic [1:0]             visit_core;
  logic [7:0]             visit_match;
  logic [2:0]             visit_slot;

  // per core and slice, the frame the slice works on and its next unfinished row / 4 in each plane
  logic [3:0][3:0]        slice_valid;
  logic [3:0][3:0][3:0]   slice_order;
  logic [3:0][3:0][2:0]   plane_valid;
  logic [3:0][3:0][2:0][11:0] slice_next;
  logic [3:0][3:0][2:0]   next_write;

  logic [3:0]             scan_offset;
  logic [7:0]             upscaled_set;

  logic [1:0]             scan_core;
  logic [3:0]             scan_item;
  logic [1:0]             scan_slice;
  logic [1:0]             scan_plane;
  logic [13:0]            scan_row;
  logic [14:0]            scan_value;

  logic                   sum_first;
  logic                   sum_last;
  logic [1:0]             sum_core;
  logic [1:0]             sum_epoch;
  logic [14:0]            sum_value;
  logic [14:0]            running_min;
  logic [14:0]            lowest;
  logic [1:0]             lowest_epoch;
  logic [12:0]            lookup_height;
  logic [15:0]            lookup_base;

  logic                   clip_valid;
  logic [1:0]             clip_core;
  logic [1:0]             clip_epoch;
  logic [14:0]            clip_min;
  logic                   clip_complete;

  logic                   result_valid;
  logic [1:0]             result_core;
  logic [1:0]             result_epoch;
  logic                   result_complete;
  logic [15:0]            result_target;

  logic                   apply_valid;
  logic [1:0]             apply_core;
  logic [1:0]             apply_epoch;
  logic                   apply_complete;
  logic                   apply_forward;
  logic [15:0]            apply_target;
  logic [15:0]            advance;

  logic [3:0]             close_wait;
  logic [3:0][2:0]        close_slot;
  logic                   pick_valid;
  logic [1:0]             pick_core;
  logic [2:0]             pick_slot;
  logic                   frame_valid;
  logic [1:0]             frame_core;
  logic [2:0]             lookup_slot;
  logic                   end_valid;
  logic [1:0]             end_core;
  logic [15:0]            frame_end;
  logic [15:0]            close_advance;
  logic                   close_apply;
  logic [1:0]             close_apply_core;
  logic [15:0]            close_target;

  logic [3:0][15:0]       target;
  logic [3:0]             target_current;
  logic [3:0]             approach;
  logic [3:0][15:0]       distance;
  logic [3:0][15:0]       half_turn;
  logic [3:0][14:0]       low_zero;
  logic [3:0][14:0]       fill;
  logic [3:0][15:0]       next_count;
  logic [3:0]             step;
  logic [3:0]             stepped;

  // rows leaving up_, then their core and slot fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      event_valid <= row_done;
      update_valid <= event_valid && event_user[17:16] != 2'd3 && slot_live[event_user[2:0]] && !event_stale;
    end
  end

  always_ff @(posedge clk) begin
    event_user <= row_user;
    update_core <= slot_wm_core[event_user[2:0]];
    update_order <= slot_order[event_user[2:0]];
    update_plane <= event_user[17:16];
    update_slice <= event_user[4:3];
    update_next <= {1'b0, event_user[15:5]} + 12'd1;
  end

  // a row of a slot's earlier frame still inside a slice when the slot is committed again counts for
  // no frame. Each slice keeps its rows in order, so these are the oldest rows of the slot there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= row_start;
    end
  end

  always_ff @(posedge clk) begin
    start_slot <= row_start_slot;
    start_slice <= row_start_slice;
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      for (int slice = 0; slice < 4; slice++) begin
        row_enter[slot][slice] = start_valid && start_slot == 3'(slot) && start_slice == 2'(slice);
        row_leave[slot][slice] = event_valid && event_user[2:0] == 3'(slot) && event_user[4:3] == 2'(slice);
        held_next[slot][slice] = held[slot][slice] + {3'd0, row_enter[slot][slice]} - {3'd0, row_leave[slot][slice]};
      end
    end
  end

  assign event_stale = stale_rows[event_user[2:0]][event_user[4:3]] != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      stale_rows <= '0;
    end else begin
      held <= held_next;
      for (int slot = 0; slot < 8; slot++) begin
        for (int slice = 0; slice < 4; slice++) begin
          if (commit_event[slot]) begin
            stale_rows[slot][slice] <= held_next[slot][slice];
          end else if (row_leave[slot][slice] && stale_rows[slot][slice] != 4'd0) begin
            stale_rows[slot][slice] <= stale_rows[slot][slice] - 4'd1;
          end
        end
      end
    end
  end

  // next-row values are written only by their own row reports
  always_comb begin
    for (int core = 0; core < 4; core++) begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int plane = 0; plane < 3; plane++) begin
          next_write[core][slice][plane] = update_valid && update_core == 2'(core)
                                           && update_slice == 2'(slice) && update_plane == 2'(plane);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int core = 0; core < 4; core++) begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int plane = 0; plane < 3; plane++) begin
          if (next_write[core][slice][plane]) begin
            slice_next[core][slice][plane] <= update_next;
          end
        end
      end
    end
  end

  // commits and releases seen on the committed bits; only frames with super-resolution are counted
  assign commit_event = slot_committed & ~committed_seen;
  assign release_event = committed_seen & ~slot_committed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed_seen <= '0;
      slot_live <= '0;
      commit_count <= '0;
    end else begin
      committed_seen <= slot_committed;
      slot_live <= (slot_live | (commit_event & slot_superres)) & ~release_event;
      for (int core = 0; core < 4; core++) begin
        for (int slot = 0; slot < 8; slot++) begin
          if (commit_event[slot] && slot_superres[slot] && slot_wm_core[slot] == 2'(core)) begin
            commit_count[core] <= commit_count[core] + 4'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (commit_event[slot]) begin
        slot_order[slot] <= commit_count[slot_wm_core[slot]];
      end
    end
  end

  // a core without a current frame looks for the frame numbered cur_order, one core a cycle, and
  // steps past numbers whose frame was released
  always_comb begin
    visit_slot = 3'd0;
    for (int slot = 0; slot < 8; slot++) begin
      visit_match[slot] = slot_live[slot] && !release_event[slot] && slot_wm_core[slot] == visit_core
                          && slot_order[slot] == cur_order[visit_core];
    end
    for (int slot = 7; slot >= 0; slot--) begin
      if (visit_match[slot]) begin
        visit_slot = 3'(slot);
      end
    end
  end

  always_comb begin
    for (int core = 0; core < 4; core++) begin
      cur_done[core] = apply_valid && apply_complete && apply_core == 2'(core) && cur_valid[core]
                       && apply_epoch == cur_epoch[core];
      cur_released[core] = cur_valid[core] && release_event[cur_slot[core]];
    end
  end

  // a frame has begun once a slice has sent a row of it or of a later frame of the core, which can
  // happen while the frame before it is still current
  always_comb begin
    for (int core = 0; core < 4; core++) begin
      frame_begun[core] = update_valid && update_core == 2'(core) && 4'(update_order - cur_order[core]) <= 4'd7;
      for (int slice = 0; slice < 4; slice++) begin
        if (slice_valid[core][slice] && 4'(slice_order[core][slice] - cur_order[core]) <= 4'd7) begin
          frame_begun[core] = 1'b1;
        end
      end
    end
  end

  // tracking state, reset with the core
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= '0;
      cur_order <= '0;
      cur_epoch <= '0;
      cur_begun <= '0;
      slice_valid <= '0;
      upscaled_set <= '0;
    end else begin
      upscaled_set <= '0;

      for (int core = 0; core < 4; core++) begin
        if (cur_done[core] || cur_released[core]) begin
          cur_valid[core] <= 1'b0;
          cur_order[core] <= cur_order[core] + 4'd1;
          cur_begun[core] <= 1'b0;
          if (cur_done[core]) begin
            upscaled_set[cur_slot[core]] <= 1'b1;
          end
        end else if (!cur_valid[core] && visit_core == 2'(core)) begin
          if (|visit_match) begin
            cur_valid[core] <= 1'b1;
            cur_slot[core] <= visit_slot;
            cur_epoch[core] <= cur_epoch[core] + 2'd1;
            cur_begun[core] <= frame_begun[core];
            // a slice still on an earlier frame has not started this one
            for (int slice = 0; slice < 4; slice++) begin
              if (slice_order[core][slice] - cur_order[core] > 4'd7) begin
                slice_valid[core][slice] <= 1'b0;
              end
            end
          end else if (cur_order[core] != commit_count[core]) begin
            cur_order[core] <= cur_order[core] + 4'd1;
          end
        end
      end

      // a row report of a frame sets its slice on that frame
      for (int core = 0; core < 4; core++) begin
        if (update_valid && update_core == 2'(core)) begin
          if (update_order == cur_order[core] && cur_valid[core] && !cur_done[core] && !cur_released[core]) begin
            cur_begun[core] <= 1'b1;
          end
          slice_valid[core][update_slice] <= 1'b1;
          slice_order[core][update_slice] <= update_order;
          for (int plane = 0; plane < 3; plane++) begin
            if (update_plane == 2'(plane)) begin
              plane_valid[core][update_slice][plane] <= 1'b1;
            end else if (!slice_valid[core][update_slice] || slice_order[core][update_slice] != update_order) begin
              plane_valid[core][update_slice][plane] <= 1'b0;
            end
          end
        end
      end
    end
  end

  assign slot_upscaled_set = upscaled_set;

  // scan of the twelve next-row values of one core at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_core <= 2'd0;
      scan_item <= 4'd0;
    end else if (scan_item == 4'd11) begin
      scan_core <= scan_core + 2'd1;
      scan_item <= 4'd0;
    end else begin
      scan_item <= scan_item + 4'd1;
    end
  end

  assign scan_slice = scan_item[1:0];
  assign scan_plane = scan_item[3:2];

  // a slice on a later frame of the core has sent every row of this one, because each slice
  // takes a core's frames in order; a slice not started counts its first row
  assign scan_offset = slice_order[scan_core][scan_slice] - cur_order[scan_core];

  always_comb begin
    scan_row = {slice_next[scan_core][scan_slice][scan_plane], scan_slice};
    if (!slice_valid[scan_core][scan_slice]) begin
      scan_row = {12'd0, scan_slice};
    end else if (scan_offset != 4'd0 && !scan_offset[3]) begin
      scan_row = FINISHED;
    end else if (scan_offset != 4'd0 || !plane_valid[scan_core][scan_slice][scan_plane]) begin
      scan_row = {12'd0, scan_slice};
    end
    scan_value = (scan_plane == 2'd0) ? {1'b0, scan_row} : {scan_row, 1'b0};
  end

  always_ff @(posedge clk) begin
    sum_first <= scan_item == 4'd0;
    sum_core <= scan_core;
    sum_epoch <= cur_epoch[scan_core];
    sum_value <= scan_value;
  end

  // min over slices and planes (chroma counted as 2c), clipped to the frame height
  assign running_min = (sum_first || sum_value < lowest) ? sum_value : lowest;

  always_ff @(posedge clk) begin
    lowest <= running_min;
    if (sum_first) begin
      lowest_epoch <= sum_epoch;
    end
    lookup_height <= slot_frame_height[lookup_slot];
    lookup_base <= slot_wm_base[lookup_slot];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clip_valid <= 1'b0;
      result_valid <= 1'b0;
      apply_valid <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_last <= scan_item == 4'd11;
      clip_valid <= sum_last && !pick_valid;
      result_valid <= clip_valid;
      apply_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    clip_core <= sum_core;
    clip_epoch <= lowest_epoch;
    clip_min <= running_min;

    result_core <= clip_core;
    result_epoch <= clip_epoch;
    result_complete <= clip_complete;
    result_target <= lookup_base + {3'd0, clip_complete ? lookup_height : clip_min[12:0]};

    apply_core <= result_core;
    apply_epoch <= result_epoch;
    apply_complete <= result_complete;
    apply_forward <= advance != 16'd0 && !advance[15];
    apply_target <= result_target;
  end

  assign clip_complete = clip_min >= {2'd0, lookup_height};

  // within a frame a target is taken only ahead of the previous one, so the count never turns back.
  // A frame's first target and its close are taken wherever they lie, because the frame's base can
  // be 32,768 or more counts ahead of the frame before it.
  assign advance = result_target - target[result_core];

  // a core reset or a release closes a core's current frame once a row of it has left. In the
  // first cycle of a reset cur_valid and cur_slot still hold, and the slot table is never reset,
  // so the frame's end is looked up during the reset.
  always_ff @(posedge clk) begin
    for (int core = 0; core < 4; core++) begin
      if ((!rst_n && cur_valid[core]) || cur_released[core]) begin
        close_slot[core] <= cur_slot[core];
      end
    end
  end

  // one shared lookup visits the cores in turn, because closes are rare
  always_ff @(posedge clk) begin
    if (!wm_rst_n) begin
      close_wait <= '0;
      visit_core <= 2'd0;
      pick_valid <= 1'b0;
      frame_valid <= 1'b0;
      end_valid <= 1'b0;
      close_apply <= 1'b0;
    end else begin
      visit_core <= visit_core + 2'd1;
      for (int core = 0; core < 4; core++) begin
        if (((!rst_n && cur_valid[core]) || cur_released[core]) && cur_begun[core]) begin
          close_wait[core] <= 1'b1;
        end else if (visit_core == 2'(core)) begin
          close_wait[core] <= 1'b0;
        end
      end
      pick_valid <= close_wait[visit_core];
      frame_valid <= pick_valid;
      end_valid <= frame_valid;
      close_apply <= end_valid && ((close_advance != 16'd0 && !close_advance[15]) || !target_current[end_core]);
    end
  end

  // the close borrows the scan's slot lookup, and the scan result of that cycle is dropped
  assign lookup_slot = pick_valid ? pick_slot : cur_slot[sum_core];

  always_ff @(posedge clk) begin
    pick_core <= visit_core;
    pick_slot <= close_slot[visit_core];
    frame_core <= pick_core;
    end_core <= frame_core;
    frame_end <= lookup_base + {3'd0, lookup_height};
    close_apply_core <= end_core;
    close_target <= frame_end;
  end

  assign close_advance = frame_end - target[end_core];

  // targets clear only with both resets, and hold through a core reset alone
  always_ff @(posedge clk) begin
    for (int core = 0; core < 4; core++) begin
      if (!wm_rst_n) begin
        target[core] <= '0;
      end else if (close_apply && close_apply_core == 2'(core)) begin
        target[core] <= close_target;
      end else if (rst_n && apply_valid && (apply_forward || !target_current[core]) && apply_core == 2'(core)
                   && cur_valid[core] && apply_epoch == cur_epoch[core]) begin
        target[core] <= apply_target;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_current <= '0;
    end else begin
      for (int core = 0; core < 4; core++) begin
        if (!cur_valid[core] && visit_core == 2'(core) && |visit_match) begin
          target_current[core] <= 1'b0;
        end else if (apply_valid && apply_core == 2'(core) && cur_valid[core] && apply_epoch == cur_epoch[core]) begin
          target_current[core] <= 1'b1;
        end
      end
    end
  end

  // each change of the outgoing count flips one gray bit, at most every second cycle, so that it is
  // never read half changed and never faster than the decoder clock. The count steps by one toward
  // the target. A target 32,768 or more ahead is first brought within reach by flipping gray bit 15
  // or 14, which moves the count half way round or its mirror, whichever lands at most 32,767 short
  // of the target, so that the count reads as short of the new frame's base and no longer as rows of
  // it. From there each change fills the count's low zero bits with ones as far as the target allows.
  always_comb begin
    for (int core = 0; core < 4; core++) begin
      distance[core] = target[core] - wm_up_bin[core];
      half_turn[core] = target[core] + wm_up_bin[core] + 16'd1;
      for (int bit_index = 0; bit_index < 15; bit_index++) begin
        low_zero[core][bit_index] = (bit_index == 0 ? approach[core] : low_zero[core][bit_index - 1]) && !wm_up_bin[core][bit_index];
        fill[core][bit_index] = low_zero[core][bit_index] && distance[core] >= 16'((32'd2 << bit_index) - 32'd1);
      end
      if (distance[core][15]) begin
        next_count[core] = half_turn[core][15] ? wm_up_bin[core] ^ 16'h7FFF : ~wm_up_bin[core];
      end else if (fill[core] != '0) begin
        next_count[core] = wm_up_bin[core] | {1'b0, fill[core]};
      end else begin
        next_count[core] = wm_up_bin[core] + 16'd1;
      end
      step[core] = rst_n && !stepped[core] && distance[core] != 16'd0;
    end
  end

  // the output register holds through a core reset and is cleared only while both resets are asserted
  always_ff @(posedge clk) begin
    if (!wm_rst_n) begin
      wm_up_bin <= '0;
      stepped <= '0;
      approach <= '0;
    end else begin
      stepped <= step;
      for (int core = 0; core < 4; core++) begin
        if (step[core]) begin
          wm_up_bin[core] <= next_count[core];
        end
        if (step[core] && distance[core][15]) begin
          approach[core] <= 1'b1;
        end else if (distance[core] == 16'd0) begin
          approach[core] <= 1'b0;
        end
      end
    end
  end

endmodule
