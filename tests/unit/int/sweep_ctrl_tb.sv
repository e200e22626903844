// Sweep control testbench

`timescale 1ns / 1ps

module sweep_ctrl_tb;

  logic        clk;
  logic        rst_n;
  logic [23:0] expect_counts;
  logic        sweep_handoff;
  logic        sweep_drop;
  logic        sweep_start;
  logic        handoff_bank;
  logic        fe_done;
  logic [6:0]  seg_count;
  logic [23:0] fiber_counts;
  logic [4:0]  gas_count;
  logic        seg_dropped;
  logic        ts_done;
  logic [9:0]  fringe_count;
  logic        fringe_overflow;
  logic        fifo_overflow;
  logic        frame_done;
  logic        map_done;
  logic        unanchored;
  logic        proc_idle;
  logic        bank_r;
  logic        fringe_bank_r;
  logic        start;
  logic [6:0]  start_seg_count;
  logic [9:0]  start_fringe_count;
  logic [4:0]  start_gas_count;
  logic [6:0]  start_result_count;
  logic [7:0]  sweep_flags;
  logic [5:0]  count_mismatch;
  logic [7:0]  sweep_number;
  logic        sweep_busy;
  logic        last_unanchored;
  logic        last_mismatch;
  logic        fifo_error;
  logic        sweep_dropped;
  int          starts;
  int          dropped;
  int          errors;

  sweep_ctrl u_dut (.*);

  initial begin
    clk = 1'b0;
    forever begin
      #5;
      clk = !clk;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      starts++;
    end
    if (sweep_dropped) begin
      dropped++;
    end
  end

  task automatic step(input int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
    end
    #1;
  endtask

  task automatic pulse(ref logic signal);
    signal = 1'b1;
    step();
    signal = 1'b0;
  endtask

  task automatic check(input string what, input logic [31:0] value, input logic [31:0] expected);
    if (value !== expected) begin
      $display("ERROR %s is %0h, expected %0h", what, value, expected);
      errors++;
    end
  endtask

  // end a sweep and wait for its start pulse
  task automatic hand_off(input logic bank, input logic [6:0] segments, input logic [4:0] gas, input logic [9:0] crossings);
    handoff_bank = bank;
    seg_count = segments;
    gas_count = gas;
    fringe_count = crossings;
    sweep_handoff = 1'b1;
    sweep_start = 1'b1;
    ts_done = 1'b1;
    step();
    sweep_handoff = 1'b0;
    sweep_start = 1'b0;
    ts_done = 1'b0;
    step(3);
    pulse(fe_done);
  endtask

  initial begin
    errors = 0;
    starts = 0;
    dropped = 0;
    rst_n = 1'b0;
    expect_counts = 24'h222222;
    sweep_handoff = 1'b0;
    sweep_drop = 1'b0;
    sweep_start = 1'b0;
    handoff_bank = 1'b0;
    fe_done = 1'b0;
    seg_count = '0;
    fiber_counts = 24'h212222;
    gas_count = '0;
    seg_dropped = 1'b0;
    ts_done = 1'b0;
    fringe_count = '0;
    fringe_overflow = 1'b0;
    fifo_overflow = 1'b0;
    frame_done = 1'b0;
    map_done = 1'b0;
    unanchored = 1'b0;
    step(3);
    rst_n = 1'b1;
    step(2);
    check("proc_idle after reset", 32'(proc_idle), 1);

    // first sweep with a count mismatch on fiber 4 and one dropped segment
    $display("sweep 0: hand-off from bank 1");
    pulse(sweep_start);
    step(10);
    pulse(seg_dropped);
    hand_off(1'b1, 7'd20, 5'd8, 10'd300);
    step(2);
    check("starts", 32'(starts), 1);
    check("proc_idle while running", 32'(proc_idle), 0);
    check("bank_r", 32'(bank_r), 1);
    check("fringe_bank_r", 32'(fringe_bank_r), 0);
    check("segments", 32'(start_seg_count), 20);
    check("crossings", 32'(start_fringe_count), 300);
    check("gas segments", 32'(start_gas_count), 8);
    check("results", 32'(start_result_count), 12);
    check("mismatch", 32'(count_mismatch), 6'b010000);
    check("flags", 32'(sweep_flags), 8'h28);
    check("sweep number", 32'(sweep_number), 0);

    // the next marker finds the engine busy
    pulse(sweep_drop);
    map_done = 1'b1;
    unanchored = 1'b1;
    step(5);
    pulse(frame_done);
    map_done = 1'b0;
    unanchored = 1'b0;
    step();
    check("proc_idle after the frame", 32'(proc_idle), 1);
    check("sweep number after the frame", 32'(sweep_number), 1);
    check("last unanchored", 32'(last_unanchored), 1);
    check("last mismatch", 32'(last_mismatch), 1);
    check("dropped sweeps", 32'(dropped), 1);

    // second sweep reports the overrun and has no map
    $display("sweep 1: hand-off from bank 0 after an overrun");
    fiber_counts = 24'h222222;
    hand_off(1'b0, 7'd12, 5'd0, 10'd1);
    step(2);
    check("starts", 32'(starts), 2);
    check("bank_r", 32'(bank_r), 0);
    check("fringe_bank_r", 32'(fringe_bank_r), 1);
    check("flags", 32'(sweep_flags), 8'h42);
    step(5);
    pulse(frame_done);

    // a FIFO overflow loses the third sweep
    $display("sweep 2: lost to a FIFO overflow");
    step(5);
    fifo_overflow = 1'b1;
    step(5);
    hand_off(1'b1, 7'd12, 5'd0, 10'd400);
    step(3);
    check("starts", 32'(starts), 2);
    check("proc_idle after the lost sweep", 32'(proc_idle), 1);
    check("dropped sweeps", 32'(dropped), 2);

    // the fourth sweep reports the FIFO error
    $display("sweep 3: reports the FIFO error");
    hand_off(1'b0, 7'd12, 5'd0, 10'd400);
    step(2);
    check("starts", 32'(starts), 3);
    check("flags", 32'(sweep_flags), 8'h04);
    check("sweep number", 32'(sweep_number), 2);
    step(5);
    pulse(frame_done);
    fifo_overflow = 1'b0;
    step(2);

    // a clean sweep runs while the next one overflows the FIFO and ends
    $display("sweep 4: runs while sweep 5 loses FIFO words and ends");
    hand_off(1'b1, 7'd12, 5'd0, 10'd400);
    step(2);
    check("starts", 32'(starts), 4);
    check("flags", 32'(sweep_flags), 8'h00);
    fifo_overflow = 1'b1;
    step(5);
    sweep_drop = 1'b1;
    sweep_start = 1'b1;
    step();
    sweep_drop = 1'b0;
    sweep_start = 1'b0;
    step(2);
    check("dropped sweeps", 32'(dropped), 3);
    fifo_overflow = 1'b0;
    step(5);
    pulse(frame_done);

    // the sixth sweep reports the overrun and the FIFO error of the fifth
    $display("sweep 6: reports the overrun and the FIFO error of sweep 5");
    hand_off(1'b0, 7'd12, 5'd0, 10'd400);
    step(2);
    check("starts", 32'(starts), 5);
    check("flags", 32'(sweep_flags), 8'h06);
    check("dropped sweeps", 32'(dropped), 3);
    step(5);
    pulse(frame_done);

    if (errors == 0) begin
      $display("PASS sweep_ctrl_tb");
    end else begin
      $display("FAIL sweep_ctrl_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
