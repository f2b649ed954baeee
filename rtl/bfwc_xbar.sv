// Registered paths between the twelve banks, the lanes, the CSI unit and the output unit.
module bfwc_xbar
  import bfwc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0][2:0]        buffer_state,
  input  logic                   compute_buffer,
  input  logic                   broadcast_en,
  input  logic [2:0]             broadcast_bank,
  input  logic [7:0]             broadcast_addr,
  input  logic [LANES-1:0]       private_en,
  input  logic [LANES-1:0][2:0]  private_bank,
  input  logic [LANES-1:0][7:0]  private_addr,
  input  logic [LANES-1:0]       store_en,
  input  logic [LANES-1:0][5:0]  store_banks,
  input  logic [LANES-1:0][7:0]  store_addr,
  input  logic [LANES-1:0][31:0] lane_result,
  output logic [31:0]            broadcast_data,
  output logic [LANES-1:0][31:0] private_data,
  input  logic                   csi_wr_en,
  input  logic [3:0]             csi_wr_bank,
  input  logic [7:0]             csi_wr_addr,
  input  logic [31:0]            csi_wr_data,
  input  logic [1:0]             out_rd_en,
  input  logic                   out_rd_buf,
  input  logic [1:0][7:0]        out_rd_addr,
  output logic [1:0][31:0]       out_rd_data,
  output logic [1:0]             out_rd_valid
);

  // BANK REQUESTS
  // Compute traffic names a bank of the computing buffer: 0 to 3 covariance, 4 and 5 channel.
  logic [BANKS-1:0]       request_ce;
  logic [BANKS-1:0]       request_we;
  logic [BANKS-1:0][7:0]  request_addr;
  logic [BANKS-1:0][31:0] request_data;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      logic [2:0] owner_state;
      logic buffer;
      logic [2:0] relative;
      logic compute_owned;
      buffer = (k < 8) ? k[2] : k[1];
      relative = (k < 8) ? {1'b0, k[1:0]} : {2'b10, k[0]};
      owner_state = buffer_state[buffer];
      compute_owned = (owner_state == BUF_COMPUTING) && (compute_buffer == buffer);
      request_ce[k] = 1'b0;
      request_we[k] = 1'b0;
      request_addr[k] = '0;
      request_data[k] = '0;
      if (compute_owned) begin
        if (broadcast_en && (broadcast_bank == relative)) begin
          request_ce[k] = 1'b1;
          request_addr[k] = request_addr[k] | broadcast_addr;
        end
        for (int m = 0; m < LANES; m++) begin
          if (private_en[m] && (private_bank[m] == relative)) begin
            request_ce[k] = 1'b1;
            request_addr[k] = request_addr[k] | private_addr[m];
          end
          if (store_en[m] && store_banks[m][relative]) begin
            request_ce[k] = 1'b1;
            request_we[k] = 1'b1;
            request_addr[k] = request_addr[k] | store_addr[m];
            request_data[k] = request_data[k] | lane_result[m];
          end
        end
      end else if (owner_state == BUF_FILLING) begin
        if (csi_wr_en && (csi_wr_bank == 4'(k))) begin
          request_ce[k] = 1'b1;
          request_we[k] = 1'b1;
          request_addr[k] = csi_wr_addr;
          request_data[k] = csi_wr_data;
        end
      end else if ((owner_state == BUF_DRAINING) && (k >= 8) && (out_rd_buf == buffer)) begin
        if (out_rd_en[k[0]]) begin
          request_ce[k] = 1'b1;
          request_addr[k] = out_rd_addr[k[0]];
        end
      end
    end
  end

  // BANK REGISTERS AND BANKS
  logic [BANKS-1:0]       bank_ce;
  logic [BANKS-1:0]       bank_we;
  logic [BANKS-1:0][7:0]  bank_addr;
  logic [BANKS-1:0][31:0] bank_data;
  logic [BANKS-1:0][31:0] bank_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= request_ce;
      bank_we <= request_we;
    end
  end

  always_ff @(posedge clk) begin
    bank_addr <= request_addr;
    bank_data <= request_data;
  end

  bfwc_sram u_bank [BANKS-1:0] (
    .clk     (clk),
    .ce_in   (bank_ce),
    .we_in   (bank_we),
    .addr_in (bank_addr),
    .wd_in   (bank_data),
    .rd_out  (bank_read)
  );

  // READ RETURN TO THE LANES
  logic [1:0][2:0]             broadcast_bank_q;
  logic [1:0][LANES-1:0][2:0]  private_bank_q;
  logic                        buffer_q;
  logic [7:0][31:0]            compute_read;  // codes 6 and 7 select no bank

  always_ff @(posedge clk) begin
    broadcast_bank_q <= {broadcast_bank_q[0], broadcast_bank};
    private_bank_q <= {private_bank_q[0], private_bank};
    buffer_q <= compute_buffer;
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      compute_read[r] = buffer_q ? bank_read[4 + r] : bank_read[r];
    end
    for (int r = 0; r < 2; r++) begin
      compute_read[4 + r] = buffer_q ? bank_read[10 + r] : bank_read[8 + r];
    end
    compute_read[6] = '0;
    compute_read[7] = '0;
  end

  assign broadcast_data = compute_read[broadcast_bank_q[1]];

  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      private_data[m] = compute_read[private_bank_q[1][m]];
    end
  end

  // OUTPUT READ PORTS
  logic [1:0][1:0] out_pending;
  logic [1:0]      out_buffer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_pending <= '0;
      out_rd_valid <= '0;
    end else begin
      out_pending <= {out_pending[0], out_rd_en};
      out_rd_valid <= out_pending[1];
    end
  end

  always_ff @(posedge clk) begin
    out_buffer_q <= {out_buffer_q[0], out_rd_buf};
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (out_pending[1][p]) begin
        out_rd_data[p] <= out_buffer_q[1] ? bank_read[10 + p] : bank_read[8 + p];
      end
    end
  end

endmodule
