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
  input  logic [255:0] read_data,

  // Chunks of six pixels, pixel q in bits [20q+19:20q]
  output logic         chunk_valid,
  output logic [119:0] chunk_data,
  output logic         chunk_last,
  input  logic         chunk_ready
);

endmodule
