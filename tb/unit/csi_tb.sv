// Unit testbench of the CSI parser and channel rebuild.
`timescale 1ns / 1ps
module csi_tb;

  localparam logic [15:0] MARKER = 16'hBF5C;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_n_async = 1'b0;
  logic csi_valid = 1'b0;
  logic csi_ready;
  logic csi_last = 1'b0;
  logic [63:0] csi_data = 64'h0;
  logic enable = 1'b1;
  logic [7:0][14:0] variance;
  logic [14:0] delta = 15'h0100;
  logic csi_wr_en;
  logic [3:0] csi_wr_bank;
  logic [7:0] csi_wr_addr;
  logic [31:0] csi_wr_data;
  logic fill_ready = 1'b1;
  logic fill_buf = 1'b0;
  logic fill_done;
  logic [54:0] fill_info;
  logic event_rejected;
  logic event_dropped;
  logic busy;

  always #0.5555 clk = !clk;

  bfwc_csi dut (
    .clk(clk), .rst_n(rst_n), .rst_n_async(rst_n_async), .scan_en(1'b0),
    .csi_valid(csi_valid), .csi_ready(csi_ready), .csi_last(csi_last), .csi_data(csi_data),
    .enable(enable), .variance(variance), .delta(delta),
    .csi_wr_en(csi_wr_en), .csi_wr_bank(csi_wr_bank), .csi_wr_addr(csi_wr_addr),
    .csi_wr_data(csi_wr_data),
    .fill_ready(fill_ready), .fill_buf(fill_buf), .fill_done(fill_done), .fill_info(fill_info),
    .event_rejected(event_rejected), .event_dropped(event_dropped), .busy(busy)
  );

  int errors = 0;

  // No control output is unknown once the reset has acted
  always @(posedge clk) begin
    if (rst_n && $isunknown({csi_ready, csi_wr_en, fill_done, event_rejected, event_dropped, busy})) begin
      $display("ERROR %0t: unknown control output", $time);
      errors++;
    end
  end

  // BANKS AND BUFFER HANDSHAKE
  logic [31:0] bank [12][256];
  int writes = 0;
  int dones = 0;
  int rejects = 0;
  int drops = 0;
  logic [54:0] last_info;
  logic last_buf;

  always @(posedge clk) begin
    if (csi_wr_en) begin
      bank[csi_wr_bank][csi_wr_addr] <= csi_wr_data;
      writes++;
      if (csi_wr_bank > 4'd11) begin
        $display("ERROR %0t: write to bank %0d", $time, csi_wr_bank);
        errors++;
      end
    end
    if (rst_n && event_rejected) rejects++;
    if (rst_n && event_dropped) drops++;
    if (rst_n && fill_done) begin
      dones++;
      last_info <= fill_info;
      last_buf <= fill_buf;
      fill_buf <= !fill_buf;
    end
  end

  // REFERENCE
  function automatic int twiddle_re(int k);
    return int'($floor(32767.0 * $cos(2.0 * 3.14159265358979 * k / 64.0) + 0.5));
  endfunction

  function automatic int twiddle_im(int k);
    return int'($floor(32767.0 * $sin(2.0 * 3.14159265358979 * k / 64.0) + 0.5));
  endfunction

  function automatic int amplitude(int code);
    int table_values [8] = '{0, 4096, 5793, 8192, 11585, 16384, 23170, 32767};
    return table_values[code];
  endfunction

  function automatic int clamp16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  typedef struct {
    int tag;
    int layers;
    int layout;
    int beams;
    int m1 [16][4];
    int m2 [16][4];
    int amp [16][4][2];
    int phase [16][4][2];
  } report_t;

  function automatic logic [31:0] beam_word(report_t r, int l, int b);
    return {6'(r.m1[l][b]), 4'(r.m2[l][b]), 3'(r.amp[l][b][0]), 3'(r.phase[l][b][0]),
            3'(r.amp[l][b][1]), 3'(r.phase[l][b][1]), 10'h0};
  endfunction

  function automatic logic [63:0] header_word(report_t r);
    return {MARKER, 15'(r.tag), 5'(r.layers), 2'(r.layout), 3'(r.beams), 23'h0};
  endfunction

  function automatic report_t random_report(int layers, int layout, int beams);
    report_t r;
    int n1 [3] = '{8, 4, 16};
    int n2 [3] = '{2, 4, 1};
    r.tag = $urandom_range(0, 32767);
    r.layers = layers;
    r.layout = layout;
    r.beams = beams;
    for (int l = 0; l < 16; l++) begin
      for (int b = 0; b < 4; b++) begin
        r.m1[l][b] = $urandom_range(0, 4 * n1[layout] - 1);
        r.m2[l][b] = $urandom_range(0, 4 * n2[layout] - 1);
        for (int p = 0; p < 2; p++) begin
          r.amp[l][b][p] = $urandom_range(0, 7);
          r.phase[l][b][p] = $urandom_range(0, 7);
        end
      end
    end
    return r;
  endfunction

  // eT_p = bitlen(S_p) - 15 over the variances of one polarization.
  function automatic logic [6:0] term_exponent(report_t r, int p);
    int sum = 0;
    int length = 0;
    for (int l = 0; l < r.layers; l++) begin
      for (int b = 0; b < r.beams; b++) begin
        sum += variance[r.amp[l][b][p]];
      end
    end
    while (sum >> length != 0) length++;
    return 7'(length - 15);
  endfunction

  // Checks every H word and descriptor of a report in buffer buffer_index.
  task automatic check_buffer(report_t r, logic buffer_index);
    int n1_count [3] = '{8, 4, 16};
    int n2_count [3] = '{2, 4, 1};
    int bad = 0;
    for (int l = 0; l < r.layers; l++) begin
      for (int i = 0; i < 32; i++) begin
        int p = i / 16;
        int n1 = (i % 16) / n2_count[r.layout];
        int n2 = (i % 16) % n2_count[r.layout];
        longint sum_re = 0;
        longint sum_im = 0;
        logic [31:0] expected;
        logic [31:0] actual;
        for (int b = 0; b < r.beams; b++) begin
          int phi = (r.m1[l][b] * n1 * (16 / n1_count[r.layout])
                     + r.m2[l][b] * n2 * (16 / n2_count[r.layout])) % 64;
          int psi = (phi + 8 * r.phase[l][b][p]) % 64;
          sum_re += longint'(amplitude(r.amp[l][b][p])) * twiddle_re(psi);
          sum_im += longint'(amplitude(r.amp[l][b][p])) * twiddle_im(psi);
        end
        expected = {16'(clamp16((sum_im + 65536) >>> 17)), 16'(clamp16((sum_re + 65536) >>> 17))};
        actual = bank[8 + 2 * buffer_index + i % 2][16 * l + i / 2];
        if (actual !== expected) begin
          if (bad < 5) $display("ERROR: H[%0d][%0d] = %h, expected %h", l, i, actual, expected);
          bad++;
        end
      end
      for (int p = 0; p < 2; p++) begin
        for (int b = 0; b < r.beams; b++) begin
          logic [31:0] expected;
          logic [31:0] actual;
          expected = {7'h0, 4'(r.m2[l][b]), 6'(r.m1[l][b]), variance[r.amp[l][b][p]]};
          actual = bank[4 * buffer_index + b][144 + 16 * p + l];
          if (actual !== expected) begin
            if (bad < 5) $display("ERROR: descriptor p%0d l%0d b%0d = %h, expected %h", p, l, b,
                                  actual, expected);
            bad++;
          end
        end
      end
    end
    errors += bad;
  endtask

  // STREAM DRIVER
  logic [63:0] beats [$];
  logic        lasts [$];
  int gap_percent = 30;

  task automatic send();
    while (beats.size() > 0) begin
      @(posedge clk);
      #0.1;
      if ($urandom_range(0, 99) < gap_percent) begin
        csi_valid = 1'b0;
        continue;
      end
      csi_valid = 1'b1;
      csi_data = beats[0];
      csi_last = lasts[0];
      do begin
        @(posedge clk);
        #0.1;
      end while (!csi_ready_seen);
      void'(beats.pop_front());
      void'(lasts.pop_front());
      csi_valid = 1'b0;
    end
  endtask

  // Handshake seen at the last edge.
  logic csi_ready_seen = 1'b0;
  always @(posedge clk) csi_ready_seen <= csi_valid && csi_ready;

  task automatic queue_report(report_t r, int length_change, logic [63:0] header);
    int count = 1 + 2 * r.layers + length_change;
    beats.push_back(header);
    for (int l = 0; l < 16; l++) begin
      beats.push_back({beam_word(r, l, 1), beam_word(r, l, 0)});
      beats.push_back({beam_word(r, l, 3), beam_word(r, l, 2)});
    end
    while (beats.size() > count) void'(beats.pop_back());
    for (int n = 0; n < count; n++) lasts.push_back(n == count - 1);
  endtask

  task automatic wait_idle();
    int cycles = 0;
    while ((busy || csi_valid) && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (4) @(posedge clk);
    if (cycles >= 20000) begin
      $display("ERROR %0t: parser stayed busy", $time);
      errors++;
    end
  endtask

  // One good report, checked word by word.
  task automatic good_report(int layers, int layout, int beams);
    report_t r;
    int dones_before = dones;
    r = random_report(layers, layout, beams);
    queue_report(r, 0, header_word(r));
    send();
    wait_idle();
    if (dones != dones_before + 1 || last_info[54] !== 1'b0
        || last_info[53:39] !== 15'(r.tag) || last_info[38:34] !== 5'(layers)
        || last_info[33:32] !== 2'(layout) || last_info[31:29] !== 3'(beams)
        || last_info[28:14] !== delta
        || last_info[13:7] !== term_exponent(r, 0) || last_info[6:0] !== term_exponent(r, 1)) begin
      $display("ERROR %0t: good report K%0d layout %0d L%0d: fill_done %0d, info %h", $time,
               layers, layout, beams, dones - dones_before, last_info);
      errors++;
    end
    check_buffer(r, last_buf);
  endtask

  // One rejected report: a discard with its tag, the next report parsed normally.
  task automatic bad_report(string name, report_t r, int length_change, logic [63:0] header,
                            bit expect_drop);
    int dones_before = dones;
    int rejects_before = rejects;
    int drops_before = drops;
    queue_report(r, length_change, header);
    send();
    wait_idle();
    if (expect_drop) begin
      if (dones != dones_before || drops != drops_before + 1) begin
        $display("ERROR %0t: %s: %0d fill_done, %0d dropped events", $time, name,
                 dones - dones_before, drops - drops_before);
        errors++;
      end
    end else if (dones != dones_before + 1 || rejects != rejects_before + 1
                 || last_info[54] !== 1'b1 || last_info[53:39] !== 15'(r.tag)) begin
      $display("ERROR %0t: %s: %0d fill_done, %0d rejected events, info %h", $time, name,
               dones - dones_before, rejects - rejects_before, last_info);
      errors++;
    end
    good_report(2, 1, 4);
  endtask

  // CASES
  initial begin
    report_t r;
    logic [63:0] header;
    for (int n = 0; n < 8; n++) variance[n] = 15'(n * 1000 + 7);
    repeat (10) @(posedge clk);
    rst_n_async = 1'b1;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // Every layout and beam count, and the layer count range
    for (int layout = 0; layout < 3; layout++) begin
      for (int beams = 2; beams <= 4; beams++) begin
        good_report(layout == 0 ? 16 : 3, layout, beams);
      end
    end
    good_report(1, 0, 2);
    gap_percent = 0;
    good_report(16, 1, 4);
    gap_percent = 30;
    $display("good reports done, errors %0d", errors);

    // Malformed reports
    r = random_report(3, 0, 3);
    header = header_word(r);
    bad_report("wrong marker", r, 0, {16'hBF5D, header[47:0]}, 1);
    bad_report("K = 0", r, 0, {header[63:33], 5'd0, header[27:0]}, 0);
    bad_report("K = 17", r, 0, {header[63:33], 5'd17, header[27:0]}, 0);
    bad_report("layout 3", r, 0, {header[63:28], 2'd3, header[25:0]}, 0);
    bad_report("L = 1", r, 0, {header[63:26], 3'd1, header[22:0]}, 0);
    bad_report("L = 5", r, 0, {header[63:26], 3'd5, header[22:0]}, 0);
    bad_report("reserved header bit", r, 0, {header[63:1], 1'b1}, 0);
    bad_report("short", r, -1, header, 0);
    bad_report("header only", r, -6, header, 0);
    bad_report("long", r, 2, header, 0);
    r.m1[1][2] = 32;
    bad_report("m1 out of range", r, 0, header, 0);
    r = random_report(3, 2, 2);
    r.m2[2][1] = 4;
    bad_report("m2 out of range", r, 0, header_word(r), 0);
    r = random_report(3, 1, 4);
    r.m2[2][3] = 15;
    r.m1[2][3] = 15;
    good_report(1, 1, 4);
    r = random_report(3, 0, 2);
    r.m1[1][3] = 63;
    good_report(1, 0, 2);
    $display("malformed reports done, errors %0d", errors);

    // Reserved beam bits
    r = random_report(2, 0, 4);
    queue_report(r, 0, header_word(r));
    beats[3][40] = 1'b1;
    begin
      int dones_before;
      dones_before = dones;
      send();
      wait_idle();
      if (dones != dones_before + 1 || last_info[54] !== 1'b1) begin
        $display("ERROR %0t: reserved beam bit not rejected: %0d fill_done, info %h", $time,
                 dones - dones_before, last_info);
        errors++;
      end
    end
    good_report(2, 0, 4);

    // Ready held low by ENABLE and by a busy buffer
    enable = 1'b0;
    r = random_report(1, 0, 2);
    queue_report(r, 0, header_word(r));
    fork
      send();
      begin
        repeat (200) @(posedge clk);
        if (beats.size() != 3) begin
          $display("ERROR %0t: header taken with ENABLE low", $time);
          errors++;
        end
        fill_ready = 1'b0;
        enable = 1'b1;
        repeat (200) @(posedge clk);
        if (beats.size() != 3) begin
          $display("ERROR %0t: header taken without a free buffer", $time);
          errors++;
        end
        fill_ready = 1'b1;
      end
    join
    wait_idle();
    check_buffer(r, last_buf);

    // Core reset in mid-report: the rest of the old report is dropped on its marker
    for (int cut = 1; cut < 9; cut++) begin
      int dones_before;
      r = random_report(4, 1, 3);
      for (int l = 0; l < 16; l++) r.m1[l][1] = 0;
      queue_report(r, 0, header_word(r));
      fork
        send();
        begin
          while (beats.size() > 9 - cut) @(posedge clk);
          @(negedge clk);
          rst_n_async = 1'b0;
          @(posedge clk);
          #0.1;
          if (csi_ready) begin
            $display("ERROR %0t: csi_ready high in reset", $time);
            errors++;
          end
          rst_n = 1'b0;
          repeat (45) @(posedge clk);
          rst_n_async = 1'b1;
          repeat (3) @(posedge clk);
          rst_n = 1'b1;
        end
      join
      dones_before = dones;
      wait_idle();
      good_report(2, 2, 4);
      if (dones != dones_before + 1) begin
        $display("ERROR %0t: reset at beat %0d left %0d reports", $time, cut,
                 dones - dones_before);
        errors++;
      end
    end
    $display("reset cases done, errors %0d", errors);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2000000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
