// the top's own scan_in[3:0] are joined to its chains in the flow
/* verilator lint_off UNUSEDSIGNAL */
module goldeye_fgp (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          rst_ctrl_n,
  input  logic          ctrl_clk_en,

  input  logic          cdef_valid,
  output logic          cdef_ready,
  input  logic [127:0]  cdef_data,
  input  logic [17:0]   cdef_user,
  input  logic          cdef_last,

  input  logic          fin_valid,
  output logic          fin_ready,
  input  logic [127:0]  fin_data,
  input  logic [15:0]   fin_user,
  input  logic          fin_last,

  output logic          up_valid,
  input  logic          up_ready,
  output logic [127:0]  up_data,
  output logic [17:0]   up_user,
  output logic          up_last,

  output logic          fg_valid,
  input  logic          fg_ready,
  output logic [127:0]  fg_data,
  output logic [15:0]   fg_user,
  output logic          fg_last,

  input  logic          axil_awvalid,
  output logic          axil_awready,
  input  logic [15:0]   axil_awaddr,
  input  logic          axil_wvalid,
  output logic          axil_wready,
  input  logic [31:0]   axil_wdata,
  input  logic [3:0]    axil_wstrb,
  output logic          axil_bvalid,
  input  logic          axil_bready,
  output logic [1:0]    axil_bresp,
  input  logic          axil_arvalid,
  output logic          axil_arready,
  input  logic [15:0]   axil_araddr,
  output logic          axil_rvalid,
  input  logic          axil_rready,
  output logic [31:0]   axil_rdata,
  output logic [1:0]    axil_rresp,
  output logic          irq,

  input  logic [63:0]   wm_core_gray,
  input  logic [63:0]   wm_final_gray,
  output logic [63:0]   wm_up_gray,

  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out
);
  /* verilator lint_on UNUSEDSIGNAL */

  logic                clk_ctrl;
  logic                core_rst_n;
  logic                ctrl_rst_n;
  logic                wm_rst_n;
  logic                ctrl_phase;

  logic                cmd_valid;
  logic [1:0]          cmd_op;
  logic [2:0]          cmd_slot;
  logic                cmd_done;
  logic                cmd_error_toggle;
  logic                win_req;
  logic                win_gauss;
  logic                win_we;
  logic [7:0]          win_addr;
  logic [127:0]        win_wdata;
  logic                prm_done;
  logic [63:0]         prm_rdata;
  logic                gss_done;
  logic [127:0]        gss_rdata;
  logic                gauss_ready;

  logic [7:0]          slot_committed;
  logic [7:0]          slot_decoded;
  logic [7:0]          slot_restored;
  logic [7:0]          slot_aborted;
  logic [7:0]          slot_upscaled;
  logic [7:0]          slot_displayed;
  logic [3:0]          disp_count;
  logic [2:0]          disp_head;
  logic [7:0]          slot_upscaled_set;
  logic [7:0]          slot_displayed_set;
  logic [7:0]          slot_cleared;
  logic [7:0][12:0]    slot_frame_width;
  logic [7:0][12:0]    slot_upscaled_width;
  logic [7:0][12:0]    slot_frame_height;
  logic [7:0]          slot_superres;
  logic [7:0][1:0]     slot_wm_core;
  logic [7:0][15:0]    slot_wm_base;
  logic [7:0][15:0]    slot_wm_final_base;
  logic [7:0][14:0]    slot_step_luma;
  logic [7:0][13:0]    slot_subpel_luma;
  logic [7:0][14:0]    slot_step_chroma;
  logic [7:0][13:0]    slot_subpel_chroma;
  logic [3:0][15:0]    wm_core_bin;
  logic [3:0][15:0]    wm_final_bin;
  logic [3:0][15:0]    wm_up_bin;

  logic                dq_valid;
  logic [2:0]          dq_slot;
  logic                dq_pop;
  logic                tg_prm_req;
  logic [7:0]          tg_prm_addr;
  logic                tg_prm_gnt;
  logic [63:0]         tg_prm_rdata;
  logic                tg_gss_req;
  logic [7:0]          tg_gss_addr;
  logic                tg_gss_gnt;
  logic [127:0]        tg_gss_rdata;
  logic                set_valid;
  logic [2:0]          set_slot;
  logic                set_taken;
  logic                mst_rd_en;
  logic [1:0]          mst_rd_sel;
  logic [8:0]          mst_rd_addr;
  logic [127:0]        mst_rd_data;

  logic [3:0]          bc_req;
  logic [3:0]          bc_valid;
  logic [1:0]          bc_sel;
  logic [8:0]          bc_addr;
  logic [127:0]        bc_data;
  logic                bc_last;

  logic [3:0]          sr_in_valid;
  logic [3:0]          sr_in_ready;
  logic [3:0]          sr_in_head;
  logic [3:0]          sr_in_last;
  logic [3:0][31:0]    sr_in_data;
  logic                sr_row_start;
  logic [2:0]          sr_row_slot;
  logic [1:0]          sr_row_slice;
  logic [3:0]          sr_out_valid;
  logic [3:0]          sr_out_ready;
  logic [3:0]          sr_out_head;
  logic [3:0]          sr_out_last;
  logic [3:0][31:0]    sr_out_data;
  logic [3:0]          fg_in_valid;
  logic [3:0]          fg_in_ready;
  logic [3:0]          fg_in_head;
  logic [3:0]          fg_in_last;
  logic [3:0][31:0]    fg_in_data;
  logic [3:0]          fg_out_valid;
  logic [3:0]          fg_out_ready;
  logic [3:0]          fg_out_head;
  logic [3:0]          fg_out_last;
  logic [3:0][31:0]    fg_out_data;

  // clocks and resets
  fgp_clkrst u_clkrst (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .rst_ctrl_n  (rst_ctrl_n),
    .ctrl_clk_en (ctrl_clk_en),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .clk_ctrl    (clk_ctrl),
    .core_rst_n  (core_rst_n),
    .ctrl_rst_n  (ctrl_rst_n),
    .wm_rst_n    (wm_rst_n),
    .ctrl_phase  (ctrl_phase)
  );

  // registers on the control clock
  fgp_regs u_regs (
    .clk_ctrl         (clk_ctrl),
    .ctrl_rst_n       (ctrl_rst_n),
    .core_rst_n       (core_rst_n),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_awaddr      (axil_awaddr),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_araddr      (axil_araddr),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .irq              (irq),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_slot         (cmd_slot),
    .cmd_done         (cmd_done),
    .win_req          (win_req),
    .win_gauss        (win_gauss),
    .win_we           (win_we),
    .win_addr         (win_addr),
    .win_wdata        (win_wdata),
    .prm_done         (prm_done),
    .prm_rdata        (prm_rdata),
    .gss_done         (gss_done),
    .gss_rdata        (gss_rdata),
    .slot_committed   (slot_committed),
    .slot_decoded     (slot_decoded),
    .slot_restored    (slot_restored),
    .slot_aborted     (slot_aborted),
    .slot_upscaled    (slot_upscaled),
    .slot_displayed   (slot_displayed),
    .disp_count       (disp_count),
    .disp_head        (disp_head),
    .cmd_error_toggle (cmd_error_toggle),
    .gauss_ready      (gauss_ready),
    .wm_core_bin      (wm_core_bin),
    .wm_final_bin     (wm_final_bin),
    .wm_up_bin        (wm_up_bin)
  );

  // parameter sets, slot table and display queue
  fgp_params u_params (
    .clk_core            (clk_core),
    .rst_n               (core_rst_n),
    .wm_rst_n            (wm_rst_n),
    .scan_mode           (scan_mode),
    .ctrl_phase          (ctrl_phase),
    .cmd_valid           (cmd_valid),
    .cmd_op              (cmd_op),
    .cmd_slot            (cmd_slot),
    .cmd_done            (cmd_done),
    .cmd_error_toggle    (cmd_error_toggle),
    .win_req             (win_req),
    .win_gauss           (win_gauss),
    .win_we              (win_we),
    .win_addr            (win_addr),
    .win_wdata           (win_wdata[63:0]),
    .prm_done            (prm_done),
    .prm_rdata           (prm_rdata),
    .tg_prm_req          (tg_prm_req),
    .tg_prm_addr         (tg_prm_addr),
    .tg_prm_gnt          (tg_prm_gnt),
    .tg_prm_rdata        (tg_prm_rdata),
    .wm_core_bin         (wm_core_bin),
    .wm_final_bin        (wm_final_bin),
    .slot_upscaled_set   (slot_upscaled_set),
    .slot_displayed_set  (slot_displayed_set),
    .dq_valid            (dq_valid),
    .dq_slot             (dq_slot),
    .dq_pop              (dq_pop),
    .slot_committed      (slot_committed),
    .slot_decoded        (slot_decoded),
    .slot_restored       (slot_restored),
    .slot_aborted        (slot_aborted),
    .slot_upscaled       (slot_upscaled),
    .slot_displayed      (slot_displayed),
    .slot_cleared        (slot_cleared),
    .disp_count          (disp_count),
    .disp_head           (disp_head),
    .slot_frame_width    (slot_frame_width),
    .slot_upscaled_width (slot_upscaled_width),
    .slot_frame_height   (slot_frame_height),
    .slot_superres       (slot_superres),
    .slot_wm_core        (slot_wm_core),
    .slot_wm_base        (slot_wm_base),
    .slot_wm_final_base  (slot_wm_final_base),
    .slot_step_luma      (slot_step_luma),
    .slot_subpel_luma    (slot_subpel_luma),
    .slot_step_chroma    (slot_step_chroma),
    .slot_subpel_chroma  (slot_subpel_chroma)
  );

  // gaussian table
  fgp_gauss u_gauss (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .wm_rst_n     (wm_rst_n),
    .scan_mode    (scan_mode),
    .ctrl_phase   (ctrl_phase),
    .win_req      (win_req),
    .win_gauss    (win_gauss),
    .win_we       (win_we),
    .win_addr     (win_addr),
    .win_wdata    (win_wdata),
    .gss_done     (gss_done),
    .gss_rdata    (gss_rdata),
    .tg_gss_req   (tg_gss_req),
    .tg_gss_addr  (tg_gss_addr),
    .tg_gss_gnt   (tg_gss_gnt),
    .tg_gss_rdata (tg_gss_rdata)
  );

  // templates and their broadcast
  fgp_tplgen u_tplgen (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .gauss_ready  (gauss_ready),
    .dq_valid     (dq_valid),
    .dq_slot      (dq_slot),
    .dq_pop       (dq_pop),
    .tg_prm_req   (tg_prm_req),
    .tg_prm_addr  (tg_prm_addr),
    .tg_prm_gnt   (tg_prm_gnt),
    .tg_prm_rdata (tg_prm_rdata),
    .tg_gss_req   (tg_gss_req),
    .tg_gss_addr  (tg_gss_addr),
    .tg_gss_gnt   (tg_gss_gnt),
    .tg_gss_rdata (tg_gss_rdata),
    .set_valid    (set_valid),
    .set_slot     (set_slot),
    .set_taken    (set_taken),
    .slot_width   (slot_upscaled_width),
    .slot_height  (slot_frame_height),
    .mst_rd_en    (mst_rd_en),
    .mst_rd_sel   (mst_rd_sel),
    .mst_rd_addr  (mst_rd_addr),
    .mst_rd_data  (mst_rd_data)
  );

  fgp_bcast u_bcast (
    .clk_core           (clk_core),
    .rst_n              (core_rst_n),
    .set_valid          (set_valid),
    .set_slot           (set_slot),
    .set_taken          (set_taken),
    .dq_pop             (dq_pop),
    .slot_cleared       (slot_cleared),
    .mst_rd_en          (mst_rd_en),
    .mst_rd_sel         (mst_rd_sel),
    .mst_rd_addr        (mst_rd_addr),
    .mst_rd_data        (mst_rd_data),
    .bc_req             (bc_req),
    .bc_valid           (bc_valid),
    .bc_sel             (bc_sel),
    .bc_addr            (bc_addr),
    .bc_data            (bc_data),
    .bc_last            (bc_last),
    .slot_displayed_set (slot_displayed_set)
  );

  // row streams to and from the slices
  fgp_dist u_dist (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .cdef_valid          (cdef_valid),
    .cdef_ready          (cdef_ready),
    .cdef_data           (cdef_data),
    .cdef_user           (cdef_user),
    .cdef_last           (cdef_last),
    .fin_valid           (fin_valid),
    .fin_ready           (fin_ready),
    .fin_data            (fin_data),
    .fin_user            (fin_user),
    .fin_last            (fin_last),
    .slot_committed      (slot_committed),
    .slot_decoded        (slot_decoded),
    .slot_restored       (slot_restored),
    .slot_aborted        (slot_aborted),
    .slot_frame_width    (slot_frame_width),
    .slot_upscaled_width (slot_upscaled_width),
    .slot_wm_core        (slot_wm_core),
    .slot_wm_base        (slot_wm_base),
    .slot_wm_final_base  (slot_wm_final_base),
    .slot_step_luma      (slot_step_luma),
    .slot_subpel_luma    (slot_subpel_luma),
    .slot_step_chroma    (slot_step_chroma),
    .slot_subpel_chroma  (slot_subpel_chroma),
    .wm_core_bin         (wm_core_bin),
    .wm_final_bin        (wm_final_bin),
    .sr_in_valid         (sr_in_valid),
    .sr_in_ready         (sr_in_ready),
    .sr_in_head          (sr_in_head),
    .sr_in_last          (sr_in_last),
    .sr_in_data          (sr_in_data),
    .sr_row_start        (sr_row_start),
    .sr_row_slot         (sr_row_slot),
    .sr_row_slice        (sr_row_slice),
    .fg_in_valid         (fg_in_valid),
    .fg_in_ready         (fg_in_ready),
    .fg_in_head          (fg_in_head),
    .fg_in_last          (fg_in_last),
    .fg_in_data          (fg_in_data)
  );

  fgp_merge u_merge (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .wm_rst_n          (wm_rst_n),
    .sr_out_valid      (sr_out_valid),
    .sr_out_ready      (sr_out_ready),
    .sr_out_head       (sr_out_head),
    .sr_out_last       (sr_out_last),
    .sr_out_data       (sr_out_data),
    .sr_row_start      (sr_row_start),
    .sr_row_slot       (sr_row_slot),
    .sr_row_slice      (sr_row_slice),
    .fg_out_valid      (fg_out_valid),
    .fg_out_ready      (fg_out_ready),
    .fg_out_head       (fg_out_head),
    .fg_out_last       (fg_out_last),
    .fg_out_data       (fg_out_data),
    .up_valid          (up_valid),
    .up_ready          (up_ready),
    .up_data           (up_data),
    .up_user           (up_user),
    .up_last           (up_last),
    .fg_valid          (fg_valid),
    .fg_ready          (fg_ready),
    .fg_data           (fg_data),
    .fg_user           (fg_user),
    .fg_last           (fg_last),
    .slot_committed    (slot_committed),
    .slot_superres     (slot_superres),
    .slot_wm_core      (slot_wm_core),
    .slot_wm_base      (slot_wm_base),
    .slot_frame_height (slot_frame_height),
    .wm_up_bin         (wm_up_bin),
    .slot_upscaled_set (slot_upscaled_set)
  );

  // watermarks
  fgp_wmsync u_wmsync (
    .clk_core      (clk_core),
    .wm_rst_n      (wm_rst_n),
    .wm_core_gray  (wm_core_gray),
    .wm_final_gray (wm_final_gray),
    .wm_core_bin   (wm_core_bin),
    .wm_final_bin  (wm_final_bin),
    .wm_up_bin     (wm_up_bin),
    .wm_up_gray    (wm_up_gray)
  );

  fgp_slice u_slice0 (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .slice_id     (2'd0),
    .sr_in_valid  (sr_in_valid[0]),
    .sr_in_ready  (sr_in_ready[0]),
    .sr_in_head   (sr_in_head[0]),
    .sr_in_last   (sr_in_last[0]),
    .sr_in_data   (sr_in_data[0]),
    .sr_out_valid (sr_out_valid[0]),
    .sr_out_ready (sr_out_ready[0]),
    .sr_out_head  (sr_out_head[0]),
    .sr_out_last  (sr_out_last[0]),
    .sr_out_data  (sr_out_data[0]),
    .fg_in_valid  (fg_in_valid[0]),
    .fg_in_ready  (fg_in_ready[0]),
    .fg_in_head   (fg_in_head[0]),
    .fg_in_last   (fg_in_last[0]),
    .fg_in_data   (fg_in_data[0]),
    .fg_out_valid (fg_out_valid[0]),
    .fg_out_ready (fg_out_ready[0]),
    .fg_out_head  (fg_out_head[0]),
    .fg_out_last  (fg_out_last[0]),
    .fg_out_data  (fg_out_data[0]),
    .bc_req       (bc_req[0]),
    .bc_valid     (bc_valid[0]),
    .bc_sel       (bc_sel),
    .bc_addr      (bc_addr),
    .bc_data      (bc_data),
    .bc_last      (bc_last),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[4 +: 8]),
    .scan_out     (scan_out[4 +: 8])
  );

  fgp_slice u_slice1 (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .slice_id     (2'd1),
    .sr_in_valid  (sr_in_valid[1]),
    .sr_in_ready  (sr_in_ready[1]),
    .sr_in_head   (sr_in_head[1]),
    .sr_in_last   (sr_in_last[1]),
    .sr_in_data   (sr_in_data[1]),
    .sr_out_valid (sr_out_valid[1]),
    .sr_out_ready (sr_out_ready[1]),
    .sr_out_head  (sr_out_head[1]),
    .sr_out_last  (sr_out_last[1]),
    .sr_out_data  (sr_out_data[1]),
    .fg_in_valid  (fg_in_valid[1]),
    .fg_in_ready  (fg_in_ready[1]),
    .fg_in_head   (fg_in_head[1]),
    .fg_in_last   (fg_in_last[1]),
    .fg_in_data   (fg_in_data[1]),
    .fg_out_valid (fg_out_valid[1]),
    .fg_out_ready (fg_out_ready[1]),
    .fg_out_head  (fg_out_head[1]),
    .fg_out_last  (fg_out_last[1]),
    .fg_out_data  (fg_out_data[1]),
    .bc_req       (bc_req[1]),
    .bc_valid     (bc_valid[1]),
    .bc_sel       (bc_sel),
    .bc_addr      (bc_addr),
    .bc_data      (bc_data),
    .bc_last      (bc_last),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[12 +: 8]),
    .scan_out     (scan_out[12 +: 8])
  );

  fgp_slice u_slice2 (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .slice_id     (2'd2),
    .sr_in_valid  (sr_in_valid[2]),
    .sr_in_ready  (sr_in_ready[2]),
    .sr_in_head   (sr_in_head[2]),
    .sr_in_last   (sr_in_last[2]),
    .sr_in_data   (sr_in_data[2]),
    .sr_out_valid (sr_out_valid[2]),
    .sr_out_ready (sr_out_ready[2]),
    .sr_out_head  (sr_out_head[2]),
    .sr_out_last  (sr_out_last[2]),
    .sr_out_data  (sr_out_data[2]),
    .fg_in_valid  (fg_in_valid[2]),
    .fg_in_ready  (fg_in_ready[2]),
    .fg_in_head   (fg_in_head[2]),
    .fg_in_last   (fg_in_last[2]),
    .fg_in_data   (fg_in_data[2]),
    .fg_out_valid (fg_out_valid[2]),
    .fg_out_ready (fg_out_ready[2]),
    .fg_out_head  (fg_out_head[2]),
    .fg_out_last  (fg_out_last[2]),
    .fg_out_data  (fg_out_data[2]),
    .bc_req       (bc_req[2]),
    .bc_valid     (bc_valid[2]),
    .bc_sel       (bc_sel),
    .bc_addr      (bc_addr),
    .bc_data      (bc_data),
    .bc_last      (bc_last),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[20 +: 8]),
    .scan_out     (scan_out[20 +: 8])
  );

  fgp_slice u_slice3 (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .slice_id     (2'd3),
    .sr_in_valid  (sr_in_valid[3]),
    .sr_in_ready  (sr_in_ready[3]),
    .sr_in_head   (sr_in_head[3]),
    .sr_in_last   (sr_in_last[3]),
    .sr_in_data   (sr_in_data[3]),
    .sr_out_valid (sr_out_valid[3]),
    .sr_out_ready (sr_out_ready[3]),
    .sr_out_head  (sr_out_head[3]),
    .sr_out_last  (sr_out_last[3]),
    .sr_out_data  (sr_out_data[3]),
    .fg_in_valid  (fg_in_valid[3]),
    .fg_in_ready  (fg_in_ready[3]),
    .fg_in_head   (fg_in_head[3]),
    .fg_in_last   (fg_in_last[3]),
    .fg_in_data   (fg_in_data[3]),
    .fg_out_valid (fg_out_valid[3]),
    .fg_out_ready (fg_out_ready[3]),
    .fg_out_head  (fg_out_head[3]),
    .fg_out_last  (fg_out_last[3]),
    .fg_out_data  (fg_out_data[3]),
    .bc_req       (bc_req[3]),
    .bc_valid     (bc_valid[3]),
    .bc_sel       (bc_sel),
    .bc_addr      (bc_addr),
    .bc_data      (bc_data),
    .bc_last      (bc_last),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[28 +: 8]),
    .scan_out     (scan_out[28 +: 8])
  );

  // top chains are stitched in the flow
  assign scan_out[3:0] = 4'd0;

endmodule
