deliberate test bug: frame control issues no group one cycle in ten, a lane stall
that the throughput figure of the workload run must catch (design review finding 1)

--- a/build/eco/src/rtl/frame_control.sv
+++ b/build/eco/src/rtl/frame_control.sv
@@ -169,7 +169,13 @@
   // of pixels are left.
   assign tail_next = pixels_left <= 13'(2 * LANES);
 
-  assign group_issue = frame_issuing && main_ready && pip_ready && overlay0_ready && overlay1_ready && queue_room;
+  logic [3:0] stall_count;
+
+  always_ff @(posedge clk) begin
+    stall_count <= (stall_count == 4'd9) ? 4'd0 : stall_count + 4'd1;
+  end
+
+  assign group_issue = frame_issuing && main_ready && pip_ready && overlay0_ready && overlay1_ready && queue_room && (stall_count != 4'd0);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
