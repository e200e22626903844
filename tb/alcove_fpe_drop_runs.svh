// alcove_fpe drop counter runs

  // Drop counts
  // The tallies count every drop that the bench caused since the last chip reset, so the
  // expected fields are the tallies stopped at 0xFFFF. A flood frame drops one segment on
  // each high fiber once the fiber holds its twelve segments, and a one-frame sweep is dropped
  // when its marker finds the processing side busy, as each received frame tells.
  localparam int DROP_LIMIT = 'hFFFF;

  // Flood frames of one sweep, inside its 8,191 samples after the wait for the frame before
  localparam int FLOOD_FRAMES = 7000;

  // Cycles from a flood sample's launch to the count, an upper bound
  localparam int DROP_LAG = 200;

  int segment_tally;
  int sweep_tally;
  int burst_dropped;

  function automatic int saturated(input int count);
    return count > DROP_LIMIT ? DROP_LIMIT : count;
  endfunction

  function automatic logic [31:0] drop_expected();
    return {16'(saturated(sweep_tally)), 16'(saturated(segment_tally))};
  endfunction

  task automatic check_drop_count(input string what);
    logic [31:0] value;
    spi_read(REG_DROP_COUNT, value);
    if (value != drop_expected())
      fail($sformatf("%s: DROP_COUNT 0x%08h, expected 0x%08h (%0d dropped segments, %0d dropped sweeps)",
                     what, value, drop_expected(), segment_tally, sweep_tally));
    else
      note($sformatf("%s: DROP_COUNT 0x%08h, cycle %0d", what, value, clk_cycle));
  endtask

  // Preload of the counter flops by name, for builds that define DROP_PRELOAD as the file
  // that names them in the RTL or in a netlist. On the RTL that file also counts the reads
  // that load in the cycle of an increment, and elsewhere the count is -1.
`ifdef DROP_PRELOAD
  `include `DROP_PRELOAD
`else
  task automatic preload_drop_count(input logic [15:0] segments, input logic [15:0] sweeps);
    fail($sformatf("+preload to 0x%04h and 0x%04h needs a bench built with DROP_PRELOAD", segments, sweeps));
  endtask

  task automatic increment_reads(output int segments, output int sweeps);
    segments = -1;
    sweeps = -1;
  endtask
