// BIST fault detection bench

`timescale 1ns/1ps

module bist_fault_tb;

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

  string  test_name;
  string  fault_name;
  int     seed;
  int     error_count;
  real    clk_period_ns = 10.0;
  real    watchdog_ns = 1.0e5;

  function automatic void fail(input string message);
    error_count++;
    $display("[%t] ERROR %s: %s", $realtime, fault_name, message);
  endfunction

  function automatic void note(input string message);
    $display("[%t] %s: %s", $realtime, fault_name, message);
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
    #3.3;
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

    // Assert both resets with an edge. A netlist flop from a random start takes its reset only
    // on an edge of the reset or of its clock, and SCLK is still while spi_cs_n is high.
    rst_n = 1'b1;
    spi_cs_n = 1'b0;
    #1;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
  end

  // SPI mode 0 frame, bit 63 of tx first; rx takes MISO ahead of each rising edge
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

  // Choose a fault site in the macro
  task automatic plant(input fault_t fault, input int macro);
    int words;
    int bits;
    int flip;
    words = MACRO_WORDS[macro];
    bits = MACRO_BITS[macro];
    kind = fault;
    target = fault == FAULT_NONE ? -1 : macro;
    address = $urandom_range(words - 1);
    flip = $urandom_range($clog2(words) - 1);
    partner = address ^ (1 << flip);
    bit_index = $urandom_range(fault == FAULT_BRIDGE ? bits - 1 - span : bits - 1);
    stuck_value = 1'($urandom_range(1));
    for (int m = 0; m < MACROS; m++) begin
      solid_misreads[m] = 0;
      checker_misreads[m] = 0;
      checker_start[m] = 0;
      first_misread[m] = 0;
    end
    case (fault)
      FAULT_STUCK:  note($sformatf("%s word %0d bit %0d stuck at %0d", MACRO_NAME[macro], address, bit_index, stuck_value));
      FAULT_ALIAS:  note($sformatf("%s words %0d and %0d aliased (address bit %0d)", MACRO_NAME[macro], address, partner, flip));
      FAULT_BRIDGE: note($sformatf("%s word %0d bit %0d follows bit %0d on a write", MACRO_NAME[macro], address, bit_index + span, bit_index));
      default:      note("no fault");
    endcase
  endtask

  // Run BIST once and read its result
  task automatic run_bist(output logic [31:0] result);
    logic [31:0] status;
    int polls;
    counting = 1;
    spi_write(REG_CTRL, 32'h1 << CTRL_BIST_START);
    polls = 0;
    do begin
      repeat (500) @(posedge clk);
      spi_read(REG_STATUS, status);
      polls++;
    end while (!status[ST_BIST_DONE] && polls < 60);
    counting = 0;
    if (!status[ST_BIST_DONE]) fail($sformatf("BIST not done after %0d polls, STATUS 0x%08h", polls, status));
    if (status[ST_BIST_BUSY] || status[ST_BIST_REFUSED]) fail($sformatf("STATUS 0x%08h after BIST", status));
    spi_read(REG_BIST_RESULT, result);
    spi_write(REG_STATUS, (32'h1 << ST_BIST_DONE) | (32'h1 << ST_BIST_REFUSED));
  endtask

  // One BIST run with a fault in one macro
  task automatic check_fault(input fault_t fault, input int macro, input int expected, input string first_background);
    logic [31:0] result;
    logic [6:0]  fail_bits;
    string       background;
    fail_bits = expected < 0 ? 7'h00 : 7'(1 << expected);
    plant(fault, macro);
    run_bist(result);
    kind = FAULT_NONE;
    target = -1;

    // result register over SPI
    note($sformatf("BIST_RESULT 0x%08h, expected pass 0x%02h fail 0x%02h", result, ~fail_bits, fail_bits));
    if (!result[16]) fail("BIST_RESULT.done not set");
    if (result[14:8] != fail_bits) fail($sformatf("fail bits 0x%02h, expected 0x%02h", result[14:8], fail_bits));
    if (result[6:0] != ~fail_bits) fail($sformatf("pass bits 0x%02h, expected 0x%02h", result[6:0], ~fail_bits));

    // background in which the fault shows at the macro's output
    for (int m = 0; m < MACROS; m++) begin
      if (fault != FAULT_NONE && m == macro) continue;
      if (solid_misreads[m] != 0 || checker_misreads[m] != 0)
        fail($sformatf("%s returned %0d wrong words with no fault planted", MACRO_NAME[m], solid_misreads[m] + checker_misreads[m]));
    end
    if (fault != FAULT_NONE) begin
      note($sformatf("%s returned %0d wrong words in the solid background and %0d in the checkerboard",
                     MACRO_NAME[macro], solid_misreads[macro], checker_misreads[macro]));
      note($sformatf("%s took its first checkerboard write at %0.0f ns and returned its first wrong word at %0.0f ns",
                     MACRO_NAME[macro], checker_start[macro], first_misread[macro]));
      background = solid_misreads[macro] > 0 ? "solid" : checker_misreads[macro] > 0 ? "checkerboard" : "none";
      if (background != first_background)
        fail($sformatf("fault first seen in background %s, expected %s", background, first_background));
    end
  endtask

  initial begin
    fault_t fault;
    int     only;
    int     expected;
    string  first_background;

    $timeformat(-9, 0, " ns", 12);
    error_count = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "bist_fault";
    if (!$value$plusargs("fault=%s", fault_name)) fault_name = "none";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("macro=%d", only)) only = -1;
    void'($urandom(seed));
    $display("bist_fault_tb: test %s, fault %s, seed %0d", test_name, fault_name, seed);

    // Stuck cells and aliased words show in the solid background. A bridge makes a written bit
    // copy itself into its neighbour. Solid words hold equal neighbours, so only the
    // checkerboard, whose neighbours always differ, can see it.
    case (fault_name)
      "none":   begin fault = FAULT_NONE;   first_background = "none"; end
      "stuck":  begin fault = FAULT_STUCK;  first_background = "solid"; end
      "alias":  begin fault = FAULT_ALIAS;  first_background = "solid"; end
      "bridge": begin fault = FAULT_BRIDGE; first_background = "checkerboard"; end
      default:  begin fault = FAULT_NONE;   fail($sformatf("unknown fault %s", fault_name)); end
    endcase
    void'($value$plusargs("first=%s", first_background));
    void'($value$plusargs("span=%d", span));
    if (test_name != "bist_fault") fail($sformatf("unknown test %s", test_name));

    // chip reset
    repeat (20) @(posedge clk);

    // Count the sites only now: each counts itself in an initial block, which a simulator may
    // run after this one (a coverage build did)
    for (int m = 0; m < MACROS; m++)
      if (sites[m] != 1) fail($sformatf("%s has %0d fault sites, expected 1", MACRO_NAME[m], sites[m]));
    #1;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // each macro in turn
    for (int m = 0; m < MACROS; m++) begin
      if (only >= 0 && m != only) continue;
      watchdog_ns = $realtime + 400000.0;
      if (!$value$plusargs("expect=%d", expected)) expected = fault == FAULT_NONE ? -1 : m;
      check_fault(fault, m, expected, first_background);
      if (fault == FAULT_NONE) break;
    end

    $display("%s: %0d errors", fault_name, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
