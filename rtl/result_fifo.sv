// Result FIFO on the result RAM

module result_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_valid,
  input  logic [63:0] wr_word,
  output logic        wr_ready,
  input  logic        rd_ready,
  output logic        rd_valid,
  output logic [63:0] rd_word,
  output logic        empty,
  output logic [8:0]  count,
  output logic        ram_men,
  output logic        ram_wen,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_din,
  input  logic [63:0] ram_rdata
);

  logic        in_valid_q;
  logic [63:0] in_word_q;
  logic [7:0]  write_pointer_q;
  logic [7:0]  read_pointer_q;
  logic [8:0]  stored_q;
  logic        read_stage1_q;
  logic        read_stage2_q;
  logic        out_valid_q;
  logic [63:0] out_word_q;
  logic [8:0]  count_q;
  logic        read_go;
  logic        write_go;
  logic        push;
  logic        pop;

  assign push = wr_valid && wr_ready;
  assign pop = rd_ready && out_valid_q;

  // fetch the next word once the output register and the read path are free
  assign read_go = (stored_q != 9'd0) && !out_valid_q && !read_stage1_q && !read_stage2_q;

  // write the input register when the port is not reading
  assign write_go = in_valid_q && (stored_q != 9'd256) && !read_go;

  assign ram_men = read_go || write_go;
  assign ram_wen = write_go;
  assign ram_addr = write_go ? write_pointer_q : read_pointer_q;
  assign ram_din = in_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_word_q <= '0;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      stored_q <= '0;
      read_stage1_q <= 1'b0;
      read_stage2_q <= 1'b0;
      out_valid_q <= 1'b0;
      out_word_q <= '0;
      count_q <= '0;
    end else begin
      // accept a word into the input register
      if (push) begin
        in_valid_q <= 1'b1;
        in_word_q <= wr_word;
      end else if (write_go) begin
        in_valid_q <= 1'b0;
      end

      // move pointers and the RAM occupancy
      if (write_go) begin
        write_pointer_q <= write_pointer_q + 8'd1;
      end
      if (read_go) begin
        read_pointer_q <= read_pointer_q + 8'd1;
      end
      if (write_go && !read_go) begin
        stored_q <= stored_q + 9'd1;
      end else if (read_go && !write_go) begin
        stored_q <= stored_q - 9'd1;
      end

      // load the output register from the capture register
      read_stage1_q <= read_go;
      read_stage2_q <= read_stage1_q;
      if (read_stage2_q) begin
        out_valid_q <= 1'b1;
        out_word_q <= ram_rdata;
      end else if (pop) begin
        out_valid_q <= 1'b0;
      end

      // count every word held anywhere in the FIFO
      if (push && !pop) begin
        count_q <= count_q + 9'd1;
      end else if (pop && !push) begin
        count_q <= count_q - 9'd1;
      end
    end
  end

  assign wr_ready = !in_valid_q;
  assign rd_valid = out_valid_q;
  assign rd_word = out_word_q;
  assign empty = (count_q == 9'd0);
  assign count = count_q;

endmodule
