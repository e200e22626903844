// Small padded design for the scan tests

module scan_mini (
  input  wire [7:0] adc_data,
  input  wire       adc_dco,
  output wire [7:0] res_data,
  input  wire       clk,
  input  wire       rst_n,
  input  wire       spi_sclk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  input  wire       test_mode,
  input  wire       scan_en
);

  wire [7:0] core_adc_data;
  wire [7:0] core_res_data;
  wire       core_adc_dco;
  wire       core_clk;
  wire       core_rst_n;
  wire       core_spi_sclk;
  wire       core_spi_cs_n;
  wire       core_spi_mosi;
  wire       core_spi_miso;
  wire       core_test_mode;
  wire       core_scan_en;

  // pads
  sg13g2_IOPadIn u_pad_adc_data_0 (.pad(adc_data[0]), .p2c(core_adc_data[0]));
  sg13g2_IOPadIn u_pad_adc_data_1 (.pad(adc_data[1]), .p2c(core_adc_data[1]));
  sg13g2_IOPadIn u_pad_adc_data_2 (.pad(adc_data[2]), .p2c(core_adc_data[2]));
  sg13g2_IOPadIn u_pad_adc_data_3 (.pad(adc_data[3]), .p2c(core_adc_data[3]));
  sg13g2_IOPadIn u_pad_adc_data_4 (.pad(adc_data[4]), .p2c(core_adc_data[4]));
  sg13g2_IOPadIn u_pad_adc_data_5 (.pad(adc_data[5]), .p2c(core_adc_data[5]));
  sg13g2_IOPadIn u_pad_adc_data_6 (.pad(adc_data[6]), .p2c(core_adc_data[6]));
  sg13g2_IOPadIn u_pad_adc_data_7 (.pad(adc_data[7]), .p2c(core_adc_data[7]));
  sg13g2_IOPadOut16mA u_pad_res_data_0 (.pad(res_data[0]), .c2p(core_res_data[0]));
  sg13g2_IOPadOut16mA u_pad_res_data_1 (.pad(res_data[1]), .c2p(core_res_data[1]));
  sg13g2_IOPadOut16mA u_pad_res_data_2 (.pad(res_data[2]), .c2p(core_res_data[2]));
  sg13g2_IOPadOut16mA u_pad_res_data_3 (.pad(res_data[3]), .c2p(core_res_data[3]));
  sg13g2_IOPadOut16mA u_pad_res_data_4 (.pad(res_data[4]), .c2p(core_res_data[4]));
  sg13g2_IOPadOut16mA u_pad_res_data_5 (.pad(res_data[5]), .c2p(core_res_data[5]));
  sg13g2_IOPadOut16mA u_pad_res_data_6 (.pad(res_data[6]), .c2p(core_res_data[6]));
  sg13g2_IOPadOut16mA u_pad_res_data_7 (.pad(res_data[7]), .c2p(core_res_data[7]));
  sg13g2_IOPadIn u_pad_adc_dco (.pad(adc_dco), .p2c(core_adc_dco));
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));

  scan_mini_core u_core (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .adc_dco  (core_adc_dco),
    .adc_data (core_adc_data),
    .spi_sclk (core_spi_sclk),
    .spi_cs_n (core_spi_cs_n),
    .spi_mosi (core_spi_mosi),
    .spi_miso (core_spi_miso),
    .test_mode(core_test_mode),
    .scan_en  (core_scan_en),
    .res_data (core_res_data)
  );

endmodule

module scan_mini_core (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       adc_dco,
  input  logic [7:0] adc_data,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [7:0] res_data
);

  logic adc_clk;
  logic sclk;
  logic gated_clk;
  logic macro_clk;
  logic [7:0]  sample_q;
  logic [31:0] sum_q;
  logic [15:0] lfsr_q;
  logic [15:0] hold_q;
  logic [7:0]  flag_q;
  logic [7:0]  spi_shift_q;
  logic [7:0]  spi_out_q;
  logic [5:0]  addr_q;
  logic [63:0] macro_dout;
  logic [15:0] rdata_q;
  logic [7:0]  res_data_q;
  logic        sample_seen;
  (* keep *)
  logic [7:0]  scan_out;

  // clock roots, clk in test mode
  sg13g2_mux2_2 u_adc_clock_mux (.A0(adc_dco), .A1(clk), .S(test_mode), .X(adc_clk));
  sg13g2_mux2_2 u_sclk_mux (.A0(spi_sclk), .A1(clk), .S(test_mode), .X(sclk));

  // ADC side
  always_ff @(posedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= '0;
    end else begin
      sample_q <= adc_data;
    end
  end

  scan_mini_sync u_sample_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (sample_q[0]),
    .q    (sample_seen)
  );

  // datapath
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
      lfsr_q <= 16'hACE1;
      flag_q <= 8'hFF;
      addr_q <= '0;
      res_data_q <= '0;
    end else begin
      sum_q <= sum_q + {24'd0, sample_q} + {31'd0, sample_seen};
      lfsr_q <= {lfsr_q[14:0], lfsr_q[15] ^ lfsr_q[13] ^ lfsr_q[12] ^ lfsr_q[10]};
      flag_q <= flag_q ^ sum_q[7:0];
      addr_q <= addr_q + 6'd1;
      res_data_q <= sum_q[15:8] ^ rdata_q[7:0] ^ rdata_q[15:8] ^ hold_q[7:0];
    end
  end

  // gated register bank
  sg13g2_slgcp_1 u_hold_gate (.CLK(clk), .GATE(lfsr_q[0]), .SCE(scan_en), .GCLK(gated_clk));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= '0;
    end else begin
      hold_q <= sum_q[31:16] ^ {8'd0, flag_q};
    end
  end

  // macro and its bare capture register
  sg13g2_slgcp_1 u_macro_gate (.CLK(clk), .GATE(lfsr_q[1]), .SCE(scan_en), .GCLK(macro_clk));

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK      (macro_clk),
    .A_MEN      (lfsr_q[2]),
    .A_WEN      (lfsr_q[3]),
    .A_REN      (!lfsr_q[3]),
    .A_ADDR     (addr_q),
    .A_DIN      ({sum_q, sum_q}),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (macro_clk),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(6'd0),
    .A_BIST_DIN (64'd0),
    .A_BIST_BM  ({64{1'b1}})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= macro_dout[15:0];
    end
  end

  // SPI, output stage on the falling edge
  always_ff @(posedge sclk or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      spi_shift_q <= '0;
    end else begin
      spi_shift_q <= {spi_shift_q[6:0], spi_mosi};
    end
  end

  always_ff @(negedge sclk or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      spi_out_q <= '0;
    end else begin
      spi_out_q <= spi_shift_q ^ hold_q[15:8];
    end
  end

  assign spi_miso = spi_out_q[7];

  // Scan-out muxes: cells on the low half, plain logic on the high half
  assign scan_out = '0;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_scan_out_mux
    sg13g2_mux2_1 u_scan_out_mux (
      .A0(res_data_q[bit_index]),
      .A1(scan_out[bit_index]),
      .S (test_mode),
      .X (res_data[bit_index])
    );
  end

  assign res_data[7:4] = test_mode ? scan_out[7:4] : res_data_q[7:4];

endmodule

module scan_mini_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= d;
      stage2_q <= stage1_q;
    end
  end

  assign q = stage2_q;

endmodule
