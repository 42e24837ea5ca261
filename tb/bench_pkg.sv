// ============================================================================
// bench_pkg.sv
// Testbench register map, memory pattern and picture model
// ============================================================================

package bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Functions that read only their arguments carry a no_inline_task
  // metacomment. The simulator would otherwise copy each one, with its
  // 2048-bit register file argument, into every caller.

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  typedef logic [127:0][15:0] registers_t;

  localparam int ADDR_ID          = 'h00;
  localparam int ADDR_CTRL        = 'h01;
  localparam int ADDR_COMMIT      = 'h02;
  localparam int ADDR_STATUS      = 'h03;
  localparam int ADDR_H_ACTIVE    = 'h04;
  localparam int ADDR_H_FRONT     = 'h05;
  localparam int ADDR_H_SYNC      = 'h06;
  localparam int ADDR_H_BACK      = 'h07;
  localparam int ADDR_V_ACTIVE    = 'h08;
  localparam int ADDR_V_FRONT     = 'h09;
  localparam int ADDR_V_SYNC      = 'h0A;
  localparam int ADDR_V_BACK      = 'h0B;
  localparam int ADDR_BORDER_Y    = 'h0C;
  localparam int ADDR_BORDER_CB   = 'h0D;
  localparam int ADDR_BORDER_CR   = 'h0E;
  localparam int ADDR_MAIN        = 'h10;
  localparam int ADDR_PIP         = 'h20;
  localparam int ADDR_OV0         = 'h30;
  localparam int ADDR_OV1         = 'h38;
  localparam int ADDR_QOS_RATE    = 'h40;
  localparam int ADDR_QOS_CAP     = 'h46;
  localparam int ADDR_QOS_URGENT  = 'h47;
  localparam int ADDR_PIX_LO      = 'h50;
  localparam int ADDR_PIX_HI      = 'h51;
  localparam int ADDR_CYCLE_LO    = 'h52;
  localparam int ADDR_CYCLE_HI    = 'h53;
  localparam int ADDR_FRAME_COUNT = 'h54;

  // Offsets inside the main, PIP and overlay groups
  localparam int MAIN_LUMA_LO   = 0;
  localparam int MAIN_LUMA_HI   = 1;
  localparam int MAIN_CHROMA_LO = 2;
  localparam int MAIN_CHROMA_HI = 3;
  localparam int MAIN_STRIDE    = 4;
  localparam int MAIN_SRC_W     = 5;
  localparam int MAIN_SRC_H     = 6;
  localparam int MAIN_STEP_X    = 7;
  localparam int MAIN_STEP_Y    = 8;
  localparam int PIP_WIN_X      = 9;
  localparam int PIP_WIN_Y      = 10;
  localparam int PIP_WIN_W      = 11;
  localparam int PIP_WIN_H      = 12;
  localparam int PIP_ALPHA      = 13;
  localparam int OV_BASE_LO     = 0;
  localparam int OV_BASE_HI     = 1;
  localparam int OV_STRIDE      = 2;
  localparam int OV_WIN_X       = 3;
  localparam int OV_WIN_Y       = 4;
  localparam int OV_WIN_W       = 5;
  localparam int OV_WIN_H       = 6;
  localparam int OV_ALPHA       = 7;

  localparam int STATUS_UNDERFLOW = 0;

  localparam int CTRL_MAIN_EN = 0;
  localparam int CTRL_PIP_EN  = 1;
  localparam int CTRL_OV0_EN  = 2;
  localparam int CTRL_OV1_EN  = 3;
  localparam int CTRL_HS_POL  = 4;
  localparam int CTRL_VS_POL  = 5;

  localparam logic [15:0] BLOCK_ID = 16'h4F56;

  // Register kinds
  localparam int KIND_NONE      = 0;
  localparam int KIND_WRITABLE  = 1;
  localparam int KIND_READ_ONLY = 2;
  localparam int KIND_COMMIT    = 3;
  localparam int KIND_STATUS    = 4;

  typedef struct {
    int          kind;
    logic [15:0] reset_value;
    logic [15:0] mask;
  } register_info_t;

  function automatic register_info_t register_info(int address);
    /*verilator no_inline_task*/
    register_info_t info;
    info.kind        = KIND_WRITABLE;
    info.reset_value = 16'h0000;
    info.mask        = 16'h0000;

    case (address)
      'h00: begin info.kind = KIND_READ_ONLY; info.reset_value = BLOCK_ID; end
      'h01: begin info.reset_value = 16'h0030; info.mask = 16'h003F; end
      'h02: begin info.kind = KIND_COMMIT; info.mask = 16'h0001; end
      'h03: begin info.kind = KIND_STATUS; info.mask = 16'h0007; end
      'h04: begin info.reset_value = 16'd1920; info.mask = 16'h07FF; end
      'h05: begin info.reset_value = 16'd88;   info.mask = 16'h03FF; end
      'h06: begin info.reset_value = 16'd44;   info.mask = 16'h03FF; end
      'h07: begin info.reset_value = 16'd198;  info.mask = 16'h03FF; end
      'h08: begin info.reset_value = 16'd4320; info.mask = 16'h1FFF; end
      'h09: begin info.reset_value = 16'd16;   info.mask = 16'h03FF; end
      'h0A: begin info.reset_value = 16'd20;   info.mask = 16'h03FF; end
      'h0B: begin info.reset_value = 16'd44;   info.mask = 16'h03FF; end
      'h0C: begin info.reset_value = 16'd64;   info.mask = 16'h03FF; end
      'h0D: begin info.reset_value = 16'd512;  info.mask = 16'h03FF; end
      'h0E: begin info.reset_value = 16'd512;  info.mask = 16'h03FF; end
      'h10, 'h12, 'h14: info.mask = 16'hFFFF;
      'h11, 'h13:       info.mask = 16'h7FFF;
      'h15: begin info.reset_value = 16'd3840;  info.mask = 16'h0FFE; end
      'h16: begin info.reset_value = 16'd2160;  info.mask = 16'h1FFF; end
      'h17: begin info.reset_value = 16'h0800;  info.mask = 16'h1FFF; end
      'h18: begin info.reset_value = 16'h0800;  info.mask = 16'h1FFF; end
      'h20, 'h22, 'h24: info.mask = 16'hFFFF;
      'h21, 'h23:       info.mask = 16'h7FFF;
      'h25: begin info.reset_value = 16'd1536;  info.mask = 16'h07FE; end
      'h26: begin info.reset_value = 16'd864;   info.mask = 16'h1FFF; end
      'h27: begin info.reset_value = 16'h1000;  info.mask = 16'h1FFF; end
      'h28: begin info.reset_value = 16'h1000;  info.mask = 16'h1FFF; end
      'h29: info.mask = 16'h1FFE;
      'h2A: info.mask = 16'h1FFF;
      'h2B: begin info.reset_value = 16'd1536;  info.mask = 16'h1FFE; end
      'h2C: begin info.reset_value = 16'd864;   info.mask = 16'h1FFF; end
      'h2D: begin info.reset_value = 16'h00FF;  info.mask = 16'h00FF; end
      'h30, 'h32, 'h38, 'h3A: info.mask = 16'hFFFF;
      'h31, 'h39:             info.mask = 16'h7FFF;
      'h33, 'h3B:             info.mask = 16'h1FFE;
      'h34, 'h3C:             info.mask = 16'h1FFF;
      'h35, 'h3D: begin info.reset_value = 16'd7680; info.mask = 16'h1FFE; end
      'h36, 'h3E: begin info.reset_value = 16'd4320; info.mask = 16'h1FFF; end
      'h37, 'h3F: begin info.reset_value = 16'h00FF; info.mask = 16'h00FF; end
      'h40, 'h41, 'h42, 'h43, 'h44, 'h45: begin info.reset_value = 16'h0020; info.mask = 16'h00FF; end
      'h46: begin info.reset_value = 16'd64;  info.mask = 16'h00FF; end
      'h47: begin info.reset_value = 16'd16;  info.mask = 16'h007F; end
      'h50, 'h51, 'h52, 'h53, 'h54: info.kind = KIND_READ_ONLY;
      default: info.kind = KIND_NONE;
    endcase

    return info;
  endfunction

  function automatic registers_t default_registers();
    /*verilator no_inline_task*/
    registers_t registers;
    for (int address = 0; address < 128; address++) begin
      registers[address] = register_info(address).reset_value;
    end
    return registers;
  endfunction

  // Register file after a ring write, as software sees it
  function automatic registers_t apply_write(registers_t registers, int address, logic [15:0] data);
    /*verilator no_inline_task*/
    register_info_t info;
    info = register_info(address);
    if (address < 128 && info.kind == KIND_WRITABLE) begin
      registers[address] = data & info.mask;
    end
    return registers;
  endfunction

  // --------------------------------------------------------------------------
  // Failures and coverage bins
  // --------------------------------------------------------------------------

  int unsigned failure_count = 0;
  int unsigned failure_limit = 12;

  function automatic void fail(string reason);
    failure_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, reason);
    if (failure_count >= failure_limit) begin
      $fatal(1, "BENCH FAIL: %0d failures, run stopped", failure_count);
    end
  endfunction

  // Coverage bins, named after the requirement, review finding or section
  // that they serve
  typedef enum int {
    // Workload
    BIN_FINDING1_PIXELS_PER_CYCLE_READ,
    BIN_FINDING9_WORKLOAD_PLANES_WITHIN_R_PORT,
    BIN_PLANE_MAIN_VIDEO,
    BIN_PLANE_PIP,
    BIN_PLANE_OVERLAY0,
    BIN_PLANE_OVERLAY1,

    // Resets of one domain
    BIN_REQ_RESET_CORE_ALONE,
    BIN_REQ_ACCESS_AFTER_CORE_RESET,
    BIN_FINDING4_CORE_RESET_AFTER_ODD,
    BIN_FINDING4_CORE_RESET_AFTER_EVEN,
    BIN_FINDING15_COMMIT_DURING_CORE_RESET,
    BIN_REQ_RESET_PIX_ALONE,
    BIN_REQ_ACCESS_AFTER_PIX_RESET,
    BIN_FINDING4_PIX_RESET_AFTER_ODD,
    BIN_FINDING4_PIX_RESET_AFTER_EVEN,
    BIN_REQ_RESET_RING_ALONE,
    BIN_REQ_ACCESS_AFTER_RING_RESET,
    BIN_FINDING4_RING_RESET_AFTER_ODD,
    BIN_FINDING4_RING_RESET_AFTER_EVEN,

    // Minimum reset lengths
    BIN_REQ_RESET_RANDOM_START,
    BIN_REQ_RESET_PIX_MIN_FRAME_TOGGLE,
    BIN_REQ_RESET_CORE_MIN_FRAME_TOGGLE,
    BIN_REQ_RESET_RING_MIN_COMMIT_TRANSFER,
    BIN_REQ_RESET_PIX_MIN_COMMIT_TRANSFER,
    BIN_REQ_RESET_TOGETHER_MIN,

    // Commits
    BIN_FINDING3_COMMIT_AT_FRAME,
    BIN_FINDING3_COMMIT_NEXT_FRAME,
    BIN_SPEC_COMMIT_REFUSED,
    BIN_SPEC_COMMIT_PENDING,

    // Underflow
    BIN_FINDING5_UNDERFLOW_MID_LINE,
    BIN_FINDING5_UNDERFLOW_LINE_START,
    BIN_FINDING5_NEXT_LINE_RECOVERED,
    BIN_FINDING6_UNDERFLOW_1_CYCLE,
    BIN_FINDING6_UNDERFLOW_2_CYCLES,
    BIN_FINDING6_UNDERFLOW_3_CYCLES,
    BIN_SPEC_UNDERFLOW_CLEARED,

    // Fabric
    BIN_FINDING2_EVERY_ID_PAIR_INTERLEAVED,
    BIN_FINDING2_BURSTS_UNBROKEN,
    BIN_SPEC_READ_ERROR_RRESP,
    BIN_SPEC_READ_ERROR_RID,
    BIN_SPEC_CREDIT_RANKING,
    BIN_SPEC_CREDIT_ORDER,

    // Read path models
    BIN_MODEL_PIXEL_RESET_WITH_BEATS_OUTSTANDING,
    BIN_MODEL_FRAME_START_WITH_BURSTS_OUTSTANDING,
    BIN_MODEL_SKID_FULL,
    BIN_MODEL_FLUSH_WITH_BEATS_STORED,
    BIN_SPEC_PLANES_SWITCHED,
    BIN_SPEC_PLANE_OFF_IN_FLIGHT,

    // Compositor cases
    BIN_FINDING11_WINDOW_X_101_ACTS_AS_100,
    BIN_ALPHA_CORNER_00,
    BIN_ALPHA_CORNER_7F,
    BIN_ALPHA_CORNER_80,
    BIN_ALPHA_CORNER_FF,
    BIN_SPEC_WIDTH_CLAMP,

    // Registers and ring
    BIN_SPEC_EVERY_REGISTER_READ,
    BIN_SPEC_RING_HOPS_FORWARDED,
    BIN_SPEC_RING_RESPONSE_FORWARDED,
    BIN_SPEC_RING_LONE_HEADER,
    BIN_SPEC_COUNTER_LOW_THEN_HIGH,

    BIN_COUNT
  } bin_t;

  int unsigned bin_counts   [BIN_COUNT] = '{default: 0};
  bit          bin_required [BIN_COUNT] = '{default: 0};

  function automatic void hit(bin_t bin);
    bin_counts[bin]++;
  endfunction

  function automatic void require_bin(bin_t bin);
    bin_required[bin] = 1;
  endfunction

  function automatic string bin_name(bin_t bin);
    string name;
    name = bin.name();
    return name.substr(4, name.len() - 1).tolower();
  endfunction

  // --------------------------------------------------------------------------
  // Memory pattern
  // --------------------------------------------------------------------------

  function automatic logic [31:0] pattern_word(logic [39:0] address);
    /*verilator no_inline_task*/
    logic [31:0] index;
    logic [31:0] hash;
    index = address[33:2];
    hash  = index * 32'h9E3779B1;
    return {hash[1:0], hash[31:22], hash[21:12], hash[11:2]};
  endfunction

  function automatic logic [255:0] pattern_beat(logic [39:0] address);
    /*verilator no_inline_task*/
    logic [255:0] beat;
    for (int word = 0; word < 8; word++) begin
      beat[32*word +: 32] = pattern_word(address + 40'(word) * 40'd4);
    end
    return beat;
  endfunction

  function automatic int pattern_sample(logic [39:0] beat_address, int sample);
    /*verilator no_inline_task*/
    logic [31:0] word;
    int          offset;
    offset = 4 * (sample / 3);
    word   = pattern_word(beat_address + 40'(offset));
    return int'(word[10 * (sample % 3) +: 10]);
  endfunction

  // --------------------------------------------------------------------------
  // Planes and bursts
  // --------------------------------------------------------------------------

  localparam int PORTS = 6;

  function automatic bit port_enabled(registers_t registers, int port);
    /*verilator no_inline_task*/
    case (port)
      0, 1:    return registers[ADDR_CTRL][CTRL_MAIN_EN];
      2, 3:    return registers[ADDR_CTRL][CTRL_PIP_EN];
      4:       return registers[ADDR_CTRL][CTRL_OV0_EN];
      default: return registers[ADDR_CTRL][CTRL_OV1_EN];
    endcase
  endfunction

  function automatic int main_width(registers_t registers);
    /*verilator no_inline_task*/
    int width;
    width = int'(registers[ADDR_MAIN + MAIN_SRC_W]);
    return (width > 3840) ? 3840 : width;
  endfunction

  function automatic int pip_width(registers_t registers);
    /*verilator no_inline_task*/
    int width;
    width = int'(registers[ADDR_PIP + MAIN_SRC_W]);
    return (width > 1536) ? 1536 : width;
  endfunction

  function automatic int overlay_base(int overlay);
    /*verilator no_inline_task*/
    return (overlay == 0) ? ADDR_OV0 : ADDR_OV1;
  endfunction

  function automatic logic [30:0] port_base(registers_t registers, int port);
    /*verilator no_inline_task*/
    case (port)
      0:       return {registers[ADDR_MAIN + MAIN_LUMA_HI][14:0], registers[ADDR_MAIN + MAIN_LUMA_LO]};
      1:       return {registers[ADDR_MAIN + MAIN_CHROMA_HI][14:0], registers[ADDR_MAIN + MAIN_CHROMA_LO]};
      2:       return {registers[ADDR_PIP + MAIN_LUMA_HI][14:0], registers[ADDR_PIP + MAIN_LUMA_LO]};
      3:       return {registers[ADDR_PIP + MAIN_CHROMA_HI][14:0], registers[ADDR_PIP + MAIN_CHROMA_LO]};
      default: return {registers[overlay_base(port - 4) + OV_BASE_HI][14:0],
                       registers[overlay_base(port - 4) + OV_BASE_LO]};
    endcase
  endfunction

  function automatic int port_stride(registers_t registers, int port);
    /*verilator no_inline_task*/
    case (port)
      0, 1:    return int'(registers[ADDR_MAIN + MAIN_STRIDE]);
      2, 3:    return int'(registers[ADDR_PIP + MAIN_STRIDE]);
      default: return int'(registers[overlay_base(port - 4) + OV_STRIDE]);
    endcase
  endfunction

  function automatic int port_width(registers_t registers, int port);
    /*verilator no_inline_task*/
    case (port)
      0, 1:    return main_width(registers);
      2, 3:    return pip_width(registers);
      default: return int'(registers[overlay_base(port - 4) + OV_WIN_W]);
    endcase
  endfunction

  function automatic int port_lines(registers_t registers, int port);
    /*verilator no_inline_task*/
    case (port)
      0, 1:    return int'(registers[ADDR_MAIN + MAIN_SRC_H]);
      2, 3:    return int'(registers[ADDR_PIP + MAIN_SRC_H]);
      default: return int'(registers[overlay_base(port - 4) + OV_WIN_H]);
    endcase
  endfunction

  function automatic int port_pixels_per_beat(int port);
    /*verilator no_inline_task*/
    return (port >= 4) ? 12 : 24;
  endfunction

  function automatic int bursts_per_line(registers_t registers, int port);
    /*verilator no_inline_task*/
    int beats;
    beats = (port_width(registers, port) + port_pixels_per_beat(port) - 1) / port_pixels_per_beat(port);
    return (beats + 15) / 16;
  endfunction

  function automatic int bursts_per_frame(registers_t registers, int port);
    /*verilator no_inline_task*/
    if (!port_enabled(registers, port)) begin
      return 0;
    end
    return bursts_per_line(registers, port) * port_lines(registers, port);
  endfunction

  function automatic logic [39:0] burst_address(registers_t registers, int port, int line, int burst);
    /*verilator no_inline_task*/
    logic [39:0] unit;
    unit = 40'(port_base(registers, port)) + 40'(line) * 40'(port_stride(registers, port)) + 40'(burst);
    return unit << 9;
  endfunction

  // --------------------------------------------------------------------------
  // Source pixels
  // --------------------------------------------------------------------------

  // Luma or chroma sample of pixel x on a line of a 24-pixel port
  function automatic int plane_sample(registers_t registers, int port, int line, int x);
    /*verilator no_inline_task*/
    logic [39:0] beat_address;
    int          offset;
    offset       = 32 * (x / 24);
    beat_address = burst_address(registers, port, line, 0) + 40'(offset);
    return pattern_sample(beat_address, x % 24);
  endfunction

  // Pixel x of an overlay line as {C, Y}
  function automatic logic [19:0] overlay_pixel(registers_t registers, int overlay, int line, int x);
    /*verilator no_inline_task*/
    logic [39:0] beat_address;
    int          pair;
    int          luma;
    int          chroma;
    int          offset;
    offset       = 32 * (x / 12);
    beat_address = burst_address(registers, 4 + overlay, line, 0) + 40'(offset);
    pair = (x % 12) / 2;
    if (x % 2 == 0) begin
      chroma = pattern_sample(beat_address, 4 * pair);
      luma   = pattern_sample(beat_address, 4 * pair + 1);
    end else begin
      chroma = pattern_sample(beat_address, 4 * pair + 2);
      luma   = pattern_sample(beat_address, 4 * pair + 3);
    end
    return {10'(chroma), 10'(luma)};
  endfunction

  // --------------------------------------------------------------------------
  // Compositor arithmetic
  // --------------------------------------------------------------------------

  function automatic int lerp(int a, int b, int weight);
    /*verilator no_inline_task*/
    return a + (((b - a) * weight + 32) >>> 6);
  endfunction

  function automatic int mix(int background, int foreground, int alpha);
    /*verilator no_inline_task*/
    int effective;
    effective = alpha + (alpha >> 7);
    return background + (((foreground - background) * effective + 128) >>> 8);
  endfunction

  function automatic int min_int(int a, int b);
    /*verilator no_inline_task*/
    return (a < b) ? a : b;
  endfunction

  // Bilinear sample of main video (plane 0) or PIP (plane 1) at plane position (x, y)
  function automatic logic [19:0] bilinear_pixel(registers_t registers, int plane, int x, int y);
    /*verilator no_inline_task*/
    int group;
    int luma_port;
    int width;
    int height;
    int step_x;
    int step_y;
    int step_limit;
    int u;
    int v;
    int i0;
    int i1;
    int j0;
    int j1;
    int f;
    int g;
    int uc;
    int m0;
    int m1;
    int fc;
    int t;
    int h0;
    int h1;
    int luma;
    int chroma;

    group      = (plane == 0) ? ADDR_MAIN : ADDR_PIP;
    luma_port  = (plane == 0) ? 0 : 2;
    width      = (plane == 0) ? main_width(registers) : pip_width(registers);
    height     = int'(registers[group + MAIN_SRC_H]);
    step_limit = (plane == 0) ? 'h1000 : 'h1800;
    step_x     = min_int(int'(registers[group + MAIN_STEP_X]), step_limit);
    step_y     = min_int(int'(registers[group + MAIN_STEP_Y]), step_limit);

    u  = x * step_x;
    v  = y * step_y;
    i0 = min_int(u >> 12, width - 1);
    i1 = min_int((u >> 12) + 1, width - 1);
    j0 = min_int(v >> 12, height - 1);
    j1 = min_int((v >> 12) + 1, height - 1);
    f  = (u >> 6) & 63;
    g  = (v >> 6) & 63;

    h0   = lerp(plane_sample(registers, luma_port, j0, i0), plane_sample(registers, luma_port, j0, i1), f);
    h1   = lerp(plane_sample(registers, luma_port, j1, i0), plane_sample(registers, luma_port, j1, i1), f);
    luma = lerp(h0, h1, g);

    t  = x % 2;
    uc = u >> 1;
    m0 = min_int(uc >> 12, width / 2 - 1);
    m1 = min_int((uc >> 12) + 1, width / 2 - 1);
    fc = (uc >> 6) & 63;

    h0 = lerp(plane_sample(registers, luma_port + 1, j0, 2 * m0 + t),
              plane_sample(registers, luma_port + 1, j0, 2 * m1 + t), fc);
    h1 = lerp(plane_sample(registers, luma_port + 1, j1, 2 * m0 + t),
              plane_sample(registers, luma_port + 1, j1, 2 * m1 + t), fc);
    chroma = lerp(h0, h1, g);

    return {10'(chroma), 10'(luma)};
  endfunction

  function automatic logic [19:0] border_pixel(registers_t registers, int column);
    /*verilator no_inline_task*/
    logic [9:0] chroma;
    chroma = (column % 2 == 0) ? registers[ADDR_BORDER_CB][9:0] : registers[ADDR_BORDER_CR][9:0];
    return {chroma, registers[ADDR_BORDER_Y][9:0]};
  endfunction

  function automatic logic [19:0] mix_pixel(logic [19:0] background, logic [19:0] foreground, int alpha);
    /*verilator no_inline_task*/
    int luma;
    int chroma;
    luma   = mix(int'(background[9:0]), int'(foreground[9:0]), alpha);
    chroma = mix(int'(background[19:10]), int'(foreground[19:10]), alpha);
    return {10'(chroma), 10'(luma)};
  endfunction

  function automatic bit inside_window(int column, int line, int x, int y, int width, int height);
    /*verilator no_inline_task*/
    return column >= x && column < x + width && line >= y && line < y + height;
  endfunction

  // Screen pixel at column n of active line k
  function automatic logic [19:0] reference_pixel(registers_t registers, int column, int line);
    /*verilator no_inline_task*/
    logic [19:0] pixel;
    int          x;
    int          y;
    int          width;
    int          height;
    int          base;

    if (registers[ADDR_CTRL][CTRL_MAIN_EN]) begin
      pixel = bilinear_pixel(registers, 0, column, line);
    end else begin
      pixel = border_pixel(registers, column);
    end

    if (registers[ADDR_CTRL][CTRL_PIP_EN]) begin
      x      = int'(registers[ADDR_PIP + PIP_WIN_X]);
      y      = int'(registers[ADDR_PIP + PIP_WIN_Y]);
      width  = int'(registers[ADDR_PIP + PIP_WIN_W]);
      height = int'(registers[ADDR_PIP + PIP_WIN_H]);
      if (inside_window(column, line, x, y, width, height)) begin
        pixel = mix_pixel(pixel, bilinear_pixel(registers, 1, column - x, line - y),
                          int'(registers[ADDR_PIP + PIP_ALPHA]));
      end
    end

    for (int overlay = 0; overlay < 2; overlay++) begin
      base = overlay_base(overlay);
      if (registers[ADDR_CTRL][CTRL_OV0_EN + overlay]) begin
        x      = int'(registers[base + OV_WIN_X]);
        y      = int'(registers[base + OV_WIN_Y]);
        width  = int'(registers[base + OV_WIN_W]);
        height = int'(registers[base + OV_WIN_H]);
        if (inside_window(column, line, x, y, width, height)) begin
          pixel = mix_pixel(pixel, overlay_pixel(registers, overlay, line - y, column - x),
                            int'(registers[base + OV_ALPHA]));
        end
      end
    end

    return pixel;
  endfunction

  function automatic logic [79:0] reference_group(registers_t registers, int line, int group);
    /*verilator no_inline_task*/
    logic [79:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      value[20*lane +: 20] = reference_pixel(registers, 4 * group + lane, line);
    end
    return value;
  endfunction

  function automatic logic [79:0] border_group(registers_t registers);
    /*verilator no_inline_task*/
    logic [79:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      value[20*lane +: 20] = border_pixel(registers, lane);
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Setups
  // --------------------------------------------------------------------------

  // A setup is one register file that the bench commits, with its expected
  // picture taken from a case folder or from reference_group.
  localparam int MAX_SETUPS = 64;

  registers_t  setup_registers [MAX_SETUPS];
  string       setup_name      [MAX_SETUPS];
  bit          setup_from_case [MAX_SETUPS];
  int          setup_offset    [MAX_SETUPS];
  int          setup_frames    [MAX_SETUPS];
  int          setup_count = 0;
  logic [79:0] case_groups [$];

  // Register writes of a case, in file order
  int          case_write_first [MAX_SETUPS];
  int          case_write_count [MAX_SETUPS];
  logic [23:0] case_writes [$];

  function automatic int add_setup(string name, registers_t registers);
    int index;
    if (setup_count >= MAX_SETUPS) begin
      fail("too many setups");
      return 0;
    end
    index = setup_count;
    setup_count++;
    setup_registers[index]  = registers;
    setup_name[index]       = name;
    setup_from_case[index]  = 0;
    setup_offset[index]     = 0;
    setup_frames[index]     = 2;
    case_write_first[index] = 0;
    case_write_count[index] = 0;
    return index;
  endfunction

  function automatic int h_active(registers_t registers);
    /*verilator no_inline_task*/
    return int'(registers[ADDR_H_ACTIVE]);
  endfunction

  function automatic int v_active(registers_t registers);
    /*verilator no_inline_task*/
    return int'(registers[ADDR_V_ACTIVE]);
  endfunction

  function automatic int h_total(registers_t registers);
    /*verilator no_inline_task*/
    return h_active(registers) + int'(registers[ADDR_H_FRONT]) +
           int'(registers[ADDR_H_SYNC]) + int'(registers[ADDR_H_BACK]);
  endfunction

  function automatic int v_total(registers_t registers);
    /*verilator no_inline_task*/
    return v_active(registers) + int'(registers[ADDR_V_FRONT]) +
           int'(registers[ADDR_V_SYNC]) + int'(registers[ADDR_V_BACK]);
  endfunction

  function automatic logic [79:0] expected_group(int setup, int line, int group);
    registers_t registers;
    int         index;
    registers = setup_registers[setup];
    if (setup_from_case[setup]) begin
      index = setup_offset[setup] + line * h_active(registers) + group;
      return case_groups[index];
    end
    return reference_group(registers, line, group);
  endfunction

  // --------------------------------------------------------------------------
  // Case folders
  // --------------------------------------------------------------------------

  string case_directory = "tests/cases";
  string case_values [string];

  function automatic string strip_line(string text);
    /*verilator no_inline_task*/
    int first;
    int last;
    first = 0;
    last  = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t")) first++;
    while (last >= first && (text[last] == " " || text[last] == "\t" || text[last] == "\n" || text[last] == "\r")) last--;
    return (first > last) ? "" : text.substr(first, last);
  endfunction

  function automatic bit is_hex(string text);
    /*verilator no_inline_task*/
    foreach (text[position]) begin
      if (!((text[position] >= "0" && text[position] <= "9") ||
            (text[position] >= "a" && text[position] <= "f") ||
            (text[position] >= "A" && text[position] <= "F"))) begin
        return 0;
      end
    end
    return text.len() > 0;
  endfunction

  function automatic string case_value(int setup, string key);
    string name;
    name = {setup_name[setup], ":", key};
    return case_values.exists(name) ? case_values[name] : "";
  endfunction

  // Reads registers.hex, expected.hex and case.txt of one case into a setup
  function automatic int load_case(string name);
    int          setup;
    int          file;
    string       path;
    string       text;
    string       line;
    string       key;
    string       value;
    int          line_number;
    int          groups;
    int          header_width;
    int          header_height;
    int          number;
    logic [23:0] write;
    logic [79:0] group_value;
    registers_t  registers;
    logic [23:0] last_write;

    registers  = default_registers();
    setup      = add_setup(name, registers);
    last_write = '0;
    case_write_first[setup] = case_writes.size();

    // Register writes
    path = {case_directory, "/", name, "/registers.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return setup;
    end
    line_number = 0;
    while ($fgets(text, file) > 0) begin
      line_number++;
      line = strip_line(text);
      if (line.len() == 0 || line.substr(0, 1) == "//") continue;
      if (line.len() != 6 || !is_hex(line)) begin
        fail($sformatf("%s line %0d is not a register write: '%s'", path, line_number, line));
        continue;
      end
      void'($sscanf(line, "%h", write));
      case_writes.push_back(write);
      registers  = apply_write(registers, int'(write[23:16]), write[15:0]);
      last_write = write;
    end
    $fclose(file);
    case_write_count[setup] = case_writes.size() - case_write_first[setup];
    if (last_write !== 24'h020001) begin
      fail({path, " does not end with the write of 0001 to COMMIT"});
    end
    setup_registers[setup] = registers;

    // Expected picture
    path = {case_directory, "/", name, "/expected.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return setup;
    end
    setup_from_case[setup] = 1;
    setup_offset[setup]    = case_groups.size();
    header_width  = -1;
    header_height = -1;
    line_number   = 0;
    groups        = 0;
    while ($fgets(text, file) > 0) begin
      line_number++;
      line = strip_line(text);
      if (line.len() == 0) continue;
      if (line.substr(0, 1) == "//") begin
        for (int position = 0; position + 9 <= line.len(); position++) begin
          if (line.substr(position, position + 8) == "H_ACTIVE ") begin
            void'($sscanf(line.substr(position + 9, line.len() - 1), "%d", header_width));
          end
          if (line.substr(position, position + 8) == "V_ACTIVE ") begin
            void'($sscanf(line.substr(position + 9, line.len() - 1), "%d", header_height));
          end
        end
        continue;
      end
      if (line.len() != 20 || !is_hex(line)) begin
        fail($sformatf("%s line %0d is not a 20-digit group: '%s'", path, line_number, line));
        continue;
      end
      void'($sscanf(line, "%h", group_value));
      case_groups.push_back(group_value);
      groups++;
    end
    $fclose(file);
    if (header_width != h_active(registers) || header_height != v_active(registers)) begin
      fail($sformatf("%s header gives %0d x %0d, the registers %0d x %0d", path, header_width, header_height,
                     registers[ADDR_H_ACTIVE], registers[ADDR_V_ACTIVE]));
    end
    if (groups != h_active(registers) * v_active(registers)) begin
      fail($sformatf("%s holds %0d groups, the raster needs %0d", path, groups,
                     h_active(registers) * v_active(registers)));
    end

    // Notes, optional
    path = {case_directory, "/", name, "/case.txt"};
    file = $fopen(path, "r");
    if (file != 0) begin
      while ($fgets(text, file) > 0) begin
        line = strip_line(text);
        if (line.len() == 0 || line.substr(0, 1) == "//") continue;
        if ($sscanf(line, "%s %s", key, value) != 2) begin
          fail({path, " has a line without a name and a value: '", line, "'"});
          continue;
        end
        case_values[{name, ":", key}] = value;
      end
      $fclose(file);
    end

    if (case_value(setup, "frames") != "") begin
      void'($sscanf(case_value(setup, "frames"), "%d", number));
      setup_frames[setup] = number;
    end
    if (case_value(setup, "pixels_per_frame") != "") begin
      void'($sscanf(case_value(setup, "pixels_per_frame"), "%d", number));
      if (number != 4 * h_active(registers) * v_active(registers)) begin
        fail($sformatf("%s: pixels_per_frame %0d against the raster", name, number));
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      if (case_value(setup, $sformatf("bursts_port%0d", port)) != "") begin
        void'($sscanf(case_value(setup, $sformatf("bursts_port%0d", port)), "%d", number));
        if (number != bursts_per_frame(registers, port)) begin
          fail($sformatf("%s: bursts_port%0d is %0d, section 3.2 gives %0d", name, port, number,
                         bursts_per_frame(registers, port)));
        end
      end
    end

    return setup;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  localparam realtime CORE_PERIOD = 0.851;
  localparam realtime PIX_PERIOD  = 1.6835;
  localparam realtime RING_PERIOD = 5.0;

  realtime core_period = CORE_PERIOD;
  realtime pix_period  = PIX_PERIOD;
  realtime ring_period = RING_PERIOD;

  // Minimum reset lengths
  realtime core_reset_min = 20.4;
  realtime pix_reset_min  = 20.2;
  realtime ring_reset_min = 20.0;

  // Minimum lead of a commit: the frame start that loads it begins on this
  // clk_pix edge after the clk_ring edge that accepts it
  localparam int COMMIT_LEAD_PIX = 3;

  // Extra low time before the next rising edge of clk_ring
  realtime ring_delay  = 0;

  // Reset pins, driven by the top from these
  bit      core_reset_n = 0;
  bit      pix_reset_n  = 0;
  bit      ring_reset_n = 0;

  longint  core_cycles = 0;
  event    core_edge;
  event    pix_edge;
  event    ring_edge;
  event    ring_fall;

  // --------------------------------------------------------------------------
  // Ring transactions
  // --------------------------------------------------------------------------

  // One entry per clk_ring cycle: a word with its valid, and the tag of the
  // packet it belongs to (0 for none).
  logic [16:0] ring_words [$];
  int          ring_tags  [$];
  int          ring_next_tag  = 1;
  int          ring_done_tag  = 0;
  logic [15:0] ring_response  [int];
  bit          ring_dropped   [int];
  realtime     ring_data_time [int];

  function automatic logic [15:0] header_word(bit write, int hops, int address);
    /*verilator no_inline_task*/
    return {1'b0, write, 6'(hops), 8'(address)};
  endfunction

  function automatic int queue_packet(logic [15:0] header, logic [15:0] data);
    int tag;
    tag = ring_next_tag;
    ring_next_tag++;
    ring_words.push_back({1'b1, header});
    ring_tags.push_back(tag);
    ring_words.push_back({1'b1, data});
    ring_tags.push_back(tag);
    return tag;
  endfunction

  function automatic int queue_lone_header(logic [15:0] header);
    int tag;
    tag = ring_next_tag;
    ring_next_tag++;
    ring_words.push_back({1'b1, header});
    ring_tags.push_back(tag);
    ring_words.push_back({1'b0, 16'h0000});
    ring_tags.push_back(0);
    return tag;
  endfunction

  // --------------------------------------------------------------------------
  // Pixel bus
  // --------------------------------------------------------------------------

  // The set a pixel reset loads, and a commit that may load at a frame start
  int       committed_setup = 0;
  int       pending_setup   = -1;
  realtime  pending_time    = 0;
  realtime  pending_window  = 25;
  bit       pending_missed  = 0;
  realtime  pending_cancel  = -1;

  int       frame_number  = 0;
  int       frame_setup   = 0;
  int       other_setup   = -1;
  bit       deciding      = 0;
  realtime  frame_time    = 0;
  int       lock_latency  = -1;
  event     frame_started;

  function automatic realtime next_frame_time();
    return frame_time + pix_period * h_total(setup_registers[frame_setup]) * v_total(setup_registers[frame_setup]);
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  // With strict set, a line that turns to border colour is a failure
  bit       strict              = 1;
  realtime  border_from         = -1;
  int       border_before_frame = 0;

  int       frame_record_setup  [int];
  int       frame_groups        [int];
  int       frame_broken        [int];
  int       frame_border_lines  [int];
  int       first_broken_line   [int];
  int       first_broken_group  [int];

  function automatic bit frame_perfect(int frame);
    if (!frame_record_setup.exists(frame)) return 0;
    return frame_broken[frame] == 0 &&
           frame_groups[frame] == h_active(setup_registers[frame_record_setup[frame]]) *
                                  v_active(setup_registers[frame_record_setup[frame]]);
  endfunction

  function automatic int broken_lines(int frame);
    return frame_broken.exists(frame) ? frame_broken[frame] : 0;
  endfunction

  // --------------------------------------------------------------------------
  // Fabric
  // --------------------------------------------------------------------------

  localparam int INTERLEAVE_NONE   = 0;
  localparam int INTERLEAVE_RANDOM = 1;
  localparam int INTERLEAVE_ROTATE = 2;

  int          fabric_latency        = 12;
  int          fabric_latency_spread = 0;
  int          fabric_arready_percent = 100;
  int          fabric_rvalid_percent = 100;
  int          fabric_interleave     = INTERLEAVE_NONE;
  bit          fabric_hold_arready   = 0;
  logic [7:0]  fabric_hold_r         = '0;
  int          fabric_error_bursts   = 0;
  int          fabric_stray_beats    = 0;
  int          allowed_setups [$];

  int          fabric_outstanding [PORTS] = '{default: 0};
  bit          fabric_partial     [PORTS] = '{default: 0};
  int unsigned fabric_rready_low    = 0;
  int unsigned fabric_rready_stalls = 0;
  int unsigned fabric_urgent        = 0;
  int unsigned fabric_max_outstanding = 0;
  int unsigned fabric_pairs [PORTS][PORTS] = '{default: '{default: 0}};

  // ARID of every request, with -1 before the first of each frame
  int          ar_log [$];

  function automatic int interleaved_pairs();
    int count;
    count = 0;
    for (int port = 0; port < PORTS; port++) begin
      for (int other = 0; other < PORTS; other++) begin
        if (port != other && fabric_pairs[port][other] > 0) count++;
      end
    end
    return count;
  endfunction

endpackage
