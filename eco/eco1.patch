diff --git a/model/regs.py b/model/regs.py
index 47b8d75..73dc7ef 100644
--- a/model/regs.py
+++ b/model/regs.py
@@ -1,5 +1,8 @@
 # Register map and reset values
 
+CHIP_ID = 0xA1C00F02
+DROP_LIMIT = 0xFFFF
+
 ADDRESS = {
     "ctrl": 0x01,
     "fit_mode": 0x07,
@@ -78,3 +81,8 @@ def write_list(regs):
         writes.append((ADDRESS["gas_line"] + line, value & MASK["gas_line"]))
     writes.append((ADDRESS["ctrl"], 1))
     return writes
+
+
+def drop_count(segments, sweeps):
+    # DROP_COUNT as read: each field stops at 0xFFFF until rst_n
+    return (min(sweeps, DROP_LIMIT) << 16) | min(segments, DROP_LIMIT)
diff --git a/model/test_model.py b/model/test_model.py
index c3f7f7c..43bb1d9 100755
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -15,7 +15,7 @@ from model.fit import (LT, log2_q12, fit_segment, evaluate, pack_map_word, unpac
 from model.map_builder import build_map, C_LAMBDA
 from model.front_end import FrontEnd
 from model.timestamper import Timestamper
-from model.regs import defaults, ADDRESS
+from model.regs import defaults, drop_count, ADDRESS, CHIP_ID
 
 CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                          "tests", "cases")
@@ -96,6 +96,9 @@ def test_units():
     result = unpack_result(pack_result(1549000000, 9000, 12, 5, 1, 0, 1, 0, 1, 70))
     check(result["slot"] == 5 and result["index"] == 12 and result["sweep_number"] == 6
           and result["fallback"] == 1 and result["count_mismatch"] == 1, "result fields")
+    check(CHIP_ID == 0xA1C00F02, "ID of revision 1.2")
+    check(drop_count(0xFFFE, 3) == 0x0003FFFE and drop_count(0xFFFF + 9, 0x10000) == 0xFFFFFFFF
+          and drop_count(5, 0xFFFF + 1) == 0xFFFF0005, "DROP_COUNT fields stop at 0xFFFF")
 
     # Fit an ideal Gaussian
     samples = [300 + int(round(4000 * math.exp(-0.5 * ((i - 12.3) / 5.5) ** 2))) for i in range(26)]
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index b341869..513b23c 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -55,7 +55,7 @@ module reg_file (
   localparam logic [6:0] ADDR_NU_STEP = 7'h0B;
   localparam logic [6:0] ADDR_MATCH_WINDOW = 7'h0C;
   localparam logic [6:0] ADDR_ETALON_HYST = 7'h0D;
-  localparam logic [31:0] CHIP_ID = 32'hA1C0_0F01;
+  localparam logic [31:0] CHIP_ID = 32'hA1C0_0F02;
   localparam logic [13:0] THRESH_RESET = 14'd400;
 
   logic             write_toggle_sync;
@@ -268,10 +268,10 @@ module reg_file (
       if (frame_sent_q) begin
         sweep_count_q <= sweep_count_q + 32'd1;
       end
-      if (segment_drop_q) begin
+      if (segment_drop_q && segment_drop_count_q != 16'hFFFF) begin
         segment_drop_count_q <= segment_drop_count_q + 16'd1;
       end
-      if (sweep_dropped_q) begin
+      if (sweep_dropped_q && sweep_drop_count_q != 16'hFFFF) begin
         sweep_drop_count_q <= sweep_drop_count_q + 16'd1;
       end
     end
diff --git a/tb/alcove_fpe_drop_runs.svh b/tb/alcove_fpe_drop_runs.svh
new file mode 100644
index 0000000..b41dfd0
--- /dev/null
+++ b/tb/alcove_fpe_drop_runs.svh
@@ -0,0 +1,423 @@
+// alcove_fpe drop counter runs
+
+  // Drop counts
+  // The tallies count every drop that the bench caused since the last chip reset, so the
+  // expected fields are the tallies stopped at 0xFFFF. A flood frame drops one segment on
+  // each high fiber once the fiber holds its twelve segments, and a one-frame sweep is dropped
+  // when its marker finds the processing side busy, as each received frame tells.
+  localparam int DROP_LIMIT = 'hFFFF;
+
+  // Flood frames of one sweep, inside its 8,191 samples after the wait for the frame before
+  localparam int FLOOD_FRAMES = 7000;
+
+  // Cycles from a flood sample's launch to the count, an upper bound
+  localparam int DROP_LAG = 200;
+
+  int segment_tally;
+  int sweep_tally;
+  int burst_dropped;
+
+  function automatic int saturated(input int count);
+    return count > DROP_LIMIT ? DROP_LIMIT : count;
+  endfunction
+
+  function automatic logic [31:0] drop_expected();
+    return {16'(saturated(sweep_tally)), 16'(saturated(segment_tally))};
+  endfunction
+
+  task automatic check_drop_count(input string what);
+    logic [31:0] value;
+    spi_read(REG_DROP_COUNT, value);
+    if (value != drop_expected())
+      fail($sformatf("%s: DROP_COUNT 0x%08h, expected 0x%08h (%0d dropped segments, %0d dropped sweeps)",
+                     what, value, drop_expected(), segment_tally, sweep_tally));
+    else
+      note($sformatf("%s: DROP_COUNT 0x%08h, cycle %0d", what, value, clk_cycle));
+  endtask
+
+  // Preload of the counter flops by name, for builds that define DROP_PRELOAD as the file
+  // that names them in the RTL or in a netlist. On the RTL that file also counts the reads
+  // that load in the cycle of an increment, and elsewhere the count is -1.
+`ifdef DROP_PRELOAD
+  `include `DROP_PRELOAD
+`else
+  task automatic preload_drop_count(input logic [15:0] segments, input logic [15:0] sweeps);
+    fail($sformatf("+preload to 0x%04h and 0x%04h needs a bench built with DROP_PRELOAD", segments, sweeps));
+  endtask
+
+  task automatic increment_reads(output int segments, output int sweeps);
+    segments = -1;
+    sweeps = -1;
+  endtask
+`endif
+
+  // Chip reset, ID, slow baselines and enable, then the marker that starts the first sweep
+  task automatic drop_start();
+    adc_hold(0);
+    adc_levels = 1;
+    adc_high_fibers = '0;
+    adc_flood = 0;
+    rx_store = 0;
+    rx_quiet = 1;
+    chip_reset(20);
+    segment_tally = 0;
+    sweep_tally = 0;
+    repeat (10) @(posedge clk);
+    expect_reg(REG_ID, '1, CHIP_ID, "ID after chip reset");
+
+    // A baseline shift of 15 holds the fiber baselines near the low level through every flood
+    spi_write(REG_BASE_SHIFT, 32'h8F);
+    spi_write(REG_CTRL, 32'h1 << CTRL_ENABLE);
+    level_frames('0, 16);
+    drop_marker();
+    repeat (200) @(posedge clk);
+    check_drop_count("after chip reset");
+  endtask
+
+  // These runs poll at clk edges where a wait would do. Verilator inlines each task call, and
+  // every inlined wait on a variable of its own adds a trigger that each evaluation tests, which
+  // had halved the speed of every run of the bench.
+
+  // Frames with the given fibers high and the others low
+  task automatic level_frames(input logic [5:0] high, input int frames);
+    int target;
+    adc_high_fibers = high;
+    target = adc_frames + frames;
+    while (adc_frames < target) @(posedge clk);
+  endtask
+
+  // One marker between plays, as hold_trigger gives
+  task automatic drop_marker();
+    int target;
+    target = adc_markers + 1;
+    adc_trig_request = 1;
+    while (adc_markers < target) @(posedge clk);
+  endtask
+
+  // Wait for the processing side to be idle and for the last frame to be received
+  task automatic wait_idle(input string what);
+    logic [31:0] status;
+    int polls;
+    polls = 0;
+    repeat (300) @(posedge clk);
+    do begin
+      read_status(status);
+      polls++;
+    end while (status[ST_SWEEP_BUSY] && polls < 100);
+    if (status[ST_SWEEP_BUSY]) fail($sformatf("%s: sweep_busy still set after %0d reads of STATUS", what, polls));
+    repeat (50) @(posedge clk);
+    if (rx_busy) fail($sformatf("%s: frame still in progress with the processing side idle", what));
+  endtask
+
+  // One sweep of level frames: twelve segments on each fiber, then frames with the given fibers
+  // high, each dropping one segment on every high fiber. The marker at its end hands the sweep
+  // off, and its frame must arrive.
+  task automatic flood_sweep(input int frames, input logic [5:0] high);
+    int first;
+    longint start;
+    level_frames('0, 2);
+    repeat (12) begin
+      level_frames('1, 1);
+      level_frames('0, 2);
+    end
+    adc_flood = 1;
+    level_frames(high, frames);
+    adc_flood = 0;
+    level_frames('0, 2);
+    segment_tally += frames * $countones(high);
+    first = rx_frames;
+    drop_marker();
+    start = clk_cycle;
+    while (rx_frames == first && clk_cycle < start + 30000) @(posedge clk);
+    wait_idle("flood sweep");
+    if (rx_frames != first + 1)
+      fail($sformatf("flood sweep: %0d frames after its marker, expected 1", rx_frames - first));
+  endtask
+
+  // A trigger in each of the given number of frames. Every marker hands its one-frame sweep off
+  // or, with the processing side busy, drops it.
+  task automatic sweep_burst(input int count);
+    int first;
+    first = rx_frames;
+    adc_burst_left = count;
+    while (adc_burst_left > 0 || adc_burst_high) @(posedge clk);
+    wait_idle("sweep burst");
+    burst_dropped = count - (rx_frames - first);
+    sweep_tally += burst_dropped;
+    note($sformatf("%0d one-frame sweeps, %0d dropped, %0d sent", count, burst_dropped, rx_frames - first));
+    if (burst_dropped <= 0) fail("a burst of one-frame sweeps dropped none");
+  endtask
+
+  // Real drops up to a tally, in flood sweeps of six fibers and the last frames on fewer
+  task automatic segments_to(input int target);
+    int frames;
+    while (segment_tally < target) begin
+      frames = (target - segment_tally) / 6;
+      if (frames > FLOOD_FRAMES) frames = FLOOD_FRAMES;
+      if (frames > 0) flood_sweep(frames, '1);
+      else flood_sweep(target - segment_tally, 6'b000001);
+    end
+  endtask
+
+  // A burst drops fewer sweeps than it has markers, since the first can find the processing
+  // side idle, so bursts of the distance land within eight below the target
+  task automatic sweeps_near(input int target);
+    burst_dropped = 1;
+    while (target - sweep_tally >= 8 && burst_dropped > 0) sweep_burst(target - sweep_tally);
+  endtask
+
+  task automatic sweeps_past(input int target);
+    burst_dropped = 1;
+    while (sweep_tally <= target && burst_dropped > 0) sweep_burst(target - sweep_tally < 8 ? 8 : target - sweep_tally + 1);
+  endtask
+
+  // Counts a few below 0xFFFF: preloaded with +preload, else reached with real events
+  task automatic approach(input int segments, input int sweeps);
+    if ($test$plusargs("preload")) begin
+      @(negedge clk);
+      preload_drop_count(16'(segments), 16'(sweeps));
+      segment_tally = segments;
+      sweep_tally = sweeps;
+      note($sformatf("counters preloaded to %0d dropped segments and %0d dropped sweeps", segments, sweeps));
+    end else begin
+      note($sformatf("counting to %0d dropped segments and %0d dropped sweeps with real events", segments, sweeps));
+      segments_to(segments);
+      sweeps_near(sweeps);
+    end
+    check_drop_count("start");
+  endtask
+
+  function automatic real drop_watchdog_ns();
+    return $test$plusargs("preload") ? 4.0e6 : 2.0e7;
+  endfunction
+
+  // Dropped segments saturate while the dropped sweeps go on counting
+  task automatic run_drop_segments();
+    logic [31:0] status;
+    watchdog_ns = drop_watchdog_ns();
+    drop_start();
+    approach(DROP_LIMIT - 9, 291);
+    flood_sweep(1, 6'b000001);
+    check_drop_count("eight below the limit");
+    flood_sweep(3, '1);
+    check_drop_count("dropped segments past the limit");
+    flood_sweep(40, '1);
+    check_drop_count("240 more dropped segments");
+    sweep_burst(12);
+    check_drop_count("dropped sweeps with the segments saturated");
+    read_status(status);
+    if (!status[ST_SEGMENT_DROP]) fail($sformatf("STATUS 0x%08h: segment_drop not set", status));
+  endtask
+
+  // Dropped sweeps saturate while the dropped segments go on counting
+  task automatic run_drop_sweeps();
+    logic [31:0] status;
+    watchdog_ns = drop_watchdog_ns();
+    drop_start();
+    approach(37, DROP_LIMIT - 8);
+    sweep_burst(8);
+    check_drop_count("a few below the limit");
+    sweeps_past(DROP_LIMIT);
+    check_drop_count("dropped sweeps past the limit");
+    sweep_burst(200);
+    check_drop_count("more dropped sweeps");
+    flood_sweep(4, '1);
+    check_drop_count("dropped segments with the sweeps saturated");
+    read_status(status);
+    if (!status[ST_OVERRUN]) fail($sformatf("STATUS 0x%08h: overrun not set", status));
+  endtask
+
+  // Both fields saturated together, and held there by more of both
+  task automatic run_drop_both();
+    watchdog_ns = drop_watchdog_ns();
+    drop_start();
+    approach(DROP_LIMIT - 5, DROP_LIMIT - 5);
+    flood_sweep(2, '1);
+    sweeps_past(DROP_LIMIT);
+    check_drop_count("both fields past the limit");
+    flood_sweep(100, '1);
+    sweep_burst(100);
+    check_drop_count("more of both");
+  endtask
+
+  // Reads of DROP_COUNT during events, each started one clk cycle later in the ADC frame than
+  // the one before. A six-fiber flood frame counts a segment in six of its eight cycles, and a
+  // burst counts a sweep in one cycle of four frames out of five, so some reads load in the
+  // cycle of an increment below the limit, and others in the cycle of an event at the limit,
+  // which adds nothing. A read must not go back, nor pass what was launched before its end, nor
+  // for segments fall behind what was launched DROP_LAG cycles before its start.
+  task automatic read_during(input bit sweeps, input int reads, input string what);
+    logic [31:0] value;
+    int base;
+    int launched;
+    int field;
+    int low;
+    int high;
+    int behind;
+    base = sweeps ? sweep_tally : segment_tally;
+    behind = 6 * (DROP_LAG / 8 + 1);
+    low = saturated(base);
+    for (int k = 0; k < reads; k++) begin
+      #(spi_gap_ns);
+      while (adc_slot != 1) @(posedge clk);
+      repeat (k % 8 + 1) @(posedge clk);
+      launched = adc_flood_launched;
+      spi_read(REG_DROP_COUNT, value);
+      field = sweeps ? int'(value[31:16]) : int'(value[15:0]);
+      if (!sweeps && launched > behind && saturated(base + launched - behind) > low) low = saturated(base + launched - behind);
+      high = saturated(base + (sweeps ? adc_burst_launched : adc_flood_launched));
+      if (field < low || field > high)
+        fail($sformatf("%s, read %0d: DROP_COUNT field %0d, expected %0d to %0d", what, k, field, low, high));
+      if ((sweeps ? int'(value[15:0]) : int'(value[31:16])) != (sweeps ? saturated(segment_tally) : saturated(sweep_tally)))
+        fail($sformatf("%s, read %0d: DROP_COUNT 0x%08h changed the other field", what, k, value));
+      note($sformatf("%s, read %0d at offset %0d: %0d", what, k, k % 8 + 1, field));
+      low = field;
+    end
+  endtask
+
+  task automatic run_drop_read();
+    int segments;
+    int sweeps;
+    watchdog_ns = drop_watchdog_ns();
+    drop_start();
+    approach(DROP_LIMIT - 1300, DROP_LIMIT - 700);
+
+    // Segments: the flood frames of one sweep, read along the way
+    adc_flood_launched = 0;
+    fork
+      flood_sweep(900, '1);
+      begin
+        while (!adc_flood) @(posedge clk);
+        read_during(0, 8, "segments");
+      end
+    join
+    check_drop_count("after the segment reads");
+
+    // Sweeps: one burst, read along the way
+    adc_burst_launched = 0;
+    fork
+      sweep_burst(1500);
+      begin
+        while (adc_burst_left == 0) @(posedge clk);
+        read_during(1, 16, "sweeps");
+      end
+    join
+    check_drop_count("after the sweep reads");
+    if (sweep_tally <= DROP_LIMIT) fail($sformatf("sweep reads: the burst left the tally at %0d, below the limit", sweep_tally));
+
+    // Where the build can see it, at least one read of each field loaded in an increment's cycle
+    increment_reads(segments, sweeps);
+    if (segments >= 0) begin
+      note($sformatf("reads that loaded in the cycle of an increment: %0d of segments, %0d of sweeps", segments, sweeps));
+      if (segments == 0 || sweeps == 0) fail("no DROP_COUNT read loaded in the cycle of an increment of each field");
+    end
+  endtask
+
+  // A datapath or ADC-side reset keeps the counts, a chip reset clears them
+  task automatic drop_side_resets(input string what);
+    write_ctrl((32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_DP_RESET));
+    repeat (40) @(posedge clk);
+    drop_marker();
+    wait_idle("datapath reset");
+    check_drop_count({"datapath reset with ", what});
+    write_ctrl((32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_ADC_RESET));
+    repeat (40) @(posedge clk);
+    write_ctrl(32'h1 << CTRL_ENABLE);
+    level_frames('0, 8);
+    drop_marker();
+    wait_idle("ADC-side reset");
+    check_drop_count({"ADC-side reset with ", what});
+  endtask
+
+  task automatic run_drop_resets();
+    watchdog_ns = drop_watchdog_ns();
+    drop_start();
+    approach(DROP_LIMIT - 4, 1000);
+    flood_sweep(2, '1);
+    check_drop_count("dropped segments saturated");
+    drop_side_resets("the dropped segments saturated");
+
+    // Then the sweeps too, preloaded again where the run preloads
+    if ($test$plusargs("preload")) begin
+      @(negedge clk);
+      preload_drop_count(16'hFFFF, 16'(DROP_LIMIT - 6));
+      sweep_tally = DROP_LIMIT - 6;
+    end
+    sweeps_past(DROP_LIMIT);
+    check_drop_count("both fields saturated");
+    drop_side_resets("both fields saturated");
+
+    // A read while rst_n is low returns 0, and counting starts again from 0
+    rst_n = 1'b0;
+    repeat (20) @(posedge clk);
+    expect_reg(REG_DROP_COUNT, '1, 32'h0, "DROP_COUNT read while rst_n is low");
+    drop_start();
+    flood_sweep(3, 6'b000011);
+    sweep_burst(10);
+    check_drop_count("counting again after the chip reset");
+  endtask
+
+  // ID after each reset and between other accesses
+  task automatic run_chip_id();
+    logic [31:0] value;
+    watchdog_ns = 2.0e6;
+    drop_start();
+    expect_reg(REG_ID, '1, CHIP_ID, "ID with the datapath enabled");
+    if (CHIP_ID[7:0] != 8'h02) fail($sformatf("bench expects ID 0x%08h, not revision 1.2", CHIP_ID));
+    write_ctrl((32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_DP_RESET));
+    expect_reg(REG_ID, '1, CHIP_ID, "ID during a datapath reset");
+    write_ctrl((32'h1 << CTRL_ENABLE) | (32'h1 << CTRL_ADC_RESET));
+    expect_reg(REG_ID, '1, CHIP_ID, "ID during an ADC-side reset");
+    write_ctrl(32'h0);
+    spi_write(REG_ID, 32'h0000_0001);
+    expect_reg(REG_ID, '1, CHIP_ID, "ID after a write to it");
+    rst_n = 1'b0;
+    repeat (20) @(posedge clk);
+    expect_reg(REG_ID, '1, 32'h0, "ID read while rst_n is low");
+    #1;
+    rst_n = 1'b1;
+    spi_read(REG_ID, value);
+    note($sformatf("ID 0x%08h after the chip reset", value));
+    if (value != CHIP_ID) fail($sformatf("ID 0x%08h after the chip reset, expected 0x%08h", value, CHIP_ID));
+  endtask
+
+  // Both fields from 0 past 0xFFFF with real events alone, read after every flood sweep and
+  // burst, and one count at a time across the limit. Outside CI: over 800,000 cycles.
+  task automatic run_drop_full();
+    longint start_cycle;
+    if ($test$plusargs("preload")) fail("drop_full counts with real events alone, without +preload");
+    watchdog_ns = 4.0e7;
+    drop_start();
+
+    start_cycle = clk_cycle;
+    while (DROP_LIMIT - 2 - segment_tally >= 6 * FLOOD_FRAMES) begin
+      flood_sweep(FLOOD_FRAMES, '1);
+      check_drop_count("dropped segments");
+    end
+    segments_to(DROP_LIMIT - 2);
+    check_drop_count("dropped segments two below the limit");
+    for (int k = 0; k < 3; k++) begin
+      flood_sweep(1, 6'b000001);
+      check_drop_count("one more dropped segment");
+    end
+    flood_sweep(11, '1);
+    check_drop_count("66 more dropped segments");
+    note($sformatf("dropped segments past the limit in %0d cycles", clk_cycle - start_cycle));
+
+    start_cycle = clk_cycle;
+    burst_dropped = 1;
+    while (sweep_tally < DROP_LIMIT - 4096 && burst_dropped > 0) begin
+      sweep_burst(4096);
+      check_drop_count("dropped sweeps");
+    end
+    sweeps_near(DROP_LIMIT - 1);
+    check_drop_count("dropped sweeps just below the limit");
+    while (sweep_tally <= DROP_LIMIT && burst_dropped > 0) begin
+      sweep_burst(8);
+      check_drop_count("eight more one-frame sweeps");
+    end
+    sweep_burst(100);
+    check_drop_count("100 more one-frame sweeps");
+    note($sformatf("dropped sweeps past the limit in %0d cycles", clk_cycle - start_cycle));
+    $display("FIGURE full_count_cycles %0d", clk_cycle);
+  endtask
diff --git a/tb/alcove_fpe_preload_rtl.svh b/tb/alcove_fpe_preload_rtl.svh
new file mode 100644
index 0000000..982edda
--- /dev/null
+++ b/tb/alcove_fpe_preload_rtl.svh
@@ -0,0 +1,24 @@
+// Drop counter preload on the RTL
+
+  task automatic preload_drop_count(input logic [15:0] segments, input logic [15:0] sweeps);
+    dut.u_core.u_reg_file.segment_drop_count_q = segments;
+    dut.u_core.u_reg_file.sweep_drop_count_q = sweeps;
+  endtask
+
+  // Count the DROP_COUNT reads whose hold register loads in the cycle of an increment
+  int increment_reads_segments = 0;
+  int increment_reads_sweeps = 0;
+
+  always @(posedge clk) begin
+    if (dut.u_core.u_reg_file.read_strobe_q && dut.u_core.u_reg_file.read_addr_q == REG_DROP_COUNT) begin
+      if (dut.u_core.u_reg_file.segment_drop_q && dut.u_core.u_reg_file.segment_drop_count_q != 16'hFFFF)
+        increment_reads_segments++;
+      if (dut.u_core.u_reg_file.sweep_dropped_q && dut.u_core.u_reg_file.sweep_drop_count_q != 16'hFFFF)
+        increment_reads_sweeps++;
+    end
+  end
+
+  task automatic increment_reads(output int segments, output int sweeps);
+    segments = increment_reads_segments;
+    sweeps = increment_reads_sweeps;
+  endtask
diff --git a/tb/alcove_fpe_runs.svh b/tb/alcove_fpe_runs.svh
index ba92e76..92925ce 100644
--- a/tb/alcove_fpe_runs.svh
+++ b/tb/alcove_fpe_runs.svh
@@ -717,7 +717,7 @@
 
   task automatic load_cut_segments();
     for (int i = 0; i < CUT_DEPTH; i++) cut_segments[i] = '1;
-    $readmemh({"tests/cases/", case_name, "/cut.hex"}, cut_segments);
+    $readmemh({CASE_ROOT, case_name, "/cut.hex"}, cut_segments);
     cut_count = 0;
     while (cut_count < CUT_DEPTH && cut_segments[cut_count] != '1) cut_count++;
     if (cut_count == 0) fail($sformatf("case %s lists no cut segment", case_name));
diff --git a/tb/alcove_fpe_tb.sv b/tb/alcove_fpe_tb.sv
index 3b4e270..fdf9c76 100644
--- a/tb/alcove_fpe_tb.sv
+++ b/tb/alcove_fpe_tb.sv
@@ -59,7 +59,7 @@ module alcove_fpe_tb;
   localparam logic [6:0] REG_THRESH0      = 7'h10;
   localparam logic [6:0] REG_GAS_LINE0    = 7'h20;
 
-  localparam logic [31:0] CHIP_ID = 32'hA1C0_0F01;
+  localparam logic [31:0] CHIP_ID = 32'hA1C0_0F02;
 
   localparam int CTRL_ENABLE     = 0;
   localparam int CTRL_DP_RESET   = 1;
@@ -158,6 +158,9 @@ module alcove_fpe_tb;
   localparam int EXPECT_DEPTH = 1 << 14;
   localparam int FRAME_DEPTH  = 128;
 
+  // The patched sources stand in build/eco1/src, and the bench runs from the project's root
+  localparam string CASE_ROOT = "build/eco1/src/tests/cases/";
+
   logic [15:0] case_samples [SAMPLE_DEPTH];
   logic [31:0] case_trig    [TRIG_DEPTH];
   logic [39:0] case_regs    [REG_DEPTH];
@@ -173,7 +176,7 @@ module alcove_fpe_tb;
   task automatic load_case(input string name);
     string dir;
     int index;
-    dir = {"tests/cases/", name, "/"};
+    dir = {CASE_ROOT, name, "/"};
     case_name = name;
     for (int i = 0; i < SAMPLE_DEPTH; i++) case_samples[i] = '1;
     for (int i = 0; i < TRIG_DEPTH; i++) case_trig[i] = '1;
@@ -241,6 +244,26 @@ module alcove_fpe_tb;
   int      adc_raises;
   bit      adc_dark;
 
+  // Level frames stand in for the held frame: each fiber low or high for a whole frame, with
+  // the etalon and the gas cell flat. High fibers of flood frames are counted as dropped
+  // segments once launched.
+  localparam logic [13:0] LEVEL_LOW    = 14'd1000;
+  localparam logic [13:0] LEVEL_HIGH   = 14'd9000;
+  localparam logic [13:0] LEVEL_ETALON = 14'd8000;
+  localparam logic [13:0] LEVEL_GAS    = 14'd12000;
+
+  bit         adc_levels;
+  logic [5:0] adc_high_fibers;
+  bit         adc_flood;
+  logic [5:0] adc_frame_high;
+  bit         adc_frame_flood;
+  int         adc_flood_launched;
+
+  // One-frame sweeps: a trigger in each frame, high from slot 3 to slot 6
+  int adc_burst_left;
+  bit adc_burst_high;
+  int adc_burst_launched;
+
   initial begin
     adc_state = ADC_HOLD;
     adc_slot = 0;
@@ -260,6 +283,15 @@ module alcove_fpe_tb;
     adc_raise_time = 0;
     adc_raises = 0;
     adc_dark = 0;
+    adc_levels = 0;
+    adc_high_fibers = '0;
+    adc_flood = 0;
+    adc_frame_high = '0;
+    adc_frame_flood = 0;
+    adc_flood_launched = 0;
+    adc_burst_left = 0;
+    adc_burst_high = 0;
+    adc_burst_launched = 0;
     adc_data = '0;
     adc_frame = 1'b0;
     sweep_trig = 1'b0;
@@ -307,6 +339,22 @@ module alcove_fpe_tb;
       adc_index++;
     end else begin
       sample = case_samples[adc_hold_base + adc_slot];
+      if (adc_slot == 0) begin
+        adc_frame_high = adc_high_fibers;
+        adc_frame_flood = adc_flood;
+      end
+      if (adc_levels) sample = {2'b00, level_sample(adc_slot)};
+      if (adc_levels && adc_frame_flood && adc_slot < 6 && adc_frame_high[adc_slot]) adc_flood_launched++;
+
+      if (adc_burst_high && adc_slot == 7) begin
+        sweep_trig = 1'b0;
+        adc_burst_high = 0;
+      end else if (adc_burst_left > 0 && adc_slot == 3) begin
+        sweep_trig = 1'b1;
+        adc_burst_high = 1;
+        adc_burst_left--;
+        adc_burst_launched++;
+      end
 
       // Trigger between plays, raised at slot 3 for eight samples
       if (adc_trig_left > 0) begin
@@ -331,6 +379,12 @@ module alcove_fpe_tb;
     adc_slot = (adc_slot + 1) % 8;
   end
 
+  function automatic logic [13:0] level_sample(input int slot);
+    if (slot == 6) return LEVEL_ETALON;
+    if (slot == 7) return LEVEL_GAS;
+    return adc_frame_high[slot] ? LEVEL_HIGH : LEVEL_LOW;
+  endfunction
+
   task automatic adc_play();
     adc_play_request = 1;
     wait (adc_play_request == 0);
@@ -383,6 +437,7 @@ module alcove_fpe_tb;
   int          rx_needed;
   bit          rx_busy;
   bit          rx_quiet;
+  bit          rx_store;
 
   initial begin
     rx_frames = 0;
@@ -392,6 +447,7 @@ module alcove_fpe_tb;
     rx_needed = 0;
     rx_busy = 0;
     rx_quiet = 0;
+    rx_store = 1;
   end
 
   function automatic void rx_finish_frame();
@@ -404,7 +460,7 @@ module alcove_fpe_tb;
       fail($sformatf("frame %0d: trailer 0x%02h, expected 0x5A", rx_frames, rx_buffer[rx_needed - 2]));
     if (rx_buffer[rx_needed - 1] != checksum)
       fail($sformatf("frame %0d: checksum 0x%02h, expected 0x%02h", rx_frames, rx_buffer[rx_needed - 1], checksum));
-    if (rx_frames < RX_FRAME_DEPTH && rx_word_count + count <= RX_WORD_DEPTH) begin
+    if (rx_store && rx_frames < RX_FRAME_DEPTH && rx_word_count + count <= RX_WORD_DEPTH) begin
       rx_header[rx_frames] = {rx_buffer[1], rx_buffer[2], rx_buffer[3]};
       rx_base[rx_frames] = rx_word_count;
       rx_last_cycle[rx_frames] = clk_cycle + 1;
@@ -412,7 +468,7 @@ module alcove_fpe_tb;
         for (int b = 0; b < 8; b++) rx_words[rx_word_count][8*b +: 8] = rx_buffer[4 + 8*r + b];
         rx_word_count++;
       end
-    end else begin
+    end else if (rx_store) begin
       fail("receiver storage exhausted");
     end
     if (!rx_quiet)
@@ -780,6 +836,7 @@ module alcove_fpe_tb;
   endtask
 
   `include "alcove_fpe_runs.svh"
+  `include "alcove_fpe_drop_runs.svh"
 
   initial begin
     $timeformat(-9, 0, " ns", 12);
@@ -807,6 +864,13 @@ module alcove_fpe_tb;
       "ppm_burst":    run_ppm_burst();
       "ppm_overrun_sustained": run_ppm_overrun_sustained();
       "trig_double": run_trig_double();
+      "drop_segments": run_drop_segments();
+      "drop_sweeps":   run_drop_sweeps();
+      "drop_both":     run_drop_both();
+      "drop_read":     run_drop_read();
+      "drop_resets":   run_drop_resets();
+      "chip_id":       run_chip_id();
+      "drop_full":     run_drop_full();
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
