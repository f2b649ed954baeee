// Unit testbench of the compute core: sequencer, lanes, crossbar and pivot unit against the model.
`timescale 1ns / 1ps
module core_tb;
  import bfwc_pkg::*;

  localparam int T_BASE = 0;
  localparam int A_BASE = 64;
  localparam int L_BASE = A_BASE + 1024;
  localparam int W_BASE = L_BASE + 1024;
  localparam int EXP_BASE = W_BASE + 512;
  localparam int MISC_BASE = EXP_BASE + 32;
  localparam int EXPECT_WORDS = MISC_BASE + 16;
  localparam int MAX_SUBBANDS = 32;

  // Phase codes of the sequencer
  localparam logic [3:0] PHASE_IDLE = 4'd0;
  localparam logic [3:0] PHASE_CHOL = 4'd4;
  localparam logic [3:0] PHASE_SCALE = 4'd6;
  localparam logic [3:0] PHASE_ABORT = 4'd8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  always #0.5 clk = !clk;

  // CORE
  logic fill_ready;
  logic fill_buf;
  logic fill_done = 1'b0;
  logic [54:0] fill_info = '0;
  logic out_start;
  logic out_buf;
  logic [4:0] out_layers;
  logic [14:0] out_tag;
  logic out_discard;
  logic [6:0] out_weight_exp;
  logic [15:0] out_gain;
  logic [6:0] out_gain_exp;
  logic out_busy = 1'b0;
  logic out_done = 1'b0;
  logic [1:0][2:0] buffer_state;
  logic compute_buffer;
  logic [14:0] loading;
  logic [2:0] lane_sel_a;
  logic [2:0] lane_sel_b;
  logic lane_conj_a;
  logic lane_conj_b;
  logic lane_sub;
  logic lane_single;
  logic lane_add_er;
  logic [4:0] lane_rf_raddr;
  logic [4:0] lane_rf_waddr;
  logic lane_flip;
  logic [4:0] lane_rf_load_addr;
  logic lane_load_flip;
  logic lane_rf_load_bc;
  logic lane_rf_result;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_first;
  logic [LANES-1:0] lane_last;
  logic [LANES-1:0][6:0] lane_shift;
  logic [LANES-1:0][5:0] lane_phase_1;
  logic [LANES-1:0][5:0] lane_phase_2;
  logic [LANES-1:0] lane_rf_load;
  logic [LANES-1:0][5:0] lane_bits;
  logic [1:0][5:0] diagonal_bits;
  logic [LANES-1:0][39:0] lane_power_sum;
  logic lane_power;
  logic [LANES-1:0][31:0] lane_result;
  logic broadcast_en;
  logic [2:0] broadcast_bank;
  logic [7:0] broadcast_addr;
  logic [LANES-1:0] private_en;
  logic [LANES-1:0][2:0] private_bank;
  logic [LANES-1:0][7:0] private_addr;
  logic [LANES-1:0] store_en;
  logic [LANES-1:0][5:0] store_banks;
  logic [LANES-1:0][7:0] store_addr;
  logic [31:0] broadcast_data;
  logic [LANES-1:0][31:0] private_data;
  logic pivot_start;
  logic pivot_diagonal;
  logic pivot_use_lane;
  logic [6:0] pivot_exponent;
  logic [15:0] pivot_value;
  logic pivot_valid;
  logic [15:0] pivot_r;
  logic [6:0] pivot_er;
  logic pivot_discard;
  logic discarded;
  logic busy;
  logic csi_wr_en = 1'b0;
  logic [3:0] csi_wr_bank = '0;
  logic [7:0] csi_wr_addr = '0;
  logic [31:0] csi_wr_data = '0;
  logic [1:0] out_rd_en = '0;
  logic out_rd_buf = 1'b0;
  logic [1:0][7:0] out_rd_addr = '0;
  logic [1:0][31:0] out_rd_data;
  logic [1:0] out_rd_valid;
  logic [7:0] floor_value;

  bfwc_seq u_seq (
    .clk             (clk),
    .rst_n           (rst_n),
    .fill_ready      (fill_ready),
    .fill_buf        (fill_buf),
    .fill_done       (fill_done),
    .fill_info       (fill_info),
    .out_start       (out_start),
    .out_buf         (out_buf),
    .out_layers      (out_layers),
    .out_tag         (out_tag),
    .out_discard     (out_discard),
    .out_weight_exp  (out_weight_exp),
    .out_gain        (out_gain),
    .out_gain_exp    (out_gain_exp),
    .out_busy        (out_busy),
    .out_done        (out_done),
    .buffer_state    (buffer_state),
    .compute_buffer  (compute_buffer),
    .loading         (loading),
    .lane_sel_a      (lane_sel_a),
    .lane_sel_b      (lane_sel_b),
    .lane_conj_a     (lane_conj_a),
    .lane_conj_b     (lane_conj_b),
    .lane_sub        (lane_sub),
    .lane_single     (lane_single),
    .lane_add_er     (lane_add_er),
    .lane_rf_raddr   (lane_rf_raddr),
    .lane_rf_waddr   (lane_rf_waddr),
    .lane_flip       (lane_flip),
    .lane_rf_load_addr (lane_rf_load_addr),
    .lane_load_flip  (lane_load_flip),
    .lane_rf_load_bc (lane_rf_load_bc),
    .lane_rf_result  (lane_rf_result),
    .lane_power      (lane_power),
    .lane_valid      (lane_valid),
    .lane_first      (lane_first),
    .lane_last       (lane_last),
    .lane_shift      (lane_shift),
    .lane_phase_1    (lane_phase_1),
    .lane_phase_2    (lane_phase_2),
    .lane_rf_load    (lane_rf_load),
    .lane_bits       (diagonal_bits),
    .lane_power_sum  (lane_power_sum),
    .broadcast_en    (broadcast_en),
    .broadcast_bank  (broadcast_bank),
    .broadcast_addr  (broadcast_addr),
    .private_en      (private_en),
    .private_bank    (private_bank),
    .private_addr    (private_addr),
    .store_en        (store_en),
    .store_banks     (store_banks),
    .store_addr      (store_addr),
    .pivot_start     (pivot_start),
    .pivot_diagonal  (pivot_diagonal),
    .pivot_use_lane  (pivot_use_lane),
    .pivot_exponent  (pivot_exponent),
    .pivot_value     (pivot_value),
    .pivot_valid     (pivot_valid),
    .pivot_r         (pivot_r),
    .pivot_er        (pivot_er),
    .pivot_discard   (pivot_discard),
    .discarded       (discarded),
    .busy            (busy)
  );

  for (genvar k = 0; k < LANES; k++) begin : u_lane
    bfwc_lane #(.INDEX(k)) u_unit (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .op_valid       (lane_valid[k]),
      .op_first       (lane_first[k]),
      .op_last        (lane_last[k]),
      .op_single      (lane_single),
      .op_sub         (lane_sub),
      .op_conj_a      (lane_conj_a),
      .op_conj_b      (lane_conj_b),
      .op_sel_a       (lane_sel_a),
      .op_sel_b       (lane_sel_b),
      .op_shift       (lane_shift[k]),
      .op_add_er      (lane_add_er),
      .op_phase_1     (lane_phase_1[k]),
      .op_phase_2     (lane_phase_2[k]),
      .op_rf_raddr    (lane_rf_raddr),
      .op_rf_waddr    (lane_rf_waddr),
      .op_flip        (lane_flip),
      .op_rf_load_addr (lane_rf_load_addr),
      .op_load_flip   (lane_load_flip),
      .op_rf_load     (lane_rf_load[k]),
      .op_rf_load_bc  (lane_rf_load_bc),
      .op_rf_result   (lane_rf_result),
      .op_power       (lane_power),
      .loading        (loading),
      .pivot_valid    (pivot_valid),
      .pivot_r        (pivot_r),
      .pivot_er       (pivot_er),
      .private_data   (private_data[k]),
      .broadcast_data (broadcast_data),
      .result         (lane_result[k]),
      .result_bits    (lane_bits[k]),
      .power_sum      (lane_power_sum[k])
    );
  end

  assign diagonal_bits = {lane_bits[1], lane_bits[0]};

  bfwc_xbar u_xbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .buffer_state   (buffer_state),
    .compute_buffer (compute_buffer),
    .broadcast_en   (broadcast_en),
    .broadcast_bank (broadcast_bank),
    .broadcast_addr (broadcast_addr),
    .private_en     (private_en),
    .private_bank   (private_bank),
    .private_addr   (private_addr),
    .store_en       (store_en),
    .store_banks    (store_banks),
    .store_addr     (store_addr),
    .lane_result    (lane_result),
    .broadcast_data (broadcast_data),
    .private_data   (private_data),
    .csi_wr_en      (csi_wr_en),
    .csi_wr_bank    (csi_wr_bank),
    .csi_wr_addr    (csi_wr_addr),
    .csi_wr_data    (csi_wr_data),
    .out_rd_en      (out_rd_en),
    .out_rd_buf     (out_rd_buf),
    .out_rd_addr    (out_rd_addr),
    .out_rd_data    (out_rd_data),
    .out_rd_valid   (out_rd_valid)
  );

  bfwc_pivot u_pivot (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (pivot_start),
    .diagonal      (pivot_diagonal),
    .use_lane      (pivot_use_lane),
    .exponent      (pivot_exponent),
    .value         (pivot_value),
    .lane_value    (lane_result[0][15:0]),
    .r_valid       (pivot_valid),
    .r_m           (pivot_r),
    .r_e           (pivot_er),
    .discard       (pivot_discard),
    .floor_wr_en   (1'b0),
    .floor_wr_data (8'h0),
    .floor_value   (floor_value)
  );

  // BANK ACCESS FOR CHECKS
  function automatic logic [31:0] peek(input int bank, input int addr);
    case (bank)
      0: peek = u_xbar.u_bank[0].u_mem.mem[addr];
      1: peek = u_xbar.u_bank[1].u_mem.mem[addr];
      2: peek = u_xbar.u_bank[2].u_mem.mem[addr];
      3: peek = u_xbar.u_bank[3].u_mem.mem[addr];
      4: peek = u_xbar.u_bank[4].u_mem.mem[addr];
      5: peek = u_xbar.u_bank[5].u_mem.mem[addr];
      6: peek = u_xbar.u_bank[6].u_mem.mem[addr];
      7: peek = u_xbar.u_bank[7].u_mem.mem[addr];
      8: peek = u_xbar.u_bank[8].u_mem.mem[addr];
      9: peek = u_xbar.u_bank[9].u_mem.mem[addr];
      10: peek = u_xbar.u_bank[10].u_mem.mem[addr];
      default: peek = u_xbar.u_bank[11].u_mem.mem[addr];
    endcase
  endfunction

  function automatic int column_start(input int c);
    int a;
    int r;
    a = c / 4;
    r = c % 4;
    column_start = 32 * a - 2 * a * (a - 1) + r * (8 - a);
  endfunction

  function automatic logic [31:0] cov_word(input int buffer, input int i, input int c);
    cov_word = peek(4 * buffer + ((i + c) % 4), column_start(c) + i / 4 - c / 4);
  endfunction

  // STIMULUS DATA
  string dir;
  int subbands;
  logic [31:0] counts [MAX_SUBBANDS + 1];
  logic [55:0] infos [MAX_SUBBANDS];
  logic [43:0] writes [4096];
  logic [31:0] expect_words [MAX_SUBBANDS][EXPECT_WORDS];
  int errors = 0;
  int checked = 0;
  longint cycle = 0;
  int verbose = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check_word(input string what, input int n, input int x, input int y, input logic [31:0] got, input logic [31:0] want);
    checked++;
    if (got !== want) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH subband %0d %s(%0d,%0d): got %08h want %08h", n, what, x, y, got, want);
      end
    end
  endtask

  // FILL
  initial begin
    string name;
    if (!$value$plusargs("dir=%s", dir)) begin
      dir = "build/core/r1";
    end
    void'($value$plusargs("verbose=%d", verbose));
    $readmemh({dir, "/counts.hex"}, counts);
    subbands = int'(counts[0]);
    $readmemh({dir, "/info.hex"}, infos);
    for (int n = 0; n < subbands; n++) begin
      logic [31:0] words [EXPECT_WORDS];
      if (infos[n][54] == 1'b0) begin
        $readmemh($sformatf("%s/expect_%0d.hex", dir, n), words);
        for (int w = 0; w < EXPECT_WORDS; w++) begin
          expect_words[n][w] = words[w];
        end
      end
    end
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    for (int n = 0; n < subbands; n++) begin
      $readmemh($sformatf("%s/writes_%0d.hex", dir, n), writes);
      while (!fill_ready) begin
        @(posedge clk);
      end
      for (int w = 0; w < int'(counts[n + 1]); w++) begin
        csi_wr_en <= 1'b1;
        csi_wr_bank <= writes[w][43:40] + (writes[w][43:40] >= 4'd8 ? {2'b0, fill_buf, 1'b0} : {1'b0, fill_buf, 2'b0});
        csi_wr_addr <= writes[w][39:32];
        csi_wr_data <= writes[w][31:0];
        @(posedge clk);
      end
      csi_wr_en <= 1'b0;
      fill_done <= 1'b1;
      fill_info <= infos[n][54:0];
      if (verbose != 0) begin
        $display("cycle %0d fill_done subband %0d buffer %0d", cycle, n, fill_buf);
      end
      @(posedge clk);
      fill_done <= 1'b0;
      @(posedge clk);
    end
  end

  // OUTPUT UNIT STAND-IN
  int started = 0;
  longint start_cycle [MAX_SUBBANDS];
  longint compute_cycle [MAX_SUBBANDS];
  int computing = -1;

  int drain_count = 0;
  int drain_subband = 0;
  int drain_words = 0;
  int read_address = 0;
  logic drain_discard = 1'b0;
  logic drain_buffer = 1'b0;
  int read_return [$];
  longint read_cycle [$];
  int out_reads_checked = 0;

  always @(posedge clk) begin
    out_done <= 1'b0;
    if (out_start) begin
      int n;
      n = started;
      start_cycle[n] = cycle;
      started++;
      $display("out_start subband %0d cycle %0d tag %h discard %0d layers %0d eW %0d gain %0d e_g %0d (compute %0d cycles)",
               n, cycle, out_tag, out_discard, out_layers, $signed(out_weight_exp), out_gain, $signed(out_gain_exp),
               cycle - compute_cycle[n]);
      if (infos[n][54] == 1'b0) begin
        check_terms(n, int'(out_buf));
        if (!out_discard) begin
          check_cholesky(n, int'(out_buf));
        end
        check_output(n, out_buf);
      end else if (!out_discard) begin
        errors++;
        $display("MISMATCH subband %0d: rejected report without discard", n);
      end
      out_busy <= 1'b1;
      drain_count <= out_discard ? 8 : 16 * int'(out_layers) + 4;
      drain_subband <= n;
      drain_discard <= out_discard;
      drain_words <= out_discard ? 0 : 16 * int'(out_layers);
      drain_buffer <= out_buf;
      read_address <= 0;
    end else if (drain_count > 1) begin
      drain_count <= drain_count - 1;
    end else if (drain_count == 1) begin
      drain_count <= 0;
      out_busy <= 1'b0;
      out_done <= 1'b1;
    end
  end

  // Reads of the weights through the output ports: word a of both channel banks each cycle.

  always @(posedge clk) begin
    out_rd_en <= 2'b00;
    if (out_busy && (read_address < drain_words)) begin
      out_rd_en <= 2'b11;
      out_rd_buf <= drain_buffer;
      out_rd_addr[0] <= 8'(read_address);
      out_rd_addr[1] <= 8'(read_address);
      read_address <= read_address + 1;
    end
    if (out_rd_en == 2'b11) begin
      read_return.push_back(int'(out_rd_addr[0]));
      read_cycle.push_back(cycle);
    end
    if (out_rd_valid == 2'b11) begin
      int a;
      a = read_return.pop_front();
      if (cycle - read_cycle.pop_front() != 64'(OUT_READ_LATENCY)) begin
        errors++;
        $display("MISMATCH cycle %0d: output read latency", cycle);
      end
      for (int p = 0; p < 2; p++) begin
        check_word("read", drain_subband, a / 16, 2 * (a % 16) + p, out_rd_data[p],
                   expect_words[drain_subband][W_BASE + 32 * (a / 16) + 2 * (a % 16) + p]);
      end
      out_reads_checked++;
    end
  end

  task automatic check_output(input int n, input int buffer);
    int discard;
    discard = int'(expect_words[n][MISC_BASE + 1]);
    if (discard != int'(out_discard)) begin
      errors++;
      $display("MISMATCH subband %0d: discard %0d want %0d", n, out_discard, discard);
    end
    if (discard == 0) begin
      for (int l = 0; l < int'(out_layers); l++) begin
        for (int i = 0; i < 32; i++) begin
          check_word("W", n, l, i, peek(8 + 2 * buffer + (i % 2), 16 * l + i / 2), expect_words[n][W_BASE + 32 * l + i]);
        end
      end
      check_word("eW", n, 0, 0, 32'(out_weight_exp), expect_words[n][MISC_BASE + 2] & 32'h7f);
      check_word("g", n, 0, 0, 32'(out_gain), expect_words[n][MISC_BASE + 3]);
      check_word("e_g", n, 0, 0, 32'(out_gain_exp), expect_words[n][MISC_BASE + 4] & 32'h7f);
      check_word("Pacc", n, 0, 0, u_seq.power_acc[31:0], expect_words[n][MISC_BASE + 5]);
    end
  endtask

  // PHASE CHECKS
  logic [3:0] last_phase = '0;

  always @(posedge clk) begin
    if (rst_n && (u_seq.phase != last_phase)) begin
      if (verbose != 0) begin
        $display("cycle %0d phase %0d -> %0d", cycle, last_phase, u_seq.phase);
      end
      if (last_phase == PHASE_IDLE) begin
        computing = computing + 1;
        compute_cycle[computing] = cycle;
      end
      if (u_seq.phase == PHASE_ABORT) begin
        $display("subband %0d: pivot discard at cycle %0d", computing, cycle);
        check_cholesky(computing, int'(compute_buffer));
      end
      last_phase <= u_seq.phase;
    end
  end

  logic drain_seen = 1'b0;

  // Banks are read one cycle after the drain, when its last write has landed.
  logic [3:0] drain_phase = '0;
  logic [4:0] drain_sub = '0;
  logic [2:0] drain_panel = '0;

  always @(posedge clk) begin
    drain_seen <= rst_n && u_seq.issue && u_seq.g_op.drain;
    drain_phase <= u_seq.phase;
    drain_sub <= u_seq.sub;
    drain_panel <= u_seq.cnt_p;
  end

  always @(posedge clk) begin
    if (drain_seen) begin
      if (drain_phase == PHASE_CHOL) begin
        check_exponents(computing);
        check_gram(computing, int'(compute_buffer));
      end
    end
    if ((verbose > 1) && pivot_start) begin
      $display("cycle %0d pivot start lane %0d value %h lane %h exp %0d", cycle, pivot_use_lane, pivot_value, lane_result[0][15:0], $signed(pivot_exponent));
    end
    if ((verbose > 2) && u_lane[1].u_unit.s_valid[3] && (u_lane[1].u_unit.s_sel_b[3] == SRC_PIVOT)) begin
      $display("cycle %0d lane1 scale priv %h pivot %h er %0d shift %0d", cycle, u_lane[1].u_unit.private_word,
               u_lane[1].u_unit.pivot_word, u_lane[1].u_unit.pivot_exponent, $signed(u_lane[1].u_unit.shift_final));
    end
    if ((verbose > 2) && u_lane[1].u_unit.m_valid[8] && u_lane[1].u_unit.m_single[8]) begin
      $display("cycle %0d lane1 single result %h sum %h", cycle, u_lane[1].u_unit.rounded_word, u_lane[1].u_unit.sum_re);
    end
    if ((verbose > 1) && u_xbar.bank_ce[2] && u_xbar.bank_we[2] && (u_xbar.bank_addr[2] == 8'd143)) begin
      $display("cycle %0d write bank 2 addr 143 data %h", cycle, u_xbar.bank_data[2]);
    end
    if ((verbose > 0) && (u_seq.phase == PHASE_SCALE) && (u_seq.scale_count == 6'd0)) begin
      for (int m = 0; m < LANES; m++) begin
        $display("lane %0d power %h", m, lane_power_sum[m]);
      end
    end
    if ((verbose > 1) && pivot_valid) begin
      $display("cycle %0d pivot r %h e %0d", cycle, pivot_r, $signed(pivot_er));
    end
  end

  task automatic check_terms(input int n, input int buffer);
    int count;
    int layout;
    layout = int'(infos[n][33:32]);
    count = (layout == 0) ? 23 : ((layout == 1) ? 25 : 16);
    check_word("eT", n, 0, 0, {16'b0, 8'(u_seq.exp_t[0]), 8'(u_seq.exp_t[1])}, expect_words[n][MISC_BASE] & 32'hffff);
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < count; t++) begin
        for (int b = 0; b < 4; b++) begin
          check_word("T", n, p, t, peek(4 * buffer + b, 176 + 25 * p + t), expect_words[n][T_BASE + 25 * p + t]);
        end
      end
    end
  endtask

  task automatic check_exponents(input int n);
    for (int i = 0; i < 32; i++) begin
      logic [31:0] packed_exp;
      packed_exp = expect_words[n][EXP_BASE + i];
      check_word("eA", n, i, 0, {24'b0, 8'(u_seq.exp_a[i])}, 32'(packed_exp[31:24]));
      check_word("eL", n, i, 0, {24'b0, 8'(u_seq.exp_l[i])}, 32'(packed_exp[23:16]));
      check_word("b", n, i, 0, {24'b0, 8'(u_seq.diag_bits[i]) - 8'd20}, 32'(packed_exp[7:0]));
    end
  endtask

  task automatic check_gram(input int n, input int buffer);
    for (int c = 0; c < 32; c++) begin
      for (int i = c; i < 32; i++) begin
        check_word("A", n, i, c, cov_word(buffer, i, c), expect_words[n][A_BASE + 32 * i + c]);
      end
    end
  endtask

  task automatic check_cholesky(input int n, input int buffer);
    int columns;
    columns = int'(expect_words[n][MISC_BASE + 7]);
    for (int c = 0; c < columns; c++) begin
      logic [31:0] packed_exp;
      packed_exp = expect_words[n][EXP_BASE + c];
      check_word("e_r", n, c, 0, {24'b0, 8'(u_seq.exp_r[c])}, 32'(packed_exp[15:8]));
      for (int i = c; i < 32; i++) begin
        check_word("L", n, i, c, cov_word(buffer, i, c), expect_words[n][L_BASE + 32 * i + c]);
      end
    end
  endtask

  // NO READ BEFORE WRITE
  // Every bank word read in a subband must have been written in that subband.
  logic [255:0] written [12];
  logic [1:0][2:0] last_state = '0;
  int unwritten_reads = 0;

  always @(posedge clk) begin
    last_state <= buffer_state;
    for (int b = 0; b < 2; b++) begin
      if ((buffer_state[b] == BUF_FILLING) && (last_state[b] != BUF_FILLING)) begin
        for (int k = 0; k < 4; k++) begin
          written[4 * b + k] = '0;
        end
        written[8 + 2 * b] = '0;
        written[9 + 2 * b] = '0;
      end
    end
    for (int k = 0; k < 12; k++) begin
      if (u_xbar.bank_ce[k] && u_xbar.bank_we[k]) begin
        written[k][u_xbar.bank_addr[k]] = 1'b1;
      end else if (u_xbar.bank_ce[k] && !written[k][u_xbar.bank_addr[k]]) begin
        unwritten_reads++;
        errors++;
        if (unwritten_reads <= 5) begin
          $display("MISMATCH cycle %0d: bank %0d address %0d read before written", cycle, k, u_xbar.bank_addr[k]);
        end
      end
    end
  end

  // CYCLES BY PHASE AND STEP
  longint phase_cycles [16][32];
  longint stall_cycles [16][32];
  longint reason_cycles [16][5];
  int max_turnaround = 0;

  always @(posedge clk) begin
    if (rst_n && (computing == 0)) begin
      phase_cycles[u_seq.phase][u_seq.sub]++;
      if (u_seq.g_valid && u_seq.stall) begin
        stall_cycles[u_seq.phase][u_seq.sub]++;
        if ((u_seq.g_op.read_mask & u_seq.write_queue[1]) != 0) reason_cycles[u_seq.phase][0]++;
        else if (u_seq.raw_conflict) reason_cycles[u_seq.phase][1]++;
        else if (u_seq.rf_conflict) reason_cycles[u_seq.phase][2]++;
        else if (u_seq.g_op.uses_pivot) reason_cycles[u_seq.phase][3]++;
        else reason_cycles[u_seq.phase][4]++;
      end
    end
    if (rst_n && u_seq.issue && u_seq.g_op.scale_first && (int'(u_seq.turnaround) > max_turnaround)) begin
      max_turnaround = int'(u_seq.turnaround);
    end
  end

  // END OF RUN
  initial begin
    longint limit;
    limit = 400000;
    wait (rst_n);
    while ((started < subbands) && (cycle < limit)) begin
      @(posedge clk);
    end
    repeat (60) @(posedge clk);
    while (out_busy) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    if (started < subbands) begin
      $display("TIMEOUT: %0d of %0d precoders started", started, subbands);
      errors++;
    end
    $display("FIGURE max_turnaround %0d", max_turnaround);
    if (verbose != 0) begin
      for (int p = 0; p < 16; p++) begin
        $display("phase %0d stalls: port %0d raw %0d regfile %0d pivot %0d drain %0d", p, reason_cycles[p][0],
                 reason_cycles[p][1], reason_cycles[p][2], reason_cycles[p][3], reason_cycles[p][4]);
        for (int q = 0; q < 32; q++) begin
          if (phase_cycles[p][q] != 0) begin
            $display("phase %0d step %0d: %0d cycles, %0d stalled", p, q, phase_cycles[p][q], stall_cycles[p][q]);
          end
        end
      end
    end
    for (int n = 1; n < started; n++) begin
      $display("FIGURE interval %0d %0d", n, start_cycle[n] - start_cycle[n - 1]);
    end
    if (errors == 0) begin
      $display("CORE PASS (%0d subbands, %0d words compared, %0d output reads, LANES %0d)", subbands, checked, out_reads_checked, LANES);
    end else begin
      $display("CORE FAIL (%0d mismatches)", errors);
    end
    $finish;
  end

endmodule
