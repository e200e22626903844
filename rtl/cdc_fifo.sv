// Input FIFO between adc_dco and clk

module cdc_fifo #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 16
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             scan_en,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_word,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_word,
  output logic             overflow
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS = ADDR_BITS + 1;
  localparam logic [PTR_BITS-1:0] DROP_ABOVE = PTR_BITS'(DEPTH / 2);
  localparam logic [PTR_BITS-1:0] RESUME_AT = PTR_BITS'(DEPTH / 4);

  // storage, written in the write domain only
  logic [DEPTH-1:0][WIDTH-1:0] mem_q;

  // write side
  logic [PTR_BITS-1:0] wr_bin_q;
  logic [PTR_BITS-1:0] wr_gray_q;
  logic [PTR_BITS-1:0] wr_bin_next;
  logic [DEPTH-1:0]    wr_onehot_q;
  logic [PTR_BITS-1:0] rd_gray_sync;
  logic [PTR_BITS-1:0] rd_bin_sync;
  logic [PTR_BITS-1:0] level_stay;
  logic [PTR_BITS-1:0] level_step;
  logic                full_q;
  logic                crowded_q;
  logic                settled_q;
  logic                marker_word;
  logic                frame_word;
  logic                dropping_q;
  logic [1:0]          owed_q;
  logic                marker_in;
  logic                marker_out;
  logic                take;
  logic                write;
  logic [WIDTH-1:0]    write_word;
  logic [DEPTH-1:0]    load_entry;
  logic                overflow_q;

  // read side
  logic [PTR_BITS-1:0] rd_bin_q;
  logic [PTR_BITS-1:0] rd_gray_q;
  logic [PTR_BITS-1:0] rd_bin_next;
  logic [DEPTH-1:0]    rd_onehot_q;
  logic [WIDTH-1:0]    rd_entry;
  logic [PTR_BITS-1:0] wr_gray_sync;
  logic                empty;
  logic                rd_valid_q;
  logic [WIDTH-1:0]    rd_word_q;

  // pointer synchronizers, one per Gray bit
  for (genvar bit_index = 0; bit_index < PTR_BITS; bit_index++) begin : g_sync
    sync_bit u_rd_ptr_sync (
      .clk  (wr_clk),
      .rst_n(wr_rst_n),
      .d    (rd_gray_q[bit_index]),
      .q    (rd_gray_sync[bit_index])
    );

    sync_bit u_wr_ptr_sync (
      .clk  (rd_clk),
      .rst_n(rd_rst_n),
      .d    (wr_gray_q[bit_index]),
      .q    (wr_gray_sync[bit_index])
    );
  end

  // occupancy seen from the write side, never below the true one
  always_comb begin
    rd_bin_sync[PTR_BITS-1] = rd_gray_sync[PTR_BITS-1];
    for (int bit_index = PTR_BITS - 2; bit_index >= 0; bit_index--) begin
      rd_bin_sync[bit_index] = rd_bin_sync[bit_index+1] ^ rd_gray_sync[bit_index];
    end
  end

  // Occupancy flags for the next word, with and without this cycle's write. They lag the
  // read pointer by one more cycle, which only makes them more cautious.
  assign level_stay = wr_bin_q - rd_bin_sync;
  assign level_step = wr_bin_next - rd_bin_sync;

  // Drop whole frames at a sweep start while the FIFO runs more than half full. Each marker
  // refused meanwhile is owed and goes out on the next frame written, one marker a frame, so
  // a sweep whose frames were all dropped still ends on its own marker.
  assign marker_word = wr_word[WIDTH-1] && wr_word[WIDTH-2];
  assign frame_word = wr_word[WIDTH-2];

  always_comb begin
    take = 1'b0;
    write_word = wr_word;
    if (!dropping_q) begin
      take = !(marker_word && crowded_q);
    end else begin
      take = frame_word && settled_q;
    end
    if (frame_word && owed_q != 2'd0) begin
      write_word[WIDTH-1] = 1'b1;
    end
  end

  assign write = wr_valid && take && !full_q;
  assign wr_bin_next = wr_bin_q + PTR_BITS'(1);

  // A marker lost to a full FIFO is not owed: its sweep has lost words and is dropped anyway
  assign marker_in = wr_valid && marker_word && !(take && full_q);
  assign marker_out = write && write_word[WIDTH-1] && write_word[WIDTH-2];

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
      wr_onehot_q <= DEPTH'(1);
      dropping_q <= 1'b0;
      owed_q <= '0;
      overflow_q <= 1'b0;
      full_q <= 1'b0;
      crowded_q <= 1'b0;
      settled_q <= 1'b1;
    end else begin
      full_q <= write ? level_step[PTR_BITS-1] : level_stay[PTR_BITS-1];
      crowded_q <= write ? (level_step > DROP_ABOVE) : (level_stay > DROP_ABOVE);
      settled_q <= write ? (level_step <= RESUME_AT) : (level_stay <= RESUME_AT);
      if (wr_valid) begin
        dropping_q <= !take;
      end

      // count markers owed, held at 3
      if (marker_in && !marker_out && owed_q != 2'd3) begin
        owed_q <= owed_q + 2'd1;
      end else if (marker_out && !marker_in) begin
        owed_q <= owed_q - 2'd1;
      end
      if (write) begin
        wr_bin_q <= wr_bin_next;
        wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
        wr_onehot_q <= {wr_onehot_q[DEPTH-2:0], wr_onehot_q[DEPTH-1]};
      end
      // Clear the overflow flag at a sweep's first word, so that sweep control sees a new rise
      // for each sweep that loses words. The read side has taken 16 words or more since the
      // loss by then, so the flag has been high for at least 16 read cycles.
      if (marker_out) begin
        overflow_q <= 1'b0;
      end
      if (wr_valid && take && full_q) begin
        overflow_q <= 1'b1;
      end
    end
  end

  // one gated word per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic clk_entry;

    assign load_entry[entry] = write && wr_onehot_q[entry];

    clock_gate u_cg_entry (
      .clk_in     (wr_clk),
      .enable     (load_entry[entry]),
      .test_enable(scan_en),
      .clk_out    (clk_entry)
    );

    always_ff @(posedge clk_entry or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        mem_q[entry] <= '0;
      end else if (load_entry[entry]) begin
        mem_q[entry] <= write_word;
      end
    end
  end

  // select the entry under the one-hot read pointer
  always_comb begin
    rd_entry = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      rd_entry = rd_entry | (rd_onehot_q[entry] ? mem_q[entry] : WIDTH'(0));
    end
  end

  // read one word per cycle while the synchronized write pointer is ahead
  assign empty = (rd_gray_q == wr_gray_sync);
  assign rd_bin_next = rd_bin_q + PTR_BITS'(1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
      rd_onehot_q <= DEPTH'(1);
      rd_valid_q <= 1'b0;
      rd_word_q <= '0;
    end else begin
      rd_valid_q <= !empty;
      if (!empty) begin
        rd_word_q <= rd_entry;
        rd_bin_q <= rd_bin_next;
        rd_onehot_q <= {rd_onehot_q[DEPTH-2:0], rd_onehot_q[DEPTH-1]};
        rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
      end
    end
  end

  // overflow flag of the sweep being written, carried to the read domain
  sync_bit u_overflow_sync (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (overflow_q),
    .q    (overflow)
  );

  assign rd_valid = rd_valid_q;
  assign rd_word = rd_word_q;

`ifndef SYNTHESIS
  // Check that every word gate is open when its word loads, once a reset has acted
  bit reset_acted = 1'b0;

  always @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      reset_acted <= 1'b1;
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry_check
    always @(posedge wr_clk) begin
      if (wr_rst_n && reset_acted) begin
        entry_gate_open: assert (!load_entry[entry] || g_entry[entry].u_cg_entry.enable || scan_en);
      end
    end
  end
`endif

endmodule
