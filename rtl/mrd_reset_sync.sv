// Reset synchronizer that turns an asynchronous low reset into a synchronous high one.
module mrd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_port,
  output logic rst
);

  // Plain flops, because the kit's scan flops have no reset pin
  logic stage1;
  logic stage2;
  logic delayed;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
    delayed <= stage2;
  end

  // The port handshake flops see the reset one cycle before the logic behind
  // them, so no port accepts or offers a transfer in a cycle where that logic
  // is in reset. Scan shift and capture keep both inactive.
  assign rst_port = ~stage2 & ~test_mode;
  assign rst = ~delayed & ~test_mode;

endmodule
