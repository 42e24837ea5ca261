// ============================================================================
// timing_generator.sv
// Raster, pixel shadow, line alignment, pixel outputs
// ============================================================================

module timing_generator
  import orizaba_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // From clk_ring, synchronized here
  input  logic        ring_reset_n,
  input  config_t     committed,
  input  logic        commit_generation,
  output logic        loaded_generation,

  // Pixel shadow and frame start to clk_core
  output config_t     pixel_shadow,
  output logic        frame_toggle,
  output logic        frame_parity,

  // Pixel FIFO read side
  output logic        fifo_read,
  input  fifo_entry_t fifo_entry,
  input  logic        fifo_empty,

  // Pixel bus
  output logic [79:0] pix_data,
  output logic        pix_de,
  output logic        pix_hs,
  output logic        pix_vs,

  // Underflow status, sticky here, cleared by a toggle from clk_ring
  output logic        underflow_status,
  input  logic        underflow_clear
);

  // --------------------------------------------------------------------------
  // Raster limits
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [10:0] h_sync_end;
    logic [11:0] h_active_start;
    logic [12:0] h_last;
    logic [10:0] v_sync_end;
    logic [11:0] v_active_start;
    logic [13:0] v_last;
  } limits_t;

  function automatic limits_t limits_of(logic [9:0]  h_front,
                                        logic [9:0]  h_sync,
                                        logic [9:0]  h_back,
                                        logic [10:0] h_active,
                                        logic [9:0]  v_front,
                                        logic [9:0]  v_sync,
                                        logic [9:0]  v_back,
                                        logic [12:0] v_active);
    limits_t limits;
    limits.h_sync_end     = 11'(h_front) + 11'(h_sync);
    limits.h_active_start = 12'(limits.h_sync_end) + 12'(h_back);
    limits.h_last         = 13'(limits.h_active_start) + 13'(h_active) - 13'd1;
    limits.v_sync_end     = 11'(v_front) + 11'(v_sync);
    limits.v_active_start = 12'(limits.v_sync_end) + 12'(v_back);
    limits.v_last         = 14'(limits.v_active_start) + 14'(v_active) - 14'd1;
    return limits;
  endfunction

  localparam limits_t LIMITS_DEFAULT = limits_of(CONFIG_DEFAULT.h_front,
                                                 CONFIG_DEFAULT.h_sync,
                                                 CONFIG_DEFAULT.h_back,
                                                 CONFIG_DEFAULT.h_active,
                                                 CONFIG_DEFAULT.v_front,
                                                 CONFIG_DEFAULT.v_sync,
                                                 CONFIG_DEFAULT.v_back,
                                                 CONFIG_DEFAULT.v_active);

  // The first frame start waits this many cycles after reset, so that
  // clk_core has left its window after the pixel reset and takes the toggle.
  localparam int START_DELAY = 8;

  // --------------------------------------------------------------------------
  // Crossings from clk_ring
  // --------------------------------------------------------------------------

  logic ring_reset_seen_n;
  logic commit_generation_synced;
  logic underflow_clear_synced;

  sync_cell #(.WIDTH(3)) u_ring_sync (
    .clk (clk),
    .d   ({ring_reset_n, commit_generation, underflow_clear}),
    .q   ({ring_reset_seen_n, commit_generation_synced, underflow_clear_synced})
  );

  // Ring reset window
  logic [1:0] ring_settle;
  logic       ring_ignored;

  always_ff @(posedge clk) begin
    if (!ring_reset_seen_n) begin
      ring_settle <= 2'd3;
    end else if (!rst_n) begin
      ring_settle <= 2'd0;
    end else if (ring_settle != 2'd0) begin
      ring_settle <= ring_settle - 2'd1;
    end
  end

  assign ring_ignored = !ring_reset_seen_n || (ring_settle != 2'd0);

  // --------------------------------------------------------------------------
  // Raster counters
  // --------------------------------------------------------------------------

  limits_t     limits;
  logic        running;
  logic [2:0]  start_count;
  logic [12:0] h_count;
  logic [13:0] v_count;
  logic [12:0] line_number;
  logic        line_end;
  logic        frame_start;

  assign line_end    = h_count == limits.h_last;
  assign frame_start = running ? (line_end && (v_count == limits.v_last))
                               : (start_count == 3'(START_DELAY - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      start_count <= 3'd0;
    end else if (!running) begin
      running     <= frame_start;
      start_count <= start_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      h_count <= 13'd0;
      v_count <= 14'd0;
    end else if (running) begin
      if (line_end) begin
        h_count <= 13'd0;
        v_count <= v_count + 14'd1;
      end else begin
        h_count <= h_count + 13'd1;
      end
    end
  end

  // Regions
  logic h_sync_region;
  logic h_active_region;
  logic v_sync_region;
  logic v_active_region;
  logic active;
  logic first_active;

  assign h_sync_region   = (h_count >= 13'(pixel_shadow.h_front)) && (h_count < 13'(limits.h_sync_end));
  assign h_active_region = h_count >= 13'(limits.h_active_start);
  assign v_sync_region   = (v_count >= 14'(pixel_shadow.v_front)) && (v_count < 14'(limits.v_sync_end));
  assign v_active_region = v_count >= 14'(limits.v_active_start);
  assign active          = running && h_active_region && v_active_region;
  assign first_active    = active && (h_count == 13'(limits.h_active_start));

  // Active line k, and 0 through the vertical blanking
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      line_number <= 13'd0;
    end else if (line_end && v_active_region) begin
      line_number <= line_number + 13'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Pixel shadow and frame toggle
  // --------------------------------------------------------------------------

  logic load;

  assign load = frame_start && !ring_ignored && (commit_generation_synced != loaded_generation);

  // Out of reset the loaded generation differs from the committed one, so
  // the first frame start loads the committed set and COMMIT.PENDING holds
  // until then. With the ring seen in reset the committed set returns to
  // the defaults that the shadow already holds, and the generation is 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_shadow      <= CONFIG_DEFAULT;
      limits            <= LIMITS_DEFAULT;
      loaded_generation <= ring_reset_seen_n && !commit_generation_synced;
    end else if (load) begin
      pixel_shadow      <= committed;
      limits            <= limits_of(committed.h_front, committed.h_sync,
                                     committed.h_back, committed.h_active,
                                     committed.v_front, committed.v_sync,
                                     committed.v_back, committed.v_active);
      loaded_generation <= commit_generation_synced;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_toggle <= 1'b0;
    end else if (frame_start) begin
      frame_toggle <= !frame_toggle;
    end
  end

  // The toggle flips once a frame, so its value is the frame's parity.
  assign frame_parity = frame_toggle;

  // --------------------------------------------------------------------------
  // Line alignment
  // --------------------------------------------------------------------------

  logic head_is_line_start;
  logic head_is_stale;
  logic line_shown;
  logic show;
  logic discard;
  logic line_broken;

  assign head_is_line_start = !fifo_empty
                           && fifo_entry.line_mark
                           && (fifo_entry.frame_parity == frame_parity)
                           && (fifo_entry.line == line_number);

  // Only marks of lines whose first active cycle is still to come stay at
  // the head. The mark of the line in progress is stale once it is active.
  assign head_is_stale = !fifo_empty
                      && (!fifo_entry.line_mark
                          || (fifo_entry.frame_parity != frame_parity)
                          || (fifo_entry.line < line_number)
                          || (active && (fifo_entry.line == line_number)));

  always_comb begin
    if (first_active) begin
      show = head_is_line_start;
    end else begin
      show = active && line_shown && !fifo_empty;
    end
  end

  // Every cycle that shows no group may discard, so a broken line drains
  // during its own border cycles and does not break the lines after it.
  assign discard     = running && !show && head_is_stale;
  assign fifo_read   = show || discard;
  assign line_broken = active && !show && (first_active || line_shown);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_shown <= 1'b0;
    end else if (active) begin
      line_shown <= show;
    end
  end

  // --------------------------------------------------------------------------
  // Underflow status
  // --------------------------------------------------------------------------

  logic underflow_clear_seen;
  logic clear_event;

  always_ff @(posedge clk) begin
    underflow_clear_seen <= underflow_clear_synced;
  end

  assign clear_event = !ring_ignored && (underflow_clear_synced != underflow_clear_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underflow_status <= 1'b0;
    end else begin
      underflow_status <= line_broken || (underflow_status && !clear_event);
    end
  end

  // --------------------------------------------------------------------------
  // Pixel outputs
  // --------------------------------------------------------------------------

  // Cb on even columns, Cr on odd
  logic [79:0] border_group;

  assign border_group = {pixel_shadow.border_cr, pixel_shadow.border_y,
                         pixel_shadow.border_cb, pixel_shadow.border_y,
                         pixel_shadow.border_cr, pixel_shadow.border_y,
                         pixel_shadow.border_cb, pixel_shadow.border_y};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_de   <= 1'b0;
      pix_hs   <= 1'b0;
      pix_vs   <= 1'b0;
      pix_data <= '0;
    end else begin
      pix_de <= active;
      pix_hs <= running && (h_sync_region == pixel_shadow.hsync_polarity);
      pix_vs <= running && (v_sync_region == pixel_shadow.vsync_polarity);
      if (show) begin
        pix_data <= fifo_entry.pixels;
      end else if (active) begin
        pix_data <= border_group;
      end else begin
        pix_data <= '0;
      end
    end
  end

endmodule
