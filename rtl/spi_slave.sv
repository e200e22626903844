// SPI slave, mode 0

module spi_slave (
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  output logic        wr_toggle,
  output logic [6:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        rd_toggle,
  output logic [6:0]  rd_addr,
  input  logic [31:0] rd_data
);

  localparam logic [5:0] COMMAND_DONE = 6'd7;
  localparam logic [5:0] WRITE_DONE = 6'd39;
  localparam logic [5:0] READ_LOAD = 6'd16;
  localparam logic [5:0] COUNT_LIMIT = 6'd63;

  logic        frame_rst_n;
  logic [5:0]  bit_count_q;
  logic [30:0] shift_q;
  logic [7:0]  command_q;
  logic [31:0] miso_shift_q;
  logic        frame_enable_q;
  logic        wr_toggle_q;
  logic [6:0]  wr_addr_q;
  logic [31:0] wr_data_q;
  logic        rd_toggle_q;
  logic [6:0]  rd_addr_q;
  logic        command_edge;
  logic        read_command;
  logic        write_commit;

  // The frame logic is reset by spi_cs_n high directly, with no synchronizer, because
  // SCLK does not run between frames. Its release is timed against the first SCLK edge.
  assign frame_rst_n = !spi_cs_n;

  // count bits and shift MOSI in, MSB first
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count_q <= 6'd0;
      shift_q <= 31'd0;
    end else begin
      if (bit_count_q != COUNT_LIMIT) begin
        bit_count_q <= bit_count_q + 6'd1;
      end
      shift_q <= {shift_q[29:0], spi_mosi};
    end
  end

  // keep the command byte
  assign command_edge = bit_count_q == COMMAND_DONE;

  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      command_q <= 8'd0;
    end else if (command_edge) begin
      command_q <= {shift_q[6:0], spi_mosi};
    end
  end

  // The frame enable is set at a frame's first edge and cleared only by the chip reset, so a
  // frame that began in the reset or saw it assert has no effect. That reset is released on clk,
  // so the flop may leave it at the first edge itself; either value is right there, and it is
  // first read seven SCLK periods later.
  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      frame_enable_q <= 1'b0;
    end else if (bit_count_q == 6'd0) begin
      frame_enable_q <= 1'b1;
    end
  end

  // Hand-over flops keep their value between frames and are cleared by the chip reset
  // only, so that the clock domain can still sample them after spi_cs_n has risen. They
  // load only in an enabled frame, long after the reset's release.
  assign read_command = command_edge & shift_q[6] & frame_enable_q;
  assign write_commit = (bit_count_q == WRITE_DONE) & !command_q[7] & frame_enable_q;

  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      wr_toggle_q <= 1'b0;
      wr_addr_q <= 7'd0;
      wr_data_q <= 32'd0;
    end else if (write_commit) begin
      wr_toggle_q <= !wr_toggle_q;
      wr_addr_q <= command_q[6:0];
      wr_data_q <= {shift_q, spi_mosi};
    end
  end

  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      rd_toggle_q <= 1'b0;
      rd_addr_q <= 7'd0;
    end else if (read_command) begin
      rd_toggle_q <= !rd_toggle_q;
      rd_addr_q <= {shift_q[5:0], spi_mosi};
    end
  end

  assign wr_toggle = wr_toggle_q;
  assign wr_addr = wr_addr_q;
  assign wr_data = wr_data_q;
  assign rd_toggle = rd_toggle_q;
  assign rd_addr = rd_addr_q;

  // Load the read data on the falling edge that starts the data phase and shift it out on
  // falling edges. The clock domain has held rd_data stable since the dummy byte. A frame
  // without its enable shifts out zeros.
  always_ff @(negedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_shift_q <= 32'd0;
    end else if (!frame_enable_q) begin
      miso_shift_q <= 32'd0;
    end else if ((bit_count_q == READ_LOAD) && command_q[7]) begin
      miso_shift_q <= rd_data;
    end else begin
      miso_shift_q <= {miso_shift_q[30:0], 1'b0};
    end
  end

  assign spi_miso = miso_shift_q[31];

endmodule
