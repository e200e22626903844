// alcove_fpe testbench runs

  // Interrupt edges
  longint irq_rise_cycle = 0;
  int     irq_rises = 0;

  always @(posedge irq) begin
    irq_rise_cycle = clk_cycle;
    irq_rises++;
  end

  // Allow for register writes, the stream and the last frames
  function automatic real case_time_ns(input int extra_cycles);
    return (real'(reg_count) * 500.0 + real'(sample_count) * 1.1 + real'(extra_cycles)) * 10.0;
  endfunction

  // Sticky status bits that the expected frames imply
  function automatic logic [31:0] expected_sticky();
    logic [31:0] sticky;
    logic [7:0] flags;
    sticky = '0;
    for (int f = 0; f < frame_total; f++) begin
      flags = case_expect[frame_word[f]][7:0];
      if (flags[FF_OVERRUN]) sticky[ST_OVERRUN] = 1'b1;
      if (flags[FF_FIFO_ERROR]) sticky[ST_FIFO_OVERFLOW] = 1'b1;
      if (flags[FF_SEGMENT_DROP]) sticky[ST_SEGMENT_DROP] = 1'b1;
      if (flags[FF_FRINGE_OVERFL]) sticky[ST_FRINGE_OVERFLOW] = 1'b1;
    end
    return sticky;
  endfunction

  // Check sticky flags, counters and last-sweep flags after a case
  task automatic check_case_status(input bit tolerant);
    logic [31:0] status;
    logic [31:0] sticky;
    logic [31:0] mask;
    logic [7:0]  last_flags;
    logic [31:0] value;
    sticky = expected_sticky();
    last_flags = case_expect[frame_word[frame_total - 1]][7:0];
    read_status(status);
    mask = (1 << ST_OVERRUN) | (1 << ST_FIFO_OVERFLOW) | (1 << ST_SEGMENT_DROP) | (1 << ST_FRINGE_OVERFLOW);
    if ((status & mask) != (sticky & mask))
      fail($sformatf("STATUS 0x%08h: sticky flags 0x%03h, expected 0x%03h", status, status & mask, sticky & mask));
    if (status[ST_SWEEP_BUSY]) fail("STATUS.sweep_busy set after the last frame");
    if (status[ST_BIST_BUSY] || status[ST_BIST_DONE] || status[ST_BIST_REFUSED]) fail($sformatf("STATUS 0x%08h: BIST bits set", status));
    if (!status[ST_FRAME_SENT]) fail("STATUS.frame_sent not set");
    if (!status[ST_ENABLE_ACTIVE]) fail("STATUS.enable_active not set");
    if (!tolerant) begin
      if (status[ST_UNANCHORED] != last_flags[FF_UNANCHORED]) fail("STATUS.unanchored differs from the last frame");
      if (status[ST_COUNT_MISMATCH] != last_flags[FF_COUNT_MISMATCH]) fail("STATUS.count_mismatch differs from the last frame");
    end
    spi_read(REG_SWEEP_COUNT, value);
    if (value != frame_total) fail($sformatf("SWEEP_COUNT %0d, expected %0d", value, frame_total));
    spi_read(REG_DROP_COUNT, value);
    if (int'(value[31:16]) != trig_count - 1 - frame_total)
      fail($sformatf("DROP_COUNT dropped sweeps %0d, expected %0d", value[31:16], trig_count - 1 - frame_total));
    if (sticky[ST_SEGMENT_DROP] && value[15:0] == 0) fail("DROP_COUNT counts no dropped segment");
    if (!sticky[ST_SEGMENT_DROP] && value[15:0] != 0) fail($sformatf("DROP_COUNT counts %0d dropped segments, none expected", value[15:0]));
    if (irq) fail("irq high with IRQ_MASK clear");

    // Clear the sticky bits and the frame flag
    spi_write(REG_STATUS, 32'h0000_01FC);
    read_status(status);
    if (status[8:2] != 0) fail($sformatf("STATUS 0x%08h after clearing bits 8..2", status));
  endtask

  // Run a case from reset and check every frame
  task automatic run_case(input string name, input bit tolerant);
    start_case(name);
    watchdog_ns = $realtime + case_time_ns(40000);
    fork
      wait_case_frames(frame_total, 30000);
      if (trig_count - 1 == frame_total) watch_last_flags();
    join
    void'(check_frames(0, frame_total, play_rx_first, tolerant, 0, name));
    expect_frame_total(play_rx_first, frame_total, name);
  endtask

  // Read STATUS while each sweep of the play is processed. Its last-sweep flags must still
  // be those of the frame before.
  task automatic watch_last_flags();
    logic [31:0] status;
    logic [7:0]  flags;
    for (int k = 1; k < trig_count; k++) begin
      wait (adc_trig_seen > k);
      wait (clk_cycle >= trig_cycle[k] + 300);
      read_status(status);
      flags = (k >= 2) ? case_expect[frame_word[k - 2]][7:0] : 8'h00;
      if (!status[ST_SWEEP_BUSY]) fail($sformatf("STATUS 0x%08h: sweep_busy not set while sweep %0d is processed", status, k - 1));
      if (status[ST_UNANCHORED] != flags[FF_UNANCHORED] || status[ST_COUNT_MISMATCH] != flags[FF_COUNT_MISMATCH])
        fail($sformatf("STATUS 0x%08h while sweep %0d is processed: unanchored %0d, count_mismatch %0d, expected %0d and %0d",
                       status, k - 1, status[ST_UNANCHORED], status[ST_COUNT_MISMATCH],
                       flags[FF_UNANCHORED], flags[FF_COUNT_MISMATCH]));
    end
  endtask

  // Play the case from index 0 after the held frames and check its first frame
  task automatic replay_first(input int preroll, input bit tolerant, input int sweep_offset, input string what);
    replay_start(preroll);
    replay_check(tolerant, sweep_offset, what);
  endtask

  task automatic replay_start(input int preroll);
    adc_hold(0);
    wait_frames_of_adc(preroll);
    play_rx_first = rx_frames;
    adc_play();
  endtask

  task automatic replay_check(input bit tolerant, input int sweep_offset, input string what);
    wait (adc_trig_seen >= 2);
    wait (rx_frames > play_rx_first && rx_last_cycle[rx_frames - 1] > trig_cycle[1] || clk_cycle > trig_cycle[1] + 20000);
    repeat (100) @(posedge clk);

    // Frames that end before the first sweep of the play can end are spurious
    while (rx_frames > play_rx_first && rx_last_cycle[play_rx_first] <= trig_cycle[1]) begin
      fail($sformatf("%s: spurious frame %0d (sweep %0d, %0d results, flags 0x%02h) before the first sweep ended",
                     what, play_rx_first, rx_header[play_rx_first][23:16], rx_header[play_rx_first][15:8],
                     rx_header[play_rx_first][7:0]));
      play_rx_first++;
    end
    void'(check_frames(0, 1, play_rx_first, tolerant, sweep_offset, what));
    expect_frame_total(play_rx_first, 1, what);
  endtask

  // Latency bound of every frame of the play, when every sweep after the first trigger is processed
  localparam longint LATENCY_BOUND = 8000;

  function automatic void check_latency(input string what);
    longint latency;
    for (int k = 0; k < frame_total && k + 1 < trig_count && play_rx_first + k < rx_frames; k++) begin
      latency = frame_latency(k);
      if (latency > LATENCY_BOUND)
        fail($sformatf("%s: frame %0d latency %0d cycles, bound %0d", what, k, latency, LATENCY_BOUND));
    end
  endfunction

  // Sustained workload
  task automatic run_workload();
    longint latency;
    longint worst;
    int fewest;
    trace_start("workload");
    run_case("workload", 0);
    trace_finish();

    worst = 0;
    fewest = 1 << 30;
    if (trig_count - 1 != frame_total) fail("workload: every sweep after the first trigger must be processed");
    for (int k = 0; k < frame_total && play_rx_first + k < rx_frames; k++) begin
      latency = frame_latency(k);
      note($sformatf("sweep %0d: %0d results, latency %0d cycles", k, rx_header[play_rx_first + k][15:8], latency));
      if (latency > worst) worst = latency;
      if (int'(rx_header[play_rx_first + k][15:8]) < fewest) fewest = int'(rx_header[play_rx_first + k][15:8]);
    end
    check_latency("workload");
    if (rx_frames > play_rx_first) begin
      $display("FIGURE result_latency_cycles %0d", worst);
      $display("FIGURE results_per_sweep %0d", fewest);
    end
    check_model_status();
    check_case_status(0);
  endtask

  // Memory BIST
  task automatic run_bist();
    logic [31:0] status;
    logic [31:0] value;
    longint start_cycle;
    longint bist_cycles;
    int polls;

    load_case("short");
    watchdog_ns = $realtime + case_time_ns(80000);
    adc_hold(0);
    chip_reset(20);
    repeat (10) @(posedge clk);
    expect_reg(REG_BIST_RESULT, '1, 32'h0, "BIST_RESULT after reset");

    // Refused with enable set in the same write
    spi_write(REG_IRQ_MASK, 32'h1 << ST_BIST_DONE);
    spi_write(REG_CTRL, (32'h1 << CTRL_BIST_START) | (32'h1 << CTRL_ENABLE));
    read_status(status);
    if (!status[ST_BIST_REFUSED] || status[ST_BIST_BUSY])
      fail($sformatf("STATUS 0x%08h: a start together with enable must be refused", status));
    if (irq) fail("irq high for bist_refused with only bist_done unmasked");
    spi_write(REG_STATUS, 32'h1 << ST_BIST_REFUSED);
    spi_write(REG_CTRL, 32'h0);
    read_status(status);
    if (status[ST_BIST_REFUSED]) fail("bist_refused not cleared by its W1C write");

    // Accepted start while idle
    note("BIST start");
    irq_rises = 0;
    spi_write(REG_CTRL, 32'h1 << CTRL_BIST_START);
    start_cycle = spi_last_edge_cycle;
    read_status(status);
    if (!status[ST_BIST_BUSY] || status[ST_BIST_DONE]) fail($sformatf("STATUS 0x%08h: BIST not running after its start", status));
    expect_reg(REG_CTRL, 32'hF, 32'h0, "CTRL while BIST runs");

    // A second start while busy
    spi_write(REG_CTRL, 32'h1 << CTRL_BIST_START);
    read_status(status);
    if (!status[ST_BIST_REFUSED]) fail($sformatf("STATUS 0x%08h: second BIST start not refused", status));
    if (!status[ST_BIST_BUSY]) fail($sformatf("STATUS 0x%08h: BIST stopped by a second start", status));

    // Poll until done
    polls = 0;
    do begin
      repeat (200) @(posedge clk);
      read_status(status);
      polls++;
    end while (!status[ST_BIST_DONE] && polls < 100);
    note($sformatf("BIST done after %0d polls", polls));
    if (!status[ST_BIST_DONE]) fail("BIST did not finish");
    if (status[ST_BIST_BUSY]) fail("bist_busy still set with bist_done");
    spi_read(REG_BIST_RESULT, value);
    note($sformatf("BIST_RESULT 0x%08h", value));
    if (value[6:0] != 7'h7F) fail($sformatf("BIST pass bits 0x%02h, expected 0x7F", value[6:0]));
    if (value[14:8] != 7'h00) fail($sformatf("BIST fail bits 0x%02h, expected 0", value[14:8]));
    if (!value[16]) fail("BIST_RESULT.done not set");
    if (!irq) fail("irq low with bist_done set and unmasked");
    if (irq_rises != 1) fail($sformatf("irq rose %0d times during BIST, expected once", irq_rises));
    bist_cycles = irq_rise_cycle - start_cycle;
    $display("FIGURE bist_cycles %0d", bist_cycles);

    // Clear done and refused
    spi_write(REG_STATUS, (32'h1 << ST_BIST_DONE) | (32'h1 << ST_BIST_REFUSED));
    repeat (10) @(posedge clk);
    if (irq) fail("irq still high after bist_done was cleared");
    read_status(status);
    if (status[3:1] != 0) fail($sformatf("STATUS 0x%08h after clearing the BIST bits", status));
    expect_reg(REG_BIST_RESULT, 32'h0001_7F7F, 32'h0001_007F, "BIST_RESULT after clearing STATUS");

    // A second run straight after, of the same length and result
    bist_again(bist_cycles);

    // The datapath works on the tested memories
    write_case_regs();
    replay_first(64, 0, 0, "first sweep after BIST");
  endtask

  // Second BIST run after the first, then no third one: STATUS stays done and idle, BIST_RESULT
  // keeps its done bit and irq does not rise again over more than a BIST run's length
  task automatic bist_again(input longint first_cycles);
    logic [31:0] status;
    logic [31:0] value;
    longint start_cycle;
    longint done_cycle;
    int polls;
    irq_rises = 0;
    spi_write(REG_CTRL, 32'h1 << CTRL_BIST_START);
    start_cycle = spi_last_edge_cycle;
    read_status(status);
    if (!status[ST_BIST_BUSY] || status[ST_BIST_DONE] || status[ST_BIST_REFUSED])
      fail($sformatf("STATUS 0x%08h: second BIST run not started", status));
    polls = 0;
    do begin
      repeat (200) @(posedge clk);
      read_status(status);
      polls++;
    end while (!status[ST_BIST_DONE] && polls < 100);
    if (!status[ST_BIST_DONE] || status[ST_BIST_BUSY]) fail($sformatf("STATUS 0x%08h: second BIST run not done", status));
    expect_reg(REG_BIST_RESULT, '1, 32'h0001_007F, "BIST_RESULT after the second run");
    if (irq_rises != 1) fail($sformatf("irq rose %0d times during the second BIST run, expected once", irq_rises));
    done_cycle = irq_rise_cycle;
    if (done_cycle - start_cycle != first_cycles)
      fail($sformatf("second BIST run took %0d cycles, the first %0d", done_cycle - start_cycle, first_cycles));
    else
      note($sformatf("second BIST run passed in %0d cycles, as the first", done_cycle - start_cycle));

    for (int k = 0; k < 12; k++) begin
      repeat (2000) @(posedge clk);
      read_status(status);
      if (status[3:0] != 4'b0100) fail($sformatf("STATUS 0x%08h %0d cycles after the second BIST run: busy or done changed",
                                                 status, clk_cycle - done_cycle));
      spi_read(REG_BIST_RESULT, value);
      if (value != 32'h0001_007F) fail($sformatf("BIST_RESULT 0x%08h %0d cycles after the second BIST run", value, clk_cycle - done_cycle));
    end
    if (irq_rises != 1 || irq_rise_cycle != done_cycle || !irq)
      fail($sformatf("irq rose %0d times, last at cycle %0d, after the second BIST run ended at cycle %0d", irq_rises, irq_rise_cycle, done_cycle));
    note($sformatf("no third BIST run in %0d cycles", clk_cycle - done_cycle));

    spi_write(REG_STATUS, 32'h1 << ST_BIST_DONE);
    read_status(status);
    if (status[3:0] != 0) fail($sformatf("STATUS 0x%08h after clearing bist_done", status));
  endtask

  // Host interface
  task automatic spi_random_field(input logic [6:0] address, output logic [31:0] mask);
    mask = 32'h0;
    case (address)
      REG_IRQ_MASK:     mask = 32'h0000_01FC;
      REG_FIT_MODE:     mask = 32'h0000_00FF;
      REG_BASE_SHIFT:   mask = 32'h0000_00FF;
      REG_EXPECT:       mask = 32'h00FF_FFFF;
      REG_NU_START:     mask = 32'h0FFF_FFFF;
      REG_NU_STEP:      mask = 32'h000F_FFFF;
      REG_MATCH_WINDOW: mask = 32'h0000_FFFF;
      REG_ETALON_HYST:  mask = 32'h0000_3FFF;
      default: begin
        if (address >= REG_THRESH0 && address < REG_THRESH0 + 8) mask = 32'h0000_3FFF;
        if (address >= REG_GAS_LINE0 && address < REG_GAS_LINE0 + 16) mask = 32'h8FFF_FFFF;
      end
    endcase
  endtask

  function automatic logic [31:0] reset_value(input logic [6:0] address);
    case (address)
      REG_ID:           return CHIP_ID;
      REG_BASE_SHIFT:   return 32'h86;
      REG_EXPECT:       return 32'hCC_CCCC;
      REG_MATCH_WINDOW: return 32'h0800;
      REG_ETALON_HYST:  return 32'd64;
      default: begin
        if (address >= REG_THRESH0 && address < REG_THRESH0 + 8) return 32'd400;
        return 32'h0;
      end
    endcase
  endfunction

  localparam int RW_COUNT = 31;

  function automatic logic [6:0] rw_address(input int i);
    if (i < 7) return 7'(i == 0 ? REG_IRQ_MASK : REG_FIT_MODE + i - 1);
    if (i < 15) return 7'(REG_THRESH0 + i - 7);
    return 7'(REG_GAS_LINE0 + i - 15);
  endfunction

  task automatic check_reset_values(input string what);
    logic [31:0] mask;
    expect_reg(REG_ID, '1, CHIP_ID, what);
    expect_reg(REG_CTRL, 32'hF, 32'h0, what);
    expect_reg(REG_STATUS, 32'hFFE, 32'h0, what);
    expect_reg(REG_BIST_RESULT, '1, 32'h0, what);
    expect_reg(REG_SWEEP_COUNT, '1, 32'h0, what);
    expect_reg(REG_DROP_COUNT, '1, 32'h0, what);
    for (int i = 0; i < RW_COUNT; i++) begin
      spi_random_field(rw_address(i), mask);
      expect_reg(rw_address(i), mask, reset_value(rw_address(i)), what);
    end
  endtask

  // Write a register with test_mode high, where clk takes the place of SCLK. The mode changes
  // at a falling adc_dco edge, while clk and SCLK are low too, so that no clock sees a false edge.
  task automatic spi_write_test_mode(input logic [6:0] address, input logic [31:0] data);
    logic [39:0] frame;
    frame = {1'b0, address, data};
    @(negedge adc_dco);
    test_mode = 1'b1;

    // Shift the frame on falling clk edges, then raise spi_cs_n at once
    @(negedge clk);
    spi_cs_n = 1'b0;
    for (int i = 39; i >= 0; i--) begin
      spi_mosi = frame[i];
      @(negedge clk);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;

    // Leave test mode after one more edge, before the core takes the write. The hold flops
    // then see exactly one edge after the commit, which shows a hold path that clears, sets
    // or inverts a bit.
    @(posedge clk);
    @(negedge adc_dco);
    test_mode = 1'b0;
    spi_release_time = $realtime;
  endtask

  // Read every register right after a write to another one. A read-hold register that loads
  // on anything but the read strobe returns the register read before, so each register in the
  // list holds another value than the one before it, and every write is a fresh value.
  localparam int READ_ORDER_COUNT = 38;

  function automatic logic [6:0] read_order(input int i);
    logic [6:0] first [14] = '{REG_ID, REG_SWEEP_COUNT, REG_IRQ_MASK, REG_DROP_COUNT, REG_FIT_MODE,
                               REG_BIST_RESULT, REG_BASE_SHIFT, REG_STATUS, REG_EXPECT, REG_CTRL,
                               REG_NU_START, REG_NU_STEP, REG_MATCH_WINDOW, REG_ETALON_HYST};
    if (i < 14) return first[i];
    if (i < 22) return 7'(REG_THRESH0 + i - 14);
    return 7'(REG_GAS_LINE0 + i - 22);
  endfunction

  task automatic read_mask(input logic [6:0] address, output logic [31:0] mask);
    case (address)
      REG_CTRL:   mask = 32'hF;
      REG_STATUS: mask = 32'hFFF;
      REG_ID, REG_BIST_RESULT, REG_SWEEP_COUNT, REG_DROP_COUNT: mask = '1;
      default:    spi_random_field(address, mask);
    endcase
  endtask

  task automatic spi_read_after_write();
    logic [31:0] shadow [128];
    logic [31:0] mask;
    logic [31:0] value;
    logic [6:0]  target;
    logic [6:0]  other;

    // Start from known values in every RW register
    for (int a = 0; a < 128; a++) shadow[a] = reset_value(7'(a));
    shadow[REG_CTRL] = 32'h0;
    shadow[REG_STATUS] = 32'h0;
    shadow[REG_BIST_RESULT] = 32'h0;
    shadow[REG_SWEEP_COUNT] = 32'h0;
    shadow[REG_DROP_COUNT] = 32'h0;
    for (int i = 0; i < RW_COUNT; i++) begin
      spi_random_field(rw_address(i), mask);
      shadow[rw_address(i)] = ($urandom() & mask) | (mask & -mask);
      spi_write(rw_address(i), shadow[rw_address(i)]);
    end
    shadow[REG_ETALON_HYST] = ($urandom() & 32'h3FFF) | 32'h1;
    spi_write(REG_ETALON_HYST, shadow[REG_ETALON_HYST]);

    for (int i = 0; i < READ_ORDER_COUNT; i++) begin
      target = read_order(i);
      other = rw_address((i * 7 + 3) % RW_COUNT);
      if (other == target) other = rw_address((i * 7 + 4) % RW_COUNT);
      spi_random_field(other, mask);
      do value = ($urandom() & mask) | (mask & -mask); while (value == shadow[other]);
      shadow[other] = value;
      spi_write(other, value);
      spi_read(target, value);
      read_mask(target, mask);
      if ((value & mask) != (shadow[target] & mask))
        fail($sformatf("read of 0x%02h right after a write to 0x%02h: 0x%08h, expected 0x%08h (mask 0x%08h)",
                       target, other, value, shadow[target], mask));
    end
    for (int i = 0; i < RW_COUNT; i++) begin
      read_mask(rw_address(i), mask);
      expect_reg(rw_address(i), mask, shadow[rw_address(i)], "register after the reads between writes");
    end
    note($sformatf("%0d registers read right after a write to another", READ_ORDER_COUNT));
  endtask

  // Drop counter and ID with real events: dropped segments and sweeps, a datapath and an
  // ADC-side reset that keep the counts, a chip reset that clears them. The ID read after the
  // datapath reset write comes at the SPI's minimum gap, about 90 cycles after the reset ends.
  task automatic drop_count_short();
    drop_start();
    flood_sweep(3, '1);
    sweep_burst(6);
    check_drop_count("dropped segments and sweeps");
    spi_write(REG_ID, 32'h0000_0001);
    expect_reg(REG_ID, '1, CHIP_ID, "ID after a write to it");
    write_ctrl((32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_DP_RESET));
    expect_reg(REG_ID, '1, CHIP_ID, "ID right after a datapath reset");
    check_drop_count("right after a datapath reset");
    repeat (40) @(posedge clk);
    drop_marker();
    wait_idle("datapath reset");
    flood_sweep(2, 6'b000011);
    check_drop_count("dropped segments after a datapath reset");
    drop_side_resets("real drops");

    // Chip reset clears both fields
    rst_n = 1'b0;
    rx_flush();
    repeat (20) @(posedge clk);
    expect_reg(REG_DROP_COUNT, '1, 32'h0, "DROP_COUNT while rst_n is low");
    #1;
    rst_n = 1'b1;
    segment_tally = 0;
    sweep_tally = 0;
    check_drop_count("after a chip reset");
    expect_reg(REG_ID, '1, CHIP_ID, "ID after a chip reset");
    adc_levels = 0;
    rx_store = 1;
    rx_quiet = 0;
  endtask

  task automatic run_spi();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] mask;
    logic [63:0] rx;
    logic [31:0] written [RW_COUNT];
    real release_ns;

    load_case("short");
    watchdog_ns = 2.0e6;
    adc_hold(0);

    // First frame after a minimum chip reset, shortest setup, cs_n up at once after the last bit
    chip_reset(16);
    spi_release_ns = spi_launch_ns;
    spi_write(REG_NU_START, 32'h0A5C_3E1B);
    expect_reg(REG_NU_START, 32'h0FFF_FFFF, 32'h0A5C_3E1B, "first write after chip reset");
    chip_reset(16);
    expect_reg(REG_ID, '1, CHIP_ID, "first read after chip reset");
    expect_reg(REG_NU_START, 32'h0FFF_FFFF, 32'h0, "NU_START after chip reset");
    note("first frames after chip reset done");

    // Frames while rst_n is low are ignored, reads return 0
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    spi_write(REG_MATCH_WINDOW, 32'h1234);
    expect_reg(REG_ID, '1, 32'h0, "read during chip reset");
    #1;
    rst_n = 1'b1;
    expect_reg(REG_MATCH_WINDOW, 32'hFFFF, 32'h0800, "write during chip reset");

    // Reset values
    check_reset_values("reset value");
    for (logic [7:0] a = 8'h0E; a < 8'h80; a++) begin
      if (a == 8'h0E || a == 8'h0F || a == 8'h18 || a == 8'h1F || a == 8'h30 || a == 8'h55 || a == 8'h7F)
        expect_reg(a[6:0], '1, 32'h0, "unlisted address");
    end
    note("reset values checked");

    // Every RW register back to back at the minimum gap
    for (int i = 0; i < RW_COUNT; i++) begin
      spi_random_field(rw_address(i), mask);
      written[i] = $urandom() & mask;
      spi_write(rw_address(i), written[i]);
    end
    for (int i = 0; i < RW_COUNT; i++) begin
      spi_random_field(rw_address(i), mask);
      expect_reg(rw_address(i), mask, written[i], "write and read back");
    end
    spi_write(REG_CTRL, 32'h1);
    expect_reg(REG_CTRL, 32'hF, 32'h1, "CTRL.enable");
    spi_write(REG_CTRL, 32'h0);
    expect_reg(REG_CTRL, 32'hF, 32'h0, "CTRL.enable");

    // Read-only and unlisted addresses ignore writes
    spi_write(REG_ID, 32'h5555_AAAA);
    spi_write(REG_SWEEP_COUNT, 32'h1234_5678);
    spi_write(REG_BIST_RESULT, 32'hFFFF_FFFF);
    spi_write(7'h0E, 32'hFFFF_FFFF);
    spi_write(7'h30, 32'hFFFF_FFFF);
    expect_reg(REG_ID, '1, CHIP_ID, "write to ID");
    expect_reg(REG_SWEEP_COUNT, '1, 32'h0, "write to SWEEP_COUNT");
    expect_reg(REG_BIST_RESULT, '1, 32'h0, "write to BIST_RESULT");
    expect_reg(7'h0E, '1, 32'h0, "write to an unlisted address");
    expect_reg(7'h30, '1, 32'h0, "write to an unlisted address");
    note("register file checked");

    // cs_n rising at each point of the write crossing, next write at the minimum gap
    for (int step = 0; step < 8; step++) begin
      release_ns = spi_launch_ns + 2.9 * step;
      data = $urandom() & 32'h3FFF;
      value = $urandom() & 32'h3FFF;
      spi_release_ns = release_ns;
      spi_write(REG_THRESH0 + 7'(step % 8), data);
      spi_write(REG_ETALON_HYST, value);
      spi_release_ns = 60.0;
      expect_reg(REG_THRESH0 + 7'(step % 8), 32'h3FFF, data, $sformatf("write with cs_n up %0.1f ns after the last edge", release_ns));
      expect_reg(REG_ETALON_HYST, 32'h3FFF, value, "write following at the minimum gap");
    end
    spi_release_ns = 60.0;
    note("write crossing against early cs_n checked");

    // Frames cut short do nothing
    spi_write(REG_NU_STEP, 32'h000A_BCDE);
    for (int clocks = 0; clocks < 40; clocks += (clocks < 10 ? 1 : 7)) begin
      spi_frame(clocks, {1'b0, REG_NU_STEP, 32'h0001_2345, 24'h0}, spi_release_ns, rx);
    end
    spi_frame(39, {1'b0, REG_NU_STEP, 32'h0001_2345, 24'h0}, spi_launch_ns, rx);
    spi_frame(20, {1'b1, REG_NU_STEP, 56'h0}, spi_release_ns, rx);
    spi_frame(47, {1'b1, REG_NU_STEP, 56'h0}, spi_release_ns, rx);
    expect_reg(REG_NU_STEP, 32'hF_FFFF, 32'hA_BCDE, "after frames cut short");
    spi_write(REG_FIT_MODE, 32'h0000_005A);
    spi_frame(39, {1'b0, REG_FIT_MODE, 32'h0000_00A5, 24'h0}, spi_launch_ns, rx);
    spi_write(REG_ETALON_HYST, 32'h0123);
    expect_reg(REG_ETALON_HYST, 32'h3FFF, 32'h0123, "write after a cut frame");
    expect_reg(REG_FIT_MODE, 32'hFF, 32'h5A, "FIT_MODE after a cut write");
    note("frames cut short checked");

    // Extra clocks after a complete frame
    for (int extra = 1; extra <= 9; extra += 4) begin
      data = $urandom() & 32'h0FFF_FFFF;
      spi_frame(40 + extra, {1'b0, REG_NU_START, data, 24'hFF_FFFF}, spi_release_ns, rx);
      spi_frame(48 + extra, {1'b1, REG_NU_START, 56'h0}, spi_release_ns, rx);
      value = 32'(rx >> extra);
      if ((value & 32'h0FFF_FFFF) != data)
        fail($sformatf("read with %0d extra clocks: 0x%08h, expected 0x%08h", extra, value, data));
      if ((rx & ((64'h1 << extra) - 1)) != 0) fail($sformatf("spi_miso not 0 during %0d extra clocks", extra));
    end
    note("extra clocks checked");

    // Writes clocked by clk in test mode, where the hold flops see an edge in every cycle after
    // the commit. Each data bit is 1 in one of the two writes.
    data = $urandom() & 32'h0FFF_FFFF;
    spi_write_test_mode(REG_NU_START, data);
    expect_reg(REG_NU_START, 32'h0FFF_FFFF, data, "write in test mode");
    spi_write_test_mode(REG_NU_START, ~data & 32'h0FFF_FFFF);
    expect_reg(REG_NU_START, 32'h0FFF_FFFF, ~data & 32'h0FFF_FFFF, "write in test mode");
    note("writes in test mode checked");

    spi_read_after_write();
    watchdog_ns = $realtime + 2.0e6;
    drop_count_short();
    note("drop counter and ID checked");
  endtask

  // ADC clock off by 200 ppm
  task automatic run_ppm(input bit fast);
    logic [31:0] status;
    logic [31:0] value;
    dco_period_ns = fast ? 9.998 : 10.002;
    note($sformatf("adc_dco period %0.3f ns", dco_period_ns));
    run_case("ppm", 1);
    note($sformatf("largest wavelength difference %0.0f fm", worst_wavelength_error));
    read_status(status);
    if (status[ST_FIFO_OVERFLOW]) fail("FIFO overflow at 200 ppm");
    if (status[ST_OVERRUN]) fail("overrun at 200 ppm");
    spi_read(REG_DROP_COUNT, value);
    if (value[31:16] != 0) fail($sformatf("%0d sweeps dropped at 200 ppm", value[31:16]));
    if (fast) ppm_offsets();
    else fifo_overflow_drop();
  endtask

  // Overflow the input FIFO with a fast ADC clock while frame 0 is held. The sweep in capture
  // is dropped, and the next frame reports the overflow but no overrun. Frame 0 gives no
  // segment and no crossing, so that frame is empty and has no map.
  task automatic fifo_overflow_drop();
    localparam logic [7:0] EMPTY_FLAGS = 8'h65;
    real normal_ns;
    longint start_cycle;
    int first;
    int number;
    logic [31:0] status;
    logic [31:0] value;
    adc_hold(0);
    normal_ns = dco_period_ns;
    first = rx_frames;
    number = next_sweep();
    watchdog_ns = $realtime + 1.0e6;

    // Overflow for 100 frames, then let the FIFO drain
    dco_period_ns = 9.0;
    wait_frames_of_adc(100);
    dco_period_ns = normal_ns;
    wait_frames_of_adc(100);
    read_status(status);
    if (!status[ST_FIFO_OVERFLOW]) fail($sformatf("STATUS 0x%08h: no FIFO overflow with the ADC clock at 9 ns", status));

    // End the overflowed sweep, then a clean one
    hold_trigger();
    wait_frames_of_adc(1600);
    hold_trigger();
    start_cycle = clk_cycle;
    wait (rx_frames > first || clk_cycle > start_cycle + 20000);
    repeat (1000) @(posedge clk);

    // Check the frame of the clean sweep, the sticky flags and the drop count
    expect_frame_total(first, 1, "after a FIFO overflow");
    if (rx_frames > first && rx_header[first] != {8'(number), 8'h00, EMPTY_FLAGS})
      fail($sformatf("frame after a FIFO overflow: sweep %0d, %0d results, flags 0x%02h, expected sweep %0d, 0 results, flags 0x%02h",
                     rx_header[first][23:16], rx_header[first][15:8], rx_header[first][7:0], number, EMPTY_FLAGS));
    read_status(status);
    if (!status[ST_FIFO_OVERFLOW] || status[ST_OVERRUN])
      fail($sformatf("STATUS 0x%08h after a FIFO overflow: fifo_overflow %0d, overrun %0d, expected 1 and 0",
                     status, status[ST_FIFO_OVERFLOW], status[ST_OVERRUN]));
    spi_read(REG_DROP_COUNT, value);
    if (value[31:16] != 16'd1) fail($sformatf("DROP_COUNT dropped sweeps %0d after a FIFO overflow, expected 1", value[31:16]));
    note("sweep dropped on a FIFO overflow");
  endtask

  // Sweep the delay from reset release to the first trigger over a whole sweep period, scaled in
  // time. At 1700 ppm and sweeps of 750 frames the FIFO gains the same ten words a sweep as at
  // 200 ppm and 6,250 frames. Frame 0 is held and the triggers come between plays.
  task automatic ppm_offsets();
    localparam int SWEEP_FRAMES = 750;
    localparam int STEPS = 8;
    int offset;
    logic [31:0] status;
    adc_hold(0);
    dco_period_ns = 9.983;
    watchdog_ns = $realtime + 4.0e6;
    for (int step = 0; step < STEPS; step++) begin
      offset = SWEEP_FRAMES * step / STEPS;
      chip_reset(16);
      wait_frames_of_adc(offset);
      hold_trigger();
      for (int k = 0; k < 2; k++) begin
        wait_frames_of_adc(SWEEP_FRAMES - 1);
        hold_trigger();
      end
      wait_frames_of_adc(40);
      read_status(status);
      if (status[ST_FIFO_OVERFLOW])
        fail($sformatf("FIFO overflow with the first trigger %0d frames after the reset", offset));
      else
        note($sformatf("no FIFO overflow with the first trigger %0d frames after the reset", offset));
    end
    dco_period_ns = 9.998;
  endtask

  // ADC clock far off frequency
  // Compare frame rx with frame f of the case within tolerance, against the given sweep flags
  function automatic int check_frame_flags(input int f, input int rx, input logic [7:0] flags, input int sweep_offset);
    logic [7:0] case_flags;
    int errors;
    case_flags = case_expect[frame_word[f]][7:0];
    case_expect[frame_word[f]][7:0] = flags;
    errors = compare_frame(f, rx, 1, sweep_offset);
    case_expect[frame_word[f]][7:0] = case_flags;
    return errors;
  endfunction

  // Start the case from a chip reset with the configuration written at the nominal ADC clock,
  // then play it with adc_dco at the given period
  task automatic start_case_at(input string name, input real period_ns);
    load_case(name);
    adc_hold(0);
    chip_reset(20);
    repeat (10) @(posedge clk);
    write_case_regs();
    wait_frames_of_adc(64);
    dco_period_ns = period_ns;
    note($sformatf("adc_dco period %0.3f ns from the stream start", dco_period_ns));
    play_rx_first = rx_frames;
    adc_play();
  endtask

  // A 1% fast ADC clock overflows the input FIFO in the first sweep, which is dropped. The
  // clock returns to 100 MHz once that sweep has ended, and the next sweep start drains
  // the FIFO, so the two sweeps after it are processed.
  task automatic run_ppm_overrun();
    logic [31:0] status;
    logic [31:0] value;
    int errors;
    watchdog_ns = 3.0e6;
    start_case_at("ppm", 9.9);
    wait (adc_trig_seen >= 2);
    dco_period_ns = 10.0;
    note("adc_dco back at 10.000 ns after the first sweep");
    wait_case_frames(frame_total - 1, 30000);

    // The overflowed sweep sends no frame, and the next frame reports it
    expect_frame_total(play_rx_first, frame_total - 1, "after a FIFO overflow at +1%");
    errors = 0;
    if (rx_frames > play_rx_first) errors += check_frame_flags(1, play_rx_first, 8'h1 << FF_FIFO_ERROR, -1);
    if (rx_frames > play_rx_first + 1) errors += check_frame_flags(2, play_rx_first + 1, 8'h00, -1);
    if (errors == 0) note("the two sweeps after the overflowed one match the model within tolerance");

    // Frame k of the play is sweep k + 1, ended by trigger k + 2
    for (int k = 0; k < frame_total - 1 && play_rx_first + k < rx_frames; k++)
      if (rx_last_cycle[play_rx_first + k] - trig_cycle[k + 2] > LATENCY_BOUND)
        fail($sformatf("frame %0d latency %0d cycles, bound %0d", k, rx_last_cycle[play_rx_first + k] - trig_cycle[k + 2], LATENCY_BOUND));

    // Flags and counters of one dropped sweep
    read_status(status);
    if (!status[ST_FIFO_OVERFLOW]) fail($sformatf("STATUS 0x%08h: fifo_overflow not set at +1%%", status));
    if (status[ST_OVERRUN]) fail($sformatf("STATUS 0x%08h: overrun set by a FIFO overflow", status));
    spi_read(REG_DROP_COUNT, value);
    if (value[31:16] != 16'd1) fail($sformatf("DROP_COUNT dropped sweeps %0d, expected 1", value[31:16]));
    spi_read(REG_SWEEP_COUNT, value);
    if (value != frame_total - 1) fail($sformatf("SWEEP_COUNT %0d, expected %0d", value, frame_total - 1));
    note($sformatf("overflowed sweep dropped, STATUS 0x%08h", status));

    // Recover the flag: clear it, and an ADC-side reset empties the FIFO
    spi_write(REG_STATUS, 32'h1 << ST_FIFO_OVERFLOW);
    write_ctrl(case_ctrl | (32'h1 << CTRL_ADC_RESET));
    write_ctrl(case_ctrl);
    read_status(status);
    if (status[ST_FIFO_OVERFLOW]) fail($sformatf("STATUS 0x%08h: fifo_overflow not cleared", status));
    replay_first(64, 1, next_sweep(), "after a FIFO overflow and an ADC-side reset");
  endtask

  // A 1% slow ADC clock leaves the FIFO empty between words. Every frame is exact.
  task automatic run_ppm_underrun();
    dco_period_ns = 10.1;
    note($sformatf("adc_dco period %0.3f ns", dco_period_ns));
    run_case("ppm", 0);
    check_latency("ppm_underrun");
    check_case_status(0);
  endtask

  // Bursts of adc_dco at 6.7 ns, 1.5 times clk, fill the input FIFO just after a marker, while
  // it still holds the last words of the sweep before. That sweep lost nothing and is sent
  // whole, and the burst's sweep is dropped. Each step starts from an ADC-side reset, one word
  // further on, so that the bursts fill the FIFO at different entries.
  task automatic run_ppm_burst();
    localparam int STEPS = 16;
    localparam logic [7:0] EMPTY_FLAGS = 8'h61;
    logic [31:0] status;
    logic [31:0] value;
    logic [7:0]  flags;
    int first;
    int number;
    longint start_cycle;
    load_case("ppm");
    watchdog_ns = 3.0e6;
    adc_hold(0);
    chip_reset(20);
    repeat (10) @(posedge clk);
    write_case_regs();
    wait_frames_of_adc(64);
    first = rx_frames;
    number = 0;
    for (int step = 0; step < STEPS; step++) begin
      // Empty the FIFO and start a sweep of the held frame
      write_ctrl(case_ctrl | (32'h1 << CTRL_ADC_RESET));
      write_ctrl(case_ctrl);
      wait_frames_of_adc(4);
      hold_trigger();
      wait_frames_of_adc(20 + step / 8);
      wait (adc_slot == step % 8);

      // Burst from two frames before the marker that ends the sweep
      dco_period_ns = 6.7;
      wait_frames_of_adc(2);
      hold_trigger();
      wait_frames_of_adc(12);
      dco_period_ns = 10.0;

      // The sweep before the burst is sent whole, then the burst's sweep ends
      start_cycle = clk_cycle;
      wait (rx_frames > first + step || clk_cycle > start_cycle + 5000);
      flags = (step == 0) ? EMPTY_FLAGS : (EMPTY_FLAGS | (8'h1 << FF_FIFO_ERROR));
      if (rx_frames != first + step + 1)
        fail($sformatf("burst %0d: %0d frames, expected %0d", step, rx_frames - first, step + 1));
      else if (rx_header[first + step] != {8'(number), 8'h00, flags})
        fail($sformatf("burst %0d: frame of the sweep before it has sweep %0d, %0d results, flags 0x%02h, expected sweep %0d, 0 results, flags 0x%02h",
                       step, rx_header[first + step][23:16], rx_header[first + step][15:8], rx_header[first + step][7:0], number, flags));
      number++;
      hold_trigger();
      wait_frames_of_adc(40);
    end
    note($sformatf("%0d bursts done", STEPS));

    // Every burst dropped its sweep
    repeat (2000) @(posedge clk);
    expect_frame_total(first, STEPS, "bursts");
    read_status(status);
    if (!status[ST_FIFO_OVERFLOW] || status[ST_OVERRUN])
      fail($sformatf("STATUS 0x%08h after the bursts: fifo_overflow %0d, overrun %0d, expected 1 and 0",
                     status, status[ST_FIFO_OVERFLOW], status[ST_OVERRUN]));
    spi_read(REG_DROP_COUNT, value);
    if (value[31:16] != 16'(STEPS)) fail($sformatf("DROP_COUNT dropped sweeps %0d after %0d bursts", value[31:16], STEPS));
  endtask

  // With adc_dco 2,000 ppm fast over the whole case, every sweep overflows the input FIFO.
  // Each overflow must drop its sweep, not only the first after a reset, so none may be sent.
  task automatic run_ppm_overrun_sustained();
    logic [31:0] status;
    logic [31:0] value;
    int sent;
    int errors;
    watchdog_ns = 3.0e6;
    start_case_at("ppm", 9.98);
    wait_case_frames(0, 30000);

    // Every sweep lost words: no frame, every sweep counted
    sent = rx_frames - play_rx_first;
    if (sent != 0) fail($sformatf("%0d frames sent from sweeps that lost FIFO words, expected none", sent));
    for (int k = 0; k < sent && k < frame_total; k++) begin
      errors = check_frame_flags(k + frame_total - sent, play_rx_first + k, rx_header[play_rx_first + k][7:0], -(frame_total - sent));
      note($sformatf("frame %0d: %0d differences from the model, largest wavelength difference %0.0f fm",
                     play_rx_first + k, errors, worst_wavelength_error));
    end
    read_status(status);
    if (!status[ST_FIFO_OVERFLOW]) fail($sformatf("STATUS 0x%08h: fifo_overflow not set at +2000 ppm", status));
    spi_read(REG_DROP_COUNT, value);
    if (int'(value[31:16]) != trig_count - 1)
      fail($sformatf("DROP_COUNT dropped sweeps %0d, expected %0d", value[31:16], trig_count - 1));
    note($sformatf("%0d sweeps dropped, STATUS 0x%08h", value[31:16], status));
    spi_read(REG_SWEEP_COUNT, value);
    if (value != 0) fail($sformatf("SWEEP_COUNT %0d, expected 0", value));
  endtask

  // Two triggers one frame apart
  // Sweeps 0 and 2 of the case are handed off with a segment cut by the sweep end on every
  // fiber, and the next trigger rises one frame later, which drops its one-frame sweep. Sweeps
  // 1 and 3 end with the same cut segments and a normal gap. Every frame must match the model
  // exactly, the partial last word of each cut segment included.
  localparam int CUT_DEPTH = 64;

  logic [27:0] cut_segments [CUT_DEPTH];
  int          cut_count;

  task automatic load_cut_segments();
    for (int i = 0; i < CUT_DEPTH; i++) cut_segments[i] = '1;
    $readmemh({CASE_ROOT, case_name, "/cut.hex"}, cut_segments);
    cut_count = 0;
    while (cut_count < CUT_DEPTH && cut_segments[cut_count] != '1) cut_count++;
    if (cut_count == 0) fail($sformatf("case %s lists no cut segment", case_name));
  endtask

  // Result word of one slot and index in expected frame f, or in received frame rx
  function automatic logic [63:0] expected_result(input int f, input int slot, input int index);
    logic [63:0] word;
    for (int i = 0; i < int'(case_expect[frame_word[f]][15:8]); i++) begin
      word = expected_word(f, i);
      if (int'(word[52:50]) == slot && int'(word[49:46]) == index) return word;
    end
    return '1;
  endfunction

  function automatic logic [63:0] received_result(input int rx, input int slot, input int index);
    logic [63:0] word;
    for (int i = 0; i < int'(rx_header[rx][15:8]); i++) begin
      word = rx_words[rx_base[rx] + i];
      if (int'(word[52:50]) == slot && int'(word[49:46]) == index) return word;
    end
    return '1;
  endfunction

  // Check the result of every cut segment of frame f and count those with a tail word
  function automatic int check_cut_frame(input int f, output int tails);
    logic [27:0] entry;
    logic [63:0] want;
    logic [63:0] got;
    int length;
    int exact;
    int window;
    int cuts;
    int sweep;
    string where;
    sweep = int'(case_expect[frame_word[f]][23:16]);
    tails = 0;
    exact = 0;
    window = 0;
    cuts = 0;
    for (int i = 0; i < cut_count; i++) begin
      entry = cut_segments[i];
      if (int'(entry[23:16]) != sweep) continue;
      cuts++;
      window = int'(entry[24]);
      length = int'(entry[7:0]);
      if (length % 4 == 0) continue;
      tails++;
      want = expected_result(f, int'(entry[15:12]), int'(entry[11:8]));
      got = (play_rx_first + f < rx_frames) ? received_result(play_rx_first + f, int'(entry[15:12]), int'(entry[11:8])) : '1;
      if (got == want) begin
        exact++;
      end else begin
        fail($sformatf("sweep %0d slot %0d index %0d, cut after %0d samples with %0d in its tail word: result %016h (amplitude %0d), expected %016h (amplitude %0d)",
                       sweep, entry[15:12], entry[11:8], length, length % 4, got, got[45:32], want, want[45:32]));
      end
    end
    where = window ? "trigger one frame after its hand-off" : "normal gap after its hand-off";
    note($sformatf("sweep %0d, %s: %0d cut segments, %0d with a tail word, %0d of those results exact",
                   sweep, where, cuts, tails, exact));
    return window;
  endfunction

  task automatic run_trig_double();
    int tails;
    int window_tails;
    int normal_tails;
    load_case("trig_double");
    load_cut_segments();

    // Raise each trigger for four samples: 40 ns high and 40 ns low between the two rises, above
    // the interface's 30 ns minimum
    adc_trig_width = 4;
    restart_case();
    watchdog_ns = $realtime + case_time_ns(40000);
    for (int k = 1; k < trig_count; k++) begin
      wait (adc_trig_seen > k);
      if (case_trig[k] - case_trig[k - 1] == 8)
        note($sformatf("trigger %0d rises %0d cycles after trigger %0d", k, trig_cycle[k] - trig_cycle[k - 1], k - 1));
    end
    wait_case_frames(frame_total, 30000);
    adc_trig_width = 8;

    // Every frame against the model, then the cut segments sweep by sweep
    void'(check_frames(0, frame_total, play_rx_first, 0, 0, "trig_double"));
    expect_frame_total(play_rx_first, frame_total, "trig_double");
    window_tails = 0;
    normal_tails = 0;
    for (int f = 0; f < frame_total; f++) begin
      if (check_cut_frame(f, tails)) window_tails += tails;
      else normal_tails += tails;
    end
    note($sformatf("cut segments with a tail word: %0d before a one-frame trigger, %0d after a normal gap",
                   window_tails, normal_tails));
    if (window_tails == 0) fail("no cut segment with a tail word before a one-frame trigger");
    check_case_status(0);
  endtask

  // Gas-line matching
  task automatic run_gas();
    run_case("extra_dip", 0);
    check_case_status(0);
    run_case("missing_line", 0);
    check_case_status(0);
  endtask

  // Chip reset released part way through a sweep
  task automatic run_mid_reset();
    int release_index;
    start_case("mid_reset");
    watchdog_ns = $realtime + case_time_ns(60000);

    // Release at sample 3000 of the second sweep
    release_index = int'(case_trig[1]) + 5 + 8 * 3000;
    wait_sample(release_index - 8 * 4);
    rst_n = 1'b0;
    rx_flush();
    wait_sample(release_index);
    #1;
    rst_n = 1'b1;
    note($sformatf("chip reset released at stream sample %0d", release_index));
    write_case_regs();
    wait_case_frames(frame_total, 30000);

    // The sweep before the reset is exact, the one after the next trigger within tolerance
    void'(check_frames(0, 1, play_rx_first, 0, 0, "sweep before the reset"));
    void'(check_frames(1, frame_total - 1, play_rx_first + 1, 1, 0, "sweeps after the reset"));
    expect_frame_total(play_rx_first, frame_total, "mid_reset");

    mid_datapath_reset();
  endtask

  // Datapath reset by a CTRL write while a sweep is captured. Its countdown must run out, so
  // that the sweeps after the next trigger are processed. They are compared within tolerance,
  // as after the chip reset above: the model restarts the front end at a frame, not in the
  // cycle of the release, and the wavelengths differ from it by up to 100 fm. The write starts
  // 56 frames ahead of the case's reset point, so that the reset is released there: about 51
  // frames of SPI frame and 3 frames through the register file and the synchronizer.
  task automatic mid_datapath_reset();
    logic [31:0] reset_index [2];
    reset_index[0] = '1;
    start_case("dp_reset");
    watchdog_ns = $realtime + case_time_ns(40000);
    $readmemh({CASE_ROOT, case_name, "/reset.hex"}, reset_index);
    if (reset_index[0] === '1) begin
      fail("case dp_reset: reset.hex is missing");
      return;
    end
    wait_sample(int'(reset_index[0]) - 8 * 56);
    write_ctrl(case_ctrl | (32'h1 << CTRL_DP_RESET));
    note($sformatf("datapath reset written at stream sample %0d, case reset point %0d", adc_index, reset_index[0]));
    expect_reg(REG_CTRL, 32'hF, case_ctrl, "CTRL after a datapath reset");
    wait_case_frames(frame_total, 30000);
    worst_wavelength_error = 0.0;
    void'(check_frames(0, frame_total, play_rx_first, 1, 0, "sweeps after a datapath reset"));
    note($sformatf("largest wavelength difference %0.0f fm", worst_wavelength_error));
    expect_frame_total(play_rx_first, frame_total, "dp_reset");
    check_model_status();
  endtask

  // BIST start during processing
  task automatic run_bist_busy();
    logic [31:0] status;
    logic [31:0] value;
    longint landing;
    int polls;
    start_case("workload");
    watchdog_ns = $realtime + case_time_ns(40000);
    wait (adc_trig_seen >= 2);
    // land the last SCLK edge of the write about 1,000 cycles after the trigger
    wait (clk_cycle >= trig_cycle[1] + 1000 - 396);
    spi_write(REG_CTRL, 32'h1 << CTRL_BIST_START);
    landing = spi_last_edge_cycle - trig_cycle[1];
    note($sformatf("disable and BIST start %0d cycles after the trigger", landing));
    read_status(status);
    if (!status[ST_BIST_REFUSED]) fail($sformatf("STATUS 0x%08h: BIST start during processing not refused", status));
    if (status[ST_BIST_BUSY]) fail("BIST started during processing");
    wait (rx_frames > play_rx_first || clk_cycle > trig_cycle[1] + 20000);
    repeat (200) @(posedge clk);
    void'(check_frames(0, 1, play_rx_first, 0, 0, "sweep under a refused BIST start"));
    expect_reg(REG_BIST_RESULT, '1, 32'h0, "BIST_RESULT after a refused start");

    // Idle now, so a start is taken
    spi_write(REG_STATUS, 32'h1 << ST_BIST_REFUSED);
    spi_write(REG_CTRL, 32'h1 << CTRL_BIST_START);
    polls = 0;
    do begin
      repeat (500) @(posedge clk);
      read_status(status);
      polls++;
    end while (!status[ST_BIST_DONE] && polls < 80);
    if (status[ST_BIST_REFUSED]) fail("BIST start refused with the datapath idle");
    expect_reg(REG_BIST_RESULT, 32'h0001_7F7F, 32'h0001_007F, "BIST after processing");
    note($sformatf("BIST taken once the datapath was idle, done after %0d polls", polls));
    if (rx_frames != play_rx_first + 1) fail("frames sent while disabled");
  endtask

  // Sweeps at the edges of fitting, mapping and evaluation
  task automatic run_edges();
    logic [31:0] status;
    logic [31:0] value;
    longint trailer_cycle;
    longint landing;

    // Saturated map coefficients and wavelengths
    run_case("steep", 0);
    check_case_status(0);

    // Leave primed zero baselines behind with a dark ADC, which the chip reset must clear
    adc_dark = 1;
    chip_reset(20);
    write_ctrl(32'h1);
    wait_frames_of_adc(16);
    adc_dark = 0;
    start_case("edges");
    watchdog_ns = $realtime + case_time_ns(80000);
    if (trig_count - 1 != frame_total) fail("edges: every sweep after the first trigger must be processed");

    watch_last_flags();

    // Disable once the last sweep is handed over, hold a BIST start before its last SCLK edge
    // and give that edge on the last byte of the last frame. Processing is over with that byte,
    // so the start must be taken.
    wait (rx_frames >= play_rx_first + frame_total - 1);
    write_ctrl(32'h0);
    if (rx_frames != play_rx_first + frame_total - 1) fail("edges: last frame sent before the BIST start was ready");
    spi_hold_last = 1;
    fork
      spi_write(REG_CTRL, 32'h1 << CTRL_BIST_START);
      begin
        wait (rx_frames >= play_rx_first + frame_total);
        trailer_cycle = clk_cycle;
        spi_hold_last = 0;
      end
    join
    landing = spi_last_edge_cycle - trailer_cycle;
    note($sformatf("BIST start %0d cycles after the last byte of the last frame", landing));
    read_status(status);
    if (status[ST_BIST_REFUSED] || !status[ST_BIST_BUSY])
      fail($sformatf("STATUS 0x%08h: BIST start right after the last frame not taken", status));

    repeat (2000) @(posedge clk);
    void'(check_frames(0, frame_total, play_rx_first, 0, 0, "edges"));
    expect_frame_total(play_rx_first, frame_total, "edges");
    check_latency("edges");

    // Counters and sticky flags of the case while BIST runs
    spi_read(REG_SWEEP_COUNT, value);
    if (value != frame_total) fail($sformatf("SWEEP_COUNT %0d, expected %0d", value, frame_total));
    expect_reg(REG_DROP_COUNT, '1, 32'h0, "DROP_COUNT after the edges case");
    read_status(status);
    if ((status & 32'h0F0) != (expected_sticky() & 32'h0F0))
      fail($sformatf("STATUS 0x%08h: sticky flags 0x%03h, expected 0x%03h", status, status & 32'h0F0, expected_sticky() & 32'h0F0));
    if (!status[ST_FRAME_SENT] || status[ST_SWEEP_BUSY] || !status[ST_BIST_BUSY])
      fail($sformatf("STATUS 0x%08h after the last frame with BIST running", status));
  endtask

  // Fault cases
  task automatic run_limits();
    logic [63:0] rx;
    int cut;
    start_case("limits");
    watchdog_ns = $realtime + case_time_ns(40000);

    // Cut writes to THRESH0 during traffic. One that landed would change every fiber-0 result.
    for (int k = 0; k < 6; k++) begin
      wait_sample(int'(case_trig[0]) + (k + 1) * sample_count / 8);
      cut = (k % 3 == 0) ? 39 : (k % 3 == 1) ? 20 : 7;
      spi_frame(cut, {1'b0, REG_THRESH0, 32'h0000_0001, 24'h0}, spi_launch_ns, rx);
    end
    note("frames cut short during traffic");
    wait_case_frames(frame_total, 30000);
    void'(check_frames(0, frame_total, play_rx_first, 0, 0, "limits"));
    check_case_status(0);
  endtask

  task automatic run_faded();
    logic [63:0] word;
    int flagged;
    run_case("faded", 0);
    flagged = 0;
    for (int f = 0; f < frame_total && play_rx_first + f < rx_frames; f++) begin
      if (!case_expect[frame_word[f]][FF_COUNT_MISMATCH]) continue;
      flagged++;
      if (!rx_header[play_rx_first + f][FF_COUNT_MISMATCH]) fail($sformatf("frame %0d: count mismatch flag not set", f));
      for (int r = 0; r < int'(rx_header[play_rx_first + f][15:8]); r++) begin
        word = rx_words[rx_base[play_rx_first + f] + r];
        if (word[52:50] == 3'd0 && !word[55]) fail($sformatf("frame %0d: fiber 0 result without count_mismatch", f));
        if (word[52:50] != 3'd0 && word[55]) fail($sformatf("frame %0d: fiber %0d result with count_mismatch", f, word[52:50]));
      end
    end
    if (flagged == 0) fail("faded case has no sweep with a count mismatch");
    check_case_status(0);
  endtask

  // Resets
  // Every step starts from traffic left by the step before, so each recovery check is also
  // the traffic that the next reset cuts into.
  localparam int RESET_PREROLL = 800;

  function automatic int random_range(input int low, input int high);
    if (high <= low) return low;
    return low + int'($urandom() % 32'(high - low));
  endfunction

  // Configuration of the case for one register, else its reset value
  function automatic logic [31:0] case_value(input logic [6:0] address);
    for (int i = 0; i < reg_count - 1; i++)
      if (case_regs[i][38:32] == address) return case_regs[i][31:0];
    return reset_value(address);
  endfunction

  // Random values in some RW registers
  task automatic random_registers(input int count, output logic [6:0] touched [8]);
    logic [31:0] mask;
    for (int k = 0; k < count && k < 8; k++) begin
      touched[k] = rw_address(random_range(0, RW_COUNT));
      spi_random_field(touched[k], mask);
      spi_write(touched[k], $urandom() & mask);
    end
  endtask

  task automatic restore_registers(input int count, input logic [6:0] touched [8]);
    for (int k = 0; k < count && k < 8; k++) spi_write(touched[k], case_value(touched[k]));
  endtask

  // Random point in the second sweep of the replay, after its first frame has been checked
  task automatic wait_capture_point();
    int low;
    int high;
    low = int'(case_trig[1]) + 8 * 1000;
    high = int'(case_trig[2]) - 8 * 300;
    if (adc_state == ADC_PLAY && adc_index > low) low = adc_index + 8;
    wait_sample(random_range(low, high));
  endtask

  // Sweep number that follows the last frame received
  function automatic int next_sweep();
    if (rx_frames == 0) return 0;
    return int'(rx_header[rx_frames - 1][23:16]) + 1;
  endfunction

  task automatic write_ctrl(input logic [31:0] value);
    spi_write(REG_CTRL, value);
  endtask

  // Chip reset from random registers and stream position, at its minimum length
  task automatic reset_chip_random();
    logic [6:0] touched [8];
    logic [31:0] mask;
    random_registers(5, touched);
    wait_capture_point();
    note($sformatf("chip reset at stream sample %0d", adc_index));
    rst_n = 1'b0;
    rx_flush();
    adc_hold_request_base = 0;
    adc_hold_request = 1;
    release_after(16);

    // Access in the first cycle after the reset with an SPI frame and a trigger
    adc_trig_request = 1;
    spi_random_field(touched[0], mask);
    expect_reg(touched[0], mask, reset_value(touched[0]), "first read after chip reset");
    for (int k = 1; k < 5; k++) begin
      spi_random_field(touched[k], mask);
      expect_reg(touched[k], mask, reset_value(touched[k]), "register after chip reset");
    end
    expect_reg(REG_CTRL, 32'hF, 32'h0, "CTRL after chip reset");
    expect_reg(REG_SWEEP_COUNT, '1, 32'h0, "SWEEP_COUNT after chip reset");
    expect_reg(REG_STATUS, 32'hFFF, 32'h0, "STATUS after chip reset");

    // Frames cut short during the recovery must not land
    write_case_regs();
    fork
      replay_first(64, 0, 0, "after chip reset");
      spi_cut_frames();
    join
  endtask

  // Cut SPI frames in mid-traffic. Each cut write would upset the results if it landed.
  task automatic spi_cut_frames();
    logic [63:0] rx;
    int clocks;
    for (int k = 0; k < 4; k++) begin
      wait_sample(int'(case_trig[0]) + 8 * random_range(200 + 1400 * k, 1400 * (k + 1)));
      clocks = (k == 0) ? 39 : random_range(1, 39);
      if (k % 2 == 0)
        spi_frame(clocks, {1'b0, REG_CTRL, 32'h0000_0002, 24'h0}, spi_launch_ns, rx);
      else
        spi_frame(clocks, {1'b0, REG_THRESH0 + 7'(k), 32'h0000_0010, 24'h0}, spi_launch_ns, rx);
      spi_write(REG_IRQ_MASK, 32'h0);
    end
    note("SPI frames cut during traffic");
  endtask

  // ADC-side reset while the sweep of the last play is processed. Its frame must still be sent,
  // and it is checked as the recovery of that play.
  task automatic reset_adc_processing(input bit tolerant, input string what);
    int offset;
    wait (adc_trig_seen >= 2);
    offset = random_range(200, 3000);
    wait (clk_cycle >= trig_cycle[1] + offset - 400);
    write_ctrl(case_ctrl | (32'h1 << CTRL_ADC_RESET));
    note($sformatf("ADC-side reset %0d cycles after a trigger", spi_last_edge_cycle - trig_cycle[1]));
    write_ctrl(case_ctrl);
    replay_check(tolerant, 0, what);
    replay_first(RESET_PREROLL, 1, next_sweep(), "after ADC-side reset");
  endtask

  // Datapath reset from random registers while the first frame of the play is sent
  task automatic reset_datapath_framing();
    logic [6:0] touched [8];
    wait (adc_trig_seen >= 2);
    random_registers(4, touched);
    wait (rx_busy || clk_cycle > trig_cycle[1] + 20000);
    repeat (random_range(0, 150)) @(posedge clk);
    note($sformatf("datapath reset %0d cycles after a trigger, frame %s", clk_cycle - trig_cycle[1],
                   rx_busy ? "in progress" : "not started"));
    write_ctrl(case_ctrl | (32'h1 << CTRL_DP_RESET));

    // The next frame starts while the datapath is in reset and must land
    restore_registers(4, touched);
    rx_flush();
    expect_reg(REG_CTRL, 32'hF, case_ctrl, "CTRL after a datapath reset");
    replay_start(RESET_PREROLL);
  endtask

  // Apply all resets at once. The datapath and ADC-side resets are set, then the chip reset cuts
  // an SPI frame.
  task automatic reset_all_random();
    logic [6:0] touched [8];
    logic [63:0] rx;
    random_registers(3, touched);
    wait_capture_point();
    note($sformatf("all resets at stream sample %0d", adc_index));
    write_ctrl(case_ctrl | (32'h1 << CTRL_DP_RESET) | (32'h1 << CTRL_ADC_RESET));
    fork
      spi_frame(24, {1'b0, REG_NU_STEP, 32'h0000_0001, 24'h0}, spi_launch_ns, rx);
      begin
        #(spi_setup_ns + 1000.0);
        rst_n = 1'b0;
        rx_flush();
        adc_hold_request_base = 0;
        adc_hold_request = 1;
        release_after(16);
      end
    join
    adc_trig_request = 1;
    expect_reg(REG_CTRL, 32'hF, 32'h0, "CTRL after all resets");
    expect_reg(REG_NU_STEP, 32'hF_FFFF, 32'h0, "NU_STEP after all resets");
    write_case_regs();
    replay_first(64, 0, 0, "after all resets");
  endtask

  // Chip reset edge swept over the crossing of an SPI write
  task automatic sweep_chip_reset_spi();
    logic [31:0] data;
    for (int step = 0; step < 12; step++) begin
      data = $urandom() & 32'h0FFF_FFFF;
      fork
        spi_write(REG_NU_START, data);
        begin
          @(spi_last_edge);
          #(4.0 * step + 0.5);
          rst_n = 1'b0;
        end
      join
      release_after(16);
      expect_reg(REG_NU_START, 32'h0FFF_FFFF, 32'h0, $sformatf("write cut by a chip reset %0.1f ns after its last edge", 4.0 * step + 0.5));
      spi_write(REG_NU_START, ~data & 32'h0FFF_FFFF);
      expect_reg(REG_NU_START, 32'h0FFF_FFFF, ~data, "write after a chip reset");
    end
    note("chip reset swept over an SPI write crossing");
  endtask

  // Chip reset edge swept over the crossing of the word that carries a marker
  task automatic sweep_chip_reset_fifo();
    realtime target;
    logic [31:0] status;
    int raises;
    int first;
    adc_hold(0);
    first = rx_frames;
    for (int step = 0; step < 24; step++) begin
      // Capture of the marker's slot 0 comes five and a half DCO periods after the raise
      raises = adc_raises + 1;
      adc_trig_request = 1;
      wait (adc_raises >= raises);
      target = adc_raise_time + 5.5 * dco_period_ns - 20.0 + 2.5 * step;
      #(target - $realtime);
      rst_n = 1'b0;
      release_after(16);
      repeat (8) @(posedge clk);
    end
    if (rx_frames != first) fail("frames sent with the datapath disabled");
    read_status(status);
    if (status[ST_FIFO_OVERFLOW]) fail("FIFO overflow after chip resets across a word transfer");
    note("chip reset swept over a FIFO word transfer");
    write_case_regs();
    replay_first(64, 0, 0, "after chip resets across a word transfer");
  endtask

  // Write CTRL so that its last SCLK edge lands at an offset from the capture edge of a marker
  // word, with the trigger raised between plays to meet it
  task automatic write_at_marker(input logic [31:0] value, input real offset_ns);
    realtime now;
    realtime capture;
    realtime start;
    real frame_ns;
    real duration_ns;
    frame_ns = 8.0 * dco_period_ns;
    duration_ns = spi_setup_ns + 39.0 * 2.0 * spi_half_ns;

    // Slot 0 was just launched, its capture edge is half a period on
    wait (adc_state == ADC_HOLD && adc_slot == 1);
    now = $realtime;
    capture = now + dco_period_ns / 2.0;
    while (capture + offset_ns - duration_ns < now + spi_gap_ns + 200.0) capture += frame_ns;
    start = capture + offset_ns - duration_ns;
    fork
      begin
        #(start - $realtime);
        spi_write(REG_CTRL, value);
      end
      begin
        #(capture - frame_ns - 30.0 - $realtime);
        adc_trig_request = 1;
      end
    join
  endtask

  // ADC-side reset swept over the crossing of a marker word. Each marker follows a reset (or
  // the enable edge), so it may only start a sweep and no frame is sent.
  task automatic sweep_adc_reset_fifo();
    int first;
    logic [31:0] status;
    adc_hold(0);
    write_ctrl(32'h0);
    write_ctrl(case_ctrl);
    first = rx_frames;
    rx_quiet = 1;
    for (int step = 0; step < 14; step++) begin
      write_at_marker(case_ctrl | (32'h1 << CTRL_ADC_RESET), -60.0 + 7.5 * step);
      write_ctrl(case_ctrl);
    end
    repeat (20000) @(posedge clk);
    rx_flush();
    rx_quiet = 0;
    if (rx_frames != first)
      fail($sformatf("%0d frames sent while every marker followed an ADC-side reset", rx_frames - first));
    note("ADC-side reset swept over a FIFO word transfer");
    read_status(status);
    if (status[ST_FIFO_OVERFLOW]) fail("FIFO overflow after ADC-side resets across a word transfer");
  endtask

  // Datapath reset swept over the arrival of a marker word, where no marker may end a sweep
  task automatic sweep_datapath_reset_marker();
    int first;
    int flushed;
    adc_hold(0);
    write_ctrl(case_ctrl | (32'h1 << CTRL_DP_RESET));
    repeat (60) @(posedge clk);
    rx_flush();
    first = rx_frames;
    flushed = rx_flushed;
    rx_quiet = 1;
    for (int step = 0; step < 12; step++) begin
      write_at_marker(case_ctrl | (32'h1 << CTRL_DP_RESET), -40.0 + 7.5 * step);
      repeat (60) @(posedge clk);
      rx_flush();
    end
    repeat (20000) @(posedge clk);
    rx_flush();
    rx_quiet = 0;
    if (rx_frames != first || rx_flushed != flushed)
      fail($sformatf("%0d frames and %0d partial frames sent while every marker followed a datapath reset",
                     rx_frames - first, rx_flushed - flushed));
    note("datapath reset swept over a marker word");

    // Datapath and ADC-side resets together, then the recovery of the three sweeps
    write_ctrl(case_ctrl | (32'h1 << CTRL_DP_RESET) | (32'h1 << CTRL_ADC_RESET));
    write_ctrl(case_ctrl);
    rx_flush();
    replay_first(RESET_PREROLL, 1, 0, "after ADC-side and datapath resets across a marker word");
  endtask

  task automatic run_resets();
    load_case("short");
    watchdog_ns = 1.0e7;
    void'($urandom(seed));

    // Traffic to start from
    restart_case();

    reset_datapath_framing();
    reset_adc_processing(1, "after datapath reset during framing");
    reset_chip_random();
    reset_all_random();
    sweep_chip_reset_spi();
    sweep_chip_reset_fifo();
    sweep_adc_reset_fifo();
    sweep_datapath_reset_marker();
  endtask
