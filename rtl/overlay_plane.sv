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
  input  group_t                        group_next,
  input  logic                          group_issue,
  output logic                          ready,

  // Pixels of the group issued PLANE_LATENCY cycles earlier
  output logic [LANES*PIXEL_BITS-1:0]   pixels,
  output logic [LANES-1:0]              covered
);

endmodule
