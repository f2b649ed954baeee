  // WORKLOAD
  // Back-to-back 16-layer subbands with both streams free; the steady state is taken from the later precoders
  task automatic test_workload();
    logic [31:0] capability;
    int lanes;
    int count;
    longint unsigned interval;
    longint unsigned worst;

    u_csi.set_pattern(seed, 0, 1, 0, 1);
    u_weights.set_pattern(seed, 0, 0, 1, 1);
    reg_read(ADDR_CAPABILITY, capability);
    if (capability !== CAPABILITY_VALUE)
      fail($sformatf("CAPABILITY reads %h, expected %h", capability, CAPABILITY_VALUE));
    lanes = int'(capability[7:0]);
    $display("FIGURE lanes %0d", lanes);

    queue_case(WORKLOAD_CASE);
    drain();

    count = u_weights.last_cycles.size();
    if (count < 4)
      fail($sformatf("workload gave %0d precoders, too few for a steady state", count));
    worst = 0;
    for (int i = count - 3; i < count; i++) begin
      interval = u_weights.last_cycles[i] - u_weights.last_cycles[i - 1];
      $display("precoder %0d: %0d clk cycles after the previous one", i, interval);
      if (interval > worst)
        worst = interval;
    end
    $display("FIGURE precoder_cycles %0d", worst);
    $display("FIGURE steady_start_ns %0.0f", u_weights.last_times[count - 4]);
    $display("FIGURE steady_end_ns %0.0f", u_weights.last_times[count - 1]);
    if (worst * longint'(lanes) > 65536)
      fail($sformatf("%0d cycles per precoder with %0d lanes exceed the target of 65536 / LANES", worst, lanes));
    check_idle_status("after the workload");
  endtask

  // RANDOM HANDSHAKES
  task automatic test_random();
    int stall;
    enable();
    u_csi.set_pattern(seed, 35, 6, 4, 300);
    u_weights.set_pattern(seed, 35, 0, 1, 1);
    foreach (random_cases[i])
      queue_case(random_cases[i]);
    configure_defaults();
    queue_good(1 + draw(3));
    queue_report(report_kind_t'(BAD_MARKER + draw(BEAM_RESERVED_SET - BAD_MARKER + 1)), 1 + draw(3), draw(3), 2 + draw(3));
    queue_good(1 + draw(3));

    // Long back-pressure while reports keep coming
    while (wgt_valid !== 1'b1)
      @(posedge clk);
    stall = 8000 + draw(4000);
    u_weights.stall(stall);
    repeat (2 + draw(2))
      queue_good(1 + draw(2));
    clk_cycles(stall + 2);

    // Short random stalls on both sides
    u_weights.set_pattern(seed, 30, 2, 100, 1500);
    repeat (3 + draw(2))
      queue_good(1 + draw(4));
    drain();
    check_idle_status("after random handshakes");
  endtask

  // CONFIGURATIONS AND LAYOUTS
  task automatic test_cases();
    if (model_cases.size() == 0)
      fail("no cases to run");
    u_csi.set_pattern(seed, 10, 3, 0, 1);
    u_weights.set_pattern(seed, 10, 0, 1, 1);
    foreach (model_cases[i])
      queue_case(model_cases[i]);

    // The pivot floor has no effect in this revision: zero and negative pivots are still discarded
    floor_override = 8'h7F;
    queue_case("pivot_discard");
    floor_override = -1;
    drain();
    check_idle_status("after the cases");
  endtask

  // MALFORMED REPORTS
  task automatic expect_event(input int position, input string what);
    logic [31:0] want;
    want = 32'h1 << position;
    drain();
    if (events != want)
      fail($sformatf("bench fault: %s set events %h", what, events));
    reg_expect(ADDR_STATUS, want, what);
    reg_write(ADDR_STATUS, ~want);
    reg_expect(ADDR_STATUS, want, {what, ", after clearing the other bits"});
    reg_write(ADDR_STATUS, want);
    reg_expect(ADDR_STATUS, 32'h0, {what, ", after clearing its bit"});
    events = '0;
  endtask

  task automatic test_malformed();
    report_kind_t kind;
    report_kind_t kinds [$];
    int mixed;
    enable();
    u_csi.set_pattern(seed, 20, 4, 0, 1);
    u_weights.set_pattern(seed, 20, 0, 1, 1);

    // One of each, each with its own STATUS bit
    for (int k = BAD_MARKER; k <= BEAM_RESERVED_SET; k++)
      kinds.push_back(report_kind_t'(k));
    foreach (kinds[k]) begin
      kind = kinds[k];
      queue_report(kind, 1 + draw(4), draw(3), 2 + draw(3));
      expect_event(kind == BAD_MARKER ? STATUS_DROPPED : STATUS_REJECTED, kind.name());
    end
    queue_report(SHORT, 1, draw(3), 2 + draw(3));
    expect_event(STATUS_REJECTED, "report of one layer cut short");

    // Zero pivot, with a pivot floor that must not act in this revision
    reg_write(ADDR_LOADING, 32'h0);
    reg_write(ADDR_PIVOT_FLOOR, 32'h7F);
    queue_report(PIVOT, 1 + draw(2), draw(3), 2 + draw(3));
    expect_event(STATUS_DISCARDED, "zero pivot");
    reg_write(ADDR_LOADING, {17'h0, LOADING_RESET});

    // Malformed reports mixed with good ones, back to back
    u_csi.set_pattern(seed, 0, 1, 0, 1);
    mixed = 9 + draw(3);
    for (int i = 0; i < mixed; i++) begin
      if (i % 3 == 1)
        queue_good(1 + draw(2));
      else
        queue_report(report_kind_t'(BAD_MARKER + draw(BEAM_RESERVED_SET - BAD_MARKER + 1)), 1 + draw(16), draw(3),
                     2 + draw(3));
    end
    foreach (malformed_cases[i])
      queue_case(malformed_cases[i]);
    drain();
    check_idle_status("after mixed reports");
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] patterns [$];
    logic [15:0] unlisted [$];
    int positions [$];
    longint unsigned taken;
    int unsigned headers;

    // Reset values
    foreach (register_addresses[i])
      reg_expect(register_addresses[i], reset_value(register_addresses[i]), "reset value");
    if (LANES < 3 || LANES > 5)
      fail($sformatf("LANES is %0d", LANES));

    // Read and write
    patterns = '{32'hFFFF_FFFF, 32'h0, 32'hAAAA_AAAA, 32'h5555_5555, random_word()};
    foreach (writable_addresses[i]) begin
      address = writable_addresses[i];
      if (address == ADDR_CONTROL)
        continue;
      foreach (patterns[p]) begin
        reg_write(address, patterns[p]);
        reg_expect(address, patterns[p] & writable_mask(address), "read after write");
      end
    end
    foreach (writable_addresses[i])
      if (writable_addresses[i] != ADDR_CONTROL)
        reg_write(writable_addresses[i], random_word());
    check_configuration("each register keeps its own value");

    // CONTROL holds ENABLE only
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL with ENABLE written 0");
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL with every bit written 1");

    // Unlisted addresses, aliases of listed ones among them
    unlisted = '{16'h0006, 16'h0007, 16'h0010, 16'h0011, 16'h001F, 16'h00FF, 16'h7FFF, 16'hFFFF, 16'hBF0C};
    for (int b = 4; b < 16; b++) begin
      unlisted.push_back(16'h0001 | (16'h1 << b));
      unlisted.push_back(16'h0003 | (16'h1 << b));
      unlisted.push_back(16'h000A | (16'h1 << b));
    end
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hFFFF_FFFF);
      reg_expect(unlisted[i], 32'h0, "unlisted address");
    end
    check_configuration("after writes to unlisted addresses");

    // Read-only registers
    reg_write(ADDR_CAPABILITY, ~CAPABILITY_VALUE);
    reg_write(ADDR_PRECODER_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    check_idle_status("read-only registers written");
    check_configuration("read-only registers written");

    // STATUS bits, each cleared alone by writing one
    reg_write(ADDR_LOADING, 32'h0);
    reg_write(ADDR_VARIANCE, 32'h0);
    u_csi.set_pattern(seed, 0, 1, 0, 1);
    u_weights.set_pattern(seed, 0, 0, 1, 1);
    queue_report(BAD_MARKER, 1, 0, 2);
    queue_report(LAYERS_ZERO, 0, 0, 2);
    queue_report(PIVOT, 1, draw(3), 2 + draw(3));
    drain();
    check_idle_status("three events");
    for (int b = 0; b < 32; b++)
      if (b != STATUS_REJECTED && b != STATUS_DROPPED && b != STATUS_DISCARDED)
        positions.push_back(b);
    foreach (positions[i])
      reg_write(ADDR_STATUS, 32'h1 << positions[i]);
    check_idle_status("STATUS written with ones outside its sticky bits");
    positions = '{STATUS_DROPPED, STATUS_REJECTED, STATUS_DISCARDED};
    foreach (positions[i]) begin
      reg_write(ADDR_STATUS, 32'h1 << positions[i]);
      events[positions[i]] = 1'b0;
      check_idle_status($sformatf("STATUS bit %0d cleared", positions[i]));
    end

    // BUSY while a subband is in the block
    reg_write(ADDR_LOADING, {17'h0, LOADING_RESET});
    headers = reports;
    queue_report(GOOD, 16, draw(3), 4);
    while (reports == headers)
      @(posedge clk);
    repeat (2 + draw(2))
      reg_expect(ADDR_STATUS, 32'h1 << STATUS_BUSY, "BUSY while a 16-layer subband is in the block");
    drain();
    check_idle_status("BUSY after the subband left");

    // BUSY while a report is parsed and while the output waits for ready
    taken = u_csi.accepted;
    queue_report(GOOD, 4, draw(3), 2 + draw(3));
    while (u_csi.accepted < taken + 3)
      @(posedge clk);
    u_csi.hold(1'b1);
    clk_cycles(20);
    reg_expect(ADDR_STATUS, 32'h1 << STATUS_BUSY, "BUSY while a report is parsed");
    u_csi.hold(1'b0);
    u_weights.stall(100000);
    while (wgt_valid !== 1'b1)
      @(posedge clk);
    clk_cycles(2000);
    reg_expect(ADDR_STATUS, 32'h1 << STATUS_BUSY, "BUSY while the output waits for ready");
    u_weights.stall(0);
    drain();
    check_idle_status("BUSY after the output");

    // ENABLE low holds the next header, not the report in progress
    headers = reports;
    queue_report(GOOD, 12, draw(3), 4);
    queue_report(GOOD, 1, draw(3), 2);
    while (reports == headers)
      @(posedge clk);
    reg_write(ADDR_CONTROL, 32'h0);
    while (u_csi.pending() > 3)
      @(posedge clk);
    clk_cycles(3000);
    if (u_csi.pending() != 3)
      fail("the second report was taken while CONTROL.ENABLE was 0");
    enable();
    drain();
    check_idle_status("after ENABLE was low");

    // Pivot floor is stored and read back, and FLOOR stays 0
    repeat (3 + draw(2)) begin
      data = random_word();
      reg_write(ADDR_PIVOT_FLOOR, data);
      reg_expect(ADDR_PIVOT_FLOOR, data & 32'hFF, "PIVOT_FLOOR");
    end
    reg_write(ADDR_STATUS, 32'h1 << STATUS_FLOOR);
    check_idle_status("FLOOR");
    check_configuration("end of the register test");
  endtask

  // STATUS CLEAR MEETING ITS SET EVENT
  // The clocks are made commensurate here so that each repetition lines up the same way in the core. For each
  // delay of the event, a read shows whether the event came first; a clear issued at the same moment must then
  // leave the bit set whenever the read did not yet see it.
  task automatic queue_event(input int position);
    case (position)
      STATUS_DROPPED: queue_report(BAD_MARKER, 1, 0, 2, 1);
      STATUS_REJECTED: queue_report(LAYERS_ZERO, 0, 0, 2, 1);
      default: queue_report(PIVOT, 1, 1, 2);
    endcase
  endtask

  // One repetition: event after delay clk cycles, access after wait_regs reg_clk cycles; returns the bit
  task automatic meet(input int position, input int delay, input int wait_regs, input bit clear, output bit seen);
    logic [31:0] data;
    reg_cycles(2);
    @(posedge reg_clk);
    fork
      begin
        clk_cycles(delay);
        queue_event(position);
      end
      begin
        reg_cycles(wait_regs);
        if (clear)
          reg_write(ADDR_STATUS, 32'h1 << position);
        else
          reg_read(ADDR_STATUS, data);
      end
    join
    drain();
    if (clear)
      reg_read(ADDR_STATUS, data);
    seen = data[position];
    reg_write(ADDR_STATUS, 32'h1 << position);
    events = '0;
  endtask

  // The event comes between d_lower and d_upper clk cycles after its report is queued
  task automatic sweep_clear(input int position, input int d_lower, input int d_upper, input string name);
    int wait_regs;
    int low;
    int high;
    int middle;
    bit seen;
    bit kept;
    bit seen_before;
    bit kept_before;

    // Bracket the delay at which the read stops seeing the event
    wait_regs = d_upper / 9 + 3;
    low = 9 * wait_regs - d_upper - 10;
    if (low < 0)
      low = 0;
    high = 9 * wait_regs - d_lower + 40;
    meet(position, low, wait_regs, 1'b0, seen);
    if (!seen)
      fail($sformatf("%s: no event %0d clk cycles after its report", name, 9 * wait_regs - low));
    meet(position, high, wait_regs, 1'b0, seen);
    if (seen)
      fail($sformatf("%s: event seen before its report was sent", name));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      meet(position, middle, wait_regs, 1'b0, seen);
      if (seen)
        low = middle;
      else
        high = middle;
    end

    // Around the boundary, every delay either shows the event to the read or keeps it through the clear
    seen_before = 1'b1;
    kept_before = 1'b0;
    for (int delay = low - 3; delay <= high + 3; delay++) begin
      if (delay < 0)
        continue;
      meet(position, delay, wait_regs, 1'b0, seen);
      meet(position, delay, wait_regs, 1'b1, kept);
      $display("%s: event delay %0d, read sees it %0d, kept through the clear %0d", name, delay, seen, kept);
      if (!seen && !kept)
        fail($sformatf("%s: bit lost when its clear met the event (delay %0d)", name, delay));
      if ((seen && !seen_before) || (kept_before && !kept))
        fail($sformatf("%s: outcome not monotonic in the event's delay (delay %0d)", name, delay));
      seen_before = seen;
      kept_before = kept;
    end
    if (seen_before || !kept_before)
      fail($sformatf("%s: the sweep did not cross the event", name));
  endtask

  task automatic test_status_clear();
    logic [31:0] data;
    realtime start;
    realtime unseen;
    realtime seen_time;
    enable();
    u_csi.set_pattern(seed, 0, 1, 0, 1);
    u_weights.set_pattern(seed, 0, 0, 1, 1);
    reg_period = 9.0 * clk_period;
    reg_realign = 1'b1;
    reg_cycles(4);

    sweep_clear(STATUS_DROPPED, 0, 30, "DROPPED");
    sweep_clear(STATUS_REJECTED, 0, 30, "REJECTED");

    // The pivot discard comes late: find about when, by polling
    reg_write(ADDR_LOADING, 32'h0);
    @(posedge reg_clk);
    start = $realtime;
    queue_event(STATUS_DISCARDED);
    unseen = start;
    data = '0;
    while (!data[STATUS_DISCARDED]) begin
      if ($realtime - start > 50000.0)
        fail("no zero-pivot discard within 50 us");
      reg_read(ADDR_STATUS, data);
      if (!data[STATUS_DISCARDED])
        unseen = u_reg.request_time;
    end
    seen_time = u_reg.ack_time;
    drain();
    reg_write(ADDR_STATUS, 32'h1 << STATUS_DISCARDED);
    events = '0;
    sweep_clear(STATUS_DISCARDED, int'((unseen - start) / clk_period), int'((seen_time - start) / clk_period) + 20,
                "DISCARDED");
    reg_write(ADDR_LOADING, {17'h0, LOADING_RESET});
    check_idle_status("after the sweeps");
  endtask

  // CORE RESET ALONE
  // Resets the core between clock edges; the source keeps the rest of a report in progress, which the block then
  // drops as it looks for a header
  task automatic reset_core_in_traffic(input string what);
    bit mid_report;
    between_edges();
    mid_report = !at_header;
    $display("%s: core reset at %0.3f ns, in mid-report %b, csi_valid %b, wgt_valid %b", what, $realtime,
             mid_report, csi_valid, wgt_valid);
    u_csi.restart(mid_report);
    fork
      core_reset(RESET_NS);
      begin
        // Register access in the first reg_clk cycle after the reset ends
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        u_reg.at_once = 1'b1;
        reg_expect(ADDR_STATUS, 32'h0, {what, ": STATUS in the first access after the core reset"});
      end
    join
    clk_cycles(200);
    if (reports != 0)
      fail({what, ": a header was taken before ENABLE was set again"});
    check_configuration({what, ": configuration after the core reset"});
    reg_expect(ADDR_PRECODER_COUNT, 32'h0, {what, ": PRECODER_COUNT after the core reset"});
    enable();
    if (mid_report)
      events[STATUS_DROPPED] = 1'b1;
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    bit cancelled;
    int unsigned headers;
    enable();
    u_csi.set_pattern(seed, 0, 1, 0, 1);
    u_weights.set_pattern(seed, 20, 0, 1, 1);

    // Beat offered in mid-report
    queue_good(3);
    queue_good(2);
    while (!(reports == 1 && u_csi.accepted >= 3 && csi_valid && csi_ready && !csi_last))
      @(posedge clk);
    reset_core_in_traffic("beat offered in mid-report");
    queue_good(1);
    drain();
    check_idle_status("after the reset in mid-report");

    // Precoder being computed
    clear_events();
    headers = reports;
    queue_good(4);
    while (reports == headers)
      @(posedge clk);
    clk_cycles(1500 + draw(1000));
    reset_core_in_traffic("precoder being computed");
    queue_good(2);
    drain();
    check_idle_status("after the reset during a computation");

    // Precoder being sent, the next report waiting
    clear_events();
    u_csi.set_pattern(seed, 30, 4, 0, 1);
    queue_good(2);
    queue_good(1);
    queue_good(3);
    while (!(u_weights.sending && wgt_valid))
      @(posedge clk);
    u_weights.stall(20 + draw(20));
    clk_cycles(10);
    reset_core_in_traffic("precoder being sent");
    queue_good(1);
    queue_report(LONG, 1, 0, 2);
    drain();
    check_idle_status("after the reset during the output");

    // Register write in progress
    clear_events();
    fork
      u_reg.transfer(1'b1, ADDR_LOADING, 32'h1234, data, cancelled);
      begin
        reg_cycles(2);
        between_edges();
        core_reset(RESET_NS);
      end
    join
    if (cancelled)
      fail("a register write was cancelled by the core reset");
    reg_read(ADDR_LOADING, data);
    if (data != 32'h1234 && data != {17'h0, LOADING_RESET})
      fail($sformatf("LOADING reads %h after a write met the core reset", data));
    shadow[ADDR_LOADING] = data;

    // Fewer layers than before, as the first reports after the core reset
    queue_case("layer_counts_after_reset");
    drain();
    check_idle_status("after the reset during a register write");
  endtask

  // REGISTER RESET ALONE
  task automatic test_register_reset();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    bit cancelled;
    int steps;

    enable();
    reg_write(ADDR_LOADING, 32'h155);
    reg_write(ADDR_VARIANCE + 1, 32'h2AAA);
    reg_write(ADDR_PIVOT_FLOOR, 32'h33);
    u_csi.set_pattern(seed, 20, 4, 0, 1);
    u_weights.set_pattern(seed, 20, 0, 1, 1);
    queue_good(3);
    queue_report(SHORT, 2, draw(3), 3);
    queue_good(2);
    queue_report(BAD_MARKER, 1, 0, 2);
    queue_good(4);

    // Idle register port, traffic running
    clk_cycles(500 + draw(2000));
    between_edges();
    register_reset(RESET_NS);
    u_reg.at_once = 1'b1;
    reg_expect(ADDR_LOADING, 32'h155, "LOADING in the first access after the register reset");
    check_configuration("configuration after the register reset");

    // Write in progress
    steps = 5 + draw(2);
    for (int step = 0; step < steps; step++) begin
      previous = shadow[ADDR_VARIANCE + 3];
      value = {17'h0, 15'(random_word())};
      fork
        u_reg.transfer(1'b1, ADDR_VARIANCE + 3, value, data, cancelled);
        begin
          reg_cycles(1 + step);
          between_edges();
          register_reset(RESET_NS);
        end
      join
      reg_read(ADDR_VARIANCE + 3, data);
      if (data != value && (data != previous || !cancelled))
        fail($sformatf("VARIANCE3 reads %h after its write of %h met the register reset", data, value));
      shadow[ADDR_VARIANCE + 3] = data;
      reg_expect(ADDR_VARIANCE + 3, data, "VARIANCE3 read again");
    end

    // Request raised during the reset and held until it is acknowledged
    fork
      register_reset(RESET_NS);
      begin
        reg_cycles(1);
        u_reg.hold_in_reset = 1'b1;
        u_reg.transfer(1'b0, ADDR_LOADING, '0, data, cancelled);
        if (cancelled || data != 32'h155)
          fail($sformatf("request held through the register reset: LOADING reads %h", data));
      end
    join

    drain();
    check_idle_status("traffic across register resets");
    check_configuration("configuration across register resets");

    // Request held through a register reset in each clk cycle of a transfer
    sweep_resets(1'b0, 1'b1, 1'b1);
    check_configuration("after the held-request sweep");
    check_phase_coverage();
  endtask

  // RESET IN EACH CYCLE OF A TRANSFER
  // Point of a register transfer at which a reset is asserted
  typedef enum int {UNSAMPLED, WAITING, ACKNOWLEDGED, RELEASED, FINISHED} cut_point_t;

  bit cut_reset_over;  // the reset of the present cut transfer has ended

  function automatic string reset_name(input bit core, input bit register);
    if (core && register)
      return "both resets";
    if (core)
      return "core reset";
    return "register reset";
  endfunction

  function automatic string access_name(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic logic [31:0] fresh_value(input logic [15:0] address, input logic [31:0] other);
    logic [31:0] value;
    do
      value = random_word() & writable_mask(address);
    while (value == other || value == reset_value(address));
    return value;
  endfunction

  function automatic logic [31:0] expected_register(input logic [15:0] address);
    case (address)
      ADDR_STATUS: return events;
      ADDR_PRECODER_COUNT: return 32'(u_weights.precoders[15:0]);
      default: return shadow[address];
    endcase
  endfunction

  // Clk cycles from reg_req rising to the end of an undisturbed transfer of LOADING
  task automatic transfer_cycles(input bit write, output int cycles);
    logic [31:0] data;
    bit cancelled;
    u_reg.transfer(write, ADDR_LOADING, shadow[ADDR_LOADING], data, cancelled);
    if (cancelled || (!write && data !== shadow[ADDR_LOADING]))
      fail($sformatf("undisturbed transfer of LOADING: cancelled %b, read %h", cancelled, data));
    cycles = int'(($realtime - u_reg.request_time) / clk_period);
  endtask

  // One transfer of LOADING, with a reset of the chosen domains asserted delay clk cycles after reg_req rises. Another
  // register is read in the first reg_clk cycle after the reset, or right after the transfer if that ends later.
  // With hold, reg_req stays high through a register reset, so the access is made again after it. The reg_clk edges
  // are first moved to the given delay after the clk edges, and offset returns where the edge that samples reg_req fell.
  task automatic cut_transfer(input bit write, input bit core, input bit register, input bit hold, input int delay,
                              input real phase, output cut_point_t point, output bit early, output real offset);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] result;
    logic [31:0] want;
    logic [31:0] want_data;
    logic [15:0] other;
    logic [31:0] other_data;
    logic [31:0] other_want;
    bit cancelled;
    bit completed;
    bit ack_level;
    bit ack_in_reset;
    bit repeated;
    realtime sampled;
    realtime reset_start;
    realtime reset_end;
    realtime acknowledged;
    string what;

    what = $sformatf("%s %0d clk cycles into a %s of LOADING, reg_clk %0.3f ns after clk", reset_name(core, register),
                     delay, access_name(write), phase);

    // Non-reset values, so that a core reset shows in the reads
    other = register_addresses[delay % register_addresses.size()];
    if (other == ADDR_LOADING)
      other = ADDR_STATUS;
    if (writable_mask(other) != 0 && shadow[other] == reset_value(other))
      reg_write(other, fresh_value(other, shadow[other]));
    if (!write && shadow[ADDR_LOADING] == reset_value(ADDR_LOADING))
      reg_write(ADDR_LOADING, fresh_value(ADDR_LOADING, shadow[ADDR_LOADING]));
    previous = shadow[ADDR_LOADING];
    value = fresh_value(ADDR_LOADING, previous);

    shift_reg_clk(phase);
    cut_reset_over = 1'b0;
    fork
      begin
        u_reg.hold_in_reset = hold;
        u_reg.transfer(write, ADDR_LOADING, value, data, cancelled);
        acknowledged = u_reg.ack_time;

        // The next request waits for the transfer, as the master keeps one result
        wait (cut_reset_over);
        u_reg.at_once = 1'b1;
        other_want = expected_register(other);
        reg_read(other, other_data);
        if (other_data !== other_want)
          fail($sformatf("%s: register %h reads %h in the first access after the reset, expected %h", what, other,
                         other_data, other_want));
      end
      begin
        @(posedge reg_req);
        fork
          begin
            @(posedge reg_clk);
            sampled = $realtime;
            offset = clk_offset();
          end
          begin
            clk_cycles(delay);
            between_edges();
            ack_level = reg_ack === 1'b1;
            reset_start = $realtime;
            fork
              begin
                if (core)
                  core_reset(RESET_NS);
              end
              begin
                if (register)
                  register_reset(RESET_NS);
              end
              begin
                // A complete transfer keeps reg_ack until reg_req falls
                if (core && !register && ack_level)
                  while (reg_req === 1'b1) begin
                    @(reg_req or reg_ack);
                    if (reg_req === 1'b1 && reg_ack !== 1'b1)
                      fail({what, ": reg_ack fell before reg_req"});
                  end
              end
            join
            reset_end = $realtime;
            cut_reset_over = 1'b1;
          end
        join
      end
    join
    reg_read(ADDR_LOADING, result);

    // The master may take the acknowledge at the very instant of the reset, before reg_req falls
    completed = !cancelled && acknowledged <= reset_start;
    if (reset_start < sampled)
      point = UNSAMPLED;
    else if (!completed && !ack_level)
      point = WAITING;
    else if (!completed)
      point = ACKNOWLEDGED;
    else if (ack_level)
      point = RELEASED;
    else
      point = FINISHED;

    // Outcome by reset and point
    early = 1'b0;
    if (hold && cancelled)
      fail({what, ": a request held through the reset was cancelled"});
    want_data = previous;
    if (core && !register) begin
      // An acknowledge that rises in the reset belongs to an access made before it
      ack_in_reset = acknowledged - reg_high < reset_end;
      early = point == WAITING && ack_in_reset;
      want = reset_value(ADDR_LOADING);
      if (point == UNSAMPLED || (point == WAITING && !ack_in_reset)) begin
        want_data = reset_value(ADDR_LOADING);
        if (write)
          want = value;
      end
    end else if (!core) begin
      want = write ? value : previous;
      if (write && !hold && point == UNSAMPLED)
        want = previous;
      if (write && !hold && point == WAITING && result === previous)
        want = previous;
    end else begin
      // Both: a request still high when the resets end is a new one
      repeated = hold && point <= ACKNOWLEDGED;
      if (repeated)
        want_data = reset_value(ADDR_LOADING);
      want = write && repeated ? value : reset_value(ADDR_LOADING);
    end
    if (!write && !cancelled && data !== want_data)
      fail($sformatf("%s (%s): read %h, expected %h", what, point.name(), data, want_data));
    if (result !== want)
      fail($sformatf("%s (%s): LOADING holds %h, expected %h (previous %h, written %h)", what, point.name(), result,
                     want, previous, value));
    shadow[ADDR_LOADING] = result;
  endtask

  // PHASE OF REG_CLK AGAINST CLK
  localparam int PHASE_BINS = 10;

  string phase_sweeps [$];  // sweeps in the order run
  bit [PHASE_BINS-1:0] phase_hits [string];  // bins in which an edge sampled reg_req, by sweep and access

  function automatic int phase_bin(input real offset);
    int bin;
    bin = int'($floor(offset * real'(PHASE_BINS) / clk_period));
    return bin < 0 ? 0 : bin >= PHASE_BINS ? PHASE_BINS - 1 : bin;
  endfunction

  function automatic real bin_start(input int bin);
    return real'(bin) * clk_period / real'(PHASE_BINS);
  endfunction

  // A delay inside the bin, kept clear of its edges so that the drift of 1 ps per reg_clk cycle stays inside
  function automatic real phase_in_bin(input int bin);
    return bin_start(bin) + (0.1 + 0.8 * real'(draw(1000)) / 1000.0) * clk_period / real'(PHASE_BINS);
  endfunction

  function automatic void record_phase(input string sweep, input real offset);
    bit [PHASE_BINS-1:0] hits;
    hits = '0;
    if (phase_hits.exists(sweep))
      hits = phase_hits[sweep];
    else
      phase_sweeps.push_back(sweep);
    hits[phase_bin(offset)] = 1'b1;
    phase_hits[sweep] = hits;
  endfunction

  // Fails if a sweep missed a bin of the reg_clk phase, after listing every sweep
  task automatic check_phase_coverage();
    bit [PHASE_BINS-1:0] hits;
    string missed;
    string gaps;
    missed = "";
    foreach (phase_sweeps[i]) begin
      hits = phase_hits[phase_sweeps[i]];
      gaps = "";
      for (int bin = 0; bin < PHASE_BINS; bin++)
        if (!hits[bin])
          gaps = {gaps, $sformatf(" %0.3f-%0.3f", bin_start(bin), bin_start(bin + 1))};
      $display("%s: reg_clk rises in %0d of %0d bins of the clk period", phase_sweeps[i], $countones(hits),
               PHASE_BINS);
      if (gaps != "")
        missed = {missed, $sformatf("; %s misses%s ns", phase_sweeps[i], gaps)};
    end
    if (phase_sweeps.size() == 0)
      fail("no reset sweep recorded the reg_clk phase");
    if (missed != "")
      fail({"reg_clk phase not covered", missed});

    // The run ends at the close of this time step, so wait rather than return to the pass line
    @(posedge clk);
  endtask

  // Sweeps a reset of the chosen domains over every clk cycle of a write and of a read, through the acknowledge. Each
  // step moves reg_clk by three tenths of the clk period, so that any ten steps visit every tenth. The read starts
  // five tenths away from the write, so that a point of the transfer held for five steps sees every tenth across both.
  task automatic sweep_resets(input bit core, input bit register, input bit hold);
    int cycles;
    int longest;
    int counts [5];
    int early_count;
    int first_bin;
    bit early;
    real offset;
    cut_point_t point;
    cut_point_t missed;
    string name;
    string waiting;
    name = reset_name(core, register);
    if (register && hold)
      name = {name, ", request held"};
    else if (register)
      name = {name, ", request dropped"};
    first_bin = draw(PHASE_BINS);
    for (int write = 1; write >= 0; write--) begin
      // Longest undisturbed transfer over the phases
      longest = 0;
      for (int bin = 0; bin < PHASE_BINS; bin++) begin
        shift_reg_clk(phase_in_bin(bin));
        transfer_cycles(write[0], cycles);
        if (cycles > longest)
          longest = cycles;
      end
      cycles = longest;

      foreach (counts[i])
        counts[i] = 0;
      early_count = 0;
      for (int delay = 0; delay <= cycles + 2; delay++) begin
        cut_transfer(write[0], core, register, hold, delay,
                     phase_in_bin((first_bin + 3 * delay + (write ? 0 : 5)) % PHASE_BINS), point, early, offset);
        record_phase($sformatf("%s, %s", name, access_name(write[0])), offset);
        counts[point]++;
        early_count += int'(early);
      end
      waiting = $sformatf("%0d waiting", counts[WAITING]);
      if (core && !register)
        waiting = $sformatf("%s (%0d acknowledged in the reset)", waiting, early_count);
      $display("%s, %0d-cycle %s: %0d unsampled, %s, %0d acknowledged, %0d released, %0d finished", name, cycles,
               access_name(write[0]), counts[UNSAMPLED], waiting, counts[ACKNOWLEDGED], counts[RELEASED],
               counts[FINISHED]);
      foreach (counts[i])
        if (counts[i] == 0) begin
          missed = cut_point_t'(i);
          fail($sformatf("%s: the sweep missed the %s point of a %s", name, missed.name(), access_name(write[0])));
        end

      // The core reset must land both before and after the core performs the access
      if (core && !register && (early_count == 0 || early_count == counts[WAITING]))
        fail($sformatf("%s: the sweep of a %s did not cross the core's access", name, access_name(write[0])));
    end
  endtask

  task automatic test_reset_sweep();
    sweep_resets(1'b1, 1'b0, 1'b0);
    sweep_resets(1'b0, 1'b1, 1'b0);
    check_configuration("after the reset sweeps");
    check_phase_coverage();
  endtask

  // BOTH RESETS
  task automatic test_both_resets();
    logic [31:0] data;
    bit cancelled;
    bit mid_report;
    int rounds;
    enable();
    u_csi.set_pattern(seed, 25, 4, 0, 1);
    u_weights.set_pattern(seed, 25, 0, 1, 1);
    rounds = 3 + draw(1);
    for (int round = 0; round < rounds; round++) begin
      queue_good(1 + draw(3));
      queue_report(SHORT, 2, draw(3), 2);
      queue_good(1 + draw(2));
      fork
        begin
          clk_cycles(200 + draw(5000));
          between_edges();
          mid_report = !at_header;
          u_csi.restart(mid_report);
          fork
            core_reset(RESET_NS);
            begin
              #(real'(draw(2000)) / 1000.0);
              register_reset(RESET_NS);
            end
          join
        end
        begin
          reg_cycles(draw(400));
          u_reg.transfer(draw(2) == 1, ADDR_VARIANCE + 5, 32'h0777, data, cancelled);
        end
      join
      u_reg.at_once = 1'b1;
      reg_expect(ADDR_STATUS, 32'h0, "STATUS after both resets");
      shadow[ADDR_VARIANCE + 5] = '0;
      reg_read(ADDR_VARIANCE + 5, data);
      if (data != 0 && data != 32'h0777)
        fail($sformatf("VARIANCE5 reads %h after both resets", data));
      shadow[ADDR_VARIANCE + 5] = data;
      check_configuration("after both resets");
      reg_expect(ADDR_PRECODER_COUNT, 32'h0, "PRECODER_COUNT after both resets");
      enable();
      if (mid_report)
        events[STATUS_DROPPED] = 1'b1;
      queue_good(1);
      drain();
      check_idle_status("after both resets");
      clear_events();
    end

    // Both resets together in each clk cycle of a transfer
    sweep_resets(1'b1, 1'b1, 1'b0);
    sweep_resets(1'b1, 1'b1, 1'b1);
    check_configuration("after the sweeps of both resets");
    check_phase_coverage();
  endtask
