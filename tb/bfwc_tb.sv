`timescale 1ns/1ps

module bfwc_tb;

  import bfwc_pkg::*;
  import bfwc_tb_pkg::*;

  // CASES
  localparam string WORKLOAD_CASE = "workload";
  string model_cases [$];
  string random_cases [$];
  string malformed_cases [$];
  int floor_override;  // PIVOT_FLOOR to program over a case's own, or -1

  localparam realtime RESET_NS = 50.0;  // minimum length of either reset

  // CLOCKS AND RESETS
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  real clk_period;
  real clk_high;
  real reg_high;
  real reg_low;
  real reg_phase;
  real reg_period;
  bit reg_realign;
  real reg_offset;  // wanted delay of the next reg_clk rise after a clk rise, or negative
  realtime clk_rise;
  int seed;
  string test;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.111;
    clk_high = $floor(clk_period * 500.0) / 1000.0;
    reg_phase = real'(seed_state(seed, 3) % 10000) / 1000.0;
    reg_period = 10.0;
    reg_realign = 1'b0;
    reg_offset = -1.0;
    clk = 1'b0;
    reg_clk = 1'b0;
    fork
      forever begin
        #(clk_period - clk_high) clk = 1'b1;
        #(clk_high) clk = 1'b0;
      end
      begin
        #(reg_phase);
        forever begin
          reg_high = $floor(reg_period * 500.0) / 1000.0;
          reg_low = reg_period - reg_high;

          // Moves the next rising edge against clk the shorter way, so that the mean period stays as stated
          if (reg_offset >= 0.0) begin
            reg_low += positive_remainder(reg_offset - ($realtime + reg_low - clk_rise) + clk_period / 2.0, clk_period)
                       - clk_period / 2.0;
            reg_offset = -1.0;
          end
          #(reg_low) reg_clk = 1'b1;
          #(reg_high) reg_clk = 1'b0;
          // Puts the next rising edge half a clk cycle away from any clk edge
          if (reg_realign) begin
            @(posedge clk);
            reg_realign = 1'b0;
          end
        end
      end
    join_none
  end

  always @(posedge clk)
    clk_rise = $realtime;

  function automatic real positive_remainder(input real value, input real divisor);
    return value - divisor * $floor(value / divisor);
  endfunction

  // Delay of the present time after the last clk rise, 0 when clk rises in this time step
  function automatic real clk_offset();
    real offset;
    offset = positive_remainder($realtime - clk_rise, clk_period);
    if (offset > clk_period - 0.0005)
      offset = 0.0;
    return offset;
  endfunction

  // Puts the next reg_clk rising edges the given delay after clk rising edges
  task automatic shift_reg_clk(input real offset);
    reg_offset = offset;
    wait (reg_offset < 0.0);
    @(posedge reg_clk);
  endtask

  // DESIGN
  logic        csi_valid;
  logic        csi_ready;
  logic        csi_last;
  logic [63:0] csi_data;
  logic        wgt_valid;
  logic        wgt_ready;
  logic        wgt_last;
  logic [127:0] wgt_data;
  logic [15:0] wgt_tag;
  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  bfwc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .csi_valid (csi_valid),
    .csi_ready (csi_ready),
    .csi_last  (csi_last),
    .csi_data  (csi_data),
    .wgt_valid (wgt_valid),
    .wgt_ready (wgt_ready),
    .wgt_last  (wgt_last),
    .wgt_data  (wgt_data),
    .wgt_tag   (wgt_tag),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (16'h0),
    .scan_out  (scan_out)
  );

  // DRIVERS AND MONITORS
  logic checking;
  logic enable_off;
  int unsigned reports;
  logic at_header;

  bfwc_csi_source u_csi (
    .clk        (clk),
    .rst_n      (rst_n),
    .checking   (checking),
    .enable_off (enable_off),
    .csi_valid  (csi_valid),
    .csi_last   (csi_last),
    .csi_data   (csi_data),
    .csi_ready  (csi_ready),
    .reports    (reports),
    .at_header  (at_header)
  );

  bfwc_weight_sink u_weights (
    .clk       (clk),
    .rst_n     (rst_n),
    .checking  (checking),
    .wgt_valid (wgt_valid),
    .wgt_ready (wgt_ready),
    .wgt_last  (wgt_last),
    .wgt_data  (wgt_data),
    .wgt_tag   (wgt_tag),
    .reports   (reports)
  );

  bfwc_reg_master u_reg (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .rst_n     (rst_n),
    .checking  (checking),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // BENCH STATE
  logic [31:0] shadow [16];  // register contents in the core
  logic [31:0] events;  // STATUS bits that traffic has set
  logic [31:0] random_state;
  logic [14:0] next_tag;

  logic [15:0] register_addresses [$];  // listed and unlisted, 0 to 15
  logic [15:0] writable_addresses [$];

  logic [51:0] config_lines [4096];
  logic [67:0] csi_lines [16384];
  logic [147:0] weight_lines [32768];

  function automatic int draw(int range);
    random_state = next_random(random_state);
    return int'(random_state % 32'(range));
  endfunction

  function automatic logic [31:0] random_word();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reg_cycles(int count);
    repeat (count) @(posedge reg_clk);
  endtask

  // REGISTER ACCESS
  function automatic void reset_shadow();
    for (int address = 0; address < 16; address++)
      shadow[address] = reset_value(16'(address));
    events = '0;
    enable_off = 1'b1;
  endfunction

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit cancelled;
    // The core may take the write before its acknowledge returns
    if (address == ADDR_CONTROL && data[0])
      enable_off = 1'b0;
    u_reg.transfer(1'b1, address, data, ignored, cancelled);
    if (cancelled)
      fail($sformatf("register write of %h cancelled", address));
    if (address < 16 && writable_mask(address) != 0)
      shadow[address] = data & writable_mask(address);
    if (address == ADDR_CONTROL && !data[0])
      enable_off = 1'b1;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit cancelled;
    u_reg.transfer(1'b0, address, '0, data, cancelled);
    if (cancelled)
      fail($sformatf("register read of %h cancelled", address));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic check_configuration(input string what);
    reg_expect(ADDR_CAPABILITY, CAPABILITY_VALUE, what);
    foreach (writable_addresses[i])
      reg_expect(writable_addresses[i], shadow[writable_addresses[i]], what);
  endtask

  // STATUS after the traffic has drained: events seen, not busy, count of precoders sent
  task automatic check_idle_status(input string what);
    reg_expect(ADDR_STATUS, events, what);
    reg_expect(ADDR_PRECODER_COUNT, 32'(u_weights.precoders[15:0]), what);
  endtask

  task automatic clear_events();
    reg_write(ADDR_STATUS, 32'h1F);
    events = '0;
  endtask

  task automatic enable();
    reg_write(ADDR_CONTROL, 32'h1);
  endtask

  // Waits for every report to leave and the block to settle
  task automatic drain();
    u_csi.wait_drained();
    u_weights.wait_done();
    clk_cycles(64);
  endtask

  // CASES FROM THE REFERENCE MODEL
  // Reads a case's files; a missing file or terminator fails the run
  task automatic load_case(input string name, output int config_count, output int csi_count, output int weight_count);
    string folder;
    folder = {"tests/cases/", name, "/"};
    foreach (config_lines[i]) config_lines[i] = '0;
    foreach (csi_lines[i]) csi_lines[i] = '0;
    foreach (weight_lines[i]) weight_lines[i] = '0;
    $readmemh({folder, "config.hex"}, config_lines);
    $readmemh({folder, "csi.hex"}, csi_lines);
    $readmemh({folder, "wgt.hex"}, weight_lines);
    config_count = -1;
    csi_count = -1;
    weight_count = -1;
    for (int i = 0; i < $size(config_lines) && config_count < 0; i++)
      if (config_lines[i] == {52{1'b1}})
        config_count = i;
    for (int i = 0; i < $size(csi_lines) && csi_count < 0; i++)
      if (csi_lines[i] == {68{1'b1}})
        csi_count = i;
    for (int i = 0; i < $size(weight_lines) && weight_count < 0; i++)
      if (weight_lines[i] == {148{1'b1}})
        weight_count = i;
    if (config_count < 0 || csi_count < 0 || weight_count < 0)
      fail($sformatf("case %s: a file is missing or has no end line", name));
  endtask

  // Programs the given register contents with ENABLE set, writing only what differs
  task automatic configure(input logic [31:0] wanted [16]);
    bit changed;
    wanted[ADDR_CONTROL] = 32'h1;
    changed = 1'b0;
    foreach (writable_addresses[i])
      if (wanted[writable_addresses[i]] != shadow[writable_addresses[i]])
        changed = 1'b1;
    if (changed) begin
      // Settings are taken at each header, so the reports before go first
      u_csi.wait_drained();
      foreach (writable_addresses[i])
        if (writable_addresses[i] != ADDR_CONTROL && wanted[writable_addresses[i]] != shadow[writable_addresses[i]])
          reg_write(writable_addresses[i], wanted[writable_addresses[i]]);
      if (shadow[ADDR_CONTROL] != 32'h1)
        enable();
    end
  endtask

  // Settings under which the bench's own reports have known outcomes
  task automatic configure_defaults();
    logic [31:0] wanted [16];
    for (int a = 0; a < 16; a++)
      wanted[a] = reset_value(16'(a));
    configure(wanted);
  endtask

  // Programs the case's configuration over the reset values, then queues its reports and weights
  task automatic queue_case(input string name);
    int config_count;
    int csi_count;
    int weight_count;
    logic [31:0] wanted [16];
    logic [63:0] report [$];
    int weight;
    int length;
    logic [14:0] tag;
    logic [15:0] address;

    load_case(name, config_count, csi_count, weight_count);

    // Configuration
    for (int a = 0; a < 16; a++)
      wanted[a] = reset_value(16'(a));
    for (int i = 0; i < config_count; i++) begin
      address = config_lines[i][47:32];
      if (address < 16)
        wanted[address] = config_lines[i][31:0] & writable_mask(address);
    end
    if (floor_override >= 0)
      wanted[ADDR_PIVOT_FLOOR] = 32'(floor_override);
    configure(wanted);

    // Reports, checked against the expected weights
    weight = 0;
    for (int i = 0; i < csi_count; i++) begin
      report.push_back(csi_lines[i][63:0]);
      u_csi.push(csi_lines[i][64], csi_lines[i][63:0]);
      if (csi_lines[i][64]) begin
        tag = report[0][47:33];
        if (report[0][63:48] != MARKER)
          events[STATUS_DROPPED] = 1'b1;
        else begin
          length = 0;
          while (weight + length < weight_count && !weight_lines[weight + length][144])
            length++;
          length++;
          if (weight + length > weight_count || weight_lines[weight][143:128] != {weight_lines[weight][143], tag})
            fail($sformatf("case %s: expected weights out of step with the report of tag %h", name, tag));
          if (report_rejected(report)) begin
            events[STATUS_REJECTED] = 1'b1;
            if (length != 8 || !weight_lines[weight][143])
              fail($sformatf("case %s: report of tag %h fails the interface checks but is not discarded", name, tag));
          end else if (weight_lines[weight][143]) begin
            events[STATUS_DISCARDED] = 1'b1;
            if (length != 8)
              fail($sformatf("case %s: discarded precoder of tag %h is not 8 beats", name, tag));
          end else if (length != 8 * int'(report[0][32:28]))
            fail($sformatf("case %s: precoder of tag %h has %0d beats", name, tag, length));
          for (int j = weight; j < weight + length; j++)
            u_weights.push(weight_lines[j][144], weight_lines[j][143:128], weight_lines[j][127:0]);
          weight += length;
        end
        report.delete();
      end
    end
    if (report.size() != 0 || weight != weight_count)
      fail($sformatf("case %s: reports and expected weights do not match up", name));
    $display("case %s: %0d beats, %0d weight beats", name, csi_count, weight_count);
  endtask

  // REPORTS MADE BY THE BENCH
  report_maker maker;

  task automatic queue_report(input report_kind_t kind, input int layers, input int layout, input int beams,
                              input int fixed_length = 0);
    maker.make(kind, next_tag, layers, layout, beams, fixed_length);
    foreach (maker.beats[i])
      u_csi.push(i == maker.beats.size() - 1, maker.beats[i]);
    case (kind)
      GOOD: u_weights.push_zero(next_tag, layers);
      BAD_MARKER: events[STATUS_DROPPED] = 1'b1;
      PIVOT: begin
        u_weights.push_discard(next_tag);
        events[STATUS_DISCARDED] = 1'b1;
      end
      default: begin
        u_weights.push_discard(next_tag);
        events[STATUS_REJECTED] = 1'b1;
      end
    endcase
    next_tag = next_tag + 15'd1;
  endtask

  task automatic queue_good(input int layers);
    queue_report(GOOD, layers, draw(3), 2 + draw(3));
  endtask

  // RESETS
  // Both are asserted between clock edges, as they are asynchronous
  task automatic assert_core_reset();
    rst_n = 1'b0;
    #0.010;
    if (csi_ready !== 1'b0 || wgt_valid !== 1'b0)
      fail("csi_ready or wgt_valid is not low at the start of the core reset");
    reset_shadow();
  endtask

  task automatic core_reset(input realtime length);
    assert_core_reset();
    #(length - 0.010);
    rst_n = 1'b1;
  endtask

  task automatic register_reset(input realtime length);
    reg_rst_n = 1'b0;
    #0.010;
    if (reg_ack !== 1'b0)
      fail("reg_ack is not low at the start of the register reset");
    #(length - 0.010);
    reg_rst_n = 1'b1;
  endtask

  // Waits for the first falling edge of clk, plus a fraction of a cycle from the seed
  task automatic between_edges();
    @(negedge clk);
    #(real'(draw(400)) / 1000.0);
  endtask

  // The reset runs start from random flop and memory contents, which their plusargs ask for. They release the first
  // reset at its minimum length, both_resets both at once.
  task automatic power_up();
    bit minimum;
    bit core_first;
    realtime stagger;
    minimum = test == "core_reset" || test == "register_reset" || test == "reset_sweep" || test == "both_resets";
    checking = 1'b0;
    reset_shadow();

    // A random start may leave a reset low from time zero, with no falling edge for the synchronizers
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #0.001;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #2.0;
    checking = 1'b1;
    if (minimum) begin
      #(RESET_NS - 2.0);
      core_first = test == "core_reset" || (test == "reset_sweep" && draw(2) == 1);
      stagger = (test == "both_resets") ? 0.0 : real'(draw(20000)) / 1000.0;
      if (core_first)
        rst_n = 1'b1;
      else
        reg_rst_n = 1'b1;
      #(stagger);
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
      if (stagger == 0.0)
        $display("power-up: both resets released after %0.3f ns", RESET_NS);
      else if (core_first)
        $display("power-up: rst_n released after %0.3f ns, reg_rst_n %0.3f ns later", RESET_NS, stagger);
      else
        $display("power-up: reg_rst_n released after %0.3f ns, rst_n %0.3f ns later", RESET_NS, stagger);
    end else begin
      #(100.0 + real'(draw(10000)) / 1000.0);
      if (draw(2) == 1) begin
        reg_rst_n = 1'b1;
        #(real'(draw(20000)) / 1000.0);
        rst_n = 1'b1;
      end else begin
        rst_n = 1'b1;
        #(real'(draw(20000)) / 1000.0);
        reg_rst_n = 1'b1;
      end
    end
  endtask

  // TESTS
  `include "bfwc_tb_tests.svh"
  `include "bfwc_tb_random_data.svh"
  `include "bfwc_tb_directed.svh"

  // MAIN
  real watchdog_ns;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed_state(seed, 4);
    for (int a = 0; a < 16; a++) begin
      register_addresses.push_back(16'(a));
      if (writable_mask(16'(a)) != 0)
        writable_addresses.push_back(16'(a));
    end
    model_cases = '{"layer_counts_after_reset", "layer_counts", "layouts", "power_spread", "weak_layers", "pivot_discard"};
    random_cases = '{"random_mixed"};
    malformed_cases = '{"malformed"};
    next_tag = 15'(seed * 256);
    maker = new(seed);
    floor_override = -1;
    if (!$value$plusargs("test=%s", test))
      test = "";
    case (test)
      "workload", "random", "cases", "random_data": watchdog_ns = 500000.0;
      default: watchdog_ns = 200000.0;
    endcase
    // Only the watchdog demonstration sets this
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test, watchdog_ns));
      end
    join_none

    power_up();
    $display("test %s, seed %0d, clk period %0.3f ns, reg_clk phase %0.3f ns", test, seed, clk_period, reg_phase);
    case (test)
      "workload": begin
        test_workload();
        check_workload_interval();
      end
      "random": test_random();
      "cases": test_cases();
      "malformed": test_malformed();
      "registers": test_registers();
      "status_clear": test_status_clear();
      "core_reset": test_core_reset();
      "register_reset": test_register_reset();
      "reset_sweep": test_reset_sweep();
      "both_resets": test_both_resets();
      "random_data": test_random_data();
      default: fail($sformatf("unknown test '%s'", test));
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
