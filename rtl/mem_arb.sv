// Round-robin memory port arbiter

module mem_arb #(
  parameter int CLIENTS   = 2,
  parameter int ADDR_BITS = 10,
  parameter int DATA_BITS = 64
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           hold,
  input  logic [CLIENTS-1:0]             req,
  input  logic [CLIENTS-1:0]             we,
  input  logic [CLIENTS*ADDR_BITS-1:0]   addr,
  input  logic [CLIENTS*DATA_BITS-1:0]   wdata,
  output logic [CLIENTS-1:0]             gnt,
  output logic [CLIENTS-1:0]             rvalid,
  output logic                           mem_men,
  output logic                           mem_wen,
  output logic [ADDR_BITS-1:0]           mem_addr,
  output logic [DATA_BITS-1:0]           mem_din
);

  localparam int INDEX_BITS = (CLIENTS > 1) ? $clog2(CLIENTS) : 1;

  logic [INDEX_BITS-1:0] last_q;
  logic [INDEX_BITS-1:0] pick;
  logic                  found;
  logic [CLIENTS-1:0]    read_stage1_q;
  logic [CLIENTS-1:0]    read_stage2_q;

  // pick the first requester after the last one served
  always_comb begin
    found = 1'b0;
    pick = '0;
    for (int offset = 1; offset <= CLIENTS; offset++) begin
      if (!found && req[(int'(last_q) + offset) % CLIENTS]) begin
        found = 1'b1;
        pick = INDEX_BITS'((int'(last_q) + offset) % CLIENTS);
      end
    end
  end

  // grant in the same cycle unless the memory is taken
  always_comb begin
    gnt = '0;
    if (found && !hold) begin
      gnt[pick] = 1'b1;
    end
  end

  // drive the memory from the granted client
  always_comb begin
    mem_men = found && !hold;
    mem_wen = mem_men && we[pick];
    mem_addr = addr[pick*ADDR_BITS +: ADDR_BITS];
    mem_din = wdata[pick*DATA_BITS +: DATA_BITS];
  end

  // track reads to the capture register and one cycle beyond
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q <= INDEX_BITS'(CLIENTS - 1);
      read_stage1_q <= '0;
      read_stage2_q <= '0;
    end else begin
      if (mem_men) begin
        last_q <= pick;
      end
      read_stage1_q <= gnt & ~we;
      read_stage2_q <= read_stage1_q;
    end
  end

  assign rvalid = read_stage2_q;

endmodule
