// ============================================================================
// axi_read_manager.sv
// AR queue, R registers, skid and buffer write stage
// ============================================================================

module axi_read_manager (
  input  logic         clk,
  input  logic         rst_n,

  // Grants from the arbiter
  input  logic [5:0]   grant,
  input  logic         grant_urgent,
  input  logic [5:0][30:0] burst_address,
  output logic         queue_ready,

  // AXI4 read address channel
  output logic [2:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,

  // AXI4 read data channel
  input  logic [2:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // Write stage: one beat per cycle, held while its buffer is being read
  input  logic [5:0]   read_busy,
  output logic [5:0]   beat_done,
  output logic         beat_last,
  output logic [255:0] write_data,

  // RRESP other than OKAY, or an RID above 5
  output logic         read_error
);

endmodule
