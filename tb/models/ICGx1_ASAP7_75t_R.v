// Behavioural model of the kit's clock-gating cell for our own simulations.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  // Latch transparent while the clock is low. An unknown enable counts as closed, so that a
  // four-state run shows a register that only a reset behind a closed gate would clear.
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = (ENA === 1'b1) | (SE === 1'b1);
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
