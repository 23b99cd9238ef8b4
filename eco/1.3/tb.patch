--- a/tb/rauma_scoreboard.sv
+++ b/tb/rauma_scoreboard.sv
@@ -236,17 +236,13 @@
   longint unsigned delivered_edge   [TRACKS][8];
   longint unsigned delivered_request[TRACKS][8];
 
-  // Four blocks behind below -1.0, three above +1.0. In between the side
-  // follows the offset in the block, so that a jump from there into either
-  // direction finds its span inside the window.
-  function automatic logic [26:0] low_for(input logic [31:0] index, input longint ratio);
+  // Four blocks behind in the lower half of the block, three in the upper
+  // half, at every ratio. The ends of the window then lie at least 112
+  // samples from the position, beyond the next span at any target.
+  function automatic logic [26:0] low_for(input logic [31:0] index);
     logic [26:0] current;
-    bit          behind;
     current = index[31:5];
-    if (ratio < -65536) behind = 1;
-    else if (ratio > 65536) behind = 0;
-    else behind = index[4:0] < 5'd16;
-    return behind ? current - 27'd4 : current - 27'd3;
+    return index[4:0] < 5'd16 ? current - 27'd4 : current - 27'd3;
   endfunction
 
   function automatic bit in_window(input bit set, input logic [26:0] low, input logic [26:0] block);
@@ -255,9 +251,9 @@
     return set && offset < 27'd8;
   endfunction
 
-  function automatic void move_window(input int track, input logic [31:0] index, input longint ratio);
+  function automatic void move_window(input int track, input logic [31:0] index);
     logic [26:0] low;
-    low = low_for(index, ratio);
+    low = low_for(index);
     if (window_set[track] && low == window_low[track]) return;
     for (int s = 0; s < 8; s++) begin
       logic [26:0] old_block, new_block;
@@ -353,7 +349,7 @@
   endfunction
 
   function automatic void locate_issue(input int track, input logic [31:0] index);
-    if (!moving[track]) move_window(track, index, 0);
+    if (!moving[track]) move_window(track, index);
   endfunction
 
   function automatic void commit(input logic [3:0] channels, input longint unsigned issue_edge);
@@ -521,7 +517,7 @@
         position[t] = p_next;
         valid[t] = 1;
         moving[t] = (r_next != 0) || (g != r_next);
-        move_window(t, p_next[47:16], r_next);
+        move_window(t, p_next[47:16]);
       end
     end
     frames.push_back(frame);
--- a/tb/rauma_tb.sv
+++ b/tb/rauma_tb.sv
@@ -48,7 +48,7 @@
   localparam logic [1:0] SLVERR = 2'b10;
 
   localparam logic [31:0] ID_VALUE       = 32'h52534331;
-  localparam logic [31:0] REVISION_VALUE = 32'h00000102;
+  localparam logic [31:0] REVISION_VALUE = 32'h00000103;
   localparam logic [31:0] IDCODE_VALUE   = 32'h0525C0DB;
   localparam int          FRAME_CYCLES   = 2250;
   localparam int          MACROS         = 18;
@@ -2710,7 +2710,7 @@
 
       // One located track asks for its own eight blocks and is cued
       index = 32'h0012_3456;
-      low = u_score.low_for(index, 0);
+      low = u_score.low_for(index);
       request_watch = 1;
       fork
         watch_requests(37, low);
@@ -2846,48 +2846,82 @@
                        value, host));
     endtask
 
-    // Jumps with RAMP 0 into the other direction, from rest on channels 0
-    // and 3, from +1.0 on channel 1 and from -1.0 on channel 2. Every track
-    // sits where the jump needs the far end of its window: samples 0 to 6
-    // of its block before a jump down, 24 to 31 before a jump up.
+    // Jumps with RAMP 0 into the other direction: tracks 0 to 15 from rest,
+    // 16 to 23 from +1.0, 24 to 31 from -1.0, 32 to 47 from forward ratios
+    // above +1.0 and 48 to 63 from reverse ratios below -1.0. Most tracks
+    // sit where the jump needs the far end of the window, at samples 0 to 6
+    // of the block before a jump down and 24 to 31 before a jump up. Six
+    // fast tracks each way sit elsewhere in the block, some of them just
+    // after their window has moved.
     static task automatic test_jumps();
-      localparam logic [63:0] FORWARD  = 64'h0000_0000_FFFF_0000;
-      localparam logic [63:0] BACKWARD = 64'h0000_FFFF_0000_0000;
+      localparam int TRAVEL = 12;
+
+      // Tracks 32 to 47 and 48 to 63, each with the sample in its block
+      // before the jump, its ratio and its target. The tables are constants
+      // because Verilator fails on a two-dimensional localparam here.
+      const longint FORWARD [16][3] = '{
+        '{ 0,   65537, -262144}, '{ 1,  131072, -360448}, '{ 2,  524288, -262144}, '{ 3,   98304, -409600},
+        '{ 4,  262144, -458752}, '{ 5,  393216, -491520}, '{ 6,  458752, -524288}, '{ 0,  200000, -524288},
+        '{ 3,  327680, -327680}, '{ 6,   77777, -524288}, '{ 8,  524288, -524288}, '{12,  163840,  -32768},
+        '{16,  300001, -131072}, '{19,  458752, -393216}, '{23,  524288,  -65536}, '{31,  229376, -255590}
+      };
+      const longint REVERSE [16][3] = '{
+        '{31,  -65537,  262144}, '{30, -131072,  294912}, '{29, -524288,  393216}, '{28,  -98304,  262144},
+        '{27, -262144,  344064}, '{26, -393216,  425984}, '{25, -458752,  507904}, '{24, -200000,  524288},
+        '{24, -524288,  524288}, '{31,  -77777,  524288}, '{ 0, -524288,  524288}, '{ 5, -163840,   16384},
+        '{10, -458752,  196608}, '{15, -300001,   65536}, '{16, -327680,  163840}, '{20, -229376,  327680}
+      };
+
       longint      from_ratio [64];
       longint      to_ratio [64];
       int          offset [64];
