// Multi-read combining detector: window buffer, whitening, Viterbi detection and noise estimation.
module mrd
  import mrd_pkg::*;
(
  // CORE CLOCK AND RESET
  input  logic        core_clk,
  input  logic        core_rst_n,

  // SAMPLE STREAM
  input  logic [63:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // DECISION STREAM
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // REGISTER RING
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst;
  logic core_rst_port;
  logic ring_rst;
  logic ring_rst_port;

  mrd_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_port  (core_rst_port),
    .rst       (core_rst)
  );

  mrd_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_port  (ring_rst_port),
    .rst       (ring_rst)
  );

  // SAMPLE INPUT
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_first;
  logic        beat_last;
  logic [3:0]  beat_mask;
  logic        beat_ready;

  mrd_stream_in u_stream_in (
    .clk           (core_clk),
    .rst           (core_rst),
    .rst_port      (core_rst_port),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_mask     (beat_mask),
    .beat_ready    (beat_ready)
  );

  // WINDOW SEQUENCER
  logic       wr_en;
  logic       wr_half;
  logic [8:0] wr_word;
  logic       rd_valid;
  logic       rd_half;
  logic [9:0] rd_pos;
  logic       rd_first;
  logic       rd_last;
  logic [3:0] rd_mask;
  logic       beat_accepted;
  logic       dec_valid;
  logic       dec_bit;
  logic       dec_first;
  logic       dec_last;
  logic       sector_active;

  mrd_sequencer u_sequencer (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_mask     (beat_mask),
    .beat_ready    (beat_ready),
    .wr_en         (wr_en),
    .wr_half       (wr_half),
    .wr_word       (wr_word),
    .rd_valid      (rd_valid),
    .rd_half       (rd_half),
    .rd_pos        (rd_pos),
    .rd_first      (rd_first),
    .rd_last       (rd_last),
    .rd_mask       (rd_mask),
    .beat_accepted (beat_accepted),
    .dec_valid     (dec_valid),
    .dec_last      (dec_last),
    .sector_active (sector_active)
  );

  // WINDOW BUFFER
  logic                    x_valid;
  logic                    x_first;
  logic                    x_last;
  logic [3:0]              x_mask;
  logic [LANES-1:0][7:0]   x;

  mrd_window_buffer u_window_buffer (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .wr_en     (wr_en),
    .wr_half   (wr_half),
    .wr_word   (wr_word),
    .wr_data   (beat_data),
    .rd_valid  (rd_valid),
    .rd_half   (rd_half),
    .rd_pos    (rd_pos),
    .rd_first  (rd_first),
    .rd_last   (rd_last),
    .rd_mask   (rd_mask),
    .out_valid (x_valid),
    .out_first (x_first),
    .out_last  (x_last),
    .out_mask  (x_mask),
    .out_x     (x)
  );

  // WHITENING
  logic [PRODUCTS-1:0][COEF_BITS-1:0] coef;
  logic                               w_valid;
  logic                               w_first;
  logic                               w_last;
  logic [3:0]                         w_mask;
  logic [LANES-1:0][W_BITS-1:0]       w;

  mrd_whiten u_whiten (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .in_valid  (x_valid),
    .in_first  (x_first),
    .in_last   (x_last),
    .in_mask   (x_mask),
    .in_x      (x),
    .coef      (coef),
    .out_valid (w_valid),
    .out_first (w_first),
    .out_last  (w_last),
    .out_mask  (w_mask),
    .out_w     (w)
  );

  // BRANCH METRICS
  logic [PATTERNS-1:0][LANES-1:0][W_BITS-1:0] target;
  logic                                       bm_valid;
  logic                                       bm_first;
  logic                                       bm_last;
  logic [PATTERNS-1:0][BM_BITS-1:0]           bm;

  mrd_branch_metric u_branch_metric (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .in_valid  (w_valid),
    .in_first  (w_first),
    .in_last   (w_last),
    .in_mask   (w_mask),
    .in_w      (w),
    .target    (target),
    .out_valid (bm_valid),
    .out_first (bm_first),
    .out_last  (bm_last),
    .out_bm    (bm)
  );

  // ADD-COMPARE-SELECT
  logic                            acs_valid;
  logic                            acs_first;
  logic                            acs_last;
  logic [STATES-1:0]               acs_dec;
  logic [STATES-1:0][PM_BITS-1:0]  acs_pm;

  mrd_acs u_acs (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .in_valid  (bm_valid),
    .in_first  (bm_first),
    .in_last   (bm_last),
    .in_bm     (bm),
    .out_valid (acs_valid),
    .out_first (acs_first),
    .out_last  (acs_last),
    .out_dec   (acs_dec),
    .out_pm    (acs_pm)
  );

  // SURVIVOR AND BEST STATE
  mrd_survivor u_survivor (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .in_valid  (acs_valid),
    .in_first  (acs_first),
    .in_last   (acs_last),
    .in_dec    (acs_dec),
    .in_pm     (acs_pm),
    .dec_valid (dec_valid),
    .dec_bit   (dec_bit),
    .dec_first (dec_first),
    .dec_last  (dec_last)
  );

  // DECISION OUTPUT
  mrd_stream_out u_stream_out (
    .clk           (core_clk),
    .rst           (core_rst),
    .rst_port      (core_rst_port),
    .scan_en       (scan_en),
    .dec_valid     (dec_valid),
    .dec_bit       (dec_bit),
    .dec_last      (dec_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .beat_accepted (beat_accepted)
  );

  // NOISE ESTIMATOR
  logic                                          est_start;
  logic [COUNT_BITS-1:0]                         est_length;
  logic                                          est_armed;
  logic                                          est_running;
  logic                                          est_done;
  logic [PRODUCTS-1:0][XPROD_BITS-1:0]           xprod;
  logic [PATTERNS-1:0][LANES-1:0][SUM_BITS-1:0]  sum;
  logic [PATTERNS-1:0][COUNT_BITS-1:0]           count;

  mrd_noise_estimator u_noise_estimator (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .w_valid     (w_valid),
    .w_first     (w_first),
    .w_last      (w_last),
    .w_mask      (w_mask),
    .w           (w),
    .dec_valid   (dec_valid),
    .dec_bit     (dec_bit),
    .dec_first   (dec_first),
    .dec_last    (dec_last),
    .target      (target),
    .est_start   (est_start),
    .est_length  (est_length),
    .xprod       (xprod),
    .sum         (sum),
    .count       (count),
    .est_armed   (est_armed),
    .est_running (est_running),
    .est_done    (est_done)
  );

  // REGISTER ACCESS
  logic        ring_req;
  logic        ring_write;
  logic [15:0] ring_addr;
  logic [7:0]  ring_wdata;
  logic        core_ack;
  logic        core_refused;
  logic [7:0]  core_rdata;

  mrd_registers u_registers (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .req           (ring_req),
    .write         (ring_write),
    .addr          (ring_addr),
    .wdata         (ring_wdata),
    .ack           (core_ack),
    .refused       (core_refused),
    .rdata         (core_rdata),
    .sector_active (sector_active),
    .est_armed     (est_armed),
    .est_running   (est_running),
    .est_done      (est_done),
    .xprod         (xprod),
    .sum           (sum),
    .count         (count),
    .coef          (coef),
    .target        (target),
    .est_start     (est_start),
    .est_length    (est_length)
  );

  mrd_ring_node u_ring_node (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .rst_port       (ring_rst_port),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req            (ring_req),
    .write          (ring_write),
    .addr           (ring_addr),
    .wdata          (ring_wdata),
    .ack            (core_ack),
    .refused        (core_refused),
    .rdata          (core_rdata)
  );

  // SCAN OUTPUTS
  // Tied low here; the flow drives them from the last flop of each stitched chain.
  assign scan_out = '0;

endmodule
