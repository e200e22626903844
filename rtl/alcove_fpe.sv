// Chip top with pad ring

module alcove_fpe #(
  parameter int FIT_LANES = 2
) (
  input  wire [13:0] adc_data,
  input  wire        adc_frame,
  input  wire        adc_dco,
  output wire [7:0]  res_data,
  output wire        res_valid,
  output wire        res_clk,
  input  wire        clk,
  input  wire        rst_n,
  input  wire        sweep_trig,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        irq,
  input  wire        test_mode,
  input  wire        scan_en
);

  wire [13:0] core_adc_data;
  wire        core_adc_frame;
  wire        core_adc_dco;
  wire [7:0]  core_res_data;
  wire        core_res_valid;
  wire        core_res_clk;
  wire        core_clk;
  wire        core_rst_n;
  wire        core_sweep_trig;
  wire        core_spi_sclk;
  wire        core_spi_cs_n;
  wire        core_spi_mosi;
  wire        core_spi_miso;
  wire        core_irq;
  wire        core_test_mode;
  wire        core_scan_en;

  // west pads, south to north
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_w0 ();

  sg13g2_IOPadIn u_pad_adc_data_0 (
    .pad(adc_data[0]),
    .p2c(core_adc_data[0])
  );

  sg13g2_IOPadIn u_pad_adc_data_1 (
    .pad(adc_data[1]),
    .p2c(core_adc_data[1])
  );

  sg13g2_IOPadIn u_pad_adc_data_2 (
    .pad(adc_data[2]),
    .p2c(core_adc_data[2])
  );

  sg13g2_IOPadIn u_pad_adc_data_3 (
    .pad(adc_data[3]),
    .p2c(core_adc_data[3])
  );

  sg13g2_IOPadIn u_pad_adc_data_4 (
    .pad(adc_data[4]),
    .p2c(core_adc_data[4])
  );

  sg13g2_IOPadIn u_pad_adc_data_5 (
    .pad(adc_data[5]),
    .p2c(core_adc_data[5])
  );

  sg13g2_IOPadIn u_pad_adc_data_6 (
    .pad(adc_data[6]),
    .p2c(core_adc_data[6])
  );

  sg13g2_IOPadIn u_pad_adc_data_7 (
    .pad(adc_data[7]),
    .p2c(core_adc_data[7])
  );

  sg13g2_IOPadIn u_pad_adc_data_8 (
    .pad(adc_data[8]),
    .p2c(core_adc_data[8])
  );

  sg13g2_IOPadIn u_pad_adc_data_9 (
    .pad(adc_data[9]),
    .p2c(core_adc_data[9])
  );

  sg13g2_IOPadIn u_pad_adc_data_10 (
    .pad(adc_data[10]),
    .p2c(core_adc_data[10])
  );

  sg13g2_IOPadIn u_pad_adc_data_11 (
    .pad(adc_data[11]),
    .p2c(core_adc_data[11])
  );

  sg13g2_IOPadIn u_pad_adc_data_12 (
    .pad(adc_data[12]),
    .p2c(core_adc_data[12])
  );

  sg13g2_IOPadIn u_pad_adc_data_13 (
    .pad(adc_data[13]),
    .p2c(core_adc_data[13])
  );

  sg13g2_IOPadIn u_pad_adc_frame (
    .pad(adc_frame),
    .p2c(core_adc_frame)
  );

  sg13g2_IOPadIn u_pad_adc_dco (
    .pad(adc_dco),
    .p2c(core_adc_dco)
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_w1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_w1 ();

  // east pads, south to north
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_e0 ();

  sg13g2_IOPadOut16mA u_pad_res_data_0 (
    .pad(res_data[0]),
    .c2p(core_res_data[0])
  );

  sg13g2_IOPadOut16mA u_pad_res_data_1 (
    .pad(res_data[1]),
    .c2p(core_res_data[1])
  );

  sg13g2_IOPadOut16mA u_pad_res_data_2 (
    .pad(res_data[2]),
    .c2p(core_res_data[2])
  );

  sg13g2_IOPadOut16mA u_pad_res_data_3 (
    .pad(res_data[3]),
    .c2p(core_res_data[3])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_e1 ();

  sg13g2_IOPadOut16mA u_pad_res_data_4 (
    .pad(res_data[4]),
    .c2p(core_res_data[4])
  );

  sg13g2_IOPadOut16mA u_pad_res_data_5 (
    .pad(res_data[5]),
    .c2p(core_res_data[5])
  );

  sg13g2_IOPadOut16mA u_pad_res_data_6 (
    .pad(res_data[6]),
    .c2p(core_res_data[6])
  );

  sg13g2_IOPadOut16mA u_pad_res_data_7 (
    .pad(res_data[7]),
    .c2p(core_res_data[7])
  );

  sg13g2_IOPadOut16mA u_pad_res_valid (
    .pad(res_valid),
    .c2p(core_res_valid)
  );

  sg13g2_IOPadOut16mA u_pad_res_clk (
    .pad(res_clk),
    .c2p(core_res_clk)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_e0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_e0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_e2 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_e2 ();

  // north pads, west to east
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_n0 ();

  sg13g2_IOPadIn u_pad_clk (
    .pad(clk),
    .p2c(core_clk)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(core_rst_n)
  );

  sg13g2_IOPadIn u_pad_sweep_trig (
    .pad(sweep_trig),
    .p2c(core_sweep_trig)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n0 ();

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad(spi_sclk),
    .p2c(core_spi_sclk)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(core_spi_cs_n)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad(spi_mosi),
    .p2c(core_spi_mosi)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad(spi_miso),
    .c2p(core_spi_miso)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n1 ();

  sg13g2_IOPadOut16mA u_pad_irq (
    .pad(irq),
    .c2p(core_irq)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(core_test_mode)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(core_scan_en)
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_n1 ();

  // south supply pads, west to east
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s1 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s2 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s2 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s3 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s3 ();

  fpe_core #(
    .FIT_LANES(FIT_LANES)
  ) u_core (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .adc_dco   (core_adc_dco),
    .adc_data  (core_adc_data),
    .adc_frame (core_adc_frame),
    .sweep_trig(core_sweep_trig),
    .spi_sclk  (core_spi_sclk),
    .spi_cs_n  (core_spi_cs_n),
    .spi_mosi  (core_spi_mosi),
    .test_mode (core_test_mode),
    .scan_en   (core_scan_en),
    .res_data  (core_res_data),
    .res_valid (core_res_valid),
    .res_clk   (core_res_clk),
    .spi_miso  (core_spi_miso),
    .irq       (core_irq)
  );

endmodule
