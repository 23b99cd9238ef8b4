--- a/tb/rauma_scoreboard.sv
+++ b/tb/rauma_scoreboard.sv
@@ -236,10 +236,17 @@
   longint unsigned delivered_edge   [TRACKS][8];
   longint unsigned delivered_request[TRACKS][8];
 
+  // Four blocks behind below -1.0, three above +1.0. In between the side
+  // follows the offset in the block, so that a jump from there into either
+  // direction finds its span inside the window.
   function automatic logic [26:0] low_for(input logic [31:0] index, input longint ratio);
     logic [26:0] current;
+    bit          behind;
     current = index[31:5];
-    return ratio <= -65536 ? current - 27'd4 : current - 27'd3;
+    if (ratio < -65536) behind = 1;
+    else if (ratio > 65536) behind = 0;
+    else behind = index[4:0] < 5'd16;
+    return behind ? current - 27'd4 : current - 27'd3;
   endfunction
 
   function automatic bit in_window(input bit set, input logic [26:0] low, input logic [26:0] block);
@@ -395,6 +402,9 @@
   bit              lane_ran [LANES];
   longint          lane_last [LANES];
   bit              lane_stale [LANES];
+  int              lane_shown_taps [LANES];
+  bit              lane_shown_exact [LANES];
+  bit              lane_shown_ran [LANES];
   int              lane_cycles_max;
 
   function automatic void reset_model();
@@ -414,10 +424,10 @@
       staged_index[t] = 0;
       staged_fraction[t] = 0;
       must_play[t] = 0;
-      // Position 0 after reset, so the window starts around block 0
-      window_set[t] = 1;
+      // No window until the track is located or visited
+      window_set[t] = 0;
       previous_set[t] = 0;
