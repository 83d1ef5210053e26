// Window buffer of two ping-pong halves in four single-port SRAMs.
module mrd_window_buffer
  import mrd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // Write port
  input  logic                         wr_en,
  input  logic                         wr_half,
  input  logic [8:0]                   wr_word,
  input  logic [63:0]                  wr_data,

  // Read port
  input  logic                         rd_valid,
  input  logic                         rd_half,
  input  logic [9:0]                   rd_pos,
  input  logic                         rd_first,
  input  logic                         rd_last,
  input  logic [LANES-1:0]             rd_mask,

  // Positions to the whitening
  output logic                         out_valid,
  output logic                         out_first,
  output logic                         out_last,
  output logic [LANES-1:0]             out_mask,
  output logic [LANES-1:0][X_BITS-1:0] out_x
);

  localparam int SRAMS = 4;

  // SRAM PORTS
  // Half h is SRAMs 2h and 2h+1, and the top word bit picks one of the two.
  // The sequencer drives both ports from its own flops, and only the even
  // position of a word reads the SRAM.
  logic [1:0]             write_sram;
  logic [1:0]             read_sram;
  logic [SRAMS-1:0]       write_hit;
  logic [SRAMS-1:0]       read_hit;
  logic [SRAMS-1:0]       sram_ce;
  logic [SRAMS-1:0][7:0]  sram_addr;
  logic [SRAMS-1:0][63:0] sram_rdata;

  assign write_sram = {wr_half, wr_word[8]};
  assign read_sram = {rd_half, rd_pos[9]};

  for (genvar index = 0; index < SRAMS; index++) begin : gen_port
    assign write_hit[index] = wr_en & (write_sram == 2'(index));
    assign read_hit[index] = rd_valid & ~rd_pos[0] & (read_sram == 2'(index));
    assign sram_ce[index] = write_hit[index] | read_hit[index];
    assign sram_addr[index] = write_hit[index] ? wr_word[7:0] : rd_pos[8:1];
  end

  mrd_sram_256x64 u_sram0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (write_hit[0]),
    .addr  (sram_addr[0]),
    .wdata (wr_data),
    .rdata (sram_rdata[0])
  );

  mrd_sram_256x64 u_sram1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (write_hit[1]),
    .addr  (sram_addr[1]),
    .wdata (wr_data),
    .rdata (sram_rdata[1])
  );

  mrd_sram_256x64 u_sram2 (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (write_hit[2]),
    .addr  (sram_addr[2]),
    .wdata (wr_data),
    .rdata (sram_rdata[2])
  );

  mrd_sram_256x64 u_sram3 (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (write_hit[3]),
    .addr  (sram_addr[3]),
    .wdata (wr_data),
    .rdata (sram_rdata[3])
  );

  // STAGE 1 CONTROL
  logic             read_valid;
  logic             read_first;
  logic             read_last;
  logic             read_odd;
  logic [1:0]       read_source;
  logic [LANES-1:0] lane_enable;
  logic             read_clock;
  logic             lane_enable_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= rd_valid;
    end
  end

  mrd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_valid | rst),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (rst) begin
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_odd <= 1'b0;
      read_source <= '0;
    end else begin
      read_first <= rd_first;
      read_last <= rd_last;
      read_odd <= rd_pos[0];
      read_source <= read_sram;
    end
  end

  // Lane enables of this unit, taken at the sector's first position
  mrd_clock_gate u_lane_enable_gate (
    .clk         (clk),
    .enable      ((rd_valid & rd_first) | rst),
    .test_enable (scan_en),
    .gclk        (lane_enable_clock)
  );

  always_ff @(posedge lane_enable_clock) begin
    if (rst) begin
      lane_enable <= '0;
    end else begin
      lane_enable <= rd_mask;
    end
  end

  // STAGE 2 CONTROL
  logic output_clock;
  logic mask_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read_valid;
    end
  end

  mrd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_valid | rst),
    .test_enable (scan_en),
    .gclk        (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (rst) begin
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_first <= read_first;
      out_last <= read_last;
    end
  end

  mrd_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      ((read_valid & read_first) | rst),
    .test_enable (scan_en),
    .gclk        (mask_clock)
  );

  always_ff @(posedge mask_clock) begin
    if (rst) begin
      out_mask <= '0;
    end else begin
      out_mask <= lane_enable;
    end
  end

  // LANE DATA
  // The SRAM word is captured in the cycle after its read. The even position
  // goes straight to the output and the odd one is held for the next read
  // position, so every word is read once.
  logic [63:0] read_word;

  assign read_word = sram_rdata[read_source];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic              held_clock;
    logic              sample_clock;
    logic [X_BITS-1:0] held;
    logic [X_BITS-1:0] sample;

    mrd_clock_gate u_held_gate (
      .clk         (clk),
      .enable      ((read_valid & ~read_odd & lane_enable[lane]) | rst),
      .test_enable (scan_en),
      .gclk        (held_clock)
    );

    mrd_clock_gate u_sample_gate (
      .clk         (clk),
      .enable      ((read_valid & lane_enable[lane]) | rst),
      .test_enable (scan_en),
      .gclk        (sample_clock)
    );

    always_ff @(posedge held_clock) begin
      if (rst) begin
        held <= '0;
      end else begin
        held <= read_word[(LANES + lane) * X_BITS +: X_BITS];
      end
    end

    always_ff @(posedge sample_clock) begin
      if (rst) begin
        sample <= '0;
      end else if (read_odd) begin
        sample <= held;
      end else begin
        sample <= read_word[lane * X_BITS +: X_BITS];
      end
    end

    assign out_x[lane] = sample;
  end

endmodule
