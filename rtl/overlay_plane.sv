// ============================================================================
// overlay_plane.sv
// Overlay window and pixel alignment
// ============================================================================

module overlay_plane
  import orizaba_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Core shadow, stable between frame starts
  input  logic                          enable,
  input  logic [12:0]                   window_x,
  input  logic [12:0]                   window_y,
  input  logic [12:0]                   window_width,
  input  logic [12:0]                   window_lines,
  input  logic                          frame_start,

  // Packed pixel chunks from the unpacker
  input  logic                          chunk_valid,
  input  logic [119:0]                  chunk_data,
  input  logic                          chunk_last,
  output logic                          chunk_ready,

  // Group sequencing
  // verilator lint_off UNUSEDSIGNAL
  input  group_t                        group_next,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                          group_issue,
  output logic                          ready,

  // Pixels of the group issued PLANE_LATENCY cycles earlier
  output logic [LANES*PIXEL_BITS-1:0]   pixels,
  output logic [LANES-1:0]              covered
);

  localparam int QUEUE_PIXELS = 16;
  localparam int QUEUE_PAIRS  = QUEUE_PIXELS / 2;
  localparam int CHUNK_PAIRS  = CHUNK_PIXELS / 2;
  localparam int PAIR_BITS    = 2 * PIXEL_BITS;

  typedef logic signed [14:0] position_t;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic plane_clk;
  logic clock_enable;
  logic pipeline_busy;

  assign clock_enable = enable | frame_start | ~rst_n | pipeline_busy;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (plane_clk)
  );

  // --------------------------------------------------------------------------
  // Window limits
  // --------------------------------------------------------------------------

  // Window edges, also shifted by one group for the group after group_next
  position_t line_top;
  position_t line_bottom;
  position_t next_line_top;
  position_t next_line_bottom;
  position_t left_current;
  position_t right_current;
  position_t left_following;
  position_t right_following;
  logic [LANES-1:0] first_group_covered;

  position_t window_left;
  position_t window_right;

  assign window_left  = $signed({2'b00, window_x});
  assign window_right = $signed({2'b00, window_x}) + $signed({2'b00, window_width});

  always_ff @(posedge plane_clk) begin
    line_top         <= $signed({2'b00, window_y});
    line_bottom      <= $signed({2'b00, window_y}) + $signed({2'b00, window_lines});
    next_line_top    <= $signed({2'b00, window_y}) - 15'sd1;
    next_line_bottom <= $signed({2'b00, window_y}) + $signed({2'b00, window_lines}) - 15'sd1;
    left_current     <= window_left;
    right_current    <= window_right;
    left_following   <= window_left - 15'(LANES);
    right_following  <= window_right - 15'(LANES);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_first
    always_ff @(posedge plane_clk) begin
      first_group_covered[lane] <= (window_left <= $signed(15'(lane))) && (window_right > $signed(15'(lane)));
    end
  end

  // Pixels in the last chunk of a line (2, 4 or 6)
  logic [2:0] last_chunk_pixels;

  function automatic logic [1:0] remainder_three(input logic [11:0] value);
    logic [4:0] digit_sum;
    digit_sum = '0;
    for (int digit = 0; digit < 6; digit++) begin
      digit_sum = digit_sum + 5'(value[2*digit +: 2]);
    end
    return 2'(digit_sum % 5'd3);
  endfunction

  always_ff @(posedge plane_clk) begin
    case (remainder_three(window_width[12:1]))
      2'd1:    last_chunk_pixels <= 3'd2;
      2'd2:    last_chunk_pixels <= 3'd4;
      default: last_chunk_pixels <= 3'd6;
    endcase
  end

  // --------------------------------------------------------------------------
  // Coverage of the next groups
  // --------------------------------------------------------------------------

  position_t        column;
  position_t        line;
  position_t        left_gap;
  position_t        right_gap;
  position_t        left_gap_following;
  position_t        right_gap_following;
  logic             line_inside;
  logic             next_line_inside;
  logic [LANES-1:0] covered_current;
  logic [LANES-1:0] covered_same_line;
  logic [LANES-1:0] covered_following;

  assign column              = $signed({2'b00, group_next.column});
  assign line                = $signed({2'b00, group_next.line});
  assign left_gap            = left_current - column;
  assign right_gap           = right_current - column;
  assign left_gap_following  = left_following - column;
  assign right_gap_following = right_following - column;
  assign line_inside         = enable && (line >= line_top) && (line < line_bottom);
  assign next_line_inside    = enable && (line >= next_line_top) && (line < next_line_bottom);

  // Lane l is inside when left_gap <= l < right_gap
  for (genvar lane = 0; lane < LANES; lane++) begin : g_cover
    assign covered_current[lane]   = line_inside && (left_gap <= $signed(15'(lane))) && (right_gap > $signed(15'(lane)));
    assign covered_same_line[lane] = line_inside && (left_gap_following <= $signed(15'(lane))) && (right_gap_following > $signed(15'(lane)));
  end

  assign covered_following = group_next.line_last ? (first_group_covered & {LANES{next_line_inside}}) : covered_same_line;

  function automatic logic [2:0] pixel_need(input logic [LANES-1:0] mask);
    logic [2:0] total;
    total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total = total + 3'(mask[lane]);
    end
    return total;
  endfunction

  // Lanes ahead of the first covered one, at the left window edge
  function automatic logic [1:0] pixel_lead(input logic [LANES-1:0] mask);
    logic [1:0] lead;
    lead = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (mask[lane]) begin
        lead = 2'(lane);
      end
    end
    return lead;
  endfunction

  // --------------------------------------------------------------------------
  // Pixel queue
  // --------------------------------------------------------------------------

  // Pixels of the group in group_next, registered for this cycle
  logic [LANES-1:0] group_covered;
  logic [2:0]       group_need;
  logic [1:0]       group_lead;
  logic             group_ready;

  logic [PAIR_BITS-1:0] pair_slots [QUEUE_PAIRS];
  logic [4:0]           queue_count;
  logic [3:0]           read_pointer;
  logic [2:0]           write_pair;

  logic       chunk_taken;
  logic [2:0] pushed_pixels;
  logic [4:0] count_kept;
  logic [4:0] count_after_issue;

  assign chunk_ready       = enable && !frame_start && (queue_count <= 5'(QUEUE_PIXELS - CHUNK_PIXELS));
  assign chunk_taken       = chunk_valid && chunk_ready;
  assign pushed_pixels     = !chunk_taken ? 3'd0 : (chunk_last ? last_chunk_pixels : 3'd6);
  assign count_kept        = queue_count + 5'(pushed_pixels);
  assign count_after_issue = count_kept - 5'(group_need);

  // A group is only issued while group_ready is high, so it finds its pixels
  // in the queue, and they are read and released in the issue cycle.
  always_ff @(posedge plane_clk) begin
    if (!rst_n) begin
      group_covered <= '0;
      group_need    <= '0;
      group_lead    <= '0;
      group_ready   <= 1'b0;
      queue_count   <= '0;
      read_pointer  <= '0;
      write_pair    <= '0;
    end else begin
      if (group_issue) begin
        group_covered <= covered_following;
        group_need    <= pixel_need(covered_following);
        group_lead    <= pixel_lead(covered_following);
      end else begin
        group_covered <= covered_current;
        group_need    <= pixel_need(covered_current);
        group_lead    <= pixel_lead(covered_current);
      end

      // The limits and group_next are new from the cycle after frame_start,
      // so ready stays low in that cycle too.
      if (frame_start) begin
        group_ready  <= 1'b0;
        queue_count  <= '0;
        read_pointer <= '0;
        write_pair   <= '0;
      end else begin
        if (group_issue) begin
          group_ready  <= count_after_issue >= 5'(pixel_need(covered_following));
          queue_count  <= count_after_issue;
          read_pointer <= read_pointer + 4'(group_need);
        end else begin
          group_ready <= count_kept >= 5'(pixel_need(covered_current));
          queue_count <= count_kept;
        end
        if (chunk_taken) begin
          write_pair <= write_pair + 3'(pushed_pixels >> 1);
        end
      end
    end
  end

  assign ready = !enable || (group_ready && !frame_start);

  for (genvar pair = 0; pair < QUEUE_PAIRS; pair++) begin : g_pair
    logic [2:0]           offset;
    logic [PAIR_BITS-1:0] chunk_pair;

    assign offset = 3'(pair) - write_pair;

    always_comb begin
      case (offset)
        3'd0:    chunk_pair = chunk_data[0 +: PAIR_BITS];
        3'd1:    chunk_pair = chunk_data[PAIR_BITS +: PAIR_BITS];
        default: chunk_pair = chunk_data[2 * PAIR_BITS +: PAIR_BITS];
      endcase
    end

    always_ff @(posedge plane_clk) begin
      if (chunk_taken && (offset < 3'(CHUNK_PAIRS))) begin
        pair_slots[pair] <= chunk_pair;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Aligner and output pipeline
  // --------------------------------------------------------------------------

  logic [3:0]                  lane_base;
  logic [LANES*PIXEL_BITS-1:0] lane_pixels;

  assign lane_base = read_pointer - 4'(group_lead);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_align
    logic [3:0]           slot;
    logic [PAIR_BITS-1:0] pair_pixels;

    assign slot        = lane_base + 4'(lane);
    assign pair_pixels = pair_slots[slot[3:1]];

    assign lane_pixels[lane * PIXEL_BITS +: PIXEL_BITS] = slot[0] ? pair_pixels[PAIR_BITS-1:PIXEL_BITS] : pair_pixels[PIXEL_BITS-1:0];
  end

  logic [LANES*PIXEL_BITS-1:0] pixel_stage   [PLANE_LATENCY];
  logic [LANES-1:0]            covered_stage [PLANE_LATENCY];

  always_ff @(posedge plane_clk) begin
    pixel_stage[0] <= lane_pixels;
    for (int stage = 1; stage < PLANE_LATENCY; stage++) begin
      pixel_stage[stage] <= pixel_stage[stage - 1];
    end
  end

  always_ff @(posedge plane_clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < PLANE_LATENCY; stage++) begin
        covered_stage[stage] <= '0;
      end
    end else begin
      covered_stage[0] <= group_issue ? group_covered : '0;
      for (int stage = 1; stage < PLANE_LATENCY; stage++) begin
        covered_stage[stage] <= covered_stage[stage - 1];
      end
    end
  end

  always_comb begin
    pipeline_busy = 1'b0;
    for (int stage = 0; stage < PLANE_LATENCY; stage++) begin
      pipeline_busy = pipeline_busy | (|covered_stage[stage]);
    end
  end

  assign pixels  = pixel_stage[PLANE_LATENCY-1];
  assign covered = covered_stage[PLANE_LATENCY-1];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n && group_issue && enable) begin
      assert (ready) else $error("overlay_plane: group issued while not ready");
      assert (5'(group_need) <= queue_count) else $error("overlay_plane: queue underrun");
    end
    if (rst_n && chunk_taken) begin
      assert (count_kept <= 5'(QUEUE_PIXELS)) else $error("overlay_plane: queue overrun");
    end
  end

endmodule
