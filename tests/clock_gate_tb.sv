// ============================================================================
// clock_gate_tb.sv
// Gated clocks of the read ports and planes
// ============================================================================

package clock_gate_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Gated units
  // --------------------------------------------------------------------------

  localparam int UNITS      = 10;
  localparam int UNIT_ZOOM  = 6;
  localparam int UNIT_PIP   = 7;
  localparam int MAX_PROBES = 64;

  function automatic string unit_scope(int unit);
    case (unit)
      0, 1, 2, 3, 4, 5: return $sformatf("g_port[%0d]", unit);
      UNIT_ZOOM:        return "u_main_zoom";
      UNIT_PIP:         return "u_pip_scaler";
      8:                return "u_overlay0";
      default:          return "u_overlay1";
    endcase
  endfunction

  function automatic string unit_name(int unit);
    case (unit)
      0, 1, 2, 3, 4, 5: return $sformatf("read port %0d", unit);
      UNIT_ZOOM:        return "main zoom";
      UNIT_PIP:         return "PIP scaler";
      8:                return "overlay 0";
      default:          return "overlay 1";
    endcase
  endfunction

  // Bit of CTRL that enables the unit's plane
  function automatic int unit_plane(int unit);
    case (unit)
      0, 1, UNIT_ZOOM: return 0;
      2, 3, UNIT_PIP:  return 1;
      4, 8:            return 2;
      default:         return 3;
    endcase
  endfunction

  function automatic bit unit_is_port(int unit);
    return unit < 6;
  endfunction

  // --------------------------------------------------------------------------
  // Probes on the clock gate cells
  // --------------------------------------------------------------------------

  int          probe_count = 0;
  int          probe_unit  [MAX_PROBES];
  string       probe_path  [MAX_PROBES];
  int unsigned probe_edges [MAX_PROBES] = '{default: 0};

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  // A gate whose instance path names no unit is counted but not judged
  function automatic int add_probe(string path);
    int id;
    id = probe_count;
    probe_count++;
    probe_path[id] = path;
    probe_unit[id] = -1;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (contains(path, {unit_scope(unit), "."})) probe_unit[id] = unit;
    end
    return id;
  endfunction

endpackage

// Counts the rising edges of one gated clock
module clock_gate_probe (
  input logic gated_clk
);

  import clock_gate_bench_pkg::*;

  int id;

  initial id = add_probe($sformatf("%m"));

  always @(posedge gated_clk) probe_edges[id]++;

endmodule

