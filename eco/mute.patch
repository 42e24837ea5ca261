Display mute, engineering change order 1 (release 1.1): CTRL.MUTE in the
ring node, its committed copy and its load in the timing generator, the
mute test of the testbench and the reference model. Applied by make to a
copy of the release 1.0 sources under build/eco/src.

--- a/rtl/orizaba_vmf.sv
+++ b/rtl/orizaba_vmf.sv
@@ -71,6 +71,7 @@
   // --------------------------------------------------------------------------
 
   config_t     committed;
+  logic        committed_mute;
   logic        commit_generation;
   logic        loaded_generation;
   logic        underflow_status;
@@ -90,6 +91,7 @@
     .ring_out_data     (ring_out_data),
     .ring_out_valid    (ring_out_valid),
     .committed         (committed),
+    .committed_mute    (committed_mute),
     .commit_generation (commit_generation),
     .loaded_generation (loaded_generation),
     .pix_reset_n       (pix_rst_n),
@@ -120,6 +122,7 @@
     .rst_n             (pix_rst_n),
     .ring_reset_n      (ring_rst_n),
     .committed         (committed),
+    .committed_mute    (committed_mute),
     .commit_generation (commit_generation),
     .loaded_generation (loaded_generation),
     .pixel_shadow      (pixel_shadow),
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -17,6 +17,7 @@
 
   // Commit to clk_pix
   output config_t     committed,
+  output logic        committed_mute,
   output logic        commit_generation,
   input  logic        loaded_generation,
   input  logic        pix_reset_n,
@@ -196,6 +197,7 @@
   // --------------------------------------------------------------------------
 
   config_t register_file;
+  logic    ctrl_mute;
   logic    commit_pending;
   logic    commit_request;
   logic    commit_accepted;
@@ -218,6 +220,17 @@
     end
   end
 
+  // CTRL.MUTE is copied by a commit like the rest of CTRL. It is kept out of
+  // the configuration record, which clk_core copies, since only the pixel
+  // outputs read it.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      committed_mute <= 1'b0;
+    end else if (commit_accepted) begin
+      committed_mute <= ctrl_mute;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Register file
   // --------------------------------------------------------------------------
@@ -288,6 +301,15 @@
     end
   end
 
+  // CTRL.MUTE, written with the other CTRL bits
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ctrl_mute <= 1'b0;
+    end else if (register_write && (serve_address == REG_CTRL)) begin
+      ctrl_mute <= in_data[6];
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Status
   // --------------------------------------------------------------------------
@@ -378,7 +400,8 @@
     end
     case (serve_address)
       REG_ID             : read_value = BLOCK_ID;
