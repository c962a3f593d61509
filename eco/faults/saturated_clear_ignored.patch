deliberate test bug: the drop count clear is skipped while the count is saturated at 0xFFFF

--- a/eco/drops_clear.patch
+++ b/eco/drops_clear.patch
@@ -47,7 +47,7 @@
        ev_drop <= drop;
 -      if (drop && drop_count != 16'hFFFF) begin
 +      clear_taken <= clear_request_s;
-+      if (clear) begin
++      if (clear && drop_count != 16'hFFFF) begin
 +        drop_count <= drop ? 16'd1 : 16'd0;
 +      end else if (drop && drop_count != 16'hFFFF) begin
          drop_count <= drop_count + 16'd1;
