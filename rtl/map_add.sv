// Carry-select adder

module map_add #(
  parameter int WIDTH = 36
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LOW = WIDTH / 2;
  localparam int HIGH = WIDTH - LOW;

  logic [LOW:0]    low;
  logic [HIGH-1:0] high0;
  logic [HIGH-1:0] high1;

  // form both upper halves and pick one with the lower carry
  assign low = {1'b0, a[LOW-1:0]} + {1'b0, b[LOW-1:0]} + {{LOW{1'b0}}, carry_in};
  assign high0 = a[WIDTH-1:LOW] + b[WIDTH-1:LOW];
  assign high1 = a[WIDTH-1:LOW] + b[WIDTH-1:LOW] + {{(HIGH-1){1'b0}}, 1'b1};
  assign sum = {low[LOW] ? high1 : high0, low[LOW-1:0]};

endmodule
