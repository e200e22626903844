// Result frame transmitter

module output_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  sweep_number,
  input  logic [6:0]  result_count,
  input  logic [7:0]  sweep_flags,
  input  logic        map_done,
  input  logic        unanchored,
  input  logic        rd_valid,
  input  logic [63:0] rd_word,
  output logic        rd_ready,
  output logic [7:0]  res_data,
  output logic        res_valid,
  output logic        frame_done,
  output logic        busy
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_MAP,
    HEADER,
    RESULTS,
    TRAILER,
    CHECKSUM
  } state_t;

  state_t      state_q;
  logic [7:0]  number_q;
  logic [6:0]  remaining_q;
  logic [7:0]  flags_q;
  logic        map_cleared_q;
  logic [1:0]  header_byte_q;
  logic [2:0]  result_byte_q;
  logic [55:0] word_rest_q;
  logic [7:0]  checksum_q;
  logic [7:0]  data_q;
  logic        valid_q;
  logic        done_q;
  logic        send;
  logic [7:0]  byte_out;
  logic [7:0]  header_out;

  // pick the header byte
  always_comb begin
    case (header_byte_q)
      2'd0: header_out = 8'hA5;
      2'd1: header_out = number_q;
      2'd2: header_out = {1'b0, remaining_q};
      default: header_out = flags_q;
    endcase
  end

  // take a result word at its first byte
  assign rd_ready = (state_q == RESULTS) && (result_byte_q == 3'd0) && rd_valid;

  // select the byte sent in this cycle
  always_comb begin
    send = 1'b0;
    byte_out = 8'h00;
    case (state_q)
      HEADER: begin
        send = 1'b1;
        byte_out = header_out;
      end
      RESULTS: begin
        if (result_byte_q == 3'd0) begin
          send = rd_valid;
          byte_out = rd_word[7:0];
        end else begin
          send = 1'b1;
          byte_out = word_rest_q[7:0];
        end
      end
      TRAILER: begin
        send = 1'b1;
        byte_out = 8'h5A;
      end
      CHECKSUM: begin
        send = 1'b1;
        byte_out = checksum_q;
      end
      default: begin
        send = 1'b0;
        byte_out = 8'h00;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      number_q <= '0;
      remaining_q <= '0;
      flags_q <= '0;
      map_cleared_q <= 1'b0;
      header_byte_q <= '0;
      result_byte_q <= '0;
      word_rest_q <= '0;
      checksum_q <= '0;
      data_q <= '0;
      valid_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      data_q <= send ? byte_out : 8'h00;
      valid_q <= send;
      done_q <= 1'b0;
      if (send) begin
        checksum_q <= checksum_q ^ byte_out;
      end

      case (state_q)
        IDLE: begin
          if (start) begin
            number_q <= sweep_number;
            remaining_q <= result_count;
            flags_q <= sweep_flags;
            map_cleared_q <= 1'b0;
            checksum_q <= 8'h00;
            state_q <= WAIT_MAP;
          end
        end

        // the previous sweep's map_done may still be high for a cycle after start
        WAIT_MAP: begin
          if (!map_done) begin
            map_cleared_q <= 1'b1;
          end
          if (map_done && map_cleared_q) begin
            flags_q[0] <= flags_q[0] | unanchored;
            header_byte_q <= 2'd0;
            state_q <= HEADER;
          end
        end

        HEADER: begin
          header_byte_q <= header_byte_q + 2'd1;
          if (header_byte_q == 2'd3) begin
            result_byte_q <= 3'd0;
            state_q <= state_t'((remaining_q == 7'd0) ? TRAILER : RESULTS);
          end
        end

        RESULTS: begin
          if (result_byte_q == 3'd0) begin
            if (rd_valid) begin
              word_rest_q <= rd_word[63:8];
              result_byte_q <= 3'd1;
            end
          end else begin
            word_rest_q <= {8'h00, word_rest_q[55:8]};
            result_byte_q <= result_byte_q + 3'd1;
            if (result_byte_q == 3'd7) begin
              remaining_q <= remaining_q - 7'd1;
              if (remaining_q == 7'd1) begin
                state_q <= TRAILER;
              end
            end
          end
        end

        TRAILER: begin
          state_q <= CHECKSUM;
        end

        CHECKSUM: begin
          done_q <= 1'b1;
          state_q <= IDLE;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign res_data = data_q;
  assign res_valid = valid_q;
  assign frame_done = done_q;
  assign busy = (state_q != IDLE);

endmodule
