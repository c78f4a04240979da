module fgp_merge_stream #(
  parameter int USER_W = 18
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        in_valid,
  output logic [3:0]        in_ready,
  input  logic [3:0]        in_head,
  input  logic [3:0]        in_last,
  input  logic [3:0][31:0]  in_data,

  output logic              out_valid,
  input  logic              out_ready,
  output logic [127:0]      out_data,
  output logic [USER_W-1:0] out_user,
  output logic              out_last
);

  localparam int BEAT_W = 80 + USER_W + 4;

  logic [3:0]              inject;
  logic [3:0][BEAT_W-1:0]  inject_beat;
  logic [BEAT_W-1:0]       bus_beat;
  logic [3:0]              credit_return;

  logic [3:0]              land_valid;
  logic [3:0][BEAT_W-1:0]  land_beat;
  logic [3:0]              land_pop;

  logic [1:0]              last_grant;
  logic [1:0]              pick;
  logic                    pick_valid;
  logic                    pick_ready;
  logic [BEAT_W-1:0]       pick_beat;
  logic [79:0]             pick_samples;
  logic [79:0]             out_samples;

  // packers under the slices
  for (genvar slice = 0; slice < 4; slice++) begin : g_pack
    fgp_merge_pack #(
      .USER_W (USER_W),
      .SLOT   (slice)
    ) u_pack (
      .clk            (clk),
      .rst_n          (rst_n),
      .in_valid       (in_valid[slice]),
      .in_ready       (in_ready[slice]),
      .in_head        (in_head[slice]),
      .in_last        (in_last[slice]),
      .in_data        (in_data[slice]),
      .credit_return  (credit_return[slice]),
      .inject         (inject[slice]),
      .inject_user    (inject_beat[slice][80 +: USER_W]),
      .inject_last    (inject_beat[slice][BEAT_W-1]),
      .inject_count   (inject_beat[slice][BEAT_W-2 -: 3]),
      .inject_payload (inject_beat[slice][79:0])
    );
  end

  // one bus along the band, driven by one slice a cycle at most
  always_comb begin
    bus_beat = '0;
    for (int slice = 0; slice < 4; slice++) begin
      bus_beat = bus_beat | (inject[slice] ? inject_beat[slice] : '0);
    end
  end

  // one landing register per slice at the port, the packer's single credit
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (inject[slice]) begin
        land_beat[slice] <= bus_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= '0;
      credit_return <= '0;
    end else begin
      land_valid <= (land_valid & ~land_pop) | inject;
      credit_return <= land_pop;
    end
  end

  // round robin over the landing registers
  always_comb begin
    pick = last_grant;
    pick_valid = 1'b0;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!pick_valid && land_valid[2'(last_grant + 2'(offset))]) begin
        pick = 2'(last_grant + 2'(offset));
        pick_valid = 1'b1;
      end
    end
    for (int slice = 0; slice < 4; slice++) begin
      land_pop[slice] = pick_valid & pick_ready & (pick == 2'(slice));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else if (pick_valid && pick_ready) begin
      last_grant <= pick;
    end
  end

  // containers past the beat's count are zeroed on the way to the port
  assign pick_beat = land_beat[pick];

  always_comb begin
    for (int sample = 0; sample < 8; sample++) begin
      pick_samples[10*sample +: 10] = (3'(sample) <= pick_beat[BEAT_W-2 -: 3]) ? pick_beat[10*sample +: 10] : 10'd0;
    end
  end

  // port register with the landing registers as its skid, so that the port's ready only steers flops
  assign pick_ready = ~out_valid | out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (pick_ready) begin
      out_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_ready) begin
      out_last <= pick_beat[BEAT_W-1];
      out_user <= pick_beat[80 +: USER_W];
      out_samples <= pick_samples;
    end
  end

  always_comb begin
    for (int sample = 0; sample < 8; sample++) begin
      out_data[16*sample +: 16] = {6'd0, out_samples[10*sample +: 10]};
    end
  end

endmodule
