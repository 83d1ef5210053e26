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

  localparam int PRODUCT_BITS = $clog2(PRODUCTS);
  localparam int PATTERN_BITS = $clog2(PATTERNS);
  localparam int LANE_BITS = $clog2(LANES);

  // Bytes per block, and rows of 16 bytes per block for the read mux
  localparam int CONTROL_BYTES = 6;
  localparam int COEF_BYTES = 2 * PRODUCTS;
  localparam int TARGET_BYTES = 2 * LANES * PATTERNS;
  localparam int XPROD_BYTES = 4 * PRODUCTS;
  localparam int SUM_BYTES = 4 * LANES * PATTERNS;
  localparam int COUNT_BYTES = 2 * PATTERNS;
  localparam int COEF_ROWS = (COEF_BYTES + 15) / 16;
  localparam int TARGET_ROWS = (TARGET_BYTES + 15) / 16;
  localparam int XPROD_ROWS = (XPROD_BYTES + 15) / 16;
  localparam int SUM_ROWS = (SUM_BYTES + 15) / 16;
  localparam int COUNT_ROWS = (COUNT_BYTES + 15) / 16;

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
  logic hit_control_block;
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

  assign hit_control_block = command_addr[15:4] == 12'h000;
  assign hit_control = command_addr == ADDR_CONTROL;
  assign hit_status = command_addr == ADDR_STATUS;
  assign hit_length_low = command_addr == ADDR_LENGTH_LOW;
  assign hit_length_high = command_addr == ADDR_LENGTH_HIGH;
  assign hit_coef = coef_offset < 16'(COEF_BYTES);
  assign hit_target = target_offset < 16'(TARGET_BYTES);
  assign hit_xprod = xprod_offset < 16'(XPROD_BYTES);
  assign hit_sum = sum_offset < 16'(SUM_BYTES);
  assign hit_count = count_offset < 16'(COUNT_BYTES);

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

  // WRITE DECODE
  // Decoded in the first access cycle and registered with the read select, so that the
  // write in the second cycle is a short path from flops to the group clock gates.
  logic write_valid;
  logic write_blocked;
  logic write_allowed;
  logic stage_clk;
  logic write_refused;
  logic write_coef;
  logic write_target;
  logic write_length_low;
  logic write_length_high;
  logic write_status;
  logic write_control;

  assign write_valid = stage1_valid & command_write;
  assign write_blocked = hit_protected & sector_active;
  assign write_allowed = write_valid & ~write_blocked;

  mrd_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    write_refused <= write_valid & write_blocked;
    write_coef <= write_allowed & hit_coef;
    write_target <= write_allowed & hit_target;
    write_length_low <= write_allowed & hit_length_low;
    write_length_high <= write_allowed & hit_length_high;
    write_status <= write_allowed & hit_status & command_wdata[4];
    write_control <= write_allowed & hit_control & command_wdata[0];
  end

  // WRITE STROBES
  logic coef_strobe;
  logic target_strobe;
  logic length_low_strobe;
  logic length_high_strobe;
  logic dropped_set;
  logic dropped_clear;
  logic control_strobe;

  assign coef_strobe = stage2_valid & write_coef;
  assign target_strobe = stage2_valid & write_target;
  assign length_low_strobe = stage2_valid & write_length_low;
  assign length_high_strobe = stage2_valid & write_length_high;
  assign dropped_set = stage2_valid & write_refused;
  assign dropped_clear = stage2_valid & write_status;
  assign control_strobe = length_low_strobe | length_high_strobe | dropped_set | dropped_clear;

  // COEFFICIENTS
  logic coef_clk;

  mrd_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_strobe | rst),
    .test_enable (scan_en),
    .gclk        (coef_clk)
  );

  for (genvar k = 0; k < PRODUCTS; k++) begin : gen_coef
    logic [COEF_BITS-1:0] value;

    always_ff @(posedge coef_clk) begin
      if (rst) begin
        value <= coef_reset(k);
      end else if (coef_strobe && coef_product == PRODUCT_BITS'(k)) begin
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

    assign pattern_write = target_strobe & (target_pattern == PATTERN_BITS'(p));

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
    .enable      (control_strobe | rst),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      est_length <= LENGTH_RESET;
      write_dropped <= 1'b0;
    end else begin
      if (length_low_strobe) begin
        est_length[7:0] <= command_wdata;
      end

      if (length_high_strobe) begin
        est_length[COUNT_BITS-1:8] <= command_wdata[COUNT_BITS-9:0];
      end

      if (dropped_set) begin
        write_dropped <= 1'b1;
      end else if (dropped_clear) begin
        write_dropped <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      est_start <= 1'b0;
    end else begin
      est_start <= stage2_valid & write_control;
    end
  end

  // READ DECODE
  // The byte's column and its row of 16 bytes within the block are registered one-hot, so
  // that the read in the second access cycle is an AND-OR of flop outputs. This came out
  // smaller than a mux tree indexed by the address, at the same timing.
  logic [15:0] column_select;
  logic control_row;
  logic [COEF_ROWS-1:0] coef_rows;
  logic [TARGET_ROWS-1:0] target_rows;
  logic [XPROD_ROWS-1:0] xprod_rows;
  logic [SUM_ROWS-1:0] sum_rows;
  logic [COUNT_ROWS-1:0] count_rows;

  always_ff @(posedge stage_clk) begin
    column_select <= 16'h0001 << command_addr[3:0];
    control_row <= hit_control_block;
    coef_rows <= hit_coef ? COEF_ROWS'(1) << coef_offset[7:4] : '0;
    target_rows <= hit_target ? TARGET_ROWS'(1) << target_offset[7:4] : '0;
    xprod_rows <= hit_xprod ? XPROD_ROWS'(1) << xprod_offset[7:4] : '0;
    sum_rows <= hit_sum ? SUM_ROWS'(1) << sum_offset[7:4] : '0;
    count_rows <= hit_count ? COUNT_ROWS'(1) << count_offset[7:4] : '0;
  end

  // READ BYTES
  // Each array is indexed by the address offset within its block. High bytes read sign-extended.
  logic [7:0] control_bytes [CONTROL_BYTES];
  logic [7:0] coef_bytes [COEF_BYTES];
  logic [7:0] target_bytes [TARGET_BYTES];
  logic [7:0] xprod_bytes [XPROD_BYTES];
  logic [7:0] sum_bytes [SUM_BYTES];
  logic [7:0] count_bytes [COUNT_BYTES];

  assign control_bytes[0] = ID_VALUE;
  assign control_bytes[1] = VERSION_VALUE;
  assign control_bytes[2] = 8'h00;
  assign control_bytes[3] = {3'b000, write_dropped, est_done, est_running, est_armed, sector_active};
  assign control_bytes[4] = est_length[7:0];
  assign control_bytes[5] = {{(16-COUNT_BITS){1'b0}}, est_length[COUNT_BITS-1:8]};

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
  logic [7:0] read_byte;

  always_comb begin
    read_byte = 8'h00;

    for (int i = 0; i < CONTROL_BYTES; i++) begin
      read_byte = read_byte | ({8{control_row & column_select[i]}} & control_bytes[i]);
    end

    for (int i = 0; i < COEF_BYTES; i++) begin
      read_byte = read_byte | ({8{coef_rows[i/16] & column_select[i%16]}} & coef_bytes[i]);
    end

    for (int i = 0; i < TARGET_BYTES; i++) begin
      read_byte = read_byte | ({8{target_rows[i/16] & column_select[i%16]}} & target_bytes[i]);
    end

    for (int i = 0; i < XPROD_BYTES; i++) begin
      read_byte = read_byte | ({8{xprod_rows[i/16] & column_select[i%16]}} & xprod_bytes[i]);
    end

    for (int i = 0; i < SUM_BYTES; i++) begin
      read_byte = read_byte | ({8{sum_rows[i/16] & column_select[i%16]}} & sum_bytes[i]);
    end

    for (int i = 0; i < COUNT_BYTES; i++) begin
      read_byte = read_byte | ({8{count_rows[i/16] & column_select[i%16]}} & count_bytes[i]);
    end
  end

  // RESPONSE
  // Loaded only when the acknowledge rises and never cleared by reset, so the ring side
  // takes the data of its own access even when a core reset starts during the acknowledge.
  // The read data is taken in the same cycle as the write, the second of the access.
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
      rdata <= read_byte;
      refused <= write_refused;
    end
  end

endmodule
