`timescale 1ns/1ps

module bfwc_scan_tb;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 10.0;  // shift clock, both domains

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

  // CHAINS
  int length [CHAINS];
  bit inverts [CHAINS];
  int compare_bits;
  int seed;
  int cycles;
  bit stream [CHAINS][];

  // Flush pattern, walking one and walking zero, then pseudo-random bits
  function automatic bit pattern(int chain, int index, ref logic [31:0] state);
    if (index < 64)
      return index[1];
    if (index < 128)
      return (index - 64) % 16 == chain;
    if (index < 192)
      return (index - 128) % 16 != chain;
    state = {state[30:0], 1'b0} ^ (state[31] ? 32'h04C11DB7 : 32'h0);
    return state[0];
  endfunction

  initial begin
    int longest;
    logic [31:0] state;

    if (!$value$plusargs("compare_bits=%d", compare_bits))
      compare_bits = 256;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      string name;
      int value;
      name = $sformatf("chain_length_%0d=%%d", k);
      if (!$value$plusargs(name, length[k])) begin
        $error("no length given for chain %0d", k);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      name = $sformatf("chain_inverts_%0d=%%d", k);
      if (!$value$plusargs(name, value)) begin
        $error("no polarity given for chain %0d", k);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      inverts[k] = value[0];
      if (length[k] > longest)
        longest = length[k];
    end

    cycles = longest + compare_bits - 1;
    for (int k = 0; k < CHAINS; k++) begin
      state = 32'h1 + seed * 32'h9E3779B9 + k * 32'h7F4A7C15;
      stream[k] = new[cycles];
      for (int i = 0; i < cycles; i++)
        stream[k][i] = pattern(k, i, state);
    end
  end

  // STIMULUS
  // Inputs change 1 ns after a falling edge, both clocks rise 4 ns later, and scan_out is
  // sampled just before the next input change.
  int mismatches [CHAINS];
  int compared [CHAINS];

  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    csi_valid = 1'b0;
    csi_last = 1'b0;
    csi_data = '0;
    wgt_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_in = '0;
    #(PERIOD / 10);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = stream[k][cycle];
      #(PERIOD * 0.4);
      clk = 1'b1;
      reg_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      reg_clk = 1'b0;
      #(PERIOD * 0.1 - PERIOD / 100);

      // After this edge the last flop of chain k holds the bit shifted in length - 1 edges ago
      for (int k = 0; k < CHAINS; k++) begin
        int index;
        logic expected;
        index = cycle - length[k] + 1;
        if (index < 0)
          continue;
        expected = stream[k][index] ^ inverts[k];
        compared[k]++;
        if (scan_out[k] !== expected) begin
          if (mismatches[k] < 3)
            $display("chain %0d, cycle %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                     k, cycle, scan_out[k], expected, index);
          mismatches[k]++;
        end
      end
      #(PERIOD / 100);
    end

    begin
      int failed;
      failed = 0;
      for (int k = 0; k < CHAINS; k++) begin
        $display("chain %2d: %4d flops, %s, %4d bits compared, %0d mismatches", k, length[k],
                 inverts[k] ? "inverted" : "true", compared[k], mismatches[k]);
        if (mismatches[k] != 0 || compared[k] < compare_bits)
          failed++;
      end
      if (failed != 0) begin
        $error("%0d of %0d chains failed", failed, CHAINS);
        $display("SCAN SHIFT FAIL");
      end else begin
        $display("SCAN SHIFT PASS");
      end
    end
    $finish;
  end

endmodule
