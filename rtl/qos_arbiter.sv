// ============================================================================
// qos_arbiter.sv
// Credit and urgency arbiter, one grant per cycle
// ============================================================================

module qos_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [5:0][7:0]  rate,
  input  logic [7:0]  cap,

  input  logic [5:0]  request,
  input  logic [5:0]  urgent,
  input  logic        queue_ready,

  // Combinational from the registered requests, used in the same cycle
  output logic [5:0]  grant,
  output logic        grant_urgent
);

endmodule
