module fgp_sram_256x128 (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic enable;
  logic mem_clk;

  // the macro is clocked only on an access and never in scan mode
  assign enable = ce & ~scan_mode;

  fgp_cg u_cg (
    .clk     (clk),
    .en      (enable),
    .test_en (1'b0),
    .gclk    (mem_clk)
  );

  fakeram_256x128 u_ram (
    .clk    (mem_clk),
    .ce_in  (enable),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
