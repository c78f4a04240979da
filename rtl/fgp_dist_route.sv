module fgp_dist_route #(
  parameter bit CDEF = 1'b1,
  localparam int USER_W = CDEF ? 18 : 16
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  output logic              in_ready,
  input  logic [127:0]      in_data,
  input  logic [USER_W-1:0] in_user,
  input  logic              in_last,

  input  logic [7:0]        slot_committed,
  input  logic [7:0]        slot_covered,
  input  logic [7:0]        slot_aborted,
  input  logic [7:0][1:0]   slot_wm_core,
  input  logic [7:0][15:0]  slot_base,
  input  logic [3:0][15:0]  wm_count,

  output logic [USER_W-1:0] gate_user,
  input  logic [72:0]       header_payload,
  input  logic [2:0]        header_tail,

  input  logic [3:0]        credit_return,

  output logic              bus_valid,
  output logic [1:0]        bus_dest,
  output logic              bus_head,
  output logic              bus_last,
  output logic [2:0]        bus_count,
  output logic [79:0]       bus_payload
);

  logic [79:0]        in_samples;
  logic               gate_valid;
  logic               gate_ready;
  logic [79:0]        gate_samples;
  logic               gate_last;

  logic [2:0]         gate_slot;
  logic [12:0]        gate_row;
  logic [15:0]        threshold;
  logic [1:0]         gate_slice;

  logic [15:0]        seen_count;
  logic [15:0]        seen_base;
  logic [15:0]        distance;
  logic               seen_committed;
  logic               seen_covered;
  logic               seen_released;
  logic               open;
  logic [1:0]         age;
  logic [3:0]         expect_head;
  logic               gate_head;
  logic               header_sent;
  logic [3:0][2:0]    row_tail;

  logic [3:0][1:0]    credit;
  logic               credit_ok;
  logic               send_header;
  logic               send_data;
  logic [7:0]         committed_seen;
  logic [7:0]         released;
  logic [7:0]         discard_slot;
  logic [7:0]         released_slot;
  logic               discard;

  // port register, samples only (upper container bits are zero by definition)
  always_comb begin
    for (int sample = 0; sample < 8; sample++) begin
      in_samples[10*sample +: 10] = in_data[16*sample +: 10];
    end
  end

  fgp_dist_skid #(
    .WIDTH (80 + USER_W + 1)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   ({in_last, in_user, in_samples}),
    .out_valid (gate_valid),
    .out_ready (gate_ready),
    .out_data  ({gate_last, gate_user, gate_samples})
  );

  // release threshold and destination slice of the beat at the gate
  assign gate_slot = gate_user[2:0];
  assign gate_row = gate_user[15:3];

  generate
    if (CDEF) begin : g_cdef
      assign threshold = (gate_user[USER_W-1 -: 2] == 2'd0) ? {3'd0, gate_row} : {2'd0, gate_row, 1'b1};
      assign gate_slice = gate_row[1:0];
    end else begin : g_final
      assign threshold = {3'd0, gate_row | 13'd1};
      assign gate_slice = gate_row[6:5];
    end
  endgenerate

  // watermark gate, refreshed every cycle while a head beat waits; a negative distance means the
  // core has not reached the frame's base yet, so nothing opens. A final row of a released slot
  // opens at once, because the slices hold its showing and finish it only on its own rows.
  always_ff @(posedge clk) begin
    seen_count <= wm_count[slot_wm_core[gate_slot]];
    seen_base <= slot_base[gate_slot];
    seen_committed <= slot_committed[gate_slot];
    seen_covered <= slot_covered[gate_slot];
    seen_released <= !CDEF && released_slot[gate_slot];
  end

  assign distance = seen_count - seen_base;

  always_ff @(posedge clk) begin
    open <= seen_released | (seen_committed & (seen_covered | (!distance[15] & (distance > threshold))));
  end

  // leftovers of slots cut by a core reset are taken and dropped, head beat or not. A slot counts as
  // released from its release until it is committed again. On the CDEF stream a released slot drops
  // every row whose header has not gone to a slice. A row whose header went out before the release
  // reaches the gate still goes whole, because the slice is not reset and waits for the rest of it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed_seen <= '0;
      released <= '0;
    end else begin
      committed_seen <= slot_committed;
      released <= (released | (committed_seen & ~slot_committed)) & ~slot_committed;
    end
  end

  always_ff @(posedge clk) begin
    discard_slot <= slot_aborted & ~slot_committed;
    released_slot <= (released | committed_seen) & ~slot_committed;
  end

  assign discard = gate_valid & (discard_slot[gate_slot] | (CDEF && released_slot[gate_slot] && gate_head && !header_sent));

  // open and the header are valid from the third cycle of a beat at the gate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= 2'd0;
    end else if (!gate_valid || send_data || discard) begin
      age <= 2'd0;
    end else if (age != 2'd2) begin
      age <= age + 2'd1;
    end
  end

  // rows of different slices interleave beat by beat, so row state is kept per slice
  assign gate_head = expect_head[gate_slice];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_head <= '1;
      header_sent <= 1'b0;
    end else begin
      if (send_header) begin
        header_sent <= 1'b1;
      end
      if (send_data) begin
        expect_head[gate_slice] <= gate_last;
        header_sent <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_header) begin
      row_tail[gate_slice] <= header_tail;
    end
  end

  // routing against the free fifo entries of each slice
  assign credit_ok = credit[gate_slice] != 2'd0;
  assign send_header = gate_valid & ~discard & gate_head & ~header_sent & (age == 2'd2) & open & credit_ok;
  assign send_data = gate_valid & ~discard & (~gate_head | header_sent) & credit_ok;
  assign gate_ready = send_data | discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= {4{2'd2}};
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        credit[slice] <= credit[slice]
                         - {1'b0, (send_header | send_data) && gate_slice == 2'(slice)}
                         + {1'b0, credit_return[slice]};
      end
    end
  end

  // the lanes' fifos are the next registers, under the slices
  assign bus_valid = send_header | send_data;
  assign bus_dest = gate_slice;
  assign bus_head = send_header;
  assign bus_last = gate_last;
  assign bus_count = gate_last ? row_tail[gate_slice] : 3'd7;
  assign bus_payload = send_header ? {7'd0, header_payload} : gate_samples;

endmodule
