// Skid buffer on the sample stream that tags every beat with its sector's read mask.
module mrd_stream_in
  import mrd_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_port,
  input  logic             scan_en,

  // Sample stream
  input  logic [63:0]      s_axis_tdata,
  input  logic [LANES-1:0] s_axis_tuser,
  input  logic             s_axis_tlast,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,

  // Beats to the sequencer
  output logic             beat_valid,
  output logic [63:0]      beat_data,
  output logic             beat_first,
  output logic             beat_last,
  output logic [LANES-1:0] beat_mask,
  input  logic             beat_ready
);

  localparam int POSITION_BITS = LANES * X_BITS;

  logic             ready;
  logic             expect_first;
  logic [LANES-1:0] sector_mask;

  logic             out_valid;
  logic [63:0]      out_data;
  logic             out_first;
  logic             out_last;
  logic [LANES-1:0] out_mask;

  logic             skid_valid;
  logic [63:0]      skid_data;
  logic             skid_first;
  logic             skid_last;
  logic [LANES-1:0] skid_mask;

  // FLOW CONTROL
  logic accept;
  logic out_free;
  logic load_out;
  logic load_skid;
  logic out_valid_next;
  logic skid_valid_next;

  assign accept = s_axis_tvalid & ready;
  assign out_free = ~out_valid | beat_ready;
  assign load_out = out_free & (skid_valid | accept);
  assign load_skid = ~out_free & accept;

  assign out_valid_next = out_free ? (skid_valid | accept) : 1'b1;
  assign skid_valid_next = out_free ? 1'b0 : (skid_valid | accept);

  // tready is a plain flop that falls one cycle ahead of rst, so that no beat
  // is accepted in a cycle where the logic behind the port is in reset
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      expect_first <= 1'b1;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready <= ~skid_valid_next & ~rst_port;
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
      if (accept) begin
        expect_first <= s_axis_tlast;
      end
    end
  end

  // SECTOR MASK
  // The mask is taken from tuser on a sector's first beat only and then
  // travels with every beat of that sector.
  logic [LANES-1:0] incoming_mask;
  logic             mask_clock;

  assign incoming_mask = expect_first ? s_axis_tuser : sector_mask;

  mrd_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      ((accept & expect_first) | rst),
    .test_enable (scan_en),
    .gclk        (mask_clock)
  );

  always_ff @(posedge mask_clock) begin
    if (rst) begin
      sector_mask <= '0;
    end else begin
      sector_mask <= s_axis_tuser;
    end
  end

  // OUTPUT REGISTER SOURCE
  logic [63:0]      source_data;
  logic             source_first;
  logic             source_last;
  logic [LANES-1:0] source_mask;

  assign source_data = skid_valid ? skid_data : s_axis_tdata;
  assign source_first = skid_valid ? skid_first : expect_first;
  assign source_last = skid_valid ? skid_last : s_axis_tlast;
  assign source_mask = skid_valid ? skid_mask : incoming_mask;

  // OUTPUT REGISTER CONTROL
  logic out_clock;

  mrd_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_out | rst),
    .test_enable (scan_en),
    .gclk        (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (rst) begin
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_mask <= '0;
    end else begin
      out_first <= source_first;
      out_last <= source_last;
      out_mask <= source_mask;
    end
  end

  // SKID REGISTER CONTROL
  logic skid_clock;

  mrd_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_skid | rst),
    .test_enable (scan_en),
    .gclk        (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    if (rst) begin
      skid_first <= 1'b0;
      skid_last <= 1'b0;
      skid_mask <= '0;
    end else begin
      skid_first <= expect_first;
      skid_last <= s_axis_tlast;
      skid_mask <= incoming_mask;
    end
  end

  // LANE DATA
  // Each lane owns one byte of both positions of a beat. A lane that the
  // sector's mask leaves unused is never loaded.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic                   out_lane_clock;
    logic                   skid_lane_clock;
    logic [1:0][X_BITS-1:0] out_byte;
    logic [1:0][X_BITS-1:0] skid_byte;

    mrd_clock_gate u_out_lane_gate (
      .clk         (clk),
      .enable      ((load_out & source_mask[lane]) | rst),
      .test_enable (scan_en),
      .gclk        (out_lane_clock)
    );

    mrd_clock_gate u_skid_lane_gate (
      .clk         (clk),
      .enable      ((load_skid & incoming_mask[lane]) | rst),
      .test_enable (scan_en),
      .gclk        (skid_lane_clock)
    );

    always_ff @(posedge out_lane_clock) begin
      if (rst) begin
        out_byte <= '0;
      end else begin
        out_byte[0] <= source_data[lane * X_BITS +: X_BITS];
        out_byte[1] <= source_data[POSITION_BITS + lane * X_BITS +: X_BITS];
      end
    end

    always_ff @(posedge skid_lane_clock) begin
      if (rst) begin
        skid_byte <= '0;
      end else begin
        skid_byte[0] <= s_axis_tdata[lane * X_BITS +: X_BITS];
        skid_byte[1] <= s_axis_tdata[POSITION_BITS + lane * X_BITS +: X_BITS];
      end
    end

    assign out_data[lane * X_BITS +: X_BITS] = out_byte[0];
    assign out_data[POSITION_BITS + lane * X_BITS +: X_BITS] = out_byte[1];
    assign skid_data[lane * X_BITS +: X_BITS] = skid_byte[0];
    assign skid_data[POSITION_BITS + lane * X_BITS +: X_BITS] = skid_byte[1];
  end

  // OUTPUTS
  assign s_axis_tready = ready;
  assign beat_valid = out_valid;
  assign beat_data = out_data;
  assign beat_first = out_first;
  assign beat_last = out_last;
  assign beat_mask = out_mask;

endmodule
