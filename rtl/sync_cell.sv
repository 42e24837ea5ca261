// ============================================================================
// sync_cell.sv
// Two-flop synchronizer for levels and toggles
// ============================================================================

module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // No reset, so that a receiver leaving its own reset sees the sender's
  // current value and raises no event from it.
  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
