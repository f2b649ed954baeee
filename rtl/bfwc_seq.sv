// Sequencer that rotates the buffers and issues the lane operations of every phase.
module bfwc_seq
  import bfwc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   fill_ready,
  output logic                   fill_buf,
  input  logic                   fill_done,
  input  logic [54:0]            fill_info,
  output logic                   out_start,
  output logic                   out_buf,
  output logic [4:0]             out_layers,
  output logic [14:0]            out_tag,
  output logic                   out_discard,
  output logic [6:0]             out_weight_exp,
  output logic [15:0]            out_gain,
  output logic [6:0]             out_gain_exp,
  input  logic                   out_busy,
  input  logic                   out_done,
  output logic [1:0][2:0]        buffer_state,
  output logic                   compute_buffer,
  output logic [14:0]            loading,
  output logic [2:0]             lane_sel_a,
  output logic [2:0]             lane_sel_b,
  output logic                   lane_conj_a,
  output logic                   lane_conj_b,
  output logic                   lane_sub,
  output logic                   lane_single,
  output logic                   lane_add_er,
  output logic [4:0]             lane_rf_raddr,
  output logic [4:0]             lane_rf_waddr,
  output logic [4:0]             lane_rf_load_addr,
  output logic                   lane_load_flip,
  output logic                   lane_flip,
  output logic                   lane_rf_load_bc,
  output logic                   lane_rf_result,
  output logic                   lane_power,
  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0]       lane_first,
  output logic [LANES-1:0]       lane_last,
  output logic [LANES-1:0][6:0]  lane_shift,
  output logic [LANES-1:0][5:0]  lane_phase_1,
  output logic [LANES-1:0][5:0]  lane_phase_2,
  output logic [LANES-1:0]       lane_rf_load,
  input  logic [1:0][5:0]        lane_bits,
  input  logic [LANES-1:0][39:0] lane_power_sum,
  output logic                   broadcast_en,
  output logic [2:0]             broadcast_bank,
  output logic [7:0]             broadcast_addr,
  output logic [LANES-1:0]       private_en,
  output logic [LANES-1:0][2:0]  private_bank,
  output logic [LANES-1:0][7:0]  private_addr,
  output logic [LANES-1:0]       store_en,
  output logic [LANES-1:0][5:0]  store_banks,
  output logic [LANES-1:0][7:0]  store_addr,
  output logic                   pivot_start,
  output logic                   pivot_diagonal,
  output logic                   pivot_use_lane,
  output logic [6:0]             pivot_exponent,
  output logic [15:0]            pivot_value,
  input  logic                   pivot_valid,
  input  logic [15:0]            pivot_r,
  input  logic [6:0]             pivot_er,
  input  logic                   pivot_discard,
  output logic                   discarded,
  output logic                   busy
);

  localparam int QUADS = (LANES + 3) / 4;  // lane groups with distinct covariance banks
  localparam int PAIRS = (LANES + 1) / 2;  // lane groups with distinct channel banks
  localparam int FLIGHT = 11;  // issue to the last bank write of an operation
  localparam int PIVOT_WAIT = 15;  // pivot source issue to the first issue that reads r
  localparam int TURNAROUND_LIMIT = 18;

  // FUNCTIONS
  function automatic logic [7:0] column_start(input logic [4:0] c);
    logic [7:0] a;
    logic [7:0] r;
    a = {5'b0, c[4:2]};
    r = {6'b0, c[1:0]};
    column_start = (8'd32 * a) - (8'd2 * a * (a - 8'd1)) + (r * (8'd8 - a));
  endfunction

  function automatic logic [7:0] cov_addr(input logic [5:0] i, input logic [5:0] c);
    cov_addr = column_start(c[4:0]) + {5'b0, i[4:2]} - {5'b0, c[4:2]};
  endfunction

  function automatic logic [2:0] cov_bank(input logic [5:0] i, input logic [5:0] c);
    cov_bank = {1'b0, i[1:0] + c[1:0]};
  endfunction

  function automatic logic [5:0] bank_mask(input logic [2:0] relative);
    bank_mask = 6'b1 << relative;
  endfunction

  function automatic logic [6:0] clamp7(input logic signed [8:0] x);
    if (x > 9'sd63) begin
      clamp7 = 7'sd63;
    end else if (x < -9'sd64) begin
      clamp7 = -7'sd64;
    end else begin
      clamp7 = 7'(x);
    end
  endfunction

  // Twiddle phase steps of difference term t: d1 and d2 scaled by 16/N1 and 16/N2.
  function automatic logic [11:0] term_phase(input logic [1:0] layout, input logic [5:0] t);
    logic [5:0] d1;
    logic [5:0] d2;
    logic [5:0] u;
    d1 = '0;
    d2 = '0;
    case (layout)
      2'd0: begin
        if (t < 6'd2) begin
          d2 = t;
        end else begin
          u = t - 6'd2;
          d1 = 6'd1 + 6'(u >= 6'd3) + 6'(u >= 6'd6) + 6'(u >= 6'd9) + 6'(u >= 6'd12) + 6'(u >= 6'd15) + 6'(u >= 6'd18);
          d2 = u - (d1 - 6'd1) * 6'd3 - 6'd1;
        end
        term_phase = {d1 << 1, d2 << 3};
      end
      2'd1: begin
        if (t < 6'd4) begin
          d2 = t;
        end else begin
          u = t - 6'd4;
          d1 = 6'd1 + 6'(u >= 6'd7) + 6'(u >= 6'd14);
          d2 = u - (d1 - 6'd1) * 6'd7 - 6'd3;
        end
        term_phase = {d1 << 2, d2 << 2};
      end
      default: begin
        term_phase = {t, 6'd0};
      end
    endcase
  endfunction

  // Index of the canonical difference between ports i >= c of one polarization.
  function automatic logic [5:0] term_index(input logic [5:0] i, input logic [5:0] c, input logic [1:0] log_n2);
    logic [3:0] mask;
    logic [3:0] n1_i;
    logic [3:0] n1_c;
    logic [5:0] d1;
    logic [5:0] d2;
    mask = (4'd1 << log_n2) - 4'd1;
    n1_i = i[3:0] >> log_n2;
    n1_c = c[3:0] >> log_n2;
    d1 = {2'b0, n1_i - n1_c};
    d2 = {2'b0, i[3:0] & mask} - {2'b0, c[3:0] & mask};
    term_index = (d1 << (log_n2 + 2'd1)) - d1 + d2;
  endfunction

  // OPERATION BUNDLE
  typedef struct packed {
    logic                  drain;
    logic                  pivot_go;
    logic                  uses_pivot;
    logic                  scale_first;
    logic [6:0]            pivot_exp;
    logic                  capture_bits;
    logic [3:0]            capture_index;
    logic                  power;
    logic [2:0]            sel_a;
    logic [2:0]            sel_b;
    logic                  conj_a;
    logic                  conj_b;
    logic                  sub;
    logic                  single;
    logic                  add_er;
    logic                  rf_read;
    logic [4:0]            rf_raddr;
    logic [4:0]            rf_waddr;
    logic [4:0]            rf_load_addr;
    logic                  load_flip;
    logic                  flip;
    logic                  rf_load_bc;
    logic                  rf_result;
    logic                  bc_en;
    logic [2:0]            bc_bank;
    logic [7:0]            bc_addr;
    logic [5:0]            read_mask;
    logic [5:0]            write_mask;
    logic [5:0][7:0]       read_addr;
    logic [5:0][7:0]       write_addr;
    logic [5:0]            late_mask;
    logic [5:0][7:0]       late_addr;
    logic [LANES-1:0]      valid;
    logic [LANES-1:0]      first;
    logic [LANES-1:0]      last;
    logic [LANES-1:0]      load;
    logic [LANES-1:0][6:0] shift;
    logic [LANES-1:0][5:0] phase_1;
    logic [LANES-1:0][5:0] phase_2;
    logic [LANES-1:0]      priv_en;
    logic [LANES-1:0][2:0] priv_bank;
    logic [LANES-1:0][7:0] priv_addr;
    logic [LANES-1:0]      st_en;
    logic [LANES-1:0]      st_late;
    logic [LANES-1:0][5:0] st_banks;
    logic [LANES-1:0][7:0] st_addr;
  } op_t;

  typedef enum logic [3:0] {
    PH_IDLE, PH_T, PH_DIAG, PH_GRAM, PH_CHOL, PH_SOLVE, PH_SCALE, PH_OUT, PH_ABORT
  } phase_t;

  typedef enum logic [4:0] {
    SUB_MAIN, SUB_DRAIN, SUB_LOAD, SUB_ROWS, SUB_RFL, SUB_A0, SUB_C0, SUB_A1, SUB_C1,
    SUB_R, SUB_TRF, SUB_TROW, SUB_FWD, SUB_BWD
  } sub_t;

  typedef enum logic [1:0] {
    K_LOAD, K_MAC, K_SCALE, K_FINAL
  } kind_t;

  // SUBBAND STATE
  phase_t phase;
  sub_t sub;
  kind_t kind;
  logic tail;
  logic scaled;
  logic early;  // column scaling already started
  logic pending;  // column update rounds left after the early scaling
  logic [2:0] rounds;
  logic store_pending;  // difference terms of the last group still to be stored
  logic [2:0] store_lane;
  logic [1:0] store_bank;
  logic [5:0] store_base;
  logic store_pol;
  logic terms_done;
  logic [4:0] load_pair;  // right-hand side loads: port pair, lane pair, port within the pair
  logic [1:0] load_group;
  logic load_variant;
  logic [4:0] load_pair_next;
  logic [4:0] load_port;
  logic [LANES-1:0] load_lanes;
  logic [LANES-1:0][2:0] load_banks;
  logic [LANES-1:0][7:0] load_addrs;
  logic rf_half;  // register file half of the Gram column group
  logic [LANES-1:0] preload;  // lanes of the next column group already loaded
  logic [2:0] cnt_p;
  logic [1:0] cnt_col;
  logic [5:0] cnt_base;
  logic [5:0] cnt_row;
  logic [5:0] cnt_step;
  logic [2:0] cnt_sub;

  logic [4:0] layers;
  logic [1:0] layout;
  logic [2:0] beams;
  logic [14:0] delta;
  logic [14:0] tag;
  logic [1:0] log_n2;
  logic [5:0] term_count;
  logic signed [6:0] weight_exp;

  logic [5:0] diag_bits [32];
  logic signed [6:0] exp_a [32];
  logic signed [6:0] exp_l [32];
  logic signed [6:0] exp_r [32];
  logic signed [6:0] exp_t [2];
  logic exp_busy;
  logic exp_ready;
  logic [4:0] exp_index;

  // STREAM CONTROL
  op_t gen;
  logic gen_valid;
  op_t g_op;
  logic g_valid;
  op_t i_op;
  logic stall;
  logic issue;
  logic advance;
  logic [10:0][5:0] write_queue;
  logic [10:0][5:0][7:0] write_queue_addr;
  logic [4:0] rf_pending_valid;
  logic [4:0][4:0] rf_pending_addr;
  logic [4:0] pivot_wait;
  logic [3:0] flight;
  logic rf_conflict;
  logic g_rf_write;

  // NEXT STATE OF THE LOOPS
  phase_t nxt_phase;
  sub_t nxt_sub;
  kind_t nxt_kind;
  logic nxt_tail;
  logic nxt_scaled;
  logic nxt_early;
  logic nxt_pending;
  logic [2:0] nxt_rounds;
  logic nxt_store_pending;
  logic [2:0] nxt_store_lane;
  logic [1:0] nxt_store_bank;
  logic [5:0] nxt_store_base;
  logic nxt_store_pol;
  logic nxt_terms_done;
  logic [4:0] nxt_load_pair;
  logic [1:0] nxt_load_group;
  logic nxt_load_variant;
  logic port_missing;
  logic nxt_rf_half;
  logic [LANES-1:0] nxt_preload;
  logic [2:0] preload_lane;
  logic [PAIRS-1:0] pair_missing;
  logic [PAIRS-1:0] pair_loading;
  logic [2:0] first_missing_pair;
  logic next_missing;
  logic [2:0] early_rounds;
  logic [2:0] nxt_p;
  logic [1:0] nxt_col;
  logic [5:0] nxt_base;
  logic [5:0] nxt_row;
  logic [5:0] nxt_step;
  logic [2:0] nxt_sub_count;

  logic [5:0] column;
  logic [5:0] panel_start;

  assign panel_start = {1'b0, cnt_p, 2'b00};

  // Gram register file preload: in the last rows of a column group, one lane a row loads its
  // next column from the channel bank that the row's broadcast leaves idle.
  always_comb begin
    preload_lane = 3'(LANES);
    for (int m = LANES - 1; m >= 0; m--) begin
      logic [5:0] next_c;
      next_c = cnt_base + 6'(LANES + m);
      if (!preload[m] && (next_c < 6'd32) && (next_c[0] != cnt_row[0]) && (cnt_row >= 6'(32 - 2 * LANES))
          && (phase == PH_GRAM) && (sub == SUB_ROWS)) begin
        preload_lane = 3'(m);
      end
    end
    first_missing_pair = 3'(PAIRS);
    for (int q = PAIRS - 1; q >= 0; q--) begin
      pair_missing[q] = 1'b0;
      for (int m = 2 * q; (m < 2 * q + 2) && (m < LANES); m++) begin
        if (!preload[m] && ((cnt_base + 6'(LANES + m)) < 6'd32)) begin
          pair_missing[q] = 1'b1;
        end
      end
      if (pair_missing[q]) begin
        first_missing_pair = 3'(q);
      end
    end
    next_missing = (first_missing_pair != 3'(PAIRS));
    for (int q = 0; q < PAIRS; q++) begin
      pair_loading[q] = 1'b0;
      for (int m = 2 * q; (m < 2 * q + 2) && (m < LANES); m++) begin
        if (!preload[m] && ((cnt_base + 6'(m)) < 6'd32)) begin
          pair_loading[q] = 1'b1;
        end
      end
    end
  end

  // Right-hand side load cursor: lanes 2q and 2q+1 take ports p and p^1 from the two channel banks.
  always_comb begin
    load_port = {load_pair[3:0], load_variant};
    for (int m = 0; m < LANES; m++) begin
      logic [5:0] l;
      logic [4:0] port;
      l = cnt_base + 6'(m);
      port = load_port ^ 5'(m % 2);
      load_lanes[m] = ((m / 2) == int'(load_group)) && (l < 6'(layers)) && (load_pair != 5'd16);
      load_banks[m] = {2'b10, port[0]};
      load_addrs[m] = {l[3:0], port[4:1]};
    end
    load_pair_next = load_pair;
    if (load_variant && (load_group == 2'(PAIRS - 1))) begin
      load_pair_next = load_pair + 5'd1;
    end
  end

  // Column update rounds that fit into the pivot wait ahead of the first scaling
  always_comb begin
    case ({2'(QUADS), cnt_col})
      4'b0101: early_rounds = 3'd5;
      4'b0110: early_rounds = 3'd3;
      4'b0111: early_rounds = 3'd2;
      4'b1001: early_rounds = 3'd2;
      4'b1010: early_rounds = 3'd1;
      default: early_rounds = 3'd1;
    endcase
  end
  assign column = panel_start + {4'b0, cnt_col};

  // OPERATION GENERATOR
  always_comb begin
    gen = '0;
    gen_valid = 1'b0;
    nxt_phase = phase;
    nxt_sub = sub;
    nxt_kind = kind;
    nxt_tail = tail;
    nxt_scaled = scaled;
    nxt_early = early;
    nxt_pending = pending;
    nxt_rounds = rounds;
    nxt_store_pending = store_pending;
    nxt_store_lane = store_lane;
    nxt_store_bank = store_bank;
    nxt_store_base = store_base;
    nxt_store_pol = store_pol;
    nxt_terms_done = terms_done;
    nxt_load_pair = load_pair;
    nxt_load_group = load_group;
    nxt_load_variant = load_variant;
    port_missing = 1'b0;
    nxt_rf_half = rf_half;
    nxt_preload = preload;
    nxt_p = cnt_p;
    nxt_col = cnt_col;
    nxt_base = cnt_base;
    nxt_row = cnt_row;
    nxt_step = cnt_step;
    nxt_sub_count = cnt_sub;

    case (phase)

      // DIFFERENCE TERMS
      PH_T: begin
        logic group_last;
        logic store_lane_last;
        gen_valid = 1'b1;
        group_last = (cnt_row == 6'(layers - 5'd1)) && (cnt_sub == (beams - 3'd1));
        store_lane_last = (store_lane == 3'(LANES - 1)) || ((store_base + 6'(store_lane) + 6'd1) >= term_count);
        if ((sub == SUB_MAIN) && !(group_last && store_pending) && !terms_done) begin
          gen.bc_en = 1'b1;
          gen.bc_bank = cnt_sub;
          gen.bc_addr = 8'd144 + {3'b0, cnt_p[0], 4'b0} + {2'b0, cnt_row};
          gen.sel_a = SRC_TWIDDLE;
          gen.sel_b = SRC_VARIANCE;
          for (int m = 0; m < LANES; m++) begin
            logic [5:0] t;
            t = cnt_base + 6'(m);
            gen.valid[m] = (t < term_count);
            gen.first[m] = (cnt_row == '0) && (cnt_sub == '0);
            gen.last[m] = group_last;
            gen.shift[m] = clamp7(-9'(exp_t[cnt_p[0]]));
            {gen.phase_1[m], gen.phase_2[m]} = term_phase(layout, t);
          end
        end

        // Each term of the previous group goes to the four banks one bank a step, on the bank cycles
        // that the descriptor reads leave free. What is left before a group's last step is flushed.
        if (store_pending) begin
          for (int m = 0; m < LANES; m++) begin
            if (store_lane == 3'(m)) begin
              gen.st_en[m] = 1'b1;
              gen.st_banks[m] = (sub == SUB_MAIN) && !group_last && !terms_done ? bank_mask({1'b0, store_bank}) : 6'b001111 & ~((6'd1 << store_bank) - 6'd1);
              gen.st_addr[m] = 8'd176 + (store_pol ? 8'd25 : 8'd0) + {2'b0, store_base} + 8'(m);
            end
          end
          if ((sub == SUB_MAIN) && !group_last && !terms_done && (store_bank != 2'd3)) begin
            nxt_store_bank = store_bank + 2'd1;
          end else begin
            nxt_store_bank = '0;
            nxt_store_lane = store_lane + 3'd1;
            nxt_store_pending = !store_lane_last;
          end
        end

        if ((sub == SUB_MAIN) && !(group_last && store_pending) && !terms_done) begin
          if (cnt_sub != (beams - 3'd1)) begin
            nxt_sub_count = cnt_sub + 3'd1;
          end else begin
            nxt_sub_count = '0;
            if (cnt_row != 6'(layers - 5'd1)) begin
              nxt_row = cnt_row + 6'd1;
            end else begin
              nxt_row = '0;
              nxt_store_pending = 1'b1;
              nxt_store_lane = '0;
              nxt_store_bank = '0;
              nxt_store_base = cnt_base;
              nxt_store_pol = cnt_p[0];
              if ((cnt_base + 6'(LANES)) < term_count) begin
                nxt_base = cnt_base + 6'(LANES);
              end else begin
                nxt_base = '0;
                if (cnt_p[0] == 1'b0) begin
                  nxt_p = 3'd1;
                end else begin
                  nxt_terms_done = 1'b1;
                end
              end
            end
          end
        end else if (terms_done && !store_pending) begin
          gen_valid = 1'b0;
          nxt_phase = PH_DIAG;
          nxt_sub = SUB_MAIN;
          nxt_row = '0;
          nxt_step = '0;
          nxt_terms_done = 1'b0;
        end
      end

      // DIAGONAL PASS
      PH_DIAG: begin
        gen_valid = 1'b1;
        for (int m = 0; m < 2; m++) begin
          gen.valid[m] = 1'b1;
          if (cnt_step == 6'd0) begin
            gen.first[m] = 1'b1;
            gen.shift[m] = -7'sd4;
          end else if (cnt_step == 6'd1) begin
            gen.priv_en[m] = 1'b1;
            gen.priv_bank[m] = 3'(m);
            gen.priv_addr[m] = 8'd176 + (cnt_row[3] ? 8'd25 : 8'd0);
            gen.shift[m] = clamp7(9'(exp_t[cnt_row[3]]) - 9'sd9);
          end else begin
            gen.priv_en[m] = 1'b1;
            gen.priv_bank[m] = 3'(4 + m);
            gen.priv_addr[m] = {cnt_step[3:0] - 4'd2, 4'b0} + {4'b0, cnt_row[3:0]};
            gen.shift[m] = -7'sd6;
            gen.last[m] = (cnt_step == 6'(layers) + 6'd1);
          end
        end
        if (cnt_step == 6'd0) begin
          gen.sel_a = SRC_LOADING;
          gen.sel_b = SRC_ONE;
        end else if (cnt_step == 6'd1) begin
          gen.sel_a = SRC_PRIVATE;
          gen.sel_b = SRC_ONE;
        end else begin
          gen.sel_a = SRC_PRIVATE;
          gen.sel_b = SRC_PRIVATE;
          gen.conj_a = 1'b1;
        end
        gen.capture_bits = gen.last[0];
        gen.capture_index = cnt_row[3:0];
        if (cnt_step != 6'(layers) + 6'd1) begin
          nxt_step = cnt_step + 6'd1;
        end else begin
          nxt_step = '0;
          if (cnt_row != 6'd15) begin
            nxt_row = cnt_row + 6'd1;
          end else begin
            nxt_phase = PH_GRAM;
            nxt_sub = SUB_LOAD;
            nxt_base = '0;
            nxt_row = '0;
            nxt_sub_count = '0;
            nxt_rf_half = 1'b0;
            nxt_preload = '0;
          end
        end
      end

      // GRAM PASS
      PH_GRAM: begin
        gen_valid = 1'b1;
        if (sub == SUB_DRAIN) begin
          gen.drain = 1'b1;
          nxt_phase = PH_CHOL;
          nxt_sub = SUB_A0;
          nxt_p = '0;
          nxt_col = '0;
          nxt_base = '0;
          nxt_step = '0;
          nxt_sub_count = '0;
        end else if (sub == SUB_LOAD) begin
          logic [2:0] next_pair;
          for (int m = 0; m < LANES; m++) begin
            logic [5:0] c;
            c = cnt_base + 6'(m);
            if (((m / 2) == int'(cnt_sub)) && (c < 6'd32) && !preload[m]) begin
              gen.load[m] = 1'b1;
              gen.priv_en[m] = 1'b1;
              gen.priv_bank[m] = {2'b10, c[0]};
              gen.priv_addr[m] = {cnt_row[3:0], c[4:1]};
            end
          end
          gen.rf_load_addr = {rf_half, cnt_row[3:0]};
          next_pair = 3'(PAIRS);
          for (int q = PAIRS - 1; q >= 0; q--) begin
            if ((q > int'(cnt_sub)) && pair_loading[q]) begin
              next_pair = 3'(q);
            end
          end
          if (cnt_row != 6'(layers - 5'd1)) begin
            nxt_row = cnt_row + 6'd1;
          end else begin
            nxt_row = '0;
            if (next_pair != 3'(PAIRS)) begin
              nxt_sub_count = next_pair;
            end else begin
              nxt_sub_count = '0;
              nxt_sub = SUB_ROWS;
              nxt_row = cnt_base;
              nxt_step = '0;
              nxt_preload = '0;
            end
          end
        end else if (!exp_ready) begin
          gen_valid = 1'b0;
        end else begin
          logic has_error;
          logic [5:0] last_step;
          logic [5:0] next_first;
          logic [5:0] row_next;
          logic next_delta;
          logic next_error;
          has_error = !cnt_row[4] || ((cnt_base + 6'(LANES - 1)) >= 6'd16);
          last_step = 6'(QUADS) + 6'(layers) + ((LANES > 4) ? 6'd1 : 6'd0);
          row_next = cnt_row + 6'd1;
          next_delta = (row_next - cnt_base) < 6'(LANES);
          next_error = !row_next[4] || ((cnt_base + 6'(LANES - 1)) >= 6'd16);
          next_first = next_delta ? 6'd0 : (next_error ? 6'd1 : 6'(QUADS + 1));
          for (int m = 0; m < LANES; m++) begin
            logic [5:0] c;
            logic active;
            logic same_pol;
            c = cnt_base + 6'(m);
            active = (c <= cnt_row) && (c < 6'd32);
            same_pol = (c[4] == cnt_row[4]);
            if (cnt_step == 6'd0) begin
              gen.valid[m] = (c == cnt_row);
              gen.first[m] = 1'b1;
              gen.shift[m] = clamp7(9'sd6 - 9'(exp_a[c[4:0]]));
            end else if (cnt_step <= 6'(QUADS)) begin
              if ((m / 4) == (int'(cnt_step) - 1)) begin
                gen.valid[m] = active && same_pol;
                gen.first[m] = (c != cnt_row);
                gen.priv_en[m] = active && same_pol;
                gen.priv_bank[m] = 3'(m % 4);
                gen.priv_addr[m] = 8'd176 + (cnt_row[4] ? 8'd25 : 8'd0) + {2'b0, term_index(cnt_row, c, log_n2)};
                gen.shift[m] = clamp7(9'(exp_t[cnt_row[4]]) + 9'sd1 - 9'(exp_a[c[4:0]]));
              end
            end else if (cnt_step <= 6'(QUADS) + 6'(layers)) begin
              logic [5:0] next_c;
              next_c = c + 6'(LANES);
              if (preload_lane == 3'(m)) begin
                gen.load[m] = 1'b1;
                gen.priv_en[m] = 1'b1;
                gen.priv_bank[m] = {2'b10, next_c[0]};
                gen.priv_addr[m] = {cnt_step[3:0] - 4'(QUADS + 1), next_c[4:1]};
              end
              gen.valid[m] = active;
              gen.first[m] = (cnt_step == 6'(QUADS + 1)) && (c != cnt_row) && !same_pol;
              gen.last[m] = (cnt_step == 6'(QUADS) + 6'(layers));
              gen.shift[m] = clamp7(9'sd4 - 9'(exp_a[c[4:0]]));
              if (m < 4) begin
                gen.st_en[m] = gen.last[m] && active;
                gen.st_banks[m] = bank_mask(cov_bank(cnt_row, c));
                gen.st_addr[m] = cov_addr(cnt_row, c);
              end
            end else begin
              if (m >= 4) begin
                gen.st_en[m] = active;
                gen.st_banks[m] = bank_mask(cov_bank(cnt_row, c));
                gen.st_addr[m] = cov_addr(cnt_row, c);
              end
            end
          end
          if (cnt_step == 6'd0) begin
            gen.sel_a = SRC_LOADING;
            gen.sel_b = SRC_ONE;
          end else if (cnt_step <= 6'(QUADS)) begin
            gen.sel_a = SRC_PRIVATE;
            gen.sel_b = SRC_ONE;
            gen.conj_a = 1'b1;
          end else if (cnt_step <= 6'(QUADS) + 6'(layers)) begin
            gen.bc_en = 1'b1;
            gen.bc_bank = {2'b10, cnt_row[0]};
            gen.bc_addr = {cnt_step[3:0] - 4'(QUADS + 1), cnt_row[4:1]};
            gen.sel_a = SRC_BROADCAST;
            gen.conj_a = 1'b1;
            gen.sel_b = SRC_REGFILE;
            gen.rf_read = 1'b1;
            gen.rf_raddr = {rf_half, 4'(cnt_step - 6'(QUADS + 1))};
            gen.rf_load_addr = {!rf_half, 4'(cnt_step - 6'(QUADS + 1))};
          end
          if ((cnt_step == 6'(QUADS) + 6'(layers)) && (preload_lane != 3'(LANES))) begin
            nxt_preload = preload | (LANES'(1) << preload_lane);
          end
          if (cnt_step == 6'd0) begin
            nxt_step = has_error ? 6'd1 : 6'(QUADS + 1);
          end else if (cnt_step != last_step) begin
            nxt_step = cnt_step + 6'd1;
          end else if (cnt_row != 6'd31) begin
            nxt_row = row_next;
            nxt_step = next_first;
          end else if ((cnt_base + 6'(LANES)) < 6'd32) begin
            nxt_base = cnt_base + 6'(LANES);
            nxt_rf_half = !rf_half;
            nxt_row = '0;
            nxt_step = '0;
            if (next_missing) begin
              nxt_sub = SUB_LOAD;
              nxt_sub_count = first_missing_pair;
            end else begin
              nxt_sub = SUB_ROWS;
              nxt_row = cnt_base + 6'(LANES);
              nxt_preload = '0;
            end
          end else begin
            nxt_sub = SUB_DRAIN;
          end
        end
      end

      // CHOLESKY FACTORIZATION
      PH_CHOL: begin
        gen_valid = 1'b1;
        case (sub)

          // Panel row of column j into every register file
          SUB_RFL: begin
            gen.bc_en = 1'b1;
            gen.bc_bank = cov_bank(column, panel_start + cnt_step);
            gen.bc_addr = cov_addr(column, panel_start + cnt_step);
            gen.load = '1;
            gen.rf_load_bc = 1'b1;
            gen.rf_load_addr = cnt_step[4:0];
            if (cnt_step != 6'(cnt_col) - 6'd1) begin
              nxt_step = cnt_step + 6'd1;
            end else begin
              nxt_step = '0;
              nxt_sub = SUB_A0;
              nxt_base = column;
              nxt_sub_count = '0;
            end
          end

          // Column update, first round and pivot source (lane 0 holds row j)
          SUB_A0, SUB_A1: begin
            logic [5:0] k;
            k = panel_start + cnt_step - 6'd1;
            for (int m = 0; m < LANES; m++) begin
              logic [5:0] i;
              logic active;
              logic source;
              i = cnt_base + 6'(m);
              source = (sub == SUB_A0) && (m == 0);
              active = (i < 6'd32) && ((m / 4) == int'(cnt_sub)) && ((cnt_col != 2'd0) || source);
              gen.valid[m] = active;
              gen.priv_en[m] = active;
              if (cnt_step == 6'd0) begin
                gen.first[m] = 1'b1;
                gen.shift[m] = 7'd1;
                gen.priv_bank[m] = cov_bank(i, column);
                gen.priv_addr[m] = cov_addr(i, column);
              end else begin
                gen.shift[m] = clamp7((9'(exp_l[k[4:0]]) <<< 1) - 9'(exp_a[column[4:0]]));
                gen.priv_bank[m] = cov_bank(i, k);
                gen.priv_addr[m] = cov_addr(i, k);
              end
              gen.last[m] = (cnt_step == 6'(cnt_col));
              gen.st_en[m] = active && gen.last[m] && !source;
              gen.st_banks[m] = bank_mask(cov_bank(i, column));
              gen.st_addr[m] = cov_addr(i, column);
            end
            if (cnt_step == 6'd0) begin
              gen.sel_a = SRC_PRIVATE;
              gen.sel_b = SRC_ONE;
            end else begin
              gen.sel_a = SRC_PRIVATE;
              gen.sel_b = SRC_REGFILE;
              gen.conj_b = 1'b1;
              gen.sub = 1'b1;
              gen.rf_read = 1'b1;
              gen.rf_raddr = 5'(cnt_step - 6'd1);
            end
            gen.pivot_go = (sub == SUB_A0) && (cnt_step == 6'(cnt_col)) && (cnt_sub == '0);
            gen.pivot_exp = exp_a[column[4:0]];
            if (cnt_sub != 3'(QUADS - 1)) begin
              nxt_sub_count = cnt_sub + 3'd1;
            end else if (cnt_step != 6'(cnt_col)) begin
              nxt_sub_count = '0;
              nxt_step = cnt_step + 6'd1;
            end else begin
              nxt_sub_count = '0;
              nxt_step = '0;
              nxt_rounds = rounds + 3'd1;
              if (sub == SUB_A0) begin
                nxt_early = 1'b0;
                nxt_rounds = '0;
                if (column == 6'd31) begin
                  nxt_sub = SUB_R;
                end else if ((cnt_col != 2'd0) && ((column + 6'(LANES)) < 6'd32)) begin
                  nxt_sub = SUB_A1;
                  nxt_base = column + 6'(LANES);
                end else begin
                  nxt_sub = SUB_C0;
                end
              end else if (!early && (((cnt_base + 6'(LANES)) >= 6'd32) || ((rounds + 3'd1) >= early_rounds))) begin
                nxt_sub = SUB_C0;
                nxt_pending = (cnt_base + 6'(LANES)) < 6'd32;
                nxt_base = cnt_base + 6'(LANES);
              end else if ((cnt_base + 6'(LANES)) < 6'd32) begin
                nxt_base = cnt_base + 6'(LANES);
              end else begin
                nxt_base = column + 6'(LANES);
                nxt_sub = SUB_C1;
              end
            end
          end

          // Scaling by the reciprocal square root
          SUB_C0, SUB_C1: begin
            for (int m = 0; m < LANES; m++) begin
              logic [5:0] i;
              logic active;
              i = cnt_base + 6'(m);
              if (sub == SUB_C0) begin
                i = column + 6'(m);
              end
              active = (i < 6'd32) && ((m / 4) == int'(cnt_sub)) && ((sub == SUB_C1) || (m != 0));
              gen.valid[m] = active;
              gen.last[m] = 1'b1;
              gen.priv_en[m] = active;
              gen.priv_bank[m] = cov_bank(i, column);
              gen.priv_addr[m] = cov_addr(i, column);
              gen.shift[m] = clamp7(9'(exp_a[column[4:0]]) - 9'(exp_l[column[4:0]]));
              gen.st_en[m] = active;
              gen.st_banks[m] = bank_mask(cov_bank(i, column));
              gen.st_addr[m] = cov_addr(i, column);
            end
            gen.sel_a = SRC_PRIVATE;
            gen.sel_b = SRC_PIVOT;
            gen.single = 1'b1;
            gen.add_er = 1'b1;
            gen.uses_pivot = 1'b1;
            gen.scale_first = (sub == SUB_C0) && (cnt_sub == '0);
            if (cnt_sub != 3'(QUADS - 1)) begin
              nxt_sub_count = cnt_sub + 3'd1;
            end else begin
              nxt_sub_count = '0;
              if (sub == SUB_C0) begin
                nxt_early = 1'b1;
                if ((column + 6'(LANES)) >= 6'd32) begin
                  nxt_sub = SUB_R;
                end else if ((cnt_col == 2'd0) || !pending) begin
                  nxt_sub = SUB_C1;
                  nxt_base = column + 6'(LANES);
                end else begin
                  nxt_sub = SUB_A1;
                end
              end else if ((cnt_base + 6'(LANES)) < 6'd32) begin
                nxt_base = cnt_base + 6'(LANES);
              end else begin
                nxt_sub = SUB_R;
              end
            end
          end

          // Reciprocal square root into the diagonal location
          SUB_R: begin
            gen.valid[0] = 1'b1;
            gen.last[0] = 1'b1;
            gen.shift[0] = 7'd1;
            gen.st_en[0] = 1'b1;
            gen.st_banks[0] = bank_mask(cov_bank(column, column));
            gen.st_addr[0] = cov_addr(column, column);
            gen.sel_a = SRC_PIVOT;
            gen.sel_b = SRC_ONE;
            gen.single = 1'b1;
            gen.uses_pivot = 1'b1;
            nxt_step = '0;
            nxt_sub_count = '0;
            if (cnt_col != 2'd3) begin
              nxt_col = cnt_col + 2'd1;
              nxt_sub = SUB_RFL;
            end else if (cnt_p != 3'd7) begin
              nxt_sub = SUB_TRF;
              nxt_base = panel_start + 6'd4;
            end else begin
              nxt_phase = PH_SOLVE;
              nxt_sub = SUB_LOAD;
              nxt_base = '0;
              nxt_row = '0;
              nxt_load_pair = '0;
              nxt_load_group = '0;
              nxt_load_variant = 1'b0;
            end
          end

          // Trailing update: panel rows of the lane's column into the register file
          SUB_TRF: begin
            for (int m = 0; m < LANES; m++) begin
              logic [5:0] k;
              k = cnt_base + 6'(m);
              if (((m / 4) == int'(cnt_sub)) && (k < 6'd32)) begin
                gen.load[m] = 1'b1;
                gen.priv_en[m] = 1'b1;
                gen.priv_bank[m] = cov_bank(k, panel_start + cnt_step);
                gen.priv_addr[m] = cov_addr(k, panel_start + cnt_step);
              end
            end
            gen.rf_load_addr = cnt_step[4:0];
            if (cnt_sub != 3'(QUADS - 1)) begin
              nxt_sub_count = cnt_sub + 3'd1;
            end else if (cnt_step != 6'd3) begin
              nxt_sub_count = '0;
              nxt_step = cnt_step + 6'd1;
            end else begin
              nxt_sub_count = '0;
              nxt_step = '0;
              nxt_sub = SUB_TROW;
              nxt_row = cnt_base;
            end
          end

          // Trailing update rows
          SUB_TROW: begin
            logic [5:0] j;
            logic [5:0] last_step;
            j = panel_start + cnt_step - 6'(QUADS);
            last_step = 6'(QUADS + 3) + ((LANES > 4) ? 6'd1 : 6'd0);
            for (int m = 0; m < LANES; m++) begin
              logic [5:0] k;
              logic active;
              k = cnt_base + 6'(m);
              active = (k <= cnt_row) && (k < 6'd32);
              if (cnt_step < 6'(QUADS)) begin
                if ((m / 4) == int'(cnt_step)) begin
                  gen.valid[m] = active;
                  gen.first[m] = 1'b1;
                  gen.shift[m] = 7'd1;
                  gen.priv_en[m] = active;
                  gen.priv_bank[m] = cov_bank(cnt_row, k);
                  gen.priv_addr[m] = cov_addr(cnt_row, k);
                end
              end else if (cnt_step < 6'(QUADS + 4)) begin
                gen.valid[m] = active;
                gen.last[m] = (cnt_step == 6'(QUADS + 3));
                gen.shift[m] = clamp7((9'(exp_l[j[4:0]]) <<< 1) - 9'(exp_a[k[4:0]]));
                if (m < 4) begin
                  gen.st_en[m] = active && gen.last[m];
                  gen.st_late[m] = (m == 0) && (LANES <= 4);
                  gen.st_banks[m] = bank_mask(cov_bank(cnt_row, k));
                  gen.st_addr[m] = cov_addr(cnt_row, k);
                end
              end else begin
                if (m >= 4) begin
                  gen.st_en[m] = active;
                  gen.st_banks[m] = bank_mask(cov_bank(cnt_row, k));
                  gen.st_addr[m] = cov_addr(cnt_row, k);
                end
              end
            end
            if (cnt_step < 6'(QUADS)) begin
              gen.sel_a = SRC_PRIVATE;
              gen.sel_b = SRC_ONE;
            end else if (cnt_step < 6'(QUADS + 4)) begin
              gen.bc_en = 1'b1;
              gen.bc_bank = cov_bank(cnt_row, j);
              gen.bc_addr = cov_addr(cnt_row, j);
              gen.sel_a = SRC_BROADCAST;
              gen.sel_b = SRC_REGFILE;
              gen.conj_b = 1'b1;
              gen.sub = 1'b1;
              gen.rf_read = 1'b1;
              gen.rf_raddr = 5'(cnt_step - 6'(QUADS));
            end
            if (cnt_step != last_step) begin
              nxt_step = cnt_step + 6'd1;
            end else if (cnt_row != 6'd31) begin
              nxt_step = '0;
              nxt_row = cnt_row + 6'd1;
            end else if ((cnt_base + 6'(LANES)) < 6'd32) begin
              nxt_step = '0;
              nxt_base = cnt_base + 6'(LANES);
              nxt_sub = SUB_TRF;
            end else begin
              nxt_step = '0;
              nxt_sub_count = '0;
              nxt_p = cnt_p + 3'd1;
              nxt_col = '0;
              nxt_sub = SUB_A0;
              nxt_base = panel_start + 6'd4;
            end
          end

          default: begin
            gen_valid = 1'b0;
          end
        endcase
      end

      // SOLVES, POWER AND STORE OF W
      PH_SOLVE: begin
        gen_valid = 1'b1;
        case (sub)

          // Right-hand sides of the first two port pairs into the register files; the rest rides on
          // the forward substitution, whose steps leave the channel banks idle.
          SUB_LOAD: begin
            gen.load_flip = 1'b1;
            gen.rf_load_addr = load_port;
            gen.load = load_lanes;
            gen.priv_en = load_lanes;
            gen.priv_bank = load_banks;
            gen.priv_addr = load_addrs;
            nxt_load_variant = !load_variant;
            nxt_load_pair = load_pair_next;
            if (load_variant) begin
              nxt_load_group = (load_group == 2'(PAIRS - 1)) ? 2'd0 : load_group + 2'd1;
            end
            if (load_pair_next == 5'd2) begin
              nxt_sub = SUB_FWD;
              nxt_kind = K_LOAD;
              nxt_tail = 1'b0;
            end
          end

          // The scaling of t_(n-1) sits five products before the end of slot n, which hides its latency.
          SUB_FWD: begin
            logic [5:0] scaled_index;
            logic [5:0] scale_point;
            scaled_index = tail ? 6'd31 : cnt_row - 6'd1;
            scale_point = (cnt_row >= 6'd6) ? cnt_row - 6'd6 : 6'd0;
            port_missing = (kind == K_LOAD) && !tail && ({1'b0, load_pair} <= {1'b0, cnt_row[5:1]});
            if (load_pair != 5'd16) begin
              gen.load_flip = 1'b1;
              gen.rf_load_addr = load_port;
              gen.load = load_lanes;
              gen.priv_en = load_lanes;
              gen.priv_bank = load_banks;
              gen.priv_addr = load_addrs;
              nxt_load_variant = !load_variant;
              nxt_load_pair = load_pair_next;
              if (load_variant) begin
                nxt_load_group = (load_group == 2'(PAIRS - 1)) ? 2'd0 : load_group + 2'd1;
              end
            end
            for (int m = 0; m < LANES; m++) begin
              gen.valid[m] = ((cnt_base + 6'(m)) < 6'(layers)) && !port_missing;
            end
            if (!port_missing) begin
              case (kind)
              K_LOAD: begin
                gen.sel_a = SRC_REGFILE;
                gen.conj_a = 1'b1;
                gen.sel_b = SRC_ONE;
                gen.rf_read = 1'b1;
                gen.rf_raddr = cnt_row[4:0];
                gen.rf_result = 1'b1;
                gen.rf_waddr = cnt_row[4:0];
                for (int m = 0; m < LANES; m++) begin
                  gen.first[m] = 1'b1;
                  gen.last[m] = (cnt_row == 6'd0);
                  gen.shift[m] = clamp7(9'sd2 + 9'(exp_r[cnt_row[4:0]]));
                end
                nxt_scaled = 1'b0;
                nxt_step = '0;
                if (cnt_row == 6'd0) begin
                  nxt_row = 6'd1;
                end else if (scale_point == 6'd0) begin
                  nxt_kind = K_SCALE;
                end else begin
                  nxt_kind = K_MAC;
                end
              end
              K_MAC, K_FINAL: begin
                logic [5:0] k;
                k = (kind == K_FINAL) ? cnt_row - 6'd1 : cnt_step;
                gen.bc_en = 1'b1;
                gen.bc_bank = cov_bank(cnt_row, k);
                gen.bc_addr = cov_addr(cnt_row, k);
                gen.sel_a = SRC_BROADCAST;
                gen.sel_b = SRC_REGFILE;
                gen.sub = 1'b1;
                gen.rf_read = 1'b1;
                gen.rf_raddr = k[4:0];
                gen.rf_result = 1'b1;
                gen.rf_waddr = cnt_row[4:0];
                for (int m = 0; m < LANES; m++) begin
                  gen.last[m] = (kind == K_FINAL);
                  gen.shift[m] = clamp7(9'(exp_l[k[4:0]]) - 9'sd1 + 9'(exp_r[cnt_row[4:0]]));
                end
                if (kind == K_FINAL) begin
                  if (cnt_row != 6'd31) begin
                    nxt_row = cnt_row + 6'd1;
                    nxt_kind = K_LOAD;
                  end else begin
                    nxt_tail = 1'b1;
                    nxt_kind = K_SCALE;
                  end
                end else if (!scaled && ((cnt_step + 6'd1) == scale_point)) begin
                  nxt_step = cnt_step + 6'd1;
                  nxt_kind = K_SCALE;
                end else if ((cnt_step + 6'd3) <= cnt_row) begin
                  nxt_step = cnt_step + 6'd1;
                end else begin
                  nxt_kind = K_FINAL;
                end
              end
              default: begin
                gen.bc_en = 1'b1;
                gen.bc_bank = cov_bank(scaled_index, scaled_index);
                gen.bc_addr = cov_addr(scaled_index, scaled_index);
                gen.sel_a = SRC_REGFILE;
                gen.sel_b = SRC_BROADCAST;
                gen.single = 1'b1;
                gen.rf_read = 1'b1;
                gen.rf_raddr = scaled_index[4:0];
                gen.rf_result = 1'b1;
                gen.rf_waddr = scaled_index[4:0];
                for (int m = 0; m < LANES; m++) begin
                  gen.last[m] = 1'b1;
                  gen.shift[m] = 7'd1;
                end
                if (tail) begin
                  nxt_tail = 1'b0;
                  nxt_sub = SUB_BWD;
                  nxt_kind = K_LOAD;
                  nxt_row = 6'd31;
                end else if ((cnt_step + 6'd2) <= cnt_row) begin
                  nxt_scaled = 1'b1;
                  nxt_kind = K_MAC;
                end else begin
                  nxt_kind = K_FINAL;
                end
              end
            endcase
            end
          end

          // Backward substitution: slot i scales u_(i+1), then accumulates u_i. The power and the
          // store of finished weights fill the wait between the scaling and the first product.
          SUB_BWD: begin
            logic [5:0] scaled_index;
            logic [5:0] extra_port;
            logic [2:0] extra_last;
            logic [1:0] pair;
            logic variant;
            scaled_index = tail ? 6'd0 : cnt_row + 6'd1;
            extra_port = tail ? cnt_step : cnt_row + 6'd2;
            extra_last = ((extra_port[0] == 1'b0) && (extra_port <= 6'd30)) ? 3'(2 * PAIRS) : 3'd0;
            pair = 2'((cnt_sub - 3'd1) >> 1);
            variant = cnt_sub[0] ^ 1'b1;
            for (int m = 0; m < LANES; m++) begin
              gen.valid[m] = (cnt_base + 6'(m)) < 6'(layers);
            end
            case (kind)
              K_LOAD: begin
                gen.sel_a = SRC_REGFILE;
                gen.sel_b = SRC_ONE;
                gen.rf_read = 1'b1;
                gen.rf_raddr = cnt_row[4:0];
                gen.rf_result = 1'b1;
                gen.rf_waddr = cnt_row[4:0];
                for (int m = 0; m < LANES; m++) begin
                  gen.first[m] = 1'b1;
                  gen.last[m] = (cnt_row == 6'd31);
                  gen.shift[m] = clamp7(9'(exp_r[cnt_row[4:0]]) - 9'(weight_exp));
                end
                if (cnt_row == 6'd31) begin
                  nxt_row = 6'd30;
                end else begin
                  nxt_kind = K_SCALE;
                end
              end
              K_MAC: begin
                gen.bc_en = 1'b1;
                gen.bc_bank = cov_bank(cnt_step, cnt_row);
                gen.bc_addr = cov_addr(cnt_step, cnt_row);
                gen.sel_a = SRC_BROADCAST;
                gen.conj_a = 1'b1;
                gen.sel_b = SRC_REGFILE;
                gen.sub = 1'b1;
                gen.rf_read = 1'b1;
                gen.rf_raddr = cnt_step[4:0];
                gen.rf_result = 1'b1;
                gen.rf_waddr = cnt_row[4:0];
                for (int m = 0; m < LANES; m++) begin
                  gen.last[m] = (cnt_step == 6'd31);
                  gen.shift[m] = clamp7(9'(exp_l[cnt_row[4:0]]) - 9'sd1 + 9'(exp_r[cnt_row[4:0]]));
                end
                if (cnt_step != 6'd31) begin
                  nxt_step = cnt_step + 6'd1;
                end else if (cnt_row != 6'd0) begin
                  nxt_row = cnt_row - 6'd1;
                  nxt_kind = K_LOAD;
                end else begin
                  nxt_tail = 1'b1;
                  nxt_kind = K_SCALE;
                end
              end
              K_SCALE: begin
                gen.bc_en = 1'b1;
                gen.bc_bank = cov_bank(scaled_index, scaled_index);
                gen.bc_addr = cov_addr(scaled_index, scaled_index);
                gen.sel_a = SRC_REGFILE;
                gen.sel_b = SRC_BROADCAST;
                gen.single = 1'b1;
                gen.rf_read = 1'b1;
                gen.rf_raddr = scaled_index[4:0];
                gen.rf_result = 1'b1;
                gen.rf_waddr = scaled_index[4:0];
                for (int m = 0; m < LANES; m++) begin
                  gen.last[m] = 1'b1;
                  gen.shift[m] = 7'd1;
                end
                nxt_sub_count = '0;
                if (tail) begin
                  nxt_kind = K_FINAL;
                  nxt_step = 6'd1;
                end else if (cnt_row <= 6'd29) begin
                  nxt_kind = K_FINAL;
                end else begin
                  nxt_kind = K_MAC;
                  nxt_step = cnt_row + 6'd1;
                end
              end
              default: begin
                if (cnt_sub == 3'd0) begin
                  gen.sel_a = SRC_REGFILE;
                  gen.conj_a = 1'b1;
                  gen.sel_b = SRC_REGFILE;
                  gen.rf_read = 1'b1;
                  gen.rf_raddr = extra_port[4:0];
                  gen.power = 1'b1;
                  for (int m = 0; m < LANES; m++) begin
                    gen.first[m] = (cnt_base == '0) && (extra_port == 6'd31);
                    gen.shift[m] = -7'sd2;
                  end
                end else begin
                  gen.sel_a = SRC_REGFILE;
                  gen.sel_b = SRC_ONE;
                  gen.single = 1'b1;
                  gen.flip = 1'b1;
                  gen.rf_read = 1'b1;
                  gen.rf_raddr = {extra_port[4:1], variant};
                  for (int m = 0; m < LANES; m++) begin
                    logic [5:0] l;
                    logic [5:0] port;
                    l = cnt_base + 6'(m);
                    port = {extra_port[5:1], variant ^ 1'(m % 2)};
                    gen.valid[m] = ((m / 2) == int'(pair)) && (l < 6'(layers));
                    gen.last[m] = 1'b1;
                    gen.shift[m] = 7'd1;
                    gen.st_en[m] = gen.valid[m];
                    gen.st_banks[m] = bank_mask({2'b10, port[0]});
                    gen.st_addr[m] = {l[3:0], port[4:1]};
                  end
                end
                if (cnt_sub != extra_last) begin
                  nxt_sub_count = cnt_sub + 3'd1;
                end else if (!tail) begin
                  nxt_sub_count = '0;
                  nxt_kind = K_MAC;
                  nxt_step = cnt_row + 6'd1;
                end else if (extra_port != 6'd0) begin
                  nxt_sub_count = '0;
                  nxt_step = '0;
                end else begin
                  nxt_sub_count = '0;
                  nxt_tail = 1'b0;
                  nxt_row = '0;
                  nxt_load_pair = '0;
                  nxt_load_group = '0;
                  nxt_load_variant = 1'b0;
                  if ((cnt_base + 6'(LANES)) < 6'(layers)) begin
                    nxt_sub = SUB_LOAD;
                    nxt_base = cnt_base + 6'(LANES);
                  end else begin
                    nxt_sub = SUB_DRAIN;
                  end
                end
              end
            endcase
          end

          SUB_DRAIN: begin
            gen.drain = 1'b1;
            nxt_phase = PH_SCALE;
            nxt_step = '0;
          end

          default: begin
            gen_valid = 1'b0;
          end
        endcase
      end

      default: begin
        gen_valid = 1'b0;
      end
    endcase

    // Bank usage of the operation, at most one access per bank
    gen.read_mask = gen.bc_en ? bank_mask(gen.bc_bank) : 6'b0;
    gen.write_mask = '0;
    gen.late_mask = '0;
    gen.read_addr = '0;
    gen.write_addr = '0;
    gen.late_addr = '0;
    for (int b = 0; b < 6; b++) begin
      if (gen.bc_en && (gen.bc_bank == 3'(b))) begin
        gen.read_addr[b] = gen.bc_addr;
      end
    end
    for (int m = 0; m < LANES; m++) begin
      if (gen.priv_en[m]) begin
        gen.read_mask = gen.read_mask | bank_mask(gen.priv_bank[m]);
      end
      if (gen.st_en[m] && !gen.st_late[m]) begin
        gen.write_mask = gen.write_mask | gen.st_banks[m];
      end
      if (gen.st_en[m] && gen.st_late[m]) begin
        gen.late_mask = gen.late_mask | gen.st_banks[m];
      end
      for (int b = 0; b < 6; b++) begin
        if (gen.priv_en[m] && (gen.priv_bank[m] == 3'(b))) begin
          gen.read_addr[b] = gen.read_addr[b] | gen.priv_addr[m];
        end
        if (gen.st_en[m] && !gen.st_late[m] && gen.st_banks[m][b]) begin
          gen.write_addr[b] = gen.write_addr[b] | gen.st_addr[m];
        end
        if (gen.st_en[m] && gen.st_late[m] && gen.st_banks[m][b]) begin
          gen.late_addr[b] = gen.late_addr[b] | gen.st_addr[m];
        end
      end
    end
  end

  // ISSUE CHECKS
  assign g_rf_write = g_op.rf_result & (|(g_op.valid & (g_op.last | {LANES{g_op.single}})));

  // A register file read waits for a result still in the pipeline. A load waits as well, so that
  // writes stay in order, and it never shares the write cycle of an older result. Pair swapped
  // accesses compare the port pair only.
  always_comb begin
    rf_conflict = 1'b0;
    for (int n = 0; n < 4; n++) begin
      if (rf_pending_valid[n] && g_op.rf_read) begin
        if (g_op.flip ? (rf_pending_addr[n][4:1] == g_op.rf_raddr[4:1]) : (rf_pending_addr[n] == g_op.rf_raddr)) begin
          rf_conflict = 1'b1;
        end
      end
      if (rf_pending_valid[n] && (|g_op.load)) begin
        if (g_op.load_flip ? (rf_pending_addr[n][4:1] == g_op.rf_load_addr[4:1]) : (rf_pending_addr[n] == g_op.rf_load_addr)) begin
          rf_conflict = 1'b1;
        end
      end
    end
    if (rf_pending_valid[4] && (|g_op.load)) begin
      rf_conflict = 1'b1;
    end
  end

  // A read may neither meet a write on its bank port nor overtake a write still in flight.
  logic raw_conflict;

  always_comb begin
    raw_conflict = 1'b0;
    for (int d = 2; d < 11; d++) begin
      for (int b = 0; b < 6; b++) begin
        if (g_op.read_mask[b] && write_queue[d][b] && (write_queue_addr[d][b] == g_op.read_addr[b])) begin
          raw_conflict = 1'b1;
        end
      end
    end
  end

  assign stall = ((g_op.read_mask & write_queue[1]) != 6'b0)
               | ((g_op.write_mask & write_queue[10]) != 6'b0)
               | ((i_op.st_en & i_op.st_late & g_op.valid & (g_op.last | {LANES{g_op.single}})) != '0)
               | raw_conflict
               | rf_conflict
               | (g_op.uses_pivot & (pivot_wait != 5'd0))
               | (g_op.drain & (flight != 4'd0));
  assign issue = g_valid & !stall;
  assign advance = !g_valid | issue;

  // LOOP REGISTERS
  logic abort;
  logic fill_ptr;
  logic compute_ptr;
  logic drain_ptr;
  logic [1:0][54:0] buffer_info;
  logic scale_busy;
  logic scale_start;
  logic [5:0] scale_count;
  logic diagonal_pending;

  // A discard ends the subband whenever the pivot that it answers is a diagonal of the subband in
  // progress, which diagonal_pending records from the pivot's issue to its result. The phase
  // register is no guide here: it runs one operation ahead, so column 31's pivot answers in
  // PH_SOLVE.
  assign abort = pivot_discard & diagonal_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PH_IDLE;
      sub <= SUB_MAIN;
      kind <= K_LOAD;
      tail <= 1'b0;
      scaled <= 1'b0;
      early <= 1'b0;
      pending <= 1'b0;
      rounds <= '0;
      store_pending <= 1'b0;
      store_lane <= '0;
      store_bank <= '0;
      store_base <= '0;
      store_pol <= 1'b0;
      terms_done <= 1'b0;
      load_pair <= '0;
      load_group <= '0;
      load_variant <= 1'b0;
      rf_half <= 1'b0;
      preload <= '0;
      cnt_p <= '0;
      cnt_col <= '0;
      cnt_base <= '0;
      cnt_row <= '0;
      cnt_step <= '0;
      cnt_sub <= '0;
      g_valid <= 1'b0;
    end else if (abort) begin
      phase <= PH_ABORT;
      g_valid <= 1'b0;
    end else begin
      if (advance) begin
        phase <= nxt_phase;
        sub <= nxt_sub;
        kind <= nxt_kind;
        tail <= nxt_tail;
        scaled <= nxt_scaled;
        early <= nxt_early;
        pending <= nxt_pending;
        rounds <= nxt_rounds;
        store_pending <= nxt_store_pending;
        store_lane <= nxt_store_lane;
        store_bank <= nxt_store_bank;
        store_base <= nxt_store_base;
        store_pol <= nxt_store_pol;
        terms_done <= nxt_terms_done;
        load_pair <= nxt_load_pair;
        load_group <= nxt_load_group;
        load_variant <= nxt_load_variant;
        rf_half <= nxt_rf_half;
        preload <= nxt_preload;
        cnt_p <= nxt_p;
        cnt_col <= nxt_col;
        cnt_base <= nxt_base;
        cnt_row <= nxt_row;
        cnt_step <= nxt_step;
        cnt_sub <= nxt_sub_count;
        g_valid <= gen_valid;
      end
      if ((phase == PH_IDLE) && (buffer_state[compute_ptr] == BUF_READY)) begin
        phase <= buffer_info[compute_ptr][54] ? PH_OUT : PH_T;
        sub <= SUB_MAIN;
        cnt_p <= '0;
        cnt_row <= '0;
        cnt_sub <= '0;
        cnt_base <= '0;
      end
      if ((phase == PH_SCALE) && pivot_valid && scale_busy) begin
        phase <= PH_OUT;
      end
      if ((phase == PH_ABORT) && (flight == 4'd0)) begin
        phase <= PH_OUT;
      end
      if ((phase == PH_OUT) && !out_busy) begin
        phase <= PH_IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && gen_valid) begin
      g_op <= gen;
    end
  end

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i_op <= '0;
    end else if (issue && !g_op.drain) begin
      i_op <= g_op;
    end else begin
      i_op <= '0;
    end
  end

  // HAZARD TRACKING
  logic issue_active;

  assign issue_active = issue & ((|g_op.valid) | (|g_op.load) | (|g_op.st_en) | g_op.bc_en | (|g_op.priv_en));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_queue <= '0;
      write_queue_addr <= '0;
      rf_pending_valid <= '0;
      rf_pending_addr <= '0;
      pivot_wait <= '0;
      flight <= '0;
    end else begin
      for (int n = 0; n < 9; n++) begin
        write_queue[n] <= write_queue[n + 1];
        write_queue_addr[n] <= write_queue_addr[n + 1];
      end
      write_queue[9] <= write_queue[10] | (issue ? g_op.write_mask : 6'b0);
      write_queue[10] <= issue ? g_op.late_mask : 6'b0;
      write_queue_addr[9] <= write_queue_addr[10] | (issue ? g_op.write_addr : '0);
      write_queue_addr[10] <= issue ? g_op.late_addr : '0;
      rf_pending_valid <= {rf_pending_valid[3:0], issue & g_rf_write};
      rf_pending_addr <= {rf_pending_addr[3:0], g_op.rf_waddr};
      if (issue && g_op.pivot_go) begin
        pivot_wait <= 5'(PIVOT_WAIT);
      end else if (pivot_wait != 5'd0) begin
        pivot_wait <= pivot_wait - 5'd1;
      end
      if (issue_active) begin
        flight <= 4'(FLIGHT);
      end else if (flight != 4'd0) begin
        flight <= flight - 4'd1;
      end
    end
  end

  // DELAYED OPERATION EFFECTS
  logic [10:1][LANES-1:0]      delay_st_en;
  logic [10:1][LANES-1:0]      delay_st_late;
  logic [10:1][LANES-1:0][5:0] delay_st_banks;
  logic [10:1][LANES-1:0][7:0] delay_st_addr;
  logic [9:1]                  delay_pivot;
  logic [9:1][6:0]             delay_pivot_exp;
  logic [9:1]                  delay_bits;
  logic [9:1][3:0]             delay_bits_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_st_en <= '0;
      delay_st_late <= '0;
      delay_pivot <= '0;
      delay_bits <= '0;
    end else begin
      delay_st_en <= {delay_st_en[9:1], i_op.st_en};
      delay_st_late <= {delay_st_late[9:1], i_op.st_late};
      delay_pivot <= {delay_pivot[8:1], i_op.pivot_go};
      delay_bits <= {delay_bits[8:1], i_op.capture_bits};
    end
  end

  always_ff @(posedge clk) begin
    delay_st_banks <= {delay_st_banks[9:1], i_op.st_banks};
    delay_st_addr <= {delay_st_addr[9:1], i_op.st_addr};
    delay_pivot_exp <= {delay_pivot_exp[8:1], i_op.pivot_exp};
    delay_bits_index <= {delay_bits_index[8:1], i_op.capture_index};
  end

  // LANE AND CROSSBAR OUTPUTS
  assign lane_sel_a = i_op.sel_a;
  assign lane_sel_b = i_op.sel_b;
  assign lane_conj_a = i_op.conj_a;
  assign lane_conj_b = i_op.conj_b;
  assign lane_sub = i_op.sub;
  assign lane_single = i_op.single;
  assign lane_add_er = i_op.add_er;
  assign lane_rf_raddr = i_op.rf_raddr;
  assign lane_rf_waddr = i_op.rf_waddr;
  assign lane_rf_load_addr = i_op.rf_load_addr;
  assign lane_load_flip = i_op.load_flip;
  assign lane_flip = i_op.flip;
  assign lane_rf_load_bc = i_op.rf_load_bc;
  assign lane_rf_result = i_op.rf_result;
  assign lane_power = i_op.power;
  assign lane_valid = i_op.valid;
  assign lane_first = i_op.first;
  assign lane_last = i_op.last;
  assign lane_shift = i_op.shift;
  assign lane_phase_1 = i_op.phase_1;
  assign lane_phase_2 = i_op.phase_2;
  assign lane_rf_load = i_op.load;
  assign broadcast_en = i_op.bc_en;
  assign broadcast_bank = i_op.bc_bank;
  assign broadcast_addr = i_op.bc_addr;
  assign private_en = i_op.priv_en;
  assign private_bank = i_op.priv_bank;
  assign private_addr = i_op.priv_addr;
  // A late store leaves one cycle after the others, to land on a free bank cycle.
  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      logic on_time;
      logic late;
      on_time = delay_st_en[9][m] & !delay_st_late[9][m];
      late = delay_st_en[10][m] & delay_st_late[10][m];
      store_en[m] = on_time | late;
      store_banks[m] = late ? delay_st_banks[10][m] : delay_st_banks[9][m];
      store_addr[m] = late ? delay_st_addr[10][m] : delay_st_addr[9][m];
    end
  end
  assign loading = delta;

  // EXPONENT TABLES
  logic signed [7:0] bmax;
  logic signed [7:0] b_now;
  logic signed [7:0] bmax_next;
  logic [4:0] pivot_column;

  // The column exponents follow the last diagonal, from column 31 down, while the Gram pass loads.

  assign b_now = 8'(diag_bits[exp_index]) - 8'sd20;
  assign bmax_next = ((exp_index == 5'd31) || (b_now > bmax)) ? b_now : bmax;

  always_ff @(posedge clk) begin
    if (!rst_n || (phase == PH_IDLE)) begin
      exp_busy <= 1'b0;
      exp_ready <= 1'b0;
      exp_index <= 5'd31;
    end else if (delay_bits[9] && (delay_bits_index[9] == 4'd15)) begin
      exp_busy <= 1'b1;
      exp_index <= 5'd31;
    end else if (exp_busy) begin
      exp_index <= exp_index - 5'd1;
      if (exp_index == 5'd0) begin
        exp_busy <= 1'b0;
        exp_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (delay_bits[9]) begin
      diag_bits[{delay_bits_index[9], 1'b0}] <= lane_bits[0];
      diag_bits[{delay_bits_index[9], 1'b1}] <= lane_bits[1];
    end
    if (exp_busy) begin
      bmax <= bmax_next;
      exp_a[exp_index] <= 7'((bmax_next + b_now + 8'sd1) >>> 1);
      exp_l[exp_index] <= 7'((bmax_next + 8'sd1) >>> 1);
    end
    if (issue && g_op.pivot_go) begin
      pivot_column <= column[4:0];
    end
    if (pivot_valid && diagonal_pending) begin
      exp_r[pivot_column] <= pivot_er;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diagonal_pending <= 1'b0;
    end else if (issue && g_op.pivot_go) begin
      diagonal_pending <= 1'b1;
    end else if (pivot_valid || (phase == PH_ABORT)) begin
      diagonal_pending <= 1'b0;
    end
  end

  // OUTPUT POWER
  // Each lane keeps its own power sum, and the sums are added here one lane a cycle.
  logic [39:0] power_acc;

  always_ff @(posedge clk) begin
    if (phase == PH_IDLE) begin
      power_acc <= '0;
    end else if ((phase == PH_SCALE) && !g_valid) begin
      for (int m = 0; m < LANES; m++) begin
        if ((scale_count == 6'(m)) && (m < int'(layers))) begin
          power_acc <= power_acc + lane_power_sum[m];
        end
      end
    end
  end

  // Normalized power and the output scale
  logic [5:0] power_length;
  logic [15:0] power_mant;
  logic signed [6:0] power_exp;
  logic [39:0] power_norm;
  logic [40:0] power_round;

  always_comb begin
    power_length = '0;
    for (int n = 0; n < 40; n++) begin
      if (power_acc[n]) begin
        power_length = 6'(n + 1);
      end
    end
  end

  assign power_norm = (power_length <= 6'd30) ? (power_acc << (6'd30 - power_length)) : (power_acc >> (power_length - 6'd30));
  assign power_round = (41'(power_norm) + 41'd16384) >> 15;

  always_ff @(posedge clk) begin
    if (phase == PH_SCALE) begin
      power_mant <= (power_round > 41'd32767) ? 16'h7fff : power_round[15:0];
      power_exp <= 7'(8'(power_length) + (8'(weight_exp) <<< 1) + 8'sd2 - 8'sd30);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_busy <= 1'b0;
    end else if (scale_start) begin
      scale_busy <= 1'b1;
    end else if (pivot_valid) begin
      scale_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_count <= '0;
    end else if ((phase == PH_SCALE) && !g_valid) begin
      if (scale_count != 6'd63) begin
        scale_count <= scale_count + 6'd1;
      end
    end else begin
      scale_count <= '0;
    end
  end

  assign scale_start = (phase == PH_SCALE) && !g_valid && (scale_count == 6'(LANES + 1));

  assign pivot_start = delay_pivot[9] | scale_start;
  assign pivot_diagonal = delay_pivot[9];
  assign pivot_use_lane = delay_pivot[9];
  assign pivot_exponent = delay_pivot[9] ? delay_pivot_exp[9] : power_exp;
  assign pivot_value = power_mant;

  // BUFFER ROTATION
  logic [15:0] gain;
  logic [6:0] gain_exp;
  logic discard_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_state <= {BUF_FREE, BUF_FREE};
      fill_ptr <= 1'b0;
      compute_ptr <= 1'b0;
      drain_ptr <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if ((buffer_state[b] == BUF_FREE) && (fill_ptr == 1'(b))) begin
          buffer_state[b] <= BUF_FILLING;
        end
      end
      if (fill_done && (buffer_state[fill_ptr] == BUF_FILLING)) begin
        buffer_state[fill_ptr] <= BUF_READY;
        fill_ptr <= !fill_ptr;
      end
      if ((phase == PH_IDLE) && (buffer_state[compute_ptr] == BUF_READY)) begin
        buffer_state[compute_ptr] <= BUF_COMPUTING;
      end
      if ((phase == PH_OUT) && !out_busy) begin
        buffer_state[compute_ptr] <= BUF_DRAINING;
        drain_ptr <= compute_ptr;
        compute_ptr <= !compute_ptr;
      end
      if (out_done && (buffer_state[drain_ptr] == BUF_DRAINING)) begin
        buffer_state[drain_ptr] <= BUF_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_done) begin
      buffer_info[fill_ptr] <= fill_info;
    end
  end

  assign fill_ready = (buffer_state[fill_ptr] == BUF_FILLING);
  assign fill_buf = fill_ptr;
  assign compute_buffer = compute_ptr;

  // Subband parameters, taken when the buffer starts computing
  always_ff @(posedge clk) begin
    if ((phase == PH_IDLE) && (buffer_state[compute_ptr] == BUF_READY)) begin
      tag <= buffer_info[compute_ptr][53:39];
      layers <= buffer_info[compute_ptr][38:34];
      layout <= buffer_info[compute_ptr][33:32];
      beams <= buffer_info[compute_ptr][31:29];
      delta <= buffer_info[compute_ptr][28:14];
      exp_t[0] <= buffer_info[compute_ptr][13:7];
      exp_t[1] <= buffer_info[compute_ptr][6:0];
    end
  end

  always_comb begin
    logic [3:0] delta_length;
    delta_length = '0;
    for (int n = 0; n < 15; n++) begin
      if (delta[n]) begin
        delta_length = 4'(n + 1);
      end
    end
    weight_exp = 7'((8'sd12 - 8'(delta_length)) >>> 1);
    case (layout)
      2'd0: begin
        log_n2 = 2'd1;
        term_count = 6'd23;
      end
      2'd1: begin
        log_n2 = 2'd2;
        term_count = 6'd25;
      end
      default: begin
        log_n2 = 2'd0;
        term_count = 6'd16;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if ((phase == PH_SCALE) && pivot_valid && scale_busy) begin
      gain <= pivot_r;
      gain_exp <= pivot_er;
    end
    if ((phase == PH_IDLE) && (buffer_state[compute_ptr] == BUF_READY)) begin
      discard_flag <= buffer_info[compute_ptr][54];
    end else if (abort) begin
      discard_flag <= 1'b1;
    end
  end

  // OUTPUT UNIT START
  assign out_start = (phase == PH_OUT) && !out_busy && rst_n;
  assign out_buf = compute_ptr;
  assign out_layers = layers;
  assign out_tag = tag;
  assign out_discard = discard_flag;
  assign out_weight_exp = weight_exp;
  assign out_gain = discard_flag ? 16'h0 : gain;
  assign out_gain_exp = discard_flag ? 7'h0 : gain_exp;
  assign discarded = abort;
  assign busy = (phase != PH_IDLE)
              || (buffer_state[0] == BUF_READY) || (buffer_state[0] == BUF_COMPUTING) || (buffer_state[0] == BUF_DRAINING)
              || (buffer_state[1] == BUF_READY) || (buffer_state[1] == BUF_COMPUTING) || (buffer_state[1] == BUF_DRAINING);

  // PIVOT TURNAROUND
  // Counted in issue cycles, because the pivot source and the first scaling take the same lane latency.
  logic [5:0] turnaround;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turnaround <= '0;
    end else if (issue && g_op.pivot_go) begin
      turnaround <= 6'd1;
    end else if ((turnaround != 6'd0) && (turnaround != 6'd63)) begin
      turnaround <= turnaround + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && issue && g_op.scale_first) begin
      assert (turnaround <= 6'(TURNAROUND_LIMIT));
    end
  end

endmodule
