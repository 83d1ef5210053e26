// Add-compare-select array that advances every path metric by one position per valid cycle.
module mrd_acs
  import mrd_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  // Branch metrics of one position
  input  logic                             in_valid,
  input  logic                             in_first,
  input  logic                             in_last,
  input  logic [PATTERNS-1:0][BM_BITS-1:0] in_bm,

  // Decisions and metrics of the same step
  output logic                             out_valid,
  output logic                             out_first,
  output logic                             out_last,
  output logic [STATES-1:0]                out_dec,
  output logic [STATES-1:0][PM_BITS-1:0]   out_pm
);

  // CLOCK GATE
  logic step_clk;

  mrd_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (in_valid | rst),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  // ADD COMPARE SELECT
  logic [STATES-1:0]              next_dec;
  logic [STATES-1:0][PM_BITS-1:0] next_pm;

  for (genvar s = 0; s < STATES; s++) begin : g_state
    localparam int ZERO_PREDECESSOR = s >> 1;
    localparam int ONE_PREDECESSOR = ZERO_PREDECESSOR + STATES / 2;

    logic [PM_BITS-1:0] zero_bm;
    logic [PM_BITS-1:0] one_bm;
    logic [PM_BITS-1:0] zero_sum;
    logic [PM_BITS-1:0] one_sum;
    logic [PM_BITS-1:0] metric_step;
    logic [PM_BITS-1:0] branch_step;
    logic [PM_BITS-1:0] difference;

    assign zero_bm = PM_BITS'(in_bm[s]);
    assign one_bm = PM_BITS'(in_bm[s + STATES]);

    // A sector starts from zero metrics, so its first step adds and compares branch metrics alone.
    // in_first selects after the compare, which keeps its large fanout out of the metric loop.

    // Candidate metrics
    assign zero_sum = in_first ? zero_bm : out_pm[ZERO_PREDECESSOR] + zero_bm;
    assign one_sum = in_first ? one_bm : out_pm[ONE_PREDECESSOR] + one_bm;

    // The compare builds the difference of the candidates from the differences of their terms,
    // so that it runs beside the two sums instead of after them.
    assign metric_step = out_pm[ONE_PREDECESSOR] - out_pm[ZERO_PREDECESSOR];
    assign branch_step = one_bm - zero_bm;
    assign difference = metric_step + branch_step;

    // Select on the modulo sign
    assign next_dec[s] = in_first ? branch_step[PM_BITS-1] : difference[PM_BITS-1];
    assign next_pm[s] = next_dec[s] ? one_sum : zero_sum;
  end

  // STEP REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Only the valid bit is reset. A reset of the metrics would add a gate to the loop,
  // and the other fields mean nothing without valid.
  always_ff @(posedge step_clk) begin
    out_first <= in_first;
    out_last <= in_last;
    out_dec <= next_dec;
    out_pm <= next_pm;
  end

endmodule
