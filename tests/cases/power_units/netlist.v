module alcove_fpe (clk);
  input clk;
  wire clknet_leaf_0_core_clk;
  wire gated;
  wire n1;
  wire n2;

  sg13g2_buf_16 clkbuf_leaf_0_core_clk (.A(clk),
    .X(clknet_leaf_0_core_clk));
  sg13g2_sdfrbpq_1 \u_core.g_lane[0].u_fit_lane.base_q[0]$_DFFE_PN0P_  (.Q(n1),
    .CLK(clknet_leaf_0_core_clk),
    .D(n2));
  sg13g2_sdfrbpq_1 _1_ (.Q(\u_core.u_front_end.ring_q[3] ),
    .CLK(clknet_leaf_0_core_clk),
    .D(n1));
  sg13g2_nand2_1 _2_ (.A(n1),
    .B(n1),
    .Y(n2));
  sg13g2_slgcp_1 \u_core.u_sweep0.u_macro_gate.u_gate  (.CLK(clk),
    .GATE(n1),
    .SCE(n1),
    .GCLK(gated));
  sg13g2_IOPadOut16mA u_pad_res_clk (.c2p(clk));
endmodule
