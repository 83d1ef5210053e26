// Noise estimator that accumulates residual cross-products and per-pattern sample sums.
module mrd_noise_estimator
  import mrd_pkg::LANES, mrd_pkg::W_BITS, mrd_pkg::MEMORY, mrd_pkg::PATTERNS, mrd_pkg::PRODUCTS;
  import mrd_pkg::EST_MAX, mrd_pkg::XPROD_BITS, mrd_pkg::SUM_BITS, mrd_pkg::COUNT_BITS;
  import mrd_pkg::coef_index;
(
  input  logic                                         clk,
  input  logic                                         rst,
  input  logic                                         scan_en,

  // WHITENING OUTPUT
  input  logic                                         w_valid,
  input  logic                                         w_first,
  input  logic                                         w_last,
  input  logic [LANES-1:0]                             w_mask,
  input  logic [LANES-1:0][W_BITS-1:0]                 w,

  // SURVIVOR OUTPUT
  input  logic                                         dec_valid,
  input  logic                                         dec_bit,
  input  logic                                         dec_first,
  input  logic                                         dec_last,

  // REGISTERS
  input  logic [PATTERNS-1:0][LANES-1:0][W_BITS-1:0]   target,
  input  logic                                         est_start,
  input  logic [COUNT_BITS-1:0]                        est_length,

  // RESULTS AND STATUS
  output logic [PRODUCTS-1:0][XPROD_BITS-1:0]          xprod,
  output logic [PATTERNS-1:0][LANES-1:0][SUM_BITS-1:0] sum,
  output logic [PATTERNS-1:0][COUNT_BITS-1:0]          count,
  output logic                                         est_armed,
  output logic                                         est_running,
  output logic                                         est_done
);

  localparam int ENTRIES = 64;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int REMAIN_BITS = $clog2(EST_MAX);
  localparam int PRODUCT_BITS = 2 * W_BITS;
  localparam int ROWS = W_BITS + 1;

  // A core reset clears like a start, and also drops the armed state
  logic clear;

  assign clear = est_start | rst;

  // CONTROL STATE
  logic                   armed;
  logic                   running;
  logic                   done;
  logic                   write_active;     // storing counted positions
  logic                   read_waiting;     // first counted position not yet decided
  logic                   read_active;      // taking counted decisions
  logic                   end_known;        // last counted position stored
  logic [REMAIN_BITS-1:0] remaining;        // counted positions still to store, less one
  logic                   remaining_zero;
  logic [MEMORY-1:0]      history;          // previous decided bits, newest in bit 0
  logic                   valid_taken;
  logic                   last_taken;
  logic                   valid_residual;
  logic                   last_residual;
  logic [PATTERNS-1:0]    pattern_select;   // one-hot pattern of the residual stage
  logic                   valid_product;
  logic                   last_product;
  logic                   finish;

  // MARKS
  logic [LANES-1:0]       lane_active;
  logic [INDEX_BITS-1:0]  start_index;
  logic [INDEX_BITS-1:0]  end_index;

  // WRITE SIDE

  // A first position in the same cycle as a start is not counted, because the arm takes effect
  // at the end of that cycle.
  logic                   start;
  logic                   store;
  logic                   store_last;
  logic [REMAIN_BITS-1:0] length_less_one;
  logic [REMAIN_BITS-1:0] remaining_now;
  logic [INDEX_BITS-1:0]  write_index;

  assign start = w_valid & w_first & armed & ~clear;

  // Zero and every length above the maximum count the maximum
  assign length_less_one = (est_length == '0 || est_length >= COUNT_BITS'(EST_MAX))
                         ? REMAIN_BITS'(EST_MAX - 1)
                         : est_length[REMAIN_BITS-1:0] - 1'b1;

  assign remaining_now = start ? length_less_one : remaining;
  assign store = w_valid & ~clear & (start | write_active);
  assign store_last = store & (w_last | (start ? (est_length == COUNT_BITS'(1)) : remaining_zero));

  // SAMPLE STORE
  logic [INDEX_BITS-1:0]        read_index;
  logic [LANES-1:0][W_BITS-1:0] stored_sample;

  mrd_sample_fifo #(
    .ENTRIES (ENTRIES),
    .WIDTH   (LANES * W_BITS)
  ) u_sample_fifo (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push        (w_valid),
    .store       (store),
    .push_data   (w),
    .push_index  (write_index),
    .pop         (dec_valid),
    .read_start  (start),
    .read_follow (read_waiting | read_active),
    .pop_data    (stored_sample),
    .pop_index   (read_index)
  );

  // READ SIDE

  // Counted positions sit in consecutive entries, and fewer than ENTRIES positions are in flight,
  // so the read index meets start_index and end_index exactly at the first and last counted entry.
  logic take;
  logic take_last;

  assign take = dec_valid & ~clear & (read_active | (read_waiting & (read_index == start_index)));
  assign take_last = take & end_known & (read_index == end_index);

  // CONTROL REGISTERS
  logic control_clock;

  mrd_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (clear | start | running),
    .test_enable (scan_en),
    .gclk        (control_clock)
  );

  // Bits before the sector start count as zero
  logic [MEMORY:0]     pattern;
  logic [MEMORY:0]     taken_pattern;
  logic [PATTERNS-1:0] taken_decoded;

  assign pattern = {dec_first ? MEMORY'(0) : history, dec_bit};

  always_comb begin
    taken_decoded = '0;
    taken_decoded[taken_pattern] = 1'b1;
  end

  assign finish = valid_product & last_product;

  always_ff @(posedge control_clock) begin
    if (rst) begin
      armed <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      write_active <= 1'b0;
      read_waiting <= 1'b0;
      read_active <= 1'b0;
      end_known <= 1'b0;
      remaining <= '0;
      remaining_zero <= 1'b0;
      history <= '0;
      valid_taken <= 1'b0;
      last_taken <= 1'b0;
      valid_residual <= 1'b0;
      last_residual <= 1'b0;
      pattern_select <= '0;
      valid_product <= 1'b0;
      last_product <= 1'b0;
    end else if (est_start) begin
      armed <= 1'b1;
      running <= 1'b0;
      done <= 1'b0;
      write_active <= 1'b0;
      read_waiting <= 1'b0;
      read_active <= 1'b0;
      end_known <= 1'b0;
      valid_taken <= 1'b0;
      valid_residual <= 1'b0;
      valid_product <= 1'b0;
    end else begin
      armed <= armed & ~start;
      running <= (running | start) & ~finish;
      done <= done | finish;

      if (store) begin
        write_active <= ~store_last;
        remaining <= remaining_now - 1'b1;
        remaining_zero <= (remaining_now == REMAIN_BITS'(1));
      end

      read_waiting <= start | (read_waiting & ~take);
      read_active <= (read_active | take) & ~take_last;
      end_known <= (end_known | store_last) & ~take_last;

      if (take) begin
        history <= pattern[MEMORY-1:0];
      end

      valid_taken <= take;
      last_taken <= take_last;

      if (valid_taken) begin
        pattern_select <= taken_decoded;
      end

      valid_residual <= valid_taken;
      last_residual <= last_taken;
      valid_product <= valid_residual;
      last_product <= last_residual;
    end
  end

  assign est_armed = armed;
  assign est_running = running;
  assign est_done = done;

  // MARK REGISTERS
  logic mark_clock;

  mrd_clock_gate u_mark_gate (
    .clk         (control_clock),
    .enable      (rst | start | store_last),
    .test_enable (scan_en),
    .gclk        (mark_clock)
  );

  always_ff @(posedge mark_clock) begin
    if (rst) begin
      lane_active <= '0;
      start_index <= '0;
      end_index <= '0;
    end else begin
      if (start) begin
        lane_active <= w_mask;
        start_index <= write_index;
      end

      if (store_last) begin
        end_index <= write_index;
      end
    end
  end

  // TAKE STAGE

  // The sample and the target of a counted decision are selected in the cycle of the decision,
  // so that the residual stage starts from registers.
  logic                         take_clock;
  logic [LANES-1:0][W_BITS-1:0] taken_sample;
  logic [LANES-1:0][W_BITS-1:0] taken_target;

  mrd_clock_gate u_take_gate (
    .clk         (control_clock),
    .enable      (take | rst),
    .test_enable (scan_en),
    .gclk        (take_clock)
  );

  always_ff @(posedge take_clock) begin
    if (rst) begin
      taken_pattern <= '0;
      taken_sample <= '0;
      taken_target <= '0;
    end else begin
      taken_pattern <= pattern;
      taken_sample <= stored_sample;
      taken_target <= target[pattern];
    end
  end

  // RESIDUAL STAGE

  // Unused lanes are never loaded after the clear, so their residuals stay zero
  logic [LANES-1:0][W_BITS-1:0]   residual;
  logic [LANES-1:0][W_BITS-1:0]   sample_residual;
  logic [LANES-1:0][PATTERNS-1:0] lane_select;    // pattern_select copy per lane

  for (genvar l = 0; l < LANES; l++) begin : g_residual
    logic                     lane_clock;
    logic signed [W_BITS:0]   difference;
    logic        [W_BITS-1:0] saturated;
    logic        [W_BITS-1:0] residual_register;
    logic        [W_BITS-1:0] sample_register;
    logic      [PATTERNS-1:0] select_register;

    assign difference = signed'(taken_sample[l]) - signed'(taken_target[l]);
    assign saturated = (difference[W_BITS] != difference[W_BITS-1])
                     ? {difference[W_BITS], {(W_BITS - 1){~difference[W_BITS]}}}
                     : difference[W_BITS-1:0];

    mrd_clock_gate u_lane_gate (
      .clk         (control_clock),
      .enable      ((valid_taken & lane_active[l]) | clear),
      .test_enable (scan_en),
      .gclk        (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      if (clear) begin
        residual_register <= '0;
        sample_register <= '0;
        select_register <= '0;
      end else begin
        residual_register <= saturated;
        sample_register <= taken_sample[l];
        select_register <= taken_decoded;
      end
    end

    assign residual[l] = residual_register;
    assign sample_residual[l] = sample_register;
    assign lane_select[l] = select_register;
  end

  // PRODUCT STAGE

  // A product leaves this stage as a sum and a carry vector, and the accumulate stage adds them,
  // so that no carry chain of the multiply sits in this stage.
  function automatic logic [1:0][PRODUCT_BITS-1:0] carry_save_product(
    input logic [W_BITS-1:0] multiplicand,
    input logic [W_BITS-1:0] multiplier
  );
    logic [PRODUCT_BITS-1:0] row [ROWS];
    logic [PRODUCT_BITS-1:0] extended;
    logic [PRODUCT_BITS-1:0] first;
    logic [PRODUCT_BITS-1:0] second;
    logic [PRODUCT_BITS-1:0] third;
    int                      rows_left;
    int                      next;

    extended = PRODUCT_BITS'(signed'(multiplicand));

    // The sign bit has a negative weight, so its row is the inverted multiplicand plus one
    for (int j = 0; j < W_BITS - 1; j++) begin
      row[j] = multiplier[j] ? extended << j : '0;
    end
    row[W_BITS-1] = multiplier[W_BITS-1] ? ~extended << (W_BITS - 1) : '0;
    row[W_BITS] = multiplier[W_BITS-1] ? PRODUCT_BITS'(1) << (W_BITS - 1) : '0;

    // Three-to-two compression down to two rows
    rows_left = ROWS;
    while (rows_left > 2) begin
      next = 0;
      for (int k = 0; k + 2 < rows_left; k += 3) begin
        first = row[k];
        second = row[k + 1];
        third = row[k + 2];
        row[next] = first ^ second ^ third;
        row[next + 1] = ((first & second) | (first & third) | (second & third)) << 1;
        next += 2;
      end
      for (int k = rows_left - rows_left % 3; k < rows_left; k++) begin
        row[next] = row[k];
        next += 1;
      end
      rows_left = next;
    end

    return {row[1], row[0]};
  endfunction

  // A product of a pair with an unused lane is never loaded and holds the zero of the clear
  logic [PRODUCTS-1:0]                   pair_active;
  logic [PRODUCTS-1:0][PRODUCT_BITS-1:0] product_sum;
  logic [PRODUCTS-1:0][PRODUCT_BITS-1:0] product_carry;

  for (genvar i = 0; i < LANES; i++) begin : g_row
    for (genvar j = 0; j <= i; j++) begin : g_column
      localparam int K = coef_index(i, j);

      logic                              product_clock;
      logic [1:0][PRODUCT_BITS-1:0]      product_next;
      logic [1:0][PRODUCT_BITS-1:0]      product_register;

      assign pair_active[K] = lane_active[i] & lane_active[j];
      assign product_next = carry_save_product(residual[i], residual[j]);

      mrd_clock_gate u_product_gate (
        .clk         (control_clock),
        .enable      ((valid_residual & pair_active[K]) | clear),
        .test_enable (scan_en),
        .gclk        (product_clock)
      );

      always_ff @(posedge product_clock) begin
        if (clear) begin
          product_register <= '0;
        end else begin
          product_register <= product_next;
        end
      end

      assign product_sum[K] = product_register[0];
      assign product_carry[K] = product_register[1];
    end
  end

  // PATTERN SUMS AND COUNTS

  // One adder per lane and one incrementer serve every pattern, and the pattern gate picks the
  // group that loads the result. The clear is applied once here rather than in every group.
  // Each lane selects with its own copy of the pattern, which keeps the select fanout low.
  logic [COUNT_BITS-1:0]          count_selected;
  logic [LANES-1:0][SUM_BITS-1:0] sum_next;
  logic [COUNT_BITS-1:0]          count_next;

  always_comb begin
    count_selected = '0;
    for (int p = 0; p < PATTERNS; p++) begin
      if (pattern_select[p]) begin
        count_selected = count_selected | count[p];
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_sum_adder
    logic [PATTERNS-1:0][SUM_BITS-1:0] lane_sum;
    logic [SUM_BITS-1:0]               sum_selected;
    logic [SUM_BITS-1:0]               sum_added;

    for (genvar p = 0; p < PATTERNS; p++) begin : g_gather
      assign lane_sum[p] = sum[p][l];
    end

    always_comb begin
      sum_selected = '0;
      for (int p = 0; p < PATTERNS; p++) begin
        if (lane_select[l][p]) begin
          sum_selected = sum_selected | lane_sum[p];
        end
      end
    end

    assign sum_added = sum_selected + SUM_BITS'(signed'(sample_residual[l]));
    assign sum_next[l] = clear ? '0 : sum_added;
  end

  assign count_next = clear ? '0 : count_selected + 1'b1;

  for (genvar p = 0; p < PATTERNS; p++) begin : g_pattern
    logic                  pattern_clock;
    logic [COUNT_BITS-1:0] count_register;

    mrd_clock_gate u_pattern_gate (
      .clk         (control_clock),
      .enable      ((valid_residual & pattern_select[p]) | clear),
      .test_enable (scan_en),
      .gclk        (pattern_clock)
    );

    always_ff @(posedge pattern_clock) begin
      count_register <= count_next;
    end

    assign count[p] = count_register;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic                lane_clock;
      logic [SUM_BITS-1:0] sum_register;

      // On the control clock, not the pattern clock, so that the estimator has two levels of
      // gates like every other unit: the enable is the pattern gate's ANDed with the lane's
      mrd_clock_gate u_lane_gate (
        .clk         (control_clock),
        .enable      ((valid_residual & pattern_select[p] & lane_active[l]) | clear),
        .test_enable (scan_en),
        .gclk        (lane_clock)
      );

      always_ff @(posedge lane_clock) begin
        sum_register <= sum_next[l];
      end

      assign sum[p][l] = sum_register;
    end
  end

  // CROSS-PRODUCT ACCUMULATORS
  for (genvar k = 0; k < PRODUCTS; k++) begin : g_xprod
    logic                    xprod_clock;
    logic [PRODUCT_BITS-1:0] product;
    logic [XPROD_BITS-1:0]   xprod_register;

    // The two vectors add up to the signed product modulo 2^PRODUCT_BITS
    assign product = product_sum[k] + product_carry[k];

    mrd_clock_gate u_xprod_gate (
      .clk         (control_clock),
      .enable      ((valid_product & pair_active[k]) | clear),
      .test_enable (scan_en),
      .gclk        (xprod_clock)
    );

    always_ff @(posedge xprod_clock) begin
      if (clear) begin
        xprod_register <= '0;
      end else begin
        xprod_register <= xprod_register + XPROD_BITS'(signed'(product));
      end
    end

    assign xprod[k] = xprod_register;
  end

  // CHECKS

  // The sample store must hand the first counted decision its own sector start
  first_take_at_sector_start : assert property (
    @(posedge clk) disable iff (rst)
    !(take && !read_active) || dec_first
  );

  last_of_sector_ends_count : assert property (
    @(posedge clk) disable iff (rst)
    !(take && dec_last) || take_last
  );

endmodule
