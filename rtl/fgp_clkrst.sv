module fgp_clkrst (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic rst_ctrl_n,
  input  logic ctrl_clk_en,
  input  logic scan_en,
  input  logic scan_mode,
  output logic clk_ctrl,
  output logic core_rst_n,
  output logic ctrl_rst_n,
  output logic wm_rst_n,
  output logic ctrl_phase
);

  logic core_sync;
  logic ctrl_sync;
  logic ctrl_in_core_sync;
  logic either_out_of_reset;

  // the enable goes to the gate untouched, a register here would move the control edge by a core cycle
  fgp_cg u_ctrl_cg (
    .clk     (clk_core),
    .en      (ctrl_clk_en),
    .test_en (scan_en),
    .gclk    (clk_ctrl)
  );

  always_ff @(posedge clk_core) begin
    ctrl_phase <= ctrl_clk_en;
  end

  // reset synchronizers
  fgp_sync #(.WIDTH(1)) u_core_rst_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_sync)
  );

  fgp_sync #(.WIDTH(1)) u_ctrl_rst_sync (
    .clk (clk_ctrl),
    .d   (rst_ctrl_n),
    .q   (ctrl_sync)
  );

  fgp_sync #(.WIDTH(1)) u_ctrl_rst_core_sync (
    .clk (clk_core),
    .d   (rst_ctrl_n),
    .q   (ctrl_in_core_sync)
  );

  assign either_out_of_reset = core_sync | ctrl_in_core_sync;

  assign core_rst_n = core_sync | scan_mode;
  assign ctrl_rst_n = ctrl_sync | scan_mode;
  assign wm_rst_n = either_out_of_reset | scan_mode;

endmodule
