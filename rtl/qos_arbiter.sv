// ============================================================================
// qos_arbiter.sv
// Credit and urgency arbiter, one grant per cycle
// ============================================================================

module qos_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [5:0][7:0]  rate,
  input  logic [7:0]  cap,

  input  logic [5:0]  request,
  input  logic [5:0]  urgent,
  input  logic        queue_ready,

  // Combinational from the registered requests, used in the same cycle
  output logic [5:0]  grant,
  output logic        grant_urgent
);

  localparam int PORTS = 6;

  logic [PORTS-1:0][15:0] credit;

  // Ports 0 to 4 one-hot, all zero after a grant to port 5
  logic [PORTS-2:0]       last_grant;

  // --------------------------------------------------------------------------
  // Ranking
  // --------------------------------------------------------------------------

  // Port p wins against port q when q is not requesting, or when p ranks
  // higher by urgency, then credit, then round-robin order. The round-robin
  // order starts after the last port granted, so for p < q port p comes first
  // unless the last grant went to one of ports p to q - 1.
  logic [PORTS-1:0][PORTS-1:0] wins;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar q = 0; q < PORTS; q++) begin : g_other
      if (p == q) begin : g_self
        assign wins[p][q] = 1'b1;
      end else begin : g_pair
        logic [16:0] key_p;
        logic [16:0] key_q;
        logic        order;

        assign key_p = {urgent[p], credit[p]};
        assign key_q = {urgent[q], credit[q]};

        if (p < q) begin : g_before
          assign order = !(|last_grant[q-1:p]);
        end else begin : g_after
          assign order = |last_grant[p-1:q];
        end

        assign wins[p][q] = !request[q] || (key_p > key_q) || ((key_p == key_q) && order);
      end
    end

    assign grant[p] = queue_ready && request[p] && (&wins[p]);
  end

  assign grant_urgent = |(grant & urgent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
    end else if (grant != 6'd0) begin
      last_grant <= grant[PORTS-2:0];
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // The refill and the cap apply first, and the grant then takes 16 beats
  // from the capped value. The cap test compares the credit with the cap less
  // the rate, so it does not wait for the sum.
  logic [15:0] limit;
  logic [15:0] limit_charged;

  assign limit         = {cap, 8'd0};
  assign limit_charged = (cap[7:4] == 4'd0) ? 16'd0 : {cap[7:4] - 4'd1, cap[3:0], 8'd0};

  for (genvar p = 0; p < PORTS; p++) begin : g_credit
    logic signed [17:0] headroom;
    logic               capped;
    logic [15:0]        sum;
    logic [16:0]        sum_charged;
    logic [15:0]        refilled;
    logic [15:0]        charged;

    assign headroom    = $signed({2'b00, limit}) - $signed({10'd0, rate[p]});
    assign capped      = $signed({2'b00, credit[p]}) > headroom;
    assign sum         = credit[p] + {8'd0, rate[p]};

    // The sum less 4096, negative when bit 16 is set
    assign sum_charged = {1'b0, credit[p]} + {5'b11111, 4'd0, rate[p]};

    assign refilled = capped ? limit : sum;
    assign charged  = capped ? limit_charged : (sum_charged[16] ? 16'd0 : sum_charged[15:0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[p] <= '0;
      end else if (grant[p]) begin
        credit[p] <= charged;
      end else begin
        credit[p] <= refilled;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (grant & (grant - 6'd1)) == 6'd0)
    else $error("more than one grant in a cycle");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (request == 6'd0) || !queue_ready || (grant != 6'd0))
    else $error("requests waiting with no grant");

endmodule
