// Simulation model of the 256x34 bank with parity bits: a write replaces the word, read data follows the address by one cycle.
module fakeram7_256x34 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [33:0] wd_in,
  output logic [33:0] rd_out
);

  logic [33:0] mem [256];  // never written words stay unknown

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

  // UNWRITTEN READS
  // The parity check would fire on a word that holds power-up contents, so every read, used or not, must find a
  // word written since time zero. A random start can hold ce_in high at the first edges, before the reset reaches
  // the port's flops, so the check starts at the first edge with ce_in low. Scan shift reads at random and turns
  // the check off with +sram_unwritten_reads.
  bit written [256];
  bit started;
  bit check_reads;

  initial begin
    foreach (written[address])
      written[address] = 1'b0;
    started = 1'b0;
    check_reads = !$test$plusargs("sram_unwritten_reads");
  end

  always @(posedge clk) begin
    if (started && check_reads && ce_in === 1'b1 && we_in === 1'b0) begin
      assert (!$isunknown(addr_in) && written[addr_in])
      else $fatal(1, "%m: read of address %h, which has not been written", addr_in);
    end
    if (started && ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in))
      written[addr_in] = 1'b1;
    if (ce_in === 1'b0)
      started = 1'b1;
  end

endmodule
