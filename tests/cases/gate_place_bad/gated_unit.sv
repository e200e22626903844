// Gated unit
module gated_unit (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic [7:0] d,
  output logic [7:0] q
);
  logic gated_clk;

  clock_gate u_cg_unit (
    .clk_in     (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .clk_out    (gated_clk)
  );

  always_ff @(posedge gated_clk) q <= d;
endmodule