-      REG_CTRL           : read_value = {10'd0,
+      REG_CTRL           : read_value = {9'd0,
+                                         ctrl_mute,
                                          register_file.vsync_polarity,
                                          register_file.hsync_polarity,
                                          register_file.overlay1_enable,
--- a/rtl/timing_generator.sv
+++ b/rtl/timing_generator.sv
@@ -12,6 +12,7 @@
   // From clk_ring, synchronized here
   input  logic        ring_reset_n,
   input  config_t     committed,
+  input  logic        committed_mute,
   input  logic        commit_generation,
   output logic        loaded_generation,
 
@@ -202,6 +203,18 @@
     end
   end
 
+  // CTRL.MUTE loads with the rest of the committed set and takes effect at
+  // the same frame start. It is not part of the shadow that clk_core copies.
+  logic shadow_mute;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      shadow_mute <= 1'b0;
+    end else if (load) begin
+      shadow_mute <= committed_mute;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       frame_toggle <= 1'b0;
@@ -284,7 +297,8 @@
   // Pixel outputs
   // --------------------------------------------------------------------------
 
-  // Cb on even columns, Cr on odd
+  // Cb on even columns, Cr on odd. With CTRL.MUTE every active cycle shows
+  // the border colour; the FIFO is read and aligned as without it.
   logic [79:0] border_group;
 
   assign border_group = {pixel_shadow.border_cr, pixel_shadow.border_y,
@@ -302,7 +316,7 @@
       pix_de <= active;
       pix_hs <= running && (h_sync_region == pixel_shadow.hsync_polarity);
       pix_vs <= running && (v_sync_region == pixel_shadow.vsync_polarity);
-      if (show) begin
+      if (show && !shadow_mute) begin
         pix_data <= fifo_entry.pixels;
       end else if (active) begin
         pix_data <= border_group;
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -78,6 +78,7 @@
   localparam int CTRL_OV1_EN  = 3;
   localparam int CTRL_HS_POL  = 4;
   localparam int CTRL_VS_POL  = 5;
+  localparam int CTRL_MUTE    = 6;
 
   localparam logic [15:0] BLOCK_ID = 16'h4F56;
 
@@ -103,7 +104,7 @@
 
     case (address)
       'h00: begin info.kind = KIND_READ_ONLY; info.reset_value = BLOCK_ID; end
-      'h01: begin info.reset_value = 16'h0030; info.mask = 16'h003F; end
+      'h01: begin info.reset_value = 16'h0030; info.mask = 16'h007F; end
       'h02: begin info.kind = KIND_COMMIT; info.mask = 16'h0001; end
       'h03: begin info.kind = KIND_STATUS; info.mask = 16'h0007; end
       'h04: begin info.reset_value = 16'd1920; info.mask = 16'h07FF; end
@@ -266,6 +267,21 @@
     BIN_SPEC_RING_LONE_HEADER,
     BIN_SPEC_COUNTER_LOW_THEN_HIGH,
 
+    // Display mute
+    BIN_SPEC_MUTE_READ_BACK,
+    BIN_SPEC_MUTE_SET_IN_TRAFFIC,
+    BIN_SPEC_MUTE_CLEARED_IN_TRAFFIC,
+    BIN_SPEC_MUTE_WITH_CTRL_CHANGES,
+    BIN_SPEC_MUTE_BORDER_CHANGED_WHILE_MUTED,
+    BIN_SPEC_MUTE_REFUSED_COMMIT,
+    BIN_SPEC_MUTE_COUNTERS,
+    BIN_SPEC_MUTE_UNDERFLOW,
+    BIN_SPEC_MUTE_RING_RESET_CANCELS,
+    BIN_SPEC_MUTE_LOADED_AT_LEAD_RING_RESET,
+    BIN_SPEC_MUTE_KEPT_THROUGH_RING_RESET,
+    BIN_SPEC_MUTE_KEPT_THROUGH_CORE_RESET,
+    BIN_SPEC_MUTE_RELOADED_BY_PIXEL_RESET,
+
     BIN_COUNT
   } bin_t;
 
@@ -682,10 +698,19 @@
            int'(registers[ADDR_V_SYNC]) + int'(registers[ADDR_V_BACK]);
   endfunction
 
+  // A muted set shows its border colour on every active cycle
+  function automatic bit muted(registers_t registers);
+    /*verilator no_inline_task*/
+    return registers[ADDR_CTRL][CTRL_MUTE];
+  endfunction
+
   function automatic logic [79:0] expected_group(int setup, int line, int group);
     registers_t registers;
     int         index;
     registers = setup_registers[setup];
+    if (muted(registers)) begin
+      return border_group(registers);
+    end
     if (setup_from_case[setup]) begin
       index = setup_offset[setup] + line * h_active(registers) + group;
       return case_groups[index];
--- a/tb/bench_tests.sv
+++ b/tb/bench_tests.sv
@@ -84,6 +84,7 @@
       registers_t registers;
       logic [7:0] alpha;
       registers = setup_registers[setup];
+      if (muted(registers)) return;
       if (registers[ADDR_CTRL][CTRL_MAIN_EN]) hit(BIN_PLANE_MAIN_VIDEO);
       if (registers[ADDR_CTRL][CTRL_PIP_EN])  hit(BIN_PLANE_PIP);
       if (registers[ADDR_CTRL][CTRL_OV0_EN])  hit(BIN_PLANE_OVERLAY0);
@@ -1950,17 +1951,406 @@
       end
     endtask
 
+    // ========================================================================
+    // Display mute
+    // ========================================================================
+
+    // Traffic sets of the mute test. The recoloured sets differ from the
+    // plain one in plane enables, sync polarities and border colour.
+    static int mute_plain;
+    static int mute_plain_muted;
+    static int mute_changed;
+    static int mute_changed_muted;
+
+    static function automatic int control_variant(string name, registers_t registers, logic [15:0] control);
+      return add_setup(name, apply_write(registers, ADDR_CTRL, control));
+    endfunction
+
+    static function automatic void mute_setups();
+      registers_t registers;
+      mute_plain         = traffic_setup("traffic", 0);
+      registers          = setup_registers[mute_plain];
+      mute_plain_muted   = control_variant("traffic_muted", registers, 16'h007F);
+      mute_changed       = control_variant("recoloured", border(registers, 'h0F5, 'h1C8, 'h2E7), 16'h001E);
+      mute_changed_muted = control_variant("recoloured_muted", border(registers, 'h2C0, 'h050, 'h3A0), 16'h0065);
+    endfunction
+
+    // Commits the programmed set at a random point of the first active lines
+    // of the next frame, while the compositor fills the FIFO, and returns at
+    // the frame start after it, which must load it.
+    static task automatic commit_in_traffic(int setup, string what, output int loaded);
+      registers_t registers;
+      int         frame;
+      int         lines;
+      bit         accepted;
+
+      registers = setup_registers[frame_setup];
+      lines = (v_active(registers) > 3) ? v_active(registers) - 3 : 0;
+      wait_active_line($urandom_range(lines), frame);
+      wait_pix($urandom_range(h_total(registers) - 1));
+      commit(setup, accepted);
+      if (!accepted) fail({what, ": commit refused"});
+      while (pending_setup >= 0 || deciding) @(frame_started);
+      loaded = frame_number;
+      if (frame_setup != setup) begin
+        fail($sformatf("%s: frame %0d shows %s", what, frame_number, setup_name[frame_setup]));
+      end
+      if (frame_number != frame + 1) begin
+        fail($sformatf("%s: committed in frame %0d, loaded at frame %0d, section 6.2 gives the next frame start",
+                       what, frame, frame_number));
+      end
+    endtask
+
+    static task automatic program_and_commit(int setup, string what, output int loaded);
+      program_setup(setup);
+      commit_in_traffic(setup, what, loaded);
+    endtask
+
+    // Set of a frame as the scoreboard saw it
+    static function automatic void expect_shown(int frame, int setup, string what);
+      if (!frame_record_setup.exists(frame)) begin
+        fail($sformatf("%s: frame %0d was not seen", what, frame));
+      end else if (frame_record_setup[frame] != setup) begin
+        fail($sformatf("%s: frame %0d shows %s, expected %s", what, frame, setup_name[frame_record_setup[frame]],
+                       setup_name[setup]));
+      end
+    endfunction
+
+    // Counters of the frame before the last frame start
+    static task automatic read_counters(output longint pixels, output longint cycles, output logic [15:0] frames);
+      logic [15:0] low;
+      logic [15:0] high;
+      read_register(ADDR_PIX_LO, low);
+      read_register(ADDR_PIX_HI, high);
+      pixels = longint'({high, low});
+      read_register(ADDR_CYCLE_LO, low);
+      read_register(ADDR_CYCLE_HI, high);
+      cycles = longint'({high, low});
+      read_register(ADDR_FRAME_COUNT, frames);
+    endtask
+
+    static task automatic check_counters(int setup, string what, output longint cycles, output logic [15:0] frames);
+      registers_t registers;
+      longint     pixels;
+      registers = setup_registers[setup];
+      @(frame_started);
+      wait_ring(12);
+      read_counters(pixels, cycles, frames);
+      if (pixels != 4 * longint'(h_active(registers)) * longint'(v_active(registers))) begin
+        fail($sformatf("%s: PIX_COUNT %0d, the frame holds %0d pixels", what, pixels,
+                       4 * longint'(h_active(registers)) * longint'(v_active(registers))));
+      end
+      if (cycles * lanes < pixels || cycles > longint'(h_total(registers) * v_total(registers)) * 2) begin
+        fail($sformatf("%s: CYCLE_COUNT %0d for a frame of %0d pixels", what, cycles, pixels));
+      end
+    endtask
+
+    // CTRL bit 6 reads back, and every write of CTRL writes it
+    static task automatic mute_read_back();
+      write_register(ADDR_CTRL, 16'h0040);
+      expect_register(ADDR_CTRL, 16'h0040, "CTRL written 0040");
+      write_register(ADDR_CTRL, 16'hFFFF);
+      expect_register(ADDR_CTRL, 16'h007F, "CTRL written FFFF");
+      write_register(ADDR_CTRL, 16'h003F);
+      expect_register(ADDR_CTRL, 16'h003F, "CTRL written 003F after MUTE");
+      if (register_file !== setup_registers[mute_plain]) fail("register model differs after the CTRL writes");
+      hit(BIN_SPEC_MUTE_READ_BACK);
+    endtask
+
+    // Mute set and cleared by commits while the compositor works, with the
+    // counters of muted frames
+    static task automatic mute_in_traffic();
+      int          frame;
+      longint      plain_cycles;
+      longint      muted_cycles;
+      longint      cycles;
+      logic [15:0] frames_before;
+      logic [15:0] frames_after;
+
+      check_counters(mute_plain, "frame without mute", plain_cycles, frames_before);
+
+      program_and_commit(mute_plain_muted, "mute set in traffic", frame);
+      check_counters(mute_plain_muted, "first muted frame", muted_cycles, frames_before);
+      check_counters(mute_plain_muted, "second muted frame", cycles, frames_after);
+      if (16'(frames_after - frames_before) != 16'd1) begin
+        fail($sformatf("FRAME_COUNT went from %0d to %0d over one muted frame", frames_before, frames_after));
+      end else begin
+        hit(BIN_SPEC_MUTE_COUNTERS);
+      end
+      note($sformatf("CYCLE_COUNT %0d without mute, %0d and %0d muted", plain_cycles, muted_cycles, cycles));
+      expect_frame(frame, "first muted frame");
+      expect_frame(frame + 1, "second muted frame");
+      expect_status(3'b000, 3'b001, "muted frames");
+      if (frame_perfect(frame)) hit(BIN_SPEC_MUTE_SET_IN_TRAFFIC);
+
+      program_and_commit(mute_plain, "mute cleared in traffic", frame);
+      expect_frame(frame, "first frame after the mute");
+      expect_frame(frame + 1, "second frame after the mute");
+      if (frame_perfect(frame)) hit(BIN_SPEC_MUTE_CLEARED_IN_TRAFFIC);
+    endtask
+
+    // MUTE in the same commit as enables, polarities and border colours,
+    // all of which change at the same frame start
+    static task automatic mute_with_changes();
+      int frame;
+
+      program_and_commit(mute_changed_muted, "mute set with other changes", frame);
+      expect_frame(frame, "mute set with other changes");
+      expect_frame(frame + 1, "mute set with other changes");
+
+      program_and_commit(mute_plain_muted, "border and polarities changed while muted", frame);
+      expect_frame(frame, "border and polarities changed while muted");
+      if (frame_perfect(frame)) hit(BIN_SPEC_MUTE_BORDER_CHANGED_WHILE_MUTED);
+
+      program_and_commit(mute_changed, "mute cleared with other changes", frame);
+      expect_frame(frame, "mute cleared with other changes");
+      expect_frame(frame + 1, "mute cleared with other changes");
+      if (frame_perfect(frame)) hit(BIN_SPEC_MUTE_WITH_CTRL_CHANGES);
+    endtask
+
+    // A commit of MUTE refused while another is pending copies nothing
+    static task automatic mute_refused();
+      int frame;
+
+      program_setup(mute_plain);
+      @(frame_started);
+      commit_expect(mute_plain, 0, "commit before a refused mute");
+      write_register(ADDR_CTRL, 16'h007F);
+      commit_expect(mute_plain_muted, 1, "commit of MUTE while pending");
+      while (pending_setup >= 0 || deciding) @(frame_started);
+      frame = frame_number;
+      if (frame_setup != mute_plain) fail("commit before a refused mute was not loaded");
+      expect_frame(frame, "after a refused commit of MUTE");
+      expect_frame(frame + 1, "after a refused commit of MUTE");
+      expect_shown(frame + 1, mute_plain, "after a refused commit of MUTE");
+      expect_status(3'b100, 3'b100, "after a refused commit of MUTE");
+      clear_status(3'b100);
+      expect_status(3'b000, 3'b100, "after clearing COMMIT_REFUSED");
+      if (frame_perfect(frame + 1)) hit(BIN_SPEC_MUTE_REFUSED_COMMIT);
+    endtask
+
+    // A frame fetched late while muted sets UNDERFLOW as without mute. The
+    // same late frame without mute comes first, to show that it breaks lines.
+    static task automatic mute_underflow();
+      int          hold_cycles;
+      int          frame;
+      bit          accepted;
+      realtime     frame_start;
+      logic [15:0] data;
+
+      // ARREADY held until after the first active cycle of line 0
+      hold_cycles = 600;
+
+      clear_status(3'b001);
+      strict = 0;
+      @(frame_started);
+      frame = frame_number + 1;
+      late_frame(internal_frame_time(next_frame_time()), hold_cycles);
+      while (frame_number <= frame) @(frame_started);
+      strict = 1;
+      wait_pix(3);
+      if (broken_lines(frame) == 0) fail($sformatf("ARREADY held %0d cycles broke no line without mute", hold_cycles));
+      expect_status(3'b001, 3'b001, "late frame without mute");
+      clear_status(3'b001);
+      expect_status(3'b000, 3'b001, "after clearing UNDERFLOW");
+      expect_frame(frame + 1, "frame after a late frame without mute");
+
+      // Muted, a frame in time, then a late one that clears the mute
+      program_and_commit(mute_plain_muted, "mute before a late frame", frame);
+      program_setup(mute_plain);
+      @(frame_started);
+      wait_ring(6);
+      expect_status(3'b000, 3'b001, "muted frame in time");
+      frame = frame_number + 1;
+      frame_start = internal_frame_time(next_frame_time());
+      fork
+        late_frame(frame_start, hold_cycles);
+        begin
+          wait_until(frame_start + 0.5 * (next_frame_time() - frame_time));
+          commit(mute_plain, accepted);
+          if (!accepted) fail("mute cleared in a late frame: commit refused");
+        end
+      join
+      while (frame_number <= frame) @(frame_started);
+      wait_ring(6);
+      read_register(ADDR_STATUS, data);
+      if (data[STATUS_UNDERFLOW] !== 1'b1) fail("late frame while muted: STATUS.UNDERFLOW not set");
+      if (!frame_perfect(frame)) fail($sformatf("late frame %0d while muted is not all border colour", frame));
+      if (frame_setup != mute_plain) fail("mute cleared in a late frame: not loaded at the next frame start");
+      expect_frame(frame + 1, "first frame after a late muted frame");
+      expect_frame(frame + 2, "second frame after a late muted frame");
+      clear_status(3'b001);
+      expect_status(3'b000, 3'b001, "after clearing UNDERFLOW");
+      if (data[STATUS_UNDERFLOW] === 1'b1 && frame_perfect(frame + 1)) hit(BIN_SPEC_MUTE_UNDERFLOW);
+    endtask
+
+    // Core and pixel resets while muted: the core reset leaves the loaded
+    // MUTE alone, and the pixel reset loads it again from the committed set
+    static task automatic mute_domain_resets();
+      int frame;
+
+      program_and_commit(mute_plain_muted, "mute before a core reset", frame);
+      wait_active_line(1, frame);
+      pulse_core_reset(core_reset_min + 10 * core_period);
+      expect_frame(frame, "core reset while muted");
+      expect_frame(frame + 1, "first frame after a core reset while muted");
+      expect_frame(frame + 2, "second frame after a core reset while muted");
+      expect_shown(frame + 2, mute_plain_muted, "after a core reset while muted");
+      expect_status(3'b001, 3'b001, "after a core reset while muted");
+      clear_status(3'b001);
+      if (frame_perfect(frame + 2)) hit(BIN_SPEC_MUTE_KEPT_THROUGH_CORE_RESET);
+
+      wait_active_line(1, frame);
+      strict = 0;
+      pulse_pix_reset(pix_reset_min);
+      wait_frames(1);
+      frame = frame_number;
+      if (frame_setup != mute_plain_muted) fail("pixel reset while muted loaded another set");
+      wait_frames(1);
+      strict = 1;
+      expect_frame(frame, "first frame after a pixel reset while muted");
+      expect_frame(frame + 1, "second frame after a pixel reset while muted");
+      clear_status(3'b001);
+      expect_status(3'b000, 3'b001, "after the pixel reset while muted");
+      if (frame_perfect(frame) && frame_perfect(frame + 1)) hit(BIN_SPEC_MUTE_RELOADED_BY_PIXEL_RESET);
+
+      program_and_commit(mute_plain, "mute cleared after domain resets", frame);
+      expect_frame(frame, "mute cleared after domain resets");
+    endtask
+
+    // Ring resets: a MUTE = 1 committed and not loaded never takes effect,
+    // and a loaded one stays until a commit of MUTE = 0
+    static task automatic mute_ring_resets();
+      int      frame;
+      int      tag;
+      int      expected;
+      int      lead_edges;
+      bit      short_lead;
+      realtime frame_start;
+      realtime accept_time;
+      realtime edge_time;
+
+      // Committed early in a frame and reset long before the next frame start
+      program_setup(mute_plain_muted);
+      @(frame_started);
+      frame = frame_number;
+      commit_expect(mute_plain_muted, 0, "mute before a ring reset");
+      expect_register(ADDR_COMMIT, 16'h0001, "PENDING before the ring reset");
+      pulse_ring_reset(ring_reset_min);
+      wait_ring(4);
+      expect_register(ADDR_CTRL, 16'h0030, "CTRL after a ring reset");
+      expect_register(ADDR_COMMIT, 16'h0000, "PENDING after the ring reset");
+      expect_frame(frame + 1, "ring reset with a mute pending");
+      expect_frame(frame + 2, "ring reset with a mute pending");
+      expect_shown(frame + 1, mute_plain, "ring reset with a mute pending");
+      expect_shown(frame + 2, mute_plain, "ring reset with a mute pending");
+
+      // A later commit of MUTE = 0 does not bring it back
+      program_and_commit(mute_plain, "commit after a cancelled mute", frame);
+      expect_frame(frame, "commit after a cancelled mute");
+      expect_shown(frame, mute_plain, "commit after a cancelled mute");
+      if (frame_perfect(frame)) hit(BIN_SPEC_MUTE_RING_RESET_CANCELS);
+
+      // The edge that accepts the commit falls half a clk_pix cycle inside
+      // the minimum lead of section 6.2, so that the frame start loads the
+      // mute whatever ring reset follows, or half a cycle short of it, so
+      // that the ring reset cancels it.
+      for (int trial = 0; trial < 4; trial++) begin
+        short_lead = (trial % 2) == 0;
+        program_setup(mute_plain_muted);
+        @(frame_started);
+        frame       = frame_number + 1;
+        frame_start = internal_frame_time(next_frame_time());
+        lead_edges  = short_lead ? COMMIT_LEAD_PIX - 1 : COMMIT_LEAD_PIX;
+        accept_time = frame_start - (lead_edges - 0.5) * pix_period;
+        commit_at_edge(mute_plain_muted, accept_time - ring_period, tag, edge_time);
+        wait_until(edge_time + (trial / 2 + 0.5) * ring_period);
+        pulse_ring_reset(ring_reset_min);
+        wait_ring(4);
+        expect_register(ADDR_CTRL, 16'h0030, "CTRL after a ring reset");
+        expected = short_lead ? mute_plain : mute_plain_muted;
+        for (int shown = frame; shown <= frame + 2; shown++) begin
+          expect_frame(shown, $sformatf("ring reset %0d cycles after a mute %0d clk_pix edges ahead", trial / 2,
+                                        lead_edges));
+          expect_shown(shown, expected, $sformatf("ring reset %0d cycles after a mute %0d clk_pix edges ahead",
+                                                  trial / 2, lead_edges));
+        end
+        if (!short_lead) begin
+          program_and_commit(mute_plain, "mute cleared after a ring reset", frame);
+          expect_frame(frame, "mute cleared after a ring reset");
+          if (frame_perfect(frame)) hit(BIN_SPEC_MUTE_LOADED_AT_LEAD_RING_RESET);
+        end
+      end
+
+      // Ring reset in the middle of a muted frame
+      program_and_commit(mute_plain_muted, "mute before a ring reset", frame);
+      wait_active_line(1, frame);
+      pulse_ring_reset(ring_reset_min);
+      wait_ring(4);
+      expect_register(ADDR_CTRL, 16'h0030, "CTRL after a ring reset while muted");
+      for (int shown = frame; shown <= frame + 2; shown++) begin
+        expect_frame(shown, "ring reset while muted");
+        expect_shown(shown, mute_plain_muted, "ring reset while muted");
+      end
+      program_and_commit(mute_plain, "mute cleared after a ring reset", frame);
+      expect_frame(frame, "mute cleared after a ring reset");
+      expect_frame(frame + 1, "mute cleared after a ring reset");
+      if (frame_perfect(frame)) hit(BIN_SPEC_MUTE_KEPT_THROUGH_RING_RESET);
+    endtask
+
+    static task automatic test_mute();
+      require_bin(BIN_SPEC_MUTE_READ_BACK);
+      require_bin(BIN_SPEC_MUTE_SET_IN_TRAFFIC);
+      require_bin(BIN_SPEC_MUTE_CLEARED_IN_TRAFFIC);
+      require_bin(BIN_SPEC_MUTE_WITH_CTRL_CHANGES);
+      require_bin(BIN_SPEC_MUTE_BORDER_CHANGED_WHILE_MUTED);
+      require_bin(BIN_SPEC_MUTE_REFUSED_COMMIT);
+      require_bin(BIN_SPEC_MUTE_COUNTERS);
+      require_bin(BIN_SPEC_MUTE_UNDERFLOW);
+      require_bin(BIN_SPEC_MUTE_RING_RESET_CANCELS);
+      require_bin(BIN_SPEC_MUTE_LOADED_AT_LEAD_RING_RESET);
+      require_bin(BIN_SPEC_MUTE_KEPT_THROUGH_RING_RESET);
+      require_bin(BIN_SPEC_MUTE_KEPT_THROUGH_CORE_RESET);
+      require_bin(BIN_SPEC_MUTE_RELOADED_BY_PIXEL_RESET);
+
+      mute_setups();
+      fabric_latency    = 12;
+      fabric_interleave = INTERLEAVE_RANDOM;
+      bring_up(mute_plain);
+      expect_frame(frame_number, "before the mute");
+
+      mute_read_back();
+      mute_in_traffic();
+      mute_with_changes();
+      mute_refused();
+      mute_underflow();
+      mute_domain_resets();
+      mute_ring_resets();
+      expect_status(3'b000, 3'b111, "end of the mute test");
+    endtask
+
     // ------------------------------------------------------------------------
     // Dispatch
     // ------------------------------------------------------------------------
 
-    static task automatic run();
-      register_file   = default_registers();
-      defaults_setup  = add_setup("defaults", default_registers());
-      committed_setup = defaults_setup;
-      allowed_setups.push_back(defaults_setup);
+    // Fabric and scoreboard settings as a run starts, for the next test of a list
+    static function automatic void restore_bench();
+      fabric_latency         = 12;
+      fabric_latency_spread  = 0;
+      fabric_arready_percent = 100;
+      fabric_rvalid_percent  = 100;
+      fabric_interleave      = INTERLEAVE_NONE;
+      fabric_hold_arready    = 0;
+      fabric_hold_r          = '0;
+      fabric_error_bursts    = 0;
+      fabric_stray_beats     = 0;
+      strict                 = 1;
+      border_from            = -1;
+      border_before_frame    = 0;
+    endfunction
 
-      case (test_name)
+    static task automatic run_test(string name);
+      case (name)
         "workload":       test_workload();
         "reset_core":     test_reset_core();
         "reset_pix":      test_reset_pix();
@@ -1975,10 +2365,40 @@
                                       "zoom_edges_1000,zoom_edges_over,pip_steps_down,pip_steps_over,",
                                       "pip_steps_mixed,clamp"});
         "registers":      test_registers();
-        default:          fail({"unknown test ", test_name});
+        "mute":           test_mute();
+        default:          fail({"unknown test ", name});
       endcase
     endtask
 
+    // +test= takes one test or a comma-separated list. Every test begins by
+    // resetting the design, so a list runs in order in one simulation.
+    static task automatic run();
+      string names [$];
+      int    start;
+
+      register_file   = default_registers();
+      defaults_setup  = add_setup("defaults", default_registers());
+      committed_setup = defaults_setup;
+      allowed_setups.push_back(defaults_setup);
+
+      start = 0;
+      for (int position = 0; position <= test_name.len(); position++) begin
+        if (position == test_name.len() || test_name[position] == ",") begin
+          if (position > start) names.push_back(test_name.substr(start, position - 1));
+          start = position + 1;
+        end
+      end
+      if (names.size() == 0) fail("no test named");
+
+      foreach (names[index]) begin
+        if (index > 0) begin
+          note({"next test ", names[index]});
+          restore_bench();
+        end
+        run_test(names[index]);
+      end
+    endtask
+
   endclass
 
 endpackage
--- a/model/orizaba_model.py
+++ b/model/orizaba_model.py
@@ -97,7 +97,7 @@
 _REGISTER_TABLE = (
     # address  name              width  default  access    even
     (0x00,     "ID",              16,   0x4F56,  "ro",     False),
-    (0x01,     "CTRL",             6,   0x0030,  "rw",     False),
+    (0x01,     "CTRL",             7,   0x0030,  "rw",     False),
     (0x02,     "COMMIT",           1,   0,       "commit", False),
     (0x03,     "STATUS",           3,   0,       "status", False),
     (0x04,     "H_ACTIVE",        11,   1920,    "rw",     False),
@@ -177,6 +177,7 @@
 OV1_EN = 0x08
 HS_POL = 0x10
 VS_POL = 0x20
+MUTE = 0x40
 
 # STATUS bits
 UNDERFLOW = 0x1
@@ -204,7 +205,9 @@
 
     The crossings are not modelled. frame_start() stands for the pixel domain
     taking a pending commit at its frame start, after which COMMIT.PENDING
-    reads 0. The pixel shadow survives a ring reset, as in the block.
+    reads 0. The pixel shadow survives a ring reset, as in the block, and so
+    does a CTRL.MUTE already loaded into it. A ring reset clears the pending
+    commit, which is therefore never loaded.
     """
 
     def __init__(self):
@@ -455,6 +458,9 @@
         self.hs_pol = int(bool(ctrl & HS_POL))
         self.vs_pol = int(bool(ctrl & VS_POL))
 
+        # Pixel outputs only, the core never sees it
+        self.mute = bool(ctrl & MUTE)
+
         self.timing = Timing(get("H_ACTIVE"), get("H_FRONT"), get("H_SYNC"),
                              get("H_BACK"), get("V_ACTIVE"), get("V_FRONT"),
                              get("V_SYNC"), get("V_BACK"))
@@ -771,11 +777,19 @@
 
 
 def pixel_bus(config, lines):
-    """Yields (de, hs, vs, pix_data) for every clk_pix cycle of one frame."""
+    """Yields (de, hs, vs, pix_data) for every clk_pix cycle of one frame.
+
+    With CTRL.MUTE in the shadow every active cycle carries border colour in
+    place of the line's group. The lines are still taken as given, because
+    the FIFO is read and aligned as without mute.
+    """
     timing = config.timing
+    border = border_group(config)
     for cycle in raster(timing, config.hs_pol, config.vs_pol):
         if cycle.de:
             data = lines[cycle.v - timing.v_blank][cycle.h - timing.h_blank]
+            if config.mute:
+                data = border
         else:
             data = 0
         yield cycle.de, cycle.hs, cycle.vs, data
@@ -790,12 +804,15 @@
 
 
 def displayed_lines(config, lines, missing):
-    """Returns the picture shown and the UNDERFLOW flag of one frame.
+    """Returns the picture taken from the FIFO and the UNDERFLOW flag of one frame.
 
     missing holds (line, group) pairs whose group was not at the FIFO head at
     its active cycle. Group 0 stands for a line mark that was not at the head
     at the line's first active cycle. Each broken line shows border colour from
     its first missing group on, and every other line is shown unchanged.
+    CTRL.MUTE plays no part here. It replaces the picture only at the pixel
+    outputs (pixel_bus), so the alignment and the flag are those of an
+    unmuted frame.
     """
     first_missing = {}
     for line, group in missing:
--- a/model/test_orizaba_model.py
+++ b/model/test_orizaba_model.py
@@ -198,7 +198,7 @@
     assert registers.read(model.ADDRESS["OV0_WIN_X"]) == 100
     assert registers.read(model.ADDRESS["OV0_WIN_Y"]) == 101
     assert registers.read(model.ADDRESS["PIP_WIN_H"]) == 101
-    assert registers.read(model.ADDRESS["CTRL"]) == 0x3F
+    assert registers.read(model.ADDRESS["CTRL"]) == 0x7F
     assert registers.read(model.ADDRESS["ID"]) == 0x4F56
     assert registers.read(model.ADDRESS["MAIN_SRC_W"]) == 0xFFE
 
@@ -290,6 +290,186 @@
 
 
 # ------------------------------------------------------------------------------
+# Display mute
+# ------------------------------------------------------------------------------
+
+CTRL = model.ADDRESS["CTRL"]
+COMMIT = model.ADDRESS["COMMIT"]
+MUTED_BORDER = {"BORDER_Y": 0x3A5, "BORDER_CB": 0x155, "BORDER_CR": 0x2AA}
+
+
+def mute_setting(mute, **changes):
+    """Small main video setting with CTRL.MUTE as given, committed last."""
+    item = make_cases.zoom_edges_0400()
+    item.registers.update(changes)
+    if mute:
+        item.registers["CTRL"] |= model.MUTE
+    return item.writes()
+
+
+def write_all(registers, writes):
+    for address, data in writes:
+        registers.write(address, data)
+
+
+def next_frame(registers):
+    """Frame start, then the pixel bus and the FIFO picture of that frame."""
+    config = model.Config(registers.frame_start())
+    lines = model.compose_frame(config)
+    return config, lines, list(model.pixel_bus(config, lines))
+
+
+def test_mute_reads_back_at_bit_6():
+    registers = model.RegisterFile()
+    assert registers.read(CTRL) == 0x0030
+
+    registers.write(CTRL, 0xFFC0)
+    assert registers.read(CTRL) == model.MUTE
+    registers.write(CTRL, 0x0031)
+    assert registers.read(CTRL) == 0x0031
+
+    # Over the ring, and a ring reset clears it
+    write = model.ring_header(CTRL, write=True)
+    read = model.ring_header(CTRL)
+    replies = model.ring_transfer([(write, 0x8071), (read, 0)], registers)
+    assert replies[1][1] == 0x0071
+    registers.reset()
+    assert registers.read(CTRL) == 0x0030
+
+
+def test_mute_follows_accepted_commits_only():
+    registers = model.RegisterFile()
+    registers.write(CTRL, 0x0030 | model.MUTE)
+    assert registers.write(COMMIT, 1) == 0
+    registers.write(CTRL, 0x0030)
+    assert registers.write(COMMIT, 1) == 1
+    assert model.Config(registers.frame_start()).mute
+
+    # Held with no further commit, then cleared by the next one
+    assert model.Config(registers.frame_start()).mute
+    assert registers.write(COMMIT, 1) == 0
+    assert not model.Config(registers.frame_start()).mute
+
+
+def test_mute_takes_effect_with_the_rest_of_its_commit():
+    registers = model.RegisterFile()
+    write_all(registers, mute_setting(False))
+    before, _, _ = next_frame(registers)
+    assert not before.mute
+
+    # The frame in progress keeps its shadow until the next frame start
+    write_all(registers, mute_setting(True, **MUTED_BORDER))
+    assert registers.read(COMMIT) == 1
+    config, _, bus = next_frame(registers)
+    assert config.mute and config.border == (0x3A5, 0x155, 0x2AA)
+    border = model.border_group(config)
+    assert model.unpack_group(border) == [(0x3A5, 0x155), (0x3A5, 0x2AA)] * 2
+    assert {data for de, _, _, data in bus if de} == {border}
+
+
+def test_mute_keeps_sync_and_blanking():
+    registers = model.RegisterFile()
+    write_all(registers, mute_setting(False, CTRL=model.MAIN_EN | model.VS_POL))
+    plain, lines, plain_bus = next_frame(registers)
+    write_all(registers, mute_setting(True, CTRL=model.MAIN_EN | model.VS_POL))
+    muted, muted_lines, muted_bus = next_frame(registers)
+    assert muted_lines == lines
+    assert len(muted_bus) == len(plain_bus) == plain.timing.h_total * plain.timing.v_total
+
+    border = model.border_group(muted)
+    assert muted_bus != plain_bus
+    for (de, hs, vs, data), (plain_de, plain_hs, plain_vs, _) in zip(muted_bus, plain_bus):
+        assert (de, hs, vs) == (plain_de, plain_hs, plain_vs)
+        assert data == (border if de else 0)
+    assert sum(de for de, _, _, _ in muted_bus) == plain.timing.h_active * plain.height
+
+
+def test_mute_leaves_alignment_and_underflow_alone():
+    registers = model.RegisterFile()
+    write_all(registers, mute_setting(True))
+    muted, lines, _ = next_frame(registers)
+    plain = model.Config({**muted.values, CTRL: muted.values[CTRL] & ~model.MUTE})
+    missing = [(1, 3), (2, 0), (4, 7)]
+
+    shown, underflow = model.displayed_lines(muted, lines, missing)
+    assert (shown, underflow) == model.displayed_lines(plain, lines, missing)
+    assert underflow
+    assert model.displayed_lines(muted, lines, []) == (lines, False)
+
+    border = model.border_group(muted)
+    data = [data for de, _, _, data in model.pixel_bus(muted, shown) if de]
+    assert set(data) == {border}
+
+
+def test_core_does_not_see_mute():
+    registers = model.RegisterFile()
+    write_all(registers, mute_setting(True))
+    muted = model.Config(registers.frame_start())
+    plain = model.Config({**muted.values, CTRL: muted.values[CTRL] & ~model.MUTE})
+    assert muted.mute and not plain.mute
+    assert model.compose_frame(muted) == model.compose_frame(plain)
+    assert model.port_fetches(muted) == model.port_fetches(plain)
+    assert model.beats_per_frame(muted) == model.beats_per_frame(plain)
+    assert model.line_demand(muted) == model.line_demand(plain)
+
+
+def test_unmute_shows_the_unmuted_picture():
+    reference = model.RegisterFile()
+    write_all(reference, mute_setting(False))
+    _, _, expected = next_frame(reference)
+
+    registers = model.RegisterFile()
+    write_all(registers, mute_setting(True))
+    _, _, muted_bus = next_frame(registers)
+    assert muted_bus != expected
+    write_all(registers, mute_setting(False))
+    config, _, bus = next_frame(registers)
+    assert not config.mute
+    assert bus == expected
+
+
+def test_ring_reset_cancels_a_pending_mute():
+    registers = model.RegisterFile()
+    write_all(registers, mute_setting(False))
+    next_frame(registers)
+    write_all(registers, mute_setting(True))
+    registers.reset()
+    config, lines, bus = next_frame(registers)
+    assert not config.mute
+    assert [data for de, _, _, data in bus if de] == [g for line in lines for g in line]
+
+
+def test_loaded_mute_survives_a_ring_reset():
+    registers = model.RegisterFile()
+    write_all(registers, mute_setting(True, **MUTED_BORDER))
+    next_frame(registers)
+    registers.reset()
+    config, _, bus = next_frame(registers)
+    assert config.mute and config.border == (0x3A5, 0x155, 0x2AA)
+    assert {data for de, _, _, data in bus if de} == {model.border_group(config)}
+    assert registers.read(CTRL) == 0x0030
+
+    # A commit of the ring defaults unmutes
+    assert registers.write(COMMIT, 1) == 0
+    assert not model.Config(registers.frame_start()).mute
+
+
+def test_pixel_reset_reloads_mute_from_the_committed_set():
+    registers = model.RegisterFile()
+    write_all(registers, mute_setting(True))
+    next_frame(registers)
+    registers.reset()
+    registers.pixel_reset()
+    assert not model.Config(registers.frame_start()).mute
+
+    # With MUTE still committed, the first frame after a pixel reset mutes again
+    write_all(registers, mute_setting(True))
+    next_frame(registers)
+    registers.pixel_reset()
+    assert model.Config(registers.frame_start()).mute
+
+
+# ------------------------------------------------------------------------------
 # Cases
 # ------------------------------------------------------------------------------
 
