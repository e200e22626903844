// SPI frames across a chip reset

`timescale 1ns/1ps

module repair_spi_tb;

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

  // Registers and values
  localparam logic [6:0]  REG_ID = 7'h00;
  localparam logic [6:0]  REG_THRESH3 = 7'h13;
  localparam logic [31:0] CHIP_ID = 32'hA1C0_0F03;
  localparam logic [31:0] THRESH3_RESET = 32'h0000_0190;
  localparam logic [31:0] THRESH3_MASK = 32'h0000_3FFF;
  localparam logic [31:0] WRITE_VALUE = 32'h0000_238D;
  localparam logic [31:0] AFTER_VALUE = 32'h0000_1C72;

  // SPI timing of the interface at 10 MHz
  localparam real SCLK_PERIOD_NS = 100.0;
  localparam real SETUP_NS = 60.0;
  localparam real LAUNCH_NS = 40.0;
  localparam real RELEASE_NS = 60.0;
  localparam real GAP_NS = 110.0;
  localparam real SELECT_AFTER_RESET_NS = 0.6;

  // Rising edges that load the hand-over flops
  localparam int WRITE_EDGE = 40;
  localparam int READ_EDGE = 8;

  // Bench state
  string   test_name;
  int      error_count;
  int      chosen_k;
  real     clk_period_ns = 10.0;
  real     dco_period_ns = 10.0;
  realtime frame_end_time;
  int      frame_edges;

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
    #3.3;
    forever begin
      #(dco_period_ns / 2.0);
      adc_dco = ~adc_dco;
    end
  end

  // Watchdog
  initial begin
    #(3.0e6);
    fail("watchdog expired at 3 ms");
    $display("BENCH FAIL");
    $finish;
  end

  // SPI master, mode 0
  // Each frame starts no sooner than GAP_NS after the previous one ended. MOSI changes LAUNCH_NS
  // after each rising edge, and rx takes MISO just ahead of each rising edge.
  task automatic wait_gap();
    if ($realtime < frame_end_time + GAP_NS) #(frame_end_time + GAP_NS - $realtime);
  endtask

  task automatic spi_frame(input int clocks, input logic [63:0] tx, output logic [63:0] rx);
    rx = '0;
    frame_edges = 0;
    spi_mosi = tx[63];
    spi_cs_n = 1'b0;
    #0;
    if (spi_miso !== 1'b0) fail("spi_miso is not 0 at the start of a frame");
    #(SETUP_NS);
    for (int i = 0; i < clocks; i++) begin
      rx = {rx[62:0], spi_miso};
      spi_sclk = 1'b1;
      frame_edges = i + 1;
      #(LAUNCH_NS);
      spi_mosi = (i < 63) ? tx[62 - i] : 1'b0;
      #(SCLK_PERIOD_NS / 2.0 - LAUNCH_NS);
      spi_sclk = 1'b0;
      if (i < clocks - 1) #(SCLK_PERIOD_NS / 2.0);
    end
    #(RELEASE_NS - SCLK_PERIOD_NS / 2.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    frame_end_time = $realtime;
  endtask

  function automatic logic [63:0] write_bits(input logic [6:0] address, input logic [31:0] data);
    return {1'b0, address, data, 24'h0};
  endfunction

  function automatic logic [63:0] read_bits(input logic [6:0] address);
    return {1'b1, address, 56'h0};
  endfunction

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [63:0] rx;
    wait_gap();
    spi_frame(40, write_bits(address, data), rx);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    logic [63:0] rx;
    wait_gap();
    spi_frame(48, read_bits(address), rx);
    data = rx[31:0];
    if (rx[47:32] != 16'h0) fail($sformatf("spi_miso not 0 before the data phase of a read of 0x%02h", address));
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    spi_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, data & mask, value & mask));
  endtask

  // Chip reset
  // Hold rst_n low for 16 edges of both clocks, the specification's minimum
  task automatic wait_reset_length();
    fork
      repeat (16) @(posedge clk);
      repeat (16) @(posedge adc_dco);
    join
  endtask

  task automatic chip_reset();
    rst_n = 1'b0;
    wait_reset_length();
    #1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // Start rst_n low at the given phase after a clk rising edge, with spi_cs_n falling 0.6 ns later
  task automatic start_reset_frame(input real phase_ns);
    wait_gap();
    @(posedge clk);
    #(phase_ns);
    rst_n = 1'b0;
    frame_edges = 0;
    #(SELECT_AFTER_RESET_NS);
  endtask

  // Raise rst_n after rising edge k of the frame and the minimum reset length
  task automatic release_after_edge(input int k);
    fork
      wait_reset_length();
      wait (frame_edges >= k);
    join
    #0.2;
    if (frame_edges != k) fail($sformatf("bench error: rst_n rises after edge %0d, not %0d", frame_edges, k));
    rst_n = 1'b1;
  endtask

  // Choose the phase after a clk edge at which to lower rst_n so that a clk edge comes offset_ns
  // after the frame's rising edge edge_number. With rst_n raised 1.5 clk periods ahead of that
  // clk edge, the chip reset's two-flop synchronizer releases on it.
  function automatic real edge_phase(input int edge_number, input real offset_ns);
    real first;
    real phase;
    first = SELECT_AFTER_RESET_NS + SETUP_NS + (edge_number - 1) * SCLK_PERIOD_NS + offset_ns;
    phase = -first - clk_period_ns * $floor(-first / clk_period_ns);
    return phase;
  endfunction

  // Raise rst_n 1.5 clk periods ahead of that clk edge
  task automatic release_near_edge(input int edge_number, input real offset_ns);
    wait (frame_edges >= edge_number - 1);
    #(SCLK_PERIOD_NS + offset_ns - 1.5 * clk_period_ns);
    if (frame_edges != edge_number - 1) fail($sformatf("bench error: rst_n rises after edge %0d", frame_edges));
    rst_n = 1'b1;
  endtask

  // Write frame begun in the chip reset
  // The write of WRITE_VALUE to THRESH3 must be ignored whole, and frames after it are taken
  task automatic write_in_reset(input int k, input real offset_ns);
    logic [63:0] rx;
    string what;
    if (k > 0) what = $sformatf("write with rst_n rising after edge %0d", k);
    else what = $sformatf("write with the reset released %0.1f ns after edge %0d", offset_ns, WRITE_EDGE);
    start_reset_frame(k > 0 ? 0.2 : edge_phase(WRITE_EDGE, offset_ns));
    fork
      spi_frame(40, write_bits(REG_THRESH3, WRITE_VALUE), rx);
      if (k > 0) release_after_edge(k);
      else release_near_edge(WRITE_EDGE, offset_ns);
    join
    expect_reg(REG_THRESH3, '1, THRESH3_RESET, what);
    spi_write(REG_THRESH3, AFTER_VALUE);
    expect_reg(REG_THRESH3, THRESH3_MASK, AFTER_VALUE, {what, ", then a write"});
    note({what, " done"});
  endtask

  // Read frame begun in the chip reset
  // The read of ID must return 0 on every bit, and the next read the ID
  task automatic read_in_reset(input int k, input real offset_ns);
    logic [63:0] rx;
    string what;
    if (k > 0) what = $sformatf("read with rst_n rising after edge %0d", k);
    else what = $sformatf("read with the reset released %0.1f ns after edge %0d", offset_ns, READ_EDGE);
    start_reset_frame(k > 0 ? 0.2 : edge_phase(READ_EDGE, offset_ns));
    fork
      spi_frame(48, read_bits(REG_ID), rx);
      if (k > 0) release_after_edge(k);
      else release_near_edge(READ_EDGE, offset_ns);
    join
    if (rx[47:0] != 48'h0) fail($sformatf("%s: spi_miso gave 0x%012h, expected 0", what, rx[47:0]));
    expect_reg(REG_ID, '1, CHIP_ID, {what, ", then a read"});
    note({what, " done"});
  endtask

  // Chip reset that asserts in the data phase of a read
  // Every bit that the host takes after the next falling edge must be 0
  task automatic reset_in_data_phase(input int k);
    logic [63:0] rx;
    logic [31:0] kept;
    string what;
    what = $sformatf("read with rst_n falling after edge %0d", k);
    wait_gap();
    frame_edges = 0;
    fork
      spi_frame(48, read_bits(REG_ID), rx);
      begin
        wait (frame_edges >= k);
        #(LAUNCH_NS / 2.0);
        rst_n = 1'b0;
      end
    join
    kept = CHIP_ID & ~(32'hFFFF_FFFF >> (k - 16));
    if (rx[31:0] != kept) fail($sformatf("%s: data 0x%08h, expected 0x%08h", what, rx[31:0], kept));
    wait_reset_length();
    #1;
    rst_n = 1'b1;
    expect_reg(REG_ID, '1, CHIP_ID, {what, ", then a read"});
    note({what, " done"});
  endtask

  // Frames that begin right after rst_n rises
  task automatic frames_after_reset();
    logic [63:0] rx;
    logic [31:0] data;
    wait_gap();
    rst_n = 1'b0;
    wait_reset_length();
    #1;
    rst_n = 1'b1;
    #(SELECT_AFTER_RESET_NS);
    spi_frame(40, write_bits(REG_THRESH3, WRITE_VALUE), rx);
    expect_reg(REG_THRESH3, '1, WRITE_VALUE, "write begun 0.6 ns after rst_n rises");

    wait_gap();
    rst_n = 1'b0;
    wait_reset_length();
    #1;
    rst_n = 1'b1;
    #(SELECT_AFTER_RESET_NS);
    spi_frame(48, read_bits(REG_ID), rx);
    if (rx[31:0] != CHIP_ID) fail($sformatf("read begun 0.6 ns after rst_n rises: ID 0x%08h", rx[31:0]));
    expect_reg(REG_THRESH3, '1, THRESH3_RESET, "THRESH3 after the second chip reset");
    note("frames begun 0.6 ns after rst_n rises done");
  endtask

  // Power-on reset as the main bench applies it, with test_mode high for the first 2 ns
  initial begin
    adc_data = '0;
    adc_frame = 1'b0;
    sweep_trig = 1'b0;
    scan_en = 1'b0;
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;
    rst_n = 1'b1;
    spi_cs_n = 1'b0;
    test_mode = 1'b1;
    #1;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    #1;
    test_mode = 1'b0;
  end

  // Runs
  int write_edges[] = '{1, 2, 7, 8, 9, 16, 20, 30, 36, 37};
  int read_edges[] = '{1, 2, 4, 6, 7, 20, 37};
  real offsets[] = '{-3.0, -1.0, -0.1, 0.0, 0.1, 1.0};

  initial begin
    $timeformat(-9, 1, " ns", 12);
    error_count = 0;
    frame_end_time = 0;
    frame_edges = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "reset_write";
    if (!$value$plusargs("k=%d", chosen_k)) chosen_k = 0;
    $display("repair_spi_tb: test %s%s", test_name, chosen_k > 0 ? $sformatf(", k %0d", chosen_k) : "");
    #2;
    chip_reset();
    expect_reg(REG_ID, '1, CHIP_ID, "ID after power-on reset");
    case (test_name)
      "reset_write": begin
        if (chosen_k > 0) write_in_reset(chosen_k, 0.0);
        else begin
          foreach (write_edges[i]) write_in_reset(write_edges[i], 0.0);
          foreach (offsets[i]) write_in_reset(0, offsets[i]);
        end
      end
      "reset_read": begin
        if (chosen_k > 0) read_in_reset(chosen_k, 0.0);
        else begin
          foreach (read_edges[i]) read_in_reset(read_edges[i], 0.0);
          foreach (offsets[i]) read_in_reset(0, offsets[i]);
        end
      end
      "reset_data": reset_in_data_phase(chosen_k > 16 ? chosen_k : 24);
      "after_reset": frames_after_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d errors", test_name, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
