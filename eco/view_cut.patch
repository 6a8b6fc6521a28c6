View cut at a stop

The sequencer cuts a view at its end also when the stop is seen in that
cycle, which is the next view's first at the hit pins: every hit of the view
was taken, so the view is drained on schedule. A stop seen in the view's last
cycle has left RUNNING before the end, and that view is lost as before.

--- a/rtl/csc_sequencer.v
+++ b/rtl/csc_sequencer.v
@@ -45,7 +45,10 @@
   wire clear_done = (state == CLEARING) && (clear_count == CLEAR_LAST);
   wire view_start = clear_done && run;
   wire view_end = (state == RUNNING) && (view_left == 32'd1);
-  wire cut = view_end && run;
+  // A view is cut at its end even when the stop is seen in that cycle, the
+  // next view's first at the hit pins: every hit of the view was taken. A
+  // stop seen in the view's last cycle has left RUNNING before its end.
+  wire cut = view_end;
 
   assign running = (state == RUNNING);
   assign clearing = (state == CLEARING);
