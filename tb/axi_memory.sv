// ============================================================================
// axi_memory.sv
// AXI4 read fabric model with protocol checks
// ============================================================================

module axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [2:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  input  logic         arvalid,
  output logic         arready,

  output logic [2:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  typedef struct {
    int          port;
    logic [39:0] address;
    int          beat;
    longint      ready_cycle;
    bit          error;
  } burst_t;

  // Every burst accepted and not yet finished, in the order of acceptance.
  // One queue serves all IDs because an array of queues loses pushes made
  // through an index in the simulator.
  burst_t      bursts [$];
  int          outstanding [PORTS];
  longint      cycle        = 0;
  bit          reset_low    = 1;
  longint      reset_fall   = 0;
  longint      reset_rise   = -1000;
  bit          trace        = 0;

  bit          beat_is_stray = 0;
  int          current_port  = -1;
  int          last_port     = -1;

  bit          ar_waiting    = 0;
  logic [66:0] ar_payload    = '0;
  longint      last_restart  = -1000;

  // First request of each port after a core reset
  bit          first_round      = 0;
  int          first_round_last = -1;
  bit          first_round_seen [PORTS];

  // Sets that fit the bursts of each port's frame so far, with the next
  // line and burst under each
  localparam int CANDIDATES = 4;

  int          candidate_setup [PORTS][CANDIDATES];
  int          candidate_line  [PORTS][CANDIDATES];
  int          candidate_burst [PORTS][CANDIDATES];
  bit          candidate_live  [PORTS][CANDIDATES];

  initial begin
    arready = 1'b0;
    rid     = '0;
    rdata   = '0;
    rresp   = '0;
    rlast   = 1'b0;
    rvalid  = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      outstanding[port] = 0;
      for (int slot = 0; slot < CANDIDATES; slot++) candidate_live[port][slot] = 0;
    end
    trace = $test$plusargs("trace_axi");
  end

  always @(negedge rst_n) begin
    reset_low  = 1;
    reset_fall = cycle;
  end

  always @(posedge rst_n) begin
    reset_low  = 0;
    reset_rise = cycle;
    first_round      = 1;
    first_round_last = -1;
    foreach (first_round_seen[port]) first_round_seen[port] = 0;
  end

  // The design's own reset asserts two or three cycles after the pin falls
  // and releases two or three after it rises.
  function automatic bit design_in_reset();
    return (reset_low && (cycle - reset_fall) >= 5) || (!reset_low && (cycle - reset_rise) <= 3);
  endfunction

  function automatic bit reset_near();
    return reset_low || (cycle - reset_rise) <= 3;
  endfunction

  // --------------------------------------------------------------------------
  // Burst order
  // --------------------------------------------------------------------------

  // A port's bursts are followed under every committed set that fits them so
  // far, since sets near a commit may share a first burst and differ later.

  function automatic bit candidate_next(int port, int slot, logic [39:0] address);
    registers_t registers;
    if (!candidate_live[port][slot]) return 0;
    registers = setup_registers[candidate_setup[port][slot]];
    if (candidate_line[port][slot] >= port_lines(registers, port)) return 0;
    return address == burst_address(registers, port, candidate_line[port][slot], candidate_burst[port][slot]);
  endfunction

  function automatic void candidate_advance(int port, int slot);
    registers_t registers;
    registers = setup_registers[candidate_setup[port][slot]];
    candidate_burst[port][slot]++;
    if (candidate_burst[port][slot] == bursts_per_line(registers, port)) begin
      candidate_burst[port][slot] = 0;
      candidate_line[port][slot]++;
    end
  endfunction

  function automatic void check_sequence(int port, logic [39:0] address);
    registers_t registers;
    int         setup;
    int         slot;
    bit         fits;
    bit         urgent;

    // Next burst of a frame in progress
    fits = 0;
    for (int index = 0; index < CANDIDATES; index++) begin
      if (candidate_next(port, index, address)) begin
        fits = 1;
      end
    end
    if (fits) begin
      for (int index = 0; index < CANDIDATES; index++) begin
        if (candidate_next(port, index, address)) begin
          candidate_advance(port, index);
        end else begin
          candidate_live[port][index] = 0;
        end
      end
      return;
    end

    // First burst of a new frame
    slot = 0;
    for (int index = 0; index < CANDIDATES; index++) candidate_live[port][index] = 0;
    foreach (allowed_setups[index]) begin
      setup     = allowed_setups[index];
      registers = setup_registers[setup];
      if (slot < CANDIDATES && port_enabled(registers, port) && address == burst_address(registers, port, 0, 0)) begin
        candidate_setup[port][slot] = setup;
        candidate_line[port][slot]  = 0;
        candidate_burst[port][slot] = 1;
        candidate_live[port][slot]  = 1;
        if (bursts_per_line(registers, port) == 1) begin
          candidate_burst[port][slot] = 0;
          candidate_line[port][slot]  = 1;
        end
        slot++;
      end
    end
    if (slot > 0) begin
      if (cycle - last_restart > 100) ar_log.push_back(-1);
      last_restart = cycle;

      // Stored and reserved beats are 0 after the flush, so the first
      // request of a frame is urgent whenever QOS_URGENT is above 0
      urgent = 1;
      for (int index = 0; index < slot; index++) begin
        if (setup_registers[candidate_setup[port][index]][ADDR_QOS_URGENT] == 0) urgent = 0;
      end
      if (urgent && arqos !== 4'b1000) begin
        fail($sformatf("first burst of ARID %0d in a frame has ARQOS %b, an empty port is urgent (section 3.4)",
                       port, arqos));
      end
      return;
    end

    fail($sformatf("ARID %0d ARADDR %h is neither the next burst of its frame nor the first burst of a frame of a committed set (section 3.2)",
                   port, address));
  endfunction

  // With QOS_URGENT at 0 no port is ever urgent, and above 64 every port is
  function automatic void check_urgency(int port);
    int level;
    bit never_urgent;
    bit always_urgent;
    never_urgent  = 1;
    always_urgent = 1;
    for (int index = 0; index < CANDIDATES; index++) begin
      if (!candidate_live[port][index]) continue;
      level = int'(setup_registers[candidate_setup[port][index]][ADDR_QOS_URGENT]);
      if (level != 0) never_urgent = 0;
      if (level <= 64) always_urgent = 0;
    end
    if (never_urgent && arqos !== 4'b0000) begin
      fail($sformatf("ARID %0d has ARQOS %b with QOS_URGENT at 0 (section 3.4)", port, arqos));
    end
    if (always_urgent && arqos !== 4'b1000) begin
      fail($sformatf("ARID %0d has ARQOS %b with QOS_URGENT above the buffer size (section 3.4)", port, arqos));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Grant order after a core reset
  // --------------------------------------------------------------------------

  function automatic bit rates_equal(int setup);
    registers_t registers;
    int         rate;
    registers = setup_registers[setup];
    rate = -1;
    for (int port = 0; port < PORTS; port++) begin
      if (!port_enabled(registers, port)) continue;
      if (rate >= 0 && int'(registers[ADDR_QOS_RATE + port]) != rate) return 0;
      rate = int'(registers[ADDR_QOS_RATE + port]);
    end
    return 1;
  endfunction

  // Credits restart at 0 and round robin as if port 5 had the last grant.
  // With equal rates the first request of every port then comes in port
  // order, before any port's second.
  function automatic void check_first_round(int port);
    bit equal;
    if (!first_round) return;
    if (first_round_seen[port]) begin
      first_round = 0;
      return;
    end
    equal = 1;
    foreach (allowed_setups[index]) begin
      if (!rates_equal(allowed_setups[index])) equal = 0;
    end
    if (equal && port < first_round_last) begin
      fail($sformatf("ARID %0d after ARID %0d in the first round after a core reset, equal credits give port order (section 3.4)",
                     port, first_round_last));
    end
    first_round_seen[port] = 1;
    first_round_last       = port;
  endfunction

  // --------------------------------------------------------------------------
  // AR channel
  // --------------------------------------------------------------------------

  function automatic void accept_ar();
    burst_t burst;
    int     port;
    int     wait_cycles;

    port = int'(arid);
    if (arlen !== 8'd15 || arsize !== 3'd5 || arburst !== 2'b01 || arcache !== 4'b0011 || arprot !== 3'b010) begin
      fail($sformatf("AR LEN %0d SIZE %0d BURST %0b CACHE %b PROT %b, section 3.2 fixes 15, 5, INCR, 0011, 010",
                     arlen, arsize, arburst, arcache, arprot));
    end
    if (arqos !== 4'b0000 && arqos !== 4'b1000) begin
      fail($sformatf("ARQOS %b is neither 0000 nor 1000", arqos));
    end
    if (arqos === 4'b1000) fabric_urgent++;
    if (araddr[8:0] !== 9'd0) begin
      fail($sformatf("ARADDR %h is not 512-byte aligned", araddr));
    end
    if ({1'b0, araddr[11:0]} + 13'd512 > 13'd4096) begin
      fail($sformatf("burst at %h crosses a 4 KB boundary", araddr));
    end
    if (arid > 3'd5) begin
      fail($sformatf("ARID %0d is not a port", arid));
      return;
    end
    if (outstanding[port] >= 4) begin
      fail($sformatf("ARID %0d has a fifth burst outstanding (section 3.3 allows four)", port));
    end

    if (trace) $display("AXI %0.3f ns: AR id %0d address %h qos %b", $realtime, port, araddr, arqos);
    check_sequence(port, araddr);
    check_urgency(port);
    check_first_round(port);
    ar_log.push_back(port);

    wait_cycles = fabric_latency;
    if (fabric_latency_spread > 0) wait_cycles += $urandom_range(fabric_latency_spread);
    burst.port        = port;
    burst.address     = araddr;
    burst.beat        = 0;
    burst.ready_cycle = cycle + wait_cycles;
    burst.error       = fabric_error_bursts > 0;
    if (fabric_error_bursts > 0) fabric_error_bursts--;
    bursts.push_back(burst);
    outstanding[port]++;
    if (outstanding[port] > fabric_max_outstanding) fabric_max_outstanding = outstanding[port];
  endfunction

  // --------------------------------------------------------------------------
  // R channel
  // --------------------------------------------------------------------------

  // Oldest burst of a port, or -1
  function automatic int head_of(int port);
    foreach (bursts[index]) begin
      if (bursts[index].port == port) return index;
    end
    return -1;
  endfunction

  function automatic bit port_ready(int port);
    int index;
    index = head_of(port);
    return index >= 0 && bursts[index].ready_cycle <= cycle && !fabric_hold_r[port];
  endfunction

  function automatic bit port_partial(int port);
    int index;
    index = head_of(port);
    return index >= 0 && bursts[index].beat > 0;
  endfunction

  // Port whose beat goes next, or -1
  function automatic int choose_port();
    int candidates [$];

    if (fabric_interleave == INTERLEAVE_NONE) begin
      if (current_port >= 0 && port_partial(current_port)) begin
        return port_ready(current_port) ? current_port : -1;
      end
      foreach (bursts[index]) begin
        if (head_of(bursts[index].port) == index) begin
          return port_ready(bursts[index].port) ? bursts[index].port : -1;
        end
      end
      return -1;
    end

    for (int candidate = 0; candidate < PORTS; candidate++) begin
      if (port_ready(candidate)) candidates.push_back(candidate);
    end
    if (candidates.size() == 0) return -1;
    if (fabric_interleave == INTERLEAVE_ROTATE && candidates.size() > 1) begin
      foreach (candidates[index]) begin
        if (candidates[index] == last_port) begin
          candidates.delete(index);
          break;
        end
      end
    end
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  function automatic void present_beat(int port);
    burst_t burst;
    burst         = bursts[head_of(port)];
    current_port  = port;
    beat_is_stray = 0;
    rvalid <= 1'b1;
    rid    <= 3'(port);
    rdata  <= pattern_beat(burst.address + 40'(32 * burst.beat));
    rresp  <= burst.error ? 2'b10 : 2'b00;
    rlast  <= (burst.beat == 15);
  endfunction

  function automatic void present_stray();
    beat_is_stray = 1;
    rvalid <= 1'b1;
    rid    <= ($urandom_range(1) == 0) ? 3'd6 : 3'd7;
    rdata  <= {8{$urandom()}};
    rresp  <= 2'b00;
    rlast  <= 1'b1;
  endfunction

  function automatic void complete_beat();
    burst_t burst;
    int     port;
    int     index;

    if (beat_is_stray) begin
      if (fabric_stray_beats > 0) fabric_stray_beats--;
      return;
    end

    port = current_port;
    if (last_port >= 0 && last_port != port && port_partial(last_port)) begin
      fabric_pairs[last_port][port]++;
    end
    last_port = port;

    index = head_of(port);
    burst = bursts[index];
    burst.beat++;
    if (trace && (burst.beat == 1 || burst.beat == 16)) begin
      $display("AXI %0.3f ns: R id %0d address %h beat %0d", $realtime, port, burst.address, burst.beat - 1);
    end
    if (burst.beat == 16) begin
      bursts.delete(index);
      outstanding[port]--;
    end else begin
      bursts[index] = burst;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Cycle
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    int port;

    cycle++;
    core_cycles++;
    -> core_edge;

    // Checks of the manager's pins
    if (!(reset_low && (cycle - reset_fall) < 5) && ($isunknown(arvalid) || $isunknown(rready))) begin
      fail("m_axi_arvalid or m_axi_rready is unknown");
    end
    if (design_in_reset() && (arvalid !== 1'b0 || rready !== 1'b0)) begin
      fail($sformatf("ARVALID %0b RREADY %0b during a core reset (section 2.3)", arvalid, rready));
    end
    if (!reset_near() && ar_waiting && (arvalid !== 1'b1 ||
        {arid, araddr, arlen, arsize, arburst, arcache, arprot, arqos} !== ar_payload)) begin
      fail("AR request changed or withdrawn before ARREADY");
    end
    if (!design_in_reset() && rready !== 1'b1) begin
      fabric_rready_low++;
      if (rvalid) fabric_rready_stalls++;
    end

    if (!rst_n) begin
      bursts.delete();
      for (int index = 0; index < PORTS; index++) begin
        outstanding[index] = 0;
        for (int slot = 0; slot < CANDIDATES; slot++) candidate_live[index][slot] = 0;
      end
      current_port = -1;
      last_port    = -1;
      ar_waiting   = 0;
      arready <= 1'b0;
      rvalid  <= 1'b0;
      rlast   <= 1'b0;
      rid     <= '0;
      rresp   <= '0;
    end else begin

      // Address handshake
      if (arvalid === 1'b1 && arready === 1'b1) begin
        accept_ar();
        ar_waiting = 0;
      end else begin
        ar_waiting = arvalid === 1'b1;
        ar_payload = {arid, araddr, arlen, arsize, arburst, arcache, arprot, arqos};
      end
      arready <= !fabric_hold_arready && ($urandom_range(99) < fabric_arready_percent);

      // Data handshake
      if (rvalid && rready === 1'b1) begin
        complete_beat();
      end

      if (!rvalid || rready === 1'b1) begin
        rvalid <= 1'b0;
        rlast  <= 1'b0;
        port = choose_port();
        if (port >= 0 && $urandom_range(99) < fabric_rvalid_percent) begin
          present_beat(port);
        end else if (port < 0 && fabric_stray_beats > 0) begin
          present_stray();
        end
      end
    end

    for (int index = 0; index < PORTS; index++) begin
      fabric_outstanding[index] = outstanding[index];
      fabric_partial[index]     = port_partial(index);
    end
  end

endmodule
