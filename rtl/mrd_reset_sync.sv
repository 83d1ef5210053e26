// Reset synchronizer that turns an asynchronous low reset into a synchronous high one.
module mrd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  // Plain flops, because the kit's scan flops have no reset pin
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // Scan shift and capture keep every reset inactive
  assign rst = ~stage2 & ~test_mode;

endmodule
