// Two-bank memory multiplexer

module int_bank_mux #(
  parameter int ADDR_BITS = 10,
  parameter int DATA_BITS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 read_bank,
  input  logic [1:0]           fill_we,
  input  logic [ADDR_BITS-1:0] fill_addr,
  input  logic [DATA_BITS-1:0] fill_wdata,
  input  logic                 read_men,
  input  logic                 read_wen,
  input  logic [ADDR_BITS-1:0] read_addr,
  input  logic [DATA_BITS-1:0] read_din,
  output logic [DATA_BITS-1:0] read_rdata,
  output logic                 read_busy,
  output logic [1:0]           bank_men,
  output logic [1:0]           bank_wen,
  output logic [2*ADDR_BITS-1:0] bank_addr,
  output logic [2*DATA_BITS-1:0] bank_din,
  input  logic [2*DATA_BITS-1:0] bank_rdata
);

  logic bank_stage1_q;
  logic bank_stage2_q;

  // hold off the reader while the filler still writes the read bank
  assign read_busy = fill_we[read_bank];

  // route the filler or the reader to each bank
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (fill_we[bank]) begin
        bank_men[bank] = 1'b1;
        bank_wen[bank] = 1'b1;
        bank_addr[bank*ADDR_BITS +: ADDR_BITS] = fill_addr;
        bank_din[bank*DATA_BITS +: DATA_BITS] = fill_wdata;
      end else if (read_bank == 1'(bank)) begin
        bank_men[bank] = read_men;
        bank_wen[bank] = read_wen;
        bank_addr[bank*ADDR_BITS +: ADDR_BITS] = read_addr;
        bank_din[bank*DATA_BITS +: DATA_BITS] = read_din;
      end else begin
        bank_men[bank] = 1'b0;
        bank_wen[bank] = 1'b0;
        bank_addr[bank*ADDR_BITS +: ADDR_BITS] = fill_addr;
        bank_din[bank*DATA_BITS +: DATA_BITS] = fill_wdata;
      end
    end
  end

  // follow the read bank to the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_stage1_q <= 1'b0;
      bank_stage2_q <= 1'b0;
    end else begin
      bank_stage1_q <= read_bank;
      bank_stage2_q <= bank_stage1_q;
    end
  end

  assign read_rdata = bank_stage2_q ? bank_rdata[DATA_BITS +: DATA_BITS] : bank_rdata[DATA_BITS-1:0];

endmodule
