// Kit cell stand-ins for unit benches

module sg13g2_mux2_2 (input A0, input A1, input S, output X);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_buf_8 (input A, output X);
  assign X = A;
endmodule

module sg13g2_xor2_1 (input A, input B, output X);
  assign X = A ^ B;
endmodule

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  logic enable_latch;
  always_latch begin
    if (!CLK) enable_latch = GATE | SCE;
  end
  assign GCLK = CLK & enable_latch;
endmodule
