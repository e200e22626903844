// Etalon fringe timestamper

module fringe_timestamper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        et_valid,
  input  logic [13:0] et_sample,
  input  logic [12:0] et_n,
  input  logic        sweep_handoff,
  input  logic        sweep_drop,
  input  logic        sweep_start,
  input  logic [13:0] etalon_hyst,
  input  logic [3:0]  base_shift,
  output logic [1:0]  fr_we,
  output logic [8:0]  fr_addr,
  output logic [31:0] fr_wdata,
  output logic        ts_done,
  output logic [9:0]  fringe_count,
  output logic        overflow
);

  localparam logic [9:0]  MAX_ENTRIES = 10'd512;
  localparam logic [22:0] SLOT_OFFSET = 23'd768;
  localparam logic [2:0]  LAST_STEP = 3'd5;

  // baseline
  logic [23:0] base_q;
  logic        primed_q;
  logic [13:0] baseline;
  logic [24:0] diff_q;
  logic        step_due_q;
  logic [24:0] base_step;

  // sample registered with its level
  logic        sample_q;
  logic        sample_primed_q;
  logic [12:0] n_q;
  logic        level_neg_q;
  logic [13:0] level_mag_q;
  logic [14:0] level_up;
  logic [14:0] level_down;
  logic        level_neg;
  logic [14:0] bound_high_q;
  logic [15:0] bound_low_q;
  logic        past_high_q;
  logic        past_low_q;

  // hysteresis and candidate
  logic        in_sweep_q;
  logic        high_q;
  logic        have_prev_q;
  logic        prev_neg_q;
  logic [13:0] prev_mag_q;
  logic        cand_valid_q;
  logic [12:0] cand_m_q;
  logic [13:0] cand_first_q;
  logic [13:0] cand_second_q;
  logic        cand_rise;
  logic        cand_fall;
  logic        cand_new;
  logic        cand_any;
  logic [12:0] cand_m;
  logic [13:0] cand_first;
  logic [13:0] cand_second;
  logic        emit_rise;
  logic        emit_fall;
  logic        emit;
  logic        accept;
  logic [9:0]  count_q;
  logic        overflow_q;

  // Interpolation divider: one cycle to form three times the divisor, then two quotient
  // bits a cycle from three parallel comparisons
  logic        busy_q;
  logic        finish_q;
  logic [2:0]  step_q;
  logic [12:0] job_m_q;
  logic        job_rise_q;
  logic [8:0]  job_addr_q;
  logic        job_bank_q;
  logic [15:0] rem_q;
  logic [14:0] divisor_q;
  logic [16:0] divisor3_q;
  logic [10:0] quotient_q;
  logic [17:0] rem4;
  logic [17:0] rem_sub1;
  logic [17:0] rem_sub2;
  logic [18:0] rem_sub3;
  logic [15:0] rem_next;
  logic [1:0]  digit;
  logic [22:0] entry_time;

  // sweep end
  logic        fill_bank_q;
  logic        done_pending_q;
  logic [1:0]  fr_we_q;
  logic [8:0]  fr_addr_q;
  logic [31:0] fr_wdata_q;
  logic        ts_done_q;
  logic [9:0]  fringe_count_q;

  // level against the baseline from before this sample
  assign baseline = primed_q ? base_q[23:10] : et_sample;
  assign level_up = {1'b0, et_sample} - {1'b0, baseline};
  assign level_down = {1'b0, baseline} - {1'b0, et_sample};
  assign level_neg = level_up[14];

  // Hysteresis bounds around the baseline, ready long before the next sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_high_q <= '0;
      bound_low_q <= '0;
    end else begin
      bound_high_q <= {1'b0, base_q[23:10]} + {1'b0, etalon_hyst};
      bound_low_q <= {2'd0, base_q[23:10]} - {2'd0, etalon_hyst};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= 1'b0;
      sample_primed_q <= 1'b0;
      n_q <= '0;
      level_neg_q <= 1'b0;
      level_mag_q <= '0;
      past_high_q <= 1'b0;
      past_low_q <= 1'b0;
    end else begin
      sample_q <= et_valid;
      sample_primed_q <= et_valid && primed_q;
      if (et_valid) begin
        n_q <= et_n;
        level_neg_q <= level_neg;
        level_mag_q <= level_neg ? level_down[13:0] : level_up[13:0];
        past_high_q <= primed_q && ({1'b0, et_sample} > bound_high_q);
        past_low_q <= primed_q && ($signed({2'd0, et_sample}) < $signed(bound_low_q));
      end
    end
  end

  // prime on the first sample, EMA step two cycles later
  assign base_step = $signed(diff_q) >>> base_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_q <= '0;
      primed_q <= 1'b0;
      diff_q <= '0;
      step_due_q <= 1'b0;
    end else begin
      step_due_q <= sample_primed_q;
      if (et_valid && !primed_q) begin
        base_q <= {et_sample, 10'd0};
        primed_q <= 1'b1;
      end else if (step_due_q) begin
        base_q <= base_q + base_step[23:0];
      end
      if (et_valid) begin
        diff_q <= {1'b0, et_sample, 10'd0} - {1'b0, base_q};
      end
    end
  end

  // Candidate: the last sign change towards the next state, replaced by a newer one
  assign cand_rise = !high_q && have_prev_q && prev_neg_q && !level_neg_q;
  assign cand_fall = high_q && have_prev_q && !prev_neg_q && level_neg_q;
  assign cand_new = cand_rise || cand_fall;
  assign cand_any = cand_valid_q || cand_new;
  assign cand_m = cand_new ? n_q - 13'd1 : cand_m_q;
  assign cand_first = cand_new ? prev_mag_q : cand_first_q;
  assign cand_second = cand_new ? level_mag_q : cand_second_q;
  assign emit_rise = !high_q && cand_any && past_high_q;
  assign emit_fall = high_q && cand_any && past_low_q;
  assign emit = sample_q && in_sweep_q && (emit_rise || emit_fall);
  assign accept = emit && (count_q < MAX_ENTRIES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_sweep_q <= 1'b0;
      high_q <= 1'b0;
      have_prev_q <= 1'b0;
      prev_neg_q <= 1'b0;
      prev_mag_q <= '0;
      cand_valid_q <= 1'b0;
      cand_m_q <= '0;
      cand_first_q <= '0;
      cand_second_q <= '0;
      count_q <= '0;
      overflow_q <= 1'b0;
    end else begin
      overflow_q <= emit && !accept;
      if (sweep_start) begin
        in_sweep_q <= 1'b1;
        high_q <= 1'b0;
        have_prev_q <= 1'b0;
        cand_valid_q <= 1'b0;
        count_q <= '0;
      end else if (sample_q) begin
        have_prev_q <= 1'b1;
        prev_neg_q <= level_neg_q;
        prev_mag_q <= level_mag_q;
        if (cand_new) begin
          cand_m_q <= cand_m;
          cand_first_q <= cand_first;
          cand_second_q <= cand_second;
        end
        if (emit) begin
          high_q <= emit_rise;
          cand_valid_q <= 1'b0;
        end else begin
          cand_valid_q <= cand_any;
        end
        if (accept) begin
          count_q <= count_q + 10'd1;
        end
      end
    end
  end

  // frac = floor(first * 1024 / (first + second)); a zero second gives exactly 1024
  assign rem4 = {rem_q, 2'd0};
  assign rem_sub1 = rem4 - {3'd0, divisor_q};
  assign rem_sub2 = rem4 - {2'd0, divisor_q, 1'b0};
  assign rem_sub3 = {1'b0, rem4} - {2'd0, divisor3_q};
  always_comb begin
    if (!rem_sub3[18]) begin
      digit = 2'd3;
      rem_next = rem_sub3[15:0];
    end else if (!rem_sub2[17]) begin
      digit = 2'd2;
      rem_next = rem_sub2[15:0];
    end else if (!rem_sub1[17]) begin
      digit = 2'd1;
      rem_next = rem_sub1[15:0];
    end else begin
      digit = 2'd0;
      rem_next = rem4[15:0];
    end
  end
  assign entry_time = {job_m_q, 10'd0} + {12'd0, quotient_q} + SLOT_OFFSET;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      finish_q <= 1'b0;
      step_q <= '0;
      job_m_q <= '0;
      job_rise_q <= 1'b0;
      job_addr_q <= '0;
      job_bank_q <= 1'b0;
      rem_q <= '0;
      divisor_q <= '0;
      divisor3_q <= '0;
      quotient_q <= '0;
      fr_we_q <= '0;
      fr_addr_q <= '0;
      fr_wdata_q <= '0;
    end else begin
      finish_q <= 1'b0;
      fr_we_q <= '0;
      if (accept) begin
        busy_q <= 1'b1;
        step_q <= '0;
        job_m_q <= cand_m;
        job_rise_q <= emit_rise;
        job_addr_q <= count_q[8:0];
        job_bank_q <= fill_bank_q;
        rem_q <= (cand_second == 14'd0) ? 16'd0 : {2'd0, cand_first};
        divisor_q <= {1'b0, cand_first} + {1'b0, cand_second};
        quotient_q <= {10'd0, cand_second == 14'd0};
      end else if (busy_q) begin
        step_q <= step_q + 3'd1;
        if (step_q == 3'd0) begin
          divisor3_q <= {2'd0, divisor_q} + {1'b0, divisor_q, 1'b0};
        end else begin
          rem_q <= rem_next;
          quotient_q <= {quotient_q[8:0], digit};
        end
        if (step_q == LAST_STEP) begin
          busy_q <= 1'b0;
          finish_q <= 1'b1;
        end
      end
      if (finish_q) begin
        fr_we_q <= {job_bank_q, !job_bank_q};
        fr_addr_q <= job_addr_q;
        fr_wdata_q <= {8'd0, job_rise_q, entry_time};
      end
    end
  end

  // Close the table once the last division of the sweep has been written. A dropped
  // sweep needs nothing here: the start that follows it clears the count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank_q <= 1'b0;
      done_pending_q <= 1'b0;
      ts_done_q <= 1'b0;
      fringe_count_q <= '0;
    end else begin
      ts_done_q <= 1'b0;
      if (sweep_handoff) begin
        fill_bank_q <= !fill_bank_q;
        fringe_count_q <= count_q;
        done_pending_q <= 1'b1;
      end else if (done_pending_q && !busy_q && !finish_q) begin
        done_pending_q <= 1'b0;
        ts_done_q <= 1'b1;
      end
    end
  end

  assign fr_we = fr_we_q;
  assign fr_addr = fr_addr_q;
  assign fr_wdata = fr_wdata_q;
  assign ts_done = ts_done_q;
  assign fringe_count = fringe_count_q;
  assign overflow = overflow_q;

endmodule
