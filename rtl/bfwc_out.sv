// Output unit that scales the weights, packs four a beat and streams them out.
module bfwc_out
  import bfwc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,        // synchronized
  input  logic                      rst_n_async,  // raw pin
  input  logic                      scan_en,

  // PRECODER START
  input  logic                      out_start,
  input  logic                      out_buf,
  input  logic [4:0]                out_layers,
  input  logic [TAG_W-1:0]          out_tag,
  input  logic                      out_discard,
  input  logic signed [EXP_W-1:0]   out_weight_exp,  // eW
  input  logic [15:0]               out_scale,       // g_m
  input  logic signed [EXP_W-1:0]   out_scale_exp,   // e_g
  output logic                      out_busy,
  output logic                      out_done,
  output logic                      event_precoder_sent,

  // CHANNEL BANK READS
  output logic [1:0]                out_rd_en,
  output logic                      out_rd_buf,
  output logic [1:0][7:0]           out_rd_addr,
  input  logic [1:0][31:0]          out_rd_data,
  input  logic [1:0]                out_rd_valid,

  // WEIGHT STREAM
  output logic                      wgt_valid,
  input  logic                      wgt_ready,
  output logic                      wgt_last,
  output logic [127:0]              wgt_data,
  output logic [15:0]               wgt_tag
);

  localparam int CAPACITY = 2;  // head and next register

  // CLOCK GATE
  logic clk_gated;

  bfwc_icg u_icg (
    .clk        (clk),
    .enable     (out_busy || out_start || !rst_n),
    .scan_en    (scan_en),
    .gated_clk  (clk_gated)
  );

  // START
  // The scale is applied as clamp16((p + 2^(k-1)) >>> k) with k = 15 - eW - e_g, which equals
  // rnd16 of the 40-bit aligned product because the final clamp covers its saturation.
  // Left shifts stop at 17 and right shifts at 32, beyond which the result no longer changes.
  logic              discard;
  logic              buffer;
  logic [4:0]        layers;
  logic [15:0]       scale;
  logic [7:0]        total;
  logic [5:0]        shift;        // right shift of the product moved up by 17 bits
  logic [33:0]       round_constant;
  logic signed [8:0] start_exponent;
  logic signed [8:0] start_right;

  assign start_exponent = 9'(out_weight_exp) + 9'(out_scale_exp);
  assign start_right = 9'sd15 - start_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wgt_tag <= 16'h0;
    end else if (out_start) begin
      wgt_tag <= {out_discard, out_tag};
    end
  end

  always_ff @(posedge clk_gated) begin
    if (out_start) begin
      discard <= out_discard;
      buffer <= out_buf;
      layers <= out_layers;
      scale <= out_scale;
      total <= out_discard ? 8'd8 : {out_layers, 3'b0};
      if (start_right <= -9'sd17) begin
        shift <= 6'd0;
        round_constant <= 34'h0;
      end else if (start_right <= 9'sd0) begin
        shift <= 6'(9'sd17 + start_right);
        round_constant <= 34'h0;
      end else if (start_right >= 9'sd32) begin
        shift <= 6'd49;
        round_constant <= 34'h0_8000_0000;
      end else begin
        shift <= 6'(9'sd17 + start_right);
        round_constant <= 34'h1 << (start_right - 9'sd1);
      end
    end
  end

  // ISSUE
  // Beat 8 l + q holds ports 4q..4q+3 of layer l. Port 4q + m is read in its own cycle from
  // bank parity m[0] at 16 l + 2 q + m[1], so one scale pipeline serves both banks.
  logic       issue_active;
  logic [3:0] issue_layer;
  logic [2:0] issue_quad;
  logic [1:0] issue_port;
  logic [2:0] reserved;
  logic       issue_read;
  logic       issue_beat;
  logic       issue_final;
  logic       pop;

  assign issue_read = issue_active && (issue_port != 2'd0 || reserved != 3'(CAPACITY));
  assign issue_beat = issue_read && (discard || issue_port == 2'd0);
  assign issue_final = issue_quad == 3'd7 && (discard || ({1'b0, issue_layer} == layers - 5'd1));

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_layer <= 4'd0;
      issue_quad <= 3'd0;
      issue_port <= 2'd0;
    end else if (out_start) begin
      issue_active <= out_discard || out_layers != 5'd0;
      issue_layer <= 4'd0;
      issue_quad <= 3'd0;
      issue_port <= 2'd0;
    end else if (issue_read) begin
      if (discard || issue_port == 2'd3) begin
        issue_port <= 2'd0;
        issue_quad <= issue_quad + 3'd1;
        if (issue_quad == 3'd7) begin
          issue_layer <= issue_layer + 4'd1;
        end
        if (issue_final) begin
          issue_active <= 1'b0;
        end
      end else begin
        issue_port <= issue_port + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_rd_en <= 2'b00;
    end else begin
      out_rd_en[0] <= issue_read && !discard && !issue_port[0];
      out_rd_en[1] <= issue_read && !discard && issue_port[0];
    end
  end

  always_ff @(posedge clk_gated) begin
    out_rd_buf <= buffer;
    out_rd_addr[0] <= {issue_layer, issue_quad, issue_port[1]};
    out_rd_addr[1] <= {issue_layer, issue_quad, issue_port[1]};
  end

  // Every beat takes its place at issue, so a stalled stream never overflows the store.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + 3'(issue_beat) - 3'(pop);
    end
  end

  // SCALE PIPELINE
  // One complex word a cycle, real part in lane 0 and imaginary part in lane 1. Read data is
  // registered here first because the crossbar's read registers sit beside the far banks.
  logic                    arrival;
  logic [31:0]             arrival_word;
  logic                    m1_valid;
  logic [1:0][23:0]        m1_upper;
  logic [1:0][23:0]        m1_lower;
  logic                    m2_valid;
  logic [1:0][33:0]        m2_product;
  logic                    m3_valid;
  logic [1:0][15:0]        m3_weight;

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      arrival <= 1'b0;
    end else begin
      arrival <= out_rd_valid[0] || out_rd_valid[1];
    end
    arrival_word <= out_rd_valid[1] ? out_rd_data[1] : out_rd_data[0];
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
    end else begin
      m1_valid <= arrival;
      m2_valid <= m1_valid;
      m3_valid <= m2_valid;
    end
  end

  for (genvar n = 0; n < 2; n++) begin : g_scale
    logic signed [15:0] part;
    logic signed [50:0] moved;   // product moved up by 17 bits before the right shift
    logic signed [50:0] shifted;

    assign part = arrival_word[16 * n +: 16];
    assign moved = 51'(signed'(m2_product[n])) <<< 17;
    assign shifted = moved >>> shift;

    always_ff @(posedge clk_gated) begin
      m1_upper[n] <= 24'(part * signed'({1'b0, scale[15:8]}));
      m1_lower[n] <= 24'(part * signed'({1'b0, scale[7:0]}));
      m2_product[n] <= 34'((34'(signed'(m1_upper[n])) <<< 8) + 34'(signed'(m1_lower[n])))
                       + round_constant;
      if (shifted > 51'sd32767) begin
        m3_weight[n] <= 16'h7FFF;
      end else if (shifted < -51'sd32768) begin
        m3_weight[n] <= 16'h8000;
      end else begin
        m3_weight[n] <= shifted[15:0];
      end
    end
  end

  // ASSEMBLY
  // Words arrive in port order, so the fourth one completes the beat.
  logic [95:0]  gathered;
  logic [1:0]   gathered_count;
  logic         push;
  logic         push_last;
  logic [127:0] push_data;
  logic [7:0]   assembled;
  logic         zero_push;

  assign zero_push = issue_beat && discard;
  assign push = (m3_valid && gathered_count == 2'd3) || zero_push;
  assign push_data = zero_push ? 128'h0 : {m3_weight[1], m3_weight[0], gathered};
  assign push_last = assembled == total - 8'd1;

  always_ff @(posedge clk_gated) begin
    if (m3_valid) begin
      gathered <= {m3_weight[1], m3_weight[0], gathered[95:32]};
    end
    if (!rst_n || out_start) begin
      gathered_count <= 2'd0;
      assembled <= 8'd0;
    end else begin
      if (m3_valid) begin
        gathered_count <= gathered_count + 2'd1;
      end
      if (push) begin
        assembled <= assembled + 8'd1;
      end
    end
  end

  // BEAT STORE
  // A beat enters the next register and moves to the head register, which drives the port.
  // Only the move depends on wgt_ready, so the stream input sees a short path.
  logic         head_valid;
  logic         next_valid;
  logic         next_last;
  logic [127:0] next_data;
  logic         move;

  // The raw reset only gates the port; inside, the synchronized reset clears the head.
  assign wgt_valid = head_valid && rst_n_async;
  assign pop = head_valid && wgt_ready;
  assign move = next_valid && (!head_valid || pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      wgt_last <= 1'b0;
      wgt_data <= 128'h0;
    end else begin
      head_valid <= move || (head_valid && !pop);
      next_valid <= push || (next_valid && !move);
      if (move) begin
        wgt_last <= next_last;
        wgt_data <= next_data;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (push) begin
      next_last <= push_last;
      next_data <= push_data;
    end
  end

  // COMPLETION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_busy <= 1'b0;
      out_done <= 1'b0;
    end else begin
      out_done <= out_busy && !out_done && ((pop && wgt_last) || total == 8'd0);
      if (out_start) begin
        out_busy <= 1'b1;
      end else if (out_done) begin
        out_busy <= 1'b0;
      end
    end
  end

  assign event_precoder_sent = out_done;

endmodule
