// Pad output select for scan

module int_out_mux (
  input  logic functional,
  input  logic scan,
  input  logic test_mode,
  output logic pad
);

  // Keep the select as a library cell so that synthesis cannot fold the tied scan input
  // away before the scan chains are stitched to it.
  sg13g2_mux2_2 u_mux (
    .A0(functional),
    .A1(scan),
    .S (test_mode),
    .X (pad)
  );

endmodule
