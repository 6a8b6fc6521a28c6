Sticky saturation bit

STATUS bit 8 of each slice is set when a count write finds its count at
65,535, and cleared by the core reset and at every view cut. A saturation
in the cycle of a cut sets it.

--- a/rtl/csc_count.v
+++ b/rtl/csc_count.v
@@ -15,7 +15,8 @@
   output wire        drain_valid,
   output wire [31:0] drain_data,
   output wire        photon,
-  output wire [2:0]  drop_count
+  output wire [2:0]  drop_count,
+  output wire        saturate
 );
 
   wire flush = reset | view_clear;
@@ -145,6 +146,8 @@
   // Saturation event, kept for the status sticky bit
   (* keep *) wire count_saturate = read_valid & (base == 16'hffff);
 
+  assign saturate = count_saturate;
+
   wire [15:0] incremented = (base == 16'hffff) ? base : base + 16'd1;
 
   always @(posedge count_clk) begin
--- a/rtl/csc_slice.v
+++ b/rtl/csc_slice.v
@@ -225,6 +225,7 @@
   wire       draining;
   wire       photon;
   wire [2:0] drop_count;
+  wire       count_saturate;
 
   csc_count u_count (
     .clk           (clk),
@@ -242,7 +243,8 @@
     .drain_valid   (drain_valid),
     .drain_data    (drain_data),
     .photon        (photon),
-    .drop_count    (drop_count)
+    .drop_count    (drop_count),
+    .saturate      (count_saturate)
   );
 
   // Register ring and slice registers
@@ -302,6 +304,8 @@
     .drop_count       (drop_count),
     .border_unmatched (border_unmatched),
     .border_alone     (border_alone),
+    .count_saturate   (count_saturate),
+    .view_boundary    (view_boundary),
     .hit_enable       (hit_enable),
     .cfg_window       (cfg_window),
     .cfg_thresh       (cfg_thresh)
--- a/rtl/csc_slice_regs.v
+++ b/rtl/csc_slice_regs.v
@@ -25,6 +25,8 @@
   input  wire [2:0]   drop_count,
   input  wire         border_unmatched,
   input  wire         border_alone,
+  input  wire         count_saturate,
+  input  wire         view_boundary,
   output reg          hit_enable,
   output reg  [4:0]   cfg_window,
   output wire [127:0] cfg_thresh
@@ -134,12 +136,17 @@
     assign counters[511:288] = 224'd0;
   endgenerate
 
-  // Reserved status bit, kept as a tie net for a later stepping
-  wire status_reserved;
+  // Sticky saturation bit, cleared at each view cut. A saturation in the
+  // cycle of the cut still sets it.
+  reg  saturation_sticky;
+  wire status_reserved = saturation_sticky;
 
-  csc_tie_low u_status_reserved (
-    .low (status_reserved)
-  );
+  always @(posedge clk) begin
+    if (reset)
+      saturation_sticky <= 1'b0;
+    else
+      saturation_sticky <= count_saturate | (saturation_sticky & ~view_boundary);
+  end
 
   wire [31:0] status = {23'd0, status_reserved, 4'd0, bank, draining, clearing, running};
 
