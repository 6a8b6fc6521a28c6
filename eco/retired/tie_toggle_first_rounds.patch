Tie toggle

A per-slice toggle flop, 0 after the core reset and after a clear, decides
ties in the winner compare of both close lanes. While it is 0 a tie goes to the lowest tied module
pixel address, and while it is 1 to the highest. A cluster takes the
toggle's value from the cycle of its first winner rounds, and a copy of the
toggle carries that value to its last rounds. The toggle flips in every
cycle in which either lane closes a cluster whose winning key is held by two
or more occupied pixels. The tie is found node by node along the winning
path, and the flags of the first rounds are carried to the last on spare
flops.

--- a/rtl/csc_close_lane.v
+++ b/rtl/csc_close_lane.v
@@ -7,6 +7,10 @@
   input  wire                      scan_en,
   input  wire [127:0]              cfg_thresh,
 
+  // Tie rule of each compare stage
+  input  wire                      tie_break,
+  input  wire                      middle_tie_break,
+
   // Closing slot
   input  wire                      start,
   input  wire [14*POSITIONS-1:0]   amp,
@@ -23,7 +27,8 @@
 
   // Record
   output reg                       record_valid,
-  output wire [36:0]               record
+  output wire [36:0]               record,
+  output wire                      close_tie
 );
 
   // Stage 1: hold the closing slot
@@ -125,41 +130,62 @@
   wire [3:0]  quad0_position;
   wire [14:0] quad1_key;
   wire [3:0]  quad1_position;
