package fgp_pkg;

  // samples a slice moves per transfer on each function
  localparam int LANES = 1;

  // slice stream transfers: samples in the low bits, or a header word
  localparam int SLICE_DW = 32;
  localparam int SAMPLE_W = 10;

  localparam int NUM_SLICES = 4;
  localparam int NUM_SLOTS = 8;
  localparam int NUM_CORES = 4;

  // top stream beats
  localparam int BEAT_SAMPLES = 8;
  localparam int CDEF_USER_W = 18;
  localparam int FIN_USER_W = 16;

  // template geometry
  localparam int LUMA_TPL_W = 82;
  localparam int LUMA_TPL_H = 73;
  localparam int CHROMA_TPL_W = 44;
  localparam int CHROMA_TPL_H = 38;
  localparam int TPL_WORD_SAMPLES = 12;
  localparam int LUMA_WORDS_PER_ROW = 7;
  localparam int CHROMA_WORDS_PER_ROW = 4;
  localparam int LUMA_TPL_WORDS = 511;
  localparam int CHROMA_TPL_WORDS = 152;

  // broadcast regions
  localparam logic [1:0] BC_PARAMS = 2'd0;
  localparam logic [1:0] BC_LUMA = 2'd1;
  localparam logic [1:0] BC_CB = 2'd2;
  localparam logic [1:0] BC_CR = 2'd3;
  localparam int SLICE_PARAM_WORDS = 12;

  // master Cb SRAM words that hold the slice parameter block
  localparam int MASTER_PARAM_BASE = 192;

  // parameter set byte offsets within a slot
  localparam int PS_FRAME_WIDTH = 'h00;
  localparam int PS_UPSCALED_WIDTH = 'h02;
  localparam int PS_FRAME_HEIGHT = 'h04;
  localparam int PS_FLAGS = 'h08;
  localparam int PS_WM_CORE = 'h09;
  localparam int PS_WM_BASE = 'h0A;
  localparam int PS_GRAIN_SEED = 'h0C;
  localparam int PS_SHIFTS = 'h0E;
  localparam int PS_NUM_Y_POINTS = 'h10;
  localparam int PS_NUM_CB_POINTS = 'h11;
  localparam int PS_NUM_CR_POINTS = 'h12;
  localparam int PS_CB_MULT = 'h13;
  localparam int PS_CB_LUMA_MULT = 'h14;
  localparam int PS_CR_MULT = 'h15;
  localparam int PS_CR_LUMA_MULT = 'h16;
  localparam int PS_CB_OFFSET = 'h18;
  localparam int PS_CR_OFFSET = 'h1A;
  localparam int PS_WM_FINAL_BASE = 'h1C;
  localparam int PS_POINT_Y_VALUE = 'h20;
  localparam int PS_POINT_Y_SCALING = 'h30;
  localparam int PS_POINT_CB_VALUE = 'h40;
  localparam int PS_POINT_CB_SCALING = 'h50;
  localparam int PS_POINT_CR_VALUE = 'h60;
  localparam int PS_POINT_CR_SCALING = 'h70;
  localparam int PS_AR_COEFFS_Y = 'h80;
  localparam int PS_AR_COEFFS_CB = 'hA0;
  localparam int PS_AR_COEFFS_CR = 'hC0;

  // flag bits at PS_FLAGS
  localparam int FLAG_APPLY_GRAIN = 0;
  localparam int FLAG_USE_SUPERRES = 1;
  localparam int FLAG_OVERLAP = 2;
  localparam int FLAG_CLIP_RESTRICTED = 3;
  localparam int FLAG_CHROMA_FROM_LUMA = 4;

  // register map (byte addresses)
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] REG_SLOT_COMMIT = 16'h0014;
  localparam logic [15:0] REG_SLOT_RELEASE = 16'h0018;
  localparam logic [15:0] REG_DISP_PUSH = 16'h001C;
  localparam logic [15:0] REG_SLOT_STATE = 16'h0020;
  localparam logic [15:0] REG_SLOT_STATE2 = 16'h0024;
  localparam logic [15:0] REG_ABORTED = 16'h0028;
  localparam logic [15:0] REG_WM_CORE0 = 16'h0030;
  localparam logic [15:0] REG_WM_UP0 = 16'h0040;
  localparam logic [15:0] REG_WM_FINAL0 = 16'h0050;
  localparam logic [15:0] PARAM_WINDOW = 16'h1000;
  localparam logic [15:0] GAUSS_WINDOW = 16'h2000;
  localparam logic [31:0] ID_VALUE = 32'h4647_5031;

  // slot commands from the register block
  localparam logic [1:0] CMD_COMMIT = 2'd0;
  localparam logic [1:0] CMD_RELEASE = 2'd1;
  localparam logic [1:0] CMD_DISP_PUSH = 2'd2;

  // film grain parameters of one display frame, as loaded into a slice;
  // word k of the broadcast parameter block carries bits [128k +: 128]
  typedef struct packed {
    logic [8:0][24:0] cr_slope;
    logic [8:0][24:0] cb_slope;
    logic [12:0][24:0] y_slope;
    logic [9:0][7:0] cr_scaling;
    logic [9:0][7:0] cr_value;
    logic [9:0][7:0] cb_scaling;
    logic [9:0][7:0] cb_value;
    logic [13:0][7:0] y_scaling;
    logic [13:0][7:0] y_value;
    logic [8:0] cr_offset;
    logic [7:0] cr_luma_mult;
    logic [7:0] cr_mult;
    logic [8:0] cb_offset;
    logic [7:0] cb_luma_mult;
    logic [7:0] cb_mult;
    logic [1:0] grain_scaling_minus_8;
    logic [3:0] num_cr_points;
    logic [3:0] num_cb_points;
    logic [3:0] num_y_points;
    logic chroma_scaling_from_luma;
    logic clip_to_restricted_range;
    logic overlap_flag;
    logic apply_grain;
    logic [15:0] grain_seed;
    logic [12:0] height;
    logic [12:0] width;
    logic [2:0] slot;
  } slice_params_t;

endpackage
