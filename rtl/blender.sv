// ============================================================================
// blender.sv
// Alpha mixing of PIP and overlays over main video
// ============================================================================

module blender
  import orizaba_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                          clk,

  // Core shadow, stable between frame starts
  input  logic                          main_enable,
  input  logic [9:0]                    border_y,
  input  logic [9:0]                    border_cb,
  input  logic [9:0]                    border_cr,
  input  logic [7:0]                    pip_alpha,
  input  logic [7:0]                    overlay0_alpha,
  input  logic [7:0]                    overlay1_alpha,

  // Plane outputs, PLANE_LATENCY cycles after the issue
  // verilator lint_off UNUSEDSIGNAL
  input  logic [12:0]                   column,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [LANES*PIXEL_BITS-1:0]   main_pixels,
  input  logic [LANES*PIXEL_BITS-1:0]   pip_pixels,
  input  logic [LANES-1:0]              pip_covered,
  input  logic [LANES*PIXEL_BITS-1:0]   overlay0_pixels,
  input  logic [LANES-1:0]              overlay0_covered,
  input  logic [LANES*PIXEL_BITS-1:0]   overlay1_pixels,
  input  logic [LANES-1:0]              overlay1_covered,

  // Blended pixels, BLEND_LATENCY cycles later
  output logic [LANES*PIXEL_BITS-1:0]   pixels
);

  // --------------------------------------------------------------------------
  // Plane weights
  // --------------------------------------------------------------------------

  // The weights follow the shadow one cycle late. The shadow only changes at
  // a frame start, long before the first group of the frame gets here.
  logic [8:0] pip_weight;
  logic [8:0] overlay0_weight;
  logic [8:0] overlay1_weight;

  function automatic logic [8:0] effective_alpha(input logic [7:0] alpha);
    return {1'b0, alpha} + 9'(alpha[7]);
  endfunction

  always_ff @(posedge clk) begin
    pip_weight      <= effective_alpha(pip_alpha);
    overlay0_weight <= effective_alpha(overlay0_alpha);
    overlay1_weight <= effective_alpha(overlay1_alpha);
  end

  // --------------------------------------------------------------------------
  // Mix
  // --------------------------------------------------------------------------

  // The background and the rounding constant enter the product sum as one
  // addend, bg * 256 + 128. The sum is taken modulo 2^18, which holds every
  // result, so the signed product needs no wider word.
  function automatic logic [9:0] mix_sample(
    input logic [9:0] background,
    input logic [9:0] foreground,
    input logic [8:0] weight
  );
    logic signed [10:0] difference;
    logic [17:0]        total;
    difference = $signed({1'b0, foreground}) - $signed({1'b0, background});
    total      = 18'(difference) * 18'(weight) + {background, 8'd128};
    return 10'(total >> 8);
  endfunction

  function automatic logic [PIXEL_BITS-1:0] mix_pixel(
    input logic [PIXEL_BITS-1:0] background,
    input logic [PIXEL_BITS-1:0] foreground,
    input logic [8:0]            weight
  );
    logic [9:0] luma;
    logic [9:0] chroma;
    luma   = mix_sample(background[9:0], foreground[9:0], weight);
    chroma = mix_sample(background[19:10], foreground[19:10], weight);
    return {chroma, luma};
  endfunction

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int LOW = lane * PIXEL_BITS;

    // Border chroma by screen column parity
    logic                  odd_column;
    logic [PIXEL_BITS-1:0] border;

    assign odd_column = column[0] ^ lane[0];
    assign border     = {odd_column ? border_cr : border_cb, border_y};

    // Background and covered planes
    logic [PIXEL_BITS-1:0] base_stage1;
    logic [PIXEL_BITS-1:0] pip_stage1;
    logic                  pip_covered_stage1;
    logic [PIXEL_BITS-1:0] overlay0_stage1;
    logic                  overlay0_covered_stage1;
    logic [PIXEL_BITS-1:0] overlay1_stage1;
    logic                  overlay1_covered_stage1;

    always_ff @(posedge clk) begin
      base_stage1             <= main_enable ? main_pixels[LOW +: PIXEL_BITS] : border;
      pip_stage1              <= pip_pixels[LOW +: PIXEL_BITS];
      pip_covered_stage1      <= pip_covered[lane];
      overlay0_stage1         <= overlay0_pixels[LOW +: PIXEL_BITS];
      overlay0_covered_stage1 <= overlay0_covered[lane];
      overlay1_stage1         <= overlay1_pixels[LOW +: PIXEL_BITS];
      overlay1_covered_stage1 <= overlay1_covered[lane];
    end

    // PIP over main video
    logic [PIXEL_BITS-1:0] base_stage2;
    logic [PIXEL_BITS-1:0] overlay0_stage2;
    logic                  overlay0_covered_stage2;
    logic [PIXEL_BITS-1:0] overlay1_stage2;
    logic                  overlay1_covered_stage2;

    always_ff @(posedge clk) begin
      if (pip_covered_stage1) begin
        base_stage2 <= mix_pixel(base_stage1, pip_stage1, pip_weight);
      end else begin
        base_stage2 <= base_stage1;
      end
      overlay0_stage2         <= overlay0_stage1;
      overlay0_covered_stage2 <= overlay0_covered_stage1;
      overlay1_stage2         <= overlay1_stage1;
      overlay1_covered_stage2 <= overlay1_covered_stage1;
    end

    // Overlay 0
    logic [PIXEL_BITS-1:0] base_stage3;
    logic [PIXEL_BITS-1:0] overlay1_stage3;
    logic                  overlay1_covered_stage3;

    always_ff @(posedge clk) begin
      if (overlay0_covered_stage2) begin
        base_stage3 <= mix_pixel(base_stage2, overlay0_stage2, overlay0_weight);
      end else begin
        base_stage3 <= base_stage2;
      end
      overlay1_stage3         <= overlay1_stage2;
      overlay1_covered_stage3 <= overlay1_covered_stage2;
    end

    // Overlay 1
    logic [PIXEL_BITS-1:0] base_stage4;

    always_ff @(posedge clk) begin
      if (overlay1_covered_stage3) begin
        base_stage4 <= mix_pixel(base_stage3, overlay1_stage3, overlay1_weight);
      end else begin
        base_stage4 <= base_stage3;
      end
    end

    assign pixels[LOW +: PIXEL_BITS] = base_stage4;
  end

endmodule
