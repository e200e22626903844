// ADC capture

module adc_capture (
  input  logic        adc_dco,
  input  logic        adc_rst_n,
  input  logic [13:0] adc_data,
  input  logic        adc_frame,
  input  logic        sweep_trig,
  output logic        wr_valid,
  output logic [15:0] wr_word
);

  logic [13:0] data_q;
  logic        frame_q;
  logic [2:0]  slot_q;
  logic        aligned_q;
  logic [2:0]  slot;
  logic        slot_zero;
  logic        trig_sync;
  logic        trig_prev_q;
  logic [1:0]  settle_q;
  logic        trig_rise;
  logic        pending_q;
  logic        marker;
  logic        wr_valid_q;
  logic [15:0] wr_word_q;

  // register the pads
  always_ff @(posedge adc_dco or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      data_q <= '0;
      frame_q <= 1'b0;
    end else begin
      data_q <= adc_data;
      frame_q <= adc_frame;
    end
  end

  // Follow the frames with a slot counter; a missed frame pulse still gives slot 0
  assign slot = frame_q ? 3'd0 : slot_q + 3'd1;
  assign slot_zero = (slot == 3'd0);

  always_ff @(posedge adc_dco or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      slot_q <= 3'd7;
      aligned_q <= 1'b0;
    end else begin
      slot_q <= slot;
      if (frame_q) begin
        aligned_q <= 1'b1;
      end
    end
  end

  // synchronize the trigger
  sync_bit u_trig_sync (
    .clk  (adc_dco),
    .rst_n(adc_rst_n),
    .d    (sweep_trig),
    .q    (trig_sync)
  );

  // Ignore a trigger that is already high when the reset ends: its edge fell inside the reset
  assign trig_rise = trig_sync && !trig_prev_q && (settle_q == 2'd3);
  assign marker = slot_zero && (pending_q || trig_rise);

  always_ff @(posedge adc_dco or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      trig_prev_q <= 1'b1;
      settle_q <= '0;
      pending_q <= 1'b0;
    end else begin
      trig_prev_q <= trig_sync;
      if (settle_q != 2'd3) begin
        settle_q <= settle_q + 2'd1;
      end
      if (marker && (aligned_q || frame_q)) begin
        pending_q <= 1'b0;
      end else if (trig_rise) begin
        pending_q <= 1'b1;
      end
    end
  end

  // word to the input FIFO
  always_ff @(posedge adc_dco or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      wr_valid_q <= 1'b0;
      wr_word_q <= '0;
    end else begin
      wr_valid_q <= aligned_q || frame_q;
      wr_word_q <= {marker, slot_zero, data_q};
    end
  end

  assign wr_valid = wr_valid_q;
  assign wr_word = wr_word_q;

endmodule
