// Carry-save multiply step

module fit_mul_step (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               feedback,
  input  logic               add_in,
  input  logic               resolve,
  input  logic signed [24:0] multiplicand,
  input  logic [5:0]         digit,
  input  logic signed [32:0] addend,
  output logic signed [33:0] result
);

  localparam int WIDTH = 40;

  logic [WIDTH-1:0] level0 [9];
  logic [WIDTH-1:0] level1 [6];
  logic [WIDTH-1:0] level2 [4];
  logic [WIDTH-1:0] level3 [3];
  logic [WIDTH-1:0] level4 [2];
  logic [5:0]       sign_bits;
  logic [6:0]       low_sum;
  logic [33:0]      sum_q;
  logic [33:0]      carry_q;
  logic             carry_in_q;
  logic signed [33:0] result_q;

  assign sign_bits = digit & {6{multiplicand[24]}};

  // Each partial product carries an inverted sign bit, which adds 2^30 - 2^24
  // to every step. A first step adds 2^24 more, so every pair that is fed
  // back is positive and exact and carries 2^24 after the shift. The step
  // that takes the addend subtracts 2^30 to cancel both. The constants sit
  // in free bits of row 0.
  always_comb begin
    for (int row = 0; row < 6; row++) begin
      level0[row] = '0;
      level0[row][row +: 25] = {~sign_bits[row], {24{digit[row]}} & multiplicand[23:0]};
    end
    if (!feedback) begin
      level0[0][25:24] = {~sign_bits[0], sign_bits[0]};
    end
    if (add_in) begin
      level0[0][WIDTH-1:30] = '1;
    end
    level0[6] = feedback ? WIDTH'(sum_q) : '0;
    level0[7] = feedback ? WIDTH'(carry_q) : '0;
    level0[8] = add_in ? WIDTH'($signed({addend, 6'd0})) : '0;
    level0[8][0] = feedback && carry_in_q;
  end

  // reduce 9 rows to 6
  always_comb begin
    for (int group = 0; group < 3; group++) begin
      level1[2*group] = level0[3*group] ^ level0[3*group+1] ^ level0[3*group+2];
      level1[2*group+1] = ((level0[3*group] & level0[3*group+1]) | (level0[3*group] & level0[3*group+2]) | (level0[3*group+1] & level0[3*group+2])) << 1;
    end
  end

  // reduce 6 rows to 4
  always_comb begin
    for (int group = 0; group < 2; group++) begin
      level2[2*group] = level1[3*group] ^ level1[3*group+1] ^ level1[3*group+2];
      level2[2*group+1] = ((level1[3*group] & level1[3*group+1]) | (level1[3*group] & level1[3*group+2]) | (level1[3*group+1] & level1[3*group+2])) << 1;
    end
  end

  // reduce 4 rows to 3, then to 2
  always_comb begin
    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
    level3[2] = level2[3];
    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
  end

  // carry out of the six bits that the shift drops
  assign low_sum = {1'b0, level4[0][5:0]} + {1'b0, level4[1][5:0]};

  // keep the pair shifted by one digit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
      carry_q <= '0;
      carry_in_q <= 1'b0;
    end else begin
      sum_q <= level4[0][WIDTH-1:6];
      carry_q <= level4[1][WIDTH-1:6];
      carry_in_q <= low_sum[6];
    end
  end

  // resolve the pair one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_q <= '0;
    end else if (resolve) begin
      result_q <= sum_q + carry_q + 34'(carry_in_q);
    end
  end

  assign result = result_q;

endmodule
