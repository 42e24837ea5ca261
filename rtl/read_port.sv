// ============================================================================
// read_port.sv
// Burst requests and buffer reservation for one plane
// ============================================================================

module read_port #(
  parameter int PIXELS_PER_BEAT = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Gated clock for this port and its unpacker
  output logic         port_clk,

  // Plane setup from the core shadow, stable between frame starts
  input  logic         active,
  input  logic [30:0]  base,
  input  logic [15:0]  stride,
  input  logic [12:0]  width,
  input  logic [12:0]  lines,
  input  logic [6:0]   urgent_level,
  input  logic         frame_start,

  // Arbiter
  output logic         request,
  output logic         urgent,
  output logic [30:0]  burst_address,
  input  logic         grant,

  // Write stage
  input  logic         beat_done,
  input  logic         beat_last,
  output logic [5:0]   write_address,
  output logic         flushing,

  // Unpacker
  output logic         beat_available,
  output logic [5:0]   read_address,
  input  logic         beat_read
);

endmodule
