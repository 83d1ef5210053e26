module mrd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mrd_pkg::*;

  // CASE STORAGE SIZES
  localparam int MAX_BEATS = 262144;
  localparam int MAX_DECISION_BEATS = 32768;
  localparam int MAX_SECTORS = 4096;
  localparam int MAX_CONFIG = 4096;
  localparam int BLOCK_LINES = 4 * PRODUCTS + 4 * LANES * PATTERNS + 2 * PATTERNS;
  localparam int MAX_BLOCKS = 64;
  localparam int MAX_ESTIMATE = BLOCK_LINES * MAX_BLOCKS;

  // SPECIFICATION FIGURES
  localparam int SECTOR_CYCLE_LIMIT = 36000;
  localparam int FULL_SECTOR_POSITIONS = 32768;
  localparam realtime RING_PERIOD_NS = 5.0;

  // REGISTER MAP
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_VERSION = 16'h0001;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0002;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0003;
  localparam logic [15:0] ADDRESS_EST_LENGTH_LO = 16'h0004;
  localparam logic [15:0] ADDRESS_EST_LENGTH_HI = 16'h0005;
  localparam logic [15:0] ADDRESS_COEF = 16'h0010;
  localparam logic [15:0] ADDRESS_TARGET = 16'h0040;
  localparam logic [15:0] ADDRESS_XPROD = 16'h0100;
  localparam logic [15:0] ADDRESS_SUM = 16'h0200;
  localparam logic [15:0] ADDRESS_COUNT = 16'h0300;

  localparam logic [7:0] ID_VALUE = 8'h4D;
  localparam logic [7:0] VERSION_VALUE = 8'h01;

  localparam logic [7:0] SECTOR_ACTIVE = 8'h01;
  localparam logic [7:0] EST_ARMED = 8'h02;
  localparam logic [7:0] EST_RUNNING = 8'h04;
  localparam logic [7:0] EST_DONE = 8'h08;
  localparam logic [7:0] WRITE_DROPPED = 8'h10;

  // Ring status byte
  localparam logic [7:0] RING_DONE = 8'h01;
  localparam logic [7:0] RING_REFUSED = 8'h02;
  localparam logic [7:0] RING_BUSY = 8'h04;
  localparam logic [7:0] RING_PENDING = 8'h08;

  // Edges from a reset port change to the end of its effect, both domains
  localparam int RESET_SYNC_EDGES = 3;

  localparam int RING_FRAME_BYTES = 10;
  localparam int RING_IDLE_CYCLES = 4;

  // PORTS OF THE DESIGN
  logic        core_clk;
  logic        core_rst_n;
  logic [63:0] s_axis_tdata;
  logic [3:0]  s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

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
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  string   test_name;
  int      seed;
  realtime core_period_ns;
  realtime core_high_ns;
  realtime core_low_ns;
  realtime ring_offset_ns;

  int errors;
  int checks;
  longint watchdog_cycles;

  initial begin
    errors = 0;
    checks = 0;
    watchdog_cycles = 400000;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.111;
    end
    void'($urandom(seed));

    // Ring phase is not a multiple of the core period and moves with the seed
    core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    ring_offset_ns = 1.737 + 0.413 * (seed % 7);
  end

  // CLOCKS
  // The core clock may be stopped (Register ring section of the interface specification): while
  // core_clock_stopped is set it stays low, and it rises again as soon as the flag clears.
  bit core_clock_stopped;
  initial core_clock_stopped = 1'b0;

  initial begin
    core_clk = 1'b0;
    #(0.1);
    forever begin
      #(core_low_ns);
      if (core_clock_stopped) wait (!core_clock_stopped);
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(0.1);
    #(ring_offset_ns);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
    end
  end

  // Cycle counts move on the falling edge so every rising-edge process reads a settled value
  longint core_cycle;
  initial core_cycle = 0;
  always @(negedge core_clk) begin
    core_cycle = core_cycle + 1;
  end

  // FAILURE REPORTING
  function automatic void fail(input string message);
    errors = errors + 1;
    $error("%s", message);
  endfunction

  function automatic void check(input bit condition, input string message);
    checks = checks + 1;
    if (!condition) begin
      fail(message);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0 && checks == 0) begin
      fail($sformatf("test %s checked nothing", test_name));
    end
    $display("checks %0d, errors %0d, core cycles %0d, time %0.1f ns", checks, errors, core_cycle, $realtime);
    $display("cycles with a beat waiting: %0d on m_axis, %0d on s_axis; ring BUSY replies %0d",
             m_axis_held_cycles, s_axis_held_cycles, ring_busy_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // WATCHDOG
  always @(negedge core_clk) begin
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, core_cycle));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // CASE DATA
  string case_name;
  logic [71:0] beat_memory [MAX_BEATS];
  logic [35:0] decision_memory [MAX_DECISION_BEATS];
  logic [19:0] sector_memory [MAX_SECTORS];
  logic [23:0] config_memory [MAX_CONFIG];
  logic [23:0] estimate_memory [MAX_ESTIMATE];

  int beat_count;
  int decision_count;
  int sector_count;
  int config_count;
  int estimate_count;
  int block_count;

  int sector_beats [MAX_SECTORS];
  int sector_mask [MAX_SECTORS];
  int sector_first_beat [MAX_SECTORS];
  int sector_first_decision [MAX_SECTORS];
  int sector_decision_beats [MAX_SECTORS];
  longint sector_start_cycle [MAX_SECTORS];
  longint sector_end_cycle [MAX_SECTORS];
  int total_positions;
  realtime traffic_start_ns;
  realtime traffic_end_ns;

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int beat_index;
    int decision_index;

    case_name = name;
    folder = {"tests/cases/", name, "/"};
    if (!file_exists({folder, "beats.hex"}) || !file_exists({folder, "decisions.hex"})
        || !file_exists({folder, "sectors.hex"}) || !file_exists({folder, "config.hex"})) begin
      fail($sformatf("case %s: beats, decisions, sectors or config file missing in %s", name, folder));
      finish_run();
    end

    // Unused entries keep an all-ones marker that no legal line has
    foreach (beat_memory[i]) beat_memory[i] = '1;
    foreach (decision_memory[i]) decision_memory[i] = '1;
    foreach (sector_memory[i]) sector_memory[i] = '1;
    foreach (config_memory[i]) config_memory[i] = '1;
    foreach (estimate_memory[i]) estimate_memory[i] = '1;

    $readmemh({folder, "beats.hex"}, beat_memory);
    $readmemh({folder, "decisions.hex"}, decision_memory);
    $readmemh({folder, "sectors.hex"}, sector_memory);
    $readmemh({folder, "config.hex"}, config_memory);
    if (file_exists({folder, "estimate.hex"})) begin
      $readmemh({folder, "estimate.hex"}, estimate_memory);
    end

    beat_count = 0;
    while (beat_count < MAX_BEATS && beat_memory[beat_count][71:68] <= 4'h1) beat_count++;
    decision_count = 0;
    while (decision_count < MAX_DECISION_BEATS && decision_memory[decision_count][35:32] <= 4'h1) decision_count++;
    sector_count = 0;
    while (sector_count < MAX_SECTORS && sector_memory[sector_count] != '1) sector_count++;
    config_count = 0;
    while (config_count < MAX_CONFIG && config_memory[config_count] != '1) config_count++;
    estimate_count = 0;
    while (estimate_count < MAX_ESTIMATE && estimate_memory[estimate_count] != '1) estimate_count++;
    block_count = estimate_count / BLOCK_LINES;

    // Sector table
    beat_index = 0;
    decision_index = 0;
    total_positions = 0;
    for (int s = 0; s < sector_count; s++) begin
      sector_beats[s] = int'(sector_memory[s][19:4]);
      sector_mask[s] = int'(sector_memory[s][3:0]);
      sector_first_beat[s] = beat_index;
      sector_first_decision[s] = decision_index;
      sector_decision_beats[s] = (2 * sector_beats[s] + 31) / 32;
      sector_start_cycle[s] = -1;
      sector_end_cycle[s] = -1;
      beat_index += sector_beats[s];
      decision_index += sector_decision_beats[s];
      total_positions += 2 * sector_beats[s];
    end

    // Case consistency
    check(sector_count > 0, $sformatf("case %s: no sectors", name));
    check(beat_index == beat_count,
          $sformatf("case %s: sectors.hex gives %0d beats, beats.hex holds %0d", name, beat_index, beat_count));
    check(decision_index == decision_count,
          $sformatf("case %s: sectors.hex gives %0d decision beats, decisions.hex holds %0d",
                    name, decision_index, decision_count));
    check(estimate_count % BLOCK_LINES == 0,
          $sformatf("case %s: estimate.hex holds %0d lines, not whole blocks of %0d", name, estimate_count, BLOCK_LINES));
    for (int s = 0; s < sector_count && beat_index == beat_count && decision_index == decision_count; s++) begin
      int last_beat;
      int last_decision;
      check(sector_beats[s] > 0 && sector_mask[s] != 0,
            $sformatf("case %s: sector %0d has %0d beats and mask %h", name, s, sector_beats[s], sector_mask[s]));
      last_beat = sector_first_beat[s] + sector_beats[s] - 1;
      last_decision = sector_first_decision[s] + sector_decision_beats[s] - 1;
      check(int'(beat_memory[sector_first_beat[s]][67:64]) == sector_mask[s],
            $sformatf("case %s: sector %0d first beat tuser %h, sectors.hex mask %h",
                      name, s, beat_memory[sector_first_beat[s]][67:64], sector_mask[s]));
      for (int b = sector_first_beat[s]; b <= last_beat; b++) begin
        if (beat_memory[b][71:68] != ((b == last_beat) ? 4'h1 : 4'h0)) begin
          fail($sformatf("case %s: beat %0d of sector %0d has tlast %h", name, b, s, beat_memory[b][71:68]));
        end
      end
      for (int d = sector_first_decision[s]; d <= last_decision; d++) begin
        if (decision_memory[d][35:32] != ((d == last_decision) ? 4'h1 : 4'h0)) begin
          fail($sformatf("case %s: decision beat %0d of sector %0d has tlast %h", name, d, s, decision_memory[d][35:32]));
        end
      end
    end

    $display("case %s: %0d sectors, %0d beats, %0d decision beats, %0d config writes, %0d estimate blocks",
             name, sector_count, beat_count, decision_count, config_count, block_count);

    // Watchdog limit
    watchdog_cycles = core_cycle + 3 * longint'(total_positions) + 300000;
  endtask

  // SAMPLE SOURCE
  int  source_queue[$];
  int  source_sector;
  int  source_beat;
  int  source_gap_percent;
  int  source_burst_percent;
  int  source_burst_max;
  int  source_gap_left;
  bit  source_pause;
  bit  source_scramble;
  longint source_beats_accepted;
  longint source_stray_accepts;

  initial begin
    source_sector = -1;
    source_beat = 0;
    source_gap_percent = 0;
    source_burst_percent = 0;
    source_burst_max = 1;
    source_gap_left = 0;
    source_pause = 1'b0;
    source_scramble = 1'b0;
    source_beats_accepted = 0;
    traffic_start_ns = -1.0;
    traffic_end_ns = -1.0;
    source_stray_accepts = 0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
  end

  always @(posedge core_clk) begin
    bit holding;

    // Acceptance of the offered beat
    if (s_axis_tvalid && s_axis_tready) begin
      if (source_sector < 0) begin
        if (!core_reset_window) source_stray_accepts++;
      end else begin
        if (source_beat == 0) begin
          sector_start_cycle[source_sector] = core_cycle;
          if (traffic_start_ns < 0.0) traffic_start_ns = $realtime;
        end
        source_beats_accepted++;
        source_beat++;
        if (source_beat == sector_beats[source_sector]) begin
          source_sector = -1;
        end
      end
    end

    // Next offer. A beat stays offered until taken unless a core reset abandons its sector.
    holding = s_axis_tvalid && !s_axis_tready && source_sector >= 0;
    if (!holding) begin
      if (source_sector < 0 && source_queue.size() > 0) begin
        source_sector = source_queue.pop_front();
        source_beat = 0;
      end
      if (source_gap_left > 0) begin
        source_gap_left--;
      end else if (source_burst_percent > 0 && $urandom_range(999) < 10 * source_burst_percent) begin
        source_gap_left = $urandom_range(source_burst_max, 1);
      end
      if (source_sector >= 0 && !source_pause && source_gap_left == 0 && ($urandom_range(99) >= source_gap_percent)) begin
        logic [71:0] beat;
        beat = beat_memory[sector_first_beat[source_sector] + source_beat];
        s_axis_tvalid <= 1'b1;
        s_axis_tlast <= beat[68];
        s_axis_tuser <= beat[67:64];
        s_axis_tdata <= beat[63:0];
      end else begin
        // Idle bus noise only where power is not measured
        s_axis_tvalid <= 1'b0;
        if (source_scramble) begin
          s_axis_tlast <= 1'($urandom_range(1));
          s_axis_tuser <= 4'($urandom_range(15));
          s_axis_tdata <= {$urandom, $urandom};
        end
      end
    end
  end

  // DECISION SINK AND CHECKER
  int  sink_queue[$];
  int  sink_sector;
  int  sink_beat;
  int  sink_stall_percent;
  int  sink_burst_percent;
  int  sink_burst_max;
  bit  sink_hold;
  int  sink_stall_left;
  int  sink_last_beat_stall;
  int  sectors_completed;
  bit  core_reset_window;
  longint sink_discarded;
  longint decision_beats_checked;

  initial begin
    sink_sector = -1;
    sink_beat = 0;
    sink_stall_percent = 0;
    sink_burst_percent = 0;
    sink_burst_max = 1;
    sink_hold = 1'b0;
    sink_stall_left = 0;
    sink_last_beat_stall = 0;
    sectors_completed = 0;
    core_reset_window = 1'b1;
    sink_discarded = 0;
    decision_beats_checked = 0;
    m_axis_tready = 1'b0;
  end

  always @(posedge core_clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      if (core_reset_window) begin
        sink_discarded++;
      end else begin
        if (sink_sector < 0 && sink_queue.size() > 0) begin
          sink_sector = sink_queue.pop_front();
          sink_beat = 0;
        end
        if (sink_sector < 0) begin
          fail($sformatf("decision beat %h (tlast %b) taken at core cycle %0d with no sector expected",
                         m_axis_tdata, m_axis_tlast, core_cycle));
        end else begin
          logic [35:0] expected;
          int index;
          bit expected_last;
          index = sector_first_decision[sink_sector] + sink_beat;
          expected = decision_memory[index];
          expected_last = (sink_beat == sector_decision_beats[sink_sector] - 1);
          checks++;
          decision_beats_checked++;
          if (m_axis_tdata !== expected[31:0] || m_axis_tlast !== expected[32]) begin
            fail($sformatf("case %s sector %0d decision beat %0d of %0d: got tdata %h tlast %b, expected %h tlast %b (bits differing %h)",
                           case_name, sink_sector, sink_beat, sector_decision_beats[sink_sector],
                           m_axis_tdata, m_axis_tlast, expected[31:0], expected[32],
                           m_axis_tdata ^ expected[31:0]));
          end
          sink_beat++;
          if (expected_last) begin
            sector_end_cycle[sink_sector] = core_cycle;
            traffic_end_ns = $realtime;
            sectors_completed++;
            sink_sector = -1;
          end
        end
      end
    end

    // Ready for the next cycle
    if (sink_sector < 0 && sink_queue.size() > 0) begin
      sink_sector = sink_queue.pop_front();
      sink_beat = 0;
    end
    if (sink_last_beat_stall > 0 && sink_sector >= 0 && sink_beat == sector_decision_beats[sink_sector] - 1
        && sink_stall_left == 0 && m_axis_tvalid && m_axis_tready) begin
      // Hold the sector's last beat
      sink_stall_left = sink_last_beat_stall;
    end
    if (sink_hold) begin
      m_axis_tready <= 1'b0;
    end else if (sink_stall_left > 0) begin
      sink_stall_left--;
      m_axis_tready <= 1'b0;
    end else if (sink_burst_percent > 0 && $urandom_range(999) < 10 * sink_burst_percent) begin
      sink_stall_left = $urandom_range(sink_burst_max, 1) - 1;
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= ($urandom_range(99) >= sink_stall_percent);
    end
  end

  // STREAM PROTOCOL AND RESET CHECKERS
  int     core_reset_edges;
  bit     core_reset_seen;
  logic   previous_valid;
  logic   previous_ready;
  logic [31:0] previous_data;
  logic   previous_last;
  bit     core_active;
  bit     previous_active;
  longint m_axis_valid_cycles;
  longint m_axis_held_cycles;
  longint s_axis_held_cycles;

  initial begin
    core_reset_edges = 0;
    core_reset_seen = 1'b0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_data = '0;
    previous_last = 1'b0;
    core_active = 1'b0;
    previous_active = 1'b0;
    m_axis_valid_cycles = 0;
    m_axis_held_cycles = 0;
    s_axis_held_cycles = 0;
  end

  // A change of core_rst_n at the time of a rising edge of core_clk leaves open which of the two
  // the synchronizer saw first, so the window below then starts one edge later and ends one earlier.
  realtime core_rst_change_ns;
  realtime core_rise_ns;
  bit      core_reset_tied;
  int      core_release_edges;
  bit      core_reset_acted;
  longint  reset_window_edges_checked;

  initial begin
    core_rst_change_ns = -1.0;
    core_rise_ns = -2.0;
    core_reset_tied = 1'b0;
    core_release_edges = 0;
    core_reset_acted = 1'b0;
    reset_window_edges_checked = 0;
  end

  always @(core_rst_n) begin
    core_rst_change_ns = $realtime;
    core_reset_tied = (core_rise_ns == $realtime);
  end

  always @(posedge core_clk) begin
    int first_edge;
    int last_edge;

    core_rise_ns = $realtime;
    if (core_rst_change_ns == $realtime) core_reset_tied = 1'b1;

    // Edges of core_clk that see core_rst_n low since it fell, and high since it rose
    if (!core_rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
      if (core_reset_edges >= RESET_SYNC_EDGES) core_reset_acted = 1'b1;
    end else begin
      if (core_reset_edges > 0) core_release_edges = 0;
      core_reset_edges = 0;
      core_release_edges++;
    end

    // Resets section: the logic behind the port is in reset from the third edge after the port
    // falls until the third edge after it rises, a transfer can still complete at the third edge
    // after the fall, and a sample beat can be taken from the fifth edge after the rise. So the
    // values that this edge samples must be low from the fourth edge after the fall, for tvalid up
    // to the third edge after the rise and for tready up to the fourth.
    first_edge = RESET_SYNC_EDGES + (core_reset_tied ? 2 : 1);
    last_edge = RESET_SYNC_EDGES - (core_reset_tied ? 1 : 0);
    if (core_reset_edges >= first_edge
        || (core_reset_acted && core_rst_n && core_release_edges <= last_edge + 1)) begin
      reset_window_edges_checked++;
      if (s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready is %b at core cycle %0d, edge %0d after core_rst_n %s", s_axis_tready,
                       core_cycle, core_rst_n ? core_release_edges : core_reset_edges, core_rst_n ? "rose" : "fell"));
      end
      if (m_axis_tvalid !== 1'b0 && (!core_rst_n || core_release_edges <= last_edge)) begin
        fail($sformatf("m_axis_tvalid is %b at core cycle %0d, edge %0d after core_rst_n %s", m_axis_tvalid,
                       core_cycle, core_rst_n ? core_release_edges : core_reset_edges, core_rst_n ? "rose" : "fell"));
      end
    end
    if (core_rst_n && core_release_edges > last_edge + 1) core_reset_acted = 1'b0;

    // Synchronizer and port flop
    if (core_reset_edges >= RESET_SYNC_EDGES + 2) begin
      core_reset_seen = 1'b1;
    end
    // The ports' rules hold outside the reset: up to the third edge after core_rst_n falls, one
    // earlier where it fell at an edge, and from the edge after the rise on, where the window above
    // has tvalid low
    core_active = core_reset_seen
                  && (core_rst_n === 1'b1 || core_reset_edges <= RESET_SYNC_EDGES - (core_reset_tied ? 1 : 0));

    if (core_active) begin
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)) begin
        fail($sformatf("unknown control output after reset: s_axis_tready %b m_axis_tvalid %b",
                       s_axis_tready, m_axis_tvalid));
      end
      if (m_axis_tvalid === 1'b1 && ($isunknown(m_axis_tdata) || $isunknown(m_axis_tlast))) begin
        fail($sformatf("unknown m_axis_tdata %h or tlast %b while tvalid", m_axis_tdata, m_axis_tlast));
      end
    end

    // Held beat stays unchanged
    if (core_active && previous_active && previous_valid && !previous_ready) begin
      if (m_axis_tvalid !== 1'b1) begin
        fail($sformatf("m_axis_tvalid withdrawn without tready at core cycle %0d", core_cycle));
      end else if (m_axis_tdata !== previous_data || m_axis_tlast !== previous_last) begin
        fail($sformatf("m_axis beat changed while held: %h/%b became %h/%b at core cycle %0d",
                       previous_data, previous_last, m_axis_tdata, m_axis_tlast, core_cycle));
      end
    end

    if (core_reset_seen && core_rst_n && m_axis_tvalid === 1'b1) begin
      m_axis_valid_cycles++;
      if (m_axis_tready !== 1'b1) m_axis_held_cycles++;
    end
    if (core_reset_seen && core_rst_n && s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1) begin
      s_axis_held_cycles++;
    end

    previous_valid = m_axis_tvalid;
    previous_ready = m_axis_tready;
    previous_data = m_axis_tdata;
    previous_last = m_axis_tlast;
    previous_active = core_active;
  end

  // RING MONITOR
  // Every edge compares ring_out with ring_in of two cycles before and collects the returned frames.
  longint ring_cycle;
  logic   ring_in_valid_history [0:2];
  logic   ring_in_dropped_history [0:2];
  logic [7:0] ring_in_data_history [0:2];
  int     ring_in_index_history [0:2];
  bit     ring_in_ours_history [0:2];
  logic   ring_reset_history [0:RESET_SYNC_EDGES+3];
  int     ring_reset_edges = 0;
  int     ring_release_edges = 0;
  bit     ring_reset_acted = 1'b0;
  longint ring_reset_edges_checked = 0;
  // Ring resets whose window began right after an edge that saw ring_out_valid high
  int     ring_reset_cut_valid = 0;
  logic   ring_out_valid_before = 1'b0;
  // Set once a ring reset has run its course, since the node's state before that is unknown
  bit     ring_state_known = 1'b0;
  int     ring_in_index;
  bit     ring_in_ours;
  bit     ring_in_dropped;
  int     ring_out_index;
  longint ring_out_start;
  logic [8*RING_FRAME_BYTES-1:0] ring_out_bytes [longint];
  int     ring_out_length [longint];
  longint ring_bytes_checked;

  initial begin
    ring_cycle = 0;
    ring_in_index = -1;
    ring_in_ours = 1'b0;
    ring_in_dropped = 1'b0;
    ring_out_index = -1;
    ring_out_start = -1;
    ring_bytes_checked = 0;
    for (int i = 0; i <= 2; i++) begin
      ring_in_valid_history[i] = 1'b0;
      ring_in_dropped_history[i] = 1'b0;
      ring_in_data_history[i] = '0;
      ring_in_index_history[i] = -1;
      ring_in_ours_history[i] = 1'b0;
    end
    for (int i = 0; i <= RESET_SYNC_EDGES + 3; i++) begin
      ring_reset_history[i] = 1'b0;
    end
  end

  // As for core_rst_n, a change of ring_rst_n at the time of a rising edge of ring_clk moves the
  // window below one edge later at its start and one edge earlier at its end.
  realtime ring_rst_change_ns = -1.0;
  realtime ring_rise_ns = -2.0;
  bit      ring_reset_tied = 1'b0;

  always @(ring_rst_n) begin
    ring_rst_change_ns = $realtime;
    ring_reset_tied = (ring_rise_ns == $realtime);
  end

  always @(posedge ring_clk) begin
    bit strict;
    bit in_reset;
    int first_edge;
    int last_edge;

    ring_cycle++;
    ring_rise_ns = $realtime;
    if (ring_rst_change_ns == $realtime) ring_reset_tied = 1'b1;

    // Input side framing
    if (ring_in_valid === 1'b1) begin
      if (ring_in_valid_history[0] === 1'b1) begin
        ring_in_index++;
      end else begin
        ring_in_index = 0;
        ring_in_ours = (ring_in_data[6:0] == RING_NODE_ID);
      end
    end else begin
      ring_in_index = -1;
    end
    for (int i = 2; i > 0; i--) begin
      ring_in_valid_history[i] = ring_in_valid_history[i - 1];
      ring_in_data_history[i] = ring_in_data_history[i - 1];
      ring_in_index_history[i] = ring_in_index_history[i - 1];
      ring_in_ours_history[i] = ring_in_ours_history[i - 1];
    end
    ring_in_valid_history[0] = ring_in_valid;
    ring_in_data_history[0] = ring_in_data;
    ring_in_index_history[0] = ring_in_index;
    ring_in_ours_history[0] = ring_in_ours;
    for (int i = RESET_SYNC_EDGES + 3; i > 0; i--) begin
      ring_reset_history[i] = ring_reset_history[i - 1];
    end
    ring_reset_history[0] = ring_rst_n;

    // A frame with a byte sampled while the node is in reset is dropped to its end (Resets section).
    // Those are the edges after the third one that sees ring_rst_n low, up to the third that sees it high.
    if (ring_in_valid !== 1'b1) begin
      ring_in_dropped = 1'b0;
    end else if (ring_reset_history[RESET_SYNC_EDGES] !== 1'b1) begin
      ring_in_dropped = 1'b1;
    end
    for (int i = 2; i > 0; i--) begin
      ring_in_dropped_history[i] = ring_in_dropped_history[i - 1];
    end
    ring_in_dropped_history[0] = ring_in_dropped;

    // Edges of ring_clk that see ring_rst_n low since it fell, and high since it rose, counted from
    // real samples only, since the state before the first edge is unknown
    if (ring_rst_n === 1'b0) begin
      ring_reset_edges++;
      ring_release_edges = 0;
      if (ring_reset_edges >= RESET_SYNC_EDGES) ring_reset_acted = 1'b1;
    end else begin
      if (ring_reset_edges > 0) ring_release_edges = 0;
      ring_reset_edges = 0;
      ring_release_edges++;
    end

    // Resets section: the node is in reset from the third edge after ring_rst_n falls until the
    // third edge after it rises, and a ring reset sets ring_out_valid low. So the value that this
    // edge samples must be low from the fourth edge after the fall up to the third after the rise.
    first_edge = RESET_SYNC_EDGES + (ring_reset_tied ? 2 : 1);
    last_edge = RESET_SYNC_EDGES - (ring_reset_tied ? 1 : 0);
    in_reset = (ring_reset_edges >= first_edge)
               || (ring_reset_acted && ring_rst_n === 1'b1 && ring_release_edges <= last_edge);
    if (in_reset && ring_reset_edges == first_edge && ring_out_valid_before === 1'b1) ring_reset_cut_valid++;
    if (ring_rst_n === 1'b1 && ring_release_edges > last_edge) begin
      if (ring_reset_acted) ring_state_known = 1'b1;
      ring_reset_acted = 1'b0;
    end
    ring_out_valid_before = ring_out_valid;

    // Forwarding check. The value that this edge samples was loaded at the edge before from what the
    // node took in at the edge before that, so the check holds where neither load was in reset: up to
    // the third edge after ring_rst_n falls and from the fourth after it rises. Bytes taken in reset and
    // the rest of their frames are dropped, which the dropped history tells.
    strict = ring_state_known
             && ((ring_rst_n === 1'b0 && ring_reset_edges <= RESET_SYNC_EDGES - (ring_reset_tied ? 1 : 0))
                 || (ring_rst_n === 1'b1 && ring_release_edges >= RESET_SYNC_EDGES + 1 + (ring_reset_tied ? 1 : 0)));
    if (in_reset) begin
      ring_reset_edges_checked++;
      if (ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid is %b at ring cycle %0d, edge %0d after ring_rst_n %s", ring_out_valid,
                       ring_cycle, ring_rst_n ? ring_release_edges : ring_reset_edges, ring_rst_n ? "rose" : "fell"));
      end
    end
    if (strict) begin
      if ($isunknown(ring_out_valid)) begin
        fail($sformatf("ring_out_valid unknown at ring cycle %0d", ring_cycle));
      end else if (ring_out_valid !== (ring_in_valid_history[2] & ~ring_in_dropped_history[2])) begin
        fail($sformatf("ring_out_valid %b at ring cycle %0d, ring_in_valid two cycles before was %b (%s)",
                       ring_out_valid, ring_cycle, ring_in_valid_history[2],
                       ring_in_dropped_history[2] ? "tail of a frame cut by a ring reset" : "frame forwarded"));
      end else if (ring_out_valid) begin
        bit slot;
        slot = ring_in_ours_history[2] && (ring_in_index_history[2] == 8 || ring_in_index_history[2] == 9);
        ring_bytes_checked++;
        if ($isunknown(ring_out_data)) begin
          fail($sformatf("ring_out_data unknown at ring cycle %0d", ring_cycle));
        end else if (!slot && ring_out_data !== ring_in_data_history[2]) begin
          fail($sformatf("ring_out_data %h at ring cycle %0d (frame byte %0d), ring_in_data two cycles before was %h",
                         ring_out_data, ring_cycle, ring_in_index_history[2], ring_in_data_history[2]));
        end
      end
    end

    // Returned frames by start cycle
    if (ring_out_valid === 1'b1) begin
      if (ring_out_index < 0) begin
        ring_out_index = 0;
        ring_out_start = ring_cycle;
        ring_out_length[ring_out_start] = 0;
        ring_out_bytes[ring_out_start] = '0;
      end else begin
        ring_out_index++;
      end
      if (ring_out_index < RING_FRAME_BYTES) begin
        logic [8*RING_FRAME_BYTES-1:0] record;
        record = ring_out_bytes[ring_out_start];
        record[8 * ring_out_index +: 8] = ring_out_data;
        ring_out_bytes[ring_out_start] = record;
      end
      ring_out_length[ring_out_start] = ring_out_index + 1;
    end else begin
      ring_out_index = -1;
    end
  end

  // RING DRIVER
  // Bytes change on the falling edge, half a ring period before the design samples them
  bit     ring_locked;
  longint ring_last_byte_cycle;
  int     ring_busy_seen;

  initial begin
    ring_locked = 1'b0;
    ring_last_byte_cycle = -100;
    ring_busy_seen = 0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  task automatic ring_lock();
    while (ring_locked) @(negedge ring_clk);
    ring_locked = 1'b1;
  endtask

  task automatic ring_unlock();
    ring_locked = 1'b0;
  endtask

  // Frame after idle_cycles quiet cycles, start is the cycle of its byte 0
  task automatic ring_send(input logic [7:0] frame [$], input int idle_cycles, output longint start);
    @(negedge ring_clk);
    while (ring_cycle + 1 - ring_last_byte_cycle - 1 < idle_cycles) @(negedge ring_clk);
    start = ring_cycle + 1;
    foreach (frame[i]) begin
      ring_in_valid = 1'b1;
      ring_in_data = frame[i];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
    ring_last_byte_cycle = start + frame.size() - 1;
  endtask

  // Copy of the frame sent at start
  task automatic ring_returned(input longint start, input int length, output logic [7:0] bytes [RING_FRAME_BYTES],
                               output int returned_length);
    longint out_start;
    out_start = start + 2;
    while (ring_cycle < out_start + length + 1) @(negedge ring_clk);
    if (ring_out_length.exists(out_start)) begin
      returned_length = ring_out_length[out_start];
      for (int i = 0; i < RING_FRAME_BYTES; i++) bytes[i] = ring_out_bytes[out_start][8 * i +: 8];
      ring_out_length.delete(out_start);
      ring_out_bytes.delete(out_start);
    end else begin
      returned_length = 0;
      for (int i = 0; i < RING_FRAME_BYTES; i++) bytes[i] = 8'h00;
    end
  endtask

  function automatic string access_name(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic string status_name(input logic [7:0] status);
    case (status)
      RING_DONE: return "DONE";
      RING_REFUSED: return "REFUSED";
      RING_BUSY: return "BUSY";
      RING_PENDING: return "PENDING";
      default: return $sformatf("invalid %h", status);
    endcase
  endfunction

  // Register access in a ten-byte frame
  task automatic ring_access_gap(input bit write, input logic [15:0] address, input logic [7:0] data,
                                 input int idle_cycles, output logic [7:0] read_data, output logic [7:0] status);
    logic [7:0] frame [$];
    logic [7:0] bytes [RING_FRAME_BYTES];
    longint start;
    int length;

    frame.push_back({write, RING_NODE_ID});
    frame.push_back(address[15:8]);
    frame.push_back(address[7:0]);
    frame.push_back(write ? data : 8'($urandom));
    for (int i = 4; i < RING_FRAME_BYTES; i++) frame.push_back(8'($urandom));

    ring_lock();
    ring_send(frame, idle_cycles, start);
    ring_returned(start, RING_FRAME_BYTES, bytes, length);
    ring_unlock();

    if (length != RING_FRAME_BYTES) begin
      fail($sformatf("%s of %h: frame sent at ring cycle %0d came back with %0d bytes two cycles later",
                     access_name(write), address, start, length));
      read_data = 8'h00;
      status = 8'hFF;
    end else begin
      read_data = bytes[8];
      status = bytes[9];
      checks++;
      if (status != RING_DONE && status != RING_REFUSED && status != RING_BUSY && status != RING_PENDING) begin
        fail($sformatf("%s of %h: status byte %h is not one of DONE, REFUSED, BUSY, PENDING",
                       access_name(write), address, status));
      end
      if ((write || status != RING_DONE) && read_data != 8'h00) begin
        fail($sformatf("%s of %h with status %s returned data %h, expected 0",
                       access_name(write), address, status_name(status), read_data));
      end
      if (status == RING_BUSY) begin
        ring_busy_seen++;
      end
    end
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [7:0] data,
                             output logic [7:0] read_data, output logic [7:0] status);
    ring_access_gap(write, address, data, RING_IDLE_CYCLES, read_data, status);
  endtask

  // REGISTER ACCESS
  task automatic reg_read(input logic [15:0] address, output logic [7:0] data);
    logic [7:0] status;
    ring_access(1'b0, address, 8'h00, data, status);
    if (status != RING_DONE) begin
      fail($sformatf("read of %h: status %s, expected DONE", address, status_name(status)));
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [7:0] data);
    logic [7:0] read_data;
    logic [7:0] status;
    ring_access(1'b1, address, data, read_data, status);
    if (status != RING_DONE) begin
      fail($sformatf("write of %h to %h: status %s, expected DONE", data, address, status_name(status)));
    end
  endtask

  task automatic reg_write_expect(input logic [15:0] address, input logic [7:0] data, input logic [7:0] expected);
    logic [7:0] read_data;
    logic [7:0] status;
    ring_access(1'b1, address, data, read_data, status);
    if (status != expected) begin
      fail($sformatf("write of %h to %h: status %s, expected %s", data, address, status_name(status),
                     status_name(expected)));
    end
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [7:0] expected, input string what);
    logic [7:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic reg_expect_masked(input logic [15:0] address, input logic [7:0] mask, input logic [7:0] expected,
                                   input string what);
    logic [7:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endtask

  task automatic apply_config();
    for (int i = 0; i < config_count; i++) begin
      reg_write(config_memory[i][23:8], config_memory[i][7:0]);
    end
  endtask

  // Value that config.hex leaves in a register, or its reset value
  function automatic logic [7:0] configured(input logic [15:0] address, input logic [7:0] reset_value);
    logic [7:0] value;
    value = reset_value;
    for (int i = 0; i < config_count; i++) begin
      if (config_memory[i][23:8] == address) value = config_memory[i][7:0];
    end
    return value;
  endfunction

  // RESETS
  task automatic reset_all();
    core_rst_n = 1'b0;
    core_reset_window = 1'b1;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (8) @(negedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_reset_window = 1'b0;
    repeat (4) @(negedge ring_clk);
  endtask

  // Both streams abandon their sectors on a core reset, as the retry DMA and the decoder must.
  task automatic core_reset_assert();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_window = 1'b1;
    source_queue.delete();
    source_sector = -1;
    sink_queue.delete();
    sink_sector = -1;
    sink_stall_left = 0;
  endtask

  task automatic core_reset_release();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_reset_window = 1'b0;
  endtask

  // Waits until the synchronized core reset has ended
  task automatic core_reset_end_wait();
    repeat (RESET_SYNC_EDGES) @(posedge core_clk);
  endtask

  // STREAM CONTROL
  task automatic queue_sector(input int sector);
    source_queue.push_back(sector);
    sink_queue.push_back(sector);
  endtask

  task automatic wait_sectors(input int count, input string what);
    longint limit;
    limit = core_cycle + 3 * longint'(total_positions) + 200000;
    while (sectors_completed < count && core_cycle < limit) @(negedge core_clk);
    if (sectors_completed < count) begin
      fail($sformatf("%s: %0d of %0d sectors completed by core cycle %0d", what, sectors_completed, count, core_cycle));
    end
  endtask

  task automatic wait_stream_idle();
    repeat (200) @(negedge core_clk);
    check(source_sector < 0 && source_queue.size() == 0,
          $sformatf("sample source still holds sector %0d at the end", source_sector));
    check(sink_sector < 0 && sink_queue.size() == 0,
          $sformatf("decision checker still expects sector %0d (beat %0d) at the end", sink_sector, sink_beat));
    check(source_stray_accepts == 0, $sformatf("%0d sample beats taken outside a sector", source_stray_accepts));
  endtask

  // NOISE ESTIMATOR
  int estimate_blocks_checked;

  initial estimate_blocks_checked = 0;

  task automatic wait_est_done(input string what);
    logic [7:0] status;
    longint limit;
    limit = core_cycle + 3 * longint'(total_positions) + 100000;
    status = 8'h00;
    while ((status & EST_DONE) == 0 && core_cycle < limit) begin
      reg_read(ADDRESS_STATUS, status);
    end
    if ((status & EST_DONE) == 0) begin
      fail($sformatf("%s: EST_DONE not set by core cycle %0d (STATUS %h)", what, core_cycle, status));
    end
  endtask

  // Every result byte against one block of estimate.hex
  task automatic check_estimate_block(input int block, input string what);
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < BLOCK_LINES; i++) begin
      logic [23:0] line;
      logic [7:0] data;
      line = estimate_memory[block * BLOCK_LINES + i];
      reg_read(line[23:8], data);
      checks++;
      if (data !== line[7:0]) begin
        mismatches++;
        fail($sformatf("%s: estimator block %0d, register %h reads %h, expected %h",
                       what, block, line[23:8], data, line[7:0]));
      end
    end
    $display("estimate block %0d checked at core cycle %0d, %0d mismatches (%s)", block, core_cycle, mismatches, what);
  endtask

  // Firmware loop
  task automatic estimator_loop();
    for (int block = 0; block < block_count; block++) begin
      wait_est_done($sformatf("estimate block %0d", block));
      check_estimate_block(block, "estimator loop");
      estimate_blocks_checked++;
      reg_write(ADDRESS_CONTROL, 8'h01);
    end
  endtask

  // SECTOR TIMING
  // Window of sustained traffic, for the power measurement
  task automatic report_window(input realtime start_ns, input realtime end_ns);
    check(start_ns >= 0.0 && end_ns > start_ns, $sformatf("no activity window (%0.1f to %0.1f ns)", start_ns, end_ns));
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", end_ns);
  endtask

  task automatic report_sector_cycles();
    int figure_sector;
    longint cycles;
    figure_sector = -1;
    for (int s = 0; s < sector_count && figure_sector < 0; s++) begin
      if (2 * sector_beats[s] == FULL_SECTOR_POSITIONS) figure_sector = s;
    end
    if (figure_sector < 0) begin
      fail($sformatf("case %s has no %0d-position sector to time", case_name, FULL_SECTOR_POSITIONS));
    end else if (sector_start_cycle[figure_sector] < 0 || sector_end_cycle[figure_sector] < 0) begin
      fail($sformatf("sector %0d was not timed", figure_sector));
    end else begin
      cycles = sector_end_cycle[figure_sector] - sector_start_cycle[figure_sector];
      $display("FIGURE sector_cycles %0d", cycles);
      check(cycles <= SECTOR_CYCLE_LIMIT,
            $sformatf("sector %0d took %0d core cycles, limit %0d", figure_sector, cycles, SECTOR_CYCLE_LIMIT));
    end
  endtask

  // STANDARD STREAM RUN
  // Whole case back to back, with the estimator where the case has results
  task automatic run_case_stream(input string name);
    load_case(name);
    reset_all();
    apply_config();
    if (block_count > 0) begin
      reg_write(ADDRESS_CONTROL, 8'h01);
    end
    for (int s = 0; s < sector_count; s++) queue_sector(s);
    fork
      wait_sectors(sector_count, $sformatf("case %s", name));
      estimator_loop();
    join
    wait_stream_idle();
    check(sectors_completed == sector_count,
          $sformatf("case %s: %0d of %0d sectors completed", name, sectors_completed, sector_count));
    check(estimate_blocks_checked == block_count,
          $sformatf("case %s: %0d of %0d estimate blocks checked", name, estimate_blocks_checked, block_count));
    reg_expect_masked(ADDRESS_STATUS, SECTOR_ACTIVE, 8'h00, "SECTOR_ACTIVE after the last sector");
  endtask

  // TEST: LENGTHS
  // The last sector is counted after the others, so that its counted run does not start with traffic
  task automatic test_lengths();
    int last;

    load_case("lengths");
    check(sector_count >= 2 && block_count == 2,
          $sformatf("case lengths: %0d sectors and %0d estimate blocks, expected 2 blocks", sector_count, block_count));
    last = sector_count - 1;
    reset_all();
    apply_config();
    reg_write(ADDRESS_CONTROL, 8'h01);
    for (int s = 0; s < last; s++) queue_sector(s);
    fork
      wait_sectors(last, "case lengths before its last sector");
      begin
        wait_est_done("lengths sector 0");
        check_estimate_block(0, "lengths sector 0");
      end
    join

    reg_write(ADDRESS_CONTROL, 8'h01);
    reg_expect(ADDRESS_STATUS, EST_ARMED, "STATUS after EST_START before the last sector");
    queue_sector(last);
    wait_sectors(sector_count, "case lengths, last sector");
    wait_est_done("lengths last sector");
    check_estimate_block(1, "lengths last sector");

    wait_stream_idle();
    check(sectors_completed == sector_count,
          $sformatf("case lengths: %0d of %0d sectors completed", sectors_completed, sector_count));
    reg_expect(ADDRESS_STATUS, EST_DONE, "STATUS after the last sector");
  endtask

  // TEST: IDLE
  task automatic test_idle();
    longint idle_end;
    realtime idle_start_ns;
    total_positions = FULL_SECTOR_POSITIONS;
    watchdog_cycles = 120000;
    reset_all();
    sink_stall_percent = 0;
    reg_expect(ADDRESS_ID, ID_VALUE, "idle ID");
    reg_expect(ADDRESS_STATUS, 8'h00, "idle STATUS");
    idle_start_ns = $realtime;
    idle_end = core_cycle + 33400;
    while (core_cycle < idle_end) begin
      repeat (4000) @(negedge core_clk);
      reg_expect(ADDRESS_STATUS, 8'h00, "idle STATUS");
    end
    report_window(idle_start_ns, $realtime);
    reg_expect(ADDRESS_ID, ID_VALUE, "idle ID");
    check(m_axis_valid_cycles == 0, $sformatf("m_axis_tvalid high for %0d cycles in idle", m_axis_valid_cycles));
    check(source_stray_accepts == 0, "idle: sample beat taken");
  endtask

  // TEST: STALLS
  // Bursts of a few hundred cycles use up the credits
  task automatic test_stalls();
    source_scramble = 1'b1;
    source_gap_percent = 20;
    source_burst_percent = 1;
    source_burst_max = 120;
    sink_stall_percent = 30;
    sink_burst_percent = 1;
    sink_burst_max = 300;
    run_case_stream("stalls");
  endtask

  // TEST: LONG STALLS
  // Long gaps of both streams, and every sector end held
  task automatic test_stalls_long();
    source_scramble = 1'b1;
    load_case("stalls");
    reset_all();
    apply_config();
    if (block_count > 0) begin
      reg_write(ADDRESS_CONTROL, 8'h01);
    end
    sink_last_beat_stall = 4000;
    for (int s = 0; s < sector_count; s++) queue_sector(s);
    fork
      wait_sectors(sector_count, "case stalls with long stalls");
      estimator_loop();
      begin
        // Input gap in mid-sector
        wait (source_sector == 0 && source_beat >= sector_beats[0] / 2 || sectors_completed > 0);
        @(negedge core_clk);
        source_pause = 1'b1;
        repeat (5000) @(negedge core_clk);
        source_pause = 1'b0;

        // Output stall in mid-sector, long enough to fill both halves
        wait (sink_sector >= 0 && sink_beat >= sector_decision_beats[sink_sector] / 2 || sectors_completed >= sector_count);
        @(negedge core_clk);
        sink_hold = 1'b1;
        repeat (6000) @(negedge core_clk);
        check(s_axis_tready == 1'b0 || source_sector < 0,
              "s_axis_tready still high after 6000 cycles of m_axis_tready low");
        sink_hold = 1'b0;

        // Input gap at a sector boundary
        wait (source_sector < 0 || sectors_completed >= sector_count);
        @(negedge core_clk);
        source_pause = 1'b1;
        repeat (3000) @(negedge core_clk);
        source_pause = 1'b0;
      end
    join
    wait_stream_idle();
    check(sectors_completed == sector_count,
          $sformatf("long stalls: %0d of %0d sectors completed", sectors_completed, sector_count));
    check(estimate_blocks_checked == block_count,
          $sformatf("long stalls: %0d of %0d estimate blocks checked", estimate_blocks_checked, block_count));
  endtask

  // TEST: CORE RESET
  task automatic ring_other_node_frame(input int length, input int idle_cycles);
    logic [7:0] frame [$];
    logic [7:0] bytes [RING_FRAME_BYTES];
    logic [6:0] node;
    longint start;
    int returned;
    bit same;

    node = 7'($urandom);
    if (node == RING_NODE_ID) node = node + 7'd1;
    frame.push_back({1'($urandom), node});
    for (int i = 1; i < length; i++) frame.push_back(8'($urandom));

    ring_lock();
    ring_send(frame, idle_cycles, start);
    ring_returned(start, length, bytes, returned);
    ring_unlock();

    same = (returned == length);
    for (int i = 0; i < length && i < RING_FRAME_BYTES; i++) begin
      if (bytes[i] !== frame[i]) same = 1'b0;
    end
    check(same, $sformatf("frame for node %h of %0d bytes sent at ring cycle %0d came back as %0d bytes, changed",
                          node, length, start, returned));
  endtask

  // Probe register, restored by a core reset and unused by detection
  localparam logic [15:0] PROBE_ADDRESS = ADDRESS_EST_LENGTH_LO;
  localparam logic [7:0]  PROBE_RESET = 8'h00;

  int phase_done;
  int phase_refused;

  localparam int RESET_LEAD_CYCLES = 8;

  // Core reset at a chosen time against a ring access to the probe register
  task automatic reset_during_access(input bit write, input realtime offset_ns);
    logic [7:0] frame [$];
    logic [7:0] bytes [RING_FRAME_BYTES];
    logic [7:0] value;
    logic [7:0] status;
    logic [7:0] after;
    longint start;
    int length;
    realtime byte3_time;

    // Non-reset value first, so that a read cleared by the reset shows
    value = 8'h5A ^ 8'($urandom_range(31));
    if (!write) begin
      reg_write(PROBE_ADDRESS, value);
    end

    frame.push_back({write, RING_NODE_ID});
    frame.push_back(PROBE_ADDRESS[15:8]);
    frame.push_back(PROBE_ADDRESS[7:0]);
    frame.push_back(write ? value : 8'h00);
    for (int i = 4; i < RING_FRAME_BYTES; i++) frame.push_back(8'($urandom));

    // Byte 3 is sampled 3.5 ring periods after byte 0 is driven
    ring_lock();
    @(negedge ring_clk);
    while (ring_cycle - ring_last_byte_cycle < RING_IDLE_CYCLES) @(negedge ring_clk);
    byte3_time = $realtime + (RESET_LEAD_CYCLES + 3.5) * RING_PERIOD_NS;
    fork
      begin
        repeat (RESET_LEAD_CYCLES - 1) @(negedge ring_clk);
        ring_send(frame, 0, start);
      end
      begin
        #(byte3_time + offset_ns - $realtime);
        core_rst_n = 1'b0;
        core_reset_window = 1'b1;
        repeat (60) @(negedge core_clk);
        core_rst_n = 1'b1;
        core_reset_window = 1'b0;
      end
    join
    ring_returned(start, RING_FRAME_BYTES, bytes, length);
    ring_unlock();

    status = bytes[9];
    check(length == RING_FRAME_BYTES, $sformatf("core reset at %0.1f ns from byte 3: frame came back with %0d bytes",
                                                offset_ns, length));
    if (status == RING_DONE) begin
      phase_done++;
      if (!write) begin
        check(bytes[8] === value, $sformatf("core reset at %0.1f ns from byte 3 of a read: DONE with data %h, expected %h",
                                            offset_ns, bytes[8], value));
      end else begin
        check(bytes[8] === 8'h00, $sformatf("core reset at %0.1f ns from byte 3 of a write: DONE with data %h",
                                            offset_ns, bytes[8]));
      end
    end else if (status == RING_REFUSED) begin
      phase_refused++;
      check(bytes[8] === 8'h00, $sformatf("core reset at %0.1f ns from byte 3: REFUSED with data %h",
                                          offset_ns, bytes[8]));
    end else begin
      fail($sformatf("core reset at %0.1f ns from byte 3 of a %s: status %s, expected DONE or REFUSED",
                     offset_ns, access_name(write), status_name(status)));
    end

    // Outcomes fixed by the reset time
    if (offset_ns <= -4.0 * RING_PERIOD_NS) begin
      check(status == RING_REFUSED, $sformatf("access during core reset (reset %0.1f ns before byte 3): status %s, expected REFUSED",
                                              offset_ns, status_name(status)));
    end
    if (offset_ns >= 8.0 * RING_PERIOD_NS) begin
      check(status == RING_DONE, $sformatf("core reset %0.1f ns after byte 3: status %s, expected DONE",
                                           offset_ns, status_name(status)));
    end

    // A repeated write would leave the written value after the reset
    repeat (8) @(negedge core_clk);
    reg_read(PROBE_ADDRESS, after);
    check(after === PROBE_RESET, $sformatf("after core reset at %0.1f ns from byte 3 of a %s: probe reads %h, expected reset value %h",
                                           offset_ns, access_name(write), after, PROBE_RESET));
  endtask

  // Ways to cut sector 0
  localparam int CUT_HELD_BEAT = 0;
  localparam int CUT_MOVING = 1;
  localparam int CUT_STOPPED = 2;

  // Cycles of s_axis_tready low with a beat offered that show the detector has stopped
  localparam int STOPPED_CYCLES = 200;
  localparam int STOP_LIMIT_CYCLES = 20000;

  // Sector 0 of case resets cut by a core reset
  task automatic cut_sector_zero(input int cut);
    int held_cycles;
    int stopped_cycles;
    int waited_cycles;
    logic [7:0] data;
    logic [7:0] status;

    queue_sector(0);
    wait (sink_sector == 0 && sink_beat >= sector_decision_beats[0] / 2 || sectors_completed > 0);
    @(negedge core_clk);
    if (cut == CUT_HELD_BEAT) begin
      sink_hold = 1'b1;
      held_cycles = 0;
      while (held_cycles < 20) begin
        @(negedge core_clk);
        if (m_axis_tvalid) held_cycles++;
      end
    end else if (cut == CUT_MOVING) begin
      sink_stall_percent = 20;
      source_gap_percent = 10;
    end else begin
      // The detector stops first and the sample stream later (Decision stream section), so once
      // s_axis_tready has stayed low no decision moves inside the block. The reset then finds
      // decisions of a part-filled beat at rest, which a reset that misses the packer leaves there.
      sink_hold = 1'b1;
      stopped_cycles = 0;
      waited_cycles = 0;
      while (stopped_cycles < STOPPED_CYCLES && waited_cycles < STOP_LIMIT_CYCLES) begin
        @(negedge core_clk);
        waited_cycles++;
        if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b0) begin
          stopped_cycles++;
        end else begin
          stopped_cycles = 0;
        end
      end
      check(stopped_cycles >= STOPPED_CYCLES,
            $sformatf("core reset: sample stream not stopped after %0d cycles of m_axis_tready low", waited_cycles));
      check(m_axis_tvalid === 1'b1, "core reset: no decision beat waiting after the streams stopped");
      $display("core reset with the streams stopped: m_axis_tready low for %0d cycles", waited_cycles);
    end
    check(sectors_completed == 0, "core reset: sector 0 ended before the reset");
    check(source_sector == 0, "core reset: sector 0 input already complete at the reset");
    core_reset_assert();
    repeat (6) @(negedge core_clk);
    check(m_axis_tvalid === 1'b0, "core reset: decision beat still offered during reset");
    check(s_axis_tready === 1'b0, "core reset: s_axis_tready high during reset");

    // Ring traffic during the core reset
    ring_other_node_frame(12, RING_IDLE_CYCLES);
    ring_access(1'b0, ADDRESS_ID, 8'h00, data, status);
    check(status == RING_REFUSED, $sformatf("read during core reset: status %s, expected REFUSED", status_name(status)));
    ring_other_node_frame(3, 1);
    repeat (10) @(negedge core_clk);
    sink_hold = 1'b0;
    sink_stall_percent = 0;
    source_gap_percent = 0;
    core_reset_release();
    core_reset_end_wait();

    // Access in the first ring cycle after the reset
    ring_access_gap(1'b0, ADDRESS_ID, 8'h00, 0, data, status);
    check(status == RING_DONE && data == ID_VALUE,
          $sformatf("read of ID in the first ring cycle after core reset: status %s data %h", status_name(status), data));
    reg_expect(ADDRESS_STATUS, 8'h00, "STATUS after core reset");
    reg_expect(ADDRESS_EST_LENGTH_LO, 8'h00, "EST_LENGTH_LO restored by core reset");
    reg_expect(ADDRESS_EST_LENGTH_HI, 8'h10, "EST_LENGTH_HI restored by core reset");
    reg_expect(ADDRESS_COEF, 8'h80, "COEF_0_LO restored to 1.0 by core reset");
    reg_expect(ADDRESS_COEF + 16'd2, 8'h00, "COEF_1_LO restored to 0 by core reset");
    reg_expect(ADDRESS_XPROD, 8'h00, "XPROD_0 cleared by core reset");
    check(source_stray_accepts == 0, $sformatf("%0d sample beats taken outside a sector", source_stray_accepts));
  endtask

  // Sector 1 of case resets from its first beat, with or without its estimator block
  task automatic resets_sector_one(input string what, input bit with_estimate);
    apply_config();
    if (with_estimate) begin
      reg_write(ADDRESS_CONTROL, 8'h01);
    end
    sectors_completed = 0;
    queue_sector(1);
    wait_sectors(1, what);
    if (with_estimate) begin
      wait_est_done(what);
      check_estimate_block(0, what);
    end
  endtask

  task automatic test_core_reset();
    source_scramble = 1'b1;
    load_case("resets");
    check(sector_count == 2 && block_count == 1,
          $sformatf("case resets: %0d sectors and %0d estimate blocks, expected 2 and 1", sector_count, block_count));
    reset_all();

    // Reset with a decision beat held on m_axis, then the next sector exact
    apply_config();
    cut_sector_zero(CUT_HELD_BEAT);
    resets_sector_one("sector 1 after a core reset with a held beat", 1'b1);

    // Reset with both streams moving
    apply_config();
    sectors_completed = 0;
    cut_sector_zero(CUT_MOVING);
    resets_sector_one("sector 1 after a core reset in moving traffic", 1'b1);

    // Reset with both streams stopped by a held beat, then the next sector's decisions exact
    apply_config();
    sectors_completed = 0;
    cut_sector_zero(CUT_STOPPED);
    resets_sector_one("sector 1 after a core reset with the streams stopped", 1'b0);

    // Core reset at each phase of a ring access
    phase_done = 0;
    phase_refused = 0;
    for (realtime offset = -7.0 * RING_PERIOD_NS; offset <= 9.0 * RING_PERIOD_NS; offset += 1.79) begin
      reset_during_access(1'b0, offset);
      reset_during_access(1'b1, offset + 0.61);
    end
    $display("core reset against ring access: %0d DONE, %0d REFUSED", phase_done, phase_refused);
    check(phase_done > 0 && phase_refused > 0, "core reset sweep saw only one outcome");

    // Detection after all the resets
    resets_sector_one("sector 1 after the core reset sweep", 1'b1);
    wait_stream_idle();
  endtask

  // TEST: RING RESET
  // Read frame cut by a ring reset after byte cut_byte
  task automatic ring_reset_in_frame(input int cut_byte, input int reset_cycles);
    logic [7:0] frame [$];
    frame.push_back({1'b0, RING_NODE_ID});
    frame.push_back(ADDRESS_COEF[15:8]);
    frame.push_back(ADDRESS_COEF[7:0]);
    for (int i = 3; i < RING_FRAME_BYTES + 4; i++) frame.push_back(8'($urandom));

    ring_lock();
    @(negedge ring_clk);
    while (ring_cycle - ring_last_byte_cycle < RING_IDLE_CYCLES) @(negedge ring_clk);
    for (int i = 0; i < frame.size(); i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = frame[i];
      if (i == cut_byte) begin
        #(0.9);
        ring_rst_n = 1'b0;
      end
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    repeat (reset_cycles) @(negedge ring_clk);

    // Frames sent during the reset are dropped
    for (int i = 0; i < 5; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = 8'($urandom);
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // The synchronized reset ends RESET_SYNC_EDGES ring edges after release
    repeat (RESET_SYNC_EDGES) @(posedge ring_clk);
    ring_last_byte_cycle = -100;
    ring_unlock();
  endtask

  // Ring reset released while a frame for another node still arrives. From byte 1 on the frame
  // repeats a write frame for this node, shifted by phase, so that its tail would make a write
  // whichever byte were taken as a first byte.
  localparam int TAIL_RESET_BYTE = 2;
  localparam int TAIL_RELEASE_BYTE = 9;
  localparam int TAIL_BYTES = 24;

  task automatic ring_reset_released_in_frame(input int phase, input logic [7:0] value);
    logic [7:0] pattern [4];
    logic [6:0] node;
    int length;

    pattern[0] = {1'b1, RING_NODE_ID};
    pattern[1] = ADDRESS_EST_LENGTH_LO[15:8];
    pattern[2] = ADDRESS_EST_LENGTH_LO[7:0];
    pattern[3] = value;
    node = RING_NODE_ID + 7'd5;
    length = TAIL_RELEASE_BYTE + TAIL_BYTES;

    ring_lock();
    @(negedge ring_clk);
    while (ring_cycle - ring_last_byte_cycle < RING_IDLE_CYCLES) @(negedge ring_clk);
    for (int i = 0; i < length; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = (i == 0) ? {1'b1, node} : pattern[(i - 1 + phase) % 4];
      if (i == TAIL_RELEASE_BYTE) begin
        ring_rst_n = 1'b1;
      end
      if (i == TAIL_RESET_BYTE) begin
        #(0.9);
        ring_rst_n = 1'b0;
      end
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
    ring_last_byte_cycle = ring_cycle;
    ring_unlock();
  endtask

  task automatic test_ring_reset();
    logic [7:0] data;
    logic [7:0] status;
    logic [7:0] coef_value;
    logic [7:0] length_value;
    int cuts [6] = '{1, 3, 4, 6, 8, 11};
    int resets_in_traffic;
    int cut_valid_before;

    source_scramble = 1'b1;
    load_case("resets");
    check(sector_count == 2 && block_count == 1,
          $sformatf("case resets: %0d sectors and %0d estimate blocks, expected 2 and 1", sector_count, block_count));
    reset_all();
    apply_config();
    coef_value = configured(ADDRESS_COEF, 8'h80);

    // EST_START once sector 0 has left the whitening unit, so sector 1 is the counted one
    for (int s = 0; s < sector_count; s++) queue_sector(s);
    wait (sink_sector == 0 && sink_beat > 0);
    reg_write(ADDRESS_CONTROL, 8'h01);

    fork
      wait_sectors(sector_count, "sectors through ring resets");
      begin
        resets_in_traffic = 0;
        cut_valid_before = ring_reset_cut_valid;
        foreach (cuts[k]) begin
          if (sectors_completed < sector_count) resets_in_traffic++;
          ring_reset_in_frame(cuts[k], 6 + k);

          // Access in the first ring cycle after the reset ends
          ring_access_gap(1'b0, ADDRESS_COEF, 8'h00, 0, data, status);
          check(status == RING_DONE && data == coef_value,
                $sformatf("read in the first ring cycle after a ring reset cut at byte %0d: status %s data %h, expected DONE %h",
                          cuts[k], status_name(status), data, coef_value));
          ring_other_node_frame(7, RING_IDLE_CYCLES);
          reg_expect(ADDRESS_ID, ID_VALUE, "ID after ring reset");
          repeat (600) @(negedge core_clk);
        end
        check(resets_in_traffic == 6, $sformatf("only %0d of 6 ring resets came during traffic", resets_in_traffic));
        // Each cut puts the ring monitor's first reset edge right after one that saw ring_out_valid high
        check(ring_reset_cut_valid - cut_valid_before == 6,
              $sformatf("%0d of 6 ring resets began their window after ring_out_valid high",
                        ring_reset_cut_valid - cut_valid_before));
      end
    join
    wait_est_done("sector 1 after ring resets");
    check_estimate_block(0, "sector 1 counted through ring resets");
    wait_stream_idle();

    // The tail of a frame cut by a ring reset is dropped, not taken as a new frame. No sector is
    // active, so a write taken from the tail would show in EST_LENGTH_LO.
    length_value = configured(ADDRESS_EST_LENGTH_LO, 8'h00);
    for (int phase = 0; phase < 4; phase++) begin
      ring_reset_released_in_frame(phase, ~length_value);
      ring_access_gap(1'b0, ADDRESS_EST_LENGTH_LO, 8'h00, 1, data, status);
      check(status == RING_DONE && data == length_value,
            $sformatf("read after a ring reset released in mid-frame (phase %0d): status %s data %h, expected DONE %h",
                      phase, status_name(status), data, length_value));
    end
  endtask

  // TEST: REGISTERS
  task automatic test_registers_reset_values();
    reg_expect(ADDRESS_ID, ID_VALUE, "ID");
    reg_expect(ADDRESS_VERSION, VERSION_VALUE, "VERSION");
    reg_expect(ADDRESS_CONTROL, 8'h00, "CONTROL reset");
    reg_expect(ADDRESS_STATUS, 8'h00, "STATUS reset");
    reg_expect(ADDRESS_EST_LENGTH_LO, 8'h00, "EST_LENGTH_LO reset");
    reg_expect(ADDRESS_EST_LENGTH_HI, 8'h10, "EST_LENGTH_HI reset");
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j <= i; j++) begin
        int k;
        k = coef_index(i, j);
        reg_expect(ADDRESS_COEF + 16'(2 * k), (i == j) ? 8'h80 : 8'h00, $sformatf("COEF_%0d_LO reset", k));
        reg_expect(ADDRESS_COEF + 16'(2 * k + 1), 8'h00, $sformatf("COEF_%0d_HI reset", k));
      end
    end
    for (int p = 0; p < PATTERNS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        reg_expect(ADDRESS_TARGET + 16'(8 * p + 2 * l), 8'h00, $sformatf("TARGET_%0d_%0d_LO reset", p, l));
        reg_expect(ADDRESS_TARGET + 16'(8 * p + 2 * l + 1), 8'h00, $sformatf("TARGET_%0d_%0d_HI reset", p, l));
      end
    end
    for (int b = 0; b < 4 * PRODUCTS; b++) reg_expect(ADDRESS_XPROD + 16'(b), 8'h00, "XPROD reset");
    for (int b = 0; b < 16 * PATTERNS; b++) reg_expect(ADDRESS_SUM + 16'(b), 8'h00, "SUM reset");
    for (int b = 0; b < 2 * PATTERNS; b++) reg_expect(ADDRESS_COUNT + 16'(b), 8'h00, "COUNT reset");
  endtask

  // Addresses outside the map read 0 and complete writes without effect
  task automatic test_registers_unmapped();
    logic [15:0] addresses [8];
    addresses = '{16'h0006, 16'h000F, ADDRESS_TARGET + 16'(8 * PATTERNS), 16'h00FF,
                  ADDRESS_XPROD + 16'(4 * PRODUCTS), ADDRESS_COUNT + 16'(2 * PATTERNS), 16'h1234, 16'hFFFF};
    foreach (addresses[i]) begin
      reg_write(addresses[i], 8'hA5);
      reg_expect(addresses[i], 8'h00, "unmapped address after write");
    end
  endtask

  // Random values written to every configuration register and read back
  logic [9:0] shadow_coef [PRODUCTS];
  logic [8:0] shadow_target [PATTERNS][LANES];
  logic [12:0] shadow_length;

  task automatic test_registers_readback();
    for (int k = 0; k < PRODUCTS; k++) begin
      shadow_coef[k] = 10'($urandom);
      reg_write(ADDRESS_COEF + 16'(2 * k), shadow_coef[k][7:0]);
      reg_write(ADDRESS_COEF + 16'(2 * k + 1), {6'b0, shadow_coef[k][9:8]});
    end
    for (int p = 0; p < PATTERNS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        shadow_target[p][l] = 9'($urandom);
        reg_write(ADDRESS_TARGET + 16'(8 * p + 2 * l), shadow_target[p][l][7:0]);
        reg_write(ADDRESS_TARGET + 16'(8 * p + 2 * l + 1), {7'b0, shadow_target[p][l][8]});
      end
    end
    shadow_length = 13'($urandom_range(4096, 1));
    reg_write(ADDRESS_EST_LENGTH_LO, shadow_length[7:0]);
    reg_write(ADDRESS_EST_LENGTH_HI, {3'b0, shadow_length[12:8]});

    // Signed fields read back sign-extended
    for (int k = 0; k < PRODUCTS; k++) begin
      reg_expect(ADDRESS_COEF + 16'(2 * k), shadow_coef[k][7:0], $sformatf("COEF_%0d_LO read back", k));
      reg_expect(ADDRESS_COEF + 16'(2 * k + 1), {{6{shadow_coef[k][9]}}, shadow_coef[k][9:8]},
                 $sformatf("COEF_%0d_HI read back sign-extended", k));
    end
    for (int p = 0; p < PATTERNS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        reg_expect(ADDRESS_TARGET + 16'(8 * p + 2 * l), shadow_target[p][l][7:0],
                   $sformatf("TARGET_%0d_%0d_LO read back", p, l));
        reg_expect(ADDRESS_TARGET + 16'(8 * p + 2 * l + 1), {8{shadow_target[p][l][8]}},
                   $sformatf("TARGET_%0d_%0d_HI read back sign-extended", p, l));
      end
    end
    reg_expect(ADDRESS_EST_LENGTH_LO, shadow_length[7:0], "EST_LENGTH_LO read back");
    reg_expect(ADDRESS_EST_LENGTH_HI, {3'b0, shadow_length[12:8]}, "EST_LENGTH_HI read back");
    reg_expect(ADDRESS_CONTROL, 8'h00, "CONTROL reads 0");
  endtask

  // Back-to-back frames
  task automatic test_registers_busy();
    logic [7:0] first_frame [$];
    logic [7:0] second_frame [$];
    logic [7:0] bytes [RING_FRAME_BYTES];
    logic [7:0] first_bytes [RING_FRAME_BYTES];
    logic [15:0] first_address;
    logic [15:0] second_address;
    logic [7:0] first_value;
    logic [7:0] second_value;
    logic [7:0] second_old;
    longint first_start;
    longint second_start;
    int length;
    int busy_count;

    busy_count = 0;
    for (int gap = 1; gap <= 3; gap++) begin
      for (int first_length = 4; first_length <= RING_FRAME_BYTES; first_length += RING_FRAME_BYTES - 4) begin
        first_address = ADDRESS_TARGET + 16'(2 * gap + 8 * first_length);
        second_address = ADDRESS_COEF + 16'(2 * gap + first_length / 5);
        first_value = 8'($urandom);
        second_value = 8'($urandom);
        reg_read(second_address, second_old);
        if (second_value == second_old) second_value = ~second_value;

        first_frame.delete();
        first_frame.push_back({1'b1, RING_NODE_ID});
        first_frame.push_back(first_address[15:8]);
        first_frame.push_back(first_address[7:0]);
        first_frame.push_back(first_value);
        for (int i = 4; i < first_length; i++) first_frame.push_back(8'($urandom));
        second_frame.delete();
        second_frame.push_back({1'b1, RING_NODE_ID});
        second_frame.push_back(second_address[15:8]);
        second_frame.push_back(second_address[7:0]);
        second_frame.push_back(second_value);
        for (int i = 4; i < RING_FRAME_BYTES; i++) second_frame.push_back(8'($urandom));

        ring_lock();
        ring_send(first_frame, RING_IDLE_CYCLES, first_start);
        ring_send(second_frame, gap, second_start);
        ring_returned(second_start, RING_FRAME_BYTES, bytes, length);
        ring_unlock();

        check(length == RING_FRAME_BYTES, $sformatf("second of two back-to-back frames came back with %0d bytes", length));
        ring_returned(first_start, first_length, first_bytes, length);
        check(length == first_length, $sformatf("first of two back-to-back frames came back with %0d bytes", length));
        if (first_length == RING_FRAME_BYTES) begin
          check(first_bytes[9] == RING_DONE, $sformatf("first of two back-to-back writes: status %s",
                                                       status_name(first_bytes[9])));
        end
        reg_expect(first_address, first_value, "first of two back-to-back writes");
        if (bytes[9] == RING_BUSY) begin
          busy_count++;
          reg_expect(second_address, second_old, "second write after BUSY must not be performed");
        end else if (bytes[9] == RING_DONE) begin
          check(gap > 1 || first_length > 4,
                "write one idle cycle after a four-byte write frame was DONE; the first access cannot have closed");
          reg_expect(second_address, second_value, "second write reported DONE");
        end else begin
          fail($sformatf("second of two back-to-back writes (gap %0d): status %s", gap, status_name(bytes[9])));
        end
        check(bytes[8] == 8'h00, $sformatf("second back-to-back write returned data %h", bytes[8]));
      end
    end
    $display("back-to-back frames: %0d BUSY of 6", busy_count);
    check(busy_count > 0, "no back-to-back frame was reported BUSY");
  endtask

  // Read frames with the core clock stopped from before byte 0 until a start time that moves across
  // the frame (Register ring section: the core clock may be stopped, and bytes 8 and 9 always agree).
  // Each frame must be DONE with the read data or PENDING with 0, and once a start is too late for
  // byte 8, every later start is PENDING too. The steps are finer than a ring cycle, so that some start
  // puts the acknowledge in each ring cycle of the sweep, the one in which byte 8 arrives included.
  localparam realtime STOP_FIRST_NS = 2.0 * RING_PERIOD_NS;
  localparam realtime STOP_LAST_NS = 13.0 * RING_PERIOD_NS;
  localparam realtime STOP_STEP_NS = 0.7;
  localparam int STOP_SETTLE_CYCLES = 12;

  task automatic ring_access_clock_stopped(input bit write, input logic [15:0] address, input logic [7:0] value,
                                           input realtime restart_ns, output logic [7:0] data,
                                           output logic [7:0] status);
    @(negedge core_clk);
    core_clock_stopped = 1'b1;
    fork
      ring_access(write, address, value, data, status);
      begin
        @(posedge ring_in_valid);
        #(restart_ns);
        core_clock_stopped = 1'b0;
      end
    join
    // The access closes with the clock running before the next frame
    repeat (STOP_SETTLE_CYCLES) @(negedge ring_clk);
  endtask

  task automatic test_registers_stopped_clock();
    logic [7:0] data;
    logic [7:0] status;
    logic [7:0] old_value;
    int done_count;
    int pending_count;
    realtime last_done_ns;
    realtime first_pending_ns;

    done_count = 0;
    pending_count = 0;
    last_done_ns = -1.0;
    first_pending_ns = -1.0;
    for (realtime restart = STOP_FIRST_NS; restart <= STOP_LAST_NS; restart += STOP_STEP_NS) begin
      ring_access_clock_stopped(1'b0, ADDRESS_ID, 8'h00, restart, data, status);
      if (status == RING_DONE) begin
        done_count++;
        last_done_ns = restart;
        check(data == ID_VALUE, $sformatf("read of ID with the core clock started %0.1f ns after byte 0: DONE with data %h",
                                          restart, data));
        check(first_pending_ns < 0.0,
              $sformatf("read of ID with the core clock started %0.1f ns after byte 0 was DONE, one started at %0.1f ns was PENDING",
                        restart, first_pending_ns));
      end else if (status == RING_PENDING) begin
        pending_count++;
        if (first_pending_ns < 0.0) first_pending_ns = restart;
        check(data == 8'h00, $sformatf("read of ID with the core clock started %0.1f ns after byte 0: PENDING with data %h",
                                       restart, data));
      end else begin
        fail($sformatf("read of ID with the core clock started %0.1f ns after byte 0: status %s, expected DONE or PENDING",
                       restart, status_name(status)));
      end
    end
    $display("core clock stopped: %0d reads DONE (last start %0.1f ns after byte 0), %0d PENDING (first %0.1f ns)",
             done_count, last_done_ns, pending_count, first_pending_ns);
    check(done_count > 0 && pending_count > 0, "stopped core clock: the sweep did not see both DONE and PENDING");
    reg_expect(ADDRESS_ID, ID_VALUE, "ID after the stopped-clock reads");

    // A write reported PENDING is still performed
    reg_read(ADDRESS_EST_LENGTH_LO, old_value);
    ring_access_clock_stopped(1'b1, ADDRESS_EST_LENGTH_LO, ~old_value, STOP_LAST_NS, data, status);
    check(status == RING_PENDING, $sformatf("write with the core clock started %0.1f ns after byte 0: status %s, expected PENDING",
                                            STOP_LAST_NS, status_name(status)));
    reg_expect(ADDRESS_EST_LENGTH_LO, ~old_value, "EST_LENGTH_LO after a write reported PENDING");
    reg_write(ADDRESS_EST_LENGTH_LO, old_value);
  endtask

  localparam int LONG_FRAME_BYTES = 40;

  // Frames for other nodes, short frames and long frames
  task automatic test_registers_ring_frames();
    logic [7:0] frame [$];
    logic [7:0] bytes [RING_FRAME_BYTES];
    logic [7:0] old_value;
    longint start;
    int length;

    for (int i = 0; i < 12; i++) begin
      ring_other_node_frame(1 + (i * 7) % 18, 1 + i % 3);
    end

    // A frame for this node that ends before byte 3 makes no access
    reg_read(ADDRESS_EST_LENGTH_LO, old_value);
    frame.push_back({1'b1, RING_NODE_ID});
    frame.push_back(ADDRESS_EST_LENGTH_LO[15:8]);
    frame.push_back(ADDRESS_EST_LENGTH_LO[7:0]);
    ring_lock();
    ring_send(frame, RING_IDLE_CYCLES, start);
    ring_returned(start, 3, bytes, length);
    ring_unlock();
    check(length == 3 && bytes[0] == frame[0] && bytes[1] == frame[1] && bytes[2] == frame[2],
          $sformatf("three-byte frame came back with %0d bytes", length));
    reg_expect(ADDRESS_EST_LENGTH_LO, old_value, "three-byte write frame must make no access");

    // A four-byte frame makes its access and reports nothing
    frame.push_back(~old_value);
    ring_lock();
    ring_send(frame, RING_IDLE_CYCLES, start);
    ring_returned(start, 4, bytes, length);
    ring_unlock();
    check(length == 4 && bytes[3] == frame[3], $sformatf("four-byte frame came back with %0d bytes", length));
    reg_expect(ADDRESS_EST_LENGTH_LO, ~old_value, "four-byte write frame makes its access");

    // A long frame for this node keeps bytes beyond 9
    frame.delete();
    frame.push_back({1'b0, RING_NODE_ID});
    frame.push_back(ADDRESS_ID[15:8]);
    frame.push_back(ADDRESS_ID[7:0]);
    for (int i = 3; i < 16; i++) frame.push_back(8'($urandom));
    ring_lock();
    ring_send(frame, RING_IDLE_CYCLES, start);
    ring_returned(start, 16, bytes, length);
    ring_unlock();
    check(length == 16 && bytes[8] == ID_VALUE && bytes[9] == RING_DONE,
          $sformatf("sixteen-byte read of ID: %0d bytes, data %h, status %h", length, bytes[8], bytes[9]));

    // Long frames, one for another node and one for this node, whose bytes from 12 on repeat a
    // write frame for this node every four bytes. They pass unchanged and make no access.
    reg_read(ADDRESS_EST_LENGTH_LO, old_value);
    for (int ours = 0; ours < 2; ours++) begin
      bit same;
      frame.delete();
      if (ours) begin
        frame.push_back({1'b0, RING_NODE_ID});
        frame.push_back(ADDRESS_ID[15:8]);
        frame.push_back(ADDRESS_ID[7:0]);
      end else begin
        frame.push_back({1'b1, RING_NODE_ID + 7'd9});
        frame.push_back(ADDRESS_EST_LENGTH_LO[15:8]);
        frame.push_back(ADDRESS_EST_LENGTH_LO[7:0]);
      end
      for (int i = 3; i < 12; i++) frame.push_back(8'($urandom));
      for (int i = 12; i < LONG_FRAME_BYTES; i++) begin
        case (i % 4)
          0: frame.push_back({1'b1, RING_NODE_ID});
          1: frame.push_back(ADDRESS_EST_LENGTH_LO[15:8]);
          2: frame.push_back(ADDRESS_EST_LENGTH_LO[7:0]);
          default: frame.push_back(~old_value);
        endcase
      end
      ring_lock();
      ring_send(frame, RING_IDLE_CYCLES, start);
      ring_returned(start, LONG_FRAME_BYTES, bytes, length);
      ring_unlock();

      same = (length == LONG_FRAME_BYTES);
      for (int i = 0; i < RING_FRAME_BYTES; i++) begin
        if (!(ours && i >= 8) && bytes[i] !== frame[i]) same = 1'b0;
      end
      check(same, $sformatf("%0d-byte frame (for this node %0d) came back as %0d bytes, changed",
                            LONG_FRAME_BYTES, ours, length));
      if (ours) begin
        check(bytes[8] == ID_VALUE && bytes[9] == RING_DONE,
              $sformatf("%0d-byte read of ID: data %h, status %h", LONG_FRAME_BYTES, bytes[8], bytes[9]));
      end
      reg_expect(ADDRESS_EST_LENGTH_LO, old_value, "EST_LENGTH_LO after a long frame holding write frames");
    end
  endtask

  task automatic test_registers();
    logic [7:0] old_value;

    load_case("resets");
    check(sector_count == 2 && block_count == 1,
          $sformatf("case resets: %0d sectors and %0d estimate blocks, expected 2 and 1", sector_count, block_count));
    reset_all();

    test_registers_reset_values();
    test_registers_unmapped();
    test_registers_readback();
    test_registers_busy();
    test_registers_stopped_clock();
    test_registers_ring_frames();

    // Case configuration and an armed estimator
    apply_config();
    reg_write(ADDRESS_CONTROL, 8'h01);
    reg_expect(ADDRESS_STATUS, EST_ARMED, "STATUS after EST_START with no sector");

    // Sectors 0, 1 and 0 again
    queue_sector(0);
    queue_sector(1);
    queue_sector(0);
    fork
      wait_sectors(3, "case resets, sectors 0, 1, 0");
      begin
        // Writes during a sector are refused and flagged
        wait (source_beats_accepted > 0);
        repeat (20) @(negedge core_clk);
        reg_expect_masked(ADDRESS_STATUS, SECTOR_ACTIVE, SECTOR_ACTIVE, "SECTOR_ACTIVE in sector 0");
        wait (sink_sector == 0 && sink_beat > 0);
        reg_expect(ADDRESS_STATUS, SECTOR_ACTIVE | EST_RUNNING, "STATUS in sector 0 with the estimator counting");
        reg_read(ADDRESS_COEF + 16'd2, old_value);
        reg_write_expect(ADDRESS_COEF + 16'd2, ~old_value, RING_REFUSED);
        reg_expect(ADDRESS_COEF + 16'd2, old_value, "COEF_1_LO after a refused write");
        reg_expect_masked(ADDRESS_STATUS, WRITE_DROPPED, WRITE_DROPPED, "WRITE_DROPPED after a refused write");
        reg_read(ADDRESS_TARGET + 16'd9, old_value);
        reg_write_expect(ADDRESS_TARGET + 16'd9, 8'h01 ^ old_value, RING_REFUSED);
        reg_expect(ADDRESS_TARGET + 16'd9, old_value, "TARGET_1_0_HI after a refused write");
        reg_write_expect(ADDRESS_EST_LENGTH_HI, 8'h01, RING_REFUSED);
        reg_expect(ADDRESS_EST_LENGTH_HI, configured(ADDRESS_EST_LENGTH_HI, 8'h10), "EST_LENGTH_HI after a refused write");

        // WRITE_DROPPED clears only on a one written to bit 4
        reg_write(ADDRESS_STATUS, 8'hEF);
        reg_expect_masked(ADDRESS_STATUS, WRITE_DROPPED, WRITE_DROPPED, "WRITE_DROPPED after writing 0 to bit 4");
        reg_write(ADDRESS_STATUS, WRITE_DROPPED);
        reg_expect_masked(ADDRESS_STATUS, WRITE_DROPPED, 8'h00, "WRITE_DROPPED after writing 1 to bit 4");

        // EST_START while sector 0 is counted
        check(source_sector == 0, "EST_START not in sector 0; the case needs a longer sector 0");
        reg_write(ADDRESS_CONTROL, 8'h01);
        reg_expect(ADDRESS_STATUS, SECTOR_ACTIVE | EST_ARMED, "STATUS after EST_START in mid-sector");
        reg_expect(ADDRESS_XPROD, 8'h00, "XPROD_0 byte 0 cleared by EST_START");
        reg_expect(ADDRESS_COUNT, 8'h00, "COUNT_0 byte 0 cleared by EST_START");
        check(sectors_completed == 0, "EST_START in mid-sector came after sector 0 ended");
        wait_est_done("sector 1 after EST_START in mid-sector 0");
        check_estimate_block(0, "EST_START during sector 0 counts sector 1");

        // Results hold while sector 0 runs again to its end
        wait (sectors_completed >= 3);
        check_estimate_block(0, "results held through the next sector");
      end
    join
    wait_stream_idle();
    reg_expect(ADDRESS_STATUS, EST_DONE, "STATUS at the end");

    // Writable again once no sector is active
    old_value = configured(ADDRESS_COEF + 16'd2, 8'h00);
    reg_write(ADDRESS_COEF + 16'd2, ~old_value);
    reg_expect(ADDRESS_COEF + 16'd2, ~old_value, "COEF_1_LO written after the last sector");
  endtask

  // MAIN SEQUENCE
  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    #(1.0);
    $display("test %s, seed %0d, core period %0.3f ns, ring period %0.1f ns, ring offset %0.3f ns",
             test_name, seed, core_period_ns, RING_PERIOD_NS, ring_offset_ns);

    case (test_name)
      "workload": begin
        run_case_stream("workload");
        report_sector_cycles();
        report_window(traffic_start_ns, traffic_end_ns);
      end
      "two_reads": begin
        run_case_stream("two_reads");
        report_window(traffic_start_ns, traffic_end_ns);
      end
      "idle": begin
        test_idle();
      end
      "stalls": begin
        test_stalls();
      end
      "stalls_long": begin
        test_stalls_long();
      end
      "lengths": begin
        test_lengths();
      end
      "masks": begin
        run_case_stream("masks");
      end
      "saturation": begin
        run_case_stream("saturation");
      end
      "noise": begin
        run_case_stream("noise");
      end
      "core_reset": begin
        test_core_reset();
      end
      "ring_reset": begin
        test_ring_reset();
      end
      "registers": begin
        test_registers();
      end
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
      end
    endcase

    finish_run();
  end

endmodule
