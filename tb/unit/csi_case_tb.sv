// CSI unit driven by a case's report stream, printing its bank writes for comparison with the model.
`timescale 1ns / 1ps
module csi_case_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic csi_valid = 1'b0;
  logic csi_ready;
  logic csi_last = 1'b0;
  logic [63:0] csi_data = 64'h0;
  logic [7:0][14:0] variance = '0;
  logic [14:0] delta = 15'h0100;
  logic csi_wr_en;
  logic [3:0] csi_wr_bank;
  logic [7:0] csi_wr_addr;
  logic [31:0] csi_wr_data;
  logic fill_done;
  logic [54:0] fill_info;
  logic event_rejected;
  logic event_dropped;
  logic busy;

  always #0.5555 clk = !clk;

  bfwc_csi dut (
    .clk(clk), .rst_n(rst_n), .rst_n_async(rst_n), .scan_en(1'b0),
    .csi_valid(csi_valid), .csi_ready(csi_ready), .csi_last(csi_last), .csi_data(csi_data),
    .enable(1'b1), .variance(variance), .delta(delta),
    .csi_wr_en(csi_wr_en), .csi_wr_bank(csi_wr_bank), .csi_wr_addr(csi_wr_addr),
    .csi_wr_data(csi_wr_data),
    .fill_ready(1'b1), .fill_buf(1'b0), .fill_done(fill_done), .fill_info(fill_info),
    .event_rejected(event_rejected), .event_dropped(event_dropped), .busy(busy)
  );

  // WRITES AS THE MODEL DUMPS THEM
  // H l i word for the channel banks, D q word for descriptors, F for each finished report.
  always @(posedge clk) begin
    if (csi_wr_en && csi_wr_bank >= 4'd8) begin
      $display("H %0d %0d %h", csi_wr_addr[7:4], 2 * csi_wr_addr[3:0] + csi_wr_bank[0], csi_wr_data);
    end
    if (csi_wr_en && csi_wr_bank < 4'd8) begin
      $display("D %0d %h", 64 * ((csi_wr_addr - 144) / 16) + 4 * ((csi_wr_addr - 144) % 16)
               + csi_wr_bank[1:0], csi_wr_data);
    end
    if (fill_done) begin
      $display("F rejected %0d eT %0d %0d", fill_info[54], $signed(fill_info[13:7]),
               $signed(fill_info[6:0]));
    end
  end

  // STIMULUS
  logic [51:0] config_lines [4096];
  logic [67:0] csi_lines [65536];
  logic handshake = 1'b0;
  string folder;

  always @(posedge clk) handshake <= csi_valid && csi_ready;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $display("BENCH FAIL no +case=FOLDER");
      $finish;
    end
    $readmemh({folder, "/config.hex"}, config_lines);
    $readmemh({folder, "/csi.hex"}, csi_lines);
    for (int n = 0; config_lines[n] !== {52{1'b1}}; n++) begin
      if (config_lines[n][47:32] == 16'h0003) begin
        delta = config_lines[n][14:0];
      end
      if (config_lines[n][47:32] >= 16'h0008 && config_lines[n][47:32] < 16'h0010) begin
        variance[config_lines[n][34:32]] = config_lines[n][14:0];
      end
    end
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    for (int n = 0; csi_lines[n][64:0] !== {65{1'b1}}; n++) begin
      @(posedge clk);
      #0.1;
      csi_valid = 1'b1;
      csi_data = csi_lines[n][63:0];
      csi_last = csi_lines[n][64];
      do begin
        @(posedge clk);
        #0.1;
      end while (!handshake);
      csi_valid = 1'b0;
    end
    while (busy) @(posedge clk);
    $display("BENCH DONE");
    $finish;
  end

  initial begin
    #(5000000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
