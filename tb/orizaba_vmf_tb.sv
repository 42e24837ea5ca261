// ============================================================================
// orizaba_vmf_tb.sv
// Self-checking top-level testbench
// ============================================================================

module orizaba_vmf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;
  import bench_tests_pkg::*;

  // Pixel lanes of the design under test, its default
  parameter int LANES = 3;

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

  // Edges are placed on absolute times so that rounding to the time
  // precision never accumulates.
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

  // A test may lengthen one low phase of clk_ring to place a ring edge on a
  // chosen time. The domains are asynchronous, so this is only a phase step.
  initial begin : ring_clock
    realtime edge_time;
    wait (clocks_on);
    edge_time = $realtime + ring_phase;
    forever begin
      edge_time += ring_period / 2;
      if (clk_ring == 1'b0) begin
        edge_time += ring_delay;
        ring_delay = 0;
      end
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
  // Main
  // --------------------------------------------------------------------------

  // Release 1.0's reset minima (section 2.4) scale with +period_ns. Once a
  // clock is given its own period, the rule of section 2.4 is applied to the
  // clocks as run: four cycles of the slowest clock (clk_ring), counted up to
  // whole cycles of the reset's own clock and stated to 0.1 ns, never below
  // the four cycles. At the grade's clocks this gives section 13.1's table.
  function automatic realtime reset_minimum(realtime own_period);
    realtime slowest;
    int      cycles;
    realtime length;
    slowest = ring_period;
    if (pix_period > slowest) slowest = pix_period;
    if (core_period > slowest) slowest = core_period;
    cycles = int'($ceil(4.0 * slowest / own_period - 1.0e-9));
    length = $floor(10.0 * cycles * own_period + 0.5) / 10.0;
    if (length < 4.0 * slowest) length = 4.0 * slowest;
    return length;
  endfunction

  initial begin : main
    realtime period_ns;
    realtime pix_period_ns;
    realtime ring_period_ns;
    bit      own_periods;
    realtime scale;
    realtime watchdog_ns;
    string   test_name;
    int      seed;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    scale = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns > 0) scale = period_ns / CORE_PERIOD;
    void'($value$plusargs("cases_dir=%s", case_directory));
    void'($value$plusargs("failure_limit=%d", failure_limit));

    core_period    = CORE_PERIOD * scale;
    pix_period     = PIX_PERIOD * scale;
    ring_period    = RING_PERIOD * scale;
    core_reset_min = 20.4 * scale;
    pix_reset_min  = 20.2 * scale;
    ring_reset_min = 20.0 * scale;

    // +pix_period_ns and +ring_period_ns give clk_pix and clk_ring their own
    // periods in place of those that +period_ns scales. The reset minima, the
    // phase draws and the commit pending window then follow the clocks as run.
    own_periods = 0;
    if ($value$plusargs("pix_period_ns=%f", pix_period_ns)) begin
      if (pix_period_ns > 0) pix_period = pix_period_ns;
      else fail($sformatf("+pix_period_ns=%0f is not a period", pix_period_ns));
      own_periods = 1;
    end
    if ($value$plusargs("ring_period_ns=%f", ring_period_ns)) begin
      if (ring_period_ns > 0) ring_period = ring_period_ns;
      else fail($sformatf("+ring_period_ns=%0f is not a period", ring_period_ns));
      own_periods = 1;
    end
    if (own_periods) begin
      core_reset_min = reset_minimum(core_period);
      pix_reset_min  = reset_minimum(pix_period);
      ring_reset_min = reset_minimum(ring_period);
    end
    pending_window = 3 * ring_period + 6 * pix_period;
    core_phase     = $urandom_range(999) * core_period / 1000.0;
    pix_phase      = $urandom_range(999) * pix_period / 1000.0;
    ring_phase     = $urandom_range(999) * ring_period / 1000.0;

    bench_tests::test_name = test_name;
    bench_tests::seed      = seed;
    bench_tests::lanes     = LANES;
    $display("RUN test=%s seed=%0d clocks %0.4f / %0.4f / %0.4f ns", test_name, seed, core_period, pix_period,
             ring_period);
    if (own_periods) begin
      $display("RUN own clock periods: reset minima %0.1f / %0.1f / %0.1f ns, commit pending window %0.4f ns",
               core_reset_min, pix_reset_min, ring_reset_min, pending_window);
    end
    clocks_on = 1;

    watchdog_ns = 400000;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        bench_tests::finish_run();
      end
    join_none

    bench_tests::run();
    bench_tests::finish_run();
  end

endmodule