-      logic [31:0] block, index;
+      logic [47:0] place [64];
+      logic [31:0] block;
       logic [15:0] fraction;
       logic [63:0] cued;
       bit          aligned;
       start_up();
       load_kernel(0);
 
+      // Cases by track
       for (int t = 0; t < 64; t++) begin
         block = 32'h0000_4000 + 32'(97 * t);
-        fraction = (t % 2 == 1 && !FORWARD[t] && !BACKWARD[t]) ? hash32(32'd300, 32'(t))[15:0] : 16'h0;
-        if (FORWARD[t]) begin
-          index = (block << 5) + 32'(20 + (t - 16) % 7);
+        fraction = 16'h0;
+        if (t < 8) begin
+          offset[t] = t % 7;
+          from_ratio[t] = 0;
+          to_ratio[t] = -524288 + 16384 * longint'((5 * t) % 17);
+        end else if (t < 16) begin
+          offset[t] = 24 + t % 8;
+          from_ratio[t] = 0;
+          to_ratio[t] = 524288 - 16384 * longint'((5 * t) % 17);
+        end else if (t < 24) begin
+          offset[t] = (t - 16) % 7;
           from_ratio[t] = 65536;
           to_ratio[t] = -524288 + 16384 * longint'((5 * t) % 17);
-        end else if (BACKWARD[t]) begin
-          index = ((block + 32'd1) << 5) + 32'(4 + (t - 32) % 8);
+        end else if (t < 32) begin
+          offset[t] = 24 + (t - 24) % 8;
           from_ratio[t] = -65536;
           to_ratio[t] = 524288 - 16384 * longint'((5 * t) % 17);
-        end else if (t < 56) begin
-          index = (block << 5) + 32'(t % 7);
-          from_ratio[t] = 0;
-          to_ratio[t] = -524288 + 16384 * longint'((5 * t) % 17);
+        end else if (t < 48) begin
+          offset[t] = int'(FORWARD[t - 32][0]);
+          from_ratio[t] = FORWARD[t - 32][1];
+          to_ratio[t] = FORWARD[t - 32][2];
         end else begin
-          index = (block << 5) + 32'(24 + t % 8);
-          from_ratio[t] = 0;
-          to_ratio[t] = 524288 - 16384 * longint'((5 * t) % 17);
+          offset[t] = int'(REVERSE[t - 48][0]);
+          from_ratio[t] = REVERSE[t - 48][1];
+          to_ratio[t] = REVERSE[t - 48][2];
         end
-        locate(t, {index, fraction});
+        if ((t < 16 && t % 2 == 1) || t >= 32) fraction = hash32(32'd300, 32'(t))[15:0];
+        place[t] = {(block << 5) + 32'(offset[t]), fraction};
       end
+
+      // Located so that TRAVEL sweeps bring each track to its place
+      for (int t = 0; t < 64; t++)
+        locate(t, place[t] - 48'(TRAVEL * from_ratio[t]));
       wait_cued('1, 60000);
 
-      // Locates applied, channels 1 and 2 travel at unity
+      // Travel at the starting ratios, jump targets staged
       for (int t = 0; t < 64; t++) begin
         if (from_ratio[t] == 0) continue;
         set_target(t, from_ratio[t]);
@@ -2900,21 +2934,24 @@
         set_ramp(t, 0);
       end
 
-      // Commit in the frame whose sweep left track 16 at sample 0 of a block
+      // Commit in the frame whose sweep brought track 16 to its place
       aligned = 0;
       for (int f = 0; f < 40 && !aligned; f++) begin
         wait_after_strobe(8);
-        aligned = u_score.position[16][20:16] == 5'd0;
+        aligned = u_score.position[16] == place[16];
       end
-      for (int t = 0; t < 64; t++) offset[t] = int'(u_score.position[t][20:16]);
-      if (!aligned) fail("testbench timing: track 16 never reached sample 0 of a block");
+      if (!aligned) fail("testbench timing: track 16 never reached its place before the jump");
       for (int t = 0; t < 64; t++)
-        if ((to_ratio[t] < 0) ? offset[t] > 6 : offset[t] < 24)
-          fail($sformatf("testbench timing: track %0d at sample %0d of its block before a jump to %0d",
-                         t, offset[t], to_ratio[t]));
+        if (u_score.position[t] != place[t])
+          fail($sformatf("testbench timing: track %0d at sample %0d of block %h before its jump, expected %0d of %h",
+                         t, u_score.position[t][20:16], u_score.position[t][47:21], offset[t], place[t][47:21]));
       commit_now(4'hF);
+
+      // A window that moved at the last sweep can still wait for its fill
       read_cued(cued);
-      if (cued != '1) fail($sformatf("CUED %h before the jumps, expected every track", cued));
+      for (int t = 0; t < 64; t++)
+        if (!cued[t] && u_score.window_changed[t] != u_score.last_frame_edge)
+          fail($sformatf("track %0d not cued before its jump, its window did not move at the last sweep", t));
 
       // No frame muted. Frame 0 is the one in which COMMIT was written.
       for (int f = 0; f < 7; f++) begin
