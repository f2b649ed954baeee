// Top level of the MMSE precoder weight engine.
module bfwc
  import bfwc_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // CSI REPORTS
  input  logic         csi_valid,
  output logic         csi_ready,
  input  logic         csi_last,
  input  logic [63:0]  csi_data,

  // WEIGHTS
  output logic         wgt_valid,
  input  logic         wgt_ready,
  output logic         wgt_last,
  output logic [127:0] wgt_data,
  output logic [15:0]  wgt_tag,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,   // chains are stitched after placement
  output logic [15:0]  scan_out
);

  assign scan_out = 16'h0;

  // RESETS
  logic clk_rst_n;
  logic reg_clk_rst_n;

  bfwc_rst_sync u_rst_sync_clk (
    .clk        (clk),
    .rst_n_async(rst_n),
    .test_mode  (test_mode),
    .rst_n      (clk_rst_n)
  );

  bfwc_rst_sync u_rst_sync_reg (
    .clk        (reg_clk),
    .rst_n_async(reg_rst_n),
    .test_mode  (test_mode),
    .rst_n      (reg_clk_rst_n)
  );

  // REGISTER BRIDGE
  logic        bus_req;
  logic        bus_we;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;

  bfwc_reg_cdc u_reg_cdc (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_clk_rst_n),
    .reg_rst_n_async(reg_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .bus_req        (bus_req),
    .bus_we         (bus_we),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_ack        (bus_ack),
    .bus_rdata      (bus_rdata)
  );

  // REGISTER FILE
  logic             enable;
  logic [7:0][14:0] variance;
  logic [14:0]      delta;
  logic             floor_write;
  logic [7:0]       floor_data;
  logic [7:0]       floor_value;
  logic             event_rejected;
  logic             event_dropped;
  logic             event_discarded;
  logic             event_precoder_sent;
  logic             csi_busy;
  logic             seq_busy;
  logic             out_busy;

  bfwc_regs u_regs (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .bus_req            (bus_req),
    .bus_we             (bus_we),
    .bus_addr           (bus_addr),
    .bus_wdata          (bus_wdata),
    .bus_ack            (bus_ack),
    .bus_rdata          (bus_rdata),
    .enable             (enable),
    .variance           (variance),
    .delta              (delta),
    .floor_write        (floor_write),
    .floor_data         (floor_data),
    .floor_value        (floor_value),
    .event_rejected     (event_rejected),
    .event_dropped      (event_dropped),
    .event_discarded    (event_discarded),
    .event_floor        (1'b0),
    .event_precoder_sent(event_precoder_sent),
    .busy               (csi_busy || seq_busy || out_busy)
  );

  // CSI UNIT
  logic        csi_wr_en;
  logic [3:0]  csi_wr_bank;
  logic [7:0]  csi_wr_addr;
  logic [31:0] csi_wr_data;
  logic        fill_ready;
  logic        fill_buf;
  logic        fill_done;
  logic [54:0] fill_info;

  bfwc_csi u_csi (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .rst_n_async   (rst_n),
    .scan_en       (scan_en),
    .csi_valid     (csi_valid),
    .csi_ready     (csi_ready),
    .csi_last      (csi_last),
    .csi_data      (csi_data),
    .enable        (enable),
    .variance      (variance),
    .delta         (delta),
    .csi_wr_en     (csi_wr_en),
    .csi_wr_bank   (csi_wr_bank),
    .csi_wr_addr   (csi_wr_addr),
    .csi_wr_data   (csi_wr_data),
    .fill_ready    (fill_ready),
    .fill_buf      (fill_buf),
    .fill_done     (fill_done),
    .fill_info     (fill_info),
    .event_rejected(event_rejected),
    .event_dropped (event_dropped),
    .busy          (csi_busy)
  );

  // SEQUENCER
  logic                   out_start;
  logic                   out_buf;
  logic [4:0]             out_layers;
  logic [TAG_W-1:0]       out_tag;
  logic                   out_discard;
  logic [EXP_W-1:0]       out_weight_exp;
  logic [15:0]            out_scale;
  logic [EXP_W-1:0]       out_scale_exp;
  logic                   out_done;
  logic [1:0][2:0]        buffer_state;
  logic                   compute_buffer;
  logic [14:0]            loading;
  logic [2:0]             lane_sel_a;
  logic [2:0]             lane_sel_b;
  logic                   lane_conj_a;
  logic                   lane_conj_b;
  logic                   lane_sub;
  logic                   lane_single;
  logic                   lane_add_er;
  logic [4:0]             lane_rf_raddr;
  logic [4:0]             lane_rf_waddr;
  logic                   lane_flip;
  logic [4:0]             lane_rf_load_addr;
  logic                   lane_load_flip;
  logic                   lane_rf_load_bc;
  logic                   lane_rf_result;
  logic                   lane_power;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_first;
  logic [LANES-1:0]       lane_last;
  logic [LANES-1:0][6:0]  lane_shift;
  logic [LANES-1:0][5:0]  lane_phase_1;
  logic [LANES-1:0][5:0]  lane_phase_2;
  logic [LANES-1:0]       lane_rf_load;
  logic [LANES-1:0][5:0]  lane_bits;
  logic [LANES-1:0][39:0] lane_power_sum;
  logic [LANES-1:0][31:0] lane_result;
  logic                   broadcast_en;
  logic [2:0]             broadcast_bank;
  logic [7:0]             broadcast_addr;
  logic [31:0]            broadcast_data;
  logic [LANES-1:0]       private_en;
  logic [LANES-1:0][2:0]  private_bank;
  logic [LANES-1:0][7:0]  private_addr;
  logic [LANES-1:0][31:0] private_data;
  logic [LANES-1:0]       store_en;
  logic [LANES-1:0][5:0]  store_banks;
  logic [LANES-1:0][7:0]  store_addr;
  logic                   pivot_start;
  logic                   pivot_diagonal;
  logic                   pivot_use_lane;
  logic [6:0]             pivot_exponent;
  logic [15:0]            pivot_value;
  logic                   pivot_valid;
  logic [15:0]            pivot_r;
  logic [6:0]             pivot_er;
  logic                   pivot_discard;

  bfwc_seq u_seq (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .fill_ready     (fill_ready),
    .fill_buf       (fill_buf),
    .fill_done      (fill_done),
    .fill_info      (fill_info),
    .out_start      (out_start),
    .out_buf        (out_buf),
    .out_layers     (out_layers),
    .out_tag        (out_tag),
    .out_discard    (out_discard),
    .out_weight_exp (out_weight_exp),
    .out_gain       (out_scale),
    .out_gain_exp   (out_scale_exp),
    .out_busy       (out_busy),
    .out_done       (out_done),
    .buffer_state   (buffer_state),
    .compute_buffer (compute_buffer),
    .loading        (loading),
    .lane_sel_a     (lane_sel_a),
    .lane_sel_b     (lane_sel_b),
    .lane_conj_a    (lane_conj_a),
    .lane_conj_b    (lane_conj_b),
    .lane_sub       (lane_sub),
    .lane_single    (lane_single),
    .lane_add_er    (lane_add_er),
    .lane_rf_raddr  (lane_rf_raddr),
    .lane_rf_waddr  (lane_rf_waddr),
    .lane_flip      (lane_flip),
    .lane_rf_load_addr (lane_rf_load_addr),
    .lane_load_flip (lane_load_flip),
    .lane_rf_load_bc(lane_rf_load_bc),
    .lane_rf_result (lane_rf_result),
    .lane_power     (lane_power),
    .lane_valid     (lane_valid),
    .lane_first     (lane_first),
    .lane_last      (lane_last),
    .lane_shift     (lane_shift),
    .lane_phase_1   (lane_phase_1),
    .lane_phase_2   (lane_phase_2),
    .lane_rf_load   (lane_rf_load),
    .lane_bits      (lane_bits[1:0]),
    .lane_power_sum (lane_power_sum),
    .broadcast_en   (broadcast_en),
    .broadcast_bank (broadcast_bank),
    .broadcast_addr (broadcast_addr),
    .private_en     (private_en),
    .private_bank   (private_bank),
    .private_addr   (private_addr),
    .store_en       (store_en),
    .store_banks    (store_banks),
    .store_addr     (store_addr),
    .pivot_start    (pivot_start),
    .pivot_diagonal (pivot_diagonal),
    .pivot_use_lane (pivot_use_lane),
    .pivot_exponent (pivot_exponent),
    .pivot_value    (pivot_value),
    .pivot_valid    (pivot_valid),
    .pivot_r        (pivot_r),
    .pivot_er       (pivot_er),
    .pivot_discard  (pivot_discard),
    .discarded      (event_discarded),
    .busy           (seq_busy)
  );

  // LANES
  for (genvar k = 0; k < LANES; k++) begin : u_lane
    bfwc_lane #(
      .INDEX(k)
    ) u_unit (
      .clk           (clk),
      .rst_n         (clk_rst_n),
      .scan_en       (scan_en),
      .op_valid      (lane_valid[k]),
      .op_first      (lane_first[k]),
      .op_last       (lane_last[k]),
      .op_single     (lane_single),
      .op_sub        (lane_sub),
      .op_conj_a     (lane_conj_a),
      .op_conj_b     (lane_conj_b),
      .op_sel_a      (lane_sel_a),
      .op_sel_b      (lane_sel_b),
      .op_shift      (lane_shift[k]),
      .op_add_er     (lane_add_er),
      .op_phase_1    (lane_phase_1[k]),
      .op_phase_2    (lane_phase_2[k]),
      .op_rf_raddr   (lane_rf_raddr),
      .op_rf_waddr   (lane_rf_waddr),
      .op_flip       (lane_flip),
      .op_rf_load_addr (lane_rf_load_addr),
      .op_load_flip  (lane_load_flip),
      .op_rf_load    (lane_rf_load[k]),
      .op_rf_load_bc (lane_rf_load_bc),
      .op_rf_result  (lane_rf_result),
      .op_power      (lane_power),
      .loading       (loading),
      .pivot_valid   (pivot_valid),
      .pivot_r       (pivot_r),
      .pivot_er      (pivot_er),
      .private_data  (private_data[k]),
      .broadcast_data(broadcast_data),
      .result        (lane_result[k]),
      .result_bits   (lane_bits[k]),
      .power_sum     (lane_power_sum[k])
    );
  end

  // CROSSBAR AND BANKS
  logic [1:0]       out_rd_en;
  logic             out_rd_buf;
  logic [1:0][7:0]  out_rd_addr;
  logic [1:0][31:0] out_rd_data;
  logic [1:0]       out_rd_valid;

  bfwc_xbar u_xbar (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .buffer_state  (buffer_state),
    .compute_buffer(compute_buffer),
    .broadcast_en  (broadcast_en),
    .broadcast_bank(broadcast_bank),
    .broadcast_addr(broadcast_addr),
    .private_en    (private_en),
    .private_bank  (private_bank),
    .private_addr  (private_addr),
    .store_en      (store_en),
    .store_banks   (store_banks),
    .store_addr    (store_addr),
    .lane_result   (lane_result),
    .broadcast_data(broadcast_data),
    .private_data  (private_data),
    .csi_wr_en     (csi_wr_en),
    .csi_wr_bank   (csi_wr_bank),
    .csi_wr_addr   (csi_wr_addr),
    .csi_wr_data   (csi_wr_data),
    .out_rd_en     (out_rd_en),
    .out_rd_buf    (out_rd_buf),
    .out_rd_addr   (out_rd_addr),
    .out_rd_data   (out_rd_data),
    .out_rd_valid  (out_rd_valid)
  );

  // PIVOT UNIT
  // The lane-forwarded pivot comes from lane 0, which holds the row of the diagonal.
  bfwc_pivot u_pivot (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .start        (pivot_start),
    .diagonal     (pivot_diagonal),
    .use_lane     (pivot_use_lane),
    .exponent     (pivot_exponent),
    .value        (pivot_value),
    .lane_value   (lane_result[0][15:0]),
    .r_valid      (pivot_valid),
    .r_m          (pivot_r),
    .r_e          (pivot_er),
    .discard      (pivot_discard),
    .floor_wr_en  (floor_write),
    .floor_wr_data(floor_data),
    .floor_value  (floor_value)
  );

  // OUTPUT UNIT
  bfwc_out u_out (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .rst_n_async        (rst_n),
    .scan_en            (scan_en),
    .out_start          (out_start),
    .out_buf            (out_buf),
    .out_layers         (out_layers),
    .out_tag            (out_tag),
    .out_discard        (out_discard),
    .out_weight_exp     (out_weight_exp),
    .out_scale          (out_scale),
    .out_scale_exp      (out_scale_exp),
    .out_busy           (out_busy),
    .out_done           (out_done),
    .event_precoder_sent(event_precoder_sent),
    .out_rd_en          (out_rd_en),
    .out_rd_buf         (out_rd_buf),
    .out_rd_addr        (out_rd_addr),
    .out_rd_data        (out_rd_data),
    .out_rd_valid       (out_rd_valid),
    .wgt_valid          (wgt_valid),
    .wgt_ready          (wgt_ready),
    .wgt_last           (wgt_last),
    .wgt_data           (wgt_data),
    .wgt_tag            (wgt_tag)
  );

endmodule