-      window_low[t] = low_for(32'd0, 0);
+      window_low[t] = 0;
       previous_low[t] = 0;
       window_changed[t] = cycle;
       for (int s = 0; s < 8; s++) begin
@@ -437,6 +447,9 @@
       lane_ran[k] = 0;
       lane_taps[k] = 0;
       lane_exact[k] = 0;
+      lane_shown_taps[k] = 0;
+      lane_shown_exact[k] = 0;
+      lane_shown_ran[k] = 0;
     end
     commit_pending = 0;
     last_applied = 0;
@@ -524,6 +537,13 @@
     frame = done_frame;
     checked_frames++;
     if (!have_muted) lenient_frames++;
+    // LANE_CYCLES takes a frame's count at the next frame start, so the
+    // readout of this frame still shows the frame before
+    for (int k = 0; k < LANES; k++) begin
+      lane_shown_taps[k] = lane_taps[k];
+      lane_shown_exact[k] = lane_exact[k];
+      lane_shown_ran[k] = lane_ran[k];
+    end
     for (int k = 0; k < LANES; k++) begin
       lane_taps[k] = 0;
       lane_exact[k] = 1;
@@ -591,15 +611,15 @@
     if (value[31:16] != 0)
       fail($sformatf("LANE_CYCLES[%0d] upper bits %h", lane, value[31:16]));
     if (v > lane_cycles_max) lane_cycles_max = int'(v);
-    if (!lane_ran[lane]) begin
+    if (!lane_shown_ran[lane]) begin
       if (v != lane_last[lane] && !lane_stale[lane])
         fail($sformatf("LANE_CYCLES[%0d] = %0d changed in a frame without taps (was %0d)",
                        lane, v, lane_last[lane]));
-    end else if (lane_exact[lane]) begin
-      if (v != lane_taps[lane])
-        fail($sformatf("LANE_CYCLES[%0d] = %0d, expected %0d taps", lane, v, lane_taps[lane]));
-    end else if (v < lane_taps[lane] || v > LATENCY_LIMIT) begin
-      fail($sformatf("LANE_CYCLES[%0d] = %0d outside %0d .. %0d", lane, v, lane_taps[lane],
+    end else if (lane_shown_exact[lane]) begin
+      if (v != lane_shown_taps[lane])
+        fail($sformatf("LANE_CYCLES[%0d] = %0d, expected %0d taps", lane, v, lane_shown_taps[lane]));
+    end else if (v < lane_shown_taps[lane] || v > LATENCY_LIMIT) begin
+      fail($sformatf("LANE_CYCLES[%0d] = %0d outside %0d .. %0d", lane, v, lane_shown_taps[lane],
                      LATENCY_LIMIT));
     end
     lane_last[lane] = v;
--- a/tb/rauma_tb.sv
+++ b/tb/rauma_tb.sv
@@ -48,7 +48,7 @@
   localparam logic [1:0] SLVERR = 2'b10;
 
   localparam logic [31:0] ID_VALUE       = 32'h52534331;
-  localparam logic [31:0] REVISION_VALUE = 32'h00000101;
+  localparam logic [31:0] REVISION_VALUE = 32'h00000102;
   localparam logic [31:0] IDCODE_VALUE   = 32'h0525C0DB;
   localparam int          FRAME_CYCLES   = 2250;
   localparam int          MACROS         = 18;
@@ -329,6 +329,37 @@
   int          muted_frames_expected = 0;
   int          mute_checked_frames = 0;
 
+  // ----------------------------------------------------------------
+  // Host port monitors
+  // ----------------------------------------------------------------
+
+  logic [63:0] edge_count = 0;
+  logic [63:0] strobe_edge = 0;
+  logic        strobe_seen_high = 0;
+  int          aw_frame_cycle = 0;
+  int          lane_reads = 0;
+  event        aw_handshake;
+  event        ar_handshake;
+
+  // Frame cycle of the current core cycle, for timing test steps
+  function automatic int frame_cycle();
+    return int'(cycle - last_strobe) - 2;
+  endfunction
+
+  always @(posedge ctrl_clk) begin
+    if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) begin
+      aw_frame_cycle = int'(edge_count - strobe_edge) - 1;
+      -> aw_handshake;
+    end
+    if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) -> ar_handshake;
+  end
+
+  always @(posedge clk) begin
+    edge_count++;
+    if (strobe === 1'b1 && strobe_seen_high !== 1'b1) strobe_edge = edge_count;
+    strobe_seen_high = strobe;
+  end
+
   // Test steps live in a class because its methods are compiled once,
   // where tasks of the module would be expanded at every call site.
   class Bench;
@@ -612,8 +643,9 @@
       logic [31:0] lo, hi, value, host;
       logic [1:0] resp_lo, resp_hi, resp;
       bit lost_lo, lost_hi, lost, have;
-      int resets;
+      int resets, frame_after;
       resets = u_score.reset_count;
+      frame_after = u_score.done_frame.number + 1;
       u_axi.read(MUTED_LO, 1, lo, resp_lo, lost_lo);
       u_axi.read(MUTED_HI, 1, hi, resp_hi, lost_hi);
       have = !lost_lo && !lost_hi && resp_lo == OKAY && resp_hi == OKAY && !readout_lenient;
@@ -626,10 +658,12 @@
           value != 32'(u_score.frames_since_reset))
         fail($sformatf("FRAME_COUNT = %0d, expected %0d", value, u_score.frames_since_reset));
 
+      // A read served after the next frame start already shows this frame
       if (have) begin
         for (int k = 0; k < 8; k++) begin
           u_axi.read(LANE_CYCLES + 16'(4 * k), 1, value, resp, lost);
-          if (!lost && resp == OKAY && u_score.reset_count == resets)
+          if (!lost && resp == OKAY && u_score.reset_count == resets &&
+              u_score.frame_number == frame_after)
             u_score.check_lane_cycles(k, value);
           else
             u_score.lane_stale[k] = 1;
@@ -836,7 +870,7 @@
           logic [26:0] low;
           low = 27'h5555555 ^ 27'(t * 32'h0492_4925);
           if (pass == 1) low = ~low;
-          locate(t, {32'(low + 27'd3) << 5, 16'h0});
+          locate(t, {32'(low + 27'd4) << 5, 16'h0});
         end
         cycles(300);
         wait_cued('1, 60000);
@@ -1309,11 +1343,12 @@
       end
 
       // First block of a span missing at the sweep. At +4.58 the span of
-      // track 52 covers window offsets 0 to 6, and the fill of offset 0 is
+      // track 52 covers window offsets 1 to 7, and the fill of offset 1 is
       // held back past the next sweep. The track must be muted in that frame.
+      // Since the last core reset only channel 3 has windows.
       u_fabric.latency_low = 12;
       u_fabric.latency_high = 60;
-      wait_cued('1, 60000);
+      wait_cued(64'hFFFF_0000_0000_0000, 60000);
       begin
         logic [31:0] index;
         index = 32'h0002_4680 + 32'd8;
@@ -1357,8 +1392,10 @@
       wr(16'h0034, 32'h1, SLVERR);
       wr(16'h2000, 32'h1, SLVERR);
       wr(16'h0002, 32'h1, SLVERR);
-      rd_expect(track_reg(5, RAMP) + 16'h2, 32'h0, '1, SLVERR);
-      wr(track_reg(5, TARGET) + 16'h1, 32'h1, SLVERR);
+      rd(track_reg(5, RAMP), value);
+      rd_expect(track_reg(5, RAMP) + 16'h2, value);
+      wr(track_reg(5, TARGET) + 16'h1, 32'h0);
+      u_score.stage_target(5, 0, cycle);
       rd_expect(ID, ID_VALUE);
 
       // A write and a read presented together: the write goes first
@@ -1630,8 +1667,11 @@
         fork
           begin
             u_axi.read(track_reg(9, TARGET), 0, value, resp, lost);
-            if (!lost && resp == OKAY && value[20:0] != written[20:0] && value[20:0] != 0)
-              fail($sformatf("offset %0d: read over the core reset gave %h", offset, value));
+            if (!lost && resp == OKAY && value[20:0] != written[20:0])
+              fail($sformatf("offset %0d: read over the core reset gave OKAY and %h, expected %h",
+                             offset, value, written));
+            else if (!lost && resp == SLVERR && value != 0)
+              fail($sformatf("offset %0d: read over the core reset gave SLVERR and %h", offset, value));
           end
           begin
             cycles(offset);
@@ -1814,12 +1854,16 @@
       if (status[1:0] !== 2'b00) fail($sformatf("BIST ran with test_mode = 0: %b", status[1:0]));
       wait_frames(2);
 
-      // Stop everything, then run BIST in mbist mode
+      // Stop everything, then run BIST in mbist mode. The fabric takes no
+      // request until the core reset that ends it: every clock gate is on in
+      // test mode, so the fetch registers of one track are copied to all,
+      // and a track without a window asks for blocks of another.
       for (int t = 0; t < 64; t++) ratios[t] = 0;
       play(64'hF0F0, ratios, 0);
       wait_frames(2);
       strobe_run = 0;
       cycles(2400);
+      u_fabric.outstanding_limit = 0;
       test_mode = 1;
       scan_en = 0;
       bist_start();
@@ -1865,6 +1909,7 @@
       test_mode = 0;
       cycles(10);
       pulse_core_reset(200);
+      u_fabric.outstanding_limit = 64;
       next_strobe = cycle + 1200;
       last_strobe = cycle;
       strobe_run = 1;
@@ -1900,6 +1945,562 @@
     endtask
 
     // ----------------------------------------------------------------
+    // Run: registers
+    // ----------------------------------------------------------------
+
+    // Address bits [1:0] select nothing: both reads must give the same answer
+    static task automatic alias_read(input logic [15:0] addr, input logic [31:0] mask = '1);
+      logic [15:0] aligned_addr;
+      logic [31:0] aligned, value;
+      logic [1:0]  resp;
+      bit          lost;
+      aligned_addr = {addr[15:2], 2'b00};
+      rd(aligned_addr, aligned);
+      u_axi.read(addr, 0, value, resp, lost);
+      if (lost || resp !== OKAY)
+        fail($sformatf("read %h: response %0d, the aligned address %h answers OKAY", addr, resp,
+                       aligned_addr));
+      else if ((value & mask) !== (aligned & mask))
+        fail($sformatf("read %h = %h, the aligned address %h reads %h", addr, value, aligned_addr,
+                       aligned));
+    endtask
+
+    static task automatic alias_write(input logic [15:0] addr, input logic [31:0] data,
+                                      output bit taken, output logic [63:0] issue);
+      logic [1:0] resp;
+      bit         lost;
+      u_axi.write(addr, data, 4'hF, 0, resp, lost, issue);
+      taken = !lost && resp === OKAY;
+      if (!taken)
+        fail($sformatf("write %h = %h: response %0d, expected OKAY as at %h", addr, data, resp,
+                       {addr[15:2], 2'b00}));
+    endtask
+
+    static task automatic test_registers();
+      logic [63:0] word, issue, strobe_seen;
+      bit          taken;
+      start_up();
+      // No kernel is loaded, so the frame readout judges neither outputs nor lane times
+      readout_lenient = 1;
+      wait_frames(1);
+
+      // Local registers
+      rd_expect(ID + 16'h3, ID_VALUE);
+      rd_expect(STATUS + 16'h1, 32'h0, 32'hF);
+      alias_read(REVISION + 16'h2);
+      wr(REVISION + 16'h1, 32'h0, SLVERR);
+      wr(IRQ_ENABLE + 16'h2, 32'h9);
+      rd_expect(IRQ_ENABLE, 32'h9, 32'hF);
+      rd_expect(IRQ_ENABLE + 16'h3, 32'h9, 32'hF);
+      wr(IRQ_ENABLE + 16'h1, 32'h0);
+      rd_expect(IRQ_ENABLE, 32'h0, 32'hF);
+      wr(IRQ_STATUS + 16'h3, 32'hF);
+      rd_expect(IRQ_STATUS + 16'h2, 32'h0, 32'h2);
+      wr(16'h0035, 32'h1, SLVERR);
+      rd_expect(16'h0037, 32'h0, '1, SLVERR);
+      rd_expect(16'h0083, 32'h0, '1, SLVERR);
+      rd_expect(16'h1802, 32'h0, '1, SLVERR);
+
+      // Kernel segments
+      word = alternate_segment(201);
+      wr(KSEG_ADDR + 16'h3, 32'd201);
+      rd_expect(KSEG_ADDR, 32'd201, 32'hFF);
+      wr(KSEG_LO + 16'h1, word[31:0]);
+      wr(KSEG_HI + 16'h2, word[63:32]);
+      rd_expect(KSEG_LO + 16'h2, word[31:0]);
+      rd_expect(KSEG_HI + 16'h1, word[63:32]);
+      alias_write(KSEG_WRITE + 16'h1, 32'h1, taken, issue);
+      if (taken) u_score.load_segment(201, word);
+      check_segment(201);
+      word = alternate_segment(202);
+      wr(KSEG_ADDR, 32'd202);
+      wr(KSEG_LO, word[31:0]);
+      wr(KSEG_HI, word[63:32]);
+      alias_write(KSEG_WRITE + 16'h3, 32'h1, taken, issue);
+      if (taken) u_score.load_segment(202, word);
+      wr(KSEG_ADDR, 32'd201);
+      alias_write(KSEG_READ + 16'h2, 32'h1, taken, issue);
+      rd_expect(KSEG_RDLO + 16'h3, u_score.kernel[201][31:0]);
+      rd_expect(KSEG_RDHI + 16'h1, u_score.kernel[201][63:32]);
+      wr(KSEG_ADDR, 32'd202);
+      alias_write(KSEG_READ + 16'h1, 32'h1, taken, issue);
+      rd_expect(KSEG_RDLO + 16'h2, u_score.kernel[202][31:0]);
+      rd_expect(KSEG_RDHI + 16'h3, u_score.kernel[202][63:32]);
+      rd_expect(KSEG_WRITE + 16'h2, 32'h0, '1, SLVERR);
+      wr(KSEG_RDLO + 16'h1, 32'h0, SLVERR);
+
+      // Core status registers, all within one frame
+      wait_window(8, 1500);
+      strobe_seen = last_strobe;
+      rd_expect(FRAME_COUNT + 16'h1, 32'(u_score.frames_since_reset));
+      rd_expect(FRAME_COUNT + 16'h3, 32'(u_score.frames_since_reset));
+      alias_read(COMMIT + 16'h1);
+      alias_read(MUTED_LO + 16'h2);
+      alias_read(MUTED_HI + 16'h3);
+      alias_read(CUED_LO + 16'h1);
+      alias_read(CUED_HI + 16'h2);
+      alias_read(MEM_ENABLES + 16'h3);
+      alias_read(MEM_HOST_ENABLES + 16'h1);
+      alias_read(MUTED_FRAMES + 16'h2);
+      alias_read(LANE_CYCLES + 16'h1);
+      alias_read(LANE_CYCLES + 16'h1E);
+      if (last_strobe != strobe_seen) fail("testbench timing: status reads crossed a strobe");
+      wr(MUTED_FRAMES + 16'h1, 32'h0, SLVERR);
+
+      // Staged fields of track 3
+      alias_write(track_reg(3, TARGET) + 16'h2, 32'h0001_2345, taken, issue);
+      if (taken) u_score.stage_target(3, 32'h0001_2345, issue);
+      rd_expect(track_reg(3, TARGET), 32'h0001_2345, 32'h001F_FFFF);
+      rd_expect(track_reg(3, TARGET) + 16'h1, 32'h0001_2345, 32'h001F_FFFF);
+      wr(track_reg(3, TARGET) + 16'h3, 32'h0008_0001, SLVERR);
+      rd_expect(track_reg(3, TARGET) + 16'h3, 32'h0001_2345, 32'h001F_FFFF);
+      alias_write(track_reg(3, RAMP) + 16'h1, 32'h0000_BEEF, taken, issue);
+      if (taken) u_score.stage_ramp(3, 32'h0000_BEEF, issue);
+      rd_expect(track_reg(3, RAMP) + 16'h2, 32'h0000_BEEF, 32'hFFFF);
+      alias_write(track_reg(3, POS_FRAC) + 16'h3, 32'h0000_4321, taken, issue);
+      if (taken) u_score.stage_fraction(3, 16'h4321, issue);
+      staged_fraction[3] = 16'h4321;
+      u_score.locate_issue(3, 32'h0000_0800);
+      alias_write(track_reg(3, POS_INT) + 16'h2, 32'h0000_0800, taken, issue);
+      if (taken) u_score.stage_position(3, 32'h0000_0800, issue);
+      rd_expect(track_reg(3, POS_FRAC) + 16'h1, 32'h0000_4321, 32'hFFFF);
+      rd_expect(track_reg(3, POS_INT) + 16'h3, 32'h0000_0800);
+      rd_expect(track_reg(3, TSTATUS) + 16'h2, 32'h0000_000C, 32'h0000_001C);
+      rd_expect(track_reg(3, RATIO) + 16'h1, 32'h0);
+      rd_expect(track_reg(3, CUR_FRAC) + 16'h3, 32'h0);
+      rd_expect(track_reg(3, CUR_INT) + 16'h2, 32'h0);
+      wr(track_reg(3, RATIO) + 16'h1, 32'h1, SLVERR);
+      wr(track_reg(3, TSTATUS) + 16'h3, 32'h1, SLVERR);
+
+      // Commit through an unaligned address, then the state it applied
+      wait_window(8, 600);
+      alias_write(COMMIT + 16'h3, 32'h1, taken, issue);
+      if (taken) u_score.commit(4'h1, issue);
+      rd_expect(COMMIT + 16'h1, 32'h1, 32'hF);
+      rd_expect(STATUS + 16'h3, 32'h8, 32'h8);
+      wait_applied();
+      rd_expect(COMMIT + 16'h2, 32'h0, 32'hF);
+      check_track(3);
+      wait_window(8, 800);
+      strobe_seen = last_strobe;
+      alias_read(track_reg(3, RATIO) + 16'h3);
+      alias_read(track_reg(3, CUR_FRAC) + 16'h1);
+      alias_read(track_reg(3, CUR_INT) + 16'h2);
+      alias_read(track_reg(3, TSTATUS) + 16'h3);
+      if (last_strobe != strobe_seen) fail("testbench timing: track reads crossed a strobe");
+      wait_frames(1);
+      check_track(3);
+    endtask
+
+    // ----------------------------------------------------------------
+    // Run: lane_cycles
+    // ----------------------------------------------------------------
+
+    static task automatic wait_frame_start();
+      logic [63:0] seen;
+      seen = last_strobe;
+      while (last_strobe == seen) @(posedge clk);
+    endtask
+
+    // The core takes the value about ten cycles after the read is issued
+    static task automatic read_lane_cycles(input int lane, input int at, input int expected,
+                                           input string when);
+      localparam int LEAD = 10;
+      logic [31:0] value;
+      while (frame_cycle() < at - LEAD) @(posedge clk);
+      rd(LANE_CYCLES + 16'(4 * lane), value);
+      if (value !== 32'(expected))
+        fail($sformatf("LANE_CYCLES[%0d] = %0d at frame cycle %0d %s, expected %0d", lane, value,
+                       at, when, expected));
+      lane_reads++;
+    endtask
+
+    static task automatic test_lane_cycles();
+      localparam int FULL = 8 * 192;
+      localparam int STOP = 8 * 48;
+      int          read_cycles [8];
+      longint      ratios [64];
+      logic [31:0] value;
+      read_cycles = '{40, 100, 400, 800, 1200, 1500, 1600, 2000};
+      start_up();
+      locate_all('1);
+      load_kernel(0);
+      wait_cued('1, 60000);
+      for (int k = 0; k < 8; k++) rd_expect(LANE_CYCLES + 16'(4 * k), 32'h0);
+
+      // Every track at +4.0, 192 taps each
+      for (int t = 0; t < 64; t++) ratios[t] = 262144;
+      play('1, ratios, 0);
+      wait_applied();
+      wait_frames(2);
+
+      // Reads at fixed frame cycles, each lane at each cycle once. The frame
+      // readout is off so that the reads are not delayed behind it.
+      frame_readout_on = 0;
+      for (int f = 0; f < 8; f++) begin
+        wait_frame_start();
+        foreach (read_cycles[i])
+          read_lane_cycles((f + i) % 8, read_cycles[i], FULL, "at full load");
+      end
+
+      // The stopping frame runs 48 taps a track and shows the full-load count
+      // throughout. The frames after it run no taps and keep its count.
+      for (int t = 0; t < 64; t++) ratios[t] = 0;
+      play('1, ratios, 0);
+      wait_frame_start();
+      for (int k = 0; k < 8; k++)
+        read_lane_cycles(k, k < 4 ? 40 + 60 * k : 1400 + 60 * k, FULL, "in the stopping frame");
+      for (int f = 1; f <= 2; f++) begin
+        wait_frame_start();
+        for (int k = 0; k < 8; k++)
+          read_lane_cycles(k, 40 + 220 * k, STOP, $sformatf("%0d frames after the stopping frame", f));
+      end
+      frame_readout_on = 1;
+      $display("lane cycles: %0d reads at set frame cycles", lane_reads);
+
+      // Core reset clears the counts
+      wait_window(8, 600);
+      pulse_core_reset(200);
+      wait_core_ready();
+      for (int k = 0; k < 8; k++) begin
+        rd(LANE_CYCLES + 16'(4 * k), value);
+        if (value !== 32'h0) fail($sformatf("LANE_CYCLES[%0d] = %0d after a core reset", k, value));
+      end
+    endtask
+
+    // ----------------------------------------------------------------
+    // Run: kernel_frame
+    // ----------------------------------------------------------------
+
+    // Result of one track in the next output slot
+    static task automatic slot_output(input int track, output longint value);
+      do @(posedge clk); while (!(out_valid === 1'b1 && int'(out_beat) == track / 8));
+      value = longint'($signed(out_data[24 * (track % 8) +: 24]));
+    endtask
+
+    // Segment of the tap nearest the read point for r' = 0 (48 taps)
+    static function automatic int centre_segment(input logic [47:0] position);
+      longint dx, k, x;
+      dx = (longint'(1) <<< 24) / 48;
+      k = (longint'(23) <<< 16) + longint'(position[15:0]);
+      x = (longint'(1) <<< 23) - ((k * dx) >>> 16) + (position[15] ? 24 : 23) * dx;
+      return int'(x >>> 16);
+    endfunction
+
+    static task automatic test_kernel_frame();
+      localparam int TRACK = 55;
+      localparam int LEAD  = 4;
+      int          handshakes [13];
+      logic [47:0] position;
+      logic [63:0] old_word, new_word;
+      longint      expected, with_new, got;
+      int          seg, refused;
+      logic [1:0]  resp;
+      bit          lost;
+      handshakes = '{8, 100, 117, 121, 125, 127, 129, 131, 133, 137, 145, 1000, 1600};
+      refused = 0;
+      start_up();
+      locate(TRACK, start_position(TRACK));
+      load_kernel(0);
+      wait_cued(64'h1 << TRACK, 30000);
+
+      foreach (handshakes[i]) begin
+        // +2.0 at once, then down with the steepest ramp: 1.0000153 and
+        // 0.0000305, then a last computed frame with r' = 0
+        set_target(TRACK, 131072);
+        set_ramp(TRACK, 0);
+        commit(4'h8);
+        wait_applied();
+        wait_after_strobe(200);
+        set_target(TRACK, 0);
+        set_ramp(TRACK, 65535);
+        commit(4'h8);
+        for (int f = 0; f < 6 && u_score.ratio[TRACK] != 2; f++) begin
+          wait_frame_start();
+          cycles(4);
+        end
+        if (u_score.ratio[TRACK] != 2) begin
+          fail("testbench timing: track 55 did not ramp down as planned");
+          break;
+        end
+
+        // The last frame keeps p' and reads this segment with the largest weight
+        position = u_score.position[TRACK];
+        seg = centre_segment(position);
+        old_word = u_score.kernel[seg];
+        new_word = ~old_word;
+        expected = u_score.track_value(TRACK, position, 0, 1'b0);
+        u_score.kernel[seg] = new_word;
+        with_new = u_score.track_value(TRACK, position, 0, 1'b0);
+        u_score.kernel[seg] = old_word;
+        if (with_new == expected)
+          fail($sformatf("testbench: segment %0d does not change track %0d", seg, TRACK));
+        wr(KSEG_ADDR, 32'(seg));
+        wr(KSEG_LO, new_word[31:0]);
+        wr(KSEG_HI, new_word[63:32]);
+
+        // KSEG_WRITE in the last computed frame
+        wait_frame_start();
+        cycles(4);
+        if (u_score.ratio[TRACK] != 0)
+          fail($sformatf("testbench timing: track %0d runs at %0d in its last frame", TRACK,
+                         u_score.ratio[TRACK]));
+        while (frame_cycle() < handshakes[i] - LEAD) @(posedge clk);
+        u_axi.write(KSEG_WRITE, 32'h1, 4'hF, 0, resp, lost, issue_unused);
+        $display("kernel frame: KSEG_WRITE at frame cycle %0d, response %0d", aw_frame_cycle, resp);
+        if (!lost && resp === SLVERR) begin
+          refused++;
+        end else begin
+          fail($sformatf("KSEG_WRITE at cycle %0d of track %0d's last frame: response %0d, expected SLVERR",
+                         aw_frame_cycle, TRACK, resp));
+          if (!lost && resp === OKAY) u_score.load_segment(seg, new_word);
+        end
+        slot_output(TRACK, got);
+        if (got != expected)
+          fail($sformatf("track %0d's last output %0d, expected %0d (%0d with the word written)",
+                         TRACK, got, expected, with_new));
+
+        // After the FRAME event the same write is taken
+        while (frame_cycle() < 1760 - LEAD) @(posedge clk);
+        u_axi.write(KSEG_WRITE, 32'h1, 4'hF, 0, resp, lost, issue_unused);
+        if (lost || resp !== OKAY)
+          fail($sformatf("KSEG_WRITE at frame cycle %0d, after the FRAME event: response %0d",
+                         aw_frame_cycle, resp));
+        else
+          u_score.load_segment(seg, new_word);
+        check_segment(seg);
+        load_segment(seg, old_word);
+        check_segment(seg);
+      end
+      $display("kernel frame: %0d of %0d writes in the last computed frame refused", refused,
+               $size(handshakes));
+    endtask
+
+    // ----------------------------------------------------------------
+    // Run: crossings
+    // ----------------------------------------------------------------
+
+    // Core reset while the acknowledge of a read crosses to the control clock
+    static task automatic core_cut_part();
+      localparam int SEGMENT = 170;
+      localparam int OTHER   = 85;
+      logic [63:0] word, other, got;
+      logic [31:0] value, prior;
+      logic [1:0]  resp;
+      bit          lost;
+      int          refused, served;
+      word = alternate_segment(SEGMENT);
+      other = alternate_segment(OTHER);
+      load_segment(SEGMENT, word);
+      load_segment(OTHER, other);
+      refused = 0;
+      served = 0;
+
+      for (int half = 28; half <= 35; half++) begin
+        // KSEG_RDLO and KSEG_RDHI show the other word before each try
+        wr(KSEG_ADDR, OTHER);
+        wr(KSEG_READ, 32'h1);
+        wr(KSEG_ADDR, SEGMENT);
+        fork
+          u_axi.write(KSEG_READ, 32'h1, 4'hF, 0, resp, lost, issue_unused);
+          begin
+            @(aw_handshake);
+            #(period_ns * half / 2.0);
+            pulse_core_reset(200);
+          end
+        join
+        wait_core_ready();
+        rd(KSEG_RDLO, got[31:0]);
+        rd(KSEG_RDHI, got[63:32]);
+        if (lost) begin
+          fail($sformatf("KSEG_READ lost over a core reset at %0d half periods", half));
+        end else if (resp === OKAY) begin
+          served++;
+          if (got !== word)
+            fail($sformatf("KSEG_READ, core reset at %0d half periods: OKAY, RDHI:RDLO %h, expected %h",
+                           half, got, word));
+        end else if (resp === SLVERR) begin
+          refused++;
+          if (got !== other)
+            fail($sformatf("KSEG_READ, core reset at %0d half periods: SLVERR, RDHI:RDLO %h, was %h",
+                           half, got, other));
+        end else begin
+          fail($sformatf("KSEG_READ over a core reset: response %0d", resp));
+        end
+        // The kernel copy keeps its word over the core reset
+        check_segment(SEGMENT);
+      end
+      $display("core cut: KSEG_READ %0d refused, %0d served", refused, served);
+
+      refused = 0;
+      served = 0;
+      for (int half = 16; half <= 23; half++) begin
+        while (u_score.in_reset || u_score.frames_since_reset < 1) @(posedge clk);
+        wait_window(8, 600);
+        prior = 32'(u_score.frames_since_reset);
+        fork
+          u_axi.read(FRAME_COUNT, 0, value, resp, lost);
+          begin
+            @(ar_handshake);
+            #(period_ns * half / 2.0);
+            pulse_core_reset(200);
+          end
+        join
+        if (lost) begin
+          fail($sformatf("FRAME_COUNT read lost over a core reset at %0d half periods", half));
+        end else if (resp === OKAY) begin
+          served++;
+          if (value !== prior)
+            fail($sformatf("FRAME_COUNT, core reset at %0d half periods: OKAY with %0d, expected %0d",
+                           half, value, prior));
+        end else if (resp === SLVERR) begin
+          refused++;
+          if (value !== 32'h0)
+            fail($sformatf("FRAME_COUNT, core reset at %0d half periods: SLVERR with %h", half, value));
+        end else begin
+          fail($sformatf("FRAME_COUNT read over a core reset: response %0d", resp));
+        end
+        wait_core_ready();
+      end
+      $display("core cut: FRAME_COUNT %0d refused, %0d served", refused, served);
+    endtask
+
+    // Control reset at each control half cycle of a core write's flight. The
+    // core must do the write as it was issued or not at all.
+    static task automatic control_cut_part();
+      localparam int SEGMENT = 77;
+      localparam int TRACK   = 60;
+      logic [63:0] word, held, got, guard_word;
+      logic [31:0] value, target, written;
+      logic [1:0]  resp;
+      bit          lost;
+      int          span, done, kept;
+      realtime     start;
+
+      guard_word = alternate_segment(3);
+      held = alternate_segment(SEGMENT);
+      load_segment(0, guard_word);
+      load_segment(SEGMENT, held);
+
+      // Flight of an uncut KSEG_WRITE in control half cycles
+      wr(KSEG_ADDR, SEGMENT);
+      fork
+        u_axi.write(KSEG_WRITE, 32'h1, 4'hF, 0, resp, lost, issue_unused);
+        begin
+          @(aw_handshake);
+          start = $realtime;
+        end
+      join
+      span = int'(($realtime - start) / period_ns) + 2;
+      done = 0;
+      kept = 0;
+      for (int half = 0; half <= span; half++) begin
+        word = {hash32(32'd90, 32'(half)), hash32(32'd91, 32'(half))};
+        wr(KSEG_ADDR, SEGMENT);
+        wr(KSEG_LO, word[31:0]);
+        wr(KSEG_HI, word[63:32]);
+        fork
+          u_axi.write(KSEG_WRITE, 32'h1, 4'hF, 0, resp, lost, issue_unused);
+          begin
+            @(aw_handshake);
+            #(period_ns * (real'(half) + 0.25));
+            ctrl_rst_n = 0;
+            #(200);
+            ctrl_rst_n = 1;
+          end
+        join
+        wr(KSEG_ADDR, SEGMENT);
+        wr(KSEG_READ, 32'h1);
+        rd(KSEG_RDLO, got[31:0]);
+        rd(KSEG_RDHI, got[63:32]);
+        if (got === word) begin
+          done++;
+          held = word;
+          u_score.load_segment(SEGMENT, word);
+        end else if (got === held) begin
+          kept++;
+          if (!lost && resp === OKAY)
+            fail($sformatf("KSEG_WRITE, control reset at %0d half cycles: OKAY but not written", half));
+        end else begin
+          fail($sformatf("KSEG_WRITE, control reset at %0d half cycles: segment reads %h, not %h or %h",
+                         half, got, word, held));
+          held = got;
+        end
+        wr(KSEG_ADDR, 32'd0);
+        wr(KSEG_READ, 32'h1);
+        rd(KSEG_RDLO, got[31:0]);
+        rd(KSEG_RDHI, got[63:32]);
+        if (got !== guard_word) begin
+          fail($sformatf("KSEG_WRITE, control reset at %0d half cycles: segment 0 reads %h", half, got));
+          load_segment(0, guard_word);
+        end
+      end
+      $display("control cut: KSEG_WRITE over %0d half cycles, %0d done, %0d not done", span + 1,
+               done, kept);
+
+      // The same for a staged target write, with a KSEG payload standing by
+      target = 32'd1000;
+      set_target(TRACK, longint'(target));
+      fork
+        u_axi.write(track_reg(TRACK, TARGET), target, 4'hF, 0, resp, lost, issue_unused);
+        begin
+          @(aw_handshake);
+          start = $realtime;
+        end
+      join
+      span = int'(($realtime - start) / period_ns) + 2;
+      done = 0;
+      kept = 0;
+      for (int half = 0; half <= span; half++) begin
+        written = 32'((half % 2 ? -1 : 1) * (20000 + 1000 * half));
+        wr(KSEG_ADDR, 32'h5A);
+        wr(KSEG_LO, 32'hA5A5_0F0F);
+        wr(KSEG_HI, 32'h1234_5678);
+        fork
+          u_axi.write(track_reg(TRACK, TARGET), written, 4'hF, 0, resp, lost, issue_unused);
+          begin
+            @(aw_handshake);
+            #(period_ns * (real'(half) + 0.25));
+            ctrl_rst_n = 0;
+            #(200);
+            ctrl_rst_n = 1;
+          end
+        join
+        rd(track_reg(TRACK, TARGET), value);
+        if (value[20:0] === written[20:0]) begin
+          done++;
+          target = written;
+          u_score.stage_target(TRACK, longint'($signed(written)), cycle);
+        end else if (value[20:0] === target[20:0]) begin
+          kept++;
+          if (!lost && resp === OKAY)
+            fail($sformatf("TARGET write, control reset at %0d half cycles: OKAY but not written", half));
+        end else begin
+          fail($sformatf("TARGET write, control reset at %0d half cycles: reads %h, not %h or %h",
+                         half, value, written, target));
+        end
+      end
+      $display("control cut: TARGET write over %0d half cycles, %0d done, %0d not done", span + 1,
+               done, kept);
+    endtask
+
+    static task automatic test_crossings();
+      start_up();
+      // No kernel is loaded, and the frame readout would share the bus with
+      // the cut transfers
+      readout_lenient = 1;
+      frame_readout_on = 0;
+      wait_frames(1);
+      core_cut_part();
+      control_cut_part();
+      frame_readout_on = 1;
+      commit(4'h8);
+      wait_applied();
+      wait_frames(1);
+      check_track(60);
+    endtask
+
+    // ----------------------------------------------------------------
     // Run: mute
     // ----------------------------------------------------------------
 
@@ -2023,6 +2624,309 @@
       mute_step(64'h10);
     endtask
 
+    // ----------------------------------------------------------------
+    // Runs: windows, reset_ready, reset_enables, jumps
+    // ----------------------------------------------------------------
+
+    static bit         request_watch;
+    static int         watched_requests;
+    static logic [7:0] watched_offsets;
+
+    // Requests while request_watch is set. Only `track` may ask, for the
+    // eight blocks from `low`, each once.
+    static task automatic watch_requests(input int track, input logic [26:0] low);
+      logic [26:0] offset;
+      watched_requests = 0;
+      watched_offsets = '0;
+      while (request_watch) begin
+        @(posedge clk);
+        if (req_valid === 1'b1 && req_ready === 1'b1) begin
+          watched_requests++;
+          offset = req_block - low;
+          if (int'(req_track) != track || offset >= 27'd8)
+            fail($sformatf("track %0d requests block %h, only track %0d's blocks %h to %h are due",
+                           req_track, req_block, track, low, low + 27'd7));
+          else if (watched_offsets[offset[2:0]])
+            fail($sformatf("track %0d requests block %h twice", track, req_block));
+          else
+            watched_offsets[offset[2:0]] = 1;
+        end
+      end
+    endtask
+
+    static task automatic test_windows();
+      localparam logic [63:0] EARLY = 64'h0000_00FF_0000_FF00;
+      logic [63:0] cued, release_cycle;
+      logic [31:0] status, index;
+      logic [26:0] low;
+      int          raised, guard;
+      start_up();
+
+      // Windows for the reset to clear
+      locate_all(EARLY);
+      wait_cued(EARLY, 30000);
+      guard = 0;
+      while ((u_fabric.pending.size() != 0 || u_fabric.sending) && guard < 20000) begin
+        @(posedge clk);
+        guard++;
+      end
+      if (guard >= 20000) fail("testbench timing: fills still in flight before the core reset");
+      wr(IRQ_STATUS, 32'hF);
+
+      // Core reset with every track stopped. Only the frame readout runs
+      // after it, and none of its registers enables a macro.
+      wait_window(400, 200);
+      read_enables = 1;
+      rst_n = 0;
+      #(200);
+      release_core_reset();
+      release_cycle = cycle;
+      enables_log.delete();
+      host_enables_log.delete();
+      raised = 0;
+      while (cycle < release_cycle + 64'(1024 + 5 * FRAME_CYCLES)) begin
+        @(posedge clk);
+        if (req_valid === 1'b1) begin
+          if (raised == 0)
+            fail($sformatf("req_valid high %0d cycles after the core reset, no track located (track %0d block %h)",
+                           cycle - release_cycle, req_track, req_block));
+          raised++;
+        end
+      end
+      read_enables = 0;
+
+      if (raised != 0)
+        fail($sformatf("req_valid high in %0d cycles after the core reset, no track located", raised));
+      read_cued(cued);
+      if (cued != '0) fail($sformatf("CUED %h after the core reset, no track located", cued));
+      rd(IRQ_STATUS, status);
+      if (status[3]) fail("IRQ_STATUS.CUE set after the core reset, no track located");
+      if (enables_log.size() < 4)
+        fail($sformatf("testbench timing: %0d MEM_ENABLES values read after the reset", enables_log.size()));
+      foreach (enables_log[i])
+        if (enables_log[i] != 0 || host_enables_log[i] != 0)
+          fail($sformatf("frame %0d after the core reset: MEM_ENABLES %0d, MEM_HOST_ENABLES %0d, expected 0",
+                         i + 1, enables_log[i], host_enables_log[i]));
+
+      // One located track asks for its own eight blocks and is cued
+      index = 32'h0012_3456;
+      low = u_score.low_for(index, 0);
+      request_watch = 1;
+      fork
+        watch_requests(37, low);
+      join_none
+      locate(37, {index, 16'h0});
+      wait_cued(64'h1 << 37, 20000);
+      cycles(2000);
+      request_watch = 0;
+      cycles(2);
+      if (watched_offsets != 8'hFF || watched_requests != 8)
+        fail($sformatf("track 37 located alone: %0d requests, blocks %b of its window", watched_requests,
+                       watched_offsets));
+      read_cued(cued);
+      if (cued != (64'h1 << 37)) fail($sformatf("CUED %h after locating track 37 alone", cued));
+      rd(IRQ_STATUS, status);
+      if (!status[3]) fail("IRQ_STATUS.CUE not set when track 37 was cued");
+    endtask
+
+    static task automatic test_reset_ready();
+      int  offered, taken, high_edges, first_high, edges;
+      bit  released, late_high;
+      real length;
+      start_up();
+      u_fabric.gap_percent = 0;
+      u_fabric.latency_low = 200;
+      u_fabric.latency_high = 900;
+
+      // Core resets of 200 to 400 ns with fill beats on offer
+      for (int pass = 0; pass < 9; pass++) begin
+        length = 200.0 + 25.0 * real'(pass);
+        locate_all(64'hFF << (8 * (pass % 8)));
+        wait_window(8, 150);
+        u_fabric.unsolicited = 12;
+        cycles(3);
+        @(negedge clk);
+        #(period_ns * 0.1 * real'(pass));
+        offered = 0;
+        taken = 0;
+        high_edges = 0;
+        first_high = -1;
+        late_high = 0;
+        edges = 0;
+        rst_n = 0;
+        fork
+          begin
+            #(length);
+            rst_n = 1;
+          end
+          do begin
+            @(posedge clk);
+            released = rst_n === 1'b1;
+            if (fill_tvalid === 1'b1) offered++;
+            if (fill_tvalid === 1'b1 && fill_tready === 1'b1) taken++;
+            if (fill_tready !== 1'b0) begin
+              if (released) late_high = 1;
+              else begin
+                high_edges++;
+                if (first_high < 0) first_high = edges;
+              end
+            end
+            if (edges > 0 && req_valid !== 1'b0)
+              fail($sformatf("req_valid %b at clock edge %0d of a core reset", req_valid, edges));
+            edges++;
+          end while (!released);
+        join
+
+        if (high_edges != 0)
+          fail($sformatf("fill_tready 1 at %0d of %0d clock edges of a %0.0f ns core reset, first at edge %0d",
+                         high_edges, edges - 1, length, first_high));
+        if (late_high)
+          fail($sformatf("fill_tready 1 at the first clock edge after a %0.0f ns core reset", length));
+        if (taken != 0)
+          fail($sformatf("%0d fill beats taken in a %0.0f ns core reset", taken, length));
+        if (offered == 0)
+          fail($sformatf("testbench timing: no fill beat offered in the %0.0f ns core reset", length));
+        wait_core_ready();
+      end
+
+      // Fills again after the drop window
+      u_fabric.gap_percent = 4;
+      u_fabric.latency_low = 12;
+      u_fabric.latency_high = 1000;
+      locate_all(64'hF0F0);
+      wait_cued(64'hF0F0, 30000);
+    endtask
+
+    static task automatic test_reset_enables();
+      logic [31:0] value, host;
+      start_up();
+      wait_frames(1);
+
+      // Kernel accesses between the release and the first strobe
+      strobe_run = 0;
+      cycles(FRAME_CYCLES);
+      rst_n = 0;
+      #(200);
+      release_core_reset();
+      wait_core_ready();
+      load_segment(17, real_kernel[17]);
+      load_segment(18, real_kernel[18]);
+      check_segment(17);
+      check_segment(18);
+      next_strobe = cycle + 300;
+      last_strobe = cycle;
+      strobe_run = 1;
+      wait_after_strobe(300);
+      rd(MEM_ENABLES, value);
+      rd(MEM_HOST_ENABLES, host);
+      if (value != 0)
+        fail($sformatf("MEM_ENABLES %0d in the first frame after the core reset, expected 0", value));
+      if (host != 0)
+        fail($sformatf("MEM_HOST_ENABLES %0d in the first frame after the core reset, expected 0", host));
+
+      // One KSEG_WRITE in the first frame, eight kernel copies enabled
+      load_segment(19, real_kernel[19]);
+      wait_after_strobe(300);
+      rd(MEM_ENABLES, value);
+      rd(MEM_HOST_ENABLES, host);
+      if (value != 8 || host != 8)
+        fail($sformatf("MEM_ENABLES %0d, MEM_HOST_ENABLES %0d in the second frame after the core reset, expected 8",
+                       value, host));
+
+      // Core reset in a frame that has counted enables, strobes running
+      wait_after_strobe(100);
+      load_segment(20, real_kernel[20]);
+      pulse_core_reset(200);
+      wait_core_ready();
+      wait_after_strobe(300);
+      rd(MEM_ENABLES, value);
+      rd(MEM_HOST_ENABLES, host);
+      if (value != 0 || host != 0)
+        fail($sformatf("MEM_ENABLES %0d, MEM_HOST_ENABLES %0d in the first frame after a core reset mid-frame",
+                       value, host));
+    endtask
+
+    // Jumps with RAMP 0 into the other direction, from rest on channels 0
+    // and 3, from +1.0 on channel 1 and from -1.0 on channel 2. Every track
+    // sits where the jump needs the far end of its window: samples 0 to 6
+    // of its block before a jump down, 24 to 31 before a jump up.
+    static task automatic test_jumps();
+      localparam logic [63:0] FORWARD  = 64'h0000_0000_FFFF_0000;
+      localparam logic [63:0] BACKWARD = 64'h0000_FFFF_0000_0000;
+      longint      from_ratio [64];
+      longint      to_ratio [64];
+      int          offset [64];
+      logic [31:0] block, index;
+      logic [15:0] fraction;
+      logic [63:0] cued;
+      bit          aligned;
+      start_up();
+      load_kernel(0);
+
+      for (int t = 0; t < 64; t++) begin
+        block = 32'h0000_4000 + 32'(97 * t);
+        fraction = (t % 2 == 1 && !FORWARD[t] && !BACKWARD[t]) ? hash32(32'd300, 32'(t))[15:0] : 16'h0;
+        if (FORWARD[t]) begin
+          index = (block << 5) + 32'(20 + (t - 16) % 7);
+          from_ratio[t] = 65536;
+          to_ratio[t] = -524288 + 16384 * longint'((5 * t) % 17);
+        end else if (BACKWARD[t]) begin
+          index = ((block + 32'd1) << 5) + 32'(4 + (t - 32) % 8);
+          from_ratio[t] = -65536;
+          to_ratio[t] = 524288 - 16384 * longint'((5 * t) % 17);
+        end else if (t < 56) begin
+          index = (block << 5) + 32'(t % 7);
+          from_ratio[t] = 0;
+          to_ratio[t] = -524288 + 16384 * longint'((5 * t) % 17);
+        end else begin
+          index = (block << 5) + 32'(24 + t % 8);
+          from_ratio[t] = 0;
+          to_ratio[t] = 524288 - 16384 * longint'((5 * t) % 17);
+        end
+        locate(t, {index, fraction});
+      end
+      wait_cued('1, 60000);
+
+      // Locates applied, channels 1 and 2 travel at unity
+      for (int t = 0; t < 64; t++) begin
+        if (from_ratio[t] == 0) continue;
+        set_target(t, from_ratio[t]);
+        set_ramp(t, 0);
+      end
+      commit(4'hF);
+      wait_applied();
+      for (int t = 0; t < 64; t++) begin
+        set_target(t, to_ratio[t]);
+        set_ramp(t, 0);
+      end
+
+      // Commit in the frame whose sweep left track 16 at sample 0 of a block
+      aligned = 0;
+      for (int f = 0; f < 40 && !aligned; f++) begin
+        wait_after_strobe(8);
+        aligned = u_score.position[16][20:16] == 5'd0;
+      end
+      for (int t = 0; t < 64; t++) offset[t] = int'(u_score.position[t][20:16]);
+      if (!aligned) fail("testbench timing: track 16 never reached sample 0 of a block");
+      for (int t = 0; t < 64; t++)
+        if ((to_ratio[t] < 0) ? offset[t] > 6 : offset[t] < 24)
+          fail($sformatf("testbench timing: track %0d at sample %0d of its block before a jump to %0d",
+                         t, offset[t], to_ratio[t]));
+      commit_now(4'hF);
+      read_cued(cued);
+      if (cued != '1) fail($sformatf("CUED %h before the jumps, expected every track", cued));
+
+      // No frame muted. Frame 0 is the one in which COMMIT was written.
+      for (int f = 0; f < 7; f++) begin
+        wait_frames(1);
+        for (int t = 0; t < 64; t++)
+          if (last_muted[t])
+            fail($sformatf("track %0d muted in frame %0d of its jump from %0d to %0d at sample %0d of its block",
+                           t, f, from_ratio[t], to_ratio[t], offset[t]));
+      end
+      for (int t = 0; t < 64; t += 9) check_track(t);
+    endtask
+
   endclass
 
   // Watchdog
@@ -2074,7 +2978,15 @@
       "kernel":    Bench::test_kernel();
       "fills":     Bench::test_fills();
       "resets":    Bench::test_resets();
+      "registers":    Bench::test_registers();
+      "lane_cycles":  Bench::test_lane_cycles();
+      "kernel_frame": Bench::test_kernel_frame();
+      "crossings":    Bench::test_crossings();
       "mute":      Bench::test_mute();
+      "windows":       Bench::test_windows();
+      "reset_ready":   Bench::test_reset_ready();
+      "reset_enables": Bench::test_reset_enables();
+      "jumps":         Bench::test_jumps();
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
     Bench::wait_frames(1);
