module fgp_dist (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             cdef_valid,
  output logic             cdef_ready,
  input  logic [127:0]     cdef_data,
  input  logic [17:0]      cdef_user,
  input  logic             cdef_last,

  input  logic             fin_valid,
  output logic             fin_ready,
  input  logic [127:0]     fin_data,
  input  logic [15:0]      fin_user,
  input  logic             fin_last,

  input  logic [7:0]       slot_committed,
  input  logic [7:0]       slot_decoded,
  input  logic [7:0]       slot_restored,
  input  logic [7:0]       slot_aborted,
  input  logic [7:0][12:0] slot_frame_width,
  input  logic [7:0][12:0] slot_upscaled_width,
  input  logic [7:0][1:0]  slot_wm_core,
  input  logic [7:0][15:0] slot_wm_base,
  input  logic [7:0][15:0] slot_wm_final_base,
  input  logic [7:0][14:0] slot_step_luma,
  input  logic [7:0][13:0] slot_subpel_luma,
  input  logic [7:0][14:0] slot_step_chroma,
  input  logic [7:0][13:0] slot_subpel_chroma,
  input  logic [3:0][15:0] wm_core_bin,
  input  logic [3:0][15:0] wm_final_bin,

  output logic [3:0]       sr_in_valid,
  input  logic [3:0]       sr_in_ready,
  output logic [3:0]       sr_in_head,
  output logic [3:0]       sr_in_last,
  output logic [3:0][31:0] sr_in_data,
  output logic             sr_row_start,
  output logic [2:0]       sr_row_slot,
  output logic [1:0]       sr_row_slice,

  output logic [3:0]       fg_in_valid,
  input  logic [3:0]       fg_in_ready,
  output logic [3:0]       fg_in_head,
  output logic [3:0]       fg_in_last,
  output logic [3:0][31:0] fg_in_data
);

  logic [17:0]      cdef_gate_user;
  logic [2:0]       cdef_slot;
  logic             cdef_chroma;
  logic [12:0]      cdef_frame_width;
  logic [12:0]      cdef_upscaled_width;
  logic [14:0]      cdef_step;
  logic [13:0]      cdef_subpel;
  logic             cdef_header_chroma;
  logic [10:0]      cdef_blocks;
  logic [12:0]      cdef_in_length;
  logic [12:0]      cdef_out_width;
  logic [72:0]      cdef_header_payload;
  logic [2:0]       cdef_header_tail;

  logic [15:0]      fin_gate_user;
  logic [2:0]       fin_width;
  logic [2:0]       fin_pair_samples;
  logic [2:0]       fin_length_low;
  logic [72:0]      fin_header_payload;
  logic [2:0]       fin_header_tail;

  logic             cdef_bus_valid;
  logic [1:0]       cdef_bus_dest;
  logic             cdef_bus_head;
  logic             cdef_bus_last;
  logic [2:0]       cdef_bus_count;
  logic [79:0]      cdef_bus_payload;
  logic [3:0]       cdef_credit_return;

  logic             fin_bus_valid;
  logic [1:0]       fin_bus_dest;
  logic             fin_bus_head;
  logic             fin_bus_last;
  logic [2:0]       fin_bus_count;
  logic [79:0]      fin_bus_payload;
  logic [3:0]       fin_credit_return;

  // cdef rows, released by the cdef count
  fgp_dist_route #(
    .CDEF (1'b1)
  ) u_cdef_route (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (cdef_valid),
    .in_ready       (cdef_ready),
    .in_data        (cdef_data),
    .in_user        (cdef_user),
    .in_last        (cdef_last),
    .slot_committed (slot_committed),
    .slot_covered   (slot_decoded),
    .slot_aborted   (slot_aborted),
    .slot_wm_core   (slot_wm_core),
    .slot_base      (slot_wm_base),
    .wm_count       (wm_core_bin),
    .gate_user      (cdef_gate_user),
    .header_payload (cdef_header_payload),
    .header_tail    (cdef_header_tail),
    .credit_return  (cdef_credit_return),
    .bus_valid      (cdef_bus_valid),
    .bus_dest       (cdef_bus_dest),
    .bus_head       (cdef_bus_head),
    .bus_last       (cdef_bus_last),
    .bus_count      (cdef_bus_count),
    .bus_payload    (cdef_bus_payload)
  );

  // super-resolution header of the beat at the gate, ready with the gate's decision
  assign cdef_slot = cdef_gate_user[2:0];
  assign cdef_chroma = cdef_gate_user[17:16] != 2'd0;

  always_ff @(posedge clk) begin
    cdef_frame_width <= slot_frame_width[cdef_slot];
    cdef_upscaled_width <= slot_upscaled_width[cdef_slot];
    cdef_step <= cdef_chroma ? slot_step_chroma[cdef_slot] : slot_step_luma[cdef_slot];
    cdef_subpel <= cdef_chroma ? slot_subpel_chroma[cdef_slot] : slot_subpel_luma[cdef_slot];
    cdef_header_chroma <= cdef_chroma;
  end

  // a cdef row holds MiCols*4 >> subX samples, MiCols*4 being FrameWidth rounded up to 8
  assign cdef_blocks = {1'b0, cdef_frame_width[12:3]} + {10'd0, cdef_frame_width[2:0] != 3'd0};
  assign cdef_in_length = cdef_header_chroma ? {cdef_blocks[10:0], 2'd0} : {cdef_blocks[9:0], 3'd0};
  assign cdef_out_width = cdef_header_chroma ? 13'((14'(cdef_upscaled_width) + 14'd1) >> 1) : cdef_upscaled_width;

  assign cdef_header_payload = {cdef_out_width, cdef_in_length, cdef_step, cdef_subpel, cdef_gate_user};
  assign cdef_header_tail = cdef_in_length[2:0] - 3'd1;

  // a cdef row is inside a slice from its header on, the point past which a release no longer drops it
  assign sr_row_start = cdef_bus_valid & cdef_bus_head;
  assign sr_row_slot = cdef_slot;
  assign sr_row_slice = cdef_bus_dest;

  fgp_dist_fanout #(
    .HEADER_WORDS (3)
  ) u_cdef_fanout (
    .clk           (clk),
    .rst_n         (rst_n),
    .bus_valid     (cdef_bus_valid),
    .bus_dest      (cdef_bus_dest),
    .bus_head      (cdef_bus_head),
    .bus_last      (cdef_bus_last),
    .bus_count     (cdef_bus_count),
    .bus_payload   (cdef_bus_payload),
    .credit_return (cdef_credit_return),
    .out_valid     (sr_in_valid),
    .out_ready     (sr_in_ready),
    .out_head      (sr_in_head),
    .out_last      (sr_in_last),
    .out_data      (sr_in_data)
  );

  // final rows, released by the final count
  fgp_dist_route #(
    .CDEF (1'b0)
  ) u_fin_route (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (fin_valid),
    .in_ready       (fin_ready),
    .in_data        (fin_data),
    .in_user        (fin_user),
    .in_last        (fin_last),
    .slot_committed (slot_committed),
    .slot_covered   (slot_restored),
    .slot_aborted   (slot_aborted),
    .slot_wm_core   (slot_wm_core),
    .slot_base      (slot_wm_final_base),
    .wm_count       (wm_final_bin),
    .gate_user      (fin_gate_user),
    .header_payload (fin_header_payload),
    .header_tail    (fin_header_tail),
    .credit_return  (fin_credit_return),
    .bus_valid      (fin_bus_valid),
    .bus_dest       (fin_bus_dest),
    .bus_head       (fin_bus_head),
    .bus_last       (fin_bus_last),
    .bus_count      (fin_bus_count),
    .bus_payload    (fin_bus_payload)
  );

  // only the low bits of the final row length matter (w on odd rows, w + 2*ceil(w/2) on even rows)
  always_ff @(posedge clk) begin
    fin_width <= slot_upscaled_width[fin_gate_user[2:0]][2:0];
  end

  assign fin_pair_samples = (fin_width + 3'd1) & 3'b110;
  assign fin_length_low = fin_gate_user[3] ? fin_width : fin_width + fin_pair_samples;

  assign fin_header_payload = {57'd0, fin_gate_user};
  assign fin_header_tail = fin_length_low - 3'd1;

  fgp_dist_fanout #(
    .HEADER_WORDS (1)
  ) u_fin_fanout (
    .clk           (clk),
    .rst_n         (rst_n),
    .bus_valid     (fin_bus_valid),
    .bus_dest      (fin_bus_dest),
    .bus_head      (fin_bus_head),
    .bus_last      (fin_bus_last),
    .bus_count     (fin_bus_count),
    .bus_payload   (fin_bus_payload),
    .credit_return (fin_credit_return),
    .out_valid     (fg_in_valid),
    .out_ready     (fg_in_ready),
    .out_head      (fg_in_head),
    .out_last      (fg_in_last),
    .out_data      (fg_in_data)
  );

endmodule
