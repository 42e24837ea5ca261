// ============================================================================
// reset_sync.sv
// Reset pin synchronizer, active low
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_pin_n;
    stage2 <= stage1;
  end

  assign reset_n = stage2;

endmodule
