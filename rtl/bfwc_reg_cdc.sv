// Register port bridge from reg_clk to the clk domain with level request and acknowledge.
module bfwc_reg_cdc (
  // REGISTER PORT SIDE
  input  logic        reg_clk,
  input  logic        reg_rst_n,        // synchronized
  input  logic        reg_rst_n_async,  // raw pin
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst_n,            // synchronized
  output logic        bus_req,
  output logic        bus_we,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata
);

  // REG_CLK SIDE STATE
  logic        pending;       // accepted at the port, not yet acknowledged
  logic        request;       // level request into clk
  logic        port_ack;
  logic        reg_up;        // reg_clk side out of reset
  logic        held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        acknowledge_sync;
  logic        core_up_sync;

  // CLK SIDE STATE
  logic        core_up;       // out of reset and request seen low since
  logic        armed;         // request seen low since the last access
  logic        access;        // register bus access in flight
  logic        acknowledge;   // level acknowledge into reg_clk
  logic [31:0] held_rdata;
  logic        request_sync;
  logic        reg_up_sync;

  // CROSSINGS
  bfwc_sync u_sync_request (
    .clk(clk),
    .d  (request),
    .q  (request_sync)
  );

  bfwc_sync u_sync_reg_up (
    .clk(clk),
    .d  (reg_up),
    .q  (reg_up_sync)
  );

  bfwc_sync u_sync_acknowledge (
    .clk(reg_clk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  bfwc_sync u_sync_core_up (
    .clk(reg_clk),
    .d  (core_up),
    .q  (core_up_sync)
  );

  // PORT ACCEPT AND COMPLETION
  logic port_accept;
  logic complete;
  logic request_next;

  assign port_accept = reg_req && !pending && !port_ack;
  assign complete = request && acknowledge_sync;

  // The request drops while the core side is down and rises again only after the old
  // acknowledge has gone, so a request cut by a core reset is performed once after it.
  assign request_next = pending && !complete && core_up_sync && (request || !acknowledge_sync);

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
      port_ack <= 1'b0;
      reg_up <= 1'b0;
      reg_rdata <= 32'h0;
    end else begin
      reg_up <= 1'b1;
      request <= request_next;
      if (port_accept) begin
        pending <= 1'b1;
      end else if (complete) begin
        pending <= 1'b0;
      end
      if (complete) begin
        port_ack <= 1'b1;
      end else if (!reg_req) begin
        port_ack <= 1'b0;
      end
      if (complete) begin
        reg_rdata <= held_rdata;
      end
    end
  end

  // Request fields have no reset: they stay stable while the core side may still sample them.
  always_ff @(posedge reg_clk) begin
    if (port_accept) begin
      held_we <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  assign reg_ack = port_ack && reg_rst_n_async;

  // CORE SIDE HANDSHAKE
  logic core_accept;

  assign core_accept = request_sync && armed && reg_up_sync && !access && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up <= 1'b0;
      armed <= 1'b0;
      access <= 1'b0;
      acknowledge <= 1'b0;
      bus_req <= 1'b0;
    end else begin
      bus_req <= core_accept;
      if (!request_sync) begin
        core_up <= 1'b1;
      end
      if (!request_sync) begin
        armed <= 1'b1;
      end else if (core_accept) begin
        armed <= 1'b0;
      end
      if (core_accept) begin
        access <= 1'b1;
      end else if (bus_ack) begin
        access <= 1'b0;
      end
      if (access && bus_ack && reg_up_sync) begin
        acknowledge <= 1'b1;
      end else if (!request_sync || !reg_up_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Bus fields and read data hold until the next access and need no reset.
  always_ff @(posedge clk) begin
    if (core_accept) begin
      bus_we <= held_we;
      bus_addr <= held_addr;
      bus_wdata <= held_wdata;
    end
    if (access && bus_ack) begin
      held_rdata <= bus_rdata;
    end
  end

endmodule
