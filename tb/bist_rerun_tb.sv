// BIST result across runs

`timescale 1ns/1ps

module bist_rerun_tb;

  import bist_fault_pkg::*;

  // Pads
  logic [13:0] adc_data;
  logic        adc_frame;
  logic        adc_dco;
  wire  [7:0]  res_data;
  wire         res_valid;
  wire         res_clk;
  logic        clk;
  logic        rst_n;
  logic        sweep_trig;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  wire         irq;
  logic        test_mode;
  logic        scan_en;

  alcove_fpe dut (
    .adc_data  (adc_data),
    .adc_frame (adc_frame),
    .adc_dco   (adc_dco),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_clk   (res_clk),
    .clk       (clk),
    .rst_n     (rst_n),
    .sweep_trig(sweep_trig),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  // Registers and fields
  localparam logic [6:0] REG_CTRL        = 7'h01;
  localparam logic [6:0] REG_STATUS      = 7'h02;
  localparam logic [6:0] REG_BIST_RESULT = 7'h04;
  localparam int CTRL_BIST_START = 3;
  localparam int ST_BIST_BUSY    = 1;
  localparam int ST_BIST_DONE    = 2;
  localparam int ST_BIST_REFUSED = 3;

  // Macros in BIST_RESULT bit order
  localparam string MACRO_NAME [MACROS] = '{"u_sweep0", "u_sweep1", "u_fringe0", "u_fringe1", "u_map_lo", "u_map_hi", "u_result_ram"};
  localparam int    MACRO_WORDS [MACROS] = '{1024, 1024, 512, 512, 512, 512, 256};
  localparam int    MACRO_BITS [MACROS] = '{64, 64, 32, 32, 64, 64, 64};

  string test_name;
  int    seed;
  int    error_count;
  real   clk_period_ns = 10.0;
  real   watchdog_ns = 2.0e6;

  function automatic void fail(input string message);
    error_count++;
    $display("[%t] ERROR %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void note(input string message);
    $display("[%t] %s: %s", $realtime, test_name, message);
  endfunction

  // Clocks
  initial begin
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    adc_dco = 1'b0;
    #2.7;
    forever begin
      #5.0;
      adc_dco = ~adc_dco;
    end
  end

  // Watchdog
  initial begin
    forever begin
      #(10000);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog expired at %0.0f ns", watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Idle pads
  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    adc_data = '0;
    adc_frame = 1'b0;
    sweep_trig = 1'b0;
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;

    // Assert both resets with an edge, so that a netlist flop from a random start takes them
    rst_n = 1'b1;
    spi_cs_n = 1'b0;
    #1;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
  end

  // SPI mode 0, bit 63 of tx first, MISO taken ahead of each rising edge
  task automatic spi_frame(input int clocks, input logic [63:0] tx, output logic [63:0] rx);
    rx = '0;
    spi_mosi = tx[63];
    spi_cs_n = 1'b0;
    #60;
    for (int i = 0; i < clocks; i++) begin
      rx = {rx[62:0], spi_miso};
      spi_sclk = 1'b1;
      #40;
      spi_mosi = (i < 63) ? tx[62 - i] : 1'b0;
      #10;
      spi_sclk = 1'b0;
      #50;
    end
    #10;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #100;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [63:0] rx;
    spi_frame(40, {1'b0, address, data, 24'h0}, rx);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    logic [63:0] rx;
    spi_frame(48, {1'b1, address, 56'h0}, rx);
    data = rx[31:0];
  endtask

  task automatic expect_result(input logic [31:0] value, input string when);
    logic [31:0] result;
    spi_read(REG_BIST_RESULT, result);
    note($sformatf("BIST_RESULT 0x%08h %s", result, when));
    if (result != value) fail($sformatf("BIST_RESULT 0x%08h %s, expected 0x%08h", result, when, value));
  endtask

  // Stick one bit cell of one macro
  task automatic plant_stuck(input int macro);
    kind = FAULT_STUCK;
    target = macro;
    address = $urandom_range(MACRO_WORDS[macro] - 1);
    bit_index = $urandom_range(MACRO_BITS[macro] - 1);
    stuck_value = 1'($urandom_range(1));
    note($sformatf("%s word %0d bit %0d stuck at %0d", MACRO_NAME[macro], address, bit_index, stuck_value));
  endtask

  // Start BIST and check the result while it runs
  task automatic start_bist(input string what);
    logic [31:0] status;
    note($sformatf("BIST start, %s", what));
    spi_write(REG_CTRL, 32'h1 << CTRL_BIST_START);
    spi_read(REG_STATUS, status);
    if (!status[ST_BIST_BUSY] || status[ST_BIST_DONE] || status[ST_BIST_REFUSED])
      fail($sformatf("STATUS 0x%08h after the start of the %s", status, what));
    expect_result(32'h0, $sformatf("while the %s runs", what));
  endtask

  // Wait for the end and clear bist_done
  task automatic finish_bist(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      repeat (500) @(posedge clk);
      spi_read(REG_STATUS, status);
      polls++;
    end while (!status[ST_BIST_DONE] && polls < 60);
    if (!status[ST_BIST_DONE]) fail($sformatf("%s not done after %0d polls, STATUS 0x%08h", what, polls, status));
    if (status[ST_BIST_BUSY]) fail($sformatf("STATUS 0x%08h: bist_busy with bist_done after the %s", status, what));
    note($sformatf("%s done after %0d polls", what, polls));
  endtask

  task automatic clear_done();
    logic [31:0] status;
    spi_write(REG_STATUS, 32'h1 << ST_BIST_DONE);
    spi_read(REG_STATUS, status);
    if (status[ST_BIST_BUSY] || status[ST_BIST_DONE]) fail($sformatf("STATUS 0x%08h after clearing bist_done", status));
  endtask

  function automatic logic [31:0] result_word(input int failing);
    logic [6:0] fail_bits;
    fail_bits = 7'(1 << failing);
    return {15'd0, 1'b1, 1'b0, fail_bits, 1'b0, ~fail_bits};
  endfunction

  initial begin
    int first;
    int second;

    $timeformat(-9, 0, " ns", 12);
    error_count = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "bist_rerun";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("bist_rerun_tb: test %s, seed %0d", test_name, seed);
    if (test_name != "bist_rerun") fail($sformatf("unknown test %s", test_name));

    // pick two different macros
    first = $urandom_range(MACROS - 1);
    second = (first + 1 + $urandom_range(MACROS - 2)) % MACROS;

    // chip reset
    repeat (20) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    expect_result(32'h0, "after reset");

    // fail one macro in the first run
    counting = 1;
    plant_stuck(first);
    start_bist("first run");
    finish_bist("first run");
    expect_result(result_word(first), "after the first run");

    // keep the result past a cleared bist_done
    clear_done();
    expect_result(result_word(first), "with bist_done cleared");

    // move the fault for the second run
    plant_stuck(second);
    start_bist("second run");
    finish_bist("second run");
    expect_result(result_word(second), "after the second run");
    clear_done();
    kind = FAULT_NONE;
    target = -1;
    counting = 0;

    $display("%s: %0d errors", test_name, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
