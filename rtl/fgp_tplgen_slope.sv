module fgp_tplgen_slope (
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               start,
  input  logic [7:0]         delta_x,
  input  logic signed [8:0]  delta_y,
  output logic               done,
  output logic signed [24:0] slope
);

  logic               busy;
  logic [4:0]         step;
  logic [16:0]        dividend;
  logic [7:0]         divisor;
  logic signed [8:0]  factor;
  logic [7:0]         remainder;
  logic [8:0]         trial;
  logic               quotient_bit;
  logic               quotient_valid;

  // restoring division of 65536 + (deltaX >> 1) by deltaX, one quotient bit a cycle
  assign trial = {remainder, dividend[16]};

  always_ff @(posedge clk_core) begin
    if (start) begin
      dividend <= {1'b1, 9'd0, delta_x[7:1]};
      divisor <= delta_x;
      factor <= delta_y;
      remainder <= 8'd0;
    end else if (busy) begin
      dividend <= {dividend[15:0], 1'b0};
      if (trial >= {1'b0, divisor}) begin
        remainder <= 8'(trial - {1'b0, divisor});
        quotient_bit <= 1'b1;
      end else begin
        remainder <= trial[7:0];
        quotient_bit <= 1'b0;
      end
    end
  end

  // deltaY times the quotient, accumulated msb first one cycle behind the divider
  always_ff @(posedge clk_core) begin
    if (start) begin
      slope <= 25'sd0;
    end else if (quotient_valid) begin
      slope <= (slope <<< 1) + (quotient_bit ? 25'(factor) : 25'sd0);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 5'd0;
      quotient_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        step <= 5'd0;
        quotient_valid <= 1'b0;
      end else if (busy) begin
        step <= step + 5'd1;
        quotient_valid <= 1'b1;
        if (step == 5'd16) begin
          busy <= 1'b0;
        end
      end else if (quotient_valid) begin
        quotient_valid <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
