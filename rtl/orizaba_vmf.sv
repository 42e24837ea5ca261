// ============================================================================
// orizaba_vmf.sv
// Video memory front end and compositor, top level
// ============================================================================

module orizaba_vmf #(
  parameter int LANES = 3
) (
  // Core clock and AXI4 read manager
  input  logic         clk_core,
  input  logic         rst_core_n,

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

  input  logic [2:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // Pixel clock and display bus
  input  logic         clk_pix,
  input  logic         rst_pix_n,

  output logic [79:0]  pix_data,
  output logic         pix_de,
  output logic         pix_hs,
  output logic         pix_vs,

  // Configuration ring
  input  logic         clk_ring,
  input  logic         rst_ring_n,

  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import orizaba_pkg::*;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic pix_rst_n;
  logic ring_rst_n;

  reset_sync u_core_reset (.clk(clk_core), .reset_pin_n(rst_core_n), .reset_n(core_rst_n));
  reset_sync u_pix_reset  (.clk(clk_pix),  .reset_pin_n(rst_pix_n),  .reset_n(pix_rst_n));
  reset_sync u_ring_reset (.clk(clk_ring), .reset_pin_n(rst_ring_n), .reset_n(ring_rst_n));

  // --------------------------------------------------------------------------
  // Configuration ring
  // --------------------------------------------------------------------------

  config_t     committed;
  logic        commit_generation;
  logic        loaded_generation;
  logic        underflow_status;
  logic        underflow_clear;
  logic        read_error_status;
  logic        read_error_clear;
  logic [31:0] pixel_count;
  logic [31:0] cycle_count;
  logic [15:0] frame_count;
  logic        counters_toggle;

  ring_node u_ring_node (
    .clk               (clk_ring),
    .rst_n             (ring_rst_n),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .committed         (committed),
    .commit_generation (commit_generation),
    .loaded_generation (loaded_generation),
    .pix_reset_n       (pix_rst_n),
    .underflow_status  (underflow_status),
    .underflow_clear   (underflow_clear),
    .read_error_status (read_error_status),
    .read_error_clear  (read_error_clear),
    .core_reset_n      (core_rst_n),
    .pixel_count       (pixel_count),
    .cycle_count       (cycle_count),
    .frame_count       (frame_count),
    .counters_toggle   (counters_toggle)
  );

  // --------------------------------------------------------------------------
  // Pixel domain
  // --------------------------------------------------------------------------

  config_t     pixel_shadow;
  logic        frame_toggle;
  logic        frame_parity;
  logic        fifo_read;
  fifo_entry_t fifo_read_entry;
  logic        fifo_empty;

  timing_generator u_timing_generator (
    .clk               (clk_pix),
    .rst_n             (pix_rst_n),
    .ring_reset_n      (ring_rst_n),
    .committed         (committed),
    .commit_generation (commit_generation),
    .loaded_generation (loaded_generation),
    .pixel_shadow      (pixel_shadow),
    .frame_toggle      (frame_toggle),
    .frame_parity      (frame_parity),
    .fifo_read         (fifo_read),
    .fifo_entry        (fifo_read_entry),
    .fifo_empty        (fifo_empty),
    .pix_data          (pix_data),
    .pix_de            (pix_de),
    .pix_hs            (pix_hs),
    .pix_vs            (pix_vs),
    .underflow_status  (underflow_status),
    .underflow_clear   (underflow_clear)
  );

  logic        fifo_write;
  fifo_entry_t fifo_write_entry;
  logic        fifo_full;

  pixel_fifo u_pixel_fifo (
    .write_clk   (clk_core),
    .write_rst_n (core_rst_n),
    .write       (fifo_write),
    .write_entry (fifo_write_entry),
    .write_full  (fifo_full),
    .read_clk    (clk_pix),
    .read_rst_n  (pix_rst_n),
    .read        (fifo_read),
    .read_entry  (fifo_read_entry),
    .read_empty  (fifo_empty)
  );

  // --------------------------------------------------------------------------
  // Frame control
  // --------------------------------------------------------------------------

  config_t                       core_shadow;
  logic                          frame_start;
  group_t                        group_next;
  logic                          group_issue;
  logic                          main_ready;
  logic                          pip_ready;
  logic                          overlay0_ready;
  logic                          overlay1_ready;
  logic [12:0]                   blend_column;
  logic [LANES*PIXEL_BITS-1:0]   blend_pixels;
  logic                          read_error;

  frame_control #(.LANES(LANES)) u_frame_control (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .pix_reset_n       (pix_rst_n),
    .ring_reset_n      (ring_rst_n),
    .frame_toggle      (frame_toggle),
    .frame_parity      (frame_parity),
    .pixel_shadow      (pixel_shadow),
    .core_shadow       (core_shadow),
    .frame_start       (frame_start),
    .group_next        (group_next),
    .group_issue       (group_issue),
    .main_ready        (main_ready),
    .pip_ready         (pip_ready),
    .overlay0_ready    (overlay0_ready),
    .overlay1_ready    (overlay1_ready),
    .blend_column      (blend_column),
    .blend_pixels      (blend_pixels),
    .fifo_write        (fifo_write),
    .fifo_entry        (fifo_write_entry),
    .fifo_full         (fifo_full),
    .read_error        (read_error),
    .read_error_status (read_error_status),
    .read_error_clear  (read_error_clear),
    .pixel_count       (pixel_count),
    .cycle_count       (cycle_count),
    .frame_count       (frame_count),
    .counters_toggle   (counters_toggle)
  );

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------

  logic [5:0]         port_active;
  logic [5:0][30:0]   port_base;
  logic [5:0][15:0]   port_stride;
  logic [5:0][12:0]   port_width;
  logic [5:0][12:0]   port_lines;

  assign port_active[PORT_MAIN_LUMA]   = core_shadow.main_enable;
  assign port_active[PORT_MAIN_CHROMA] = core_shadow.main_enable;
  assign port_active[PORT_PIP_LUMA]    = core_shadow.pip_enable;
  assign port_active[PORT_PIP_CHROMA]  = core_shadow.pip_enable;
  assign port_active[PORT_OVERLAY0]    = core_shadow.overlay0_enable;
  assign port_active[PORT_OVERLAY1]    = core_shadow.overlay1_enable;

  assign port_base[PORT_MAIN_LUMA]   = {core_shadow.main_luma_hi, core_shadow.main_luma_lo};
  assign port_base[PORT_MAIN_CHROMA] = {core_shadow.main_chroma_hi, core_shadow.main_chroma_lo};
  assign port_base[PORT_PIP_LUMA]    = {core_shadow.pip_luma_hi, core_shadow.pip_luma_lo};
  assign port_base[PORT_PIP_CHROMA]  = {core_shadow.pip_chroma_hi, core_shadow.pip_chroma_lo};
  assign port_base[PORT_OVERLAY0]    = {core_shadow.overlay0.base_hi, core_shadow.overlay0.base_lo};
  assign port_base[PORT_OVERLAY1]    = {core_shadow.overlay1.base_hi, core_shadow.overlay1.base_lo};

  assign port_stride[PORT_MAIN_LUMA]   = core_shadow.main_stride;
  assign port_stride[PORT_MAIN_CHROMA] = core_shadow.main_stride;
  assign port_stride[PORT_PIP_LUMA]    = core_shadow.pip_stride;
  assign port_stride[PORT_PIP_CHROMA]  = core_shadow.pip_stride;
  assign port_stride[PORT_OVERLAY0]    = core_shadow.overlay0.stride;
  assign port_stride[PORT_OVERLAY1]    = core_shadow.overlay1.stride;

  // Source widths above the line buffer size act as the size
  logic [12:0] main_width;
  logic [12:0] pip_width;

  assign main_width = (core_shadow.main_src_w > 12'(MAIN_MAX_WIDTH)) ? 13'(MAIN_MAX_WIDTH) : {1'b0, core_shadow.main_src_w};
  assign pip_width  = (core_shadow.pip_src_w > 11'(PIP_MAX_WIDTH)) ? 13'(PIP_MAX_WIDTH) : {2'b00, core_shadow.pip_src_w};

  assign port_width[PORT_MAIN_LUMA]   = main_width;
  assign port_width[PORT_MAIN_CHROMA] = main_width;
  assign port_width[PORT_PIP_LUMA]    = pip_width;
  assign port_width[PORT_PIP_CHROMA]  = pip_width;
  assign port_width[PORT_OVERLAY0]    = core_shadow.overlay0.win_w;
  assign port_width[PORT_OVERLAY1]    = core_shadow.overlay1.win_w;

  assign port_lines[PORT_MAIN_LUMA]   = core_shadow.main_src_h;
  assign port_lines[PORT_MAIN_CHROMA] = core_shadow.main_src_h;
  assign port_lines[PORT_PIP_LUMA]    = core_shadow.pip_src_h;
  assign port_lines[PORT_PIP_CHROMA]  = core_shadow.pip_src_h;
  assign port_lines[PORT_OVERLAY0]    = core_shadow.overlay0.win_h;
  assign port_lines[PORT_OVERLAY1]    = core_shadow.overlay1.win_h;

  logic [5:0]          port_request;
  logic [5:0]          port_urgent;
  logic [5:0][30:0]    port_burst_address;
  logic [5:0]          port_grant;
  logic                grant_urgent;
  logic                queue_ready;
  logic [5:0]          beat_done;
  logic                beat_last;
  logic [255:0]        write_data;
  logic [5:0]          read_busy;
  logic [5:0]          port_flushing;
  logic [5:0][5:0]     write_address;
  logic [5:0]          beat_available;
  logic [5:0][5:0]     read_address;
  logic [5:0]          chunk_valid;
  logic [5:0][119:0]   chunk_data;
  logic [5:0]          chunk_last;
  logic [5:0]          chunk_ready;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    localparam bit PACKED = (port == PORT_OVERLAY0) || (port == PORT_OVERLAY1);
    localparam int PIXELS_PER_BEAT = PACKED ? 12 : 24;

    logic         port_clk;
    logic [255:0] read_data;

    read_port #(.PIXELS_PER_BEAT(PIXELS_PER_BEAT)) u_read_port (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .port_clk       (port_clk),
      .active         (port_active[port]),
      .base           (port_base[port]),
      .stride         (port_stride[port]),
      .width          (port_width[port]),
      .lines          (port_lines[port]),
      .urgent_level   (core_shadow.qos_urgent),
      .frame_start    (frame_start),
      .request        (port_request[port]),
      .urgent         (port_urgent[port]),
      .burst_address  (port_burst_address[port]),
      .grant          (port_grant[port]),
      .beat_done      (beat_done[port]),
      .beat_last      (beat_last),
      .write_address  (write_address[port]),
      .flushing       (port_flushing[port]),
      .beat_available (beat_available[port]),
      .read_address   (read_address[port]),
      .beat_read      (read_busy[port])
    );

    burst_buffer u_burst_buffer (
      .clk           (clk_core),
      .read_enable   (read_busy[port]),
      .read_address  (read_address[port]),
      .write_enable  (beat_done[port] & ~port_flushing[port]),
      .write_address (write_address[port]),
      .write_data    (write_data),
      .read_data     (read_data)
    );

    unpacker #(.PACKED(PACKED)) u_unpacker (
      .clk            (port_clk),
      .rst_n          (core_rst_n),
      .frame_start    (frame_start),
      .width          (port_width[port]),
      .beat_available (beat_available[port]),
      .beat_read      (read_busy[port]),
      .read_data      (read_data),
      .chunk_valid    (chunk_valid[port]),
      .chunk_data     (chunk_data[port]),
      .chunk_last     (chunk_last[port]),
      .chunk_ready    (chunk_ready[port])
    );
  end

  qos_arbiter u_qos_arbiter (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .rate         ({core_shadow.qos_rate_5, core_shadow.qos_rate_4, core_shadow.qos_rate_3,
                    core_shadow.qos_rate_2, core_shadow.qos_rate_1, core_shadow.qos_rate_0}),
    .cap          (core_shadow.qos_cap),
    .request      (port_request),
    .urgent       (port_urgent),
    .queue_ready  (queue_ready),
    .grant        (port_grant),
    .grant_urgent (grant_urgent)
  );

  axi_read_manager u_axi_read_manager (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .grant         (port_grant),
    .grant_urgent  (grant_urgent),
    .burst_address (port_burst_address),
    .queue_ready   (queue_ready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arqos   (m_axi_arqos),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .read_busy     (read_busy),
    .beat_done     (beat_done),
    .beat_last     (beat_last),
    .write_data    (write_data),
    .read_error    (read_error)
  );

  // --------------------------------------------------------------------------
  // Compositor
  // --------------------------------------------------------------------------

  logic [LANES*PIXEL_BITS-1:0] main_pixels;
  logic [LANES*PIXEL_BITS-1:0] pip_pixels;
  logic [LANES-1:0]            pip_covered;
  logic [LANES*PIXEL_BITS-1:0] overlay0_pixels;
  logic [LANES-1:0]            overlay0_covered;
  logic [LANES*PIXEL_BITS-1:0] overlay1_pixels;
  logic [LANES-1:0]            overlay1_covered;

  main_zoom #(.LANES(LANES)) u_main_zoom (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .enable       (core_shadow.main_enable),
    .src_width    (main_width[11:0]),
    .src_lines    (core_shadow.main_src_h),
    .step_x       (core_shadow.main_step_x),
    .step_y       (core_shadow.main_step_y),
    .frame_start  (frame_start),
    .luma_valid   (chunk_valid[PORT_MAIN_LUMA]),
    .luma_data    (chunk_data[PORT_MAIN_LUMA]),
    .luma_last    (chunk_last[PORT_MAIN_LUMA]),
    .luma_ready   (chunk_ready[PORT_MAIN_LUMA]),
    .chroma_valid (chunk_valid[PORT_MAIN_CHROMA]),
    .chroma_data  (chunk_data[PORT_MAIN_CHROMA]),
    .chroma_last  (chunk_last[PORT_MAIN_CHROMA]),
    .chroma_ready (chunk_ready[PORT_MAIN_CHROMA]),
    .group_next   (group_next),
    .group_issue  (group_issue),
    .ready        (main_ready),
    .pixels       (main_pixels)
  );

  pip_scaler #(.LANES(LANES)) u_pip_scaler (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .enable       (core_shadow.pip_enable),
    .src_width    (pip_width[10:0]),
    .src_lines    (core_shadow.pip_src_h),
    .step_x       (core_shadow.pip_step_x),
    .step_y       (core_shadow.pip_step_y),
    .window_x     (core_shadow.pip_win_x),
    .window_y     (core_shadow.pip_win_y),
    .window_width (core_shadow.pip_win_w),
    .window_lines (core_shadow.pip_win_h),
    .frame_start  (frame_start),
    .luma_valid   (chunk_valid[PORT_PIP_LUMA]),
    .luma_data    (chunk_data[PORT_PIP_LUMA]),
    .luma_last    (chunk_last[PORT_PIP_LUMA]),
    .luma_ready   (chunk_ready[PORT_PIP_LUMA]),
    .chroma_valid (chunk_valid[PORT_PIP_CHROMA]),
    .chroma_data  (chunk_data[PORT_PIP_CHROMA]),
    .chroma_last  (chunk_last[PORT_PIP_CHROMA]),
    .chroma_ready (chunk_ready[PORT_PIP_CHROMA]),
    .group_next   (group_next),
    .group_issue  (group_issue),
    .ready        (pip_ready),
    .pixels       (pip_pixels),
    .covered        (pip_covered)
  );

  overlay_plane #(.LANES(LANES)) u_overlay0 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .enable       (core_shadow.overlay0_enable),
    .window_x     (core_shadow.overlay0.win_x),
    .window_y     (core_shadow.overlay0.win_y),
    .window_width (core_shadow.overlay0.win_w),
    .window_lines (core_shadow.overlay0.win_h),
    .frame_start  (frame_start),
    .chunk_valid  (chunk_valid[PORT_OVERLAY0]),
    .chunk_data   (chunk_data[PORT_OVERLAY0]),
    .chunk_last   (chunk_last[PORT_OVERLAY0]),
    .chunk_ready  (chunk_ready[PORT_OVERLAY0]),
    .group_next   (group_next),
    .group_issue  (group_issue),
    .ready        (overlay0_ready),
    .pixels       (overlay0_pixels),
    .covered        (overlay0_covered)
  );

  overlay_plane #(.LANES(LANES)) u_overlay1 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .enable       (core_shadow.overlay1_enable),
    .window_x     (core_shadow.overlay1.win_x),
    .window_y     (core_shadow.overlay1.win_y),
    .window_width (core_shadow.overlay1.win_w),
    .window_lines (core_shadow.overlay1.win_h),
    .frame_start  (frame_start),
    .chunk_valid  (chunk_valid[PORT_OVERLAY1]),
    .chunk_data   (chunk_data[PORT_OVERLAY1]),
    .chunk_last   (chunk_last[PORT_OVERLAY1]),
    .chunk_ready  (chunk_ready[PORT_OVERLAY1]),
    .group_next   (group_next),
    .group_issue  (group_issue),
    .ready        (overlay1_ready),
    .pixels       (overlay1_pixels),
    .covered        (overlay1_covered)
  );

  blender #(.LANES(LANES)) u_blender (
    .clk             (clk_core),
    .main_enable     (core_shadow.main_enable),
    .border_y        (core_shadow.border_y),
    .border_cb       (core_shadow.border_cb),
    .border_cr       (core_shadow.border_cr),
    .pip_alpha       (core_shadow.pip_alpha),
    .overlay0_alpha  (core_shadow.overlay0.alpha),
    .overlay1_alpha  (core_shadow.overlay1.alpha),
    .column          (blend_column),
    .main_pixels     (main_pixels),
    .pip_pixels      (pip_pixels),
    .pip_covered       (pip_covered),
    .overlay0_pixels (overlay0_pixels),
    .overlay0_covered  (overlay0_covered),
    .overlay1_pixels (overlay1_pixels),
    .overlay1_covered  (overlay1_covered),
    .pixels          (blend_pixels)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched after placement, which rewires these outputs
  assign scan_out = '0;

endmodule
