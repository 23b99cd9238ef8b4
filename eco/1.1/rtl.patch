--- a/rtl/rauma_core_port.sv
+++ b/rtl/rauma_core_port.sv
@@ -41,6 +41,7 @@
   input  logic [3:0]   commit_pending,
   input  logic [7:0]   lane_busy,
   input  logic [63:0]  muted,
+  input  logic [31:0]  muted_frames,
   input  logic [63:0]  cued,
   input  logic [31:0]  frame_count,
   input  logic [31:0]  mem_enables,
@@ -70,6 +71,7 @@
   localparam logic [15:0] ADDR_FRAME_COUNT = 16'h0050;
   localparam logic [15:0] ADDR_MEM_ENABLES = 16'h0054;
   localparam logic [15:0] ADDR_MEM_HOST    = 16'h0058;
+  localparam logic [15:0] ADDR_MUTED_FRAMES = 16'h005C;
 
   typedef enum logic [2:0] {
     PORT_IDLE,
@@ -167,6 +169,7 @@
         ADDR_FRAME_COUNT: local_rdata = frame_count;
         ADDR_MEM_ENABLES: local_rdata = mem_enables;
         ADDR_MEM_HOST:    local_rdata = mem_host_enables;
+        ADDR_MUTED_FRAMES: local_rdata = muted_frames;
         default:          local_read  = 1'b0;
       endcase
     end
--- a/rtl/rauma_regfile.sv
+++ b/rtl/rauma_regfile.sv
@@ -48,6 +48,7 @@
 );
 
     localparam logic [31:0] ID_VALUE = 32'h5253_4331;
+    localparam logic [31:0] REVISION = 32'h0000_0101;
     localparam logic [1:0]  OKAY     = 2'b00;
     localparam logic [1:0]  SLVERR   = 2'b10;
 
@@ -63,6 +64,7 @@
     localparam logic [15:0] ADDR_KSEG_READ  = 16'h0024;
     localparam logic [15:0] ADDR_KSEG_RDLO  = 16'h0028;
     localparam logic [15:0] ADDR_KSEG_RDHI  = 16'h002C;
+    localparam logic [15:0] ADDR_REVISION   = 16'h0030;
 
     // Cycles after a control reset before the first core request. An access
     // that the core had started before the reset finishes and drops its
@@ -184,7 +186,8 @@
                 ADDR_ID[7:0],
                 ADDR_STATUS[7:0],
                 ADDR_KSEG_RDLO[7:0],
-                ADDR_KSEG_RDHI[7:0]: begin
+                ADDR_KSEG_RDHI[7:0],
+                ADDR_REVISION[7:0]: begin
                     local_read = 1'b1;
                 end
                 ADDR_IRQ_STATUS[7:0],
@@ -203,7 +206,7 @@
                 ADDR_KSEG_READ[7:0]: begin
                     core_write = 1'b1;
                 end
-                8'h40, 8'h44, 8'h48, 8'h4C, 8'h50, 8'h54, 8'h58,
+                8'h40, 8'h44, 8'h48, 8'h4C, 8'h50, 8'h54, 8'h58, 8'h5C,
                 8'h60, 8'h64, 8'h68, 8'h6C, 8'h70, 8'h74, 8'h78, 8'h7C: begin
                     core_read = 1'b1;
                 end
@@ -226,6 +229,7 @@
             ADDR_KSEG_HI[7:0]:    local_rdata = kseg_hi_q;
             ADDR_KSEG_RDLO[7:0]:  local_rdata = kseg_rdlo_q;
             ADDR_KSEG_RDHI[7:0]:  local_rdata = kseg_rdhi_q;
+            ADDR_REVISION[7:0]:   local_rdata = REVISION;
             default:              local_rdata = 32'd0;
         endcase
     end
--- a/rtl/rauma_sequencer.sv
+++ b/rtl/rauma_sequencer.sv
@@ -47,6 +47,7 @@
   output logic [63:0]  muted,
   output logic         strobe_err,
   output logic         mute_event,
+  output logic [31:0]  muted_frames,
 
   input  logic         bist_en,
   input  logic [1:0]   bist_sel,
@@ -947,16 +948,27 @@
     .gclk        (muted_clk)
   );
 
+  // The event marks tracks that were not muted in the frame before, so a
+  // track that stays muted raises it once. muted is 0 after a core reset,
+  // so the first frame counts every muted track as a rise.
   always_ff @(posedge muted_clk or negedge rst_n) begin
     if (!rst_n) begin
       muted      <= '0;
       mute_event <= 1'b0;
     end else if (frame_end) begin
       muted      <= muted_frame;
-      mute_event <= |muted_frame;
+      mute_event <= |(muted_frame & ~muted);
     end else begin
       mute_event <= 1'b0;
     end
+  end
+
+  // Frames that ended with a muted track, saturating
+  always_ff @(posedge muted_clk or negedge rst_n) begin
+    if (!rst_n)
+      muted_frames <= '0;
+    else if (frame_end && (|muted_frame) && (muted_frames != '1))
+      muted_frames <= muted_frames + 32'd1;
   end
 
   rauma_clock_gate u_collect_gate (
--- a/rtl/rauma_src.sv
+++ b/rtl/rauma_src.sv
@@ -162,6 +162,7 @@
     logic [3:0]    commit_pending;
     logic [31:0]   frame_count;
     logic [63:0]   muted;
+    logic [31:0]   muted_frames;
     logic          strobe_err;
     logic          mute_event;
     logic          cue_event;
@@ -239,6 +240,7 @@
         .commit_pending (commit_pending),
         .frame_count    (frame_count),
         .muted          (muted),
+        .muted_frames   (muted_frames),
         .strobe_err     (strobe_err),
         .mute_event     (mute_event),
         .bist_en        (bist_en),
@@ -431,6 +433,7 @@
         .commit_pending   (commit_pending),
         .lane_busy        (lane_busy),
         .muted            (muted),
+        .muted_frames     (muted_frames),
         .cued             (cued),
         .frame_count      (frame_count),
         .mem_enables      (mem_enables),
