// ============================================================================
// frame_control.sv
// Core frame start, shadow, group sequencing, counters
// ============================================================================

module frame_control
  import orizaba_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // From clk_pix, synchronized here
  input  logic                          pix_reset_n,
  input  logic                          frame_toggle,
  input  logic                          frame_parity,
  input  config_t                       pixel_shadow,

  // Core shadow and frame start to the read ports and planes
  output config_t                       core_shadow,
  output logic                          frame_start,

  // Group sequencing
  output group_t                        group_next,
  output logic                          group_issue,
  input  logic                          main_ready,
  input  logic                          pip_ready,
  input  logic                          overlay0_ready,
  input  logic                          overlay1_ready,

  // Blender
  output logic [12:0]                   blend_column,
  input  logic [LANES*PIXEL_BITS-1:0]   blend_pixels,

  // Pixel FIFO write side
  output logic                          fifo_write,
  output fifo_entry_t                   fifo_entry,
  input  logic                          fifo_full,

  // Read error status, sticky here, cleared by a toggle from clk_ring
  input  logic                          read_error,
  output logic                          read_error_status,
  input  logic                          read_error_clear,

  // Performance counters of the last frame, to clk_ring
  output logic [31:0]                   pixel_count,
  output logic [31:0]                   cycle_count,
  output logic [15:0]                   frame_count,
  output logic                          counters_toggle
);

endmodule
