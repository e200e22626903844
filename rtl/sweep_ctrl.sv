// Sweep hand-off and processing control

module sweep_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] expect_counts,
  input  logic        sweep_handoff,
  input  logic        sweep_drop,
  input  logic        sweep_start,
  input  logic        handoff_bank,
  input  logic        fe_done,
  input  logic [6:0]  seg_count,
  input  logic [23:0] fiber_counts,
  input  logic [4:0]  gas_count,
  input  logic        seg_dropped,
  input  logic        ts_done,
  input  logic [9:0]  fringe_count,
  input  logic        fringe_overflow,
  input  logic        fifo_overflow,
  input  logic        frame_done,
  input  logic        map_done,
  input  logic        unanchored,
  output logic        proc_idle,
  output logic        bank_r,
  output logic        fringe_bank_r,
  output logic        start,
  output logic [6:0]  start_seg_count,
  output logic [9:0]  start_fringe_count,
  output logic [4:0]  start_gas_count,
  output logic [6:0]  start_result_count,
  output logic [7:0]  sweep_flags,
  output logic [5:0]  count_mismatch,
  output logic [7:0]  sweep_number,
  output logic        sweep_busy,
  output logic        last_unanchored,
  output logic        last_mismatch,
  output logic        fifo_error,
  output logic        sweep_dropped
);

  typedef enum logic [1:0] {
    IDLE,
    COLLECT,
    RUN
  } state_t;

  state_t      state_q;
  logic        bank_q;
  logic        fringe_bank_q;
  logic        fringe_fill_q;
  logic        fe_seen_q;
  logic        ts_seen_q;
  logic [6:0]  seg_count_q;
  logic [23:0] fiber_counts_q;
  logic [4:0]  gas_count_q;
  logic [9:0]  fringe_count_q;
  logic        discard_q;
  logic        fill_seg_drop_q;
  logic        fill_fringe_overflow_q;
  logic        fill_fifo_error_q;
  logic        sweep_seg_drop_q;
  logic        sweep_fringe_overflow_q;
  logic        overrun_pending_q;
  logic        fifo_pending_q;
  logic        sweep_overrun_q;
  logic        sweep_fifo_q;
  logic        fifo_overflow_prev_q;
  logic        start_q;
  logic [6:0]  start_seg_count_q;
  logic [9:0]  start_fringe_count_q;
  logic [4:0]  start_gas_count_q;
  logic [6:0]  start_result_count_q;
  logic [7:0]  sweep_flags_q;
  logic [5:0]  mismatch_q;
  logic        unanchored_q;
  logic        last_unanchored_q;
  logic        last_mismatch_q;
  logic [7:0]  sweep_number_q;
  logic        fifo_error_q;
  logic        sweep_dropped_q;
  logic        fifo_event;
  logic [5:0]  mismatch;
  logic        discard_now;

  assign fifo_event = fifo_overflow && !fifo_overflow_prev_q;
  assign discard_now = (state_q == COLLECT) && fe_seen_q && ts_seen_q && discard_q;

  // compare each fiber's segment count with the expected count
  always_comb begin
    for (int fiber = 0; fiber < 6; fiber++) begin
      mismatch[fiber] = (fiber_counts_q[4*fiber +: 4] != expect_counts[4*fiber +: 4]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      bank_q <= 1'b0;
      fringe_bank_q <= 1'b0;
      fringe_fill_q <= 1'b0;
      fe_seen_q <= 1'b0;
      ts_seen_q <= 1'b0;
      seg_count_q <= '0;
      fiber_counts_q <= '0;
      gas_count_q <= '0;
      fringe_count_q <= '0;
      discard_q <= 1'b0;
      fill_seg_drop_q <= 1'b0;
      fill_fringe_overflow_q <= 1'b0;
      fill_fifo_error_q <= 1'b0;
      sweep_seg_drop_q <= 1'b0;
      sweep_fringe_overflow_q <= 1'b0;
      overrun_pending_q <= 1'b0;
      fifo_pending_q <= 1'b0;
      sweep_overrun_q <= 1'b0;
      sweep_fifo_q <= 1'b0;
      fifo_overflow_prev_q <= 1'b1;
      start_q <= 1'b0;
      start_seg_count_q <= '0;
      start_fringe_count_q <= '0;
      start_gas_count_q <= '0;
      start_result_count_q <= '0;
      sweep_flags_q <= '0;
      mismatch_q <= '0;
      unanchored_q <= 1'b0;
      last_unanchored_q <= 1'b0;
      last_mismatch_q <= 1'b0;
      sweep_number_q <= '0;
      fifo_error_q <= 1'b0;
      sweep_dropped_q <= 1'b0;
    end else begin
      start_q <= 1'b0;
      fifo_overflow_prev_q <= fifo_overflow;

      // collect the events of the sweep being filled
      if (seg_dropped) begin
        fill_seg_drop_q <= 1'b1;
      end
      if (fringe_overflow) begin
        fill_fringe_overflow_q <= 1'b1;
      end
      if (fifo_event) begin
        fill_fifo_error_q <= 1'b1;
      end
      if (sweep_start) begin
        fill_seg_drop_q <= seg_dropped;
        fill_fringe_overflow_q <= fringe_overflow;
        fill_fifo_error_q <= fifo_event;
      end

      // Report sweeps lost to an overrun or a FIFO overflow. A sweep dropped by an overrun
      // that also lost FIFO words reports both, as the hand-over path does.
      if (sweep_drop) begin
        overrun_pending_q <= 1'b1;
        if (fill_fifo_error_q || fifo_event) begin
          fifo_pending_q <= 1'b1;
        end
      end
      sweep_dropped_q <= sweep_drop || discard_now;
      fifo_error_q <= fifo_event;

      // follow the timestamper's fill bank, which swaps at every hand-off
      if (sweep_handoff) begin
        fringe_fill_q <= !fringe_fill_q;
      end

      // hold the map flag of the running sweep
      if (map_done && state_q == RUN) begin
        unanchored_q <= unanchored;
      end

      case (state_q)
        // take over the finished banks
        IDLE: begin
          if (sweep_handoff) begin
            bank_q <= handoff_bank;
            fringe_bank_q <= fringe_fill_q;
            fe_seen_q <= fe_done;
            ts_seen_q <= ts_done;
            seg_count_q <= seg_count;
            fiber_counts_q <= fiber_counts;
            gas_count_q <= gas_count;
            fringe_count_q <= fringe_count;
            discard_q <= fill_fifo_error_q || fifo_event;
            sweep_seg_drop_q <= fill_seg_drop_q || seg_dropped;
            sweep_fringe_overflow_q <= fill_fringe_overflow_q || fringe_overflow;
            sweep_overrun_q <= overrun_pending_q;
            sweep_fifo_q <= fifo_pending_q;
            overrun_pending_q <= 1'b0;
            fifo_pending_q <= 1'b0;
            state_q <= COLLECT;
          end
        end

        // wait for the tail writes and the crossing count
        COLLECT: begin
          if (fe_done) begin
            fe_seen_q <= 1'b1;
            seg_count_q <= seg_count;
            fiber_counts_q <= fiber_counts;
            gas_count_q <= gas_count;
          end
          if (ts_done) begin
            ts_seen_q <= 1'b1;
            fringe_count_q <= fringe_count;
          end
          if (fe_seen_q && ts_seen_q) begin
            fe_seen_q <= 1'b0;
            ts_seen_q <= 1'b0;
            // a lost sweep passes its flags on to the next frame
            if (discard_q) begin
              fifo_pending_q <= 1'b1;
              overrun_pending_q <= overrun_pending_q || sweep_overrun_q || sweep_drop;
              state_q <= IDLE;
            end else begin
              start_q <= 1'b1;
              start_seg_count_q <= seg_count_q;
              start_fringe_count_q <= fringe_count_q;
              start_gas_count_q <= gas_count_q;
              start_result_count_q <= seg_count_q - {2'b00, gas_count_q};
              mismatch_q <= mismatch;
              sweep_flags_q <= {1'b0, (fringe_count_q < 10'd2), (mismatch != 6'd0), sweep_fringe_overflow_q, sweep_seg_drop_q, sweep_fifo_q, sweep_overrun_q, 1'b0};
              unanchored_q <= 1'b0;
              state_q <= RUN;
            end
          end
        end

        // processing ends with the frame trailer
        RUN: begin
          if (frame_done) begin
            sweep_number_q <= sweep_number_q + 8'd1;
            last_unanchored_q <= unanchored_q;
            last_mismatch_q <= (mismatch_q != 6'd0);
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign proc_idle = (state_q == IDLE);
  assign bank_r = bank_q;
  assign fringe_bank_r = fringe_bank_q;
  assign start = start_q;
  assign start_seg_count = start_seg_count_q;
  assign start_fringe_count = start_fringe_count_q;
  assign start_gas_count = start_gas_count_q;
  assign start_result_count = start_result_count_q;
  assign sweep_flags = sweep_flags_q;
  assign count_mismatch = mismatch_q;
  assign sweep_number = sweep_number_q;
  assign sweep_busy = (state_q != IDLE);
  assign last_unanchored = last_unanchored_q;
  assign last_mismatch = last_mismatch_q;
  assign fifo_error = fifo_error_q;
  assign sweep_dropped = sweep_dropped_q;

endmodule
