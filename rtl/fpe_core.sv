// Peak engine core

module fpe_core #(
  parameter int FIT_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adc_dco,
  input  logic [13:0] adc_data,
  input  logic        adc_frame,
  input  logic        sweep_trig,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic [7:0]  res_data,
  output logic        res_valid,
  output logic        res_clk,
  output logic        spi_miso,
  output logic        irq
);

  localparam int SWEEP_CLIENTS = FIT_LANES + 1;
  localparam int MAP_CLIENTS = FIT_LANES + 1;

  // clocks and resets
  logic clk_core;
  logic adc_clk;
  logic sclk;
  logic rst_chip_n;
  logic rst_dp_n;
  logic rst_adc_n;
  logic rst_fifo_rd_n;

  // register file
  logic              spi_wr_toggle;
  logic [6:0]        spi_wr_addr;
  logic [31:0]       spi_wr_data;
  logic              spi_rd_toggle;
  logic [6:0]        spi_rd_addr;
  logic [31:0]       spi_rd_data;
  logic              enable;
  logic              dp_reset_req;
  logic              adc_reset_req;
  logic              bist_start;
  logic [7:0]        fit_mode;
  logic [3:0]        base_shift;
  logic [3:0]        etalon_shift;
  logic [23:0]       expect_counts;
  logic [27:0]       nu_start;
  logic [19:0]       nu_step;
  logic [15:0]       match_window;
  logic [13:0]       etalon_hyst;
  logic [8*14-1:0]   thresh;
  logic [16*32-1:0]  gas_line;
  logic              datapath_idle;
  logic              enable_active;

  // sample path
  logic        adc_wr_valid;
  logic [15:0] adc_wr_word;
  logic        fifo_rd_valid;
  logic [15:0] fifo_rd_word;
  logic        fifo_overflow;
  logic        fe_enable;
  logic        et_valid;
  logic [13:0] et_sample;
  logic [12:0] et_n;

  // sweep events
  logic        sweep_handoff;
  logic        sweep_drop;
  logic        sweep_start;
  logic        handoff_bank;
  logic        fe_done;
  logic [6:0]  seg_count;
  logic [23:0] fiber_counts;
  logic [4:0]  gas_count;
  logic        seg_dropped;
  logic        too_long;
  logic        ts_done;
  logic [9:0]  fringe_count;
  logic        fringe_overflow;

  // sweep control
  logic        proc_idle;
  logic        bank_r;
  logic        fringe_bank_r;
  logic        proc_start;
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

  // sweep buffer
  logic [1:0]  fe_bank_we;
  logic [9:0]  fe_bank_addr;
  logic [63:0] fe_bank_wdata;
  logic [SWEEP_CLIENTS-1:0]    sweep_req;
  logic [SWEEP_CLIENTS-1:0]    sweep_we;
  logic [SWEEP_CLIENTS*10-1:0] sweep_addr;
  logic [SWEEP_CLIENTS*64-1:0] sweep_wdata;
  logic [SWEEP_CLIENTS-1:0]    sweep_gnt;
  logic [SWEEP_CLIENTS-1:0]    sweep_rvalid;
  logic [63:0] sweep_rdata;
  logic        sweep_busy_fill;
  logic        sweep_men;
  logic        sweep_wen;
  logic [9:0]  sweep_mem_addr;
  logic [63:0] sweep_mem_din;
  logic [1:0]  sweep_bank_men;
  logic [1:0]  sweep_bank_wen;
  logic [19:0] sweep_bank_addr;
  logic [127:0] sweep_bank_din;
  logic [127:0] sweep_bank_rdata;

  // fringe table
  logic [1:0]  fr_we;
  logic [8:0]  fr_addr;
  logic [31:0] fr_wdata;
  logic        fringe_req;
  logic [8:0]  fringe_addr;
  logic        fringe_gnt;
  logic        fringe_rvalid;
  logic [31:0] fringe_rdata;
  logic        fringe_busy_fill;
  logic        fringe_men;
  logic        fringe_wen;
  logic [8:0]  fringe_mem_addr;
  logic [31:0] fringe_mem_din;
  logic [1:0]  fringe_bank_men;
  logic [1:0]  fringe_bank_wen;
  logic [17:0] fringe_bank_addr;
  logic [63:0] fringe_bank_din;
  logic [63:0] fringe_bank_rdata;

  // map
  logic [MAP_CLIENTS-1:0]     map_req;
  logic [MAP_CLIENTS-1:0]     map_we;
  logic [MAP_CLIENTS*9-1:0]   map_addr;
  logic [MAP_CLIENTS*128-1:0] map_wdata;
  logic [MAP_CLIENTS-1:0]     map_gnt;
  logic [MAP_CLIENTS-1:0]     map_rvalid;
  logic         map_men;
  logic         map_wen;
  logic [8:0]   map_mem_addr;
  logic [127:0] map_mem_din;
  logic [127:0] map_rdata;
  logic         map_done;
  logic [9:0]   map_intervals;
  logic         unanchored;
  logic         map_busy;

  // dispatcher and lanes
  logic [FIT_LANES-1:0]    job_valid;
  logic [FIT_LANES-1:0]    job_ready;
  logic [1:0]              job_kind;
  logic [6:0]              job_seg;
  logic [63:0]             job_header;
  logic [FIT_LANES-1:0]    wb_valid;
  logic [FIT_LANES*7-1:0]  wb_seg;
  logic [FIT_LANES-1:0]    lane_busy;
  logic [FIT_LANES-1:0]    lane_res_valid;
  logic [FIT_LANES-1:0]    lane_res_ready;
  logic [FIT_LANES*64-1:0] lane_res_word;
  logic [FIT_LANES-1:0]    lane_dip_valid;
  logic [FIT_LANES-1:0]    lane_dip_ready;
  logic [FIT_LANES*23-1:0] lane_dip_pos;
  logic        gas_fits_done;
  logic [4:0]  dispatch_gas_count;
  logic [6:0]  dispatch_result_count;
  logic        all_results_done;
  logic        dispatch_busy;
  logic        dispatch_offering;
  logic        dip_valid;
  logic        dip_ready;
  logic [22:0] dip_pos;

  // results and frames
  logic        result_valid;
  logic        result_ready;
  logic [63:0] result_word;
  logic        fifo_out_valid;
  logic        fifo_out_ready;
  logic [63:0] fifo_out_word;
  logic        result_empty;
  logic [8:0]  result_count;
  logic        result_men;
  logic        result_wen;
  logic [7:0]  result_addr;
  logic [63:0] result_din;
  logic [63:0] result_rdata;
  logic [7:0]  framer_data;
  logic        framer_valid;
  logic        frame_done;
  logic        framer_busy;
  logic [7:0]  res_data_q;
  logic        res_valid_q;
  (* keep *)
  logic [7:0]  scan_out;

  // BIST
  logic        bist_busy;
  logic        bist_running;
  logic        bist_done;
  logic [6:0]  bist_pass;
  logic [6:0]  bist_fail;
  logic        cmd_valid;
  logic        cmd_write;
  logic [9:0]  cmd_addr;
  logic        cmd_data_one;
  logic        cmd_checker;
  logic        bist_en_req;
  logic [6:0]  collar_fail;
  logic [6:0]  bist_en;
  logic [6:0]  bist_men;
  logic [6:0]  bist_wen;
  logic [6:0]  clock_open;
  logic [9:0]  bist_addr_sweep0;
  logic [9:0]  bist_addr_sweep1;
  logic [8:0]  bist_addr_fringe0;
  logic [8:0]  bist_addr_fringe1;
  logic [8:0]  bist_addr_map_lo;
  logic [8:0]  bist_addr_map_hi;
  logic [7:0]  bist_addr_result;
  logic [63:0] bist_din_sweep0;
  logic [63:0] bist_din_sweep1;
  logic [31:0] bist_din_fringe0;
  logic [31:0] bist_din_fringe1;
  logic [63:0] bist_din_map_lo;
  logic [63:0] bist_din_map_hi;
  logic [63:0] bist_din_result;

  // unit gates
  logic        dispatch_clk;
  logic        map_clk;
  logic        output_clk;
  logic        bist_clk;
  logic        dispatch_active;
  logic        map_active;
  logic        output_active;
  logic        bist_active;
  logic        dispatch_active_q;
  logic        map_active_q;
  logic        output_active_q;
  logic        bist_active_q;
  logic [1:0]  dp_gate_open_q;
  logic [1:0]  chip_gate_open_q;
  logic        dispatch_enable;
  logic        map_enable;
  logic        output_enable;
  logic        bist_enable;

  // clocks and resets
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
    .rst_chip_n_clk(rst_chip_n),
    .rst_dp_n      (rst_dp_n),
    .rst_adc_n     (rst_adc_n),
    .rst_fifo_rd_n (rst_fifo_rd_n)
  );

  // host interface
  spi_slave u_spi_slave (
    .spi_sclk (sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .rst_n    (rst_chip_n),
    .wr_toggle(spi_wr_toggle),
    .wr_addr  (spi_wr_addr),
    .wr_data  (spi_wr_data),
    .rd_toggle(spi_rd_toggle),
    .rd_addr  (spi_rd_addr),
    .rd_data  (spi_rd_data)
  );

  // BIST may start only with every datapath unit at rest
  assign datapath_idle = !sweep_busy && !dispatch_busy && (lane_busy == '0) && !map_busy && result_empty && !framer_busy;
  assign enable_active = enable && !bist_busy;

  reg_file u_reg_file (
    .clk            (clk_core),
    .rst_n          (rst_chip_n),
    .scan_en        (scan_en),
    .wr_toggle      (spi_wr_toggle),
    .wr_addr        (spi_wr_addr),
    .wr_data        (spi_wr_data),
    .rd_toggle      (spi_rd_toggle),
    .rd_addr        (spi_rd_addr),
    .rd_data        (spi_rd_data),
    .sweep_busy     (sweep_busy),
    .datapath_idle  (datapath_idle),
    .enable_active  (enable_active),
    .unanchored     (last_unanchored),
    .count_mismatch (last_mismatch),
    .overrun        (sweep_drop),
    .fifo_overflow  (fifo_error),
    .segment_drop   (seg_dropped),
    .fringe_overflow(fringe_overflow),
    .frame_sent     (frame_done),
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
    .expect_count   (expect_counts),
    .nu_start       (nu_start),
    .nu_step        (nu_step),
    .match_window   (match_window),
    .etalon_hyst    (etalon_hyst),
    .thresh         (thresh),
    .gas_line       (gas_line),
    .irq            (irq)
  );

  // sample capture and clock crossing
  adc_capture u_adc_capture (
    .adc_dco   (adc_clk),
    .adc_rst_n (rst_adc_n),
    .adc_data  (adc_data),
    .adc_frame (adc_frame),
    .sweep_trig(sweep_trig),
    .wr_valid  (adc_wr_valid),
    .wr_word   (adc_wr_word)
  );

  cdc_fifo #(
    .DEPTH(32),
    .WIDTH(16)
  ) u_cdc_fifo (
    .wr_clk  (adc_clk),
    .wr_rst_n(rst_adc_n),
    .scan_en (scan_en),
    .wr_valid(adc_wr_valid),
    .wr_word (adc_wr_word),
    .rd_clk  (clk_core),
    .rd_rst_n(rst_fifo_rd_n),
    .rd_valid(fifo_rd_valid),
    .rd_word (fifo_rd_word),
    .overflow(fifo_overflow)
  );

  // segmentation and fringe timing
  // An ADC-side reset drops the front end's enable, so the sweep in capture is
  // abandoned and the next marker only starts a sweep.
  assign fe_enable = enable && !bist_busy && rst_fifo_rd_n;

  front_end u_front_end (
    .clk          (clk_core),
    .rst_n        (rst_dp_n),
    .scan_en      (scan_en),
    .in_valid     (fifo_rd_valid),
    .in_word      (fifo_rd_word),
    .enable       (fe_enable),
    .proc_idle    (proc_idle),
    .thresh       (thresh),
    .base_shift   (base_shift),
    .bank_we      (fe_bank_we),
    .bank_addr    (fe_bank_addr),
    .bank_wdata   (fe_bank_wdata),
    .et_valid     (et_valid),
    .et_sample    (et_sample),
    .et_n         (et_n),
    .sweep_handoff(sweep_handoff),
    .sweep_drop   (sweep_drop),
    .sweep_start  (sweep_start),
    .handoff_bank (handoff_bank),
    .fe_done      (fe_done),
    .seg_count    (seg_count),
    .fiber_counts (fiber_counts),
    .gas_count    (gas_count),
    .seg_dropped  (seg_dropped),
    .too_long     (too_long)
  );

  fringe_timestamper u_timestamper (
    .clk          (clk_core),
    .rst_n        (rst_dp_n),
    .et_valid     (et_valid),
    .et_sample    (et_sample),
    .et_n         (et_n),
    .sweep_handoff(sweep_handoff),
    .sweep_drop   (sweep_drop),
    .sweep_start  (sweep_start),
    .etalon_hyst  (etalon_hyst),
    .base_shift   (etalon_shift),
    .fr_we        (fr_we),
    .fr_addr      (fr_addr),
    .fr_wdata     (fr_wdata),
    .ts_done      (ts_done),
    .fringe_count (fringe_count),
    .overflow     (fringe_overflow)
  );

  // sweep hand-off and processing order
  sweep_ctrl u_sweep_ctrl (
    .clk               (clk_core),
    .rst_n             (rst_dp_n),
    .expect_counts     (expect_counts),
    .sweep_handoff     (sweep_handoff),
    .sweep_drop        (sweep_drop),
    .sweep_start       (sweep_start),
    .handoff_bank      (handoff_bank),
    .fe_done           (fe_done),
    .seg_count         (seg_count),
    .fiber_counts      (fiber_counts),
    .gas_count         (gas_count),
    .seg_dropped       (seg_dropped),
    .ts_done           (ts_done),
    .fringe_count      (fringe_count),
    .fringe_overflow   (fringe_overflow),
    .fifo_overflow     (fifo_overflow),
    .frame_done        (frame_done),
    .map_done          (map_done),
    .unanchored        (unanchored),
    .proc_idle         (proc_idle),
    .bank_r            (bank_r),
    .fringe_bank_r     (fringe_bank_r),
    .start             (proc_start),
    .start_seg_count   (start_seg_count),
    .start_fringe_count(start_fringe_count),
    .start_gas_count   (start_gas_count),
    .start_result_count(start_result_count),
    .sweep_flags       (sweep_flags),
    .count_mismatch    (count_mismatch),
    .sweep_number      (sweep_number),
    .sweep_busy        (sweep_busy),
    .last_unanchored   (last_unanchored),
    .last_mismatch     (last_mismatch),
    .fifo_error        (fifo_error),
    .sweep_dropped     (sweep_dropped)
  );

  // sweep buffer: client 0 is the dispatcher, client 1 + i is lane i
  mem_arb #(
    .CLIENTS  (SWEEP_CLIENTS),
    .ADDR_BITS(10),
    .DATA_BITS(64)
  ) u_sweep_arb (
    .clk     (clk_core),
    .rst_n   (rst_dp_n),
    .hold    (sweep_busy_fill || bist_busy),
    .req     (sweep_req),
    .we      (sweep_we),
    .addr    (sweep_addr),
    .wdata   (sweep_wdata),
    .gnt     (sweep_gnt),
    .rvalid  (sweep_rvalid),
    .mem_men (sweep_men),
    .mem_wen (sweep_wen),
    .mem_addr(sweep_mem_addr),
    .mem_din (sweep_mem_din)
  );

  int_bank_mux #(
    .ADDR_BITS(10),
    .DATA_BITS(64)
  ) u_sweep_mux (
    .clk       (clk_core),
    .rst_n     (rst_dp_n),
    .read_bank (bank_r),
    .fill_we   (fe_bank_we),
    .fill_addr (fe_bank_addr),
    .fill_wdata(fe_bank_wdata),
    .read_men  (sweep_men),
    .read_wen  (sweep_wen),
    .read_addr (sweep_mem_addr),
    .read_din  (sweep_mem_din),
    .read_rdata(sweep_rdata),
    .read_busy (sweep_busy_fill),
    .bank_men  (sweep_bank_men),
    .bank_wen  (sweep_bank_wen),
    .bank_addr (sweep_bank_addr),
    .bank_din  (sweep_bank_din),
    .bank_rdata(sweep_bank_rdata)
  );

  // fringe table: the map builder is the only reader
  mem_arb #(
    .CLIENTS  (1),
    .ADDR_BITS(9),
    .DATA_BITS(32)
  ) u_fringe_arb (
    .clk     (clk_core),
    .rst_n   (rst_dp_n),
    .hold    (fringe_busy_fill || bist_busy),
    .req     (fringe_req),
    .we      (1'b0),
    .addr    (fringe_addr),
    .wdata   (32'd0),
    .gnt     (fringe_gnt),
    .rvalid  (fringe_rvalid),
    .mem_men (fringe_men),
    .mem_wen (fringe_wen),
    .mem_addr(fringe_mem_addr),
    .mem_din (fringe_mem_din)
  );

  int_bank_mux #(
    .ADDR_BITS(9),
    .DATA_BITS(32)
  ) u_fringe_mux (
    .clk       (clk_core),
    .rst_n     (rst_dp_n),
    .read_bank (fringe_bank_r),
    .fill_we   (fr_we),
    .fill_addr (fr_addr),
    .fill_wdata(fr_wdata),
    .read_men  (fringe_men),
    .read_wen  (fringe_wen),
    .read_addr (fringe_mem_addr),
    .read_din  (fringe_mem_din),
    .read_rdata(fringe_rdata),
    .read_busy (fringe_busy_fill),
    .bank_men  (fringe_bank_men),
    .bank_wen  (fringe_bank_wen),
    .bank_addr (fringe_bank_addr),
    .bank_din  (fringe_bank_din),
    .bank_rdata(fringe_bank_rdata)
  );

  // map: client 0 is the map builder, client 1 + i is lane i
  mem_arb #(
    .CLIENTS  (MAP_CLIENTS),
    .ADDR_BITS(9),
    .DATA_BITS(128)
  ) u_map_arb (
    .clk     (clk_core),
    .rst_n   (rst_dp_n),
    .hold    (bist_busy),
    .req     (map_req),
    .we      (map_we),
    .addr    (map_addr),
    .wdata   (map_wdata),
    .gnt     (map_gnt),
    .rvalid  (map_rvalid),
    .mem_men (map_men),
    .mem_wen (map_wen),
    .mem_addr(map_mem_addr),
    .mem_din (map_mem_din)
  );

  // unit gates
  // Each enable is the unit's activity, held one more cycle, or the two cycles of the reset
  // stretch. The extra cycle lets a pulse that is set on the return to idle fall again.
  assign dispatch_active = sweep_busy || dispatch_busy || dip_valid || result_valid;
  assign map_active = proc_start || map_busy;
  assign output_active = proc_start || framer_busy || framer_valid || frame_done || !result_empty || result_valid;
  assign bist_active = bist_start || bist_running || cmd_valid;

  always_ff @(posedge clk_core or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      dp_gate_open_q <= 2'b11;
      dispatch_active_q <= 1'b0;
      map_active_q <= 1'b0;
      output_active_q <= 1'b0;
    end else begin
      dp_gate_open_q <= {dp_gate_open_q[0], 1'b0};
      dispatch_active_q <= dispatch_active;
      map_active_q <= map_active;
      output_active_q <= output_active;
    end
  end

  always_ff @(posedge clk_core or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      chip_gate_open_q <= 2'b11;
      bist_active_q <= 1'b0;
    end else begin
      chip_gate_open_q <= {chip_gate_open_q[0], 1'b0};
      bist_active_q <= bist_active;
    end
  end

  assign dispatch_enable = dispatch_active || dispatch_active_q || dp_gate_open_q[1];
  assign map_enable = map_active || map_active_q || dp_gate_open_q[1];
  assign output_enable = output_active || output_active_q || dp_gate_open_q[1];
  assign bist_enable = bist_active || bist_active_q || chip_gate_open_q[1];

  clock_gate u_cg_dispatch (
    .clk_in     (clk_core),
    .enable     (dispatch_enable),
    .test_enable(scan_en),
    .clk_out    (dispatch_clk)
  );

  clock_gate u_cg_map (
    .clk_in     (clk_core),
    .enable     (map_enable),
    .test_enable(scan_en),
    .clk_out    (map_clk)
  );

  clock_gate u_cg_output (
    .clk_in     (clk_core),
    .enable     (output_enable),
    .test_enable(scan_en),
    .clk_out    (output_clk)
  );

  clock_gate u_cg_bist (
    .clk_in     (clk_core),
    .enable     (bist_enable),
    .test_enable(scan_en),
    .clk_out    (bist_clk)
  );

`ifndef SYNTHESIS
  // A closed gate must see no request, write or valid that its unit has to take, and its
  // unit must hold no output valid, done or pulse. A gate counts as closed when neither its
  // enable nor scan_en is set. Judge only after a reset has acted and outside test mode.
  bit   gates_reset_acted = 1'b0;
  logic dispatch_closed;
  logic map_closed;
  logic output_closed;
  logic bist_closed;

  assign dispatch_closed = !dispatch_enable && !scan_en;
  assign map_closed = !map_enable && !scan_en;
  assign output_closed = !output_enable && !scan_en;
  assign bist_closed = !bist_enable && !scan_en;

  always @(posedge clk_core or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      gates_reset_acted <= 1'b1;
    end else if (gates_reset_acted && !test_mode) begin
      dispatch_gate_output: assert (!(dispatch_closed && (job_valid != '0 || sweep_req[0] || dip_valid || result_valid)));
      dispatch_gate_input: assert (!(dispatch_closed && (proc_start || wb_valid != '0 || lane_dip_valid != '0
                                     || lane_res_valid != '0 || sweep_gnt[0] || sweep_rvalid[0])));
      map_gate_output: assert (!(map_closed && (fringe_req || map_req[0] || dip_ready)));
      map_gate_input: assert (!(map_closed && (proc_start || dip_valid || fringe_gnt || fringe_rvalid || map_gnt[0]
                                || map_rvalid[0])));
      output_gate_output: assert (!(output_closed && (framer_valid || frame_done || result_men)));
      output_gate_input: assert (!(output_closed && (proc_start || result_valid)));
      bist_gate_output: assert (!(bist_closed && (cmd_valid || bist_busy || bist_men != '0)));
      bist_gate_input: assert (!(bist_closed && bist_start));
    end
  end
`endif

  // map builder
  map_builder u_map_builder (
    .clk          (map_clk),
    .rst_n        (rst_dp_n),
    .start        (proc_start),
    .fringe_count (start_fringe_count),
    .gas_count    (start_gas_count),
    .nu_start     (nu_start),
    .nu_step      (nu_step),
    .match_window (match_window),
    .gas_line     (gas_line),
    .fr_req       (fringe_req),
    .fr_addr      (fringe_addr),
    .fr_gnt       (fringe_gnt),
    .fr_rvalid    (fringe_rvalid),
    .fr_rdata     (fringe_rdata),
    .dip_valid    (dip_valid),
    .dip_ready    (dip_ready),
    .dip_pos      (dip_pos),
    .map_req      (map_req[0]),
    .map_we       (map_we[0]),
    .map_addr     (map_addr[8:0]),
    .map_wdata    (map_wdata[127:0]),
    .map_gnt      (map_gnt[0]),
    .map_done     (map_done),
    .map_intervals(map_intervals),
    .unanchored   (unanchored),
    .busy         (map_busy)
  );

  // fit dispatcher
  fit_dispatch #(
    .FIT_LANES(FIT_LANES)
  ) u_fit_dispatch (
    .clk             (dispatch_clk),
    .rst_n           (rst_dp_n),
    .start           (proc_start),
    .seg_count       (start_seg_count),
    .map_done        (map_done),
    .bank_req        (sweep_req[0]),
    .bank_we         (sweep_we[0]),
    .bank_addr       (sweep_addr[9:0]),
    .bank_wdata      (sweep_wdata[63:0]),
    .bank_gnt        (sweep_gnt[0]),
    .bank_rvalid     (sweep_rvalid[0]),
    .bank_rdata      (sweep_rdata),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_kind        (job_kind),
    .job_seg         (job_seg),
    .job_header      (job_header),
    .wb_valid        (wb_valid),
    .wb_seg          (wb_seg),
    .res_valid       (lane_res_valid),
    .res_ready       (lane_res_ready),
    .gas_fits_done   (gas_fits_done),
    .gas_count       (dispatch_gas_count),
    .result_count    (dispatch_result_count),
    .all_results_done(all_results_done),
    .offering        (dispatch_offering),
    .busy            (dispatch_busy)
  );

  // fit lanes
  for (genvar lane = 0; lane < FIT_LANES; lane++) begin : g_lane
    logic lane_active;
    logic lane_active_q;
    logic lane_enable;
    logic lane_clk;

    // the dispatcher's offer wakes the lane
    assign lane_active = lane_busy[lane] || wb_valid[lane] || dispatch_offering;

    always_ff @(posedge clk_core or negedge rst_dp_n) begin
      if (!rst_dp_n) begin
        lane_active_q <= 1'b0;
      end else begin
        lane_active_q <= lane_active;
      end
    end

    assign lane_enable = lane_active || lane_active_q || dp_gate_open_q[1];

    clock_gate u_cg_lane (
      .clk_in     (clk_core),
      .enable     (lane_enable),
      .test_enable(scan_en),
      .clk_out    (lane_clk)
    );

`ifndef SYNTHESIS
    logic lane_closed;

    assign lane_closed = !lane_enable && !scan_en;

    always @(posedge clk_core) begin
      if (gates_reset_acted && rst_chip_n && !test_mode) begin
        lane_gate_output: assert (!(lane_closed && (wb_valid[lane] || lane_dip_valid[lane] || lane_res_valid[lane]
                                    || sweep_req[lane+1] || map_req[lane+1])));
        lane_gate_input: assert (!(lane_closed && (job_valid[lane] || sweep_gnt[lane+1] || sweep_rvalid[lane+1]
                                   || map_gnt[lane+1] || map_rvalid[lane+1])));
      end
    end
`endif

    fit_lane #(
      .LANE_ID(lane)
    ) u_fit_lane (
      .clk           (lane_clk),
      .rst_n         (rst_dp_n),
      .job_valid     (job_valid[lane]),
      .job_ready     (job_ready[lane]),
      .job_kind      (job_kind),
      .job_seg       (job_seg),
      .job_header    (job_header),
      .bank_req      (sweep_req[lane+1]),
      .bank_we       (sweep_we[lane+1]),
      .bank_addr     (sweep_addr[(lane+1)*10 +: 10]),
      .bank_wdata    (sweep_wdata[(lane+1)*64 +: 64]),
      .bank_gnt      (sweep_gnt[lane+1]),
      .bank_rvalid   (sweep_rvalid[lane+1]),
      .bank_rdata    (sweep_rdata),
      .map_req       (map_req[lane+1]),
      .map_addr      (map_addr[(lane+1)*9 +: 9]),
      .map_gnt       (map_gnt[lane+1]),
      .map_rvalid    (map_rvalid[lane+1]),
      .map_rdata     (map_rdata),
      .map_done      (map_done),
      .map_intervals (map_intervals),
      .unanchored    (unanchored),
      .fit_mode      (fit_mode),
      .count_mismatch(count_mismatch),
      .sweep_number  (sweep_number[5:0]),
      .dip_valid     (lane_dip_valid[lane]),
      .dip_ready     (lane_dip_ready[lane]),
      .dip_pos       (lane_dip_pos[lane*23 +: 23]),
      .res_valid     (lane_res_valid[lane]),
      .res_ready     (lane_res_ready[lane]),
      .res_word      (lane_res_word[lane*64 +: 64]),
      .wb_valid      (wb_valid[lane]),
      .wb_seg        (wb_seg[lane*7 +: 7]),
      .busy          (lane_busy[lane])
    );

    assign map_we[lane+1] = 1'b0;
    assign map_wdata[(lane+1)*128 +: 128] = '0;
  end

  // merge lane outputs
  int_stream_merge #(
    .INPUTS(FIT_LANES),
    .WIDTH (23)
  ) u_dip_merge (
    .clk      (dispatch_clk),
    .rst_n    (rst_dp_n),
    .in_valid (lane_dip_valid),
    .in_data  (lane_dip_pos),
    .in_ready (lane_dip_ready),
    .out_valid(dip_valid),
    .out_data (dip_pos),
    .out_ready(dip_ready)
  );

  int_stream_merge #(
    .INPUTS(FIT_LANES),
    .WIDTH (64)
  ) u_result_merge (
    .clk      (dispatch_clk),
    .rst_n    (rst_dp_n),
    .in_valid (lane_res_valid),
    .in_data  (lane_res_word),
    .in_ready (lane_res_ready),
    .out_valid(result_valid),
    .out_data (result_word),
    .out_ready(result_ready)
  );

  // result FIFO and framer
  result_fifo u_result_fifo (
    .clk      (output_clk),
    .rst_n    (rst_dp_n),
    .wr_valid (result_valid),
    .wr_word  (result_word),
    .wr_ready (result_ready),
    .rd_ready (fifo_out_ready),
    .rd_valid (fifo_out_valid),
    .rd_word  (fifo_out_word),
    .empty    (result_empty),
    .count    (result_count),
    .ram_men  (result_men),
    .ram_wen  (result_wen),
    .ram_addr (result_addr),
    .ram_din  (result_din),
    .ram_rdata(result_rdata)
  );

  output_framer u_output_framer (
    .clk         (output_clk),
    .rst_n       (rst_dp_n),
    .start       (proc_start),
    .sweep_number(sweep_number),
    .result_count(start_result_count),
    .sweep_flags (sweep_flags),
    .map_done    (map_done),
    .unanchored  (unanchored),
    .rd_valid    (fifo_out_valid),
    .rd_word     (fifo_out_word),
    .rd_ready    (fifo_out_ready),
    .res_data    (framer_data),
    .res_valid   (framer_valid),
    .frame_done  (frame_done),
    .busy        (framer_busy)
  );

  // pad output registers
  always_ff @(posedge clk_core or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      res_data_q <= '0;
      res_valid_q <= 1'b0;
    end else begin
      res_data_q <= framer_data;
      res_valid_q <= framer_valid;
    end
  end

  // Scan chain outputs share the result pads in test mode. The placeholder stays tied low
  // here and is rewired by the scan insertion step. res_valid passes through the same cell
  // so that all nine outputs keep one path structure for the forwarded-clock window.
  assign scan_out = '0;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_res_data
    int_out_mux u_res_data_mux (
      .functional(res_data_q[bit_index]),
      .scan      (scan_out[bit_index]),
      .test_mode (test_mode),
      .pad       (res_data[bit_index])
    );
  end

  int_out_mux u_res_valid_mux (
    .functional(res_valid_q),
    .scan      (1'b0),
    .test_mode (test_mode),
    .pad       (res_valid)
  );

  // forwarded clock
  clk_fwd_buf u_res_clk_buf (
    .clk_in (clk_core),
    .clk_out(res_clk)
  );

  // memory BIST
  bist_controller u_bist_controller (
    .clk         (bist_clk),
    .rst_n       (rst_chip_n),
    .start       (bist_start),
    .busy        (bist_busy),
    .running     (bist_running),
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

  bist_collar #(
    .ADDR_BITS(10),
    .DATA_BITS(64)
  ) u_collar_sweep0 (
    .clk         (clk_core),
    .gated_clk   (bist_clk),
    .rst_n       (rst_chip_n),
    .start       (bist_start),
    .bist_en_req (bist_en_req),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_data_one(cmd_data_one),
    .cmd_checker (cmd_checker),
    .rdata       (sweep_bank_rdata[63:0]),
    .bist_en     (bist_en[0]),
    .bist_men    (bist_men[0]),
    .bist_wen    (bist_wen[0]),
    .bist_addr   (bist_addr_sweep0),
    .bist_din    (bist_din_sweep0),
    .clock_open  (clock_open[0]),
    .fail        (collar_fail[0])
  );

  bist_collar #(
    .ADDR_BITS(10),
    .DATA_BITS(64)
  ) u_collar_sweep1 (
    .clk         (clk_core),
    .gated_clk   (bist_clk),
    .rst_n       (rst_chip_n),
    .start       (bist_start),
    .bist_en_req (bist_en_req),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_data_one(cmd_data_one),
    .cmd_checker (cmd_checker),
    .rdata       (sweep_bank_rdata[127:64]),
    .bist_en     (bist_en[1]),
    .bist_men    (bist_men[1]),
    .bist_wen    (bist_wen[1]),
    .bist_addr   (bist_addr_sweep1),
    .bist_din    (bist_din_sweep1),
    .clock_open  (clock_open[1]),
    .fail        (collar_fail[1])
  );

  bist_collar #(
    .ADDR_BITS(9),
    .DATA_BITS(32)
  ) u_collar_fringe0 (
    .clk         (clk_core),
    .gated_clk   (bist_clk),
    .rst_n       (rst_chip_n),
    .start       (bist_start),
    .bist_en_req (bist_en_req),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_data_one(cmd_data_one),
    .cmd_checker (cmd_checker),
    .rdata       (fringe_bank_rdata[31:0]),
    .bist_en     (bist_en[2]),
    .bist_men    (bist_men[2]),
    .bist_wen    (bist_wen[2]),
    .bist_addr   (bist_addr_fringe0),
    .bist_din    (bist_din_fringe0),
    .clock_open  (clock_open[2]),
    .fail        (collar_fail[2])
  );

  bist_collar #(
    .ADDR_BITS(9),
    .DATA_BITS(32)
  ) u_collar_fringe1 (
    .clk         (clk_core),
    .gated_clk   (bist_clk),
    .rst_n       (rst_chip_n),
    .start       (bist_start),
    .bist_en_req (bist_en_req),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_data_one(cmd_data_one),
    .cmd_checker (cmd_checker),
    .rdata       (fringe_bank_rdata[63:32]),
    .bist_en     (bist_en[3]),
    .bist_men    (bist_men[3]),
    .bist_wen    (bist_wen[3]),
    .bist_addr   (bist_addr_fringe1),
    .bist_din    (bist_din_fringe1),
    .clock_open  (clock_open[3]),
    .fail        (collar_fail[3])
  );

  bist_collar #(
    .ADDR_BITS(9),
    .DATA_BITS(64)
  ) u_collar_map_lo (
    .clk         (clk_core),
    .gated_clk   (bist_clk),
    .rst_n       (rst_chip_n),
    .start       (bist_start),
    .bist_en_req (bist_en_req),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_data_one(cmd_data_one),
    .cmd_checker (cmd_checker),
    .rdata       (map_rdata[63:0]),
    .bist_en     (bist_en[4]),
    .bist_men    (bist_men[4]),
    .bist_wen    (bist_wen[4]),
    .bist_addr   (bist_addr_map_lo),
    .bist_din    (bist_din_map_lo),
    .clock_open  (clock_open[4]),
    .fail        (collar_fail[4])
  );

  bist_collar #(
    .ADDR_BITS(9),
    .DATA_BITS(64)
  ) u_collar_map_hi (
    .clk         (clk_core),
    .gated_clk   (bist_clk),
    .rst_n       (rst_chip_n),
    .start       (bist_start),
    .bist_en_req (bist_en_req),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_data_one(cmd_data_one),
    .cmd_checker (cmd_checker),
    .rdata       (map_rdata[127:64]),
    .bist_en     (bist_en[5]),
    .bist_men    (bist_men[5]),
    .bist_wen    (bist_wen[5]),
    .bist_addr   (bist_addr_map_hi),
    .bist_din    (bist_din_map_hi),
    .clock_open  (clock_open[5]),
    .fail        (collar_fail[5])
  );

  bist_collar #(
    .ADDR_BITS(8),
    .DATA_BITS(64)
  ) u_collar_result (
    .clk         (clk_core),
    .gated_clk   (bist_clk),
    .rst_n       (rst_chip_n),
    .start       (bist_start),
    .bist_en_req (bist_en_req),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_data_one(cmd_data_one),
    .cmd_checker (cmd_checker),
    .rdata       (result_rdata),
    .bist_en     (bist_en[6]),
    .bist_men    (bist_men[6]),
    .bist_wen    (bist_wen[6]),
    .bist_addr   (bist_addr_result),
    .bist_din    (bist_din_result),
    .clock_open  (clock_open[6]),
    .fail        (collar_fail[6])
  );

  // memories
  sram_1024x64 u_sweep0 (
    .clk       (clk_core),
    .rst_n     (rst_chip_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .men       (sweep_bank_men[0]),
    .wen       (sweep_bank_wen[0]),
    .addr      (sweep_bank_addr[9:0]),
    .din       (sweep_bank_din[63:0]),
    .rdata     (sweep_bank_rdata[63:0]),
    .bist_en   (bist_en[0]),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen[0]),
    .bist_addr (bist_addr_sweep0),
    .bist_din  (bist_din_sweep0),
    .clock_open(clock_open[0])
  );

  sram_1024x64 u_sweep1 (
    .clk       (clk_core),
    .rst_n     (rst_chip_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .men       (sweep_bank_men[1]),
    .wen       (sweep_bank_wen[1]),
    .addr      (sweep_bank_addr[19:10]),
    .din       (sweep_bank_din[127:64]),
    .rdata     (sweep_bank_rdata[127:64]),
    .bist_en   (bist_en[1]),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen[1]),
    .bist_addr (bist_addr_sweep1),
    .bist_din  (bist_din_sweep1),
    .clock_open(clock_open[1])
  );

  sram_512x32 u_fringe0 (
    .clk       (clk_core),
    .rst_n     (rst_chip_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .men       (fringe_bank_men[0]),
    .wen       (fringe_bank_wen[0]),
    .addr      (fringe_bank_addr[8:0]),
    .din       (fringe_bank_din[31:0]),
    .rdata     (fringe_bank_rdata[31:0]),
    .bist_en   (bist_en[2]),
    .bist_men  (bist_men[2]),
    .bist_wen  (bist_wen[2]),
    .bist_addr (bist_addr_fringe0),
    .bist_din  (bist_din_fringe0),
    .clock_open(clock_open[2])
  );

  sram_512x32 u_fringe1 (
    .clk       (clk_core),
    .rst_n     (rst_chip_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .men       (fringe_bank_men[1]),
    .wen       (fringe_bank_wen[1]),
    .addr      (fringe_bank_addr[17:9]),
    .din       (fringe_bank_din[63:32]),
    .rdata     (fringe_bank_rdata[63:32]),
    .bist_en   (bist_en[3]),
    .bist_men  (bist_men[3]),
    .bist_wen  (bist_wen[3]),
    .bist_addr (bist_addr_fringe1),
    .bist_din  (bist_din_fringe1),
    .clock_open(clock_open[3])
  );

  sram_512x64 u_map_lo (
    .clk       (clk_core),
    .rst_n     (rst_chip_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .men       (map_men),
    .wen       (map_wen),
    .addr      (map_mem_addr),
    .din       (map_mem_din[63:0]),
    .rdata     (map_rdata[63:0]),
    .bist_en   (bist_en[4]),
    .bist_men  (bist_men[4]),
    .bist_wen  (bist_wen[4]),
    .bist_addr (bist_addr_map_lo),
    .bist_din  (bist_din_map_lo),
    .clock_open(clock_open[4])
  );

  sram_512x64 u_map_hi (
    .clk       (clk_core),
    .rst_n     (rst_chip_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .men       (map_men),
    .wen       (map_wen),
    .addr      (map_mem_addr),
    .din       (map_mem_din[127:64]),
    .rdata     (map_rdata[127:64]),
    .bist_en   (bist_en[5]),
    .bist_men  (bist_men[5]),
    .bist_wen  (bist_wen[5]),
    .bist_addr (bist_addr_map_hi),
    .bist_din  (bist_din_map_hi),
    .clock_open(clock_open[5])
  );

  sram_256x64 u_result_ram (
    .clk       (clk_core),
    .rst_n     (rst_chip_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .men       (result_men),
    .wen       (result_wen),
    .addr      (result_addr),
    .din       (result_din),
    .rdata     (result_rdata),
    .bist_en   (bist_en[6]),
    .bist_men  (bist_men[6]),
    .bist_wen  (bist_wen[6]),
    .bist_addr (bist_addr_result),
    .bist_din  (bist_din_result),
    .clock_open(clock_open[6])
  );

endmodule
