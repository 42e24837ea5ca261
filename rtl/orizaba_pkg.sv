// ============================================================================
// orizaba_pkg.sv
// Configuration record, register addresses, pipeline constants
// ============================================================================

package orizaba_pkg;

  // --------------------------------------------------------------------------
  // Register addresses
  // --------------------------------------------------------------------------

  localparam logic [7:0] REG_ID             = 8'h00;
  localparam logic [7:0] REG_CTRL           = 8'h01;
  localparam logic [7:0] REG_COMMIT         = 8'h02;
  localparam logic [7:0] REG_STATUS         = 8'h03;
  localparam logic [7:0] REG_H_ACTIVE       = 8'h04;
  localparam logic [7:0] REG_H_FRONT        = 8'h05;
  localparam logic [7:0] REG_H_SYNC         = 8'h06;
  localparam logic [7:0] REG_H_BACK         = 8'h07;
  localparam logic [7:0] REG_V_ACTIVE       = 8'h08;
  localparam logic [7:0] REG_V_FRONT        = 8'h09;
  localparam logic [7:0] REG_V_SYNC         = 8'h0A;
  localparam logic [7:0] REG_V_BACK         = 8'h0B;
  localparam logic [7:0] REG_BORDER_Y       = 8'h0C;
  localparam logic [7:0] REG_BORDER_CB      = 8'h0D;
  localparam logic [7:0] REG_BORDER_CR      = 8'h0E;
  localparam logic [7:0] REG_MAIN_LUMA_LO   = 8'h10;
  localparam logic [7:0] REG_MAIN_LUMA_HI   = 8'h11;
  localparam logic [7:0] REG_MAIN_CHROMA_LO = 8'h12;
  localparam logic [7:0] REG_MAIN_CHROMA_HI = 8'h13;
  localparam logic [7:0] REG_MAIN_STRIDE    = 8'h14;
  localparam logic [7:0] REG_MAIN_SRC_W     = 8'h15;
  localparam logic [7:0] REG_MAIN_SRC_H     = 8'h16;
  localparam logic [7:0] REG_MAIN_STEP_X    = 8'h17;
  localparam logic [7:0] REG_MAIN_STEP_Y    = 8'h18;
  localparam logic [7:0] REG_PIP_LUMA_LO    = 8'h20;
  localparam logic [7:0] REG_PIP_LUMA_HI    = 8'h21;
  localparam logic [7:0] REG_PIP_CHROMA_LO  = 8'h22;
  localparam logic [7:0] REG_PIP_CHROMA_HI  = 8'h23;
  localparam logic [7:0] REG_PIP_STRIDE     = 8'h24;
  localparam logic [7:0] REG_PIP_SRC_W      = 8'h25;
  localparam logic [7:0] REG_PIP_SRC_H      = 8'h26;
  localparam logic [7:0] REG_PIP_STEP_X     = 8'h27;
  localparam logic [7:0] REG_PIP_STEP_Y     = 8'h28;
  localparam logic [7:0] REG_PIP_WIN_X      = 8'h29;
  localparam logic [7:0] REG_PIP_WIN_Y      = 8'h2A;
  localparam logic [7:0] REG_PIP_WIN_W      = 8'h2B;
  localparam logic [7:0] REG_PIP_WIN_H      = 8'h2C;
  localparam logic [7:0] REG_PIP_ALPHA      = 8'h2D;
  localparam logic [7:0] REG_OV0_BASE       = 8'h30;
  localparam logic [7:0] REG_OV1_BASE       = 8'h38;
  localparam logic [7:0] REG_QOS_RATE       = 8'h40;
  localparam logic [7:0] REG_QOS_CAP        = 8'h46;
  localparam logic [7:0] REG_QOS_URGENT     = 8'h47;
  localparam logic [7:0] REG_PIX_COUNT_LO   = 8'h50;
  localparam logic [7:0] REG_PIX_COUNT_HI   = 8'h51;
  localparam logic [7:0] REG_CYCLE_COUNT_LO = 8'h52;
  localparam logic [7:0] REG_CYCLE_COUNT_HI = 8'h53;
  localparam logic [7:0] REG_FRAME_COUNT    = 8'h54;

  // Overlay register offsets from REG_OVn_BASE
  localparam logic [2:0] OV_BASE_LO = 3'd0;
  localparam logic [2:0] OV_BASE_HI = 3'd1;
  localparam logic [2:0] OV_STRIDE  = 3'd2;
  localparam logic [2:0] OV_WIN_X   = 3'd3;
  localparam logic [2:0] OV_WIN_Y   = 3'd4;
  localparam logic [2:0] OV_WIN_W   = 3'd5;
  localparam logic [2:0] OV_WIN_H   = 3'd6;
  localparam logic [2:0] OV_ALPHA   = 3'd7;

  localparam logic [15:0] BLOCK_ID = 16'h4F56;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int PORTS        = 6;
  localparam int PIXEL_BITS   = 20;
  localparam int GROUP_PIXELS = 4;
  localparam int CHUNK_PIXELS = 6;
  localparam int BURST_BEATS  = 16;
  localparam int BUFFER_BEATS = 64;
  localparam int MAX_OUTSTANDING = 4;
  localparam int MAIN_MAX_WIDTH  = 3840;
  localparam int PIP_MAX_WIDTH   = 1536;

  // Port numbers, also the ARID
  localparam int PORT_MAIN_LUMA   = 0;
  localparam int PORT_MAIN_CHROMA = 1;
  localparam int PORT_PIP_LUMA    = 2;
  localparam int PORT_PIP_CHROMA  = 3;
  localparam int PORT_OVERLAY0    = 4;
  localparam int PORT_OVERLAY1    = 5;

  // Compositor pipeline: a group issued in cycle t leaves every plane in
  // cycle t + PLANE_LATENCY and the blender in t + PLANE_LATENCY + BLEND_LATENCY.
  localparam int PLANE_LATENCY = 8;
  localparam int BLEND_LATENCY = 4;

  // --------------------------------------------------------------------------
  // Configuration record
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [14:0] base_hi;
    logic [15:0] base_lo;
    logic [15:0] stride;
    logic [12:0] win_x;
    logic [12:0] win_y;
    logic [12:0] win_w;
    logic [12:0] win_h;
    logic [7:0]  alpha;
  } overlay_config_t;

  typedef struct packed {
    // CTRL
    logic        main_enable;
    logic        pip_enable;
    logic        overlay0_enable;
    logic        overlay1_enable;
    logic        hsync_polarity;
    logic        vsync_polarity;

    // Raster
    logic [10:0] h_active;
    logic [9:0]  h_front;
    logic [9:0]  h_sync;
    logic [9:0]  h_back;
    logic [12:0] v_active;
    logic [9:0]  v_front;
    logic [9:0]  v_sync;
    logic [9:0]  v_back;

    // Border colour
    logic [9:0]  border_y;
    logic [9:0]  border_cb;
    logic [9:0]  border_cr;

    // Main video
    logic [14:0] main_luma_hi;
    logic [15:0] main_luma_lo;
    logic [14:0] main_chroma_hi;
    logic [15:0] main_chroma_lo;
    logic [15:0] main_stride;
    logic [11:0] main_src_w;
    logic [12:0] main_src_h;
    logic [12:0] main_step_x;
    logic [12:0] main_step_y;

    // Picture-in-picture
    logic [14:0] pip_luma_hi;
    logic [15:0] pip_luma_lo;
    logic [14:0] pip_chroma_hi;
    logic [15:0] pip_chroma_lo;
    logic [15:0] pip_stride;
    logic [10:0] pip_src_w;
    logic [12:0] pip_src_h;
    logic [12:0] pip_step_x;
    logic [12:0] pip_step_y;
    logic [12:0] pip_win_x;
    logic [12:0] pip_win_y;
    logic [12:0] pip_win_w;
    logic [12:0] pip_win_h;
    logic [7:0]  pip_alpha;

    // Overlays
    overlay_config_t overlay0;
    overlay_config_t overlay1;

    // QoS
    logic [7:0]  qos_rate_0;
    logic [7:0]  qos_rate_1;
    logic [7:0]  qos_rate_2;
    logic [7:0]  qos_rate_3;
    logic [7:0]  qos_rate_4;
    logic [7:0]  qos_rate_5;
    logic [7:0]  qos_cap;
    logic [6:0]  qos_urgent;
  } config_t;

  localparam int CONFIG_BITS = $bits(config_t);

  localparam overlay_config_t OVERLAY_DEFAULT = '{
    base_hi: 15'd0,
    base_lo: 16'd0,
    stride:  16'd0,
    win_x:   13'd0,
    win_y:   13'd0,
    win_w:   13'd7680,
    win_h:   13'd4320,
    alpha:   8'hFF
  };

  localparam config_t CONFIG_DEFAULT = '{
    main_enable:     1'b0,
    pip_enable:      1'b0,
    overlay0_enable: 1'b0,
    overlay1_enable: 1'b0,
    hsync_polarity:  1'b1,
    vsync_polarity:  1'b1,
    h_active:        11'd1920,
    h_front:         10'd88,
    h_sync:          10'd44,
    h_back:          10'd198,
    v_active:        13'd4320,
    v_front:         10'd16,
    v_sync:          10'd20,
    v_back:          10'd44,
    border_y:        10'd64,
    border_cb:       10'd512,
    border_cr:       10'd512,
    main_luma_hi:    15'd0,
    main_luma_lo:    16'd0,
    main_chroma_hi:  15'd0,
    main_chroma_lo:  16'd0,
    main_stride:     16'd0,
    main_src_w:      12'd3840,
    main_src_h:      13'd2160,
    main_step_x:     13'h0800,
    main_step_y:     13'h0800,
    pip_luma_hi:     15'd0,
    pip_luma_lo:     16'd0,
    pip_chroma_hi:   15'd0,
    pip_chroma_lo:   16'd0,
    pip_stride:      16'd0,
    pip_src_w:       11'd1536,
    pip_src_h:       13'd864,
    pip_step_x:      13'h1000,
    pip_step_y:      13'h1000,
    pip_win_x:       13'd0,
    pip_win_y:       13'd0,
    pip_win_w:       13'd1536,
    pip_win_h:       13'd864,
    pip_alpha:       8'hFF,
    overlay0:        OVERLAY_DEFAULT,
    overlay1:        OVERLAY_DEFAULT,
    qos_rate_0:      8'h20,
    qos_rate_1:      8'h20,
    qos_rate_2:      8'h20,
    qos_rate_3:      8'h20,
    qos_rate_4:      8'h20,
    qos_rate_5:      8'h20,
    qos_cap:         8'd64,
    qos_urgent:      7'd16
  };

  // --------------------------------------------------------------------------
  // Compositor group
  // --------------------------------------------------------------------------

  // The group that frame control will issue next. Columns count pixels from
  // the left edge of the active area, lines count active lines from the top.
  typedef struct packed {
    logic [12:0] column;
    logic [12:0] line;
    logic        line_first;
    logic        line_last;
    logic        frame_last;
  } group_t;

  // One entry of the pixel FIFO
  typedef struct packed {
    logic        frame_parity;
    logic [12:0] line;
    logic        line_mark;
    logic [GROUP_PIXELS*PIXEL_BITS-1:0] pixels;
  } fifo_entry_t;

endpackage
