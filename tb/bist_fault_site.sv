// BIST fault sites

`timescale 1ns/1ps

package bist_fault_pkg;

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK,
    FAULT_ALIAS,
    FAULT_BRIDGE
  } fault_t;

  localparam int MACROS = 7;

  // fault to plant
  fault_t kind = FAULT_NONE;
  int     target = -1;
  int     address;
  int     partner;
  int     bit_index;
  int     span = 1;
  logic   stuck_value;

  // what the sites saw
  bit     counting;
  int     sites [MACROS];
  int     solid_misreads [MACROS];
  int     checker_misreads [MACROS];
  realtime checker_start [MACROS];
  realtime first_misread [MACROS];

endpackage

// Bound into every copy of the kit's SRAM core model. It plants the chosen fault in the memory
// array of one macro and counts the reads that return other data than the last write.
module bist_fault_site #(
  parameter int DATA_BITS = 64,
  parameter int ADDR_BITS = 10
) (
  input wire                 clk,
  input wire                 men,
  input wire                 wen,
  input wire                 ren,
  input wire [ADDR_BITS-1:0] addr,
  input wire [DATA_BITS-1:0] din,
  input wire [DATA_BITS-1:0] bm,
  input wire [DATA_BITS-1:0] dout
);

  import bist_fault_pkg::*;

  int                   index;
  logic [DATA_BITS-1:0] shadow [2**ADDR_BITS];
  logic                 checkerboard;
  logic                 read_q;
  logic                 write_q;
  logic [ADDR_BITS-1:0] addr_q;

  // name the macro from its instance path, which keeps the wrapper's name at every level
  function automatic int macro_of(input string path);
    string names [MACROS] = '{"u_sweep0.", "u_sweep1.", "u_fringe0.", "u_fringe1.", "u_map_lo.", "u_map_hi.", "u_result_ram."};
    for (int m = 0; m < MACROS; m++)
      for (int i = 0; i + names[m].len() <= path.len(); i++)
        if (path.substr(i, i + names[m].len() - 1) == names[m]) return m;
    return -1;
  endfunction

  initial begin
    index = macro_of($sformatf("%m"));
    if (index >= 0) sites[index]++;
  end

  // follow each access as the model takes it
  always @(posedge clk) begin
    write_q <= men & wen;
    read_q <= men & ren & !wen;
    addr_q <= addr;
    if (men & wen) begin
      shadow[addr] <= (shadow[addr] & ~bm) | (din & bm);
      checkerboard <= din[0] != din[1];
      if (counting && din[0] != din[1] && checker_start[index] == 0) checker_start[index] = $realtime;
    end
  end

  // count wrong reads by background
  always @(negedge clk) begin
    if (counting && read_q && dout != shadow[addr_q]) begin
      if (first_misread[index] == 0) first_misread[index] = $realtime;
      if (checkerboard) checker_misreads[index]++;
      else solid_misreads[index]++;
    end
  end

  // Apply the fault after the access has settled, so that the next read sees it. The macro
  // clock is gated, but every access edge is followed by a falling edge.
  always @(negedge clk) begin
    if (index == target) begin
      case (kind)
        FAULT_STUCK: begin
          i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = stuck_value;
        end
        FAULT_ALIAS: begin
          if (write_q && addr_q == ADDR_BITS'(address))
            i_SRAM_1P_behavioral_bm_bist.memory[partner] = i_SRAM_1P_behavioral_bm_bist.memory[address];
          if (write_q && addr_q == ADDR_BITS'(partner))
            i_SRAM_1P_behavioral_bm_bist.memory[address] = i_SRAM_1P_behavioral_bm_bist.memory[partner];
        end
        FAULT_BRIDGE: begin
          if (write_q && addr_q == ADDR_BITS'(address))
            i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index + span] = i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index];
        end
        default: ;
      endcase
    end
  end

endmodule

bind SRAM_1P_behavioral_bm_bist bist_fault_site #(
  .DATA_BITS(P_DATA_WIDTH),
  .ADDR_BITS(P_ADDR_WIDTH)
) u_fault_site (
  .clk (CLK_MUX),
  .men (MEN_MUX),
  .wen (WEN_MUX),
  .ren (REN_MUX),
  .addr(ADDR_MUX),
  .din (DIN_MUX),
  .bm  (BM_MUX),
  .dout(dr_r)
);
