// Clock and reset control

module clock_reset (
  input  logic clk_pad,
  input  logic adc_dco_pad,
  input  logic spi_sclk_pad,
  input  logic rst_n_pad,
  input  logic test_mode,
  input  logic dp_reset_req,
  input  logic adc_reset_req,
  output logic clk_core,
  output logic adc_clk,
  output logic sclk,
  output logic rst_chip_n_clk,
  output logic rst_dp_n,
  output logic rst_adc_n,
  output logic rst_fifo_rd_n
);

  logic dp_reset_n;
  logic adc_reset_n;

  // clock roots, replaced by clk in test mode
  assign clk_core = clk_pad;

  clock_mux u_adc_clock_mux (
    .clk0   (adc_dco_pad),
    .clk1   (clk_pad),
    .select (test_mode),
    .clk_out(adc_clk)
  );

  clock_mux u_sclk_mux (
    .clk0   (spi_sclk_pad),
    .clk1   (clk_pad),
    .select (test_mode),
    .clk_out(sclk)
  );

  // Combine the register resets with the chip reset. Both requests come from flops and
  // are blocked in test mode, so that shifting through them never resets a domain.
  assign dp_reset_n = rst_n_pad & !(dp_reset_req & !test_mode);
  assign adc_reset_n = rst_n_pad & !(adc_reset_req & !test_mode);

  // chip reset in clk
  sync_reset u_chip_reset_sync (
    .clk      (clk_core),
    .rst_n_in (rst_n_pad),
    .test_mode(test_mode),
    .rst_n_out(rst_chip_n_clk)
  );

  // datapath reset in clk
  sync_reset u_dp_reset_sync (
    .clk      (clk_core),
    .rst_n_in (dp_reset_n),
    .test_mode(test_mode),
    .rst_n_out(rst_dp_n)
  );

  // ADC-side reset in adc_clk
  sync_reset u_adc_reset_sync (
    .clk      (adc_clk),
    .rst_n_in (adc_reset_n),
    .test_mode(test_mode),
    .rst_n_out(rst_adc_n)
  );

  // ADC-side reset for the FIFO read side in clk
  sync_reset u_fifo_reset_sync (
    .clk      (clk_core),
    .rst_n_in (adc_reset_n),
    .test_mode(test_mode),
    .rst_n_out(rst_fifo_rd_n)
  );

endmodule
