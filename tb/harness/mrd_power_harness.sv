module mrd_power_harness;
  timeunit 1ps;
  timeprecision 1ps;

  mrd_tb bench ();

  // RUN SETTINGS
  string  test_name;
  string  saif_file;
  longint window_cycles;
  longint idle_open_cycles;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("saif=%s", saif_file)) begin
      saif_file = "activity.saif";
    end
    if (!$value$plusargs("window_cycles=%d", window_cycles)) begin
      window_cycles = 0;
    end
    if (!$value$plusargs("idle_open_cycles=%d", idle_open_cycles)) begin
      idle_open_cycles = 256;
    end
    if (test_name == "idle" && window_cycles <= 0) begin
      $display("POWER ERROR the idle run needs +window_cycles, the length of the four-read window");
      $finish;
    end
  end

  // WINDOW
  // A run with traffic opens the window at the first decision beat of its first sector and closes it
  // at the first decision beat of the next, so every event of a sector falls in it exactly once.
  // The idle run has no sectors and takes a window of the given length after core reset.
  bit     window_open;
  bit     window_closed;
  bit     sector_ended;
  longint window_open_time;
  longint window_cycle;
  longint cycles_after_reset;

  initial begin
    window_open = 1'b0;
    window_closed = 1'b0;
    sector_ended = 1'b0;
    window_open_time = 0;
    window_cycle = 0;
    cycles_after_reset = 0;
  end

  task automatic open_window();
    window_open = 1'b1;
    window_open_time = $time;
    $dumpfile(saif_file);
    // Depth 0 would trace the whole model in Verilator, so a depth past any netlist hierarchy is given
    $dumpvars(64, bench.dut);
    $display("POWER WINDOW OPEN test %s time %0d ps", test_name, window_open_time);
  endtask

  task automatic close_window();
    window_closed = 1'b1;
    $display("POWER WINDOW test %s open %0d ps close %0d ps cycles %0d", test_name, window_open_time, $time,
             window_cycle);
    if (bench.errors != 0 || bench.checks == 0) begin
      $display("POWER ERROR the testbench has %0d errors after %0d checks", bench.errors, bench.checks);
    end else begin
      $display("POWER WINDOW CLOSED");
    end
    $dumpflush;
    $finish;
  endtask

  always @(posedge bench.core_clk) begin
    bit decision_taken;
    decision_taken = bench.m_axis_tvalid && bench.m_axis_tready && !bench.core_reset_window;

    if (window_open && !window_closed) begin
      window_cycle++;
    end

    if (!bench.core_rst_n) begin
      cycles_after_reset = 0;
    end else begin
      cycles_after_reset++;
    end

    if (test_name == "idle") begin
      if (!window_open && cycles_after_reset == idle_open_cycles) begin
        open_window();
      end else if (window_open && !window_closed && window_cycle == window_cycles) begin
        close_window();
      end
    end else if (decision_taken) begin
      if (!window_open) begin
        open_window();
      end else if (!window_closed && sector_ended) begin
        close_window();
      end
      if (window_open && bench.m_axis_tlast) begin
        sector_ended = 1'b1;
      end
    end
  end

  final begin
    if (!window_closed) begin
      $display("POWER ERROR test %s ended before the window closed (open %0b, %0d cycles)", test_name, window_open,
               window_cycle);
    end
  end

endmodule
