// Complex multiply-accumulate lane with its own operand register file.
module bfwc_lane
  import bfwc_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        op_valid,
  input  logic        op_first,
  input  logic        op_last,
  input  logic        op_single,
  input  logic        op_sub,
  input  logic        op_conj_a,
  input  logic        op_conj_b,
  input  logic [2:0]  op_sel_a,
  input  logic [2:0]  op_sel_b,
  input  logic [6:0]  op_shift,
  input  logic        op_add_er,
  input  logic [5:0]  op_phase_1,
  input  logic [5:0]  op_phase_2,
  input  logic [4:0]  op_rf_raddr,
  input  logic [4:0]  op_rf_waddr,
  input  logic        op_flip,
  input  logic [4:0]  op_rf_load_addr,
  input  logic        op_load_flip,
  input  logic        op_rf_load,
  input  logic        op_rf_load_bc,
  input  logic        op_rf_result,
  input  logic        op_power,
  input  logic [14:0] loading,
  input  logic        pivot_valid,
  input  logic [15:0] pivot_r,
  input  logic [6:0]  pivot_er,
  input  logic [31:0] private_data,
  input  logic [31:0] broadcast_data,
  output logic [31:0] result,
  output logic [5:0]  result_bits,
  output logic [39:0] power_sum
);

  // FUNCTIONS
  function automatic logic [31:0] twiddle(input logic [5:0] k);
    case (k)
      6'd0: twiddle = 32'h00007fff;
      6'd1: twiddle = 32'h0c8c7f61;
      6'd2: twiddle = 32'h18f97d89;
      6'd3: twiddle = 32'h25287a7c;
      6'd4: twiddle = 32'h30fb7641;
      6'd5: twiddle = 32'h3c5670e2;
      6'd6: twiddle = 32'h471c6a6d;
      6'd7: twiddle = 32'h513362f1;
      6'd8: twiddle = 32'h5a825a82;
      6'd9: twiddle = 32'h62f15133;
      6'd10: twiddle = 32'h6a6d471c;
      6'd11: twiddle = 32'h70e23c56;
      6'd12: twiddle = 32'h764130fb;
      6'd13: twiddle = 32'h7a7c2528;
      6'd14: twiddle = 32'h7d8918f9;
      6'd15: twiddle = 32'h7f610c8c;
      6'd16: twiddle = 32'h7fff0000;
      6'd17: twiddle = 32'h7f61f374;
      6'd18: twiddle = 32'h7d89e707;
      6'd19: twiddle = 32'h7a7cdad8;
      6'd20: twiddle = 32'h7641cf05;
      6'd21: twiddle = 32'h70e2c3aa;
      6'd22: twiddle = 32'h6a6db8e4;
      6'd23: twiddle = 32'h62f1aecd;
      6'd24: twiddle = 32'h5a82a57e;
      6'd25: twiddle = 32'h51339d0f;
      6'd26: twiddle = 32'h471c9593;
      6'd27: twiddle = 32'h3c568f1e;
      6'd28: twiddle = 32'h30fb89bf;
      6'd29: twiddle = 32'h25288584;
      6'd30: twiddle = 32'h18f98277;
      6'd31: twiddle = 32'h0c8c809f;
      6'd32: twiddle = 32'h00008001;
      6'd33: twiddle = 32'hf374809f;
      6'd34: twiddle = 32'he7078277;
      6'd35: twiddle = 32'hdad88584;
      6'd36: twiddle = 32'hcf0589bf;
      6'd37: twiddle = 32'hc3aa8f1e;
      6'd38: twiddle = 32'hb8e49593;
      6'd39: twiddle = 32'haecd9d0f;
      6'd40: twiddle = 32'ha57ea57e;
      6'd41: twiddle = 32'h9d0faecd;
      6'd42: twiddle = 32'h9593b8e4;
      6'd43: twiddle = 32'h8f1ec3aa;
      6'd44: twiddle = 32'h89bfcf05;
      6'd45: twiddle = 32'h8584dad8;
      6'd46: twiddle = 32'h8277e707;
      6'd47: twiddle = 32'h809ff374;
      6'd48: twiddle = 32'h80010000;
      6'd49: twiddle = 32'h809f0c8c;
      6'd50: twiddle = 32'h827718f9;
      6'd51: twiddle = 32'h85842528;
      6'd52: twiddle = 32'h89bf30fb;
      6'd53: twiddle = 32'h8f1e3c56;
      6'd54: twiddle = 32'h9593471c;
      6'd55: twiddle = 32'h9d0f5133;
      6'd56: twiddle = 32'ha57e5a82;
      6'd57: twiddle = 32'haecd62f1;
      6'd58: twiddle = 32'hb8e46a6d;
      6'd59: twiddle = 32'hc3aa70e2;
      6'd60: twiddle = 32'hcf057641;
      6'd61: twiddle = 32'hdad87a7c;
      6'd62: twiddle = 32'he7077d89;
      6'd63: twiddle = 32'hf3747f61;
      default: twiddle = 32'h0;
    endcase
  endfunction

  function automatic logic signed [39:0] align(input logic signed [32:0] p, input logic signed [6:0] s);
    logic signed [72:0] wide;
    logic [5:0] amount;
    logic [33:0] upper;
    wide = 73'(p);
    if (!s[6]) begin
      amount = (s > 7'sd40) ? 6'd40 : 6'(s);
      wide = wide <<< amount;
      upper = wide[72:39];
      if ((upper == '0) || (upper == '1)) begin
        align = wide[39:0];
      end else if (p[32]) begin
        align = {1'b1, 39'b0};
      end else begin
        align = {1'b0, {39{1'b1}}};
      end
    end else begin
      amount = (s < -7'sd33) ? 6'd33 : 6'(-s);
      wide = wide >>> amount;
      align = wide[39:0];
    end
  endfunction

  function automatic logic signed [39:0] saturate(input logic signed [41:0] x);
    if (x > 42'sh007fffffffff) begin
      saturate = {1'b0, {39{1'b1}}};
    end else if (x < -42'sh008000000000) begin
      saturate = {1'b1, 39'b0};
    end else begin
      saturate = x[39:0];
    end
  endfunction

  function automatic logic [15:0] round16(input logic signed [39:0] x);
    logic signed [40:0] biased;
    logic signed [25:0] shifted;
    biased = 41'(x) + 41'sd16384;
    shifted = 26'(biased >>> 15);
    if (shifted > 26'sd32767) begin
      round16 = 16'h7fff;
    end else if (shifted < -26'sd32768) begin
      round16 = 16'h8000;
    end else begin
      round16 = shifted[15:0];
    end
  endfunction

  function automatic logic [5:0] bit_length(input logic signed [39:0] x);
    bit_length = '0;
    if (!x[39]) begin
      for (int n = 0; n < 39; n++) begin
        if (x[n]) begin
          bit_length = 6'(n + 1);
        end
      end
    end
  endfunction

  // CLOCK GATES
  logic lane_clk;
  logic rf_clk;
  logic lane_enable;
  logic rf_enable;
  logic [8:1] stage_busy;

  assign lane_enable = op_valid | op_rf_load | pivot_valid | (|stage_busy) | !rst_n;

  bfwc_icg u_icg_lane (
    .clk       (clk),
    .enable    (lane_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  bfwc_icg u_icg_rf (
    .clk       (clk),
    .enable    (rf_enable),
    .scan_en   (scan_en),
    .gated_clk (rf_clk)
  );

  // ISSUE TO OPERAND STAGE
  logic [3:1] s_valid;
  logic [3:1] s_load;
  logic [3:1] s_first;
  logic [3:1] s_last;
  logic [3:1] s_single;
  logic [3:1] s_sub;
  logic [3:1] s_conj_a;
  logic [3:1] s_conj_b;
  logic [3:1][2:0] s_sel_a;
  logic [3:1][2:0] s_sel_b;
  logic [3:1][6:0] s_shift;
  logic [3:1] s_add_er;
  logic [3:1][5:0] s_phase_1;
  logic [3:1][5:0] s_phase_2;
  logic [3:1][4:0] s_rf_raddr;
  logic [3:1][4:0] s_rf_waddr;
  logic [3:1] s_flip;
  logic [3:1][4:0] s_load_addr;
  logic [3:1] s_load_flip;
  logic [3:1] s_load_bc;
  logic [3:1] s_rf_result;
  logic [3:1] s_power;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      s_valid <= '0;
      s_load <= '0;
    end else begin
      s_valid <= {s_valid[2:1], op_valid};
      s_load <= {s_load[2:1], op_rf_load};
    end
  end

  always_ff @(posedge lane_clk) begin
    s_first <= {s_first[2:1], op_first};
    s_last <= {s_last[2:1], op_last};
    s_single <= {s_single[2:1], op_single};
    s_sub <= {s_sub[2:1], op_sub};
    s_conj_a <= {s_conj_a[2:1], op_conj_a};
    s_conj_b <= {s_conj_b[2:1], op_conj_b};
    s_sel_a <= {s_sel_a[2:1], op_sel_a};
    s_sel_b <= {s_sel_b[2:1], op_sel_b};
    s_shift <= {s_shift[2:1], op_shift};
    s_add_er <= {s_add_er[2:1], op_add_er};
    s_phase_1 <= {s_phase_1[2:1], op_phase_1};
    s_phase_2 <= {s_phase_2[2:1], op_phase_2};
    s_rf_raddr <= {s_rf_raddr[2:1], op_rf_raddr};
    s_rf_waddr <= {s_rf_waddr[2:1], op_rf_waddr};
    s_flip <= {s_flip[2:1], op_flip};
    s_load_addr <= {s_load_addr[2:1], op_rf_load_addr};
    s_load_flip <= {s_load_flip[2:1], op_load_flip};
    s_load_bc <= {s_load_bc[2:1], op_rf_load_bc};
    s_rf_result <= {s_rf_result[2:1], op_rf_result};
    s_power <= {s_power[2:1], op_power};
  end

  // INPUT REGISTERS
  logic [31:0] private_word;
  logic [31:0] broadcast_word;
  logic [15:0] pivot_word;
  logic signed [6:0] pivot_exponent;

  always_ff @(posedge lane_clk) begin
    private_word <= private_data;
    broadcast_word <= broadcast_data;
  end

  always_ff @(posedge lane_clk) begin
    if (pivot_valid) begin
      pivot_word <= pivot_r;
      pivot_exponent <= pivot_er;
    end
  end

  // REGISTER FILE
  logic [31:0] regfile [RF_DEPTH];
  logic [4:0] flip_mask;
  logic [4:0] load_flip_mask;
  logic [4:0] read_index;
  logic [31:0] rf_word;
  logic rf_load_write;
  logic [4:0] rf_load_index;
  logic [31:0] rf_load_word;
  logic rf_result_write;
  logic [4:0] rf_result_index;
  logic [31:0] rounded_word;

  assign flip_mask = {4'b0, s_flip[3] & INDEX[0]};
  assign read_index = s_rf_raddr[3] ^ flip_mask;
  // A result written in this cycle is forwarded, which saves a cycle on every dependent step.
  assign rf_word = (rf_result_write && (rf_result_index == read_index)) ? rounded_word : regfile[read_index];
  assign rf_load_write = s_load[3];
  assign load_flip_mask = {4'b0, s_load_flip[3] & INDEX[0]};
  assign rf_load_index = s_load_addr[3] ^ load_flip_mask;
  assign rf_load_word = s_load_bc[3] ? broadcast_word : private_word;
  assign rf_enable = rf_load_write | rf_result_write | !rst_n;

  always_ff @(posedge rf_clk) begin
    for (int n = 0; n < RF_DEPTH; n++) begin
      if (rf_load_write && (rf_load_index == 5'(n))) begin
        regfile[n] <= rf_load_word;
      end else if (rf_result_write && (rf_result_index == 5'(n))) begin
        regfile[n] <= rounded_word;
      end
    end
  end

  // OPERAND SELECT
  logic [5:0] phase;
  logic [31:0] twiddle_word;
  logic [31:0] variance_word;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic signed [7:0] shift_sum;
  logic signed [6:0] shift_final;

  assign phase = (broadcast_word[20:15] * s_phase_1[3]) + ({2'b0, broadcast_word[24:21]} * s_phase_2[3]);
  assign variance_word = {17'b0, broadcast_word[14:0]};
  assign twiddle_word = twiddle(phase);

  always_comb begin
    case (s_sel_a[3])
      SRC_PRIVATE: operand_a = private_word;
      SRC_BROADCAST: operand_a = broadcast_word;
      SRC_REGFILE: operand_a = rf_word;
      SRC_LOADING: operand_a = {17'b0, loading};
      SRC_PIVOT: operand_a = {16'b0, pivot_word};
      SRC_TWIDDLE: operand_a = twiddle_word;
      SRC_ONE: operand_a = 32'h0000_4000;
      default: operand_a = variance_word;
    endcase
  end

  always_comb begin
    case (s_sel_b[3])
      SRC_PRIVATE: operand_b = private_word;
      SRC_BROADCAST: operand_b = broadcast_word;
      SRC_REGFILE: operand_b = rf_word;
      SRC_LOADING: operand_b = {17'b0, loading};
      SRC_PIVOT: operand_b = {16'b0, pivot_word};
      SRC_TWIDDLE: operand_b = twiddle_word;
      SRC_ONE: operand_b = 32'h0000_4000;
      default: operand_b = variance_word;
    endcase
  end

  assign shift_sum = 8'(signed'(s_shift[3])) + (s_add_er[3] ? 8'(pivot_exponent) : 8'sd0);
  assign shift_final = (shift_sum > 8'sd63) ? 7'sd63 : ((shift_sum < -8'sd64) ? -7'sd64 : 7'(shift_sum));

  // MULTIPLY AND ACCUMULATE PIPELINE
  logic [8:4] m_valid;
  logic [8:4] m_first;
  logic [8:4] m_last;
  logic [8:4] m_single;
  logic [8:4] m_sub;
  logic [8:4] m_conj_a;
  logic [8:4] m_conj_b;
  logic [8:4][6:0] m_shift;
  logic [8:4] m_rf_result;
  logic [8:4][4:0] m_rf_waddr;
  logic [7:4] m_power;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      m_valid <= '0;
    end else begin
      m_valid <= {m_valid[7:4], s_valid[3]};
    end
  end

  always_ff @(posedge lane_clk) begin
    m_first <= {m_first[7:4], s_first[3]};
    m_last <= {m_last[7:4], s_last[3]};
    m_single <= {m_single[7:4], s_single[3]};
    m_sub <= {m_sub[7:4], s_sub[3]};
    m_conj_a <= {m_conj_a[7:4], s_conj_a[3]};
    m_conj_b <= {m_conj_b[7:4], s_conj_b[3]};
    m_shift <= {m_shift[7:4], shift_final};
    m_rf_result <= {m_rf_result[7:4], s_rf_result[3]};
    m_rf_waddr <= {m_rf_waddr[7:4], s_rf_waddr[3]};
    m_power <= {m_power[6:4], s_power[3]};
  end

  assign stage_busy = {m_valid, s_valid | s_load};

  // Operand registers
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  always_ff @(posedge lane_clk) begin
    a_re <= operand_a[15:0];
    a_im <= operand_a[31:16];
    b_re <= operand_b[15:0];
    b_im <= operand_b[31:16];
  end

  // Partial products
  logic signed [31:0] prod_rr;
  logic signed [31:0] prod_ii;
  logic signed [31:0] prod_ri;
  logic signed [31:0] prod_ir;

  always_ff @(posedge lane_clk) begin
    prod_rr <= a_re * b_re;
    prod_ii <= a_im * b_im;
    prod_ri <= a_re * b_im;
    prod_ir <= a_im * b_re;
  end

  // Product sums, conjugation folded into the signs
  logic signed [32:0] term_ii;
  logic signed [32:0] term_ri;
  logic signed [32:0] term_ir;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  assign term_ii = (m_conj_a[5] ^ m_conj_b[5]) ? -33'(prod_ii) : 33'(prod_ii);
  assign term_ri = m_conj_b[5] ? -33'(prod_ri) : 33'(prod_ri);
  assign term_ir = m_conj_a[5] ? -33'(prod_ir) : 33'(prod_ir);

  always_ff @(posedge lane_clk) begin
    product_re <= 33'(prod_rr) - term_ii;
    product_im <= term_ri + term_ir;
  end

  // Alignment to the destination frame
  logic signed [40:0] aligned_re;
  logic signed [40:0] aligned_im;
  logic signed [39:0] shifted_re;
  logic signed [39:0] shifted_im;

  assign shifted_re = align(product_re, m_shift[6]);
  assign shifted_im = align(product_im, m_shift[6]);

  always_ff @(posedge lane_clk) begin
    aligned_re <= m_sub[6] ? -41'(shifted_re) : 41'(shifted_re);
    aligned_im <= m_sub[6] ? -41'(shifted_im) : 41'(shifted_im);
  end

  // Accumulator, the one-cycle loop
  logic signed [39:0] acc_re_q;
  logic signed [39:0] acc_im_q;
  logic signed [39:0] base_re;
  logic signed [39:0] base_im;
  logic signed [39:0] next_re;
  logic signed [39:0] next_im;
  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;

  assign base_re = (m_first[7] | m_single[7]) ? 40'sd0 : acc_re_q;
  assign base_im = (m_first[7] | m_single[7]) ? 40'sd0 : acc_im_q;
  assign next_re = saturate(42'(base_re) + 42'(aligned_re));
  assign next_im = saturate(42'(base_im) + 42'(aligned_im));

  always_ff @(posedge lane_clk) begin
    if (m_valid[7] && !m_single[7] && !m_power[7]) begin
      acc_re_q <= next_re;
      acc_im_q <= next_im;
    end
  end

  // Output power, its own accumulator so that it runs between the solve steps
  logic [39:0] power_q;

  always_ff @(posedge lane_clk) begin
    if (m_valid[7] && m_power[7]) begin
      power_q <= (m_first[7] ? 40'd0 : power_q) + aligned_re[39:0];
    end
  end

  always_ff @(posedge lane_clk) begin
    if (m_valid[7]) begin
      sum_re <= next_re;
      sum_im <= next_im;
    end
  end

  // Rounding and write-back
  logic result_write;

  assign result_write = m_valid[8] & (m_last[8] | m_single[8]);
  assign rounded_word = {round16(sum_im), round16(sum_re)};
  assign rf_result_write = result_write & m_rf_result[8];
  assign rf_result_index = m_rf_waddr[8];

  always_ff @(posedge lane_clk) begin
    if (result_write) begin
      result <= rounded_word;
      result_bits <= bit_length(sum_re);
    end
  end

  assign power_sum = power_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rf_load_write && rf_result_write));
    end
  end

endmodule
