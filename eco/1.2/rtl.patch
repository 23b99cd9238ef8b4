--- a/rtl/rauma_core_port.sv
+++ b/rtl/rauma_core_port.sv
@@ -48,6 +48,7 @@
   input  logic [31:0]  mem_host_enables,
   input  logic [127:0] lane_cycles,
 
+  input  logic         frame_start,
   input  logic         frame_done,
   input  logic         strobe_err,
   input  logic         mute_event,
@@ -142,6 +143,7 @@
   // ---------------------------------------------------------------
 
   logic        to_sequencer;
+  logic        frame_computing;
   logic        kernel_write;
   logic        kernel_read;
   logic        kernel_refused;
@@ -152,7 +154,7 @@
   assign to_sequencer   = (op_addr == ADDR_COMMIT) | (op_addr[15:11] == 5'b00010);
   assign kernel_write   = op_write & (op_addr == ADDR_KSEG_WRITE);
   assign kernel_read    = op_write & (op_addr == ADDR_KSEG_READ);
-  assign kernel_refused = core_moving | core_commit_busy | (|lane_busy);
+  assign kernel_refused = core_moving | core_commit_busy | frame_computing | (|lane_busy);
   assign lane_index     = op_addr[4:2];
 
   always_comb begin
@@ -189,14 +191,11 @@
 
   always_ff @(posedge access_clk or negedge rst_n) begin
     if (!rst_n) begin
-      state          <= PORT_IDLE;
-      host_valid     <= 1'b0;
-      kw_valid       <= 1'b0;
-      kr_valid       <= 1'b0;
-      ack            <= 1'b0;
-      ack_rdata      <= '0;
-      ack_err        <= 1'b0;
-      ack_kseg_rdata <= '0;
+      state      <= PORT_IDLE;
+      host_valid <= 1'b0;
+      kw_valid   <= 1'b0;
+      kr_valid   <= 1'b0;
+      ack        <= 1'b0;
     end else begin
       kw_valid <= 1'b0;
       kr_valid <= 1'b0;
@@ -206,44 +205,27 @@
             state <= PORT_DECODE;
         end
         PORT_DECODE: begin
-          ack_rdata <= '0;
-          ack_err   <= 1'b0;
-          state     <= PORT_RESPOND;
-          if (bist_active) begin
-            ack_err <= 1'b1;
-          end else if (to_sequencer) begin
+          state <= PORT_RESPOND;
+          if (!bist_active && to_sequencer) begin
             host_valid <= 1'b1;
             state      <= PORT_HOST;
-          end else if (kernel_write || kernel_read) begin
-            if (kernel_refused) begin
-              ack_err <= 1'b1;
-            end else if (kernel_write) begin
-              kw_valid <= 1'b1;
-              state    <= PORT_KERNEL;
-            end else begin
-              kr_valid <= 1'b1;
-              state    <= PORT_KERNEL;
-            end
-          end else if (local_read) begin
-            ack_rdata <= local_rdata;
-          end else begin
-            ack_err <= 1'b1;
+          end else if (!bist_active && !kernel_refused && kernel_write) begin
+            kw_valid <= 1'b1;
+            state    <= PORT_KERNEL;
+          end else if (!bist_active && !kernel_refused && kernel_read) begin
+            kr_valid <= 1'b1;
+            state    <= PORT_KERNEL;
           end
         end
         PORT_HOST: begin
           if (host_done) begin
             host_valid <= 1'b0;
-            ack_rdata  <= host_rdata;
-            ack_err    <= host_err;
             state      <= PORT_RESPOND;
           end
         end
         PORT_KERNEL: begin
-          if (kr_done) begin
-            if (kernel_read)
-              ack_kseg_rdata <= kr_data;
+          if (kr_done)
             state <= PORT_RESPOND;
-          end
         end
         PORT_RESPOND: begin
           ack   <= 1'b1;
@@ -259,6 +241,38 @@
     end
   end
 
+  // Response registers
+  // They take no core reset: the control side may still take an
+  // acknowledge that crossed before the reset, and must then read the
+  // response that went with it.
+  always_ff @(posedge access_clk) begin
+    case (state)
+      PORT_DECODE: begin
+        ack_rdata <= '0;
+        ack_err   <= 1'b0;
+        if (bist_active)
+          ack_err <= 1'b1;
+        else if (kernel_write || kernel_read)
+          ack_err <= kernel_refused;
+        else if (local_read)
+          ack_rdata <= local_rdata;
+        else if (!to_sequencer)
+          ack_err <= 1'b1;
+      end
+      PORT_HOST: begin
+        if (host_done) begin
+          ack_rdata <= host_rdata;
+          ack_err   <= host_err;
+        end
+      end
+      PORT_KERNEL: begin
+        if (kr_done && kernel_read)
+          ack_kseg_rdata <= kr_data;
+      end
+      default: ;
+    endcase
+  end
+
   // ---------------------------------------------------------------
   // Status levels and event toggles
   // ---------------------------------------------------------------
@@ -275,4 +289,18 @@
     end
   end
 
+  // Frame in computation
+  // A track that stops at its write-back is still computed later in the
+  // frame, after its motion-mask bit has cleared and before its lane is
+  // busy, so the kernel stays locked from the start of a frame that
+  // computes a track until its FRAME event.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      frame_computing <= 1'b0;
+    else if (frame_start)
+      frame_computing <= (|motion_mask) | (|commit_pending);
+    else if (frame_done)
+      frame_computing <= 1'b0;
+  end
+
 endmodule
--- a/rtl/rauma_enable_monitor.sv
+++ b/rtl/rauma_enable_monitor.sv
@@ -27,6 +27,7 @@
     logic                  start_count_q;
     logic [31:0]           enables_sum;
     logic [31:0]           host_sum;
+    logic                  counting;
 
     // Input stage
     always_ff @(posedge clk or negedge rst_n) begin
@@ -64,7 +65,8 @@
     // Frame sums
     // The start pulse and the enables travel through the same two stages,
     // so a frame's count covers exactly the cycles from one start to the next.
-    // The sums change only at a start or while a macro is enabled.
+    // The sums change only at a start or while a macro is enabled. The first
+    // start after a core reset ends no frame, so it only starts the count.
     logic sum_clk;
 
     rauma_clock_gate u_sum_gate (
@@ -80,9 +82,13 @@
             host_sum          <= '0;
             enables_last      <= '0;
             host_enables_last <= '0;
+            counting          <= 1'b0;
         end else if (start_count_q) begin
-            enables_last      <= enables_sum;
-            host_enables_last <= host_sum;
+            if (counting) begin
+                enables_last      <= enables_sum;
+                host_enables_last <= host_sum;
+            end
+            counting          <= 1'b1;
             enables_sum       <= 32'(active_q);
             host_sum          <= host_count_q ? 32'(active_q) : 32'd0;
         end else begin
--- a/rtl/rauma_fetch.sv
+++ b/rtl/rauma_fetch.sv
@@ -50,9 +50,11 @@
 
   localparam int                 L_MAX            = 1024;
   localparam logic signed [20:0] RATIO_BACK_UNITY = -21'sd65536;
+  localparam logic signed [20:0] RATIO_UNITY      = 21'sd65536;
 
-  // The window low block is kept XOR-ed with the reset window (position 0,
-  // three blocks behind), so that every window register resets to zero.
+  // The window low block is kept XOR-ed with the window of position 0, so
+  // that every window register resets to zero. A track has no window until
+  // its first update, and its reset low block is never used.
   localparam logic [26:0]        RESET_LOW        = 27'h7FFFFFD;
 
   typedef enum logic [1:0] {
@@ -78,6 +80,19 @@
     return doubled[15:8];
   endfunction
 
+  // Window placement
+  // Within unity either way the window keeps four blocks below the current
+  // one in its lower half and four above it in its upper half, so that a
+  // jump to any ratio finds its span held.
+  function automatic logic window_back_four(logic [20:0] ratio, logic upper_half);
+    if ($signed(ratio) < RATIO_BACK_UNITY)
+      return 1'b1;
+    else if ($signed(ratio) > RATIO_UNITY)
+      return 1'b0;
+    else
+      return ~upper_half;
+  endfunction
+
   // ---------------------------------------------------------------
   // Track state
   // ---------------------------------------------------------------
@@ -85,7 +100,8 @@
   // Each slot is two bits: busy (a fill is owed) and mark. With busy low
   // the mark means valid, with busy high it means stale.
   logic [26:0] low_store [64];
-  logic [63:0] fast_reverse;
+  logic [63:0] windowed;
+  logic [63:0] back_four;
   logic [63:0] reverse;
   logic [7:0]  slot_busy [64];
   logic [7:0]  slot_mark [64];
@@ -107,7 +123,7 @@
   logic [7:0]  read_busy;
   logic [7:0]  read_mark;
   logic        read_reverse;
-  logic        read_fast_reverse;
+  logic        read_back_four;
 
   // Window queries come first, then the tag check of a new fill, then the
   // request issue.
@@ -117,13 +133,14 @@
   assign read_busy         = slot_busy[read_track];
   assign read_mark         = slot_mark[read_track];
   assign read_reverse      = reverse[read_track];
-  assign read_fast_reverse = fast_reverse[read_track];
+  assign read_back_four    = back_four[read_track];
 
   // ---------------------------------------------------------------
   // Window query
   // ---------------------------------------------------------------
 
   logic [26:0] query_current;
+  logic        query_upper;
   logic [20:0] query_ratio;
   logic        query_check;
   logic [7:0]  query_last;
@@ -131,6 +148,7 @@
   assign query_valid   = win_valid | locate_valid;
   assign query_track   = win_valid ? win_track : locate_track;
   assign query_current = win_valid ? win_pos_int[31:5] : locate_pos_int[31:5];
+  assign query_upper   = win_valid ? win_pos_int[4] : locate_pos_int[4];
   assign query_ratio   = win_valid ? win_ratio : 21'd0;
   assign query_check   = win_valid & win_active;
   assign query_last    = win_base[7:0] + win_taps - 8'd1;
@@ -140,7 +158,7 @@
   logic [5:0]  check_track;
   logic        check_active;
   logic [26:0] check_current;
-  logic        check_fast_reverse;
+  logic        check_back_four;
   logic        check_reverse;
   logic [26:0] check_first;
   logic [2:0]  check_extent;
@@ -164,7 +182,7 @@
       check_track        <= '0;
       check_active       <= 1'b0;
       check_current      <= '0;
-      check_fast_reverse <= 1'b0;
+      check_back_four    <= 1'b0;
       check_reverse      <= 1'b0;
       check_first        <= '0;
       check_extent       <= '0;
@@ -176,7 +194,7 @@
       check_track        <= query_track;
       check_active       <= query_check;
       check_current      <= query_current;
-      check_fast_reverse <= $signed(query_ratio) <= RATIO_BACK_UNITY;
+      check_back_four    <= window_back_four(query_ratio, query_upper);
       check_reverse      <= query_ratio[20];
       check_first        <= win_base[31:5];
       check_extent       <= query_last[7:5] - win_base[7:5];
@@ -213,7 +231,7 @@
   logic [26:0] update_low;
   logic [2:0]  update_old_slot;
   logic [26:0] update_move;
-  logic        update_fast_reverse;
+  logic        update_back_four;
   logic        update_reverse;
   logic        update_clk;
 
@@ -232,16 +250,16 @@
       update_low          <= '0;
       update_old_slot     <= '0;
       update_move         <= '0;
-      update_fast_reverse <= 1'b0;
+      update_back_four    <= 1'b0;
       update_reverse      <= 1'b0;
     end else begin
       win_mute            <= check_active & ~span_complete;
       update_valid        <= check_valid & ~check_moving;
       update_track        <= check_track;
-      update_low          <= check_current - (check_fast_reverse ? 27'd4 : 27'd3);
+      update_low          <= check_current - (check_back_four ? 27'd4 : 27'd3);
       update_old_slot     <= check_low[2:0];
-      update_move         <= check_current - check_low - (check_fast_reverse ? 27'd4 : 27'd3);
-      update_fast_reverse <= check_fast_reverse;
+      update_move         <= check_current - check_low - (check_back_four ? 27'd4 : 27'd3);
+      update_back_four    <= check_back_four;
       update_reverse      <= check_reverse;
     end
   end
@@ -269,7 +287,8 @@
   for (genvar t = 0; t < 64; t++) begin : g_window
     logic        window_clk;
     logic [26:0] low_q;
-    logic        fast_reverse_q;
+    logic        windowed_q;
+    logic        back_four_q;
     logic        reverse_q;
 
     rauma_clock_gate u_window_gate (
@@ -281,19 +300,22 @@
 
     always_ff @(posedge window_clk or negedge rst_n) begin
       if (!rst_n) begin
-        low_q          <= '0;
-        fast_reverse_q <= 1'b0;
-        reverse_q      <= 1'b0;
+        low_q       <= '0;
+        windowed_q  <= 1'b0;
+        back_four_q <= 1'b0;
+        reverse_q   <= 1'b0;
       end else begin
-        low_q          <= update_low ^ RESET_LOW;
-        fast_reverse_q <= update_fast_reverse;
-        reverse_q      <= update_reverse;
+        low_q       <= update_low ^ RESET_LOW;
+        windowed_q  <= 1'b1;
+        back_four_q <= update_back_four;
+        reverse_q   <= update_reverse;
       end
     end
 
-    assign low_store[t]    = low_q;
-    assign fast_reverse[t] = fast_reverse_q;
-    assign reverse[t]      = reverse_q;
+    assign low_store[t] = low_q;
+    assign windowed[t]  = windowed_q;
+    assign back_four[t] = back_four_q;
+    assign reverse[t]   = reverse_q;
   end
 
   // ---------------------------------------------------------------
@@ -308,8 +330,9 @@
   logic       beat_accept;
   logic       in_fill_next;
   logic       fill_stall;
+  logic       fill_open;
 
-  assign beat_accept  = fill_tvalid & ~fill_stall;
+  assign beat_accept  = fill_tvalid & ~fill_stall & fill_open;
   assign in_fill_next = beat_accept ? ~fill_tlast : in_fill;
   assign drop_mode    = ~drop_done;
 
@@ -421,19 +444,26 @@
     end
   end
 
-  // The port gets its own copy of the stall flop, away from the load of the
-  // beat register enables.
+  // The port gets its own copies of the stall and open flops, away from the
+  // load of the beat register enables. The port opens one cycle after the
+  // core reset, so that no beat is taken while it is asserted.
+  logic ready_open;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fill_stall  <= 1'b0;
       ready_stall <= 1'b0;
+      fill_open   <= 1'b0;
+      ready_open  <= 1'b0;
     end else begin
       fill_stall  <= ~drop_mode & ((beat_valid & ~beat_pop) | beat_load);
       ready_stall <= ~drop_mode & ((beat_valid & ~beat_pop) | beat_load);
+      fill_open   <= 1'b1;
+      ready_open  <= 1'b1;
     end
   end
 
-  assign fill_tready = ~ready_stall;
+  assign fill_tready = ready_open & ~ready_stall;
 
   // ---------------------------------------------------------------
   // Fill words to the lanes
@@ -603,15 +633,15 @@
   assign pick_offsets = slots_to_offsets(~(read_busy | read_mark), read_low[2:0]);
 
   // Nearest block first in the direction of travel: offsets from the
-  // current block (3, or 4 when running backwards at unity or faster).
+  // current block (3, or 4 when the window keeps four blocks below it).
   always_comb begin
     logic [2:0] order [8];
-    if (!read_reverse)
-      order = '{3'd3, 3'd4, 3'd5, 3'd6, 3'd7, 3'd2, 3'd1, 3'd0};
-    else if (!read_fast_reverse)
-      order = '{3'd3, 3'd2, 3'd1, 3'd0, 3'd4, 3'd5, 3'd6, 3'd7};
-    else
-      order = '{3'd4, 3'd3, 3'd2, 3'd1, 3'd0, 3'd5, 3'd6, 3'd7};
+    case ({read_reverse, read_back_four})
+      2'b00:   order = '{3'd3, 3'd4, 3'd5, 3'd6, 3'd7, 3'd2, 3'd1, 3'd0};
+      2'b01:   order = '{3'd4, 3'd5, 3'd6, 3'd7, 3'd3, 3'd2, 3'd1, 3'd0};
+      2'b10:   order = '{3'd3, 3'd2, 3'd1, 3'd0, 3'd4, 3'd5, 3'd6, 3'd7};
+      default: order = '{3'd4, 3'd3, 3'd2, 3'd1, 3'd0, 3'd5, 3'd6, 3'd7};
+    endcase
     pick_found  = 1'b0;
     pick_offset = '0;
     for (int i = 7; i >= 0; i--) begin
@@ -635,7 +665,7 @@
     end else begin
       case (req_state)
         REQ_IDLE: begin
-          if (!drop_mode && !slot_full[issue_track])
+          if (!drop_mode && windowed[issue_track] && !slot_full[issue_track])
             req_state <= REQ_SLOT;
           else
             issue_track <= issue_track + 6'd1;
@@ -733,7 +763,7 @@
     end else begin
       cued_changed <= port_valid;
       fetch_busy   <= drop_mode | beat_valid | req_valid | (req_state != REQ_IDLE)
-                    | check_valid | update_valid | done_any | ~&slot_full;
+                    | check_valid | update_valid | done_any | ~&(slot_full | ~windowed);
     end
   end
 
--- a/rtl/rauma_lane_front.sv
+++ b/rtl/rauma_lane_front.sv
@@ -326,11 +326,13 @@
   assign kq_data = kdata_q;
 
   // ---------------------------------------------------------------- lane_cycles
-  // run_q counts the cycles since the frame's first tap retired; lane_cycles takes run_q + 1 at every
-  // tap retirement, so after the frame's last tap it holds first-to-last tap, inclusive.
+  // run_q counts the cycles since the frame's first tap retired, and span_q takes run_q + 1 at every
+  // tap retirement, so after the frame's last tap it holds first-to-last tap, inclusive. The register
+  // that the host reads takes span_q at the next frame start, so it never shows a frame in progress.
   logic        fr_any_q;
   logic [15:0] run_q;
-  logic [15:0] cyc_q;
+  logic [15:0] span_q;
+  logic [15:0] cycles_q;
   logic [15:0] run_inc;
   logic        first_tap;
 
@@ -350,26 +352,30 @@
   always_ff @(posedge cclk or negedge rst_n) begin
     if (!rst_n) begin
       fr_any_q <= 1'b0;
-      run_q <= '0;
-      cyc_q <= '0;
+      run_q    <= '0;
+      span_q   <= '0;
+      cycles_q <= '0;
     end else begin
+      if (frame_start && fr_any_q) begin
+        cycles_q <= span_q;
+      end
       if (first_tap) begin
         fr_any_q <= 1'b1;
-        run_q <= 16'd1;
-        cyc_q <= 16'd1;
+        run_q    <= 16'd1;
+        span_q   <= 16'd1;
       end else if (frame_start) begin
         fr_any_q <= 1'b0;
-        run_q <= '0;
+        run_q    <= '0;
       end else if (fr_any_q) begin
         run_q <= run_inc;
         if (core_tap_retire) begin
-          cyc_q <= run_inc;
+          span_q <= run_inc;
         end
       end
     end
   end
 
-  assign lane_cycles = cyc_q;
+  assign lane_cycles = cycles_q;
 
   // ---------------------------------------------------------------- clock gate enable
   // Triggers: work outstanding, fill words queued, kernel access pending, BIST. The tail keeps the gated
--- a/rtl/rauma_regfile.sv
+++ b/rtl/rauma_regfile.sv
@@ -48,7 +48,7 @@
 );
 
     localparam logic [31:0] ID_VALUE = 32'h5253_4331;
-    localparam logic [31:0] REVISION = 32'h0000_0101;
+    localparam logic [31:0] REVISION = 32'h0000_0102;
     localparam logic [1:0]  OKAY     = 2'b00;
     localparam logic [1:0]  SLVERR   = 2'b10;
 
@@ -95,6 +95,12 @@
     logic [31:0] rdata_q;
 
     logic        req_q;
+    logic        req_issue;
+    logic        req_write_q;
+    logic [15:0] req_addr_q;
+    logic [31:0] req_wdata_q;
+    logic [7:0]  req_kseg_addr_q;
+    logic [63:0] req_kseg_data_q;
     logic [7:0]  guard_count;
     logic        guard_done;
     logic        warmup;
@@ -348,12 +354,29 @@
     assign s_axil_rresp   = resp_q;
     assign s_axil_rdata   = rdata_q;
 
+    // ---------------------------------------------------------------- request payload
+    // The payload is copied as the request rises and takes no reset. The
+    // core can capture it after a control reset has cleared the request and
+    // the registers above, and must then see it as written. Address bits
+    // [1:0] are dropped here, so that every register ignores them.
+    assign req_issue = (state == CORE_ISSUE) && guard_done && !core_refused && !ack_synced;
+
+    always_ff @(posedge ctrl_clk) begin
+        if (req_issue) begin
+            req_write_q     <= op_write;
+            req_addr_q      <= {op_addr[15:2], 2'b00};
+            req_wdata_q     <= op_wdata;
+            req_kseg_addr_q <= kseg_addr_q;
+            req_kseg_data_q <= {kseg_hi_q, kseg_lo_q};
+        end
+    end
+
     assign req           = req_q;
-    assign req_write     = op_write;
-    assign req_addr      = op_addr;
-    assign req_wdata     = op_wdata;
-    assign req_kseg_addr = kseg_addr_q;
-    assign req_kseg_data = {kseg_hi_q, kseg_lo_q};
+    assign req_write     = req_write_q;
+    assign req_addr      = req_addr_q;
+    assign req_wdata     = req_wdata_q;
+    assign req_kseg_addr = req_kseg_addr_q;
+    assign req_kseg_data = req_kseg_data_q;
 
     // ---------------------------------------------------------------- local registers
     always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
--- a/rtl/rauma_sequencer.sv
+++ b/rtl/rauma_sequencer.sv
@@ -1007,7 +1007,7 @@
   logic [4:0]  host_status;
   logic        locate_idle;
 
-  assign host_track_space    = (host_addr[15:11] == 5'b00010) & (host_addr[1:0] == 2'b00);
+  assign host_track_space    = host_addr[15:11] == 5'b00010;
   assign host_commit         = host_addr == ADDR_COMMIT;
   assign host_track          = host_addr[10:5];
   assign host_register       = host_addr[4:2];
--- a/rtl/rauma_src.sv
+++ b/rtl/rauma_src.sv
@@ -439,6 +439,7 @@
         .mem_enables      (mem_enables),
         .mem_host_enables (mem_host_enables),
         .lane_cycles      (lane_cycles),
+        .frame_start      (frame_start),
         .frame_done       (frame_done),
         .strobe_err       (strobe_err),
         .mute_event       (mute_event),
