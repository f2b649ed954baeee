`timescale 1ns/1ps

module bfwc_weight_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         checking,
  input  logic         wgt_valid,
  output logic         wgt_ready,
  input  logic         wgt_last,
  input  logic [127:0] wgt_data,
  input  logic [15:0]  wgt_tag,
  input  int unsigned  reports  // precoders owed since the core reset
);

  import bfwc_pkg::*;
  import bfwc_tb_pkg::*;

  weight_beat_t expected[$];
  logic [31:0] state;
  int busy_percent;
  int stall_per_mille;
  int stall_min;
  int stall_max;
  int hold;
  bit stalled;
  weight_beat_t offered;
  bit sending;  // between the first and the last beat of a precoder
  int unsigned precoders;  // complete since the core reset
  longint unsigned beats;
  longint unsigned pushed;
  longint unsigned corrupt_at;
  longint unsigned cycle;
  longint unsigned last_cycles[$];
  realtime last_times[$];

  initial begin
    wgt_ready = 1'b0;
    state = seed_state(1, 2);
    busy_percent = 0;
    stall_per_mille = 0;
    stall_min = 1;
    stall_max = 1;
    hold = 0;
    stalled = 1'b0;
    offered = '0;
    sending = 1'b0;
    precoders = 0;
    beats = 0;
    pushed = 0;
    cycle = 0;
    // Only the scoreboard demonstration sets this
    if (!$value$plusargs("corrupt_expected=%d", corrupt_at))
      corrupt_at = 0;
  end

  // PATTERN
  function automatic void set_pattern(int seed, int percent, int stall_chance, int stall_shortest, int stall_longest);
    state = seed_state(seed, 12);
    busy_percent = percent;
    stall_per_mille = stall_chance;
    stall_min = stall_shortest;
    stall_max = (stall_longest < stall_shortest) ? stall_shortest : stall_longest;
    hold = 0;
  endfunction

  function automatic int draw(int range);
    state = next_random(state);
    return int'(state % 32'(range));
  endfunction

  // Holds wgt_ready low for a number of cycles from the next edge; 0 ends a stall
  function automatic void stall(int cycles);
    hold = cycles;
  endfunction

  // EXPECTED BEATS
  function automatic void push(logic last, logic [15:0] tag, logic [127:0] data);
    pushed++;
    if (pushed == corrupt_at)
      data[0] = ~data[0];
    expected.push_back({last, tag, data});
  endfunction

  function automatic void push_discard(logic [14:0] tag);
    for (int beat = 0; beat < 8; beat++)
      push(beat == 7, {1'b1, tag}, '0);
  endfunction

  function automatic void push_zero(logic [14:0] tag, int layers);
    for (int beat = 0; beat < 8 * layers; beat++)
      push(beat == 8 * layers - 1, {1'b0, tag}, '0);
  endfunction

  task automatic wait_done();
    while (expected.size() != 0 || sending)
      @(posedge clk);
  endtask

  // CHECKS AND HANDSHAKE
  always @(posedge clk) begin
    weight_beat_t seen;
    weight_beat_t want;
    cycle <= cycle + 1;

    if (!rst_n) begin
      if (checking && wgt_valid !== 1'b0)
        fail("wgt_valid is not low during the core reset");
      expected.delete();
      sending = 1'b0;
      stalled = 1'b0;
      precoders = 0;
    end else if (checking) begin
      seen = {wgt_last, wgt_tag, wgt_data};
      if ($isunknown(wgt_valid))
        fail("wgt_valid is unknown");
      if (stalled && wgt_valid !== 1'b1)
        fail("wgt_valid fell before the beat was taken");
      if (stalled && seen !== offered)
        fail($sformatf("weight beat changed while stalled: %h, was %h", seen, offered));
      if (wgt_valid) begin
        if ($isunknown(seen))
          fail($sformatf("weight beat %0d has unknown bits: %h", beats, seen));
        if (!sending && precoders >= reports)
          fail($sformatf("weight beat with no report owed (tag %h)", wgt_tag));
      end

      if (wgt_valid && wgt_ready) begin
        if (expected.size() == 0)
          fail($sformatf("extra weight beat: last %b tag %h data %h", wgt_last, wgt_tag, wgt_data));
        want = expected.pop_front();
        if (seen !== want)
          fail($sformatf("weight beat %0d mismatch: got last %b tag %h data %h, expected last %b tag %h data %h",
                         beats, wgt_last, wgt_tag, wgt_data, want[144], want[143:128], want[127:0]));
        beats++;
        sending = !wgt_last;
        if (wgt_last) begin
          precoders++;
          last_cycles.push_back(cycle);
          last_times.push_back($realtime);
        end
      end
      stalled = wgt_valid && !wgt_ready;
      offered = seen;
    end

    // Ready pattern
    if (hold > 0) begin
      hold--;
      wgt_ready <= 1'b0;
    end else if (stall_per_mille > 0 && draw(1000) < stall_per_mille) begin
      hold = stall_min + draw(stall_max - stall_min + 1);
      wgt_ready <= 1'b0;
    end else
      wgt_ready <= !(busy_percent > 0 && draw(100) < busy_percent);
  end

endmodule
