diff --git a/tb/bfwc_tb.sv b/tb/bfwc_tb.sv
index aaf0bd8..4fc8eb9 100644
--- a/tb/bfwc_tb.sv
+++ b/tb/bfwc_tb.sv
@@ -506,6 +506,7 @@ module bfwc_tb;
 
   // TESTS
   `include "bfwc_tb_tests.svh"
+  `include "bfwc_tb_floor.svh"
   `include "bfwc_tb_random_data.svh"
   `include "bfwc_tb_directed.svh"
 
@@ -531,6 +532,7 @@ module bfwc_tb;
       test = "";
     case (test)
       "workload", "random", "cases", "random_data": watchdog_ns = 500000.0;
+      "floor": watchdog_ns = 2000000.0;
       default: watchdog_ns = 200000.0;
     endcase
     // Only the watchdog demonstration sets this
@@ -559,6 +561,7 @@ module bfwc_tb;
       "reset_sweep": test_reset_sweep();
       "both_resets": test_both_resets();
       "random_data": test_random_data();
+      "floor": test_floor();
       default: fail($sformatf("unknown test '%s'", test));
     endcase
     $display("BENCH PASS");
diff --git a/tb/bfwc_tb_floor.svh b/tb/bfwc_tb_floor.svh
new file mode 100644
index 0000000..5476189
--- /dev/null
+++ b/tb/bfwc_tb_floor.svh
@@ -0,0 +1,476 @@
+  // PIVOT FLOOR
+  // FLOOR bit that a case's reports leave, from the expected line of its case.txt
+  task automatic case_floor(input string name, output bit floored);
+    int file;
+    string line;
+    int precoders;
+    int discards;
+    int dropped_reports;
+    int rejected;
+    int dropped;
+    int discarded;
+    int floor_bit;
+    bit found;
+    file = $fopen({"tests/cases/", name, "/case.txt"}, "r");
+    if (file == 0)
+      fail($sformatf("case %s: no case.txt", name));
+    found = 1'b0;
+    while (!found && $fgets(line, file) > 0)
+      if ($sscanf(line, "expected: precoders %d discarded %d dropped_reports %d status rejected %d dropped %d discarded %d floor %d",
+                  precoders, discards, dropped_reports, rejected, dropped, discarded, floor_bit) == 7)
+        found = 1'b1;
+    $fclose(file);
+    if (!found)
+      fail($sformatf("case %s: case.txt has no expected line", name));
+    floored = floor_bit != 0;
+  endtask
+
+  // The floor acts on each pivot as it starts, not on a snapshot taken at the header, so the subbands before a
+  // change of PIVOT_FLOOR must have left the block
+  task automatic run_floor_case(input string name, input int floor = -1);
+    bit floored;
+    drain();
+    floor_override = floor;
+    queue_case(name);
+    floor_override = -1;
+    case_floor(name, floored);
+    if (floored)
+      events[STATUS_FLOOR] = 1'b1;
+    drain();
+    check_idle_status({"case ", name});
+    clear_events();
+  endtask
+
+  // With the bench's own reports A = delta I, so every pivot is LOADING normalized to 0x4000 to 0x7fff, or 0 when
+  // LOADING is 0. A replaced pivot leaves zero weights, an unreplaced zero pivot a discard.
+  task automatic floor_directed(input logic [14:0] loading, input logic [7:0] floor, input bit replaced,
+                                input string what, input bit reset_after = 1'b0);
+    int layers;
+    string label;
+    drain();
+    configure_defaults();
+    reg_write(ADDR_LOADING, {17'h0, loading});
+    reg_write(ADDR_PIVOT_FLOOR, {24'h0, floor});
+    layers = 1 + draw(2);
+    if (loading == 0 && !replaced)
+      queue_report(PIVOT, layers, draw(3), 2 + draw(3));
+    else
+      queue_report(GOOD, layers, draw(3), 2 + draw(3));
+    if (replaced)
+      events[STATUS_FLOOR] = 1'b1;
+    $display("floor: %s, LOADING %h, PIVOT_FLOOR %h, replaced %0d", what, loading, floor, replaced);
+    drain();
+    label = $sformatf("%s (LOADING %h, PIVOT_FLOOR %h)", what, loading, floor);
+    check_idle_status(label);
+    if (reset_after) begin
+      // FLOOR and the field go back to their reset values with rst_n
+      between_edges();
+      core_reset(RESET_NS);
+      clk_cycles(20);
+      check_idle_status({label, ", after a core reset"});
+      check_configuration({label, ", after a core reset"});
+      enable();
+    end else begin
+      // FLOOR stays through a clear of the other bits and goes with its own
+      reg_write(ADDR_STATUS, ~(32'h1 << STATUS_FLOOR));
+      events = events & (32'h1 << STATUS_FLOOR);
+      check_idle_status({label, ", other bits cleared"});
+      reg_write(ADDR_STATUS, 32'h1 << STATUS_FLOOR);
+      events = '0;
+      check_idle_status({label, ", FLOOR cleared"});
+    end
+  endtask
+
+  function automatic logic [15:0] normalized_pivot(input logic [14:0] loading);
+    logic [15:0] pivot;
+    pivot = {1'b0, loading};
+    if (pivot != 0)
+      while (!pivot[14])
+        pivot = pivot << 1;
+    return pivot;
+  endfunction
+
+  // FLOOR CLEAR MEETING ITS EVENT
+  // As for the other STATUS bits, with a case whose report has exactly one replaced pivot. That pivot stays in the
+  // pivot unit's input for many cycles, so a second event would show as a clear that the bit survives after a
+  // read has already seen it.
+  logic [67:0] one_event_beats [$];
+  logic [147:0] one_event_weights [$];
+
+  task automatic load_one_event(input string name);
+    int config_count;
+    int csi_count;
+    int weight_count;
+    logic [31:0] wanted [16];
+    logic [15:0] address;
+    drain();
+    load_case(name, config_count, csi_count, weight_count);
+    for (int a = 0; a < 16; a++)
+      wanted[a] = reset_value(16'(a));
+    for (int i = 0; i < config_count; i++) begin
+      address = config_lines[i][47:32];
+      if (address < 16)
+        wanted[address] = config_lines[i][31:0] & writable_mask(address);
+    end
+    configure(wanted);
+    one_event_beats.delete();
+    one_event_weights.delete();
+    for (int i = 0; i < csi_count; i++)
+      one_event_beats.push_back(csi_lines[i]);
+    for (int i = 0; i < weight_count; i++)
+      one_event_weights.push_back(weight_lines[i]);
+  endtask
+
+  task automatic queue_one_event();
+    foreach (one_event_beats[i])
+      u_csi.push(one_event_beats[i][64], one_event_beats[i][63:0]);
+    foreach (one_event_weights[i])
+      u_weights.push(one_event_weights[i][144], one_event_weights[i][143:128], one_event_weights[i][127:0]);
+  endtask
+
+  task automatic meet_floor(input int delay, input int wait_regs, input bit clear, output bit seen);
+    logic [31:0] data;
+    reg_cycles(2);
+    @(posedge reg_clk);
+    fork
+      begin
+        clk_cycles(delay);
+        queue_one_event();
+      end
+      begin
+        reg_cycles(wait_regs);
+        if (clear)
+          reg_write(ADDR_STATUS, 32'h1 << STATUS_FLOOR);
+        else
+          reg_read(ADDR_STATUS, data);
+      end
+    join
+    drain();
+    if (clear)
+      reg_read(ADDR_STATUS, data);
+    seen = data[STATUS_FLOOR];
+    if ((data & ~(32'h1 << STATUS_BUSY)) != (32'(seen) << STATUS_FLOOR))
+      fail($sformatf("STATUS reads %h around the floor event", data));
+    reg_write(ADDR_STATUS, 32'h1 << STATUS_FLOOR);
+    events = '0;
+  endtask
+
+  // FLOOR CLEAR DURING A FACTORIZATION
+  // pivot_floor_clear replaces the pivot of column 3 first and most pivots from column 5 on. The clear is swept across
+  // the first event and STATUS is read right after it, before the second event, which follows the trailing update of
+  // panel 0. Replacements after the clear must set FLOOR again, and the scaling of their columns keeps the
+  // turnaround assertion of the sequencer at work after the clear.
+  task automatic meet_first_floor(input int delay, input int wait_regs, input bit clear, output bit outcome);
+    logic [31:0] data;
+    bit seen;
+    reg_cycles(2);
+    @(posedge reg_clk);
+    fork
+      begin
+        clk_cycles(delay);
+        queue_one_event();
+      end
+      begin
+        reg_cycles(wait_regs);
+        if (clear)
+          reg_write(ADDR_STATUS, 32'h1 << STATUS_FLOOR);
+        reg_read(ADDR_STATUS, data);
+      end
+    join
+    outcome = data[STATUS_FLOOR];
+    if (clear) begin
+      if (outcome)
+        reg_write(ADDR_STATUS, 32'h1 << STATUS_FLOOR);
+      wait_floor(30000.0, seen);
+      if (!seen)
+        fail($sformatf("FLOOR: no replacement after the clear at event delay %0d", delay));
+    end
+    drain();
+    reg_expect(ADDR_STATUS, 32'h1 << STATUS_FLOOR, $sformatf("FLOOR after the subband, event delay %0d", delay));
+    reg_write(ADDR_STATUS, 32'h1 << STATUS_FLOOR);
+    events = '0;
+  endtask
+
+  task automatic meet_case(input bit busy, input int delay, input int wait_regs, input bit clear, output bit outcome);
+    if (busy)
+      meet_first_floor(delay, wait_regs, clear, outcome);
+    else
+      meet_floor(delay, wait_regs, clear, outcome);
+  endtask
+
+  task automatic sweep_floor_clear(input string name, input bit busy);
+    logic [31:0] data;
+    realtime start;
+    realtime unseen;
+    realtime seen_time;
+    int d_lower;
+    int d_upper;
+    int wait_regs;
+    int low;
+    int high;
+    int middle;
+    bit seen;
+    bit kept;
+    bit seen_before;
+    bit kept_before;
+    int collisions;
+
+    load_one_event(name);
+    u_csi.set_pattern(seed, 0, 1, 0, 1);
+    u_weights.set_pattern(seed, 0, 0, 1, 1);
+    reg_period = 9.0 * clk_period;
+    reg_realign = 1'b1;
+    reg_cycles(4);
+
+    // About when the event comes, by polling
+    @(posedge reg_clk);
+    start = $realtime;
+    queue_one_event();
+    unseen = start;
+    data = '0;
+    while (!data[STATUS_FLOOR]) begin
+      if ($realtime - start > 50000.0)
+        fail("no floor event within 50 us");
+      reg_read(ADDR_STATUS, data);
+      if (!data[STATUS_FLOOR])
+        unseen = u_reg.request_time;
+    end
+    seen_time = u_reg.ack_time;
+    drain();
+    reg_write(ADDR_STATUS, 32'h1 << STATUS_FLOOR);
+    events = '0;
+    d_lower = int'((unseen - start) / clk_period);
+    d_upper = int'((seen_time - start) / clk_period) + 20;
+
+    // Bracket the delay at which the read stops seeing the event
+    wait_regs = d_upper / 9 + 3;
+    low = 9 * wait_regs - d_upper - 10;
+    if (low < 0)
+      low = 0;
+    high = 9 * wait_regs - d_lower + 40;
+    meet_case(busy, low, wait_regs, 1'b0, seen);
+    if (!seen)
+      fail($sformatf("FLOOR %s: no event %0d clk cycles after its report", name, 9 * wait_regs - low));
+    meet_case(busy, high, wait_regs, 1'b0, seen);
+    if (seen)
+      fail($sformatf("FLOOR %s: event seen before its report was sent", name));
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      meet_case(busy, middle, wait_regs, 1'b0, seen);
+      if (seen)
+        low = middle;
+      else
+        high = middle;
+    end
+
+    // Every cycle around the event: the read sees the bit, or the bit survives the clear, never both
+    seen_before = 1'b1;
+    kept_before = 1'b0;
+    collisions = 0;
+    for (int delay = low - 4; delay <= high + 4; delay++) begin
+      if (delay < 0)
+        continue;
+      meet_case(busy, delay, wait_regs, 1'b0, seen);
+      meet_case(busy, delay, wait_regs, 1'b1, kept);
+      $display("FLOOR %s: event delay %0d, read sees it %0d, kept through the clear %0d", name, delay, seen, kept);
+      if (!seen && !kept)
+        fail($sformatf("FLOOR %s: bit lost when its clear met the event (delay %0d)", name, delay));
+      if (seen && kept)
+        fail($sformatf("FLOOR %s: set again after a read had seen it, so one replacement gave more than one event (delay %0d)",
+                       name, delay));
+      if ((seen && !seen_before) || (kept_before && !kept))
+        fail($sformatf("FLOOR %s: outcome not monotonic in the event's delay (delay %0d)", name, delay));
+      if (!seen && seen_before)
+        collisions++;
+      seen_before = seen;
+      kept_before = kept;
+    end
+    if (seen_before || !kept_before || collisions != 1)
+      fail($sformatf("FLOOR %s: the sweep did not cross the event", name));
+  endtask
+
+  // FLOOR WRITTEN DURING A FACTORIZATION
+  // A switch case holds the expected weights and pivots for every switch pivot k, the first pivot that meets the new
+  // floor. The weights are held back until the first beat shows k, and FLOOR events read through STATUS bound k from
+  // the register port: each replacement seen after a clear comes from another pivot.
+  localparam int SWITCH_SIDE = 3;  // pivots wanted on each side of the write
+  logic [147:0] switch_weights [8192];
+  logic [27:0] switch_pivots [2048];  // {floor at entry, replaced, pivot}
+  int switch_delay;  // clk cycles from the report to the write, taken from the first switch case
+
+  // Reads STATUS until FLOOR is set or the time is up
+  task automatic wait_floor(input realtime limit, output bit seen);
+    logic [31:0] data;
+    realtime start;
+    start = $realtime;
+    seen = 1'b0;
+    while (!seen && $realtime - start < limit) begin
+      reg_read(ADDR_STATUS, data);
+      seen = data[STATUS_FLOOR];
+    end
+  endtask
+
+  // Counts replacements up to wanted, clearing FLOOR after each but the last one if keep is set
+  task automatic count_replacements(input int wanted, input bit keep, output int count);
+    bit seen;
+    seen = 1'b1;
+    count = 0;
+    while (seen && count < wanted) begin
+      wait_floor(20000.0, seen);
+      if (seen) begin
+        count++;
+        if (!keep || count < wanted)
+          reg_write(ADDR_STATUS, 32'h1 << STATUS_FLOOR);
+      end
+    end
+  endtask
+
+  task automatic floor_switch(input string name, input bit down);
+    int length;
+    int count;
+    int k;
+    int hits;
+    realtime start;
+    string side;
+    logic [7:0] old_floor;
+    logic [7:0] new_floor;
+    logic [7:0] floor;
+    logic [27:0] line;
+    logic [147:0] first;
+    bit replaced;
+
+    load_one_event(name);
+    length = one_event_weights.size();
+    foreach (switch_weights[i])
+      switch_weights[i] = '0;
+    foreach (switch_pivots[i])
+      switch_pivots[i] = '0;
+    $readmemh({"tests/cases/", name, "/switch_wgt.hex"}, switch_weights);
+    $readmemh({"tests/cases/", name, "/switch_pivots.hex"}, switch_pivots);
+    if (switch_weights[33 * length] != {148{1'b1}} || switch_pivots[33 * 32] != {28{1'b1}})
+      fail($sformatf("case %s: a switch file is missing or has no end line", name));
+    old_floor = shadow[ADDR_PIVOT_FLOOR][7:0];
+    new_floor = switch_pivots[0][27:20];
+    if (switch_pivots[32 * 32][27:20] != old_floor)
+      fail($sformatf("case %s: the switch files do not start from PIVOT_FLOOR %h", name, old_floor));
+    reg_write(ADDR_STATUS, 32'h1 << STATUS_FLOOR);
+    events = '0;
+
+    // Report in, output held
+    u_weights.stall(1000000);
+    foreach (one_event_beats[i])
+      u_csi.push(one_event_beats[i][64], one_event_beats[i][63:0]);
+    start = $realtime;
+    if (down) begin
+      count_replacements(SWITCH_SIDE, 1'b0, count);
+      if (count < SWITCH_SIDE)
+        fail($sformatf("%s: %0d pivots replaced before the write, %0d wanted", name, count, SWITCH_SIDE));
+      switch_delay = int'(($realtime - start) / clk_period);
+    end else
+      clk_cycles(switch_delay);
+    reg_write(ADDR_PIVOT_FLOOR, {24'h0, new_floor});
+    if (down)
+      reg_write(ADDR_STATUS, 32'h1 << STATUS_FLOOR);
+    else begin
+      count_replacements(SWITCH_SIDE, 1'b1, count);
+      if (count < SWITCH_SIDE)
+        fail($sformatf("%s: %0d pivots replaced after the write, %0d wanted", name, count, SWITCH_SIDE));
+      events[STATUS_FLOOR] = 1'b1;
+    end
+
+    // Switch pivot from the first beat, then every beat against its weights
+    for (int cycle = 0; wgt_valid !== 1'b1; cycle++) begin
+      if (cycle > 100000)
+        fail($sformatf("%s: no weights", name));
+      @(posedge clk);
+    end
+    first = {3'b0, wgt_last, wgt_tag, wgt_data};
+    k = -1;
+    hits = 0;
+    for (int s = 0; s <= 32; s++)
+      if (switch_weights[s * length] == first) begin
+        k = s;
+        hits++;
+      end
+    if (hits != 1)
+      fail($sformatf("%s: first weight beat %h matches %0d switch pivots", name, first, hits));
+    for (int i = 0; i < length; i++)
+      u_weights.push(switch_weights[k * length + i][144], switch_weights[k * length + i][143:128],
+                     switch_weights[k * length + i][127:0]);
+    u_weights.stall(0);
+    side = down ? "before" : "after";
+    $display("floor switch %s: PIVOT_FLOOR %h to %h, first pivot at the new floor %0d, %0d replacements seen %s the write",
+             name, old_floor, new_floor, k, count, side);
+    if (down ? k < count : 32 - k < count)
+      fail($sformatf("%s: switch pivot %0d does not fit the %0d replacements seen %s the write", name, k, count, side));
+    if (k < SWITCH_SIDE || k > 32 - SWITCH_SIDE)
+      fail($sformatf("%s: switch pivot %0d, so the write did not land in mid-factorization or pivots did not meet the field at their entry",
+                     name, k));
+
+    // Each pivot against the field at its entry, compared as signed bytes
+    for (int j = 0; j < 32; j++) begin
+      line = switch_pivots[32 * k + j];
+      floor = (j < k) ? old_floor : new_floor;
+      replaced = $signed(line[15:8]) < $signed(floor);
+      $display("floor switch %s: pivot %0d %h, PIVOT_FLOOR %h at entry, replaced %0d", name, j, line[15:0], floor,
+               replaced);
+      if (line[27:20] != floor || line[19:16] != 4'(replaced))
+        fail($sformatf("%s: pivot %0d at switch pivot %0d is %h in the switch files", name, j, k, line));
+    end
+
+    drain();
+    check_idle_status({"after ", name});
+    clear_events();
+  endtask
+
+  // TEST
+  task automatic test_floor();
+    logic [14:0] loading;
+    logic [7:0] upper;
+    logic [7:0] floor;
+    int step;
+    enable();
+    u_csi.set_pattern(seed, 10, 3, 0, 1);
+    u_weights.set_pattern(seed, 10, 0, 1, 1);
+
+    // Floor against the upper byte 0x40 of pivot 0x4000 and the zero pivot
+    floor_directed(15'h0100, 8'h41, 1'b1, "floor above the upper byte");
+    floor_directed(15'h0100, 8'h41, 1'b1, "floor above the upper byte, then rst_n", 1'b1);
+    floor_directed(15'h0100, 8'h40, 1'b0, "floor equal to the upper byte, output scale below it");
+    floor_directed(15'h0100, 8'h3F, 1'b0, "floor below the upper byte");
+    floor_directed(15'h017F, 8'h7F, 1'b1, "floor of 127 above pivot 0x5fc0");
+    floor_directed(15'h7FFF, 8'h7F, 1'b0, "floor of 127 equal to pivot 0x7fff");
+    floor_directed(15'h0000, 8'h00, 1'b0, "floor of 0 on a zero pivot");
+    floor_directed(15'h0000, 8'h01, 1'b1, "floor of 1 on a zero pivot");
+    floor_directed(15'h0000, 8'h7F, 1'b1, "floor of 127 on a zero pivot");
+    floor_directed(15'h0000, 8'hFF, 1'b0, "floor 0xff, a negative floor");
+    floor_directed(15'h0000, 8'h80, 1'b0, "floor written back to its reset value");
+    repeat (3) begin
+      loading = 15'(1 + draw(32767));
+      upper = normalized_pivot(loading) >> 8;
+      step = draw(3);
+      floor = upper + 8'(step) - 8'h1;
+      floor_directed(loading, floor, step == 2 && upper != 8'h7F, "random LOADING");
+    end
+
+    // Cases from the model: negative, zero and small pivots, the output scale, a weak port at the recommended value
+    run_floor_case("pivot_floor_02");
+    run_floor_case("pivot_floor_05");
+    run_floor_case("pivot_floor_7f");
+    run_floor_case("pivot_floor_00");
+    run_floor_case("pivot_floor_weak_port");
+    run_floor_case("pivot_floor_one_event");
+
+    // Written back to its reset value the floor is off, and the discards give A0's weights
+    run_floor_case("pivot_discard", 8'h80);
+
+    // PIVOT_FLOOR written in mid-factorization, both ways
+    floor_switch("pivot_floor_switch_down", 1'b1);
+    floor_switch("pivot_floor_switch_up", 1'b0);
+
+    sweep_floor_clear("pivot_floor_clear", 1'b1);
+    sweep_floor_clear("pivot_floor_one_event", 1'b0);
+    configure_defaults();
+    check_idle_status("after the floor tests");
+    check_configuration("after the floor tests");
+  endtask
diff --git a/tb/bfwc_tb_pkg.sv b/tb/bfwc_tb_pkg.sv
index e01803d..4b77d2b 100644
--- a/tb/bfwc_tb_pkg.sv
+++ b/tb/bfwc_tb_pkg.sv
@@ -87,6 +87,7 @@ package bfwc_tb_pkg;
     case (address)
       ADDR_CAPABILITY: return CAPABILITY_VALUE;
       ADDR_LOADING: return {17'h0, LOADING_RESET};
+      ADDR_PIVOT_FLOOR: return 32'h0000_0080;
       default: return 32'h0;
     endcase
   endfunction
diff --git a/tb/bfwc_tb_tests.svh b/tb/bfwc_tb_tests.svh
index 4b12d53..b7a69e3 100644
--- a/tb/bfwc_tb_tests.svh
+++ b/tb/bfwc_tb_tests.svh
@@ -72,13 +72,9 @@
       fail("no cases to run");
     u_csi.set_pattern(seed, 10, 3, 0, 1);
     u_weights.set_pattern(seed, 10, 0, 1, 1);
+    // The floor stays at its reset value, so the discards give A0's weights
     foreach (model_cases[i])
       queue_case(model_cases[i]);
-
-    // The pivot floor has no effect in this revision: zero and negative pivots are still discarded
-    floor_override = 8'h7F;
-    queue_case("pivot_discard");
-    floor_override = -1;
     drain();
     check_idle_status("after the cases");
   endtask
@@ -117,9 +113,9 @@
     queue_report(SHORT, 1, draw(3), 2 + draw(3));
     expect_event(STATUS_REJECTED, "report of one layer cut short");
 
-    // Zero pivot, with a pivot floor that must not act in this revision
+    // Zero pivot, with a floor of 0 that replaces negative pivots only
     reg_write(ADDR_LOADING, 32'h0);
-    reg_write(ADDR_PIVOT_FLOOR, 32'h7F);
+    reg_write(ADDR_PIVOT_FLOOR, 32'h0);
     queue_report(PIVOT, 1 + draw(2), draw(3), 2 + draw(3));
     expect_event(STATUS_DISCARDED, "zero pivot");
     reg_write(ADDR_LOADING, {17'h0, LOADING_RESET});
@@ -199,6 +195,7 @@
     check_configuration("read-only registers written");
 
     // STATUS bits, each cleared alone by writing one
+    reg_write(ADDR_PIVOT_FLOOR, 32'h80);
     reg_write(ADDR_LOADING, 32'h0);
     reg_write(ADDR_VARIANCE, 32'h0);
     u_csi.set_pattern(seed, 0, 1, 0, 1);
