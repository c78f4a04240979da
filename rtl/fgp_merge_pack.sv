module fgp_merge_pack #(
  parameter int USER_W = 18,
  parameter int SLOT = 0
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  output logic              in_ready,
  input  logic              in_head,
  input  logic              in_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       in_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic              credit_return,

  output logic              inject,
  output logic [USER_W-1:0] inject_user,
  output logic              inject_last,
  output logic [2:0]        inject_count,
  output logic [79:0]       inject_payload
);

  logic [1:0][79:0]       buffer;
  logic [1:0][USER_W-1:0] buffer_user;
  logic [1:0]             buffer_last;
  logic [1:0][2:0]        buffer_count;
  logic [1:0]             buffer_full;
  logic [1:0]             buffer_full_next;
  logic                   fill_select;
  logic                   fill_select_next;
  logic                   launch_select;
  logic [2:0]             position;
  logic [USER_W-1:0]      tag;

  logic                   credit;
  logic [1:0]             phase;

  logic                   accept;
  logic                   sample_in;
  logic                   complete;

  assign accept = in_valid & in_ready;
  assign sample_in = accept & ~in_head;
  assign complete = sample_in & (in_last | (position == 3'd7));

  // two beat buffers in turn, whose containers past the count stay stale until the port zeroes them
  always_ff @(posedge clk) begin
    for (int select = 0; select < 2; select++) begin
      for (int sample = 0; sample < 8; sample++) begin
        if (sample_in && fill_select == 1'(select) && position == 3'(sample)) begin
          buffer[select][10*sample +: 10] <= in_data[9:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && in_head) begin
      tag <= in_data[USER_W-1:0];
    end
    if (complete) begin
      buffer_user[fill_select] <= tag;
      buffer_last[fill_select] <= in_last;
      buffer_count[fill_select] <= position;
    end
  end

  // the shared bus is time-multiplexed, each slice owning one cycle in four
  assign inject = buffer_full[launch_select] & credit & (phase == 2'(SLOT));

  always_comb begin
    buffer_full_next = buffer_full;
    if (inject) begin
      buffer_full_next[launch_select] = 1'b0;
    end
    if (complete) begin
      buffer_full_next[fill_select] = 1'b1;
    end
    fill_select_next = fill_select ^ complete;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 3'd0;
      buffer_full <= 2'b00;
      fill_select <= 1'b0;
      launch_select <= 1'b0;
      credit <= 1'b1;
      phase <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      if (sample_in) begin
        position <= complete ? 3'd0 : position + 3'd1;
      end
      buffer_full <= buffer_full_next;
      fill_select <= fill_select_next;
      launch_select <= launch_select ^ inject;
      credit <= (credit & ~inject) | credit_return;
      in_ready <= ~buffer_full_next[fill_select_next];
    end
  end

  assign inject_user = buffer_user[launch_select];
  assign inject_last = buffer_last[launch_select];
  assign inject_count = buffer_count[launch_select];
  assign inject_payload = buffer[launch_select];

endmodule
