// ============================================================================
// unpacker.sv
// Burst buffer beats into six-pixel chunks
// ============================================================================

module unpacker #(
  // 0: one sample per pixel (luma or chroma port), 1: packed Cb Y Cr Y
  parameter bit PACKED = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_start,
  input  logic [12:0]  width,

  // Burst buffer
  input  logic         beat_available,
  output logic         beat_read,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0] read_data,
  // verilator lint_on UNUSEDSIGNAL

  // Chunks of six pixels, pixel q in bits [20q+19:20q]
  output logic         chunk_valid,
  output logic [119:0] chunk_data,
  output logic         chunk_last,
  input  logic         chunk_ready
);

  localparam int SAMPLES         = 24;
  localparam int SAMPLE_BITS     = 10;
  localparam int BEAT_BITS       = SAMPLES * SAMPLE_BITS;
  localparam int PIXELS_PER_BEAT = PACKED ? 12 : 24;
  localparam int CHUNKS_PER_BEAT = PIXELS_PER_BEAT / 6;
  localparam int CHUNK_BITS      = 120;

  typedef logic signed [13:0] remaining_t;

  // --------------------------------------------------------------------------
  // Beat sequence in the buffer
  // --------------------------------------------------------------------------

  // Pixels of the line still ahead of the next beat, zero or less in padding
  remaining_t next_remaining;
  logic [3:0] next_burst_beat;
  logic       next_padding;
  logic [1:0] next_final_chunk;
  logic       next_last;

  remaining_t width_remaining;
  remaining_t step_remaining;
  logic       line_end;

  // Last beat of the line's last burst
  assign line_end = (next_burst_beat == 4'd15) && next_last;

  assign width_remaining = remaining_t'({1'b0, width});
  assign step_remaining  = next_remaining - remaining_t'(PIXELS_PER_BEAT);

  // Index of the last chunk that holds a pixel of the line
  function automatic logic [1:0] final_chunk(remaining_t remaining);
    logic [1:0] index;
    index = '0;
    for (int chunk = 1; chunk < CHUNKS_PER_BEAT; chunk++) begin
      if (remaining > remaining_t'(6 * chunk)) begin
        index = 2'(chunk);
      end
    end
    return index;
  endfunction

  // Flags of the next beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_remaining   <= '0;
      next_burst_beat  <= '0;
      next_padding     <= 1'b1;
      next_last        <= 1'b1;
      next_final_chunk <= '0;
    end else if (frame_start || (beat_read && line_end)) begin
      next_remaining   <= width_remaining;
      next_padding     <= width_remaining <= remaining_t'(0);
      next_last        <= width_remaining <= remaining_t'(PIXELS_PER_BEAT);
      next_final_chunk <= final_chunk(width_remaining);
      next_burst_beat  <= '0;
    end else if (beat_read) begin
      next_remaining   <= step_remaining;
      next_padding     <= step_remaining <= remaining_t'(0);
      next_last        <= step_remaining <= remaining_t'(PIXELS_PER_BEAT);
      next_final_chunk <= final_chunk(step_remaining);
      next_burst_beat  <= next_burst_beat + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer reads
  // --------------------------------------------------------------------------

  // Two beat slots. A read takes a slot from its issue, so the SRAM output is
  // always captured in the cycle it appears. Padding beats take no slot.
  logic [1:0] slot_valid;
  logic       pending;
  logic       pending_last;
  logic [1:0] pending_final_chunk;
  logic       room;

  assign room = !(slot_valid[0] && slot_valid[1]) && !(pending && (slot_valid[0] || slot_valid[1]));

  assign beat_read = beat_available && (next_padding || room);

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      pending <= 1'b0;
    end else begin
      pending <= beat_read && !next_padding;
    end
  end

  always_ff @(posedge clk) begin
    pending_last        <= next_last;
    pending_final_chunk <= next_final_chunk;
  end

  // --------------------------------------------------------------------------
  // Beat slots
  // --------------------------------------------------------------------------

  logic [1:0][BEAT_BITS-1:0] slot_samples;
  logic [1:0]                slot_last;
  logic [1:0][1:0]           slot_final_chunk;
  logic                      slot_head;
  logic                      slot_tail;
  logic [BEAT_BITS-1:0]      beat_samples;

  // Three samples in the low 30 bits of every word
  for (genvar sample = 0; sample < SAMPLES; sample++) begin : g_sample
    assign beat_samples[SAMPLE_BITS*sample +: SAMPLE_BITS] =
      read_data[32*(sample/3) + SAMPLE_BITS*(sample%3) +: SAMPLE_BITS];
  end

  logic                      chunk_load;
  logic                      chunk_index_last;
  logic                      head_release;

  always_ff @(posedge clk) begin
    if (pending) begin
      slot_samples[slot_tail]     <= beat_samples;
      slot_last[slot_tail]        <= pending_last;
      slot_final_chunk[slot_tail] <= pending_final_chunk;
    end
  end

  assign head_release = chunk_load && chunk_index_last;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      slot_valid <= '0;
      slot_head  <= 1'b0;
      slot_tail  <= 1'b0;
    end else begin
      if (pending) begin
        slot_valid[slot_tail] <= 1'b1;
        slot_tail             <= !slot_tail;
      end
      if (head_release) begin
        slot_valid[slot_head] <= 1'b0;
        slot_head             <= !slot_head;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Chunk output
  // --------------------------------------------------------------------------

  logic [1:0]                                 chunk_index;
  logic [BEAT_BITS-1:0]                       head_samples;
  logic [CHUNKS_PER_BEAT-1:0][CHUNK_BITS-1:0] head_chunks;

  assign head_samples     = slot_samples[slot_head];
  assign chunk_index_last = chunk_index == slot_final_chunk[slot_head];
  assign chunk_load       = slot_valid[slot_head] && (!chunk_valid || chunk_ready);

  // Pixel layout of each chunk
  for (genvar chunk = 0; chunk < CHUNKS_PER_BEAT; chunk++) begin : g_chunk
    for (genvar pixel = 0; pixel < 6; pixel++) begin : g_pixel
      localparam int BEAT_PIXEL = 6 * chunk + pixel;
      if (PACKED) begin : g_packed
        localparam int LUMA   = 4 * (BEAT_PIXEL / 2) + 1 + 2 * (BEAT_PIXEL % 2);
        localparam int CHROMA = 4 * (BEAT_PIXEL / 2) + 2 * (BEAT_PIXEL % 2);
        assign head_chunks[chunk][20*pixel +: 10]      = head_samples[SAMPLE_BITS*LUMA +: SAMPLE_BITS];
        assign head_chunks[chunk][20*pixel + 10 +: 10] = head_samples[SAMPLE_BITS*CHROMA +: SAMPLE_BITS];
      end else begin : g_single
        assign head_chunks[chunk][20*pixel +: 10]      = head_samples[SAMPLE_BITS*BEAT_PIXEL +: SAMPLE_BITS];
        assign head_chunks[chunk][20*pixel + 10 +: 10] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      chunk_valid <= 1'b0;
      chunk_index <= '0;
    end else begin
      if (chunk_load) begin
        chunk_valid <= 1'b1;
      end else if (chunk_ready) begin
        chunk_valid <= 1'b0;
      end
      if (head_release) begin
        chunk_index <= '0;
      end else if (chunk_load) begin
        chunk_index <= chunk_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_load) begin
      chunk_data <= head_chunks[chunk_index[$clog2(CHUNKS_PER_BEAT)-1:0]];
      chunk_last <= slot_last[slot_head] && chunk_index_last;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pending && slot_valid[slot_tail]))
    else $error("beat arrived without a free slot");

endmodule
