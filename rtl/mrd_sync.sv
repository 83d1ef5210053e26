// Two-flop synchronizer for a level that crosses between clock domains.
module mrd_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // No reset, so that a reset of the receiving domain never fakes a level change
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
