// Ring node that forwards every byte and turns frames for this block into register accesses.
module mrd_ring_node
  import mrd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_port,
  input  logic scan_en,

  // Ring
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,

  // Core crossing
  output logic req,
  output logic write,
  output logic [15:0] addr,
  output logic [7:0] wdata,
  input  logic ack,
  input  logic refused,
  input  logic [7:0] rdata
);

  // FRAME BYTES
  localparam logic [3:0] BYTE_COMMAND = 4'd0;
  localparam logic [3:0] BYTE_WDATA = 4'd3;
  localparam logic [3:0] BYTE_RDATA = 4'd8;
  localparam logic [3:0] BYTE_STATUS = 4'd9;
  localparam logic [3:0] BYTE_LIMIT = 4'd10;

  // INPUT FRAME
  // After a reset the rest of a frame already under way is dropped, so that its tail is
  // never taken as a new frame here or further along the ring.
  logic tail_skip;
  logic accept;
  logic [3:0] byte_index;
  logic frame_match;
  logic frame_write;

  assign accept = ring_in_valid & ~tail_skip & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_skip <= ring_in_valid;
    end else begin
      tail_skip <= tail_skip & ring_in_valid;
    end
  end

  // Index of the byte at the input, held at BYTE_LIMIT from byte 10 on
  always_ff @(posedge clk) begin
    if (!accept) begin
      byte_index <= BYTE_COMMAND;
    end else if (byte_index != BYTE_LIMIT) begin
      byte_index <= byte_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_match <= 1'b0;
      frame_write <= 1'b0;
    end else if (accept && byte_index == BYTE_COMMAND) begin
      frame_match <= ring_in_data[6:0] == RING_NODE_ID;
      frame_write <= ring_in_data[7];
    end
  end

  // FORWARD PATH
  logic forward_valid;
  logic [7:0] forward_data;
  logic slot_rdata;
  logic slot_status;
  logic [7:0] rdata_byte;
  logic [3:0] status_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_valid <= 1'b0;
      slot_rdata <= 1'b0;
      slot_status <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      forward_valid <= accept;
      slot_rdata <= accept & frame_match & (byte_index == BYTE_RDATA);
      slot_status <= accept & frame_match & (byte_index == BYTE_STATUS);
      ring_out_valid <= forward_valid & ~rst_port;
    end
  end

  always_ff @(posedge clk) begin
    forward_data <= ring_in_data;

    if (slot_rdata) begin
      ring_out_data <= rdata_byte;
    end else if (slot_status) begin
      ring_out_data <= {4'b0000, status_held};
    end else begin
      ring_out_data <= forward_data;
    end
  end

  // HANDSHAKE
  logic ack_seen;
  logic idle;
  logic issue;
  logic collide;
  logic capture;
  logic done;

  mrd_sync u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_seen)
  );

  // Idle only once the acknowledge of the last access is seen low, after a reset too
  assign idle = ~req & ~ack_seen;
  assign issue = accept & frame_match & (byte_index == BYTE_WDATA) & idle;
  assign collide = accept & frame_match & (byte_index == BYTE_WDATA) & ~idle;
  assign capture = req & ack_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      req <= 1'b0;
      done <= 1'b0;
    end else if (issue) begin
      req <= 1'b1;
      done <= 1'b0;
    end else if (capture) begin
      req <= 1'b0;
      done <= 1'b1;
    end
  end

  // Command held while the request is up
  logic command_clk;

  mrd_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (command_clk)
  );

  // Bytes 1 and 2 sit in the output and forward registers when byte 3 arrives
  always_ff @(posedge command_clk) begin
    write <= frame_write;
    addr <= {ring_out_data, forward_data};
    wdata <= ring_in_data;
  end

  // Response taken when the acknowledge is seen and held for the frame's slots
  logic response_clk;
  logic response_refused;
  logic [7:0] response_data;

  mrd_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_refused <= refused;
    response_data <= rdata;
  end

  // FRAME OUTCOME
  logic frame_issued;
  logic frame_busy;
  logic frame_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_issued <= 1'b0;
      frame_busy <= 1'b0;
    end else if (accept && byte_index == BYTE_COMMAND) begin
      frame_issued <= 1'b0;
      frame_busy <= 1'b0;
    end else begin
      if (issue) begin
        frame_issued <= 1'b1;
      end

      if (collide) begin
        frame_busy <= 1'b1;
      end
    end
  end

  // The outcome is fixed when byte 8 leaves, and byte 9 reports that same outcome
  assign frame_done = frame_issued & done;
  assign rdata_byte = (frame_done & ~write) ? response_data : 8'h00;

  always_ff @(posedge clk) begin
    if (slot_rdata) begin
      status_held <= {frame_issued & ~done, frame_busy, frame_done & response_refused, frame_done & ~response_refused};
    end
  end

endmodule
