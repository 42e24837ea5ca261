// ============================================================================
// pixel_fifo.sv
// Asynchronous FIFO of four-pixel groups
// ============================================================================

module pixel_fifo
  import orizaba_pkg::*;
(
  // Write side, clk_core
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write,
  input  fifo_entry_t write_entry,
  output logic        write_full,

  // Read side, clk_pix; read_entry is the head while read_empty is low
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read,
  output fifo_entry_t read_entry,
  output logic        read_empty
);

endmodule
