// ============================================================================
// timing_generator.sv
// Raster, pixel shadow, line alignment, pixel outputs
// ============================================================================

module timing_generator
  import orizaba_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // From clk_ring, synchronized here
  input  logic        ring_reset_n,
  input  config_t     committed,
  input  logic        commit_generation,
  output logic        loaded_generation,

  // Pixel shadow and frame start to clk_core
  output config_t     pixel_shadow,
  output logic        frame_toggle,
  output logic        frame_parity,

  // Pixel FIFO read side
  output logic        fifo_read,
  input  fifo_entry_t fifo_entry,
  input  logic        fifo_empty,

  // Pixel bus
  output logic [79:0] pix_data,
  output logic        pix_de,
  output logic        pix_hs,
  output logic        pix_vs,

  // Underflow status, sticky here, cleared by a toggle from clk_ring
  output logic        underflow_status,
  input  logic        underflow_clear
);

endmodule
