// Full-chip smoke testbench

`timescale 1ns / 1ps

module chip_smoke_tb;

  parameter int FIT_LANES = 2;

  localparam int MAX_SAMPLES = 262144;
  localparam int MAX_REGS = 256;
  localparam int MAX_TRIGGERS = 64;
  localparam int MAX_EXPECT = 4096;
  localparam int IDLE_FRAMES = 64;

  // pins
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

  // case data
  string       case_dir;
  logic [15:0] samples [MAX_SAMPLES];
  logic [39:0] reg_writes [MAX_REGS];
  logic [31:0] triggers [MAX_TRIGGERS];
  logic [63:0] expected [MAX_EXPECT];
  int          sample_total;
  int          reg_total;
  int          trigger_total;
  int          frame_total;

  // run options
  int          dco_ppm;
  int          dp_reset_at;
  logic        tolerance;
  real         dco_half_period;

  // stream state
  logic        playing;
  int          sample_index;
  int          idle_frames_sent;
  longint      trigger_cycle;
  int          latency_max;

  // frame receiver state
  logic [7:0]  frame_bytes [1024];
  int          frame_length;
  int          frames_seen;
  int          expect_pointer;
  int          mismatches;
  int          errors;
  longint      cycle;

  alcove_fpe #(
    .FIT_LANES(FIT_LANES)
  ) u_chip (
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

  // clocks, adc_dco offset in phase
  initial begin
    clk = 1'b0;
    forever begin
      #5;
      clk = !clk;
    end
  end

  initial begin
    if (!$value$plusargs("ppm=%d", dco_ppm)) begin
      dco_ppm = 0;
    end
    dco_half_period = 5.0 / (1.0 + real'(dco_ppm) * 1.0e-6);
    adc_dco = 1'b0;
    #3.3;
    forever begin
      #(dco_half_period);
      adc_dco = !adc_dco;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // check whether the trigger pin is high for a sample
  function automatic logic trigger_at(input int index);
    for (int t = 0; t < trigger_total; t++) begin
      if (index >= int'(triggers[t]) && index < int'(triggers[t]) + 8) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // play the ADC stream, repeating frame 0 until the case starts
  always @(posedge adc_dco) begin
    #2;
    if (!playing) begin
      adc_data <= samples[sample_index % 8][13:0];
      adc_frame <= (sample_index % 8) == 0;
      sweep_trig <= 1'b0;
      if (sample_index % 8 == 7) begin
        idle_frames_sent <= idle_frames_sent + 1;
      end
      sample_index <= (sample_index + 1) % 8;
    end else if (sample_index < sample_total) begin
      adc_data <= samples[sample_index][13:0];
      adc_frame <= (sample_index % 8) == 0;
      sweep_trig <= trigger_at(sample_index);
      if (trigger_at(sample_index) && !sweep_trig) begin
        trigger_cycle <= cycle;
      end
      sample_index <= sample_index + 1;
    end else begin
      adc_data <= samples[sample_index % 8][13:0];
      adc_frame <= (sample_index % 8) == 0;
      sweep_trig <= 1'b0;
      sample_index <= sample_index + 1;
    end
  end

  // shift one SPI frame, mode 0, MSB first
  task automatic spi_frame(input int bits, input logic [47:0] word, output logic [31:0] read_data);
    read_data = '0;
    spi_cs_n = 1'b0;
    #50;
    for (int bit_index = 0; bit_index < bits; bit_index++) begin
      spi_mosi = word[bits-1-bit_index];
      #50;
      spi_sclk = 1'b1;
      if (bit_index >= 16) begin
        read_data = {read_data[30:0], spi_miso};
      end
      #50;
      spi_sclk = 1'b0;
    end
    #50;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #150;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame(40, {8'h00, 1'b0, address, data}, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi_frame(48, {1'b1, address, 40'h0}, data);
  endtask

  // compare a finished frame with the expected words
  task automatic check_frame();
    logic [7:0]  checksum;
    logic [7:0]  number;
    logic [7:0]  count;
    logic [7:0]  flags;
    logic [63:0] header;
    logic [63:0] words [128];
    int          frame_mismatches;
    int          latency;
    number = frame_bytes[1];
    count = frame_bytes[2];
    flags = frame_bytes[3];
    checksum = 8'h00;
    for (int i = 0; i < frame_length - 1; i++) begin
      checksum = checksum ^ frame_bytes[i];
    end
    if (frame_bytes[frame_length-2] != 8'h5A || frame_bytes[frame_length-1] != checksum) begin
      $display("ERROR frame %0d: trailer %02x, checksum %02x, expected %02x", frames_seen, frame_bytes[frame_length-2], frame_bytes[frame_length-1], checksum);
      errors++;
    end

    // sort the results by slot and index
    for (int r = 0; r < int'(count); r++) begin
      for (int b = 0; b < 8; b++) begin
        words[r][8*b +: 8] = frame_bytes[4 + 8*r + b];
      end
    end
    for (int i = 1; i < int'(count); i++) begin
      for (int j = i; j > 0 && words[j-1][52:46] > words[j][52:46]; j--) begin
        logic [63:0] swap;
        swap = words[j];
        words[j] = words[j-1];
        words[j-1] = swap;
      end
    end

    // compare with the expected frame
    frame_mismatches = 0;
    header = expected[expect_pointer];
    if (header == 64'hFFFF_FFFF_FFFF_FFFF) begin
      $display("ERROR frame %0d: no frame expected", frames_seen);
      errors++;
    end else begin
      if (header[15:8] != count || header[23:16] != number || header[7:0] != flags) begin
        $display("MISMATCH frame %0d header: sweep %0d, %0d results, flags %02x; expected sweep %0d, %0d results, flags %02x", frames_seen, number, count, flags, header[23:16], header[15:8], header[7:0]);
        frame_mismatches++;
      end
      for (int r = 0; r < int'(count) && r < int'(header[15:8]); r++) begin
        logic [63:0] want;
        logic        differs;
        want = expected[expect_pointer + 1 + r];
        if (tolerance) begin
          differs = (words[r][63:46] != want[63:46]) || (words[r][31:0] > want[31:0] + 2000) || (words[r][31:0] + 2000 < want[31:0]);
        end else begin
          differs = words[r] != want;
        end
        if (differs) begin
          if (frame_mismatches < 8) begin
            $display("MISMATCH frame %0d result %0d: %016x, expected %016x", frames_seen, r, words[r], expected[expect_pointer + 1 + r]);
          end
          frame_mismatches++;
        end
      end
      expect_pointer = expect_pointer + 1 + int'(header[15:8]);
    end
    mismatches = mismatches + frame_mismatches;
    latency = int'(cycle - trigger_cycle);
    if (latency > latency_max) begin
      latency_max = latency;
    end
    $display("frame %0d at cycle %0d: sweep %0d, %0d results, flags %02x, latency %0d cycles, %0d mismatches", frames_seen, cycle, number, count, flags, latency, frame_mismatches);
    for (int r = 0; r < int'(count) && r < 4; r++) begin
      $display("  slot %0d index %0d wavelength %0d fm amplitude %0d flags %02x", words[r][52:50], words[r][49:46], words[r][31:0], words[r][45:32], words[r][57:53]);
    end
    frames_seen++;
  endtask

  // trace the processing steps of each sweep
  logic map_done_seen;
  logic gas_done_seen;
  int   results_taken;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_chip.u_core.sweep_handoff) begin
        $display("  cycle %0d: hand-off, trigger + %0d", cycle, cycle - trigger_cycle);
      end
      if (u_chip.u_core.proc_start) begin
        $display("  cycle %0d: start, %0d segments, %0d crossings, %0d gas, trigger + %0d", cycle, u_chip.u_core.start_seg_count, u_chip.u_core.start_fringe_count, u_chip.u_core.start_gas_count, cycle - trigger_cycle);
        map_done_seen = 1'b0;
        gas_done_seen = 1'b0;
        results_taken = 0;
      end
      if (u_chip.u_core.gas_fits_done && !gas_done_seen && !u_chip.u_core.proc_start && u_chip.u_core.sweep_busy) begin
        gas_done_seen = 1'b1;
        $display("  cycle %0d: gas fits done, trigger + %0d", cycle, cycle - trigger_cycle);
      end
      if (u_chip.u_core.map_done && !map_done_seen && !u_chip.u_core.proc_start && u_chip.u_core.sweep_busy) begin
        map_done_seen = 1'b1;
        $display("  cycle %0d: map done, %0d intervals, unanchored %0d, trigger + %0d", cycle, u_chip.u_core.map_intervals, u_chip.u_core.unanchored, cycle - trigger_cycle);
      end
      if (u_chip.u_core.result_valid && u_chip.u_core.result_ready) begin
        results_taken++;
        if (results_taken == 1 || results_taken == int'(u_chip.u_core.start_result_count)) begin
          $display("  cycle %0d: result %0d, trigger + %0d", cycle, results_taken, cycle - trigger_cycle);
        end
      end
    end
  end

  // collect bytes on the forwarded clock
  always @(posedge res_clk) begin
    if (res_valid) begin
      if (frame_length == 0 && res_data != 8'hA5) begin
        $display("ERROR byte %02x outside a frame", res_data);
        errors++;
      end else begin
        frame_bytes[frame_length] = res_data;
        frame_length++;
        if (frame_length >= 3 && frame_length == 6 + 8 * int'(frame_bytes[2])) begin
          check_frame();
          frame_length = 0;
        end
      end
    end else if (res_data != 8'h00) begin
      $display("ERROR res_data %02x with res_valid low", res_data);
      errors++;
    end
  end

  initial begin
    logic [31:0] value;
    longint      deadline;
    int          frames_at_enable;

    // load the case
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/short";
    end
    if (!$value$plusargs("dp_reset_at=%d", dp_reset_at)) begin
      dp_reset_at = -1;
    end
    tolerance = $test$plusargs("tolerance");
    for (int i = 0; i < MAX_SAMPLES; i++) begin
      samples[i] = 16'hFFFF;
    end
    for (int i = 0; i < MAX_REGS; i++) begin
      reg_writes[i] = '1;
    end
    for (int i = 0; i < MAX_TRIGGERS; i++) begin
      triggers[i] = '1;
    end
    for (int i = 0; i < MAX_EXPECT; i++) begin
      expected[i] = '1;
    end
    $readmemh({case_dir, "/samples.hex"}, samples);
    $readmemh({case_dir, "/regs.hex"}, reg_writes);
    $readmemh({case_dir, "/trig.hex"}, triggers);
    $readmemh({case_dir, "/expect.hex"}, expected);
    sample_total = 0;
    while (sample_total < MAX_SAMPLES && samples[sample_total] != 16'hFFFF) begin
      sample_total++;
    end
    reg_total = 0;
    while (reg_total < MAX_REGS && reg_writes[reg_total] != '1) begin
      reg_total++;
    end
    trigger_total = 0;
    while (trigger_total < MAX_TRIGGERS && triggers[trigger_total] != '1) begin
      trigger_total++;
    end
    frame_total = 0;
    for (int i = 0; i < MAX_EXPECT && expected[i] != '1; i++) begin
      if (expected[i][63:56] == 8'hF0) begin
        frame_total++;
      end
    end
    $display("case %s: %0d samples, %0d register writes, %0d triggers, %0d frames expected, FIT_LANES %0d", case_dir, sample_total, reg_total, trigger_total, frame_total, FIT_LANES);
    if (sample_total == 0 || reg_total == 0) begin
      $display("FAIL chip_smoke_tb: case data missing");
      $finish;
    end

    // reset with both clocks running
    cycle = 0;
    playing = 1'b0;
    sample_index = 0;
    idle_frames_sent = 0;
    frame_length = 0;
    frames_seen = 0;
    expect_pointer = 0;
    mismatches = 0;
    errors = 0;
    trigger_cycle = 0;
    latency_max = 0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    repeat (20) begin
      @(posedge clk);
    end
    rst_n = 1'b1;
    repeat (20) begin
      @(posedge clk);
    end

    // check the SPI link
    spi_read(7'h00, value);
    $display("ID %08x", value);
    if (value != 32'hA1C0_0F03) begin
      $display("ERROR ID read %08x", value);
      errors++;
    end

    // run the memory BIST first when asked
    if ($test$plusargs("bist")) begin
      longint bist_start_cycle;
      spi_write(7'h01, 32'h0000_0008);
      bist_start_cycle = cycle;
      value = '0;
      while (!value[2]) begin
        repeat (2000) begin
          @(posedge clk);
        end
        spi_read(7'h02, value);
      end
      $display("BIST done within %0d cycles", cycle - bist_start_cycle);
      spi_read(7'h04, value);
      $display("BIST_RESULT %08x", value);
      if (value[16:0] != 17'h1_007F) begin
        $display("ERROR BIST result %08x", value);
        errors++;
      end
      spi_write(7'h02, 32'h0000_0004);
    end

    // write the case registers, CTRL last
    for (int i = 0; i < reg_total; i++) begin
      spi_write(reg_writes[i][38:32], reg_writes[i][31:0]);
    end
    spi_read(7'h09, value);
    $display("EXPECT %08x", value);
    spi_read(7'h01, value);
    $display("CTRL %08x after %0d writes", value, reg_total);

    // keep frame 0 running for a while, then play the case from its first sample
    frames_at_enable = idle_frames_sent;
    wait (idle_frames_sent >= frames_at_enable + IDLE_FRAMES);
    @(posedge adc_dco);
    while (sample_index != 0) begin
      @(posedge adc_dco);
    end
    playing = 1'b1;
    $display("stream starts at cycle %0d, adc_dco offset %0d ppm", cycle, dco_ppm);

    // pulse the datapath reset so that it releases near the requested sample
    if (dp_reset_at >= 0) begin
      wait (sample_index >= dp_reset_at - 440);
      spi_write(7'h01, 32'h0000_0003);
      $display("datapath reset written at sample %0d", sample_index);
    end

    // wait for the stream and every frame, or a time-out
    deadline = cycle + longint'(sample_total) + 40000;
    while (cycle < deadline && expected[expect_pointer] != 64'hFFFF_FFFF_FFFF_FFFF) begin
      @(posedge clk);
    end
    repeat (200) begin
      @(posedge clk);
    end
    spi_read(7'h02, value);
    $display("STATUS %08x", value);
    spi_read(7'h05, value);
    $display("SWEEP_COUNT %0d", value);
    spi_read(7'h06, value);
    $display("DROP_COUNT sweeps %0d segments %0d", value[31:16], value[15:0]);

    if (expected[expect_pointer] != 64'hFFFF_FFFF_FFFF_FFFF) begin
      $display("ERROR %0d of %0d frames seen by cycle %0d", frames_seen, frame_total, cycle);
      errors++;
    end
    $display("largest latency %0d cycles", latency_max);
    if (errors == 0 && mismatches == 0) begin
      $display("PASS chip_smoke_tb: %0d frames, 0 mismatches", frames_seen);
    end else begin
      $display("FAIL chip_smoke_tb: %0d frames, %0d mismatches, %0d errors", frames_seen, mismatches, errors);
    end
    $finish;
  end

endmodule
