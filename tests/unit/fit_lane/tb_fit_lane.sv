// Fit lane and dispatcher testbench

`timescale 1ns / 1ps

module tb_fit_lane;

  localparam int LANES = 2;
  localparam int TIMEOUT = 400000;
  localparam int FIT_LIMIT = 100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // sweep and map state
  logic        start;
  logic [6:0]  seg_count;
  logic        map_done;
  logic [9:0]  map_intervals;
  logic        unanchored;
  logic [7:0]  fit_mode;
  logic [5:0]  count_mismatch;
  logic [5:0]  sweep_number;
  int          stall_percent;

  // dispatcher and lanes
  logic                 disp_req;
  logic                 disp_we;
  logic [9:0]           disp_addr;
  logic [63:0]          disp_wdata;
  logic [LANES-1:0]     job_valid;
  logic [LANES-1:0]     job_ready;
  logic [1:0]           job_kind;
  logic [6:0]           job_seg;
  logic [63:0]          job_header;
  logic [LANES-1:0]     wb_valid;
  logic [LANES*7-1:0]   wb_seg;
  logic [LANES-1:0]     res_valid;
  logic [LANES-1:0]     res_ready;
  logic [LANES*64-1:0]  res_word;
  logic [LANES-1:0]     dip_valid;
  logic [LANES-1:0]     dip_ready;
  logic [LANES*23-1:0]  dip_pos;
  logic [LANES-1:0]     lane_busy;
  logic                 gas_fits_done;
  logic [4:0]           gas_count;
  logic [6:0]           result_count;
  logic                 all_results_done;
  logic                 disp_busy;

  // memory ports
  logic [LANES:0]            bank_req;
  logic [LANES:0]            bank_we;
  logic [(LANES+1)*10-1:0]   bank_addr;
  logic [(LANES+1)*64-1:0]   bank_wdata;
  logic [LANES:0]            bank_gnt;
  logic [LANES:0]            bank_rvalid;
  logic [63:0]               bank_rdata;
  logic                      bank_hold;
  logic                      bank_men;
  logic                      bank_wen;
  logic [9:0]                bank_mem_addr;
  logic [63:0]               bank_din;
  logic [LANES-1:0]          map_req;
  logic [LANES*9-1:0]        map_addr;
  logic [LANES-1:0]          map_gnt;
  logic [LANES-1:0]          map_rvalid;
  logic [127:0]              map_rdata;
  logic                      map_hold;
  logic                      map_men;
  logic                      map_wen_unused;
  logic [8:0]                map_mem_addr;
  logic [127:0]              map_din_unused;

  logic [63:0]  bank_mem [1024];
  logic [127:0] map_mem [512];
  logic [9:0]   bank_read_addr_q;
  logic         bank_read_q;
  logic [8:0]   map_read_addr_q;
  logic         map_read_q;

  fit_dispatch #(
    .FIT_LANES(LANES)
  ) u_dispatch (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .seg_count       (seg_count),
    .map_done        (map_done),
    .bank_req        (disp_req),
    .bank_we         (disp_we),
    .bank_addr       (disp_addr),
    .bank_wdata      (disp_wdata),
    .bank_gnt        (bank_gnt[0]),
    .bank_rvalid     (bank_rvalid[0]),
    .bank_rdata      (bank_rdata),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_kind        (job_kind),
    .job_seg         (job_seg),
    .job_header      (job_header),
    .wb_valid        (wb_valid),
    .wb_seg          (wb_seg),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .gas_fits_done   (gas_fits_done),
    .gas_count       (gas_count),
    .result_count    (result_count),
    .all_results_done(all_results_done),
    .offering        (),
    .busy            (disp_busy)
  );

  assign bank_req[0] = disp_req;
  assign bank_we[0] = disp_we;
  assign bank_addr[9:0] = disp_addr;
  assign bank_wdata[63:0] = disp_wdata;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    fit_lane #(
      .LANE_ID(lane)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .job_valid     (job_valid[lane]),
      .job_ready     (job_ready[lane]),
      .job_kind      (job_kind),
      .job_seg       (job_seg),
      .job_header    (job_header),
      .bank_req      (bank_req[lane+1]),
      .bank_we       (bank_we[lane+1]),
      .bank_addr     (bank_addr[(lane+1)*10 +: 10]),
      .bank_wdata    (bank_wdata[(lane+1)*64 +: 64]),
      .bank_gnt      (bank_gnt[lane+1]),
      .bank_rvalid   (bank_rvalid[lane+1]),
      .bank_rdata    (bank_rdata),
      .map_req       (map_req[lane]),
      .map_addr      (map_addr[lane*9 +: 9]),
      .map_gnt       (map_gnt[lane]),
      .map_rvalid    (map_rvalid[lane]),
      .map_rdata     (map_rdata),
      .map_done      (map_done),
      .map_intervals (map_intervals),
      .unanchored    (unanchored),
      .fit_mode      (fit_mode),
      .count_mismatch(count_mismatch),
      .sweep_number  (sweep_number),
      .dip_valid     (dip_valid[lane]),
      .dip_ready     (dip_ready[lane]),
      .dip_pos       (dip_pos[lane*23 +: 23]),
      .res_valid     (res_valid[lane]),
      .res_ready     (res_ready[lane]),
      .res_word      (res_word[lane*64 +: 64]),
      .wb_valid      (wb_valid[lane]),
      .wb_seg        (wb_seg[lane*7 +: 7]),
      .busy          (lane_busy[lane])
    );
  end

  // sweep bank with its arbiter
  mem_arb #(
    .CLIENTS  (LANES + 1),
    .ADDR_BITS(10),
    .DATA_BITS(64)
  ) u_bank_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .hold    (bank_hold),
    .req     (bank_req),
    .we      (bank_we),
    .addr    (bank_addr),
    .wdata   (bank_wdata),
    .gnt     (bank_gnt),
    .rvalid  (bank_rvalid),
    .mem_men (bank_men),
    .mem_wen (bank_wen),
    .mem_addr(bank_mem_addr),
    .mem_din (bank_din)
  );

  // the macro output is captured one edge after the access
  always_ff @(posedge clk) begin
    bank_read_q <= bank_men && !bank_wen;
    bank_read_addr_q <= bank_mem_addr;
    if (bank_men && bank_wen) begin
      bank_mem[bank_mem_addr] <= bank_din;
    end
    if (bank_read_q) begin
      bank_rdata <= bank_mem[bank_read_addr_q];
    end else begin
      bank_rdata <= {16{4'hA}};
    end
  end

  mem_arb #(
    .CLIENTS  (LANES),
    .ADDR_BITS(9),
    .DATA_BITS(128)
  ) u_map_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .hold    (map_hold),
    .req     (map_req),
    .we      ('0),
    .addr    (map_addr),
    .wdata   ('0),
    .gnt     (map_gnt),
    .rvalid  (map_rvalid),
    .mem_men (map_men),
    .mem_wen (map_wen_unused),
    .mem_addr(map_mem_addr),
    .mem_din (map_din_unused)
  );

  always_ff @(posedge clk) begin
    map_read_q <= map_men;
    map_read_addr_q <= map_mem_addr;
    if (map_read_q) begin
      map_rdata <= map_mem[map_read_addr_q];
    end else begin
      map_rdata <= {32{4'h5}};
    end
  end

  // random stalls on the ports and the sinks
  always_ff @(posedge clk) begin
    bank_hold <= ($urandom % 100) < stall_percent;
    map_hold <= ($urandom % 100) < stall_percent;
    for (int lane = 0; lane < LANES; lane++) begin
      dip_ready[lane] <= ($urandom % 100) >= stall_percent;
      res_ready[lane] <= ($urandom % 100) >= stall_percent;
    end
  end

  // expected data of the scenario
  logic [22:0] exp_dip [128];
  logic        dip_seen [128];
  int          exp_dip_count;
  logic [63:0] exp_res [128];
  logic        res_expected [128];
  logic        res_seen [128];
  int          exp_res_count;
  logic [63:0] exp_wb [128];
  logic        wb_expected [128];
  logic [63:0] header_word [128];
  int          errors;
  int          scenario_errors;
  int          dips_checked;
  int          results_checked;

  // job timing
  longint      cycle;
  longint      job_start [LANES];
  logic [1:0]  job_type [LANES];
  logic        job_open [LANES];
  longint      time_sum [4];
  longint      time_max [4];
  longint      time_count [4];
  logic        measure;
  logic        scenario_active;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic record(int category, longint span);
    if (measure) begin
      time_sum[category] += span;
      time_count[category] += 1;
      if (span > time_max[category]) begin
        time_max[category] = span;
      end
    end
  endtask

  // check dips, results and write-backs as they leave the lanes
  logic        matched;
  logic [63:0] word;
  int          key;

  always @(posedge clk) begin
    if (scenario_active && gas_fits_done && dips_checked < exp_dip_count) begin
      $display("ERROR: gas fits reported done after %0d of %0d dips", dips_checked, exp_dip_count);
      scenario_errors++;
    end
    if (scenario_active && all_results_done && results_checked < exp_res_count) begin
      $display("ERROR: all results reported done after %0d of %0d results", results_checked, exp_res_count);
      scenario_errors++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (job_valid[lane] && job_ready[lane]) begin
        job_start[lane] = cycle;
        job_type[lane] = job_kind;
        job_open[lane] = 1'b1;
      end
      if (job_open[lane] && dip_valid[lane]) begin
        record(0, cycle - job_start[lane]);
        job_open[lane] = 1'b0;
      end
      if (job_open[lane] && bank_gnt[lane+1] && bank_we[lane+1]) begin
        record(1, cycle - job_start[lane]);
        job_open[lane] = 1'b0;
      end
      if (job_open[lane] && res_valid[lane]) begin
        record(job_type[lane] == 2'd2 ? 3 : 2, cycle - job_start[lane]);
        job_open[lane] = 1'b0;
      end

      if (dip_valid[lane] && dip_ready[lane]) begin
        matched = 1'b0;
        for (int i = 0; i < exp_dip_count; i++) begin
          if (!matched && !dip_seen[i] && exp_dip[i] == dip_pos[lane*23 +: 23]) begin
            dip_seen[i] = 1'b1;
            matched = 1'b1;
          end
        end
        dips_checked++;
        if (!matched) begin
          $display("ERROR lane %0d: unexpected dip position %06h", lane, dip_pos[lane*23 +: 23]);
          scenario_errors++;
        end
      end

      if (res_valid[lane] && res_ready[lane]) begin
        word = res_word[lane*64 +: 64];
        key = 16 * int'(word[52:50]) + int'(word[49:46]);
        results_checked++;
        if (!res_expected[key]) begin
          $display("ERROR lane %0d: result for slot %0d index %0d not expected: %016h", lane, word[52:50], word[49:46], word);
          scenario_errors++;
        end else if (res_seen[key]) begin
          $display("ERROR lane %0d: second result for slot %0d index %0d", lane, word[52:50], word[49:46]);
          scenario_errors++;
        end else if (word !== exp_res[key]) begin
          $display("ERROR lane %0d: slot %0d index %0d result %016h expected %016h", lane, word[52:50], word[49:46], word, exp_res[key]);
          scenario_errors++;
        end
        if (key < 128) begin
          res_seen[key] = 1'b1;
        end
      end
    end
  end

  // read one scenario and run it
  int fd;

  task automatic run_scenario(int number, output logic finished);
    string tag;
    int code;
    int segs;
    int intervals;
    int mode;
    int map_delay;
    int anchor_flag;
    int mismatch;
    int sweep;
    int stall;
    int count;
    int addr;
    logic [63:0] word;
    logic [127:0] wide;
    logic [63:0] result;
    int seg;
    longint started;
    longint gas_seen_at;
    int wait_cycles;

    finished = 1'b0;
    code = $fscanf(fd, "%s", tag);
    if (code != 1 || tag == "E") begin
      finished = 1'b1;
      return;
    end
    code = $fscanf(fd, "%d %d %d %d %d %d %d %d", segs, intervals, mode, map_delay, anchor_flag, mismatch, sweep, stall);

    for (int i = 0; i < 1024; i++) begin
      bank_mem[i] = '0;
    end
    for (int i = 0; i < 512; i++) begin
      map_mem[i] = '0;
    end
    for (int i = 0; i < 128; i++) begin
      dip_seen[i] = 1'b0;
      res_expected[i] = 1'b0;
      res_seen[i] = 1'b0;
      wb_expected[i] = 1'b0;
    end

    code = $fscanf(fd, "%s %d", tag, count);
    for (int i = 0; i < count; i++) begin
      code = $fscanf(fd, "%h %h", addr, word);
      bank_mem[addr] = word;
    end
    for (int j = 0; j < segs; j++) begin
      header_word[j] = bank_mem[11*j];
    end
    code = $fscanf(fd, "%s %d", tag, count);
    for (int i = 0; i < count; i++) begin
      code = $fscanf(fd, "%h", wide);
      map_mem[i] = wide;
    end
    code = $fscanf(fd, "%s %d", tag, count);
    exp_dip_count = count;
    for (int i = 0; i < count; i++) begin
      code = $fscanf(fd, "%h", word);
      exp_dip[i] = word[22:0];
    end
    code = $fscanf(fd, "%s %d", tag, count);
    exp_res_count = count;
    for (int i = 0; i < count; i++) begin
      code = $fscanf(fd, "%h", result);
      res_expected[16*int'(result[52:50]) + int'(result[49:46])] = 1'b1;
      exp_res[16*int'(result[52:50]) + int'(result[49:46])] = result;
    end
    code = $fscanf(fd, "%s %d", tag, count);
    for (int i = 0; i < count; i++) begin
      code = $fscanf(fd, "%h %h", seg, word);
      wb_expected[seg] = 1'b1;
      exp_wb[seg] = word;
    end

    map_intervals = 10'(intervals);
    fit_mode = 8'(mode);
    unanchored = anchor_flag[0];
    count_mismatch = 6'(mismatch);
    sweep_number = 6'(sweep);
    stall_percent = stall;
    measure = stall == 0;
    scenario_errors = 0;
    dips_checked = 0;
    results_checked = 0;
    map_done = 1'b0;

    // hand the sweep over
    @(posedge clk);
    start <= 1'b1;
    seg_count <= 7'(segs);
    @(posedge clk);
    start <= 1'b0;
    scenario_active = 1'b1;
    started = cycle;
    gas_seen_at = -1;
    wait_cycles = 0;

    // the map completes some time after the gas fits
    while (wait_cycles < TIMEOUT) begin
      @(posedge clk);
      wait_cycles++;
      if (gas_fits_done && gas_seen_at < 0) begin
        gas_seen_at = cycle;
      end
      if (gas_seen_at >= 0 && cycle - gas_seen_at >= longint'(map_delay)) begin
        map_done <= 1'b1;
      end
      if (all_results_done && gas_fits_done && map_done && lane_busy == '0 && !disp_busy) begin
        break;
      end
    end
    repeat (4) @(posedge clk);
    scenario_active = 1'b0;

    // final checks
    if (wait_cycles >= TIMEOUT) begin
      $display("ERROR scenario %0d: time-out, results %0d of %0d", number, result_count, exp_res_count);
      scenario_errors++;
    end
    if (gas_count != 5'(exp_dip_count)) begin
      $display("ERROR scenario %0d: gas count %0d expected %0d", number, gas_count, exp_dip_count);
      scenario_errors++;
    end
    if (int'(result_count) != exp_res_count || results_checked != exp_res_count) begin
      $display("ERROR scenario %0d: result count %0d seen %0d expected %0d", number, result_count, results_checked, exp_res_count);
      scenario_errors++;
    end
    for (int i = 0; i < exp_dip_count; i++) begin
      if (!dip_seen[i]) begin
        $display("ERROR scenario %0d: dip %06h missing", number, exp_dip[i]);
        scenario_errors++;
      end
    end
    for (int i = 0; i < 128; i++) begin
      if (res_expected[i] && !res_seen[i]) begin
        $display("ERROR scenario %0d: result slot %0d index %0d missing", number, i / 16, i % 16);
        scenario_errors++;
      end
    end
    for (int j = 0; j < segs; j++) begin
      if (wb_expected[j] && bank_mem[11*j] !== header_word[j] && bank_mem[11*j] !== exp_wb[j]) begin
        $display("ERROR scenario %0d: segment %0d write-back %016h expected %016h", number, j, bank_mem[11*j], exp_wb[j]);
        scenario_errors++;
      end
      if (!wb_expected[j] && bank_mem[11*j] !== header_word[j]) begin
        $display("ERROR scenario %0d: gas segment %0d header overwritten", number, j);
        scenario_errors++;
      end
    end
    $display("scenario %0d: %0d segments, %0d dips, %0d results, map %0d intervals, stall %0d%%, %0d cycles, %0d errors",
             number, segs, dips_checked, results_checked, intervals, stall, cycle - started, scenario_errors);
    errors += scenario_errors;
  endtask

  initial begin
    string path;
    logic finished;
    int number;
    int total_results;
    longint worst_fit;

    start = 1'b0;
    seg_count = '0;
    map_done = 1'b0;
    map_intervals = '0;
    unanchored = 1'b0;
    fit_mode = '0;
    count_mismatch = '0;
    sweep_number = '0;
    stall_percent = 0;
    measure = 1'b0;
    scenario_active = 1'b0;
    cycle = 0;
    errors = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      job_open[lane] = 1'b0;
    end
    for (int category = 0; category < 4; category++) begin
      time_sum[category] = 0;
      time_max[category] = 0;
      time_count[category] = 0;
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL: no +vectors=<file>");
      $finish;
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    number = 0;
    total_results = 0;
    finished = 1'b0;
    while (!finished) begin
      run_scenario(number, finished);
      if (!finished) begin
        total_results += exp_res_count + exp_dip_count;
        number++;
      end
    end

    $display("job cycles without stalls (count, mean, max):");
    $display("  gas fit to dip          %0d %0d %0d", time_count[0], time_count[0] ? time_sum[0] / time_count[0] : 0, time_max[0]);
    $display("  fiber fit to write-back %0d %0d %0d", time_count[1], time_count[1] ? time_sum[1] / time_count[1] : 0, time_max[1]);
    $display("  fiber fit and evaluate  %0d %0d %0d", time_count[2], time_count[2] ? time_sum[2] / time_count[2] : 0, time_max[2]);
    $display("  evaluate write-back     %0d %0d %0d", time_count[3], time_count[3] ? time_sum[3] / time_count[3] : 0, time_max[3]);

    // check the longest fit against the limit
    worst_fit = (time_max[0] > time_max[1]) ? time_max[0] : time_max[1];
    $display("worst fit %0d cycles, limit %0d", worst_fit, FIT_LIMIT);
    if (number == 0) begin
      $display("FAIL: no scenarios read");
    end else if (errors != 0) begin
      $display("FAIL: %0d scenarios, %0d checked outputs, %0d errors", number, total_results, errors);
    end else if (time_count[0] + time_count[1] == 0) begin
      $display("FAIL: no fit measured");
    end else if (worst_fit > FIT_LIMIT) begin
      $display("FAIL: a fit took %0d cycles, over the limit of %0d", worst_fit, FIT_LIMIT);
    end else begin
      $display("PASS: %0d scenarios, %0d checked outputs", number, total_results);
    end
    $finish;
  end

endmodule
