module fgp_gauss (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         wm_rst_n,
  input  logic         scan_mode,
  input  logic         ctrl_phase,

  input  logic         win_req,
  input  logic         win_gauss,
  input  logic         win_we,
  input  logic [7:0]   win_addr,
  input  logic [127:0] win_wdata,
  output logic         gss_done,
  output logic [127:0] gss_rdata,

  input  logic         tg_gss_req,
  input  logic [7:0]   tg_gss_addr,
  output logic         tg_gss_gnt,
  output logic [127:0] tg_gss_rdata
);

  logic window_access;
  logic window_read_q;
  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  logic [127:0] ram_rdata;

  // the register block holds its request for a whole control cycle, act on it once
  assign window_access = ctrl_phase & win_req & win_gauss & rst_n;

  assign tg_gss_gnt = tg_gss_req & ~window_access;

  assign ram_ce = window_access | tg_gss_req;
  assign ram_we = window_access & win_we;
  assign ram_addr = window_access ? win_addr : tg_gss_addr;

  fgp_sram_256x128 u_ram (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .ce        (ram_ce),
    .we        (ram_we),
    .addr      (ram_addr),
    .wdata     (win_wdata),
    .rdata     (ram_rdata)
  );

  assign tg_gss_rdata = ram_rdata;

  // window completion
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      window_read_q <= 1'b0;
    end else begin
      window_read_q <= window_access & ~win_we;
    end
  end

  always_ff @(posedge clk_core) begin
    if (window_read_q) begin
      gss_rdata <= ram_rdata;
    end
  end

  // the toggle flips with the write itself or with the read data, and a core reset alone
  // leaves it alone, so the register block never mistakes a reset for a completion
  always_ff @(posedge clk_core) begin
    if (!wm_rst_n) begin
      gss_done <= 1'b0;
    end else if ((window_access & win_we) | window_read_q) begin
      gss_done <= ~gss_done;
    end
  end

endmodule
