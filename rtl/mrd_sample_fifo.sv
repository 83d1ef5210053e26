// Sample store that holds whitened samples in position order until their decisions leave the survivor.
module mrd_sample_fifo #(
  parameter  int ENTRIES = 64,
  parameter  int WIDTH = 36,
  localparam int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  push,        // position leaves the whitening
  input  logic                  store,       // keep its samples, only with push
  input  logic [WIDTH-1:0]      push_data,
  output logic [INDEX_BITS-1:0] push_index,

  input  logic                  pop,         // decision leaves the survivor
  input  logic                  read_start,  // pop_data wanted from the next cycle on
  input  logic                  read_follow, // pop_data wanted in this cycle
  output logic [WIDTH-1:0]      pop_data,
  output logic [INDEX_BITS-1:0] pop_index
);

  // POINTERS

  // Both pointers advance on every position, stored or not, so that an entry is always read back
  // by the decision of its own position. The top bit only serves the occupancy assertion.
  logic [INDEX_BITS:0] write_pointer;
  logic [INDEX_BITS:0] read_pointer;
  logic                push_clock;
  logic                pop_clock;

  mrd_clock_gate u_push_gate (
    .clk         (clk),
    .enable      (push | rst),
    .test_enable (scan_en),
    .gclk        (push_clock)
  );

  mrd_clock_gate u_pop_gate (
    .clk         (clk),
    .enable      (pop | rst),
    .test_enable (scan_en),
    .gclk        (pop_clock)
  );

  always_ff @(posedge push_clock) begin
    if (rst) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge pop_clock) begin
    if (rst) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  assign push_index = write_pointer[INDEX_BITS-1:0];
  assign pop_index = read_pointer[INDEX_BITS-1:0];

  // ENTRIES

  // Entry gates hang below the store gate, so they see a clock edge only on a stored position
  logic             store_clock;
  logic [WIDTH-1:0] store_data;
  logic [WIDTH-1:0] entry [ENTRIES];

  mrd_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store | rst),
    .test_enable (scan_en),
    .gclk        (store_clock)
  );

  assign store_data = rst ? '0 : push_data;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry_register;

    mrd_clock_gate u_entry_gate (
      .clk         (store_clock),
      .enable      ((push_index == INDEX_BITS'(e)) | rst),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_register <= store_data;
    end

    assign entry[e] = entry_register;
  end

  // READ SELECT

  // The read multiplexer takes its select from a copy of the read pointer that follows it only
  // while the estimator reads, so that it does not switch on the positions that are not counted.
  // A start loads the pointer's next value, and from then on every pop does the same.
  logic                  select_clock;
  logic [INDEX_BITS-1:0] pop_index_next;
  logic [INDEX_BITS-1:0] read_select;

  assign pop_index_next = pop ? pop_index + 1'b1 : pop_index;

  mrd_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (read_start | (read_follow & pop) | rst),
    .test_enable (scan_en),
    .gclk        (select_clock)
  );

  always_ff @(posedge select_clock) begin
    if (rst) begin
      read_select <= '0;
    end else begin
      read_select <= pop_index_next;
    end
  end

  assign pop_data = entry[read_select];

  // CHECKS

  // Whitening output to survivor output holds at most 48 positions plus the pipeline
  occupancy_within_entries : assert property (
    @(posedge clk) disable iff (rst)
    (write_pointer - read_pointer) <= (INDEX_BITS + 1)'(ENTRIES)
  );

  // Every take reads the entry of its own position
  select_follows_pointer : assert property (
    @(posedge clk) disable iff (rst)
    !read_follow || (read_select == pop_index)
  );

  store_with_push : assert property (
    @(posedge clk) disable iff (rst)
    !store || push
  );

endmodule
