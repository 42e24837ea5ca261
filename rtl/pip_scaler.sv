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
  input  logic [10:0]                   src_width,
  input  logic [12:0]                   src_lines,
  input  logic [12:0]                   step_x,
  input  logic [12:0]                   step_y,
  input  logic [12:0]                   window_x,
  input  logic [12:0]                   window_y,
  input  logic [12:0]                   window_width,
  input  logic [12:0]                   window_lines,
  input  logic                          frame_start,

  // Luma and chroma chunks from the unpackers
  input  logic                          luma_valid,
  input  logic [119:0]                  luma_data,
  input  logic                          luma_last,
  output logic                          luma_ready,
  input  logic                          chroma_valid,
  input  logic [119:0]                  chroma_data,
  input  logic                          chroma_last,
  output logic                          chroma_ready,

  // Group sequencing
  input  group_t                        group_next,
  input  logic                          group_issue,
  output logic                          ready,

  // Pixels of the group issued PLANE_LATENCY cycles earlier
  output logic [LANES*PIXEL_BITS-1:0]   pixels,
  output logic [LANES-1:0]              covered
);

endmodule
