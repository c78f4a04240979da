module fgp_params_div (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        start,
  input  logic [26:0] numerator,
  input  logic [12:0] divisor,
  output logic        done,
  output logic [14:0] quotient,
  output logic [12:0] remainder
);

  logic [4:0] count;
  logic running;
  logic [12:0] divisor_q;
  logic [26:0] numerator_quotient;
  logic [13:0] shifted;
  logic fits;

  // restoring division, one quotient bit a cycle, quotient bits shift in behind the numerator
  assign shifted = {remainder, numerator_quotient[26]};
  assign fits = shifted >= {1'b0, divisor_q};
  assign quotient = numerator_quotient[14:0];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else begin
      done <= running && count == 5'd0;
      if (start) begin
        running <= 1'b1;
        count <= 5'd26;
      end else if (running) begin
        if (count == 5'd0) begin
          running <= 1'b0;
        end else begin
          count <= count - 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      numerator_quotient <= numerator;
      remainder <= '0;
      divisor_q <= divisor;
    end else if (running) begin
      numerator_quotient <= {numerator_quotient[25:0], fits};
      remainder <= fits ? 13'(shifted - {1'b0, divisor_q}) : shifted[12:0];
    end
  end

endmodule
