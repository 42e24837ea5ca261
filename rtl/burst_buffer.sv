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

  // Read wins over a write in the same cycle
  logic       access;
  logic       write;
  logic [5:0] address;

  assign access  = read_enable || write_enable;
  assign write   = write_enable && !read_enable;
  assign address = read_enable ? read_address : write_address;

  sram_64x256 u_sram (
    .clk        (clk),
    .enable     (access),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

endmodule
