# ============================================================================
# link_rx_timeout.patch : receiver idle timeout held off after a failure
# ============================================================================

--- a/rtl/link_rx.sv
+++ b/rtl/link_rx.sv
@@ -143,8 +143,11 @@
     take = stage1_valid && (!absorbing || absorb_exit);
 
     // A packet cut off for too long is closed with filler flits. The late
-    // rest of it, if it comes, is absorbed so that framing holds.
-    mid_packet = !at_header;
+    // rest of it, if it comes, is absorbed so that framing holds. After a
+    // failure no packet is open, since each flit is then framed alone, and a
+    // flit framed by its LNG in the cycle of the failure must not start a
+    // timeout that would absorb the replay.
+    mid_packet = !at_header && !seeking_clear;
     timeout = mid_packet && !stage1_valid && idle_reached;
     fill_start = timeout && (linked || write_active);
     fill_now = fill_start || (fill_left != 4'd0);
