module fgp_tplmem
  import fgp_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_mode,
  input  logic [1:0]      slice_id,

  input  logic            bcq_valid,
  input  logic [1:0]      bcq_sel,
  input  logic [8:0]      bcq_addr,
  input  logic [127:0]    bcq_data,
  input  logic            bcq_last,

  input  logic            luma0_rd,
  input  logic [7:0]      luma0_rd_addr,
  input  logic            luma1_rd,
  input  logic [7:0]      luma1_rd_addr,
  input  logic            chroma_rd,
  input  logic [7:0]      chroma_rd_addr,
  output logic [119:0]    luma0_rdata,
  output logic [119:0]    luma1_rdata,
  output logic [119:0]    cb_rdata,
  output logic [119:0]    cr_rdata,

  input  logic            frame_done,
  output slice_params_t   params,
  output logic            loaded_next,
  output logic            load_done,
  output logic [12:0]     last_row,
  output logic            bc_req
);

  localparam int PARAM_BITS = $bits(slice_params_t);

  // template SRAMs, whose bits 127:120 are unused
  logic [127:0] luma0_word;
  logic [127:0] luma1_word;
  logic [127:0] cb_word;
  logic [127:0] cr_word;
  logic         unused_word_bits;

  assign luma0_rdata = luma0_word[119:0];
  assign luma1_rdata = luma1_word[119:0];
  assign cb_rdata = cb_word[119:0];
  assign cr_rdata = cr_word[119:0];
  assign unused_word_bits = ^{luma0_word[127:120], luma1_word[127:120], cb_word[127:120],
                              cr_word[127:120]};

  logic       tpl_write;
  logic       luma0_we;
  logic       luma1_we;
  logic       cb_we;
  logic       cr_we;

  assign tpl_write = bcq_valid & (bcq_sel != BC_PARAMS);
  assign luma0_we = tpl_write & (bcq_sel == BC_LUMA) & !bcq_addr[8];
  assign luma1_we = tpl_write & (bcq_sel == BC_LUMA) & bcq_addr[8];
  assign cb_we = tpl_write & (bcq_sel == BC_CB);
  assign cr_we = tpl_write & (bcq_sel == BC_CR);

  fgp_sram_256x128 u_luma0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (luma0_we | luma0_rd),
    .we        (luma0_we),
    .addr      (luma0_we ? bcq_addr[7:0] : luma0_rd_addr),
    .wdata     (bcq_data),
    .rdata     (luma0_word)
  );

  fgp_sram_256x128 u_luma1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (luma1_we | luma1_rd),
    .we        (luma1_we),
    .addr      (luma1_we ? bcq_addr[7:0] : luma1_rd_addr),
    .wdata     (bcq_data),
    .rdata     (luma1_word)
  );

  fgp_sram_256x128 u_cb (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (cb_we | chroma_rd),
    .we        (cb_we),
    .addr      (cb_we ? bcq_addr[7:0] : chroma_rd_addr),
    .wdata     (bcq_data),
    .rdata     (cb_word)
  );

  fgp_sram_256x128 u_cr (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (cr_we | chroma_rd),
    .we        (cr_we),
    .addr      (cr_we ? bcq_addr[7:0] : chroma_rd_addr),
    .wdata     (bcq_data),
    .rdata     (cr_word)
  );

  // parameter block
  logic [PARAM_BITS-1:0] param_bits;

  for (genvar k = 0; k < SLICE_PARAM_WORDS; k++) begin : g_word
    localparam int LO = 128 * k;
    localparam int HI = (128 * k + 127 < PARAM_BITS) ? 128 * k + 127 : PARAM_BITS - 1;

    always_ff @(posedge clk) begin
      if (bcq_valid && bcq_sel == BC_PARAMS && bcq_addr == 9'(k)) begin
        param_bits[HI:LO] <= bcq_data[HI-LO:0];
      end
    end
  end

  assign params = slice_params_t'(param_bits);

  // last row of the last band this slice owns
  logic [8:0]  band_count;
  logic [8:0]  bands_left;
  logic [5:0]  band_groups_after;
  logic        has_band;
  logic [7:0]  last_band;
  logic [12:0] height_less_one;
  logic [12:0] band_end_row;

  always_ff @(posedge clk) begin
    band_count <= 9'((14'(params.height) + 14'd31) >> 5);
    height_less_one <= params.height - 13'd1;
    has_band <= band_count > {7'b0, slice_id};
  end

  // the last band is slice_id plus a multiple of four
  assign bands_left = band_count - 9'd1 - {7'b0, slice_id};
  assign last_band = {band_groups_after, slice_id};

  always_ff @(posedge clk) begin
    band_groups_after <= bands_left[7:2];
  end

  logic unused_band_bits;
  assign unused_band_bits = ^{bands_left[8], bands_left[1:0]};
  assign band_end_row = {last_band, 5'b11111};

  always_ff @(posedge clk) begin
    last_row <= (band_end_row < height_less_one) ? band_end_row : height_less_one;
  end

  // frame state
  logic loaded;
  logic held_next;
  logic finish;

  // a frame in which the slice has no band is held for one cycle and never opens fg_in
  assign load_done = bcq_valid & bcq_last;
  assign finish = loaded & (!has_band | frame_done);
  assign held_next = load_done | (loaded & !finish);
  assign loaded_next = held_next & has_band;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      bc_req <= 1'b1;
    end else begin
      loaded <= held_next;
      if (load_done) begin
        bc_req <= 1'b0;
      end else if (finish) begin
        bc_req <= 1'b1;
      end
    end
  end

endmodule
