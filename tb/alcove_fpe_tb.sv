// alcove_fpe top-level testbench

`timescale 1ns/1ps

module alcove_fpe_tb;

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

  // Register map
  localparam logic [6:0] REG_ID           = 7'h00;
  localparam logic [6:0] REG_CTRL         = 7'h01;
  localparam logic [6:0] REG_STATUS       = 7'h02;
  localparam logic [6:0] REG_IRQ_MASK     = 7'h03;
  localparam logic [6:0] REG_BIST_RESULT  = 7'h04;
  localparam logic [6:0] REG_SWEEP_COUNT  = 7'h05;
  localparam logic [6:0] REG_DROP_COUNT   = 7'h06;
  localparam logic [6:0] REG_FIT_MODE     = 7'h07;
  localparam logic [6:0] REG_BASE_SHIFT   = 7'h08;
  localparam logic [6:0] REG_EXPECT       = 7'h09;
  localparam logic [6:0] REG_NU_START     = 7'h0A;
  localparam logic [6:0] REG_NU_STEP      = 7'h0B;
  localparam logic [6:0] REG_MATCH_WINDOW = 7'h0C;
  localparam logic [6:0] REG_ETALON_HYST  = 7'h0D;
  localparam logic [6:0] REG_THRESH0      = 7'h10;
  localparam logic [6:0] REG_GAS_LINE0    = 7'h20;

  localparam logic [31:0] CHIP_ID = 32'hA1C0_0F03;

  localparam int CTRL_ENABLE     = 0;
  localparam int CTRL_DP_RESET   = 1;
  localparam int CTRL_ADC_RESET  = 2;
  localparam int CTRL_BIST_START = 3;

  localparam int ST_SWEEP_BUSY      = 0;
  localparam int ST_BIST_BUSY       = 1;
  localparam int ST_BIST_DONE       = 2;
  localparam int ST_BIST_REFUSED    = 3;
  localparam int ST_OVERRUN         = 4;
  localparam int ST_FIFO_OVERFLOW   = 5;
  localparam int ST_SEGMENT_DROP    = 6;
  localparam int ST_FRINGE_OVERFLOW = 7;
  localparam int ST_FRAME_SENT      = 8;
  localparam int ST_UNANCHORED      = 9;
  localparam int ST_COUNT_MISMATCH  = 10;
  localparam int ST_ENABLE_ACTIVE   = 11;

  // Frame flag bits
  localparam int FF_UNANCHORED     = 0;
  localparam int FF_OVERRUN        = 1;
  localparam int FF_FIFO_ERROR     = 2;
  localparam int FF_SEGMENT_DROP   = 3;
  localparam int FF_FRINGE_OVERFL  = 4;
  localparam int FF_COUNT_MISMATCH = 5;
  localparam int FF_NO_MAP         = 6;

  localparam int WAVELENGTH_TOLERANCE_FM = 2000;

  // Bench state
  string    test_name;
  int       seed;
  int       error_count;
  int       error_shown;
  real      watchdog_ns = 1.0e6;
  longint   clk_cycle = 0;

  // Error report
  function automatic void fail(input string message);
    error_count++;
    if (error_shown < 200) begin
      $display("[%t] ERROR %s: %s", $realtime, test_name, message);
      error_shown++;
    end else if (error_shown == 200) begin
      $display("[%t] ERROR %s: further errors not shown", $realtime, test_name);
      error_shown++;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%t] %s: %s", $realtime, test_name, message);
  endfunction

  // Clocks
  real clk_period_ns = 10.0;
  real dco_period_ns = 10.0;
  real dco_phase_ns = 3.3;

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
    #(dco_phase_ns);
    forever begin
      #(dco_period_ns / 2.0);
      adc_dco = ~adc_dco;
    end
  end

  always @(posedge clk) clk_cycle++;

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

  // Case data
  localparam int SAMPLE_DEPTH = 1 << 18;
  localparam int TRIG_DEPTH   = 64;
  localparam int REG_DEPTH    = 128;
  localparam int EXPECT_DEPTH = 1 << 14;
  localparam int FRAME_DEPTH  = 128;

  // Test cases, from the project's root where the bench runs
  localparam string CASE_ROOT = "tests/cases/";

  logic [15:0] case_samples [SAMPLE_DEPTH];
  logic [31:0] case_trig    [TRIG_DEPTH];
  logic [39:0] case_regs    [REG_DEPTH];
  logic [63:0] case_expect  [EXPECT_DEPTH];
  string       case_name;
  int          sample_count;
  int          trig_count;
  int          reg_count;
  int          frame_total;
  int          frame_word   [FRAME_DEPTH];
  logic [31:0] case_ctrl;

  task automatic load_case(input string name);
    string dir;
    int index;
    dir = {CASE_ROOT, name, "/"};
    case_name = name;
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

    // Split the expected words into frames
    frame_total = 0;
    index = 0;
    while (index < EXPECT_DEPTH && case_expect[index] != '1) begin
      if (case_expect[index][63:56] != 8'hF0 || frame_total == FRAME_DEPTH) begin
        fail($sformatf("case %s: expect.hex word %0d is not a frame word", name, index));
        break;
      end
      frame_word[frame_total] = index;
      frame_total++;
      index += 1 + int'(case_expect[index][15:8]);
    end

    if (sample_count == 0 || sample_count % 8 != 0 || trig_count == 0 || reg_count == 0 || frame_total == 0) begin
      fail($sformatf("case %s incomplete: %0d samples, %0d triggers, %0d register writes, %0d frames",
                     name, sample_count, trig_count, reg_count, frame_total));
    end else begin
      case_ctrl = case_regs[reg_count - 1][31:0];
      if (case_regs[reg_count - 1][38:32] != REG_CTRL) fail($sformatf("case %s: last register write is not CTRL", name));
      note($sformatf("case %s: %0d samples, %0d triggers, %0d register writes, %0d frames expected",
                     name, sample_count, trig_count, reg_count, frame_total));
    end
  endtask

  // ADC stream
  // Between plays the driver repeats one frame of the case, so the baselines settle on that
  // frame's values before the stream proper starts at index 0.
  localparam int ADC_HOLD = 0;
  localparam int ADC_PLAY = 1;

  int     adc_state;
  int     adc_slot;
  int     adc_hold_base;
  int     adc_index;
  bit     adc_play_request;
  bit     adc_hold_request;
  int     adc_hold_request_base;
  int     adc_trig_ptr;
  int     adc_trig_seen;
  int     adc_trig_width;
  int     adc_frames;
  longint trig_cycle [TRIG_DEPTH];
  bit     adc_trig_request;
  int     adc_trig_left;
  bit     adc_marker_pending;
  int     adc_markers;
  realtime adc_raise_time;
  int      adc_raises;
  bit      adc_dark;

  // Level frames stand in for the held frame: each fiber low or high for a whole frame, with
  // the etalon and the gas cell flat. High fibers of flood frames are counted as dropped
  // segments once launched.
  localparam logic [13:0] LEVEL_LOW    = 14'd1000;
  localparam logic [13:0] LEVEL_HIGH   = 14'd9000;
  localparam logic [13:0] LEVEL_ETALON = 14'd8000;
  localparam logic [13:0] LEVEL_GAS    = 14'd12000;

  bit         adc_levels;
  logic [5:0] adc_high_fibers;
  bit         adc_flood;
  logic [5:0] adc_frame_high;
  bit         adc_frame_flood;
  int         adc_flood_launched;

  // One-frame sweeps: a trigger in each frame, high from slot 3 to slot 6
  int adc_burst_left;
  bit adc_burst_high;
  int adc_burst_launched;

  initial begin
    adc_state = ADC_HOLD;
    adc_slot = 0;
    adc_hold_base = 0;
    adc_index = 0;
    adc_play_request = 0;
    adc_hold_request = 0;
    adc_hold_request_base = 0;
    adc_trig_ptr = 0;
    adc_trig_seen = 0;
    adc_trig_width = 8;
    adc_frames = 0;
    adc_trig_request = 0;
    adc_trig_left = 0;
    adc_marker_pending = 0;
    adc_markers = 0;
    adc_raise_time = 0;
    adc_raises = 0;
    adc_dark = 0;
    adc_levels = 0;
    adc_high_fibers = '0;
    adc_flood = 0;
    adc_frame_high = '0;
    adc_frame_flood = 0;
    adc_flood_launched = 0;
    adc_burst_left = 0;
    adc_burst_high = 0;
    adc_burst_launched = 0;
    adc_data = '0;
    adc_frame = 1'b0;
    sweep_trig = 1'b0;
  end

  // Launch each sample half a DCO period ahead of its capture edge
  always @(negedge adc_dco) begin
    logic [15:0] sample;

    if (adc_slot == 0) begin
      adc_frames++;
      if (adc_play_request) begin
        adc_state = ADC_PLAY;
        adc_index = 0;
        adc_trig_ptr = 0;
        adc_trig_seen = 0;
        adc_trig_left = 0;
        adc_play_request = 0;
        sweep_trig = 1'b0;
      end else if (adc_hold_request) begin
        adc_trig_left = 0;
        adc_state = ADC_HOLD;
        adc_hold_base = adc_hold_request_base;
        adc_hold_request = 0;
        sweep_trig = 1'b0;
      end else if (adc_state == ADC_PLAY && adc_index >= sample_count) begin
        // the last frame can sit on a peak, frame 0 is at the baselines
        adc_state = ADC_HOLD;
        adc_hold_base = 0;
        sweep_trig = 1'b0;
      end
    end

    if (adc_state == ADC_PLAY) begin
      sample = case_samples[adc_index];
      if (adc_trig_ptr < trig_count && sweep_trig && adc_index == int'(case_trig[adc_trig_ptr]) + adc_trig_width) begin
        sweep_trig = 1'b0;
        adc_trig_ptr++;
      end
      if (adc_trig_ptr < trig_count && !sweep_trig && adc_index == int'(case_trig[adc_trig_ptr])) begin
        sweep_trig = 1'b1;
        trig_cycle[adc_trig_ptr] = clk_cycle;
        adc_trig_seen = adc_trig_ptr + 1;
      end
      adc_index++;
    end else begin
      sample = case_samples[adc_hold_base + adc_slot];
      if (adc_slot == 0) begin
        adc_frame_high = adc_high_fibers;
        adc_frame_flood = adc_flood;
      end
      if (adc_levels) sample = {2'b00, level_sample(adc_slot)};
      if (adc_levels && adc_frame_flood && adc_slot < 6 && adc_frame_high[adc_slot]) adc_flood_launched++;

      if (adc_burst_high && adc_slot == 7) begin
        sweep_trig = 1'b0;
        adc_burst_high = 0;
      end else if (adc_burst_left > 0 && adc_slot == 3) begin
        sweep_trig = 1'b1;
        adc_burst_high = 1;
        adc_burst_left--;
        adc_burst_launched++;
      end

      // Trigger between plays, raised at slot 3 for eight samples
      if (adc_trig_left > 0) begin
        adc_trig_left--;
        if (adc_trig_left == 0) sweep_trig = 1'b0;
      end else if (adc_trig_request && adc_slot == 3) begin
        sweep_trig = 1'b1;
        adc_trig_left = 8;
        adc_trig_request = 0;
        adc_marker_pending = 1;
        adc_raise_time = $realtime;
        adc_raises++;
      end
      if (adc_marker_pending && adc_slot == 0) begin
        adc_marker_pending = 0;
        adc_markers++;
      end
    end

    adc_data = adc_dark ? 14'd0 : sample[13:0];
    adc_frame = (adc_slot == 0);
    adc_slot = (adc_slot + 1) % 8;
  end

  function automatic logic [13:0] level_sample(input int slot);
    if (slot == 6) return LEVEL_ETALON;
    if (slot == 7) return LEVEL_GAS;
    return adc_frame_high[slot] ? LEVEL_HIGH : LEVEL_LOW;
  endfunction

  task automatic adc_play();
    adc_play_request = 1;
    wait (adc_play_request == 0);
  endtask

  task automatic adc_hold(input int base);
    adc_hold_request_base = base;
    adc_hold_request = 1;
    wait (adc_hold_request == 0);
  endtask

  // Raise sweep_trig once while frame 0 is held and wait for its marker frame
  task automatic hold_trigger();
    int target;
    target = adc_markers + 1;
    adc_trig_request = 1;
    wait (adc_markers >= target);
  endtask

  task automatic wait_sample(input int index);
    wait (adc_state == ADC_PLAY && adc_index > index);
  endtask

  task automatic wait_frames_of_adc(input int frames);
    int target;
    target = adc_frames + frames;
    wait (adc_frames >= target);
  endtask

  task automatic wait_stream_end();
    wait (adc_state == ADC_HOLD && adc_play_request == 0);
  endtask

  // Result receiver
  // Each byte is read at the res_clk falling edge, half a cycle after the edge that launches
  // it, which is the value that the host captures with the next rising edge. The byte is
  // counted at that rising edge.
  localparam int RX_FRAME_DEPTH = 1024;
  localparam int RX_WORD_DEPTH  = 1 << 16;

  logic [23:0] rx_header      [RX_FRAME_DEPTH];
  int          rx_base        [RX_FRAME_DEPTH];
  longint      rx_last_cycle  [RX_FRAME_DEPTH];
  logic [63:0] rx_words       [RX_WORD_DEPTH];
  int          rx_frames;
  int          rx_word_count;
  int          rx_flushed;
  logic [7:0]  rx_buffer      [2048];
  int          rx_length;
  int          rx_needed;
  bit          rx_busy;
  bit          rx_quiet;
  bit          rx_store;

  initial begin
    rx_frames = 0;
    rx_word_count = 0;
    rx_flushed = 0;
    rx_length = 0;
    rx_needed = 0;
    rx_busy = 0;
    rx_quiet = 0;
    rx_store = 1;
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
    if (rx_store && rx_frames < RX_FRAME_DEPTH && rx_word_count + count <= RX_WORD_DEPTH) begin
      rx_header[rx_frames] = {rx_buffer[1], rx_buffer[2], rx_buffer[3]};
      rx_base[rx_frames] = rx_word_count;
      rx_last_cycle[rx_frames] = clk_cycle + 1;
      for (int r = 0; r < count; r++) begin
        for (int b = 0; b < 8; b++) rx_words[rx_word_count][8*b +: 8] = rx_buffer[4 + 8*r + b];
        rx_word_count++;
      end
    end else if (rx_store) begin
      fail("receiver storage exhausted");
    end
    if (!rx_quiet)
      note($sformatf("frame %0d received: sweep %0d, %0d results, flags 0x%02h",
                     rx_frames, rx_buffer[1], count, rx_buffer[3]));
    rx_frames++;
    rx_busy = 0;
  endfunction

  function automatic void rx_byte(input logic valid, input logic [7:0] data);
    if (!valid) begin
      if (data != 8'h00) fail($sformatf("res_data 0x%02h while res_valid is low", data));
      return;
    end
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
    if (rx_length >= 3 && rx_length == rx_needed) rx_finish_frame();
  endfunction

  // Watch the result bus once the power-on reset has reached the output registers
  // A netlist that starts from random flop states drives a random byte until the reset's first
  // clock edges have passed, and the reset pin's first low level is not an edge in simulation.
  logic rx_armed = 1'b0;

  initial begin
    repeat (2) @(posedge clk);
    rx_armed = 1'b1;
  end

  always @(negedge res_clk) if (rx_armed) rx_byte(res_valid, res_data);

  // Drop a frame cut by a reset of the framer
  function automatic void rx_flush();
    if (rx_busy) begin
      note($sformatf("partial frame of %0d bytes dropped by the reset", rx_length));
      rx_flushed++;
    end
    rx_busy = 0;
  endfunction

  // Frame checks
  real worst_wavelength_error;

  function automatic logic [63:0] expected_word(input int frame, input int result);
    return case_expect[frame_word[frame] + 1 + result];
  endfunction

  // Report result mismatches of one frame, the first few in full
  int frame_detail;

  function automatic void result_fail(input string message);
    frame_detail++;
    if (frame_detail <= 6) fail(message);
    else error_count++;
  endfunction

  // Compare received frame rx with expected frame f and count the mismatches
  function automatic int compare_frame(input int f, input int rx, input bit tolerant, input int sweep_offset);
    logic [63:0] head;
    logic [7:0]  sweep;
    int          count;
    int          rx_count;
    int          errors;
    bit          used [256];
    logic [63:0] want;
    logic [63:0] got;
    longint      difference;
    bit          found;

    errors = 0;
    head = case_expect[frame_word[f]];
    sweep = head[23:16] + 8'(sweep_offset);
    count = int'(head[15:8]);
    rx_count = int'(rx_header[rx][15:8]);
    if (rx_header[rx][23:16] != sweep) begin
      fail($sformatf("frame %0d: sweep number %0d, expected %0d", rx, rx_header[rx][23:16], sweep));
      errors++;
    end
    if (rx_count != count) begin
      fail($sformatf("frame %0d (sweep %0d): %0d results, expected %0d", rx, sweep, rx_count, count));
      errors++;
    end
    if (rx_header[rx][7:0] != head[7:0]) begin
      fail($sformatf("frame %0d (sweep %0d): flags 0x%02h, expected 0x%02h", rx, sweep, rx_header[rx][7:0], head[7:0]));
      errors++;
    end
    if (rx_count > 255) rx_count = 255;
    frame_detail = 0;
    for (int j = 0; j < 256; j++) used[j] = 0;

    // Every received word carries the frame's sweep number
    for (int j = 0; j < rx_count; j++) begin
      got = rx_words[rx_base[rx] + j];
      if (got[63:58] != rx_header[rx][21:16]) begin
        result_fail($sformatf("frame %0d: result %0d has sweep bits %0d, frame has %0d", rx, j, got[63:58], rx_header[rx][21:16]));
        errors++;
      end
    end

    for (int i = 0; i < count; i++) begin
      want = expected_word(f, i);
      found = 0;
      for (int j = 0; j < rx_count && !found; j++) begin
        got = rx_words[rx_base[rx] + j];
        if (used[j]) continue;
        if (!tolerant) begin
          if ((got[57:0] == want[57:0]) && (got[63:58] == 6'(want[63:58] + sweep_offset))) begin
            used[j] = 1;
            found = 1;
          end
        end else if (got[52:46] == want[52:46]) begin
          used[j] = 1;
          found = 1;
          difference = longint'(got[31:0]) - longint'(want[31:0]);
          if (difference < 0) difference = -difference;
          if (real'(difference) > worst_wavelength_error) worst_wavelength_error = real'(difference);
          if (got[57:53] != want[57:53]) begin
            result_fail($sformatf("frame %0d slot %0d index %0d: flags 0x%02h, expected 0x%02h",
                           rx, want[52:50], want[49:46], got[57:53], want[57:53]));
            errors++;
          end
          if (difference > WAVELENGTH_TOLERANCE_FM) begin
            result_fail($sformatf("frame %0d slot %0d index %0d: wavelength %0d fm, expected %0d fm (tolerance %0d)",
                           rx, want[52:50], want[49:46], got[31:0], want[31:0], WAVELENGTH_TOLERANCE_FM));
            errors++;
          end
        end
      end
      if (!found) begin
        result_fail($sformatf("frame %0d (sweep %0d): expected result %016h (slot %0d index %0d) not received",
                       rx, sweep, want, want[52:50], want[49:46]));
        errors++;
      end
    end
    for (int j = 0; j < rx_count; j++) begin
      if (!used[j]) begin
        got = rx_words[rx_base[rx] + j];
        result_fail($sformatf("frame %0d (sweep %0d): unexpected result %016h (slot %0d index %0d)",
                       rx, sweep, got, got[52:50], got[49:46]));
        errors++;
      end
    end
    if (frame_detail > 6)
      fail($sformatf("frame %0d: %0d result mismatches in all", rx, frame_detail));
    return errors;
  endfunction

  // Check n frames of the case from frame first against the frames received from rx_first on
  function automatic int check_frames(input int first, input int n, input int rx_first, input bit tolerant,
                                      input int sweep_offset, input string what);
    int errors;
    int received;
    errors = 0;
    received = rx_frames - rx_first;
    if (received < n) begin
      fail($sformatf("%s: %0d frames received, %0d expected", what, received, n));
      errors++;
    end
    for (int k = 0; k < n && k < received; k++)
      errors += compare_frame(first + k, rx_first + k, tolerant, sweep_offset);
    if (errors == 0 && tolerant) note($sformatf("%s: %0d frames match the model within tolerance", what, n));
    if (errors == 0 && !tolerant) note($sformatf("%s: %0d frames match the model exactly", what, n));
    return errors;
  endfunction

  function automatic void expect_frame_total(input int rx_first, input int n, input string what);
    if (rx_frames - rx_first != n)
      fail($sformatf("%s: %0d frames received, %0d expected", what, rx_frames - rx_first, n));
  endfunction

  // SPI master, mode 0
  // Every input change is launched 40 ns after an SCLK rising edge (the input delay of the
  // interface, min and max), so cs_n falls 60 ns ahead of the first rising edge.
  real     spi_half_ns;
  real     spi_setup_ns;
  real     spi_launch_ns;
  real     spi_gap_ns;
  real     spi_release_ns;
  realtime spi_release_time;
  longint  spi_last_edge_cycle;
  event    spi_last_edge;
  bit      spi_busy;
  bit      spi_hold_last;

  initial begin
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;
    spi_half_ns = 50.0;
    spi_setup_ns = 60.0;
    spi_launch_ns = 40.0;
    spi_gap_ns = 100.0;
    spi_release_ns = 60.0;
    spi_release_time = 0;
    spi_last_edge_cycle = 0;
    spi_busy = 0;
    spi_hold_last = 0;
  end

  // Send one frame of the given number of clocks. The bits of tx go out from bit 63 down, and
  // rx collects the MISO bit read ahead of each rising edge, the last one in bit 0.
  task automatic spi_frame(input int clocks, input logic [63:0] tx, input real release_ns, output logic [63:0] rx);
    realtime ready;
    if (spi_busy) fail("bench error: overlapping SPI frames");
    spi_busy = 1;
    ready = spi_release_time + spi_gap_ns;
    if ($realtime < ready) #(ready - $realtime);
    rx = '0;
    spi_mosi = tx[63];
    spi_cs_n = 1'b0;
    if (spi_miso !== 1'b0) fail("spi_miso is not 0 at the start of a frame");
    #(spi_setup_ns);
    if (clocks == 0) begin
      #(release_ns);
      spi_cs_n = 1'b1;
      spi_release_time = $realtime;
    end
    for (int i = 0; i < clocks; i++) begin
      // SCLK may stay low as long as the host likes, which places the last edge exactly
      if (i == clocks - 1) wait (!spi_hold_last);
      rx = {rx[62:0], spi_miso};
      spi_sclk = 1'b1;
      spi_last_edge_cycle = clk_cycle;
      if (i == clocks - 1) -> spi_last_edge;
      if (i < clocks - 1) begin
        #(spi_launch_ns);
        spi_mosi = (i < 63) ? tx[62 - i] : 1'b0;
        #(spi_half_ns - spi_launch_ns);
        spi_sclk = 1'b0;
        #(spi_half_ns);
      end else if (release_ns < spi_half_ns) begin
        #(release_ns);
        spi_cs_n = 1'b1;
        spi_release_time = $realtime;
        #(spi_half_ns - release_ns);
        spi_sclk = 1'b0;
      end else begin
        #(spi_half_ns);
        spi_sclk = 1'b0;
        #(release_ns - spi_half_ns);
        spi_cs_n = 1'b1;
        spi_release_time = $realtime;
      end
    end
    spi_mosi = 1'b0;
    spi_busy = 0;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [63:0] rx;
    spi_frame(40, {1'b0, address, data, 24'h0}, spi_release_ns, rx);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    logic [63:0] rx;
    spi_frame(48, {1'b1, address, 56'h0}, spi_release_ns, rx);
    data = rx[31:0];
    if (rx[47:32] != 16'h0) fail($sformatf("spi_miso not 0 before the data phase of a read of 0x%02h", address));
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    spi_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data, value, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    spi_read(REG_STATUS, status);
  endtask

  // Write the registers of the case in file order, CTRL.enable last
  task automatic write_case_regs();
    for (int i = 0; i < reg_count; i++) spi_write(case_regs[i][38:32], case_regs[i][31:0]);
  endtask

  // Chip reset held for the given number of edges of both clocks
  task automatic release_after(input int cycles);
    fork
      repeat (cycles) @(posedge clk);
      repeat (cycles) @(posedge adc_dco);
    join
    #1;
    rst_n = 1'b1;
  endtask

  task automatic chip_reset(input int cycles);
    rst_n = 1'b0;
    rx_flush();
    release_after(cycles);
  endtask

  // Power-on reset
  // Drive the reset pins inactive at time zero and assert them at 1 ns, ahead of the first
  // clock edge, so that the simulator sees the edge that a level-sensitive reset acts on. Hold
  // test_mode until 2 ns so that rst_n also reaches the internal reset nets past their
  // synchronizers, whose flops may start at 0 and would then pass on no edge. +reset_held
  // restores the old start, with rst_n low and spi_cs_n high from time zero.
  initial begin
    scan_en = 1'b0;
    if ($test$plusargs("reset_held")) begin
      rst_n = 1'b0;
      spi_cs_n = 1'b1;
      test_mode = 1'b0;
    end else begin
      rst_n = 1'b1;
      spi_cs_n = 1'b0;
      test_mode = 1'b1;
      #1;
      rst_n = 1'b0;
      spi_cs_n = 1'b1;
      #1;
      test_mode = 1'b0;
    end
  end

  // Start a case from chip reset, with frame 0 held for 64 frames after the enable write
  int play_rx_first;

  task automatic start_case(input string name);
    load_case(name);
    restart_case();
  endtask

  task automatic restart_case();
    adc_hold(0);
    chip_reset(20);
    repeat (10) @(posedge clk);
    write_case_regs();
    wait_frames_of_adc(64);
    play_rx_first = rx_frames;
    adc_play();
    note($sformatf("case %s: stream started", case_name));
  endtask

  // Wait for the stream to end and for the frames of the case to arrive
  task automatic wait_case_frames(input int frames, input longint limit_cycles);
    longint start;
    wait_stream_end();
    start = clk_cycle;
    while (rx_frames - play_rx_first < frames && clk_cycle - start < limit_cycles) #(1000);
    // allow an extra frame to show up
    repeat (2000) @(posedge clk);
  endtask

  // Latency of frame k of the play, whose sweep ends at trigger k+1
  function automatic longint frame_latency(input int k);
    return rx_last_cycle[play_rx_first + k] - trig_cycle[k + 1];
  endfunction

  task automatic finish_bench();
    $display("%s: %0d errors", test_name, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  `include "alcove_fpe_trace.svh"
  `include "alcove_fpe_runs.svh"
  `include "alcove_fpe_drop_runs.svh"

  initial begin
    $timeformat(-9, 0, " ns", 12);
    error_count = 0;
    error_shown = 0;
    worst_wavelength_error = 0.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("alcove_fpe_tb: test %s, seed %0d", test_name, seed);
    case (test_name)
      "workload":  run_workload();
      "bist":      run_bist();
      "spi":       run_spi();
      "ppm_fast":  run_ppm(1);
      "ppm_slow":  run_ppm(0);
      "gas":       run_gas();
      "mid_reset": run_mid_reset();
      "bist_busy": run_bist_busy();
      "resets":    run_resets();
      "limits":    run_limits();
      "faded":     run_faded();
      "edges":     run_edges();
      "ppm_overrun":  run_ppm_overrun();
      "ppm_underrun": run_ppm_underrun();
      "ppm_burst":    run_ppm_burst();
      "ppm_overrun_sustained": run_ppm_overrun_sustained();
      "trig_double": run_trig_double();
      "drop_segments": run_drop_segments();
      "drop_sweeps":   run_drop_sweeps();
      "drop_both":     run_drop_both();
      "drop_read":     run_drop_read();
      "drop_resets":   run_drop_resets();
      "chip_id":       run_chip_id();
      "drop_full":     run_drop_full();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