module clock_gate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;
  import bench_tests_pkg::*;
  import clock_gate_bench_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic    clk_core = 1'b0;
  logic    clk_pix  = 1'b0;
  logic    clk_ring = 1'b0;
  logic    rst_core_n;
  logic    rst_pix_n;
  logic    rst_ring_n;
  realtime core_phase = 0;
  realtime pix_phase  = 0;
  realtime ring_phase = 0;
  bit      clocks_on  = 0;

  assign rst_core_n = core_reset_n;
  assign rst_pix_n  = pix_reset_n;
  assign rst_ring_n = ring_reset_n;

  initial begin : core_clock
    realtime edge_time;
    wait (clocks_on);
    edge_time = $realtime + core_phase;
    forever begin
      edge_time += core_period / 2;
      #(edge_time - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin : pix_clock
    realtime edge_time;
    wait (clocks_on);
    edge_time = $realtime + pix_phase;
    forever begin
      edge_time += pix_period / 2;
      #(edge_time - $realtime);
      clk_pix = ~clk_pix;
    end
  end

  initial begin : ring_clock
    realtime edge_time;
    wait (clocks_on);
    edge_time = $realtime + ring_phase;
    forever begin
      edge_time += ring_period / 2;
      #(edge_time - $realtime);
      clk_ring = ~clk_ring;
    end
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic [2:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic [3:0]   m_axi_arqos;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [2:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [79:0]  pix_data;
  logic         pix_de;
  logic         pix_hs;
  logic         pix_vs;
  logic [15:0]  ring_in_data;
  logic         ring_in_valid;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  orizaba_vmf dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_arqos    (m_axi_arqos),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .clk_pix        (clk_pix),
    .rst_pix_n      (rst_pix_n),
    .pix_data       (pix_data),
    .pix_de         (pix_de),
    .pix_hs         (pix_hs),
    .pix_vs         (pix_vs),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // The probe sits on the kit's clock gate cell, whose instance names stay
  // the same in the RTL and in the flattened netlist of the mutant check.
  bind ICGx1_ASAP7_75t_R clock_gate_probe u_gate_probe (.gated_clk(GCLK));

  // --------------------------------------------------------------------------
  // Fabric, ring and pixel bus
  // --------------------------------------------------------------------------

  axi_memory u_fabric (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arcache (m_axi_arcache),
    .arprot  (m_axi_arprot),
    .arqos   (m_axi_arqos),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  ring_master u_ring (
    .clk            (clk_ring),
    .rst_n          (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  logic        group_valid;
  int          group_frame;
  int          group_setup;
  int          group_line;
  int          group_index;
  logic [79:0] group_data;

  pixel_monitor u_monitor (
    .clk         (clk_pix),
    .rst_n       (rst_pix_n),
    .pix_data    (pix_data),
    .pix_de      (pix_de),
    .pix_hs      (pix_hs),
    .pix_vs      (pix_vs),
    .group_valid (group_valid),
    .group_frame (group_frame),
    .group_setup (group_setup),
    .group_line  (group_line),
    .group_index (group_index),
    .group_data  (group_data)
  );

  scoreboard u_scoreboard (
    .clk         (clk_pix),
    .group_valid (group_valid),
    .group_frame (group_frame),
    .group_setup (group_setup),
    .group_line  (group_line),
    .group_index (group_index),
    .group_data  (group_data)
  );

  // --------------------------------------------------------------------------
  // Cycle records
  // --------------------------------------------------------------------------

  // A cycle is judged this many clk_core cycles after it ends, when the
  // frame start that the pixel bus shows two clk_pix edges late is known.
  localparam int LAG = 16;

  // Cycles after the pixel domain's frame start edge in which the core
  // takes the frame start, flushes the ports and drains the plane pipelines.
  // They are not judged, because the pins do not show the exact cycle.
  localparam int WINDOW = 24;

  // Cycles after the last AR or R transfer of a port, or the last cycle with
  // a burst of it outstanding at the fabric, in which its write stage, flush
  // and buffer may still be busy
  localparam int SETTLE = 12;

  // A grant reaches the AR pins up to four cycles after it is made
  localparam int AHEAD = 4;

  localparam int MESSAGES = 3;

  bit          checking    = 0;
  realtime     reset_seen  = 1.0e12;
  realtime     cycle_start   [$];
  bit          cycle_checked [$];
  bit          cycle_reset   [$];
  logic [5:0]  cycle_busy    [$];
  logic [63:0] cycle_passed  [$];
  int unsigned edges_seen  [MAX_PROBES] = '{default: 0};

  // Frame starts inside the design, with the set that each one loaded. A
  // frame whose set the monitor has not decided yet is not judged.
  realtime     frame_begin [$];
  int          frame_set   [$];

  always @(frame_started) begin
    frame_begin.push_back(bench_tests::internal_frame_time(frame_time));
    frame_set.push_back(deciding ? -1 : frame_setup);
  end

  always @(posedge clk_core) begin
    cycle_start.push_back($realtime);
    cycle_checked.push_back(checking);
    cycle_reset.push_back(!rst_core_n);
    if (checking && !rst_core_n && reset_seen > $realtime) reset_seen = $realtime;
  end

  // --------------------------------------------------------------------------
  // Judgement
  // --------------------------------------------------------------------------

  int unsigned open_cycles   [MAX_PROBES] = '{default: 0};
  int unsigned closed_cycles [MAX_PROBES] = '{default: 0};
  int unsigned wrong_cycles  [MAX_PROBES] = '{default: 0};
  int unsigned window_edges  [MAX_PROBES] = '{default: 0};
  int unsigned frame_windows [MAX_PROBES] = '{default: 0};
  int          window_frame = -1;
  int          window_cycles = 0;

  function automatic void expect_gate(int probe, int cycle, bit open, string reason);
    if (cycle_passed[cycle][probe] == open) begin
      if (open) open_cycles[probe]++;
      else closed_cycles[probe]++;
      return;
    end
    wrong_cycles[probe]++;
    if (wrong_cycles[probe] <= MESSAGES) begin
      fail($sformatf("%s: gated clock %s in the cycle from %0.3f ns (%s), section 11.6 has the gate %s",
                     unit_name(probe_unit[probe]), open ? "stopped" : "toggled", cycle_start[cycle], reason,
                     open ? "open" : "closed"));
    end
  endfunction

  // Every gate opens in the frame start cycle
  function automatic void close_window();
    if (window_frame < 0) return;
    for (int probe = 0; probe < probe_count; probe++) begin
      if (probe_unit[probe] < 0) continue;
      if (window_cycles < WINDOW || window_edges[probe] == 0) begin
        fail($sformatf("%s: gated clock gave %0d edges in %0d cycles around the frame start at %0.3f ns",
                       unit_name(probe_unit[probe]), window_edges[probe], window_cycles,
                       frame_begin[window_frame]));
      end
      frame_windows[probe]++;
      window_edges[probe] = 0;
    end
    window_frame  = -1;
    window_cycles = 0;
  endfunction

  function automatic bit port_busy(int port, int cycle);
    for (int other = cycle - SETTLE; other <= cycle + AHEAD; other++) begin
      if (other >= 0 && cycle_busy[other][port]) return 1;
    end
    return 0;
  endfunction

  function automatic void judge(int cycle);
    realtime     start;
    int          frame;
    int          unit;
    logic [15:0] ctrl;
    bit          in_reset;

    if (!cycle_checked[cycle]) return;
    start = cycle_start[cycle];

    // The internal reset is surely on once the pin was low at four edges in
    // a row, and the core shadow is unknown from the reset on.
    if (start >= reset_seen) begin
      in_reset = cycle >= 3;
      for (int back = 0; back < 4 && in_reset; back++) in_reset = cycle_reset[cycle - back];
      if (!in_reset) return;
      for (int probe = 0; probe < probe_count; probe++) begin
        if (probe_unit[probe] >= 0) expect_gate(probe, cycle, 1, "core reset");
      end
      return;
    end

    // Frame start window
    frame = -1;
    foreach (frame_begin[index]) begin
      if (frame_begin[index] - core_period <= start) frame = index;
    end
    if (frame < 0) return;
    if (start <= frame_begin[frame] + WINDOW * core_period) begin
      if (window_frame != frame) begin
        close_window();
        window_frame = frame;
      end
      window_cycles++;
      for (int probe = 0; probe < probe_count; probe++) begin
        if (cycle_passed[cycle][probe]) window_edges[probe]++;
      end
      return;
    end
    close_window();
    if (frame_set[frame] < 0) return;

    // Plane enables of the core shadow
    ctrl = setup_registers[frame_set[frame]][ADDR_CTRL];
    for (int probe = 0; probe < probe_count; probe++) begin
      unit = probe_unit[probe];
      if (unit < 0) continue;
      if (ctrl[unit_plane(unit)]) begin
        expect_gate(probe, cycle, 1, "plane enabled");
      end else if (unit_is_port(unit) && port_busy(unit, cycle)) begin
        continue;
      end else begin
        expect_gate(probe, cycle, 0, unit_is_port(unit) ? "plane off, port idle" : "plane off");
      end
    end
  endfunction

  // Port traffic at the pins, and the gated edges that ended the last cycle
  always @(negedge clk_core) begin
    logic [5:0]  busy;
    logic [63:0] passed;
    int          now;

    now = cycle_start.size() - 1;
    if (now >= 0) begin
      busy = '0;
      for (int port = 0; port < PORTS; port++) begin
        if (fabric_outstanding[port] != 0) busy[port] = 1'b1;
      end
      if (m_axi_arvalid && m_axi_arready && m_axi_arid < 3'd6) busy[m_axi_arid] = 1'b1;
      if (m_axi_rvalid && m_axi_rready && m_axi_rid < 3'd6) busy[m_axi_rid] = 1'b1;
      cycle_busy.push_back(busy);

      if (now >= 1) begin
        passed = '0;
        for (int probe = 0; probe < probe_count; probe++) begin
          passed[probe] = probe_edges[probe] != edges_seen[probe];
          edges_seen[probe] = probe_edges[probe];
        end
        cycle_passed.push_back(passed);
      end

      if (now - 1 - LAG >= 0) judge(now - 1 - LAG);
    end
  end

  // --------------------------------------------------------------------------
  // Scenario
  // --------------------------------------------------------------------------

  task automatic show_set(int setup);
    int frame;
    bench_tests::program_setup(setup);
    bench_tests::commit_expect(setup, 0, setup_name[setup]);
    while (frame_setup != setup && failure_count == 0) @(frame_started);
    frame = frame_number;
    bench_tests::expect_frame(frame, setup_name[setup]);
    bench_tests::expect_frame(frame + 1, setup_name[setup]);
  endtask

  task automatic run_gates();
    int all_on;
    int sets [$];
    int frame;

    bench_tests::register_file = default_registers();
    bench_tests::defaults_setup = add_setup("defaults", default_registers());
    committed_setup = bench_tests::defaults_setup;
    allowed_setups.push_back(bench_tests::defaults_setup);

    all_on = bench_tests::planes_setup("gates_all_on", 4'b1111);
    sets.push_back(bench_tests::planes_setup("gates_main_off", 4'b1110));
    sets.push_back(bench_tests::planes_setup("gates_overlay1_off", 4'b0111));
    sets.push_back(bench_tests::planes_setup("gates_pip_overlay0_off", 4'b1001));
    sets.push_back(bench_tests::planes_setup("gates_all_off", 4'b0000));
    sets.push_back(bench_tests::planes_setup("gates_all_on_again", 4'b1111));
    fabric_latency    = 12;
    fabric_interleave = INTERLEAVE_RANDOM;

    bench_tests::bring_up(all_on);
    @(frame_started);
    bench_tests::wait_core(WINDOW + 8);
    checking = 1;
    frame = frame_number;
    bench_tests::expect_frame(frame, "all planes on");

    foreach (sets[index]) show_set(sets[index]);

    // Every gate opens during a core reset, whatever the planes
    bench_tests::program_setup(sets[3]);
    bench_tests::commit_expect(sets[3], 0, "planes off before the core reset");
    while (frame_setup != sets[3] && failure_count == 0) @(frame_started);
    bench_tests::wait_core(100);
    strict = 0;
    bench_tests::pulse_core_reset(core_reset_min + 10 * core_period);
    bench_tests::wait_core(LAG + 8);
    checking = 0;
    bench_tests::wait_core(LAG + 8);
  endtask

  // Every unit must have been judged both ways and at frame starts
  task automatic report_gates();
    int          probes;
    int unsigned open;
    int unsigned closed;
    int unsigned wrong;
    int unsigned windows;
    string       name;

    for (int unit = 0; unit < UNITS; unit++) begin
      probes  = 0;
      open    = 0;
      closed  = 0;
      wrong   = 0;
      windows = 0;
      for (int probe = 0; probe < probe_count; probe++) begin
        if (probe_unit[probe] != unit) continue;
        probes++;
        open    += open_cycles[probe];
        closed  += closed_cycles[probe];
        wrong   += wrong_cycles[probe];
        windows += frame_windows[probe];
      end
      name = unit_name(unit);
      while (name.len() < 12) name = {name, " "};
      $display("GATE %s gates %0d  open %6d  closed %6d  frame starts %3d  wrong %0d", name, probes, open,
               closed, windows, wrong);
      if (probes == 0) fail($sformatf("no clock gate cell found for %s", unit_name(unit)));
      if (wrong > 0) fail($sformatf("%s: gated clock wrong in %0d cycles", unit_name(unit), wrong));
      if (open < 200 || closed < 200 || windows < 4) begin
        fail($sformatf("%s: too few cycles judged (%0d open, %0d closed, %0d frame starts)", unit_name(unit),
                       open, closed, windows));
      end
    end
    for (int probe = 0; probe < probe_count; probe++) begin
      if (probe_unit[probe] < 0) $display("GATE not judged: %s", probe_path[probe]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin : main
    realtime period_ns;
    realtime scale;
    realtime watchdog_ns;
    int      seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    scale = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns > 0) scale = period_ns / CORE_PERIOD;

    core_period    = CORE_PERIOD * scale;
    pix_period     = PIX_PERIOD * scale;
    ring_period    = RING_PERIOD * scale;
    core_reset_min = 20.4 * scale;
    pix_reset_min  = 20.2 * scale;
    ring_reset_min = 20.0 * scale;
    pending_window = 3 * ring_period + 6 * pix_period;
    core_phase     = $urandom_range(999) * core_period / 1000.0;
    pix_phase      = $urandom_range(999) * pix_period / 1000.0;
    ring_phase     = $urandom_range(999) * ring_period / 1000.0;

    bench_tests::test_name = "clock_gate";
    bench_tests::seed      = seed;
    $display("RUN test=clock_gate seed=%0d clocks %0.4f / %0.4f / %0.4f ns", seed, core_period, pix_period,
             ring_period);
    clocks_on = 1;

    watchdog_ns = 60000;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: clock gate run still going after %0.0f ns", watchdog_ns));
        report_gates();
        bench_tests::finish_run();
      end
    join_none

    run_gates();
    report_gates();
    bench_tests::finish_run();
  end

endmodule
