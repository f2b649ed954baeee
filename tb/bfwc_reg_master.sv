`timescale 1ns/1ps

module bfwc_reg_master (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  input  logic        checking,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  import bfwc_pkg::*;
  import bfwc_tb_pkg::*;

  localparam int TIMEOUT_CYCLES = 2000;

  bit acknowledged;  // the present request has had its acknowledge
  bit core_reset_seen;  // the core was in reset during the present request
  bit ack_before;
  bit req_before;
  bit hold_in_reset;  // raise the next request while reg_rst_n is still low
  bit at_once;  // raise the next request now, not on the next falling edge
  longint unsigned transfers;
  realtime request_time;
  realtime ack_time;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    acknowledged = 1'b0;
    core_reset_seen = 1'b0;
    ack_before = 1'b0;
    req_before = 1'b0;
    hold_in_reset = 1'b0;
    at_once = 1'b0;
    transfers = 0;
    request_time = 0;
    ack_time = 0;
  end

  // TRANSFER
  // One process performs the transfers in turn. A caller posts its request and waits until it is done.
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    bit hold;
    bit at_once;
  } request_t;

  request_t requests[$];
  int unsigned posted;
  int unsigned finished;
  logic [31:0] result_data;
  bit result_cancelled;
  // Each caller's result is kept by its ticket, because the next queued request starts in the
  // same time step as the caller wakes.
  logic [31:0] ticket_data [int unsigned];
  bit ticket_cancelled [int unsigned];
  event arrived;
  event completed;

  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit cancelled);
    int unsigned ticket;
    requests.push_back('{write, address, data, hold_in_reset, at_once});
    hold_in_reset = 1'b0;
    at_once = 1'b0;
    posted++;
    ticket = posted;
    ->arrived;
    while (finished < ticket)
      @(completed);
    read_data = ticket_data[ticket];
    cancelled = ticket_cancelled[ticket];
    ticket_data.delete(ticket);
    ticket_cancelled.delete(ticket);
  endtask

  // A reset of the register side cancels the transfer, as it resets the master too
  initial begin
    request_t request;
    int cycles;
    posted = 0;
    finished = 0;
    result_data = '0;
    result_cancelled = 1'b0;
    forever begin
      if (requests.size() == 0)
        @(arrived);
      request = requests.pop_front();
      result_cancelled = 1'b0;
      result_data = '0;

      // Inputs change on the falling edge, so the block and the checks see them settled at the rising edge. A
      // request that waited for the end of a reset is raised at once, in the first cycle after it.
      if (request.hold && reg_rst_n !== 1'b1)
        @(negedge reg_clk);
      else if (reg_rst_n !== 1'b1) begin
        while (reg_rst_n !== 1'b1)
          @(posedge reg_rst_n);
        #0.001;
      end else if (request.at_once)
        #0.001;
      else
        @(negedge reg_clk);
      reg_we <= request.write;
      reg_addr <= request.address;
      reg_wdata <= request.write ? request.data : next_random(32'(request.address) + 32'(transfers)) >> 1;
      reg_req <= 1'b1;
      request_time = $realtime;
      transfers++;

      cycles = 0;
      forever begin
        @(negedge reg_clk or negedge reg_rst_n);
        if (reg_rst_n !== 1'b1 && !request.hold) begin
          reg_req <= 1'b0;
          result_cancelled = 1'b1;
          break;
        end
        if (reg_ack === 1'b1)
          break;
        cycles++;
        if (cycles > TIMEOUT_CYCLES)
          fail($sformatf("no acknowledge for the register %s of address %h", request.write ? "write" : "read",
                         request.address));
      end

      // The master may change the request's fields once the acknowledge has come
      if (!result_cancelled) begin
        result_data = reg_rdata;
        ack_time = $realtime;
        reg_req <= 1'b0;
        reg_we <= transfers[0];
        reg_addr <= 16'(next_random(32'(transfers)));
        reg_wdata <= next_random(32'(transfers) ^ 32'h00FF_FF00);
        cycles = 0;
        forever begin
          @(negedge reg_clk or negedge reg_rst_n);
          if (reg_rst_n !== 1'b1 || reg_ack === 1'b0)
            break;
          if (!request.write && reg_rdata !== result_data)
            fail($sformatf("reg_rdata changed while reg_ack was high: %h, was %h", reg_rdata, result_data));
          cycles++;
          if (cycles > TIMEOUT_CYCLES)
            fail($sformatf("reg_ack stays high after the request fell (address %h)", request.address));
        end
      end
      ticket_data[finished + 1] = result_data;
      ticket_cancelled[finished + 1] = result_cancelled;
      finished++;
      ->completed;
    end
  end

  // PROTOCOL CHECKS
  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      acknowledged <= 1'b0;
      ack_before <= 1'b0;
      req_before <= 1'b0;
    end else if (checking) begin
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown");
      if (reg_ack === 1'b1 && !ack_before && (acknowledged || !req_before))
        fail($sformatf("acknowledge with no request waiting (address %h)", reg_addr));
      if (reg_ack === 1'b1 && !ack_before)
        acknowledged <= 1'b1;
      else if (reg_req && !req_before)
        acknowledged <= 1'b0;
      if (reg_ack === 1'b0 && ack_before && reg_req && req_before && !core_reset_seen)
        fail($sformatf("reg_ack fell before reg_req (address %h)", reg_addr));
      if (reg_ack === 1'b1 && !reg_we && $isunknown(reg_rdata))
        fail("reg_rdata is unknown while reg_ack is high after a read");
      ack_before <= reg_ack === 1'b1;
      req_before <= reg_req;
    end
  end

  always @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n)
      core_reset_seen <= 1'b1;
    else if (!reg_req)
      core_reset_seen <= 1'b0;
  end

  // Acknowledge is low from the first edge of a register reset
  always @(negedge reg_clk) begin
    if (checking && reg_rst_n === 1'b0 && reg_ack !== 1'b0)
      fail("reg_ack is not low during the register reset");
  end

endmodule
