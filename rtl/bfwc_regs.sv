// Register file of the configuration and status registers.
module bfwc_regs
  import bfwc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // REGISTER BUS
  input  logic             bus_req,
  input  logic             bus_we,
  input  logic [15:0]      bus_addr,
  input  logic [31:0]      bus_wdata,  // held until the next bus_req
  output logic             bus_ack,    // two cycles after bus_req
  output logic [31:0]      bus_rdata,

  // CONFIGURATION
  output logic             enable,
  output logic [7:0][14:0] variance,
  output logic [14:0]      delta,
  output logic             floor_write,
  output logic [7:0]       floor_data,
  input  logic [7:0]       floor_value,

  // EVENTS
  input  logic             event_rejected,
  input  logic             event_dropped,
  input  logic             event_discarded,
  input  logic             event_floor,  // kept for the respin, no status bit in this revision
  input  logic             event_precoder_sent,
  input  logic             busy
);

  // DECODE
  logic write;
  logic write_control;
  logic write_status;
  logic write_loading;
  logic write_floor;
  logic [7:0] write_variance;

  assign write = bus_req && bus_we;
  assign write_control = write && (bus_addr == ADDR_CONTROL);
  assign write_status = write && (bus_addr == ADDR_STATUS);
  assign write_loading = write && (bus_addr == ADDR_LOADING);
  assign write_floor = write && (bus_addr == ADDR_PIVOT_FLOOR);

  for (genvar n = 0; n < 8; n++) begin : g_variance_decode
    assign write_variance[n] = write && (bus_addr == ADDR_VARIANCE + 16'(n));
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      delta <= LOADING_RESET;
    end else begin
      if (write_control) begin
        enable <= bus_wdata[0];
      end
      if (write_loading) begin
        delta <= bus_wdata[14:0];
      end
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_variance
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        variance[n] <= 15'h0;
      end else if (write_variance[n]) begin
        variance[n] <= bus_wdata[14:0];
      end
    end
  end

  assign floor_write = write_floor;
  assign floor_data = bus_wdata[7:0];

  // STATUS
  // Reads and clears of STATUS act one cycle after the bus request, in the same cycle, so an
  // event is either seen by a read or kept through a clear. The clear strobe is a flop of its
  // own, with the write data still held on the bus, so that the respin's sticky bit can reuse it.
  logic status_clear;
  logic rejected;
  logic dropped;
  logic discarded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_clear <= 1'b0;
      rejected <= 1'b0;
      dropped <= 1'b0;
      discarded <= 1'b0;
    end else begin
      status_clear <= write_status;
      rejected <= event_rejected || (rejected && !(status_clear && bus_wdata[1]));
      dropped <= event_dropped || (dropped && !(status_clear && bus_wdata[2]));
      discarded <= event_discarded || (discarded && !(status_clear && bus_wdata[3]));
    end
  end

  // PRECODER COUNT
  logic [15:0] precoder_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      precoder_count <= 16'h0;
    end else if (event_precoder_sent) begin
      precoder_count <= precoder_count + 16'h1;
    end
  end

  // READ
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'h0;
    case (bus_addr)
      ADDR_CAPABILITY: read_data = {BLOCK_ID, 8'h0, 8'(LANES)};
      ADDR_CONTROL: read_data = {31'h0, enable};
      ADDR_STATUS: read_data = {27'h0, 1'b0, discarded, dropped, rejected, busy};
      ADDR_LOADING: read_data = {17'h0, delta};
      ADDR_PIVOT_FLOOR: read_data = {24'h0, floor_value};
      ADDR_PRECODER_COUNT: read_data = {16'h0, precoder_count};
      ADDR_VARIANCE + 16'd0: read_data = {17'h0, variance[0]};
      ADDR_VARIANCE + 16'd1: read_data = {17'h0, variance[1]};
      ADDR_VARIANCE + 16'd2: read_data = {17'h0, variance[2]};
      ADDR_VARIANCE + 16'd3: read_data = {17'h0, variance[3]};
      ADDR_VARIANCE + 16'd4: read_data = {17'h0, variance[4]};
      ADDR_VARIANCE + 16'd5: read_data = {17'h0, variance[5]};
      ADDR_VARIANCE + 16'd6: read_data = {17'h0, variance[6]};
      ADDR_VARIANCE + 16'd7: read_data = {17'h0, variance[7]};
      default: read_data = 32'h0;
    endcase
  end

  logic read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read <= 1'b0;
      bus_ack <= 1'b0;
      bus_rdata <= 32'h0;
    end else begin
      read <= bus_req;
      bus_ack <= read;
      if (read) begin
        bus_rdata <= read_data;
      end
    end
  end

endmodule
