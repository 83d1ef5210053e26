// Decision packer and output buffer of the decision stream.
module mrd_stream_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,
  input  logic        scan_en,

  // Decisions from the survivor
  input  logic        dec_valid,
  input  logic        dec_bit,
  input  logic        dec_last,

  // Decision stream
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // Credits to the sequencer
  output logic        beat_accepted
);

  localparam int BYTES = 4;
  localparam int BUFFER_BEATS = 3;

  // PACKER
  // Bits are written LSB first. Starting a byte clears its higher bits, and a
  // sector's last bit also clears the bytes above it, so the last beat is
  // padded with zeros without clearing the packer between beats.
  logic [4:0]            bit_index;
  logic [BYTES-1:0][7:0] pack_data;
  logic                  pack_full;
  logic                  pack_last;
  logic                  complete;
  logic                  push;
  logic                  index_clock;
  logic                  pack_clock;

  assign complete = dec_valid & (dec_last | (&bit_index));

  mrd_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (dec_valid | rst),
    .test_enable (scan_en),
    .gclk        (index_clock)
  );

  always_ff @(posedge index_clock) begin
    if (rst | complete) begin
      bit_index <= '0;
    end else begin
      bit_index <= bit_index + 1'b1;
    end
  end

  logic [BYTES-1:0] current_byte;
  logic [BYTES-1:0] upper_bytes;
  logic [2:0]       bit_offset;

  assign current_byte = 4'b0001 << bit_index[4:3];
  assign upper_bytes = 4'b1110 << bit_index[4:3];
  assign bit_offset = bit_index[2:0];

  for (genvar index = 0; index < BYTES; index++) begin : gen_pack_byte
    logic       byte_clock;
    logic       current;
    logic       above;
    logic [7:0] value;
    logic [7:0] value_next;

    assign current = current_byte[index];
    assign above = upper_bytes[index];

    always_comb begin
      for (int position = 0; position < 8; position++) begin
        if (!current) begin
          value_next[position] = 1'b0;
        end else if (3'(position) < bit_offset) begin
          value_next[position] = value[position];
        end else if (3'(position) == bit_offset) begin
          value_next[position] = dec_bit;
        end else begin
          value_next[position] = 1'b0;
        end
      end
    end

    mrd_clock_gate u_byte_gate (
      .clk         (clk),
      .enable      ((dec_valid & (current | (dec_last & above))) | rst),
      .test_enable (scan_en),
      .gclk        (byte_clock)
    );

    always_ff @(posedge byte_clock) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= value_next;
      end
    end

    assign pack_data[index] = value;
  end

  mrd_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (complete | rst),
    .test_enable (scan_en),
    .gclk        (pack_clock)
  );

  always_ff @(posedge pack_clock) begin
    if (rst) begin
      pack_last <= 1'b0;
    end else begin
      pack_last <= dec_last;
    end
  end

  // Credits make sure that no bit arrives while a finished beat waits here behind a full buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      pack_full <= 1'b0;
    end else begin
      pack_full <= (pack_full & ~push) | complete;
    end
  end

  // OUTPUT BUFFER
  // The output register is the head of the buffer, so tdata and tvalid come
  // straight from flops. Three more beats wait behind it.
  logic                              out_valid;
  logic [31:0]                       out_data;
  logic                              out_last;
  logic [BUFFER_BEATS-1:0][31:0]     buffer_data;
  logic [BUFFER_BEATS-1:0]           buffer_last;
  logic [1:0]                        head;
  logic [1:0]                        tail;
  logic [1:0]                        count;
  logic                              pop;
  logic                              out_free;
  logic                              buffer_empty;
  logic                              direct;
  logic                              to_buffer;
  logic                              from_buffer;
  logic                              load_out;
  logic                              out_clock;

  assign pop = out_valid & m_axis_tready;
  assign out_free = ~out_valid | m_axis_tready;
  assign buffer_empty = count == '0;
  assign push = pack_full & ((count != 2'(BUFFER_BEATS)) | out_free);
  assign direct = push & out_free & buffer_empty;
  assign to_buffer = push & ~direct;
  assign from_buffer = out_free & ~buffer_empty;
  assign load_out = direct | from_buffer;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (rst_port) begin
        out_valid <= 1'b0;
      end else if (out_free) begin
        out_valid <= load_out;
      end
      if (from_buffer) begin
        head <= (head == 2'(BUFFER_BEATS - 1)) ? '0 : head + 1'b1;
      end
      if (to_buffer) begin
        tail <= (tail == 2'(BUFFER_BEATS - 1)) ? '0 : tail + 1'b1;
      end
      count <= count + 2'(to_buffer) - 2'(from_buffer);
    end
  end

  mrd_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_out | rst),
    .test_enable (scan_en),
    .gclk        (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (rst) begin
      out_data <= '0;
      out_last <= 1'b0;
    end else if (from_buffer) begin
      out_data <= buffer_data[head];
      out_last <= buffer_last[head];
    end else begin
      out_data <= pack_data;
      out_last <= pack_last;
    end
  end

  for (genvar entry = 0; entry < BUFFER_BEATS; entry++) begin : gen_entry
    logic        entry_clock;
    logic [31:0] data;
    logic        last;

    mrd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((to_buffer & (tail == 2'(entry))) | rst),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (rst) begin
        data <= '0;
        last <= 1'b0;
      end else begin
        data <= pack_data;
        last <= pack_last;
      end
    end

    assign buffer_data[entry] = data;
    assign buffer_last[entry] = last;
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_accepted <= 1'b0;
    end else begin
      beat_accepted <= pop;
    end
  end

  // OUTPUTS
  assign m_axis_tdata = out_data;
  assign m_axis_tlast = out_last;
  assign m_axis_tvalid = out_valid;

endmodule
