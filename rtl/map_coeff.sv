// Catmull-Rom coefficients from the crossing wavelengths

module map_coeff (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        lam_valid,
  input  logic [31:0] lam_value,
  output logic        lam_take,
  input  logic        final_interval,
  output logic        word_valid,
  output logic [31:0] c0,
  output logic [23:0] c1,
  output logic [15:0] c2,
  output logic [15:0] c3,
  input  logic        word_ack
);

  // The coefficients are formed from first differences d and second differences f:
  // c1 = (d1 + d2) >> 1, c2 = (2*f1 - f2) >> 1, c3 = (f2 - f1) >> 1.
  // Repeating the first and last difference gives the end extrapolation.
  logic        take_first_q;
  logic        take_second_q;
  logic        prime_q;
  logic        load_q;
  logic        op_a_q;
  logic        op_b_q;
  logic        op_c_q;
  logic        write_q;
  logic        first_q;
  logic [1:0]  shift_q;
  logic [1:0]  shift_n_q;

  logic [31:0] lam0_q;
  logic [31:0] lam1_q;
  logic [31:0] lam2_q;
  logic [32:0] d1_q;
  logic [32:0] d2_q;
  logic [32:0] d3_q;
  logic [33:0] f1_q;
  logic [33:0] f2_q;
  logic [23:0] c1_q;
  logic [15:0] c2_q;
  logic [15:0] c3_q;

  logic [32:0] d_new;
  logic [33:0] c1_raw;
  logic [33:0] f_new;
  logic [34:0] c3_raw;
  logic [35:0] c2_raw;
  logic [3:0]  shift_on;
  logic        shifting;
  logic        need_lambda;
  logic        take_now;
  logic        next_shift;

  // one adder per term
  map_add #(.WIDTH(33)) u_add_d (
    .a        ({1'b0, lam2_q}),
    .b        (~{1'b0, lam1_q}),
    .carry_in (1'b1),
    .sum      (d_new)
  );

  map_add #(.WIDTH(34)) u_add_c1 (
    .a        ({d1_q[32], d1_q}),
    .b        ({d2_q[32], d2_q}),
    .carry_in (1'b0),
    .sum      (c1_raw)
  );

  map_add #(.WIDTH(34)) u_add_f (
    .a        ({d3_q[32], d3_q}),
    .b        (~{d2_q[32], d2_q}),
    .carry_in (1'b1),
    .sum      (f_new)
  );

  map_add #(.WIDTH(35)) u_add_c3 (
    .a        ({f2_q[33], f2_q}),
    .b        (~{f1_q[33], f1_q}),
    .carry_in (1'b1),
    .sum      (c3_raw)
  );

  map_add #(.WIDTH(36)) u_add_c2 (
    .a        ({f1_q[33], f1_q, 1'b0}),
    .b        (~{f2_q[33], f2_q[33], f2_q}),
    .carry_in (1'b1),
    .sum      (c2_raw)
  );

  // The window shift loads about 200 flops, so its enable is kept in four copies
  // that differ in reset value and polarity, which stops synthesis merging them.
  assign shift_on = {!shift_n_q[1], shift_q[1], !shift_n_q[0], shift_q[0]};
  assign shifting = shift_q[0];
  assign next_shift = prime_q || (write_q && word_ack && !final_interval);
  assign need_lambda = !final_interval;
  assign take_now = lam_valid && (take_first_q || take_second_q || load_q || (shifting && need_lambda));
  assign lam_take = take_now;
  assign word_valid = write_q;
  assign c0 = lam0_q;
  assign c1 = c1_q;
  assign c2 = c2_q;
  assign c3 = c3_q;

  // sequence one interval: shift, difference, second difference, coefficients, write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_first_q <= 1'b0;
      take_second_q <= 1'b0;
      prime_q <= 1'b0;
      load_q <= 1'b0;
      op_a_q <= 1'b0;
      op_b_q <= 1'b0;
      op_c_q <= 1'b0;
      write_q <= 1'b0;
      first_q <= 1'b0;
      shift_q <= 2'b01;
      shift_n_q <= 2'b10;
    end else if (start) begin
      take_first_q <= 1'b1;
      take_second_q <= 1'b0;
      prime_q <= 1'b0;
      load_q <= 1'b0;
      op_a_q <= 1'b0;
      op_b_q <= 1'b0;
      op_c_q <= 1'b0;
      write_q <= 1'b0;
      first_q <= 1'b1;
      shift_q <= 2'b00;
      shift_n_q <= 2'b11;
    end else begin
      if (take_first_q && lam_valid) begin
        take_first_q <= 1'b0;
        take_second_q <= 1'b1;
      end
      if (take_second_q && lam_valid) begin
        take_second_q <= 1'b0;
        prime_q <= 1'b1;
      end
      shift_q <= {2{next_shift}};
      shift_n_q <= {2{!next_shift}};
      if (prime_q) begin
        prime_q <= 1'b0;
      end
      if (shifting) begin
        first_q <= 1'b0;
      end
      if (shifting && need_lambda && !lam_valid) begin
        load_q <= 1'b1;
      end else if (load_q && lam_valid) begin
        load_q <= 1'b0;
      end
      op_a_q <= (shifting && (!need_lambda || lam_valid)) || (load_q && lam_valid);
      op_b_q <= op_a_q;
      op_c_q <= op_b_q;
      if (op_c_q) begin
        write_q <= 1'b1;
      end else if (write_q && word_ack) begin
        write_q <= 1'b0;
      end
    end
  end

  // window registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lam0_q <= '0;
      lam1_q <= '0;
      lam2_q <= '0;
      d1_q <= '0;
      d2_q <= '0;
      d3_q <= '0;
      f1_q <= '0;
      f2_q <= '0;
      c1_q <= '0;
      c2_q <= '0;
      c3_q <= '0;
    end else begin
      if (take_first_q && lam_valid) begin
        lam2_q <= lam_value;
      end
      if (take_second_q && lam_valid) begin
        lam1_q <= lam2_q;
        lam2_q <= lam_value;
      end
      if (prime_q) begin
        d3_q <= d_new;
      end
      if (shift_on[0]) begin
        lam0_q <= lam1_q;
        lam1_q <= lam2_q;
      end
      if (shift_on[1]) begin
        d1_q <= first_q ? d3_q : d2_q;
      end
      if (shift_on[2]) begin
        d2_q <= d3_q;
      end
      if (shift_on[3]) begin
        f1_q <= first_q ? 34'd0 : f2_q;
      end
      if ((shifting || load_q) && take_now) begin
        lam2_q <= lam_value;
      end
      if (op_a_q) begin
        d3_q <= final_interval ? d2_q : d_new;
        c1_q <= saturate24(c1_raw[33:1]);
      end
      if (op_b_q) begin
        f2_q <= f_new;
      end
      if (op_c_q) begin
        c3_q <= saturate16({c3_raw[34], c3_raw[34:1]});
        c2_q <= saturate16(c2_raw[35:1]);
      end
    end
  end

  function automatic logic [23:0] saturate24(input logic [32:0] value);
    if (value[32] && (value[31:23] != 9'h1FF)) begin
      return {1'b1, 23'd0};
    end else if (!value[32] && (value[31:23] != 9'h000)) begin
      return {1'b0, {23{1'b1}}};
    end else begin
      return value[23:0];
    end
  endfunction

  function automatic logic [15:0] saturate16(input logic [34:0] value);
    if (value[34] && (value[33:15] != 19'h7FFFF)) begin
      return {1'b1, 15'd0};
    end else if (!value[34] && (value[33:15] != 19'h00000)) begin
      return {1'b0, {15{1'b1}}};
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
