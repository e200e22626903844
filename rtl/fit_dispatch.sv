// Fit job dispatcher

module fit_dispatch #(
  parameter int FIT_LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // sweep hand-off
  input  logic                   start,
  input  logic [6:0]             seg_count,
  input  logic                   map_done,

  // sweep bank port
  output logic                   bank_req,
  output logic                   bank_we,
  output logic [9:0]             bank_addr,
  output logic [63:0]            bank_wdata,
  input  logic                   bank_gnt,
  input  logic                   bank_rvalid,
  input  logic [63:0]            bank_rdata,

  // jobs to the lanes
  output logic [FIT_LANES-1:0]   job_valid,
  input  logic [FIT_LANES-1:0]   job_ready,
  output logic [1:0]             job_kind,
  output logic [6:0]             job_seg,
  output logic [63:0]            job_header,

  // lane reports
  input  logic [FIT_LANES-1:0]   wb_valid,
  input  logic [FIT_LANES*7-1:0] wb_seg,
  input  logic [FIT_LANES-1:0]   res_valid,
  input  logic [FIT_LANES-1:0]   res_ready,

  // progress
  output logic                   gas_fits_done,
  output logic [4:0]             gas_count,
  output logic [6:0]             result_count,
  output logic                   all_results_done,
  output logic                   offering,
  output logic                   busy
);

  localparam logic [1:0] KIND_GAS = 2'd0;
  localparam logic [1:0] KIND_FIBER = 2'd1;
  localparam logic [1:0] KIND_EVAL = 2'd2;
  localparam logic [2:0] GAS_SLOT = 3'd7;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    OFFER,
    HOLD,
    DONE
  } state_t;

  state_t state_q;
  logic [1:0]  pass_q;
  logic [6:0]  total_q;
  logic [6:0]  seg_q;
  logic [9:0]  addr_q;
  logic [41:0] header_q;
  logic [6:0]  gas_issued_q;
  logic [6:0]  gas_finished_q;
  logic [6:0]  fiber_issued_q;
  logic [6:0]  written_q;
  logic [6:0]  eval_issued_q;
  logic [6:0]  results_q;
  logic        gas_scanned_q;
  logic        fiber_scanned_q;
  logic [FIT_LANES-1:0] lane_gas_q;
  logic [FIT_LANES-1:0] lane_premap_q;

  logic [FIT_LANES-1:0] pick;
  logic [FIT_LANES-1:0] taken;
  logic        handed;
  logic        wanted;
  logic        last_seg;
  logic [6:0]  gas_reports;
  logic [6:0]  written_reports;
  logic [6:0]  result_reports;

  // offer the job to the lowest ready lane
  always_comb begin
    pick = '0;
    for (int lane = FIT_LANES - 1; lane >= 0; lane--) begin
      if (job_ready[lane]) begin
        pick = '0;
        pick[lane] = 1'b1;
      end
    end
  end

  assign job_valid = (state_q == OFFER) ? pick : '0;
  assign taken = job_valid & job_ready;
  assign handed = taken != '0;

  assign job_kind = pass_q;
  assign job_seg = seg_q;
  assign job_header = {22'd0, header_q};

  // count lane reports of this cycle
  always_comb begin
    gas_reports = '0;
    written_reports = '0;
    result_reports = '0;
    for (int lane = 0; lane < FIT_LANES; lane++) begin
      gas_reports = gas_reports + 7'(wb_valid[lane] && lane_gas_q[lane]);
      written_reports = written_reports + 7'(wb_valid[lane] && !lane_gas_q[lane]);
      result_reports = result_reports + 7'(res_valid[lane] && res_ready[lane]);
    end
  end

  // select the headers of the current pass
  always_comb begin
    case (pass_q)
      KIND_GAS: wanted = bank_rdata[2:0] == GAS_SLOT;
      KIND_FIBER: wanted = bank_rdata[2:0] != GAS_SLOT;
      default: wanted = bank_rdata[63];
    endcase
  end

  assign last_seg = seg_q == total_q - 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      pass_q <= KIND_GAS;
      total_q <= '0;
      seg_q <= '0;
      addr_q <= '0;
      header_q <= '0;
      gas_issued_q <= '0;
      gas_finished_q <= '0;
      fiber_issued_q <= '0;
      written_q <= '0;
      eval_issued_q <= '0;
      results_q <= '0;
      gas_scanned_q <= 1'b0;
      fiber_scanned_q <= 1'b0;
      lane_gas_q <= '0;
      lane_premap_q <= '0;
    end else begin
      gas_finished_q <= gas_finished_q + gas_reports;
      written_q <= written_q + written_reports;
      results_q <= results_q + result_reports;

      // remember what each lane runs and whether it may write back
      for (int lane = 0; lane < FIT_LANES; lane++) begin
        if (taken[lane]) begin
          lane_gas_q[lane] <= pass_q == KIND_GAS;
          lane_premap_q[lane] <= (pass_q == KIND_FIBER) && !map_done;
        end else if (job_ready[lane]) begin
          lane_premap_q[lane] <= 1'b0;
        end
      end

      case (state_q)
        IDLE, DONE: begin
          if (start) begin
            total_q <= seg_count;
            seg_q <= '0;
            addr_q <= '0;
            pass_q <= KIND_GAS;
            gas_issued_q <= '0;
            gas_finished_q <= '0;
            fiber_issued_q <= '0;
            written_q <= '0;
            eval_issued_q <= '0;
            results_q <= '0;
            gas_scanned_q <= seg_count == 7'd0;
            fiber_scanned_q <= seg_count == 7'd0;
            if (seg_count == 7'd0) begin
              state_q <= DONE;
            end else begin
              state_q <= READ;
            end
          end
        end

        READ: begin
          if (bank_gnt) begin
            state_q <= WAIT;
          end
        end

        WAIT: begin
          if (bank_rvalid) begin
            header_q <= bank_rdata[41:0];
            if (wanted) begin
              state_q <= OFFER;
            end else begin
              state_q <= READ;
            end
          end
        end

        OFFER: begin
          if (handed) begin
            state_q <= READ;
            case (pass_q)
              KIND_GAS: gas_issued_q <= gas_issued_q + 7'd1;
              KIND_FIBER: fiber_issued_q <= fiber_issued_q + 7'd1;
              default: eval_issued_q <= eval_issued_q + 7'd1;
            endcase
          end
        end

        HOLD: begin
          // write-backs are final once no lane still runs a fit started before the map
          if (map_done && lane_premap_q == '0) begin
            if (written_q == eval_issued_q) begin
              state_q <= DONE;
            end else begin
              pass_q <= KIND_EVAL;
              seg_q <= '0;
              addr_q <= '0;
              state_q <= READ;
            end
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase

      // step to the next segment after a skip or a hand-off
      if ((state_q == WAIT && bank_rvalid && !wanted) || (state_q == OFFER && handed)) begin
        seg_q <= seg_q + 7'd1;
        addr_q <= addr_q + 10'd11;
        if (last_seg) begin
          seg_q <= '0;
          addr_q <= '0;
          case (pass_q)
            KIND_GAS: begin
              gas_scanned_q <= 1'b1;
              pass_q <= KIND_FIBER;
            end
            KIND_FIBER: begin
              fiber_scanned_q <= 1'b1;
              state_q <= HOLD;
            end
            default: begin
              state_q <= DONE;
            end
          endcase
        end else if (pass_q == KIND_EVAL && state_q == OFFER && eval_issued_q + 7'd1 == written_q) begin
          state_q <= DONE;
        end
      end
    end
  end

  // header reads only
  assign bank_req = state_q == READ;
  assign bank_we = 1'b0;
  assign bank_addr = addr_q;
  assign bank_wdata = '0;

  assign gas_fits_done = gas_scanned_q && (gas_finished_q == gas_issued_q);
  assign gas_count = gas_issued_q[4:0];
  assign result_count = results_q;
  assign all_results_done = fiber_scanned_q && (results_q == fiber_issued_q);
  assign offering = state_q == OFFER;
  assign busy = (state_q != IDLE) && (state_q != DONE);

endmodule
