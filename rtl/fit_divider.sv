// Sequential restoring divider

module fit_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        short_quotient,
  input  logic [22:0] dividend_high,
  input  logic [15:0] dividend_low,
  input  logic [21:0] divisor,
  output logic        done,
  output logic        overflow,
  output logic [15:0] quotient,
  output logic        remainder_zero
);

  logic [22:0] remainder_q;
  logic [15:0] quotient_q;
  logic [21:0] divisor_q;
  logic [4:0]  steps_q;
  logic        first_q;
  logic        running_q;
  logic        done_q;
  logic        overflow_q;
  logic [23:0] trial;
  logic        fits;
  logic        too_large;

  // subtract the divisor from the shifted partial remainder
  assign trial = {1'b0, remainder_q[21:0], quotient_q[15]} - {2'b00, divisor_q};
  assign fits = !trial[23];

  // the quotient cannot be held when the high part reaches the divisor
  assign too_large = remainder_q >= {1'b0, divisor_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder_q <= '0;
      quotient_q <= '0;
      divisor_q <= '0;
      steps_q <= '0;
      first_q <= 1'b0;
      running_q <= 1'b0;
      done_q <= 1'b0;
      overflow_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      if (start) begin
        remainder_q <= dividend_high;
        quotient_q <= dividend_low;
        divisor_q <= divisor;
        steps_q <= short_quotient ? 5'd12 : 5'd16;
        first_q <= 1'b1;
        running_q <= 1'b1;
        overflow_q <= 1'b0;
      end else if (running_q) begin
        first_q <= 1'b0;
        if (first_q && too_large) begin
          running_q <= 1'b0;
          done_q <= 1'b1;
          overflow_q <= 1'b1;
        end else begin
          // shift in one quotient bit
          if (fits) begin
            remainder_q <= {1'b0, trial[21:0]};
          end else begin
            remainder_q <= {1'b0, remainder_q[20:0], quotient_q[15]};
          end
          quotient_q <= {quotient_q[14:0], fits};
          steps_q <= steps_q - 5'd1;
          if (steps_q == 5'd1) begin
            running_q <= 1'b0;
            done_q <= 1'b1;
          end
        end
      end
    end
  end

  assign done = done_q;
  assign overflow = overflow_q;
  assign quotient = quotient_q;
  assign remainder_zero = remainder_q == '0;

endmodule
