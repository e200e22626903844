// Control group testbench
`timescale 1ns / 1ps

module ctl_tb;

  localparam int MACROS = 7;
  localparam int SCLK_HALF = 50;
  localparam int FRAME_GAP = 100;

  // pads and bench-driven status
  logic clk = 1'b0;
  logic adc_dco = 1'b0;
  logic spi_sclk = 1'b0;
  logic rst_n;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic spi_cs_n;
  logic spi_mosi = 1'b0;
  logic spi_miso;

  logic sweep_busy = 1'b0;
  logic datapath_idle = 1'b1;
  logic enable_active = 1'b0;
  logic unanchored = 1'b0;
  logic count_mismatch = 1'b0;
  logic overrun = 1'b0;
  logic fifo_overflow = 1'b0;
  logic segment_drop = 1'b0;
  logic fringe_overflow = 1'b0;
  logic frame_sent = 1'b0;
  logic sweep_dropped = 1'b0;

  // design outputs
  logic             clk_core;
  logic             adc_clk;
  logic             sclk;
  logic             rst_chip_n_clk;
  logic             rst_dp_n;
  logic             rst_adc_n;
  logic             rst_fifo_rd_n;
  logic             wr_toggle;
  logic [6:0]       wr_addr;
  logic [31:0]      wr_data;
  logic             rd_toggle;
  logic [6:0]       rd_addr;
  logic [31:0]      rd_data;
  logic             bist_start;
  logic             enable;
  logic             dp_reset_req;
  logic             adc_reset_req;
  logic [7:0]       fit_mode;
  logic [3:0]       base_shift;
  logic [3:0]       etalon_shift;
  logic [23:0]      expect_count;
  logic [27:0]      nu_start;
  logic [19:0]      nu_step;
  logic [15:0]      match_window;
  logic [13:0]      etalon_hyst;
  logic [8*14-1:0]  thresh;
  logic [16*32-1:0] gas_line;
  logic             irq;
  logic             bist_busy;
  logic             bist_done;
  logic [6:0]       bist_pass;
  logic [6:0]       bist_fail;
  logic             cmd_valid;
  logic             cmd_write;
  logic [9:0]       cmd_addr;
  logic             cmd_data_one;
  logic             cmd_checker;
  logic             bist_en_req;
  logic [6:0]       collar_fail;

  // macro side, one entry per macro in BIST_RESULT order
  logic [MACROS-1:0] func_men = '0;
  logic [MACROS-1:0] func_wen = '0;
  logic [9:0]        func_addr [MACROS];
  logic [63:0]       func_din [MACROS];
  logic [63:0]       func_rdata [MACROS];
  logic [MACROS-1:0] bist_en;
  logic [MACROS-1:0] bist_men;
  logic [MACROS-1:0] bist_wen;
  logic [9:0]        bist_addr [MACROS];
  logic [63:0]       bist_din [MACROS];
  logic [MACROS-1:0] clock_open;

  // clocks: adc_dco is 200 ppm slow with its own phase
  always #5 clk = !clk;

  initial begin
    #3.3;
    forever #5.001 adc_dco = !adc_dco;
  end

  clock_reset u_clock_reset (
    .clk_pad       (clk),
    .adc_dco_pad   (adc_dco),
    .spi_sclk_pad  (spi_sclk),
    .rst_n_pad     (rst_n),
    .test_mode     (test_mode),
    .dp_reset_req  (dp_reset_req),
    .adc_reset_req (adc_reset_req),
    .clk_core      (clk_core),
    .adc_clk       (adc_clk),
    .sclk          (sclk),
    .rst_chip_n_clk(rst_chip_n_clk),
    .rst_dp_n      (rst_dp_n),
    .rst_adc_n     (rst_adc_n),
    .rst_fifo_rd_n (rst_fifo_rd_n)
  );

  spi_slave u_spi_slave (
    .spi_sclk (sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .rst_n    (rst_chip_n_clk),
    .wr_toggle(wr_toggle),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_toggle(rd_toggle),
    .rd_addr  (rd_addr),
    .rd_data  (rd_data)
  );

  reg_file u_reg_file (
    .clk            (clk_core),
    .rst_n          (rst_chip_n_clk),
    .scan_en        (scan_en),
    .wr_toggle      (wr_toggle),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .rd_toggle      (rd_toggle),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .sweep_busy     (sweep_busy),
    .datapath_idle  (datapath_idle),
    .enable_active  (enable_active),
    .unanchored     (unanchored),
    .count_mismatch (count_mismatch),
    .overrun        (overrun),
    .fifo_overflow  (fifo_overflow),
    .segment_drop   (segment_drop),
    .fringe_overflow(fringe_overflow),
    .frame_sent     (frame_sent),
    .sweep_dropped  (sweep_dropped),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .bist_fail      (bist_fail),
    .bist_start     (bist_start),
    .enable         (enable),
    .dp_reset_req   (dp_reset_req),
    .adc_reset_req  (adc_reset_req),
    .fit_mode       (fit_mode),
    .base_shift     (base_shift),
    .etalon_shift   (etalon_shift),
    .expect_count   (expect_count),
    .nu_start       (nu_start),
    .nu_step        (nu_step),
    .match_window   (match_window),
    .etalon_hyst    (etalon_hyst),
    .thresh         (thresh),
    .gas_line       (gas_line),
    .irq            (irq)
  );

  bist_controller u_bist_controller (
    .clk         (clk_core),
    .rst_n       (rst_chip_n_clk),
    .start       (bist_start),
    .busy        (bist_busy),
    .running     (),
    .done        (bist_done),
    .pass        (bist_pass),
    .fail        (bist_fail),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_data_one(cmd_data_one),
    .cmd_checker (cmd_checker),
    .bist_en_req (bist_en_req),
    .collar_fail (collar_fail)
  );

  // macro sizes in BIST_RESULT order
  function automatic int addr_bits(input int macro);
    return (macro < 2) ? 10 : (macro < 6) ? 9 : 8;
  endfunction

  function automatic int data_bits(input int macro);
    return (macro == 2 || macro == 3) ? 32 : 64;
  endfunction

  // one collar per macro
  for (genvar m = 0; m < MACROS; m++) begin : g_collar
    localparam int COLLAR_ADDR_BITS = addr_bits(m);
    localparam int COLLAR_DATA_BITS = data_bits(m);

    logic [COLLAR_DATA_BITS-1:0] collar_din;
    logic [COLLAR_ADDR_BITS-1:0] collar_addr;

    bist_collar #(
      .ADDR_BITS(COLLAR_ADDR_BITS),
      .DATA_BITS(COLLAR_DATA_BITS)
    ) u_collar (
      .clk         (clk_core),
      .gated_clk   (clk_core),
      .rst_n       (rst_chip_n_clk),
      .start       (bist_start),
      .bist_en_req (bist_en_req),
      .cmd_valid   (cmd_valid),
      .cmd_write   (cmd_write),
      .cmd_addr    (cmd_addr),
      .cmd_data_one(cmd_data_one),
      .cmd_checker (cmd_checker),
      .rdata       (func_rdata[m][COLLAR_DATA_BITS-1:0]),
      .bist_en     (bist_en[m]),
      .bist_men    (bist_men[m]),
      .bist_wen    (bist_wen[m]),
      .bist_addr   (collar_addr),
      .bist_din    (collar_din),
      .clock_open  (clock_open[m]),
      .fail        (collar_fail[m])
    );

    assign bist_addr[m] = 10'(collar_addr);
    assign bist_din[m] = 64'(collar_din);
  end

  // the seven macros
  sram_1024x64 u_sweep0 (
    .clk(clk_core), .rst_n(rst_chip_n_clk), .scan_en(scan_en),
    .men(func_men[0]), .wen(func_wen[0]), .addr(func_addr[0][9:0]), .din(func_din[0]), .rdata(func_rdata[0]),
    .bist_en(bist_en[0]), .bist_men(bist_men[0]), .bist_wen(bist_wen[0]), .bist_addr(bist_addr[0][9:0]),
    .bist_din(bist_din[0]), .clock_open(clock_open[0])
  );

  sram_1024x64 u_sweep1 (
    .clk(clk_core), .rst_n(rst_chip_n_clk), .scan_en(scan_en),
    .men(func_men[1]), .wen(func_wen[1]), .addr(func_addr[1][9:0]), .din(func_din[1]), .rdata(func_rdata[1]),
    .bist_en(bist_en[1]), .bist_men(bist_men[1]), .bist_wen(bist_wen[1]), .bist_addr(bist_addr[1][9:0]),
    .bist_din(bist_din[1]), .clock_open(clock_open[1])
  );

  logic [31:0] fringe0_rdata;
  logic [31:0] fringe1_rdata;

  sram_512x32 u_fringe0 (
    .clk(clk_core), .rst_n(rst_chip_n_clk), .scan_en(scan_en),
    .men(func_men[2]), .wen(func_wen[2]), .addr(func_addr[2][8:0]), .din(func_din[2][31:0]), .rdata(fringe0_rdata),
    .bist_en(bist_en[2]), .bist_men(bist_men[2]), .bist_wen(bist_wen[2]), .bist_addr(bist_addr[2][8:0]),
    .bist_din(bist_din[2][31:0]), .clock_open(clock_open[2])
  );

  sram_512x32 u_fringe1 (
    .clk(clk_core), .rst_n(rst_chip_n_clk), .scan_en(scan_en),
    .men(func_men[3]), .wen(func_wen[3]), .addr(func_addr[3][8:0]), .din(func_din[3][31:0]), .rdata(fringe1_rdata),
    .bist_en(bist_en[3]), .bist_men(bist_men[3]), .bist_wen(bist_wen[3]), .bist_addr(bist_addr[3][8:0]),
    .bist_din(bist_din[3][31:0]), .clock_open(clock_open[3])
  );

  assign func_rdata[2] = {32'd0, fringe0_rdata};
  assign func_rdata[3] = {32'd0, fringe1_rdata};

  sram_512x64 u_map_lo (
    .clk(clk_core), .rst_n(rst_chip_n_clk), .scan_en(scan_en),
    .men(func_men[4]), .wen(func_wen[4]), .addr(func_addr[4][8:0]), .din(func_din[4]), .rdata(func_rdata[4]),
    .bist_en(bist_en[4]), .bist_men(bist_men[4]), .bist_wen(bist_wen[4]), .bist_addr(bist_addr[4][8:0]),
    .bist_din(bist_din[4]), .clock_open(clock_open[4])
  );

  sram_512x64 u_map_hi (
    .clk(clk_core), .rst_n(rst_chip_n_clk), .scan_en(scan_en),
    .men(func_men[5]), .wen(func_wen[5]), .addr(func_addr[5][8:0]), .din(func_din[5]), .rdata(func_rdata[5]),
    .bist_en(bist_en[5]), .bist_men(bist_men[5]), .bist_wen(bist_wen[5]), .bist_addr(bist_addr[5][8:0]),
    .bist_din(bist_din[5]), .clock_open(clock_open[5])
  );

  sram_256x64 u_result_ram (
    .clk(clk_core), .rst_n(rst_chip_n_clk), .scan_en(scan_en),
    .men(func_men[6]), .wen(func_wen[6]), .addr(func_addr[6][7:0]), .din(func_din[6]), .rdata(func_rdata[6]),
    .bist_en(bist_en[6]), .bist_men(bist_men[6]), .bist_wen(bist_wen[6]), .bist_addr(bist_addr[6][7:0]),
    .bist_din(bist_din[6]), .clock_open(clock_open[6])
  );

  // stuck-at fault: rewrite one array bit after every rising edge
  int   fault_macro = -1;
  int   fault_word = 0;
  int   fault_bit = 0;
  logic fault_value = 1'b0;

  always @(negedge clk) begin
    case (fault_macro)
      0: u_sweep0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
      3: u_fringe1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
      5: u_map_hi.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
      6: u_result_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
      default: ;
    endcase
  end

  // bookkeeping
  int errors = 0;
  int checks = 0;
  longint cycle = 0;
  longint bist_start_cycle = 0;
  longint bist_done_cycle = 0;
  int dp_reset_cycles = 0;
  int bist_start_pulses = 0;
  logic bist_done_last = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    bist_done_last <= bist_done;
    if (bist_start) begin
      bist_start_cycle <= cycle;
      bist_start_pulses <= bist_start_pulses + 1;
    end
    if (bist_done && !bist_done_last) begin
      bist_done_cycle <= cycle;
    end
    if (dp_reset_req) begin
      dp_reset_cycles <= dp_reset_cycles + 1;
    end
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("[%0t] ERROR: %s", $time, message);
    end
  endtask

  task automatic wait_clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  // SPI frame, mode 0: MOSI changes after falling edges, MISO is sampled on rising edges
  task automatic spi_frame(
    input  int          clocks,
    input  logic [47:0] mosi_bits,
    input  int          lead,
    input  int          tail,
    input  bit          rise_while_high,
    output logic [47:0] miso_bits
  );
    miso_bits = '0;
    spi_mosi = mosi_bits[47];
    spi_cs_n = 1'b0;
    #(lead);
    for (int bit_index = 0; bit_index < clocks; bit_index++) begin
      spi_sclk = 1'b1;
      if (bit_index < 48) begin
        miso_bits[47 - bit_index] = spi_miso;
      end else begin
        check(spi_miso == 1'b0, "MISO not 0 after the data phase");
      end
      if (rise_while_high && (bit_index == clocks - 1)) begin
        #(tail);
        spi_cs_n = 1'b1;
        #(SCLK_HALF - tail);
        spi_sclk = 1'b0;
      end else begin
        #(SCLK_HALF);
        spi_sclk = 1'b0;
        if (bit_index < clocks - 1) begin
          #2;
          spi_mosi = (bit_index < 47) ? mosi_bits[46 - bit_index] : 1'b0;
          #(SCLK_HALF - 2);
        end
      end
    end
    if (!rise_while_high) begin
      #(tail);
      spi_cs_n = 1'b1;
    end
    spi_mosi = 1'b0;
    check(spi_miso == 1'b0, "MISO not 0 with spi_cs_n high");
    #(FRAME_GAP);
  endtask

  task automatic spi_write_timed(input logic [6:0] addr, input logic [31:0] data, input int lead, input int tail, input bit rise_while_high);
    logic [47:0] miso_bits;
    spi_frame(40, {1'b0, addr, data, 8'd0}, lead, tail, rise_while_high, miso_bits);
    check(miso_bits == '0, $sformatf("MISO active during a write frame to 0x%02h", addr));
  endtask

  task automatic spi_write(input logic [6:0] addr, input logic [31:0] data);
    spi_write_timed(addr, data, SCLK_HALF, 5, 1'b0);
  endtask

  task automatic spi_read_timed(input logic [6:0] addr, output logic [31:0] data, input int lead, input int clocks);
    logic [47:0] miso_bits;
    spi_frame(clocks, {1'b1, addr, 8'd0, 32'd0}, lead, 5, 1'b0, miso_bits);
    check(miso_bits[47:32] == '0, $sformatf("MISO active before the data phase of a read of 0x%02h", addr));
    data = miso_bits[31:0];
  endtask

  task automatic spi_read(input logic [6:0] addr, output logic [31:0] data);
    spi_read_timed(addr, data, SCLK_HALF, 48);
  endtask

  task automatic expect_read(input logic [6:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    spi_read(addr, data);
    check(data == expected, $sformatf("%s: read 0x%02h gave 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  // register map model
  function automatic logic [31:0] rw_mask(input logic [6:0] addr);
    case (addr)
      7'h03: return 32'h0000_0FFF;
      7'h07: return 32'h0000_00FF;
      7'h08: return 32'h0000_00FF;
      7'h09: return 32'h00FF_FFFF;
      7'h0A: return 32'h0FFF_FFFF;
      7'h0B: return 32'h000F_FFFF;
      7'h0C: return 32'h0000_FFFF;
      7'h0D: return 32'h0000_3FFF;
      default: begin
        if (addr >= 7'h10 && addr <= 7'h17) begin
          return 32'h0000_3FFF;
        end
        if (addr >= 7'h20 && addr <= 7'h2F) begin
          return 32'h8FFF_FFFF;
        end
        return 32'h0;
      end
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [6:0] addr);
    case (addr)
      7'h00: return 32'hA1C0_0F03;
      7'h08: return 32'h0000_0086;
      7'h09: return 32'h00CC_CCCC;
      7'h0C: return 32'h0000_0800;
      7'h0D: return 32'h0000_0040;
      default: begin
        if (addr >= 7'h10 && addr <= 7'h17) begin
          return 32'd400;
        end
        return 32'h0;
      end
    endcase
  endfunction

  // value of a configuration register as seen on the reg_file outputs
  function automatic logic [31:0] port_value(input logic [6:0] addr);
    case (addr)
      7'h07: return {24'd0, fit_mode};
      7'h08: return {24'd0, etalon_shift, base_shift};
      7'h09: return {8'd0, expect_count};
      7'h0A: return {4'd0, nu_start};
      7'h0B: return {12'd0, nu_step};
      7'h0C: return {16'd0, match_window};
      7'h0D: return {18'd0, etalon_hyst};
      default: begin
        if (addr >= 7'h10 && addr <= 7'h17) begin
          return {18'd0, thresh[addr[2:0]*14 +: 14]};
        end
        if (addr >= 7'h20 && addr <= 7'h2F) begin
          return gas_line[addr[3:0]*32 +: 32];
        end
        return 32'h0;
      end
    endcase
  endfunction

  logic [31:0] shadow [128];
  logic [6:0]  config_addrs [$];

  // one-cycle event pulses into the register file
  typedef enum int {OVERRUN, FIFO_OVERFLOW, SEGMENT_DROP, FRINGE_OVERFLOW, FRAME_SENT, SWEEP_DROPPED} event_t;

  task automatic pulse(input event_t which, input int count);
    repeat (count) begin
      @(negedge clk);
      case (which)
        OVERRUN: overrun = 1'b1;
        FIFO_OVERFLOW: fifo_overflow = 1'b1;
        SEGMENT_DROP: segment_drop = 1'b1;
        FRINGE_OVERFLOW: fringe_overflow = 1'b1;
        FRAME_SENT: frame_sent = 1'b1;
        default: sweep_dropped = 1'b1;
      endcase
      @(negedge clk);
      overrun = 1'b0;
      fifo_overflow = 1'b0;
      segment_drop = 1'b0;
      fringe_overflow = 1'b0;
      frame_sent = 1'b0;
      sweep_dropped = 1'b0;
    end
  endtask

  // functional access through a wrapper: request before edge E, data after edge E+1
  task automatic macro_write(input int macro, input logic [9:0] addr, input logic [63:0] data);
    @(negedge clk);
    func_men[macro] = 1'b1;
    func_wen[macro] = 1'b1;
    func_addr[macro] = addr;
    func_din[macro] = data;
    @(negedge clk);
    func_men[macro] = 1'b0;
    func_wen[macro] = 1'b0;
  endtask

  task automatic macro_read(input int macro, input logic [9:0] addr, output logic [63:0] data);
    @(negedge clk);
    func_men[macro] = 1'b1;
    func_wen[macro] = 1'b0;
    func_addr[macro] = addr;
    @(negedge clk);
    func_men[macro] = 1'b0;
    @(negedge clk);
    data = func_rdata[macro];
  endtask

  function automatic logic [63:0] width_mask(input int macro);
    return (data_bits(macro) == 64) ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0000_0000_FFFF_FFFF;
  endfunction

  function automatic int macro_depth(input int macro);
    return 1 << addr_bits(macro);
  endfunction

  // run BIST through the register file and check the result register
  task automatic start_bist(input string what);
    logic [31:0] data;
    int pulses_before;
    pulses_before = bist_start_pulses;
    spi_write(7'h01, 32'h0000_0008);
    check(bist_start_pulses == pulses_before + 1, $sformatf("%s: BIST start not accepted", what));
    spi_read(7'h02, data);
    check(data[1] == 1'b1, $sformatf("%s: STATUS.bist_busy not set while running", what));
  endtask

  task automatic finish_bist(input logic [6:0] expected_fail, input string what);
    logic [31:0] data;
    longint cycles;
    wait (irq == 1'b1);
    cycles = bist_done_cycle - bist_start_cycle;
    $display("[%0t] %s: BIST done after %0d cycles", $time, what, cycles);
    check(cycles < 24000, $sformatf("%s: BIST took %0d cycles", what, cycles));
    expect_read(7'h04, {15'd0, 1'b1, 1'b0, expected_fail, 1'b0, ~expected_fail}, what);
    spi_read(7'h02, data);
    check(data[3:1] == 3'b010, $sformatf("%s: STATUS 0x%08h after BIST", what, data));
    spi_write(7'h02, 32'h0000_0004);
    wait_clocks(8);
    check(irq == 1'b0, $sformatf("%s: irq still set after clearing bist_done", what));
  endtask

  task automatic run_bist(input logic [6:0] expected_fail, input string what);
    start_bist(what);
    finish_bist(expected_fail, what);
  endtask

  // R4 check: a collar that never opens the clock must trip the wrapper assertion
  initial begin
    if ($test$plusargs("break_idle_edges")) begin
      $display("[%0t] forcing clock_open low on the fringe0 collar", $time);
      force g_collar[2].u_collar.clock_open_q = 1'b0;
    end
  end

  initial begin
    logic [31:0] data;
    logic [31:0] value;
    logic [63:0] word;
    logic [63:0] written [4];
    logic [9:0]  places [4];
    int          high_count;
    int          depth;
    logic [6:0]  stray_addrs [11];

    stray_addrs = '{7'h00, 7'h04, 7'h05, 7'h06, 7'h0E, 7'h0F, 7'h18, 7'h1F, 7'h30, 7'h55, 7'h7F};
    for (int m = 0; m < MACROS; m++) begin
      func_addr[m] = '0;
      func_din[m] = '0;
    end
    for (int a = 0; a < 128; a++) begin
      shadow[a] = reset_value(7'(a));
      if (rw_mask(7'(a)) != 32'h0) begin
        config_addrs.push_back(7'(a));
      end
    end

    // Start both asynchronous resets from X, so that an edge reaches every flop in a
    // four-state simulator. Verilator starts them at 0 with no edge, and a flop behind a
    // bank gate sees no clock in reset, so test_mode is held for the first 2 ns to pass
    // rst_n to the internal reset nets with an edge.
    rst_n = 1'b1;
    test_mode = 1'b1;
    #1;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    #1;
    test_mode = 1'b0;

    // chip reset, longer than 16 cycles of both clocks
    $display("[%0t] chip reset", $time);
    wait_clocks(20);
    check(rst_chip_n_clk == 1'b0 && rst_dp_n == 1'b0 && rst_adc_n == 1'b0 && rst_fifo_rd_n == 1'b0, "resets not asserted");
    #1;
    rst_n = 1'b1;

    // first frame right after the reset release, shortest spi_cs_n lead
    $display("[%0t] first frame after reset", $time);
    spi_write_timed(7'h13, 32'h0000_1234, 10, 5, 1'b0);
    shadow[7'h13] = 32'h0000_1234;
    spi_read_timed(7'h13, data, 10, 48);
    check(data == 32'h0000_1234, $sformatf("first write/read after reset gave 0x%08h", data));
    check(rst_chip_n_clk && rst_dp_n && rst_adc_n && rst_fifo_rd_n, "resets not released");

    // reset values
    $display("[%0t] reset values of every address", $time);
    for (int a = 0; a < 128; a++) begin
      expect_read(7'(a), shadow[a], "reset value");
    end

    // every configuration register, random data
    $display("[%0t] write and read back %0d configuration registers", $time, config_addrs.size());
    foreach (config_addrs[i]) begin
      value = $urandom();
      spi_write(config_addrs[i], value);
      shadow[config_addrs[i]] = value & rw_mask(config_addrs[i]);
      if (config_addrs[i] != 7'h03) begin
        check(port_value(config_addrs[i]) == shadow[config_addrs[i]], $sformatf("output port of 0x%02h is 0x%08h", config_addrs[i], port_value(config_addrs[i])));
      end
      expect_read(config_addrs[i], shadow[config_addrs[i]], "read back");
    end

    // read-only and unmapped addresses ignore writes
    $display("[%0t] writes to read-only and unmapped addresses", $time);
    foreach (stray_addrs[i]) begin
      spi_write(stray_addrs[i], 32'hFFFF_FFFF);
    end
    for (int a = 0; a < 128; a++) begin
      if (a != 7'h01 && a != 7'h02) begin
        expect_read(7'(a), shadow[a], "after stray writes");
      end
    end

    // frames cut short commit nothing
    $display("[%0t] frames cut short", $time);
    begin
      logic [47:0] miso_bits;
      spi_frame(39, {1'b0, 7'h07, 32'h0000_00A5, 8'd0}, SCLK_HALF, 5, 1'b0, miso_bits);
      spi_frame(8, {1'b0, 7'h07, 32'h0000_00A5, 8'd0}, SCLK_HALF, 5, 1'b0, miso_bits);
      spi_frame(3, {1'b0, 7'h07, 32'h0000_00A5, 8'd0}, SCLK_HALF, 5, 1'b0, miso_bits);
      spi_frame(20, {1'b1, 7'h07, 8'd0, 32'd0}, SCLK_HALF, 5, 1'b0, miso_bits);
      check(miso_bits[47:32] == '0, "MISO active in a short read frame");
      expect_read(7'h07, shadow[7'h07], "after short frames");
      spi_read_timed(7'h0A, data, SCLK_HALF, 30);
      check(data[31:18] == shadow[7'h0A][31:18], $sformatf("first 14 bits of a cut read gave 0x%04h", data[31:18]));
      expect_read(7'h0A, shadow[7'h0A], "after a cut read");
    end

    // extra clocks after a complete frame, spi_cs_n raised right after the last bit
    $display("[%0t] extra clocks and early spi_cs_n", $time);
    begin
      logic [47:0] miso_bits;
      spi_frame(52, {1'b0, 7'h07, 32'h0000_005A, 8'hFF}, SCLK_HALF, 5, 1'b0, miso_bits);
      shadow[7'h07] = 32'h0000_005A;
      expect_read(7'h07, shadow[7'h07], "write with extra clocks");
      spi_read_timed(7'h0C, data, SCLK_HALF, 56);
      check(data == shadow[7'h0C], $sformatf("read with extra clocks gave 0x%08h", data));
      spi_write_timed(7'h0B, 32'h000A_BCDE, 10, 1, 1'b0);
      shadow[7'h0B] = 32'h000A_BCDE;
      spi_write_timed(7'h0A, 32'h0123_4567, 10, 5, 1'b1);
      shadow[7'h0A] = 32'h0123_4567;
      expect_read(7'h0B, shadow[7'h0B], "spi_cs_n 1 ns after the last falling edge");
      expect_read(7'h0A, shadow[7'h0A], "spi_cs_n 5 ns after the last rising edge");
    end

    // sticky status, counters and interrupt
    $display("[%0t] status, counters and irq", $time);
    spi_write(7'h03, 32'h0);
    pulse(OVERRUN, 1);
    pulse(FIFO_OVERFLOW, 1);
    pulse(SEGMENT_DROP, 3);
    pulse(FRINGE_OVERFLOW, 1);
    pulse(FRAME_SENT, 5);
    pulse(SWEEP_DROPPED, 2);
    sweep_busy = 1'b1;
    enable_active = 1'b1;
    unanchored = 1'b1;
    count_mismatch = 1'b1;
    expect_read(7'h02, 32'h0000_0FF1, "status set");
    expect_read(7'h05, 32'd5, "sweep count");
    expect_read(7'h06, {16'd2, 16'd3}, "drop count");
    check(irq == 1'b0, "irq set with an empty mask");
    spi_write(7'h03, 32'h0000_0010);
    check(irq == 1'b1, "irq not set by masked overrun");
    spi_write(7'h02, 32'h0000_0FFB);
    check(irq == 1'b0, "irq not cleared with overrun");
    expect_read(7'h02, 32'h0000_0E01, "status after clearing the sticky bits");
    sweep_busy = 1'b0;
    enable_active = 1'b0;
    unanchored = 1'b0;
    count_mismatch = 1'b0;
    expect_read(7'h02, 32'h0, "status cleared");
    spi_write(7'h03, 32'h0000_01FC);
    pulse(FRAME_SENT, 1);
    wait_clocks(4);
    check(irq == 1'b1, "irq not set by frame_sent");
    spi_write(7'h02, 32'h0000_0100);
    check(irq == 1'b0, "irq not cleared with frame_sent");
    shadow[7'h03] = 32'h0000_01FC;
    expect_read(7'h05, 32'd6, "sweep count");

    // control register: enable and ADC-side reset levels, self-clearing datapath reset
    $display("[%0t] control register", $time);
    spi_write(7'h01, 32'h0000_0005);
    check(enable && adc_reset_req && !dp_reset_req, "CTRL levels not on the outputs");
    wait_clocks(4);
    check(!rst_adc_n && !rst_fifo_rd_n && rst_dp_n && rst_chip_n_clk, "ADC-side reset not applied alone");
    expect_read(7'h01, 32'h0000_0005, "CTRL");
    spi_write(7'h01, 32'h0000_0000);
    wait_clocks(4);
    check(rst_adc_n && rst_fifo_rd_n, "ADC-side reset not released");
    dp_reset_cycles = 0;
    spi_write(7'h01, 32'h0000_0002);
    wait_clocks(20);
    check(dp_reset_cycles == 16, $sformatf("datapath reset held %0d cycles", dp_reset_cycles));
    check(rst_dp_n && rst_adc_n && rst_chip_n_clk, "datapath reset not released");
    expect_read(7'h01, 32'h0, "CTRL after datapath reset");
    begin
      int low_cycles;
      low_cycles = 0;
      fork
        spi_write(7'h01, 32'h0000_0002);
        repeat (4000) begin
          @(posedge clk);
          if (!rst_dp_n) begin
            low_cycles++;
          end
        end
      join
      check(low_cycles >= 16 && low_cycles <= 18, $sformatf("rst_dp_n low for %0d cycles", low_cycles));
    end

    // functional port of every wrapper: read data after the second edge
    $display("[%0t] functional access through the wrappers", $time);
    for (int m = 0; m < MACROS; m++) begin
      depth = macro_depth(m);
      places[0] = 10'd0;
      places[1] = 10'd1;
      places[2] = 10'(depth / 2);
      places[3] = 10'(depth - 1);
      for (int p = 0; p < 4; p++) begin
        written[p] = {$urandom(), $urandom()} & width_mask(m);
        macro_write(m, places[p], written[p]);
      end
      for (int p = 0; p < 4; p++) begin
        macro_read(m, places[p], word);
        check(word == written[p], $sformatf("macro %0d word %0d read 0x%016h, expected 0x%016h", m, places[p], word, written[p]));
      end
      @(negedge clk);
      func_men[m] = 1'b1;
      func_wen[m] = 1'b1;
      func_addr[m] = places[0];
      func_din[m] = ~written[0] & width_mask(m);
      @(negedge clk);
      func_men[m] = 1'b0;
      func_wen[m] = 1'b0;
      @(negedge clk);
      check(func_rdata[m] == written[3], $sformatf("macro %0d capture register changed without a read", m));
    end

    // BIST start refused unless idle
    $display("[%0t] BIST start refused when not idle", $time);
    spi_write(7'h01, 32'h0000_0001);
    spi_write(7'h01, 32'h0000_0009);
    expect_read(7'h02, 32'h0000_0008, "refused while enabled");
    check(bist_start_pulses == 0 && !bist_busy, "BIST started while enabled");
    spi_write(7'h01, 32'h0000_0000);
    spi_write(7'h02, 32'h0000_0008);
    datapath_idle = 1'b0;
    spi_write(7'h01, 32'h0000_0008);
    expect_read(7'h02, 32'h0000_0008, "refused with a sweep in flight");
    check(bist_start_pulses == 0 && !bist_busy, "BIST started with a sweep in flight");
    spi_write(7'h02, 32'h0000_0008);
    datapath_idle = 1'b1;

    // BIST with every macro good
    spi_write(7'h03, 32'h0000_0004);
    $display("[%0t] BIST, all macros good", $time);
    run_bist(7'h00, "BIST pass");

    // a second start during a run is refused, and functional requests stay off the macro
    $display("[%0t] BIST with functional requests and a second start", $time);
    start_bist("BIST with traffic");
    spi_write(7'h01, 32'h0000_0008);
    expect_read(7'h02, 32'h0000_000A, "second start while busy");
    check(bist_start_pulses == 2, "second BIST start accepted while busy");
    spi_write(7'h02, 32'h0000_0008);
    high_count = 0;
    repeat (3000) begin
      @(negedge clk);
      func_men[1] = 1'b1;
      func_wen[1] = 1'($urandom());
      func_addr[1] = 10'($urandom());
      func_din[1] = {$urandom(), $urandom()};
      @(posedge clk);
      if (u_sweep1.u_macro.A_MEN) begin
        high_count++;
      end
    end
    @(negedge clk);
    func_men[1] = 1'b0;
    func_wen[1] = 1'b0;
    check(high_count == 0, $sformatf("A_MEN high %0d times during BIST", high_count));
    check(bist_busy == 1'b1, "BIST ended before the traffic test");
    finish_bist(7'h00, "BIST with traffic");

    // stuck-at faults, one macro at a time
    $display("[%0t] BIST, map_hi bit 45 of word 123 stuck at 1", $time);
    fault_macro = 5;
    fault_word = 123;
    fault_bit = 45;
    fault_value = 1'b1;
    run_bist(7'b010_0000, "BIST map_hi fault");

    $display("[%0t] BIST, sweep0 bit 63 of word 1023 stuck at 0", $time);
    fault_macro = 0;
    fault_word = 1023;
    fault_bit = 63;
    fault_value = 1'b0;
    run_bist(7'b000_0001, "BIST sweep0 fault");

    $display("[%0t] BIST, fringe1 bit 0 of word 0 stuck at 1", $time);
    fault_macro = 3;
    fault_word = 0;
    fault_bit = 0;
    fault_value = 1'b1;
    run_bist(7'b000_1000, "BIST fringe1 fault");

    $display("[%0t] BIST, result RAM bit 17 of word 255 stuck at 0", $time);
    fault_macro = 6;
    fault_word = 255;
    fault_bit = 17;
    fault_value = 1'b0;
    run_bist(7'b100_0000, "BIST result fault");

    // only the final read of the run can see this one
    $display("[%0t] BIST, sweep1 word 1023 flipped during the last element", $time);
    fault_macro = -1;
    fork
      run_bist(7'b000_0010, "BIST last read");
      begin
        wait (u_bist_controller.element_q == 3'd5 && u_bist_controller.checker_q == 1'b1);
        @(negedge clk);
        u_sweep1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[1023][0] = !u_sweep1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[1023][0];
      end
    join

    $display("[%0t] BIST, fault removed", $time);
    run_bist(7'h00, "BIST pass again");
    $display("FIGURE bist_cycles %0d", bist_done_cycle - bist_start_cycle);

    // functional port works again after BIST
    $display("[%0t] functional access after BIST", $time);
    for (int m = 0; m < MACROS; m++) begin
      written[0] = {$urandom(), $urandom()} & width_mask(m);
      macro_write(m, 10'd5, written[0]);
      macro_read(m, 10'd5, word);
      check(word == written[0], $sformatf("macro %0d after BIST read 0x%016h", m, word));
    end

    // registers survived everything
    $display("[%0t] configuration registers unchanged", $time);
    foreach (config_addrs[i]) begin
      if (config_addrs[i] != 7'h03) begin
        expect_read(config_addrs[i], shadow[config_addrs[i]], "final read");
      end
    end

    // a frame during chip reset is ignored
    $display("[%0t] frame during chip reset", $time);
    rst_n = 1'b0;
    spi_write(7'h07, 32'h0000_00FF);
    rst_n = 1'b1;
    wait_clocks(4);
    expect_read(7'h07, 32'h0, "write during chip reset");

    // test mode: clocks from clk, every reset follows rst_n
    $display("[%0t] test mode", $time);
    spi_write(7'h01, 32'h0000_0004);
    wait_clocks(4);
    check(!rst_adc_n, "ADC-side reset not applied");
    test_mode = 1'b1;
    #1;
    check(rst_adc_n && rst_fifo_rd_n && rst_dp_n && rst_chip_n_clk, "resets do not follow rst_n in test mode");
    check(adc_clk == clk && sclk == clk, "clock roots not on clk in test mode");
    rst_n = 1'b0;
    #1;
    check(!rst_adc_n && !rst_fifo_rd_n && !rst_dp_n && !rst_chip_n_clk, "resets do not follow rst_n in test mode");
    wait_clocks(4);
    test_mode = 1'b0;
    wait_clocks(20);
    rst_n = 1'b1;
    wait_clocks(4);
    expect_read(7'h01, 32'h0, "CTRL after chip reset");

    $display("ctl_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("ctl_tb: PASS");
    end else begin
      $display("ctl_tb: FAIL");
    end
    $finish;
  end

  // time-out
  initial begin
    #20ms;
    $display("ctl_tb: FAIL (time-out)");
    $finish;
  end

endmodule
