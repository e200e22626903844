// Front end and timestamper testbench

`timescale 1ns / 1ps

module front_end_tb;

  localparam int MAX_WORDS = 1 << 20;
  localparam int MAX_EXPECT = 1 << 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [15:0] in_word = '0;
  logic        enable = 1'b0;
  logic        proc_idle = 1'b1;
  logic [8*14-1:0] thresh;
  logic [3:0]  base_shift;
  logic [3:0]  etalon_shift;
  logic [13:0] etalon_hyst;

  logic [1:0]  bank_we;
  logic [9:0]  bank_addr;
  logic [63:0] bank_wdata;
  logic        et_valid;
  logic [13:0] et_sample;
  logic [12:0] et_n;
  logic        sweep_handoff;
  logic        sweep_drop;
  logic        sweep_start;
  logic        handoff_bank;
  logic        fe_done;
  logic [6:0]  seg_count;
  logic [23:0] fiber_counts;
  logic [4:0]  gas_count;
  logic        seg_dropped;
  logic        too_long;
  logic [1:0]  fr_we;
  logic [8:0]  fr_addr;
  logic [31:0] fr_wdata;
  logic        ts_done;
  logic [9:0]  fringe_count;
  logic        overflow;

  logic [15:0]  stream [MAX_WORDS];
  logic [0:0]   idle_list [256];
  logic [133:0] config_word [1];
  logic [31:0]  length_word [1];
  logic [31:0]  pause_word [3];
  logic [95:0]  expect_fe [MAX_EXPECT];
  logic [95:0]  expect_ts [MAX_EXPECT];
  logic [63:0]  bank [2][1024];
  logic [31:0]  fringe [2][512];

  int words;
  int markers;
  int drop_expected;
  int errors = 0;
  int checks = 0;
  int fe_pointer = 0;
  int ts_pointer = 0;
  int fe_sweeps = 0;
  int ts_sweeps = 0;
  int starts = 0;
  int handoffs = 0;
  int drops = 0;
  int drop_pulses = 0;
  int overflow_pulses = 0;
  int drop_pulses_at_handoff [64];
  int overflow_at_handoff [64];
  logic bank_at_handoff [64];
  int seed = 1;
  int gap_percent = 5;
  string dir;

  always #5 clk = !clk;

  front_end u_front_end (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .in_valid     (in_valid),
    .in_word      (in_word),
    .enable       (enable),
    .proc_idle    (proc_idle),
    .thresh       (thresh),
    .base_shift   (base_shift),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata),
    .et_valid     (et_valid),
    .et_sample    (et_sample),
    .et_n         (et_n),
    .sweep_handoff(sweep_handoff),
    .sweep_drop   (sweep_drop),
    .sweep_start  (sweep_start),
    .handoff_bank (handoff_bank),
    .fe_done      (fe_done),
    .seg_count    (seg_count),
    .fiber_counts (fiber_counts),
    .gas_count    (gas_count),
    .seg_dropped  (seg_dropped),
    .too_long     (too_long)
  );

  fringe_timestamper u_timestamper (
    .clk          (clk),
    .rst_n        (rst_n),
    .et_valid     (et_valid),
    .et_sample    (et_sample),
    .et_n         (et_n),
    .sweep_handoff(sweep_handoff),
    .sweep_drop   (sweep_drop),
    .sweep_start  (sweep_start),
    .etalon_hyst  (etalon_hyst),
    .base_shift   (etalon_shift),
    .fr_we        (fr_we),
    .fr_addr      (fr_addr),
    .fr_wdata     (fr_wdata),
    .ts_done      (ts_done),
    .fringe_count (fringe_count),
    .overflow     (overflow)
  );

  // sweep and fringe banks
  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (bank_we[b]) begin
        bank[b][bank_addr] <= bank_wdata;
      end
      if (fr_we[b]) begin
        fringe[b][fr_addr] <= fr_wdata;
      end
    end
    if (bank_we == 2'b11 || fr_we == 2'b11) begin
      $display("ERROR: write to both banks at %0t", $time);
      errors++;
    end
  end

  // count events per sweep
  always @(posedge clk) begin
    if (sweep_start) begin
      starts++;
    end
    if (sweep_drop) begin
      drops++;
    end
    if (sweep_handoff) begin
      bank_at_handoff[handoffs] = handoff_bank;
      drop_pulses_at_handoff[handoffs] = drop_pulses;
      overflow_at_handoff[handoffs] = overflow_pulses;
      handoffs++;
    end
    if (sweep_start) begin
      drop_pulses = 0;
      overflow_pulses = 0;
    end
    if (seg_dropped) begin
      drop_pulses++;
    end
    if (overflow) begin
      overflow_pulses++;
    end
    proc_idle <= idle_list[starts];
  end

  // count the rarer paths of the front end
  int cover_tail = 0;
  int cover_old_header = 0;
  int cover_lead0_store = 0;
  int cover_disabled_work = 0;
  int cover_clipped = 0;

  always @(posedge clk) begin
    if (u_front_end.tail_write) begin
      cover_tail++;
    end
    if (u_front_end.old_header) begin
      cover_old_header++;
    end
    if (u_front_end.store && u_front_end.s2_rec_q.len == 6'd1) begin
      cover_lead0_store++;
    end
    if (!u_front_end.s2_enabled_q && (u_front_end.old_header || u_front_end.tail_write)) begin
      cover_disabled_work++;
    end
    if (u_front_end.close_length) begin
      cover_clipped++;
    end
  end

  // compare a handed-off sweep bank with the model
  always @(posedge clk) begin
    if (fe_done) begin
      logic [95:0] item;
      int sweep_words;
      sweep_words = 0;
      item = expect_fe[fe_pointer];
      while (item[95:88] == 8'h01 && item[87:80] == 8'(fe_sweeps)) begin
        checks++;
        sweep_words++;
        if (bank[bank_at_handoff[fe_sweeps]][item[73:64]] !== item[63:0]) begin
          errors++;
          if (errors < 20) begin
            $display("ERROR: sweep %0d bank %0d word %0d is %016x, expected %016x", fe_sweeps,
                     bank_at_handoff[fe_sweeps], item[73:64], bank[bank_at_handoff[fe_sweeps]][item[73:64]], item[63:0]);
          end
        end
        fe_pointer++;
        item = expect_fe[fe_pointer];
      end
      if (item[95:88] != 8'h02 || item[87:80] != 8'(fe_sweeps)) begin
        $display("ERROR: unexpected hand-off %0d", fe_sweeps);
        errors++;
      end else begin
        checks++;
        if (seg_count !== item[54:48] || fiber_counts !== item[47:24] || gas_count !== item[20:16]
            || too_long !== item[15] || drop_pulses_at_handoff[fe_sweeps] != int'(item[14:0])) begin
          errors++;
          $display("ERROR: sweep %0d counts %0d %06x %0d long %0d drops %0d, expected %0d %06x %0d long %0d drops %0d",
                   fe_sweeps, seg_count, fiber_counts, gas_count, too_long, drop_pulses_at_handoff[fe_sweeps],
                   item[54:48], item[47:24], item[20:16], item[15], item[14:0]);
        end
        fe_pointer++;
      end
      $display("sweep %0d: bank %0d, %0d segments, %0d words compared, errors so far %0d",
               fe_sweeps, bank_at_handoff[fe_sweeps], seg_count, sweep_words, errors);
      fe_sweeps++;
    end
  end

  // compare a finished fringe table with the model
  always @(posedge clk) begin
    if (ts_done) begin
      logic [95:0] item;
      int entries;
      entries = 0;
      item = expect_ts[ts_pointer];
      while (item[95:88] == 8'h03 && item[87:80] == 8'(ts_sweeps)) begin
        checks++;
        entries++;
        if (fringe[ts_sweeps % 2][item[72:64]] !== item[31:0]) begin
          errors++;
          if (errors < 20) begin
            $display("ERROR: sweep %0d fringe entry %0d is %08x, expected %08x", ts_sweeps, item[72:64],
                     fringe[ts_sweeps % 2][item[72:64]], item[31:0]);
          end
        end
        ts_pointer++;
        item = expect_ts[ts_pointer];
      end
      checks++;
      if (item[95:88] != 8'h04 || fringe_count !== item[10:1] || (overflow_at_handoff[ts_sweeps] != 0) !== item[0]) begin
        errors++;
        $display("ERROR: sweep %0d fringe count %0d overflow %0d, expected %0d %0d", ts_sweeps, fringe_count,
                 overflow_at_handoff[ts_sweeps], item[10:1], item[0]);
      end
      ts_pointer++;
      $display("sweep %0d: %0d crossings, %0d entries compared", ts_sweeps, fringe_count, entries);
      ts_sweeps++;
    end
  end

  initial begin
    int index;
    int seen;
    if (!$value$plusargs("dir=%s", dir)) begin
      dir = ".";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gaps=%d", gap_percent));
    $readmemh({dir, "/length.hex"}, length_word);
    $readmemh({dir, "/pause.hex"}, pause_word);
    $readmemh({dir, "/stream.hex"}, stream);
    $readmemh({dir, "/idle.hex"}, idle_list);
    $readmemh({dir, "/config.hex"}, config_word);
    $readmemh({dir, "/expect_fe.hex"}, expect_fe);
    $readmemh({dir, "/expect_ts.hex"}, expect_ts);
    words = 0;
    markers = 0;
    while (words < int'(length_word[0])) begin
      if (stream[words][15]) begin
        markers++;
      end
      words++;
    end
    drop_expected = int'(pause_word[2]);
    thresh = config_word[0][133:22];
    base_shift = config_word[0][17:14];
    etalon_shift = config_word[0][21:18];
    etalon_hyst = config_word[0][13:0];
    $display("front end bench: %0d words, %0d markers, gaps %0d%%, seed %0d", words, markers, gap_percent, seed);

    // Reset, then play the stream with random gaps, and disable as soon as the last marker is
    // taken. Inputs change 1 ns after the edge because Verilator commits this process's
    // assignments before the edge reaches the flops behind the pending sample gates.
    repeat (5) @(posedge clk);
    #1;
    rst_n <= 1'b1;
    enable <= 1'b1;
    repeat (3) @(posedge clk);
    #1;
    index = 0;
    seen = 0;
    while (index < words) begin
      // Drain, disable for a while, and resume with the first frame after the window
      if (index == int'(pause_word[0])) begin
        in_valid <= 1'b0;
        repeat (12) @(posedge clk);
        #1;
        enable <= 1'b0;
        repeat (40) @(posedge clk);
        #1;
        enable <= 1'b1;
        index = int'(pause_word[1]);
        $display("  enable low from word %0d to %0d", pause_word[0], pause_word[1]);
      end
      if ($urandom_range(99) < gap_percent) begin
        in_valid <= 1'b0;
      end else begin
        in_valid <= 1'b1;
        in_word <= stream[index];
        if (stream[index][15]) begin
          seen++;
        end
        index++;
      end
      @(posedge clk);
      #1;
      if (seen == markers && starts == markers) begin
        break;
      end
      if (index % 100000 == 0 && in_valid) begin
        $display("  %0d words played, %0d sweeps checked", index, fe_sweeps);
      end
    end
    in_valid <= 1'b0;
    enable <= 1'b0;
    repeat (200) @(posedge clk);

    if (drops != drop_expected) begin
      $display("ERROR: %0d dropped sweeps, expected %0d", drops, drop_expected);
      errors++;
    end
    if (expect_fe[fe_pointer][95:88] != 8'hff || expect_ts[ts_pointer][95:88] != 8'hff) begin
      $display("ERROR: only %0d and %0d sweeps checked", fe_sweeps, ts_sweeps);
      errors++;
    end
    $display("%0d checks, %0d hand-offs, %0d drops", checks, handoffs, drops);
    $display("covered: %0d deferred tail words, %0d old-sweep headers, %0d first stores after an open at n = 0, %0d old-sweep writes while disabled, %0d clipped closes",
             cover_tail, cover_old_header, cover_lead0_store, cover_disabled_work, cover_clipped);
    if (errors == 0) begin
      $display("PASS front_end_tb");
    end else begin
      $display("FAIL front_end_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
