--- a/rtl/rauma_fetch.sv
+++ b/rtl/rauma_fetch.sv
@@ -49,8 +49,6 @@
   // ---------------------------------------------------------------
 
   localparam int                 L_MAX            = 1024;
-  localparam logic signed [20:0] RATIO_BACK_UNITY = -21'sd65536;
-  localparam logic signed [20:0] RATIO_UNITY      = 21'sd65536;
 
   // The window low block is kept XOR-ed with the window of position 0, so
   // that every window register resets to zero. A track has no window until
@@ -80,19 +78,6 @@
     return doubled[15:8];
   endfunction
 
-  // Window placement
-  // Within unity either way the window keeps four blocks below the current
-  // one in its lower half and four above it in its upper half, so that a
-  // jump to any ratio finds its span held.
-  function automatic logic window_back_four(logic [20:0] ratio, logic upper_half);
-    if ($signed(ratio) < RATIO_BACK_UNITY)
-      return 1'b1;
-    else if ($signed(ratio) > RATIO_UNITY)
-      return 1'b0;
-    else
-      return ~upper_half;
-  endfunction
-
   // ---------------------------------------------------------------
   // Track state
   // ---------------------------------------------------------------
@@ -148,6 +133,12 @@
   assign query_valid   = win_valid | locate_valid;
   assign query_track   = win_valid ? win_track : locate_track;
   assign query_current = win_valid ? win_pos_int[31:5] : locate_pos_int[31:5];
+  // At every ratio the window keeps four blocks below the current one while
+  // the position is in the block's lower half, and four above it in the
+  // upper half. Its ends then lie at least 112 samples from the position.
+  // The span of the next frame, whose position is at most 8 samples away,
+  // reaches at most 104 samples from it, so that span is held whatever
+  // ratio or target the next frame applies.
   assign query_upper   = win_valid ? win_pos_int[4] : locate_pos_int[4];
   assign query_ratio   = win_valid ? win_ratio : 21'd0;
   assign query_check   = win_valid & win_active;
@@ -194,7 +185,7 @@
       check_track        <= query_track;
       check_active       <= query_check;
       check_current      <= query_current;
-      check_back_four    <= window_back_four(query_ratio, query_upper);
+      check_back_four    <= ~query_upper;
       check_reverse      <= query_ratio[20];
       check_first        <= win_base[31:5];
       check_extent       <= query_last[7:5] - win_base[7:5];
--- a/rtl/rauma_regfile.sv
+++ b/rtl/rauma_regfile.sv
@@ -48,7 +48,7 @@
 );
 
     localparam logic [31:0] ID_VALUE = 32'h5253_4331;
-    localparam logic [31:0] REVISION = 32'h0000_0102;
+    localparam logic [31:0] REVISION = 32'h0000_0103;
     localparam logic [1:0]  OKAY     = 2'b00;
     localparam logic [1:0]  SLVERR   = 2'b10;
 
