deliberate test bug: a drop in the clear's sclk cycle is lost

--- a/eco/drops_clear.patch
+++ b/eco/drops_clear.patch
@@ -48,7 +48,7 @@
 -      if (drop && drop_count != 16'hFFFF) begin
 +      clear_taken <= clear_request_s;
 +      if (clear) begin
-+        drop_count <= drop ? 16'd1 : 16'd0;
++        drop_count <= 16'd0;
 +      end else if (drop && drop_count != 16'hFFFF) begin
          drop_count <= drop_count + 16'd1;
        end
