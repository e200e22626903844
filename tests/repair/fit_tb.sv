// Fit fallback bench

`timescale 1ns/1ps

module repair_fit_tb;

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

  localparam logic [6:0] REG_CTRL = 7'h01;

  string case_name;
  int    error_count;
  real   clk_period_ns = 10.0;
  real   watchdog_ns = 2.0e6;

  function automatic void fail(input string message);
    error_count++;
    $display("[%t] ERROR %s: %s", $realtime, case_name, message);
  endfunction

  function automatic void note(input string message);
    $display("[%t] %s: %s", $realtime, case_name, message);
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

  // Case files
  localparam int SAMPLE_DEPTH = 1 << 14;
  localparam int TRIG_DEPTH   = 16;
  localparam int REG_DEPTH    = 64;
  localparam int EXPECT_DEPTH = 256;

  logic [15:0] case_samples [SAMPLE_DEPTH];
  logic [31:0] case_trig    [TRIG_DEPTH];
  logic [39:0] case_regs    [REG_DEPTH];
  logic [63:0] case_expect  [EXPECT_DEPTH];
  int          sample_count;
  int          trig_count;
  int          reg_count;
  int          expect_count;

  // Read the case and count the entries up to the first all-ones word
  task automatic load_case();
    string dir;
    dir = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < SAMPLE_DEPTH; i++) case_samples[i] = '1;
    for (int i = 0; i < TRIG_DEPTH; i++) case_trig[i] = '1;
    for (int i = 0; i < REG_DEPTH; i++) case_regs[i] = '1;
    for (int i = 0; i < EXPECT_DEPTH; i++) case_expect[i] = '1;
    $readmemh({dir, "samples.hex"}, case_samples);
    $readmemh({dir, "trig.hex"}, case_trig);
    $readmemh({dir, "regs.hex"}, case_regs);
    $readmemh({dir, "expect.hex"}, case_expect);
    sample_count = 0;
    while (sample_count < SAMPLE_DEPTH && case_samples[sample_count] != '1) sample_count++;
    trig_count = 0;
    while (trig_count < TRIG_DEPTH && case_trig[trig_count] != '1) trig_count++;
    reg_count = 0;
    while (reg_count < REG_DEPTH && case_regs[reg_count] != '1) reg_count++;
    expect_count = 0;
    while (expect_count < EXPECT_DEPTH && case_expect[expect_count] != '1) expect_count++;
    note($sformatf("%0d samples, %0d triggers, %0d register writes, %0d expected words",
                   sample_count, trig_count, reg_count, expect_count));
  endtask

  // ADC stream
  // Outside the play the driver repeats frame 0, so the baselines start from its values.
  bit  adc_play;
  int  adc_slot;
  int  adc_index;
  int  adc_frames;
  int  adc_trig_ptr;
  int  adc_trig_width;

  initial begin
    adc_play = 0;
    adc_slot = 0;
    adc_index = 0;
    adc_frames = 0;
    adc_trig_ptr = 0;
    adc_trig_width = 8;
    adc_data = '0;
    adc_frame = 1'b0;
    sweep_trig = 1'b0;
  end

  // Launch each sample half a DCO period ahead of its capture edge
  always @(negedge adc_dco) begin
    logic [15:0] sample;
    if (adc_slot == 0) begin
      adc_frames++;
      if (adc_play && adc_index >= sample_count) begin
        adc_play = 0;
        sweep_trig = 1'b0;
      end
    end
    if (adc_play) begin
      sample = case_samples[adc_index];

      // raise sweep_trig at each trigger sample for eight samples
      if (adc_trig_ptr < trig_count && sweep_trig && adc_index == int'(case_trig[adc_trig_ptr]) + adc_trig_width) begin
        sweep_trig = 1'b0;
        adc_trig_ptr++;
      end
      if (adc_trig_ptr < trig_count && !sweep_trig && adc_index == int'(case_trig[adc_trig_ptr])) begin
        sweep_trig = 1'b1;
      end
      adc_index++;
    end else begin
      sample = case_samples[adc_slot];
    end
    adc_data = sample[13:0];
    adc_frame = (adc_slot == 0);
    adc_slot = (adc_slot + 1) % 8;
  end

  // Result receiver
  // Bytes are read at the res_clk falling edge, once the power-on reset has reached the
  // output registers: a netlist from random flop states drives random bytes until then.
  localparam int RX_WORD_DEPTH = 256;

  logic [7:0]  rx_buffer [2048];
  logic [23:0] rx_header;
  logic [63:0] rx_words [RX_WORD_DEPTH];
  int          rx_frames;
  int          rx_word_count;
  int          rx_length;
  int          rx_needed;
  bit          rx_busy;
  logic        rx_armed = 1'b0;

  initial begin
    rx_frames = 0;
    rx_word_count = 0;
    rx_length = 0;
    rx_needed = 0;
    rx_busy = 0;
    repeat (2) @(posedge clk);
    rx_armed = 1'b1;
  end

  function automatic void rx_finish_frame();
    logic [7:0] checksum;
    int count;
    checksum = '0;
    for (int i = 0; i < rx_needed - 1; i++) checksum ^= rx_buffer[i];
    count = int'(rx_buffer[2]);
    if (rx_buffer[rx_needed - 2] != 8'h5A)
      fail($sformatf("frame %0d: trailer 0x%02h, expected 0x5A", rx_frames, rx_buffer[rx_needed - 2]));
    if (rx_buffer[rx_needed - 1] != checksum)
      fail($sformatf("frame %0d: checksum 0x%02h, expected 0x%02h", rx_frames, rx_buffer[rx_needed - 1], checksum));
    if (rx_frames == 0) begin
      rx_header = {rx_buffer[1], rx_buffer[2], rx_buffer[3]};
      for (int r = 0; r < count && r < RX_WORD_DEPTH; r++) begin
        for (int b = 0; b < 8; b++) rx_words[r][8*b +: 8] = rx_buffer[4 + 8*r + b];
      end
      rx_word_count = count;
    end
    note($sformatf("frame %0d received: sweep %0d, %0d results, flags 0x%02h",
                   rx_frames, rx_buffer[1], count, rx_buffer[3]));
    rx_frames++;
    rx_busy = 0;
  endfunction

  always @(negedge res_clk) begin
    if (rx_armed) begin
      if (!res_valid) begin
        if (res_data != 8'h00) fail($sformatf("res_data 0x%02h while res_valid is low", res_data));
      end else begin
        if (!rx_busy && res_data != 8'hA5) begin
          fail($sformatf("byte 0x%02h outside a frame", res_data));
        end else begin
          if (!rx_busy) begin
            rx_busy = 1;
            rx_length = 0;
            rx_needed = 6;
          end
          rx_buffer[rx_length] = res_data;
          rx_length++;
          if (rx_length == 3) rx_needed = 4 + 8 * int'(res_data) + 2;
          if (rx_length >= 3 && rx_length == rx_needed) rx_finish_frame();
        end
      end
    end
  end

  // SPI mode 0: inputs launched 40 ns after each SCLK rising edge, bit 63 of tx first
  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [63:0] tx;
    tx = {1'b0, address, data, 24'h0};
    spi_mosi = tx[63];
    spi_cs_n = 1'b0;
    #60;
    for (int i = 0; i < 40; i++) begin
      spi_sclk = 1'b1;
      #40;
      if (i < 39) spi_mosi = tx[62 - i];
      #10;
      spi_sclk = 1'b0;
      #50;
    end
    #10;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #100;
  endtask

  // Power-on reset
  // Drive the reset pins inactive at time zero and assert them at 1 ns, so that the simulator
  // sees an edge, and hold test_mode until 2 ns so that rst_n passes the reset synchronizers.
  initial begin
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

  // Compare the received frame with the expected one, result words in any order
  task automatic check_frame();
    logic [63:0] head;
    logic [63:0] want;
    bit          used [RX_WORD_DEPTH];
    bit          found;
    int          count;

    head = case_expect[0];
    count = int'(head[15:8]);
    if (head[63:56] != 8'hF0 || expect_count != count + 1) begin
      fail($sformatf("expect.hex holds %0d words, not one frame word and its results", expect_count));
      return;
    end
    if (rx_frames != 1) begin
      fail($sformatf("%0d frames received, expected 1", rx_frames));
      if (rx_frames == 0) return;
    end
    if (rx_header != head[23:0])
      fail($sformatf("frame header: sweep %0d, %0d results, flags 0x%02h; expected sweep %0d, %0d results, flags 0x%02h",
                     rx_header[23:16], rx_header[15:8], rx_header[7:0], head[23:16], head[15:8], head[7:0]));
    for (int j = 0; j < RX_WORD_DEPTH; j++) used[j] = 0;
    for (int i = 0; i < count; i++) begin
      want = case_expect[1 + i];
      found = 0;
      for (int j = 0; j < rx_word_count && !found; j++) begin
        if (!used[j] && rx_words[j][52:46] == want[52:46]) begin
          used[j] = 1;
          found = 1;
          if (rx_words[j] != want)
            fail($sformatf("fiber %0d segment %0d: %016h (wavelength %0d fm, fallback %0d), expected %016h (wavelength %0d fm, fallback %0d)",
                           want[52:50], want[49:46], rx_words[j], rx_words[j][31:0], rx_words[j][57], want, want[31:0], want[57]));
          else
            note($sformatf("fiber %0d segment %0d: wavelength %0d fm, fallback %0d, as expected",
                           want[52:50], want[49:46], want[31:0], want[57]));
        end
      end
      if (!found) fail($sformatf("fiber %0d segment %0d: no result received", want[52:50], want[49:46]));
    end
    for (int j = 0; j < rx_word_count && j < RX_WORD_DEPTH; j++)
      if (!used[j]) fail($sformatf("unexpected result %016h", rx_words[j]));
  endtask

  initial begin
    longint waited;
    int target;
    $timeformat(-9, 0, " ns", 12);
    error_count = 0;
    if (!$value$plusargs("case=%s", case_name)) case_name = "repair_fit";
    $display("repair_fit_tb: case %s", case_name);
    load_case();
    if (sample_count == 0 || sample_count % 8 != 0 || trig_count == 0 || reg_count == 0 || expect_count < 2
        || case_regs[reg_count - 1][38:32] != REG_CTRL) begin
      fail("case files incomplete");
      $display("BENCH FAIL");
      $finish;
    end

    // Release the reset after 20 edges of both clocks
    fork
      repeat (20) @(posedge clk);
      repeat (20) @(posedge adc_dco);
    join
    #1;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    // Write the registers, CTRL.enable last
    for (int i = 0; i < reg_count; i++) spi_write(case_regs[i][38:32], case_regs[i][31:0]);
    note("registers written");

    // Settle the baselines on frame 0, then play the stream
    target = adc_frames + 64;
    wait (adc_frames >= target);
    adc_index = 0;
    adc_trig_ptr = 0;
    wait (adc_slot == 0);
    adc_play = 1;
    note("stream started");
    wait (!adc_play);
    note("stream ended");

    // Wait for the frame, and for a possible second one
    waited = 0;
    while (rx_frames < 1 && waited < 50000) begin
      @(posedge clk);
      waited++;
    end
    repeat (2000) @(posedge clk);

    check_frame();
    $display("%s: %0d errors", case_name, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
