// ADC capture and input FIFO testbench

`timescale 1ns / 1ps

module cdc_fifo_tb;

  real         wr_half = 5.0;
  real         rd_half = 5.0;
  logic        wr_clk = 1'b0;
  logic        rd_clk = 1'b0;
  logic        rst_n_pad = 1'b0;
  logic        wr_rst_n;
  logic        rd_rst_n;
  logic [13:0] adc_data = '0;
  logic        adc_frame = 1'b0;
  logic        sweep_trig = 1'b0;
  logic        wr_valid;
  logic [15:0] wr_word;
  logic        rd_valid;
  logic [15:0] rd_word;
  logic        overflow;

  // stream state in the ADC domain
  longint      sample_index = 0;
  longint      trig_at [$];
  longint      marker_due [$];
  longint      release_index = -1;
  int          trig_width = 8;
  logic        wr_rst_seen = 1'b0;
  logic        trig_before = 1'b0;

  // scoreboard
  logic [15:0] expected [$];
  int          errors = 0;
  int          run_errors = 0;
  int          words_checked = 0;
  int          frames_dropped = 0;
  int          markers_seen = 0;
  int          markers_expected = 0;
  int          markers_owed = 0;
  int          markers_late = 0;
  int          max_level = 0;
  int          overflow_rises = 0;
  logic        overflow_before = 1'b0;
  bit          checking = 1'b0;
  bit          overflow_run = 1'b0;

  always begin
    #(wr_half) wr_clk = !wr_clk;
  end

  always begin
    #(rd_half) rd_clk = !rd_clk;
  end

  sync_reset u_wr_reset (
    .clk      (wr_clk),
    .rst_n_in (rst_n_pad),
    .test_mode(1'b0),
    .rst_n_out(wr_rst_n)
  );

  sync_reset u_rd_reset (
    .clk      (rd_clk),
    .rst_n_in (rst_n_pad),
    .test_mode(1'b0),
    .rst_n_out(rd_rst_n)
  );

  adc_capture u_capture (
    .adc_dco   (wr_clk),
    .adc_rst_n (wr_rst_n),
    .adc_data  (adc_data),
    .adc_frame (adc_frame),
    .sweep_trig(sweep_trig),
    .wr_valid  (wr_valid),
    .wr_word   (wr_word)
  );

  cdc_fifo #(
    .DEPTH(32),
    .WIDTH(16)
  ) u_fifo (
    .wr_clk  (wr_clk),
    .wr_rst_n(wr_rst_n),
    .scan_en (1'b0),
    .wr_valid(wr_valid),
    .wr_word (wr_word),
    .rd_clk  (rd_clk),
    .rd_rst_n(rd_rst_n),
    .rd_valid(rd_valid),
    .rd_word (rd_word),
    .overflow(overflow)
  );

  // Drive sample i after the edge that captures sample i-1; the data is the sample index
  always @(posedge wr_clk) begin
    longint next;
    next = sample_index + 1;
    if (wr_rst_n && !wr_rst_seen) begin
      release_index = sample_index;
    end
    wr_rst_seen <= wr_rst_n;
    #1;
    sample_index = next;
    adc_data = 14'(next);
    adc_frame = (next % 8 == 0);
    trig_before = sweep_trig;
    sweep_trig = 1'b0;
    foreach (trig_at[i]) begin
      if (next >= trig_at[i] && next < trig_at[i] + trig_width) begin
        sweep_trig = 1'b1;
      end
    end
    if (sweep_trig && !trig_before && release_index >= 0) begin
      marker_due.push_back((next + 8) / 8 * 8);
      markers_expected++;
    end
  end

  // A trigger rising at sample j marks the first frame that starts after j. A trigger that
  // rose while the capture side was in reset is ignored.
  always @(posedge wr_clk) begin
    if (wr_valid) begin
      longint due;
      due = (marker_due.size() > 0) ? marker_due[0] : -1;
      if (checking) begin
        expected.push_back(wr_word);
      end
      if (wr_word[14] && due >= 0 && 14'(due) == wr_word[13:0] && sample_index - due < 64) begin
        void'(marker_due.pop_front());
        if (!wr_word[15]) begin
          errors++;
          run_errors++;
          $display("ERROR: no marker on sample %0d", due);
        end
      end else if (wr_word[15]) begin
        errors++;
        run_errors++;
        $display("ERROR: marker on sample word %04x, next due %0d", wr_word[13:0], due);
      end
    end
  end

  // Compare the read stream with the written one, allowing whole frames dropped at a marker.
  // A marker dropped with its frame is owed, and every frame read while one is owed must
  // carry it.
  always @(posedge rd_clk) begin
    logic [15:0] head;
    bit          owed_mark;
    if (rd_valid && checking) begin
      if (rd_word[15]) begin
        markers_seen++;
      end
      head = (expected.size() > 0) ? expected[0] : 16'd0;
      owed_mark = head[14] && markers_owed > 0;
      if (expected.size() == 0) begin
        errors++;
        run_errors++;
        $display("ERROR: read %04x that was never written", rd_word);
      end else if (head[14:0] == rd_word[14:0] && rd_word[15] == (head[15] || owed_mark)) begin
        if (rd_word[15] && !head[15]) begin
          markers_owed--;
          markers_late++;
        end
        void'(expected.pop_front());
        words_checked++;
      end else if (head[15:14] == 2'b11 && rd_word[15:14] == 2'b11) begin
        int skipped;
        skipped = 0;
        while (expected.size() >= 8 && head[14] && head[13:0] != rd_word[13:0] && skipped < 64) begin
          markers_owed += int'(head[15]);
          for (int k = 0; k < 8; k++) begin
            void'(expected.pop_front());
          end
          head = (expected.size() > 0) ? expected[0] : 16'd0;
          skipped++;
        end
        if (expected.size() > 0 && head[14] && head[13:0] == rd_word[13:0]) begin
          markers_owed += int'(head[15]) - 1;
          void'(expected.pop_front());
          frames_dropped += skipped;
          words_checked++;
        end else begin
          errors++;
          run_errors++;
          $display("ERROR: read %04x after a marker, could not match by dropping whole frames", rd_word);
        end
      end else if (owed_mark && head[14:0] == rd_word[14:0]) begin
        errors++;
        run_errors++;
        $display("ERROR: read %04x without the marker owed since an earlier frame", rd_word);
        markers_owed--;
        void'(expected.pop_front());
      end else if (!overflow_run) begin
        errors++;
        run_errors++;
        if (run_errors < 10) begin
          $display("ERROR: read %04x, expected %04x", rd_word, head);
        end
        void'(expected.pop_front());
      end
    end
  end

  // count rises of the overflow flag on the read side
  always @(posedge rd_clk) begin
    if (checking && overflow && !overflow_before) begin
      overflow_rises++;
    end
    overflow_before = overflow;
  end

  // watch the occupancy seen by the write side
  always @(posedge wr_clk) begin
    if (checking && int'(u_fifo.level_stay) > max_level) begin
      max_level = int'(u_fifo.level_stay);
    end
  end

  // One run: reset both sides, release at a random phase, play samples with triggers at
  // the given spacing, the first one the given number of samples after the release
  task automatic run(input string name, input real ppm, input int samples, input int first, input int spacing,
                     input int spread, input bit expect_overflow, input bit pairs = 1'b0);
    int dropped_before;
    rst_n_pad = 1'b0;
    checking = 1'b0;
    overflow_run = expect_overflow;
    wr_half = 5.0 * (1.0 - ppm * 1.0e-6);
    rd_half = 5.0;
    repeat (20) @(posedge wr_clk);
    repeat (20) @(posedge rd_clk);
    #($urandom_range(9999) * 0.001);
    expected.delete();
    trig_at.delete();
    marker_due.delete();
    run_errors = 0;
    words_checked = 0;
    dropped_before = frames_dropped;
    markers_seen = 0;
    markers_expected = 0;
    markers_owed = 0;
    markers_late = 0;
    max_level = 0;
    overflow_rises = 0;
    release_index = -1;

    // Schedule the triggers from the reset release at the pad, some may fall inside the reset.
    // A pair adds a trigger one frame after each, both four samples high.
    trig_width = pairs ? 4 : 8;
    if (first >= 0) begin
      longint at;
      at = sample_index + 2 + first;
      while (at < sample_index + samples - 64) begin
        trig_at.push_back(at);
        if (pairs) begin
          trig_at.push_back(at + 8);
        end
        at += spacing + $urandom_range(spread);
      end
    end
    checking = 1'b1;
    rst_n_pad = 1'b1;
    wait (release_index >= 0);

    while (sample_index < release_index + samples) begin
      @(posedge wr_clk);
    end
    trig_at.delete();
    repeat (200) @(posedge wr_clk);
    checking = 1'b0;

    if (expect_overflow && !overflow) begin
      errors++;
      run_errors++;
      $display("ERROR: %s: no overflow", name);
    end
    if (!expect_overflow && overflow) begin
      errors++;
      run_errors++;
      $display("ERROR: %s: unexpected overflow", name);
    end
    if (!expect_overflow && markers_seen != markers_expected) begin
      errors++;
      run_errors++;
      $display("ERROR: %s: %0d markers read, %0d expected", name, markers_seen, markers_expected);
    end
    if (marker_due.size() != 0) begin
      errors++;
      run_errors++;
      $display("ERROR: %s: %0d markers never written", name, marker_due.size());
    end
    if (!expect_overflow && markers_owed != 0) begin
      errors++;
      run_errors++;
      $display("ERROR: %s: %0d markers still owed", name, markers_owed);
    end
    $display("%-22s %6.0f ppm: %7d words checked, %3d markers, %2d late, %3d frames dropped, peak level %2d, overflow %0d, errors %0d",
             name, ppm, words_checked, markers_seen, markers_late, frames_dropped - dropped_before, max_level, overflow,
             run_errors);
  endtask

  initial begin
    int offsets;
    offsets = 40;
    void'($value$plusargs("offsets=%d", offsets));
    $display("input FIFO bench");

    // equal and offset frequencies with sweeps long enough to gain about ten words
    run("same clock", 0.0, 60000, 3, 5000, 4000, 1'b0);
    run("+200 ppm", 200.0, 320000, 3, 50000, 16, 1'b0);
    run("-200 ppm", -200.0, 320000, 3, 50000, 16, 1'b0);
    run("+2000 ppm", 2000.0, 80000, 11, 5000, 16, 1'b0);
    run("-2000 ppm", -2000.0, 80000, 11, 5000, 16, 1'b0);
    run("+1%", 10000.0, 40000, 19, 1000, 16, 1'b0);
    run("-1%", -10000.0, 40000, 19, 1000, 16, 1'b0);
    run("+3% short sweeps", 30000.0, 20000, 5, 300, 64, 1'b0);

    // Pairs of triggers one frame apart. The second marker of a pair comes while the drop rule
    // still drops frames at the first, so it must go out late, on the frame after the first.
    run("+2000 ppm pairs", 2000.0, 120000, 11, 5000, 16, 1'b0, 1'b1);
    if (markers_late == 0) begin
      errors++;
      $display("ERROR: +2000 ppm pairs: no marker came while frames were dropped");
    end

    // a fast ADC without sweep starts must overflow
    run("+5% no triggers", 50000.0, 4000, -1, 0, 0, 1'b1);

    // Overflow every sweep after the first marker. The flag must rise again in each one, since
    // sweep control drops a sweep only on a rise.
    run("+1% every sweep full", 10000.0, 40000, 19, 5000, 16, 1'b1);
    $display("%-22s %0d overflow rises for %0d sweeps", "+1% every sweep full", overflow_rises, markers_expected);
    if (overflow_rises != markers_expected) begin
      errors++;
      $display("ERROR: +1%% every sweep full: %0d overflow rises, expected one a sweep, %0d", overflow_rises,
               markers_expected);
    end

    // first trigger at many offsets after the reset, random frequency offset
    for (int k = 0; k < offsets; k++) begin
      real ppm;
      ppm = real'(int'($urandom_range(6000)) - 3000);
      run($sformatf("offset %0d", k), ppm, 6000, k, 1500, 500, 1'b0);
    end

    if (errors == 0) begin
      $display("PASS cdc_fifo_tb");
    end else begin
      $display("FAIL cdc_fifo_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
