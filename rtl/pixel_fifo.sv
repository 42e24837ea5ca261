// ============================================================================
// pixel_fifo.sv
// Asynchronous FIFO of four-pixel groups
// ============================================================================

module pixel_fifo
  import orizaba_pkg::*;
(
  // Write side, clk_core
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write,
  input  fifo_entry_t write_entry,
  output logic        write_full,

  // Read side, clk_pix; read_entry is the head while read_empty is low
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read,
  output fifo_entry_t read_entry,
  output logic        read_empty
);

  localparam int DEPTH        = 16;
  localparam int INDEX_BITS   = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t binary);
    return binary ^ (binary >> 1);
  endfunction

  fifo_entry_t entries [DEPTH];

  pointer_t write_binary;
  pointer_t write_gray;
  pointer_t read_binary;
  pointer_t read_gray;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic     read_reset_seen_n;
  pointer_t read_gray_synced;

  sync_cell #(.WIDTH(1)) u_read_reset_sync (
    .clk (write_clk),
    .d   (read_rst_n),
    .q   (read_reset_seen_n)
  );

  sync_cell #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  // Read side reset window
  logic [1:0] write_settle;
  logic       write_hold;

  always_ff @(posedge write_clk) begin
    if (!read_reset_seen_n) begin
      write_settle <= 2'd3;
    end else if (!write_rst_n) begin
      write_settle <= 2'd0;
    end else if (write_settle != 2'd0) begin
      write_settle <= write_settle - 2'd1;
    end
  end

  assign write_hold = !read_reset_seen_n || (write_settle != 2'd0);

  // Write pointer
  pointer_t write_binary_next;
  logic     write_accept;
  logic     write_pointer_full;

  assign write_accept = write && !write_full;

  always_comb begin
    if (write_hold) begin
      write_binary_next = '0;
    end else begin
      write_binary_next = write_binary + pointer_t'(write_accept);
    end
  end

  // Full is registered against the last synchronized read pointer, which
  // only moves on, so it can be late to clear but never late to set.
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary       <= '0;
      write_gray         <= '0;
      write_pointer_full <= 1'b1;
    end else begin
      write_binary       <= write_binary_next;
      write_gray         <= to_gray(write_binary_next);
      write_pointer_full <= to_gray(write_binary_next) ==
                            {~read_gray_synced[POINTER_BITS-1:POINTER_BITS-2],
                             read_gray_synced[POINTER_BITS-3:0]};
    end
  end

  assign write_full = write_hold || write_pointer_full;

  // Storage
  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      entries[write_binary[INDEX_BITS-1:0]] <= write_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic     write_reset_seen_n;
  pointer_t write_gray_synced;

  sync_cell #(.WIDTH(1)) u_write_reset_sync (
    .clk (read_clk),
    .d   (write_rst_n),
    .q   (write_reset_seen_n)
  );

  sync_cell #(.WIDTH(POINTER_BITS)) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  // Write side reset window
  logic [1:0] read_settle;
  logic       read_hold;

  always_ff @(posedge read_clk) begin
    if (!write_reset_seen_n) begin
      read_settle <= 2'd3;
    end else if (!read_rst_n) begin
      read_settle <= 2'd0;
    end else if (read_settle != 2'd0) begin
      read_settle <= read_settle - 2'd1;
    end
  end

  assign read_hold = !write_reset_seen_n || (read_settle != 2'd0);

  // Read pointer
  pointer_t read_binary_next;
  logic     read_accept;
  logic     read_pointer_empty;

  assign read_accept = read && !read_empty;

  always_comb begin
    if (read_hold) begin
      read_binary_next = '0;
    end else begin
      read_binary_next = read_binary + pointer_t'(read_accept);
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_binary        <= '0;
      read_gray          <= '0;
      read_pointer_empty <= 1'b1;
    end else begin
      read_binary        <= read_binary_next;
      read_gray          <= to_gray(read_binary_next);
      read_pointer_empty <= to_gray(read_binary_next) == write_gray_synced;
    end
  end

  assign read_empty = read_hold || read_pointer_empty;
  assign read_entry = entries[read_binary[INDEX_BITS-1:0]];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  read_when_empty : assert property (@(posedge read_clk) disable iff (read_rst_n !== 1'b1)
    !(read && read_empty));

endmodule
