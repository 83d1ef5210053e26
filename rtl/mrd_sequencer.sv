// Window sequencer that passes buffer halves from writer to reader and meters positions by credits.
module mrd_sequencer
  import mrd_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Beats from the stream input
  input  logic             beat_valid,
  input  logic             beat_first,
  input  logic             beat_last,
  input  logic [LANES-1:0] beat_mask,
  output logic             beat_ready,

  // Window buffer write
  output logic             wr_en,
  output logic             wr_half,
  output logic [8:0]       wr_word,

  // Window buffer read
  output logic             rd_valid,
  output logic             rd_half,
  output logic [9:0]       rd_pos,
  output logic             rd_first,
  output logic             rd_last,
  output logic [LANES-1:0] rd_mask,

  // Credits from the stream output
  input  logic             beat_accepted,

  // Decisions from the survivor
  input  logic             dec_valid,
  input  logic             dec_last,

  output logic             sector_active
);

  localparam int WORD_BITS = $clog2(HALF_WORDS);
  localparam int POSITION_BITS = $clog2(HALF_POSITIONS);
  localparam int BEAT_BITS = 32;
  localparam int PAD_BITS = $clog2(BEAT_BITS);
  localparam int CREDIT_BITS = $clog2(CREDITS + BEAT_BITS);

  logic [1:0]                  full;
  logic [1:0][WORD_BITS-1:0]   half_last_word;
  logic [1:0]                  half_first;
  logic [1:0]                  half_last;
  logic [1:0][LANES-1:0]       half_mask;

  // WRITER
  logic                 write_half;
  logic [WORD_BITS-1:0] write_word;
  logic                 take;
  logic                 write_done;
  logic                 sector_open;
  logic                 write_word_clock;

  assign take = beat_valid & beat_ready;
  assign write_done = take & (beat_last | (&write_word));

  mrd_clock_gate u_write_word_gate (
    .clk         (clk),
    .enable      (take | rst),
    .test_enable (scan_en),
    .gclk        (write_word_clock)
  );

  always_ff @(posedge write_word_clock) begin
    if (rst | write_done) begin
      write_word <= '0;
    end else begin
      write_word <= write_word + 1'b1;
    end
  end

  // HALF DESCRIPTORS
  // First flag and mask are taken with the half's first word, the length and
  // last flag when the writer hands the half over.
  for (genvar half = 0; half < 2; half++) begin : gen_half
    logic                 head_clock;
    logic                 tail_clock;
    logic                 first_flag;
    logic [LANES-1:0]     mask;
    logic                 last_flag;
    logic [WORD_BITS-1:0] last_word;

    mrd_clock_gate u_head_gate (
      .clk         (clk),
      .enable      ((take & (write_half == 1'(half)) & (write_word == '0)) | rst),
      .test_enable (scan_en),
      .gclk        (head_clock)
    );

    mrd_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      ((write_done & (write_half == 1'(half))) | rst),
      .test_enable (scan_en),
      .gclk        (tail_clock)
    );

    always_ff @(posedge head_clock) begin
      if (rst) begin
        first_flag <= 1'b0;
        mask <= '0;
      end else begin
        first_flag <= beat_first;
        mask <= beat_mask;
      end
    end

    always_ff @(posedge tail_clock) begin
      if (rst) begin
        last_flag <= 1'b0;
        last_word <= '0;
      end else begin
        last_flag <= beat_last;
        last_word <= write_word;
      end
    end

    assign half_first[half] = first_flag;
    assign half_mask[half] = mask;
    assign half_last[half] = last_flag;
    assign half_last_word[half] = last_word;
  end

  // READER
  logic                     read_half;
  logic [POSITION_BITS-1:0] read_pos;
  logic [POSITION_BITS-1:0] read_end;
  logic                     read_at_end;
  logic                     issue_first;
  logic                     issue_last;
  logic                     credit_ok;
  logic                     decisions_pending;
  logic                     issue;
  logic                     release_half;
  logic                     read_pos_clock;

  assign read_end = {half_last_word[read_half], 1'b1};
  assign read_at_end = read_pos == read_end;
  assign issue_first = half_first[read_half] & (read_pos == '0);
  assign issue_last = half_last[read_half] & read_at_end;

  // A sector's first position waits until the previous sector's last decision has left the survivor
  assign issue = full[read_half] & credit_ok & ~(issue_first & decisions_pending);
  assign release_half = issue & read_at_end;

  mrd_clock_gate u_read_pos_gate (
    .clk         (clk),
    .enable      (issue | rst),
    .test_enable (scan_en),
    .gclk        (read_pos_clock)
  );

  always_ff @(posedge read_pos_clock) begin
    if (rst | read_at_end) begin
      read_pos <= '0;
    end else begin
      read_pos <= read_pos + 1'b1;
    end
  end

  // HALF OWNERSHIP
  logic [1:0] full_next;
  logic       write_half_next;

  always_comb begin
    full_next = full;
    if (write_done) begin
      full_next[write_half] = 1'b1;
    end
    if (release_half) begin
      full_next[read_half] = 1'b0;
    end
  end

  assign write_half_next = write_half ^ write_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= '0;
      write_half <= 1'b0;
      read_half <= 1'b0;
      beat_ready <= 1'b0;
      sector_open <= 1'b0;
      decisions_pending <= 1'b0;
    end else begin
      full <= full_next;
      write_half <= write_half_next;
      read_half <= read_half ^ release_half;
      beat_ready <= ~full_next[write_half_next];
      if (take) begin
        sector_open <= ~beat_last;
      end
      if (issue & issue_last) begin
        decisions_pending <= 1'b1;
      end else if (dec_valid & dec_last) begin
        decisions_pending <= 1'b0;
      end
    end
  end

  // CREDITS
  // Outstanding counts issued positions that have not yet left in an accepted
  // beat. A sector's last position also takes the zero padding of its last
  // beat, so that short padded sectors cannot fill the output buffer.
  logic [CREDIT_BITS-1:0] outstanding;
  logic [CREDIT_BITS-1:0] charge;
  logic [CREDIT_BITS-1:0] refund;
  logic [PAD_BITS-1:0]    pad;
  logic                   credit_clock;

  assign pad = ~read_pos[PAD_BITS-1:0];
  assign credit_ok = outstanding < CREDIT_BITS'(CREDITS);

  always_comb begin
    charge = '0;
    if (issue) begin
      charge = 1;
      if (issue_last) begin
        charge = CREDIT_BITS'(pad) + 1'b1;
      end
    end
  end

  assign refund = beat_accepted ? CREDIT_BITS'(BEAT_BITS) : '0;

  mrd_clock_gate u_credit_gate (
    .clk         (clk),
    .enable      (issue | beat_accepted | rst),
    .test_enable (scan_en),
    .gclk        (credit_clock)
  );

  always_ff @(posedge credit_clock) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + charge - refund;
    end
  end

  // READ PORT REGISTERS
  logic read_port_clock;
  logic read_mask_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= issue;
    end
  end

  mrd_clock_gate u_read_port_gate (
    .clk         (clk),
    .enable      (issue | rst),
    .test_enable (scan_en),
    .gclk        (read_port_clock)
  );

  always_ff @(posedge read_port_clock) begin
    if (rst) begin
      rd_half <= 1'b0;
      rd_pos <= '0;
      rd_first <= 1'b0;
      rd_last <= 1'b0;
    end else begin
      rd_half <= read_half;
      rd_pos <= read_pos;
      rd_first <= issue_first;
      rd_last <= issue_last;
    end
  end

  mrd_clock_gate u_read_mask_gate (
    .clk         (clk),
    .enable      ((issue & issue_first) | rst),
    .test_enable (scan_en),
    .gclk        (read_mask_clock)
  );

  always_ff @(posedge read_mask_clock) begin
    if (rst) begin
      rd_mask <= '0;
    end else begin
      rd_mask <= half_mask[read_half];
    end
  end

  // WRITE PORT
  assign wr_en = take;
  assign wr_half = write_half;
  assign wr_word = write_word;

  // SECTOR ACTIVE
  // A sector counts from its first beat in the input buffer until its last
  // beat has been accepted, when every credit has come back.
  assign sector_active = (beat_valid & beat_first) | sector_open | (|full) | (outstanding != '0);

endmodule
