// alcove_fpe result bus trace

  // Every byte of the result bus and every res_valid edge, with the clk cycle it is seen in,
  // is compared with the trace that the RTL before clock gating sent, tests/cases/NAME/trace.hex.
  // Each entry is {cycle[31:0], 4'(res_valid), res_data}, taken at the receiver's sampling edge
  // in every cycle where res_valid is high or has just fallen. The cycle counts from the rise of
  // the play's first sweep_trig, because the bench's own start moves by a cycle with the
  // simulator's initial values. +trace_print prints the entries and compares nothing, for the
  // trace generator.
  localparam int TRACE_DEPTH = 4096;

  logic [43:0] trace_expect [TRACE_DEPTH];
  string       trace_case;
  int          trace_total = 0;
  int          trace_index = 0;
  bit          trace_on = 0;
  bit          trace_print = 0;
  bit          trace_failed = 0;
  logic        trace_last_valid = 1'b0;

  // Read the trace of a case, or arm the printout
  task automatic trace_start(input string name);
    trace_case = name;
    void'($value$plusargs("trace_case=%s", trace_case));
    trace_print = $test$plusargs("trace_print");
    trace_index = 0;
    trace_failed = 0;
    if (trace_print) begin
      note("result trace printed, not compared");
    end else begin
      for (int i = 0; i < TRACE_DEPTH; i++) trace_expect[i] = '1;
      $readmemh({CASE_ROOT, trace_case, "/trace.hex"}, trace_expect);
      trace_total = 0;
      while (trace_total < TRACE_DEPTH && trace_expect[trace_total] !== '1) trace_total++;
      if (trace_total == 0) fail($sformatf("result trace of case %s is missing or empty", trace_case));
      else note($sformatf("result trace of case %s: %0d entries", trace_case, trace_total));
    end
    trace_on = 1;
  endtask

  function automatic void trace_entry(input logic valid, input logic [7:0] data);
    logic [43:0] seen;
    logic [43:0] want;
    longint      cycle;
    cycle = clk_cycle - trig_cycle[0];
    seen = {32'(cycle), 4'(valid), data};
    if (trace_print) begin
      $display("TRACE %011h", seen);
    end else if (!trace_failed) begin
      if (trace_index >= trace_total) begin
        fail($sformatf("result trace entry %0d: cycle %0d res_valid %0d res_data 0x%02h, beyond the %0d entries of the trace",
                       trace_index, cycle, valid, data, trace_total));
        trace_failed = 1;
      end else if (seen !== trace_expect[trace_index]) begin
        want = trace_expect[trace_index];
        fail($sformatf("result trace entry %0d: cycle %0d res_valid %0d res_data 0x%02h, expected cycle %0d res_valid %0d res_data 0x%02h",
                       trace_index, cycle, valid, data, want[43:12], want[11:8], want[7:0]));
        trace_failed = 1;
      end
    end
    trace_index++;
  endfunction

  always @(negedge res_clk) begin
    if (trace_on && rx_armed && (res_valid || trace_last_valid)) trace_entry(res_valid, res_data);
    trace_last_valid = res_valid;
  end

  // Every entry of the trace must have been seen
  function automatic void trace_finish();
    trace_on = 0;
    if (trace_print || trace_failed) return;
    if (trace_index != trace_total)
      fail($sformatf("result trace: %0d entries seen, the trace of case %s has %0d", trace_index, trace_case, trace_total));
    else
      note($sformatf("result trace: %0d entries match in value and clk cycle", trace_total));
  endfunction

  // SWEEP_COUNT, DROP_COUNT and STATUS against the model's values in the case's status.hex
  task automatic check_model_status();
    logic [31:0] model_words [4];
    logic [31:0] value;
    for (int i = 0; i < 4; i++) model_words[i] = '1;
    $readmemh({CASE_ROOT, case_name, "/status.hex"}, model_words);
    if (model_words[2] === '1 || model_words[3] !== '1) begin
      fail($sformatf("case %s: status.hex is missing or does not hold three words", case_name));
      return;
    end
    spi_read(REG_SWEEP_COUNT, value);
    if (value !== model_words[0]) fail($sformatf("SWEEP_COUNT %0d, the model gives %0d", value, model_words[0]));
    spi_read(REG_DROP_COUNT, value);
    if (value !== model_words[1]) fail($sformatf("DROP_COUNT 0x%08h, the model gives 0x%08h", value, model_words[1]));
    read_status(value);
    if (value !== model_words[2]) fail($sformatf("STATUS 0x%08h, the model gives 0x%08h", value, model_words[2]));
    note($sformatf("SWEEP_COUNT %0d, DROP_COUNT 0x%08h and STATUS 0x%03h checked against the model",
                   model_words[0], model_words[1], model_words[2]));
  endtask
