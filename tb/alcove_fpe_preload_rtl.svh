// Drop counter preload on the RTL

  task automatic preload_drop_count(input logic [15:0] segments, input logic [15:0] sweeps);
    dut.u_core.u_reg_file.segment_drop_count_q = segments;
    dut.u_core.u_reg_file.sweep_drop_count_q = sweeps;
  endtask

  // Count the DROP_COUNT reads whose hold register loads in the cycle of an increment
  int increment_reads_segments = 0;
  int increment_reads_sweeps = 0;

  always @(posedge clk) begin
    if (dut.u_core.u_reg_file.read_strobe_q && dut.u_core.u_reg_file.read_addr_q == REG_DROP_COUNT) begin
      if (dut.u_core.u_reg_file.segment_drop_q && dut.u_core.u_reg_file.segment_drop_count_q != 16'hFFFF)
        increment_reads_segments++;
      if (dut.u_core.u_reg_file.sweep_dropped_q && dut.u_core.u_reg_file.sweep_drop_count_q != 16'hFFFF)
        increment_reads_sweeps++;
    end
  end

  task automatic increment_reads(output int segments, output int sweeps);
    segments = increment_reads_segments;
    sweeps = increment_reads_sweeps;
  endtask
