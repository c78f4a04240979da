module fgp_slice (
  input  logic          clk_core,
  input  logic          rst_n,
  input  logic [1:0]    slice_id,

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

  output logic          bc_req,
  input  logic          bc_valid,
  input  logic [1:0]    bc_sel,
  input  logic [8:0]    bc_addr,
  input  logic [127:0]  bc_data,
  input  logic          bc_last,

  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // upscaler side of the port registers
  logic          up_in_valid;
  logic          up_in_ready;
  logic          up_in_head;
  logic          up_in_last;
  logic [31:0]   up_in_data;
  logic          up_out_valid;
  logic          up_out_ready;
  logic          up_out_head;
  logic          up_out_last;
  logic [31:0]   up_out_data;

  // grain path
  logic          grain_in_valid;
  logic          grain_in_head;
  logic          grain_in_last;
  logic [1:0]    grain_in_type;
  logic [15:0]   grain_in_data;
  logic          grain_en;
  logic          grain_out_valid;
  logic          grain_out_head;
  logic          grain_out_last;
  logic [15:0]   grain_out_data;
  logic [9:0]    grain_value;
  logic [6:0]    grain_avail_next;
  logic          head_check;
  logic          grain_pop;

  // frame state and broadcast
  fgp_pkg::slice_params_t params;
  logic          loaded_next;
  logic          load_done;
  logic          frame_done;
  logic [12:0]   last_row;
  logic          bcq_valid;
  logic [1:0]    bcq_sel;
  logic [8:0]    bcq_addr;
  logic [127:0]  bcq_data;
  logic          bcq_last;

  // template reads
  logic          luma0_rd;
  logic [7:0]    luma0_rd_addr;
  logic          luma1_rd;
  logic [7:0]    luma1_rd_addr;
  logic          chroma_rd;
  logic [7:0]    chroma_rd_addr;
  logic [119:0]  luma0_rdata;
  logic [119:0]  luma1_rdata;
  logic [119:0]  cb_rdata;
  logic [119:0]  cr_rdata;

  fgp_slice_io u_io (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .sr_in_valid      (sr_in_valid),
    .sr_in_ready      (sr_in_ready),
    .sr_in_head       (sr_in_head),
    .sr_in_last       (sr_in_last),
    .sr_in_data       (sr_in_data),
    .sr_out_valid     (sr_out_valid),
    .sr_out_ready     (sr_out_ready),
    .sr_out_head      (sr_out_head),
    .sr_out_last      (sr_out_last),
    .sr_out_data      (sr_out_data),
    .fg_in_valid      (fg_in_valid),
    .fg_in_ready      (fg_in_ready),
    .fg_in_head       (fg_in_head),
    .fg_in_last       (fg_in_last),
    .fg_in_data       (fg_in_data),
    .fg_out_valid     (fg_out_valid),
    .fg_out_ready     (fg_out_ready),
    .fg_out_head      (fg_out_head),
    .fg_out_last      (fg_out_last),
    .fg_out_data      (fg_out_data),
    .bc_valid         (bc_valid),
    .bc_sel           (bc_sel),
    .bc_addr          (bc_addr),
    .bc_data          (bc_data),
    .bc_last          (bc_last),
    .up_in_valid      (up_in_valid),
    .up_in_ready      (up_in_ready),
    .up_in_head       (up_in_head),
    .up_in_last       (up_in_last),
    .up_in_data       (up_in_data),
    .up_out_valid     (up_out_valid),
    .up_out_ready     (up_out_ready),
    .up_out_head      (up_out_head),
    .up_out_last      (up_out_last),
    .up_out_data      (up_out_data),
    .grain_in_valid   (grain_in_valid),
    .grain_in_head    (grain_in_head),
    .grain_in_last    (grain_in_last),
    .grain_in_type    (grain_in_type),
    .grain_in_data    (grain_in_data),
    .grain_en         (grain_en),
    .grain_out_valid  (grain_out_valid),
    .grain_out_head   (grain_out_head),
    .grain_out_last   (grain_out_last),
    .grain_out_data   (grain_out_data),
    .loaded_next      (loaded_next),
    .load_done        (load_done),
    .width            (params.width),
    .last_row         (last_row),
    .grain_avail_next (grain_avail_next),
    .frame_done       (frame_done),
    .bcq_valid        (bcq_valid),
    .bcq_sel          (bcq_sel),
    .bcq_addr         (bcq_addr),
    .bcq_data         (bcq_data),
    .bcq_last         (bcq_last)
  );

  fgp_superres u_superres (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .in_valid  (up_in_valid),
    .in_ready  (up_in_ready),
    .in_head   (up_in_head),
    .in_last   (up_in_last),
    .in_data   (up_in_data),
    .out_valid (up_out_valid),
    .out_ready (up_out_ready),
    .out_head  (up_out_head),
    .out_last  (up_out_last),
    .out_data  (up_out_data)
  );

  fgp_tplmem u_tplmem (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .slice_id       (slice_id),
    .bcq_valid      (bcq_valid),
    .bcq_sel        (bcq_sel),
    .bcq_addr       (bcq_addr),
    .bcq_data       (bcq_data),
    .bcq_last       (bcq_last),
    .luma0_rd       (luma0_rd),
    .luma0_rd_addr  (luma0_rd_addr),
    .luma1_rd       (luma1_rd),
    .luma1_rd_addr  (luma1_rd_addr),
    .chroma_rd      (chroma_rd),
    .chroma_rd_addr (chroma_rd_addr),
    .luma0_rdata    (luma0_rdata),
    .luma1_rdata    (luma1_rdata),
    .cb_rdata       (cb_rdata),
    .cr_rdata       (cr_rdata),
    .frame_done     (frame_done),
    .params         (params),
    .loaded_next    (loaded_next),
    .load_done      (load_done),
    .last_row       (last_row),
    .bc_req         (bc_req)
  );

  assign head_check = grain_en & grain_in_valid & grain_in_head;
  assign grain_pop = grain_en & grain_in_valid & !grain_in_head;

  fgp_grain_fetch u_fetch (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .clear          (bcq_valid),
    .width          (params.width),
    .height         (params.height),
    .grain_seed     (params.grain_seed),
    .overlap        (params.overlap_flag),
    .head_check     (head_check),
    .head_row       (grain_in_data[15:3]),
    .pop            (grain_pop),
    .grain          (grain_value),
    .avail_next     (grain_avail_next),
    .luma0_rd       (luma0_rd),
    .luma0_rd_addr  (luma0_rd_addr),
    .luma1_rd       (luma1_rd),
    .luma1_rd_addr  (luma1_rd_addr),
    .chroma_rd      (chroma_rd),
    .chroma_rd_addr (chroma_rd_addr),
    .luma0_rdata    (luma0_rdata),
    .luma1_rdata    (luma1_rdata),
    .cb_rdata       (cb_rdata),
    .cr_rdata       (cr_rdata)
  );

  fgp_grain_apply u_apply (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .en        (grain_en),
    .params    (params),
    .in_valid  (grain_in_valid),
    .in_head   (grain_in_head),
    .in_last   (grain_in_last),
    .in_type   (grain_in_type),
    .in_data   (grain_in_data),
    .in_grain  (grain_value),
    .out_valid (grain_out_valid),
    .out_head  (grain_out_head),
    .out_last  (grain_out_last),
    .out_data  (grain_out_data)
  );

  // scan chains are stitched in the flow
  assign scan_out = 8'b0;

  logic unused_scan;
  assign unused_scan = ^{scan_in, scan_en};

endmodule
