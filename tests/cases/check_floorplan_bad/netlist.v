// ==============================================================================
// netlist.v
// Three-cell netlist behind the bad placed excerpt
// ==============================================================================

module orizaba_vmf (clk_core, clk_ring, scan_in, scan_out, m_axi_arid);
  input clk_core;
  input clk_ring;
  input [15:0] scan_in;
  output [15:0] scan_out;
  output [2:0] m_axi_arid;
  wire n1;
  DFFHQNx1_ASAP7_75t_R \u_ring_node.state_q_reg  (.D(n1), .CLK(clk_ring), .QN(n1));
  DFFHQNx1_ASAP7_75t_R \u_frame_control.state_q_reg  (.D(n1), .CLK(clk_core), .QN(scan_out[0]));
  INVx1_ASAP7_75t_R \u_blender.u_inv  (.A(n1), .Y(m_axi_arid[0]));
endmodule
