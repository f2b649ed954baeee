// Unit testbench of the register port bridge and its reset cases.
`timescale 1ns / 1ps
module reg_cdc_tb;

  localparam real CLK_HALF = 0.5555;
  localparam real REG_HALF = 5.0;
  localparam real RESET_NS = 50.0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = 16'h0;
  logic [31:0] reg_wdata = 32'h0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic clk_rst_n;
  logic reg_clk_rst_n;
  logic bus_req;
  logic bus_we;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic bus_ack;
  logic [31:0] bus_rdata;

  always #(CLK_HALF) clk = !clk;
  initial begin
    #(3.3);
    forever #(REG_HALF) reg_clk = !reg_clk;
  end

  bfwc_rst_sync u_rst_sync_clk (
    .clk(clk), .rst_n_async(rst_n), .test_mode(1'b0), .rst_n(clk_rst_n)
  );

  bfwc_rst_sync u_rst_sync_reg (
    .clk(reg_clk), .rst_n_async(reg_rst_n), .test_mode(1'b0), .rst_n(reg_clk_rst_n)
  );

  bfwc_reg_cdc dut (
    .reg_clk(reg_clk), .reg_rst_n(reg_clk_rst_n), .reg_rst_n_async(reg_rst_n),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .clk(clk), .rst_n(clk_rst_n),
    .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_ack(bus_ack), .bus_rdata(bus_rdata)
  );

  // BUS RESPONDER
  // Sixteen words cleared by the core reset; every performed write is logged by its data.
  // The acknowledge comes two cycles after the request, as from the register file.
  logic [31:0] words [16];
  logic bus_read = 1'b0;
  int writes_seen [int];
  int errors = 0;
  bit reg_cdc_checks = 0;

  // No control output is unknown once both resets have acted
  always @(posedge reg_clk) begin
    if (reg_cdc_checks && $isunknown({reg_ack, dut.request})) begin
      $display("ERROR %0t: unknown control output on the register port side", $time);
      errors++;
    end
  end

  always @(posedge clk) begin
    if (reg_cdc_checks && $isunknown({bus_req, dut.acknowledge})) begin
      $display("ERROR %0t: unknown control output on the core side", $time);
      errors++;
    end
  end

  always @(posedge clk) begin
    if (!clk_rst_n) begin
      bus_ack <= 1'b0;
      bus_read <= 1'b0;
      for (int n = 0; n < 16; n++) begin
        words[n] <= 32'h0;
      end
    end else begin
      bus_read <= bus_req;
      bus_ack <= bus_read;
      if (bus_read) begin
        bus_rdata <= words[bus_addr[3:0]];
      end
      if (bus_req) begin
        if (bus_we) begin
          words[bus_addr[3:0]] <= bus_wdata;
          if (writes_seen.exists(int'(bus_wdata))) begin
            writes_seen[int'(bus_wdata)] = writes_seen[int'(bus_wdata)] + 1;
          end else begin
            writes_seen[int'(bus_wdata)] = 1;
          end
        end
      end
    end
  end

  // PORT CHECKS
  // An acknowledge may rise only while a request is held and never twice for one request.
  int acks_this_request = 0;

  always @(posedge reg_ack) begin
    acks_this_request = acks_this_request + 1;
    if (!reg_req) begin
      $display("ERROR %0t: acknowledge without a request", $time);
      errors++;
    end
    if (acks_this_request > 1) begin
      $display("ERROR %0t: second acknowledge for one request", $time);
      errors++;
    end
  end

  // A reg_clk reset ends the request; one still held at the release is a new one.
  always @(negedge reg_rst_n) begin
    acks_this_request = 0;
  end

  // MASTER
  // Returns 1 when the acknowledge came; gives up on a reg_clk reset or after the timeout.
  task automatic transfer(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                          input bit hold_through_reset, output bit acked,
                          output logic [31:0] rdata);
    int cycles;
    acked = 0;
    cycles = 0;
    @(posedge reg_clk);
    #1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    acks_this_request = 0;
    while (!reg_ack && cycles < 400) begin
      @(posedge reg_clk);
      #1;
      cycles++;
      if (!reg_rst_n && !hold_through_reset) begin
        reg_req = 1'b0;
        return;
      end
    end
    if (!reg_ack) begin
      $display("ERROR %0t: transfer to %h hung", $time, addr);
      errors++;
      reg_req = 1'b0;
      return;
    end
    acked = 1;
    rdata = reg_rdata;
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack && cycles < 400) begin
      @(posedge reg_clk);
      #1;
      cycles++;
    end
    if (reg_ack) begin
      $display("ERROR %0t: acknowledge stuck high", $time);
      errors++;
    end
  endtask

  task automatic check_write_read(input logic [15:0] addr, input logic [31:0] data);
    bit acked;
    logic [31:0] rdata;
    transfer(1'b1, addr, data, 0, acked, rdata);
    if (!acked) begin
      $display("ERROR %0t: write %h not acknowledged", $time, addr);
      errors++;
    end
    transfer(1'b0, addr, 32'h0, 0, acked, rdata);
    if (!acked || rdata !== data) begin
      $display("ERROR %0t: read %h gave %h, expected %h", $time, addr, rdata, data);
      errors++;
    end
  endtask

  task automatic pulse_reset(input bit core, input bit port, input real delay_ns);
    #(delay_ns);
    if (core) rst_n = 1'b0;
    if (port) reg_rst_n = 1'b0;
    #(RESET_NS);
    if (core) rst_n = 1'b1;
    if (port) reg_rst_n = 1'b1;
  endtask

  // CASES
  int tag = 32'h1000;
  int outcome [string];

  function automatic void tally(input string name);
    if (outcome.exists(name)) begin
      outcome[name] = outcome[name] + 1;
    end else begin
      outcome[name] = 1;
    end
  endfunction

  initial begin
    bit acked;
    logic [31:0] rdata;
    #(RESET_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #(20.0);
    reg_cdc_checks = 1;

    // Normal operation
    for (int n = 0; n < 8; n++) begin
      check_write_read(16'(n), 32'hA5000000 + 32'(n));
    end
    $display("normal transfers done, errors %0d", errors);

    // Core reset alone in every clk cycle of a write
    for (int offset = 0; offset < 100; offset++) begin
      tag++;
      fork
        transfer(1'b1, 16'h3, tag, 0, acked, rdata);
        pulse_reset(1, 0, 1.0 + offset * 2 * CLK_HALF);
      join
      if (!acked) begin
        $display("ERROR %0t: write cut by a core reset at %0d got no acknowledge", $time, offset);
        errors++;
      end
      if (!writes_seen.exists(tag) || writes_seen[tag] > 2) begin
        $display("ERROR %0t: write cut by a core reset at %0d performed %0d times", $time,
                 offset, writes_seen.exists(tag) ? writes_seen[tag] : 0);
        errors++;
      end
      tally($sformatf("core reset: acknowledged, performed %0d times",
                      writes_seen.exists(tag) ? writes_seen[tag] : 0));
      #(100.0);
      check_write_read(16'h5, tag);
    end
    $display("core reset sweep done, errors %0d", errors);

    // Reset of the register port alone in every clk cycle of a write
    for (int offset = 0; offset < 100; offset++) begin
      tag++;
      fork
        transfer(1'b1, 16'h4, tag, offset % 2 == 1, acked, rdata);
        pulse_reset(0, 1, 1.0 + offset * 2 * CLK_HALF);
      join
      if (writes_seen.exists(tag) && writes_seen[tag] > 2) begin
        $display("ERROR %0t: write cut by a port reset performed %0d times", $time,
                 writes_seen[tag]);
        errors++;
      end
      if (offset % 2 == 1 && !acked) begin
        $display("ERROR %0t: request held through a port reset got no acknowledge", $time);
        errors++;
      end
      tally($sformatf("port reset, request %s: %s, performed %0d times",
                      offset % 2 == 1 ? "held" : "dropped", acked ? "acknowledged" : "cancelled",
                      writes_seen.exists(tag) ? writes_seen[tag] : 0));
      #(100.0);
      check_write_read(16'h6, tag);
    end
    $display("port reset sweep done, errors %0d", errors);

    // Both resets together in every clk cycle of a read
    for (int offset = 0; offset < 100; offset++) begin
      fork
        transfer(1'b0, 16'h6, 32'h0, 0, acked, rdata);
        pulse_reset(1, 1, 1.0 + offset * 2 * CLK_HALF);
      join
      #(100.0);
      check_write_read(16'h7, 32'h7000 + 32'(offset));
    end
    $display("double reset sweep done, errors %0d", errors);

    // Request in the first reg_clk cycle after each reset
    pulse_reset(1, 0, 0.0);
    check_write_read(16'h2, 32'h12345678);
    pulse_reset(0, 1, 0.0);
    check_write_read(16'h2, 32'h23456789);
    pulse_reset(1, 1, 0.0);
    check_write_read(16'h2, 32'h3456789A);

    // Request held high through a port reset is a new request
    tag++;
    fork
      begin
        @(posedge reg_clk);
        #1;
        reg_we = 1'b1;
        reg_addr = 16'h9;
        reg_wdata = tag;
        reg_req = 1'b1;
        acks_this_request = 0;
      end
      pulse_reset(0, 1, 3.0);
    join
    repeat (100) @(posedge reg_clk);
    if (acks_this_request != 1 || !writes_seen.exists(tag)) begin
      $display("ERROR %0t: request held through a port reset: %0d acknowledges", $time,
               acks_this_request);
      errors++;
    end
    #1;
    reg_req = 1'b0;
    repeat (10) @(posedge reg_clk);

    foreach (outcome[name]) begin
      $display("outcome %s: %0d", name, outcome[name]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2000000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
