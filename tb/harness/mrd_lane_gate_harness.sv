module mrd_lane_gate_monitor #(
  parameter string NAME = "",
  parameter int    ALLOWANCE = 1
) (
  input  logic clk,
  input  logic gclk,
  input  logic exempt,      // reset or clear, which every gate lets through
  input  logic start,       // a sector's first position enters the unit
  input  logic used_next,   // every lane of this gate is used by that sector
  output int   faults,
  output int   windows,     // sectors in which the lane is unused
  output int   most         // most edges in one such sector
);
  timeunit 1ns;
  timeprecision 1ps;

  bit window_used;
  int edges;

  initial begin
    window_used = 1'b1;
    edges = 0;
    faults = 0;
    windows = 0;
    most = 0;
  end

  // The gate's output is read shortly after the clock edge, and the unit's
  // signals as they stood before it
  always begin
    bit exempt_now;
    bit start_now;
    bit used_now;

    @(posedge clk);
    exempt_now = exempt;
    start_now = start;
    used_now = used_next;
    #(0.05);

    if (gclk && !exempt_now && !window_used) begin
      edges++;
      if (edges > most) begin
        most = edges;
      end
      if (edges == ALLOWANCE + 1) begin
        faults++;
        $display("LANE GATING ERROR %s: clock edge %0d while its lane is unused, time %0.3f ns",
                 NAME, edges, $realtime);
      end
    end

    if (start_now) begin
      if (!used_now) begin
        windows++;
      end
      window_used = used_now;
      edges = 0;
    end
  end

  final begin
    if (windows == 0 && $test$plusargs("lane_gating_list")) begin
      $display("lane gate not checked: %s", NAME);
    end
  end

endmodule

