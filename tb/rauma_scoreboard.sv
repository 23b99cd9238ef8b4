// ----------------------------------------------------------------
// rauma_scoreboard.sv
// Track model, output and fetch checks
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module rauma_scoreboard
  import rauma_sample_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         strobe,
  input  logic         out_valid,
  input  logic [2:0]   out_beat,
  input  logic [191:0] out_data,
  input  logic         req_valid,
  input  logic         req_ready,
  input  logic [5:0]   req_track,
  input  logic [26:0]  req_block,
  input  logic [8:0]   req_tag,
  input  logic         fill_tvalid,
  input  logic         fill_tready,
  input  logic [127:0] fill_tdata,
  input  logic         fill_tlast,
  input  logic [8:0]   fill_tuser
);

  // ----------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------

  localparam int TRACKS        = 64;
  localparam int LANES         = 8;
  localparam int L_MAX         = 1024;
  localparam int EARLY_LIMIT   = 1696;
  localparam int LATENCY_LIMIT = 1700;
  localparam int HOLD_MARGIN   = 64;
  localparam int WINDOW_GRACE  = 400;
  localparam int VECTORS       = 1024;

  // ----------------------------------------------------------------
  // Error reporting
  // ----------------------------------------------------------------

  longint unsigned cycle;
  int              errors;
  int              checked_frames;
  int              checked_values;
  int              muted_values;
  int              lenient_frames;
  string           first_error;

  function automatic void fail(input string message);
    errors++;
    if (first_error == "") first_error = message;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (errors == 41)
      $display("ERROR further errors suppressed");
  endfunction

  // ----------------------------------------------------------------
  // Kernel table and output arithmetic
  // ----------------------------------------------------------------

  logic [63:0] kernel [256];
  bit          kernel_known;

  function automatic longint saturate(input longint value, input int bits);
    longint high, low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low  = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint weight(input logic [63:0] table_word, input longint x);
    longint c2, c1, c0, t, v1, v2;
    if (x < 0 || x >= (longint'(1) <<< 24)) return 0;
    c2 = longint'($signed(table_word[63:46]));
    c1 = longint'($signed(table_word[45:24]));
    c0 = longint'($signed(table_word[23:0]));
    t  = x & 64'hFFFF;
    v1 = c1 + ((c2 * t) >>> 15);
    v2 = c0 + ((v1 * t) >>> 16);
    return saturate(v2, 24);
  endfunction

  function automatic int stretch16(input longint ratio);
    longint magnitude;
    int s16;
    magnitude = ratio < 0 ? -ratio : ratio;
    s16 = int'((magnitude + 4095) / 4096);
    if (s16 < 16) s16 = 16;
    if (s16 > 64) s16 = 64;
    return s16;
  endfunction

  function automatic int tap_count(input longint ratio);
    return 3 * stretch16(ratio);
  endfunction

  function automatic logic [31:0] span_base(input logic [47:0] position, input longint ratio);
    return position[47:16] - 32'(tap_count(ratio) / 2) + 32'd1;
  endfunction

  // Accumulator of one track at position p' and ratio r', shifted down to y
  function automatic longint track_y(input int track, input logic [47:0] position,
                                     input longint ratio, input bit alternate);
    int s16, taps, half;
    longint dx, k, x0, acc;
    logic [31:0] base;
    logic [63:0] word;
    longint x;
    s16 = stretch16(ratio);
    taps = 3 * s16;
    dx = (longint'(1) <<< 24) / longint'(taps);
    half = taps / 2;
    base = position[47:16] - 32'(half) + 32'd1;
    k = (longint'(half - 1) <<< 16) + longint'(position[15:0]);
    x0 = (longint'(1) <<< 23) - ((k * dx) >>> 16);
    acc = 0;
    for (int j = 0; j < taps; j++) begin
      x = x0 + longint'(j) * dx;
      if (x >= 0 && x < (longint'(1) <<< 24)) begin
        word = alternate ? alternate_segment(int'(x >>> 16)) : kernel[int'(x >>> 16)];
        acc += longint'(sample(track, base + 32'(j))) * weight(word, x);
      end
    end
    acc = (acc <<< 16) >>> 16;
    return acc >>> 14;
  endfunction

  function automatic longint track_value(input int track, input logic [47:0] position,
                                         input longint ratio, input bit alternate);
    longint y, z;
    y = track_y(track, position, ratio, alternate);
    z = y * ((longint'(1) <<< 20) / longint'(stretch16(ratio)));
    return saturate((z + (longint'(1) <<< 23)) >>> 24, 24);
  endfunction

  // A stopped position whose output at unity gain lies exactly halfway
  // between two integers, so that the rounding direction shows
  function automatic logic [47:0] tie_position(input int track, input logic [31:0] index,
                                               input bit negative);
    logic [47:0] position;
    longint y;
    for (int step = 0; step < 4096; step++) begin
      position = {index + 32'(step / 256), 16'(step * 257)};
      y = track_y(track, position, 0, 1'b0);
      if ((y & 255) == 128 && (y < 0) == negative) return position;
    end
    fail($sformatf("no rounding tie found for track %0d", track));
    return {index, 16'h0};
  endfunction

  // ----------------------------------------------------------------
  // Model check against the generated vectors
  // ----------------------------------------------------------------

  logic [111:0] vectors [VECTORS];

  task automatic check_vectors(input logic [63:0] reference [256]);
    int count, bad;
    logic [63:0] saved [256];
    longint got, want;
    logic [47:0] position;
    logic [23:0] ratio;
    count = 0;
    bad = 0;
    foreach (vectors[i]) vectors[i] = '1;
    $readmemh("tb/model_vectors.hex", vectors);
    saved = kernel;
    kernel = reference;
    foreach (vectors[i]) begin
      if (vectors[i] === '1) break;
      count++;
      position = vectors[i][95:48];
      ratio = vectors[i][47:24];
      want = longint'($signed(vectors[i][23:0]));
      got = track_value(int'(vectors[i][103:96]), position, longint'($signed(ratio)),
                        vectors[i][111:108] != 0);
      if (got != want) begin
        bad++;
        fail($sformatf("model vector %0d: track %0d position %h ratio %0d gives %0d, expected %0d",
                       i, vectors[i][103:96], position, $signed(ratio), got, want));
      end
    end
    kernel = saved;
    if (count < 200) fail($sformatf("model vectors: only %0d read", count));
    $display("model vectors: %0d checked, %0d mismatches", count, bad);
  endtask

  // ----------------------------------------------------------------
  // Track state
  // ----------------------------------------------------------------

  longint      ratio     [TRACKS];
  longint      target    [TRACKS];
  longint      ramp      [TRACKS];
  logic [47:0] position  [TRACKS];
  bit          valid     [TRACKS];
  bit          moving    [TRACKS];
  longint      held      [TRACKS];

  bit          staged_target_flag   [TRACKS];
  bit          staged_ramp_flag     [TRACKS];
  bit          staged_position_flag [TRACKS];
  longint      staged_target        [TRACKS];
  longint      staged_ramp          [TRACKS];
  logic [31:0] staged_index         [TRACKS];
  logic [15:0] staged_fraction      [TRACKS];
  logic [3:0]  commit_pending;
  logic [3:0]  last_applied;
  longint unsigned last_frame_edge;

  bit          must_play    [TRACKS];

  // ----------------------------------------------------------------
  // Fetch window model
  // ----------------------------------------------------------------

  bit              window_set       [TRACKS];
  logic [26:0]     window_low       [TRACKS];
  bit              previous_set     [TRACKS];
  logic [26:0]     previous_low     [TRACKS];
  longint unsigned window_changed   [TRACKS];
  longint unsigned slot_since       [TRACKS][8];
  logic [26:0]     request_block    [TRACKS][8];
  longint unsigned request_edge     [TRACKS][8];
  bit              request_open     [TRACKS][8];
  bit              delivered        [TRACKS][8];
  logic [26:0]     delivered_block  [TRACKS][8];
  longint unsigned delivered_edge   [TRACKS][8];
  longint unsigned delivered_request[TRACKS][8];

  function automatic logic [26:0] low_for(input logic [31:0] index, input longint ratio);
    logic [26:0] current;
    current = index[31:5];
    return ratio <= -65536 ? current - 27'd4 : current - 27'd3;
  endfunction

  function automatic bit in_window(input bit set, input logic [26:0] low, input logic [26:0] block);
    logic [26:0] offset;
    offset = block - low;
    return set && offset < 27'd8;
  endfunction

  function automatic void move_window(input int track, input logic [31:0] index, input longint ratio);
    logic [26:0] low;
    low = low_for(index, ratio);
    if (window_set[track] && low == window_low[track]) return;
    for (int s = 0; s < 8; s++) begin
      logic [26:0] old_block, new_block;
      old_block = window_low[track] + 27'((s - int'(window_low[track][2:0])) & 7);
      new_block = low + 27'((s - int'(low[2:0])) & 7);
      if (!window_set[track] || old_block != new_block)
        slot_since[track][s] = cycle;
    end
    previous_set[track] = window_set[track];
    previous_low[track] = window_low[track];
    window_changed[track] = cycle;
    window_set[track] = 1;
    window_low[track] = low;
  endfunction

  // The span counts as held only if every block arrived well before the sweep
  // in a fill that was requested after the block last entered the window.
  function automatic bit span_held(input int track, input logic [31:0] base, input int taps,
                                   input longint unsigned edge_cycle);
    logic [26:0] first, last, block;
    int slot;
    first = base[31:5];
    last = 27'((base + 32'(taps - 1)) >> 5);
    block = first;
    forever begin
      slot = int'(block[2:0]);
      if (!in_window(window_set[track], window_low[track], block)) return 0;
      if (!delivered[track][slot] || delivered_block[track][slot] != block) return 0;
      if (delivered_edge[track][slot] + HOLD_MARGIN > edge_cycle) return 0;
      if (delivered_request[track][slot] < slot_since[track][slot]) return 0;
      if (block == last) break;
      block = block + 27'd1;
    end
    return 1;
  endfunction

  function automatic void check_cued(input logic [63:0] cued);
    for (int t = 0; t < TRACKS; t++)
      if (window_delivered(t) && !cued[t])
        fail($sformatf("track %0d not cued although its window was delivered", t));
  endfunction

  function automatic bit window_delivered(input int track);
    if (!window_set[track]) return 0;
    for (int s = 0; s < 8; s++) begin
      logic [26:0] block;
      block = window_low[track] + 27'((s - int'(window_low[track][2:0])) & 7);
      if (!delivered[track][s] || delivered_block[track][s] != block) return 0;
      if (delivered_edge[track][s] + HOLD_MARGIN > cycle) return 0;
      if (delivered_request[track][s] < slot_since[track][s]) return 0;
    end
    return 1;
  endfunction

  // ----------------------------------------------------------------
  // Host side of the model
  // ----------------------------------------------------------------

  // A write that straddles an accepted strobe is ambiguous when a commit
  // for its channel was captured at that strobe.
  function automatic void check_straddle(input longint unsigned issue_edge, input int channel,
                                         input string what);
    if (last_frame_edge > issue_edge && (channel < 0 || last_applied[channel]))
      fail($sformatf("testbench timing: %s straddles the strobe at %0d", what, last_frame_edge));
  endfunction

  function automatic void stage_target(input int track, input longint value,
                                       input longint unsigned issue_edge);
    check_straddle(issue_edge, track / 16, "TARGET write");
    staged_target_flag[track] = 1;
    staged_target[track] = value;
  endfunction

  function automatic void stage_ramp(input int track, input longint value,
                                     input longint unsigned issue_edge);
    check_straddle(issue_edge, track / 16, "RAMP write");
    staged_ramp_flag[track] = 1;
    staged_ramp[track] = value & 16'hFFFF;
  endfunction

  // POS_INT stages the locate; the fraction is whatever POS_FRAC holds at the commit
  function automatic void stage_position(input int track, input logic [31:0] index,
                                         input longint unsigned issue_edge);
    check_straddle(issue_edge, track / 16, "POS_INT write");
    staged_position_flag[track] = 1;
    staged_index[track] = index;
  endfunction

  function automatic void stage_fraction(input int track, input logic [15:0] value,
                                         input longint unsigned issue_edge);
    check_straddle(issue_edge, track / 16, "POS_FRAC write");
    staged_fraction[track] = value;
  endfunction

  function automatic void locate_issue(input int track, input logic [31:0] index);
    if (!moving[track]) move_window(track, index, 0);
  endfunction

  function automatic void commit(input logic [3:0] channels, input longint unsigned issue_edge);
    check_straddle(issue_edge, -1, "COMMIT write");
    commit_pending |= channels;
  endfunction

  function automatic void load_segment(input int seg, input logic [63:0] word);
    kernel[seg] = word;
  endfunction

  // ----------------------------------------------------------------
  // Frame records
  // ----------------------------------------------------------------

  typedef struct {
    longint unsigned edge_cycle;
    int              number;
    int              beats;
    logic [191:0]    data [8];
    bit              active [TRACKS];
    bit              hold_ok [TRACKS];
    bit              play [TRACKS];
    int              taps [TRACKS];
    longint          wanted [TRACKS];
  } frame_t;

  frame_t          frames [$];
  frame_t          done_frame;
  int              frames_done;
  int              reset_count;
  bit              armed;
  int              frame_number;
  int              frames_since_reset;
  longint          slot_delay;
  int              latency_max;
  longint unsigned release_edge;
  longint unsigned reset_edge;
  bit              in_reset;
  bit              strobe_last;
  longint unsigned accepted_edge;
  bit              accepted_any;
  int              strobe_ignored;
  int              lane_taps [LANES];
  bit              lane_exact [LANES];
  bit              lane_ran [LANES];
  longint          lane_last [LANES];
  bit              lane_stale [LANES];
  int              lane_cycles_max;

  function automatic void reset_model();
    for (int t = 0; t < TRACKS; t++) begin
      ratio[t] = 0;
      target[t] = 0;
      ramp[t] = 0;
      position[t] = 0;
      valid[t] = 0;
      moving[t] = 0;
      held[t] = 0;
      staged_target_flag[t] = 0;
      staged_ramp_flag[t] = 0;
      staged_position_flag[t] = 0;
      staged_target[t] = 0;
      staged_ramp[t] = 0;
      staged_index[t] = 0;
      staged_fraction[t] = 0;
      must_play[t] = 0;
      // Position 0 after reset, so the window starts around block 0
      window_set[t] = 1;
      previous_set[t] = 0;
      window_low[t] = low_for(32'd0, 0);
      previous_low[t] = 0;
      window_changed[t] = cycle;
      for (int s = 0; s < 8; s++) begin
        slot_since[t][s] = cycle;
        request_open[t][s] = 0;
        delivered[t][s] = 0;
        request_block[t][s] = 0;
        request_edge[t][s] = 0;
        delivered_block[t][s] = 0;
        delivered_edge[t][s] = 0;
        delivered_request[t][s] = 0;
      end
    end
    for (int k = 0; k < LANES; k++) begin
      lane_last[k] = 0;
      lane_stale[k] = 0;
      lane_ran[k] = 0;
      lane_taps[k] = 0;
      lane_exact[k] = 0;
    end
    commit_pending = 0;
    last_applied = 0;
    frames.delete();
    accepted_any = 0;
    frames_since_reset = 0;
  endfunction

  function automatic void frame_start();
    frame_t      frame;
    logic [3:0]  applied;
    bit          commit_now, located, visited;
    longint      r, g, m, r_next;
    logic [47:0] p_next;

    applied = commit_pending;
    commit_pending = 0;
    last_applied = applied;
    last_frame_edge = cycle;
    frame.edge_cycle = cycle;
    frame.number = frame_number;
    frame.beats = 0;
    frame_number++;
    frames_since_reset++;

    for (int t = 0; t < TRACKS; t++) begin
      commit_now = applied[t / 16];
      visited = commit_now || moving[t];
      located = 0;
      if (!valid[t]) begin
        ratio[t] = 0;
        target[t] = 0;
        ramp[t] = 0;
        position[t] = 0;
      end
      if (commit_now) begin
        if (staged_target_flag[t]) target[t] = staged_target[t];
        if (staged_ramp_flag[t]) ramp[t] = staged_ramp[t];
        located = staged_position_flag[t];
        staged_target_flag[t] = 0;
        staged_ramp_flag[t] = 0;
        staged_position_flag[t] = 0;
      end

      r = ratio[t];
      g = target[t];
      m = ramp[t];
      if (m == 0) r_next = g;
      else if (g > r) r_next = (r + m < g) ? r + m : g;
      else if (g < r) r_next = (r - m > g) ? r - m : g;
      else r_next = r;

      p_next = located ? {staged_index[t], staged_fraction[t]} : position[t] + 48'(r_next);

      frame.active[t] = (r != 0) || (r_next != 0) || located;
      frame.play[t] = must_play[t];
      frame.hold_ok[t] = 0;
      frame.taps[t] = 0;
      frame.wanted[t] = 0;
      if (frame.active[t]) begin
        frame.taps[t] = tap_count(r_next);
        frame.wanted[t] = kernel_known ? track_value(t, p_next, r_next, 1'b0) : 0;
        frame.hold_ok[t] = span_held(t, span_base(p_next, r_next), frame.taps[t], cycle);
        must_play[t] = 0;
      end

      if (visited) begin
        ratio[t] = r_next;
        position[t] = p_next;
        valid[t] = 1;
        moving[t] = (r_next != 0) || (g != r_next);
        move_window(t, p_next[47:16], r_next);
      end
    end
    frames.push_back(frame);
  endfunction

  // Checks of one frame once its muted bits are known; have_muted = 0 means
  // the readout was lost, so a zero output is accepted from any track.
  function automatic void check_frame(input bit have_muted, input logic [63:0] muted);
    frame_t frame;
    longint got;
    int lane, local_track, first_unmuted, sum;
    bit any_muted_in_lane [LANES];
    frame = done_frame;
    checked_frames++;
    if (!have_muted) lenient_frames++;
    for (int k = 0; k < LANES; k++) begin
      lane_taps[k] = 0;
      lane_exact[k] = 1;
      any_muted_in_lane[k] = 0;
    end
    for (int t = 0; t < TRACKS; t++) begin
      lane = t / 8;
      local_track = t % 8;
      got = longint'($signed(frame.data[lane][24 * local_track +: 24]));
      checked_values++;
      if (!frame.active[t]) begin
        if (have_muted && muted[t])
          fail($sformatf("frame %0d: track %0d muted but not computed", frame.number, t));
        if (got != held[t])
          fail($sformatf("frame %0d: track %0d held value %0d, expected %0d",
                         frame.number, t, got, held[t]));
        continue;
      end
      if (!kernel_known) begin
        held[t] = got;
        continue;
      end
      if (have_muted && muted[t]) begin
        muted_values++;
        any_muted_in_lane[lane] = 1;
        if (got != 0)
          fail($sformatf("frame %0d: track %0d muted but gives %0d", frame.number, t, got));
        if (frame.play[t])
          fail($sformatf("frame %0d: track %0d muted in its first frame after cue", frame.number, t));
        else if (frame.hold_ok[t])
          fail($sformatf("frame %0d: track %0d muted although its span was held", frame.number, t));
        held[t] = 0;
      end else if (!have_muted && got == 0 && frame.wanted[t] != 0) begin
        held[t] = 0;
        any_muted_in_lane[lane] = 1;
      end else begin
        if (got != frame.wanted[t])
          fail($sformatf("frame %0d: track %0d gives %0d, expected %0d (ratio %0d position %h)",
                         frame.number, t, got, frame.wanted[t], ratio[t], position[t]));
        held[t] = got;
        lane_taps[lane] += frame.taps[t];
      end
    end

    // Lane time is exact when no descriptor can arrive after the lane has drained
    for (int k = 0; k < LANES; k++) begin
      lane_ran[k] = lane_taps[k] != 0;
      first_unmuted = -1;
      sum = 0;
      lane_exact[k] = !any_muted_in_lane[k] && have_muted;
      for (int i = 0; i < 8; i++) begin
        int t;
        t = 8 * k + i;
        if (!frame.active[t] || (have_muted && muted[t])) continue;
        if (first_unmuted < 0) first_unmuted = i;
        else if (sum < 16 * (i - first_unmuted) + 24) lane_exact[k] = 0;
        sum += frame.taps[t];
      end
    end
  endfunction

  function automatic void check_lane_cycles(input int lane, input logic [31:0] value);
    longint v;
    v = longint'(value[15:0]);
    if (value[31:16] != 0)
      fail($sformatf("LANE_CYCLES[%0d] upper bits %h", lane, value[31:16]));
    if (v > lane_cycles_max) lane_cycles_max = int'(v);
    if (!lane_ran[lane]) begin
      if (v != lane_last[lane] && !lane_stale[lane])
        fail($sformatf("LANE_CYCLES[%0d] = %0d changed in a frame without taps (was %0d)",
                       lane, v, lane_last[lane]));
    end else if (lane_exact[lane]) begin
      if (v != lane_taps[lane])
        fail($sformatf("LANE_CYCLES[%0d] = %0d, expected %0d taps", lane, v, lane_taps[lane]));
    end else if (v < lane_taps[lane] || v > LATENCY_LIMIT) begin
      fail($sformatf("LANE_CYCLES[%0d] = %0d outside %0d .. %0d", lane, v, lane_taps[lane],
                     LATENCY_LIMIT));
    end
    lane_last[lane] = v;
    lane_stale[lane] = 0;
  endfunction

  // A frame went by without LANE_CYCLES being read
  function automatic void forget_lane_cycles();
    for (int k = 0; k < LANES; k++) lane_stale[k] = 1;
  endfunction

  // ----------------------------------------------------------------
  // Port monitor
  // ----------------------------------------------------------------

  logic [127:0] fill_words [8];
  int           fill_beat;
  bit           fill_good;
  logic [8:0]   fill_tag;
  int           unsolicited_fills;
  int           good_fills;
  int           requests;

  initial begin
    cycle = 0;
    errors = 0;
    first_error = "";
    frames_done = 0;
    reset_count = 0;
    armed = 0;
    checked_frames = 0;
    checked_values = 0;
    muted_values = 0;
    lenient_frames = 0;
    frame_number = 0;
    slot_delay = -1;
    latency_max = 0;
    release_edge = 0;
    reset_edge = 0;
    in_reset = 1;
    strobe_last = 0;
    accepted_edge = 0;
    strobe_ignored = 0;
    fill_beat = 0;
    fill_good = 0;
    fill_tag = 0;
    unsolicited_fills = 0;
    good_fills = 0;
    requests = 0;
    kernel_known = 0;
    last_frame_edge = 0;
    lane_cycles_max = 0;
    foreach (kernel[i]) kernel[i] = 0;
    reset_model();
  end

  always @(posedge clk) begin
    cycle++;

    // Core reset; nothing is judged before the first one
    if (rst_n !== 1'b1 || !armed) begin
      if (!in_reset) reset_count++;
      if (!in_reset || frames.size() != 0) reset_model();
      if (!armed || !in_reset || reset_edge == 0) reset_edge = armed ? cycle : 0;
      in_reset = 1;
      if (out_valid === 1'b1 && reset_edge != 0 && cycle > reset_edge + 2)
        fail("out_valid high while the core is in reset");
    end else if (in_reset) begin
      in_reset = 0;
      release_edge = cycle;
    end

    // Strobe
    if (!in_reset && strobe === 1'b1 && strobe_last !== 1'b1) begin
      if (cycle < release_edge + 8)
        fail("testbench timing: strobe within eight cycles of the core reset release");
      else if (accepted_any && cycle - accepted_edge < EARLY_LIMIT)
        strobe_ignored++;
      else begin
        accepted_any = 1;
        accepted_edge = cycle;
        frame_start();
      end
    end
    strobe_last = strobe;

    // Output slot
    if (!in_reset && out_valid === 1'b1) begin
      if (frames.size() == 0) begin
        fail("out_valid outside an output slot");
      end else begin
        longint offset;
        offset = longint'(cycle - frames[0].edge_cycle);
        if (int'(out_beat) != frames[0].beats)
          fail($sformatf("frame %0d: beat %0d, expected %0d", frames[0].number, out_beat,
                         frames[0].beats));
        if (slot_delay < 0) slot_delay = offset - frames[0].beats;
        else if (offset != slot_delay + frames[0].beats)
          fail($sformatf("frame %0d: beat %0d at offset %0d, expected %0d", frames[0].number,
                         out_beat, offset, slot_delay + frames[0].beats));
        frames[0].data[frames[0].beats & 7] = out_data;
        frames[0].beats++;
        if (frames[0].beats == 8) begin
          if (int'(offset) + 1 > latency_max) latency_max = int'(offset) + 1;
          if (offset + 1 > LATENCY_LIMIT)
            fail($sformatf("frame %0d: last beat %0d cycles after the strobe", frames[0].number,
                           offset + 1));
          done_frame = frames[0];
          frames.delete(0);
          frames_done++;
        end
      end
    end
    if (!in_reset && frames.size() != 0 && frames[0].beats == 0 &&
        longint'(cycle - frames[0].edge_cycle) > (slot_delay >= 0 ? slot_delay + 2 : LATENCY_LIMIT)) begin
      fail($sformatf("frame %0d: no output slot", frames[0].number));
      frames.delete(0);
    end

    // Requests
    if (req_valid === 1'b1 && req_ready === 1'b1 && !in_reset) begin
      int t, s;
      requests++;
      t = int'(req_track);
      s = int'(req_block[2:0]);
      if (cycle < release_edge + L_MAX)
        fail($sformatf("request %h inside the drop window after reset", req_tag));
      if (req_tag != {req_track, req_block[2:0]})
        fail($sformatf("request tag %h for track %0d block %h", req_tag, t, req_block));
      if (request_open[t][s])
        fail($sformatf("track %0d slot %0d requested again while its fill is outstanding", t, s));
      if (!in_window(window_set[t], window_low[t], req_block) &&
          !(cycle < window_changed[t] + WINDOW_GRACE &&
            in_window(previous_set[t], previous_low[t], req_block)))
        fail($sformatf("track %0d requests block %h outside its window %h", t, req_block,
                       window_low[t]));
      request_open[t][s] = 1;
      request_block[t][s] = req_block;
      request_edge[t][s] = cycle;
      delivered[t][s] = 0;
    end

    // Fills, framed whether or not the core is in reset
    if (armed && fill_tvalid === 1'b1 && fill_tready === 1'b1) begin
      int t, s;
      t = int'(fill_tuser[8:3]);
      s = int'(fill_tuser[2:0]);
      if (fill_beat == 0) begin
        fill_tag = fill_tuser;
        fill_good = request_open[t][s];
      end
      if (fill_tuser != fill_tag) fill_good = 0;
      if (fill_good) begin
        for (int m = 0; m < 4; m++) begin
          logic [31:0] index;
          index = {request_block[t][s], 5'(4 * fill_beat + m)};
          if (fill_tdata[32 * m +: 32] != sample_container(t, index)) fill_good = 0;
        end
      end
      fill_beat++;
      if (fill_tlast === 1'b1) begin
        if (fill_beat != 8) fail($sformatf("fill %h has %0d beats", fill_tag, fill_beat));
        if (request_open[t][s]) begin
          request_open[t][s] = 0;
          if (fill_good) begin
            good_fills++;
            delivered[t][s] = 1;
            delivered_block[t][s] = request_block[t][s];
            delivered_edge[t][s] = cycle;
            delivered_request[t][s] = request_edge[t][s];
          end
        end else begin
          unsolicited_fills++;
        end
        fill_beat = 0;
      end
    end

    // Drop window after reset
    if (!in_reset && cycle > release_edge + 4 && cycle < release_edge + L_MAX) begin
      if (fill_tready !== 1'b1) fail("fill_tready low inside the drop window after reset");
      if (req_valid === 1'b1) fail("req_valid high inside the drop window after reset");
    end
  end

endmodule
