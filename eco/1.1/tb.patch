--- a/tb/rauma_tb.sv
+++ b/tb/rauma_tb.sv
@@ -24,6 +24,7 @@
   localparam logic [15:0] KSEG_READ        = 16'h0024;
   localparam logic [15:0] KSEG_RDLO        = 16'h0028;
   localparam logic [15:0] KSEG_RDHI        = 16'h002C;
+  localparam logic [15:0] REVISION         = 16'h0030;
   localparam logic [15:0] MUTED_LO         = 16'h0040;
   localparam logic [15:0] MUTED_HI         = 16'h0044;
   localparam logic [15:0] CUED_LO          = 16'h0048;
@@ -31,6 +32,7 @@
   localparam logic [15:0] FRAME_COUNT      = 16'h0050;
   localparam logic [15:0] MEM_ENABLES      = 16'h0054;
   localparam logic [15:0] MEM_HOST_ENABLES = 16'h0058;
+  localparam logic [15:0] MUTED_FRAMES     = 16'h005C;
   localparam logic [15:0] LANE_CYCLES      = 16'h0060;
 
   localparam int TARGET   = 'h00;
@@ -45,11 +47,12 @@
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
-  localparam logic [31:0] ID_VALUE      = 32'h52534331;
-  localparam logic [31:0] IDCODE_VALUE  = 32'h0525C0DB;
-  localparam int          FRAME_CYCLES  = 2250;
-  localparam int          MACROS        = 18;
-  localparam logic [63:0] SILENT_TRACKS = 64'h8040_2010_0804_0201;
+  localparam logic [31:0] ID_VALUE       = 32'h52534331;
+  localparam logic [31:0] REVISION_VALUE = 32'h00000101;
+  localparam logic [31:0] IDCODE_VALUE   = 32'h0525C0DB;
+  localparam int          FRAME_CYCLES   = 2250;
+  localparam int          MACROS         = 18;
+  localparam logic [63:0] SILENT_TRACKS  = 64'h8040_2010_0804_0201;
 
   function automatic logic [15:0] track_reg(input int track, input int offset);
     return 16'h1000 + 16'(32 * track + offset);
@@ -322,6 +325,9 @@
   logic [31:0] host_enables_log [$];
   logic [63:0] last_muted = '0;
   bit          frame_readout_on = 1;
+  logic [63:0] muted_before = '0;
+  int          muted_frames_expected = 0;
+  int          mute_checked_frames = 0;
 
   // Test steps live in a class because its methods are compiled once,
   // where tasks of the module would be expanded at every call site.
