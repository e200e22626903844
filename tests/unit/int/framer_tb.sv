// Result FIFO and framer testbench

`timescale 1ns / 1ps

module framer_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        wr_valid = 1'b0;
  logic [63:0] wr_word = '0;
  logic        wr_ready;
  logic        rd_ready;
  logic        rd_valid;
  logic [63:0] rd_word;
  logic        empty;
  logic [8:0]  count;
  logic        ram_men;
  logic        ram_wen;
  logic [7:0]  ram_addr;
  logic [63:0] ram_din;
  logic [63:0] ram_rdata;
  logic [63:0] macro_dout;
  logic [63:0] ram [256];
  logic        start = 1'b0;
  logic [7:0]  sweep_number = '0;
  logic [6:0]  result_count = '0;
  logic [7:0]  sweep_flags = '0;
  logic        map_done = 1'b1;
  logic        unanchored = 1'b0;
  logic [7:0]  res_data;
  logic        res_valid;
  logic        frame_done;
  logic        busy;
  int          errors = 0;
  logic [7:0]  frame_bytes [$];
  logic [63:0] sent [$];

  always #5 clk = !clk;

  result_fifo u_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .wr_valid (wr_valid),
    .wr_word  (wr_word),
    .wr_ready (wr_ready),
    .rd_ready (rd_ready),
    .rd_valid (rd_valid),
    .rd_word  (rd_word),
    .empty    (empty),
    .count    (count),
    .ram_men  (ram_men),
    .ram_wen  (ram_wen),
    .ram_addr (ram_addr),
    .ram_din  (ram_din),
    .ram_rdata(ram_rdata)
  );

  output_framer u_framer (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .sweep_number(sweep_number),
    .result_count(result_count),
    .sweep_flags (sweep_flags),
    .map_done    (map_done),
    .unanchored  (unanchored),
    .rd_valid    (rd_valid),
    .rd_word     (rd_word),
    .rd_ready    (rd_ready),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .frame_done  (frame_done),
    .busy        (busy)
  );

  // model the macro and its capture register
  always @(posedge clk) begin
    if (ram_men && ram_wen) begin
      ram[ram_addr] <= ram_din;
    end else if (ram_men) begin
      macro_dout <= ram[ram_addr];
    end
    ram_rdata <= macro_dout;
  end

  // collect frame bytes
  always @(posedge clk) begin
    if (res_valid) begin
      frame_bytes.push_back(res_data);
    end else if (res_data != 8'h00) begin
      $display("ERROR res_data %02x while res_valid is low", res_data);
      errors++;
    end
  end

  // move the stimulus just past the clock edge
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic push_word(input logic [63:0] word);
    wr_valid = 1'b1;
    wr_word = word;
    while (!wr_ready) begin
      step();
    end
    step();
    wr_valid = 1'b0;
    sent.push_back(word);
  endtask

  task automatic check_frame(input logic [7:0] number, input int results, input logic [7:0] flags);
    logic [7:0] sum;
    int expected_length;
    expected_length = 6 + 8 * results;
    if (frame_bytes.size() != expected_length) begin
      $display("ERROR frame length %0d, expected %0d", frame_bytes.size(), expected_length);
      errors++;
      return;
    end
    sum = 8'h00;
    for (int i = 0; i < expected_length - 1; i++) begin
      sum = sum ^ frame_bytes[i];
    end
    if (frame_bytes[0] != 8'hA5 || frame_bytes[1] != number || frame_bytes[2] != 8'(results) || frame_bytes[3] != flags) begin
      $display("ERROR header %02x %02x %02x %02x", frame_bytes[0], frame_bytes[1], frame_bytes[2], frame_bytes[3]);
      errors++;
    end
    for (int r = 0; r < results; r++) begin
      logic [63:0] word;
      for (int b = 0; b < 8; b++) begin
        word[8*b +: 8] = frame_bytes[4 + 8*r + b];
      end
      if (word != sent[r]) begin
        $display("ERROR result %0d is %016x, expected %016x", r, word, sent[r]);
        errors++;
      end
    end
    if (frame_bytes[expected_length-2] != 8'h5A || frame_bytes[expected_length-1] != sum) begin
      $display("ERROR trailer %02x %02x, checksum %02x", frame_bytes[expected_length-2], frame_bytes[expected_length-1], sum);
      errors++;
    end
    $display("frame %0d: %0d results, %0d bytes checked", number, results, expected_length);
    frame_bytes.delete();
    sent.delete();
  endtask

  initial begin
    repeat (4) begin
      step();
    end
    rst_n = 1'b1;
    step();

    // send an empty frame
    start = 1'b1;
    sweep_number = 8'd0;
    result_count = 7'd0;
    sweep_flags = 8'h40;
    step();
    start = 1'b0;
    map_done = 1'b0;
    repeat (3) begin
      step();
    end
    map_done = 1'b1;
    unanchored = 1'b1;
    while (!frame_done) begin
      step();
    end
    step();
    step();
    check_frame(8'd0, 0, 8'h41);
    unanchored = 1'b0;

    // send results written before the map is done
    start = 1'b1;
    sweep_number = 8'd1;
    result_count = 7'd5;
    sweep_flags = 8'h20;
    step();
    start = 1'b0;
    map_done = 1'b0;
    for (int i = 0; i < 5; i++) begin
      push_word({$urandom(), $urandom()});
    end
    map_done = 1'b1;
    while (!frame_done) begin
      step();
    end
    step();
    step();
    check_frame(8'd1, 5, 8'h20);

    // send 72 results that trickle in while the frame runs
    start = 1'b1;
    sweep_number = 8'd2;
    result_count = 7'd72;
    sweep_flags = 8'h00;
    step();
    start = 1'b0;
    map_done = 1'b0;
    step();
    map_done = 1'b1;
    for (int i = 0; i < 72; i++) begin
      push_word({$urandom(), $urandom()});
      repeat ($urandom_range(0, 12)) begin
        step();
      end
    end
    while (!frame_done) begin
      step();
    end
    step();
    step();
    check_frame(8'd2, 72, 8'h00);
    if (!empty || count != 0) begin
      $display("ERROR FIFO not empty after the frame (count %0d)", count);
      errors++;
    end

    // fill the FIFO beyond the RAM depth before a frame drains it
    for (int i = 0; i < 200; i++) begin
      push_word({$urandom(), $urandom()});
    end
    $display("FIFO holds %0d words", count);
    start = 1'b1;
    sweep_number = 8'd3;
    result_count = 7'd100;
    step();
    start = 1'b0;
    map_done = 1'b0;
    step();
    map_done = 1'b1;
    while (!frame_done) begin
      step();
    end
    step();
    step();
    check_frame(8'd3, 100, 8'h00);
    if (count != 9'd100) begin
      $display("ERROR FIFO holds %0d words after the frame, expected 100", count);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS framer_tb");
    end else begin
      $display("FAIL framer_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
