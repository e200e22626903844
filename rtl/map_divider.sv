// Non-restoring divider, one quotient bit per cycle

module map_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [28:0] load_rem,
  input  logic [31:0] load_quo,
  input  logic [28:0] load_div,
  input  logic [5:0]  load_steps,
  output logic        busy,
  output logic [31:0] quotient
);

  logic [29:0] rem_q;
  logic [31:0] quo_q;
  logic [28:0] div_q;
  logic [5:0]  steps_q;
  logic [29:0] operand;
  logic [29:0] next_rem;

  // The remainder stays in [-divisor, divisor). Its sign picks add or subtract,
  // and the sign of the new remainder is the quotient bit.
  assign operand = {1'b0, div_q} ^ {30{!rem_q[29]}};
  assign next_rem = {rem_q[28:0], quo_q[31]} + operand + {29'd0, !rem_q[29]};

  assign busy = (steps_q != 6'd0);
  assign quotient = quo_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rem_q <= '0;
      quo_q <= '0;
      div_q <= '0;
      steps_q <= '0;
    end else if (load) begin
      rem_q <= {1'b0, load_rem};
      quo_q <= load_quo;
      div_q <= load_div;
      steps_q <= load_steps;
    end else begin
      rem_q <= next_rem;
      if (busy) begin
        quo_q <= {quo_q[30:0], !next_rem[29]};
        steps_q <= steps_q - 6'd1;
      end
    end
  end

endmodule
