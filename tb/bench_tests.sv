// ============================================================================
// bench_tests.sv
// Test sequences of the top-level testbench
// ============================================================================

package bench_tests_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  // Static tasks of a class are compiled once, where module tasks would be
  // copied into every caller.
  class bench_tests;

    // ------------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------------

    static string      test_name        = "workload";
    static int         seed             = 1;
    static int         lanes            = 4;
    static registers_t register_file;
    static int         defaults_setup   = 0;
    static int         commits_accepted = 0;

    // The commit generation returns to its reset value with the ring
    static int         ring_commits     = 0;
    static bit         register_seen [256] = '{default: 0};
    static bit         finished         = 0;

    static function automatic void note(string text);
      $display("NOTE %0.3f ns: %s", $realtime, text);
    endfunction

    // ------------------------------------------------------------------------
    // Waiting
    // ------------------------------------------------------------------------

    static task automatic wait_until(realtime target);
      if (target > $realtime) #(target - $realtime);
    endtask

    static task automatic wait_ring(int cycles);
      repeat (cycles) @(ring_edge);
    endtask

    static task automatic wait_core(int cycles);
      repeat (cycles) @(core_edge);
    endtask

    static task automatic wait_pix(int cycles);
      repeat (cycles) @(pix_edge);
    endtask

    static task automatic wait_frames(int count);
      repeat (count) @(frame_started);
    endtask

    // The clk_pix edge that begins the frame start cycle inside the design.
    // The pixel outputs register that cycle on the next edge, and the
    // monitor samples them on the edge after, so it sees h = 0, v = 0 two
    // edges late.
    static function automatic realtime internal_frame_time(realtime shown);
      return shown - 2 * pix_period;
    endfunction

    // Waits for the end of a frame and checks every group of it
    static task automatic expect_frame(int frame, string what);
      while (frame_number <= frame) @(frame_started);
      wait_pix(3);
      if (!frame_perfect(frame)) begin
        fail($sformatf("%s: frame %0d is not the expected picture (%0d groups checked, %0d lines broken)",
                       what, frame, frame_groups.exists(frame) ? frame_groups[frame] : 0,
                       broken_lines(frame)));
      end else begin
        count_planes(frame_record_setup[frame]);
      end
    endtask

    // Plane and alpha bins of a frame that matched its picture
    static function automatic void count_planes(int setup);
      registers_t registers;
      logic [7:0] alpha;
      registers = setup_registers[setup];
      if (registers[ADDR_CTRL][CTRL_MAIN_EN]) hit(BIN_PLANE_MAIN_VIDEO);
      if (registers[ADDR_CTRL][CTRL_PIP_EN])  hit(BIN_PLANE_PIP);
      if (registers[ADDR_CTRL][CTRL_OV0_EN])  hit(BIN_PLANE_OVERLAY0);
      if (registers[ADDR_CTRL][CTRL_OV1_EN])  hit(BIN_PLANE_OVERLAY1);
      for (int plane = 0; plane < 3; plane++) begin
        if (!registers[ADDR_CTRL][CTRL_PIP_EN + plane]) continue;
        alpha = (plane == 0) ? registers[ADDR_PIP + PIP_ALPHA][7:0] : registers[overlay_base(plane - 1) + OV_ALPHA][7:0];
        if (alpha == 8'h00) hit(BIN_ALPHA_CORNER_00);
        if (alpha == 8'h7F) hit(BIN_ALPHA_CORNER_7F);
        if (alpha == 8'h80) hit(BIN_ALPHA_CORNER_80);
        if (alpha == 8'hFF) hit(BIN_ALPHA_CORNER_FF);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Ring accesses
    // ------------------------------------------------------------------------

    // Responses come back in the order the packets went out
    static task automatic ring_wait(int tag, output logic [15:0] data, output bit dropped);
      while (ring_done_tag < tag) @(ring_edge);
      data    = ring_response.exists(tag) ? ring_response[tag] : 16'hxxxx;
      dropped = ring_dropped.exists(tag);
      ring_response.delete(tag);
      ring_dropped.delete(tag);
    endtask

    static task automatic ring_read(int address, output logic [15:0] data);
      int tag;
      bit dropped;
      tag = queue_packet(header_word(0, 0, address), 16'h0000);
      ring_wait(tag, data, dropped);
      if (dropped) fail($sformatf("ring read of %02h was sent while the ring logic was in reset", address));
    endtask

    static task automatic ring_write(int address, logic [15:0] data, output logic [15:0] response);
      int tag;
      bit dropped;
      tag = queue_packet(header_word(1, 0, address), data);
      ring_wait(tag, response, dropped);
      if (dropped) fail($sformatf("ring write of %02h was sent while the ring logic was in reset", address));
    endtask

    static task automatic read_register(int address, output logic [15:0] data);
      ring_read(address, data);
      register_seen[address & 255] = 1;
    endtask

    static task automatic expect_register(int address, logic [15:0] expected, string what);
      logic [15:0] data;
      read_register(address, data);
      if (data !== expected) begin
        fail($sformatf("%s: register %02h reads %h, expected %h", what, address, data, expected));
      end
    endtask

    static task automatic write_register(int address, logic [15:0] data);
      logic [15:0] response;
      ring_write(address, data, response);
      if (response !== 16'h0000) begin
        fail($sformatf("write of %h to %02h answered %h", data, address, response));
      end
      register_file = apply_write(register_file, address, data);
    endtask

    // Writes many registers back to back and waits for every response
    static task automatic write_registers(logic [23:0] writes [$]);
      int          tags [$];
      logic [15:0] response;
      bit          dropped;
      foreach (writes[index]) begin
        tags.push_back(queue_packet(header_word(1, 0, int'(writes[index][23:16])), writes[index][15:0]));
        register_file = apply_write(register_file, int'(writes[index][23:16]), writes[index][15:0]);
      end
      foreach (tags[index]) begin
        ring_wait(tags[index], response, dropped);
        if (dropped || response !== 16'h0000) begin
          fail($sformatf("write of %h to %02h answered %h", writes[index][15:0], writes[index][23:16], response));
        end
      end
    endtask

    static task automatic expect_status(logic [2:0] expected, logic [2:0] care, string what);
      logic [15:0] data;
      read_register(ADDR_STATUS, data);
      if (data[15:3] !== 0 || (data[2:0] & care) !== (expected & care)) begin
        fail($sformatf("%s: STATUS reads %h, expected %03b in bits %03b", what, data, expected, care));
      end
    endtask

    static task automatic clear_status(logic [2:0] bits);
      logic [15:0] response;
      ring_write(ADDR_STATUS, {13'd0, bits}, response);
      if (response !== 16'h0000) fail($sformatf("STATUS clear answered %h", response));

      // The clear crosses to the source domain and the level comes back
      wait_ring(10);
    endtask

    // ------------------------------------------------------------------------
    // Setups and commits
    // ------------------------------------------------------------------------

    // Register writes that turn the register file into a setup
    static function automatic void setup_writes(int setup, ref logic [23:0] writes [$]);
      logic [23:0] write;
      registers_t  target;
      writes.delete();
      if (setup_from_case[setup]) begin
        for (int index = 0; index < case_write_count[setup]; index++) begin
          write = case_writes[case_write_first[setup] + index];
          if (int'(write[23:16]) != ADDR_COMMIT) writes.push_back(write);
        end
      end else begin
        target = setup_registers[setup];
        for (int address = 0; address < 128; address++) begin
          if (register_info(address).kind == KIND_WRITABLE && register_file[address] !== target[address]) begin
            writes.push_back({8'(address), target[address]});
          end
        end
      end
    endfunction

    static task automatic program_setup(int setup);
      logic [23:0] writes [$];
      setup_writes(setup, writes);
      write_registers(writes);
      if (register_file !== setup_registers[setup]) begin
        fail($sformatf("register model after programming %s differs from the setup", setup_name[setup]));
      end
    endtask

    // Records an accepted commit of a setup, taken at a clk_ring edge
    static function automatic void commit_taken(int setup, realtime taken);
      pending_setup   = setup;
      pending_time    = taken;
      pending_missed  = 0;
      pending_cancel  = -1;
      committed_setup = setup;
      allowed_setups.push_back(setup);
      if (allowed_setups.size() > 3) void'(allowed_setups.pop_front());
      commits_accepted++;
      ring_commits++;
    endfunction

    // Writes 1 to COMMIT, with the register file already equal to the setup
    static task automatic commit(int setup, output bit accepted);
      logic [15:0] response;
      bit          dropped;
      int          tag;
      tag = queue_packet(header_word(1, 0, ADDR_COMMIT), 16'h0001);
      ring_wait(tag, response, dropped);
      accepted = (response === 16'h0000) && !dropped;
      if (response !== 16'h0000 && response !== 16'h0001) begin
        fail($sformatf("commit answered %h, section 8.1 allows 0 or 1", response));
      end
      if (accepted) begin
        commit_taken(setup, ring_data_time[tag]);
      end
    endtask

    static task automatic commit_expect(int setup, bit refused, string what);
      bit accepted;
      commit(setup, accepted);
      if (accepted == refused) begin
        fail($sformatf("%s: commit %s, expected it %s", what, accepted ? "accepted" : "refused",
                       refused ? "refused" : "accepted"));
      end
      if (!accepted) hit(BIN_SPEC_COMMIT_REFUSED);
    endtask

    // Commit whose data word is sampled by the clk_ring edge at a given time
    static task automatic commit_at(int setup, realtime target, output bit accepted);
      logic [15:0] response;
      bit          dropped;
      int          tag;
      realtime     data_edge;

      // Header on the second edge from here, data on the third
      while ($realtime < target - 3.5 * ring_period) @(ring_fall);
      if ($realtime > target - 2.5 * ring_period) begin
        fail("commit target too close to place");
      end
      tag = queue_packet(header_word(1, 0, ADDR_COMMIT), 16'h0001);
      @(ring_edge);
      @(ring_edge);
      data_edge = $realtime + ring_period;
      if (target < data_edge) begin
        fail($sformatf("commit target %0.3f before the next ring edge %0.3f", target, data_edge));
      end else begin
        ring_delay = target - data_edge;
      end
      ring_wait(tag, response, dropped);
      accepted = (response === 16'h0000) && !dropped;
      if (accepted) begin
        commit_taken(setup, ring_data_time[tag]);
      end
    endtask

    // As commit_at, but returns at the edge that samples the data word, for a
    // reset that may cut the response short. The commit is taken as accepted.
    static task automatic commit_at_edge(int setup, realtime target, output int tag, output realtime data_edge);
      while ($realtime < target - 3.5 * ring_period) @(ring_fall);
      tag = queue_packet(header_word(1, 0, ADDR_COMMIT), 16'h0001);
      @(ring_edge);
      @(ring_edge);
      data_edge = $realtime + ring_period;
      if (target > data_edge) begin
        ring_delay = target - data_edge;
        data_edge  = target;
      end
      @(ring_edge);
      commit_taken(setup, $realtime);
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    static task automatic pulse_core_reset(realtime length);
      core_reset_n = 0;
      #(length);
      core_reset_n = 1;
    endtask

    static task automatic pulse_pix_reset(realtime length);
      pix_reset_n = 0;
      #(length);
      pix_reset_n = 1;
    endtask

    // The ring returns to its defaults, so the register model does too and a
    // later pixel reset loads the default set.
    static task automatic pulse_ring_reset(realtime length);
      ring_reset_n = 0;
      register_file = default_registers();
      committed_setup = defaults_setup;
      ring_commits = 0;
      if (pending_setup >= 0) pending_cancel = $realtime;
      #(length);
      ring_reset_n = 1;
    endtask

    // Resets every domain, programs a setup, commits it and loads it with a
    // pixel reset, so that the raster starts on the new set at once.
    static task automatic bring_up(int setup, realtime core_length = 30, realtime pix_length = 30,
                            realtime ring_length = 30);
      bit accepted;
      fork
        begin
          core_reset_n = 0;
          #(core_length);
          core_reset_n = 1;
        end
        begin
          pix_reset_n = 0;
          #(pix_length);
          pix_reset_n = 1;
        end
        begin
          ring_reset_n = 0;
          register_file = default_registers();
          committed_setup = defaults_setup;
          ring_commits = 0;
          #(ring_length);
          ring_reset_n = 1;
        end
      join
      wait_ring(6);

      program_setup(setup);
      commit_expect(setup, 0, "bring-up");
      @(pix_edge);
      pulse_pix_reset(pix_reset_min + 5);
      wait_frames(1);
      note($sformatf("raster of %s running, pixel bus %0d cycles behind the reset", setup_name[setup],
                     lock_latency));
    endtask

    // ------------------------------------------------------------------------
    // Built-in setups
    // ------------------------------------------------------------------------

    static function automatic registers_t raster(registers_t registers, int h_active, int h_front, int h_sync,
                                          int h_back, int v_active, int v_front, int v_sync, int v_back);
      registers = apply_write(registers, ADDR_H_ACTIVE, 16'(h_active));
      registers = apply_write(registers, ADDR_H_FRONT,  16'(h_front));
      registers = apply_write(registers, ADDR_H_SYNC,   16'(h_sync));
      registers = apply_write(registers, ADDR_H_BACK,   16'(h_back));
      registers = apply_write(registers, ADDR_V_ACTIVE, 16'(v_active));
      registers = apply_write(registers, ADDR_V_FRONT,  16'(v_front));
      registers = apply_write(registers, ADDR_V_SYNC,   16'(v_sync));
      registers = apply_write(registers, ADDR_V_BACK,   16'(v_back));
      return registers;
    endfunction

    static function automatic registers_t overlay(registers_t registers, int which, int base, int stride, int x, int y,
                                           int width, int height, int alpha);
      int group;
      group = overlay_base(which);
      registers = apply_write(registers, group + OV_BASE_LO, 16'(base));
      registers = apply_write(registers, group + OV_STRIDE,  16'(stride));
      registers = apply_write(registers, group + OV_WIN_X,   16'(x));
      registers = apply_write(registers, group + OV_WIN_Y,   16'(y));
      registers = apply_write(registers, group + OV_WIN_W,   16'(width));
      registers = apply_write(registers, group + OV_WIN_H,   16'(height));
      registers = apply_write(registers, group + OV_ALPHA,   16'(alpha));
      return registers;
    endfunction

    static function automatic registers_t border(registers_t registers, int luma, int blue, int red);
      registers = apply_write(registers, ADDR_BORDER_Y,  16'(luma));
      registers = apply_write(registers, ADDR_BORDER_CB, 16'(blue));
      registers = apply_write(registers, ADDR_BORDER_CR, 16'(red));
      return registers;
    endfunction

    // Every plane on a short raster, so that each port has bursts in flight
    static function automatic int traffic_setup(string name, int variant, int base_shift = 0, int main_lines = 3);
      registers_t registers;
      registers = default_registers();
      registers = apply_write(registers, ADDR_CTRL, 16'h003F);
      registers = raster(registers, 12, 2, 2, 4, 4, 2, 1, 11);
      registers = border(registers, 'h1A0 + variant, 'h0F0, 'h310);
      registers = apply_write(registers, ADDR_MAIN + MAIN_LUMA_LO,   16'(16'h0400 + base_shift));
      registers = apply_write(registers, ADDR_MAIN + MAIN_CHROMA_LO, 16'(16'h0800 + base_shift));
      registers = apply_write(registers, ADDR_MAIN + MAIN_STRIDE,    16'd1);
      registers = apply_write(registers, ADDR_MAIN + MAIN_SRC_W,     16'd24);
      registers = apply_write(registers, ADDR_MAIN + MAIN_SRC_H,     16'(main_lines));
      registers = apply_write(registers, ADDR_MAIN + MAIN_STEP_X,    16'h0800);
      registers = apply_write(registers, ADDR_MAIN + MAIN_STEP_Y,    16'h0800);
      registers = apply_write(registers, ADDR_PIP + MAIN_LUMA_LO,    16'(16'h0C00 + base_shift));
      registers = apply_write(registers, ADDR_PIP + MAIN_CHROMA_LO,  16'(16'h1000 + base_shift));
      registers = apply_write(registers, ADDR_PIP + MAIN_STRIDE,     16'd1);
      registers = apply_write(registers, ADDR_PIP + MAIN_SRC_W,      16'd12);
      registers = apply_write(registers, ADDR_PIP + MAIN_SRC_H,      16'd3);
      registers = apply_write(registers, ADDR_PIP + MAIN_STEP_X,     16'h1000);
      registers = apply_write(registers, ADDR_PIP + MAIN_STEP_Y,     16'h1000);
      registers = apply_write(registers, ADDR_PIP + PIP_WIN_X,       16'd24);
      registers = apply_write(registers, ADDR_PIP + PIP_WIN_Y,       16'd1);
      registers = apply_write(registers, ADDR_PIP + PIP_WIN_W,       16'd12);
      registers = apply_write(registers, ADDR_PIP + PIP_WIN_H,       16'd2);
      registers = apply_write(registers, ADDR_PIP + PIP_ALPHA,       16'(8'h80 + variant));
      registers = overlay(registers, 0, 'h1400 + base_shift, 1, 0, 0, 48, 4, 'hC0 - variant);
      registers = overlay(registers, 1, 'h1800 + base_shift, 1, 8, 2, 16, 2, 'h7F);
      return add_setup(name, registers);
    endfunction

    // Credit for one port alone, at a given urgency level
    static function automatic int ranked_setup(string name, int favoured, int urgency);
      registers_t registers;
      registers = setup_registers[traffic_setup({name, "_base"}, 3)];
      for (int port = 0; port < PORTS; port++) begin
        registers = apply_write(registers, ADDR_QOS_RATE + port, (port == favoured) ? 16'h00FF : 16'h0000);
      end
      registers = apply_write(registers, ADDR_QOS_URGENT, 16'(urgency));
      return add_setup(name, registers);
    endfunction

    // Overlay 1 refills 255 times faster than overlay 0, the other ports earn
    // nothing, and a cap of one burst empties a port's credit at each grant
    static function automatic int credit_order_setup(string name);
      registers_t registers;
      int         rates [PORTS] = '{0, 0, 0, 0, 1, 255};
      registers = setup_registers[traffic_setup({name, "_base"}, 5)];
      for (int port = 0; port < PORTS; port++) begin
        registers = apply_write(registers, ADDR_QOS_RATE + port, 16'(rates[port]));
      end
      registers = apply_write(registers, ADDR_QOS_CAP, 16'd16);
      registers = apply_write(registers, ADDR_QOS_URGENT, 16'd0);
      return add_setup(name, registers);
    endfunction

    // The traffic set with some planes switched off
    static function automatic int planes_setup(string name, logic [3:0] planes);
      registers_t registers;
      registers = setup_registers[traffic_setup({name, "_base"}, 4)];
      registers = apply_write(registers, ADDR_CTRL, {12'h003, planes});
      return add_setup(name, registers);
    endfunction

    // Source widths written above the line buffers, which act as 3840 and
    // 1536 and set the bursts of each line
    static function automatic int clamp_setup(string name);
      registers_t registers;
      registers = default_registers();
      registers = apply_write(registers, ADDR_CTRL, 16'h0033);
      registers = raster(registers, 256, 8, 8, 24, 2, 1, 1, 4);
      registers = border(registers, 'h155, 'h2AA, 'h0F0);
      registers = apply_write(registers, ADDR_MAIN + MAIN_LUMA_LO,   16'h4000);
      registers = apply_write(registers, ADDR_MAIN + MAIN_CHROMA_LO, 16'h4800);
      registers = apply_write(registers, ADDR_MAIN + MAIN_STRIDE,    16'd10);
      registers = apply_write(registers, ADDR_MAIN + MAIN_SRC_W,     16'h0FFE);
      registers = apply_write(registers, ADDR_MAIN + MAIN_SRC_H,     16'd2);
      registers = apply_write(registers, ADDR_MAIN + MAIN_STEP_X,    16'h1000);
      registers = apply_write(registers, ADDR_MAIN + MAIN_STEP_Y,    16'h1000);
      registers = apply_write(registers, ADDR_PIP + MAIN_LUMA_LO,    16'h5000);
      registers = apply_write(registers, ADDR_PIP + MAIN_CHROMA_LO,  16'h5800);
      registers = apply_write(registers, ADDR_PIP + MAIN_STRIDE,     16'd4);
      registers = apply_write(registers, ADDR_PIP + MAIN_SRC_W,      16'h07FE);
      registers = apply_write(registers, ADDR_PIP + MAIN_SRC_H,      16'd2);
      registers = apply_write(registers, ADDR_PIP + MAIN_STEP_X,     16'h1800);
      registers = apply_write(registers, ADDR_PIP + MAIN_STEP_Y,     16'h1000);
      registers = apply_write(registers, ADDR_PIP + PIP_WIN_X,       16'd0);
      registers = apply_write(registers, ADDR_PIP + PIP_WIN_Y,       16'd0);
      registers = apply_write(registers, ADDR_PIP + PIP_WIN_W,       16'd1024);
      registers = apply_write(registers, ADDR_PIP + PIP_WIN_H,       16'd2);
      registers = apply_write(registers, ADDR_PIP + PIP_ALPHA,       16'h0080);
      return add_setup(name, registers);
    endfunction

    // Two overlays on a very short raster
    static function automatic int small_setup(string name, bit hs_active_high, int variant);
      registers_t registers;
      registers = default_registers();
      registers = apply_write(registers, ADDR_CTRL, hs_active_high ? 16'h003C : 16'h002C);
      registers = raster(registers, 4, 2, 2, 4, 2, 2, 1, 3);
      registers = border(registers, 'h123 + variant, 'h2A0, 'h155);
      registers = overlay(registers, 0, 'h2000, 1, 0, 0, 16, 2, 'hFF);
      registers = overlay(registers, 1, 'h2400, 1, 4, 1, 8, 1, 'h40 + variant);
      return add_setup(name, registers);
    endfunction

    // Border colour only, for commit sweeps
    static function automatic int sweep_setup(string name, bit active_high, int luma, int lines);
      registers_t registers;
      registers = default_registers();
      registers = apply_write(registers, ADDR_CTRL, active_high ? 16'h0030 : 16'h0000);
      registers = raster(registers, 2, 2, 2, 4, lines, 1, 1, 0);
      registers = border(registers, luma, 'h200, 'h200);
      return add_setup(name, registers);
    endfunction

    // One full-width overlay on lines longer than its burst buffer holds
    static function automatic int wide_setup(string name);
      registers_t registers;
      registers = default_registers();
      registers = apply_write(registers, ADDR_CTRL, 16'h0034);
      registers = raster(registers, 240, 4, 4, 200, 2, 1, 1, 0);
      registers = border(registers, 'h2B0, 'h111, 'h3EE);
      registers = overlay(registers, 0, 'h3000, 8, 0, 0, 960, 2, 'hFF);
      return add_setup(name, registers);
    endfunction

    // ------------------------------------------------------------------------
    // Run end
    // ------------------------------------------------------------------------

    static task automatic finish_run();
      string name;

      if (finished) return;
      finished = 1;

      for (int bin = 0; bin < BIN_COUNT; bin++) begin
        if (bin_required[bin] || bin_counts[bin] > 0) begin
          name = bin_name(bin_t'(bin));
          while (name.len() < 44) name = {name, " "};
          $display("COVER %s %0d%s", name, bin_counts[bin], bin_required[bin] ? "" : " (not required)");
        end
      end
      for (int bin = 0; bin < BIN_COUNT; bin++) begin
        if (bin_required[bin] && bin_counts[bin] == 0) begin
          fail($sformatf("coverage bin %s was never reached", bin_name(bin_t'(bin))));
        end
      end

      $display("RUN test=%s seed=%0d simulated %0.1f ns, %0d clk_core cycles", test_name, seed, $realtime,
               core_cycles);
      $display("FIGURE cycles %0d", core_cycles);
      if (failure_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d failures", failure_count);
        $error("BENCH FAIL");
      end
      $finish(0);
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    // ========================================================================
    // Workload
    // ========================================================================

    static task automatic describe_workload(int setup);
      registers_t registers;
      string      planes;
      int         beats;
      real        compose_cycles;
      real        average;

      registers = setup_registers[setup];
      planes = "";
      if (registers[ADDR_CTRL][CTRL_MAIN_EN]) planes = {planes, " main video (ports 0 and 1)"};
      if (registers[ADDR_CTRL][CTRL_PIP_EN])  planes = {planes, " PIP (ports 2 and 3)"};
      if (registers[ADDR_CTRL][CTRL_OV0_EN])  planes = {planes, " overlay 0 (port 4)"};
      if (registers[ADDR_CTRL][CTRL_OV1_EN])  planes = {planes, " overlay 1 (port 5)"};
      beats = 0;
      for (int port = 0; port < PORTS; port++) begin
        beats += 16 * bursts_per_frame(registers, port);
      end
      compose_cycles = 4.0 * real'(registers[ADDR_H_ACTIVE]) * real'(registers[ADDR_V_ACTIVE]) / lanes;
      average = real'(beats) / compose_cycles;
      $display("WORKLOAD planes:%s", planes);
      $display("WORKLOAD %0d beats per frame, %0.3f beats per clk_core cycle at %0d pixels per cycle, worst line %s",
               beats, average, lanes, case_value(setup, "beats_per_cycle_worst"));
      if (registers[ADDR_CTRL][3:0] == 4'hF && average <= 1.0) hit(BIN_FINDING9_WORKLOAD_PLANES_WITHIN_R_PORT);
    endtask

    static task automatic test_workload();
      int          setup;
      int          first;
      logic [15:0] frame_count_before;
      logic [15:0] frame_count_after;
      logic [15:0] low;
      logic [15:0] high;
      longint      pixels;
      longint      cycles;
      real         per_cycle;
      registers_t  registers;

      require_bin(BIN_FINDING1_PIXELS_PER_CYCLE_READ);
      require_bin(BIN_FINDING9_WORKLOAD_PLANES_WITHIN_R_PORT);
      require_bin(BIN_PLANE_MAIN_VIDEO);
      require_bin(BIN_PLANE_PIP);
      require_bin(BIN_PLANE_OVERLAY0);
      require_bin(BIN_PLANE_OVERLAY1);

      setup = load_case("workload");
      registers = setup_registers[setup];
      describe_workload(setup);
      fabric_latency    = 24;
      fabric_interleave = INTERLEAVE_RANDOM;

      bring_up(setup);
      first = frame_number;
      wait_ring(12);
      read_register(ADDR_FRAME_COUNT, frame_count_before);

      expect_frame(first, "workload");
      expect_frame(first + 1, "workload");

      // Counters of the second whole frame, latched at the third frame start
      wait_ring(12);
      read_register(ADDR_FRAME_COUNT, frame_count_after);
      read_register(ADDR_PIX_LO, low);
      read_register(ADDR_PIX_HI, high);
      pixels = longint'({high, low});
      read_register(ADDR_CYCLE_LO, low);
      read_register(ADDR_CYCLE_HI, high);
      cycles = longint'({high, low});

      if (16'(frame_count_after - frame_count_before) != 16'd2) begin
        fail($sformatf("FRAME_COUNT went from %0d to %0d over two frame starts", frame_count_before,
                       frame_count_after));
      end
      if (pixels != 4 * longint'(h_active(registers)) * longint'(v_active(registers))) begin
        fail($sformatf("PIX_COUNT %0d, the frame holds %0d pixels", pixels,
                       4 * longint'(h_active(registers)) * longint'(v_active(registers))));
      end
      if (cycles == 0) begin
        fail("CYCLE_COUNT is 0");
      end else begin
        per_cycle = real'(pixels) / real'(cycles);
        $display("FIGURE pixels_per_cycle %0.2f", per_cycle);
        $display("WORKLOAD PIX_COUNT %0d CYCLE_COUNT %0d, goal %0.2f at %0d lanes", pixels, cycles,
                 0.95 * lanes, lanes);
        hit(BIN_FINDING1_PIXELS_PER_CYCLE_READ);
        if (per_cycle < 0.95 * lanes) begin
          fail($sformatf("pixels per cycle %0.3f below the goal of %0.2f", per_cycle, 0.95 * lanes));
        end
        if (per_cycle > lanes) begin
          fail($sformatf("pixels per cycle %0.3f above the %0d lanes", per_cycle, lanes));
        end
      end

      expect_status(3'b000, 3'b011, "workload");
      $display("WORKLOAD RREADY low %0d cycles, %0d of them with RVALID high; %0d urgent requests",
               fabric_rready_low, fabric_rready_stalls, fabric_urgent);
    endtask

    // ========================================================================
    // Compositor cases
    // ========================================================================

    static function automatic void crosscheck_case(int setup);
      registers_t registers;
      int         mismatches;
      registers  = setup_registers[setup];
      mismatches = 0;
      for (int line = 0; line < v_active(registers); line++) begin
        for (int group = 0; group < h_active(registers); group++) begin
          if (expected_group(setup, line, group) !== reference_group(registers, line, group)) begin
            if (mismatches == 0) begin
              fail($sformatf("case %s line %0d group %0d: the case file and the bench's arithmetic of section 5 disagree",
                             setup_name[setup], line, group));
            end
            mismatches++;
          end
        end
      end
    endfunction

    // Cases in turn, from the run's list or from +cases=, where clamp names
    // the bench's own set with source widths above the line buffers
    static task automatic test_cases(string list);
      string names [$];
      int    setups [$];
      int    start;
      int    first;
      int    frames;
      bit    accepted;

      void'($value$plusargs("cases=%s", list));
      start = 0;
      for (int position = 0; position <= list.len(); position++) begin
        if (position == list.len() || list[position] == ",") begin
          if (position > start) names.push_back(list.substr(start, position - 1));
          start = position + 1;
        end
      end

      foreach (names[index]) begin
        if (names[index] == "clamp") begin
          setups.push_back(clamp_setup("clamp"));
          require_bin(BIN_SPEC_WIDTH_CLAMP);
          continue;
        end
        setups.push_back(load_case(names[index]));
        if (names[index] == "windows") require_bin(BIN_FINDING11_WINDOW_X_101_ACTS_AS_100);
        if (names[index] == "alpha_low") begin
          require_bin(BIN_ALPHA_CORNER_00);
          require_bin(BIN_ALPHA_CORNER_7F);
        end
        if (names[index] == "alpha_high") begin
          require_bin(BIN_ALPHA_CORNER_80);
          require_bin(BIN_ALPHA_CORNER_FF);
        end
        if (case_groups.size() - setup_offset[setups[index]] <= 2048) crosscheck_case(setups[index]);
      end
      fabric_latency    = 16;
      fabric_interleave = INTERLEAVE_RANDOM;

      foreach (setups[index]) begin
        if (index == 0) begin
          bring_up(setups[index]);
        end else begin
          program_setup(setups[index]);
          commit(setups[index], accepted);
          if (!accepted) fail($sformatf("commit of case %s refused", names[index]));
          while (frame_setup != setups[index] && failure_count == 0) @(frame_started);
        end
        first  = frame_number;
        frames = setup_frames[setups[index]];
        for (int frame = 0; frame < frames; frame++) begin
          expect_frame(first + frame, {"case ", names[index]});
        end
        if (names[index] == "windows" && frame_perfect(first)) hit(BIN_FINDING11_WINDOW_X_101_ACTS_AS_100);
        if (names[index] == "clamp" && frame_perfect(first)) hit(BIN_SPEC_WIDTH_CLAMP);
        note($sformatf("case %s: %0d frames compared", names[index], frames));
      end
      expect_status(3'b000, 3'b011, "cases");
    endtask

    // ========================================================================
    // Registers and ring
    // ========================================================================

    // Value a read must return after reset
    static function automatic logic [15:0] reset_read_value(int address);
      register_info_t info;
      info = register_info(address);
      if (address >= 128) return 16'h0000;
      case (info.kind)
        KIND_WRITABLE, KIND_READ_ONLY: return info.reset_value;
        default:                       return 16'h0000;
      endcase
    endfunction

    // Reads a list of addresses back to back and checks each against a value
    static task automatic read_many(int addresses [$], logic [15:0] expected [$], string what);
      int          tags [$];
      logic [15:0] data;
      bit          dropped;
      foreach (addresses[index]) begin
        tags.push_back(queue_packet(header_word(0, 0, addresses[index]), 16'h0000));
      end
      foreach (tags[index]) begin
        ring_wait(tags[index], data, dropped);
        register_seen[addresses[index] & 255] = 1;
        if (dropped || data !== expected[index]) begin
          fail($sformatf("%s: register %02h reads %h, expected %h", what, addresses[index], data, expected[index]));
        end
      end
    endtask

    static task automatic write_many(int addresses [$], logic [15:0] values [$]);
      logic [23:0] writes [$];
      foreach (addresses[index]) writes.push_back({8'(addresses[index]), values[index]});
      write_registers(writes);
    endtask

    static task automatic test_registers();
      int          addresses [$];
      logic [15:0] values [$];
      logic [15:0] expected [$];
      int          hops [4] = '{1, 2, 33, 63};
      int          tag;
      logic [15:0] data;
      bit          dropped;
      int          setup;
      int          assigned;
      int          seen;
      logic [15:0] count_low;
      logic [15:0] count_high;
      logic [15:0] frames_before;
      logic [15:0] frames_after;
      longint      pixels;
      longint      cycles;
      registers_t  registers;
      register_info_t info;

      require_bin(BIN_SPEC_EVERY_REGISTER_READ);
      require_bin(BIN_SPEC_RING_HOPS_FORWARDED);
      require_bin(BIN_SPEC_RING_RESPONSE_FORWARDED);
      require_bin(BIN_SPEC_RING_LONE_HEADER);
      require_bin(BIN_SPEC_COUNTER_LOW_THEN_HIGH);

      // Resets, then the ring alone, so that the counter copies hold their
      // reset values until the next frame start of the default raster
      fork
        pulse_core_reset(30);
        pulse_pix_reset(30);
        pulse_ring_reset(30);
      join
      wait_ring(8);
      pulse_ring_reset(ring_reset_min);
      wait_ring(4);

      // Defaults of every address
      addresses.delete();
      expected.delete();
      for (int address = 0; address < 256; address++) begin
        addresses.push_back(address);
        expected.push_back(reset_read_value(address));
      end
      read_many(addresses, expected, "default");

      // Widths and read-only bits: all ones, then zero, then the default
      addresses.delete();
      values.delete();
      for (int address = 0; address < 256; address++) begin
        if (address == ADDR_COMMIT) continue;
        addresses.push_back(address);
        values.push_back(16'hFFFF);
      end
      write_many(addresses, values);
      expected.delete();
      foreach (addresses[index]) begin
        info = register_info(addresses[index]);
        if (addresses[index] >= 128 || info.kind == KIND_NONE || info.kind == KIND_STATUS) begin
          expected.push_back(16'h0000);
        end else if (info.kind == KIND_READ_ONLY) begin
          expected.push_back(info.reset_value);
        end else begin
          expected.push_back(info.mask);
        end
      end
      read_many(addresses, expected, "after writing FFFF");

      addresses.delete();
      values.delete();
      for (int address = 0; address < 128; address++) begin
        if (register_info(address).kind != KIND_WRITABLE) continue;
        addresses.push_back(address);
        values.push_back(16'h0000);
      end
      write_many(addresses, values);
      expected.delete();
      foreach (addresses[index]) expected.push_back(16'h0000);
      read_many(addresses, expected, "after writing 0");

      values.delete();
      foreach (addresses[index]) values.push_back(register_info(addresses[index]).reset_value);
      write_many(addresses, values);
      read_many(addresses, values, "after writing the default");

      // A write of 101 to a window column acts as 100
      write_register(ADDR_OV1 + OV_WIN_X, 16'd101);
      expect_register(ADDR_OV1 + OV_WIN_X, 16'd100, "OV1_WIN_X written 101");
      write_register(ADDR_OV1 + OV_WIN_X, 16'd0);

      // Window lines keep bit 0
      write_register(ADDR_OV1 + OV_WIN_Y, 16'd101);
      write_register(ADDR_PIP + PIP_WIN_H, 16'd101);
      expect_register(ADDR_OV1 + OV_WIN_Y, 16'd101, "OV1_WIN_Y written 101");
      expect_register(ADDR_PIP + PIP_WIN_H, 16'd101, "PIP_WIN_H written 101");
      write_register(ADDR_OV1 + OV_WIN_Y, 16'd0);
      write_register(ADDR_PIP + PIP_WIN_H, 16'd864);

      // Packets for other nodes and responses pass through unserved
      foreach (hops[index]) begin
        tag = queue_packet(header_word(1, hops[index], ADDR_BORDER_Y), 16'h03FF);
        ring_wait(tag, data, dropped);
        tag = queue_packet(header_word(0, hops[index], ADDR_ID), 16'h1234);
        ring_wait(tag, data, dropped);
        hit(BIN_SPEC_RING_HOPS_FORWARDED);
      end
      tag = queue_packet(16'hC000 | 16'(ADDR_BORDER_Y), 16'h0155);
      ring_wait(tag, data, dropped);
      tag = queue_packet(16'h8000 | 16'(ADDR_ID), 16'h5A5A);
      ring_wait(tag, data, dropped);
      hit(BIN_SPEC_RING_RESPONSE_FORWARDED);
      expect_register(ADDR_BORDER_Y, 16'd64, "after packets for other nodes");

      // A lone header is forwarded unserved, and the next valid word starts a packet
      tag = queue_lone_header(header_word(1, 0, ADDR_BORDER_Y));
      ring_wait(tag, data, dropped);
      tag = queue_lone_header(header_word(0, 0, ADDR_ID));
      tag = queue_packet(header_word(0, 0, ADDR_ID), 16'h0000);
      ring_wait(tag, data, dropped);
      if (data !== BLOCK_ID) fail($sformatf("read after a lone header returned %h", data));
      expect_register(ADDR_BORDER_Y, 16'd64, "after a lone write header");
      hit(BIN_SPEC_RING_LONE_HEADER);

      // Counters: a short raster, then low halves read before high halves
      setup = small_setup("short_raster", 1, 0);
      program_setup(setup);
      commit_expect(setup, 0, "registers");
      pulse_pix_reset(pix_reset_min);
      wait_frames(3);
      wait_ring(12);
      read_register(ADDR_FRAME_COUNT, frames_before);
      read_register(ADDR_PIX_LO, count_low);
      wait_frames(1);
      wait_ring(12);
      read_register(ADDR_PIX_HI, count_high);
      pixels = longint'({count_high, count_low});
      read_register(ADDR_CYCLE_LO, count_low);
      read_register(ADDR_CYCLE_HI, count_high);
      cycles = longint'({count_high, count_low});
      read_register(ADDR_FRAME_COUNT, frames_after);
      registers = setup_registers[setup];
      if (pixels != 4 * longint'(h_active(registers)) * longint'(v_active(registers))) begin
        fail($sformatf("PIX_COUNT read low then high gives %0d", pixels));
      end
      if (cycles * lanes < pixels || cycles > longint'(h_total(registers) * v_total(registers)) * 2) begin
        fail($sformatf("CYCLE_COUNT %0d for a frame of %0d pixels", cycles, pixels));
      end
      if (16'(frames_after - frames_before) != 16'd1) begin
        fail($sformatf("FRAME_COUNT went from %0d to %0d over one frame start", frames_before, frames_after));
      end
      hit(BIN_SPEC_COUNTER_LOW_THEN_HIGH);

      assigned = 0;
      seen = 0;
      for (int address = 0; address < 128; address++) begin
        if (register_info(address).kind == KIND_NONE) continue;
        assigned++;
        if (register_seen[address]) seen++;
      end
      if (seen == assigned) hit(BIN_SPEC_EVERY_REGISTER_READ);
    endtask
    // ========================================================================
    // Commit across a frame start
    // ========================================================================

    static task automatic test_commit_sweep();
      int          setup_a;
      int          setup_b;
      int          setup_long;
      int          target;
      int          target_frame;
      int          other;
      int          first;
      int          steps;
      bit          accepted;
      bit          at_frame [$];
      realtime     offset;
      realtime     frame_start;
      realtime     boundary;
      realtime     loaded_at;
      logic [15:0] data;
      string       row;

      require_bin(BIN_FINDING3_COMMIT_AT_FRAME);
      require_bin(BIN_FINDING3_COMMIT_NEXT_FRAME);
      require_bin(BIN_SPEC_COMMIT_REFUSED);
      require_bin(BIN_SPEC_COMMIT_PENDING);

      setup_a    = sweep_setup("sweep_a", 1, 'h0AA, 1);
      setup_b    = sweep_setup("sweep_b", 0, 'h155, 1);
      setup_long = sweep_setup("sweep_long", 1, 'h2AA, 24);
      bring_up(setup_long);
      first = frame_number;
      expect_frame(first, "sweep start");

      // A second commit while the first is pending is refused and copies nothing
      program_setup(setup_b);
      @(frame_started);
      commit_expect(setup_b, 0, "commit of sweep_b");
      expect_register(ADDR_COMMIT, 16'h0001, "PENDING right after a commit");
      hit(BIN_SPEC_COMMIT_PENDING);
      write_register(ADDR_BORDER_Y, 16'h0AA);
      commit_expect(setup_b, 1, "commit while pending");
      while (pending_setup >= 0 || deciding) @(frame_started);
      if (frame_setup != setup_b) fail("a refused commit changed the picture");
      expect_frame(frame_number, "after a refused commit");
      expect_register(ADDR_COMMIT, 16'h0000, "PENDING after the load");
      expect_status(3'b100, 3'b100, "after a refused commit");
      clear_status(3'b100);
      expect_status(3'b000, 3'b100, "after clearing COMMIT_REFUSED");
      program_setup(setup_a);
      commit_expect(setup_a, 0, "commit of sweep_a");
      while (pending_setup >= 0 || deciding) @(frame_started);
      program_setup(setup_b);

      // The clk_ring edge that accepts the commit, one cycle after its data
      // word, is swept from 10 ns before to 10 ns after the frame start in
      // 0.1 ns steps.
      steps = 201;
      void'($value$plusargs("sweep_steps=%d", steps));
      loaded_at = frame_time;
      for (int step = 0; step < steps; step++) begin
        offset = (-10.0 + 0.1 * step) * (ring_period / RING_PERIOD);
        target = (frame_setup == setup_a) ? setup_b : setup_a;
        other  = (target == setup_a) ? setup_b : setup_a;

        frame_start = internal_frame_time(next_frame_time());
        target_frame = frame_number + 1;
        while (frame_start + offset < $realtime + 5 * ring_period || frame_start < loaded_at + 6 * ring_period) begin
          frame_start += pix_period * h_total(setup_registers[frame_setup]) * v_total(setup_registers[frame_setup]);
          target_frame++;
        end

        commit_at(target, frame_start + offset - ring_period, accepted);
        if (!accepted) begin
          fail($sformatf("sweep commit at %0.1f ns refused", offset));
          break;
        end
        program_setup(other);
        while (pending_setup >= 0 || deciding) @(frame_started);
        loaded_at = frame_time;
        if (frame_setup != target) fail("sweep commit not shown after its frame start");
        if (frame_number != target_frame && frame_number != target_frame + 1) begin
          fail($sformatf("sweep commit at %0.1f ns took effect %0d frames after the frame start it met",
                         offset, frame_number - target_frame));
        end
        at_frame.push_back(frame_number == target_frame);

        // The frame start loads the commit when it is at least the third
        // clk_pix edge after the accepting edge (section 6.2). A commit
        // accepted within 1 ps of an edge may go either way.
        boundary = frame_start - (COMMIT_LEAD_PIX - 1) * pix_period;
        if (frame_start + offset < boundary - 0.001 && frame_number != target_frame) begin
          fail($sformatf("commit accepted at %0.3f ns from the frame start missed it, section 6.2 gives that frame",
                         offset));
        end
        if (frame_start + offset > boundary + 0.001 && frame_number == target_frame) begin
          fail($sformatf("commit accepted at %0.3f ns from the frame start took effect there, section 6.2 gives the next",
                         offset));
        end
        if (frame_number == target_frame) begin
          hit(BIN_FINDING3_COMMIT_AT_FRAME);
        end else begin
          hit(BIN_FINDING3_COMMIT_NEXT_FRAME);
        end
        if (failure_count > 0) break;
      end

      row = "";
      foreach (at_frame[index]) row = {row, at_frame[index] ? "F" : "n"};
      $display("SWEEP commit accepted from -10.0 ns in 0.1 ns steps, F = same frame, n = next frame:");
      for (int position = 0; position < row.len(); position += 50) begin
        $display("SWEEP %5.1f ns  %s", -10.0 + 0.1 * position,
                 row.substr(position, (position + 49 < row.len()) ? position + 49 : row.len() - 1));
      end
      for (int index = 1; index < at_frame.size(); index++) begin
        if (at_frame[index] && !at_frame[index - 1]) begin
          fail($sformatf("commit %0.1f ns after the frame start took effect in that frame, an earlier one did not",
                         -10.0 + 0.1 * index));
        end
      end
      wait_frames(2);
      expect_status(3'b000, 3'b111, "after the sweep");
    endtask

    // ========================================================================
    // Underflow and recovery
    // ========================================================================

    // Holds ARREADY low from just before a frame start for a number of core
    // cycles, so that the frame's first line arrives late.
    static task automatic late_frame(realtime frame_start, int hold_cycles);
      wait_until(frame_start - 2 * core_period);
      fabric_hold_arready = 1;
      wait_until(frame_start + hold_cycles * core_period);
      fabric_hold_arready = 0;
    endtask

    // One late frame, and whether a line of it broke
    static task automatic underflow_trial(int hold_cycles, output bit broken);
      int          frame;
      realtime     frame_start;
      logic [15:0] data;

      @(frame_started);
      ring_delay  = $urandom_range(999) * ring_period / 1000.0;
      frame       = frame_number + 1;
      frame_start = internal_frame_time(next_frame_time());
      late_frame(frame_start, hold_cycles);
      while (frame_number <= frame) @(frame_started);
      wait_pix(3);
      broken = broken_lines(frame) > 0;
      read_register(ADDR_STATUS, data);
      if (data[STATUS_UNDERFLOW] !== broken) begin
        fail($sformatf("ARREADY held %0d cycles: %0d lines broken, STATUS.UNDERFLOW %0b", hold_cycles,
                       broken_lines(frame), data[STATUS_UNDERFLOW]));
      end
      if (broken) begin
        if (first_broken_group[frame] == 0) hit(BIN_FINDING5_UNDERFLOW_LINE_START);
        clear_status(3'b001);
        expect_status(3'b000, 3'b001, "after clearing UNDERFLOW");
        hit(BIN_SPEC_UNDERFLOW_CLEARED);
      end
    endtask

    static task automatic test_underflow();
      int      wide;
      int      short_raster;
      int      first;
      int      frame;
      int      threshold;
      int      late;
      int      phases;
      bit      broken;
      realtime line_start;
      registers_t registers;

      require_bin(BIN_FINDING5_UNDERFLOW_MID_LINE);
      require_bin(BIN_FINDING5_UNDERFLOW_LINE_START);
      require_bin(BIN_FINDING5_NEXT_LINE_RECOVERED);
      require_bin(BIN_FINDING6_UNDERFLOW_1_CYCLE);
      require_bin(BIN_FINDING6_UNDERFLOW_2_CYCLES);
      require_bin(BIN_FINDING6_UNDERFLOW_3_CYCLES);
      require_bin(BIN_SPEC_UNDERFLOW_CLEARED);

      // R withheld in the middle of a line longer than the burst buffer
      wide = wide_setup("wide");
      registers = setup_registers[wide];
      fabric_latency = 16;
      bring_up(wide);
      first = frame_number;
      expect_frame(first, "wide");
      frame = first + 1;
      while (frame_number < frame) @(frame_started);
      strict = 0;
      line_start = frame_time + pix_period * ((v_total(registers) - v_active(registers)) *
                   h_total(registers) + h_total(registers) - h_active(registers));
      wait_until(line_start);
      fabric_hold_r = 8'hFF;
      wait_core(500);
      fabric_hold_r = 8'h00;
      while (frame_number <= frame) @(frame_started);
      strict = 1;
      wait_pix(3);
      if (broken_lines(frame) != 1 || first_broken_line[frame] != 0 ||
          first_broken_group[frame] == 0) begin
        fail($sformatf("R held 500 cycles from line 0: %0d lines broken, the first at line %0d group %0d",
                       broken_lines(frame),
                       first_broken_line.exists(frame) ? first_broken_line[frame] : -1,
                       first_broken_group.exists(frame) ? first_broken_group[frame] : -1));
      end else begin
        hit(BIN_FINDING5_UNDERFLOW_MID_LINE);
        note($sformatf("line 0 broke at group %0d of %0d", first_broken_group[frame],
                       registers[ADDR_H_ACTIVE]));
        if (frame_groups[frame] == h_active(registers) * v_active(registers)) begin
          hit(BIN_FINDING5_NEXT_LINE_RECOVERED);
        end
      end
      expect_frame(frame + 1, "frame after the underflow");
      expect_status(3'b001, 3'b001, "after the mid-line underflow");
      clear_status(3'b001);
      expect_status(3'b000, 3'b001, "after clearing UNDERFLOW");

      // Short underflows at line start, near the lateness that first breaks a line
      short_raster = small_setup("short_raster", 1, 0);
      program_setup(short_raster);
      commit_expect(short_raster, 0, "short_raster");
      pulse_pix_reset(pix_reset_min);
      wait_frames(2);
      strict = 0;

      threshold = -1;
      for (int hold = 40; hold <= 400 && threshold < 0; hold += 24) begin
        underflow_trial(hold, broken);
        if (broken) threshold = hold - 24;
      end
      if (threshold < 0) begin
        fail("ARREADY held 400 cycles from the frame start broke no line");
      end else begin
        for (int hold = threshold; hold <= threshold + 24; hold += 2) begin
          underflow_trial(hold, broken);
          if (broken) begin
            threshold = hold;
            break;
          end
        end
        note($sformatf("ARREADY held %0d cycles from the frame start first breaks line 0", threshold));
        phases = 200;
        void'($value$plusargs("phases=%d", phases));
        for (int trial = 0; trial < phases; trial++) begin
          late = $urandom_range(5);
          underflow_trial(threshold + late, broken);
          if (broken) begin
            case (late / 2)
              0:       hit(BIN_FINDING6_UNDERFLOW_1_CYCLE);
              1:       hit(BIN_FINDING6_UNDERFLOW_2_CYCLES);
              default: hit(BIN_FINDING6_UNDERFLOW_3_CYCLES);
            endcase
          end
        end
      end
      strict = 1;
      wait_frames(1);
      expect_frame(frame_number, "after the short underflows");
    endtask

    // ========================================================================
    // AXI interleaving
    // ========================================================================

    static task automatic test_interleave();
      int setup;
      int ranked [$];
      int ranked_port [2] = '{4, 1};
      int credit_order;
      int log_start;
      int leading;
      int frames_seen;
      int first;
      int frame;

      require_bin(BIN_FINDING2_EVERY_ID_PAIR_INTERLEAVED);
      require_bin(BIN_FINDING2_BURSTS_UNBROKEN);
      require_bin(BIN_SPEC_READ_ERROR_RRESP);
      require_bin(BIN_SPEC_READ_ERROR_RID);
      require_bin(BIN_SPEC_CREDIT_RANKING);
      require_bin(BIN_SPEC_CREDIT_ORDER);

      setup  = traffic_setup("traffic", 0);
      ranked.push_back(ranked_setup("credit_port4", 4, 0));
      ranked.push_back(ranked_setup("credit_port1", 1, 127));
      credit_order = credit_order_setup("credit_order");
      fabric_latency        = 16;
      fabric_latency_spread = 16;
      fabric_interleave      = INTERLEAVE_RANDOM;
      fabric_rvalid_percent  = 90;
      fabric_arready_percent = 70;
      bring_up(setup);
      first = frame_number;
      expect_frame(first, "random interleave");
      expect_frame(first + 1, "random interleave");

      fabric_interleave = INTERLEAVE_ROTATE;
      expect_frame(first + 2, "beat-by-beat interleave");
      expect_frame(first + 3, "beat-by-beat interleave");
      $display("INTERLEAVE %0d of 30 ordered ID pairs interleaved", interleaved_pairs());
      if (interleaved_pairs() == 30) hit(BIN_FINDING2_EVERY_ID_PAIR_INTERLEAVED);

      fabric_interleave      = INTERLEAVE_NONE;
      fabric_rvalid_percent  = 100;
      fabric_arready_percent = 100;
      fabric_latency_spread  = 0;
      wait_frames(1);
      expect_frame(first + 5, "unbroken bursts");
      expect_frame(first + 6, "unbroken bursts");
      hit(BIN_FINDING2_BURSTS_UNBROKEN);
      expect_status(3'b000, 3'b011, "interleaving");

      // Error responses used as returned, unknown IDs dropped
      fabric_error_bursts = 1;
      wait_frames(1);
      expect_frame(first + 8, "burst with SLVERR");
      expect_status(3'b010, 3'b011, "after a SLVERR burst");
      hit(BIN_SPEC_READ_ERROR_RRESP);
      clear_status(3'b010);
      expect_status(3'b000, 3'b010, "after clearing READ_ERROR");
      fabric_stray_beats = 2;
      expect_frame(first + 10, "beats with RID 6 and 7");
      expect_status(3'b010, 3'b011, "after beats with RID 6 or 7");
      hit(BIN_SPEC_READ_ERROR_RID);
      clear_status(3'b010);
      expect_status(3'b000, 3'b011, "after clearing READ_ERROR");

      // One port alone earns credit, so it wins every grant it asks for while
      // urgency does not decide: port 4 with no port urgent, then port 1 with
      // every port urgent. Its whole frame of bursts comes first.
      foreach (ranked[index]) begin
        program_setup(ranked[index]);
        commit_expect(ranked[index], 0, setup_name[ranked[index]]);
        while (frame_setup != ranked[index] && failure_count == 0) @(frame_started);
        frame = frame_number;
        expect_frame(frame + 1, setup_name[ranked[index]]);
        log_start = ar_log.size();
        expect_frame(frame + 2, setup_name[ranked[index]]);
        expect_frame(frame + 3, setup_name[ranked[index]]);
        leading = bursts_per_frame(setup_registers[ranked[index]], ranked_port[index]);
        if (leading > 4) leading = 4;
        frames_seen = 0;
        for (int entry = log_start; entry < ar_log.size(); entry++) begin
          if (ar_log[entry] != -1) continue;
          frames_seen++;
          for (int next = 1; next <= leading && entry + next < ar_log.size(); next++) begin
            if (ar_log[entry + next] != ranked_port[index]) begin
              fail($sformatf("request %0d of a frame from ARID %0d, port %0d has the only credit (section 3.4)",
                             next, ar_log[entry + next], ranked_port[index]));
            end
          end
        end
        if (frames_seen < 2) fail("fewer than two frame starts seen at the AR port");
      end
      hit(BIN_SPEC_CREDIT_RANKING);

      // Credit against rate and round robin. Over a frame overlay 0 earns
      // about 700, below the cap of 4096, and overlay 1 reaches the cap. At
      // the frame start overlay 1 wins, drops to 0 and earns 255 a cycle, so
      // overlay 0 must win next. Ranking by rate would grant overlay 1
      // twice, and round robin after port 5 would grant port 0.
      program_setup(credit_order);
      commit_expect(credit_order, 0, "credit_order");
      while (frame_setup != credit_order && failure_count == 0) @(frame_started);
      frame = frame_number;

      // The requests of a frame reach the pins after its first pixels
      wait_core(100);
      log_start = ar_log.size();
      expect_frame(frame + 1, "credit_order");
      expect_frame(frame + 2, "credit_order");
      frames_seen = 0;
      for (int entry = log_start; entry + 2 < ar_log.size(); entry++) begin
        if (ar_log[entry] != -1) continue;
        frames_seen++;
        if (ar_log[entry + 1] != 5 || ar_log[entry + 2] != 4) begin
          fail($sformatf("first requests of a frame from ARID %0d and %0d, credit gives 5 and then 4 (section 3.4)",
                         ar_log[entry + 1], ar_log[entry + 2]));
        end
      end
      if (frames_seen < 2) fail("fewer than two frame starts seen at the AR port");
      hit(BIN_SPEC_CREDIT_ORDER);

      $display("INTERLEAVE RREADY low %0d cycles, %0d of them with RVALID high; at most %0d bursts outstanding",
               fabric_rready_low, fabric_rready_stalls, fabric_max_outstanding);
    endtask

    // ========================================================================
    // Read path restart cases of the pipeline models
    // ========================================================================

    static task automatic test_restart();
      int setup;
      int moved;
      int tall;
      int first;
      int frame;
      int waited;
      int busy;
      int frame_cycles;
      int plane_sets [$];

      require_bin(BIN_MODEL_PIXEL_RESET_WITH_BEATS_OUTSTANDING);
      require_bin(BIN_MODEL_FRAME_START_WITH_BURSTS_OUTSTANDING);
      require_bin(BIN_MODEL_SKID_FULL);
      require_bin(BIN_MODEL_FLUSH_WITH_BEATS_STORED);
      require_bin(BIN_SPEC_PLANES_SWITCHED);
      require_bin(BIN_SPEC_PLANE_OFF_IN_FLIGHT);

      // The moved set reads other addresses, so a beat of an abandoned frame
      // shows as wrong data in the next one.
      setup = traffic_setup("traffic", 0);
      moved = traffic_setup("traffic_moved", 1, 'h100);
      tall  = traffic_setup("traffic_tall", 2, 0, 8);
      plane_sets.push_back(planes_setup("main_off", 4'b1110));
      plane_sets.push_back(planes_setup("all_on", 4'b1111));
      plane_sets.push_back(planes_setup("overlays_off", 4'b0011));
      plane_sets.push_back(planes_setup("main_only", 4'b0001));
      plane_sets.push_back(planes_setup("all_on_again", 4'b1111));
      fabric_latency    = 12;
      fabric_interleave = INTERLEAVE_RANDOM;
      bring_up(setup);
      first = frame_number;
      expect_frame(first, "restart start");

      // Pixel reset while port 0 has a burst partly returned and another
      // queued, with R held until after the new frame start
      program_setup(moved);
      @(frame_started);
      commit_expect(moved, 0, "moved set");
      fabric_latency        = 40;
      fabric_rvalid_percent = 40;
      waited = 0;
      while (!(fabric_partial[0] && fabric_outstanding[0] >= 2) && waited < 4000) begin
        @(core_edge);
        waited++;
      end
      if (waited >= 4000) begin
        fail("port 0 never had a burst partly returned with another outstanding");
      end else begin
        if (frame_setup == moved) fail("the moved set was shown before the pixel reset");
        fabric_hold_r = 8'hFF;
        strict = 0;
        pulse_pix_reset(pix_reset_min);
        wait_core(200);
        fabric_hold_r         = 8'h00;
        fabric_latency        = 12;
        fabric_rvalid_percent = 100;
        hit(BIN_MODEL_PIXEL_RESET_WITH_BEATS_OUTSTANDING);
        frame = frame_number;
        while (frame_number <= frame) @(frame_started);
        strict = 1;
        expect_frame(frame + 1, "second frame after the pixel reset");
      end

      // Frame starts while bursts are in flight and beats stream in, with a
      // commit back to the first set
      program_setup(setup);
      frame_cycles = int'(pix_period * h_total(setup_registers[setup]) * v_total(setup_registers[setup]) /
                          core_period);
      @(frame_started);
      commit_expect(setup, 0, "first set again");
      strict = 0;
      fabric_latency        = frame_cycles - 60;
      fabric_latency_spread = 80;
      busy = 0;
      repeat (3) begin
        @(frame_started);
        for (int port = 0; port < PORTS; port++) busy += fabric_outstanding[port];
        fabric_hold_r = 8'hFF;
        wait_core(40);
        fabric_hold_r = 8'h00;
      end
      fabric_latency        = 12;
      fabric_latency_spread = 0;
      if (busy > 0) hit(BIN_MODEL_FRAME_START_WITH_BURSTS_OUTSTANDING);
      frame = frame_number;
      while (frame_number <= frame + 1) @(frame_started);
      strict = 1;
      expect_frame(frame + 2, "after frames cut short");

      // Unbroken bursts at full rate fill the skid behind buffer reads
      fabric_interleave = INTERLEAVE_NONE;
      fabric_latency    = 2;
      frame = frame_number;
      expect_frame(frame + 1, "full-rate bursts");
      expect_frame(frame + 2, "full-rate bursts");
      if (fabric_rready_stalls > 0) hit(BIN_MODEL_SKID_FULL);

      // Source lines below the picture fill the buffers, and the flush
      // empties them at every frame start
      fabric_interleave = INTERLEAVE_RANDOM;
      fabric_latency    = 12;
      program_setup(tall);
      commit_expect(tall, 0, "tall source");
      while (frame_setup != tall && failure_count == 0) @(frame_started);
      frame = frame_number;
      expect_frame(frame, "unused source lines");
      expect_frame(frame + 1, "unused source lines");
      expect_frame(frame + 2, "unused source lines");
      hit(BIN_MODEL_FLUSH_WITH_BEATS_STORED);

      // Planes switched off and on again between frames
      foreach (plane_sets[index]) begin
        program_setup(plane_sets[index]);
        commit_expect(plane_sets[index], 0, setup_name[plane_sets[index]]);
        while (frame_setup != plane_sets[index] && failure_count == 0) @(frame_started);
        frame = frame_number;
        expect_frame(frame, setup_name[plane_sets[index]]);
        expect_frame(frame + 1, setup_name[plane_sets[index]]);
      end
      hit(BIN_SPEC_PLANES_SWITCHED);

      // Main video switched off at a frame start that finds its bursts in
      // flight, and on again at the next. Ports 0 and 1 flush while inactive.
      program_setup(plane_sets[0]);
      @(frame_started);
      strict = 0;
      fabric_latency        = frame_cycles - 60;
      fabric_latency_spread = 80;
      @(frame_started);
      commit_expect(plane_sets[0], 0, "main video off with bursts in flight");
      wait_until(internal_frame_time(next_frame_time()));
      if (fabric_outstanding[0] + fabric_outstanding[1] > 0) hit(BIN_SPEC_PLANE_OFF_IN_FLIGHT);
      while (frame_setup != plane_sets[0] && failure_count == 0) @(frame_started);
      fabric_latency        = 12;
      fabric_latency_spread = 0;
      program_setup(plane_sets[4]);
      commit_expect(plane_sets[4], 0, "main video on again");
      while (frame_setup != plane_sets[4] && failure_count == 0) @(frame_started);
      strict = 1;
      frame = frame_number;
      expect_frame(frame, "main video on after a flush while off");
      expect_frame(frame + 1, "main video on after a flush while off");

      expect_status(3'b000, 3'b010, "restart");
      $display("RESTART RREADY low %0d cycles, %0d with RVALID high", fabric_rready_low, fabric_rready_stalls);
    endtask

    // ========================================================================
    // Resets of one domain
    // ========================================================================

    // Queues ring reads of ID so that the first header is sampled by the
    // first clk_ring edge after this task returns.
    static task automatic queue_reads_at_next_edge(int count, ref int tags [$]);
      tags.delete();
      @(ring_fall);
      for (int index = 0; index < count; index++) begin
        tags.push_back(queue_packet(header_word(0, 0, ADDR_ID), 16'h0000));
      end
      @(ring_edge);
      #(0.1 * ring_period);
    endtask

    static task automatic expect_id_served(int tag, string what);
      logic [15:0] data;
      bit          dropped;
      ring_wait(tag, data, dropped);
      if (dropped || data !== BLOCK_ID) begin
        fail($sformatf("%s: ID read in the first ring cycle %s", what, dropped ? "was dropped" :
                       $sformatf("returned %h", data)));
      end
    endtask

    // Waits for a frame start and then for its first active line plus lines
    static task automatic wait_active_line(int line, output int frame);
      registers_t registers;
      @(frame_started);
      frame     = frame_number;
      registers = setup_registers[frame_setup];
      wait_until(frame_time + pix_period * h_total(registers) *
                 (v_total(registers) - v_active(registers) + line));
    endtask

    static task automatic core_reset_phase(int setup, string parity);
      int          frame;
      int          tags [$];
      realtime     fall;
      registers_t  registers;

      registers = setup_registers[setup];
      write_register(ADDR_BORDER_Y, 16'h3FF);
      wait_active_line(1, frame);
      strict = 0;
      fall = $realtime;
      border_from         = fall + 12 * pix_period;
      border_before_frame = frame + 1;
      core_reset_n = 0;
      wait_until(fall + 30);
      fabric_stray_beats = 1;
      queue_reads_at_next_edge(1, tags);
      core_reset_n = 1;
      hit(BIN_REQ_RESET_CORE_ALONE);

      expect_id_served(tags[0], "core reset");
      while (frame_number <= frame) @(frame_started);
      strict = 1;
      border_from = -1;
      if (frame_border_lines[frame] == 0) begin
        fail("no line was border colour after the core reset");
      end
      expect_frame(frame + 1, {"frame after the core reset, ", parity});
      expect_frame(frame + 2, {"second frame after the core reset, ", parity});
      expect_status(3'b011, 3'b011, {"after the core reset, ", parity});
      hit(BIN_REQ_ACCESS_AFTER_CORE_RESET);
      clear_status(3'b011);
      expect_status(3'b000, 3'b011, "after clearing");
      write_register(ADDR_BORDER_Y, registers[ADDR_BORDER_Y]);
    endtask

    static task automatic test_reset_core();
      int setup;
      int variant;
      int first;
      int frame;

      require_bin(BIN_REQ_RESET_CORE_ALONE);
      require_bin(BIN_REQ_ACCESS_AFTER_CORE_RESET);
      require_bin(BIN_FINDING4_CORE_RESET_AFTER_ODD);
      require_bin(BIN_FINDING4_CORE_RESET_AFTER_EVEN);
      require_bin(BIN_FINDING15_COMMIT_DURING_CORE_RESET);

      setup   = traffic_setup("traffic", 0);
      variant = traffic_setup("traffic_b", 1);
      fabric_latency    = 12;
      fabric_interleave = INTERLEAVE_RANDOM;
      bring_up(setup);
      first = frame_number;
      expect_frame(first, "before the core reset");

      // Odd: one commit and one READ_ERROR clear so far
      fabric_stray_beats = 1;
      wait_frames(1);
      clear_status(3'b010);
      core_reset_phase(setup, "odd");
      if (ring_commits % 2 == 1) hit(BIN_FINDING4_CORE_RESET_AFTER_ODD);

      // Even: a second commit and a second clear
      commit_expect(setup, 0, "second commit");
      wait_frames(2);
      core_reset_phase(setup, "even");
      if (ring_commits % 2 == 0) hit(BIN_FINDING4_CORE_RESET_AFTER_EVEN);

      // A commit that the pixel domain loads while the core is in reset
      program_setup(variant);
      @(frame_started);
      frame = frame_number;
      commit_expect(variant, 0, "commit across the core reset");
      wait_until(internal_frame_time(next_frame_time()) - 10);
      strict = 0;
      border_from         = $realtime + 12 * pix_period;
      border_before_frame = frame + 2;
      pulse_core_reset(40);
      while (frame_number <= frame + 1) @(frame_started);
      strict      = 1;
      border_from = -1;
      if (frame_setup != variant) fail("the commit across the core reset was not loaded by the pixel domain");
      expect_frame(frame + 2, "first frame after a core reset across a commit");
      expect_frame(frame + 3, "second frame after a core reset across a commit");
      hit(BIN_FINDING15_COMMIT_DURING_CORE_RESET);
    endtask

    static task automatic pix_reset_phase(int setup, string parity);
      int          frame;
      int          tags [$];
      realtime     fall;
      logic [15:0] data;

      write_register(ADDR_BORDER_Y, 16'h3FF);
      wait_active_line(1, frame);
      strict = 0;
      fall = $realtime;
      pix_reset_n = 0;
      wait_ring(5);
      read_register(ADDR_COMMIT, data);
      if (data !== 16'h0001) fail($sformatf("COMMIT reads %h during a pixel reset, PENDING expected", data));
      commit_expect(setup, 1, "commit during a pixel reset");
      wait_until(fall + pix_reset_min);
      queue_reads_at_next_edge(1, tags);
      pix_reset_n = 1;
      hit(BIN_REQ_RESET_PIX_ALONE);

      expect_id_served(tags[0], "pixel reset");
      wait_frames(1);
      frame = frame_number;
      if (frame_setup != setup) fail("pixel reset loaded another set than the committed one");
      wait_frames(1);
      expect_status(3'b100, 3'b100, "after a commit during a pixel reset");
      clear_status(3'b101);
      strict = 1;
      expect_frame(frame + 1, {"second frame after the pixel reset, ", parity});
      expect_status(3'b000, 3'b111, {"after the pixel reset, ", parity});
      hit(BIN_REQ_ACCESS_AFTER_PIX_RESET);
      write_register(ADDR_BORDER_Y, setup_registers[setup][ADDR_BORDER_Y]);
    endtask

    static task automatic test_reset_pix();
      int setup;
      int first;

      require_bin(BIN_REQ_RESET_PIX_ALONE);
      require_bin(BIN_REQ_ACCESS_AFTER_PIX_RESET);
      require_bin(BIN_SPEC_COMMIT_REFUSED);
      require_bin(BIN_FINDING4_PIX_RESET_AFTER_ODD);
      require_bin(BIN_FINDING4_PIX_RESET_AFTER_EVEN);

      setup = traffic_setup("traffic", 0);
      fabric_latency    = 12;
      fabric_interleave = INTERLEAVE_RANDOM;
      bring_up(setup);
      first = frame_number;
      expect_frame(first, "before the pixel reset");

      // Odd: one commit and one UNDERFLOW clear so far
      clear_status(3'b001);
      pix_reset_phase(setup, "odd");
      if (ring_commits % 2 == 1) hit(BIN_FINDING4_PIX_RESET_AFTER_ODD);

      commit_expect(setup, 0, "second commit");
      wait_frames(2);
      pix_reset_phase(setup, "even");
      if (ring_commits % 2 == 0) hit(BIN_FINDING4_PIX_RESET_AFTER_EVEN);
    endtask

    // Underflow of the next frame's first lines, for status events
    static task automatic force_underflow();
      realtime frame_start;
      int      frame;
      strict = 0;
      @(frame_started);
      frame       = frame_number + 1;
      frame_start = internal_frame_time(next_frame_time());
      late_frame(frame_start, 500);
      while (frame_number <= frame) @(frame_started);
      if (broken_lines(frame) == 0) fail("ARREADY held 500 cycles broke no line");
      strict = 1;
    endtask

    static task automatic stray_beat();
      fabric_stray_beats = 1;
      while (fabric_stray_beats > 0) @(core_edge);
      wait_ring(8);
    endtask

    static task automatic ring_reset_phase(int showing, int next, logic [2:0] status, string parity);
      int          frame;
      int          tags [$];
      int          addresses [$];
      logic [15:0] expected [$];
      logic [15:0] data;
      bit          dropped;
      bit          accepted;
      realtime     fall;

      write_register(ADDR_BORDER_Y, 16'h3FF);
      wait_frames(1);
      wait_active_line(1, frame);
      fall = $realtime;
      ring_reset_n = 0;
      register_file = default_registers();
      committed_setup = defaults_setup;
      ring_commits = 0;
      hit(BIN_REQ_RESET_RING_ALONE);

      // Words in the first two cycles after the reset are dropped, the third is served
      wait_until(fall + ring_reset_min);
      queue_reads_at_next_edge(2, tags);
      ring_reset_n = 1;
      ring_wait(tags[0], data, dropped);
      if (!dropped) fail("ring packet in the first two cycles after the reset was not dropped");
      ring_wait(tags[1], data, dropped);
      if (dropped || data !== BLOCK_ID) fail($sformatf("ring read in the third cycle after the reset gave %h", data));
      hit(BIN_REQ_ACCESS_AFTER_RING_RESET);

      // Register file back to its defaults, status still held by its sources
      for (int address = 0; address < 128; address++) begin
        if (register_info(address).kind == KIND_NONE || (address >= ADDR_PIX_LO && address <= ADDR_FRAME_COUNT)) continue;
        addresses.push_back(address);
        expected.push_back(address == ADDR_STATUS ? {13'd0, status} : reset_read_value(address));
      end
      read_many(addresses, expected, {"after a ring reset, ", parity});

      expect_frame(frame + 1, {"picture across the ring reset, ", parity});
      expect_frame(frame + 2, {"picture after the ring reset, ", parity});
      expect_status(status, 3'b111, {"status after the ring reset, ", parity});
      clear_status(3'b011);
      expect_status(3'b000, 3'b111, "after clearing");

      // A commit still works
      program_setup(next);
      commit(next, accepted);
      if (!accepted) fail("first commit after the ring reset refused");
      while (frame_setup != next && failure_count == 0) @(frame_started);
      expect_frame(frame_number, {"commit after the ring reset, ", parity});
    endtask

    static task automatic test_reset_ring();
      int setup;
      int variant;
      int first;

      require_bin(BIN_REQ_RESET_RING_ALONE);
      require_bin(BIN_REQ_ACCESS_AFTER_RING_RESET);
      require_bin(BIN_FINDING4_RING_RESET_AFTER_ODD);
      require_bin(BIN_FINDING4_RING_RESET_AFTER_EVEN);

      setup   = traffic_setup("traffic", 0);
      variant = traffic_setup("traffic_b", 1);
      fabric_latency    = 12;
      fabric_interleave = INTERLEAVE_RANDOM;
      bring_up(setup);
      first = frame_number;
      expect_frame(first, "before the ring reset");

      // Odd: one commit and one clear of each status bit, then each set again
      force_underflow();
      stray_beat();
      expect_status(3'b011, 3'b011, "status events");
      clear_status(3'b011);
      force_underflow();
      stray_beat();
      if (ring_commits % 2 == 1) hit(BIN_FINDING4_RING_RESET_AFTER_ODD);
      ring_reset_phase(setup, variant, 3'b011, "odd");

      // Even: two commits and two clears of each bit since the reset, bits clear
      commit_expect(variant, 0, "second commit after the ring reset");
      while (pending_setup >= 0 || deciding) @(frame_started);
      force_underflow();
      stray_beat();
      clear_status(3'b011);
      if (ring_commits % 2 == 0) hit(BIN_FINDING4_RING_RESET_AFTER_EVEN);
      ring_reset_phase(variant, setup, 3'b000, "even");
    endtask

    // ========================================================================
    // Resets at their minimum length
    // ========================================================================

    // After a run of resets: program, commit and load a setup, check a frame
    static task automatic restore(int setup, string what);
      program_setup(setup);
      commit_expect(setup, 0, what);
      @(pix_edge);
      pulse_pix_reset(pix_reset_min);
      wait_frames(1);
      expect_frame(frame_number + 1, what);
    endtask

    static task automatic test_reset_min();
      int          short_raster;
      int          small_b;
      int          target;
      int          frame;
      int          offsets;
      int          tag;
      int          ring_offset;
      int          showing;
      int          expected;
      int          lead_edges;
      bit          short_lead;
      realtime     frame_start;
      realtime     accept_time;
      realtime     edge_time;
      realtime     lengths [3];
      realtime     starts [3];

      require_bin(BIN_REQ_RESET_RANDOM_START);
      require_bin(BIN_REQ_RESET_PIX_MIN_FRAME_TOGGLE);
      require_bin(BIN_REQ_RESET_CORE_MIN_FRAME_TOGGLE);
      require_bin(BIN_REQ_RESET_RING_MIN_COMMIT_TRANSFER);
      require_bin(BIN_REQ_RESET_PIX_MIN_COMMIT_TRANSFER);
      require_bin(BIN_REQ_RESET_TOGETHER_MIN);

      short_raster   = small_setup("short_raster", 1, 0);
      small_b = small_setup("small_b", 0, 1);
      fabric_latency    = 10;
      fabric_interleave = INTERLEAVE_RANDOM;
      offsets = 6;
      void'($value$plusargs("offsets=%d", offsets));

      // Random start: every reset at its minimum from time 0
      bring_up(short_raster, core_reset_min, pix_reset_min, ring_reset_min);
      expect_frame(frame_number, "random start");
      hit(BIN_REQ_RESET_RANDOM_START);

      // Pixel reset in each clk_pix cycle after a frame start, frame toggle in flight
      for (int offset = 0; offset < offsets + 2; offset++) begin
        @(frame_started);
        frame_start = internal_frame_time(next_frame_time());
        wait_until(frame_start + offset * pix_period + 0.3 * pix_period);
        strict = 0;
        pulse_pix_reset(pix_reset_min);
        wait_frames(1);
        frame = frame_number;
        wait_frames(1);
        strict = 1;
        expect_frame(frame + 1, $sformatf("pixel reset %0d cycles after a frame start", offset));
        hit(BIN_REQ_RESET_PIX_MIN_FRAME_TOGGLE);
      end

      // Core reset in each clk_core cycle after a frame start
      for (int offset = 0; offset < 2 * offsets; offset++) begin
        @(frame_started);
        frame_start = internal_frame_time(next_frame_time());
        frame = frame_number + 1;
        wait_until(frame_start + offset * core_period + 0.2 * core_period);
        strict = 0;
        pulse_core_reset(core_reset_min);
        while (frame_number <= frame) @(frame_started);
        strict = 1;
        expect_frame(frame + 1, $sformatf("core reset %0d cycles after a frame start", offset));
        hit(BIN_REQ_RESET_CORE_MIN_FRAME_TOGGLE);
      end

      // Ring reset in each clk_ring cycle after a commit that meets a frame
      // start. The edge that accepts the commit falls half a clk_pix cycle
      // inside the minimum lead of section 6.2, so the frame start must load
      // it, or half a cycle short of it, so that the ring reset must cancel
      // it. A design that needs a longer lead fails the first case.
      target = small_b;
      for (int trial = 0; trial < 2 * offsets; trial++) begin
        ring_offset = trial / 2;
        short_lead  = trial % 2;
        showing     = frame_setup;
        program_setup(target);
        @(frame_started);
        frame       = frame_number + 1;
        frame_start = internal_frame_time(next_frame_time());
        lead_edges  = short_lead ? COMMIT_LEAD_PIX - 1 : COMMIT_LEAD_PIX;
        accept_time = frame_start - (lead_edges - 0.5) * pix_period;
        commit_at_edge(target, accept_time - ring_period, tag, edge_time);
        wait_until(edge_time + (ring_offset + 0.5) * ring_period);
        pulse_ring_reset(ring_reset_min);
        wait_ring(4);
        expected = short_lead ? showing : target;
        for (int shown = frame; shown <= frame + 1; shown++) begin
          expect_frame(shown, $sformatf("ring reset %0d cycles after a commit %s", ring_offset,
                                        short_lead ? "short of the lead" : "at the lead"));
          if (frame_record_setup.exists(shown) && frame_record_setup[shown] != expected) begin
            fail($sformatf("ring reset %0d cycles after a commit %0d clk_pix edges ahead of frame %0d: %s shown, %s",
                           ring_offset, lead_edges, shown, setup_name[frame_record_setup[shown]],
                           $sformatf("section 6.2 gives %s", setup_name[expected])));
          end
        end
        hit(BIN_REQ_RESET_RING_MIN_COMMIT_TRANSFER);
        target = (frame_setup == short_raster) ? small_b : short_raster;
      end

      // Pixel reset in each clk_pix cycle after a commit, the receiver in reset
      for (int offset = 0; offset < offsets; offset++) begin
        target = (frame_setup == short_raster) ? small_b : short_raster;
        program_setup(target);
        wait_active_line(0, frame);
        commit_at_edge(target, $realtime + 4 * ring_period, tag, edge_time);
        wait_until(edge_time + (offset + 0.5) * pix_period);
        strict = 0;
        pulse_pix_reset(pix_reset_min);
        wait_frames(1);
        if (frame_setup != target) fail("pixel reset after a commit loaded another set");
        frame = frame_number;
        wait_frames(1);
        strict = 1;
        expect_frame(frame + 1, $sformatf("pixel reset %0d cycles after a commit", offset));
        hit(BIN_REQ_RESET_PIX_MIN_COMMIT_TRANSFER);
      end

      // All three together: at once, then overlapping at random
      for (int round = 0; round < 2; round++) begin
        lengths[0] = core_reset_min;
        lengths[1] = pix_reset_min;
        lengths[2] = ring_reset_min;
        foreach (starts[index]) starts[index] = (round == 0) ? 0 : $urandom_range(15000) / 1000.0;
        strict = 0;
        fork
          begin
            #(starts[0]);
            pulse_core_reset(lengths[0]);
          end
          begin
            #(starts[1]);
            pulse_pix_reset(lengths[1]);
          end
          begin
            #(starts[2]);
            pulse_ring_reset(lengths[2]);
          end
        join
        wait_ring(4);
        strict = 1;
        restore((round == 0) ? short_raster : small_b, $sformatf("after all resets, round %0d", round));
        hit(BIN_REQ_RESET_TOGETHER_MIN);
      end
    endtask

    // ------------------------------------------------------------------------
    // Dispatch
    // ------------------------------------------------------------------------

    static task automatic run();
      register_file   = default_registers();
      defaults_setup  = add_setup("defaults", default_registers());
      committed_setup = defaults_setup;
      allowed_setups.push_back(defaults_setup);

      case (test_name)
        "workload":       test_workload();
        "reset_core":     test_reset_core();
        "reset_pix":      test_reset_pix();
        "reset_ring":     test_reset_ring();
        "reset_min":      test_reset_min();
        "commit_sweep":   test_commit_sweep();
        "underflow":      test_underflow();
        "axi_interleave": test_interleave();
        "murphi":         test_restart();
        "windows":        test_cases("windows,alpha_low,alpha_high,border,width_clamp");
        "scaling":        test_cases({"zoom_edges_0400,zoom_edges_0555,zoom_edges_0800,zoom_edges_0fff,",
                                      "zoom_edges_1000,zoom_edges_over,pip_steps_down,pip_steps_over,",
                                      "pip_steps_mixed,clamp"});
        "registers":      test_registers();
        default:          fail({"unknown test ", test_name});
      endcase
    endtask

  endclass

endpackage
