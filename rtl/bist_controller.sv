// Memory BIST controller

module bist_controller (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       busy,
  output logic       running,
  output logic       done,
  output logic [6:0] pass,
  output logic [6:0] fail,
  output logic       cmd_valid,
  output logic       cmd_write,
  output logic [9:0] cmd_addr,
  output logic       cmd_data_one,
  output logic       cmd_checker,
  output logic       bist_en_req,
  input  logic [6:0] collar_fail
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    ENTER = 2'd1,
    RUN   = 2'd2,
    EXIT  = 2'd3
  } state_t;

  // Idle cycles from bist_en_req to the first operation, and from the last operation to
  // done. The collars delay A_BIST_EN by two cycles and need three idle macro edges
  // around the change, and the last read is compared three cycles after it leaves here.
  localparam logic [2:0] ENTER_WAIT = 3'd1;
  localparam logic [2:0] EXIT_WAIT = 3'd4;

  state_t     state_q;
  logic [2:0] wait_q;
  logic [9:0] address_q;
  logic [2:0] element_q;
  logic       second_op_q;
  logic       checker_q;
  logic       cmd_valid_q;
  logic       cmd_write_q;
  logic [9:0] cmd_addr_q;
  logic       cmd_data_one_q;
  logic       cmd_checker_q;
  logic       bist_en_req_q;
  logic       busy_q;
  logic       done_q;
  logic [6:0] pass_q;
  logic [6:0] fail_q;

  logic       descending;
  logic       single_op;
  logic       op_write;
  logic       op_data_one;
  logic       last_op;
  logic       last_address;
  logic       last_element;

  // decode the March C- element
  // elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign descending = (element_q == 3'd3) | (element_q == 3'd4);
  assign single_op = (element_q == 3'd0) | (element_q == 3'd5);
  assign op_write = (element_q == 3'd0) | second_op_q;
  assign op_data_one = second_op_q ? ((element_q == 3'd1) | (element_q == 3'd3)) : ((element_q == 3'd2) | (element_q == 3'd4));
  assign last_op = single_op | second_op_q;
  assign last_address = address_q == 10'd1023;
  assign last_element = element_q == 3'd5;

  // sequence the test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      wait_q <= 3'd0;
      address_q <= 10'd0;
      element_q <= 3'd0;
      second_op_q <= 1'b0;
      checker_q <= 1'b0;
      bist_en_req_q <= 1'b0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
      pass_q <= 7'd0;
      fail_q <= 7'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= ENTER;
            wait_q <= ENTER_WAIT;
            address_q <= 10'd0;
            element_q <= 3'd0;
            second_op_q <= 1'b0;
            checker_q <= 1'b0;
            bist_en_req_q <= 1'b1;
            busy_q <= 1'b1;
            done_q <= 1'b0;
            pass_q <= 7'd0;
            fail_q <= 7'd0;
          end
        end
        ENTER: begin
          wait_q <= wait_q - 3'd1;
          if (wait_q == 3'd0) begin
            state_q <= RUN;
          end
        end
        RUN: begin
          second_op_q <= !last_op;
          if (last_op) begin
            address_q <= address_q + 10'd1;
          end
          if (last_op && last_address) begin
            element_q <= last_element ? 3'd0 : element_q + 3'd1;
          end
          if (last_op && last_address && last_element) begin
            checker_q <= !checker_q;
          end
          if (last_op && last_address && last_element && checker_q) begin
            state_q <= EXIT;
            wait_q <= EXIT_WAIT;
          end
        end
        EXIT: begin
          bist_en_req_q <= 1'b0;
          wait_q <= wait_q - 3'd1;
          if (wait_q == 3'd0) begin
            state_q <= IDLE;
            busy_q <= 1'b0;
            done_q <= 1'b1;
            pass_q <= ~collar_fail;
            fail_q <= collar_fail;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // register the command bus to the collars
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
      cmd_write_q <= 1'b0;
      cmd_addr_q <= 10'd0;
      cmd_data_one_q <= 1'b0;
      cmd_checker_q <= 1'b0;
    end else begin
      cmd_valid_q <= state_q == RUN;
      cmd_write_q <= op_write;
      cmd_addr_q <= address_q ^ {10{descending}};
      cmd_data_one_q <= op_data_one;
      cmd_checker_q <= checker_q;
    end
  end

  assign busy = busy_q;
  assign running = state_q != IDLE;
  assign done = done_q;
  assign pass = pass_q;
  assign fail = fail_q;
  assign cmd_valid = cmd_valid_q;
  assign cmd_write = cmd_write_q;
  assign cmd_addr = cmd_addr_q;
  assign cmd_data_one = cmd_data_one_q;
  assign cmd_checker = cmd_checker_q;
  assign bist_en_req = bist_en_req_q;

endmodule
