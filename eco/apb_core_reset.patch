APB access across a core reset

The core side raises its ready no earlier than 64 core cycles after the
core reset, so that ready stays low for longer than the APB side takes to
see it low at pclk of 100 MHz. An access that the APB side started on a
ready from before the reset is refused there and dropped before the core
can take it. The core's answer registers are kept out of the core reset, so
that an answer whose acknowledge is crossing when the reset falls stays what
the APB side may take.

--- a/rtl/csc_core_regs.v
+++ b/rtl/csc_core_regs.v
@@ -65,11 +65,16 @@
     .sync_out (request_sync)
   );
 
-  // Raise ready once the request has been seen low
+  // Raise ready once the request has been seen low, and not before 64
+  // cycles after the core reset, so that ready stays low for longer than
+  // the APB side takes to see it low at pclk of 100 MHz (three pclk
+  // periods). An access that the APB side started on a ready from before
+  // the reset is then refused there and dropped before the core could take
+  // it.
   always @(posedge clk) begin
     if (rst) begin
       core_ready <= 1'b0;
-    end else if (!request_sync) begin
+    end else if (!request_sync && time_base[6]) begin
       core_ready <= 1'b1;
     end
   end
@@ -218,12 +223,11 @@
   end
 
   // Hold the answer while the acknowledge is up. A read or write word that
-  // comes back without done found no slice, so it is refused.
+  // comes back without done found no slice, so it is refused. The core reset
+  // leaves these flops alone, so that an answer whose acknowledge is
+  // crossing when the reset falls stays what the APB side may take.
   always @(posedge clk) begin
-    if (rst) begin
-      response_data <= 32'd0;
-      response_error <= 1'b0;
-    end else if (ring_done) begin
+    if (ring_done) begin
       response_data <= ring_return_data[31:0];
       response_error <= ring_return_data[48] || (!ring_return_data[47] && slice_block);
     end else if (local_done) begin
