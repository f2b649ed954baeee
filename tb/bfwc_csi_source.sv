`timescale 1ns/1ps

module bfwc_csi_source (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        checking,
  input  logic        enable_off,  // CONTROL.ENABLE is known to be 0 in the core
  output logic        csi_valid,
  output logic        csi_last,
  output logic [63:0] csi_data,
  input  logic        csi_ready,
  output int unsigned reports,  // headers with the right marker taken since the core reset
  output logic        at_header
);

  import bfwc_pkg::*;
  import bfwc_tb_pkg::*;

  csi_beat_t queue[$];
  logic [31:0] state;
  int gap_percent;
  int gap_max;
  int stall_per_mille;
  int stall_max;
  int gap;
  bit held;  // offers no new beat
  bit restart_pending;
  bit restart_keep;
  longint unsigned accepted;

  initial begin
    csi_valid = 1'b0;
    csi_last = 1'b0;
    csi_data = '0;
    reports = 0;
    at_header = 1'b1;
    state = seed_state(1, 1);
    gap_percent = 0;
    gap_max = 1;
    stall_per_mille = 0;
    stall_max = 1;
    gap = 0;
    held = 1'b0;
    restart_pending = 1'b0;
    restart_keep = 1'b0;
    accepted = 0;
  end

  // PATTERN
  function automatic void set_pattern(int seed, int percent, int longest, int stall_chance, int stall_longest);
    state = seed_state(seed, 11);
    gap_percent = percent;
    gap_max = (longest < 1) ? 1 : longest;
    stall_per_mille = stall_chance;
    stall_max = (stall_longest < 1) ? 1 : stall_longest;
    gap = 0;
  endfunction

  function automatic int draw(int range);
    state = next_random(state);
    return int'(state % 32'(range));
  endfunction

  function automatic void hold(bit on);
    held = on;
  endfunction

  // QUEUE
  function automatic void push(logic last, logic [63:0] data);
    queue.push_back({last, data});
  endfunction

  function automatic int pending();
    return queue.size();
  endfunction

  // Keeps the beats up to and including the next csi_last
  function automatic void keep_current_report();
    int keep;
    keep = 0;
    while (keep < queue.size() && !queue[keep][64])
      keep++;
    if (keep < queue.size())
      keep++;
    while (queue.size() > keep)
      void'(queue.pop_back());
  endfunction

  // At the next edge, keeps the rest of the report in progress, or withdraws every beat
  function automatic void restart(bit keep_report);
    restart_pending = 1'b1;
    restart_keep = keep_report;
  endfunction

  task automatic wait_drained();
    while (queue.size() != 0 || csi_valid)
      @(posedge clk);
  endtask

  // DRIVER AND FRAMING
  always @(posedge clk) begin
    csi_beat_t beat;
    bit taken;
    bit withdrawn;

    if (checking) begin
      if (!rst_n && csi_ready !== 1'b0)
        fail("csi_ready is not low during the core reset");
      if (rst_n && $isunknown(csi_ready))
        fail("csi_ready is unknown");
      if (rst_n && enable_off && at_header && csi_ready === 1'b1)
        fail("csi_ready is high at a header while CONTROL.ENABLE is 0");
    end

    taken = rst_n && csi_valid && csi_ready === 1'b1;
    if (!rst_n) begin
      reports <= 0;
      at_header <= 1'b1;
    end else if (taken) begin
      if (queue.size() == 0)
        fail("bench fault: a CSI beat was taken from an empty queue");
      beat = queue.pop_front();
      accepted <= accepted + 1;
      if (at_header && beat[63:48] == MARKER)
        reports <= reports + 1;
      at_header <= beat[64];
    end

    withdrawn = 1'b0;
    if (restart_pending) begin
      restart_pending = 1'b0;
      if (restart_keep)
        keep_current_report();
      else begin
        queue.delete();
        withdrawn = 1'b1;
      end
    end

    // Once offered, a beat stays until it is taken
    if (!csi_valid || taken || withdrawn) begin
      csi_valid <= 1'b0;
      csi_last <= draw(2) == 1;
      csi_data <= {next_random(state), state};
      if (gap > 0)
        gap <= gap - 1;
      else if (queue.size() > 0 && !held) begin
        if (stall_per_mille > 0 && draw(1000) < stall_per_mille)
          gap <= draw(stall_max);
        else if (gap_percent > 0 && draw(100) < gap_percent)
          gap <= draw(gap_max);
        else begin
          csi_valid <= 1'b1;
          csi_last <= queue[0][64];
          csi_data <= queue[0][63:0];
        end
      end
    end
  end

endmodule
