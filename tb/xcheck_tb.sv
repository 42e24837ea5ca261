// ============================================================================
// xcheck_tb.sv
// Four-state check of the outputs after reset
// ============================================================================

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 0.851;
  localparam realtime PIX_PERIOD  = 1.6835;
  localparam realtime RING_PERIOD = 5.0;

  // Minimum reset lengths
  localparam realtime CORE_RESET = 20.4;
  localparam realtime PIX_RESET  = 20.2;
  localparam realtime RING_RESET = 20.0;

  // The internal reset asserts two or three cycles after the pin falls, and
  // the output registers take it in the next cycle.
  localparam int RESET_ACTS = 4;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic    clk_core   = 1'b0;
  logic    clk_pix    = 1'b0;
  logic    clk_ring   = 1'b0;
  logic    rst_core_n = 1'b0;
  logic    rst_pix_n  = 1'b0;
  logic    rst_ring_n = 1'b0;
  realtime core_phase;
  realtime pix_phase;
  realtime ring_phase;
  realtime run_ns     = 3000.0;
  string   name       = "xcheck";

  initial begin
    void'($value$plusargs("name=%s", name));
    void'($value$plusargs("run_ns=%f", run_ns));
    core_phase = CORE_PERIOD * $urandom_range(999) / 1000.0;
    pix_phase  = PIX_PERIOD * $urandom_range(999) / 1000.0;
    ring_phase = RING_PERIOD * $urandom_range(999) / 1000.0;
    $display("%s: clock phases %.3f, %.3f, %.3f ns", name, core_phase, pix_phase, ring_phase);
  end

  // Edges are placed on absolute times so that rounding never accumulates.
  initial begin : core_clock
    realtime edge_time;
    #0;
    edge_time = core_phase;
    forever begin
      #(edge_time - $realtime);
      clk_core = ~clk_core;
      edge_time += CORE_PERIOD / 2;
    end
  end

  initial begin : pix_clock
    realtime edge_time;
    #0;
    edge_time = pix_phase;
    forever begin
      #(edge_time - $realtime);
      clk_pix = ~clk_pix;
      edge_time += PIX_PERIOD / 2;
    end
  end

  initial begin : ring_clock
    realtime edge_time;
    #0;
    edge_time = ring_phase;
    forever begin
      #(edge_time - $realtime);
      clk_ring = ~clk_ring;
      edge_time += RING_PERIOD / 2;
    end
  end

  initial #(CORE_RESET) rst_core_n = 1'b1;
  initial #(PIX_RESET)  rst_pix_n  = 1'b1;
  initial #(RING_RESET) rst_ring_n = 1'b1;

  // --------------------------------------------------------------------------
  // Design under test, inputs idle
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
  logic         m_axi_rready;
  logic [79:0]  pix_data;
  logic         pix_de;
  logic         pix_hs;
  logic         pix_vs;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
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
    .m_axi_arready  (1'b0),
    .m_axi_rid      (3'd0),
    .m_axi_rdata    (256'd0),
    .m_axi_rresp    (2'd0),
    .m_axi_rlast    (1'b0),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .clk_pix        (clk_pix),
    .rst_pix_n      (rst_pix_n),
    .pix_data       (pix_data),
    .pix_de         (pix_de),
    .pix_hs         (pix_hs),
    .pix_vs         (pix_vs),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (16'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  int core_edges;
  int pix_edges;
  int ring_edges;
  int core_samples;
  int pix_samples;
  int ring_samples;
  bit reported [string];

  // Each output is reported once, at its first unknown sample.
  function automatic void check(string output_name, logic [79:0] value);
    if ($isunknown(value) && !reported.exists(output_name)) begin
      reported[output_name] = 1'b1;
      $error("%s: %s is unknown (%h) at %.3f ns", name, output_name, value, $realtime);
    end
  endfunction

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_pix)  pix_edges++;
  always @(posedge clk_ring) ring_edges++;

  // The design's assertions see an unknown reset until the reset
  // synchronizers fill, so they wait for the resets as the checks do.
  initial begin
    $assertoff(0, dut);
    wait (core_edges >= RESET_ACTS && pix_edges >= RESET_ACTS && ring_edges >= RESET_ACTS);
    $asserton(0, dut);
  end

  always @(negedge clk_core) begin
    if (core_edges >= RESET_ACTS) begin
      core_samples++;
      check("m_axi_arvalid", m_axi_arvalid);
      check("m_axi_rready",  m_axi_rready);
      check("m_axi_arid",    m_axi_arid);
      check("m_axi_araddr",  m_axi_araddr);
      check("m_axi_arlen",   m_axi_arlen);
      check("m_axi_arsize",  m_axi_arsize);
      check("m_axi_arburst", m_axi_arburst);
      check("m_axi_arcache", m_axi_arcache);
      check("m_axi_arprot",  m_axi_arprot);
      check("m_axi_arqos",   m_axi_arqos);
    end
  end

  always @(negedge clk_pix) begin
    if (pix_edges >= RESET_ACTS) begin
      pix_samples++;
      check("pix_de",   pix_de);
      check("pix_hs",   pix_hs);
      check("pix_vs",   pix_vs);
      check("pix_data", pix_data);
    end
  end

  always @(negedge clk_ring) begin
    if (ring_edges >= RESET_ACTS) begin
      ring_samples++;
      check("ring_out_valid", ring_out_valid);
      check("ring_out_data",  ring_out_data);
    end
  end

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------

  initial begin
    #0;
    #(run_ns);
    if (core_samples == 0 || pix_samples == 0 || ring_samples == 0) begin
      $error("%s: a domain was never sampled", name);
    end
    $display("%s: %0d clk_core, %0d clk_pix and %0d clk_ring samples over %.0f ns, %0d outputs unknown %s",
             name, core_samples, pix_samples, ring_samples, run_ns, reported.num(),
             (reported.num() == 0 && core_samples > 0 && pix_samples > 0 && ring_samples > 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
