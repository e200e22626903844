// Memory BIST collar

module bist_collar #(
  parameter int ADDR_BITS = 10,
  parameter int DATA_BITS = 64
) (
  input  logic                 clk,
  input  logic                 gated_clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic                 bist_en_req,
  input  logic                 cmd_valid,
  input  logic                 cmd_write,
  input  logic [9:0]           cmd_addr,
  input  logic                 cmd_data_one,
  input  logic                 cmd_checker,
  input  logic [DATA_BITS-1:0] rdata,
  output logic                 bist_en,
  output logic                 bist_men,
  output logic                 bist_wen,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic [DATA_BITS-1:0] bist_din,
  output logic                 clock_open,
  output logic                 fail
);

  logic                 in_range;
  logic                 even_bit;
  logic                 odd_bit;
  logic                 enable_stage_q;
  logic                 bist_en_q;
  logic                 enable_settle_q;
  logic                 clock_open_q;
  logic                 men_q;
  logic                 wen_q;
  logic [ADDR_BITS-1:0] addr_q;
  logic                 even_bit_q;
  logic                 odd_bit_q;
  logic                 read_delay_q;
  logic                 even_delay_q;
  logic                 odd_delay_q;
  logic                 compare_q;
  logic                 expect_even_q;
  logic                 expect_odd_q;
  logic [DATA_BITS-1:0] expected;
  logic                 mismatch;
  logic                 fail_q;

  // skip addresses beyond this macro
  if (ADDR_BITS < 10) begin : g_range
    assign in_range = cmd_addr[9:ADDR_BITS] == '0;
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // expand the background: checkerboard is 0x55.. on even words, "1" is its inverse
  assign even_bit = cmd_data_one ^ (cmd_checker & !cmd_addr[0]);
  assign odd_bit = cmd_data_one ^ (cmd_checker & cmd_addr[0]);

  // Hold the macro clock open around each A_BIST_EN change. These four flops run on the
  // ungated clock, so that every A_BIST_EN sequence ends whatever the BIST gate does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_stage_q <= 1'b0;
      bist_en_q <= 1'b0;
      enable_settle_q <= 1'b0;
      clock_open_q <= 1'b0;
    end else begin
      enable_stage_q <= bist_en_req;
      bist_en_q <= enable_stage_q;
      enable_settle_q <= bist_en_q;
      clock_open_q <= (bist_en_req ^ enable_stage_q) | (enable_stage_q ^ bist_en_q) | (bist_en_q ^ enable_settle_q);
    end
  end

  // register the operation at the macro pins
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      addr_q <= '0;
      even_bit_q <= 1'b0;
      odd_bit_q <= 1'b0;
    end else begin
      men_q <= cmd_valid & in_range;
      wen_q <= cmd_valid & in_range & cmd_write;
      addr_q <= cmd_addr[ADDR_BITS-1:0];
      even_bit_q <= even_bit;
      odd_bit_q <= odd_bit;
    end
  end

  assign bist_en = bist_en_q;
  assign bist_men = men_q;
  assign bist_wen = wen_q;
  assign bist_addr = addr_q;
  assign bist_din = {(DATA_BITS / 2){odd_bit_q, even_bit_q}};
  assign clock_open = clock_open_q;

  // delay the expected word to the capture register
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay_q <= 1'b0;
      even_delay_q <= 1'b0;
      odd_delay_q <= 1'b0;
      compare_q <= 1'b0;
      expect_even_q <= 1'b0;
      expect_odd_q <= 1'b0;
    end else begin
      read_delay_q <= men_q & !wen_q;
      even_delay_q <= even_bit_q;
      odd_delay_q <= odd_bit_q;
      compare_q <= read_delay_q;
      expect_even_q <= even_delay_q;
      expect_odd_q <= odd_delay_q;
    end
  end

  // compare the capture register with the expected word
  assign expected = {(DATA_BITS / 2){expect_odd_q, expect_even_q}};
  assign mismatch = compare_q & (rdata != expected);

  // keep a failure until the next start
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else if (start) begin
      fail_q <= 1'b0;
    end else if (mismatch) begin
      fail_q <= 1'b1;
    end
  end

  assign fail = fail_q;

endmodule