@@ -1343,7 +1349,7 @@
       rd_expect(IRQ_ENABLE, 32'hF, 32'hF);
       wr(IRQ_ENABLE, 32'h0);
       rd_expect(IRQ_ENABLE, 32'h0, 32'hF);
-      rd_expect(16'h0030, 32'h0, '1, SLVERR);
+      rd_expect(REVISION, REVISION_VALUE);
       rd_expect(16'h0080, 32'h0, '1, SLVERR);
       rd_expect(16'h0FFC, 32'h0, '1, SLVERR);
       rd_expect(16'h1800, 32'h0, '1, SLVERR);
@@ -1893,6 +1899,130 @@
         fail($sformatf("FRAME_COUNT %0d after BIST, expected %0d", value, u_score.frames_since_reset));
     endtask
 
+    // ----------------------------------------------------------------
+    // Run: mute
+    // ----------------------------------------------------------------
+
+    // One frame of the run. MUTED must show the expected tracks, except those
+    // marked unsure. MUTE, irq and MUTED_FRAMES are judged against the masks
+    // that MUTED showed in this frame and the one before.
+    static task automatic mute_step(input logic [63:0] expected, input logic [63:0] unsure = '0);
+      logic [31:0] status, flags;
+      logic [63:0] deadline;
+      bit rise;
+      deadline = cycle + 64'(2 * FRAME_CYCLES);
+      while (frames_checked == mute_checked_frames && cycle < deadline)
+        @(frames_checked or last_strobe);
+      if (frames_checked != mute_checked_frames + 1)
+        fail($sformatf("testbench timing: %0d frames read out for one mute check",
+                       frames_checked - mute_checked_frames));
+      mute_checked_frames = frames_checked;
+
+      if ((last_muted & ~unsure) !== (expected & ~unsure))
+        fail($sformatf("MUTED %h, expected %h", last_muted, expected));
+      for (int t = 0; t < 64; t++) begin
+        if (!expected[t] && !last_muted[t]) continue;
+        rd(track_reg(t, TSTATUS), flags);
+        if (flags[1] !== last_muted[t])
+          fail($sformatf("TSTATUS[%0d] muted bit %b, MUTED shows %b", t, flags[1], last_muted[t]));
+      end
+
+      rise = (last_muted & ~muted_before) != 0;
+      if (last_muted != 0) muted_frames_expected++;
+      rd(IRQ_STATUS, status);
+      if (status[2] !== rise)
+        fail($sformatf("IRQ_STATUS.MUTE %b after MUTED went from %h to %h", status[2],
+                       muted_before, last_muted));
+      if (irq !== rise) fail($sformatf("irq %b with MUTE alone enabled, expected %b", irq, rise));
+      muted_before = last_muted;
+      if (status[2]) begin
+        wr(IRQ_STATUS, 32'h4);
+        rd_expect(IRQ_STATUS, 32'h0, 32'h4);
+        ctrl_cycles(2);
+        if (irq !== 1'b0) fail("irq still high after MUTE was cleared");
+      end
+      rd_expect(MUTED_FRAMES, 32'(muted_frames_expected));
+    endtask
+
+    static task automatic test_mute();
+      start_up();
+      // The fabric takes no request from the start, so that no block of track
+      // 4's window can arrive while the track is meant to stay muted.
+      u_fabric.outstanding_limit = 0;
+      u_fabric.latency_low = 12;
+      u_fabric.latency_high = 60;
+      // No kernel is loaded in this run, so the frame readout judges neither
+      // output values nor lane times.
+      readout_lenient = 1;
+
+      // Revision and the counter's access
+      rd_expect(REVISION, REVISION_VALUE);
+      wr(REVISION, 32'h0, SLVERR);
+      rd_expect(REVISION, REVISION_VALUE);
+      rd_expect(MUTED_FRAMES, 32'h0);
+      wr(MUTED_FRAMES, 32'h1, SLVERR);
+      wr(IRQ_ENABLE, 32'h4);
+      wr(IRQ_STATUS, 32'hF);
+
+      // A located track plays from a window that is never filled and stays
+      // muted, with one rise
+      wait_window(8, 600);
+      locate(4, {32'h0001_0018, 16'h0});
+      set_target(4, 65536);
+      commit_now(4'h1);
+      mute_checked_frames = frames_checked;
+      mute_step(64'h0);
+      mute_step(64'h10);
+      mute_step(64'h10);
+      mute_step(64'h10);
+
+      // Fills come and the track plays
+      u_fabric.outstanding_limit = 64;
+      for (int f = 0; f < 5 && last_muted[4]; f++) mute_step(64'h0, 64'h10);
+      if (last_muted[4]) fail("track 4 still muted after its fills came");
+
+      // Moving track located with the fills held back: a second rise, then a
+      // rise of track 20 in the next frame while track 4 stays muted
+      u_fabric.outstanding_limit = 0;
+      wait_window(8, 600);
+      locate(4, {32'h0002_0000, 16'h0});
+      commit_now(4'h1);
+      mute_step(64'h0);
+      wait_window(8, 600);
+      locate(20, {32'h0002_4000, 16'h0});
+      set_target(20, -65536);
+      commit_now(4'h2);
+      mute_step(64'h10);
+      mute_step(64'h0010_0010);
+      mute_step(64'h0010_0010);
+
+      // Core reset with both tracks muted. MUTED_FRAMES clears, and track 4,
+      // muted again in the first frame after the release, is a rise. The
+      // strobes pause so that its commit is applied in that frame.
+      strobe_run = 0;
+      rst_n = 0;
+      ctrl_cycles(6);
+      rd_expect(STATUS, 32'h1, 32'h1);
+      rd_expect(REVISION, REVISION_VALUE);
+      rd_expect(MUTED_FRAMES, 32'h0, 32'h0, SLVERR);
+      release_core_reset();
+      wait_core_ready();
+      rd_expect(MUTED_FRAMES, 32'h0);
+      rd_expect(MUTED_LO, 32'h0);
+      rd_expect(IRQ_STATUS, 32'h0, 32'h4);
+      muted_before = '0;
+      muted_frames_expected = 0;
+      locate(4, {32'h0003_0000, 16'h0});
+      set_target(4, 65536);
+      commit_now(4'h1);
+      mute_checked_frames = frames_checked;
+      next_strobe = cycle + 300;
+      last_strobe = cycle;
+      strobe_run = 1;
+      mute_step(64'h10);
+      mute_step(64'h10);
+    endtask
+
   endclass
 
   // Watchdog
@@ -1944,6 +2074,7 @@
       "kernel":    Bench::test_kernel();
       "fills":     Bench::test_fills();
       "resets":    Bench::test_resets();
+      "mute":      Bench::test_mute();
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
     Bench::wait_frames(1);
