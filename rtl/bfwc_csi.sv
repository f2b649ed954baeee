// CSI report parser and channel rebuild into the filling buffer.
module bfwc_csi
  import bfwc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,        // synchronized
  input  logic             rst_n_async,  // raw pin
  input  logic             scan_en,

  // REPORT STREAM
  input  logic             csi_valid,
  output logic             csi_ready,
  input  logic             csi_last,
  input  logic [63:0]      csi_data,

  // CONFIGURATION
  input  logic             enable,
  input  logic [7:0][14:0] variance,
  input  logic [14:0]      delta,

  // BANK WRITES
  output logic             csi_wr_en,
  output logic [3:0]       csi_wr_bank,
  output logic [7:0]       csi_wr_addr,
  output logic [31:0]      csi_wr_data,

  // BUFFER HANDSHAKE
  input  logic             fill_ready,
  input  logic             fill_buf,
  output logic             fill_done,
  output logic [54:0]      fill_info,  // {rejected, tag, K, layout, L, delta, eT_0, eT_1}

  // EVENTS
  output logic             event_rejected,
  output logic             event_dropped,
  output logic             busy
);

  typedef enum logic [2:0] {
    HEAD,
    BEAT0,
    BEAT1,
    DROP,
    BUILD,
    HOLD
  } state_t;

  // TABLES
  function automatic logic [31:0] twiddle(input logic [5:0] index);
    case (index)
      6'd0: twiddle = 32'h0000_7FFF;
      6'd1: twiddle = 32'h0C8C_7F61;
      6'd2: twiddle = 32'h18F9_7D89;
      6'd3: twiddle = 32'h2528_7A7C;
      6'd4: twiddle = 32'h30FB_7641;
      6'd5: twiddle = 32'h3C56_70E2;
      6'd6: twiddle = 32'h471C_6A6D;
      6'd7: twiddle = 32'h5133_62F1;
      6'd8: twiddle = 32'h5A82_5A82;
      6'd9: twiddle = 32'h62F1_5133;
      6'd10: twiddle = 32'h6A6D_471C;
      6'd11: twiddle = 32'h70E2_3C56;
      6'd12: twiddle = 32'h7641_30FB;
      6'd13: twiddle = 32'h7A7C_2528;
      6'd14: twiddle = 32'h7D89_18F9;
      6'd15: twiddle = 32'h7F61_0C8C;
      6'd16: twiddle = 32'h7FFF_0000;
      6'd17: twiddle = 32'h7F61_F374;
      6'd18: twiddle = 32'h7D89_E707;
      6'd19: twiddle = 32'h7A7C_DAD8;
      6'd20: twiddle = 32'h7641_CF05;
      6'd21: twiddle = 32'h70E2_C3AA;
      6'd22: twiddle = 32'h6A6D_B8E4;
      6'd23: twiddle = 32'h62F1_AECD;
      6'd24: twiddle = 32'h5A82_A57E;
      6'd25: twiddle = 32'h5133_9D0F;
      6'd26: twiddle = 32'h471C_9593;
      6'd27: twiddle = 32'h3C56_8F1E;
      6'd28: twiddle = 32'h30FB_89BF;
      6'd29: twiddle = 32'h2528_8584;
      6'd30: twiddle = 32'h18F9_8277;
      6'd31: twiddle = 32'h0C8C_809F;
      6'd32: twiddle = 32'h0000_8001;
      6'd33: twiddle = 32'hF374_809F;
      6'd34: twiddle = 32'hE707_8277;
      6'd35: twiddle = 32'hDAD8_8584;
      6'd36: twiddle = 32'hCF05_89BF;
      6'd37: twiddle = 32'hC3AA_8F1E;
      6'd38: twiddle = 32'hB8E4_9593;
      6'd39: twiddle = 32'hAECD_9D0F;
      6'd40: twiddle = 32'hA57E_A57E;
      6'd41: twiddle = 32'h9D0F_AECD;
      6'd42: twiddle = 32'h9593_B8E4;
      6'd43: twiddle = 32'h8F1E_C3AA;
      6'd44: twiddle = 32'h89BF_CF05;
      6'd45: twiddle = 32'h8584_DAD8;
      6'd46: twiddle = 32'h8277_E707;
      6'd47: twiddle = 32'h809F_F374;
      6'd48: twiddle = 32'h8001_0000;
      6'd49: twiddle = 32'h809F_0C8C;
      6'd50: twiddle = 32'h8277_18F9;
      6'd51: twiddle = 32'h8584_2528;
      6'd52: twiddle = 32'h89BF_30FB;
      6'd53: twiddle = 32'h8F1E_3C56;
      6'd54: twiddle = 32'h9593_471C;
      6'd55: twiddle = 32'h9D0F_5133;
      6'd56: twiddle = 32'hA57E_5A82;
      6'd57: twiddle = 32'hAECD_62F1;
      6'd58: twiddle = 32'hB8E4_6A6D;
      6'd59: twiddle = 32'hC3AA_70E2;
      6'd60: twiddle = 32'hCF05_7641;
      6'd61: twiddle = 32'hDAD8_7A7C;
      6'd62: twiddle = 32'hE707_7D89;
      6'd63: twiddle = 32'hF374_7F61;
      default: twiddle = 32'h0;
    endcase
  endfunction

  // Products with the amplitude table AMP = {0, 4096, 5793, 8192, 11585, 16384, 23170, 32767},
  // split in its upper 7 and lower 8 bits. Each branch multiplies by a constant of two to four
  // terms, which is shorter than a general multiplier.
  function automatic logic [23:0] times_upper(input logic signed [15:0] value, input logic [2:0] code);
    case (code)
      3'd1: times_upper = 24'(value * 24'sd16);
      3'd2: times_upper = 24'(value * 24'sd22);
      3'd3: times_upper = 24'(value * 24'sd32);
      3'd4: times_upper = 24'(value * 24'sd45);
      3'd5: times_upper = 24'(value * 24'sd64);
      3'd6: times_upper = 24'(value * 24'sd90);
      3'd7: times_upper = 24'(value * 24'sd127);
      default: times_upper = 24'h0;
    endcase
  endfunction

  function automatic logic [24:0] times_lower(input logic signed [15:0] value, input logic [2:0] code);
    case (code)
      3'd2: times_lower = 25'(value * 25'sd161);
      3'd4: times_lower = 25'(value * 25'sd65);
      3'd6: times_lower = 25'(value * 25'sd130);
      3'd7: times_lower = 25'(value * 25'sd255);
      default: times_lower = 25'h0;
    endcase
  endfunction

  // Beam check against the layout: m1 < 4 N1, m2 < 4 N2, reserved bits zero.
  function automatic logic beam_bad(input logic [31:0] beam, input logic [1:0] layout);
    logic [5:0] m1;
    logic [3:0] m2;
    m1 = beam[31:26];
    m2 = beam[25:22];
    case (layout)
      2'd0: beam_bad = m1[5] || m2[3];
      2'd1: beam_bad = m1[5] || m1[4];
      default: beam_bad = m2[3] || m2[2];
    endcase
    beam_bad = beam_bad || (beam[9:0] != 10'h0);
  endfunction

  // ACCEPT
  logic        ready;
  logic        accept;
  logic        beat_valid;
  logic        beat_last;
  logic [63:0] beat;

  // The raw reset only gates the port. A beat taken inside on the edge where the reset
  // starts is cleared by the synchronized reset, which asserts at the same moment.
  assign accept = csi_valid && ready;
  assign csi_ready = ready && rst_n_async;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat <= csi_data;
      beat_last <= csi_last;
    end
  end

  // HEADER FIELDS
  logic        marker_good;
  logic        header_bad;
  logic [14:0] header_tag;
  logic [4:0]  header_layers;
  logic [1:0]  header_layout;
  logic [2:0]  header_beams;

  assign header_tag = beat[47:33];
  assign header_layers = beat[32:28];
  assign header_layout = beat[27:26];
  assign header_beams = beat[25:23];
  assign marker_good = beat[63:48] == MARKER;
  assign header_bad = header_layers == 5'd0 || header_layers > 5'd16 || header_layout == 2'd3
                      || header_beams < 3'd2 || header_beams > 3'd4 || beat[22:0] != 23'h0;

  // FRAMING
  state_t      state;
  state_t      state_next;
  logic        rejected;
  logic        rejected_next;
  logic        marker_seen;   // report had a good marker, so it owes a fill_done
  logic        finish;
  logic        build_done;
  logic        take_header;
  logic        take_beams;
  logic [14:0] tag;
  logic [4:0]  layers;
  logic [1:0]  layout;
  logic [2:0]  beams;
  logic        buffer;
  logic [3:0]  layer;
  logic        final_layer;
  logic [1:0]  hold_count;
  logic        beat0_bad;
  logic        beat1_bad;

  assign final_layer = {1'b0, layer} == layers - 5'd1;
  assign beat0_bad = beam_bad(beat[31:0], layout) || beam_bad(beat[63:32], layout);
  assign beat1_bad = (beams >= 3'd3 && beam_bad(beat[31:0], layout))
                     || (beams == 3'd4 && beam_bad(beat[63:32], layout));

  always_comb begin
    state_next = state;
    rejected_next = rejected;
    finish = 1'b0;
    take_header = 1'b0;
    take_beams = 1'b0;
    case (state)
      HEAD: begin
        if (beat_valid) begin
          if (!marker_good) begin
            state_next = beat_last ? HEAD : DROP;
          end else begin
            take_header = 1'b1;
            rejected_next = header_bad || beat_last;
            if (beat_last) begin
              finish = 1'b1;
            end else begin
              state_next = header_bad ? DROP : BEAT0;
            end
          end
        end
      end
      BEAT0: begin
        if (beat_valid) begin
          take_beams = 1'b1;
          rejected_next = beat0_bad || beat_last;
          if (beat_last) begin
            finish = 1'b1;
          end else begin
            state_next = beat0_bad ? DROP : BEAT1;
          end
        end
      end
      BEAT1: begin
        if (beat_valid) begin
          take_beams = 1'b1;
          rejected_next = beat1_bad || (beat_last != final_layer);
          if (beat_last && rejected_next) begin
            finish = 1'b1;
          end else begin
            state_next = rejected_next ? DROP : BUILD;
          end
        end
      end
      DROP: begin
        if (beat_valid && beat_last) begin
          if (marker_seen) begin
            finish = 1'b1;
          end else begin
            state_next = HEAD;
          end
        end
      end
      BUILD: begin
        if (build_done) begin
          if (final_layer) begin
            finish = 1'b1;
          end else begin
            state_next = BEAT0;
          end
        end
      end
      default: begin
        if (hold_count == 2'd0) begin
          state_next = HEAD;
        end
      end
    endcase
    if (finish) begin
      state_next = HOLD;
    end
  end

  // Ready falls for one cycle after every beat, so each beat is judged before the next.
  logic ready_next;

  always_comb begin
    case (state_next)
      HEAD: ready_next = enable && fill_ready;
      BEAT0: ready_next = 1'b1;
      BEAT1: ready_next = 1'b1;
      DROP: ready_next = 1'b1;
      default: ready_next = 1'b0;
    endcase
    if (accept) begin
      ready_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEAD;
      ready <= 1'b0;
      rejected <= 1'b0;
      marker_seen <= 1'b0;
      layer <= 4'd0;
      hold_count <= 2'd0;
      fill_done <= 1'b0;
      event_rejected <= 1'b0;
      event_dropped <= 1'b0;
    end else begin
      state <= state_next;
      ready <= ready_next;
      rejected <= rejected_next;
      fill_done <= finish;
      event_rejected <= finish && rejected_next;
      event_dropped <= state == HEAD && beat_valid && !marker_good;
      if (state == HEAD && beat_valid) begin
        marker_seen <= marker_good;
      end
      if (take_header) begin
        layer <= 4'd0;
      end else if (state == BUILD && build_done) begin
        layer <= layer + 4'd1;
      end
      if (finish) begin
        hold_count <= 2'd2;
      end else if (hold_count != 2'd0) begin
        hold_count <= hold_count - 2'd1;
      end
    end
  end

  // Header fields stay for fill_info until the next header.
  always_ff @(posedge clk) begin
    if (take_header) begin
      tag <= header_tag;
      layers <= header_layers;
      layout <= header_layout;
      beams <= header_beams;
      buffer <= fill_buf;
    end
  end

  assign busy = state != HEAD || beat_valid;

  // CLOCK GATE
  logic clk_gated;
  logic pipe_busy;

  bfwc_icg u_icg (
    .clk        (clk),
    .enable     (beat_valid || state == BUILD || pipe_busy || !rst_n),
    .scan_en    (scan_en),
    .gated_clk  (clk_gated)
  );

  // SNAPSHOT AND BEAMS
  logic [7:0][14:0] variance_snap;
  logic [14:0]      delta_snap;
  logic [3:0][21:0] beam_field;  // beam[31:10] of beams 0 to 3

  always_ff @(posedge clk_gated) begin
    if (take_header) begin
      variance_snap <= variance;
      delta_snap <= delta;
    end
    if (take_beams && state == BEAT0) begin
      beam_field[0] <= beat[31:10];
      beam_field[1] <= beat[63:42];
    end
    if (take_beams && state == BEAT1) begin
      beam_field[2] <= beat[31:10];
      beam_field[3] <= beat[63:42];
    end
  end

  logic [1:0][6:0] term_exp;

  assign fill_info = {rejected, tag, layers, layout, beams, delta_snap, term_exp[0], term_exp[1]};

  // ISSUE
  // One product a cycle: port outer, beam inner; descriptor (p, b) rides on (16 p + b, beam 0).
  logic       issue_active;
  logic [4:0] issue_port;
  logic [1:0] issue_beam;
  logic       issue_last_beam;
  logic       issue_descriptor;

  assign issue_last_beam = {1'b0, issue_beam} == beams - 3'd1;
  assign issue_descriptor = issue_beam == 2'd0 && {1'b0, issue_port[3:0]} < {2'b0, beams};

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_port <= 5'd0;
      issue_beam <= 2'd0;
    end else if (take_beams && state_next == BUILD) begin
      issue_active <= 1'b1;
      issue_port <= 5'd0;
      issue_beam <= 2'd0;
    end else if (issue_active) begin
      if (issue_last_beam) begin
        issue_beam <= 2'd0;
        issue_port <= issue_port + 5'd1;
        if (issue_port == 5'd31) begin
          issue_active <= 1'b0;
        end
      end else begin
        issue_beam <= issue_beam + 2'd1;
      end
    end
  end

  // STAGE A: beam fields and port coordinates
  // n1 and n2 leave this stage pre-scaled by 16 / N1 and 16 / N2.
  logic        a_valid;
  logic        a_first;
  logic        a_last;
  logic        a_descriptor;
  logic [4:0]  a_port;
  logic [5:0]  a_m1;
  logic [3:0]  a_m2;
  logic [3:0]  a_n1;
  logic [3:0]  a_n2;
  logic [2:0]  a_phase;
  logic [2:0]  a_amplitude;
  logic [21:0] issue_field;
  logic [3:0]  issue_index;

  assign issue_field = beam_field[issue_beam];
  assign issue_index = issue_port[3:0];

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= issue_active;
    end
    a_first <= issue_beam == 2'd0;
    a_last <= issue_last_beam;
    a_descriptor <= issue_active && issue_descriptor;
    a_port <= issue_port;
    a_m1 <= issue_field[21:16];
    a_m2 <= issue_field[15:12];
    a_amplitude <= issue_port[4] ? issue_field[5:3] : issue_field[11:9];
    a_phase <= issue_port[4] ? issue_field[2:0] : issue_field[8:6];
    case (layout)
      2'd0: begin
        a_n1 <= {issue_index[3:1], 1'b0};
        a_n2 <= {issue_index[0], 3'b0};
      end
      2'd1: begin
        a_n1 <= {issue_index[3:2], 2'b0};
        a_n2 <= {issue_index[1:0], 2'b0};
      end
      default: begin
        a_n1 <= issue_index;
        a_n2 <= 4'd0;
      end
    endcase
  end

  // STAGE B: phase index psi
  logic       b_valid;
  logic       b_first;
  logic       b_last;
  logic       b_descriptor;
  logic [4:0] b_port;
  logic [5:0] b_psi;
  logic [2:0] b_amplitude;
  logic [5:0] a_term1;
  logic [5:0] a_term2;

  assign a_term1 = 6'(a_m1 * {2'b0, a_n1});
  assign a_term2 = 6'({2'b0, a_m2} * {2'b0, a_n2});

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
    b_first <= a_first;
    b_last <= a_last;
    b_descriptor <= a_valid && a_descriptor;
    b_port <= a_port;
    b_psi <= a_term1 + a_term2 + {a_phase, 3'b0};
    b_amplitude <= a_amplitude;
  end

  // STAGE C: twiddle and amplitude
  logic              c_valid;
  logic              c_first;
  logic              c_last;
  logic              c_descriptor;
  logic [4:0]        c_port;
  logic signed [15:0] c_twiddle_re;
  logic signed [15:0] c_twiddle_im;
  logic [2:0]        c_amplitude;
  logic [31:0]       b_twiddle;

  assign b_twiddle = twiddle(b_psi);

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
    c_first <= b_first;
    c_last <= b_last;
    c_descriptor <= b_valid && b_descriptor;
    c_port <= b_port;
    c_twiddle_re <= b_twiddle[15:0];
    c_twiddle_im <= b_twiddle[31:16];
    c_amplitude <= b_amplitude;
  end

  // STAGE D: partial products
  logic               d_valid;
  logic               d_first;
  logic               d_last;
  logic               d_descriptor;
  logic [4:0]         d_port;
  logic signed [23:0] d_upper_re;
  logic signed [23:0] d_upper_im;
  logic signed [24:0] d_lower_re;
  logic signed [24:0] d_lower_im;

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
    d_first <= c_first;
    d_last <= c_last;
    d_descriptor <= c_valid && c_descriptor;
    d_port <= c_port;
    d_upper_re <= times_upper(c_twiddle_re, c_amplitude);
    d_upper_im <= times_upper(c_twiddle_im, c_amplitude);
    d_lower_re <= times_lower(c_twiddle_re, c_amplitude);
    d_lower_im <= times_lower(c_twiddle_im, c_amplitude);
  end

  // STAGE E: beam sum
  logic               e_valid;
  logic               e_last;
  logic               e_descriptor;
  logic [4:0]         e_port;
  logic signed [33:0] e_sum_re;
  logic signed [33:0] e_sum_im;
  logic signed [33:0] d_product_re;
  logic signed [33:0] d_product_im;

  assign d_product_re = (34'(d_upper_re) <<< 8) + 34'(d_lower_re);
  assign d_product_im = (34'(d_upper_im) <<< 8) + 34'(d_lower_im);

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= d_valid;
    end
    e_last <= d_last;
    e_descriptor <= d_valid && d_descriptor;
    e_port <= d_port;
    if (d_valid) begin
      e_sum_re <= (d_first ? 34'sd0 : e_sum_re) + d_product_re;
      e_sum_im <= (d_first ? 34'sd0 : e_sum_im) + d_product_im;
    end
  end

  // STAGE F: rounding to H in Q1.15 with exponent 2
  logic              f_write;
  logic              f_descriptor;
  logic [4:0]        f_port;
  logic [15:0]       f_channel_re;
  logic [15:0]       f_channel_im;

  function automatic logic [15:0] round_channel(input logic signed [33:0] sum);
    logic signed [34:0] shifted;
    shifted = (35'(sum) + 35'sd65536) >>> 17;
    if (shifted > 35'sd32767) begin
      round_channel = 16'h7FFF;
    end else if (shifted < -35'sd32768) begin
      round_channel = 16'h8000;
    end else begin
      round_channel = shifted[15:0];
    end
  endfunction

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      f_write <= 1'b0;
      f_descriptor <= 1'b0;
    end else begin
      f_write <= e_valid && e_last;
      f_descriptor <= e_valid && e_descriptor;
    end
    f_port <= e_port;
    f_channel_re <= round_channel(e_sum_re);
    f_channel_im <= round_channel(e_sum_im);
  end

  // STAGE G: bank write
  // Descriptor word {7'b0, m2, m1, var}; q = 64 p + 4 l + b goes to bank b at 144 + 16 p + l.
  logic [1:0]  f_descriptor_beam;
  logic        f_descriptor_pol;
  logic [21:0] f_descriptor_field;
  logic [2:0]  f_descriptor_amplitude;
  logic [31:0] f_descriptor_word;

  assign f_descriptor_beam = f_port[1:0];
  assign f_descriptor_pol = f_port[4];
  assign f_descriptor_field = beam_field[f_descriptor_beam];
  assign f_descriptor_amplitude = f_descriptor_pol ? f_descriptor_field[5:3] : f_descriptor_field[11:9];
  assign f_descriptor_word = {7'b0, f_descriptor_field[15:12], f_descriptor_field[21:16], variance_snap[f_descriptor_amplitude]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csi_wr_en <= 1'b0;
    end else begin
      csi_wr_en <= f_write || f_descriptor;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (f_write) begin
      csi_wr_bank <= {2'b10, buffer, f_port[0]};
      csi_wr_addr <= {layer, f_port[4:1]};
      csi_wr_data <= {f_channel_im, f_channel_re};
    end else if (f_descriptor) begin
      csi_wr_bank <= {1'b0, buffer, f_descriptor_beam};
      csi_wr_addr <= 8'd144 + {3'b0, f_descriptor_pol, layer};
      csi_wr_data <= f_descriptor_word;
    end
  end

  // DIFFERENCE TERM EXPONENTS
  // eT_p = bitlen(S_p) - 15 over the variances of the descriptors of polarization p.
  logic [1:0][21:0] variance_sum;

  function automatic logic [6:0] term_exponent(input logic [21:0] sum);
    term_exponent = -7'sd15;
    for (int n = 0; n < 22; n++) begin
      if (sum[n]) begin
        term_exponent = 7'(n - 14);
      end
    end
  endfunction

  always_ff @(posedge clk_gated) begin
    if (take_header) begin
      variance_sum <= '0;
    end else if (f_descriptor) begin
      variance_sum[f_descriptor_pol] <= variance_sum[f_descriptor_pol] + 22'(variance_snap[f_descriptor_amplitude]);
    end
    term_exp[0] <= term_exponent(variance_sum[0]);
    term_exp[1] <= term_exponent(variance_sum[1]);
  end

  // BUILD COMPLETION
  assign pipe_busy = issue_active || a_valid || b_valid || c_valid || d_valid || e_valid
                     || f_write || f_descriptor;
  assign build_done = state == BUILD && !pipe_busy && !csi_wr_en;

endmodule
