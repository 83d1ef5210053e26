// Register file on the core clock, reached from the ring node by a request and acknowledge handshake.
module mrd_registers
  import mrd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Ring crossing
  input  logic req,
  input  logic write,
  input  logic [15:0] addr,
  input  logic [7:0] wdata,
  output logic ack,
  output logic refused,
  output logic [7:0] rdata,

  input  logic sector_active,

  // Noise estimator
  input  logic est_armed,
  input  logic est_running,
  input  logic est_done,
  input  logic [PRODUCTS-1:0][XPROD_BITS-1:0] xprod,
  input  logic [PATTERNS-1:0][LANES-1:0][SUM_BITS-1:0] sum,
  input  logic [PATTERNS-1:0][COUNT_BITS-1:0] count,

  // Configuration
  output logic [PRODUCTS-1:0][COEF_BITS-1:0] coef,
  output logic [PATTERNS-1:0][LANES-1:0][W_BITS-1:0] target,
  output logic est_start,
  output logic [COUNT_BITS-1:0] est_length
);

  // ADDRESS MAP
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_VERSION = 16'h0001;
  localparam logic [15:0] ADDR_CONTROL = 16'h0002;
  localparam logic [15:0] ADDR_STATUS = 16'h0003;
  localparam logic [15:0] ADDR_LENGTH_LOW = 16'h0004;
  localparam logic [15:0] ADDR_LENGTH_HIGH = 16'h0005;
  localparam logic [15:0] COEF_BASE = 16'h0010;
  localparam logic [15:0] TARGET_BASE = 16'h0040;
  localparam logic [15:0] XPROD_BASE = 16'h0100;
  localparam logic [15:0] SUM_BASE = 16'h0200;
  localparam logic [15:0] COUNT_BASE = 16'h0300;

  localparam logic [7:0] ID_VALUE = 8'h4D;
  localparam logic [7:0] VERSION_VALUE = 8'h01;
  localparam logic [COUNT_BITS-1:0] LENGTH_RESET = COUNT_BITS'(EST_MAX);
  localparam logic [COEF_BITS-1:0] COEF_ONE = COEF_BITS'(128);

  // Identity matrix, 1.0 on the diagonal
  function automatic logic [COEF_BITS-1:0] coef_reset(input int k);
    logic [COEF_BITS-1:0] value;
    value = '0;
    for (int i = 0; i < LANES; i++) begin
      if (k == coef_index(i, i)) begin
        value = COEF_ONE;
      end
    end
    return value;
  endfunction

  localparam int PRODUCT_BITS = $clog2(PRODUCTS);
  localparam int PATTERN_BITS = $clog2(PATTERNS);
  localparam int LANE_BITS = $clog2(LANES);
  localparam int COEF_INDEX_BITS = $clog2(2 * PRODUCTS);
  localparam int TARGET_INDEX_BITS = $clog2(2 * LANES * PATTERNS);
  localparam int XPROD_INDEX_BITS = $clog2(4 * PRODUCTS);
  localparam int SUM_INDEX_BITS = $clog2(4 * LANES * PATTERNS);
  localparam int COUNT_INDEX_BITS = $clog2(2 * PATTERNS);

  // HANDSHAKE
  logic request_seen;
  logic stage1_valid;
  logic stage2_valid;
  logic start;
  logic respond;

  mrd_sync u_request_sync (
    .clk (clk),
    .d   (req),
    .q   (request_seen)
  );

  // A request is taken once, when seen with no acknowledge up and no access in flight
  assign start = request_seen & ~ack & ~stage1_valid & ~stage2_valid & ~rst;

  // In reset every request not yet acknowledged is answered at once as refused
  assign respond = request_seen & ~ack & (stage2_valid | rst);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= start;
      stage2_valid <= stage1_valid;
    end
  end

  // The acknowledge has no reset branch, so that a core reset never drops it while the request is up
  always_ff @(posedge clk) begin
    if (respond) begin
      ack <= 1'b1;
    end else if (!request_seen) begin
      ack <= 1'b0;
    end
  end

  // COMMAND CAPTURE
  logic command_clk;
  logic command_write;
  logic [15:0] command_addr;
  logic [7:0] command_wdata;

  mrd_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= write;
    command_addr <= addr;
    command_wdata <= wdata;
  end

  // ADDRESS DECODE
  logic [15:0] coef_offset;
  logic [15:0] target_offset;
  logic [15:0] xprod_offset;
  logic [15:0] sum_offset;
  logic [15:0] count_offset;
  logic hit_control;
  logic hit_status;
  logic hit_length_low;
  logic hit_length_high;
  logic hit_coef;
  logic hit_target;
  logic hit_xprod;
  logic hit_sum;
  logic hit_count;
  logic hit_protected;

  assign coef_offset = command_addr - COEF_BASE;
  assign target_offset = command_addr - TARGET_BASE;
  assign xprod_offset = command_addr - XPROD_BASE;
  assign sum_offset = command_addr - SUM_BASE;
  assign count_offset = command_addr - COUNT_BASE;

  assign hit_control = command_addr == ADDR_CONTROL;
  assign hit_status = command_addr == ADDR_STATUS;
  assign hit_length_low = command_addr == ADDR_LENGTH_LOW;
  assign hit_length_high = command_addr == ADDR_LENGTH_HIGH;
  assign hit_coef = coef_offset < 16'(2 * PRODUCTS);
  assign hit_target = target_offset < 16'(2 * LANES * PATTERNS);
  assign hit_xprod = xprod_offset < 16'(4 * PRODUCTS);
  assign hit_sum = sum_offset < 16'(4 * LANES * PATTERNS);
  assign hit_count = count_offset < 16'(2 * PATTERNS);

  // Registers that a sector in progress reads
  assign hit_protected = hit_length_low | hit_length_high | hit_coef | hit_target;

  logic [PRODUCT_BITS-1:0] coef_product;
  logic coef_high;
  logic [PATTERN_BITS-1:0] target_pattern;
  logic [LANE_BITS-1:0] target_lane;
  logic target_high;

  assign coef_product = coef_offset[PRODUCT_BITS:1];
  assign coef_high = coef_offset[0];
  assign target_pattern = target_offset[LANE_BITS+PATTERN_BITS:LANE_BITS+1];
  assign target_lane = target_offset[LANE_BITS:1];
  assign target_high = target_offset[0];

  // WRITE STROBES
  logic write_valid;
  logic write_refused;
  logic write_allowed;
  logic coef_write;
  logic target_write;
  logic control_write;

  assign write_valid = stage1_valid & command_write;
  assign write_refused = write_valid & hit_protected & sector_active;
  assign write_allowed = write_valid & ~write_refused;
  assign coef_write = write_allowed & hit_coef;
  assign target_write = write_allowed & hit_target;
  assign control_write = (write_allowed & (hit_length_low | hit_length_high | hit_status)) | write_refused;

  // COEFFICIENTS
  logic coef_clk;

  mrd_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_write | rst),
    .test_enable (scan_en),
    .gclk        (coef_clk)
  );

  for (genvar k = 0; k < PRODUCTS; k++) begin : gen_coef
    logic [COEF_BITS-1:0] value;

    always_ff @(posedge coef_clk) begin
      if (rst) begin
        value <= coef_reset(k);
      end else if (coef_write && coef_product == PRODUCT_BITS'(k)) begin
        if (coef_high) begin
          value[COEF_BITS-1:8] <= command_wdata[COEF_BITS-9:0];
        end else begin
          value[7:0] <= command_wdata;
        end
      end
    end

    assign coef[k] = value;
  end

  // TARGETS
  for (genvar p = 0; p < PATTERNS; p++) begin : gen_target
    logic pattern_write;
    logic pattern_clk;

    assign pattern_write = target_write & (target_pattern == PATTERN_BITS'(p));

    mrd_clock_gate u_target_gate (
      .clk         (clk),
      .enable      (pattern_write | rst),
      .test_enable (scan_en),
      .gclk        (pattern_clk)
    );

    for (genvar l = 0; l < LANES; l++) begin : gen_lane
      logic [W_BITS-1:0] value;

      always_ff @(posedge pattern_clk) begin
        if (rst) begin
          value <= '0;
        end else if (pattern_write && target_lane == LANE_BITS'(l)) begin
          if (target_high) begin
            value[W_BITS-1:8] <= command_wdata[W_BITS-9:0];
          end else begin
            value[7:0] <= command_wdata;
          end
        end
      end

      assign target[p][l] = value;
    end
  end

  // CONTROL
  logic control_clk;
  logic write_dropped;

  mrd_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_write | rst),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      est_length <= LENGTH_RESET;
      write_dropped <= 1'b0;
    end else begin
      if (write_allowed && hit_length_low) begin
        est_length[7:0] <= command_wdata;
      end

      if (write_allowed && hit_length_high) begin
        est_length[COUNT_BITS-1:8] <= command_wdata[COUNT_BITS-9:0];
      end

      if (write_refused) begin
        write_dropped <= 1'b1;
      end else if (write_allowed && hit_status && command_wdata[4]) begin
        write_dropped <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      est_start <= 1'b0;
    end else begin
      est_start <= write_valid & hit_control & command_wdata[0];
    end
  end

  // READ BYTES
  // Each array is indexed by the address offset within its block. High bytes read sign-extended.
  logic [7:0] status_byte;
  logic [7:0] length_low_byte;
  logic [7:0] length_high_byte;
  logic [7:0] coef_bytes [2*PRODUCTS];
  logic [7:0] target_bytes [2*LANES*PATTERNS];
  logic [7:0] xprod_bytes [4*PRODUCTS];
  logic [7:0] sum_bytes [4*LANES*PATTERNS];
  logic [7:0] count_bytes [2*PATTERNS];

  assign status_byte = {3'b000, write_dropped, est_done, est_running, est_armed, sector_active};
  assign length_low_byte = est_length[7:0];
  assign length_high_byte = {{(16-COUNT_BITS){1'b0}}, est_length[COUNT_BITS-1:8]};

  for (genvar k = 0; k < PRODUCTS; k++) begin : gen_product_bytes
    logic [15:0] coef_word;
    logic [31:0] xprod_word;

    assign coef_word = {{(16-COEF_BITS){coef[k][COEF_BITS-1]}}, coef[k]};
    assign xprod_word = {{(32-XPROD_BITS){xprod[k][XPROD_BITS-1]}}, xprod[k]};

    for (genvar b = 0; b < 2; b++) begin : gen_coef_byte
      assign coef_bytes[2*k+b] = coef_word[8*b +: 8];
    end

    for (genvar b = 0; b < 4; b++) begin : gen_xprod_byte
      assign xprod_bytes[4*k+b] = xprod_word[8*b +: 8];
    end
  end

  for (genvar p = 0; p < PATTERNS; p++) begin : gen_pattern_bytes
    logic [15:0] count_word;

    assign count_word = {{(16-COUNT_BITS){1'b0}}, count[p]};

    for (genvar b = 0; b < 2; b++) begin : gen_count_byte
      assign count_bytes[2*p+b] = count_word[8*b +: 8];
    end

    for (genvar l = 0; l < LANES; l++) begin : gen_lane_bytes
      logic [15:0] target_word;
      logic [31:0] sum_word;

      assign target_word = {{(16-W_BITS){target[p][l][W_BITS-1]}}, target[p][l]};
      assign sum_word = {{(32-SUM_BITS){sum[p][l][SUM_BITS-1]}}, sum[p][l]};

      for (genvar b = 0; b < 2; b++) begin : gen_target_byte
        assign target_bytes[2*(LANES*p+l)+b] = target_word[8*b +: 8];
      end

      for (genvar b = 0; b < 4; b++) begin : gen_sum_byte
        assign sum_bytes[4*(LANES*p+l)+b] = sum_word[8*b +: 8];
      end
    end
  end

  // READ MUX
  // The wide result select and the small configuration select are registered apart and
  // joined only when the acknowledge is raised, one cycle later.
  logic [COEF_INDEX_BITS-1:0] coef_index_read;
  logic [TARGET_INDEX_BITS-1:0] target_index_read;
  logic [XPROD_INDEX_BITS-1:0] xprod_index_read;
  logic [SUM_INDEX_BITS-1:0] sum_index_read;
  logic [COUNT_INDEX_BITS-1:0] count_index_read;
  logic [7:0] config_byte;
  logic [7:0] result_byte;

  assign coef_index_read = coef_offset[COEF_INDEX_BITS-1:0];
  assign target_index_read = target_offset[TARGET_INDEX_BITS-1:0];
  assign xprod_index_read = xprod_offset[XPROD_INDEX_BITS-1:0];
  assign sum_index_read = sum_offset[SUM_INDEX_BITS-1:0];
  assign count_index_read = count_offset[COUNT_INDEX_BITS-1:0];

  always_comb begin
    config_byte = 8'h00;

    if (command_addr == ADDR_ID) begin
      config_byte = ID_VALUE;
    end

    if (command_addr == ADDR_VERSION) begin
      config_byte = VERSION_VALUE;
    end

    if (hit_status) begin
      config_byte = status_byte;
    end

    if (hit_length_low) begin
      config_byte = length_low_byte;
    end

    if (hit_length_high) begin
      config_byte = length_high_byte;
    end

    if (hit_coef) begin
      config_byte = coef_bytes[coef_index_read];
    end

    if (hit_target) begin
      config_byte = target_bytes[target_index_read];
    end
  end

  always_comb begin
    result_byte = 8'h00;

    if (hit_xprod) begin
      result_byte = xprod_bytes[xprod_index_read];
    end

    if (hit_sum) begin
      result_byte = sum_bytes[sum_index_read];
    end

    if (hit_count) begin
      result_byte = count_bytes[count_index_read];
    end
  end

  logic read_clk;
  logic [7:0] config_read;
  logic [7:0] result_read;
  logic refuse_pending;

  mrd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    config_read <= config_byte;
    result_read <= result_byte;
    refuse_pending <= write_refused;
  end

  // RESPONSE
  // Loaded only when the acknowledge rises and never cleared by reset, so the ring side
  // takes the data of its own access even when a core reset starts during the acknowledge.
  logic response_clk;

  mrd_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (rst) begin
      rdata <= 8'h00;
      refused <= 1'b1;
    end else begin
      rdata <= config_read | result_read;
      refused <= refuse_pending;
    end
  end

endmodule
