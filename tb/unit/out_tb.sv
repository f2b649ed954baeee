// Unit testbench of the output unit: scale, order, back-pressure and discard precoders.
`timescale 1ns / 1ps
module out_tb;

  localparam int LATENCY = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_n_async = 1'b0;
  logic out_start = 1'b0;
  logic out_buf = 1'b0;
  logic [4:0] out_layers = 5'd0;
  logic [14:0] out_tag = 15'h0;
  logic out_discard = 1'b0;
  logic signed [6:0] out_weight_exp = 7'sd0;
  logic [15:0] out_scale = 16'h0;
  logic signed [6:0] out_scale_exp = 7'sd0;
  logic out_busy;
  logic out_done;
  logic event_precoder_sent;
  logic [1:0] out_rd_en;
  logic out_rd_buf;
  logic [1:0][7:0] out_rd_addr;
  logic [1:0][31:0] out_rd_data;
  logic [1:0] out_rd_valid;
  logic wgt_valid;
  logic wgt_ready = 1'b0;
  logic wgt_last;
  logic [127:0] wgt_data;
  logic [15:0] wgt_tag;

  always #0.5555 clk = !clk;

  bfwc_out dut (
    .clk(clk), .rst_n(rst_n), .rst_n_async(rst_n_async), .scan_en(1'b0),
    .out_start(out_start), .out_buf(out_buf), .out_layers(out_layers), .out_tag(out_tag),
    .out_discard(out_discard), .out_weight_exp(out_weight_exp), .out_scale(out_scale),
    .out_scale_exp(out_scale_exp), .out_busy(out_busy), .out_done(out_done),
    .event_precoder_sent(event_precoder_sent),
    .out_rd_en(out_rd_en), .out_rd_buf(out_rd_buf), .out_rd_addr(out_rd_addr),
    .out_rd_data(out_rd_data), .out_rd_valid(out_rd_valid),
    .wgt_valid(wgt_valid), .wgt_ready(wgt_ready), .wgt_last(wgt_last), .wgt_data(wgt_data),
    .wgt_tag(wgt_tag)
  );

  int errors = 0;

  // No control output is unknown once the reset has acted
  always @(posedge clk) begin
    if (rst_n && $isunknown({wgt_valid, out_busy, out_done, event_precoder_sent, out_rd_en})) begin
      $display("ERROR %0t: unknown control output", $time);
      errors++;
    end
  end

  // CHANNEL BANKS WITH A FIXED READ LATENCY
  logic [31:0] bank [4][256];
  logic [31:0] read_pipe [2][LATENCY];
  logic        valid_pipe [2][LATENCY];

  always @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      for (int n = LATENCY - 1; n > 0; n--) begin
        read_pipe[side][n] <= read_pipe[side][n - 1];
        valid_pipe[side][n] <= valid_pipe[side][n - 1];
      end
      read_pipe[side][0] <= out_rd_en[side] ? bank[2 * out_rd_buf + side][out_rd_addr[side]] : 32'hx;
      valid_pipe[side][0] <= out_rd_en[side];
    end
  end

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      out_rd_data[side] = read_pipe[side][LATENCY - 1];
      out_rd_valid[side] = valid_pipe[side][LATENCY - 1] === 1'b1;
    end
  end

  // REFERENCE: rnd16 of the 40-bit aligned product
  function automatic logic [15:0] scaled(logic signed [15:0] w, logic [15:0] g, int exponent);
    longint p;
    longint acc;
    longint r;
    p = longint'(w) * longint'({1'b0, g});
    if (exponent > 63) exponent = 63;
    if (exponent < -64) exponent = -64;
    if (exponent >= 0) begin
      if (p != 0 && exponent >= 40) begin
        acc = p > 0 ? (64'sd1 <<< 39) - 1 : -(64'sd1 <<< 39);
      end else begin
        acc = p <<< exponent;
        if (acc > (64'sd1 <<< 39) - 1) acc = (64'sd1 <<< 39) - 1;
        if (acc < -(64'sd1 <<< 39)) acc = -(64'sd1 <<< 39);
      end
    end else begin
      acc = -exponent >= 63 ? (p < 0 ? -1 : 0) : p >>> (-exponent);
    end
    r = (acc + 16384) >>> 15;
    if (r > 32767) r = 32767;
    if (r < -32768) r = -32768;
    return 16'(r);
  endfunction

  // EXPECTED BEATS
  logic [127:0] expected_data [$];
  logic         expected_last [$];
  logic [15:0]  expected_tag [$];
  int ready_percent = 100;
  int beats_seen = 0;
  int dones = 0;

  always @(posedge clk) begin
    if (rst_n && out_done) dones++;
    if (rst_n && !reset_seen && wgt_valid && wgt_ready) begin
      beats_seen++;
      if (expected_data.size() == 0) begin
        $display("ERROR %0t: unexpected beat", $time);
        errors++;
      end else begin
        if (wgt_data !== expected_data[0] || wgt_last !== expected_last[0]
            || wgt_tag !== expected_tag[0]) begin
          if (errors < 10) $display("ERROR %0t: beat %h last %b tag %h, expected %h %b %h", $time,
                                    wgt_data, wgt_last, wgt_tag, expected_data[0],
                                    expected_last[0], expected_tag[0]);
          errors++;
        end
        void'(expected_data.pop_front());
        void'(expected_last.pop_front());
        void'(expected_tag.pop_front());
      end
    end
  end

  always @(negedge clk) begin
    wgt_ready <= $urandom_range(0, 99) < ready_percent;
  end

  // An offered beat holds until it is taken
  logic         stalled = 1'b0;
  logic [145:0] stalled_beat;

  always @(posedge clk) begin
    if (rst_n && stalled && {wgt_valid, wgt_last, wgt_tag, wgt_data} !== stalled_beat) begin
      $display("ERROR %0t: offered beat changed before it was taken: %h, was %h", $time,
               {wgt_valid, wgt_last, wgt_tag, wgt_data}, stalled_beat);
      errors++;
    end
    stalled <= rst_n && wgt_valid && !wgt_ready;
    stalled_beat <= {wgt_valid, wgt_last, wgt_tag, wgt_data};
  end

  // Fills CH[buffer_index] with random weights and queues the expected beats.
  task automatic precoder(int layers, logic buffer_index, logic discard, int weight_exp,
                          logic [15:0] scale, int scale_exp, int magnitude);
    logic [14:0] tag = 15'($urandom);
    int dones_before = dones;
    int cycles = 0;
    for (int l = 0; l < 16; l++) begin
      for (int i = 0; i < 32; i++) begin
        logic [15:0] re = 16'($urandom_range(0, 2 * magnitude) - magnitude);
        logic [15:0] im = 16'($urandom_range(0, 2 * magnitude) - magnitude);
        bank[2 * buffer_index + i % 2][16 * l + i / 2] = {im, re};
      end
    end
    for (int beat = 0; beat < (discard ? 8 : 8 * layers); beat++) begin
      logic [127:0] data = 128'h0;
      if (!discard) begin
        for (int m = 0; m < 4; m++) begin
          int i = 4 * (beat % 8) + m;
          logic [31:0] word = bank[2 * buffer_index + i % 2][16 * (beat / 8) + i / 2];
          data[32 * m +: 16] = scaled(word[15:0], scale, weight_exp + scale_exp);
          data[32 * m + 16 +: 16] = scaled(word[31:16], scale, weight_exp + scale_exp);
        end
      end
      expected_data.push_back(data);
      expected_last.push_back(beat == (discard ? 7 : 8 * layers - 1));
      expected_tag.push_back({discard, tag});
    end
    @(posedge clk);
    #0.1;
    out_start = 1'b1;
    out_buf = buffer_index;
    out_layers = 5'(layers);
    out_tag = tag;
    out_discard = discard;
    out_weight_exp = 7'(weight_exp);
    out_scale = scale;
    out_scale_exp = 7'(scale_exp);
    @(posedge clk);
    #0.1;
    out_start = 1'b0;
    while (!(out_done && rst_n) && cycles < (reset_seen ? 1000 : 10000)) begin
      @(posedge clk);
      #0.1;
      cycles++;
    end
    @(posedge clk);
    #0.1;
    if (reset_seen) begin
      // A reset ends the precoder: no further beat and no done pulse may follow.
      if (dones != dones_before || out_busy || beats_after_reset != 0) begin
        $display("ERROR %0t: precoder cut by reset: %0d done pulses, busy %b, %0d beats after",
                 $time, dones - dones_before, out_busy, beats_after_reset);
        errors++;
      end
      expected_data.delete();
      expected_last.delete();
      expected_tag.delete();
      reset_seen = 0;
    end else if (expected_data.size() != 0 || dones != dones_before + 1 || out_busy) begin
      $display("ERROR %0t: precoder K%0d left %0d beats, %0d done pulses, busy %b", $time,
               layers, expected_data.size(), dones - dones_before, out_busy);
      errors++;
      expected_data.delete();
      expected_last.delete();
      expected_tag.delete();
    end
  endtask

  initial begin
    repeat (10) @(posedge clk);
    rst_n_async = 1'b1;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // Ordinary scales, full rate and with back-pressure
    precoder(16, 0, 0, 3, 16'd23170, -2, 32767);
    precoder(1, 1, 0, 6, 16'd16384, -5, 30000);
    ready_percent = 30;
    precoder(8, 1, 0, 4, 16'd30001, -3, 32767);
    precoder(3, 0, 1, 0, 16'd0, 0, 100);
    ready_percent = 70;
    precoder(15, 0, 0, 2, 16'd12345, 0, 32767);
    $display("ordinary precoders done, errors %0d", errors);

    // Discard precoders back to back
    ready_percent = 100;
    precoder(16, 1, 1, 0, 16'd0, 0, 100);
    precoder(0, 0, 1, 0, 16'd0, 0, 100);
    ready_percent = 50;
    precoder(5, 1, 1, 0, 16'd0, 0, 100);

    // Shift range: saturation, rounding ties and the far right
    for (int exponent = -50; exponent <= 50; exponent += 3) begin
      ready_percent = 40 + exponent;
      precoder(1, exponent & 1, 0, exponent / 2, 16'($urandom), exponent - exponent / 2,
               exponent > 0 ? 40 : 32767);
    end
    precoder(2, 0, 0, 63, 16'hFFFF, 63, 32767);
    precoder(2, 0, 0, -64, 16'hFFFF, -64, 32767);
    $display("shift range done, errors %0d", errors);

    // Reset while a precoder is being sent
    ready_percent = 50;
    -> reset_during_precoder;
    precoder(16, 0, 0, 3, 16'd23170, -2, 32767);
    precoder(4, 1, 0, 3, 16'd23170, -2, 32767);
    $display("reset case done, errors %0d", errors);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // RESET IN MID-PRECODER
  event reset_during_precoder;
  bit reset_seen = 0;
  int beats_after_reset = 0;

  always @(posedge clk) begin
    if (reset_seen && rst_n && wgt_valid) beats_after_reset++;
  end

  initial begin
    @(reset_during_precoder);
    repeat (60) @(posedge clk);
    @(negedge clk);
    rst_n_async = 1'b0;
    reset_seen = 1;
    @(posedge clk);
    #0.1;
    if (wgt_valid) begin
      $display("ERROR %0t: wgt_valid high in reset", $time);
      errors++;
    end
    rst_n = 1'b0;
    repeat (45) @(posedge clk);
    rst_n_async = 1'b1;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
  end

  initial begin
    #(2000000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
