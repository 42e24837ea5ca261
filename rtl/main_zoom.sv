// ============================================================================
// main_zoom.sv
// Main video line buffers and bilinear zoom
// ============================================================================

module main_zoom
  import orizaba_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Core shadow, stable between frame starts
  input  logic                          enable,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]                   src_width,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [12:0]                   src_lines,
  input  logic [12:0]                   step_x,
  input  logic [12:0]                   step_y,
  input  logic                          frame_start,

  // Luma and chroma chunks from the unpackers
  input  logic                          luma_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [119:0]                  luma_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                          luma_last,
  output logic                          luma_ready,
  input  logic                          chroma_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [119:0]                  chroma_data,
  input  logic                          chroma_last,
  // verilator lint_on UNUSEDSIGNAL
  output logic                          chroma_ready,

  // Group sequencing
  // verilator lint_off UNUSEDSIGNAL
  input  group_t                        group_next,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                          group_issue,
  output logic                          ready,

  // Pixels of the group issued PLANE_LATENCY cycles earlier
  output logic [LANES*PIXEL_BITS-1:0]   pixels
);

  localparam int LINES = 3;
  localparam int BANKS = 3;
  localparam int WORD_BITS = CHUNK_PIXELS * PIXEL_BITS;
  localparam int WINDOW_PIXELS = 2 * CHUNK_PIXELS;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic logic [1:0] modulo_three(input logic [13:0] value);
    logic [4:0] digit_sum;
    digit_sum = '0;
    for (int digit = 0; digit < 7; digit++) begin
      digit_sum = digit_sum + {3'b000, value[2*digit +: 2]};
    end
    return 2'(digit_sum % 5'd3);
  endfunction

  // lerp of the specification over three stages: difference, product, then
  // rounding and sum
  function automatic logic signed [16:0] lerp_product(
    input logic signed [10:0] difference,
    input logic [5:0]         weight
  );
    return 17'(difference) * $signed({11'd0, weight});
  endfunction

  function automatic logic [9:0] lerp_round(
    input logic [9:0]         base,
    input logic signed [16:0] product
  );
    return base + 10'((product + 17'sd32) >>> 6);
  endfunction

  function automatic logic signed [10:0] sample_difference(
    input logic [9:0] first,
    input logic [9:0] second
  );
    return $signed({1'b0, second}) - $signed({1'b0, first});
  endfunction

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic gate_enable;
  logic zoom_clk;

  assign gate_enable = enable | frame_start | ~rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (zoom_clk)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  // Derived from the shadow through up to five register stages. The tracker
  // waits for settle_count to saturate after every frame start, so no group
  // of a new frame sees a value of the old one.
  logic [12:0] cfg_step_x;
  logic [12:0] cfg_step_y;
  logic [11:0] cfg_width;
  logic [12:0] cfg_last_row;
  logic [1:0]  cfg_last_row_buffer;
  logic [14:0] cfg_lane_step [LANES+1];
  logic [3:0]  cfg_last_pixel;
  logic [11:0] cfg_edge_start;
  logic [7:0]  cfg_edge_quotient;
  logic [11:0] cfg_edge_held;
  logic [4:0]  cfg_edge_remainder;
  logic [11:0] cfg_edge_pixel;
  logic [7:0]  cfg_edge_address;
  logic [7:0]  cfg_edge_address_next;
  logic [1:0]  cfg_edge_bank;
  logic [3:0]  cfg_edge_base;

  always_ff @(posedge zoom_clk) begin
    cfg_step_x   <= (step_x > 13'h1000) ? 13'h1000 : step_x;
    cfg_step_y   <= (step_y > 13'h1000) ? 13'h1000 : step_y;
    cfg_width    <= (src_width[11:1] == '0) ? 12'd2 : {src_width[11:1], 1'b0};
    cfg_last_row <= (src_lines == '0) ? 13'd0 : src_lines - 13'd1;

    cfg_last_row_buffer <= modulo_three({1'b0, cfg_last_row});
    cfg_last_pixel      <= 4'(cfg_width - 12'd1);
    cfg_edge_start      <= cfg_width - 12'd2;
    for (int lane = 0; lane <= LANES; lane++) begin
      cfg_lane_step[lane] <= 15'(cfg_step_x) * 15'(lane);
    end

    // Word of pixel W - 2 by a reciprocal, floor(x / 18) = (x * 3641) >> 16 for x < 4096
    cfg_edge_quotient     <= 8'(({12'd0, cfg_edge_start} * 24'd3641) >> 16);
    cfg_edge_held         <= cfg_edge_start;
    cfg_edge_address      <= cfg_edge_quotient;
    cfg_edge_address_next <= cfg_edge_quotient + 8'd1;
    cfg_edge_remainder    <= 5'(cfg_edge_held - 12'(cfg_edge_quotient) * 12'd18);
    cfg_edge_pixel        <= cfg_edge_held;

    if (cfg_edge_remainder >= 5'd12) begin
      cfg_edge_bank <= 2'd2;
      cfg_edge_base <= 4'(cfg_edge_pixel - 12'(cfg_edge_remainder - 5'd12));
    end else if (cfg_edge_remainder >= 5'd6) begin
      cfg_edge_bank <= 2'd1;
      cfg_edge_base <= 4'(cfg_edge_pixel - 12'(cfg_edge_remainder - 5'd6));
    end else begin
      cfg_edge_bank <= 2'd0;
      cfg_edge_base <= 4'(cfg_edge_pixel - 12'(cfg_edge_remainder));
    end
  end

  logic [2:0] settle_count;
  logic       settled;

  always_ff @(posedge zoom_clk) begin
    if (!rst_n || frame_start) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign settled = (settle_count == 3'd7);

  // --------------------------------------------------------------------------
  // Fill
  // --------------------------------------------------------------------------

  logic [12:0]          fill_line;
  logic [1:0]           fill_buffer;
  logic [1:0]           fill_bank;
  logic [7:0]           fill_address;
  logic [12:0]          fill_line_next;
  logic [1:0]           fill_buffer_next;
  logic [1:0]           fill_bank_next;
  logic [7:0]           fill_address_next;
  logic                 fill_room;
  logic                 fill_allowed;
  logic                 fill_accept;
  logic [WORD_BITS-1:0] fill_word;
  logic [13:0]          release_line;
  logic                 release_valid;

  assign fill_allowed = enable & ~frame_start & fill_room;
  assign luma_ready   = fill_allowed & chroma_valid;
  assign chroma_ready = fill_allowed & luma_valid;
  assign fill_accept  = fill_allowed & luma_valid & chroma_valid;

  for (genvar pixel = 0; pixel < CHUNK_PIXELS; pixel++) begin : g_merge
    assign fill_word[PIXEL_BITS*pixel +: 10]      = luma_data[PIXEL_BITS*pixel +: 10];
    assign fill_word[PIXEL_BITS*pixel + 10 +: 10] = chroma_data[PIXEL_BITS*pixel +: 10];
  end

  always_comb begin
    fill_line_next    = fill_line;
    fill_buffer_next  = fill_buffer;
    fill_bank_next    = fill_bank;
    fill_address_next = fill_address;
    if (!rst_n || frame_start) begin
      fill_line_next    = '0;
      fill_buffer_next  = '0;
      fill_bank_next    = '0;
      fill_address_next = '0;
    end else if (fill_accept) begin
      if (luma_last) begin
        fill_line_next    = fill_line + 13'd1;
        fill_buffer_next  = (fill_buffer == 2'd2) ? 2'd0 : fill_buffer + 2'd1;
        fill_bank_next    = '0;
        fill_address_next = '0;
      end else if (fill_bank == 2'd2) begin
        fill_bank_next    = '0;
        fill_address_next = fill_address + 8'd1;
      end else begin
        fill_bank_next = fill_bank + 2'd1;
      end
    end
  end

  // A line may overwrite line - 3 only once no group can still read it. The
  // room is taken from the next state, so it is exact and still registered.
  always_ff @(posedge zoom_clk) begin
    fill_line    <= fill_line_next;
    fill_buffer  <= fill_buffer_next;
    fill_bank    <= fill_bank_next;
    fill_address <= fill_address_next;
    fill_room    <= (fill_line_next < 13'd3) |
                    (release_valid & ({1'b0, fill_line_next} <= release_line));
  end

  // --------------------------------------------------------------------------
  // Line tracker
  // --------------------------------------------------------------------------

  // The tracked line is the output line of group_next, and the line ahead is
  // prepared two cycles before it is needed. Top and bottom are the source
  // lines j0 and j1 with their clamps.
  logic        track_valid;
  logic [12:0] track_line;
  logic [12:0] track_top;
  logic [12:0] track_bottom;
  logic [5:0]  track_weight;
  logic [1:0]  track_top_buffer;
  logic [1:0]  track_bottom_buffer;
  logic        track_filled;

  logic [12:0] ahead_line;
  logic [25:0] ahead_position;
  logic [1:0]  ahead_age;
  logic        ahead_ready;
  logic [12:0] ahead_top;
  logic [12:0] ahead_bottom;
  logic [5:0]  ahead_weight;
  logic [1:0]  ahead_top_buffer;
  logic [1:0]  ahead_bottom_buffer;
  logic        ahead_filled;

  logic        tracker_clear;
  logic        advance;
  logic [13:0] ahead_row;
  logic [1:0]  ahead_row_buffer;

  assign tracker_clear = !rst_n || frame_start || !settled;
  assign ahead_ready   = (ahead_age == 2'd2);
  assign ahead_row     = ahead_position[25:12];

  // Decided a cycle ahead to keep the line compare off the wide enable.
  // Meanwhile groups of the new line take the values ahead.
  always_ff @(posedge zoom_clk) begin
    if (tracker_clear) begin
      advance <= 1'b0;
    end else begin
      advance <= ahead_ready & ~advance & (~track_valid | (group_next.line > track_line));
    end
  end

  assign ahead_row_buffer = modulo_three(ahead_row);

  always_ff @(posedge zoom_clk) begin
    if (ahead_row >= {1'b0, cfg_last_row}) begin
      ahead_top        <= cfg_last_row;
      ahead_top_buffer <= cfg_last_row_buffer;
    end else begin
      ahead_top        <= ahead_row[12:0];
      ahead_top_buffer <= ahead_row_buffer;
    end
    if (ahead_row + 14'd1 >= {1'b0, cfg_last_row}) begin
      ahead_bottom        <= cfg_last_row;
      ahead_bottom_buffer <= cfg_last_row_buffer;
    end else begin
      ahead_bottom        <= ahead_row[12:0] + 13'd1;
      ahead_bottom_buffer <= (ahead_row_buffer == 2'd2) ? 2'd0 : ahead_row_buffer + 2'd1;
    end
    ahead_weight <= ahead_position[11:6];
    ahead_filled <= (ahead_bottom < fill_line);
  end

  always_ff @(posedge zoom_clk) begin
    if (tracker_clear) begin
      track_valid    <= 1'b0;
      ahead_line     <= '0;
      ahead_position <= '0;
      ahead_age      <= '0;
    end else if (advance) begin
      track_valid    <= 1'b1;
      ahead_line     <= ahead_line + 13'd1;
      ahead_position <= ahead_position + 26'(cfg_step_y);
      ahead_age      <= '0;
    end else if (!ahead_ready) begin
      ahead_age <= ahead_age + 2'd1;
    end
  end

  always_ff @(posedge zoom_clk) begin
    if (advance) begin
      track_line          <= ahead_line;
      track_top           <= ahead_top;
      track_bottom        <= ahead_bottom;
      track_weight        <= ahead_weight;
      track_top_buffer    <= ahead_top_buffer;
      track_bottom_buffer <= ahead_bottom_buffer;
      track_filled        <= ahead_filled;
    end else begin
      track_filled <= (track_bottom < fill_line);
    end
  end

  // Fill writes and group reads decided in one cycle meet at the same macro
  // edge. The fill room is registered, so the release follows the tracked
  // line of the cycle before, which no group issued since can precede.
  assign release_line  = {1'b0, track_top} + 14'd2;
  assign release_valid = track_valid & ~tracker_clear;

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  logic line_is_track;
  logic line_is_ahead;

  assign line_is_track = (group_next.line == track_line);
  assign line_is_ahead = (group_next.line == ahead_line);

  assign ready = ~enable |
                 (~frame_start & track_valid & line_is_track & track_filled) |
                 (~frame_start & track_valid & ahead_ready & line_is_ahead & ahead_filled);

  // --------------------------------------------------------------------------
  // Column stepping
  // --------------------------------------------------------------------------

  // Lane 0 of the next group of a line sits LANES * SX further on. The
  // position is kept as word (address, bank), pixel offset in the word and
  // fraction, so that no division is needed per group, and as the distance
  // to pixel W - 2, whose sign tells that lane 0 has reached the edge.
  logic [11:0]        predict_fraction;
  logic [2:0]         predict_offset;
  logic [7:0]         predict_address;
  logic [7:0]         predict_address_next;
  logic [1:0]         predict_bank;
  logic [13:0]        predict_pixel;
  logic signed [14:0] predict_room;

  logic [11:0]        issue_fraction;
  logic [2:0]         issue_offset;
  logic [7:0]         issue_address;
  logic [7:0]         issue_address_next;
  logic [1:0]         issue_bank;
  logic [13:0]        issue_pixel;
  logic signed [14:0] issue_room;

  always_comb begin
    if (group_next.line_first) begin
      issue_fraction     = '0;
      issue_offset       = '0;
      issue_address      = '0;
      issue_address_next = 8'd1;
      issue_bank         = '0;
      issue_pixel        = '0;
      issue_room         = $signed({3'd0, cfg_edge_start});
    end else begin
      issue_fraction     = predict_fraction;
      issue_offset       = predict_offset;
      issue_address      = predict_address;
      issue_address_next = predict_address_next;
      issue_bank         = predict_bank;
      issue_pixel        = predict_pixel;
      issue_room         = predict_room;
    end
  end

  logic [12:0] step_fraction_sum;
  logic [2:0]  step_pixels;
  logic [3:0]  step_offset_sum;
  logic        step_word;
  logic        step_wrap;

  assign step_fraction_sum = {1'b0, issue_fraction} + {1'b0, cfg_lane_step[LANES][11:0]};
  assign step_pixels       = cfg_lane_step[LANES][14:12] + {2'b00, step_fraction_sum[12]};
  assign step_offset_sum   = {1'b0, issue_offset} + {1'b0, step_pixels};
  assign step_word         = (step_offset_sum >= 4'd6);
  assign step_wrap         = step_word & (issue_bank == 2'd2);

  always_ff @(posedge zoom_clk) begin
    if (group_issue) begin
      predict_fraction     <= step_fraction_sum[11:0];
      predict_offset       <= step_word ? 3'(step_offset_sum - 4'd6) : step_offset_sum[2:0];
      predict_bank         <= step_wrap ? 2'd0 : (step_word ? issue_bank + 2'd1 : issue_bank);
      predict_address      <= step_wrap ? issue_address_next : issue_address;
      predict_address_next <= step_wrap ? issue_address_next + 8'd1 : issue_address_next;
      predict_pixel        <= issue_pixel + 14'(step_pixels);
      predict_room         <= issue_room - $signed({12'd0, step_pixels});
    end
  end

  // --------------------------------------------------------------------------
  // Word addresses
  // --------------------------------------------------------------------------

  // The group reads words w and w + 1 of both source lines, w being the word
  // of pixel 2 * floor(i0 / 2), with i0 = min(i, W - 1) of lane 0. At steps
  // up to 1.0 the last tap is at most i0 + LANES + 2, so every tap lies in
  // the eight pixels from 2 * floor(i0 / 2) on. That pixel sits at offset 0,
  // 2 or 4 of word w, so the two words always hold them. A lane at or past
  // the edge only needs W - 2 and W - 1, which share the last word because
  // W is even.
  logic       at_edge;
  logic [7:0] base_address;
  logic [7:0] base_address_next;
  logic [1:0] base_bank;
  logic [3:0] base_pixel;
  logic [1:0] issue_top_buffer;
  logic [1:0] issue_bottom_buffer;
  logic [7:0] bank_address [BANKS];
  logic [2:0] read_bank_hit;
  logic [2:0] read_line_hit;

  assign at_edge = issue_room[14];

  always_comb begin
    if (at_edge) begin
      base_address      = cfg_edge_address;
      base_address_next = cfg_edge_address_next;
      base_bank         = cfg_edge_bank;
      base_pixel        = cfg_edge_base;
    end else begin
      base_address      = issue_address;
      base_address_next = issue_address_next;
      base_bank         = issue_bank;
      base_pixel        = issue_pixel[3:0] - {1'b0, issue_offset};
    end
  end

  assign issue_top_buffer    = line_is_track ? track_top_buffer : ahead_top_buffer;
  assign issue_bottom_buffer = line_is_track ? track_bottom_buffer : ahead_bottom_buffer;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_address
    assign bank_address[bank]  = (2'(bank) < base_bank) ? base_address_next : base_address;
    assign read_bank_hit[bank] = (2'(bank) == base_bank) | (2'((bank + 2) % 3) == base_bank);
  end

  for (genvar line = 0; line < LINES; line++) begin : g_line_hit
    assign read_line_hit[line] = (2'(line) == issue_top_buffer) | (2'(line) == issue_bottom_buffer);
  end

  // --------------------------------------------------------------------------
  // Line buffers
  // --------------------------------------------------------------------------

  logic                 group_read;
  logic [WORD_BITS-1:0] read_data [LINES][BANKS];

  assign group_read = group_issue & enable;

  for (genvar line = 0; line < LINES; line++) begin : g_line
    logic [WORD_BITS-1:0] write_word;

    always_ff @(posedge zoom_clk) begin
      if (fill_accept && fill_buffer == 2'(line)) begin
        write_word <= fill_word;
      end
    end

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      logic         fill_hit;
      logic         read_hit;
      logic         macro_enable;
      logic         macro_write;
      logic [7:0]   macro_address;
      // verilator lint_off UNUSEDSIGNAL
      logic [127:0] macro_data;
      // verilator lint_on UNUSEDSIGNAL

      assign fill_hit = fill_accept & (fill_buffer == 2'(line)) & (fill_bank == 2'(bank));
      assign read_hit = group_read & read_line_hit[line] & read_bank_hit[bank];

      always_ff @(posedge zoom_clk) begin
        if (!rst_n) begin
          macro_enable <= 1'b0;
          macro_write  <= 1'b0;
        end else begin
          macro_enable <= fill_hit | read_hit;
          macro_write  <= fill_hit;
        end
        macro_address <= fill_hit ? fill_address : bank_address[bank];
      end

      sram_256x128 u_sram (
        .clk        (zoom_clk),
        .enable     (macro_enable),
        .write      (macro_write),
        .address    (macro_address),
        .write_data ({8'h00, write_word}),
        .read_data  (macro_data)
      );

      assign read_data[line][bank] = macro_data[WORD_BITS-1:0];

      assert property (@(posedge zoom_clk) disable iff (rst_n !== 1'b1) !(fill_hit && read_hit))
        else $error("line buffer %0d bank %0d written and read in one cycle", line, bank);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1, issued group
  // --------------------------------------------------------------------------

  logic [11:0] s1_fraction;
  logic [13:0] s1_pixel;
  logic        s1_parity;
  logic [3:0]  s1_base;
  logic [1:0]  s1_bank;
  logic [1:0]  s1_top_buffer;
  logic [1:0]  s1_bottom_buffer;
  logic [5:0]  s1_weight;

  always_ff @(posedge zoom_clk) begin
    s1_fraction      <= issue_fraction;
    s1_pixel         <= issue_pixel;
    s1_parity        <= group_next.column[0];
    s1_base          <= base_pixel;
    s1_bank          <= base_bank;
    s1_top_buffer    <= issue_top_buffer;
    s1_bottom_buffer <= issue_bottom_buffer;
    s1_weight        <= line_is_track ? track_weight : ahead_weight;
  end

  // --------------------------------------------------------------------------
  // Stage 2, lane positions
  // --------------------------------------------------------------------------

  logic [13:0] lane_pixel [LANES];
  logic [5:0]  lane_luma_weight [LANES];
  logic [5:0]  lane_chroma_weight [LANES];
  logic [8:0]  word_select [2][2];
  logic [1:0]  s1_bank_next;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_position
    // verilator lint_off UNUSEDSIGNAL
    logic [15:0] lane_sum;
    // verilator lint_on UNUSEDSIGNAL

    assign lane_sum                 = {4'd0, s1_fraction} + {1'b0, cfg_lane_step[lane]};
    assign lane_pixel[lane]         = s1_pixel + {10'd0, lane_sum[15:12]};
    assign lane_luma_weight[lane]   = lane_sum[11:6];
    assign lane_chroma_weight[lane] = {lane_pixel[lane][0], lane_sum[11:7]};
  end

  // One-hot selects of the nine macros, registered so that only an AND-OR
  // stands between the macro outputs and the window registers
  assign s1_bank_next = (s1_bank == 2'd2) ? 2'd0 : s1_bank + 2'd1;

  for (genvar line = 0; line < LINES; line++) begin : g_word_select
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign word_select[0][0][BANKS*line + bank] = (s1_top_buffer == 2'(line)) & (s1_bank == 2'(bank));
      assign word_select[0][1][BANKS*line + bank] = (s1_top_buffer == 2'(line)) & (s1_bank_next == 2'(bank));
      assign word_select[1][0][BANKS*line + bank] = (s1_bottom_buffer == 2'(line)) & (s1_bank == 2'(bank));
      assign word_select[1][1][BANKS*line + bank] = (s1_bottom_buffer == 2'(line)) & (s1_bank_next == 2'(bank));
    end
  end

  logic [13:0] s2_pixel [LANES];
  logic [5:0]  s2_luma_weight [LANES];
  logic [5:0]  s2_chroma_weight [LANES];
  logic [8:0]  s2_word_select [2][2];
  logic        s2_parity;
  logic [3:0]  s2_base;
  logic [5:0]  s2_weight;

  always_ff @(posedge zoom_clk) begin
    s2_pixel         <= lane_pixel;
    s2_luma_weight   <= lane_luma_weight;
    s2_chroma_weight <= lane_chroma_weight;
    s2_word_select   <= word_select;
    s2_parity        <= s1_parity;
    s2_base          <= s1_base;
    s2_weight        <= s1_weight;
  end

  // --------------------------------------------------------------------------
  // Stage 3, bank mux and taps with clamps
  // --------------------------------------------------------------------------

  // Taps are kept as offsets from the first pixel of word w. Their distance
  // from it is below 12, so four bits of each position suffice.
  logic [2*WORD_BITS-1:0] bank_window [2];
  logic [3:0]             tap_luma_first [LANES];
  logic [3:0]             tap_luma_second [LANES];
  logic [3:0]             tap_chroma_first [LANES];
  logic [3:0]             tap_chroma_second [LANES];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      bank_window[slot] = '0;
      for (int line = 0; line < LINES; line++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          bank_window[slot] = bank_window[slot] |
                              ({{WORD_BITS{s2_word_select[slot][1][BANKS*line + bank]}},
                                {WORD_BITS{s2_word_select[slot][0][BANKS*line + bank]}}} &
                               {read_data[line][bank], read_data[line][bank]});
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_taps
    logic [14:0] reach;
    logic        clamp_first;
    logic        clamp_second;
    logic        clamp_chroma_second;
    logic        parity;
    logic [3:0]  pair;
    logic [3:0]  last_pair;

    assign reach               = {1'b0, s2_pixel[lane]};
    assign clamp_first         = (reach + 15'd1 >= {3'd0, cfg_width});
    assign clamp_second        = (reach + 15'd2 >= {3'd0, cfg_width});
    assign clamp_chroma_second = (reach + 15'd4 >= {3'd0, cfg_width});
    assign parity              = s2_parity ^ 1'(lane % 2);
    assign pair                = {s2_pixel[lane][3:1], 1'b0} + {3'd0, parity};
    assign last_pair           = cfg_edge_start[3:0] + {3'd0, parity};

    assign tap_luma_first[lane]    = (clamp_first ? cfg_last_pixel : s2_pixel[lane][3:0]) - s2_base;
    assign tap_luma_second[lane]   = (clamp_second ? cfg_last_pixel : s2_pixel[lane][3:0] + 4'd1) - s2_base;
    assign tap_chroma_first[lane]  = (clamp_second ? last_pair : pair) - s2_base;
    assign tap_chroma_second[lane] = (clamp_chroma_second ? last_pair : pair + 4'd2) - s2_base;
  end

  logic [2*WORD_BITS-1:0] s3_window [2];
  logic [3:0]             s3_luma_first [LANES];
  logic [3:0]             s3_luma_second [LANES];
  logic [3:0]             s3_chroma_first [LANES];
  logic [3:0]             s3_chroma_second [LANES];
  logic [5:0]             s3_luma_weight [LANES];
  logic [5:0]             s3_chroma_weight [LANES];
  logic [5:0]             s3_weight;

  always_ff @(posedge zoom_clk) begin
    s3_window        <= bank_window;
    s3_luma_first    <= tap_luma_first;
    s3_luma_second   <= tap_luma_second;
    s3_chroma_first  <= tap_chroma_first;
    s3_chroma_second <= tap_chroma_second;
    s3_luma_weight   <= s2_luma_weight;
    s3_chroma_weight <= s2_chroma_weight;
    s3_weight        <= s2_weight;
  end

  // --------------------------------------------------------------------------
  // Stage 4, tap selection
  // --------------------------------------------------------------------------

  logic [9:0]         select_luma_base [2][LANES];
  logic signed [10:0] select_luma_difference [2][LANES];
  logic [9:0]         select_chroma_base [2][LANES];
  logic signed [10:0] select_chroma_difference [2][LANES];

  for (genvar slot = 0; slot < 2; slot++) begin : g_select
    logic [PIXEL_BITS-1:0] window_pixel [16];

    for (genvar position = 0; position < 16; position++) begin : g_pixel
      if (position < WINDOW_PIXELS) begin : g_used
        assign window_pixel[position] = s3_window[slot][PIXEL_BITS*position +: PIXEL_BITS];
      end else begin : g_unused
        assign window_pixel[position] = '0;
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [9:0] luma_first;
      logic [9:0] luma_second;
      logic [9:0] chroma_first;
      logic [9:0] chroma_second;

      assign luma_first    = window_pixel[s3_luma_first[lane]][9:0];
      assign luma_second   = window_pixel[s3_luma_second[lane]][9:0];
      assign chroma_first  = window_pixel[s3_chroma_first[lane]][19:10];
      assign chroma_second = window_pixel[s3_chroma_second[lane]][19:10];

      assign select_luma_base[slot][lane]         = luma_first;
      assign select_luma_difference[slot][lane]   = sample_difference(luma_first, luma_second);
      assign select_chroma_base[slot][lane]       = chroma_first;
      assign select_chroma_difference[slot][lane] = sample_difference(chroma_first, chroma_second);
    end
  end

  logic [9:0]         s4_luma_base [2][LANES];
  logic signed [10:0] s4_luma_difference [2][LANES];
  logic [9:0]         s4_chroma_base [2][LANES];
  logic signed [10:0] s4_chroma_difference [2][LANES];
  logic [5:0]         s4_luma_weight [LANES];
  logic [5:0]         s4_chroma_weight [LANES];
  logic [5:0]         s4_weight;

  always_ff @(posedge zoom_clk) begin
    s4_luma_base         <= select_luma_base;
    s4_luma_difference   <= select_luma_difference;
    s4_chroma_base       <= select_chroma_base;
    s4_chroma_difference <= select_chroma_difference;
    s4_luma_weight       <= s3_luma_weight;
    s4_chroma_weight     <= s3_chroma_weight;
    s4_weight            <= s3_weight;
  end

  // --------------------------------------------------------------------------
  // Stages 5 to 8, horizontal then vertical lerp
  // --------------------------------------------------------------------------

  logic [9:0]         s5_luma_base [2][LANES];
  logic signed [16:0] s5_luma_product [2][LANES];
  logic [9:0]         s5_chroma_base [2][LANES];
  logic signed [16:0] s5_chroma_product [2][LANES];
  logic [5:0]         s5_weight;
  logic [9:0]         s6_luma_base [LANES];
  logic signed [10:0] s6_luma_difference [LANES];
  logic [9:0]         s6_chroma_base [LANES];
  logic signed [10:0] s6_chroma_difference [LANES];
  logic [5:0]         s6_weight;
  logic [9:0]         s7_luma_base [LANES];
  logic signed [16:0] s7_luma_product [LANES];
  logic [9:0]         s7_chroma_base [LANES];
  logic signed [16:0] s7_chroma_product [LANES];
  logic [9:0]         s8_luma [LANES];
  logic [9:0]         s8_chroma [LANES];

  always_ff @(posedge zoom_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < 2; slot++) begin
        s5_luma_base[slot][lane]      <= s4_luma_base[slot][lane];
        s5_luma_product[slot][lane]   <= lerp_product(s4_luma_difference[slot][lane], s4_luma_weight[lane]);
        s5_chroma_base[slot][lane]    <= s4_chroma_base[slot][lane];
        s5_chroma_product[slot][lane] <= lerp_product(s4_chroma_difference[slot][lane], s4_chroma_weight[lane]);
      end

      s6_luma_base[lane]         <= lerp_round(s5_luma_base[0][lane], s5_luma_product[0][lane]);
      s6_luma_difference[lane]   <= sample_difference(lerp_round(s5_luma_base[0][lane], s5_luma_product[0][lane]),
                                                      lerp_round(s5_luma_base[1][lane], s5_luma_product[1][lane]));
      s6_chroma_base[lane]       <= lerp_round(s5_chroma_base[0][lane], s5_chroma_product[0][lane]);
      s6_chroma_difference[lane] <= sample_difference(lerp_round(s5_chroma_base[0][lane], s5_chroma_product[0][lane]),
                                                      lerp_round(s5_chroma_base[1][lane], s5_chroma_product[1][lane]));

      s7_luma_base[lane]      <= s6_luma_base[lane];
      s7_luma_product[lane]   <= lerp_product(s6_luma_difference[lane], s6_weight);
      s7_chroma_base[lane]    <= s6_chroma_base[lane];
      s7_chroma_product[lane] <= lerp_product(s6_chroma_difference[lane], s6_weight);

      s8_luma[lane]   <= lerp_round(s7_luma_base[lane], s7_luma_product[lane]);
      s8_chroma[lane] <= lerp_round(s7_chroma_base[lane], s7_chroma_product[lane]);
    end
    s5_weight <= s4_weight;
    s6_weight <= s5_weight;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pixels
    assign pixels[PIXEL_BITS*lane +: PIXEL_BITS] = {s8_chroma[lane], s8_luma[lane]};
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge zoom_clk) disable iff (rst_n !== 1'b1) !(fill_accept && (luma_last != chroma_last)))
    else $error("luma and chroma chunks disagree on the line end");

endmodule
