// ----------------------------------------------------------------
// fetch_tb.sv
// Unit testbench of the fetch predictor
// ----------------------------------------------------------------

`timescale 1ns/1ps

module fetch_tb;

  // ---------------------------------------------------------------
  // Clock, reset and DUT
  // ---------------------------------------------------------------

  localparam real    PERIOD = 9.259;
  localparam longint BLOCKS = longint'(1) << 27;

  logic clk = 1'b0;
  always #(PERIOD / 2.0) clk = ~clk;

  logic          rst_n;
  logic          req_valid;
  logic          req_ready;
  logic [5:0]    req_track;
  logic [26:0]   req_block;
  logic [8:0]    req_tag;
  logic          fill_tvalid;
  logic          fill_tready;
  logic [127:0]  fill_tdata;
  logic          fill_tlast;
  logic [8:0]    fill_tuser;
  logic [7:0]    fill_wr_valid;
  logic [9:0]    fill_wr_addr;
  logic [63:0]   fill_wr_data;
  logic [7:0]    fill_wr_ready;
  logic [7:0]    fill_done_valid;
  logic [23:0]   fill_done_track;
  logic [23:0]   fill_done_slot;
  logic          win_valid;
  logic [5:0]    win_track;
  logic [31:0]   win_pos_int;
  logic [20:0]   win_ratio;
  logic [31:0]   win_base;
  logic [7:0]    win_taps;
  logic          win_active;
  logic          win_mute;
  logic          locate_valid;
  logic [5:0]    locate_track;
  logic [31:0]   locate_pos_int;
  logic [63:0]   motion_mask;
  logic [63:0]   cued;
  logic          fetch_busy;
  logic          cue_event;

  rauma_fetch dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_track       (req_track),
    .req_block       (req_block),
    .req_tag         (req_tag),
    .fill_tvalid     (fill_tvalid),
    .fill_tready     (fill_tready),
    .fill_tdata      (fill_tdata),
    .fill_tlast      (fill_tlast),
    .fill_tuser      (fill_tuser),
    .fill_wr_valid   (fill_wr_valid),
    .fill_wr_addr    (fill_wr_addr),
    .fill_wr_data    (fill_wr_data),
    .fill_wr_ready   (fill_wr_ready),
    .fill_done_valid (fill_done_valid),
    .fill_done_track (fill_done_track),
    .fill_done_slot  (fill_done_slot),
    .win_valid       (win_valid),
    .win_track       (win_track),
    .win_pos_int     (win_pos_int),
    .win_ratio       (win_ratio),
    .win_base        (win_base),
    .win_taps        (win_taps),
    .win_active      (win_active),
    .win_mute        (win_mute),
    .locate_valid    (locate_valid),
    .locate_track    (locate_track),
    .locate_pos_int  (locate_pos_int),
    .motion_mask     (motion_mask),
    .cued            (cued),
    .fetch_busy      (fetch_busy),
    .cue_event       (cue_event)
  );

  // ---------------------------------------------------------------
  // Check bookkeeping
  // ---------------------------------------------------------------

  // +corrupt=KIND falsifies the first expected value of that kind.
  string corrupt;
  bit    corrupt_done;
  int    errors;
  int    checks [string];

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

  longint cycle;
  int     stale_drops;
  int     unexpected_drops;
  int     stale_completions;

  always @(negedge clk)
    cycle <= cycle + 1;

  // Coverage of the drop paths, read from the DUT
  always @(negedge clk) begin
    if (rst_n && !dut.drop_mode) begin
      if (dut.port_drop)
        stale_drops++;
      if (dut.beat_take && !dut.read_busy[dut.beat_slot])
        unexpected_drops++;
      if (dut.done_grant && dut.port_busy[dut.port_slot] && dut.port_mark[dut.port_slot])
        stale_completions++;
    end
  end

  // ---------------------------------------------------------------
  // Sample source
  // ---------------------------------------------------------------

  function automatic logic [31:0] container(int track, longint index);
    logic [31:0] h;
    h = 32'(index) * 32'h9E3779B1 + 32'(track) * 32'h85EBCA77 + 32'h165667B1;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return h;
  endfunction

  function automatic logic [63:0] block_word(int track, longint block, int word);
    longint index;
    index = block * 32 + word * 2;
    return {8'd0, container(track, index + 1)[23:0], 8'd0, container(track, index)[23:0]};
  endfunction

  // ---------------------------------------------------------------
  // Window reference
  // ---------------------------------------------------------------

  longint window_low      [64];
  longint window_previous [64];
  longint window_changed  [64];
  bit     protect         [64][8];

  function automatic longint low_of(longint pos_int, longint ratio);
    return (((pos_int & 32'hFFFFFFFF) >> 5) - ((ratio <= -65536) ? 4 : 3)) & (BLOCKS - 1);
  endfunction

  function automatic void move_window(int t, longint low);
    window_previous[t] = window_low[t];
    window_low[t]      = low;
    window_changed[t]  = cycle;
    for (int s = 0; s < 8; s++)
      protect[t][s] = 1'b0;
  endfunction

  function automatic bit in_window(longint low, longint block);
    return ((block - low) & (BLOCKS - 1)) < 8;
  endfunction

  function automatic longint taps_of(longint ratio);
    longint a;
    longint s16;
    a = (ratio < 0) ? -ratio : ratio;
    s16 = (a + 4095) / 4096;
    s16 = (s16 < 16) ? 16 : ((s16 > 64) ? 64 : s16);
    return 3 * s16;
  endfunction

  // ---------------------------------------------------------------
  // Lane stand-ins
  // ---------------------------------------------------------------

  logic [63:0] cache      [8][1024];
  int          lane_word  [8];
  int          lane_block [8];
  int          done_wait  [8];
  int          done_tag   [8];
  int          ready_percent;
  int          lane_writes;
  int          forbidden_tag;

  always @(negedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (fill_done_valid[k])
        fill_done_valid[k] = 1'b0;
      if (done_wait[k] > 0) begin
        done_wait[k]--;
        if (done_wait[k] == 0) begin
          fill_done_valid[k]         = 1'b1;
          fill_done_track[3 * k +: 3] = 3'(done_tag[k] >> 3);
          fill_done_slot[3 * k +: 3]  = 3'(done_tag[k]);
        end
      end
      fill_wr_ready[k] = ($urandom_range(0, 99) < ready_percent);
      if (rst_n && fill_wr_valid[k] && fill_wr_ready[k]) begin
        int t;
        int slot;
        int word;
        t    = k * 8 + int'(fill_wr_addr[9:7]);
        slot = int'(fill_wr_addr[6:4]);
        word = int'(fill_wr_addr[3:0]);
        lane_writes++;
        check("lane", $countones(fill_wr_valid), 1, "fill words go to one lane");
        check("lane", word, lane_word[k], $sformatf("word order in lane %0d", k));
        if (word != 0)
          check("lane", t * 8 + slot, lane_block[k], $sformatf("blocks interleaved in lane %0d", k));
        check("drop", t * 8 + slot != forbidden_tag || (forbid_end >= 0 && cycle > forbid_end), 1, $sformatf("words of dropped fill %0d", forbidden_tag));
        check("protect", protect[t][slot], 0, $sformatf("write into a slot of a held span, track %0d slot %0d", t, slot));
        cache[k][fill_wr_addr] = fill_wr_data;
        lane_block[k] = t * 8 + slot;
        lane_word[k]  = (word + 1) % 16;
        if (word == 15) begin
          check("lane", done_wait[k], 0, "one block report at a time");
          done_wait[k] = $urandom_range(1, 4);
          done_tag[k]  = (t % 8) * 8 + slot;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Fabric stand-in
  // ---------------------------------------------------------------

  typedef struct {
    int     tag;
    longint block;
    longint due;
    bit     hold;
    bit     slow;
  } fill_t;

  fill_t  owed [$];
  bit     owed_tag [512];
  int     hold_track;
  int     slow_track;
  bit     fabric_hold_release;
  bit     request_pending;
  longint request_block [$];
  int     request_track [$];
  int     requests;
  longint first_request_cycle;
  int     ready_chance;
  int     latency_max;

  // fill being sent
  bit     sending;
  fill_t  current;
  int     beat;
  int     gap;
  bit     beat_pending;
  longint last_tlast_cycle;
  bit     junk_mode;
  bit     junk_stop;
  longint junk_end;
  longint forbid_end;

  bit          request_held;
  int          pending_tag;
  longint      pending_block;
  logic [26:0] req_block_previous;
  logic [8:0]  req_tag_previous;

  task automatic present_beat();
    for (int m = 0; m < 4; m++)
      fill_tdata[32*m +: 32] = container(current.tag / 8, current.block * 32 + beat * 4 + m);
    fill_tlast  = (beat == 7);
    fill_tuser  = 9'(current.tag);
    fill_tvalid = 1'b1;
  endtask

  always @(negedge clk) begin
    // request handshake at the edge just passed
    if (request_pending) begin
      fill_t entry;
      entry.tag   = pending_tag;
      entry.block = pending_block;
      entry.due   = cycle + $urandom_range(12, latency_max);
      entry.hold  = (pending_tag / 8 == hold_track);
      entry.slow  = (pending_tag / 8 == slow_track);
      if (entry.hold)
        hold_track = -1;
      check("fabric", owed_tag[entry.tag], 0, $sformatf("second request for tag %0d", entry.tag));
      owed_tag[entry.tag] = 1'b1;
      owed.push_back(entry);
      request_block.push_back(pending_block);
      request_track.push_back(pending_tag / 8);
      requests++;
      if (first_request_cycle < 0)
        first_request_cycle = cycle;
    end
    if (rst_n && req_valid) begin
      check("request", int'(req_tag), int'(req_track) * 8 + int'(req_block[2:0]), "request tag");
      if (request_held) begin
        check("request", req_block, req_block_previous, "request held stable");
        check("request", req_tag, req_tag_previous, "request tag held stable");
      end else begin
        int t;
        t = int'(req_track);
        check("request", in_window(window_low[t], req_block)
                         || (in_window(window_previous[t], req_block) && cycle - window_changed[t] < 6), 1,
              $sformatf("request of block 0x%0h in the window of track %0d", req_block, t));
      end
    end
    req_ready          = ($urandom_range(0, 99) < ready_chance);
    request_pending    = rst_n && req_valid && req_ready;
    request_held       = rst_n && req_valid && !req_ready;
    pending_tag        = int'(req_tag);
    pending_block      = req_block;
    req_block_previous = req_block;
    req_tag_previous   = req_tag;

    // fill beats
    if (beat_pending) begin
      if (fill_tlast)
        last_tlast_cycle = cycle;
      fill_tvalid = 1'b0;
      if (!junk_mode) begin
        beat++;
        if (beat == 8) begin
          owed_tag[current.tag] = 1'b0;
          sending = 1'b0;
          if (current.hold)
            forbid_end = cycle + 10;
        end
        gap = current.slow ? 20 : $urandom_range(0, 2);
      end
    end
    if (junk_mode && junk_stop && beat == 7) begin
      junk_mode = 1'b0;
      junk_end  = last_tlast_cycle;
    end else if (junk_mode) begin
      current.tag   = $urandom_range(0, 511);
      current.block = $urandom();
      beat          = (beat + 1) % 8;
      present_beat();
    end else if (sending && gap > 0) begin
      gap--;
    end else if (sending) begin
      present_beat();
    end else if (owed.size() != 0) begin
      int pick;
      pick = -1;
      for (int i = 0; i < owed.size(); i++) begin
        if (owed[i].due <= cycle && (!owed[i].hold || fabric_hold_release) && (pick < 0 || $urandom_range(0, 1) == 1))
          pick = i;
      end
      if (pick >= 0) begin
        current = owed[pick];
        owed.delete(pick);
        sending = 1'b1;
        beat    = 0;
        gap     = 0;
        present_beat();
      end
    end
    beat_pending = fill_tvalid && fill_tready;
  end

  // Sends one fill with a tag that nothing owes.
  task automatic unexpected_fill(int tag, longint block);
    wait (!sending && !junk_mode);
    @(negedge clk);
    forbidden_tag = tag;
    current.tag   = tag;
    current.block = block;
    current.slow  = 1'b0;
    current.hold  = 1'b0;
    sending       = 1'b1;
    beat          = 0;
    gap           = 1;
    owed_tag[tag] = 1'b1;
    wait (!sending);
    repeat (30) @(negedge clk);
    forbidden_tag = -1;
  endtask

  // ---------------------------------------------------------------
  // Sequencer stand-in
  // ---------------------------------------------------------------

  logic mute_seen;
  int   unmuted;

  // A window query; the answer comes exactly two cycles later.
  task automatic query(int t, longint pos_int, longint ratio, bit active);
    longint taps;
    longint base;
    taps = taps_of(ratio);
    base = (pos_int - taps / 2 + 1) & 32'hFFFFFFFF;
    @(negedge clk);
    win_valid   = 1'b1;
    win_track   = 6'(t);
    win_pos_int = 32'(pos_int);
    win_ratio   = 21'(ratio);
    win_base    = 32'(base);
    win_taps    = 8'(taps);
    win_active  = active;
    @(negedge clk);
    win_valid = 1'b0;
    @(negedge clk);
    mute_seen = win_mute;
    if (active && !win_mute) begin
      longint first;
      longint last;
      unmuted++;
      first = base >> 5;
      last  = ((base + taps - 1) & 32'hFFFFFFFF) >> 5;
      for (longint b = first; b != ((last + 1) & (BLOCKS - 1)); b = (b + 1) & (BLOCKS - 1)) begin
        int slot;
        slot = int'(b % 8);
        check("window", in_window(window_low[t], b), 1, $sformatf("unmuted span block 0x%0h of track %0d", b, t));
        for (int w = 0; w < 16; w++)
          check("content", cache[t / 8][(t % 8) * 128 + slot * 16 + w], block_word(t, b, w),
                $sformatf("track %0d block 0x%0h word %0d", t, b, w));
      end
    end
    move_window(t, low_of(pos_int, ratio));
    if (active && !win_mute) begin
      longint first;
      longint last;
      first = base >> 5;
      last  = ((base + taps - 1) & 32'hFFFFFFFF) >> 5;
      for (longint b = first; b != ((last + 1) & (BLOCKS - 1)); b = (b + 1) & (BLOCKS - 1))
        protect[t][int'(b % 8)] = 1'b1;
    end
  endtask

  task automatic locate(int t, longint pos_int);
    @(negedge clk);
    locate_valid   = 1'b1;
    locate_track   = 6'(t);
    locate_pos_int = 32'(pos_int);
    @(negedge clk);
    locate_valid = 1'b0;
    if (!motion_mask[t])
      move_window(t, low_of(pos_int, 0));
  endtask

  // Waits until the fabric and the predictor have been quiet for a while.
  task automatic settle(int limit);
    int count;
    int quiet;
    count = 0;
    quiet = 0;
    while (quiet < 100 && count < limit) begin
      @(negedge clk);
      count++;
      if (owed.size() != 0 || sending || req_valid || fetch_busy || fill_wr_valid != 0 || fill_done_valid != 0)
        quiet = 0;
      else
        quiet++;
    end
    check("settle", quiet >= 100, 1, "activity settles");
  endtask

  task automatic expect_requests(string kind, int t, longint expected [$], string what);
    check(kind, request_block.size(), expected.size(), $sformatf("%s: request count", what));
    for (int i = 0; i < expected.size() && i < request_block.size(); i++) begin
      check(kind, request_track[i], t, $sformatf("%s: request %0d track", what, i));
      check(kind, request_block[i], expected[i] & (BLOCKS - 1), $sformatf("%s: request %0d block", what, i));
    end
    request_block.delete();
    request_track.delete();
  endtask

  // ---------------------------------------------------------------
  // Random motion
  // ---------------------------------------------------------------

  longint track_pos   [64];
  longint track_ratio [64];
  longint steps [4] = '{1, 16, 64, 700};

  task automatic random_sweep();
    for (int q = 0; q < 64; q++) begin
      int t;
      t = (q % 8) * 8 + q / 8;
      if (!motion_mask[t])
        continue;
      if ($urandom_range(0, 15) == 0)
        track_ratio[t] = $urandom_range(0, 6 * 65536) - 3 * 65536;
      else if ($urandom_range(0, 7) == 0)
        track_ratio[t] = -track_ratio[t];
      track_pos[t] = (track_pos[t] + track_ratio[t] * steps[$urandom_range(0, 3)]) & ((longint'(1) << 48) - 1);
      query(t, track_pos[t] >> 16, track_ratio[t], track_ratio[t] != 0);
    end
  endtask

  // ---------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------

  longint seed;
  longint release_cycle;
  longint expected [$];
  longint c;

  task automatic do_reset();
    rst_n = 1'b0;
    owed.delete();
    for (int i = 0; i < 512; i++)
      owed_tag[i] = 1'b0;
    sending = 1'b0;
    fill_tvalid = 1'b0;
    beat_pending = 1'b0;
    for (int k = 0; k < 8; k++) begin
      lane_word[k] = 0;
      done_wait[k] = 0;
    end
    for (int t = 0; t < 64; t++) begin
      window_low[t] = BLOCKS - 3;
      window_previous[t] = BLOCKS - 3;
      window_changed[t] = 0;
      for (int s = 0; s < 8; s++)
        protect[t][s] = 1'b0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  initial begin
    if (!$value$plusargs("corrupt=%s", corrupt))
      corrupt = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(int'(seed)));
    errors              = 0;
    stale_drops         = 0;
    unexpected_drops    = 0;
    stale_completions   = 0;
    cycle               = 0;
    ready_percent       = 70;
    ready_chance        = 60;
    latency_max         = 400;
    hold_track          = -1;
    slow_track          = -1;
    forbidden_tag       = -1;
    fabric_hold_release = 1'b0;
    junk_mode           = 1'b0;
    junk_stop           = 1'b0;
    forbid_end          = -1;
    first_request_cycle = -1;
    lane_writes         = 0;
    requests            = 0;
    unmuted             = 0;
    win_valid           = 1'b0;
    locate_valid        = 1'b0;
    motion_mask         = '0;
    req_ready           = 1'b0;
    fill_tvalid         = 1'b0;
    fill_done_valid     = '0;
    fill_done_track     = '0;
    fill_done_slot      = '0;
    fill_wr_ready       = '0;
    win_track           = '0;
    win_pos_int         = '0;
    win_ratio           = '0;
    win_base            = '0;
    win_taps            = '0;
    win_active          = 1'b0;
    locate_track        = '0;
    locate_pos_int      = '0;
    fill_tdata          = '0;
    fill_tlast          = 1'b0;
    fill_tuser          = '0;
    request_pending     = 1'b0;
    for (int k = 0; k < 8; k++)
      for (int a = 0; a < 1024; a++)
        cache[k][a] = '1;
    do_reset();

    // Drop window: stray beats for L_MAX cycles and through the next tlast
    junk_mode = 1'b1;
    beat = 2;
    repeat (1024 + 5) begin
      @(negedge clk);
      check("reset", fill_tready, 1, "fill_tready in the drop window");
      check("reset", req_valid, 0, "no request in the drop window");
      check("reset", fill_wr_valid, 0, "no fill word in the drop window");
    end
    junk_stop = 1'b1;
    wait (!junk_mode);
    settle(40000);
    check("reset", first_request_cycle > junk_end, 1, "first request after the straddling tlast");
    check("reset", first_request_cycle - release_cycle >= 1024, 1, "first request after L_MAX");
    check("reset", lane_writes, 512 * 16, "every reset window filled");
    check("cued", cued, '1, "all tracks cued after the reset fill");
    request_block.delete();
    request_track.delete();

    // Locate of a stopped track: nearest block first, forward
    locate(9, 32'h0001_0000);
    settle(20000);
    c = 32'h0001_0000 >> 5;
    expected = '{c, c + 1, c + 2, c + 3, c + 4, c - 1, c - 2, c - 3};
    expect_requests("order", 9, expected, "locate of a stopped track");
    check("cued", cued[9], 1, "located track cued");
    query(9, 32'h0001_0000 + 10, 0, 1'b1);
    check("mute", mute_seen, 0, "located span held");

    // A moving track's locate is left to its commit
    motion_mask[9] = 1'b1;
    locate(9, 32'h0800_0000);
    settle(2000);
    expected.delete();
    expect_requests("order", 9, expected, "locate of a moving track");
    check("cued", cued[9], 1, "moving track keeps its window");

    // Forward motion one block at a time
    for (int step = 1; step <= 3; step++) begin
      query(9, 32'h0001_0000 + 32 * step, 65536 * 2, 1'b1);
      check("mute", mute_seen, 0, $sformatf("forward step %0d held", step));
      settle(5000);
      expected = '{c + 4 + step};
      expect_requests("motion", 9, expected, $sformatf("forward step %0d", step));
    end

    // Reverse at unity: four blocks behind
    c = c + 3;
    query(9, c * 32 + 5, -65536, 1'b1);
    check("mute", mute_seen, 0, "reversal span held");
    settle(5000);
    expected = '{c - 4};
    expect_requests("motion", 9, expected, "reversal to unity backwards");
    query(9, (c - 1) * 32 + 30, -65536 * 3, 1'b1);
    settle(5000);
    expected = '{c - 5};
    expect_requests("motion", 9, expected, "reverse step");

    // Through zero below unity: the window stays
    c = c - 1;
    query(9, c * 32 + 16, 30000, 1'b1);
    settle(3000);
    expected = '{c + 4};
    expect_requests("motion", 9, expected, "slow forward after reverse");
    query(9, c * 32 + 16, -30000, 1'b1);
    query(9, c * 32 + 15, 0, 1'b1);
    query(9, c * 32 + 15, 20000, 1'b1);
    settle(3000);
    expected.delete();
    expect_requests("motion", 9, expected, "reversal through zero below unity");
    check("cued", cued[9], 1, "cued through zero");

    // Jumps show the request order backwards
    query(9, 32'h0400_0000, -65536 * 2, 1'b1);
    check("mute", mute_seen, 1, "span of a jump not held");
    settle(20000);
    c = 32'h0400_0000 >> 5;
    expected = '{c, c - 1, c - 2, c - 3, c - 4, c + 1, c + 2, c + 3};
    expect_requests("order", 9, expected, "jump backwards at speed");
    query(9, 32'h0500_0000, -30000, 1'b1);
    settle(20000);
    c = 32'h0500_0000 >> 5;
    expected = '{c, c - 1, c - 2, c - 3, c + 1, c + 2, c + 3, c + 4};
    expect_requests("order", 9, expected, "jump backwards below unity");
    motion_mask[9] = 1'b0;

    // Stale fill: its slot leaves the window while the fill is owed
    hold_track = 20;
    locate(20, 32'h0002_0000);
    repeat (300) @(negedge clk);
    locate(20, 32'h0900_0000);
    repeat (3000) @(negedge clk);
    check("drop", cued[20], 0, "slot of a held stale fill not requested");
    forbidden_tag = 20 * 8 + int'((32'h0002_0000 >> 5) % 8);
    forbid_end = -1;
    fabric_hold_release = 1'b1;
    settle(20000);
    fabric_hold_release = 1'b0;
    forbidden_tag = -1;
    check("drop", cued[20], 1, "stale slot refilled after its fill");
    query(20, 32'h0900_0000, 0, 1'b1);
    check("mute", mute_seen, 0, "span held after a stale fill");
    request_block.delete();
    request_track.delete();

    // Fill that goes stale while its words are written
    slow_track = 21;
    locate(21, 32'h0003_0000);
    wait (sending && current.tag / 8 == 21 && beat >= 2);
    slow_track = -1;
    locate(21, 32'h0A00_0000);
    settle(30000);
    check("cued", cued[21], 1, "slot refilled after a fill went stale");
    query(21, 32'h0A00_0000 + 7, 0, 1'b1);
    check("mute", mute_seen, 0, "span held after a fill went stale");
    request_block.delete();
    request_track.delete();

    // Late and unexpected fills are dropped
    unexpected_fill(33 * 8 + 2, 12345);
    unexpected_fill(20 * 8 + 5, 777);
    check("drop", cued[33] & cued[20], 1, "cued after unexpected fills");
    query(33, 0, 0, 1'b1);
    check("mute", mute_seen, 0, "span held after an unexpected fill");

    // Random motion with random fabric latency and order
    for (int t = 0; t < 64; t++) begin
      track_pos[t]   = longint'($urandom()) << 16;
      track_ratio[t] = $urandom_range(0, 4 * 65536) - 2 * 65536;
    end
    motion_mask = {$urandom(), $urandom()};
    latency_max = 900;
    for (int frame = 0; frame < 60; frame++) begin
      random_sweep();
      repeat ($urandom_range(100, 600)) @(negedge clk);
      for (int i = 0; i < 3; i++) begin
        int t;
        t = $urandom_range(0, 63);
        if (!motion_mask[t]) begin
          track_pos[t] = longint'($urandom()) << 16;
          locate(t, track_pos[t] >> 16);
        end
      end
      ready_percent = $urandom_range(30, 100);
      ready_chance  = $urandom_range(20, 100);
    end
    motion_mask = '0;
    ready_percent = 100;
    settle(60000);
    for (int t = 0; t < 64; t++)
      query(t, track_pos[t] >> 16, 0, 1'b1);
    settle(60000);
    check("cued", cued, '1, "all tracks cued after the random run");
    for (int t = 0; t < 64; t++) begin
      query(t, track_pos[t] >> 16, 0, 1'b1);
      check("mute", mute_seen, 0, $sformatf("span of track %0d held after the random run", t));
    end

    // Summary
    check("coverage", stale_drops > 0, 1, "stale fills dropped");
    check("coverage", unexpected_drops >= 2, 1, "unexpected fills dropped");
    check("coverage", stale_completions > 0, 1, "fills gone stale while written");
    $display("stale drops %0d, unexpected drops %0d, stale completions %0d",
             stale_drops, unexpected_drops, stale_completions);
    $display("requests %0d, lane words %0d, unmuted spans checked %0d", requests, lane_writes, unmuted);
    foreach (checks[kind])
      $display("checks %s %0d", kind, checks[kind]);
    if (corrupt != "" && !corrupt_done) begin
      $display("ERROR: no check of kind %s ran", corrupt);
      errors++;
    end
    if (errors != 0)
      $fatal(1, "fetch_tb FAILED with %0d errors", errors);
    $display("fetch_tb PASSED");
    $finish;
  end

  initial begin
    #(PERIOD * 3_000_000);
    $fatal(1, "fetch_tb timed out");
  end

endmodule
