module fgp_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             wm_rst_n,

  input  logic [3:0]       sr_out_valid,
  output logic [3:0]       sr_out_ready,
  input  logic [3:0]       sr_out_head,
  input  logic [3:0]       sr_out_last,
  input  logic [3:0][31:0] sr_out_data,
  input  logic             sr_row_start,
  input  logic [2:0]       sr_row_slot,
  input  logic [1:0]       sr_row_slice,

  input  logic [3:0]       fg_out_valid,
  output logic [3:0]       fg_out_ready,
  input  logic [3:0]       fg_out_head,
  input  logic [3:0]       fg_out_last,
  input  logic [3:0][31:0] fg_out_data,

  output logic             up_valid,
  input  logic             up_ready,
  output logic [127:0]     up_data,
  output logic [17:0]      up_user,
  output logic             up_last,

  output logic             fg_valid,
  input  logic             fg_ready,
  output logic [127:0]     fg_data,
  output logic [15:0]      fg_user,
  output logic             fg_last,

  input  logic [7:0]       slot_committed,
  input  logic [7:0]       slot_superres,
  input  logic [7:0][1:0]  slot_wm_core,
  input  logic [7:0][15:0] slot_wm_base,
  input  logic [7:0][12:0] slot_frame_height,

  output logic [3:0][15:0] wm_up_bin,
  output logic [7:0]       slot_upscaled_set
);

  // upscaled rows, west edge
  fgp_merge_stream #(
    .USER_W (18)
  ) u_up (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (sr_out_valid),
    .in_ready  (sr_out_ready),
    .in_head   (sr_out_head),
    .in_last   (sr_out_last),
    .in_data   (sr_out_data),
    .out_valid (up_valid),
    .out_ready (up_ready),
    .out_data  (up_data),
    .out_user  (up_user),
    .out_last  (up_last)
  );

  // grained rows, east edge
  fgp_merge_stream #(
    .USER_W (16)
  ) u_fg (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fg_out_valid),
    .in_ready  (fg_out_ready),
    .in_head   (fg_out_head),
    .in_last   (fg_out_last),
    .in_data   (fg_out_data),
    .out_valid (fg_valid),
    .out_ready (fg_ready),
    .out_data  (fg_data),
    .out_user  (fg_user),
    .out_last  (fg_last)
  );

  fgp_merge_wm u_wm (
    .clk               (clk),
    .rst_n             (rst_n),
    .wm_rst_n          (wm_rst_n),
    .row_done          (up_valid & up_ready & up_last),
    .row_user          (up_user),
    .row_start         (sr_row_start),
    .row_start_slot    (sr_row_slot),
    .row_start_slice   (sr_row_slice),
    .slot_committed    (slot_committed),
    .slot_superres     (slot_superres),
    .slot_wm_core      (slot_wm_core),
    .slot_wm_base      (slot_wm_base),
    .slot_frame_height (slot_frame_height),
    .wm_up_bin         (wm_up_bin),
    .slot_upscaled_set (slot_upscaled_set)
  );

endmodule
