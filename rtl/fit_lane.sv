// Peak fit and wavelength lane

module fit_lane #(
  parameter int LANE_ID = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  // job from the dispatcher
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [1:0]   job_kind,
  input  logic [6:0]   job_seg,
  input  logic [63:0]  job_header,

  // sweep bank port
  output logic         bank_req,
  output logic         bank_we,
  output logic [9:0]   bank_addr,
  output logic [63:0]  bank_wdata,
  input  logic         bank_gnt,
  input  logic         bank_rvalid,
  input  logic [63:0]  bank_rdata,

  // map port
  output logic         map_req,
  output logic [8:0]   map_addr,
  input  logic         map_gnt,
  input  logic         map_rvalid,
  input  logic [127:0] map_rdata,

  // map state and settings
  input  logic         map_done,
  input  logic [9:0]   map_intervals,
  input  logic         unanchored,
  input  logic [7:0]   fit_mode,
  input  logic [5:0]   count_mismatch,
  input  logic [5:0]   sweep_number,

  // gas dip
  output logic         dip_valid,
  input  logic         dip_ready,
  output logic [22:0]  dip_pos,

  // result
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_word,

  // retirement report
  output logic         wb_valid,
  output logic [6:0]   wb_seg,
  output logic         busy
);

  localparam logic [1:0] KIND_GAS = 2'd0;
  localparam logic [1:0] KIND_EVAL = 2'd2;
  localparam logic [1:0] SOURCE_GAUSS = 2'd0;
  localparam logic [1:0] SOURCE_CENTROID = 2'd1;
  localparam logic [1:0] SOURCE_EVAL = 2'd2;

  typedef enum logic [4:0] {
    IDLE,
    FIT_INIT,
    FIT_SCAN,
    FIT_PICK,
    FIT_WINDOW,
    FIT_DEN,
    FIT_GSTART,
    FIT_GDIV,
    FIT_GDELTA,
    FIT_GPOS,
    FIT_CSTART,
    FIT_CDIV,
    FIT_CPOS,
    FIT_DONE,
    GAS_DIP,
    WB_WRITE,
    EV_READ,
    EV_READ_WAIT,
    EV_SETUP,
    EV_PROBE,
    EV_PROBE_WAIT,
    EV_FINAL,
    EV_FINAL_WAIT,
    EV_DIV,
    EV_HORNER,
    EV_RESULT
  } state_t;

  state_t state_q;

  // job
  logic        gas_q;
  logic [6:0]  seg_q;
  logic [9:0]  base_q;
  logic [2:0]  slot_q;
  logic [3:0]  index_q;
  logic [12:0] start_q;
  logic [5:0]  length_q;
  logic [13:0] baseline_q;
  logic        centroid_q;
  logic        cut_q;
  logic        fallback_q;

  // sample stream
  logic [5:0]  stream_index_q;
  logic [5:0]  stream_left_q;
  logic [9:0]  fetch_addr_q;
  logic [3:0]  fetch_left_q;
  logic        fetch_pending_q;
  logic [55:0] buffer_q;
  logic        buffer_valid_q;
  logic        streaming;
  logic        stream_req;
  logic        emit;
  logic [13:0] emit_sample;
  logic        stream_load;
  logic [5:0]  load_index;
  logic [5:0]  load_count;
  logic [9:0]  load_addr;
  logic [3:0]  load_words;

  // sample levels
  logic        level_valid_q;
  logic [13:0] level_q;
  logic [5:0]  level_index_q;
  logic [14:0] level_diff;
  logic [13:0] level;

  // segment sums
  logic [19:0] sum_q;
  logic [23:0] moment_q;
  logic [15:0] sum_term;
  logic [23:0] moment_term;
  logic        sum_step;
  logic        moment_carry;
  logic [13:0] peak_q;
  logic [5:0]  peak_index_q;

  // registered step flags
  logic        scan_q;
  logic        window_q;
  logic [3:0]  den_step_q;
  logic        gpos_q;
  logic [1:0]  div_source_q;
  logic        centroid_start_q;
  logic        centroid_busy_q;

  // window
  logic [5:0]  centre_q;
  logic [5:0]  centre;
  logic [5:0]  upper_limit;
  logic        gaussian;
  logic [3:0]  log_exponent;
  logic [11:0] log_base;
  logic [8:0]  log_step;
  logic [8:0]  log_fraction;
  logic        log_valid1_q;
  logic        log_valid2_q;
  logic [2:0]  log_offset1_q;
  logic [2:0]  log_offset2_q;
  logic        log_valid3_q;
  logic [2:0]  log_offset3_q;
  logic        log_valid4_q;
  logic [2:0]  log_offset4_q;
  logic        window_pace_q;
  logic [15:0] log_value;
  logic [23:0] square_q;
  logic [23:0] square_operand;
  logic [23:0] square_addend;
  logic        square_negate;
  logic [23:0] t1_magnitude;

  // fit result
  logic [22:0] pos_q;
  logic signed [12:0] delta_q;
  logic [12:0] delta_magnitude;
  logic        delta_clamped;
  logic [13:0] pos_base;
  logic [24:0] pos_offset;
  logic [24:0] pos_sum;
  logic [22:0] centroid_pos;

  // divider
  logic        div_start;
  logic        div_short;
  logic [22:0] div_high;
  logic [15:0] div_low;
  logic [21:0] div_divisor;
  logic        div_done;
  logic        div_overflow;
  logic [15:0] div_quotient;
  logic        div_remainder_zero;

  // multiplier
  logic [8:0]         log_step_q;
  logic [8:0]         log_fraction_q;
  logic [15:0]        log_head_q;
  logic               mul_feedback;
  logic               mul_add_in;
  logic               mul_resolve;
  logic signed [24:0] mul_x;
  logic [5:0]         mul_digit;
  logic signed [32:0] mul_addend;
  logic signed [33:0] mul_result;
  logic [15:0]        u_value;

  // map search and evaluation
  logic [8:0]  top_q;
  logic [8:0]  k_q;
  logic [8:0]  probe_q;
  logic [3:0]  bit_q;
  logic        found_q;
  logic        below_q;
  logic        passed_q;
  logic [8:0]  k_next;
  logic [8:0]  candidate;
  logic        candidate_beyond;
  logic [9:0]  top_next;
  logic [3:0]  top_msb;
  logic        probe_below;
  logic [31:0] c0_q;
  logic [23:0] c1_q;
  logic [15:0] c2_q;
  logic [15:0] c3_q;
  logic        oom_q;
  logic        no_map_q;
  logic [3:0]  horner_step_q;
  logic [31:0] lambda;
  logic        mismatch;

  // report
  logic        wb_valid_q;

  assign job_ready = state_q == IDLE;
  assign busy = state_q != IDLE;

  // set up the scan or the window
  always_comb begin
    upper_limit = length_q - 6'd4;
    if (peak_index_q < 6'd3) begin
      centre = 6'd3;
    end else if (peak_index_q > upper_limit) begin
      centre = upper_limit;
    end else begin
      centre = peak_index_q;
    end
    gaussian = !centroid_q && (length_q >= 6'd7);
    if (state_q == FIT_PICK) begin
      load_index = centre + 6'd3;
      load_count = 6'd7;
      load_words = 4'((centre + 6'd3) >> 2) - 4'((centre - 6'd3) >> 2) + 4'd1;
    end else begin
      load_index = length_q - 6'd1;
      load_count = length_q;
      load_words = (length_q == 6'd0) ? 4'd0 : 4'((length_q - 6'd1) >> 2) + 4'd1;
    end
    load_addr = base_q + 10'd1 + 10'(load_index >> 2);
  end

  assign stream_load = (state_q == FIT_INIT) || (state_q == FIT_PICK && gaussian);
  assign streaming = (state_q == FIT_SCAN) || (state_q == FIT_WINDOW);

  // A read returns two cycles after its grant, so the scan fetches the next
  // word when three samples or fewer are left. The window takes a sample every
  // other cycle and fetches only for the last sample of a word.
  assign stream_req = streaming && (fetch_left_q != 4'd0) && !fetch_pending_q && !(buffer_valid_q && (state_q == FIT_WINDOW ? stream_index_q[1:0] != 2'd0 : stream_index_q[1:0] == 2'd3));
  assign emit = streaming && buffer_valid_q && (stream_left_q != 6'd0) && !(state_q == FIT_WINDOW && window_pace_q);
  assign emit_sample = buffer_q[14*stream_index_q[1:0] +: 14];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_index_q <= '0;
      stream_left_q <= '0;
      fetch_addr_q <= '0;
      fetch_left_q <= '0;
      fetch_pending_q <= 1'b0;
      buffer_q <= '0;
      buffer_valid_q <= 1'b0;
    end else if (stream_load) begin
      stream_index_q <= load_index;
      stream_left_q <= load_count;
      fetch_addr_q <= load_addr;
      fetch_left_q <= load_words;
      fetch_pending_q <= 1'b0;
      buffer_valid_q <= 1'b0;
    end else if (streaming) begin
      // walk the samples downwards
      if (emit) begin
        stream_index_q <= stream_index_q - 6'd1;
        stream_left_q <= stream_left_q - 6'd1;
        if (stream_index_q[1:0] == 2'd0) begin
          buffer_valid_q <= 1'b0;
        end
      end

      // issue word reads
      if (stream_req && bank_gnt) begin
        fetch_pending_q <= 1'b1;
        fetch_addr_q <= fetch_addr_q - 10'd1;
        fetch_left_q <= fetch_left_q - 4'd1;
      end

      // take the word; the last sample of the old word leaves in this cycle
      if (fetch_pending_q && bank_rvalid) begin
        fetch_pending_q <= 1'b0;
        buffer_q <= {bank_rdata[61:48], bank_rdata[45:32], bank_rdata[29:16], bank_rdata[13:0]};
        buffer_valid_q <= 1'b1;
      end
    end
  end

  // level above or below the baseline, at least 1
  assign level_diff = gas_q ? {1'b0, baseline_q} - {1'b0, emit_sample} : {1'b0, emit_sample} - {1'b0, baseline_q};
  assign level = (level_diff[14] || level_diff == 15'd0) ? 14'd1 : level_diff[13:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid_q <= 1'b0;
      window_pace_q <= 1'b0;
      level_q <= '0;
      level_index_q <= '0;
    end else begin
      level_valid_q <= emit;
      window_pace_q <= (state_q == FIT_WINDOW) && emit;
      if (emit) begin
        level_q <= level;
        level_index_q <= stream_index_q;
      end
    end
  end

  // Accumulate the segment, then the window logarithms, highest index first.
  // Adding the sum of the values above index i once per value gives
  // sum(i*y); over the window it gives T1 + 3*T0.
  assign sum_term = window_q ? log_value : 16'(level_q);
  assign sum_step = (scan_q && level_valid_q) || (window_q && log_valid4_q);

  // After the window: V = R1 - T0, hold, T1 = V - 2*T0, then 3*T1
  always_comb begin
    moment_carry = 1'b0;
    moment_term = 24'(sum_q);
    if (den_step_q[0]) begin
      moment_term = ~24'(sum_q);
      moment_carry = 1'b1;
    end else if (den_step_q[2]) begin
      moment_term = ~24'({sum_q, 1'b0});
      moment_carry = 1'b1;
    end else if (den_step_q[3]) begin
      moment_term = {moment_q[22:0], 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
      moment_q <= '0;
      peak_q <= '0;
      peak_index_q <= '0;
    end else if (state_q == FIT_INIT) begin
      sum_q <= '0;
      moment_q <= '0;
      peak_q <= '0;
      peak_index_q <= '0;
    end else if (state_q == FIT_PICK) begin
      sum_q <= '0;
      moment_q <= '0;
    end else if (sum_step) begin
      sum_q <= sum_q + 20'(sum_term);
      moment_q <= moment_q + moment_term + 24'(moment_carry);
      if (state_q == FIT_SCAN && level_q >= peak_q) begin
        peak_q <= level_q;
        peak_index_q <= level_index_q;
      end
    end else if (den_step_q[0] || den_step_q[2] || den_step_q[3]) begin
      moment_q <= moment_q + moment_term + 24'(moment_carry);
    end else if (state_q == EV_READ_WAIT && bank_rvalid) begin
      peak_q <= bank_rdata[36:23];
    end
  end

  // log2 of the window samples
  fit_log2_prep u_log2_prep (
    .value     (level_q),
    .exponent  (log_exponent),
    .table_base(log_base),
    .table_step(log_step),
    .fraction  (log_fraction)
  );

  // hold the table values of each window sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_step_q <= '0;
      log_fraction_q <= '0;
      log_head_q <= '0;
    end else begin
      log_step_q <= log_step;
      log_fraction_q <= log_fraction;
      log_head_q <= {log_exponent, log_base};
    end
  end

  // u after the division; zero before the first crossing
  assign u_value = below_q ? 16'd0 : (div_overflow ? 16'hFFFF : div_quotient);

  // Drive the shared multiplier. A product takes 6-bit digits of the
  // multiplier shifted left so that the digits end at the wanted weight:
  // r*8 for the logarithm (two digits), u*4 for Horner (three digits).
  always_comb begin
    mul_feedback = 1'b0;
    mul_add_in = 1'b0;
    mul_resolve = 1'b0;
    mul_x = 25'(log_step_q);
    mul_digit = {log_fraction_q[2:0], 3'b000};
    mul_addend = 33'(log_head_q);
    if (state_q == FIT_WINDOW) begin
      // LT[k] + ((LT[k+1] - LT[k])*r >> 9)
      if (log_valid2_q) begin
        mul_digit = log_fraction_q[8:3];
        mul_feedback = 1'b1;
        mul_add_in = 1'b1;
      end
      mul_resolve = log_valid3_q;
    end else if (state_q == EV_HORNER) begin
      mul_x = (horner_step_q < 4'd4) ? 25'(signed'(c3_q)) : mul_result[24:0];
      case (horner_step_q)
        4'd2: begin
          mul_addend = 33'(signed'(c2_q));
        end
        4'd6: begin
          mul_addend = 33'(signed'(c1_q));
        end
        default: begin
          mul_addend = {1'b0, c0_q};
        end
      endcase
      case (horner_step_q[1:0])
        2'd0: begin
          mul_digit = {u_value[3:0], 2'b00};
        end
        2'd1: begin
          mul_digit = u_value[9:4];
          mul_feedback = 1'b1;
        end
        2'd2: begin
          mul_digit = u_value[15:10];
          mul_feedback = 1'b1;
          mul_add_in = 1'b1;
        end
        default: begin
          mul_resolve = 1'b1;
        end
      endcase
    end
  end

  fit_mul_step u_mul_step (
    .clk         (clk),
    .rst_n       (rst_n),
    .feedback    (mul_feedback),
    .add_in      (mul_add_in),
    .resolve     (mul_resolve),
    .multiplicand(mul_x),
    .digit       (mul_digit),
    .addend      (mul_addend),
    .result      (mul_result)
  );

  // follow the window samples through the multiplier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_valid1_q <= 1'b0;
      log_valid2_q <= 1'b0;
      log_valid3_q <= 1'b0;
      log_valid4_q <= 1'b0;
      log_offset1_q <= '0;
      log_offset2_q <= '0;
      log_offset3_q <= '0;
      log_offset4_q <= '0;
    end else begin
      log_valid1_q <= (state_q == FIT_WINDOW) && level_valid_q;
      log_offset1_q <= 3'(level_index_q - centre_q);
      log_valid2_q <= log_valid1_q;
      log_offset2_q <= log_offset1_q;
      log_valid3_q <= log_valid2_q;
      log_offset3_q <= log_offset2_q;
      log_valid4_q <= log_valid3_q;
      log_offset4_q <= log_offset3_q;
    end
  end

  assign log_value = mul_result[15:0];

  // Over the window the sum of R1 before each value gives R2, the second
  // running sum. 4*T0 - T2 then equals 5*V - 2*R2, formed as (4*V - 2*R2) + V.
  assign square_negate = den_step_q[1];
  assign square_operand = square_negate ? ~{square_q[22:0], 1'b0} : square_q;
  assign square_addend = square_negate ? {moment_q[21:0], 2'b00} : moment_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_q <= '0;
      centre_q <= '0;
    end else if (state_q == FIT_PICK) begin
      square_q <= '0;
      centre_q <= centre;
    end else if ((window_q && log_valid4_q) || den_step_q[1] || den_step_q[2]) begin
      square_q <= square_operand + square_addend + 24'(square_negate);
    end
  end

  assign t1_magnitude = moment_q[23] ? -moment_q : moment_q;

  // shared divider; its operands are chosen by a register set on the way into the start state
  always_comb begin
    div_start = 1'b0;
    case (state_q)
      FIT_WINDOW: begin
        div_start = centroid_start_q;
      end
      FIT_GSTART: begin
        div_start = !square_q[23] && (square_q != 24'd0);
      end
      FIT_CSTART: begin
        div_start = 1'b1;
      end
      EV_FINAL_WAIT: begin
        div_start = map_rvalid;
      end
      default: begin
        div_start = 1'b0;
      end
    endcase
  end

  always_comb begin
    div_short = 1'b0;
    div_low = '0;
    case (div_source_q)
      SOURCE_GAUSS: begin
        // 3*T1*1024 over twice (4*T0 - T2), 12 quotient bits
        div_short = 1'b1;
        div_high = 23'(t1_magnitude[21:2]);
        div_low = {t1_magnitude[1:0], 14'd0};
        div_divisor = {square_q[20:0], 1'b0};
      end
      SOURCE_CENTROID: begin
        // sum(i*y)*1024 over sum(y)
        div_high = 23'(c1_q[23:6]);
        div_low = {c1_q[5:0], 10'd0};
        div_divisor = 22'(c0_q[19:0]);
      end
      default: begin
        // (tau - t_k)*65536 over T_k, straight from the map word
        div_high = pos_q - map_rdata[22:0];
        div_divisor = 22'(map_rdata[39:23]);
      end
    endcase
  end

  fit_divider u_divider (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (div_start),
    .short_quotient(div_short),
    .dividend_high (div_high),
    .dividend_low  (div_low),
    .divisor       (div_divisor),
    .done          (div_done),
    .overflow      (div_overflow),
    .quotient      (div_quotient),
    .remainder_zero(div_remainder_zero)
  );

  // round the Gaussian offset down and check its limit of 3.5 samples
  always_comb begin
    delta_magnitude = {1'b0, div_quotient[11:0]};
    if (moment_q[23] && !div_remainder_zero) begin
      delta_magnitude = {1'b0, div_quotient[11:0]} + 13'd1;
    end
    delta_clamped = div_overflow || (delta_magnitude > 13'd3584);
  end

  // position from the window centre and offset, or from the segment start and centroid
  assign pos_base = gpos_q ? 14'(start_q) + 14'(centre_q) : 14'(start_q);
  assign pos_offset = gpos_q ? 25'(delta_q) : 25'(div_quotient);
  assign pos_sum = {1'b0, pos_base, 10'd0} + pos_offset + 25'({slot_q, 7'd0});
  assign centroid_pos = (pos_sum[23] || div_overflow) ? '1 : pos_sum[22:0];

  // map search: the last compare is registered, so the next candidate is a mux of registers
  assign k_next = passed_q ? probe_q : k_q;
  assign candidate = k_next | (9'd1 << bit_q);
  assign candidate_beyond = candidate > top_q;
  assign probe_below = map_rdata[22:0] <= pos_q;
  assign top_next = map_intervals - 10'd1;

  always_comb begin
    top_msb = 4'd0;
    for (int bit_index = 1; bit_index < 9; bit_index++) begin
      if (top_next[bit_index]) begin
        top_msb = 4'(bit_index);
      end
    end
  end

  // main sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      gas_q <= 1'b0;
      seg_q <= '0;
      base_q <= '0;
      slot_q <= '0;
      index_q <= '0;
      start_q <= '0;
      length_q <= '0;
      baseline_q <= '0;
      centroid_q <= 1'b0;
      cut_q <= 1'b0;
      fallback_q <= 1'b0;
      pos_q <= '0;
      delta_q <= '0;
      top_q <= '0;
      k_q <= '0;
      probe_q <= '0;
      bit_q <= '0;
      found_q <= 1'b0;
      below_q <= 1'b0;
      passed_q <= 1'b0;
      no_map_q <= 1'b0;
      c0_q <= '0;
      c1_q <= '0;
      c2_q <= '0;
      c3_q <= '0;
      oom_q <= 1'b0;
      horner_step_q <= '0;
      den_step_q <= '0;
      gpos_q <= 1'b0;
      div_source_q <= SOURCE_GAUSS;
      centroid_start_q <= 1'b0;
      centroid_busy_q <= 1'b0;
      scan_q <= 1'b0;
      window_q <= 1'b0;
      wb_valid_q <= 1'b0;
    end else begin
      wb_valid_q <= 1'b0;
      centroid_start_q <= 1'b0;

      // take the centroid divided during the window
      if (centroid_busy_q && div_done) begin
        centroid_busy_q <= 1'b0;
        pos_q <= centroid_pos;
      end

      case (state_q)
        IDLE: begin
          if (job_valid) begin
            seg_q <= job_seg;
            base_q <= {job_seg, 3'd0} + {2'd0, job_seg, 1'b0} + {3'd0, job_seg};
            gas_q <= job_kind == KIND_GAS;
            slot_q <= job_header[2:0];
            index_q <= job_header[6:3];
            start_q <= job_header[19:7];
            length_q <= job_header[25:20];
            cut_q <= job_header[26] || job_header[27];
            baseline_q <= job_header[41:28];
            centroid_q <= fit_mode[job_header[2:0]];
            fallback_q <= 1'b0;
            if (job_kind == KIND_EVAL) begin
              state_q <= EV_READ;
            end else begin
              state_q <= FIT_INIT;
            end
          end
        end

        FIT_INIT: begin
          scan_q <= 1'b1;
          state_q <= FIT_SCAN;
        end

        FIT_SCAN: begin
          if (stream_left_q == 6'd0 && !level_valid_q) begin
            scan_q <= 1'b0;
            state_q <= FIT_PICK;
          end
        end

        FIT_PICK: begin
          // keep sum(y) and sum(i*y) for the centroid while the window reuses the sums
          c0_q <= 32'(sum_q);
          c1_q <= moment_q;
          div_source_q <= SOURCE_CENTROID;
          if (gaussian) begin
            // A Gaussian fit divides the centroid during the window, so that a fallback
            // costs no cycles. The division ends 18 cycles after this state, and
            // FIT_GSTART, which reuses the divider, comes 27 cycles or more after it.
            window_q <= 1'b1;
            centroid_start_q <= 1'b1;
            centroid_busy_q <= 1'b1;
            state_q <= FIT_WINDOW;
          end else begin
            fallback_q <= !centroid_q;
            state_q <= FIT_CSTART;
          end
        end

        FIT_WINDOW: begin
          if (stream_left_q == 6'd0 && !level_valid_q && !log_valid1_q && !log_valid2_q && !log_valid3_q && !log_valid4_q) begin
            window_q <= 1'b0;
            den_step_q <= 4'b0001;
            state_q <= FIT_DEN;
          end
        end

        FIT_DEN: begin
          den_step_q <= {den_step_q[2:0], 1'b0};
          if (den_step_q[3]) begin
            div_source_q <= SOURCE_GAUSS;
            state_q <= FIT_GSTART;
          end
        end

        FIT_GSTART: begin
          if (!square_q[23] && square_q != 24'd0) begin
            state_q <= FIT_GDIV;
          end else begin
            fallback_q <= 1'b1;
            state_q <= FIT_DONE;
          end
        end

        FIT_GDIV: begin
          if (div_done) begin
            state_q <= FIT_GDELTA;
          end
        end

        FIT_GDELTA: begin
          // a limited delta keeps the centroid in pos_q
          if (delta_clamped) begin
            fallback_q <= 1'b1;
            state_q <= FIT_DONE;
          end else begin
            gpos_q <= 1'b1;
            delta_q <= moment_q[23] ? -signed'(delta_magnitude) : signed'(delta_magnitude);
            state_q <= FIT_GPOS;
          end
        end

        FIT_GPOS: begin
          gpos_q <= 1'b0;
          if (pos_sum[24]) begin
            pos_q <= '0;
          end else if (pos_sum[23]) begin
            pos_q <= '1;
          end else begin
            pos_q <= pos_sum[22:0];
          end
          state_q <= FIT_DONE;
        end

        FIT_CSTART: begin
          state_q <= FIT_CDIV;
        end

        FIT_CDIV: begin
          if (div_done) begin
            state_q <= FIT_CPOS;
          end
        end

        FIT_CPOS: begin
          pos_q <= centroid_pos;
          state_q <= FIT_DONE;
        end

        FIT_DONE: begin
          if (gas_q) begin
            state_q <= GAS_DIP;
          end else if (map_done) begin
            state_q <= EV_SETUP;
          end else begin
            state_q <= WB_WRITE;
          end
        end

        GAS_DIP: begin
          if (dip_ready) begin
            wb_valid_q <= 1'b1;
            state_q <= IDLE;
          end
        end

        WB_WRITE: begin
          if (bank_gnt) begin
            wb_valid_q <= 1'b1;
            state_q <= IDLE;
          end
        end

        EV_READ: begin
          if (bank_gnt) begin
            state_q <= EV_READ_WAIT;
          end
        end

        EV_READ_WAIT: begin
          if (bank_rvalid) begin
            pos_q <= bank_rdata[22:0];
            fallback_q <= bank_rdata[37];
            cut_q <= bank_rdata[38];
            index_q <= bank_rdata[44:41];
            slot_q <= bank_rdata[47:45];
            state_q <= EV_SETUP;
          end
        end

        EV_SETUP: begin
          top_q <= top_next[8:0];
          bit_q <= top_msb;
          k_q <= '0;
          passed_q <= 1'b0;
          found_q <= 1'b0;
          below_q <= 1'b0;
          oom_q <= 1'b0;
          no_map_q <= 1'b0;
          if (map_intervals == 10'd0) begin
            no_map_q <= 1'b1;
            oom_q <= 1'b1;
            state_q <= EV_RESULT;
          end else if (top_next == 10'd0) begin
            state_q <= EV_FINAL;
          end else begin
            state_q <= EV_PROBE;
          end
        end

        EV_PROBE: begin
          if (candidate_beyond) begin
            k_q <= k_next;
            passed_q <= 1'b0;
            bit_q <= bit_q - 4'd1;
            if (bit_q == 4'd0) begin
              state_q <= EV_FINAL;
            end
          end else if (map_gnt) begin
            k_q <= k_next;
            passed_q <= 1'b0;
            probe_q <= candidate;
            state_q <= EV_PROBE_WAIT;
          end
        end

        EV_PROBE_WAIT: begin
          if (map_rvalid) begin
            passed_q <= probe_below;
            found_q <= found_q || probe_below;
            bit_q <= bit_q - 4'd1;
            if (bit_q == 4'd0) begin
              state_q <= EV_FINAL;
            end else begin
              state_q <= EV_PROBE;
            end
          end
        end

        EV_FINAL: begin
          div_source_q <= SOURCE_EVAL;
          if (map_gnt) begin
            k_q <= k_next;
            passed_q <= 1'b0;
            state_q <= EV_FINAL_WAIT;
          end
        end

        EV_FINAL_WAIT: begin
          // The divider starts on every final read; before the first crossing its result is not used.
          if (map_rvalid) begin
            c0_q <= map_rdata[71:40];
            c1_q <= map_rdata[95:72];
            c2_q <= map_rdata[111:96];
            c3_q <= map_rdata[127:112];
            passed_q <= probe_below;
            state_q <= EV_DIV;
          end
        end

        EV_DIV: begin
          horner_step_q <= '0;
          if (!found_q && !passed_q) begin
            // before the first crossing
            below_q <= 1'b1;
            oom_q <= 1'b1;
            state_q <= EV_HORNER;
          end else if (div_done) begin
            oom_q <= div_overflow && (k_q == top_q);
            state_q <= EV_HORNER;
          end
        end

        EV_HORNER: begin
          horner_step_q <= horner_step_q + 4'd1;
          if (horner_step_q == 4'd11) begin
            state_q <= EV_RESULT;
          end
        end

        EV_RESULT: begin
          if (res_ready) begin
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // sweep bank requests
  always_comb begin
    bank_req = stream_req;
    bank_we = 1'b0;
    bank_addr = fetch_addr_q;
    if (state_q == WB_WRITE) begin
      bank_req = 1'b1;
      bank_we = 1'b1;
      bank_addr = base_q;
    end else if (state_q == EV_READ) begin
      bank_req = 1'b1;
      bank_addr = base_q;
    end
  end

  assign bank_wdata = {1'b1, 15'd0, slot_q, index_q, 2'b00, cut_q, fallback_q, peak_q, pos_q};

  // map requests
  assign map_req = (state_q == EV_PROBE && !candidate_beyond) || (state_q == EV_FINAL);
  assign map_addr = (state_q == EV_FINAL) ? k_next : candidate;

  // outputs
  assign dip_valid = state_q == GAS_DIP;
  assign dip_pos = pos_q;

  assign mismatch = (slot_q < 3'd6) ? count_mismatch[slot_q] : 1'b0;
  assign res_valid = state_q == EV_RESULT;
  always_comb begin
    if (no_map_q || mul_result[33]) begin
      lambda = '0;
    end else if (mul_result[32]) begin
      lambda = '1;
    end else begin
      lambda = mul_result[31:0];
    end
  end

  assign res_word = {sweep_number, fallback_q, cut_q, mismatch, oom_q, unanchored, slot_q, index_q, peak_q, lambda};

  assign wb_valid = wb_valid_q;
  assign wb_seg = seg_q;

`ifndef SYNTHESIS
  // The Gaussian division must not start while the centroid division of the window runs
  bit reset_acted = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_acted <= 1'b1;
    end else if (reset_acted) begin
      centroid_before_gauss: assert (!(state_q == FIT_GSTART && centroid_busy_q));
    end
  end
`endif

endmodule
