// ============================================================================
// read_port.sv
// Burst requests and buffer reservation for one plane
// ============================================================================

module read_port #(
  parameter int PIXELS_PER_BEAT = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Gated clock for this port and its unpacker
  output logic         port_clk,

  // Plane setup from the core shadow, stable between frame starts
  input  logic         active,
  input  logic [30:0]  base,
  input  logic [15:0]  stride,
  input  logic [12:0]  width,
  input  logic [12:0]  lines,
  input  logic [6:0]   urgent_level,
  input  logic         frame_start,

  // Arbiter
  output logic         request,
  output logic         urgent,
  output logic [30:0]  burst_address,
  input  logic         grant,

  // Write stage
  input  logic         beat_done,
  input  logic         beat_last,
  output logic [5:0]   write_address,
  output logic         flushing,

  // Unpacker
  output logic         beat_available,
  output logic [5:0]   read_address,
  input  logic         beat_read
);

  localparam int BURST_PIXELS = 16 * PIXELS_PER_BEAT;

  typedef logic signed [13:0] remaining_t;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic [2:0] outstanding;
  logic [6:0] stored;
  logic       was_active;
  logic       clock_enable;

  // An inactive port still sees one cycle after losing its plane, because a
  // request registered while it was active can be granted in that cycle.
  assign clock_enable = !rst_n
                     || frame_start
                     || active
                     || was_active
                     || flushing
                     || (outstanding != 3'd0)
                     || (stored != 7'd0);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      was_active <= 1'b0;
    end else begin
      was_active <= active;
    end
  end

  // --------------------------------------------------------------------------
  // Burst sequence
  // --------------------------------------------------------------------------

  // Pixels of the line from the next burst on
  remaining_t  line_remaining;
  logic [12:0] lines_left;
  logic [30:0] next_line_address;
  logic        frame_pending;
  logic        last_burst_of_line;
  logic        last_burst_of_frame;
  logic        frame_has_bursts;

  assign last_burst_of_line  = line_remaining <= remaining_t'(BURST_PIXELS);
  assign last_burst_of_frame = last_burst_of_line && (lines_left == 13'd0);
  assign frame_has_bursts    = (width != 13'd0) && (lines != 13'd0);

  // At a frame start the next line's address is formed in the following
  // cycle by the same adder as every line step, which keeps frame_start out
  // of the carry chain. The flush lasts that cycle at least, so no grant
  // needs the address before then.
  logic        first_step;
  logic [30:0] line_step;

  assign line_step = next_line_address + 31'(stride);

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      first_step <= 1'b0;
    end else begin
      first_step <= frame_start;
    end
  end

  always_ff @(posedge port_clk) begin
    if (frame_start) begin
      burst_address     <= base;
      next_line_address <= base;
    end else if (first_step) begin
      next_line_address <= line_step;
    end else if (grant && last_burst_of_line) begin
      burst_address     <= next_line_address;
      next_line_address <= line_step;
    end else if (grant) begin
      burst_address <= burst_address + 31'd1;
    end
  end

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      line_remaining <= '0;
      lines_left     <= '0;
    end else if (frame_start) begin
      line_remaining <= remaining_t'({1'b0, width});
      lines_left     <= lines - 13'd1;
    end else if (grant && last_burst_of_line) begin
      line_remaining <= remaining_t'({1'b0, width});
      lines_left     <= lines_left - 13'd1;
    end else if (grant) begin
      line_remaining <= line_remaining - remaining_t'(BURST_PIXELS);
    end
  end

  logic frame_pending_idle;
  logic frame_pending_granted;

  assign frame_pending_idle    = frame_start ? frame_has_bursts : frame_pending;
  assign frame_pending_granted = frame_start ? frame_has_bursts : frame_pending && !last_burst_of_frame;

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      frame_pending <= 1'b0;
    end else if (grant) begin
      frame_pending <= frame_pending_granted;
    end else begin
      frame_pending <= frame_pending_idle;
    end
  end

  // --------------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------------

  // The buffer is emptied in the cycle after the last burst of the abandoned
  // frame has passed the write stage, and requests resume in the next cycle.
  logic flush_ready;
  logic flush_done;
  logic flushing_next;

  assign flush_ready   = outstanding == 3'd0;
  assign flush_done    = flushing && flush_ready;
  assign flushing_next = frame_start || (flushing && !flush_ready);

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      flushing <= 1'b0;
    end else begin
      flushing <= flushing_next;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer counts and pointers
  // --------------------------------------------------------------------------

  // Occupied counts the beats stored plus the beats reserved
  logic [6:0] occupied;
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic       beat_written;
  logic       burst_retired;

  assign beat_written  = beat_done && !flushing;
  assign burst_retired = beat_done && beat_last;

  always_ff @(posedge port_clk) begin
    if (!rst_n || flush_done) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      occupied      <= '0;
    end else begin
      if (beat_written) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (beat_read) begin
        read_pointer <= read_pointer + 6'd1;
      end
      if (beat_written && !beat_read) begin
        stored <= stored + 7'd1;
      end else if (beat_read && !beat_written) begin
        stored <= stored - 7'd1;
      end
      if (grant && !beat_read) begin
        occupied <= occupied + 7'd16;
      end else if (grant && beat_read) begin
        occupied <= occupied + 7'd15;
      end else if (beat_read) begin
        occupied <= occupied - 7'd1;
      end
    end
  end

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (grant && !burst_retired) begin
      outstanding <= outstanding + 3'd1;
    end else if (burst_retired && !grant) begin
      outstanding <= outstanding - 3'd1;
    end
  end

  assign write_address = write_pointer;
  assign read_address  = read_pointer;

  // --------------------------------------------------------------------------
  // Request, urgency and stored beats
  // --------------------------------------------------------------------------

  // Both outcomes of the grant are prepared from this cycle's state, and the
  // grant, which arrives late from the arbiter, only selects between them.
  logic       room_idle;
  logic       room_granted;
  logic       slot_idle;
  logic       slot_granted;
  logic       request_idle;
  logic       request_granted;
  logic [7:0] level;
  logic [7:0] occupied_granted;
  logic       urgent_idle;
  logic       urgent_granted;

  // Occupied after this cycle must leave a whole burst free
  assign room_idle    = flush_done || (occupied <= 7'd48) || ((occupied == 7'd49) && beat_read);
  assign room_granted = (occupied <= 7'd32) || ((occupied == 7'd33) && beat_read);

  assign slot_idle    = (outstanding < 3'd4) || ((outstanding == 3'd4) && burst_retired);
  assign slot_granted = (outstanding < 3'd3) || ((outstanding == 3'd3) && burst_retired);

  assign request_idle    = active && !flushing_next && frame_pending_idle    && room_idle    && slot_idle;
  assign request_granted = active && !flushing_next && frame_pending_granted && room_granted && slot_granted;

  assign level            = {1'b0, urgent_level};
  assign occupied_granted = {1'b0, occupied} + 8'd16;

  always_comb begin
    if (flush_done) begin
      urgent_idle    = level != 8'd0;
      urgent_granted = level != 8'd0;
    end else begin
      urgent_idle    = ({1'b0, occupied} < level) || (({1'b0, occupied} == level) && beat_read);
      urgent_granted = (occupied_granted < level) || ((occupied_granted == level) && beat_read);
    end
  end

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      urgent  <= 1'b0;
    end else if (grant) begin
      request <= request_granted;
      urgent  <= urgent_granted;
    end else begin
      request <= request_idle;
      urgent  <= urgent_idle;
    end
  end

  // A write and a read of the same buffer never meet in one cycle
  logic stored_next_nonzero;

  assign stored_next_nonzero = beat_written || (stored > 7'd1) || ((stored == 7'd1) && !beat_read);

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      beat_available <= 1'b0;
    end else begin
      beat_available <= !flushing_next && !flush_done && stored_next_nonzero;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge port_clk) disable iff (rst_n !== 1'b1) !(beat_done && beat_read))
    else $error("buffer write and read in the same cycle");

  assert property (@(posedge port_clk) disable iff (rst_n !== 1'b1) !(grant && !request))
    else $error("grant without a request");

  assert property (@(posedge port_clk) disable iff (rst_n !== 1'b1) !(burst_retired && (outstanding == 3'd0)))
    else $error("RLAST with no burst outstanding");

  assert property (@(posedge port_clk) disable iff (rst_n !== 1'b1) !(beat_read && !beat_available))
    else $error("buffer read with no beat stored");

endmodule
