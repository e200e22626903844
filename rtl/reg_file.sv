// Register file

module reg_file (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             wr_toggle,
  input  logic [6:0]       wr_addr,
  input  logic [31:0]      wr_data,
  input  logic             rd_toggle,
  input  logic [6:0]       rd_addr,
  output logic [31:0]      rd_data,
  input  logic             sweep_busy,
  input  logic             datapath_idle,
  input  logic             enable_active,
  input  logic             unanchored,
  input  logic             count_mismatch,
  input  logic             overrun,
  input  logic             fifo_overflow,
  input  logic             segment_drop,
  input  logic             fringe_overflow,
  input  logic             frame_sent,
  input  logic             sweep_dropped,
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic [6:0]       bist_pass,
  input  logic [6:0]       bist_fail,
  output logic             bist_start,
  output logic             enable,
  output logic             dp_reset_req,
  output logic             adc_reset_req,
  output logic [7:0]       fit_mode,
  output logic [3:0]       base_shift,
  output logic [3:0]       etalon_shift,
  output logic [23:0]      expect_count,
  output logic [27:0]      nu_start,
  output logic [19:0]      nu_step,
  output logic [15:0]      match_window,
  output logic [13:0]      etalon_hyst,
  output logic [8*14-1:0]  thresh,
  output logic [16*32-1:0] gas_line,
  output logic             irq
);

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_IRQ_MASK = 7'h03;
  localparam logic [6:0] ADDR_BIST_RESULT = 7'h04;
  localparam logic [6:0] ADDR_SWEEP_COUNT = 7'h05;
  localparam logic [6:0] ADDR_DROP_COUNT = 7'h06;
  localparam logic [6:0] ADDR_FIT_MODE = 7'h07;
  localparam logic [6:0] ADDR_BASE_SHIFT = 7'h08;
  localparam logic [6:0] ADDR_EXPECT = 7'h09;
  localparam logic [6:0] ADDR_NU_START = 7'h0A;
  localparam logic [6:0] ADDR_NU_STEP = 7'h0B;
  localparam logic [6:0] ADDR_MATCH_WINDOW = 7'h0C;
  localparam logic [6:0] ADDR_ETALON_HYST = 7'h0D;
  localparam logic [31:0] CHIP_ID = 32'hA1C0_0F03;
  localparam logic [13:0] THRESH_RESET = 14'd400;

  logic             write_toggle_sync;
  logic             read_toggle_sync;
  logic             write_toggle_seen_q;
  logic             read_toggle_seen_q;
  logic             write_strobe_q;
  logic             read_strobe_q;
  logic [6:0]       write_addr_q;
  logic [47:0]      write_select_q;
  logic [27:0]      write_data_q;
  logic             write_msb_q;
  logic [6:0]       read_addr_q;
  logic [31:0]      read_hold_q;
  logic [31:0]      read_value;

  logic             enable_q;
  logic             adc_reset_q;
  logic             dp_reset_q;
  logic [3:0]       dp_reset_count_q;
  logic             bist_start_q;
  logic [8:2]       status_q;
  logic             bist_done_seen_q;
  logic [11:0]      irq_mask_q;
  logic             irq_q;
  logic [31:0]      sweep_count_q;
  logic [15:0]      segment_drop_count_q;
  logic [15:0]      sweep_drop_count_q;
  logic [7:0]       fit_mode_q;
  logic [3:0]       base_shift_q;
  logic [3:0]       etalon_shift_q;
  logic [23:0]      expect_q;
  logic [27:0]      nu_start_q;
  logic [19:0]      nu_step_q;
  logic [15:0]      match_window_q;
  logic [13:0]      etalon_hyst_q;
  logic [8*14-1:0]  thresh_q;
  logic [15:0]      gas_valid_q;
  logic [16*28-1:0] gas_freq_q;

  logic             overrun_q;
  logic             fifo_overflow_q;
  logic             segment_drop_q;
  logic             fringe_overflow_q;
  logic             frame_sent_q;
  logic             sweep_dropped_q;

  logic             write_ctrl;
  logic             bist_accept;
  logic [8:2]       status_set;
  logic [8:2]       status_clear;
  logic [11:0]      status_value;
  logic [13:0]      thresh_selected;
  logic [31:0]      gas_selected;

  // synchronize the request toggles
  sync_bit u_write_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (wr_toggle),
    .q    (write_toggle_sync)
  );

  sync_bit u_read_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (rd_toggle),
    .q    (read_toggle_sync)
  );

  // detect toggle changes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_toggle_seen_q <= 1'b0;
      read_toggle_seen_q <= 1'b0;
      write_strobe_q <= 1'b0;
      read_strobe_q <= 1'b0;
    end else begin
      write_toggle_seen_q <= write_toggle_sync;
      read_toggle_seen_q <= read_toggle_sync;
      write_strobe_q <= write_toggle_sync ^ write_toggle_seen_q;
      read_strobe_q <= read_toggle_sync ^ read_toggle_seen_q;
    end
  end

  // Take address and data from the SCLK hold flops when the toggle arrives. They have
  // been stable since before the toggle changed and stay so until the next frame commits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr_q <= 7'd0;
      write_data_q <= 28'd0;
      write_msb_q <= 1'b0;
    end else if (write_toggle_sync ^ write_toggle_seen_q) begin
      write_addr_q <= wr_addr;
      write_data_q <= wr_data[27:0];
      write_msb_q <= wr_data[31];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr_q <= 7'd0;
    end else if (read_toggle_sync ^ read_toggle_seen_q) begin
      read_addr_q <= rd_addr;
    end
  end

  // decode the write target one cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select_q <= '0;
    end else begin
      for (int index = 0; index < 48; index++) begin
        write_select_q[index] <= write_strobe_q & (write_addr_q == 7'(index));
      end
    end
  end

  // control register, BIST start only with the datapath idle and left disabled
  assign write_ctrl = write_select_q[ADDR_CTRL[5:0]];
  assign bist_accept = !enable_q & !write_data_q[0] & datapath_idle & !bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      adc_reset_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      bist_start_q <= write_ctrl & write_data_q[3] & bist_accept;
      if (write_ctrl) begin
        enable_q <= write_data_q[0];
        adc_reset_q <= write_data_q[2];
      end
    end
  end

  // hold the datapath reset for 16 cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_reset_q <= 1'b0;
      dp_reset_count_q <= 4'd0;
    end else if (write_ctrl && write_data_q[1]) begin
      dp_reset_q <= 1'b1;
      dp_reset_count_q <= 4'd15;
    end else if (dp_reset_q) begin
      dp_reset_count_q <= dp_reset_count_q - 4'd1;
      if (dp_reset_count_q == 4'd0) begin
        dp_reset_q <= 1'b0;
      end
    end
  end

  // register the event inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_q <= 1'b0;
      fifo_overflow_q <= 1'b0;
      segment_drop_q <= 1'b0;
      fringe_overflow_q <= 1'b0;
      frame_sent_q <= 1'b0;
      sweep_dropped_q <= 1'b0;
    end else begin
      overrun_q <= overrun;
      fifo_overflow_q <= fifo_overflow;
      segment_drop_q <= segment_drop;
      fringe_overflow_q <= fringe_overflow;
      frame_sent_q <= frame_sent;
      sweep_dropped_q <= sweep_dropped;
    end
  end

  // sticky status bits, cleared by writing 1
  assign status_clear = write_select_q[ADDR_STATUS[5:0]] ? write_data_q[8:2] : 7'd0;
  assign status_set[2] = bist_done & !bist_done_seen_q;
  assign status_set[3] = write_ctrl & write_data_q[3] & !bist_accept;
  assign status_set[4] = overrun_q;
  assign status_set[5] = fifo_overflow_q;
  assign status_set[6] = segment_drop_q;
  assign status_set[7] = fringe_overflow_q;
  assign status_set[8] = frame_sent_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= 7'd0;
      bist_done_seen_q <= 1'b0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
      bist_done_seen_q <= bist_done;
    end
  end

  assign status_value = {enable_active, count_mismatch, unanchored, status_q, bist_busy, sweep_busy};

  // interrupt from the masked sticky bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(status_q & irq_mask_q[8:2]);
    end
  end

  // event counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count_q <= 32'd0;
      segment_drop_count_q <= 16'd0;
      sweep_drop_count_q <= 16'd0;
    end else begin
      if (frame_sent_q) begin
        sweep_count_q <= sweep_count_q + 32'd1;
      end
      if (segment_drop_q && segment_drop_count_q != 16'hFFFF) begin
        segment_drop_count_q <= segment_drop_count_q + 16'd1;
      end
      if (sweep_dropped_q && sweep_drop_count_q != 16'hFFFF) begin
        sweep_drop_count_q <= sweep_drop_count_q + 16'd1;
      end
    end
  end

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_mask_q <= 12'd0;
      fit_mode_q <= 8'd0;
      base_shift_q <= 4'd6;
      etalon_shift_q <= 4'd8;
      expect_q <= 24'hCCCCCC;
      nu_start_q <= 28'd0;
      nu_step_q <= 20'd0;
      match_window_q <= 16'h0800;
      etalon_hyst_q <= 14'd64;
    end else begin
      if (write_select_q[ADDR_IRQ_MASK[5:0]]) begin
        irq_mask_q <= write_data_q[11:0];
      end
      if (write_select_q[ADDR_FIT_MODE[5:0]]) begin
        fit_mode_q <= write_data_q[7:0];
      end
      if (write_select_q[ADDR_BASE_SHIFT[5:0]]) begin
        base_shift_q <= write_data_q[3:0];
        etalon_shift_q <= write_data_q[7:4];
      end
      if (write_select_q[ADDR_EXPECT[5:0]]) begin
        expect_q <= write_data_q[23:0];
      end
      if (write_select_q[ADDR_NU_START[5:0]]) begin
        nu_start_q <= write_data_q[27:0];
      end
      if (write_select_q[ADDR_NU_STEP[5:0]]) begin
        nu_step_q <= write_data_q[19:0];
      end
      if (write_select_q[ADDR_MATCH_WINDOW[5:0]]) begin
        match_window_q <= write_data_q[15:0];
      end
      if (write_select_q[ADDR_ETALON_HYST[5:0]]) begin
        etalon_hyst_q <= write_data_q[13:0];
      end
    end
  end

  // thresholds at 0x10..0x17
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh_q <= {8{THRESH_RESET}};
    end else begin
      for (int index = 0; index < 8; index++) begin
        if (write_select_q[16 + index]) begin
          thresh_q[index*14 +: 14] <= write_data_q[13:0];
        end
      end
    end
  end

  // gas lines at 0x20..0x2F
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gas_valid_q <= 16'd0;
      gas_freq_q <= '0;
    end else begin
      for (int index = 0; index < 16; index++) begin
        if (write_select_q[32 + index]) begin
          gas_valid_q[index] <= write_msb_q;
          gas_freq_q[index*28 +: 28] <= write_data_q[27:0];
        end
      end
    end
  end

  // select the read value
  assign thresh_selected = thresh_q[read_addr_q[2:0]*14 +: 14];
  assign gas_selected = {gas_valid_q[read_addr_q[3:0]], 3'd0, gas_freq_q[read_addr_q[3:0]*28 +: 28]};

  always_comb begin
    read_value = 32'd0;
    case (read_addr_q)
      ADDR_ID: begin
        read_value = CHIP_ID;
      end
      ADDR_CTRL: begin
        read_value = {29'd0, adc_reset_q, 1'b0, enable_q};
      end
      ADDR_STATUS: begin
        read_value = {20'd0, status_value};
      end
      ADDR_IRQ_MASK: begin
        read_value = {20'd0, irq_mask_q};
      end
      ADDR_BIST_RESULT: begin
        read_value = {15'd0, bist_done, 1'b0, bist_fail, 1'b0, bist_pass};
      end
      ADDR_SWEEP_COUNT: begin
        read_value = sweep_count_q;
      end
      ADDR_DROP_COUNT: begin
        read_value = {sweep_drop_count_q, segment_drop_count_q};
      end
      ADDR_FIT_MODE: begin
        read_value = {24'd0, fit_mode_q};
      end
      ADDR_BASE_SHIFT: begin
        read_value = {24'd0, etalon_shift_q, base_shift_q};
      end
      ADDR_EXPECT: begin
        read_value = {8'd0, expect_q};
      end
      ADDR_NU_START: begin
        read_value = {4'd0, nu_start_q};
      end
      ADDR_NU_STEP: begin
        read_value = {12'd0, nu_step_q};
      end
      ADDR_MATCH_WINDOW: begin
        read_value = {16'd0, match_window_q};
      end
      ADDR_ETALON_HYST: begin
        read_value = {18'd0, etalon_hyst_q};
      end
      7'h10, 7'h11, 7'h12, 7'h13, 7'h14, 7'h15, 7'h16, 7'h17: begin
        read_value = {18'd0, thresh_selected};
      end
      7'h20, 7'h21, 7'h22, 7'h23, 7'h24, 7'h25, 7'h26, 7'h27,
      7'h28, 7'h29, 7'h2A, 7'h2B, 7'h2C, 7'h2D, 7'h2E, 7'h2F: begin
        read_value = gas_selected;
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  // load the read-hold register for the SCLK domain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_hold_q <= 32'd0;
    end else if (read_strobe_q) begin
      read_hold_q <= read_value;
    end
  end

  assign rd_data = read_hold_q;

  // configuration outputs
  assign bist_start = bist_start_q;
  assign enable = enable_q;
  assign dp_reset_req = dp_reset_q;
  assign adc_reset_req = adc_reset_q;
  assign fit_mode = fit_mode_q;
  assign base_shift = base_shift_q;
  assign etalon_shift = etalon_shift_q;
  assign expect_count = expect_q;
  assign nu_start = nu_start_q;
  assign nu_step = nu_step_q;
  assign match_window = match_window_q;
  assign etalon_hyst = etalon_hyst_q;
  assign thresh = thresh_q;
  assign irq = irq_q;

  always_comb begin
    for (int line = 0; line < 16; line++) begin
      gas_line[line*32 +: 32] = {gas_valid_q[line], 3'd0, gas_freq_q[line*28 +: 28]};
    end
  end

endmodule
