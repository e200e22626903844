// Sweep drop and flag runs

`timescale 1ns/1ps

module repair_sweep_tb;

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

  // Registers and bits
  localparam logic [6:0] REG_CTRL        = 7'h01;
  localparam logic [6:0] REG_STATUS      = 7'h02;
  localparam logic [6:0] REG_SWEEP_COUNT = 7'h05;
  localparam logic [6:0] REG_DROP_COUNT  = 7'h06;
  localparam logic [6:0] REG_NU_START    = 7'h0A;
  localparam logic [6:0] REG_NU_STEP     = 7'h0B;

  localparam int ST_SWEEP_BUSY    = 0;
  localparam int ST_OVERRUN       = 4;
  localparam int ST_FIFO_OVERFLOW = 5;

  localparam int FF_OVERRUN    = 1;
  localparam int FF_FIFO_ERROR = 2;

  // Sample content
  localparam int FIBER_BASE  = 1000;
  localparam int ETALON_BASE = 8000;
  localparam int GAS_BASE    = 12000;
  localparam int PEAKS       = 12;
  localparam int PEAK_PITCH  = 16;
  localparam int PEAK_FIRST  = 8;
  localparam int FRINGE_FROM = 10;
  localparam int FRINGE_TO   = 190;

  string test_name;
  int    error_count = 0;
  real   watchdog_ns = 1.0e6;
  longint clk_cycle = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("[%t] ERROR %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void note(input string message);
    $display("[%t] %s: %s", $realtime, test_name, message);
  endfunction

  // Clocks
  real clk_period_ns = 10.0;
  real dco_period_ns = 10.0;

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

  always @(posedge clk) clk_cycle++;

  // Stop a run that hangs
  initial begin
    forever begin
      #10000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog expired at %0.0f ns", watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Sweep plan
  // Sweep k lasts plan_frames[k] frames at an adc_dco period of plan_period[k]. Its trigger
  // rises at slot 4 of its last frame and falls four samples later, so the next frame carries
  // the marker. Before the plan starts and after it ends the ADC sends flat frames.
  localparam int PLAN_DEPTH = 32;

  int     plan_frames [PLAN_DEPTH];
  real    plan_period [PLAN_DEPTH];
  int     plan_count = 0;
  bit     plan_go = 0;
  bit     plan_running = 0;
  int     plan_index = 0;
  int     sweep_frame = 0;
  int     adc_slot = 0;
  int     trig_left = 0;
  int     triggers = 0;
  longint trig_cycle [PLAN_DEPTH + 1];

  function automatic void plan_add(input int frames, input real period_ns);
    plan_frames[plan_count] = frames;
    plan_period[plan_count] = period_ns;
    plan_count++;
  endfunction

  // Samples of sweep frame n: twelve peaks on every fiber and a fast etalon fringe early in
  // the sweep, flat elsewhere and outside sweeps
  function automatic int peak_shape(input int offset);
    case (offset)
      -3, 3:   return 300;
      -2, 2:   return 900;
      -1, 1:   return 2000;
      0:       return 2600;
      default: return 0;
    endcase
  endfunction

  function automatic logic [13:0] sample_of(input int slot, input int n, input bit in_sweep);
    int value;
    int offset;
    if (slot == 7) return 14'(GAS_BASE);
    if (slot == 6) begin
      if (!in_sweep || n < FRINGE_FROM || n >= FRINGE_TO) return 14'(ETALON_BASE);
      return 14'((n % 2) ? ETALON_BASE + 1500 : ETALON_BASE - 1500);
    end
    value = FIBER_BASE;
    offset = n - PEAK_FIRST;
    if (in_sweep && offset >= -3 && offset <= (PEAKS - 1) * PEAK_PITCH + 3) begin
      offset = ((offset + PEAK_PITCH / 2) % PEAK_PITCH) - PEAK_PITCH / 2;
      value += peak_shape(offset);
    end
    return 14'(value);
  endfunction

  // Launch each sample half a DCO period ahead of its capture edge
  always @(negedge adc_dco) begin
    if (adc_slot == 0) begin
      if (trig_left > 0) begin
        trig_left--;
        if (trig_left == 0) sweep_trig = 1'b0;
      end
      if (plan_running) begin
        sweep_frame++;
        if (sweep_frame == plan_frames[plan_index]) begin
          sweep_frame = 0;
          plan_index++;
          if (plan_index == plan_count) plan_running = 0;
          else dco_period_ns = plan_period[plan_index];
        end
      end else if (plan_go && triggers == 1) begin
        plan_running = 1;
        plan_index = 0;
        sweep_frame = 0;
        dco_period_ns = plan_period[0];
      end
    end

    // raise the trigger that starts the plan or ends the current sweep
    if (adc_slot == 4) begin
      if ((plan_go && triggers == 0) || (plan_running && sweep_frame == plan_frames[plan_index] - 1)) begin
        sweep_trig = 1'b1;
        trig_left = 1;
        trig_cycle[triggers] = clk_cycle;
        triggers++;
      end
    end

    adc_data = sample_of(adc_slot, sweep_frame, plan_running);
    adc_frame = (adc_slot == 0);
    adc_slot = (adc_slot + 1) % 8;
  end

  // Result receiver
  // Each byte is read at the res_clk falling edge, once the power-on reset has acted
  localparam int RX_DEPTH = 64;

  logic [23:0] rx_header [RX_DEPTH];
  longint      rx_cycle  [RX_DEPTH];
  int          rx_frames = 0;
  logic [7:0]  rx_buffer [2048];
  int          rx_length = 0;
  int          rx_needed = 0;
  bit          rx_busy = 0;
  logic        rx_armed = 1'b0;

  function automatic void rx_byte(input logic valid, input logic [7:0] data);
    logic [7:0] checksum;
    if (!valid) return;
    if (!rx_busy) begin
      if (data != 8'hA5) begin
        fail($sformatf("byte 0x%02h outside a frame", data));
        return;
      end
      rx_busy = 1;
      rx_length = 0;
      rx_needed = 6;
    end
    rx_buffer[rx_length] = data;
    rx_length++;
    if (rx_length == 3) rx_needed = 4 + 8 * int'(data) + 2;
    if (rx_length < 3 || rx_length != rx_needed) return;

    // close the frame
    checksum = '0;
    for (int i = 0; i < rx_needed - 1; i++) checksum ^= rx_buffer[i];
    if (rx_buffer[rx_needed - 2] != 8'h5A || rx_buffer[rx_needed - 1] != checksum)
      fail($sformatf("frame %0d: trailer 0x%02h, checksum 0x%02h", rx_frames, rx_buffer[rx_needed - 2], rx_buffer[rx_needed - 1]));
    if (rx_frames < RX_DEPTH) begin
      rx_header[rx_frames] = {rx_buffer[1], rx_buffer[2], rx_buffer[3]};
      rx_cycle[rx_frames] = clk_cycle;
    end
    note($sformatf("frame %0d received: sweep %0d, %0d results, flags 0x%02h",
                   rx_frames, rx_buffer[1], rx_buffer[2], rx_buffer[3]));
    rx_frames++;
    rx_busy = 0;
  endfunction

  initial begin
    repeat (2) @(posedge clk);
    rx_armed = 1'b1;
  end

  always @(negedge res_clk) if (rx_armed) rx_byte(res_valid, res_data);

  // SPI master, mode 0, inputs launched 40 ns after each rising edge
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

  // Power-on reset
  // The pins start inactive and assert at 1 ns, ahead of the first clock edge, so that the
  // reset acts on a netlist that starts from random flop states. test_mode stays high until
  // 2 ns so that rst_n also passes the reset synchronizers.
  initial begin
    scan_en = 1'b0;
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;
    sweep_trig = 1'b0;
    adc_data = '0;
    adc_frame = 1'b0;
    rst_n = 1'b1;
    spi_cs_n = 1'b0;
    test_mode = 1'b1;
    #1;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    #1;
    test_mode = 1'b0;
  end

  // Release the reset, configure the map and enable, then let the baselines settle
  task automatic start_chip();
    fork
      repeat (20) @(posedge clk);
      repeat (20) @(posedge adc_dco);
    join
    #1;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    spi_write(REG_NU_START, 32'd196_000_000);
    spi_write(REG_NU_STEP, 32'd12_500);
    spi_write(REG_CTRL, 32'h1);
    repeat (800) @(posedge clk);
  endtask

  // Play the plan and wait for its last sweep's frame, or the given number of cycles
  task automatic play_plan(input int frames, input longint limit_cycles);
    longint start;
    note($sformatf("playing %0d sweeps", plan_count));
    plan_go = 1;
    wait (triggers == plan_count + 1 && !plan_running);
    dco_period_ns = 10.0;
    note($sformatf("%0d triggers sent", triggers));
    start = clk_cycle;
    while (rx_frames < frames && clk_cycle - start < limit_cycles) @(posedge clk);
    repeat (2000) @(posedge clk);
  endtask

  // Check the sweep flags, counters and sticky bits after a plan
  task automatic check_frame(input int frame, input int results, input bit overrun, input bit fifo_error);
    logic [7:0] flags;
    if (frame >= rx_frames) return;
    flags = rx_header[frame][7:0];
    if (rx_header[frame][15:8] != 8'(results))
      fail($sformatf("frame %0d: %0d results, expected %0d", frame, rx_header[frame][15:8], results));
    if (flags[FF_OVERRUN] != overrun || flags[FF_FIFO_ERROR] != fifo_error)
      fail($sformatf("frame %0d: flags 0x%02h, overrun bit %0d and FIFO bit %0d, expected %0d and %0d",
                     frame, flags, flags[FF_OVERRUN], flags[FF_FIFO_ERROR], overrun, fifo_error));
  endtask

  task automatic check_counts(input int frames, input int dropped, input bit overrun, input bit fifo_overflow);
    logic [31:0] value;
    if (rx_frames != frames) fail($sformatf("%0d frames received, expected %0d", rx_frames, frames));
    spi_read(REG_DROP_COUNT, value);
    note($sformatf("DROP_COUNT 0x%08h", value));
    if (int'(value[31:16]) != dropped)
      fail($sformatf("DROP_COUNT [31:16] reads %0d dropped sweeps, expected %0d", value[31:16], dropped));
    spi_read(REG_SWEEP_COUNT, value);
    if (int'(value) != frames) fail($sformatf("SWEEP_COUNT reads %0d, expected %0d", value, frames));
    spi_read(REG_STATUS, value);
    note($sformatf("STATUS 0x%08h", value));
    if (value[ST_OVERRUN] != overrun || value[ST_FIFO_OVERFLOW] != fifo_overflow)
      fail($sformatf("STATUS 0x%08h: overrun %0d, fifo_overflow %0d, expected %0d and %0d",
                     value, value[ST_OVERRUN], value[ST_FIFO_OVERFLOW], overrun, fifo_overflow));
    if (value[ST_SWEEP_BUSY]) fail("STATUS.sweep_busy set after the last frame");
  endtask

  // Long sweeps with a fast adc_dco, each followed by a one-frame sweep. The FIFO gains about
  // ten words a long sweep, and once it holds more than 16 at a marker the drop rule drops
  // frames there while the one-frame sweep's marker comes. Every one-frame sweep ends while the
  // long sweep before it is processed, so each is dropped as an overrun and reported in the
  // next frame. The long sweeps have 625 frames at +2,000 ppm, a tenth of the nominal sweep
  // at ten times the interface's offset, which keeps the run short on a netlist.
  // +long_frames=6250 plays the nominal sweep at +200 ppm.
  task automatic run_drop_marker();
    localparam int PAIRS = 6;
    int  long_frames;
    real period_ns;
    if (!$value$plusargs("long_frames=%d", long_frames)) long_frames = 625;
    period_ns = 10.0 * (1.0 - 0.0002 * 6250.0 / real'(long_frames));
    note($sformatf("long sweeps of %0d frames, adc_dco period %0.4f ns", long_frames, period_ns));
    watchdog_ns = 200000.0 + real'(PAIRS + 1) * real'(long_frames) * 80.0 * 1.2;
    dco_period_ns = period_ns;
    for (int k = 0; k < PAIRS; k++) begin
      plan_add(long_frames, period_ns);
      plan_add(1, period_ns);
    end
    plan_add(long_frames, period_ns);
    start_chip();
    play_plan(PAIRS + 1, 20000);

    for (int k = 0; k <= PAIRS; k++) check_frame(k, 6 * PEAKS, k > 0, 1'b0);
    check_counts(PAIRS + 1, PAIRS, 1'b1, 1'b0);
  endtask

  // A rich sweep is handed over. The next sweep runs with adc_dco 3% fast, overflows the FIFO
  // and ends while the first is processed. The sweep after it reports both the overrun and
  // the FIFO overflow, and the last one neither.
  task automatic run_drop_flags();
    watchdog_ns = 400000.0;
    plan_add(200, 10.0);
    plan_add(250, 9.709);
    plan_add(500, 10.0);
    plan_add(700, 10.0);
    start_chip();
    play_plan(3, 20000);

    // the overflowed sweep must end before the first frame is sent
    if (rx_frames > 0) begin
      note($sformatf("first frame sent %0d cycles after its sweep ended, the overflowed sweep ended after %0d",
                     rx_cycle[0] - trig_cycle[1], trig_cycle[2] - trig_cycle[1]));
      if (rx_cycle[0] < trig_cycle[2]) fail("the first frame was sent before the overflowed sweep ended");
      if (rx_cycle[0] > trig_cycle[3]) fail("the first frame was sent after the third sweep ended");
    end
    check_frame(0, 6 * PEAKS, 1'b0, 1'b0);
    check_frame(1, 6 * PEAKS, 1'b1, 1'b1);
    check_frame(2, 6 * PEAKS, 1'b0, 1'b0);
    check_counts(3, 1, 1'b1, 1'b1);
  endtask

  initial begin
    $timeformat(-9, 0, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) test_name = "drop_marker";
    $display("repair_sweep_tb: test %s", test_name);
    case (test_name)
      "drop_marker": run_drop_marker();
      "drop_flags":  run_drop_flags();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d errors", test_name, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
