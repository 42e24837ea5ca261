// ============================================================================
// ring_node.sv
// Register ring node, register file and commit
// ============================================================================

module ring_node
  import orizaba_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Ring
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  // Commit to clk_pix
  output config_t     committed,
  output logic        commit_generation,
  input  logic        loaded_generation,
  input  logic        pix_reset_n,

  // Status levels in, clear toggles out
  input  logic        underflow_status,
  output logic        underflow_clear,
  input  logic        read_error_status,
  output logic        read_error_clear,

  // Performance counters from clk_core
  input  logic        core_reset_n,
  input  logic [31:0] pixel_count,
  input  logic [31:0] cycle_count,
  input  logic [15:0] frame_count,
  input  logic        counters_toggle
);

endmodule
