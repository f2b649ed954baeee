// Unit testbench of the register file.
`timescale 1ns / 1ps
module regs_tb;

  import bfwc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bus_req = 1'b0;
  logic bus_we = 1'b0;
  logic [15:0] bus_addr = 16'h0;
  logic [31:0] bus_wdata = 32'h0;
  logic bus_ack;
  logic [31:0] bus_rdata;
  logic enable;
  logic [7:0][14:0] variance;
  logic [14:0] delta;
  logic floor_write;
  logic [7:0] floor_data;
  logic [7:0] floor_value = 8'h0;
  logic event_rejected = 1'b0;
  logic event_dropped = 1'b0;
  logic event_discarded = 1'b0;
  logic event_floor = 1'b0;
  logic event_precoder_sent = 1'b0;
  logic busy = 1'b0;

  always #0.5555 clk = !clk;

  bfwc_regs dut (.*);

  // Pivot floor flops as the pivot unit keeps them
  always @(posedge clk) begin
    if (!rst_n) floor_value <= 8'h0;
    else if (floor_write) floor_value <= floor_data;
  end

  int errors = 0;

  // No control output is unknown once the reset has acted
  always @(posedge clk) begin
    if (rst_n && $isunknown({bus_ack, enable, floor_write, delta, variance})) begin
      $display("ERROR %0t: unknown control output", $time);
      errors++;
    end
  end
  logic [15:0] unlisted [6] = '{16'h6, 16'h7, 16'h10, 16'h100, 16'h8008, 16'hFFFF};

  task automatic access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    @(posedge clk);
    #0.1;
    bus_req = 1'b1;
    bus_we = we;
    bus_addr = addr;
    bus_wdata = wdata;
    @(posedge clk);
    #0.1;
    bus_req = 1'b0;
    @(posedge clk);
    #0.1;
    if (bus_ack !== 1'b1) begin
      $display("ERROR %0t: no acknowledge two cycles after the request", $time);
      errors++;
    end
    rdata = bus_rdata;
    // Bus fields stay held until the next request, as the bridge keeps them.
    repeat (3) @(posedge clk);
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    access(1'b0, addr, 32'h0, rdata);
    if (rdata !== expected) begin
      $display("ERROR %0t: read %h gave %h, expected %h", $time, addr, rdata, expected);
      errors++;
    end
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    access(1'b1, addr, data, rdata);
  endtask

  // Reads STATUS with an event at the given cycle after the request.
  task automatic read_with_event(input int event_cycle, output logic [31:0] rdata);
    @(posedge clk);
    #0.1;
    bus_req = 1'b1;
    bus_we = 1'b0;
    bus_addr = ADDR_STATUS;
    for (int cycle = 0; cycle < 3; cycle++) begin
      if (cycle == event_cycle) event_dropped = 1'b1;
      @(posedge clk);
      #0.1;
      if (cycle == 1) rdata = bus_rdata;
      bus_req = 1'b0;
      event_dropped = 1'b0;
    end
    rdata = bus_rdata;
    repeat (2) @(posedge clk);
  endtask

  // Pulses one event input for one cycle at the given cycle after the next bus request.
  task automatic clear_with_event(input int bit_index, input int event_cycle, input logic [31:0] data);
    @(posedge clk);
    #0.1;
    bus_req = 1'b1;
    bus_we = 1'b1;
    bus_addr = ADDR_STATUS;
    bus_wdata = data;
    for (int cycle = 0; cycle < 3; cycle++) begin
      if (cycle == event_cycle) begin
        if (bit_index == 1) event_rejected = 1'b1;
        if (bit_index == 2) event_dropped = 1'b1;
        if (bit_index == 3) event_discarded = 1'b1;
      end
      @(posedge clk);
      #0.1;
      bus_req = 1'b0;
      event_rejected = 1'b0;
      event_dropped = 1'b0;
      event_discarded = 1'b0;
    end
    repeat (2) @(posedge clk);
  endtask

  initial begin
    repeat (5) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    // Reset values and unlisted addresses
    expect_read(ADDR_CAPABILITY, {BLOCK_ID, 8'h0, 8'(LANES)});
    expect_read(ADDR_CONTROL, 32'h0);
    expect_read(ADDR_STATUS, 32'h0);
    expect_read(ADDR_LOADING, 32'h100);
    expect_read(ADDR_PIVOT_FLOOR, 32'h0);
    expect_read(ADDR_PRECODER_COUNT, 32'h0);
    for (int n = 0; n < 8; n++) expect_read(ADDR_VARIANCE + 16'(n), 32'h0);
    foreach (unlisted[n]) begin
      write(unlisted[n], 32'hFFFFFFFF);
      expect_read(unlisted[n], 32'h0);
    end

    // Read-write fields with reserved bits set
    write(ADDR_CONTROL, 32'hFFFFFFFF);
    expect_read(ADDR_CONTROL, 32'h1);
    if (enable !== 1'b1) begin
      $display("ERROR: enable output");
      errors++;
    end
    write(ADDR_LOADING, 32'hFFFF1234);
    expect_read(ADDR_LOADING, 32'h1234);
    write(ADDR_PIVOT_FLOOR, 32'hFFFFFF5A);
    expect_read(ADDR_PIVOT_FLOOR, 32'h5A);
    for (int n = 0; n < 8; n++) write(ADDR_VARIANCE + 16'(n), 32'hFFFF0000 | 32'(n * 4099 + 1));
    for (int n = 0; n < 8; n++) begin
      expect_read(ADDR_VARIANCE + 16'(n), 32'((n * 4099 + 1) & 16'h7FFF));
      if (variance[n] !== 15'(n * 4099 + 1)) begin
        $display("ERROR: variance output %0d", n);
        errors++;
      end
    end
    if (delta !== 15'h1234) begin
      $display("ERROR: delta output");
      errors++;
    end

    // Read-only registers ignore writes
    write(ADDR_CAPABILITY, 32'h0);
    expect_read(ADDR_CAPABILITY, {BLOCK_ID, 8'h0, 8'(LANES)});
    write(ADDR_PRECODER_COUNT, 32'hFFFF);
    expect_read(ADDR_PRECODER_COUNT, 32'h0);

    // Status bits, BUSY and the reserved FLOOR bit
    busy = 1'b1;
    expect_read(ADDR_STATUS, 32'h1);
    busy = 1'b0;
    @(posedge clk);
    #0.1;
    event_rejected = 1'b1;
    event_floor = 1'b1;
    @(posedge clk);
    #0.1;
    event_rejected = 1'b0;
    event_floor = 1'b0;
    expect_read(ADDR_STATUS, 32'h2);
    @(posedge clk);
    #0.1;
    event_dropped = 1'b1;
    event_discarded = 1'b1;
    @(posedge clk);
    #0.1;
    event_dropped = 1'b0;
    event_discarded = 1'b0;
    expect_read(ADDR_STATUS, 32'hE);
    write(ADDR_STATUS, 32'h0);
    expect_read(ADDR_STATUS, 32'hE);
    write(ADDR_STATUS, 32'h4);
    expect_read(ADDR_STATUS, 32'hA);
    write(ADDR_STATUS, 32'hFFFFFFFF);
    expect_read(ADDR_STATUS, 32'h0);

    // The clear acts one cycle after the bus request. An event in that cycle or later
    // leaves the bit set; an event in the request cycle is cleared with it.
    for (int index = 1; index <= 3; index++) begin
      for (int cycle = 0; cycle < 3; cycle++) begin
        clear_with_event(index, cycle, 32'h1F);
        expect_read(ADDR_STATUS, cycle == 0 ? 32'h0 : 32'(1 << index));
        write(ADDR_STATUS, 32'h1F);
        expect_read(ADDR_STATUS, 32'h0);
      end
    end

    // An event is either seen by a read or kept through a clear issued in the same cycle
    for (int cycle = 0; cycle < 3; cycle++) begin
      logic [31:0] rdata;
      logic [31:0] kept;
      read_with_event(cycle, rdata);
      write(ADDR_STATUS, 32'h1F);
      clear_with_event(2, cycle, 32'h1F);
      access(1'b0, ADDR_STATUS, 32'h0, kept);
      write(ADDR_STATUS, 32'h1F);
      if (!rdata[2] && !kept[2]) begin
        $display("ERROR %0t: event in cycle %0d lost between a read and a clear", $time, cycle);
        errors++;
      end
    end

    // Precoder count
    for (int n = 0; n < 5; n++) begin
      @(posedge clk);
      #0.1;
      event_precoder_sent = 1'b1;
      @(posedge clk);
      #0.1;
      event_precoder_sent = 1'b0;
    end
    expect_read(ADDR_PRECODER_COUNT, 32'h5);

    // Reset returns every field
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    expect_read(ADDR_CONTROL, 32'h0);
    expect_read(ADDR_LOADING, 32'h100);
    expect_read(ADDR_PIVOT_FLOOR, 32'h0);
    expect_read(ADDR_PRECODER_COUNT, 32'h0);
    expect_read(ADDR_VARIANCE + 16'd7, 32'h0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(100000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
