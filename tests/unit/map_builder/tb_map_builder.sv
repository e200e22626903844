// Map builder unit testbench

`timescale 1ns/1ps

module tb_map_builder;

  localparam int WORDS = 1 << 17;
  localparam int TIMEOUT = 40000;
  localparam logic [15:0] MAGIC_CASE = 16'hCA5E;
  localparam logic [15:0] MAGIC_END = 16'hE0F0;

  logic         clk;
  logic         rst_n;
  logic         start;
  logic [9:0]   fringe_count;
  logic [4:0]   gas_count;
  logic [27:0]  nu_start;
  logic [19:0]  nu_step;
  logic [15:0]  match_window;
  logic [511:0] gas_line;
  logic         fr_req;
  logic [8:0]   fr_addr;
  logic         fr_gnt;
  logic         fr_rvalid;
  logic [31:0]  fr_rdata;
  logic         dip_valid;
  logic         dip_ready;
  logic [22:0]  dip_pos;
  logic         map_req;
  logic         map_we;
  logic [8:0]   map_addr;
  logic [127:0] map_wdata;
  logic         map_gnt;
  logic         map_done;
  logic [9:0]   map_intervals;
  logic         unanchored;
  logic         busy;

  logic [127:0] vectors [WORDS];
  logic [31:0]  fringe_mem [512];
  logic [127:0] map_mem [512];
  logic [511:0] written;
  logic         stall;
  logic         allow_fringe;
  logic         allow_map;
  logic         read_stage1;
  logic [8:0]   read_addr1;
  logic         read_stage2;
  logic [31:0]  read_data2;
  longint       cycle;
  int           errors;
  int           cases;
  int           bad_cases;
  int           stray_writes;

  map_builder u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .fringe_count  (fringe_count),
    .gas_count     (gas_count),
    .nu_start      (nu_start),
    .nu_step       (nu_step),
    .match_window  (match_window),
    .gas_line      (gas_line),
    .fr_req        (fr_req),
    .fr_addr       (fr_addr),
    .fr_gnt        (fr_gnt),
    .fr_rvalid     (fr_rvalid),
    .fr_rdata      (fr_rdata),
    .dip_valid     (dip_valid),
    .dip_ready     (dip_ready),
    .dip_pos       (dip_pos),
    .map_req       (map_req),
    .map_we        (map_we),
    .map_addr      (map_addr),
    .map_wdata     (map_wdata),
    .map_gnt       (map_gnt),
    .map_done      (map_done),
    .map_intervals (map_intervals),
    .unanchored    (unanchored),
    .busy          (busy)
  );

  // clock and cycle count
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // grant in the same cycle, randomly refused in stall mode
  always @(posedge clk) begin
    allow_fringe <= !stall || ($urandom_range(0, 3) != 0);
    allow_map <= !stall || ($urandom_range(0, 2) != 0);
  end

  assign fr_gnt = fr_req && allow_fringe;
  assign map_gnt = map_req && allow_map;

  // fringe memory: data two cycles after the grant
  always @(posedge clk) begin
    read_stage1 <= fr_req && fr_gnt;
    read_addr1 <= fr_addr;
    read_stage2 <= read_stage1;
    read_data2 <= read_stage1 ? fringe_mem[read_addr1] : 32'hBAD0BAD0;
  end

  assign fr_rvalid = read_stage2;
  assign fr_rdata = read_stage2 ? read_data2 : 32'hBAD0BAD0;

  // map memory writes
  always @(posedge clk) begin
    if (map_req && map_gnt) begin
      if (!map_we) begin
        $display("ERROR: map port request without write enable");
        errors <= errors + 1;
      end
      map_mem[map_addr] <= map_wdata;
      if (written[map_addr]) begin
        stray_writes <= stray_writes + 1;
      end
      written[map_addr] <= 1'b1;
    end
  end

  // present the dips of one case in file order
  task automatic drive_dips(input int base, input int count, input bit fast, output longint last_cycle);
    last_cycle = cycle;
    for (int i = 0; i < count; i++) begin
      if (!fast) begin
        repeat ($urandom_range(0, 90)) @(negedge clk);
      end
      dip_valid = 1'b1;
      dip_pos = vectors[base + i][22:0];
      @(posedge clk);
      while (!dip_ready) begin
        @(posedge clk);
      end
      last_cycle = cycle;
      @(negedge clk);
      dip_valid = 1'b0;
      dip_pos = '0;
    end
  endtask

  // run one case and compare every map word
  task automatic run_case(input int base, input int index, output int next, output longint cycles);
    logic [127:0] header;
    int           k_total;
    int           g_total;
    int           expect_intervals;
    bit           expect_unanchored;
    int           mode;
    int           fringe_base;
    int           dip_base;
    int           word_base;
    longint       start_cycle;
    longint       last_dip;
    longint       done_cycle;
    int           case_errors;
    int           wait_cycles;

    header = vectors[base];
    k_total = int'(header[105:96]);
    g_total = int'(header[92:88]);
    expect_unanchored = header[80];
    expect_intervals = int'(header[73:64]);
    mode = int'(header[63:48]);
    fringe_base = base + 18;
    dip_base = fringe_base + k_total;
    word_base = dip_base + g_total;
    next = word_base + expect_intervals;
    case_errors = 0;

    for (int i = 0; i < 512; i++) begin
      fringe_mem[i] = (i < k_total) ? vectors[fringe_base + i][31:0] : $urandom();
      map_mem[i] = {4{32'hDEADBEEF}};
    end
    written = '0;
    stray_writes = 0;
    stall = mode[1];

    @(negedge clk);
    nu_start = vectors[base + 1][123:96];
    nu_step = vectors[base + 1][83:64];
    match_window = vectors[base + 1][47:32];
    for (int i = 0; i < 16; i++) begin
      gas_line[i*32 +: 32] = vectors[base + 2 + i][31:0];
    end
    fringe_count = 10'(k_total);
    gas_count = 5'(g_total);
    start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    if (map_done) begin
      $display("ERROR: map_done still high after start");
      case_errors++;
    end

    fork
      drive_dips(dip_base, g_total, mode[0], last_dip);
    join_none

    wait_cycles = 0;
    while (!map_done && wait_cycles < TIMEOUT) begin
      @(posedge clk);
      wait_cycles++;
    end
    done_cycle = cycle;
    wait fork;
    repeat (4) @(posedge clk);

    if (!map_done) begin
      $display("ERROR: case %0d timed out (K=%0d G=%0d)", index, k_total, g_total);
      case_errors++;
    end
    if (busy) begin
      $display("ERROR: case %0d busy after map_done", index);
      case_errors++;
    end
    if (int'(map_intervals) != expect_intervals) begin
      $display("ERROR: case %0d intervals %0d, expected %0d", index, map_intervals, expect_intervals);
      case_errors++;
    end
    if (unanchored != expect_unanchored) begin
      $display("ERROR: case %0d unanchored %0d, expected %0d", index, unanchored, expect_unanchored);
      case_errors++;
    end
    for (int k = 0; k < 512; k++) begin
      if (k < expect_intervals) begin
        if (!written[k] || map_mem[k] !== vectors[word_base + k]) begin
          if (case_errors < 12) begin
            $display("ERROR: case %0d word %0d got %032h expected %032h", index, k, map_mem[k], vectors[word_base + k]);
          end
          case_errors++;
        end
      end else if (written[k]) begin
        $display("ERROR: case %0d wrote word %0d beyond the map", index, k);
        case_errors++;
      end
    end
    if (stray_writes != 0) begin
      $display("ERROR: case %0d wrote %0d words twice", index, stray_writes);
      case_errors++;
    end

    cycles = done_cycle - start_cycle;
    $display("case %3d K=%3d G=%2d mode=%0d intervals=%3d unanchored=%0d cycles=%5d after_last_dip=%5d %s",
             index, k_total, g_total, mode, expect_intervals, expect_unanchored, cycles,
             done_cycle - last_dip, (case_errors == 0) ? "ok" : "FAIL");
    errors += case_errors;
    if (case_errors != 0) begin
      bad_cases++;
    end
  endtask

  initial begin
    string  path;
    int     base;
    int     next;
    int     index;
    longint cycles;
    longint worst;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "cases.hex";
    end
    for (int i = 0; i < WORDS; i++) begin
      vectors[i] = {8{16'hFFFF}};
    end
    $readmemh(path, vectors);

    cycle = 0;
    errors = 0;
    cases = 0;
    bad_cases = 0;
    rst_n = 1'b0;
    start = 1'b0;
    dip_valid = 1'b0;
    dip_pos = '0;
    fringe_count = '0;
    gas_count = '0;
    nu_start = '0;
    nu_step = '0;
    match_window = '0;
    gas_line = '0;
    stall = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    base = 0;
    index = 0;
    worst = 0;
    while (vectors[base][127:112] == MAGIC_CASE) begin
      run_case(base, index, next, cycles);
      if (index == 0) begin
        worst = cycles;
      end
      base = next;
      index++;
      cases++;
    end
    if (vectors[base][127:112] != MAGIC_END) begin
      $display("ERROR: vector file %s ends without the end marker at word %0d", path, base);
      errors++;
    end
    if (cases == 0) begin
      $display("ERROR: no cases in %s", path);
      errors++;
    end

    $display("map_builder cycles from start to map_done, K=512 G=16, dips at once: %0d", worst);
    if (errors == 0) begin
      $display("PASS: map_builder, %0d cases", cases);
    end else begin
      $display("FAIL: map_builder, %0d of %0d cases failed, %0d errors", bad_cases, cases, errors);
    end
    $finish;
  end

endmodule
