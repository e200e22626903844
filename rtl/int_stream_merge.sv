// Round-robin stream merge

module int_stream_merge #(
  parameter int INPUTS = 2,
  parameter int WIDTH  = 64
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [INPUTS-1:0]         in_valid,
  input  logic [INPUTS*WIDTH-1:0]   in_data,
  output logic [INPUTS-1:0]         in_ready,
  output logic                      out_valid,
  output logic [WIDTH-1:0]          out_data,
  input  logic                      out_ready
);

  localparam int INDEX_BITS = (INPUTS > 1) ? $clog2(INPUTS) : 1;

  logic [INDEX_BITS-1:0] last_q;
  logic [INDEX_BITS-1:0] pick;
  logic                  found;
  logic                  load;
  logic                  out_valid_q;
  logic [WIDTH-1:0]      out_data_q;

  // pick the first input after the last one taken
  always_comb begin
    found = 1'b0;
    pick = '0;
    for (int offset = 1; offset <= INPUTS; offset++) begin
      if (!found && in_valid[(int'(last_q) + offset) % INPUTS]) begin
        found = 1'b1;
        pick = INDEX_BITS'((int'(last_q) + offset) % INPUTS);
      end
    end
  end

  // take a word whenever the output register is free or draining
  assign load = found && (!out_valid_q || out_ready);

  always_comb begin
    in_ready = '0;
    if (load) begin
      in_ready[pick] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q <= INDEX_BITS'(INPUTS - 1);
      out_valid_q <= 1'b0;
      out_data_q <= '0;
    end else begin
      if (load) begin
        last_q <= pick;
        out_valid_q <= 1'b1;
        out_data_q <= in_data[pick*WIDTH +: WIDTH];
      end else if (out_ready) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
