// Memory arbiter and bank multiplexer testbench

`timescale 1ns / 1ps

module mem_arb_tb;

  localparam int CLIENTS = 3;
  localparam int ADDR_BITS = 6;
  localparam int DATA_BITS = 16;

  logic                         clk;
  logic                         rst_n;
  logic [CLIENTS-1:0]           req;
  logic [CLIENTS-1:0]           we;
  logic [CLIENTS*ADDR_BITS-1:0] addr;
  logic [CLIENTS*DATA_BITS-1:0] wdata;
  logic [CLIENTS-1:0]           gnt;
  logic [CLIENTS-1:0]           rvalid;
  logic                         arb_men;
  logic                         arb_wen;
  logic [ADDR_BITS-1:0]         arb_addr;
  logic [DATA_BITS-1:0]         arb_din;
  logic                         read_busy;
  logic                         read_bank;
  logic [1:0]                   fill_we;
  logic [ADDR_BITS-1:0]         fill_addr;
  logic [DATA_BITS-1:0]         fill_wdata;
  logic [DATA_BITS-1:0]         read_rdata;
  logic [1:0]                   bank_men;
  logic [1:0]                   bank_wen;
  logic [2*ADDR_BITS-1:0]       bank_addr;
  logic [2*DATA_BITS-1:0]       bank_din;
  logic [2*DATA_BITS-1:0]       bank_rdata;
  logic [DATA_BITS-1:0]         macro_dout [2];
  logic [DATA_BITS-1:0]         mirror [2][64];
  logic [DATA_BITS-1:0]         memory [2][64];
  logic [DATA_BITS-1:0]         expected [CLIENTS][16];
  int                           pushed [CLIENTS];
  int                           popped [CLIENTS];
  int                           waiting [CLIENTS];
  int                           reads_done;
  int                           errors;

  mem_arb #(
    .CLIENTS  (CLIENTS),
    .ADDR_BITS(ADDR_BITS),
    .DATA_BITS(DATA_BITS)
  ) u_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .hold    (read_busy),
    .req     (req),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .gnt     (gnt),
    .rvalid  (rvalid),
    .mem_men (arb_men),
    .mem_wen (arb_wen),
    .mem_addr(arb_addr),
    .mem_din (arb_din)
  );

  int_bank_mux #(
    .ADDR_BITS(ADDR_BITS),
    .DATA_BITS(DATA_BITS)
  ) u_mux (
    .clk       (clk),
    .rst_n     (rst_n),
    .read_bank (read_bank),
    .fill_we   (fill_we),
    .fill_addr (fill_addr),
    .fill_wdata(fill_wdata),
    .read_men  (arb_men),
    .read_wen  (arb_wen),
    .read_addr (arb_addr),
    .read_din  (arb_din),
    .read_rdata(read_rdata),
    .read_busy (read_busy),
    .bank_men  (bank_men),
    .bank_wen  (bank_wen),
    .bank_addr (bank_addr),
    .bank_din  (bank_din),
    .bank_rdata(bank_rdata)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5;
      clk = !clk;
    end
  end

  // model both banks and their capture registers
  always @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_men[bank] && bank_wen[bank]) begin
        memory[bank][bank_addr[bank*ADDR_BITS +: ADDR_BITS]] <= bank_din[bank*DATA_BITS +: DATA_BITS];
      end else if (bank_men[bank]) begin
        macro_dout[bank] <= memory[bank][bank_addr[bank*ADDR_BITS +: ADDR_BITS]];
      end
      bank_rdata[bank*DATA_BITS +: DATA_BITS] <= macro_dout[bank];
    end
  end

  // check grants, read data and waiting times
  always @(posedge clk) begin
    if (rst_n) begin
      if ($countones(gnt) > 1 || (gnt & ~req) != '0) begin
        $display("ERROR grant %b for requests %b", gnt, req);
        errors = errors + 1;
      end
      if (read_busy && gnt != '0) begin
        $display("ERROR grant while the filler writes the read bank");
        errors = errors + 1;
      end
      for (int client = 0; client < CLIENTS; client++) begin
        if (rvalid[client]) begin
          if (pushed[client] == popped[client]) begin
            $display("ERROR client %0d: read data without a read", client);
            errors = errors + 1;
          end else begin
            logic [DATA_BITS-1:0] value;
            value = expected[client][popped[client] % 16];
            popped[client] = popped[client] + 1;
            if (read_rdata != value) begin
              $display("ERROR client %0d read %04x, expected %04x", client, read_rdata, value);
              errors = errors + 1;
            end
            reads_done = reads_done + 1;
          end
        end
        if (req[client] && !gnt[client]) begin
          waiting[client] = waiting[client] + 1;
          if (waiting[client] > CLIENTS + 2) begin
            $display("ERROR client %0d waited %0d cycles", client, waiting[client]);
            errors = errors + 1;
          end
        end else begin
          waiting[client] = 0;
        end
      end
    end
  end

  // run each client as an independent requester
  for (genvar client = 0; client < CLIENTS; client++) begin : g_client
    initial begin
      req[client] = 1'b0;
      we[client] = 1'b0;
      addr[client*ADDR_BITS +: ADDR_BITS] = '0;
      wdata[client*DATA_BITS +: DATA_BITS] = '0;
      wait (rst_n);
      repeat (3000) begin
        logic [ADDR_BITS-1:0] word;
        @(posedge clk);
        #1;
        if ($urandom_range(0, 3) != 0) begin
          word = ADDR_BITS'(client * 16 + $urandom_range(0, 15));
          req[client] = 1'b1;
          we[client] = $urandom_range(0, 1) == 1;
          addr[client*ADDR_BITS +: ADDR_BITS] = word;
          wdata[client*DATA_BITS +: DATA_BITS] = 16'($urandom());
          #1;
          while (!gnt[client]) begin
            @(posedge clk);
            #2;
          end
          if (we[client]) begin
            mirror[read_bank][word] = wdata[client*DATA_BITS +: DATA_BITS];
          end else begin
            expected[client][pushed[client] % 16] = mirror[read_bank][word];
            pushed[client] = pushed[client] + 1;
          end
          @(posedge clk);
          #1;
          req[client] = 1'b0;
        end
      end
    end
  end

  // keep the filler writing the other bank, with a few tail writes into the read bank
  initial begin
    fill_we = 2'b00;
    fill_addr = '0;
    fill_wdata = '0;
    wait (rst_n);
    forever begin
      @(posedge clk);
      #1;
      fill_we = 2'b00;
      if ($urandom_range(0, 2) == 0) begin
        logic bank;
        bank = ($urandom_range(0, 7) == 0) ? read_bank : !read_bank;
        fill_addr = ADDR_BITS'(48 + $urandom_range(0, 15));
        fill_wdata = 16'($urandom());
        fill_we[bank] = 1'b1;
        mirror[bank][fill_addr] = fill_wdata;
      end
    end
  end

  initial begin
    errors = 0;
    reads_done = 0;
    read_bank = 1'b0;
    for (int client = 0; client < CLIENTS; client++) begin
      waiting[client] = 0;
      pushed[client] = 0;
      popped[client] = 0;
    end
    for (int bank = 0; bank < 2; bank++) begin
      for (int word = 0; word < 64; word++) begin
        memory[bank][word] = 16'(bank * 64 + word);
        mirror[bank][word] = 16'(bank * 64 + word);
      end
    end
    rst_n = 1'b0;
    repeat (4) begin
      @(posedge clk);
    end
    #1;
    rst_n = 1'b1;
    $display("mem_arb_tb: %0d clients on bank 0", CLIENTS);
    repeat (20000) begin
      @(posedge clk);
    end
    if (errors == 0 && reads_done > 1000) begin
      $display("PASS mem_arb_tb: %0d reads checked", reads_done);
    end else begin
      $display("FAIL mem_arb_tb: %0d errors, %0d reads checked", errors, reads_done);
    end
    $finish;
  end

endmodule