+  wire        pair01_tie;
+  wire        pair23_tie;
+  wire        pair45_tie;
+  wire        quad0_tie;
+  wire        quad1_tie;
 
   csc_winner_node u_node01 (
+    .tie_break      (tie_break),
     .lower_key      (candidate_key[14:0]),
     .lower_position (candidate_position[3:0]),
+    .lower_tie      (1'b0),
     .upper_key      (candidate_key[29:15]),
     .upper_position (candidate_position[7:4]),
+    .upper_tie      (1'b0),
     .key            (pair01_key),
-    .position       (pair01_position)
+    .position       (pair01_position),
+    .tie            (pair01_tie)
   );
 
   csc_winner_node u_node23 (
+    .tie_break      (tie_break),
     .lower_key      (candidate_key[44:30]),
     .lower_position (candidate_position[11:8]),
+    .lower_tie      (1'b0),
     .upper_key      (candidate_key[59:45]),
     .upper_position (candidate_position[15:12]),
+    .upper_tie      (1'b0),
     .key            (pair23_key),
-    .position       (pair23_position)
+    .position       (pair23_position),
+    .tie            (pair23_tie)
   );
 
   csc_winner_node u_node45 (
+    .tie_break      (tie_break),
     .lower_key      (candidate_key[74:60]),
     .lower_position (candidate_position[19:16]),
+    .lower_tie      (1'b0),
     .upper_key      (candidate_key[89:75]),
     .upper_position (candidate_position[23:20]),
+    .upper_tie      (1'b0),
     .key            (pair45_key),
-    .position       (pair45_position)
+    .position       (pair45_position),
+    .tie            (pair45_tie)
   );
 
   csc_winner_node u_node0123 (
+    .tie_break      (tie_break),
     .lower_key      (pair01_key),
     .lower_position (pair01_position),
+    .lower_tie      (pair01_tie),
     .upper_key      (pair23_key),
     .upper_position (pair23_position),
+    .upper_tie      (pair23_tie),
     .key            (quad0_key),
-    .position       (quad0_position)
+    .position       (quad0_position),
+    .tie            (quad0_tie)
   );
 
   // Rows 31 and 32 of a border slot have six candidates, so its tree is smaller
@@ -167,27 +193,37 @@
     if (POSITIONS == 9) begin : top_row_nodes
       wire [14:0] pair67_key;
       wire [3:0]  pair67_position;
+      wire        pair67_tie;
 
       csc_winner_node u_node67 (
+        .tie_break      (tie_break),
         .lower_key      (candidate_key[104:90]),
         .lower_position (candidate_position[27:24]),
+        .lower_tie      (1'b0),
         .upper_key      (candidate_key[119:105]),
         .upper_position (candidate_position[31:28]),
+        .upper_tie      (1'b0),
         .key            (pair67_key),
-        .position       (pair67_position)
+        .position       (pair67_position),
+        .tie            (pair67_tie)
       );
 
       csc_winner_node u_node4567 (
+        .tie_break      (tie_break),
         .lower_key      (pair45_key),
         .lower_position (pair45_position),
+        .lower_tie      (pair45_tie),
         .upper_key      (pair67_key),
         .upper_position (pair67_position),
+        .upper_tie      (pair67_tie),
         .key            (quad1_key),
-        .position       (quad1_position)
+        .position       (quad1_position),
+        .tie            (quad1_tie)
       );
     end else begin : no_top_row
       assign quad1_key = pair45_key;
       assign quad1_position = pair45_position;
+      assign quad1_tie = pair45_tie;
     end
   endgenerate
 
@@ -198,6 +234,8 @@
   reg [3:0]  middle_quad0_position;
   reg [14:0] middle_quad1_key;
   reg [3:0]  middle_quad1_position;
+  reg        middle_quad0_tie;
+  reg        middle_quad1_tie;
   reg [5:0]  middle_row;
   reg [2:0]  middle_col;
   reg        middle_view;
@@ -241,6 +279,14 @@
     middle_row0_key <= select_row0_key;
   end
 
+  // Carry the tie flags of the first rounds on the free-running clock, so
+  // that spare flops can hold them in a metal-only change. They are read
+  // only while middle_valid is set.
+  always @(posedge clk) begin
+    middle_quad0_tie <= quad0_tie;
+    middle_quad1_tie <= quad1_tie;
+  end
+
   // Stage 3: bin, result and the last winner rounds
   wire [7:0]  above_threshold;
   wire [2:0]  bin;
@@ -248,6 +294,7 @@
   wire [3:0]  winner_position;
   wire [5:0]  winner_row;
   wire [2:0]  winner_col;
+  wire        root_tie;
 
   genvar level;
   generate
@@ -272,6 +319,7 @@
       reg [3:0]   middle_single8_position;
       wire [14:0] final_key;
       wire [3:0]  final_position;
+      wire        final_tie;
       wire [14:0] unused_key;
 
       always @(posedge middle_clock) begin
@@ -280,32 +328,44 @@
       end
 
       csc_winner_node u_node0_7 (
+        .tie_break      (middle_tie_break),
         .lower_key      (middle_quad0_key),
         .lower_position (middle_quad0_position),
+        .lower_tie      (middle_quad0_tie),
         .upper_key      (middle_quad1_key),
         .upper_position (middle_quad1_position),
+        .upper_tie      (middle_quad1_tie),
         .key            (final_key),
-        .position       (final_position)
+        .position       (final_position),
+        .tie            (final_tie)
       );
 
       csc_winner_node u_node0_8 (
+        .tie_break      (middle_tie_break),
         .lower_key      (final_key),
         .lower_position (final_position),
+        .lower_tie      (final_tie),
         .upper_key      (middle_single8_key),
         .upper_position (middle_single8_position),
+        .upper_tie      (1'b0),
         .key            (unused_key),
-        .position       (winner_position)
+        .position       (winner_position),
+        .tie            (root_tie)
       );
     end else begin : no_top_row_final
       wire [14:0] unused_key;
 
       csc_winner_node u_node0_5 (
+        .tie_break      (middle_tie_break),
         .lower_key      (middle_quad0_key),
         .lower_position (middle_quad0_position),
+        .lower_tie      (middle_quad0_tie),
         .upper_key      (middle_quad1_key),
         .upper_position (middle_quad1_position),
+        .upper_tie      (middle_quad1_tie),
         .key            (unused_key),
-        .position       (winner_position)
+        .position       (winner_position),
+        .tie            (root_tie)
       );
     end
   endgenerate
@@ -355,6 +415,10 @@
     record_row0_key <= middle_row0_key;
   end
 
+  // A cluster closes with a tie when two or more occupied pixels hold its
+  // winning key
+  assign close_tie = middle_valid & root_tie;
+
   assign record = {1'b0, record_row0_key, record_all_row0, record_halo_key, record_has_halo, record_has_own, record_bin, record_col, record_row, record_result, record_view};
 
 endmodule
--- a/rtl/csc_cluster.v
+++ b/rtl/csc_cluster.v
@@ -85,12 +85,34 @@
     .border_close_cycle   (border_close_cycle)
   );
 
+  // Tie toggle. A cluster takes the toggle's value from the cycle of its
+  // first winner rounds, and the copy carries that value to its last
+  // rounds a cycle later. The toggle flips in every cycle in which either
+  // lane closes a cluster with a tie.
+  reg  tie_toggle;
+  reg  middle_tie_toggle;
+  wire own_close_tie;
+  wire border_close_tie;
+
+  always @(posedge clk) begin
+    if (rst)
+      tie_toggle <= 1'b0;
+    else
+      tie_toggle <= tie_toggle ^ (own_close_tie | border_close_tie);
+  end
+
+  always @(posedge clk) begin
+    middle_tie_toggle <= tie_toggle;
+  end
+
   // Own lane, whose first row-0 hit is always the seed
   csc_close_lane #(.POSITIONS(9)) u_own_lane (
     .clk          (clk),
     .rst          (rst),
     .scan_en      (scan_en),
     .cfg_thresh   (cfg_thresh),
+    .tie_break    (~tie_toggle),
+    .middle_tie_break (~middle_tie_toggle),
     .start        (own_close_start),
     .amp          (own_close_amp),
     .mask         (own_close_mask),
@@ -104,7 +126,8 @@
     .all_row0     (own_close_all_row0),
     .row0_key     ({own_close_cycle, own_close_col}),
     .record_valid (close_valid[0]),
-    .record       (close_record[36:0])
+    .record       (close_record[36:0]),
+    .close_tie    (own_close_tie)
   );
 
   // Border lane, seeded in row 32, whose first halo hit is the seed
@@ -113,6 +136,8 @@
     .rst          (rst),
     .scan_en      (scan_en),
     .cfg_thresh   (cfg_thresh),
+    .tie_break    (~tie_toggle),
+    .middle_tie_break (~middle_tie_toggle),
     .start        (border_close_start),
     .amp          (border_close_amp),
     .mask         (border_close_mask),
@@ -126,7 +151,8 @@
     .all_row0     (1'b0),
     .row0_key     (9'd0),
     .record_valid (close_valid[1]),
-    .record       (close_record[73:37])
+    .record       (close_record[73:37]),
+    .close_tie    (border_close_tie)
   );
 
 endmodule
--- a/rtl/csc_winner_node.v
+++ b/rtl/csc_winner_node.v
@@ -1,25 +1,26 @@
 // Winner compare node
 module csc_winner_node (
+  input  wire        tie_break,
   input  wire [14:0] lower_key,
   input  wire [3:0]  lower_position,
+  input  wire        lower_tie,
   input  wire [14:0] upper_key,
   input  wire [3:0]  upper_position,
+  input  wire        upper_tie,
   output wire [14:0] key,
-  output wire [3:0]  position
+  output wire [3:0]  position,
+  output wire        tie
 );
 
-  // Drive the tie net from a tie cell, so that the respin can reconnect it
-  // to the toggle flop with spare cells. While it is 1 a tie goes to the
-  // lower pixel address.
-  wire tie_break;
+  // While tie_break is 1 a tie goes to the lower pixel address
+  wire keys_equal = (upper_key == lower_key);
   wire upper_wins;
 
-  csc_tie_high u_tie_break (
-    .high (tie_break)
-  );
-
-  assign upper_wins = (upper_key > lower_key) | ((upper_key == lower_key) & ~tie_break);
+  assign upper_wins = (upper_key > lower_key) | (keys_equal & ~tie_break);
   assign key = upper_wins ? upper_key : lower_key;
   assign position = upper_wins ? upper_position : lower_position;
 
+  // A tie at the winner, found at this node or in the winning subtree
+  assign tie = keys_equal | (upper_wins ? upper_tie : lower_tie);
+
 endmodule
