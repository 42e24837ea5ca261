// ============================================================================
// ring_node.sv
// Register ring node, register file and commit
// ============================================================================

module ring_node
  import orizaba_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Ring
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  // Commit to clk_pix
  output config_t     committed,
  output logic        commit_generation,
  input  logic        loaded_generation,
  input  logic        pix_reset_n,

  // Status levels in, clear toggles out
  input  logic        underflow_status,
  output logic        underflow_clear,
  input  logic        read_error_status,
  output logic        read_error_clear,

  // Performance counters from clk_core
  input  logic        core_reset_n,
  input  logic [31:0] pixel_count,
  input  logic [31:0] cycle_count,
  input  logic [15:0] frame_count,
  input  logic        counters_toggle
);

  // --------------------------------------------------------------------------
  // Overlay register access
  // --------------------------------------------------------------------------

  function automatic overlay_config_t overlay_written(overlay_config_t overlay,
                                                      logic [2:0] offset,
                                                      logic [15:0] data);
    overlay_config_t result;
    result = overlay;
    case (offset)
      OV_BASE_LO : result.base_lo = data;
      OV_BASE_HI : result.base_hi = data[14:0];
      OV_STRIDE  : result.stride  = data;
      OV_WIN_X   : result.win_x   = {data[12:1], 1'b0};
      OV_WIN_Y   : result.win_y   = data[12:0];
      OV_WIN_W   : result.win_w   = {data[12:1], 1'b0};
      OV_WIN_H   : result.win_h   = data[12:0];
      OV_ALPHA   : result.alpha   = data[7:0];
    endcase
    return result;
  endfunction

  function automatic logic [15:0] overlay_read(overlay_config_t overlay, logic [2:0] offset);
    logic [15:0] value;
    case (offset)
      OV_BASE_LO : value = overlay.base_lo;
      OV_BASE_HI : value = 16'(overlay.base_hi);
      OV_STRIDE  : value = overlay.stride;
      OV_WIN_X   : value = 16'(overlay.win_x);
      OV_WIN_Y   : value = 16'(overlay.win_y);
      OV_WIN_W   : value = 16'(overlay.win_w);
      OV_WIN_H   : value = 16'(overlay.win_h);
      OV_ALPHA   : value = 16'(overlay.alpha);
    endcase
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Crossings in
  // --------------------------------------------------------------------------

  logic loaded_generation_synced;
  logic pix_reset_seen_n;
  logic underflow_synced;
  logic read_error_synced;
  logic core_reset_seen_n;
  logic counters_toggle_synced;

  sync_cell #(.WIDTH(6)) u_status_sync (
    .clk (clk),
    .d   ({loaded_generation, pix_reset_n, underflow_status,
           read_error_status, core_reset_n, counters_toggle}),
    .q   ({loaded_generation_synced, pix_reset_seen_n, underflow_synced,
           read_error_synced, core_reset_seen_n, counters_toggle_synced})
  );

  // Reset windows of clk_pix and clk_core
  logic [1:0] pix_settle;
  logic [1:0] core_settle;
  logic       pix_ready;
  logic       core_ready;

  always_ff @(posedge clk) begin
    if (!pix_reset_seen_n) begin
      pix_settle <= 2'd3;
    end else if (!rst_n) begin
      pix_settle <= 2'd0;
    end else if (pix_settle != 2'd0) begin
      pix_settle <= pix_settle - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_seen_n) begin
      core_settle <= 2'd3;
    end else if (!rst_n) begin
      core_settle <= 2'd0;
    end else if (core_settle != 2'd0) begin
      core_settle <= core_settle - 2'd1;
    end
  end

  assign pix_ready  = pix_reset_seen_n && (pix_settle == 2'd0);
  assign core_ready = core_reset_seen_n && (core_settle == 2'd0);

  // --------------------------------------------------------------------------
  // Input stage
  // --------------------------------------------------------------------------

  logic [15:0] in_data;
  logic        in_valid;
  logic        in_header;

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
  end

  // A word is a header unless the word before it was one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      in_header <= 1'b1;
    end else begin
      in_valid  <= ring_in_valid;
      in_header <= !(in_valid && in_header);
    end
  end

  // --------------------------------------------------------------------------
  // Header decode
  // --------------------------------------------------------------------------

  logic       header_response;
  logic       header_write;
  logic [5:0] header_hops;
  logic [7:0] header_address;
  logic       header_complete;
  logic       header_served;
  logic       header_passed;

  assign header_response = in_data[15];
  assign header_write    = in_data[14];
  assign header_hops     = in_data[13:8];
  assign header_address  = in_data[7:0];

  // The data word is on the ring input while the header sits in the input
  // stage, so a lone header is known before it leaves.
  assign header_complete = in_valid && in_header && ring_in_valid && !header_response;
  assign header_served   = header_complete && (header_hops == 6'd0);
  assign header_passed   = header_complete && (header_hops != 6'd0);

  logic       serve;
  logic       serve_write;
  logic [7:0] serve_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serve <= 1'b0;
    end else begin
      serve <= header_served;
    end
  end

  always_ff @(posedge clk) begin
    if (header_served) begin
      serve_write   <= header_write;
      serve_address <= header_address;
    end
  end

  logic register_write;
  logic register_read;

  assign register_write = serve && serve_write;
  assign register_read  = serve && !serve_write;

  // --------------------------------------------------------------------------
  // Commit
  // --------------------------------------------------------------------------

  config_t register_file;
  logic    commit_pending;
  logic    commit_request;
  logic    commit_accepted;
  logic    commit_refused;

  assign commit_pending  = !pix_ready || (commit_generation != loaded_generation_synced);
  assign commit_request  = register_write && (serve_address == REG_COMMIT) && in_data[0];
  assign commit_accepted = commit_request && !commit_pending;
  assign commit_refused  = commit_request && commit_pending;

  // A ring reset takes the generation that clk_pix reports, so that the
  // reset itself never reads as a commit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed         <= CONFIG_DEFAULT;
      commit_generation <= loaded_generation_synced;
    end else if (commit_accepted) begin
      committed         <= register_file;
      commit_generation <= !commit_generation;
    end
  end

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_file <= CONFIG_DEFAULT;
    end else if (register_write) begin
      if (serve_address[7:3] == REG_OV0_BASE[7:3]) begin
        register_file.overlay0 <= overlay_written(register_file.overlay0, serve_address[2:0], in_data);
      end
      if (serve_address[7:3] == REG_OV1_BASE[7:3]) begin
        register_file.overlay1 <= overlay_written(register_file.overlay1, serve_address[2:0], in_data);
      end
      case (serve_address)
        REG_CTRL : begin
          register_file.main_enable     <= in_data[0];
          register_file.pip_enable      <= in_data[1];
          register_file.overlay0_enable <= in_data[2];
          register_file.overlay1_enable <= in_data[3];
          register_file.hsync_polarity  <= in_data[4];
          register_file.vsync_polarity  <= in_data[5];
        end
        REG_H_ACTIVE       : register_file.h_active       <= in_data[10:0];
        REG_H_FRONT        : register_file.h_front        <= in_data[9:0];
        REG_H_SYNC         : register_file.h_sync         <= in_data[9:0];
        REG_H_BACK         : register_file.h_back         <= in_data[9:0];
        REG_V_ACTIVE       : register_file.v_active       <= in_data[12:0];
        REG_V_FRONT        : register_file.v_front        <= in_data[9:0];
        REG_V_SYNC         : register_file.v_sync         <= in_data[9:0];
        REG_V_BACK         : register_file.v_back         <= in_data[9:0];
        REG_BORDER_Y       : register_file.border_y       <= in_data[9:0];
        REG_BORDER_CB      : register_file.border_cb      <= in_data[9:0];
        REG_BORDER_CR      : register_file.border_cr      <= in_data[9:0];
        REG_MAIN_LUMA_LO   : register_file.main_luma_lo   <= in_data;
        REG_MAIN_LUMA_HI   : register_file.main_luma_hi   <= in_data[14:0];
        REG_MAIN_CHROMA_LO : register_file.main_chroma_lo <= in_data;
        REG_MAIN_CHROMA_HI : register_file.main_chroma_hi <= in_data[14:0];
        REG_MAIN_STRIDE    : register_file.main_stride    <= in_data;
        REG_MAIN_SRC_W     : register_file.main_src_w     <= {in_data[11:1], 1'b0};
        REG_MAIN_SRC_H     : register_file.main_src_h     <= in_data[12:0];
        REG_MAIN_STEP_X    : register_file.main_step_x    <= in_data[12:0];
        REG_MAIN_STEP_Y    : register_file.main_step_y    <= in_data[12:0];
        REG_PIP_LUMA_LO    : register_file.pip_luma_lo    <= in_data;
        REG_PIP_LUMA_HI    : register_file.pip_luma_hi    <= in_data[14:0];
        REG_PIP_CHROMA_LO  : register_file.pip_chroma_lo  <= in_data;
        REG_PIP_CHROMA_HI  : register_file.pip_chroma_hi  <= in_data[14:0];
        REG_PIP_STRIDE     : register_file.pip_stride     <= in_data;
        REG_PIP_SRC_W      : register_file.pip_src_w      <= {in_data[10:1], 1'b0};
        REG_PIP_SRC_H      : register_file.pip_src_h      <= in_data[12:0];
        REG_PIP_STEP_X     : register_file.pip_step_x     <= in_data[12:0];
        REG_PIP_STEP_Y     : register_file.pip_step_y     <= in_data[12:0];
        REG_PIP_WIN_X      : register_file.pip_win_x      <= {in_data[12:1], 1'b0};
        REG_PIP_WIN_Y      : register_file.pip_win_y      <= in_data[12:0];
        REG_PIP_WIN_W      : register_file.pip_win_w      <= {in_data[12:1], 1'b0};
        REG_PIP_WIN_H      : register_file.pip_win_h      <= in_data[12:0];
        REG_PIP_ALPHA      : register_file.pip_alpha      <= in_data[7:0];
        REG_QOS_RATE       : register_file.qos_rate_0     <= in_data[7:0];
        REG_QOS_RATE + 8'd1 : register_file.qos_rate_1    <= in_data[7:0];
        REG_QOS_RATE + 8'd2 : register_file.qos_rate_2    <= in_data[7:0];
        REG_QOS_RATE + 8'd3 : register_file.qos_rate_3    <= in_data[7:0];
        REG_QOS_RATE + 8'd4 : register_file.qos_rate_4    <= in_data[7:0];
        REG_QOS_RATE + 8'd5 : register_file.qos_rate_5    <= in_data[7:0];
        REG_QOS_CAP        : register_file.qos_cap        <= in_data[7:0];
        REG_QOS_URGENT     : register_file.qos_urgent     <= in_data[6:0];
        default            : ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic status_write;
  logic commit_refused_flag;

  assign status_write = register_write && (serve_address == REG_STATUS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underflow_clear     <= 1'b0;
      read_error_clear    <= 1'b0;
      commit_refused_flag <= 1'b0;
    end else begin
      if (status_write && in_data[0]) begin
        underflow_clear <= !underflow_clear;
      end
      if (status_write && in_data[1]) begin
        read_error_clear <= !read_error_clear;
      end
      if (commit_refused) begin
        commit_refused_flag <= 1'b1;
      end else if (status_write && in_data[2]) begin
        commit_refused_flag <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counter copies
  // --------------------------------------------------------------------------

  logic        counters_toggle_seen;
  logic        counters_event;
  logic [31:0] pixel_count_copy;
  logic [31:0] cycle_count_copy;
  logic [15:0] frame_count_copy;
  logic [15:0] pixel_count_high;
  logic [15:0] cycle_count_high;

  always_ff @(posedge clk) begin
    counters_toggle_seen <= counters_toggle_synced;
  end

  assign counters_event = core_ready && (counters_toggle_synced != counters_toggle_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_count_copy <= '0;
      cycle_count_copy <= '0;
      frame_count_copy <= '0;
    end else if (counters_event) begin
      pixel_count_copy <= pixel_count;
      cycle_count_copy <= cycle_count;
      frame_count_copy <= frame_count;
    end
  end

  // Reading a low half holds the high half for the next read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_count_high <= '0;
      cycle_count_high <= '0;
    end else if (register_read) begin
      if (serve_address == REG_PIX_COUNT_LO) begin
        pixel_count_high <= pixel_count_copy[31:16];
      end
      if (serve_address == REG_CYCLE_COUNT_LO) begin
        cycle_count_high <= cycle_count_copy[31:16];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------

  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    if (serve_address[7:3] == REG_OV0_BASE[7:3]) begin
      read_value = overlay_read(register_file.overlay0, serve_address[2:0]);
    end
    if (serve_address[7:3] == REG_OV1_BASE[7:3]) begin
      read_value = overlay_read(register_file.overlay1, serve_address[2:0]);
    end
    case (serve_address)
      REG_ID             : read_value = BLOCK_ID;
      REG_CTRL           : read_value = {10'd0,
                                         register_file.vsync_polarity,
                                         register_file.hsync_polarity,
                                         register_file.overlay1_enable,
                                         register_file.overlay0_enable,
                                         register_file.pip_enable,
                                         register_file.main_enable};
      REG_COMMIT         : read_value = 16'(commit_pending);
      REG_STATUS         : read_value = {13'd0, commit_refused_flag, read_error_synced, underflow_synced};
      REG_H_ACTIVE       : read_value = 16'(register_file.h_active);
      REG_H_FRONT        : read_value = 16'(register_file.h_front);
      REG_H_SYNC         : read_value = 16'(register_file.h_sync);
      REG_H_BACK         : read_value = 16'(register_file.h_back);
      REG_V_ACTIVE       : read_value = 16'(register_file.v_active);
      REG_V_FRONT        : read_value = 16'(register_file.v_front);
      REG_V_SYNC         : read_value = 16'(register_file.v_sync);
      REG_V_BACK         : read_value = 16'(register_file.v_back);
      REG_BORDER_Y       : read_value = 16'(register_file.border_y);
      REG_BORDER_CB      : read_value = 16'(register_file.border_cb);
      REG_BORDER_CR      : read_value = 16'(register_file.border_cr);
      REG_MAIN_LUMA_LO   : read_value = register_file.main_luma_lo;
      REG_MAIN_LUMA_HI   : read_value = 16'(register_file.main_luma_hi);
      REG_MAIN_CHROMA_LO : read_value = register_file.main_chroma_lo;
      REG_MAIN_CHROMA_HI : read_value = 16'(register_file.main_chroma_hi);
      REG_MAIN_STRIDE    : read_value = register_file.main_stride;
      REG_MAIN_SRC_W     : read_value = 16'(register_file.main_src_w);
      REG_MAIN_SRC_H     : read_value = 16'(register_file.main_src_h);
      REG_MAIN_STEP_X    : read_value = 16'(register_file.main_step_x);
      REG_MAIN_STEP_Y    : read_value = 16'(register_file.main_step_y);
      REG_PIP_LUMA_LO    : read_value = register_file.pip_luma_lo;
      REG_PIP_LUMA_HI    : read_value = 16'(register_file.pip_luma_hi);
      REG_PIP_CHROMA_LO  : read_value = register_file.pip_chroma_lo;
      REG_PIP_CHROMA_HI  : read_value = 16'(register_file.pip_chroma_hi);
      REG_PIP_STRIDE     : read_value = register_file.pip_stride;
      REG_PIP_SRC_W      : read_value = 16'(register_file.pip_src_w);
      REG_PIP_SRC_H      : read_value = 16'(register_file.pip_src_h);
      REG_PIP_STEP_X     : read_value = 16'(register_file.pip_step_x);
      REG_PIP_STEP_Y     : read_value = 16'(register_file.pip_step_y);
      REG_PIP_WIN_X      : read_value = 16'(register_file.pip_win_x);
      REG_PIP_WIN_Y      : read_value = 16'(register_file.pip_win_y);
      REG_PIP_WIN_W      : read_value = 16'(register_file.pip_win_w);
      REG_PIP_WIN_H      : read_value = 16'(register_file.pip_win_h);
      REG_PIP_ALPHA      : read_value = 16'(register_file.pip_alpha);
      REG_QOS_RATE       : read_value = 16'(register_file.qos_rate_0);
      REG_QOS_RATE + 8'd1 : read_value = 16'(register_file.qos_rate_1);
      REG_QOS_RATE + 8'd2 : read_value = 16'(register_file.qos_rate_2);
      REG_QOS_RATE + 8'd3 : read_value = 16'(register_file.qos_rate_3);
      REG_QOS_RATE + 8'd4 : read_value = 16'(register_file.qos_rate_4);
      REG_QOS_RATE + 8'd5 : read_value = 16'(register_file.qos_rate_5);
      REG_QOS_CAP        : read_value = 16'(register_file.qos_cap);
      REG_QOS_URGENT     : read_value = 16'(register_file.qos_urgent);
      REG_PIX_COUNT_LO   : read_value = pixel_count_copy[15:0];
      REG_PIX_COUNT_HI   : read_value = pixel_count_high;
      REG_CYCLE_COUNT_LO : read_value = cycle_count_copy[15:0];
      REG_CYCLE_COUNT_HI : read_value = cycle_count_high;
      REG_FRAME_COUNT    : read_value = frame_count_copy;
      default            : ;
    endcase
  end

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------

  logic [15:0] out_word;

  always_comb begin
    if (header_served) begin
      out_word = {1'b1, in_data[14:0]};
    end else if (header_passed) begin
      out_word = {in_data[15:14], header_hops - 6'd1, header_address};
    end else if (register_write) begin
      out_word = 16'(commit_refused);
    end else if (register_read) begin
      out_word = read_value;
    end else begin
      out_word = in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= in_valid;
      ring_out_data  <= in_valid ? out_word : 16'd0;
    end
  end

endmodule
