deliberate test bug: the drop count clear is acknowledged in the cycle after its request, before its answer

--- a/eco/drops_clear.patch
+++ b/eco/drops_clear.patch
@@ -241,7 +241,7 @@
 +  assign clear_busy = clear_request != clear_answer;
 +  assign clear_refused = clear_write & clear_busy;
 +  assign clear_start = clear_write & ~sclk_reset & ~clear_busy;
-+  assign clear_done = (state == WAIT_CLEAR) & ~clear_busy;
++  assign clear_done = (state == WAIT_CLEAR);
  
    assign cmd_write = wdata_q[0];
    assign cmd_slot = tap_slot;
