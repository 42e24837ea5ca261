// ============================================================================
// scoreboard.sv
// Group comparison against the expected frames
// ============================================================================

module scoreboard (
  input  logic        clk,
  input  logic        group_valid,
  input  int          group_frame,
  input  int          group_setup,
  input  int          group_line,
  input  int          group_index,
  input  logic [79:0] group_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  int       current_frame  = -1;
  int       current_line   = -1;
  bit       line_broken    = 0;
  int       line_broken_at = 0;
  realtime  line_time      = 0;

  function automatic string group_text(logic [79:0] value);
    return $sformatf("%05h_%05h_%05h_%05h", value[79:60], value[59:40], value[39:20], value[19:0]);
  endfunction

  always @(posedge clk) begin
    logic [79:0] expected;
    logic [79:0] border;
    string       place;

    if (group_valid) begin
      expected = expected_group(group_setup, group_line, group_index);
      border   = border_group(setup_registers[group_setup]);
      place    = $sformatf("frame %0d (%s) line %0d group %0d", group_frame, setup_name[group_setup],
                           group_line, group_index);

      if (group_frame != current_frame) begin
        current_frame = group_frame;
        current_line  = -1;
        frame_record_setup[group_frame] = group_setup;
        frame_groups[group_frame]       = 0;
        frame_broken[group_frame]       = 0;
        frame_border_lines[group_frame] = 0;
      end
      if (group_line != current_line) begin
        current_line = group_line;
        line_broken  = 0;
        line_time    = $realtime;
        if (group_index != 0) fail({place, ": line did not start at group 0"});
      end
      frame_groups[group_frame]++;

      if ($isunknown(group_data)) begin
        fail($sformatf("%s: pix_data %h is unknown", place, group_data));
      end else if (!line_broken && group_data === expected) begin
        // As expected
      end else if (!line_broken && group_data === border) begin
        // After an underflow the rest of the line is border colour
        line_broken    = 1;
        line_broken_at = group_index;
        frame_broken[group_frame]++;
        if (group_index == 0) frame_border_lines[group_frame]++;
        if (frame_broken[group_frame] == 1) begin
          first_broken_line[group_frame]  = group_line;
          first_broken_group[group_frame] = group_index;
        end
        if (strict) begin
          fail($sformatf("%s: border colour in place of %s, an underflow where none is allowed",
                         place, group_text(expected)));
        end
      end else if (line_broken && group_data === border) begin
        // Rest of a broken line
      end else if (line_broken) begin
        fail($sformatf("%s: %s after an underflow at group %0d, section 7.3 allows only border colour %s",
                       place, group_text(group_data), line_broken_at, group_text(border)));
      end else begin
        fail($sformatf("%s: %s, expected %s", place, group_text(group_data), group_text(expected)));
      end

      if (border_from >= 0 && line_time >= border_from && group_frame < border_before_frame &&
          group_data !== border) begin
        fail($sformatf("%s: %s where the core reset leaves border colour", place, group_text(group_data)));
      end
    end
  end

endmodule
