// Branch metrics of every target pattern from the whitened lane samples.
module mrd_branch_metric
  import mrd_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       scan_en,

  // Whitened samples of one position
  input  logic                                       in_valid,
  input  logic                                       in_first,
  input  logic                                       in_last,
  input  logic [LANES-1:0]                           in_mask,
  input  logic [LANES-1:0][W_BITS-1:0]               in_w,

  // Target vectors
  input  logic [PATTERNS-1:0][LANES-1:0][W_BITS-1:0] target,

  // Metrics of the same position
  output logic                                       out_valid,
  output logic                                       out_first,
  output logic                                       out_last,
  output logic [PATTERNS-1:0][BM_BITS-1:0]           out_bm
);

  localparam int DISTANCE_BITS = 7;
  localparam int DROPPED_BITS = 6;
  localparam int SQUARE_BITS = 2 * DISTANCE_BITS;
  localparam int TERM_BITS = SQUARE_BITS - DROPPED_BITS - 1;
  localparam int TOTAL_BITS = TERM_BITS + $clog2(LANES);
  localparam int DISTANCE_LIMIT = 1 << (DISTANCE_BITS - 1);
  localparam logic signed [W_BITS:0] DISTANCE_MAX = (W_BITS + 1)'(DISTANCE_LIMIT - 1);
  localparam logic signed [W_BITS:0] DISTANCE_MIN = -(W_BITS + 1)'(DISTANCE_LIMIT);
  localparam logic [TERM_BITS-1:0] TERM_AT_MAX = TERM_BITS'(((DISTANCE_LIMIT - 1) ** 2) >> DROPPED_BITS);
  localparam logic [TERM_BITS-1:0] TERM_AT_MIN = TERM_BITS'((DISTANCE_LIMIT ** 2) >> DROPPED_BITS);
  localparam logic [TOTAL_BITS-1:0] BM_MAX = TOTAL_BITS'((1 << BM_BITS) - 1);

  // Saturated distance, squared, six low bits dropped
  function automatic logic [TERM_BITS-1:0] lane_term(
    input logic [W_BITS-1:0] sample,
    input logic [W_BITS-1:0] level
  );
    logic signed [W_BITS:0]   difference;
    logic [DISTANCE_BITS-1:0] distance;
    logic [DISTANCE_BITS-1:0] magnitude;
    logic [SQUARE_BITS-1:0]   wide_magnitude;
    logic [TERM_BITS-1:0]     term;

    difference = signed'({sample[W_BITS-1], sample}) - signed'({level[W_BITS-1], level});
    distance = difference[DISTANCE_BITS-1:0];
    magnitude = distance[DISTANCE_BITS-1] ? -distance : distance;
    wide_magnitude = SQUARE_BITS'(magnitude);

    // Saturation picks a fixed term after the square, off the critical path
    if (difference > DISTANCE_MAX) begin
      term = TERM_AT_MAX;
    end else if (difference < DISTANCE_MIN) begin
      term = TERM_AT_MIN;
    end else begin
      term = TERM_BITS'((wide_magnitude * wide_magnitude) >> DROPPED_BITS);
    end
    return term;
  endfunction

  // STAGE 1 CONTROL
  (* keep *) logic  stage1_valid;
  logic             stage1_first;
  logic             stage1_last;
  logic             stage1_clk;
  logic             mask_clk;
  logic [LANES-1:0] lane_mask;
  logic [LANES-1:0] position_mask;

  assign position_mask = in_first ? in_mask : lane_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  mrd_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid | rst),
    .test_enable (scan_en),
    .gclk        (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    if (rst) begin
      stage1_first <= 1'b0;
      stage1_last <= 1'b0;
    end else begin
      stage1_first <= in_first;
      stage1_last <= in_last;
    end
  end

  // Lane enables, loaded at a sector's first position only
  mrd_clock_gate u_mask_gate (
    .clk         (stage1_clk),
    .enable      ((in_valid & in_first) | rst),
    .test_enable (scan_en),
    .gclk        (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (rst) begin
      lane_mask <= '0;
    end else begin
      lane_mask <= in_mask;
    end
  end

  // LANE TERMS
  // Every lane loads at a sector's first position, so that an unused lane's
  // terms hold zero for the rest of the sector.
  logic [LANES-1:0][PATTERNS-1:0][TERM_BITS-1:0] lane_terms;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                               live;
    logic                               lane_clk;
    logic [PATTERNS-1:0][TERM_BITS-1:0] terms;

    assign live = position_mask[l] & ~rst;

    mrd_clock_gate u_lane_gate (
      .clk         (stage1_clk),
      .enable      ((in_valid & (live | in_first)) | rst),
      .test_enable (scan_en),
      .gclk        (lane_clk)
    );

    // Unused lanes and reset load zero
    for (genvar p = 0; p < PATTERNS; p++) begin : g_pattern
      always_ff @(posedge lane_clk) begin
        if (live) begin
          terms[p] <= lane_term(in_w[l], target[p][l]);
        end else begin
          terms[p] <= '0;
        end
      end
    end

    assign lane_terms[l] = terms;
  end

  // STAGE 2 CONTROL
  logic stage2_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage1_valid;
    end
  end

  mrd_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid | rst),
    .test_enable (scan_en),
    .gclk        (stage2_clk)
  );

  // PATTERN SUMS
  logic [PATTERNS-1:0][BM_BITS-1:0] metric;

  for (genvar p = 0; p < PATTERNS; p++) begin : g_metric
    logic [LANES-1:0][TERM_BITS-1:0] terms;
    logic [TOTAL_BITS-1:0]           total;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign terms[l] = lane_terms[l][p];
    end

    always_comb begin
      total = '0;
      for (int l = 0; l < LANES; l++) begin
        total = total + TOTAL_BITS'(terms[l]);
      end
    end

    assign metric[p] = (total > BM_MAX) ? BM_MAX[BM_BITS-1:0] : total[BM_BITS-1:0];
  end

  always_ff @(posedge stage2_clk) begin
    if (rst) begin
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_bm <= '0;
    end else begin
      out_first <= stage1_first;
      out_last <= stage1_last;
      out_bm <= metric;
    end
  end

endmodule
