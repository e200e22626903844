// Front end

module front_end (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            in_valid,
  input  logic [15:0]     in_word,
  input  logic            enable,
  input  logic            proc_idle,
  input  logic [8*14-1:0] thresh,
  input  logic [3:0]      base_shift,
  output logic [1:0]      bank_we,
  output logic [9:0]      bank_addr,
  output logic [63:0]     bank_wdata,
  output logic            et_valid,
  output logic [13:0]     et_sample,
  output logic [12:0]     et_n,
  output logic            sweep_handoff,
  output logic            sweep_drop,
  output logic            sweep_start,
  output logic            handoff_bank,
  output logic            fe_done,
  output logic [6:0]      seg_count,
  output logic [6*4-1:0]  fiber_counts,
  output logic [4:0]      gas_count,
  output logic            seg_dropped,
  output logic            too_long
);

  localparam logic [2:0]  ETALON_SLOT = 3'd6;
  localparam logic [2:0]  GAS_SLOT = 3'd7;
  localparam logic [5:0]  MAX_LENGTH = 6'd40;
  localparam logic [4:0]  FIBER_LIMIT = 5'd12;
  localparam logic [4:0]  GAS_LIMIT = 5'd16;
  localparam logic [6:0]  MAX_SEGMENTS = 7'd88;
  localparam logic [9:0]  SEGMENT_WORDS = 10'd11;
  localparam logic [12:0] LAST_SAMPLE = 13'd8191;
  localparam logic [4:0]  TAIL_CYCLES = 5'd16;

  // State of one slot. The eight records circulate through a ring of eight registers,
  // so every slot is visited once in eight cycles whether or not its sample has arrived.
  typedef struct packed {
    logic [23:0] base;
    logic        primed;
    logic [13:0] prev1;
    logic [13:0] prev2;
    logic [41:0] lanes;
    logic [5:0]  len;
    logic        below;
    logic [9:0]  seg_base;
    logic [12:0] n0;
    logic [3:0]  index;
    logic        clipped;
    logic [9:0]  tail_addr;
    logic [1:0]  tail_lanes;
    logic        open;
    logic        header_due;
    logic        tail_due;
    logic        epoch;
  } slot_state_t;

  // arrival
  logic [13:0] in_x;
  logic        in_frame;
  logic        in_marker;
  logic [2:0]  in_slot;
  logic [2:0]  in_slot_q;
  logic        in_aligned_q;
  logic        arrive;
  logic [7:0]       pend_valid_q;
  logic             pend_marker_q;
  logic [7:0][13:0] pend_x_q;
  logic [7:0]       load_pend;

  // take the pending sample of the slot about to be visited
  logic [7:0]  next_onehot_q;
  logic        take;
  logic [13:0] take_x;
  logic [13:0] take_thresh;
  logic        take_frame;
  logic        take_marker;
  logic        n_aligned_q;
  logic        over_q;
  logic [12:0] n_q;
  logic        n_aligned_next;
  logic        over_next;
  logic [12:0] n_next;
  logic [13:0] pre_baseline;
  logic [14:0] pre_level;
  logic [24:0] pre_diff;

  // ring
  slot_state_t [4:0] ring_q;
  slot_state_t       pre_rec;

  // stage 1
  slot_state_t s1_rec_q;
  logic [2:0]  s1_slot_q;
  logic        s1_has_q;
  logic        s1_enabled_q;
  logic [13:0] s1_x_q;
  logic        s1_marker_q;
  logic [12:0] s1_n_q;
  logic        s1_skip_q;
  logic        s1_over_q;
  logic [14:0] s1_level_q;
  logic [24:0] s1_diff_q;
  logic [13:0] s1_thresh_q;
  logic        s1_above;
  logic [9:0]  s1_word_addr;

  // stage 2
  slot_state_t s2_rec_q;
  logic [2:0]  s2_slot_q;
  logic        s2_has_q;
  logic        s2_enabled_q;
  logic [13:0] s2_x_q;
  logic        s2_marker_q;
  logic [12:0] s2_n_q;
  logic        s2_skip_q;
  logic        s2_over_q;
  logic        s2_above_q;
  logic [24:0] s2_diff_q;
  logic [9:0]  s2_word_addr_q;

  // stage 2 decisions
  logic        marker;
  logic        sample;
  logic        handoff_now;
  logic        drop_now;
  logic        fresh_now;
  logic        keep_old_now;
  logic        old_bank_now;
  logic        seg_open;
  logic [4:0]  count_now;
  logic [6:0]  total_now;
  logic [9:0]  base_now;
  logic [4:0]  slot_limit;
  logic        limit_ok;
  logic        open_try;
  logic        open_new;
  logic        drop_new;
  logic        store;
  logic [5:0]  len_inc;
  logic        close_quiet;
  logic        close_length;
  logic        close_now;
  logic        data_write;
  logic        cut_old;
  logic        old_header;
  logic        cur_header;
  logic        tail_write;
  logic        tail_set;
  logic        update_base;
  logic [1:0]  lead;
  logic [41:0] header_word;
  logic [1:0]  lane_count;
  logic [13:0] lane0_src;
  logic [55:0] data_lanes;
  logic        write_any;
  logic        write_bank;
  logic [9:0]  write_addr;
  logic [63:0] write_data;
  slot_state_t next_rec;

  // stage after the visit: EMA step
  slot_state_t r0_rec_q;
  logic        r0_update_q;
  logic [24:0] r0_diff_q;
  logic [24:0] base_step;
  slot_state_t r0_out;

  // sweep state
  logic [7:0][4:0] count_q;
  logic [7:0][4:0] count_next;
  logic        epoch_q;
  logic        proc_idle_q;
  logic        started_q;
  logic        fill_bank_q;
  logic        keep_old_q;
  logic        handoff_bank_q;
  logic [6:0]  total_q;
  logic [9:0]  next_base_q;
  logic        long_q;
  logic [4:0]  tail_count_q;

  // outputs
  logic [1:0]  bank_we_q;
  logic [9:0]  bank_addr_q;
  logic [63:0] bank_wdata_q;
  logic        et_valid_q;
  logic [13:0] et_sample_q;
  logic [12:0] et_n_q;
  logic        handoff_event_q;
  logic        drop_event_q;
  logic        start_event_q;
  logic        sweep_handoff_q;
  logic        sweep_drop_q;
  logic        sweep_start_q;
  logic        handoff_bank_out_q;
  logic        fe_done_q;
  logic [6:0]  seg_count_q;
  logic [23:0] fiber_counts_q;
  logic [4:0]  gas_count_q;
  logic        seg_dropped_q;
  logic        too_long_q;

  // split the FIFO word
  assign in_x = in_word[13:0];
  assign in_frame = in_word[14];
  assign in_marker = in_word[15] && in_word[14];
  assign in_slot = in_frame ? 3'd0 : in_slot_q + 3'd1;
  assign arrive = in_valid && enable && (in_aligned_q || in_frame);

  // Park each sample in its slot's entry until the ring brings the slot round. Samples
  // arrive in slot order, so an entry is always taken before the next sample of its slot.
  for (genvar slot = 0; slot < 8; slot++) begin : g_pend
    logic clk_pend;

    assign load_pend[slot] = arrive && (in_slot == 3'(slot));

    clock_gate u_cg_pend (
      .clk_in     (clk),
      .enable     (load_pend[slot]),
      .test_enable(scan_en),
      .clk_out    (clk_pend)
    );

    always_ff @(posedge clk_pend or negedge rst_n) begin
      if (!rst_n) begin
        pend_x_q[slot] <= '0;
      end else if (load_pend[slot]) begin
        pend_x_q[slot] <= in_x;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_slot_q <= 3'd7;
      in_aligned_q <= 1'b0;
      pend_valid_q <= '0;
      pend_marker_q <= 1'b0;
    end else begin
      if (in_valid) begin
        in_slot_q <= in_slot;
      end
      if (!enable) begin
        in_aligned_q <= 1'b0;
      end else if (in_valid && in_frame) begin
        in_aligned_q <= 1'b1;
      end
      for (int slot = 0; slot < 8; slot++) begin
        if (!enable) begin
          pend_valid_q[slot] <= 1'b0;
        end else if (load_pend[slot]) begin
          pend_valid_q[slot] <= 1'b1;
        end else if (next_onehot_q[slot]) begin
          pend_valid_q[slot] <= 1'b0;
        end
      end
      if (arrive && in_frame) begin
        pend_marker_q <= in_marker;
      end
    end
  end

  // select the sample and threshold of the next slot
  always_comb begin
    take_x = '0;
    take_thresh = '0;
    for (int slot = 0; slot < 8; slot++) begin
      take_x = take_x | (next_onehot_q[slot] ? pend_x_q[slot] : 14'd0);
      take_thresh = take_thresh | (next_onehot_q[slot] ? thresh[slot*14 +: 14] : 14'd0);
    end
  end

  assign take = enable && ((next_onehot_q & pend_valid_q) != 8'd0);
  assign take_frame = next_onehot_q[0];
  assign take_marker = pend_marker_q;

  // count frames from the last marker, or from the first frame after enable
  always_comb begin
    n_aligned_next = n_aligned_q;
    over_next = over_q;
    n_next = n_q;
    if (take && take_frame) begin
      if (take_marker || !n_aligned_q) begin
        n_aligned_next = 1'b1;
        over_next = 1'b0;
        n_next = '0;
      end else if (n_q == LAST_SAMPLE) begin
        over_next = 1'b1;
      end else begin
        n_next = n_q + 13'd1;
      end
    end
    if (!enable) begin
      n_aligned_next = 1'b0;
      over_next = 1'b0;
      n_next = '0;
    end
  end

  // level against the baseline from before this sample, EMA difference
  assign pre_rec = ring_q[4];
  assign pre_baseline = pre_rec.primed ? pre_rec.base[23:10] : take_x;
  assign pre_level = next_onehot_q[7] ? ({1'b0, pre_baseline} - {1'b0, take_x}) : ({1'b0, take_x} - {1'b0, pre_baseline});
  assign pre_diff = {1'b0, take_x, 10'd0} - {1'b0, pre_rec.base};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_onehot_q <= 8'd1;
      n_aligned_q <= 1'b0;
      over_q <= 1'b0;
      n_q <= '0;
      s1_rec_q <= '0;
      s1_slot_q <= 3'd7;
      s1_has_q <= 1'b0;
      s1_enabled_q <= 1'b0;
      s1_x_q <= '0;
      s1_marker_q <= 1'b0;
      s1_n_q <= '0;
      s1_skip_q <= 1'b0;
      s1_over_q <= 1'b0;
      s1_level_q <= '0;
      s1_diff_q <= '0;
      s1_thresh_q <= '0;
    end else begin
      next_onehot_q <= {next_onehot_q[6:0], next_onehot_q[7]};
      n_aligned_q <= n_aligned_next;
      over_q <= over_next;
      n_q <= n_next;
      s1_rec_q <= pre_rec;
      s1_slot_q <= s1_slot_q + 3'd1;
      s1_has_q <= take;
      s1_enabled_q <= enable;
      s1_x_q <= take_x;
      s1_marker_q <= take_frame && take_marker;
      s1_n_q <= n_next;
      s1_skip_q <= !n_aligned_next || over_next;
      s1_over_q <= n_aligned_next && over_next;
      s1_level_q <= pre_level;
      s1_diff_q <= pre_diff;
      s1_thresh_q <= take_thresh;
    end
  end

  // Stage 1: threshold test, word address
  assign s1_above = $signed(s1_level_q) > $signed({1'b0, s1_thresh_q});
  assign s1_word_addr = s1_rec_q.seg_base + 10'd1 + {6'd0, s1_rec_q.len[5:2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_rec_q <= '0;
      s2_slot_q <= 3'd6;
      s2_has_q <= 1'b0;
      s2_enabled_q <= 1'b0;
      s2_x_q <= '0;
      s2_marker_q <= 1'b0;
      s2_n_q <= '0;
      s2_skip_q <= 1'b0;
      s2_over_q <= 1'b0;
      s2_above_q <= 1'b0;
      s2_diff_q <= '0;
      s2_word_addr_q <= '0;
    end else begin
      s2_rec_q <= s1_rec_q;
      s2_slot_q <= s1_slot_q;
      s2_has_q <= s1_has_q;
      s2_enabled_q <= s1_enabled_q;
      s2_x_q <= s1_x_q;
      s2_marker_q <= s1_marker_q;
      s2_n_q <= s1_n_q;
      s2_skip_q <= s1_skip_q;
      s2_over_q <= s1_over_q;
      s2_above_q <= s1_above;
      s2_diff_q <= s1_diff_q;
      s2_word_addr_q <= s1_word_addr;
    end
  end

  // Stage 2: sweep events at the marker
  assign marker = s2_has_q && s2_marker_q;
  assign sample = s2_has_q && !s2_skip_q;
  assign handoff_now = marker && started_q && proc_idle_q;
  assign drop_now = marker && started_q && !proc_idle_q;

  // The first visit of a slot after a marker finishes the slot's work of the old sweep.
  // A cut segment's header goes out at once and its partial last word one visit later,
  // since a visit makes one write. Writes of a dropped or never reported sweep are suppressed.
  // A dropped marker one frame after a hand-off makes that later visit fresh too, so the tail
  // word goes out on any visit without an old header, where the write port is always free.
  assign fresh_now = (s2_rec_q.epoch != epoch_q) || marker;
  assign keep_old_now = marker ? handoff_now : keep_old_q;
  assign old_bank_now = marker ? fill_bank_q : handoff_bank_q;
  assign cut_old = fresh_now && s2_rec_q.open;
  assign old_header = fresh_now && (s2_rec_q.open || s2_rec_q.header_due) && keep_old_now;
  assign tail_set = cut_old && keep_old_now && (s2_rec_q.len[1:0] != 2'd0);
  assign tail_write = s2_rec_q.tail_due && !old_header;
  assign cur_header = !fresh_now && s2_rec_q.header_due && s2_enabled_q;

  // segment rules of the current sweep; a disabled visit drops its open segment
  assign seg_open = s2_rec_q.open && !fresh_now && s2_enabled_q;
  assign count_now = marker ? 5'd0 : count_q[s2_slot_q];
  assign total_now = marker ? 7'd0 : total_q;
  assign base_now = marker ? 10'd0 : next_base_q;
  assign slot_limit = (s2_slot_q == GAS_SLOT) ? GAS_LIMIT : FIBER_LIMIT;
  assign limit_ok = (count_now < slot_limit) && (total_now < MAX_SEGMENTS);
  assign open_try = sample && !seg_open && s2_above_q && (s2_slot_q != ETALON_SLOT);
  assign open_new = open_try && limit_ok;
  assign drop_new = open_try && !limit_ok;
  assign store = sample && seg_open;
  assign len_inc = s2_rec_q.len + 6'd1;
  assign close_quiet = store && !s2_above_q && s2_rec_q.below;
  assign close_length = store && !close_quiet && (len_inc == MAX_LENGTH);
  assign close_now = close_quiet || close_length;
  assign data_write = store && ((len_inc[1:0] == 2'd0) || close_now);
  assign update_base = sample && !seg_open && !open_new && (s2_slot_q != ETALON_SLOT);
  assign lead = (s2_n_q >= 13'd2) ? 2'd2 : s2_n_q[1:0];

  // header word
  assign header_word = {s2_rec_q.base[23:10], cut_old, cut_old ? 1'b0 : s2_rec_q.clipped, s2_rec_q.len, s2_rec_q.n0, s2_rec_q.index, s2_slot_q};

  // Sample lanes of a data word: stored lanes below the count, then the new sample.
  // A segment opened with no lead-in keeps its first sample in prev1 until the next store,
  // which leaves the lanes free for a tail word of the old sweep.
  assign lane_count = tail_write ? s2_rec_q.tail_lanes : s2_rec_q.len[1:0];
  assign lane0_src = (!tail_write && (s2_rec_q.len == 6'd1)) ? s2_rec_q.prev1 : s2_rec_q.lanes[13:0];
  always_comb begin
    data_lanes = '0;
    if (lane_count > 2'd0) begin
      data_lanes[13:0] = lane0_src;
    end else if (!tail_write) begin
      data_lanes[13:0] = s2_x_q;
    end
    if (lane_count > 2'd1) begin
      data_lanes[27:14] = s2_rec_q.lanes[27:14];
    end else if (!tail_write && (lane_count == 2'd1)) begin
      data_lanes[27:14] = s2_x_q;
    end
    if (lane_count > 2'd2) begin
      data_lanes[41:28] = s2_rec_q.lanes[41:28];
    end else if (!tail_write && (lane_count == 2'd2)) begin
      data_lanes[41:28] = s2_x_q;
    end
    if (!tail_write && (lane_count == 2'd3)) begin
      data_lanes[55:42] = s2_x_q;
    end
  end

  // select the single write of this visit
  always_comb begin
    write_any = 1'b0;
    write_bank = fill_bank_q;
    write_addr = s2_word_addr_q;
    write_data = {2'd0, data_lanes[55:42], 2'd0, data_lanes[41:28], 2'd0, data_lanes[27:14], 2'd0, data_lanes[13:0]};
    if (old_header) begin
      write_any = 1'b1;
      write_bank = old_bank_now;
      write_addr = s2_rec_q.seg_base;
      write_data = {22'd0, header_word};
    end else if (tail_write) begin
      write_any = 1'b1;
      write_bank = handoff_bank_q;
      write_addr = s2_rec_q.tail_addr;
    end else if (cur_header) begin
      write_any = 1'b1;
      write_addr = s2_rec_q.seg_base;
      write_data = {22'd0, header_word};
    end else if (data_write) begin
      write_any = 1'b1;
    end
  end

  // next state of the visited slot
  always_comb begin
    next_rec = s2_rec_q;

    // prime the baseline with the first sample
    if (sample && !s2_rec_q.primed && (s2_slot_q != ETALON_SLOT)) begin
      next_rec.base = {s2_x_q, 10'd0};
    end
    next_rec.primed = s2_rec_q.primed || sample;

    if (sample) begin
      next_rec.prev1 = s2_x_q;
      next_rec.prev2 = s2_rec_q.prev1;
    end

    // lanes of the word being filled
    if (cut_old && (s2_rec_q.len == 6'd1)) begin
      next_rec.lanes[13:0] = s2_rec_q.prev1;
    end
    if (open_new && (lead == 2'd2)) begin
      next_rec.lanes = {s2_x_q, s2_rec_q.prev1, s2_rec_q.prev2};
    end else if (open_new && (lead == 2'd1)) begin
      next_rec.lanes[27:0] = {s2_x_q, s2_rec_q.prev1};
    end
    if (store) begin
      if (s2_rec_q.len == 6'd1) begin
        next_rec.lanes[13:0] = s2_rec_q.prev1;
      end
      case (s2_rec_q.len[1:0])
        2'd0: next_rec.lanes[13:0] = s2_x_q;
        2'd1: next_rec.lanes[27:14] = s2_x_q;
        2'd2: next_rec.lanes[41:28] = s2_x_q;
        default: ;
      endcase
    end

    // segment fields
    if (open_new) begin
      next_rec.len = {4'd0, lead} + 6'd1;
      next_rec.below = 1'b0;
      next_rec.seg_base = base_now;
      next_rec.n0 = s2_n_q - {11'd0, lead};
      next_rec.index = count_now[3:0];
    end else if (store) begin
      next_rec.len = len_inc;
      next_rec.below = !s2_above_q;
    end
    if (close_now) begin
      next_rec.clipped = close_length;
    end
    if (tail_set) begin
      next_rec.tail_addr = s2_word_addr_q;
      next_rec.tail_lanes = s2_rec_q.len[1:0];
    end

    // flags
    next_rec.open = open_new || (seg_open && !close_now);
    next_rec.header_due = close_now;
    next_rec.tail_due = tail_set;
    next_rec.epoch = marker ? !epoch_q : epoch_q;
  end

  // Segment counts of every slot. A marker or a disabled visit clears them.
  always_comb begin
    count_next = count_q;
    if (marker || !s2_enabled_q) begin
      count_next = '0;
    end
    if (open_new) begin
      count_next[s2_slot_q] = count_now + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      epoch_q <= 1'b0;
      proc_idle_q <= 1'b0;
      started_q <= 1'b0;
      fill_bank_q <= 1'b0;
      keep_old_q <= 1'b0;
      handoff_bank_q <= 1'b0;
      total_q <= '0;
      next_base_q <= '0;
      long_q <= 1'b0;
      tail_count_q <= '0;
    end else begin
      count_q <= count_next;
      proc_idle_q <= proc_idle;

      // allocate segments in order of opening
      if (!s2_enabled_q) begin
        total_q <= '0;
        next_base_q <= '0;
      end else if (open_new) begin
        total_q <= total_now + 7'd1;
        next_base_q <= base_now + SEGMENT_WORDS;
      end else if (marker) begin
        total_q <= '0;
        next_base_q <= '0;
      end

      // flag samples past the sweep length
      if (marker) begin
        long_q <= 1'b0;
      end else if (s2_has_q && s2_over_q) begin
        long_q <= 1'b1;
      end

      // start, hand off or drop
      if (!s2_enabled_q) begin
        started_q <= 1'b0;
      end else if (marker) begin
        started_q <= 1'b1;
        keep_old_q <= handoff_now;
        epoch_q <= !epoch_q;
      end
      if (handoff_now) begin
        fill_bank_q <= !fill_bank_q;
        handoff_bank_q <= fill_bank_q;
      end

      // the last tail write of a hand-off leaves two ring turns after the marker
      if (handoff_now) begin
        tail_count_q <= 5'd1;
      end else if (tail_count_q == TAIL_CYCLES) begin
        tail_count_q <= '0;
      end else if (tail_count_q != 5'd0) begin
        tail_count_q <= tail_count_q + 5'd1;
      end
    end
  end

  // EMA step after the visit, in time for the slot's next visit
  assign base_step = $signed(r0_diff_q) >>> base_shift;
  always_comb begin
    r0_out = r0_rec_q;
    if (r0_update_q) begin
      r0_out.base = r0_rec_q.base + base_step[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r0_rec_q <= '0;
      r0_update_q <= 1'b0;
      r0_diff_q <= '0;
      ring_q <= '0;
    end else begin
      r0_rec_q <= next_rec;
      r0_update_q <= update_base && s2_rec_q.primed;
      r0_diff_q <= s2_diff_q;
      ring_q[0] <= r0_out;
      for (int stage = 1; stage < 5; stage++) begin
        ring_q[stage] <= ring_q[stage-1];
      end
    end
  end

  // Outputs. The sweep events leave one cycle after the last etalon sample of the old
  // sweep has reached the timestamper's counters.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_we_q <= '0;
      bank_addr_q <= '0;
      bank_wdata_q <= '0;
      et_valid_q <= 1'b0;
      et_sample_q <= '0;
      et_n_q <= '0;
      handoff_event_q <= 1'b0;
      drop_event_q <= 1'b0;
      start_event_q <= 1'b0;
      sweep_handoff_q <= 1'b0;
      sweep_drop_q <= 1'b0;
      sweep_start_q <= 1'b0;
      handoff_bank_out_q <= 1'b0;
      fe_done_q <= 1'b0;
      seg_count_q <= '0;
      fiber_counts_q <= '0;
      gas_count_q <= '0;
      seg_dropped_q <= 1'b0;
      too_long_q <= 1'b0;
    end else begin
      bank_we_q <= {write_any && write_bank, write_any && !write_bank};
      bank_addr_q <= write_addr;
      bank_wdata_q <= write_data;
      et_valid_q <= sample && (s2_slot_q == ETALON_SLOT);
      et_sample_q <= s2_x_q;
      et_n_q <= s2_n_q;
      handoff_event_q <= handoff_now;
      drop_event_q <= drop_now;
      start_event_q <= marker;
      sweep_handoff_q <= handoff_event_q;
      sweep_drop_q <= drop_event_q;
      sweep_start_q <= start_event_q;
      handoff_bank_out_q <= handoff_bank_q;
      fe_done_q <= (tail_count_q == TAIL_CYCLES);
      seg_dropped_q <= drop_new && (started_q || marker);
      if (handoff_now) begin
        seg_count_q <= total_q;
        fiber_counts_q <= {count_q[5][3:0], count_q[4][3:0], count_q[3][3:0], count_q[2][3:0], count_q[1][3:0], count_q[0][3:0]};
        gas_count_q <= count_q[7];
        too_long_q <= long_q;
      end
    end
  end

  assign bank_we = bank_we_q;
  assign bank_addr = bank_addr_q;
  assign bank_wdata = bank_wdata_q;
  assign et_valid = et_valid_q;
  assign et_sample = et_sample_q;
  assign et_n = et_n_q;
  assign sweep_handoff = sweep_handoff_q;
  assign sweep_drop = sweep_drop_q;
  assign sweep_start = sweep_start_q;
  assign handoff_bank = handoff_bank_out_q;
  assign fe_done = fe_done_q;
  assign seg_count = seg_count_q;
  assign fiber_counts = fiber_counts_q;
  assign gas_count = gas_count_q;
  assign seg_dropped = seg_dropped_q;
  assign too_long = too_long_q;

`ifndef SYNTHESIS
  // Check that every pending sample gate is open when its sample loads, once a reset has acted
  bit reset_acted = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_acted <= 1'b1;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_pend_check
    always @(posedge clk) begin
      if (rst_n && reset_acted) begin
        pend_gate_open: assert (!load_pend[slot] || g_pend[slot].u_cg_pend.enable || scan_en);
      end
    end
  end
`endif

endmodule
