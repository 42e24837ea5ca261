// ============================================================================
// burst_buffer.sv
// One port's 64-beat buffer, read before write
// ============================================================================

module burst_buffer (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

endmodule
