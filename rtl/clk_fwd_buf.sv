// Forwarded clock driver

module clk_fwd_buf (
  input  logic clk_in,
  output logic clk_out
);

  sg13g2_buf_8 u_buf (
    .A(clk_in),
    .X(clk_out)
  );

endmodule