module mrd_lane_gate_harness;
  timeunit 1ns;
  timeprecision 1ps;

  import mrd_pkg::LANES;
  import mrd_pkg::PATTERNS;
  import mrd_pkg::PRODUCTS;
  import mrd_pkg::coef_index;

  mrd_tb bench ();

  // The whitening products and rows and the branch-metric terms of an unused
  // lane load zero once, at the sector's first position
  localparam int ALLOWANCE = 1;

  localparam int STREAM_GATES = 2 * LANES;
  localparam int BUFFER_GATES = 2 * LANES;
  localparam int WHITEN_GATES = PRODUCTS + LANES;
  localparam int METRIC_GATES = LANES;
  localparam int ESTIMATOR_GATES = LANES + 2 * PRODUCTS + PATTERNS * LANES;
  localparam int GATES = STREAM_GATES + BUFFER_GATES + WHITEN_GATES + METRIC_GATES + ESTIMATOR_GATES;

  int faults [GATES];
  int windows [GATES];
  int most [GATES];

  // STREAM INPUT
  for (genvar l = 0; l < LANES; l++) begin : g_stream
    mrd_lane_gate_monitor #(.NAME($sformatf("stream_in lane %0d output byte", l)), .ALLOWANCE(ALLOWANCE)) u_out (
      .clk       (bench.core_clk),
      .gclk      (bench.dut.u_stream_in.gen_lane[l].out_lane_clock),
      .exempt    (bench.dut.u_stream_in.rst),
      .start     (bench.dut.u_stream_in.accept & bench.dut.u_stream_in.expect_first),
      .used_next (bench.dut.u_stream_in.s_axis_tuser[l]),
      .faults    (faults[2 * l]),
      .windows   (windows[2 * l]),
      .most      (most[2 * l])
    );

    mrd_lane_gate_monitor #(.NAME($sformatf("stream_in lane %0d skid byte", l)), .ALLOWANCE(ALLOWANCE)) u_skid (
      .clk       (bench.core_clk),
      .gclk      (bench.dut.u_stream_in.gen_lane[l].skid_lane_clock),
      .exempt    (bench.dut.u_stream_in.rst),
      .start     (bench.dut.u_stream_in.accept & bench.dut.u_stream_in.expect_first),
      .used_next (bench.dut.u_stream_in.s_axis_tuser[l]),
      .faults    (faults[2 * l + 1]),
      .windows   (windows[2 * l + 1]),
      .most      (most[2 * l + 1])
    );
  end

  // WINDOW BUFFER
  for (genvar l = 0; l < LANES; l++) begin : g_buffer
    localparam int BASE = STREAM_GATES + 2 * l;

    mrd_lane_gate_monitor #(.NAME($sformatf("window_buffer lane %0d held sample", l)), .ALLOWANCE(ALLOWANCE)) u_held (
      .clk       (bench.core_clk),
      .gclk      (bench.dut.u_window_buffer.gen_lane[l].held_clock),
      .exempt    (bench.dut.u_window_buffer.rst),
      .start     (bench.dut.u_window_buffer.rd_valid & bench.dut.u_window_buffer.rd_first),
      .used_next (bench.dut.u_window_buffer.rd_mask[l]),
      .faults    (faults[BASE]),
      .windows   (windows[BASE]),
      .most      (most[BASE])
    );

    mrd_lane_gate_monitor #(.NAME($sformatf("window_buffer lane %0d sample", l)), .ALLOWANCE(ALLOWANCE)) u_sample (
      .clk       (bench.core_clk),
      .gclk      (bench.dut.u_window_buffer.gen_lane[l].sample_clock),
      .exempt    (bench.dut.u_window_buffer.rst),
      .start     (bench.dut.u_window_buffer.rd_valid & bench.dut.u_window_buffer.rd_first),
      .used_next (bench.dut.u_window_buffer.rd_mask[l]),
      .faults    (faults[BASE + 1]),
      .windows   (windows[BASE + 1]),
      .most      (most[BASE + 1])
    );
  end

  // WHITENING
  for (genvar i = 0; i < LANES; i++) begin : g_whiten_row
    for (genvar j = 0; j <= i; j++) begin : g_whiten_column
      localparam int INDEX = STREAM_GATES + BUFFER_GATES + coef_index(i, j);

      mrd_lane_gate_monitor #(.NAME($sformatf("whiten product (%0d,%0d)", i, j)), .ALLOWANCE(ALLOWANCE)) u_product (
        .clk       (bench.core_clk),
        .gclk      (bench.dut.u_whiten.g_row[i].g_column[j].product_clk),
        .exempt    (bench.dut.u_whiten.rst),
        .start     (bench.dut.u_whiten.in_valid & bench.dut.u_whiten.in_first),
        .used_next (bench.dut.u_whiten.in_mask[i] & bench.dut.u_whiten.in_mask[j]),
        .faults    (faults[INDEX]),
        .windows   (windows[INDEX]),
      .most      (most[INDEX])
      );
    end

    mrd_lane_gate_monitor #(.NAME($sformatf("whiten row %0d output", i)), .ALLOWANCE(ALLOWANCE)) u_row (
      .clk       (bench.core_clk),
      .gclk      (bench.dut.u_whiten.g_output[i].row_clk),
      .exempt    (bench.dut.u_whiten.rst),
      .start     (bench.dut.u_whiten.in_valid & bench.dut.u_whiten.in_first),
      .used_next (bench.dut.u_whiten.in_mask[i]),
      .faults    (faults[STREAM_GATES + BUFFER_GATES + PRODUCTS + i]),
      .windows   (windows[STREAM_GATES + BUFFER_GATES + PRODUCTS + i]),
      .most      (most[STREAM_GATES + BUFFER_GATES + PRODUCTS + i])
    );
  end

  // BRANCH METRICS
  for (genvar l = 0; l < LANES; l++) begin : g_metric
    localparam int INDEX = STREAM_GATES + BUFFER_GATES + WHITEN_GATES + l;

    mrd_lane_gate_monitor #(.NAME($sformatf("branch_metric lane %0d terms", l)), .ALLOWANCE(ALLOWANCE)) u_terms (
      .clk       (bench.core_clk),
      .gclk      (bench.dut.u_branch_metric.g_lane[l].lane_clk),
      .exempt    (bench.dut.u_branch_metric.rst),
      .start     (bench.dut.u_branch_metric.in_valid & bench.dut.u_branch_metric.in_first),
      .used_next (bench.dut.u_branch_metric.in_mask[l]),
      .faults    (faults[INDEX]),
      .windows   (windows[INDEX]),
      .most      (most[INDEX])
    );
  end

  // NOISE ESTIMATOR
  // Its lanes follow the counted sector's mask, taken when the count starts.
  // After the clear an unused lane's registers never load.
  localparam int ESTIMATOR_BASE = STREAM_GATES + BUFFER_GATES + WHITEN_GATES + METRIC_GATES;

  for (genvar l = 0; l < LANES; l++) begin : g_residual
    mrd_lane_gate_monitor #(.NAME($sformatf("noise_estimator lane %0d residual", l)), .ALLOWANCE(0)) u_residual (
      .clk       (bench.core_clk),
      .gclk      (bench.dut.u_noise_estimator.g_residual[l].lane_clock),
      .exempt    (bench.dut.u_noise_estimator.clear),
      .start     (bench.dut.u_noise_estimator.start),
      .used_next (bench.dut.u_noise_estimator.w_mask[l]),
      .faults    (faults[ESTIMATOR_BASE + l]),
      .windows   (windows[ESTIMATOR_BASE + l]),
      .most      (most[ESTIMATOR_BASE + l])
    );
  end

  for (genvar i = 0; i < LANES; i++) begin : g_pair_row
    for (genvar j = 0; j <= i; j++) begin : g_pair_column
      localparam int K = coef_index(i, j);
      localparam int INDEX = ESTIMATOR_BASE + LANES + 2 * K;

      mrd_lane_gate_monitor #(.NAME($sformatf("noise_estimator product (%0d,%0d)", i, j)), .ALLOWANCE(0)) u_product (
        .clk       (bench.core_clk),
        .gclk      (bench.dut.u_noise_estimator.g_row[i].g_column[j].product_clock),
        .exempt    (bench.dut.u_noise_estimator.clear),
        .start     (bench.dut.u_noise_estimator.start),
        .used_next (bench.dut.u_noise_estimator.w_mask[i] & bench.dut.u_noise_estimator.w_mask[j]),
        .faults    (faults[INDEX]),
        .windows   (windows[INDEX]),
      .most      (most[INDEX])
      );

      mrd_lane_gate_monitor #(.NAME($sformatf("noise_estimator cross-product (%0d,%0d)", i, j)), .ALLOWANCE(0)) u_xprod (
        .clk       (bench.core_clk),
        .gclk      (bench.dut.u_noise_estimator.g_xprod[K].xprod_clock),
        .exempt    (bench.dut.u_noise_estimator.clear),
        .start     (bench.dut.u_noise_estimator.start),
        .used_next (bench.dut.u_noise_estimator.w_mask[i] & bench.dut.u_noise_estimator.w_mask[j]),
        .faults    (faults[INDEX + 1]),
        .windows   (windows[INDEX + 1]),
      .most      (most[INDEX + 1])
      );
    end
  end

  for (genvar p = 0; p < PATTERNS; p++) begin : g_pattern
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      localparam int INDEX = ESTIMATOR_BASE + LANES + 2 * PRODUCTS + LANES * p + l;

      mrd_lane_gate_monitor #(.NAME($sformatf("noise_estimator pattern %0d lane %0d sum", p, l)), .ALLOWANCE(0)) u_sum (
        .clk       (bench.core_clk),
        .gclk      (bench.dut.u_noise_estimator.g_pattern[p].g_lane[l].lane_clock),
        .exempt    (bench.dut.u_noise_estimator.clear),
        .start     (bench.dut.u_noise_estimator.start),
        .used_next (bench.dut.u_noise_estimator.w_mask[l]),
        .faults    (faults[INDEX]),
        .windows   (windows[INDEX]),
      .most      (most[INDEX])
      );
    end
  end

  // VERDICT
  // The bench's own verdict comes first; this line follows it when the bench finishes
  final begin
    int total_faults;
    int total_windows;
    int gates_checked;
    int most_edges;

    total_faults = 0;
    total_windows = 0;
    gates_checked = 0;
    most_edges = 0;
    foreach (faults[g]) begin
      total_faults += faults[g];
      total_windows += windows[g];
      if (windows[g] != 0) begin
        gates_checked++;
      end
      if (most[g] > most_edges) begin
        most_edges = most[g];
      end
    end

    $display("lane gates %0d, checked in an unused-lane sector %0d, such sectors %0d, most edges in one %0d, faults %0d",
             GATES, gates_checked, total_windows, most_edges, total_faults);
    if (total_windows == 0) begin
      $display("LANE GATING FAIL: this run has no sector with an unused lane");
    end else if (total_faults != 0 || bench.errors != 0) begin
      $display("LANE GATING FAIL");
    end else begin
      $display("LANE GATING PASS");
    end
  end

endmodule
