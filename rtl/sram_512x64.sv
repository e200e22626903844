// SRAM 512x64 wrapper

module sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        men,
  input  logic        wen,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic        clock_open
);

  logic        macro_clk;
  logic        capture_clk;
  logic        macro_men;
  logic        macro_wen;
  logic        macro_ren;
  logic        macro_bist_men;
  logic        macro_bist_wen;
  logic        macro_bist_ren;
  logic        macro_enable;
  logic [63:0] macro_dout;
  logic        read_pending_q;
  logic [63:0] rdata_q;

  // functional port idle while BIST owns the macro
  assign macro_men = men & !bist_en;
  assign macro_wen = wen & !bist_en;
  assign macro_ren = men & !wen & !bist_en;

  // BIST port idle outside BIST
  assign macro_bist_men = bist_men & bist_en;
  assign macro_bist_wen = bist_wen & bist_en;
  assign macro_bist_ren = bist_men & !bist_wen & bist_en;

  // gate the macro clock
  assign macro_enable = macro_men | macro_bist_men | clock_open;

  clock_gate u_macro_gate (
    .clk_in     (clk),
    .enable     (macro_enable),
    .test_enable(scan_en),
    .clk_out    (macro_clk)
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK      (macro_clk),
    .A_MEN      (macro_men),
    .A_WEN      (macro_wen),
    .A_REN      (macro_ren),
    .A_ADDR     (addr),
    .A_DIN      (din),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (macro_clk),
    .A_BIST_EN  (bist_en),
    .A_BIST_MEN (macro_bist_men),
    .A_BIST_WEN (macro_bist_wen),
    .A_BIST_REN (macro_bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN (bist_din),
    .A_BIST_BM  ({64{1'b1}})
  );

  // Observe-only test points on the functional macro inputs
  // Scan can't observe the A_ADDR, A_DIN, A_MEN, A_WEN and A_REN pins, since the macro's
  // contents are unknown in capture, and BIST drives only the A_BIST_* pins. In test mode
  // test-point flop i takes the parity of pins i, i + TP_FLOPS, i + 2 * TP_FLOPS and so on of
  // these 76 pins, so that a stuck-at on the net into one of them changes a captured bit.
  // Taking every TP_FLOPS-th pin keeps correlated pins, such as the enables or the copies of one
  // net, in different flops. The flops are in the scan chains, and nothing is added on the read
  // side. Outside test mode their data is held at 0.
  localparam int TP_PINS = 76;
  localparam int TP_FLOPS = 10;
  logic [TP_PINS-1:0]  tp_pins;
  logic [TP_FLOPS-1:0] tp_parity;
  (* keep *) logic [TP_FLOPS-1:0] tp_q;

  assign tp_pins = {macro_ren, macro_wen, macro_men, addr, din};

  for (genvar group = 0; group < TP_FLOPS; group++) begin : g_test_point
    localparam int GROUP_PINS = (TP_PINS - group + TP_FLOPS - 1) / TP_FLOPS;
    logic [GROUP_PINS-1:0] group_pins;

    for (genvar k = 0; k < GROUP_PINS; k++) begin : g_pin
      assign group_pins[k] = tp_pins[group + k * TP_FLOPS];
    end

    test_point_parity #(
      .WIDTH(GROUP_PINS)
    ) u_parity (
      .pins  (group_pins),
      .parity(tp_parity[group])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tp_q <= '0;
    end else begin
      tp_q <= {TP_FLOPS{test_mode}} & tp_parity;
    end
  end

  // open the capture clock in the cycle after a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= macro_ren | macro_bist_ren;
    end
  end

  clock_gate u_capture_gate (
    .clk_in     (clk),
    .enable     (read_pending_q),
    .test_enable(scan_en),
    .clk_out    (capture_clk)
  );

  // bare capture register
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= macro_dout;
    end
  end

  assign rdata = rdata_q;

  // Check that every A_BIST_EN change is framed by idle macro edges in the cycle before,
  // the cycle of and the cycle after it. A toggle on the macro clock records each edge the
  // macro really saw, so a closed gate fails the check.
  logic       macro_edge_toggle_q;
  logic       edge_toggle_seen_q;
  logic       pins_idle_q;
  logic       bist_en_sample_q;
  logic [1:0] idle_history_q;
  logic [1:0] bist_en_history_q;
  logic       idle_edge;

  always_ff @(posedge macro_clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_edge_toggle_q <= 1'b0;
    end else begin
      macro_edge_toggle_q <= !macro_edge_toggle_q;
    end
  end

  assign idle_edge = (macro_edge_toggle_q ^ edge_toggle_seen_q) & pins_idle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_toggle_seen_q <= 1'b0;
      pins_idle_q <= 1'b0;
      bist_en_sample_q <= 1'b0;
      idle_history_q <= 2'b00;
      bist_en_history_q <= 2'b00;
    end else begin
      edge_toggle_seen_q <= macro_edge_toggle_q;
      pins_idle_q <= !macro_men & !macro_bist_men;
      bist_en_sample_q <= bist_en;
      idle_history_q <= {idle_history_q[0], idle_edge};
      bist_en_history_q <= {bist_en_history_q[0], bist_en_sample_q};
    end
  end

`ifndef SYNTHESIS
  // Judge only the cycles after a reset has acted on the flops above. Under a random start
  // rst_n can be low from time zero without an edge, and those flops then keep their start
  // values until the first clk edge takes the reset branch.
  bit reset_acted = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_acted <= 1'b1;
    end else if (reset_acted) begin
      bist_en_idle_edges: assert ((bist_en_history_q[1] == bist_en_history_q[0]) || (idle_history_q[1] && idle_history_q[0] && idle_edge));
    end
  end
`endif

endmodule
