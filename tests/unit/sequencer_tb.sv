// ----------------------------------------------------------------
// sequencer_tb.sv
// Unit testbench of the channel sequencer
// ----------------------------------------------------------------

`timescale 1ns/1ps

module sequencer_tb;

  // ---------------------------------------------------------------
  // Clock, reset and DUT
  // ---------------------------------------------------------------

  localparam real PERIOD = 9.259;

  logic clk = 1'b0;
  always #(PERIOD / 2.0) clk = ~clk;

  logic         rst_n;
  logic         strobe;
  logic         frame_start;
  logic [7:0]   desc_valid;
  logic [2:0]   desc_track;
  logic         desc_mute;
  logic [7:0]   desc_base;
  logic [7:0]   desc_taps;
  logic [25:0]  desc_x0;
  logic [18:0]  desc_dx;
  logic [16:0]  desc_gain;
  logic [7:0]   lane_busy;
  logic         win_valid;
  logic [5:0]   win_track;
  logic [31:0]  win_pos_int;
  logic [20:0]  win_ratio;
  logic [31:0]  win_base;
  logic [7:0]   win_taps;
  logic         win_active;
  logic         win_mute;
  logic         locate_valid;
  logic [5:0]   locate_track;
  logic [31:0]  locate_pos_int;
  logic [63:0]  cued;
  logic [63:0]  motion_mask;
  logic         host_valid;
  logic         host_write;
  logic [15:0]  host_addr;
  logic [31:0]  host_wdata;
  logic         host_done;
  logic [31:0]  host_rdata;
  logic         host_err;
  logic [3:0]   commit_pending;
  logic [31:0]  frame_count;
  logic [63:0]  muted;
  logic         strobe_err;
  logic         mute_event;
  logic [1:0]   bist_fail;

  rauma_sequencer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .strobe         (strobe),
    .frame_start    (frame_start),
    .desc_valid     (desc_valid),
    .desc_track     (desc_track),
    .desc_mute      (desc_mute),
    .desc_base      (desc_base),
    .desc_taps      (desc_taps),
    .desc_x0        (desc_x0),
    .desc_dx        (desc_dx),
    .desc_gain      (desc_gain),
    .lane_busy      (lane_busy),
    .win_valid      (win_valid),
    .win_track      (win_track),
    .win_pos_int    (win_pos_int),
    .win_ratio      (win_ratio),
    .win_base       (win_base),
    .win_taps       (win_taps),
    .win_active     (win_active),
    .win_mute       (win_mute),
    .locate_valid   (locate_valid),
    .locate_track   (locate_track),
    .locate_pos_int (locate_pos_int),
    .cued           (cued),
    .motion_mask    (motion_mask),
    .host_valid     (host_valid),
    .host_write     (host_write),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_done      (host_done),
    .host_rdata     (host_rdata),
    .host_err       (host_err),
    .commit_pending (commit_pending),
    .frame_count    (frame_count),
    .muted          (muted),
    .strobe_err     (strobe_err),
    .mute_event     (mute_event),
    .bist_en        (1'b0),
    .bist_sel       (2'b00),
    .bist_men       (1'b0),
    .bist_wen       (1'b0),
    .bist_ren       (1'b0),
    .bist_addr      (10'd0),
    .bist_data      (1'b0),
    .bist_check     (1'b0),
    .bist_expect    (1'b0),
    .bist_fail      (bist_fail)
  );

  // ---------------------------------------------------------------
  // Check bookkeeping
  // ---------------------------------------------------------------

  // +corrupt=KIND falsifies the first expected value of that kind, so that
  // each check can be seen to fail.
  string corrupt;
  bit    corrupt_done;
  int    errors;
  int    checks [string];
  bit    strobe_seen;
  int    sweep_landed;
  int    sweep_held;
  int    sweep_pos_enables;
  int    sweep_motion_enables;
  bit    in_sweep;

  function automatic bit falsify(string kind);
    if (corrupt == kind && !corrupt_done) begin
      corrupt_done = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void check(string kind, longint got, longint expected, string what);
    if (falsify(kind))
      expected = expected ^ 1;
    if (checks.exists(kind))
      checks[kind] = checks[kind] + 1;
    else
      checks[kind] = 1;
    if (got != expected) begin
      errors++;
      if (errors <= 20)
        $display("ERROR %s: %s got 0x%0h expected 0x%0h at %0t", kind, what, got, expected, $time);
    end
  endfunction

  // ---------------------------------------------------------------
  // Cycle count and strobe
  // ---------------------------------------------------------------

  longint cycle;
  longint frame_start_cycle;
  int     frame_index;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic pulse_strobe();
    @(negedge clk);
    strobe = 1'b1;
    repeat (4) @(negedge clk);
    strobe = 1'b0;
  endtask

  // ---------------------------------------------------------------
  // Fetch stand-in: mute exactly two cycles after a query
  // ---------------------------------------------------------------

  function automatic bit mute_of(int track, int frame);
    return ((track * 13 + frame * 7) % 5) == 0;
  endfunction

  logic mute_stage;

  always @(posedge clk) begin
    mute_stage <= win_valid & mute_of(int'(win_track), frame_index);
    win_mute   <= mute_stage;
  end

  // ---------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------

  localparam longint MASK48 = (longint'(1) << 48) - 1;
  localparam longint MASK32 = (longint'(1) << 32) - 1;

  longint m_ratio  [64];
  longint m_target [64];
  longint m_ramp   [64];
  longint m_pos    [64];
  bit     m_valid  [64];
  longint s_target [64];
  longint s_ramp   [64];
  longint s_frac   [64];
  longint s_int    [64];
  bit     s_has_target [64];
  bit     s_has_ramp   [64];
  bit     s_has_pos    [64];
  bit     m_muted_frame [64];
  bit     m_muted      [64];
  bit [3:0] pend_older;
  bit [3:0] pend_recent;
  bit [3:0] m_apply;
  int     m_frames;

  typedef struct {
    int     track;
    longint pos_int;
    longint ratio;
    longint base;
    longint taps;
    bit     active;
  } query_t;

  typedef struct {
    int     track;
    bit     mute;
    longint base;
    longint taps;
    longint x0;
    longint dx;
    longint gain;
  } desc_t;

  query_t query_queue [$];
  desc_t  desc_queue  [8][$];
  int     expect_reads;
  int     expect_writes;

  // locate expectations: track -> staged position integer part
  longint locate_expect [int];

  function automatic longint sext(longint value, int bits);
    longint masked;
    masked = value & ((longint'(1) << bits) - 1);
    if (masked >> (bits - 1))
      return masked - (longint'(1) << bits);
    return masked;
  endfunction

  function automatic bit moving(int t);
    return m_valid[t] && (m_ratio[t] != 0 || m_target[t] != m_ratio[t]);
  endfunction

  function automatic void model_frame();
    int     t;
    bit     commit;
    longint r;
    longint g;
    longint m;
    longint p;
    longint r_next;
    longint p_next;
    bit     located;
    bit     active;
    longint a;
    longint s16;
    longint taps;
    longint dx;
    longint gain;
    longint half;
    longint base;
    longint k;
    longint x0;
    query_t query;
    desc_t  desc;
    m_frames++;
    expect_reads  = 0;
    expect_writes = 0;
    for (int i = 0; i < 64; i++)
      m_muted_frame[i] = 1'b0;
    for (int q = 0; q < 64; q++) begin
      t = (q % 8) * 8 + q / 8;
      commit = m_apply[t / 16];
      if (!(commit || moving(t)))
        continue;
      r = m_valid[t] ? m_ratio[t]  : 0;
      g = m_valid[t] ? m_target[t] : 0;
      m = m_valid[t] ? m_ramp[t]   : 0;
      p = m_valid[t] ? m_pos[t]    : 0;
      if (m_valid[t])
        expect_reads++;
      expect_writes++;
      located = 1'b0;
      if (commit) begin
        if (s_has_target[t])
          g = sext(s_target[t], 21);
        if (s_has_ramp[t])
          m = s_ramp[t];
        if (s_has_pos[t]) begin
          located = 1'b1;
          p = (s_int[t] << 16) | s_frac[t];
          locate_expect.delete(t);
        end
        s_has_target[t] = 1'b0;
        s_has_ramp[t]   = 1'b0;
        s_has_pos[t]    = 1'b0;
      end
      if (m == 0)
        r_next = g;
      else if (g > r)
        r_next = (r + m < g) ? r + m : g;
      else if (g < r)
        r_next = (r - m > g) ? r - m : g;
      else
        r_next = r;
      p_next = located ? p : ((p + r_next) & MASK48);
      active = (r != 0) || (r_next != 0) || located;
      a    = (r_next < 0) ? -r_next : r_next;
      s16  = (a + 4095) / 4096;
      s16  = (s16 < 16) ? 16 : ((s16 > 64) ? 64 : s16);
      taps = 3 * s16;
      dx   = (longint'(1) << 24) / taps;
      gain = (longint'(1) << 20) / s16;
      half = taps / 2;
      base = ((p_next >> 16) - half + 1) & MASK32;
      k    = ((half - 1) << 16) + (p_next & 16'hFFFF);
      x0   = (longint'(1) << 23) - ((k * dx) >> 16);
      query.track   = t;
      query.pos_int = p_next >> 16;
      query.ratio   = r_next;
      query.base    = base;
      query.taps    = taps;
      query.active  = active;
      query_queue.push_back(query);
      if (active) begin
        desc.track = t % 8;
        desc.mute  = mute_of(t, frame_index);
        desc.base  = base & 255;
        desc.taps  = taps;
        desc.x0    = x0 & 26'h3FFFFFF;
        desc.dx    = dx;
        desc.gain  = gain;
        desc_queue[t / 8].push_back(desc);
        m_muted_frame[t] = desc.mute;
      end
      m_ratio[t]  = r_next;
      m_target[t] = g;
      m_ramp[t]   = m;
      m_pos[t]    = p_next;
      m_valid[t]  = 1'b1;
    end
  endfunction

  // ---------------------------------------------------------------
  // Host port
  // ---------------------------------------------------------------

  bit          op_write;
  logic [15:0] op_addr;
  logic [31:0] op_data;

  // Stimulus changes on the falling edge, away from the DUT's sampling edge.
  task automatic host_access(input bit write, input logic [15:0] addr, input logic [31:0] data);
    @(negedge clk);
    op_write   = write;
    op_addr    = addr;
    op_data    = data;
    host_valid = 1'b1;
    host_write = write;
    host_addr  = addr;
    host_wdata = data;
    do
      @(negedge clk);
    while (!host_done);
    host_valid = 1'b0;
  endtask

  function automatic logic [15:0] track_addr(int t, int register);
    return 16'h1000 + 16'(32 * t) + 16'(4 * register);
  endfunction

  // A completed access is applied to the model in the cycle of host_done.
  function automatic void model_host();
    int     t;
    int     register;
    longint field;
    bit     legal;
    longint expected;
    bit     expected_err;
    t        = int'(op_addr[10:5]);
    register = int'(op_addr[4:2]);
    expected = 0;
    expected_err = 1'b0;
    if (op_addr == 16'h0010) begin
      if (op_write)
        pend_recent = pend_recent | op_data[3:0];
      else
        expected = longint'(pend_older | pend_recent | m_apply);
    end else if (op_write) begin
      case (register)
        0: begin
          field = op_data[20:0];
          legal = (sext(field, 21) >= -524288) && (sext(field, 21) <= 524288);
          if (legal) begin
            s_target[t]     = field;
            s_has_target[t] = 1'b1;
          end else begin
            expected_err = 1'b1;
          end
        end
        1: begin
          s_ramp[t]     = op_data[15:0];
          s_has_ramp[t] = 1'b1;
        end
        2: s_frac[t] = op_data[15:0];
        3: begin
          s_int[t]     = op_data;
          s_has_pos[t] = 1'b1;
          if (!moving(t))
            locate_expect[t] = op_data;
        end
        default: expected_err = 1'b1;
      endcase
    end else begin
      case (register)
        0: expected = s_target[t];
        1: expected = s_ramp[t];
        2: expected = s_frac[t];
        3: expected = s_int[t];
        4: expected = m_valid[t] ? (sext(m_ratio[t], 21) & MASK32) : 0;
        5: expected = m_valid[t] ? (m_pos[t] & 16'hFFFF) : 0;
        6: expected = m_valid[t] ? (m_pos[t] >> 16) : 0;
        default: expected = {moving(t), s_has_pos[t], s_has_target[t] | s_has_ramp[t],
                             m_muted[t], cued[t]};
      endcase
    end
    check("err", host_err, expected_err, $sformatf("host error at 0x%04h", op_addr));
    if (!op_write && op_addr[15:12] == 4'h1 && register < 4)
      check("staged", host_rdata, expected, $sformatf("staged read of 0x%04h", op_addr));
    else if (!op_write && op_addr[15:12] == 4'h1 && register == 7)
      check("status", host_rdata, expected, $sformatf("status read of 0x%04h", op_addr));
    else if (!op_write)
      check("read", host_rdata, expected, $sformatf("read of 0x%04h", op_addr));
    if (op_write && op_addr[15:12] == 4'h1 && in_sweep)
      sweep_landed++;
  endfunction

  // ---------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------


  always @(negedge clk) begin
    if (rst_n) begin
      if (frame_start) begin
        frame_index++;
        frame_start_cycle = cycle;
        m_apply     = pend_older;
        pend_older  = pend_recent;
        pend_recent = '0;
        model_frame();
        sweep_pos_enables    = 0;
        sweep_motion_enables = 0;
      end else begin
        pend_older  = pend_older | pend_recent;
        pend_recent = '0;
      end
      in_sweep = (cycle - frame_start_cycle) < 145 && frame_index > 0;
      if (cycle - frame_start_cycle == 145)
        m_apply = '0;
      if (in_sweep) begin
        sweep_pos_enables    += int'(dut.pos_men);
        sweep_motion_enables += int'(dut.motion_men);
      end
      if (host_done)
        model_host();
      if (strobe_err)
        strobe_seen = 1'b1;
      if (dut.host_staged_blocked && host_valid && host_write && in_sweep)
        sweep_held++;

      if (win_valid) begin
        if (query_queue.size() == 0) begin
          check("win", 1, 0, $sformatf("unexpected query of track %0d", win_track));
        end else begin
          query_t query;
          query = query_queue.pop_front();
          check("win", win_track, query.track, "query track");
          check("advance", win_pos_int, query.pos_int, $sformatf("query position of track %0d", query.track));
          check("ramp", sext(longint'(win_ratio), 21), query.ratio, $sformatf("query ratio of track %0d", query.track));
          check("win", win_base, query.base, $sformatf("query base of track %0d", query.track));
          check("win", win_taps, query.taps, $sformatf("query taps of track %0d", query.track));
          check("win", win_active, query.active, $sformatf("query active of track %0d", query.track));
        end
      end

      for (int k = 0; k < 8; k++) begin
        if (desc_valid[k]) begin
          if (desc_queue[k].size() == 0) begin
            check("desc", 1, 0, $sformatf("unexpected descriptor on lane %0d", k));
          end else begin
            desc_t desc;
            desc = desc_queue[k].pop_front();
            check("order", desc_track, desc.track, $sformatf("lane %0d descriptor track", k));
            check("desc", desc_mute, desc.mute, $sformatf("lane %0d track %0d mute", k, desc.track));
            check("desc", desc_base, desc.base, $sformatf("lane %0d track %0d base", k, desc.track));
            check("desc", desc_taps, desc.taps, $sformatf("lane %0d track %0d taps", k, desc.track));
            check("desc", desc_x0, desc.x0, $sformatf("lane %0d track %0d x0", k, desc.track));
            check("desc", desc_dx, desc.dx, $sformatf("lane %0d track %0d dx", k, desc.track));
            check("desc", desc_gain, desc.gain, $sformatf("lane %0d track %0d gain", k, desc.track));
          end
        end
      end
      check("order", $countones(desc_valid) <= 1, 1, "one lane at a time");

      if (locate_valid) begin
        int t;
        t = int'(locate_track);
        check("locate", locate_expect.exists(t), 1, $sformatf("locate of track %0d", t));
        if (locate_expect.exists(t))
          check("locate", locate_pos_int, locate_expect[t], $sformatf("locate position of track %0d", t));
        check("locate", lane_busy[t / 8] | in_sweep, 0, $sformatf("locate of track %0d while busy", t));
        locate_expect.delete(t);
      end
    end
  end

  // ---------------------------------------------------------------
  // Frame helpers
  // ---------------------------------------------------------------

  task automatic wait_frame_cycle(longint offset);
    @(negedge clk);
    while (cycle - frame_start_cycle < offset)
      @(negedge clk);
  endtask

  task automatic end_of_frame();
    wait_frame_cycle(1700);
    check("order", query_queue.size(), 0, "queries left over");
    for (int k = 0; k < 8; k++)
      check("order", desc_queue[k].size(), 0, $sformatf("lane %0d descriptors left over", k));
    for (int t = 0; t < 64; t++) begin
      m_muted[t] = m_muted_frame[t];
      check("muted", muted[t], m_muted[t], $sformatf("muted bit of track %0d", t));
      check("mask", motion_mask[t], moving(t), $sformatf("motion mask of track %0d", t));
    end
    check("sram", sweep_pos_enables, expect_reads + expect_writes, "position RAM enables in the sweep");
    check("sram", sweep_motion_enables, expect_reads + expect_writes, "motion RAM enables in the sweep");
    check("frame", frame_count, m_frames, "frame count");
  endtask

  task automatic run_frame();
    int previous_index;
    previous_index = frame_index;
    pulse_strobe();
    while (frame_index == previous_index)
      @(negedge clk);
  endtask

  // ---------------------------------------------------------------
  // Stimulus helpers
  // ---------------------------------------------------------------

  function automatic logic [31:0] random_target();
    int choice;
    choice = $urandom_range(0, 9);
    if (choice == 0)
      return 32'(524288);
    if (choice == 1)
      return 32'(-524288) & 32'h1FFFFF;
    if (choice == 2)
      return 32'($urandom_range(524289, 1048575));
    if (choice < 5)
      return 32'($urandom_range(0, 131072) - 65536) & 32'h1FFFFF;
    return 32'($urandom_range(0, 1048576) - 524288) & 32'h1FFFFF;
  endfunction

  function automatic logic [31:0] random_ramp();
    int choice;
    choice = $urandom_range(0, 5);
    if (choice == 0)
      return 32'd0;
    if (choice == 1)
      return 32'h0000FFFF;
    return 32'($urandom_range(1, 20000));
  endfunction

  task automatic random_staged_write(bit allow_locate);
    int t;
    int register;
    t = $urandom_range(0, 63);
    register = $urandom_range(0, allow_locate ? 3 : 2);
    case (register)
      0: host_access(1'b1, track_addr(t, 0), random_target());
      1: host_access(1'b1, track_addr(t, 1), random_ramp());
      2: host_access(1'b1, track_addr(t, 2), $urandom());
      default: host_access(1'b1, track_addr(t, 3), $urandom());
    endcase
  endtask

  // Status reads are left out during a sweep, where the model has already
  // moved every track.
  task automatic random_read(bit allow_status);
    int t;
    t = $urandom_range(0, 63);
    host_access(1'b0, track_addr(t, $urandom_range(0, allow_status ? 7 : 6)), 32'd0);
  endtask

  // ---------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------

  longint seed;
  longint saved_start;
  int     frames_random;

  initial begin
    if (!$value$plusargs("corrupt=%s", corrupt))
      corrupt = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("frames=%d", frames_random))
      frames_random = 40;
    void'($urandom(int'(seed)));
    errors            = 0;
    sweep_landed      = 0;
    sweep_held        = 0;
    strobe_seen       = 1'b0;
    cycle             = 0;
    frame_index       = 0;
    frame_start_cycle = -100000;
    strobe            = 1'b0;
    lane_busy         = '0;
    cued              = {$urandom(), $urandom()};
    host_valid        = 1'b0;
    host_write        = 1'b0;
    host_addr         = '0;
    host_wdata        = '0;
    pend_older        = '0;
    pend_recent       = '0;
    m_apply           = '0;
    m_frames          = 0;
    for (int t = 0; t < 64; t++) begin
      m_ratio[t] = 0;
      m_target[t] = 0;
      m_ramp[t] = 0;
      m_pos[t] = 0;
      m_valid[t] = 0;
      s_target[t] = 0;
      s_ramp[t] = 0;
      s_frac[t] = 0;
      s_int[t] = 0;
      s_has_target[t] = 0;
      s_has_ramp[t] = 0;
      s_has_pos[t] = 0;
      m_muted[t] = 0;
      m_muted_frame[t] = 0;
    end
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // Reset state and idle frames
    for (int i = 0; i < 40; i++)
      random_read(1'b1);
    for (int i = 0; i < 3; i++) begin
      run_frame();
      end_of_frame();
    end

    // Random traffic
    for (int f = 0; f < frames_random; f++) begin
      int writes;
      writes = $urandom_range(0, 24);
      for (int i = 0; i < writes; i++)
        random_staged_write(1'b1);
      if ($urandom_range(0, 3) != 0)
        host_access(1'b1, 16'h0010, 32'($urandom_range(1, 15)));
      for (int i = 0; i < 4; i++)
        random_read(1'b1);
      host_access(1'b0, 16'h0010, 32'd0);
      fork
        run_frame();
        begin
          wait_frame_cycle(1);
          repeat ($urandom_range(0, 120)) @(posedge clk);
          for (int i = 0; i < 6; i++) begin
            if ($urandom_range(0, 1) != 0)
              random_read(1'b0);
            else
              random_staged_write(1'b0);
          end
        end
      join
      end_of_frame();
    end

    // Staged writes landing in every cycle of the sweep
    for (int offset = 0; offset < 160; offset++) begin
      int channel;
      int t;
      channel = offset % 4;
      t = 16 * channel + (offset / 4) % 16;
      host_access(1'b1, 16'h0010, 32'(1 << channel));
      fork
        run_frame();
        begin
          wait_frame_cycle(longint'(offset) - 1);
          host_access(1'b1, track_addr(t, 0), random_target() & 32'h0FFFFF);
          host_access(1'b1, track_addr((t + 16 + offset) % 64, 1), random_ramp());
          host_access(1'b1, track_addr(t, 1), random_ramp());
        end
      join
      end_of_frame();
      host_access(1'b0, track_addr(t, 0), 32'd0);
      host_access(1'b0, track_addr(t, 1), 32'd0);
      host_access(1'b1, 16'h0010, 32'hF);
      run_frame();
      end_of_frame();
    end

    check("sweep", sweep_landed > 100, 1, "staged writes landing within sweeps");
    check("sweep", sweep_held > 1000, 1, "cycles of staged writes held by a sweep");

    // Locate of stopped tracks waits for an idle lane and the sweep's end
    for (int t = 0; t < 64; t++) begin
      host_access(1'b1, track_addr(t, 0), 32'd0);
      host_access(1'b1, track_addr(t, 1), 32'd0);
    end
    host_access(1'b1, 16'h0010, 32'hF);
    for (int i = 0; i < 3; i++) begin
      run_frame();
      end_of_frame();
    end
    lane_busy = 8'h24;
    host_access(1'b1, track_addr(17, 2), 32'h0000_8000);
    host_access(1'b1, track_addr(17, 3), 32'h0012_3456);
    host_access(1'b1, track_addr(40, 3), 32'h00AB_CDEF);
    host_access(1'b1, track_addr(3, 3), 32'h0000_0040);
    repeat (200) @(posedge clk);
    check("locate", locate_expect.exists(17) && locate_expect.exists(40), 1, "locates held for busy lanes");
    check("locate", locate_expect.exists(3), 0, "locate sent for an idle lane");
    host_access(1'b1, track_addr(17, 3), 32'h0012_3457);
    lane_busy = 8'h20;
    repeat (20) @(posedge clk);
    check("locate", locate_expect.exists(17), 0, "latest locate sent once the lane is idle");
    check("locate", locate_expect.exists(40), 1, "locate still held");
    fork
      run_frame();
      begin
        wait_frame_cycle(1);
        lane_busy = 8'h00;
      end
    join
    end_of_frame();
    check("locate", locate_expect.size(), 0, "every locate sent");

    // A moving track is located only by its commit
    host_access(1'b1, track_addr(50, 0), 32'h0001_0000);
    host_access(1'b1, 16'h0010, 32'h8);
    run_frame();
    end_of_frame();
    host_access(1'b1, track_addr(50, 3), 32'h0000_7000);
    repeat (30) @(posedge clk);
    check("locate", locate_expect.exists(50), 0, "no locate for a moving track");
    host_access(1'b1, 16'h0010, 32'h8);
    run_frame();
    end_of_frame();
    host_access(1'b0, track_addr(50, 6), 32'd0);

    // Early and doubled strobes
    run_frame();
    saved_start = frame_start_cycle;
    wait_frame_cycle(600);
    strobe = 1'b1;
    repeat (6) @(negedge clk);
    strobe = 1'b0;
    check("strobe", strobe_seen, 1, "early strobe reported");
    check("strobe", frame_start_cycle, saved_start, "early strobe ignored");
    strobe_seen = 1'b0;
    wait_frame_cycle(1692);
    strobe = 1'b1;
    repeat (2) @(negedge clk);
    strobe = 1'b0;
    repeat (10) @(negedge clk);
    check("strobe", strobe_seen, 1, "strobe before cycle 1696 reported");
    check("strobe", frame_start_cycle, saved_start, "strobe before cycle 1696 ignored");
    wait_frame_cycle(1800);
    run_frame();
    saved_start = frame_start_cycle;
    strobe_seen = 1'b0;
    wait_frame_cycle(1693);
    strobe = 1'b1;
    repeat (4) @(negedge clk);
    strobe = 1'b0;
    repeat (10) @(negedge clk);
    check("strobe", strobe_seen, 0, "no error at cycle 1696");
    check("strobe", frame_start_cycle - saved_start, 1696, "strobe at cycle 1696 accepted");
    end_of_frame();

    // Summary
    foreach (checks[kind])
      $display("checks %s %0d", kind, checks[kind]);
    if (corrupt != "" && !corrupt_done) begin
      $display("ERROR: no check of kind %s ran", corrupt);
      errors++;
    end
    if (errors != 0)
      $fatal(1, "sequencer_tb FAILED with %0d errors", errors);
    $display("sequencer_tb PASSED");
    $finish;
  end

  initial begin
    #(PERIOD * 2_000_000);
    $fatal(1, "sequencer_tb timed out");
  end

endmodule
