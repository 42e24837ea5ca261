// ============================================================================
// pip_scaler.sv
// Picture-in-picture line buffers and bilinear scaler
// ============================================================================

module pip_scaler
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
  input  logic [10:0]                   src_width,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [12:0]                   src_lines,
  input  logic [12:0]                   step_x,
  input  logic [12:0]                   step_y,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [12:0]                   window_x,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [12:0]                   window_y,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [12:0]                   window_width,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [12:0]                   window_lines,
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
  output logic [LANES*PIXEL_BITS-1:0]   pixels,
  output logic [LANES-1:0]              covered
);

  localparam int LINES = 3;
  localparam int WORD_BITS = CHUNK_PIXELS * PIXEL_BITS;
  localparam int WINDOW_PIXELS = 3 * CHUNK_PIXELS;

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

  // The gate stays open until no covered lane is left in the pipeline, so
  // that covered reads 0 while the plane is off.
  logic gate_enable;
  logic pipeline_busy;
  logic scaler_clk;

  assign gate_enable = enable | frame_start | ~rst_n | pipeline_busy;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (scaler_clk)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  // Derived from the shadow through up to four register stages. The tracker
  // waits for settle_count to saturate after every frame start.
  logic [12:0]        cfg_step_x;
  logic [12:0]        cfg_step_y;
  logic [10:0]        cfg_width;
  logic [12:0]        cfg_last_row;
  logic [1:0]         cfg_last_row_buffer;
  logic [14:0]        cfg_lane_step [LANES+1];
  logic [4:0]         cfg_last_pixel;
  logic [10:0]        cfg_last_pair;
  logic [7:0]         cfg_last_word;
  logic [12:0]        cfg_window_x;
  logic [12:0]        cfg_window_y;
  logic [13:0]        cfg_window_right;
  logic [13:0]        cfg_window_bottom;
  logic signed [14:0] cfg_left_limit;
  logic signed [14:0] cfg_done_column;
  logic [1:0]         cfg_entry_shift;
  logic [12:0]        cfg_entry_column;
  logic [14:0]        cfg_entry_step;
  logic [11:0]        cfg_entry_fraction;
  logic [14:0]        cfg_entry_pixel;
  logic [14:0]        cfg_entry_end_step;
  logic [11:0]        cfg_entry_end_fraction;
  logic [2:0]         cfg_entry_end_offset;
  logic [14:0]        shift_step;
  logic signed [15:0] entry_position;

  always_comb begin
    shift_step = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (cfg_entry_shift == 2'(lane)) begin
        shift_step = cfg_lane_step[lane];
      end
    end
  end

  assign entry_position = -$signed({1'b0, cfg_entry_step});

  always_ff @(posedge scaler_clk) begin
    cfg_step_x        <= (step_x > 13'h1800) ? 13'h1800 : step_x;
    cfg_step_y        <= (step_y > 13'h1800) ? 13'h1800 : step_y;
    cfg_width         <= (src_width[10:1] == '0) ? 11'd2 : {src_width[10:1], 1'b0};
    cfg_last_row      <= (src_lines == '0) ? 13'd0 : src_lines - 13'd1;
    cfg_window_x      <= {window_x[12:1], 1'b0};
    cfg_window_y      <= window_y;
    cfg_window_right  <= {1'b0, window_x[12:1], 1'b0} + {1'b0, window_width[12:1], 1'b0};
    cfg_window_bottom <= {1'b0, window_y} + {1'b0, window_lines};

    cfg_last_row_buffer <= modulo_three({1'b0, cfg_last_row});
    cfg_last_pixel      <= 5'(cfg_width - 11'd1);
    cfg_last_pair       <= cfg_width - 11'd2;
    cfg_left_limit      <= $signed({2'b00, cfg_window_x}) - 15'(LANES);
    cfg_done_column     <= $signed({1'b0, cfg_window_right}) - 15'(LANES);
    if (LANES == 3) begin
      cfg_entry_shift <= modulo_three({1'b0, cfg_window_x});
    end else begin
      cfg_entry_shift <= 2'(cfg_window_x & 13'(LANES - 1));
    end
    for (int lane = 0; lane <= LANES; lane++) begin
      cfg_lane_step[lane] <= 15'(cfg_step_x) * 15'(lane);
    end

    // Last word by a reciprocal, floor(x / 6) = (x * 2731) >> 14 for x < 4096
    cfg_last_word      <= 8'(({13'd0, cfg_last_pair} * 24'd2731) >> 14);
    cfg_entry_column   <= cfg_window_x - 13'(cfg_entry_shift);
    cfg_entry_step     <= shift_step;
    cfg_entry_end_step <= cfg_lane_step[LANES-1] - shift_step;

    // The entry group holds window column 0. Its lane 0 sits at -shift * SX,
    // at most 4.5 pixels left of the source.
    cfg_entry_fraction     <= entry_position[11:0];
    cfg_entry_pixel        <= 15'(entry_position >>> 12);
    cfg_entry_end_fraction <= cfg_entry_end_step[11:0];
    cfg_entry_end_offset   <= cfg_entry_end_step[14:12];
  end

  logic [2:0] settle_count;
  logic       settled;

  always_ff @(posedge scaler_clk) begin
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
  logic [7:0]           fill_address;
  logic [12:0]          fill_line_next;
  logic [1:0]           fill_buffer_next;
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
    fill_address_next = fill_address;
    if (!rst_n || frame_start) begin
      fill_line_next    = '0;
      fill_buffer_next  = '0;
      fill_address_next = '0;
    end else if (fill_accept) begin
      if (luma_last) begin
        fill_line_next    = fill_line + 13'd1;
        fill_buffer_next  = (fill_buffer == 2'd2) ? 2'd0 : fill_buffer + 2'd1;
        fill_address_next = '0;
      end else begin
        fill_address_next = fill_address + 8'd1;
      end
    end
  end

  // A line may overwrite line - 3 only once no group can still read it. The
  // room is taken from the next state, so it is exact and still registered.
  always_ff @(posedge scaler_clk) begin
    fill_line    <= fill_line_next;
    fill_buffer  <= fill_buffer_next;
    fill_address <= fill_address_next;
    fill_room    <= (fill_line_next < 13'd3) |
                    (release_valid & ({1'b0, fill_line_next} <= release_line));
  end

  // --------------------------------------------------------------------------
  // Line tracker
  // --------------------------------------------------------------------------

  // The tracked line is the output line of group_next, and the line ahead is
  // prepared two cycles before it is needed. Top and bottom are the source
  // lines j0 and j1 with their clamps. Above the window v stays 0.
  logic        track_valid;
  logic [12:0] track_line;
  logic [12:0] track_top;
  logic [12:0] track_bottom;
  logic [5:0]  track_weight;
  logic [1:0]  track_top_buffer;
  logic [1:0]  track_bottom_buffer;
  logic        track_filled;
  logic        track_inside;
  logic        track_done;
  logic        track_primed;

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
  logic        ahead_inside;

  logic        tracker_clear;
  logic        advance;
  logic [13:0] ahead_row;
  logic [1:0]  ahead_row_buffer;

  assign tracker_clear = !rst_n || frame_start || !settled;
  assign ahead_ready   = (ahead_age == 2'd2);
  assign ahead_row     = ahead_position[25:12];

  // Decided a cycle ahead to keep the line compare off the wide enable.
  // Meanwhile groups of the new line take the values ahead.
  always_ff @(posedge scaler_clk) begin
    if (tracker_clear) begin
      advance <= 1'b0;
    end else begin
      advance <= ahead_ready & ~advance & (~track_valid | (group_next.line > track_line));
    end
  end

  assign ahead_row_buffer = modulo_three(ahead_row);

  always_ff @(posedge scaler_clk) begin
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
    ahead_inside <= (ahead_line >= cfg_window_y) & ({1'b0, ahead_line} < cfg_window_bottom);
    ahead_filled <= (ahead_bottom < fill_line);
  end

  always_ff @(posedge scaler_clk) begin
    if (tracker_clear) begin
      track_valid    <= 1'b0;
      ahead_line     <= '0;
      ahead_position <= '0;
      ahead_age      <= '0;
    end else if (advance) begin
      track_valid    <= 1'b1;
      ahead_line     <= ahead_line + 13'd1;
      ahead_position <= (ahead_line < cfg_window_y) ? 26'd0 : ahead_position + 26'(cfg_step_y);
      ahead_age      <= '0;
    end else if (!ahead_ready) begin
      ahead_age <= ahead_age + 2'd1;
    end
  end

  always_ff @(posedge scaler_clk) begin
    if (advance) begin
      track_line          <= ahead_line;
      track_top           <= ahead_top;
      track_bottom        <= ahead_bottom;
      track_weight        <= ahead_weight;
      track_top_buffer    <= ahead_top_buffer;
      track_bottom_buffer <= ahead_bottom_buffer;
      track_filled        <= ahead_filled;
      track_inside        <= ahead_inside;
    end else begin
      track_filled <= (track_bottom < fill_line);
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  logic line_is_track;
  logic line_is_ahead;
  logic outside;
  logic window_done;
  logic prime_read;

  assign line_is_track = (group_next.line == track_line);
  assign line_is_ahead = (group_next.line == ahead_line);
  assign outside       = ($signed({2'b00, group_next.column}) <= cfg_left_limit) |
                         ({1'b0, group_next.column} >= cfg_window_right);
  assign window_done   = ($signed({2'b00, group_next.column}) >= cfg_done_column);

  // A group with a covered lane waits until word 0 of its line is read
  assign ready = ~enable |
                 (~frame_start & track_valid & line_is_track & (~track_inside | outside | track_primed)) |
                 (~frame_start & track_valid & ahead_ready & line_is_ahead & (~ahead_inside | outside));

  // Word 0 of both source lines is read ahead of the first covered group,
  // because that group may already need word 1, which it then reads itself
  assign prime_read = track_valid & track_inside & track_filled & ~track_primed & ~frame_start;

  always_ff @(posedge scaler_clk) begin
    if (tracker_clear || advance) begin
      track_done   <= 1'b0;
      track_primed <= 1'b0;
    end else begin
      if (group_issue && line_is_track && track_inside && !outside && window_done) begin
        track_done <= 1'b1;
      end
      if (prime_read) begin
        track_primed <= 1'b1;
      end
    end
  end

  // Fill writes and group reads decided in one cycle meet at the same macro
  // edge. The fill room is registered, so the release follows the tracked
  // line of the cycle before, which no group issued since can precede. Once
  // the covered groups of that line are issued, its source lines are free.
  assign release_valid = track_valid & ~tracker_clear;
  assign release_line  = ((track_done || !track_inside) && ahead_ready) ? {1'b0, ahead_top} + 14'd2 :
                                                                          {1'b0, track_top} + 14'd2;

  // --------------------------------------------------------------------------
  // Column stepping
  // --------------------------------------------------------------------------

  // Lane 0 and lane LANES - 1 of the next group sit LANES * SX further on.
  // Lane 0 is kept as pixel and fraction, and the last lane as word, pixel
  // offset in the word and fraction, which gives the last word the group
  // needs without a division.
  logic [11:0] predict_fraction;
  logic [14:0] predict_pixel;
  logic [11:0] predict_end_fraction;
  logic [2:0]  predict_end_offset;
  logic [11:0] predict_end_word;
  logic [11:0] predict_end_word_next;

  logic        line_entry;
  logic [11:0] issue_fraction;
  logic [14:0] issue_pixel;
  logic [11:0] issue_end_fraction;
  logic [2:0]  issue_end_offset;
  logic [11:0] issue_end_word;
  logic [11:0] issue_end_word_next;

  assign line_entry = (group_next.column == cfg_entry_column);

  always_comb begin
    if (line_entry) begin
      issue_fraction      = cfg_entry_fraction;
      issue_pixel         = cfg_entry_pixel;
      issue_end_fraction  = cfg_entry_end_fraction;
      issue_end_offset    = cfg_entry_end_offset;
      issue_end_word      = '0;
      issue_end_word_next = 12'd1;
    end else begin
      issue_fraction      = predict_fraction;
      issue_pixel         = predict_pixel;
      issue_end_fraction  = predict_end_fraction;
      issue_end_offset    = predict_end_offset;
      issue_end_word      = predict_end_word;
      issue_end_word_next = predict_end_word_next;
    end
  end

  logic [12:0] step_fraction_sum;
  logic [2:0]  step_pixels;
  logic [12:0] step_end_fraction_sum;
  logic [2:0]  step_end_pixels;
  logic [3:0]  step_end_offset_sum;
  logic        step_end_word;

  assign step_fraction_sum     = {1'b0, issue_fraction} + {1'b0, cfg_lane_step[LANES][11:0]};
  assign step_pixels           = cfg_lane_step[LANES][14:12] + {2'b00, step_fraction_sum[12]};
  assign step_end_fraction_sum = {1'b0, issue_end_fraction} + {1'b0, cfg_lane_step[LANES][11:0]};
  assign step_end_pixels       = cfg_lane_step[LANES][14:12] + {2'b00, step_end_fraction_sum[12]};
  assign step_end_offset_sum   = {1'b0, issue_end_offset} + {1'b0, step_end_pixels};
  assign step_end_word         = (step_end_offset_sum >= 4'd6);

  always_ff @(posedge scaler_clk) begin
    if (group_issue) begin
      predict_fraction      <= step_fraction_sum[11:0];
      predict_pixel         <= issue_pixel + 15'(step_pixels);
      predict_end_fraction  <= step_end_fraction_sum[11:0];
      predict_end_offset    <= step_end_word ? 3'(step_end_offset_sum - 4'd6) : step_end_offset_sum[2:0];
      predict_end_word      <= step_end_word ? issue_end_word_next : issue_end_word;
      predict_end_word_next <= step_end_word ? issue_end_word_next + 12'd1 : issue_end_word_next;
    end
  end

  // --------------------------------------------------------------------------
  // Word stream
  // --------------------------------------------------------------------------

  // Each source line is read as a stream of words, at most one per cycle,
  // and the newest word with the two before it is the window. For steps up
  // to 1.5 and up to four lanes, the taps of a group span at most ten pixels
  // from 2 * floor(i / 2) of lane 0, and the last word needed advances by at
  // most one word per group, so the window always holds every tap. The last
  // tap is the chroma tap 2 * floor(i / 2) + 2 + t of the last lane, which
  // lies in the next word for pixel offsets 4 and 5.
  logic       issue_inside;
  logic [1:0] issue_top_buffer;
  logic [1:0] issue_bottom_buffer;
  logic [11:0] issue_end;
  logic       group_read;
  logic       stream_read;
  logic [7:0] stream_word;
  logic [7:0] stream_word_next;
  logic [1:0] read_top_buffer;
  logic [1:0] read_bottom_buffer;
  logic [2:0] read_line_hit;

  assign issue_inside        = line_is_track ? track_inside : ahead_inside;
  assign issue_top_buffer    = line_is_track ? track_top_buffer : ahead_top_buffer;
  assign issue_bottom_buffer = line_is_track ? track_bottom_buffer : ahead_bottom_buffer;
  assign issue_end           = issue_end_offset[2] ? issue_end_word_next : issue_end_word;

  assign group_read  = group_issue & enable & issue_inside & ~outside &
                       (issue_end > {4'd0, stream_word}) & (cfg_last_word > stream_word);
  assign stream_read = group_read | prime_read;

  always_comb begin
    if (group_read) begin
      stream_word_next   = stream_word + 8'd1;
      read_top_buffer    = issue_top_buffer;
      read_bottom_buffer = issue_bottom_buffer;
    end else if (prime_read) begin
      stream_word_next   = '0;
      read_top_buffer    = track_top_buffer;
      read_bottom_buffer = track_bottom_buffer;
    end else begin
      stream_word_next   = stream_word;
      read_top_buffer    = track_top_buffer;
      read_bottom_buffer = track_bottom_buffer;
    end
  end

  always_ff @(posedge scaler_clk) begin
    if (!rst_n) begin
      stream_word <= '0;
    end else begin
      stream_word <= stream_word_next;
    end
  end

  for (genvar line = 0; line < LINES; line++) begin : g_line_hit
    assign read_line_hit[line] = stream_read & ((2'(line) == read_top_buffer) | (2'(line) == read_bottom_buffer));
  end

  assert property (@(posedge scaler_clk) disable iff (rst_n !== 1'b1) !(group_read && prime_read))
    else $error("group read and prime read in one cycle");

  // --------------------------------------------------------------------------
  // Line buffers
  // --------------------------------------------------------------------------

  logic [WORD_BITS-1:0] read_data [LINES];

  for (genvar line = 0; line < LINES; line++) begin : g_line
    logic                 fill_hit;
    logic                 macro_enable;
    logic                 macro_write;
    logic [7:0]           macro_address;
    logic [WORD_BITS-1:0] write_word;
    // verilator lint_off UNUSEDSIGNAL
    logic [127:0]         macro_data;
    // verilator lint_on UNUSEDSIGNAL

    assign fill_hit = fill_accept & (fill_buffer == 2'(line));

    always_ff @(posedge scaler_clk) begin
      if (!rst_n) begin
        macro_enable <= 1'b0;
        macro_write  <= 1'b0;
      end else begin
        macro_enable <= fill_hit | read_line_hit[line];
        macro_write  <= fill_hit;
      end
      macro_address <= fill_hit ? fill_address : stream_word_next;
      if (fill_hit) begin
        write_word <= fill_word;
      end
    end

    sram_256x128 u_sram (
      .clk        (scaler_clk),
      .enable     (macro_enable),
      .write      (macro_write),
      .address    (macro_address),
      .write_data ({8'h00, write_word}),
      .read_data  (macro_data)
    );

    assign read_data[line] = macro_data[WORD_BITS-1:0];

    assert property (@(posedge scaler_clk) disable iff (rst_n !== 1'b1) !(fill_hit && read_line_hit[line]))
      else $error("line buffer %0d written and read in one cycle", line);
  end

  // --------------------------------------------------------------------------
  // Stage 1, issued group
  // --------------------------------------------------------------------------

  logic        s1_valid;
  logic        s1_shift;
  logic [12:0] s1_column;
  logic [11:0] s1_fraction;
  logic [14:0] s1_pixel;
  logic [3:0]  s1_stream;
  logic        s1_inside;
  logic [1:0]  s1_top_buffer;
  logic [1:0]  s1_bottom_buffer;
  logic [5:0]  s1_weight;

  always_ff @(posedge scaler_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_shift <= 1'b0;
    end else begin
      s1_valid <= group_issue & enable;
      s1_shift <= stream_read;
    end
  end

  always_ff @(posedge scaler_clk) begin
    s1_column        <= group_next.column;
    s1_fraction      <= issue_fraction;
    s1_pixel         <= issue_pixel;
    s1_stream        <= stream_word_next[3:0];
    s1_inside        <= issue_inside;
    s1_top_buffer    <= read_top_buffer;
    s1_bottom_buffer <= read_bottom_buffer;
    s1_weight        <= line_is_track ? track_weight : ahead_weight;
  end

  // --------------------------------------------------------------------------
  // Stage 2, lane positions
  // --------------------------------------------------------------------------

  logic [LANES-1:0] lane_covered;
  logic [14:0]      lane_pixel [LANES];
  logic [5:0]       lane_luma_weight [LANES];
  logic [5:0]       lane_chroma_weight [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_position
    logic [13:0] column;
    // verilator lint_off UNUSEDSIGNAL
    logic [15:0] lane_sum;
    // verilator lint_on UNUSEDSIGNAL

    assign column             = {1'b0, s1_column} + 14'(lane);
    assign lane_covered[lane] = s1_valid & s1_inside & (column >= {1'b0, cfg_window_x}) &
                                (column < cfg_window_right);

    assign lane_sum                 = {4'd0, s1_fraction} + {1'b0, cfg_lane_step[lane]};
    assign lane_pixel[lane]         = s1_pixel + {11'd0, lane_sum[15:12]};
    assign lane_luma_weight[lane]   = lane_sum[11:6];
    assign lane_chroma_weight[lane] = {lane_pixel[lane][0], lane_sum[11:7]};
  end

  logic [14:0]      s2_pixel [LANES];
  logic [5:0]       s2_luma_weight [LANES];
  logic [5:0]       s2_chroma_weight [LANES];
  logic [LANES-1:0] s2_covered;
  logic             s2_shift;
  logic [2:0]       s2_top_select;
  logic [2:0]       s2_bottom_select;
  logic             s2_parity;
  logic [4:0]       s2_base;
  logic [5:0]       s2_weight;

  always_ff @(posedge scaler_clk) begin
    if (!rst_n) begin
      s2_covered <= '0;
      s2_shift   <= 1'b0;
    end else begin
      s2_covered <= lane_covered;
      s2_shift   <= s1_shift;
    end
  end

  // The window starts at pixel 6 * (R - 2), R being the newest stream word
  always_ff @(posedge scaler_clk) begin
    s2_pixel         <= lane_pixel;
    s2_luma_weight   <= lane_luma_weight;
    s2_chroma_weight <= lane_chroma_weight;
    for (int line = 0; line < LINES; line++) begin
      s2_top_select[line]    <= (s1_top_buffer == 2'(line));
      s2_bottom_select[line] <= (s1_bottom_buffer == 2'(line));
    end
    s2_parity        <= s1_column[0];
    s2_base          <= 5'({s1_stream, 2'b00} + {s1_stream, 1'b0}) - 5'd12;
    s2_weight        <= s1_weight;
  end

  // --------------------------------------------------------------------------
  // Stage 3, window and taps with clamps
  // --------------------------------------------------------------------------

  // The window shifts only in the cycle its read returns, and a group reaches
  // tap selection one cycle after its own read, before the next one shifts.
  // Taps are kept as offsets from the first pixel of the window. Their
  // distance from it is below 18, so five bits of each position suffice.
  logic [WORD_BITS-1:0] stream_data [2];
  logic [4:0]           tap_luma_first [LANES];
  logic [4:0]           tap_luma_second [LANES];
  logic [4:0]           tap_chroma_first [LANES];
  logic [4:0]           tap_chroma_second [LANES];

  always_comb begin
    stream_data[0] = '0;
    stream_data[1] = '0;
    for (int line = 0; line < LINES; line++) begin
      stream_data[0] = stream_data[0] | ({WORD_BITS{s2_top_select[line]}} & read_data[line]);
      stream_data[1] = stream_data[1] | ({WORD_BITS{s2_bottom_select[line]}} & read_data[line]);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_taps
    logic signed [15:0] reach;
    logic               clamp_first;
    logic               clamp_second;
    logic               clamp_chroma_second;
    logic               parity;
    logic [4:0]         pair;
    logic [4:0]         last_pair;

    assign reach               = $signed({s2_pixel[lane][14], s2_pixel[lane]});
    assign clamp_first         = (reach + 16'sd1 >= $signed({5'd0, cfg_width}));
    assign clamp_second        = (reach + 16'sd2 >= $signed({5'd0, cfg_width}));
    assign clamp_chroma_second = (reach + 16'sd4 >= $signed({5'd0, cfg_width}));
    assign parity              = s2_parity ^ 1'(lane % 2);
    assign pair                = {s2_pixel[lane][4:1], 1'b0} + {4'd0, parity};
    assign last_pair           = cfg_last_pair[4:0] + {4'd0, parity};

    assign tap_luma_first[lane]    = (clamp_first ? cfg_last_pixel : s2_pixel[lane][4:0]) - s2_base;
    assign tap_luma_second[lane]   = (clamp_second ? cfg_last_pixel : s2_pixel[lane][4:0] + 5'd1) - s2_base;
    assign tap_chroma_first[lane]  = (clamp_second ? last_pair : pair) - s2_base;
    assign tap_chroma_second[lane] = (clamp_chroma_second ? last_pair : pair + 5'd2) - s2_base;
  end

  logic [WINDOW_PIXELS*PIXEL_BITS-1:0] window [2];
  logic [4:0]                          s3_luma_first [LANES];
  logic [4:0]                          s3_luma_second [LANES];
  logic [4:0]                          s3_chroma_first [LANES];
  logic [4:0]                          s3_chroma_second [LANES];
  logic [5:0]                          s3_luma_weight [LANES];
  logic [5:0]                          s3_chroma_weight [LANES];
  logic [LANES-1:0]                    s3_covered;
  logic [5:0]                          s3_weight;

  always_ff @(posedge scaler_clk) begin
    if (s2_shift) begin
      window[0] <= {stream_data[0], window[0][WINDOW_PIXELS*PIXEL_BITS-1:WORD_BITS]};
      window[1] <= {stream_data[1], window[1][WINDOW_PIXELS*PIXEL_BITS-1:WORD_BITS]};
    end
  end

  always_ff @(posedge scaler_clk) begin
    if (!rst_n) begin
      s3_covered <= '0;
    end else begin
      s3_covered <= s2_covered;
    end
  end

  always_ff @(posedge scaler_clk) begin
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
    logic [PIXEL_BITS-1:0] window_pixel [32];

    for (genvar position = 0; position < 32; position++) begin : g_pixel
      if (position < WINDOW_PIXELS) begin : g_used
        assign window_pixel[position] = window[slot][PIXEL_BITS*position +: PIXEL_BITS];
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
  logic [LANES-1:0]   s4_covered;
  logic [5:0]         s4_weight;

  always_ff @(posedge scaler_clk) begin
    if (!rst_n) begin
      s4_covered <= '0;
    end else begin
      s4_covered <= s3_covered;
    end
  end

  always_ff @(posedge scaler_clk) begin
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
  logic [LANES-1:0]   s5_covered;
  logic [5:0]         s5_weight;
  logic [9:0]         s6_luma_base [LANES];
  logic signed [10:0] s6_luma_difference [LANES];
  logic [9:0]         s6_chroma_base [LANES];
  logic signed [10:0] s6_chroma_difference [LANES];
  logic [LANES-1:0]   s6_covered;
  logic [5:0]         s6_weight;
  logic [9:0]         s7_luma_base [LANES];
  logic signed [16:0] s7_luma_product [LANES];
  logic [9:0]         s7_chroma_base [LANES];
  logic signed [16:0] s7_chroma_product [LANES];
  logic [LANES-1:0]   s7_covered;
  logic [9:0]         s8_luma [LANES];
  logic [9:0]         s8_chroma [LANES];

  always_ff @(posedge scaler_clk) begin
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

  always_ff @(posedge scaler_clk) begin
    if (!rst_n) begin
      s5_covered <= '0;
      s6_covered <= '0;
      s7_covered <= '0;
      covered    <= '0;
    end else begin
      s5_covered <= s4_covered;
      s6_covered <= s5_covered;
      s7_covered <= s6_covered;
      covered    <= s7_covered;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pixels
    assign pixels[PIXEL_BITS*lane +: PIXEL_BITS] = {s8_chroma[lane], s8_luma[lane]};
  end

  assign pipeline_busy = s1_valid | (|s2_covered) | (|s3_covered) | (|s4_covered) | (|s5_covered) |
                         (|s6_covered) | (|s7_covered) | (|covered);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge scaler_clk) disable iff (rst_n !== 1'b1) !(fill_accept && (luma_last != chroma_last)))
    else $error("luma and chroma chunks disagree on the line end");

endmodule
