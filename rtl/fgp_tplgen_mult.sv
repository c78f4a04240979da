module fgp_tplgen_mult (
  input  logic               clk,
  input  logic signed [10:0] sample,
  input  logic signed [7:0]  coeff,
  output logic signed [18:0] product
);

  logic signed [14:0] low_next;
  logic signed [12:0] high_next;
  logic signed [14:0] low_q;
  logic signed [12:0] high_q;

  // split partial products so each stage stays short
  assign low_next = $signed({1'b0, sample[5:0]}) * coeff;
  assign high_next = $signed(sample[10:6]) * coeff;

  always_ff @(posedge clk) begin
    low_q <= low_next;
    high_q <= high_next;
  end

  always_ff @(posedge clk) begin
    product <= 19'(low_q) + (19'(high_q) <<< 6);
  end

endmodule
