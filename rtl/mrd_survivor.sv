// Register-exchange survivor memory that emits the best path's decisions in position order.
module mrd_survivor
  import mrd_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // Step from the add-compare-select array
  input  logic                           in_valid,
  input  logic                           in_first,
  input  logic                           in_last,
  input  logic [STATES-1:0]              in_dec,
  input  logic [STATES-1:0][PM_BITS-1:0] in_pm,

  // Decided bits
  output logic                           dec_valid,
  output logic                           dec_bit,
  output logic                           dec_first,
  output logic                           dec_last
);

  localparam int STEP_BITS = $clog2(DEPTH + 1);

  // CLOCK GATES
  logic step_clk;
  logic control_clk;
  logic held_valid;
  logic flush_active;

  mrd_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (in_valid | flush_active | rst),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  mrd_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (in_valid | held_valid | flush_active | rst),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  // REGISTER EXCHANGE
  // The newest MEMORY bits of the path into a state are the state index itself,
  // so only the older DEPTH - MEMORY bits of each path are stored.
  logic [STATES-1:0][DEPTH-1:MEMORY] path;
  logic [STATES-1:0][DEPTH-1:MEMORY] next_path;
  logic [STATES-1:0]                 column;
  logic [STATES-1:0]                 oldest;
  logic [STATES-1:0]                 exchange_dec;
  logic [MEMORY-1:0]                 best_state;

  // A flush step takes every state's predecessor from the half that holds best_state
  assign exchange_dec = flush_active ? {STATES{best_state[MEMORY-1]}} : in_dec;

  for (genvar s = 0; s < STATES; s++) begin : g_exchange
    localparam int ZERO_PREDECESSOR = s >> 1;
    localparam int ONE_PREDECESSOR = ZERO_PREDECESSOR + STATES / 2;

    logic [DEPTH-1:0] zero_row;
    logic [DEPTH-1:0] one_row;
    logic [DEPTH-1:0] chosen_row;

    assign zero_row = {path[ZERO_PREDECESSOR], MEMORY'(ZERO_PREDECESSOR)};
    assign one_row = {path[ONE_PREDECESSOR], MEMORY'(ONE_PREDECESSOR)};
    assign chosen_row = exchange_dec[s] ? one_row : zero_row;

    // Shift by one position, the oldest bit leaves as the column
    assign next_path[s] = chosen_row[DEPTH-2:MEMORY-1];
    assign column[s] = chosen_row[DEPTH-1];
    assign oldest[s] = path[s][DEPTH-1];
  end

  // Paths need no reset, because no bit from before a sector's first position is ever emitted
  always_ff @(posedge step_clk) begin
    path <= next_path;
  end

  // BEST STATE FIRST STAGE
  // Heap order, node k has children 2k and 2k+1, leaves at STATES to 2*STATES-1.
  // A right child wins only on a strictly smaller metric, so a tie keeps the lower index.
  logic [PM_BITS-1:0] node_pm [2:2*STATES-1];
  logic [MEMORY-1:0]  node_state [2:2*STATES-1];
  logic               node_column [2:2*STATES-1];

  // Right is smaller when the modulo difference reaches half the range
  function automatic logic smaller(input logic [PM_BITS-1:0] right, input logic [PM_BITS-1:0] left);
    logic [PM_BITS-1:0] difference;
    difference = right - left;
    return difference >= PM_BITS'(2 ** (PM_BITS - 1));
  endfunction

  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      node_pm[STATES + s] = in_pm[s];
      node_state[STATES + s] = MEMORY'(s);
      node_column[STATES + s] = column[s];
    end

    for (int k = STATES - 1; k >= 2; k--) begin
      if (smaller(node_pm[2 * k + 1], node_pm[2 * k])) begin
        node_pm[k] = node_pm[2 * k + 1];
        node_state[k] = node_state[2 * k + 1];
        node_column[k] = node_column[2 * k + 1];
      end else begin
        node_pm[k] = node_pm[2 * k];
        node_state[k] = node_state[2 * k];
        node_column[k] = node_column[2 * k];
      end
    end
  end

  // First stage registers, nodes 2 and 3
  logic [1:0][PM_BITS-1:0] held_pm;
  logic [1:0][MEMORY-1:0]  held_state;
  logic [1:0]              held_column;
  logic                    held_emit;
  logic                    held_last;
  logic [STEP_BITS-1:0]    steps;  // steps of the sector so far, saturating at DEPTH

  always_ff @(posedge step_clk) begin
    for (int i = 0; i < 2; i++) begin
      held_pm[i] <= node_pm[2 + i];
      held_state[i] <= node_state[2 + i];
      held_column[i] <= node_column[2 + i];
    end
    // Emit from position DEPTH of the sector on
    held_emit <= ~in_first & (steps == STEP_BITS'(DEPTH));
    held_last <= in_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= in_valid;
    end
  end

  // BEST STATE SECOND STAGE
  logic              root_right;
  logic [MEMORY-1:0] root_state;
  logic              root_column;

  assign root_right = smaller(held_pm[1], held_pm[0]);
  assign root_state = root_right ? held_state[1] : held_state[0];
  assign root_column = root_right ? held_column[1] : held_column[0];

  // FLUSH
  // After a sector's last step the exchange runs DEPTH more steps that extend the best path
  // with zeros, and each step emits that path's oldest bit. best_state follows the path.
  // A sector shorter than DEPTH drops the first DEPTH - N of these bits, which belong to no
  // position of the sector.
  logic [STEP_BITS-1:0] flush_remaining;
  logic                 flush_emit;
  logic                 flush_bit;

  assign flush_emit = flush_active & (flush_remaining <= steps);
  assign flush_bit = oldest[best_state];

  // CONTROL
  logic emit;
  logic first_pending;

  assign emit = (held_valid & held_emit) | flush_emit;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      flush_active <= 1'b0;
    end else begin
      if (held_valid & held_last) begin
        flush_active <= 1'b1;
      end else if (flush_active & (flush_remaining == STEP_BITS'(1))) begin
        flush_active <= 1'b0;
      end
    end
  end

  // A sector's first step sets every counter that an emission reads, so these need no reset
  always_ff @(posedge control_clk) begin
    if (in_valid & in_first) begin
      first_pending <= 1'b1;
    end else if (emit) begin
      first_pending <= 1'b0;
    end

    if (in_valid) begin
      if (in_first) begin
        steps <= STEP_BITS'(1);
      end else if (steps != STEP_BITS'(DEPTH)) begin
        steps <= steps + 1'b1;
      end
    end

    if (held_valid) begin
      best_state <= root_state;
      flush_remaining <= STEP_BITS'(DEPTH);
    end else if (flush_active) begin
      best_state <= best_state << 1;
      flush_remaining <= flush_remaining - 1'b1;
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= emit;
    end
  end

  // Bit, first and last mean something only with dec_valid, so they carry no reset
  always_ff @(posedge control_clk) begin
    if (emit) begin
      dec_bit <= flush_active ? flush_bit : root_column;
      dec_first <= first_pending;
      dec_last <= flush_active & (flush_remaining == STEP_BITS'(1));
    end
  end

  // SEQUENCING RULE
  // A step during a flush would overwrite the paths being emitted, and the sequencer holds
  // a sector's first position back until the previous sector's last decision has left.
  always @(posedge clk) begin
    if (!rst) begin
      no_step_during_flush : assert (!(in_valid && (flush_active || (held_valid && held_last))));
    end
  end

endmodule
