// ============================================================================
// axi_read_manager.sv
// AR queue, R registers, skid and buffer write stage
// ============================================================================

module axi_read_manager (
  input  logic         clk,
  input  logic         rst_n,

  // Grants from the arbiter
  input  logic [5:0]   grant,
  input  logic         grant_urgent,
  input  logic [5:0][30:0] burst_address,
  output logic         queue_ready,

  // AXI4 read address channel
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

  // AXI4 read data channel
  input  logic [2:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // Write stage: one beat per cycle, held while its buffer is being read
  input  logic [5:0]   read_busy,
  output logic [5:0]   beat_done,
  output logic         beat_last,
  output logic [255:0] write_data,

  // RRESP other than OKAY, or an RID above 5
  output logic         read_error
);

  localparam int PORTS = 6;

  typedef struct packed {
    logic [2:0]  id;
    logic [30:0] address;
    logic        urgent;
  } request_t;

  // --------------------------------------------------------------------------
  // AR queue
  // --------------------------------------------------------------------------

  request_t [1:0] queue;
  logic           queue_head;
  logic [1:0]     queue_count;
  logic           queue_tail;
  request_t       granted;
  logic           push;
  logic           pop;
  logic           output_free;

  // The granted port's address by one-hot select
  always_comb begin
    granted.id      = '0;
    granted.address = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (grant[port]) begin
        granted.id      = granted.id | 3'(port);
        granted.address = granted.address | burst_address[port];
      end
    end
    granted.urgent = grant_urgent;
  end

  // A grant tests the count at the start of the cycle, so it never waits
  // for ARREADY in the same cycle. The queue is a ring of two places, so a
  // grant is written without waiting for ARREADY either.
  assign queue_ready = queue_count != 2'd2;
  assign queue_tail  = queue_head ^ queue_count[0];
  assign push        = grant != 6'd0;
  assign output_free = !m_axi_arvalid || m_axi_arready;
  assign pop         = (queue_count != 2'd0) && output_free;

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_tail] <= granted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= 1'b0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head ^ pop;
      if (push && !pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (pop && !push) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // AR output registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
    end else if (output_free) begin
      m_axi_arvalid <= queue_count != 2'd0;
    end
  end

  // Loaded with each request, and 0 after reset so that no port is unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_arid   <= 3'd0;
      m_axi_araddr <= 40'd0;
      m_axi_arqos  <= 4'd0;
    end else if (pop) begin
      m_axi_arid   <= queue[queue_head].id;
      m_axi_araddr <= {queue[queue_head].address, 9'd0};
      m_axi_arqos  <= queue[queue_head].urgent ? 4'b1000 : 4'b0000;
    end
  end

  // Every burst is 16 beats of 32 bytes
  assign m_axi_arlen   = 8'd15;
  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot  = 3'b010;

  // --------------------------------------------------------------------------
  // R input registers
  // --------------------------------------------------------------------------

  // A beat with RID 6 or 7 never enters the register, so it has no place
  // and raises no beat_done.
  logic             accepted;
  logic [PORTS-1:0] input_port;
  logic             input_valid;
  logic             input_last;
  logic [255:0]     input_data;

  assign accepted = m_axi_rvalid && m_axi_rready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_port <= '0;
      read_error <= 1'b0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        input_port[port] <= accepted && (m_axi_rid == 3'(port));
      end
      read_error <= accepted && ((m_axi_rresp != 2'b00) || (m_axi_rid[2:1] == 2'b11));
    end
  end

  assign input_valid = input_port != '0;

  always_ff @(posedge clk) begin
    input_last <= m_axi_rlast;
    input_data <= m_axi_rdata;
  end

  // --------------------------------------------------------------------------
  // Skid and write stage
  // --------------------------------------------------------------------------

  // Two places used as a ring. A valid beat in the input register is always
  // copied to the tail place and only counts as stored when the write stage
  // does not take it, so the copy does not wait for read_busy.
  logic [1:0][255:0]         skid_data;
  logic [1:0][PORTS-1:0]     skid_port;
  logic [1:0]                skid_last;
  logic                      skid_head;
  logic [1:0]                skid_count;
  logic                      skid_tail;
  logic                      from_skid;
  logic [PORTS-1:0]          stage_port;
  logic                      taken;
  logic                      skid_pop;
  logic                      skid_push;
  logic [1:0]                skid_count_next;

  assign skid_tail  = skid_head ^ skid_count[0];
  assign from_skid  = skid_count != 2'd0;
  assign stage_port = from_skid ? skid_port[skid_head] : input_port;
  assign beat_last  = from_skid ? skid_last[skid_head] : input_last;
  assign write_data = from_skid ? skid_data[skid_head] : input_data;

  assign beat_done = stage_port & ~read_busy;
  assign taken     = beat_done != '0;

  assign skid_pop        = from_skid && taken;
  assign skid_push       = input_valid && (from_skid || !taken);
  assign skid_count_next = skid_count - 2'(skid_pop) + 2'(skid_push);

  always_ff @(posedge clk) begin
    if (input_valid) begin
      skid_data[skid_tail] <= input_data;
      skid_port[skid_tail] <= input_port;
      skid_last[skid_tail] <= input_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_head  <= 1'b0;
      skid_count <= '0;
    end else begin
      skid_head  <= skid_head ^ skid_pop;
      skid_count <= skid_count_next;
    end
  end

  // RREADY for the next cycle counts a high RREADY now as a beat on its way
  // into the input register, which keeps RVALID out of this flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
    end else begin
      m_axi_rready <= (skid_count_next == 2'd0) || ((skid_count_next == 2'd1) && !m_axi_rready);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(input_valid && (skid_count == 2'd2)))
    else $error("R beat with a full skid");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && !queue_ready))
    else $error("grant with a full AR queue");

endmodule
