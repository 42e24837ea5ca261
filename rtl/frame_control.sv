// ============================================================================
// frame_control.sv
// Core frame start, shadow, group sequencing, counters
// ============================================================================

module frame_control
  import orizaba_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // From clk_pix, synchronized here
  input  logic                          pix_reset_n,
  input  logic                          ring_reset_n,
  input  logic                          frame_toggle,
  input  logic                          frame_parity,
  input  config_t                       pixel_shadow,

  // Core shadow and frame start to the read ports and planes
  output config_t                       core_shadow,
  output logic                          frame_start,

  // Group sequencing
  output group_t                        group_next,
  output logic                          group_issue,
  input  logic                          main_ready,
  input  logic                          pip_ready,
  input  logic                          overlay0_ready,
  input  logic                          overlay1_ready,

  // Blender
  output logic [12:0]                   blend_column,
  input  logic [LANES*PIXEL_BITS-1:0]   blend_pixels,

  // Pixel FIFO write side
  output logic                          fifo_write,
  output fifo_entry_t                   fifo_entry,
  input  logic                          fifo_full,

  // Read error status, sticky here, cleared by a toggle from clk_ring
  input  logic                          read_error,
  output logic                          read_error_status,
  input  logic                          read_error_clear,

  // Performance counters of the last frame, to clk_ring
  output logic [31:0]                   pixel_count,
  output logic [31:0]                   cycle_count,
  output logic [15:0]                   frame_count,
  output logic                          counters_toggle
);

  localparam int FLIGHT_STAGES  = PLANE_LATENCY + BLEND_LATENCY;
  localparam int QUEUE_ENTRIES  = (LANES == 2) ? 8 : 16;
  localparam int QUEUE_BITS     = $clog2(QUEUE_ENTRIES);
  localparam int CREDIT_PIXELS  = GROUP_PIXELS * (QUEUE_ENTRIES + 1);
  localparam int CREDIT_BITS    = $clog2(CREDIT_PIXELS + 1);
  localparam int ENTRY_BITS     = GROUP_PIXELS * PIXEL_BITS;

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------

  logic toggle_synced;
  logic pixel_reset_synced;
  logic clear_synced;

  sync_cell u_frame_toggle_sync (
    .clk (clk),
    .d   (frame_toggle),
    .q   (toggle_synced)
  );

  sync_cell u_pixel_reset_sync (
    .clk (clk),
    .d   (pix_reset_n),
    .q   (pixel_reset_synced)
  );

  logic ring_reset_synced;

  sync_cell u_ring_reset_sync (
    .clk (clk),
    .d   (ring_reset_n),
    .q   (ring_reset_synced)
  );

  sync_cell u_read_error_clear_sync (
    .clk (clk),
    .d   (read_error_clear),
    .q   (clear_synced)
  );

  // --------------------------------------------------------------------------
  // Frame start
  // --------------------------------------------------------------------------

  // A change of the toggle is an event only while the pixel domain is seen
  // out of reset for more than three cycles. In reset, and in those cycles,
  // the toggle is adopted as it is.
  logic       toggle_seen;
  logic [1:0] pixel_holdoff;
  logic       pixel_down;
  logic       frame_event;
  logic       frame_load;
  logic       flush;

  assign pixel_down  = !pixel_reset_synced || (pixel_holdoff != 2'd0);
  assign frame_event = (toggle_synced != toggle_seen) && !pixel_down;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen   <= toggle_synced;
      pixel_holdoff <= 2'd0;
      frame_load    <= 1'b0;
      frame_start   <= 1'b0;
    end else begin
      toggle_seen <= toggle_synced;
      if (!pixel_reset_synced) begin
        pixel_holdoff <= 2'd3;
      end else if (pixel_holdoff != 2'd0) begin
        pixel_holdoff <= pixel_holdoff - 2'd1;
      end
      frame_load  <= frame_event;
      frame_start <= frame_load;
    end
  end

  // The shadow and parity are sampled one cycle after the event, when the
  // pixel domain has held them for at least three core cycles.
  logic entry_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_shadow  <= CONFIG_DEFAULT;
      entry_parity <= 1'b0;
    end else if (frame_load) begin
      core_shadow  <= pixel_shadow;
      entry_parity <= frame_parity;
    end
  end

  // Everything in flight is dropped at a frame start and while the pixel
  // domain is in reset.
  assign flush = frame_load || !pixel_reset_synced;

  // --------------------------------------------------------------------------
  // Group sequencing
  // --------------------------------------------------------------------------

  logic [12:0] line_width;
  logic        single_group_line;
  logic [2:0]  first_group_pixels;

  assign line_width         = {core_shadow.h_active, 2'b00};
  assign single_group_line  = line_width <= 13'(LANES);
  assign first_group_pixels = single_group_line ? line_width[2:0] : 3'(LANES);

  logic        frame_issuing;
  logic [12:0] pixels_left;
  logic [12:0] lines_left;
  logic        last_line;
  logic [2:0]  group_pixels;
  logic        queue_room;
  logic        tail_next;

  // The group after a non-final one ends the line when at most two groups
  // of pixels are left.
  assign tail_next = pixels_left <= 13'(2 * LANES);

  assign group_issue = frame_issuing && main_ready && pip_ready && overlay0_ready && overlay1_ready && queue_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_next    <= '0;
      frame_issuing <= 1'b0;
      pixels_left   <= '0;
      lines_left    <= '0;
      last_line     <= 1'b0;
      group_pixels  <= '0;
    end else if (frame_event || !pixel_reset_synced) begin
      frame_issuing <= 1'b0;
    end else if (frame_start) begin
      group_next.column     <= '0;
      group_next.line       <= '0;
      group_next.line_first <= 1'b1;
      group_next.line_last  <= single_group_line;
      group_next.frame_last <= single_group_line && (core_shadow.v_active == 13'd1);
      frame_issuing         <= core_shadow.v_active != 13'd0;
      pixels_left           <= line_width;
      lines_left            <= core_shadow.v_active;
      last_line             <= core_shadow.v_active == 13'd1;
      group_pixels          <= first_group_pixels;
    end else if (group_issue) begin
      if (group_next.frame_last) begin
        frame_issuing <= 1'b0;
      end
      if (group_next.line_last) begin
        group_next.column     <= '0;
        group_next.line       <= group_next.line + 13'd1;
        group_next.line_first <= 1'b1;
        group_next.line_last  <= single_group_line;
        group_next.frame_last <= single_group_line && (lines_left == 13'd2);
        pixels_left           <= line_width;
        lines_left            <= lines_left - 13'd1;
        last_line             <= lines_left == 13'd2;
        group_pixels          <= first_group_pixels;
      end else begin
        group_next.column     <= group_next.column + 13'(LANES);
        group_next.line_first <= 1'b0;
        group_next.line_last  <= tail_next;
        group_next.frame_last <= tail_next && last_line;
        pixels_left           <= pixels_left - 13'(LANES);
        group_pixels          <= tail_next ? 3'(pixels_left - 13'(LANES)) : 3'(LANES);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Groups in flight
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic       valid;
    logic       line_first;
    logic       frame_last;
    logic [2:0] pixels;
  } flight_t;

  flight_t flight [FLIGHT_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      for (int stage = 0; stage < FLIGHT_STAGES; stage++) begin
        flight[stage] <= '0;
      end
    end else begin
      flight[0] <= '{valid: group_issue, line_first: group_next.line_first, frame_last: group_next.frame_last, pixels: group_pixels};
      for (int stage = 1; stage < FLIGHT_STAGES; stage++) begin
        flight[stage] <= flight[stage - 1];
      end
    end
  end

  // The column reaches the blender with the planes' pixels
  logic column_valid;
  logic column_restart;

  assign column_valid   = flight[PLANE_LATENCY - 2].valid;
  assign column_restart = flight[PLANE_LATENCY - 2].line_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blend_column <= '0;
    end else if (column_valid) begin
      blend_column <= column_restart ? 13'd0 : blend_column + 13'(LANES);
    end
  end

  // --------------------------------------------------------------------------
  // Packer
  // --------------------------------------------------------------------------

  flight_t               arrival;
  logic                  entry_ready;
  logic [ENTRY_BITS-1:0] entry_pixels;
  logic                  entry_mark;
  logic                  entry_end;

  assign arrival   = flight[FLIGHT_STAGES - 1];
  assign entry_end = arrival.valid && arrival.frame_last;

  if (LANES == GROUP_PIXELS) begin : g_direct
    // A group of fewer pixels only comes from H_ACTIVE = 0 and is dropped
    assign entry_ready  = arrival.valid && (arrival.pixels == 3'(GROUP_PIXELS));
    assign entry_pixels = blend_pixels;
    assign entry_mark   = arrival.line_first;
  end else begin : g_pack
    // Pixels of a line that do not fill an entry yet
    logic [PIXEL_BITS-1:0] held [GROUP_PIXELS - 1];
    logic [1:0]            held_count;
    logic                  mark_pending;

    logic [PIXEL_BITS-1:0] joined [GROUP_PIXELS + LANES - 1];
    logic [2:0]            joined_count;

    always_comb begin
      for (int slot = 0; slot < GROUP_PIXELS + LANES - 1; slot++) begin
        joined[slot] = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (slot == 32'(held_count) + lane) begin
            joined[slot] = blend_pixels[lane * PIXEL_BITS +: PIXEL_BITS];
          end
        end
        if (slot < GROUP_PIXELS - 1 && slot < 32'(held_count)) begin
          joined[slot] = held[slot];
        end
      end
    end

    assign joined_count = 3'(held_count) + (arrival.valid ? arrival.pixels : 3'd0);
    assign entry_ready  = joined_count >= 3'(GROUP_PIXELS);
    assign entry_mark   = mark_pending || (arrival.valid && arrival.line_first);

    for (genvar slot = 0; slot < GROUP_PIXELS; slot++) begin : g_entry
      assign entry_pixels[slot * PIXEL_BITS +: PIXEL_BITS] = joined[slot];
    end

    always_ff @(posedge clk) begin
      for (int slot = 0; slot < GROUP_PIXELS - 1; slot++) begin
        held[slot] <= entry_ready ? joined[slot + GROUP_PIXELS] : joined[slot];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        held_count   <= '0;
        mark_pending <= 1'b0;
      end else begin
        held_count   <= 2'(entry_ready ? joined_count - 3'(GROUP_PIXELS) : joined_count);
        mark_pending <= entry_mark && !entry_ready;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------

  // The head entry sits in its own register next to the FIFO port, so the
  // write data leaves from flip-flops.
  typedef struct packed {
    logic                  frame_end;
    logic                  mark;
    logic [ENTRY_BITS-1:0] pixels;
  } queued_t;

  queued_t                queue_slots [QUEUE_ENTRIES];
  logic [QUEUE_BITS-1:0]  queue_read;
  logic [QUEUE_BITS-1:0]  queue_write;
  logic [QUEUE_BITS:0]    queue_fill;
  queued_t                packed_entry;
  queued_t                next_head;
  logic                   queue_empty;
  logic                   head_valid;
  logic [ENTRY_BITS-1:0]  head_pixels;
  logic                   head_mark;
  logic [12:0]            head_line;
  logic                   head_end;
  logic                   head_free;
  logic                   head_load;
  logic                   bypass;
  logic                   store;
  logic [12:0]            line_current;
  logic [12:0]            line_following;

  assign packed_entry = '{frame_end: entry_end, mark: entry_mark, pixels: entry_pixels};
  assign queue_empty  = queue_fill == '0;

  // No entry leaves in the cycle in which the parity changes
  assign fifo_write = head_valid && !fifo_full && !frame_load;
  assign head_free  = !head_valid || fifo_write;
  assign bypass     = head_free && queue_empty && entry_ready;
  assign store      = entry_ready && !bypass;
  assign head_load  = head_free && (!queue_empty || entry_ready);
  assign next_head  = queue_empty ? packed_entry : queue_slots[queue_read];

  always_ff @(posedge clk) begin
    if (store) begin
      queue_slots[queue_write] <= packed_entry;
    end
    if (head_load) begin
      head_pixels <= next_head.pixels;
      head_mark   <= next_head.mark;
      head_line   <= next_head.mark ? line_following : line_current;
      head_end    <= next_head.frame_end;
    end
  end

  assign fifo_entry = '{frame_parity: entry_parity, line: head_line, line_mark: head_mark, pixels: head_pixels};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      queue_read     <= '0;
      queue_write    <= '0;
      queue_fill     <= '0;
      head_valid     <= 1'b0;
      line_current   <= '0;
      line_following <= '0;
    end else begin
      if (store) begin
        queue_write <= queue_write + 1'b1;
      end
      if (head_load && !queue_empty) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_fill <= queue_fill + (QUEUE_BITS + 1)'(store) - (QUEUE_BITS + 1)'(head_load && !queue_empty);
      if (head_free) begin
        head_valid <= head_load;
      end
      if (head_load && next_head.mark) begin
        line_current   <= line_following;
        line_following <= line_following + 13'd1;
      end
    end
  end

  // Room is counted in pixels, for the queue and the head together. An
  // issue takes the group's pixels, a FIFO write gives back four.
  logic [CREDIT_BITS-1:0] credits;

  assign queue_room = credits >= CREDIT_BITS'(LANES);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      credits <= CREDIT_BITS'(CREDIT_PIXELS);
    end else begin
      credits <= credits - (group_issue ? CREDIT_BITS'(group_pixels) : '0) + (fifo_write ? CREDIT_BITS'(GROUP_PIXELS) : '0);
    end
  end

  // --------------------------------------------------------------------------
  // Performance counters
  // --------------------------------------------------------------------------

  // Cycles count from the first group issued in the frame to its last one,
  // both included, and only while the output queue in front of the FIFO has
  // room for another group. A cycle the FIFO holds back is not counted, and
  // a cycle that waits for a plane is.
  logic [29:0] entry_counter;
  logic [31:0] cycle_counter;
  logic        window_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_counter   <= '0;
      cycle_counter   <= '0;
      window_open     <= 1'b0;
      pixel_count     <= '0;
      cycle_count     <= '0;
      frame_count     <= '0;
      counters_toggle <= 1'b0;
    end else if (frame_load) begin
      pixel_count     <= {entry_counter, 2'b00};
      cycle_count     <= cycle_counter;
      frame_count     <= frame_count + 16'd1;
      counters_toggle <= !counters_toggle;
      entry_counter   <= '0;
      cycle_counter   <= '0;
      window_open     <= 1'b0;
    end else begin
      if (fifo_write) begin
        entry_counter <= entry_counter + 30'd1;
      end
      if ((window_open || group_issue) && queue_room) begin
        cycle_counter <= cycle_counter + 32'd1;
      end
      if (!pixel_reset_synced || (group_issue && group_next.frame_last)) begin
        window_open <= 1'b0;
      end else if (group_issue) begin
        window_open <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read error status
  // --------------------------------------------------------------------------

  // The clear toggle returns to 0 in a ring reset. It is adopted without an
  // event while the ring is seen in reset and for three cycles after.
  logic       clear_seen;
  logic [1:0] ring_holdoff;
  logic       ring_down;

  assign ring_down = !ring_reset_synced || (ring_holdoff != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_holdoff <= 2'd0;
    end else if (!ring_reset_synced) begin
      ring_holdoff <= 2'd3;
    end else if (ring_holdoff != 2'd0) begin
      ring_holdoff <= ring_holdoff - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen        <= clear_synced;
      read_error_status <= 1'b0;
    end else begin
      clear_seen <= clear_synced;
      if (read_error) begin
        read_error_status <= 1'b1;
      end else if ((clear_synced != clear_seen) && !ring_down) begin
        read_error_status <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n && !flush) begin
      assert (!(store && queue_fill == (QUEUE_BITS + 1)'(QUEUE_ENTRIES))) else $error("frame_control: output queue overrun");
      assert (!(group_issue && credits < CREDIT_BITS'(group_pixels))) else $error("frame_control: credits below zero");
    end
  end

endmodule
