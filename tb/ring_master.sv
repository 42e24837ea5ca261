// ============================================================================
// ring_master.sv
// Register ring driver and response checker
// ============================================================================

module ring_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic [15:0] ring_in_data,
  output logic        ring_in_valid,
  input  logic [15:0] ring_out_data,
  input  logic        ring_out_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  // --------------------------------------------------------------------------
  // Expected outputs
  // --------------------------------------------------------------------------

  typedef struct {
    bit          valid;
    logic [15:0] word;
    bit          check_word;
    bit          header;
    int          tag;
  } expected_t;

  localparam expected_t IDLE = '{valid: 0, word: '0, check_word: 1, header: 0, tag: 0};

  // Output due at each of the next edges, index 0 being the next one
  expected_t   expected [4];

  logic [15:0] pending_header      = '0;
  bit          pending_header_seen = 0;
  int          pending_tag         = 0;
  int          current_tag         = 0;

  longint      cycle       = 0;
  longint      reset_fall  = 0;
  longint      reset_rise  = -1000;
  bit          reset_low   = 1;
  longint      last_output = 0;

  // Words sampled in this many edges after the reset pin rises are dropped
  localparam int DROPPED_AFTER_RISE = 2;

  initial begin
    ring_in_data  = '0;
    ring_in_valid = 1'b0;
    for (int index = 0; index < 4; index++) expected[index] = IDLE;
  end

  // --------------------------------------------------------------------------
  // Reset windows
  // --------------------------------------------------------------------------

  always @(negedge rst_n) begin
    reset_low  = 1;
    reset_fall = cycle;
  end

  always @(posedge rst_n) begin
    reset_low  = 0;
    reset_rise = cycle;
  end

  function automatic bit input_dropped();
    return reset_low || (cycle - reset_rise) <= DROPPED_AFTER_RISE;
  endfunction

  // Unchecked while the reset takes hold, idle until a served word can leave
  function automatic bit output_unknown();
    return reset_low && (cycle - reset_fall) <= 4;
  endfunction

  function automatic bit output_idle();
    return (reset_low && (cycle - reset_fall) > 4) ||
           (!reset_low && (cycle - reset_rise) <= DROPPED_AFTER_RISE + 2);
  endfunction

  // --------------------------------------------------------------------------
  // Node model
  // --------------------------------------------------------------------------

  function automatic logic [15:0] forward_header(logic [15:0] header, output bit served);
    served = 0;
    if (header[15]) begin
      return header;
    end
    if (header[13:8] != 6'd0) begin
      return {header[15:14], header[13:8] - 6'd1, header[7:0]};
    end
    served = 1;
    return header | 16'h8000;
  endfunction

  function automatic void finish_tag(int tag, logic [15:0] data, bit dropped);
    if (tag == 0) return;
    ring_response[tag] = data;
    if (dropped) ring_dropped[tag] = 1;
    if (tag > ring_done_tag) ring_done_tag = tag;
  endfunction

  // --------------------------------------------------------------------------
  // Cycle
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    logic [15:0] word_in;
    logic [15:0] header_out;
    bit          valid_in;
    bit          served;
    int          tag_in;
    expected_t   now;
    logic [16:0] entry;

    cycle++;
    -> ring_edge;

    // Output, against the word that entered two edges ago
    now = expected[0];
    for (int index = 0; index < 3; index++) expected[index] = expected[index + 1];
    expected[3] = IDLE;

    if (!output_unknown()) begin
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid is unknown");
      end else if (output_idle()) begin
        if (ring_out_valid !== 1'b0 || ring_out_data !== 16'h0000) begin
          fail($sformatf("ring output %0b/%h while the ring logic is in reset", ring_out_valid, ring_out_data));
        end
      end else if (ring_out_valid !== now.valid) begin
        fail($sformatf("ring_out_valid %0b, expected %0b two cycles after the input (section 8.1)",
                       ring_out_valid, now.valid));
      end else if (!ring_out_valid && ring_out_data !== 16'h0000) begin
        fail($sformatf("ring_out_data %h while ring_out_valid is low", ring_out_data));
      end else if (ring_out_valid && $isunknown(ring_out_data)) begin
        fail("ring_out_data is unknown");
      end else if (ring_out_valid && now.check_word && ring_out_data !== now.word) begin
        fail($sformatf("ring word %h, expected %h", ring_out_data, now.word));
      end else if (ring_out_valid && !now.header) begin
        finish_tag(now.tag, ring_out_data, 0);
      end
    end

    // Word sampled at this edge
    word_in  = ring_in_data;
    valid_in = ring_in_valid;
    tag_in   = current_tag;

    if (input_dropped()) begin
      if (valid_in && !pending_header_seen) finish_tag(tag_in, 16'h0000, 1);
      if (valid_in && pending_header_seen) finish_tag(pending_tag, 16'h0000, 1);
      pending_header_seen = 0;
    end else if (pending_header_seen) begin
      if (valid_in) begin
        header_out = forward_header(pending_header, served);
        expected[0] = '{valid: 1, word: header_out, check_word: 1, header: 1, tag: pending_tag};
        expected[1] = '{valid: 1, word: served ? 16'h0000 : word_in, check_word: !served, header: 0, tag: tag_in};
        if (tag_in != 0) ring_data_time[tag_in] = $realtime;
      end else begin
        // A lone header leaves unchanged and is not served
        expected[0] = '{valid: 1, word: pending_header, check_word: 1, header: 1, tag: pending_tag};
        finish_tag(pending_tag, 16'h0000, 0);
      end
      pending_header_seen = 0;
    end else if (valid_in) begin
      pending_header      = word_in;
      pending_header_seen = 1;
      pending_tag         = tag_in;
    end

    // A packet waiting this long has been lost
    if (ring_done_tag + 1 < ring_next_tag && ring_words.size() == 0) begin
      if (cycle - last_output > 200) begin
        fail($sformatf("no ring response to packet %0d", ring_done_tag + 1));
        ring_done_tag = ring_next_tag - 1;
      end
    end else begin
      last_output = cycle;
    end
    if (ring_out_valid === 1'b1) last_output = cycle;

    // Next word onto the input
    if (ring_words.size() > 0) begin
      entry = ring_words.pop_front();
      current_tag   <= ring_tags.pop_front();
      ring_in_valid <= entry[16];
      ring_in_data  <= entry[15:0];
    end else begin
      current_tag   <= 0;
      ring_in_valid <= 1'b0;
      ring_in_data  <= '0;
    end
  end

  always @(negedge clk) -> ring_fall;

endmodule
