module mrd_scan_shift_harness;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam realtime SHIFT_PERIOD_NS = 10.0;
  localparam int EXTRA_SHIFTS = 256;
  localparam int REPORTED_ERRORS = 4;

  // PORTS OF THE DESIGN
  logic        clock;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // Both clocks shift together; the chains never cross between them
  mrd dut (
    .core_clk       (clock),
    .core_rst_n     (1'b1),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (4'h0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .ring_clk       (clock),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'h00),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHAINS FROM THE NETLIST
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])
          || !$value$plusargs($sformatf("inverted%0d=%%d", c), value)) begin
        $display("SCAN SHIFT FAIL: no length or polarity given for chain %0d", c);
        $finish;
      end
      inverted[c] = value[0];
      if (length[c] > longest) longest = length[c];
    end
  end

  // SHIFT AND CHECK
  // A bit put on scan_in before clock edge k leaves the chain after edge k + length - 1
  bit pattern [CHAINS][$];
  int checked [CHAINS];
  int errors [CHAINS];

  initial begin
    int shifts;
    int failed;
    int shortest;
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    clock = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    s_axis_tdata = '0;
    #(1.0);

    shifts = longest + EXTRA_SHIFTS;
    for (int k = 0; k < shifts; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        bit value;
        value = 1'($urandom_range(1));
        pattern[c].push_back(value);
        scan_in[c] = value;
      end

      // Functional inputs move too, so a flop that takes D in place of SI is seen
      s_axis_tdata = {$urandom, $urandom};

      #(SHIFT_PERIOD_NS / 2.0);
      clock = 1'b1;
      #(SHIFT_PERIOD_NS / 2.0);
      clock = 1'b0;

      for (int c = 0; c < CHAINS; c++) begin
        if (k >= length[c] - 1) begin
          bit expected;
          expected = pattern[c][k - length[c] + 1] ^ inverted[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            errors[c]++;
            if (errors[c] <= REPORTED_ERRORS) begin
              $display("chain %0d shift %0d: scan_out %b, expected %b", c, k, scan_out[c], expected);
            end
          end
        end
      end
    end

    failed = 0;
    shortest = longest;
    $display("chain  length  inverted  bits checked  errors");
    for (int c = 0; c < CHAINS; c++) begin
      $display("%5d  %6d  %8d  %12d  %6d", c, length[c], inverted[c], checked[c], errors[c]);
      if (errors[c] > 0 || checked[c] == 0) failed++;
      if (length[c] < shortest) shortest = length[c];
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains of %0d to %0d flops, %0d shifts, every chain delivered every bit", CHAINS,
               shortest, longest, shifts);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains lost or changed bits", failed, CHAINS);
    end
    $finish;
  end

endmodule
