// Test-point parity

module test_point_parity #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] pins,
  output logic             parity
);

  logic [WIDTH-1:0] chain;

  // Chain kit XOR cells so that synthesis keeps each input on the net it observes. From
  // generic logic it took the parity from the gates in front of the macro pins instead.
  assign chain[0] = pins[0];

  for (genvar i = 1; i < WIDTH; i++) begin : g_xor
    sg13g2_xor2_1 u_xor (
      .A(chain[i-1]),
      .B(pins[i]),
      .X(chain[i])
    );
  end

  assign parity = chain[WIDTH-1];

endmodule