`endif

  // Chip reset, ID, slow baselines and enable, then the marker that starts the first sweep
  task automatic drop_start();
    adc_hold(0);
    adc_levels = 1;
    adc_high_fibers = '0;
    adc_flood = 0;
    rx_store = 0;
    rx_quiet = 1;
    chip_reset(20);
    segment_tally = 0;
    sweep_tally = 0;
    repeat (10) @(posedge clk);
    expect_reg(REG_ID, '1, CHIP_ID, "ID after chip reset");

    // A baseline shift of 15 holds the fiber baselines near the low level through every flood
    spi_write(REG_BASE_SHIFT, 32'h8F);
    spi_write(REG_CTRL, 32'h1 << CTRL_ENABLE);
    level_frames('0, 16);
    drop_marker();
    repeat (200) @(posedge clk);
    check_drop_count("after chip reset");
  endtask

  // These runs poll at clk edges where a wait would do. Verilator inlines each task call, and
  // every inlined wait on a variable of its own adds a trigger that each evaluation tests, which
  // had halved the speed of every run of the bench.

  // Frames with the given fibers high and the others low
  task automatic level_frames(input logic [5:0] high, input int frames);
    int target;
    adc_high_fibers = high;
    target = adc_frames + frames;
    while (adc_frames < target) @(posedge clk);
  endtask

  // One marker between plays, as hold_trigger gives
  task automatic drop_marker();
    int target;
    target = adc_markers + 1;
    adc_trig_request = 1;
    while (adc_markers < target) @(posedge clk);
  endtask

  // Wait for the processing side to be idle and for the last frame to be received
  task automatic wait_idle(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    repeat (300) @(posedge clk);
    do begin
      read_status(status);
      polls++;
    end while (status[ST_SWEEP_BUSY] && polls < 100);
    if (status[ST_SWEEP_BUSY]) fail($sformatf("%s: sweep_busy still set after %0d reads of STATUS", what, polls));
    repeat (50) @(posedge clk);
    if (rx_busy) fail($sformatf("%s: frame still in progress with the processing side idle", what));
  endtask

  // One sweep of level frames: twelve segments on each fiber, then frames with the given fibers
  // high, each dropping one segment on every high fiber. The marker at its end hands the sweep
  // off, and its frame must arrive.
  task automatic flood_sweep(input int frames, input logic [5:0] high);
    int first;
    longint start;
    level_frames('0, 2);
    repeat (12) begin
      level_frames('1, 1);
      level_frames('0, 2);
    end
    adc_flood = 1;
    level_frames(high, frames);
    adc_flood = 0;
    level_frames('0, 2);
    segment_tally += frames * $countones(high);
    first = rx_frames;
    drop_marker();
    start = clk_cycle;
    while (rx_frames == first && clk_cycle < start + 30000) @(posedge clk);
    wait_idle("flood sweep");
    if (rx_frames != first + 1)
      fail($sformatf("flood sweep: %0d frames after its marker, expected 1", rx_frames - first));
  endtask

  // A trigger in each of the given number of frames. Every marker hands its one-frame sweep off
  // or, with the processing side busy, drops it.
  task automatic sweep_burst(input int count);
    int first;
    first = rx_frames;
    adc_burst_left = count;
    while (adc_burst_left > 0 || adc_burst_high) @(posedge clk);
    wait_idle("sweep burst");
    burst_dropped = count - (rx_frames - first);
    sweep_tally += burst_dropped;
    note($sformatf("%0d one-frame sweeps, %0d dropped, %0d sent", count, burst_dropped, rx_frames - first));
    if (burst_dropped <= 0) fail("a burst of one-frame sweeps dropped none");
  endtask

  // Real drops up to a tally, in flood sweeps of six fibers and the last frames on fewer
  task automatic segments_to(input int target);
    int frames;
    while (segment_tally < target) begin
      frames = (target - segment_tally) / 6;
      if (frames > FLOOD_FRAMES) frames = FLOOD_FRAMES;
      if (frames > 0) flood_sweep(frames, '1);
      else flood_sweep(target - segment_tally, 6'b000001);
    end
  endtask

  // A burst drops fewer sweeps than it has markers, since the first can find the processing
  // side idle, so bursts of the distance land within eight below the target
  task automatic sweeps_near(input int target);
    burst_dropped = 1;
    while (target - sweep_tally >= 8 && burst_dropped > 0) sweep_burst(target - sweep_tally);
  endtask

  task automatic sweeps_past(input int target);
    burst_dropped = 1;
    while (sweep_tally <= target && burst_dropped > 0) sweep_burst(target - sweep_tally < 8 ? 8 : target - sweep_tally + 1);
  endtask

  // Counts a few below 0xFFFF: preloaded with +preload, else reached with real events
  task automatic approach(input int segments, input int sweeps);
    if ($test$plusargs("preload")) begin
      @(negedge clk);
      preload_drop_count(16'(segments), 16'(sweeps));
      segment_tally = segments;
      sweep_tally = sweeps;
      note($sformatf("counters preloaded to %0d dropped segments and %0d dropped sweeps", segments, sweeps));
    end else begin
      note($sformatf("counting to %0d dropped segments and %0d dropped sweeps with real events", segments, sweeps));
      segments_to(segments);
      sweeps_near(sweeps);
    end
    check_drop_count("start");
  endtask

  function automatic real drop_watchdog_ns();
    return $test$plusargs("preload") ? 4.0e6 : 2.0e7;
  endfunction

  // Dropped segments saturate while the dropped sweeps go on counting
  task automatic run_drop_segments();
    logic [31:0] status;
    watchdog_ns = drop_watchdog_ns();
    drop_start();
    approach(DROP_LIMIT - 9, 291);
    flood_sweep(1, 6'b000001);
    check_drop_count("eight below the limit");
    flood_sweep(3, '1);
    check_drop_count("dropped segments past the limit");
    flood_sweep(40, '1);
    check_drop_count("240 more dropped segments");
    sweep_burst(12);
    check_drop_count("dropped sweeps with the segments saturated");
    read_status(status);
    if (!status[ST_SEGMENT_DROP]) fail($sformatf("STATUS 0x%08h: segment_drop not set", status));
  endtask

  // Dropped sweeps saturate while the dropped segments go on counting
  task automatic run_drop_sweeps();
    logic [31:0] status;
    watchdog_ns = drop_watchdog_ns();
    drop_start();
    approach(37, DROP_LIMIT - 8);
    sweep_burst(8);
    check_drop_count("a few below the limit");
    sweeps_past(DROP_LIMIT);
    check_drop_count("dropped sweeps past the limit");
    sweep_burst(200);
    check_drop_count("more dropped sweeps");
    flood_sweep(4, '1);
    check_drop_count("dropped segments with the sweeps saturated");
    read_status(status);
    if (!status[ST_OVERRUN]) fail($sformatf("STATUS 0x%08h: overrun not set", status));
  endtask

  // Both fields saturated together, and held there by more of both
  task automatic run_drop_both();
    watchdog_ns = drop_watchdog_ns();
    drop_start();
    approach(DROP_LIMIT - 5, DROP_LIMIT - 5);
    flood_sweep(2, '1);
    sweeps_past(DROP_LIMIT);
    check_drop_count("both fields past the limit");
    flood_sweep(100, '1);
    sweep_burst(100);
    check_drop_count("more of both");
  endtask

  // Reads of DROP_COUNT during events, each started one clk cycle later in the ADC frame than
  // the one before. A six-fiber flood frame counts a segment in six of its eight cycles, and a
  // burst counts a sweep in one cycle of four frames out of five, so some reads load in the
  // cycle of an increment below the limit, and others in the cycle of an event at the limit,
  // which adds nothing. A read must not go back, nor pass what was launched before its end, nor
  // for segments fall behind what was launched DROP_LAG cycles before its start.
  task automatic read_during(input bit sweeps, input int reads, input string what);
    logic [31:0] value;
    int base;
    int launched;
    int field;
    int low;
    int high;
    int behind;
    base = sweeps ? sweep_tally : segment_tally;
    behind = 6 * (DROP_LAG / 8 + 1);
    low = saturated(base);
    for (int k = 0; k < reads; k++) begin
      #(spi_gap_ns);
      while (adc_slot != 1) @(posedge clk);
      repeat (k % 8 + 1) @(posedge clk);
      launched = adc_flood_launched;
      spi_read(REG_DROP_COUNT, value);
      field = sweeps ? int'(value[31:16]) : int'(value[15:0]);
      if (!sweeps && launched > behind && saturated(base + launched - behind) > low) low = saturated(base + launched - behind);
      high = saturated(base + (sweeps ? adc_burst_launched : adc_flood_launched));
      if (field < low || field > high)
        fail($sformatf("%s, read %0d: DROP_COUNT field %0d, expected %0d to %0d", what, k, field, low, high));
      if ((sweeps ? int'(value[15:0]) : int'(value[31:16])) != (sweeps ? saturated(segment_tally) : saturated(sweep_tally)))
        fail($sformatf("%s, read %0d: DROP_COUNT 0x%08h changed the other field", what, k, value));
      note($sformatf("%s, read %0d at offset %0d: %0d", what, k, k % 8 + 1, field));
      low = field;
    end
  endtask

  task automatic run_drop_read();
    int segments;
    int sweeps;
    watchdog_ns = drop_watchdog_ns();
    drop_start();
    approach(DROP_LIMIT - 1300, DROP_LIMIT - 700);

    // Segments: the flood frames of one sweep, read along the way
    adc_flood_launched = 0;
    fork
      flood_sweep(900, '1);
      begin
        while (!adc_flood) @(posedge clk);
        read_during(0, 8, "segments");
      end
    join
    check_drop_count("after the segment reads");

    // Sweeps: one burst, read along the way
    adc_burst_launched = 0;
    fork
      sweep_burst(1500);
      begin
        while (adc_burst_left == 0) @(posedge clk);
        read_during(1, 16, "sweeps");
      end
    join
    check_drop_count("after the sweep reads");
    if (sweep_tally <= DROP_LIMIT) fail($sformatf("sweep reads: the burst left the tally at %0d, below the limit", sweep_tally));

    // Where the build can see it, at least one read of each field loaded in an increment's cycle
    increment_reads(segments, sweeps);
    if (segments >= 0) begin
      note($sformatf("reads that loaded in the cycle of an increment: %0d of segments, %0d of sweeps", segments, sweeps));
      if (segments == 0 || sweeps == 0) fail("no DROP_COUNT read loaded in the cycle of an increment of each field");
    end
  endtask

  // A datapath or ADC-side reset keeps the counts, a chip reset clears them
  task automatic drop_side_resets(input string what);
    write_ctrl((32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_DP_RESET));
    repeat (40) @(posedge clk);
    drop_marker();
    wait_idle("datapath reset");
    check_drop_count({"datapath reset with ", what});
    write_ctrl((32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_ADC_RESET));
    repeat (40) @(posedge clk);
    write_ctrl(32'h1 << CTRL_ENABLE);
    level_frames('0, 8);
    drop_marker();
    wait_idle("ADC-side reset");
    check_drop_count({"ADC-side reset with ", what});
  endtask

  task automatic run_drop_resets();
    watchdog_ns = drop_watchdog_ns();
    drop_start();
    approach(DROP_LIMIT - 4, 1000);
    flood_sweep(2, '1);
    check_drop_count("dropped segments saturated");
    drop_side_resets("the dropped segments saturated");

    // Then the sweeps too, preloaded again where the run preloads
    if ($test$plusargs("preload")) begin
      @(negedge clk);
      preload_drop_count(16'hFFFF, 16'(DROP_LIMIT - 6));
      sweep_tally = DROP_LIMIT - 6;
    end
    sweeps_past(DROP_LIMIT);
    check_drop_count("both fields saturated");
    drop_side_resets("both fields saturated");

    // A read while rst_n is low returns 0, and counting starts again from 0
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    expect_reg(REG_DROP_COUNT, '1, 32'h0, "DROP_COUNT read while rst_n is low");
    drop_start();
    flood_sweep(3, 6'b000011);
    sweep_burst(10);
    check_drop_count("counting again after the chip reset");
  endtask

  // ID after each reset and between other accesses
  task automatic run_chip_id();
    logic [31:0] value;
    watchdog_ns = 2.0e6;
    drop_start();
    expect_reg(REG_ID, '1, CHIP_ID, "ID with the datapath enabled");
    if (CHIP_ID[7:0] != 8'h03) fail($sformatf("bench expects ID 0x%08h, not revision 1.3", CHIP_ID));
    write_ctrl((32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_DP_RESET));
    expect_reg(REG_ID, '1, CHIP_ID, "ID during a datapath reset");
    write_ctrl((32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_ADC_RESET));
    expect_reg(REG_ID, '1, CHIP_ID, "ID during an ADC-side reset");
    write_ctrl(32'h0);
    spi_write(REG_ID, 32'h0000_0001);
    expect_reg(REG_ID, '1, CHIP_ID, "ID after a write to it");
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    expect_reg(REG_ID, '1, 32'h0, "ID read while rst_n is low");
    #1;
    rst_n = 1'b1;
    spi_read(REG_ID, value);
    note($sformatf("ID 0x%08h after the chip reset", value));
    if (value != CHIP_ID) fail($sformatf("ID 0x%08h after the chip reset, expected 0x%08h", value, CHIP_ID));
  endtask

  // Both fields from 0 past 0xFFFF with real events alone, read after every flood sweep and
  // burst, and one count at a time across the limit. Outside CI: over 800,000 cycles.
  task automatic run_drop_full();
    longint start_cycle;
    if ($test$plusargs("preload")) fail("drop_full counts with real events alone, without +preload");
    watchdog_ns = 4.0e7;
    drop_start();

    start_cycle = clk_cycle;
    while (DROP_LIMIT - 2 - segment_tally >= 6 * FLOOD_FRAMES) begin
      flood_sweep(FLOOD_FRAMES, '1);
      check_drop_count("dropped segments");
    end
    segments_to(DROP_LIMIT - 2);
    check_drop_count("dropped segments two below the limit");
    for (int k = 0; k < 3; k++) begin
      flood_sweep(1, 6'b000001);
      check_drop_count("one more dropped segment");
    end
    flood_sweep(11, '1);
    check_drop_count("66 more dropped segments");
    note($sformatf("dropped segments past the limit in %0d cycles", clk_cycle - start_cycle));

    start_cycle = clk_cycle;
    burst_dropped = 1;
    while (sweep_tally < DROP_LIMIT - 4096 && burst_dropped > 0) begin
      sweep_burst(4096);
      check_drop_count("dropped sweeps");
    end
    sweeps_near(DROP_LIMIT - 1);
    check_drop_count("dropped sweeps just below the limit");
    while (sweep_tally <= DROP_LIMIT && burst_dropped > 0) begin
      sweep_burst(8);
      check_drop_count("eight more one-frame sweeps");
    end
    sweep_burst(100);
    check_drop_count("100 more one-frame sweeps");
    note($sformatf("dropped sweeps past the limit in %0d cycles", clk_cycle - start_cycle));
    $display("FIGURE full_count_cycles %0d", clk_cycle);
  endtask
