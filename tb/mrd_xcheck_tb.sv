// Four-state check that no control output of the block is unknown once reset has acted.
`timescale 1ns/1ps
module mrd_xcheck_tb;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [3:0]  s_axis_tuser = 4'hF;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_out;
  integer      errors = 0;
  integer      checks = 0;

  always #0.5555 core_clk = ~core_clk;
  always #2.5 ring_clk = ~ring_clk;

  mrd dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUT CHECKS
  task automatic check_core(input string phase);
    checks = checks + 1;
    if ((^{s_axis_tready, m_axis_tvalid, m_axis_tlast}) === 1'bx) begin
      $display("XCHECK FAIL %s: core control output unknown tready=%b tvalid=%b tlast=%b",
               phase, s_axis_tready, m_axis_tvalid, m_axis_tlast);
      errors = errors + 1;
    end
  endtask

  task automatic check_ring(input string phase);
    checks = checks + 1;
    if ((^ring_out_valid) === 1'bx) begin
      $display("XCHECK FAIL %s: ring_out_valid unknown", phase);
      errors = errors + 1;
    end
  endtask

  task automatic check_idle_in_reset(input string phase);
    check_core(phase);
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      $display("XCHECK FAIL %s: transfer offered in reset tready=%b tvalid=%b",
               phase, s_axis_tready, m_axis_tvalid);
      errors = errors + 1;
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (8) @(posedge core_clk);
    repeat (4) @(negedge ring_clk);
    check_idle_in_reset("core reset");
    check_ring("ring reset");
    if (ring_out_valid !== 1'b0) begin
      $display("XCHECK FAIL ring reset: ring_out_valid=%b", ring_out_valid);
      errors = errors + 1;
    end

    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    repeat (400) begin
      @(negedge core_clk);
      check_core("after reset");
      check_ring("after reset");
    end

    // One short sector, then a core reset while its beats are held
    s_axis_tvalid = 1'b1;
    s_axis_tdata = 64'h0102_0304_0506_0708;
    repeat (20) begin
      @(negedge core_clk);
      check_core("traffic");
    end
    s_axis_tlast = 1'b1;
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    repeat (200) begin
      @(negedge core_clk);
      check_core("held output");
    end
    core_rst_n = 1'b0;
    repeat (6) @(negedge core_clk);
    check_idle_in_reset("core reset with output held");
    core_rst_n = 1'b1;
    m_axis_tready = 1'b1;
    repeat (100) begin
      @(negedge core_clk);
      check_core("after second reset");
      check_ring("after second reset");
    end

    if (errors == 0 && checks > 1000) begin
      $display("XCHECK PASS %0d checks", checks);
    end else begin
      $display("XCHECK FAIL %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
