`timescale 1ns / 1ps

module reset_x_top_tb;

  localparam real PERIOD = 1.0;
  localparam int HELD = 64;
  localparam int SETTLE = 32;
  localparam int RUN = 100;

  // inputs idle, sinks ready
  logic          clk_core = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_ctrl_n = 1'b0;
  logic          ctrl_clk_en = 1'b0;
  logic          cdef_valid = 1'b0;
  logic [127:0]  cdef_data = '0;
  logic [17:0]   cdef_user = '0;
  logic          cdef_last = 1'b0;
  logic          fin_valid = 1'b0;
  logic [127:0]  fin_data = '0;
  logic [15:0]   fin_user = '0;
  logic          fin_last = 1'b0;
  logic          up_ready = 1'b1;
  logic          fg_ready = 1'b1;
  logic          axil_awvalid = 1'b0;
  logic [15:0]   axil_awaddr = '0;
  logic          axil_wvalid = 1'b0;
  logic [31:0]   axil_wdata = '0;
  logic [3:0]    axil_wstrb = '0;
  logic          axil_bready = 1'b1;
  logic          axil_arvalid = 1'b0;
  logic [15:0]   axil_araddr = '0;
  logic          axil_rready = 1'b1;
  logic [63:0]   wm_core_gray = '0;
  logic [63:0]   wm_final_gray = '0;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [35:0]   scan_in = '0;

  wire           cdef_ready;
  wire           fin_ready;
  wire           up_valid;
  wire [127:0]   up_data;
  wire [17:0]    up_user;
  wire           up_last;
  wire           fg_valid;
  wire [127:0]   fg_data;
  wire [15:0]    fg_user;
  wire           fg_last;
  wire           axil_awready;
  wire           axil_wready;
  wire           axil_bvalid;
  wire [1:0]     axil_bresp;
  wire           axil_arready;
  wire           axil_rvalid;
  wire [31:0]    axil_rdata;
  wire [1:0]     axil_rresp;
  wire           irq;
  wire [63:0]    wm_up_gray;
  wire [35:0]    scan_out;

  int cycle = 0;
  bit checking = 1'b0;
  int checked = 0;
  int unknown = 0;
  string phase = "both resets";

  goldeye_fgp dut (.*);

  // ctrl_clk_en is high in the core cycle before each control edge
  initial begin
    forever begin
      #(PERIOD * 0.5);
      cycle = cycle + 1;
      clk_core = 1'b1;
      #(PERIOD * 0.25);
      ctrl_clk_en = cycle[0];
      #(PERIOD * 0.25);
      clk_core = 1'b0;
    end
  end

  task automatic judge(string name, logic [63:0] value, int bits);
    int bad;
    bad = -1;
    for (int i = bits - 1; i >= 0; i--) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) bad = i;
    end
    if (bad >= 0) begin
      unknown++;
      if (unknown <= 20 && bits == 1) $display("FAIL  cycle %0d, %0s: %0s is %b", cycle, phase, name, value[0]);
      if (unknown <= 20 && bits > 1) $display("FAIL  cycle %0d, %0s: %0s[%0d] is %b", cycle, phase, name, bad, value[bad]);
    end
  endtask

  // data buses are left out; last and resp count only with their valid
  always @(negedge clk_core) begin
    if (checking) begin
      checked++;
      judge("cdef_ready", cdef_ready, 1);
      judge("fin_ready", fin_ready, 1);
      judge("up_valid", up_valid, 1);
      judge("fg_valid", fg_valid, 1);
      judge("axil_awready", axil_awready, 1);
      judge("axil_wready", axil_wready, 1);
      judge("axil_arready", axil_arready, 1);
      judge("axil_bvalid", axil_bvalid, 1);
      judge("axil_rvalid", axil_rvalid, 1);
      judge("irq", irq, 1);
      judge("wm_up_gray", wm_up_gray, 64);
      if (up_valid === 1'b1) judge("up_last", up_last, 1);
      if (fg_valid === 1'b1) judge("fg_last", fg_last, 1);
      if (axil_bvalid === 1'b1) judge("axil_bresp", axil_bresp, 2);
      if (axil_rvalid === 1'b1) judge("axil_rresp", axil_rresp, 2);
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  initial begin
    // both asserted from power-up, then released together
    wait_cycles(SETTLE);
    checking = 1'b1;
    wait_cycles(HELD - SETTLE);
    #(PERIOD * 0.3);
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    phase = "after both resets";
    wait_cycles(RUN);

    // core reset alone
    #(PERIOD * 0.3);
    rst_core_n = 1'b0;
    phase = "core reset alone";
    wait_cycles(HELD);
    #(PERIOD * 0.3);
    rst_core_n = 1'b1;
    phase = "after core reset";
    wait_cycles(RUN);

    // control reset alone
    #(PERIOD * 0.3);
    rst_ctrl_n = 1'b0;
    phase = "control reset alone";
    wait_cycles(HELD);
    #(PERIOD * 0.3);
    rst_ctrl_n = 1'b1;
    phase = "after control reset";
    wait_cycles(RUN);

    if (unknown == 0) begin
      $display("reset x: pass, %0d cycles checked", checked);
    end else begin
      $display("reset x: %0d unknown outputs in %0d cycles checked", unknown, checked);
    end
    $finish;
  end

endmodule
