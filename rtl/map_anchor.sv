// Anchor fit and crossing frequency generator

module map_anchor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [27:0] nu_start,
  input  logic [19:0] nu_step,
  input  logic        line_valid,
  input  logic [18:0] line_count,
  input  logic [28:0] line_offset,
  output logic        line_ready,
  input  logic        finish,
  output logic        nu_valid,
  output logic [28:0] nu_value,
  input  logic        nu_take,
  output logic        unanchored
);

  // The accumulator is split into four 26-bit chunks. Carries between chunks are
  // registered and added one cycle later, so every wide sum needs flush cycles.
  localparam int CHUNK = 26;
  localparam int WIDTH = 4 * CHUNK;

  typedef enum logic [4:0] {
    IDLE,
    SUM_WAIT,
    SUM_MUL,
    SUM_FLUSH,
    FIT,
    SCALE_MUL,
    SCALE_FLUSH,
    CROSS_MUL,
    CROSS_FLUSH,
    SLOPE_DIV,
    CHECK_LOW,
    CHECK_HIGH,
    CHECK_DONE,
    STEP_LOW,
    STEP_HIGH,
    SLOPE_SETUP,
    SLOPE_SUB,
    SLOPE_SUB_FLUSH,
    SLOPE_CLAMP,
    SLOPE_ADD,
    SLOPE_ADD_FLUSH,
    OFFSET_SETUP,
    OFFSET_MUL,
    OFFSET_FLUSH,
    OFFSET_DIV,
    NO_ANCHOR,
    NU_INIT,
    NU_SUB,
    NU_FLUSH,
    NU_READY,
    NU_STEP,
    NU_STEP_FLUSH
  } state_t;

  state_t             state_q;
  state_t             state_d;
  logic [WIDTH-1:0]   acc_q;
  logic [WIDTH-1:0]   x_q;
  logic [40:0]        r_q;
  logic [40:0]        r_d;
  logic [55:0]        pair_q;
  logic [2:0]         carry_q;
  logic [5:0]         count_q;
  logic [4:0]         lines_q;
  logic [7:0]         frac_q;
  logic [7:0]         frac_d;
  logic               low_msb_q;
  logic               subtract_q;
  logic               subtract_d;
  logic               sign_q;
  logic               overflow_q;
  logic               offset_pass_q;
  logic               unanchored_q;
  logic               pair_low_q;
  logic               pair_high_q;
  logic               pair_carry_q;

  // Adder controls are registered from the next state. Each chunk has its own
  // copy, and the copies differ in reset value or polarity so that synthesis
  // keeps them apart and no control net drives more than one chunk.
  logic [3:0]         enable_q;
  logic [3:0]         invert_q;
  logic               carry_in_q;
  logic               enable_d;
  logic               invert_d;
  logic               carry_in_d;
  logic [3:0]         acc_sum_q;
  logic [3:0]         acc_load_q;
  logic [1:0]         acc_shift_q;
  logic               acc_sum_d;
  logic               acc_load_d;
  logic [1:0]         acc_shift_d;
  logic [WIDTH-1:0]   acc_load_value;
  logic [3:0]         x_shift_q;
  logic [3:0]         x_load_q;
  logic               x_shift_d;
  logic               x_load_d;
  logic [WIDTH-1:0]   x_load_value;
  logic [8:0]         x_source_d;
  logic [8:0]         x_source_q;
  logic [3:0]         enable_chunk;
  logic [3:0]         invert_chunk;

  logic [WIDTH-1:0]   operand_b;
  logic [WIDTH-1:0]   sum;
  logic [3:0]         carry_out;
  logic [27:0]        pair_low_sum;
  logic [28:0]        pair_low_full;
  logic [27:0]        pair_high_sum;
  logic [55:0]        pair_operand;
  logic [8:0]         frac_sum;
  logic [41:0]        quotient_signed;
  logic [39:0]        fit_value;
  logic [45:0]        spread;
  logic [57:0]        spread_cross;
  logic [57:0]        cross_mag;
  logic [93:0]        offset_mag;
  logic [51:0]        low_value;
  logic [42:0]        slope_start;
  logic [39:0]        slope_clamped;

  // per-chunk operands
  assign enable_chunk = {enable_q[3], !enable_q[2], enable_q[1], !enable_q[0]};
  assign invert_chunk = {invert_q[3], !invert_q[2], invert_q[1], !invert_q[0]};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      operand_b[i*CHUNK +: CHUNK] = (x_q[i*CHUNK +: CHUNK] & {CHUNK{enable_chunk[i]}}) ^ {CHUNK{invert_chunk[i]}};
    end
  end

  // add each chunk with the carry held from the chunk below
  for (genvar i = 0; i < 4; i++) begin : g_chunk
    localparam bit FIRST = (i == 0);
    localparam int BELOW = FIRST ? 0 : i - 1;

    logic [CHUNK:0] chunk_sum;
    logic           chunk_carry;

    assign chunk_carry = FIRST ? carry_in_q : carry_q[BELOW];

    map_add #(.WIDTH(CHUNK + 1)) u_add (
      .a        ({1'b0, acc_q[i*CHUNK +: CHUNK]}),
      .b        ({1'b0, operand_b[i*CHUNK +: CHUNK]}),
      .carry_in (chunk_carry),
      .sum      (chunk_sum)
    );

    assign sum[i*CHUNK +: CHUNK] = chunk_sum[CHUNK-1:0];
    assign carry_out[i] = chunk_sum[CHUNK];
  end

  // add y*2^23 + x to the pair of plain sums, low half then high half
  assign pair_operand = {{4{line_offset[28]}}, line_offset, 4'b0000, line_count};
  assign pair_low_full = {1'b0, pair_q[27:0]} + {1'b0, pair_operand[27:0]};
  assign pair_low_sum = pair_low_full[27:0];
  assign pair_high_sum = pair_q[55:28] + pair_operand[55:28] + {27'd0, pair_carry_q};

  // derive the fit values from the registers
  assign frac_sum = {1'b0, frac_q} + {1'b0, pair_q[7:0]};
  assign low_value = acc_q[2*CHUNK-1:0];
  assign spread = acc_q[45:0];
  assign spread_cross = acc_q[WIDTH-1:46];
  assign cross_mag = spread_cross ^ {58{acc_q[WIDTH-1]}};
  assign offset_mag = acc_q[WIDTH-1:10] ^ {94{acc_q[WIDTH-1]}};
  assign quotient_signed = {sign_q, r_q ^ {41{sign_q}}};
  assign slope_start = overflow_q ? (sign_q ? {2'b11, 41'd0} : {2'b01, 41'd0}) : {quotient_signed[41], quotient_signed};

  always_comb begin
    if (overflow_q) begin
      fit_value = sign_q ? {1'b1, 39'd0} : {1'b0, {39{1'b1}}};
    end else if (quotient_signed[41] && (quotient_signed[40:39] != 2'b11)) begin
      fit_value = {1'b1, 39'd0};
    end else if (!quotient_signed[41] && (quotient_signed[40:39] != 2'b00)) begin
      fit_value = {1'b0, {39{1'b1}}};
    end else begin
      fit_value = quotient_signed[39:0];
    end
  end

  always_comb begin
    if (low_value[51] && (low_value[50:39] != 12'hFFF)) begin
      slope_clamped = {1'b1, 39'd0};
    end else if (!low_value[51] && (low_value[50:39] != 12'h000)) begin
      slope_clamped = {1'b0, {39{1'b1}}};
    end else begin
      slope_clamped = low_value[39:0];
    end
  end

  // clamp the crossing frequency to the divider range
  always_comb begin
    if (low_value[51] || (low_value == '0)) begin
      nu_value = 29'd1;
    end else if (low_value[50:29] != '0) begin
      nu_value = {29{1'b1}};
    end else begin
      nu_value = low_value[28:0];
    end
  end

  assign nu_valid = (state_q == NU_READY);
  assign line_ready = (state_q == SUM_FLUSH) && (count_q == 6'd1);
  assign unanchored = unanchored_q;

  // next state and multiplier register
  always_comb begin
    state_d = state_q;
    r_d = r_q;
    subtract_d = subtract_q;
    frac_d = frac_q;
    case (state_q)
      SUM_WAIT: begin
        if (line_valid) begin
          r_d = {22'd0, line_count};
          state_d = SUM_MUL;
        end else if (finish) begin
          state_d = FIT;
        end
      end
      SUM_MUL, SCALE_MUL, CROSS_MUL, OFFSET_MUL: begin
        r_d = {1'b0, r_q[40:1]};
        if (count_q == 6'd1) begin
          case (state_q)
            SUM_MUL: state_d = SUM_FLUSH;
            SCALE_MUL: state_d = SCALE_FLUSH;
            CROSS_MUL: state_d = CROSS_FLUSH;
            default: state_d = OFFSET_FLUSH;
          endcase
        end
      end
      SUM_FLUSH: begin
        if (count_q == 6'd1) begin
          state_d = SUM_WAIT;
        end
      end
      FIT: begin
        if (lines_q < 5'd2) begin
          state_d = NO_ANCHOR;
        end else begin
          r_d = {36'd0, lines_q};
          state_d = SCALE_MUL;
        end
      end
      SCALE_FLUSH: begin
        if (count_q == 6'd1) begin
          r_d = {18'd0, pair_q[22:0]};
          state_d = CROSS_MUL;
        end
      end
      CROSS_FLUSH: begin
        if (count_q == 6'd1) begin
          state_d = SLOPE_DIV;
        end
      end
      SLOPE_DIV: begin
        if (spread == '0) begin
          state_d = NO_ANCHOR;
        end else begin
          r_d = {cross_mag[22:0], {18{acc_q[WIDTH-1]}}};
          state_d = CHECK_LOW;
        end
      end
      CHECK_LOW, STEP_LOW: begin
        state_d = state_t'((state_q == CHECK_LOW) ? CHECK_HIGH : STEP_HIGH);
      end
      CHECK_HIGH: begin
        r_d = {r_q[39:0], 1'b0};
        subtract_d = 1'b0;
        state_d = CHECK_DONE;
      end
      CHECK_DONE: begin
        if (overflow_q) begin
          state_d = state_t'(offset_pass_q ? NU_INIT : SLOPE_SETUP);
        end else begin
          state_d = STEP_LOW;
        end
      end
      STEP_HIGH: begin
        r_d = {r_q[39:0], !sum[2*CHUNK-1]};
        subtract_d = !sum[2*CHUNK-1];
        state_d = STEP_LOW;
        if (count_q == 6'd1) begin
          state_d = state_t'(offset_pass_q ? NU_INIT : SLOPE_SETUP);
        end
      end
      SLOPE_SETUP: state_d = SLOPE_SUB;
      SLOPE_SUB: state_d = SLOPE_SUB_FLUSH;
      SLOPE_SUB_FLUSH: state_d = SLOPE_CLAMP;
      SLOPE_CLAMP: state_d = SLOPE_ADD;
      SLOPE_ADD: state_d = SLOPE_ADD_FLUSH;
      SLOPE_ADD_FLUSH: begin
        r_d = {18'd0, pair_q[22:0]};
        state_d = OFFSET_SETUP;
      end
      OFFSET_SETUP: state_d = OFFSET_MUL;
      OFFSET_FLUSH: begin
        if (count_q == 6'd1) begin
          state_d = OFFSET_DIV;
        end
      end
      OFFSET_DIV: begin
        r_d = offset_mag[40:0];
        state_d = CHECK_LOW;
      end
      NO_ANCHOR: begin
        r_d = '0;
        state_d = NU_INIT;
      end
      NU_INIT: begin
        frac_d = fit_value[7:0];
        state_d = NU_SUB;
      end
      NU_SUB: state_d = NU_FLUSH;
      NU_FLUSH: state_d = NU_READY;
      NU_READY: begin
        if (nu_take) begin
          frac_d = frac_sum[7:0];
          state_d = NU_STEP;
        end
      end
      NU_STEP: state_d = NU_STEP_FLUSH;
      NU_STEP_FLUSH: state_d = NU_READY;
      default: state_d = state_q;
    endcase
    if (start) begin
      state_d = SUM_WAIT;
    end
  end

  // adder controls for the next cycle
  always_comb begin
    enable_d = 1'b0;
    invert_d = 1'b0;
    carry_in_d = 1'b0;
    case (state_d)
      SUM_MUL, SCALE_MUL: begin
        enable_d = r_d[0];
      end
      CROSS_MUL, OFFSET_MUL: begin
        enable_d = r_d[0];
        invert_d = r_d[0];
        carry_in_d = r_d[0];
      end
      CHECK_LOW, CHECK_HIGH, SLOPE_SUB, NU_SUB: begin
        enable_d = 1'b1;
        invert_d = 1'b1;
        carry_in_d = 1'b1;
      end
      STEP_LOW, STEP_HIGH: begin
        enable_d = 1'b1;
        invert_d = subtract_d;
        carry_in_d = subtract_d;
      end
      SLOPE_ADD: begin
        enable_d = 1'b1;
      end
      NU_STEP: begin
        enable_d = 1'b1;
        invert_d = 1'b1;
        carry_in_d = !frac_sum[8];
      end
      default: begin
        enable_d = 1'b0;
      end
    endcase
  end

  // write the sum, a doubled remainder or a loaded value into the accumulator
  always_comb begin
    case (state_d)
      SUM_MUL, SUM_FLUSH, SCALE_MUL, SCALE_FLUSH, CROSS_MUL, CROSS_FLUSH, OFFSET_MUL, OFFSET_FLUSH,
      SLOPE_SUB, SLOPE_SUB_FLUSH, SLOPE_ADD, NU_SUB, NU_FLUSH, NU_STEP, NU_STEP_FLUSH: begin
        acc_sum_d = 1'b1;
      end
      default: begin
        acc_sum_d = 1'b0;
      end
    endcase
    case (state_d)
      FIT, SLOPE_DIV, SLOPE_SETUP, SLOPE_CLAMP, SLOPE_ADD_FLUSH, OFFSET_DIV, NU_INIT: begin
        acc_load_d = 1'b1;
      end
      default: begin
        acc_load_d = 1'b0;
      end
    endcase
    acc_shift_d[0] = (state_d == CHECK_LOW) || (state_d == STEP_LOW);
    acc_shift_d[1] = (state_d == CHECK_HIGH) || (state_d == STEP_HIGH);
  end

  always_comb begin
    case (state_q)
      SLOPE_DIV: acc_load_value = {{(WIDTH-33){1'b0}}, cross_mag[55:23]};
      SLOPE_SETUP: acc_load_value = {{(WIDTH-43){slope_start[42]}}, slope_start};
      SLOPE_CLAMP: acc_load_value = {{(WIDTH-40){slope_clamped[39]}}, slope_clamped};
      SLOPE_ADD_FLUSH: acc_load_value = {{(WIDTH-51){pair_q[55]}}, pair_q[55:23], 18'd0};
      OFFSET_DIV: acc_load_value = {{(WIDTH-14){1'b0}}, offset_mag[54:41]};
      NU_INIT: acc_load_value = {{(WIDTH-28){1'b0}}, nu_start};
      default: acc_load_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_sum_q <= 4'b0011;
      acc_load_q <= 4'b0011;
      acc_shift_q <= 2'b00;
      acc_q <= '0;
    end else begin
      acc_sum_q <= {acc_sum_d, !acc_sum_d, acc_sum_d, !acc_sum_d};
      acc_load_q <= {acc_load_d, !acc_load_d, acc_load_d, !acc_load_d};
      acc_shift_q <= acc_shift_d;
      if (start) begin
        acc_q <= '0;
      end else begin
        for (int i = 0; i < 4; i++) begin
          logic sum_chunk;
          logic load_chunk;
          sum_chunk = (i % 2 == 1) ? acc_sum_q[i] : !acc_sum_q[i];
          load_chunk = (i % 2 == 1) ? acc_load_q[i] : !acc_load_q[i];
          if (sum_chunk) begin
            acc_q[i*CHUNK +: CHUNK] <= sum[i*CHUNK +: CHUNK];
          end else if (load_chunk) begin
            acc_q[i*CHUNK +: CHUNK] <= acc_load_value[i*CHUNK +: CHUNK];
          end
        end
        if (acc_shift_q[0]) begin
          acc_q[CHUNK-1:0] <= {sum[CHUNK-2:0], r_q[40]};
        end
        if (acc_shift_q[1]) begin
          acc_q[2*CHUNK-1:CHUNK] <= {sum[2*CHUNK-2:CHUNK], low_msb_q};
        end
      end
    end
  end

  // shift or load the multiplicand; loads in these states are harmless when unused
  always_comb begin
    x_shift_d = (state_d == SUM_MUL) || (state_d == SCALE_MUL) || (state_d == CROSS_MUL) || (state_d == OFFSET_MUL);
    case (state_d)
      SUM_WAIT, FIT, SCALE_FLUSH, SLOPE_DIV, SLOPE_SETUP, OFFSET_SETUP, OFFSET_DIV, NU_INIT, NU_FLUSH: begin
        x_load_d = 1'b1;
      end
      default: begin
        x_load_d = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 4'b0011;
      invert_q <= 4'b0011;
      x_shift_q <= 4'b0011;
      x_load_q <= 4'b0011;
      carry_in_q <= 1'b0;
    end else begin
      enable_q <= {enable_d, !enable_d, enable_d, !enable_d};
      invert_q <= {invert_d, !invert_d, invert_d, !invert_d};
      x_shift_q <= {x_shift_d, !x_shift_d, x_shift_d, !x_shift_d};
      x_load_q <= {x_load_d, !x_load_d, x_load_d, !x_load_d};
      carry_in_q <= carry_in_d;
    end
  end

  // The load source is decoded one cycle early into one-hot flops.
  always_comb begin
    x_source_d = '0;
    case (state_d)
      FIT: x_source_d[0] = 1'b1;
      SCALE_FLUSH: x_source_d[1] = 1'b1;
      SLOPE_DIV: x_source_d[2] = 1'b1;
      SLOPE_SETUP: x_source_d[3] = 1'b1;
      OFFSET_SETUP: x_source_d[4] = 1'b1;
      OFFSET_DIV: x_source_d[5] = 1'b1;
      NU_INIT: x_source_d[6] = 1'b1;
      NU_FLUSH: x_source_d[7] = 1'b1;
      default: x_source_d[8] = 1'b1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_source_q <= '0;
    end else begin
      x_source_q <= x_source_d;
    end
  end

  always_comb begin
    x_load_value = acc_q & {WIDTH{x_source_q[0]}};
    x_load_value = x_load_value | ({{25{pair_q[55]}}, pair_q[55:23], 23'd0, pair_q[22:0]} & {WIDTH{x_source_q[1]}});
    x_load_value = x_load_value | ({{(WIDTH-46){1'b0}}, spread} & {WIDTH{x_source_q[2]}});
    x_load_value = x_load_value | ({{(WIDTH-28){1'b0}}, nu_step, 8'd0} & {WIDTH{x_source_q[3]}});
    x_load_value = x_load_value | ({{(WIDTH-56){pair_q[55]}}, pair_q} & {WIDTH{x_source_q[4]}});
    x_load_value = x_load_value | ({{(WIDTH-5){1'b0}}, lines_q} & {WIDTH{x_source_q[5]}});
    x_load_value = x_load_value | ({{(WIDTH-32){fit_value[39]}}, fit_value[39:8]} & {WIDTH{x_source_q[6]}});
    x_load_value = x_load_value | ({{(WIDTH-48){pair_q[55]}}, pair_q[55:8]} & {WIDTH{x_source_q[7]}});
    x_load_value = x_load_value | ({{29{line_offset[28]}}, line_offset, 27'd0, line_count} & {WIDTH{x_source_q[8]}});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_q <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        logic shift_chunk;
        logic load_chunk;
        shift_chunk = (i % 2 == 1) ? x_shift_q[i] : !x_shift_q[i];
        load_chunk = (i % 2 == 1) ? x_load_q[i] : !x_load_q[i];
        if (shift_chunk) begin
          x_q[i*CHUNK +: CHUNK] <= {x_q[i*CHUNK +: CHUNK-1], (i == 0) ? 1'b0 : x_q[i*CHUNK-1]};
        end else if (load_chunk) begin
          x_q[i*CHUNK +: CHUNK] <= x_load_value[i*CHUNK +: CHUNK];
        end
      end
    end
  end

  // sequence the fit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      r_q <= '0;
      pair_q <= '0;
      carry_q <= '0;
      count_q <= '0;
      lines_q <= '0;
      frac_q <= '0;
      low_msb_q <= 1'b0;
      subtract_q <= 1'b0;
      sign_q <= 1'b0;
      overflow_q <= 1'b0;
      offset_pass_q <= 1'b0;
      unanchored_q <= 1'b0;
      pair_low_q <= 1'b0;
      pair_high_q <= 1'b0;
      pair_carry_q <= 1'b0;
    end else begin
      state_q <= state_d;
      r_q <= r_d;
      subtract_q <= subtract_d;
      frac_q <= frac_d;
      pair_low_q <= 1'b0;
      pair_high_q <= pair_low_q;
      if (pair_low_q) begin
        pair_q[27:0] <= pair_low_sum;
        pair_carry_q <= pair_low_full[28];
      end
      if (pair_high_q) begin
        pair_q[55:28] <= pair_high_sum;
      end
      if (start) begin
        pair_q <= '0;
        carry_q <= '0;
        lines_q <= '0;
        unanchored_q <= 1'b0;
      end else begin
        case (state_q)
          // add x*x and x*y of one line, packed as x*(y*2^46 + x)
          SUM_WAIT: begin
            if (line_valid) begin
              count_q <= 6'd19;
              pair_low_q <= 1'b1;
            end
          end

          SUM_MUL, SCALE_MUL, CROSS_MUL, OFFSET_MUL: begin
            carry_q <= carry_out[2:0];
            count_q <= count_q - 6'd1;
            if (count_q == 6'd1) begin
              count_q <= 6'd3;
            end
          end

          SUM_FLUSH: begin
            carry_q <= carry_out[2:0];
            count_q <= count_q - 6'd1;
            if (count_q == 6'd1) begin
              lines_q <= lines_q + 5'd1;
            end
          end

          // scale the packed sums by the line count
          FIT: begin
            if (lines_q >= 5'd2) begin
              carry_q <= '0;
              count_q <= 6'd5;
            end
          end

          // subtract Sx*(Sy*2^46 + Sx), leaving the cross term above the spread
          SCALE_FLUSH: begin
            carry_q <= carry_out[2:0];
            count_q <= count_q - 6'd1;
            if (count_q == 6'd1) begin
              count_q <= 6'd23;
            end
          end

          CROSS_FLUSH, OFFSET_FLUSH: begin
            carry_q <= carry_out[2:0];
            count_q <= count_q - 6'd1;
          end

          // divide the cross term by the spread; a negative dividend is inverted
          SLOPE_DIV: begin
            if (spread != '0) begin
              sign_q <= acc_q[WIDTH-1];
              carry_q <= '0;
              overflow_q <= 1'b0;
              offset_pass_q <= 1'b0;
            end
          end

          // Non-restoring division over the two low chunks, one chunk per cycle.
          // Each new remainder is stored doubled with the next dividend bit, and
          // the first trial, which is not doubled, flags a quotient of 2^41 or more.
          CHECK_LOW, STEP_LOW: begin
            low_msb_q <= sum[CHUNK-1];
            carry_q[0] <= carry_out[0];
          end

          CHECK_HIGH: begin
            count_q <= 6'd41;
            if (!sum[2*CHUNK-1]) begin
              overflow_q <= 1'b1;
            end
          end

          STEP_HIGH: begin
            count_q <= count_q - 6'd1;
          end

          // remove the nominal step from the quotient, clamp, then form B = 256*step + e
          SLOPE_SETUP: begin
            carry_q <= '0;
          end

          SLOPE_SUB, SLOPE_SUB_FLUSH, SLOPE_ADD, NU_SUB, NU_STEP, NU_STEP_FLUSH: begin
            carry_q <= carry_out[2:0];
          end

          SLOPE_CLAMP: begin
            carry_q <= '0;
          end

          // keep B in the pair register and start 2^18*Sy - B*Sx
          SLOPE_ADD_FLUSH: begin
            pair_q <= {{4{sum[51]}}, sum[51:0]};
            carry_q <= '0;
            count_q <= 6'd23;
          end

          // divide 2^18*Sy - B*Sx by 1024*M
          OFFSET_DIV: begin
            sign_q <= acc_q[WIDTH-1];
            carry_q <= '0;
            overflow_q <= 1'b0;
            offset_pass_q <= 1'b1;
          end

          NO_ANCHOR: begin
            unanchored_q <= 1'b1;
            pair_q <= {28'd0, nu_step, 8'd0};
            sign_q <= 1'b0;
            overflow_q <= 1'b0;
          end

          // start the frequency at NU_START - (a >> 8) and step it by B
          NU_INIT: begin
            carry_q <= '0;
          end

          NU_FLUSH: begin
            carry_q <= carry_out[2:0];
          end

          default: begin
            carry_q <= carry_q;
          end
        endcase
      end
    end
  end

endmodule
