// Reset synchronizer with asynchronous assertion and synchronous release.
module bfwc_rst_sync (
  input  logic clk,
  input  logic rst_n_async,  // raw reset input, active low
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // STAGES
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan shift drives the reset straight from the pin so the stages stay out of the chains.
  assign rst_n = test_mode ? rst_n_async : stage2;

endmodule
