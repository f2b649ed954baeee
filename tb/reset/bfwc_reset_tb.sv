`timescale 1ns/1ps

module bfwc_reset_tb;

  localparam realtime CLK_PERIOD = 1.111;
  localparam realtime REG_PERIOD = 10.0;

  // PORTS
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic csi_valid;
  logic csi_ready;
  logic csi_last;
  logic [63:0] csi_data;
  logic wgt_valid;
  logic wgt_ready;
  logic wgt_last;
  logic [127:0] wgt_data;
  logic [15:0] wgt_tag;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  bfwc dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .csi_valid(csi_valid),
    .csi_ready(csi_ready),
    .csi_last(csi_last),
    .csi_data(csi_data),
    .wgt_valid(wgt_valid),
    .wgt_ready(wgt_ready),
    .wgt_last(wgt_last),
    .wgt_data(wgt_data),
    .wgt_tag(wgt_tag),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SETTINGS
  realtime reset_ns;       // length of both resets
  realtime watch_ns;       // how long the outputs are watched after the release
  realtime reg_phase;
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("reset_ns=%f", reset_ns))
      reset_ns = 50.0;
    if (!$value$plusargs("watch_ns=%f", watch_ns))
      watch_ns = 2000.0;
    reg_phase = real'($urandom(seed) % 10000) / 1000.0;
  end

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(reg_phase);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // CONTROL OUTPUTS
  // scan_out is left out: it follows the chains, which nothing resets.
  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(csi_ready))
      names = {names, " csi_ready"};
    if ($isunknown(wgt_valid))
      names = {names, " wgt_valid"};
    if ($isunknown(wgt_last))
      names = {names, " wgt_last"};
    if ($isunknown(wgt_tag))
      names = {names, $sformatf(" wgt_tag=%b", wgt_tag)};
    if ($isunknown(reg_ack))
      names = {names, " reg_ack"};
    return names;
  endfunction

  bit watching;
  int failures;
  int samples;

  task automatic sample(string moment);
    string names;
    if (!watching)
      return;
    samples++;
    names = unknown_outputs();
    if (names != "") begin
      if (failures < 5)
        $display("%t: unknown at %s:%s", $realtime, moment, names);
      failures++;
    end
  endtask

  always @(posedge clk)
    sample("clk edge");

  always @(posedge reg_clk)
    sample("reg_clk edge");

  always @(csi_ready or wgt_valid or wgt_last or wgt_tag or reg_ack)
    sample("output change");

  // RESET SEQUENCE
  // The design starts unknown, the clocks run and every input sits at its idle value.
  initial begin
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    csi_valid = 1'b0;
    csi_last = 1'b0;
    csi_data = '0;
    wgt_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    watching = 1'b0;
    failures = 0;
    samples = 0;

    $timeformat(-9, 3, " ns", 12);
    #(20.0 + real'($urandom(seed + 1) % 1000) / 1000.0);
    $display("%t: unknown before reset:%s", $realtime, unknown_outputs());
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("%t: both resets released after %0.1f ns", $realtime, reset_ns);

    watching = 1'b1;
    sample("release");
    #(watch_ns);
    watching = 1'b0;

    $display("%t: %0d samples in %0.0f ns, %0d with an unknown control output", $realtime,
             samples, watch_ns, failures);
    $display("data outputs at the end: wgt_data %0s, reg_rdata %0s",
             $isunknown(wgt_data) ? "unknown" : "known", $isunknown(reg_rdata) ? "unknown" : "known");
    if (failures != 0) begin
      $error("a control output was unknown after reset");
      $display("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
