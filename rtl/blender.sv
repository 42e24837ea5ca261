// ============================================================================
// blender.sv
// Alpha mixing of PIP and overlays over main video
// ============================================================================

module blender
  import orizaba_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                          clk,

  // Core shadow, stable between frame starts
  input  logic                          main_enable,
  input  logic [9:0]                    border_y,
  input  logic [9:0]                    border_cb,
  input  logic [9:0]                    border_cr,
  input  logic [7:0]                    pip_alpha,
  input  logic [7:0]                    overlay0_alpha,
  input  logic [7:0]                    overlay1_alpha,

  // Plane outputs, PLANE_LATENCY cycles after the issue
  input  logic [12:0]                   column,
  input  logic [LANES*PIXEL_BITS-1:0]   main_pixels,
  input  logic [LANES*PIXEL_BITS-1:0]   pip_pixels,
  input  logic [LANES-1:0]              pip_covered,
  input  logic [LANES*PIXEL_BITS-1:0]   overlay0_pixels,
  input  logic [LANES-1:0]              overlay0_covered,
  input  logic [LANES*PIXEL_BITS-1:0]   overlay1_pixels,
  input  logic [LANES-1:0]              overlay1_covered,

  // Blended pixels, BLEND_LATENCY cycles later
  output logic [LANES*PIXEL_BITS-1:0]   pixels
);

endmodule
