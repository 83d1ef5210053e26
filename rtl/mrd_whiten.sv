// Whitening of the lane samples by the lower-triangular coefficient matrix.
module mrd_whiten
  import mrd_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  // Samples of one position
  input  logic                               in_valid,
  input  logic                               in_first,
  input  logic                               in_last,
  input  logic [LANES-1:0]                   in_mask,
  input  logic [LANES-1:0][X_BITS-1:0]       in_x,

  // Coefficients in product order
  input  logic [PRODUCTS-1:0][COEF_BITS-1:0] coef,

  // Whitened samples of the same position
  output logic                               out_valid,
  output logic                               out_first,
  output logic                               out_last,
  output logic [LANES-1:0]                   out_mask,
  output logic [LANES-1:0][W_BITS-1:0]       out_w
);

  localparam int PRODUCT_BITS = X_BITS + COEF_BITS;
  localparam int ROW_BITS = PRODUCT_BITS + $clog2(LANES);
  localparam int FRACTION_BITS = 7;
  localparam int SCALED_BITS = ROW_BITS - FRACTION_BITS;
  localparam logic signed [ROW_BITS-1:0] ROUNDING = ROW_BITS'(1) << (FRACTION_BITS - 1);
  localparam logic signed [SCALED_BITS-1:0] W_MAX = SCALED_BITS'((1 << (W_BITS - 1)) - 1);
  localparam logic signed [SCALED_BITS-1:0] W_MIN = -SCALED_BITS'(1 << (W_BITS - 1));

  // STAGE 1 CONTROL
  (* keep *) logic             stage1_valid;
  (* keep *) logic [LANES-1:0] row_load;
  logic                        stage1_first;
  logic                        stage1_last;
  logic                        stage1_clk;
  logic                        mask_clk;
  logic [LANES-1:0]            lane_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  // Row enables of stage 2, also set for unused rows at a sector's first position
  always_ff @(posedge clk) begin
    if (rst) begin
      row_load <= '0;
    end else begin
      row_load <= {LANES{in_valid}} & (lane_mask | {LANES{in_first}});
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

  // PRODUCTS
  // A product switches only while its row and column lanes are both used.
  // Every product loads at a sector's first position, so that those of unused
  // lanes hold zero for the rest of the sector.
  logic signed [PRODUCT_BITS-1:0] product [PRODUCTS];

  for (genvar i = 0; i < LANES; i++) begin : g_row
    for (genvar j = 0; j <= i; j++) begin : g_column
      localparam int INDEX = coef_index(i, j);

      (* keep *) logic                held_live;
      logic                           live;
      logic [X_BITS-1:0]              operand;
      logic signed [PRODUCT_BITS-1:0] coefficient_wide;
      logic signed [PRODUCT_BITS-1:0] operand_wide;
      logic                           product_clk;
      logic signed [PRODUCT_BITS-1:0] value;

      // Own enable flop, which keeps the isolation off the mask fanout
      assign live = in_first ? (in_mask[i] & in_mask[j]) : held_live;

      always_ff @(posedge mask_clk) begin
        if (rst) begin
          held_live <= 1'b0;
        end else begin
          held_live <= in_mask[i] & in_mask[j];
        end
      end

      // Operand isolation
      assign operand = in_x[j] & {X_BITS{live}};

      assign coefficient_wide = PRODUCT_BITS'(signed'(coef[INDEX]));
      assign operand_wide = PRODUCT_BITS'(signed'(operand));

      mrd_clock_gate u_product_gate (
        .clk         (stage1_clk),
        .enable      ((in_valid & (live | in_first)) | rst),
        .test_enable (scan_en),
        .gclk        (product_clk)
      );

      always_ff @(posedge product_clk) begin
        if (rst) begin
          value <= '0;
        end else begin
          value <= coefficient_wide * operand_wide;
        end
      end

      assign product[INDEX] = value;
    end
  end

  // STAGE 2 CONTROL
  logic stage2_clk;
  logic output_mask_clk;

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

  always_ff @(posedge stage2_clk) begin
    if (rst) begin
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_first <= stage1_first;
      out_last <= stage1_last;
    end
  end

  mrd_clock_gate u_output_mask_gate (
    .clk         (stage2_clk),
    .enable      ((stage1_valid & stage1_first) | rst),
    .test_enable (scan_en),
    .gclk        (output_mask_clk)
  );

  always_ff @(posedge output_mask_clk) begin
    if (rst) begin
      out_mask <= '0;
    end else begin
      out_mask <= lane_mask;
    end
  end

  // ROW SUMS
  // An unused row sums cleared products, so its output loads zero at the
  // sector's first position and then stops.
  for (genvar i = 0; i < LANES; i++) begin : g_output
    logic signed [ROW_BITS-1:0]    row_sum;
    logic signed [SCALED_BITS-1:0] scaled;
    logic [W_BITS-1:0]             saturated;
    logic                          row_clk;
    logic [W_BITS-1:0]             w;

    always_comb begin
      row_sum = ROUNDING;
      for (int j = 0; j <= i; j++) begin
        row_sum = row_sum + ROW_BITS'(product[coef_index(i, j)]);
      end
    end

    // Round half up, then saturate
    assign scaled = SCALED_BITS'(row_sum >>> FRACTION_BITS);

    assign saturated = (scaled > W_MAX) ? W_MAX[W_BITS-1:0]
                     : (scaled < W_MIN) ? W_MIN[W_BITS-1:0]
                     : scaled[W_BITS-1:0];

    mrd_clock_gate u_row_gate (
      .clk         (stage2_clk),
      .enable      (row_load[i] | rst),
      .test_enable (scan_en),
      .gclk        (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (rst) begin
        w <= '0;
      end else begin
        w <= saturated;
      end
    end

    assign out_w[i] = w;
  end

endmodule
