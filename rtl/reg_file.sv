// Register file

module reg_file (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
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

  logic             load_write;
  logic             load_read_addr;
  logic             load_read_hold;
  logic             load_irq_mask;
  logic             load_fit_mode;
  logic             load_base_shift;
  logic             load_expect;
  logic             load_nu_start;
  logic             load_nu_step;
  logic             load_match_window;
  logic             load_etalon_hyst;
  logic [7:0]       load_thresh;
  logic [15:0]      load_gas_line;
  logic             load_sweep_count;
  logic             load_segment_drop_count;
  logic             load_sweep_drop_count;

  logic             clk_write;
  logic             clk_read_addr;
  logic             clk_read_hold;
  logic             clk_ctrl;
  logic             clk_irq_mask;
  logic             clk_fit_mode;
  logic             clk_base_shift;
  logic             clk_expect;
  logic             clk_nu_start;
  logic             clk_nu_step;
  logic             clk_match_window;
  logic             clk_etalon_hyst;
  logic             clk_sweep_count;
  logic             clk_segment_drop_count;
  logic             clk_sweep_drop_count;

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
  assign load_write = write_toggle_sync ^ write_toggle_seen_q;
  assign load_read_addr = read_toggle_sync ^ read_toggle_seen_q;

  clock_gate u_cg_write (
    .clk_in     (clk),
    .enable     (load_write),
    .test_enable(scan_en),
    .clk_out    (clk_write)
  );

  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      write_addr_q <= 7'd0;
      write_data_q <= 28'd0;
      write_msb_q <= 1'b0;
    end else if (load_write) begin
      write_addr_q <= wr_addr;
      write_data_q <= wr_data[27:0];
      write_msb_q <= wr_data[31];
    end
  end

  clock_gate u_cg_read_addr (
    .clk_in     (clk),
    .enable     (load_read_addr),
    .test_enable(scan_en),
    .clk_out    (clk_read_addr)
  );

  always_ff @(posedge clk_read_addr or negedge rst_n) begin
    if (!rst_n) begin
      read_addr_q <= 7'd0;
    end else if (load_read_addr) begin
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
      bist_start_q <= 1'b0;
    end else begin
      bist_start_q <= write_ctrl & write_data_q[3] & bist_accept;
    end
  end

  clock_gate u_cg_ctrl (
    .clk_in     (clk),
    .enable     (write_ctrl),
    .test_enable(scan_en),
    .clk_out    (clk_ctrl)
  );

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      adc_reset_q <= 1'b0;
    end else if (write_ctrl) begin
      enable_q <= write_data_q[0];
      adc_reset_q <= write_data_q[2];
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

  // event counters, the saturation guards in their own load conditions
  assign load_sweep_count = frame_sent_q;
  assign load_segment_drop_count = segment_drop_q;
  assign load_sweep_drop_count = sweep_dropped_q;

  clock_gate u_cg_sweep_count (
    .clk_in     (clk),
    .enable     (load_sweep_count),
    .test_enable(scan_en),
    .clk_out    (clk_sweep_count)
  );

  always_ff @(posedge clk_sweep_count or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count_q <= 32'd0;
    end else if (load_sweep_count) begin
      sweep_count_q <= sweep_count_q + 32'd1;
    end
  end

  clock_gate u_cg_segment_drop_count (
    .clk_in     (clk),
    .enable     (load_segment_drop_count),
    .test_enable(scan_en),
    .clk_out    (clk_segment_drop_count)
  );

  always_ff @(posedge clk_segment_drop_count or negedge rst_n) begin
    if (!rst_n) begin
      segment_drop_count_q <= 16'd0;
    end else if (load_segment_drop_count && segment_drop_count_q != 16'hFFFF) begin
      segment_drop_count_q <= segment_drop_count_q + 16'd1;
    end
  end

  clock_gate u_cg_sweep_drop_count (
    .clk_in     (clk),
    .enable     (load_sweep_drop_count),
    .test_enable(scan_en),
    .clk_out    (clk_sweep_drop_count)
  );

  always_ff @(posedge clk_sweep_drop_count or negedge rst_n) begin
    if (!rst_n) begin
      sweep_drop_count_q <= 16'd0;
    end else if (load_sweep_drop_count && sweep_drop_count_q != 16'hFFFF) begin
      sweep_drop_count_q <= sweep_drop_count_q + 16'd1;
    end
  end

  // configuration registers
  assign load_irq_mask = write_select_q[ADDR_IRQ_MASK[5:0]];
  assign load_fit_mode = write_select_q[ADDR_FIT_MODE[5:0]];
  assign load_base_shift = write_select_q[ADDR_BASE_SHIFT[5:0]];
  assign load_expect = write_select_q[ADDR_EXPECT[5:0]];
  assign load_nu_start = write_select_q[ADDR_NU_START[5:0]];
  assign load_nu_step = write_select_q[ADDR_NU_STEP[5:0]];
  assign load_match_window = write_select_q[ADDR_MATCH_WINDOW[5:0]];
  assign load_etalon_hyst = write_select_q[ADDR_ETALON_HYST[5:0]];

  clock_gate u_cg_irq_mask (
    .clk_in     (clk),
    .enable     (load_irq_mask),
    .test_enable(scan_en),
    .clk_out    (clk_irq_mask)
  );

  always_ff @(posedge clk_irq_mask or negedge rst_n) begin
    if (!rst_n) begin
      irq_mask_q <= 12'd0;
    end else if (load_irq_mask) begin
      irq_mask_q <= write_data_q[11:0];
    end
  end

  clock_gate u_cg_fit_mode (
    .clk_in     (clk),
    .enable     (load_fit_mode),
    .test_enable(scan_en),
    .clk_out    (clk_fit_mode)
  );

  always_ff @(posedge clk_fit_mode or negedge rst_n) begin
    if (!rst_n) begin
      fit_mode_q <= 8'd0;
    end else if (load_fit_mode) begin
      fit_mode_q <= write_data_q[7:0];
    end
  end

  clock_gate u_cg_base_shift (
    .clk_in     (clk),
    .enable     (load_base_shift),
    .test_enable(scan_en),
    .clk_out    (clk_base_shift)
  );

  always_ff @(posedge clk_base_shift or negedge rst_n) begin
    if (!rst_n) begin
      base_shift_q <= 4'd6;
      etalon_shift_q <= 4'd8;
    end else if (load_base_shift) begin
      base_shift_q <= write_data_q[3:0];
      etalon_shift_q <= write_data_q[7:4];
    end
  end

  clock_gate u_cg_expect (
    .clk_in     (clk),
    .enable     (load_expect),
    .test_enable(scan_en),
    .clk_out    (clk_expect)
  );

  always_ff @(posedge clk_expect or negedge rst_n) begin
    if (!rst_n) begin
      expect_q <= 24'hCCCCCC;
    end else if (load_expect) begin
      expect_q <= write_data_q[23:0];
    end
  end

  clock_gate u_cg_nu_start (
    .clk_in     (clk),
    .enable     (load_nu_start),
    .test_enable(scan_en),
    .clk_out    (clk_nu_start)
  );

  always_ff @(posedge clk_nu_start or negedge rst_n) begin
    if (!rst_n) begin
      nu_start_q <= 28'd0;
    end else if (load_nu_start) begin
      nu_start_q <= write_data_q[27:0];
    end
  end

  clock_gate u_cg_nu_step (
    .clk_in     (clk),
    .enable     (load_nu_step),
    .test_enable(scan_en),
    .clk_out    (clk_nu_step)
  );

  always_ff @(posedge clk_nu_step or negedge rst_n) begin
    if (!rst_n) begin
      nu_step_q <= 20'd0;
    end else if (load_nu_step) begin
      nu_step_q <= write_data_q[19:0];
    end
  end

  clock_gate u_cg_match_window (
    .clk_in     (clk),
    .enable     (load_match_window),
    .test_enable(scan_en),
    .clk_out    (clk_match_window)
  );

  always_ff @(posedge clk_match_window or negedge rst_n) begin
    if (!rst_n) begin
      match_window_q <= 16'h0800;
    end else if (load_match_window) begin
      match_window_q <= write_data_q[15:0];
    end
  end

  clock_gate u_cg_etalon_hyst (
    .clk_in     (clk),
    .enable     (load_etalon_hyst),
    .test_enable(scan_en),
    .clk_out    (clk_etalon_hyst)
  );

  always_ff @(posedge clk_etalon_hyst or negedge rst_n) begin
    if (!rst_n) begin
      etalon_hyst_q <= 14'd64;
    end else if (load_etalon_hyst) begin
      etalon_hyst_q <= write_data_q[13:0];
    end
  end

  // thresholds at 0x10..0x17
  for (genvar index = 0; index < 8; index++) begin : g_thresh
    logic clk_thresh;

    assign load_thresh[index] = write_select_q[16 + index];

    clock_gate u_cg_thresh (
      .clk_in     (clk),
      .enable     (load_thresh[index]),
      .test_enable(scan_en),
      .clk_out    (clk_thresh)
    );

    always_ff @(posedge clk_thresh or negedge rst_n) begin
      if (!rst_n) begin
        thresh_q[index*14 +: 14] <= THRESH_RESET;
      end else if (load_thresh[index]) begin
        thresh_q[index*14 +: 14] <= write_data_q[13:0];
      end
    end
  end

  // gas lines at 0x20..0x2F
  for (genvar index = 0; index < 16; index++) begin : g_gas_line
    logic clk_gas_line;

    assign load_gas_line[index] = write_select_q[32 + index];

    clock_gate u_cg_gas_line (
      .clk_in     (clk),
      .enable     (load_gas_line[index]),
      .test_enable(scan_en),
      .clk_out    (clk_gas_line)
    );

    always_ff @(posedge clk_gas_line or negedge rst_n) begin
      if (!rst_n) begin
        gas_valid_q[index] <= 1'b0;
        gas_freq_q[index*28 +: 28] <= 28'd0;
      end else if (load_gas_line[index]) begin
        gas_valid_q[index] <= write_msb_q;
        gas_freq_q[index*28 +: 28] <= write_data_q[27:0];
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
  assign load_read_hold = read_strobe_q;

  clock_gate u_cg_read_hold (
    .clk_in     (clk),
    .enable     (load_read_hold),
    .test_enable(scan_en),
    .clk_out    (clk_read_hold)
  );

  always_ff @(posedge clk_read_hold or negedge rst_n) begin
    if (!rst_n) begin
      read_hold_q <= 32'd0;
    end else if (load_read_hold) begin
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

`ifndef SYNTHESIS
  // Check that every bank gate is open when its registers load. Judge only the cycles after a
  // reset has acted, since under a random start rst_n can be low from time zero without an edge.
  bit reset_acted = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_acted <= 1'b1;
    end else if (reset_acted) begin
      ctrl_gate_open: assert (!write_ctrl || u_cg_ctrl.enable || scan_en);
      irq_mask_gate_open: assert (!load_irq_mask || u_cg_irq_mask.enable || scan_en);
      fit_mode_gate_open: assert (!load_fit_mode || u_cg_fit_mode.enable || scan_en);
      base_shift_gate_open: assert (!load_base_shift || u_cg_base_shift.enable || scan_en);
      expect_gate_open: assert (!load_expect || u_cg_expect.enable || scan_en);
      nu_start_gate_open: assert (!load_nu_start || u_cg_nu_start.enable || scan_en);
      nu_step_gate_open: assert (!load_nu_step || u_cg_nu_step.enable || scan_en);
      match_window_gate_open: assert (!load_match_window || u_cg_match_window.enable || scan_en);
      etalon_hyst_gate_open: assert (!load_etalon_hyst || u_cg_etalon_hyst.enable || scan_en);
      sweep_count_gate_open: assert (!load_sweep_count || u_cg_sweep_count.enable || scan_en);
      segment_drop_count_gate_open: assert (!load_segment_drop_count || u_cg_segment_drop_count.enable || scan_en);
      sweep_drop_count_gate_open: assert (!load_sweep_drop_count || u_cg_sweep_drop_count.enable || scan_en);
      write_gate_open: assert (!load_write || u_cg_write.enable || scan_en);
      read_addr_gate_open: assert (!load_read_addr || u_cg_read_addr.enable || scan_en);
      read_hold_gate_open: assert (!load_read_hold || u_cg_read_hold.enable || scan_en);
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_thresh_check
    always @(posedge clk) begin
      if (rst_n && reset_acted) begin
        thresh_gate_open: assert (!load_thresh[index] || g_thresh[index].u_cg_thresh.enable || scan_en);
      end
    end
  end

  for (genvar index = 0; index < 16; index++) begin : g_gas_line_check
    always @(posedge clk) begin
      if (rst_n && reset_acted) begin
        gas_line_gate_open: assert (!load_gas_line[index] || g_gas_line[index].u_cg_gas_line.enable || scan_en);
      end
    end
  end
`endif

endmodule
