// Logarithm table lookup

module fit_log2_prep (
  input  logic [13:0] value,
  output logic [3:0]  exponent,
  output logic [11:0] table_base,
  output logic [8:0]  table_step,
  output logic [8:0]  fraction
);

  logic [13:0] normalized;
  logic [3:0]  segment;

  // find the leading one
  always_comb begin
    exponent = 4'd0;
    for (int bit_index = 1; bit_index < 14; bit_index++) begin
      if (value[bit_index]) begin
        exponent = 4'(bit_index);
      end
    end
  end

  // move the leading one to bit 13
  assign normalized = value << (4'd13 - exponent);
  assign segment = normalized[12:9];
  assign fraction = normalized[8:0];

  // look up the segment start and slope
  always_comb begin
    case (segment)
      4'd0: table_base = 12'd0;
      4'd1: table_base = 12'd358;
      4'd2: table_base = 12'd696;
      4'd3: table_base = 12'd1016;
      4'd4: table_base = 12'd1319;
      4'd5: table_base = 12'd1607;
      4'd6: table_base = 12'd1882;
      4'd7: table_base = 12'd2145;
      4'd8: table_base = 12'd2396;
      4'd9: table_base = 12'd2637;
      4'd10: table_base = 12'd2869;
      4'd11: table_base = 12'd3092;
      4'd12: table_base = 12'd3307;
      4'd13: table_base = 12'd3514;
      4'd14: table_base = 12'd3715;
      default: table_base = 12'd3908;
    endcase
  end

  always_comb begin
    case (segment)
      4'd0: table_step = 9'd358;
      4'd1: table_step = 9'd338;
      4'd2: table_step = 9'd320;
      4'd3: table_step = 9'd303;
      4'd4: table_step = 9'd288;
      4'd5: table_step = 9'd275;
      4'd6: table_step = 9'd263;
      4'd7: table_step = 9'd251;
      4'd8: table_step = 9'd241;
      4'd9: table_step = 9'd232;
      4'd10: table_step = 9'd223;
      4'd11: table_step = 9'd215;
      4'd12: table_step = 9'd207;
      4'd13: table_step = 9'd201;
      4'd14: table_step = 9'd193;
      default: table_step = 9'd188;
    endcase
  end

endmodule
