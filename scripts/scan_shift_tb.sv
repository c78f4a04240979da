`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int WIDTH = `SCAN_WIDTH;
  localparam int COMPARED = 64;
  localparam real PERIOD = 10.0;

  logic             clk_core = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;

  int chain_count;
  int in_bit [WIDTH];
  int out_bit [WIDTH];
  int length [WIDTH];
  int parity [WIDTH];
  int checked [WIDTH];
  int wrong [WIDTH];
  int first_wrong [WIDTH];

  // every other input of the design is left open, because a scan flop in shift takes only SI
  `DUT dut (
    .clk_core  (clk_core),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) clk_core = ~clk_core;

  // a different pseudo-random stream on every chain, so that a crossed pair shows too
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] mix;
    mix = cycle * 32'h9e3779b1 + (chain + 1) * 32'h85ebca6b;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2c1b3c6d;
    mix = mix ^ (mix >> 12);
    return mix[31];
  endfunction

  initial begin
    int file;
    int fields;
    int longest;
    int failing;

    // chain list from the driver: scan-in bit, scan-out bit, length, inversion parity
    file = $fopen(`CHAIN_TABLE, "r");
    if (file == 0) begin
      $display("scan shift: cannot open the chain table");
      $finish;
    end
    chain_count = 0;
    longest = 0;
    while (!$feof(file) && chain_count < WIDTH) begin
      fields = $fscanf(file, "%d %d %d %d\n", in_bit[chain_count], out_bit[chain_count],
                       length[chain_count], parity[chain_count]);
      if (fields == 4) begin
        if (length[chain_count] > longest) longest = length[chain_count];
        chain_count++;
      end else if (fields != -1) begin
        $display("scan shift: unreadable line in the chain table");
        $finish;
      end
    end
    $fclose(file);

    for (int chain = 0; chain < chain_count; chain++) begin
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    // What leaves a chain before the edge of cycle t entered it L cycles earlier, so the
    // comparison starts only once the first driven bit can have come through.
    for (int cycle = 0; cycle < longest + COMPARED; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < chain_count; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + COMPARED) begin
          checked[chain]++;
          if (scan_out[out_bit[chain]] !== (pattern(chain, cycle - length[chain]) ^ (parity[chain] != 0))) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) first_wrong[chain] = cycle;
          end
        end
      end
      for (int chain = 0; chain < chain_count; chain++) begin
        scan_in[in_bit[chain]] = pattern(chain, cycle);
      end
    end

    // report
    failing = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      if (wrong[chain] == 0 && checked[chain] == COMPARED) begin
        $display("pass  chain scan_in[%0d] to scan_out[%0d]: %0d flops, %0s, %0d bits", in_bit[chain],
                 out_bit[chain], length[chain], parity[chain] != 0 ? "inverted" : "upright", checked[chain]);
      end else begin
        $display("FAIL  chain scan_in[%0d] to scan_out[%0d]: %0d flops, %0d of %0d bits wrong, first at cycle %0d",
                 in_bit[chain], out_bit[chain], length[chain], wrong[chain], checked[chain], first_wrong[chain]);
        failing++;
      end
    end
    if (failing == 0) begin
      $display("scan shift: %0d chains pass", chain_count);
    end else begin
      $display("scan shift: %0d of %0d chains fail", failing, chain_count);
    end
    $finish;
  end

endmodule
