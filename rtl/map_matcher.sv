// Gas-dip store and nearest-dip search for one line

module map_matcher (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        push,
  input  logic [18:0] push_count,
  output logic        push_done,
  input  logic        scan_start,
  input  logic [20:0] target,
  input  logic [15:0] window,
  input  logic        result_take,
  output logic        empty,
  output logic        scan_done,
  output logic        found,
  output logic [18:0] best_count
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0] valid_q;
  logic [18:0]      count_q [DEPTH];
  logic [4:0]       cycle_q;
  logic             insert;
  logic             examine;
  logic             stage2_q;
  logic             stage3_q;
  logic [21:0]      offset_q;
  logic [20:0]      target_q;
  logic [21:0]      distance_q;
  logic             found_q;
  logic [15:0]      best_distance_q;
  logic [18:0]      best_count_q;
  logic             done_q;
  logic [21:0]      offset;
  logic             in_window;
  logic             closer;
  logic             tie_lower;

  // The store rotates every cycle, so an entry examined at position 15 sits at
  // position 1 two cycles later. A dip waits for a free slot at position 15.
  assign insert = push && !valid_q[DEPTH-1];
  assign push_done = push && (!valid_q[DEPTH-1] || (valid_q == '1));
  assign examine = (cycle_q > 5'd2);

  assign empty = (valid_q == '0);
  assign scan_done = done_q;
  assign found = found_q;
  assign best_count = best_count_q;

  // offset in the first stage, distance in the second, comparisons in the third
  assign offset = {3'b000, count_q[DEPTH-1]} - {target_q[20], target_q};
  assign in_window = (distance_q[21:16] == 6'd0) && (distance_q[15:0] <= window);
  assign closer = (distance_q[15:0] < best_distance_q);
  assign tie_lower = (distance_q[15:0] == best_distance_q) && (count_q[1] < best_count_q);

  // rotate the store and drop a new dip into a free slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (clear) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[DEPTH-2:0], insert || valid_q[DEPTH-1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        count_q[i] <= '0;
      end
    end else begin
      count_q[0] <= insert ? push_count : count_q[DEPTH-1];
      for (int i = 1; i < DEPTH; i++) begin
        count_q[i] <= count_q[i-1];
      end
    end
  end

  // run 16 examinations and two drain cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_q <= '0;
      stage2_q <= 1'b0;
      stage3_q <= 1'b0;
      offset_q <= '0;
      target_q <= '0;
      distance_q <= '0;
      done_q <= 1'b0;
    end else begin
      if (scan_start) begin
        cycle_q <= 5'd18;
        target_q <= target;
      end else if (cycle_q != 5'd0) begin
        cycle_q <= cycle_q - 5'd1;
      end
      stage2_q <= examine && valid_q[DEPTH-1];
      stage3_q <= stage2_q;
      offset_q <= offset;
      distance_q <= offset_q[21] ? (22'd0 - offset_q) : offset_q;
      if (scan_start || result_take) begin
        done_q <= 1'b0;
      end else if (cycle_q == 5'd1) begin
        done_q <= 1'b1;
      end
    end
  end

  // keep the nearest dip, the lower count on a tie
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_q <= 1'b0;
      best_distance_q <= '0;
      best_count_q <= '0;
    end else if (scan_start) begin
      found_q <= 1'b0;
      best_distance_q <= '0;
      best_count_q <= '0;
    end else if (stage3_q && in_window && (!found_q || closer || tie_lower)) begin
      found_q <= 1'b1;
      best_distance_q <= distance_q[15:0];
      best_count_q <= count_q[1];
    end
  end

`ifndef SYNTHESIS
  // The map gate stops the store between sweeps, where it would keep rotating without the
  // gate, so the stored counts and the pipeline behind them are stale after a wake. This is
  // harmless only while a count is read at a valid position and the start empties the store.
  bit   reset_acted = 1'b0;
  logic clear_seen_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_acted <= 1'b1;
      clear_seen_q <= 1'b0;
    end else if (reset_acted) begin
      clear_seen_q <= clear;
      count_read_valid: assert (!stage3_q || valid_q[1]);
      clear_empties_store: assert (!clear_seen_q || valid_q == '0);
    end
  end
`endif

endmodule
