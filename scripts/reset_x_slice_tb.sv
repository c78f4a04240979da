`timescale 1ns / 1ps

module reset_x_slice_tb;

  localparam real PERIOD = 1.0;
  localparam int HELD = 64;
  localparam int SETTLE = 32;
  localparam int RUN = 100;

  // inputs idle, sinks ready
  logic          clk_core = 1'b0;
  logic          rst_n = 1'b0;
  logic [1:0]    slice_id = 2'd1;
  logic          sr_in_valid = 1'b0;
  logic          sr_in_head = 1'b0;
  logic          sr_in_last = 1'b0;
  logic [31:0]   sr_in_data = '0;
  logic          sr_out_ready = 1'b1;
  logic          fg_in_valid = 1'b0;
  logic          fg_in_head = 1'b0;
  logic          fg_in_last = 1'b0;
  logic [31:0]   fg_in_data = '0;
  logic          fg_out_ready = 1'b1;
  logic          bc_valid = 1'b0;
  logic [1:0]    bc_sel = '0;
  logic [8:0]    bc_addr = '0;
  logic [127:0]  bc_data = '0;
  logic          bc_last = 1'b0;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [7:0]    scan_in = '0;

  wire           sr_in_ready;
  wire           sr_out_valid;
  wire           sr_out_head;
  wire           sr_out_last;
  wire [31:0]    sr_out_data;
  wire           fg_in_ready;
  wire           fg_out_valid;
  wire           fg_out_head;
  wire           fg_out_last;
  wire [31:0]    fg_out_data;
  wire           bc_req;
  wire [7:0]     scan_out;

  int cycle = 0;
  bit checking = 1'b0;
  int checked = 0;
  int unknown = 0;
  string phase = "reset";

  fgp_slice dut (.*);

  always #(PERIOD / 2) clk_core = ~clk_core;

  always @(posedge clk_core) cycle++;

  task automatic judge(string name, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown++;
      if (unknown <= 20) $display("FAIL  cycle %0d, %0s: %0s is %b", cycle, phase, name, value);
    end
  endtask

  // data buses are left out; head and last count only with their valid
  always @(negedge clk_core) begin
    if (checking) begin
      checked++;
      judge("sr_in_ready", sr_in_ready);
      judge("sr_out_valid", sr_out_valid);
      judge("fg_in_ready", fg_in_ready);
      judge("fg_out_valid", fg_out_valid);
      judge("bc_req", bc_req);
      if (sr_out_valid === 1'b1) judge("sr_out_head", sr_out_head);
      if (sr_out_valid === 1'b1) judge("sr_out_last", sr_out_last);
      if (fg_out_valid === 1'b1) judge("fg_out_head", fg_out_head);
      if (fg_out_valid === 1'b1) judge("fg_out_last", fg_out_last);
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  initial begin
    // asserted from power-up
    wait_cycles(SETTLE);
    checking = 1'b1;
    wait_cycles(HELD - SETTLE);
    #(PERIOD * 0.3);
    rst_n = 1'b1;
    phase = "after reset";
    wait_cycles(RUN);

    // a second reset from the running state
    #(PERIOD * 0.3);
    rst_n = 1'b0;
    phase = "second reset";
    wait_cycles(HELD);
    #(PERIOD * 0.3);
    rst_n = 1'b1;
    phase = "after second reset";
    wait_cycles(RUN);

    if (unknown == 0) begin
      $display("reset x: pass, %0d cycles checked", checked);
    end else begin
      $display("reset x: %0d unknown outputs in %0d cycles checked", unknown, checked);
    end
    $finish;
  end

endmodule
