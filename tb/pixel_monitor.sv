// ============================================================================
// pixel_monitor.sv
// Raster checker and group capture on the pixel bus
// ============================================================================

module pixel_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [79:0] pix_data,
  input  logic        pix_de,
  input  logic        pix_hs,
  input  logic        pix_vs,

  output logic        group_valid,
  output int          group_frame,
  output int          group_setup,
  output int          group_line,
  output int          group_index,
  output logic [79:0] group_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  // The pin rises between two edges, so e0 is the next edge. The outputs
  // show h = 0, v = 0 from e0 + 10 and are sampled here one edge later.
  localparam int START_LATENCY = 12;

  // --------------------------------------------------------------------------
  // Raster state
  // --------------------------------------------------------------------------

  bit       locked        = 0;
  bit       fresh_lock    = 0;
  int       h             = 0;
  int       v             = 0;
  int       first_output  = 0;
  int       lock_setup    = 0;

  longint   cycle        = 0;
  bit       reset_low    = 1;
  longint   reset_fall   = 0;
  longint   reset_rise   = -1000;
  realtime  rise_time    = -1;
  realtime  edge_time    = -1;
  bit       rise_on_edge = 0;

  initial begin
    group_valid = 1'b0;
    group_frame = 0;
    group_setup = 0;
    group_line  = 0;
    group_index = 0;
    group_data  = '0;
  end

  always @(negedge rst_n) begin
    reset_low  = 1;
    reset_fall = cycle;
    locked     = 0;
  end

  // The first frame start after a pixel reset loads the set committed now
  always @(posedge rst_n) begin
    reset_low    = 0;
    reset_rise   = cycle;
    lock_setup   = committed_setup;
    rise_time    = $realtime;
    rise_on_edge = $realtime == edge_time;
  end

  // --------------------------------------------------------------------------
  // Raster
  // --------------------------------------------------------------------------

  function automatic logic [2:0] raster_outputs(int setup, int position_h, int position_v);
    registers_t registers;
    int         h_sync_start;
    int         h_active_start;
    int         v_sync_start;
    int         v_active_start;
    bit         de;
    bit         hs;
    bit         vs;

    registers      = setup_registers[setup];
    h_sync_start   = int'(registers[ADDR_H_FRONT]);
    h_active_start = h_sync_start + int'(registers[ADDR_H_SYNC]) + int'(registers[ADDR_H_BACK]);
    v_sync_start   = int'(registers[ADDR_V_FRONT]);
    v_active_start = v_sync_start + int'(registers[ADDR_V_SYNC]) + int'(registers[ADDR_V_BACK]);

    de = position_h >= h_active_start && position_v >= v_active_start;
    hs = (position_h >= h_sync_start && position_h < h_sync_start + int'(registers[ADDR_H_SYNC])) ?
         registers[ADDR_CTRL][CTRL_HS_POL] : !registers[ADDR_CTRL][CTRL_HS_POL];
    vs = (position_v >= v_sync_start && position_v < v_sync_start + int'(registers[ADDR_V_SYNC])) ?
         registers[ADDR_CTRL][CTRL_VS_POL] : !registers[ADDR_CTRL][CTRL_VS_POL];
    return {de, hs, vs};
  endfunction

  // Cycles from the frame start to the first output that is not all zero
  function automatic int first_nonzero_output(int setup);
    registers_t registers;
    int         total;
    registers = setup_registers[setup];
    total = h_total(registers) * v_total(registers);
    for (int index = 0; index < total; index++) begin
      if (raster_outputs(setup, index % h_total(registers), index / h_total(registers)) != 3'b000) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic string raster_text(logic [2:0] outputs);
    return $sformatf("DE %0b HS %0b VS %0b", outputs[2], outputs[1], outputs[0]);
  endfunction

  // A rise on a clock edge may or may not be sampled by that edge
  function automatic void check_start();
    if (lock_latency == START_LATENCY) return;
    if (rise_on_edge && lock_latency >= START_LATENCY - 1 && lock_latency <= START_LATENCY + 1) return;
    fail($sformatf("raster start sampled %0d clk_pix edges after rst_pix_n rose, section 2.4 gives %0d",
                   lock_latency, START_LATENCY));
  endfunction

  // --------------------------------------------------------------------------
  // Frame start
  // --------------------------------------------------------------------------

  function automatic void start_frame(int setup);
    frame_number++;
    frame_setup = setup;
    other_setup = -1;
    deciding    = 0;
    frame_time  = $realtime;
    -> frame_started;
  endfunction

  // Set of the frame that starts now
  function automatic void next_frame();
    realtime now;
    now = $realtime;

    if (pending_setup < 0) begin
      start_frame(frame_setup);
      return;
    end

    // A ring reset cancels a commit that clk_pix has not loaded when it sees
    // the ring in reset (section 6.2). Until the reset has surely arrived
    // there, the commit may still load.
    if (pending_cancel >= 0 && now > pending_cancel + pending_window) begin
      start_frame(frame_setup);
      pending_setup  = -1;
      pending_missed = 0;
      pending_cancel = -1;
      return;
    end

    if (now < pending_time) begin
      start_frame(frame_setup);
    end else if (pending_cancel < 0 && (now > pending_time + pending_window || pending_missed)) begin
      start_frame(pending_setup);
      pending_setup  = -1;
      pending_missed = 0;
    end else begin
      other_setup = frame_setup;
      start_frame(frame_setup);
      other_setup = pending_setup;
      deciding    = 1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Cycle
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    logic [2:0]  observed;
    logic [2:0]  expected;
    logic [2:0]  expected_other;
    registers_t  registers;
    int          active_h;
    int          active_v;
    logic [79:0] picture;
    logic [79:0] picture_other;

    cycle++;
    edge_time = $realtime;
    if ($realtime == rise_time) rise_on_edge = 1;
    -> pix_edge;
    group_valid <= 1'b0;
    observed = {pix_de, pix_hs, pix_vs};

    if ($isunknown(observed) && !(reset_low && (cycle - reset_fall) < 5)) begin
      fail($sformatf("pixel bus control unknown: %s", raster_text(observed)));
    end else if (reset_low || (cycle - reset_rise) <= 3) begin
      if ((!reset_low || (cycle - reset_fall) >= 5) && (observed !== 3'b000 || pix_data !== '0)) begin
        fail($sformatf("%s data %h during a pixel reset (section 2.3)", raster_text(observed), pix_data));
      end
    end else if (!locked) begin
      // The raster restarts at a frame start with the committed set
      if (observed !== 3'b000) begin
        first_output = first_nonzero_output(lock_setup);
        lock_latency = int'(cycle - reset_rise) - first_output;
        check_start();
        registers    = setup_registers[lock_setup];
        locked         = 1;
        fresh_lock     = 1;
        frame_setup    = lock_setup;
        pending_setup  = -1;
        pending_missed = 0;
        pending_cancel = -1;
        start_frame(lock_setup);
        frame_time = $realtime - first_output * pix_period;
        h = first_output % h_total(registers);
        v = first_output / h_total(registers);
      end else if ((cycle - reset_rise) > 32 + first_nonzero_output(lock_setup)) begin
        fail("raster did not start after rst_pix_n rose");
        locked = 1;
      end
    end

    if (locked && !reset_low && (cycle - reset_rise) > 3) begin
      if (h == 0 && v == 0 && !fresh_lock) begin
        next_frame();
      end
      fresh_lock = 0;

      expected = raster_outputs(frame_setup, h, v);
      if (deciding) begin
        expected_other = raster_outputs(other_setup, h, v);
        if (observed === expected && observed !== expected_other) begin
          deciding       = 0;
          pending_missed = 1;
        end else if (observed === expected_other && observed !== expected) begin
          deciding       = 0;
          frame_setup    = other_setup;
          pending_setup  = -1;
          pending_missed = 0;
          expected = expected_other;
        end else if (observed !== expected) begin
          fail($sformatf("frame %0d h %0d v %0d: %s fits neither set %s nor %s",
                         frame_number, h, v, raster_text(observed),
                         setup_name[frame_setup], setup_name[other_setup]));
          deciding = 0;
        end
      end

      if (observed !== expected) begin
        fail($sformatf("frame %0d h %0d v %0d: %s, section 7.2 gives %s for %s",
                       frame_number, h, v, raster_text(observed), raster_text(expected), setup_name[frame_setup]));
      end

      registers = setup_registers[frame_setup];
      if (pix_de === 1'b1) begin
        active_h = h - (h_total(registers) - h_active(registers));
        active_v = v - (v_total(registers) - v_active(registers));

        // Sets with the same raster are told apart by their pictures
        if (deciding) begin
          picture       = expected_group(frame_setup, active_v, active_h);
          picture_other = expected_group(other_setup, active_v, active_h);
          if (pix_data === picture_other && pix_data !== picture) begin
            deciding       = 0;
            frame_setup    = other_setup;
            pending_setup  = -1;
            pending_missed = 0;
            end else if (pix_data !== picture_other) begin
            deciding       = 0;
            pending_missed = 1;
          end
        end

        group_valid <= 1'b1;
        group_frame <= frame_number;
        group_setup <= frame_setup;
        group_line  <= active_v;
        group_index <= active_h;
        group_data  <= pix_data;
      end else if (pix_data !== '0) begin
        fail($sformatf("pix_data %h outside pix_de (section 7.2)", pix_data));
      end

      h++;
      if (h == h_total(registers)) begin
        h = 0;
        v++;
        if (v == v_total(registers)) begin
          v = 0;
        end
      end
    end
  end

endmodule
