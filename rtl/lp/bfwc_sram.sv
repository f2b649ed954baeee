// One 256x32 single-port bank of the low-power revision: the bank's clock passes a clock gate
// that opens only for the edges at which ce_in is high. ce_in comes from the bank's ce_in
// register, launched one clock ahead of the edge at which the bank samples it, so the gate's
// latch holds the same value that the bank samples. A bank without ce_in neither writes nor
// changes rd_out on an edge, so at every port and register the revision behaves as A0 does,
// clock for clock. The gate is not opened by scan: no bank sits in a scan chain.
module bfwc_sram (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic bank_clk;

  bfwc_icg u_gate (.clk(clk), .enable(ce_in), .scan_en(1'b0), .gated_clk(bank_clk));

  fakeram7_256x32 u_mem (.clk(bank_clk), .ce_in, .we_in, .addr_in, .wd_in, .rd_out);

endmodule
