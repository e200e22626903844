// Wavelength map builder

module map_builder #(
  parameter int DIVIDERS = 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [9:0]   fringe_count,
  input  logic [4:0]   gas_count,
  input  logic [27:0]  nu_start,
  input  logic [19:0]  nu_step,
  input  logic [15:0]  match_window,
  input  logic [511:0] gas_line,

  // fringe table port, read only
  output logic         fr_req,
  output logic [8:0]   fr_addr,
  input  logic         fr_gnt,
  input  logic         fr_rvalid,
  input  logic [31:0]  fr_rdata,

  // gas dips from the lanes
  input  logic         dip_valid,
  output logic         dip_ready,
  input  logic [22:0]  dip_pos,

  // map port, write only
  output logic         map_req,
  output logic         map_we,
  output logic [8:0]   map_addr,
  output logic [127:0] map_wdata,
  input  logic         map_gnt,

  // map state
  output logic         map_done,
  output logic [9:0]   map_intervals,
  output logic         unanchored,
  output logic         busy
);

  // C_LAMBDA = 299792458e9 split at bit 32. The high part starts each division,
  // and a frequency at or below it gives a wavelength of 2^32 fm or more.
  localparam logic [28:0] LAMBDA_HIGH = 29'd69800870;
  localparam logic [31:0] LAMBDA_LOW = 32'hF56E6400;
  localparam int SLOT_BITS = $clog2(DIVIDERS);

  typedef enum logic [2:0] {
    IDLE,
    DIPS,
    LINES,
    FREQ,
    MAP,
    DONE
  } phase_t;

  typedef enum logic [3:0] {
    SEARCH_IDLE,
    SEARCH_REQ,
    SEARCH_WAIT,
    SEARCH_DATA,
    SEARCH_COMPARE,
    SEARCH_NEXT,
    SEARCH_DIVIDE,
    SEARCH_COUNT
  } search_t;

  typedef enum logic [1:0] {
    PROBE_FIRST,
    PROBE_LAST,
    PROBE_MID
  } probe_t;

  typedef enum logic [2:0] {
    EXPECT_IDLE,
    EXPECT_OFFSET,
    EXPECT_PREP,
    EXPECT_BUSY,
    EXPECT_READY
  } expect_t;

  typedef enum logic [1:0] {
    MATCH_IDLE,
    MATCH_SCAN,
    MATCH_HOLD
  } match_t;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_REQ,
    FETCH_WAIT
  } fetch_t;

  phase_t        phase_q;
  search_t       search_q;
  probe_t        probe_q;
  expect_t       expect_q;
  match_t        match_q;
  fetch_t        fetch_q;

  logic [9:0]    total_q;
  logic [4:0]    dips_left_q;
  logic [22:0]   position_q;
  logic [22:0]   probe_time_q;
  logic [15:0]   line_select_q;
  logic [27:0]   line_word_q;
  logic          line_valid_q;
  logic [8:0]    low_q;
  logic [8:0]    high_q;
  logic [22:0]   time_low_q;
  logic [22:0]   time_high_q;
  logic [8:0]    addr_q;
  logic [4:0]    line_q;
  logic          expect_sign_q;
  logic          expect_far_q;
  logic [28:0]   expect_offset_q;
  logic [28:0]   scan_offset_q;
  logic          sums_valid_q;
  logic [18:0]   sums_count_q;
  logic [28:0]   sums_offset_q;
  logic          lines_done_q;
  logic          fetch_first_q;
  logic          span_ready_q;
  logic [16:0]   span_q;
  logic [8:0]    word_q;
  logic [9:0]    issue_q;
  logic [SLOT_BITS-1:0] issue_slot_q;
  logic [SLOT_BITS-1:0] take_slot_q;
  logic [DIVIDERS-1:0]  full_q;
  logic [DIVIDERS-1:0]  saturate_q;
  logic          map_done_q;
  logic [9:0]    intervals_q;

  logic          enough;
  logic          at_most;
  logic [23:0]   span;
  logic [22:0]   offset;
  logic [9:0]    middle;
  logic [28:0]   line_entry;
  logic [27:0]   line_mag;
  logic          line_far;
  logic          push;
  logic          push_done;
  logic          expect_load;
  logic          scan_start;
  logic          result_take;
  logic          matcher_empty;
  logic          scan_done;
  logic          found;
  logic [18:0]   best_count;
  logic [20:0]   target;
  logic          line_ready;
  logic          nu_valid;
  logic [28:0]   nu_value;
  logic          nu_take;
  logic          anchor_unanchored;
  logic          lam_valid;
  logic [31:0]   lam_value;
  logic          lam_take;
  logic          final_interval;
  logic          word_valid;
  logic [31:0]   c0;
  logic [23:0]   c1;
  logic [15:0]   c2;
  logic [15:0]   c3;
  logic          word_ack;
  logic          issue;

  logic [DIVIDERS-1:0]    div_load;
  logic [DIVIDERS-1:0]    div_busy;
  logic [DIVIDERS*32-1:0] div_quotient;
  logic [28:0]   first_rem;
  logic [31:0]   first_quo;
  logic [28:0]   first_div;
  logic [5:0]    first_steps;

  assign enough = (total_q >= 10'd2);
  assign at_most = (probe_time_q <= position_q);
  assign span = {1'b0, time_high_q} - {1'b0, time_low_q};
  assign offset = position_q - time_low_q;
  assign middle = {1'b0, low_q} + {1'b0, high_q};

  // pick the current line with a one-hot select
  always_comb begin
    line_entry = '0;
    for (int i = 0; i < 16; i++) begin
      line_entry = line_entry | ({gas_line[i*32 + 31], gas_line[i*32 +: 28]} & {29{line_select_q[i]}});
    end
  end
  // Expected count of a line: (NU_START - nu_L) * 1024 / NU_STEP, floored.
  // A negative dividend is inverted so that the divider sees a positive one.
  assign line_mag = expect_offset_q[27:0] ^ {28{expect_offset_q[28]}};
  assign line_far = ({2'b00, line_mag[27:10]} >= nu_step);

  // load the first divider for a dip count, an expected count or a wavelength
  always_comb begin
    if (phase_q == DIPS) begin
      first_rem = {6'd0, offset};
      first_quo = '0;
      first_div = {6'd0, span[22:0]};
      first_steps = 6'd10;
    end else if (phase_q == LINES) begin
      first_rem = {11'd0, line_mag[27:10]};
      first_quo = {line_mag[9:0], {10{expect_offset_q[28]}}, 12'd0};
      first_div = {9'd0, nu_step};
      first_steps = 6'd20;
    end else begin
      first_rem = LAMBDA_HIGH;
      first_quo = LAMBDA_LOW;
      first_div = nu_value;
      first_steps = 6'd32;
    end
  end

  assign issue = (phase_q == MAP) && nu_valid && (issue_q < total_q) && !full_q[issue_slot_q];
  assign nu_take = issue;
  assign expect_load = (phase_q == LINES) && (expect_q == EXPECT_PREP) && line_valid_q && !matcher_empty;

  always_comb begin
    div_load = '0;
    if (issue) begin
      div_load[issue_slot_q] = 1'b1;
    end
    if (search_q == SEARCH_DIVIDE || expect_load) begin
      div_load[0] = 1'b1;
    end
  end

  // dividers, the first one shared with the dip and line steps
  for (genvar i = 0; i < DIVIDERS; i++) begin : g_divider
    // divider 0 also serves the dip and line divisions
    localparam bit FIRST = (i == 0);

    logic [28:0] load_rem;
    logic [31:0] load_quo;
    logic [28:0] load_div;
    logic [5:0]  load_steps;

    assign load_rem = FIRST ? first_rem : LAMBDA_HIGH;
    assign load_quo = FIRST ? first_quo : LAMBDA_LOW;
    assign load_div = FIRST ? first_div : nu_value;
    assign load_steps = FIRST ? first_steps : 6'd32;

    map_divider u_divider (
      .clk        (clk),
      .rst_n      (rst_n),
      .load       (div_load[i]),
      .load_rem   (load_rem),
      .load_quo   (load_quo),
      .load_div   (load_div),
      .load_steps (load_steps),
      .busy       (div_busy[i]),
      .quotient   (div_quotient[i*32 +: 32])
    );
  end

  // hand the wavelengths to the coefficient stage in order
  assign lam_valid = full_q[take_slot_q] && !div_busy[take_slot_q];
  assign lam_value = div_quotient[take_slot_q*32 +: 32] | {32{saturate_q[take_slot_q]}};

  map_matcher u_matcher (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (start),
    .push        (push),
    .push_count  ({low_q, div_quotient[9:0]}),
    .push_done   (push_done),
    .scan_start  (scan_start),
    .target      (target),
    .window      (match_window),
    .result_take (result_take),
    .empty       (matcher_empty),
    .scan_done   (scan_done),
    .found       (found),
    .best_count  (best_count)
  );

  assign push = (search_q == SEARCH_COUNT) && !div_busy[0];
  assign target = {expect_sign_q, div_quotient[19:0] ^ {20{expect_sign_q}}};
  assign scan_start = (phase_q == LINES) && (expect_q == EXPECT_READY) && !expect_far_q && (match_q == MATCH_IDLE);
  assign result_take = ((match_q == MATCH_SCAN) && scan_done && !found) || ((match_q == MATCH_HOLD) && !sums_valid_q);

  map_anchor u_anchor (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .nu_start    (nu_start),
    .nu_step     (nu_step),
    .line_valid  (sums_valid_q),
    .line_count  (sums_count_q),
    .line_offset (sums_offset_q),
    .line_ready  (line_ready),
    .finish      (lines_done_q),
    .nu_valid    (nu_valid),
    .nu_value    (nu_value),
    .nu_take     (nu_take),
    .unanchored  (anchor_unanchored)
  );

  assign final_interval = ({1'b0, word_q} == (total_q - 10'd2));

  map_coeff u_coeff (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .lam_valid      (lam_valid),
    .lam_value      (lam_value),
    .lam_take       (lam_take),
    .final_interval (final_interval),
    .word_valid     (word_valid),
    .c0             (c0),
    .c1             (c1),
    .c2             (c2),
    .c3             (c3),
    .word_ack       (word_ack)
  );

  // memory ports
  assign fr_req = (search_q == SEARCH_REQ) || (fetch_q == FETCH_REQ);
  assign fr_addr = addr_q;
  assign dip_ready = (phase_q == DIPS) && (search_q == SEARCH_IDLE) && (dips_left_q != 5'd0);
  assign map_req = (phase_q == MAP) && word_valid && span_ready_q;
  assign map_we = 1'b1;
  assign map_addr = word_q;
  assign map_wdata = {c3, c2, c1, c0, span_q, time_low_q};
  assign word_ack = map_req && map_gnt;

  assign map_done = map_done_q;
  assign map_intervals = intervals_q;
  assign unanchored = anchor_unanchored;
  assign busy = (phase_q != IDLE) && (phase_q != DONE);

  // sweep phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      total_q <= '0;
      dips_left_q <= '0;
      lines_done_q <= 1'b0;
      map_done_q <= 1'b0;
      intervals_q <= '0;
    end else if (start) begin
      phase_q <= DIPS;
      total_q <= fringe_count;
      dips_left_q <= gas_count;
      lines_done_q <= 1'b0;
      map_done_q <= 1'b0;
      intervals_q <= (fringe_count >= 10'd2) ? (fringe_count - 10'd1) : 10'd0;
    end else begin
      case (phase_q)
        DIPS: begin
          if (dip_ready && dip_valid) begin
            dips_left_q <= dips_left_q - 5'd1;
          end
          if (dips_left_q == 5'd0 && search_q == SEARCH_IDLE) begin
            phase_q <= LINES;
          end
        end
        LINES: begin
          if (matcher_empty || (line_q == 5'd16 && expect_q == EXPECT_IDLE && match_q == MATCH_IDLE && !sums_valid_q)) begin
            lines_done_q <= 1'b1;
            phase_q <= FREQ;
          end
        end
        FREQ: begin
          if (nu_valid) begin
            phase_q <= phase_t'(enough ? MAP : DONE);
            map_done_q <= !enough;
          end
        end
        MAP: begin
          if (word_ack && final_interval) begin
            phase_q <= DONE;
            map_done_q <= 1'b1;
          end
        end
        default: begin
          phase_q <= phase_q;
        end
      endcase
    end
  end

  // find the interval of each dip by bisection, then its fractional count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_q <= SEARCH_IDLE;
      probe_q <= PROBE_FIRST;
      position_q <= '0;
      low_q <= '0;
      high_q <= '0;
    end else if (start) begin
      search_q <= SEARCH_IDLE;
    end else begin
      case (search_q)
        SEARCH_IDLE: begin
          if (dip_ready && dip_valid) begin
            position_q <= dip_pos;
            probe_q <= PROBE_FIRST;
            search_q <= search_t'(enough ? SEARCH_REQ : SEARCH_IDLE);
          end
        end
        SEARCH_REQ: begin
          if (fr_gnt) begin
            search_q <= SEARCH_WAIT;
          end
        end
        SEARCH_WAIT: begin
          search_q <= SEARCH_DATA;
        end
        SEARCH_DATA: begin
          if (fr_rvalid) begin
            search_q <= SEARCH_COMPARE;
          end
        end
        SEARCH_COMPARE: begin
          search_q <= SEARCH_NEXT;
          case (probe_q)
            PROBE_FIRST: begin
              low_q <= '0;
              probe_q <= PROBE_LAST;
              search_q <= search_t'(at_most ? SEARCH_REQ : SEARCH_IDLE);
            end
            PROBE_LAST: begin
              high_q <= total_q[8:0] - 9'd1;
              search_q <= search_t'(at_most ? SEARCH_IDLE : SEARCH_NEXT);
            end
            default: begin
              if (at_most) begin
                low_q <= addr_q;
              end else begin
                high_q <= addr_q;
              end
            end
          endcase
        end
        SEARCH_NEXT: begin
          probe_q <= PROBE_MID;
          search_q <= search_t'((high_q == low_q + 9'd1) ? SEARCH_DIVIDE : SEARCH_REQ);
        end
        SEARCH_DIVIDE: begin
          search_q <= SEARCH_COUNT;
        end
        SEARCH_COUNT: begin
          if (push_done) begin
            search_q <= SEARCH_IDLE;
          end
        end
        default: begin
          search_q <= SEARCH_IDLE;
        end
      endcase
    end
  end

  // shared fringe address, times of the bracketing crossings and the interval span
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_q <= '0;
      probe_time_q <= '0;
      time_low_q <= '0;
      time_high_q <= '0;
      fetch_q <= FETCH_IDLE;
      fetch_first_q <= 1'b0;
      span_ready_q <= 1'b0;
      span_q <= '0;
      word_q <= '0;
    end else if (start) begin
      addr_q <= '0;
      fetch_q <= FETCH_IDLE;
      fetch_first_q <= 1'b1;
      span_ready_q <= 1'b0;
      word_q <= '0;
    end else begin
      // bisection probes
      if (search_q == SEARCH_IDLE && dip_ready && dip_valid) begin
        addr_q <= '0;
      end
      if (search_q == SEARCH_DATA && fr_rvalid) begin
        probe_time_q <= fr_rdata[22:0];
      end
      if (search_q == SEARCH_COMPARE) begin
        if (probe_q == PROBE_FIRST) begin
          time_low_q <= probe_time_q;
          addr_q <= total_q[8:0] - 9'd1;
        end else if (probe_q == PROBE_LAST) begin
          time_high_q <= probe_time_q;
        end else if (at_most) begin
          time_low_q <= probe_time_q;
        end else begin
          time_high_q <= probe_time_q;
        end
      end
      if (search_q == SEARCH_NEXT) begin
        addr_q <= middle[9:1];
      end

      // map loop: fetch t0, t1, then one entry per written word
      if (phase_q == FREQ && nu_valid && enough) begin
        addr_q <= '0;
        fetch_q <= FETCH_REQ;
      end
      if (fetch_q == FETCH_REQ && fr_gnt) begin
        fetch_q <= FETCH_WAIT;
      end
      if (fetch_q == FETCH_WAIT && fr_rvalid) begin
        if (fetch_first_q) begin
          time_low_q <= fr_rdata[22:0];
          fetch_first_q <= 1'b0;
          addr_q <= 9'd1;
          fetch_q <= FETCH_REQ;
        end else begin
          time_high_q <= fr_rdata[22:0];
          fetch_q <= FETCH_IDLE;
        end
      end
      if (phase_q == MAP && fetch_q == FETCH_IDLE && !fetch_first_q && !span_ready_q) begin
        span_q <= span[23] ? 17'd0 : ((span[22:17] != 6'd0) ? 17'h1FFFF : span[16:0]);
        span_ready_q <= 1'b1;
      end
      if (word_ack) begin
        word_q <= word_q + 9'd1;
        time_low_q <= time_high_q;
        span_ready_q <= 1'b0;
        if (!final_interval) begin
          addr_q <= word_q + 9'd2;
          fetch_q <= FETCH_REQ;
        end
      end
    end
  end

  // expected counts, one line at a time, then the nearest dip of each line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_q <= '0;
      line_select_q <= 16'd1;
      line_word_q <= '0;
      line_valid_q <= 1'b0;
      expect_q <= EXPECT_IDLE;
      expect_sign_q <= 1'b0;
      expect_far_q <= 1'b0;
      expect_offset_q <= '0;
      scan_offset_q <= '0;
      sums_valid_q <= 1'b0;
      sums_count_q <= '0;
      sums_offset_q <= '0;
      match_q <= MATCH_IDLE;
    end else if (start) begin
      line_q <= '0;
      line_select_q <= 16'd1;
      expect_q <= EXPECT_IDLE;
      match_q <= MATCH_IDLE;
      sums_valid_q <= 1'b0;
    end else begin
      // select a line, form NU_START - nu_L, then start its expected count
      if (phase_q == LINES && expect_q == EXPECT_IDLE && line_q < 5'd16) begin
        line_word_q <= line_entry[27:0];
        line_valid_q <= line_entry[28] && (nu_step != 20'd0);
        line_select_q <= {line_select_q[14:0], 1'b0};
        line_q <= line_q + 5'd1;
        expect_q <= EXPECT_OFFSET;
      end
      if (expect_q == EXPECT_OFFSET) begin
        expect_offset_q <= {1'b0, nu_start} - {1'b0, line_word_q};
        expect_q <= EXPECT_PREP;
      end
      if (expect_q == EXPECT_PREP) begin
        expect_sign_q <= expect_offset_q[28];
        expect_far_q <= line_far;
        expect_q <= expect_t'(line_valid_q ? EXPECT_BUSY : EXPECT_IDLE);
      end
      if (expect_q == EXPECT_BUSY && !div_busy[0]) begin
        expect_q <= EXPECT_READY;
      end
      if (expect_q == EXPECT_READY && (expect_far_q || match_q == MATCH_IDLE)) begin
        expect_q <= EXPECT_IDLE;
      end
      if (scan_start) begin
        scan_offset_q <= expect_offset_q;
        match_q <= MATCH_SCAN;
      end
      if (match_q == MATCH_SCAN && scan_done) begin
        match_q <= match_t'(found ? MATCH_HOLD : MATCH_IDLE);
      end
      // hand the nearest dip to the sums so that the next line can be scanned
      if (match_q == MATCH_HOLD && !sums_valid_q) begin
        sums_valid_q <= 1'b1;
        sums_count_q <= best_count;
        sums_offset_q <= scan_offset_q;
        match_q <= MATCH_IDLE;
      end
      if (line_ready) begin
        sums_valid_q <= 1'b0;
      end
    end
  end

  // issue frequencies to the dividers in turn and collect the wavelengths in turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_q <= '0;
      issue_slot_q <= '0;
      take_slot_q <= '0;
      full_q <= '0;
      saturate_q <= '0;
    end else if (start) begin
      issue_q <= '0;
      issue_slot_q <= '0;
      take_slot_q <= '0;
      full_q <= '0;
      saturate_q <= '0;
    end else begin
      if (issue) begin
        issue_q <= issue_q + 10'd1;
        full_q[issue_slot_q] <= 1'b1;
        saturate_q[issue_slot_q] <= (nu_value <= LAMBDA_HIGH);
        issue_slot_q <= (issue_slot_q == SLOT_BITS'(DIVIDERS - 1)) ? '0 : issue_slot_q + 1'b1;
      end
      if (lam_take) begin
        full_q[take_slot_q] <= 1'b0;
        take_slot_q <= (take_slot_q == SLOT_BITS'(DIVIDERS - 1)) ? '0 : take_slot_q + 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // The map gate stops the dividers between sweeps, where their remainders would keep
  // stepping without the gate. A stale remainder is harmless only while every quotient is
  // read after its own divider was loaded in this sweep, and full_q is set only by that load.
  bit                  reset_acted = 1'b0;
  logic [DIVIDERS-1:0] div_loaded_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_acted <= 1'b1;
      div_loaded_q <= '0;
    end else if (reset_acted) begin
      div_loaded_q <= start ? '0 : (div_loaded_q | div_load);
      full_after_load: assert ((full_q & ~div_loaded_q) == '0);
      quotient_after_load: assert (!(lam_take && !full_q[take_slot_q]) && !((push || scan_start) && !div_loaded_q[0]));
    end
  end
`endif

endmodule
