// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of a netlist
// ============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int      CHAINS      = 16;
  localparam realtime SCAN_PERIOD = 10.0;
  localparam int      MARGIN      = 64;
  localparam int      MAX_CYCLES  = 16384;

  // --------------------------------------------------------------------------
  // Scan clock and design
  // --------------------------------------------------------------------------

  logic              scan_clock = 1'b0;
  logic [CHAINS-1:0] scan_in    = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(SCAN_PERIOD / 2) scan_clock = ~scan_clock;

  // The tester drives all three clock ports from one source in mode scan.
  // The resets are synchronous and are held inactive.
  orizaba_vmf dut (
    .clk_core       (scan_clock),
    .rst_core_n     (1'b1),
    .m_axi_arid     (),
    .m_axi_araddr   (),
    .m_axi_arlen    (),
    .m_axi_arsize   (),
    .m_axi_arburst  (),
    .m_axi_arcache  (),
    .m_axi_arprot   (),
    .m_axi_arqos    (),
    .m_axi_arvalid  (),
    .m_axi_arready  (1'b0),
    .m_axi_rid      (3'd0),
    .m_axi_rdata    (256'd0),
    .m_axi_rresp    (2'd0),
    .m_axi_rlast    (1'b0),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (),
    .clk_pix        (scan_clock),
    .rst_pix_n      (1'b1),
    .pix_data       (),
    .pix_de         (),
    .pix_hs         (),
    .pix_vs         (),
    .clk_ring       (scan_clock),
    .rst_ring_n     (1'b1),
    .ring_in_data   (16'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chain lengths and parities from the trace
  // --------------------------------------------------------------------------

  logic [31:0]       trace_word [CHAINS];
  int                chain_length [CHAINS];
  logic              chain_parity [CHAINS];
  int                longest;
  int                cycles;
  logic [CHAINS-1:0] pattern  [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];

  function automatic bit explains(int chain, int delay, logic parity);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (observed[cycle][chain] !== (pattern[cycle - delay][chain] ^ parity)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Shift length that explains the whole output, or -1.
  function automatic int measured_length(int chain);
    for (int delay = 1; delay <= cycles - MARGIN; delay++) begin
      if (explains(chain, delay, 1'b0) || explains(chain, delay, 1'b1)) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin : shift
    string chains_file;
    int    trace_status;
    int    prbs_bits;
    int    failed_chains;
    int    total_flops;

    // Trace results
    trace_status  = 0;
    failed_chains = 0;
    total_flops   = 0;
    foreach (trace_word[chain]) begin
      trace_word[chain] = '1;
    end
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("scan_shift: no +chains=FILE given FAIL");
      $fatal(1, "scan_shift: no chain file");
    end
    void'($value$plusargs("trace_status=%d", trace_status));
    $readmemh(chains_file, trace_word);

    longest = 0;
    foreach (trace_word[chain]) begin
      if ($isunknown(trace_word[chain]) || trace_word[chain] == '1) begin
        $display("scan_shift: %s holds no word for chain %0d FAIL", chains_file, chain);
        $fatal(1, "scan_shift: short chain file");
      end
      chain_length[chain] = int'(trace_word[chain] >> 1);
      chain_parity[chain] = trace_word[chain][0];
      total_flops += chain_length[chain];
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end

    // Pseudo-random bits longer than any chain, then a walking one in zeros
    prbs_bits = longest + MARGIN;
    cycles    = prbs_bits + MARGIN + longest;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: %0d cycles exceed the bench's %0d FAIL", cycles, MAX_CYCLES);
      $fatal(1, "scan_shift: chains too long");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] lfsr;
      lfsr = 32'h1 + 32'h9e37_79b9 * (chain + 1);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < prbs_bits) begin
          pattern[cycle][chain] = lfsr[0];
          lfsr = (lfsr >> 1) ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
        end else begin
          pattern[cycle][chain] = (cycle == prbs_bits + MARGIN / 2);
        end
      end
    end

    // Shift, sampling each output before the next bit goes in
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) begin
        @(negedge scan_clock);
      end
      observed[cycle] = scan_out;
      scan_in = pattern[cycle];
    end

    // Compare from the cycle where the first pattern bit arrives
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    length;
      int    compared;
      int    differ;
      int    unknown;
      int    first_difference;
      string verdict;

      // Variables of a static block, so each is set here and not at its declaration
      length           = chain_length[chain];
      compared         = 0;
      differ           = 0;
      unknown          = 0;
      first_difference = -1;
      if (length == 0) begin
        failed_chains++;
        $display("scan_shift: chain %2d has no clean trace, not shifted FAIL", chain);
        continue;
      end
      for (int cycle = length; cycle < cycles; cycle++) begin
        compared++;
        if ($isunknown(observed[cycle][chain])) begin
          unknown++;
        end
        if (observed[cycle][chain] !== (pattern[cycle - length][chain] ^ chain_parity[chain])) begin
          differ++;
          if (first_difference < 0) begin
            first_difference = cycle;
          end
        end
      end

      if (differ == 0 && unknown == 0) begin
        verdict = "ok";
      end else begin
        int actual;
        actual = measured_length(chain);
        failed_chains++;
        verdict = $sformatf("first at cycle %0d, %s FAIL", first_difference,
                            actual < 0 ? "no shift length explains the output"
                                       : $sformatf("shifts as %0d flops", actual));
      end
      $display("scan_shift: chain %2d length %4d parity %0d, %4d bits compared, %4d differ, %4d unknown, %s",
               chain, length, chain_parity[chain], compared, differ, unknown, verdict);
    end

    if (trace_status != 0) begin
      $display("scan_shift: the chain trace failed (status %0d), see its report", trace_status);
    end
    $display("scan_shift: %0d flops, %0d cycles at %.0f MHz, %0d of %0d chains failed %s",
             total_flops, cycles, 1000.0 / SCAN_PERIOD, failed_chains, CHAINS,
             (failed_chains == 0 && trace_status == 0) ? "PASS" : "FAIL");
    if (failed_chains != 0 || trace_status != 0) begin
      $fatal(1, "scan_shift: failed");
    end
    $finish;
  end

endmodule
