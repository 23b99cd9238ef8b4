// ----------------------------------------------------------------
// rauma_fetch.sv
// Fetch predictor with per-track sample windows
// ----------------------------------------------------------------

module rauma_fetch (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  output logic          req_valid,
  input  logic          req_ready,
  output logic [5:0]    req_track,
  output logic [26:0]   req_block,
  output logic [8:0]    req_tag,
  input  logic          fill_tvalid,
  output logic          fill_tready,
  input  logic [127:0]  fill_tdata,
  input  logic          fill_tlast,
  input  logic [8:0]    fill_tuser,

  output logic [7:0]    fill_wr_valid,
  output logic [9:0]    fill_wr_addr,
  output logic [63:0]   fill_wr_data,
  input  logic [7:0]    fill_wr_ready,
  input  logic [7:0]    fill_done_valid,
  input  logic [23:0]   fill_done_track,
  input  logic [23:0]   fill_done_slot,

  input  logic          win_valid,
  input  logic [5:0]    win_track,
  input  logic [31:0]   win_pos_int,
  input  logic [20:0]   win_ratio,
  input  logic [31:0]   win_base,
  input  logic [7:0]    win_taps,
  input  logic          win_active,
  output logic          win_mute,
  input  logic          locate_valid,
  input  logic [5:0]    locate_track,
  input  logic [31:0]   locate_pos_int,
  input  logic [63:0]   motion_mask,
  output logic [63:0]   cued,
  output logic          fetch_busy,
  output logic          cue_event
);

  // ---------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------

  localparam int                 L_MAX            = 1024;
  localparam logic signed [20:0] RATIO_BACK_UNITY = -21'sd65536;

  // The window low block is kept XOR-ed with the reset window (position 0,
  // three blocks behind), so that every window register resets to zero.
  localparam logic [26:0]        RESET_LOW        = 27'h7FFFFFD;

  typedef enum logic [1:0] {
    REQ_IDLE,
    REQ_SLOT,
    REQ_ISSUE,
    REQ_WAIT
  } req_state_t;

  // ---------------------------------------------------------------
  // Slot rotation helpers
  // ---------------------------------------------------------------

  function automatic logic [7:0] slots_to_offsets(logic [7:0] slots, logic [2:0] low);
    logic [15:0] doubled;
    doubled = {slots, slots} >> low;
    return doubled[7:0];
  endfunction

  function automatic logic [7:0] offsets_to_slots(logic [7:0] offsets, logic [2:0] low);
    logic [15:0] doubled;
    doubled = {offsets, offsets} << low;
    return doubled[15:8];
  endfunction

  // ---------------------------------------------------------------
  // Track state
  // ---------------------------------------------------------------

  // Each slot is two bits: busy (a fill is owed) and mark. With busy low
  // the mark means valid, with busy high it means stale.
  logic [26:0] low_store [64];
  logic [63:0] fast_reverse;
  logic [63:0] reverse;
  logic [7:0]  slot_busy [64];
  logic [7:0]  slot_mark [64];
  logic [63:0] slot_full;

  // ---------------------------------------------------------------
  // Shared state read port
  // ---------------------------------------------------------------

  logic        query_valid;
  logic [5:0]  query_track;
  logic        beat_check;
  logic [5:0]  beat_track;
  logic [5:0]  issue_track;
  logic [26:0] issue_low;
  logic [2:0]  issue_offset;
  logic [5:0]  read_track;
  logic [26:0] read_low;
  logic [7:0]  read_busy;
  logic [7:0]  read_mark;
  logic        read_reverse;
  logic        read_fast_reverse;

  // Window queries come first, then the tag check of a new fill, then the
  // request issue.
  assign read_track = query_valid ? query_track : (beat_check ? beat_track : issue_track);

  assign read_low          = low_store[read_track] ^ RESET_LOW;
  assign read_busy         = slot_busy[read_track];
  assign read_mark         = slot_mark[read_track];
  assign read_reverse      = reverse[read_track];
  assign read_fast_reverse = fast_reverse[read_track];

  // ---------------------------------------------------------------
  // Window query
  // ---------------------------------------------------------------

  logic [26:0] query_current;
  logic [20:0] query_ratio;
  logic        query_check;
  logic [7:0]  query_last;

  assign query_valid   = win_valid | locate_valid;
  assign query_track   = win_valid ? win_track : locate_track;
  assign query_current = win_valid ? win_pos_int[31:5] : locate_pos_int[31:5];
  assign query_ratio   = win_valid ? win_ratio : 21'd0;
  assign query_check   = win_valid & win_active;
  assign query_last    = win_base[7:0] + win_taps - 8'd1;

  logic        check_valid;
  logic        check_moving;
  logic [5:0]  check_track;
  logic        check_active;
  logic [26:0] check_current;
  logic        check_fast_reverse;
  logic        check_reverse;
  logic [26:0] check_first;
  logic [2:0]  check_extent;
  logic [26:0] check_low;
  logic [7:0]  check_held;
  logic        check_clk;

  // The check and update stages load only while an entry enters or leaves
  // them, as the sequencer stages do.
  rauma_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (query_valid | check_valid),
    .test_enable (test_mode),
    .gclk        (check_clk)
  );

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid        <= 1'b0;
      check_moving       <= 1'b0;
      check_track        <= '0;
      check_active       <= 1'b0;
      check_current      <= '0;
      check_fast_reverse <= 1'b0;
      check_reverse      <= 1'b0;
      check_first        <= '0;
      check_extent       <= '0;
      check_low          <= '0;
      check_held         <= '0;
    end else begin
      check_valid        <= query_valid;
      check_moving       <= ~win_valid & motion_mask[locate_track];
      check_track        <= query_track;
      check_active       <= query_check;
      check_current      <= query_current;
      check_fast_reverse <= $signed(query_ratio) <= RATIO_BACK_UNITY;
      check_reverse      <= query_ratio[20];
      check_first        <= win_base[31:5];
      check_extent       <= query_last[7:5] - win_base[7:5];
      check_low          <= read_low;
      check_held         <= ~read_busy & read_mark;
    end
  end

  // ---------------------------------------------------------------
  // Span check and window move
  // ---------------------------------------------------------------

  logic [26:0] span_offset;
  logic [3:0]  span_end;
  logic        span_inside;
  logic [7:0]  span_needed;
  logic [7:0]  span_held;
  logic        span_complete;

  assign span_offset = check_first - check_low;
  assign span_end    = {1'b0, span_offset[2:0]} + {1'b0, check_extent};
  assign span_inside = (span_offset[26:3] == '0) & ~span_end[3];
  assign span_held   = slots_to_offsets(check_held, check_low[2:0]);

  always_comb begin
    for (int i = 0; i < 8; i++)
      span_needed[i] = (i >= int'(span_offset[2:0])) & (i <= int'(span_end[2:0]));
  end

  assign span_complete = span_inside & ((span_held & span_needed) == span_needed);

  logic        update_valid;
  logic [5:0]  update_track;
  logic [26:0] update_low;
  logic [2:0]  update_old_slot;
  logic [26:0] update_move;
  logic        update_fast_reverse;
  logic        update_reverse;
  logic        update_clk;

  rauma_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (check_valid | update_valid),
    .test_enable (test_mode),
    .gclk        (update_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_mute            <= 1'b0;
      update_valid        <= 1'b0;
      update_track        <= '0;
      update_low          <= '0;
      update_old_slot     <= '0;
      update_move         <= '0;
      update_fast_reverse <= 1'b0;
      update_reverse      <= 1'b0;
    end else begin
      win_mute            <= check_active & ~span_complete;
      update_valid        <= check_valid & ~check_moving;
      update_track        <= check_track;
      update_low          <= check_current - (check_fast_reverse ? 27'd4 : 27'd3);
      update_old_slot     <= check_low[2:0];
      update_move         <= check_current - check_low - (check_fast_reverse ? 27'd4 : 27'd3);
      update_fast_reverse <= check_fast_reverse;
      update_reverse      <= check_reverse;
    end
  end

  // ---------------------------------------------------------------
  // Window registers
  // ---------------------------------------------------------------

  logic [7:0] leave_offsets;
  logic [7:0] leave_slots;

  always_comb begin
    if (update_move == '0)
      leave_offsets = 8'h00;
    else if (update_move < 27'd8)
      leave_offsets = ~(8'hFF << update_move[2:0]);
    else if (update_move > 27'h7FFFFF8)
      leave_offsets = ~(8'hFF >> (4'd8 - {1'b0, update_move[2:0]}));
    else
      leave_offsets = 8'hFF;
  end

  assign leave_slots = offsets_to_slots(leave_offsets, update_old_slot);

  for (genvar t = 0; t < 64; t++) begin : g_window
    logic        window_clk;
    logic [26:0] low_q;
    logic        fast_reverse_q;
    logic        reverse_q;

    rauma_clock_gate u_window_gate (
      .clk         (clk),
      .enable      (update_valid & (update_track == 6'(t))),
      .test_enable (test_mode),
      .gclk        (window_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        low_q          <= '0;
        fast_reverse_q <= 1'b0;
        reverse_q      <= 1'b0;
      end else begin
        low_q          <= update_low ^ RESET_LOW;
        fast_reverse_q <= update_fast_reverse;
        reverse_q      <= update_reverse;
      end
    end

    assign low_store[t]    = low_q;
    assign fast_reverse[t] = fast_reverse_q;
    assign reverse[t]      = reverse_q;
  end

  // ---------------------------------------------------------------
  // Drop window after reset
  // ---------------------------------------------------------------

  logic [9:0] drop_count;
  logic       drop_counted;
  logic       drop_done;
  logic       drop_mode;
  logic       in_fill;
  logic       beat_accept;
  logic       in_fill_next;
  logic       fill_stall;

  assign beat_accept  = fill_tvalid & ~fill_stall;
  assign in_fill_next = beat_accept ? ~fill_tlast : in_fill;
  assign drop_mode    = ~drop_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count   <= '0;
      drop_counted <= 1'b0;
      drop_done    <= 1'b0;
      in_fill      <= 1'b0;
    end else begin
      in_fill <= in_fill_next;
      if (!drop_counted) begin
        drop_count <= drop_count + 10'd1;
        if (drop_count == 10'(L_MAX - 1))
          drop_counted <= 1'b1;
      end
      if (drop_counted & ~in_fill_next)
        drop_done <= 1'b1;
    end
  end

  // ---------------------------------------------------------------
  // Fill beat register
  // ---------------------------------------------------------------

  logic        beat_valid;
  logic        beat_checked;
  logic [95:0] beat_data;
  logic        beat_last;
  logic [8:0]  beat_tag;
  logic [2:0]  beat_index;
  logic        beat_half;
  logic        beat_inside;
  logic        fill_keep;
  logic        fill_clear;

  logic [2:0]  beat_slot;
  logic [2:0]  beat_lane;
  logic        beat_take;
  logic        beat_send;
  logic        beat_release;
  logic        beat_pop;
  logic        beat_load;
  logic        word_ready;
  logic        drop_request;
  logic        ready_stall;

  assign beat_track = beat_tag[8:3];
  assign beat_slot  = beat_tag[2:0];
  assign beat_lane  = beat_tag[8:6];
  assign word_ready = fill_wr_ready[beat_lane];
  assign beat_load  = beat_accept & ~drop_mode;

  // The tag of a fill is checked once, after its first beat arrives, and
  // the decision holds for all its beats.
  assign beat_check = beat_valid & ~beat_checked;
  assign beat_take  = beat_check & ~query_valid;
  assign beat_send  = beat_valid & beat_checked & fill_keep;

  // A stale fill frees its slot only with its last beat, so that no second
  // request for the slot can be issued while the fabric still owes beats.
  assign drop_request = beat_valid & beat_checked & ~fill_keep & fill_clear & beat_last;
  assign beat_release = fill_keep ? (beat_half & word_ready)
                                  : ~(fill_clear & beat_last) | ~update_valid;
  assign beat_pop     = beat_valid & beat_checked & beat_release;

  // The beat register is empty whenever the stall flop is low, so its data
  // registers load then without looking at fill_tvalid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= '0;
      beat_last <= 1'b0;
      beat_tag  <= '0;
    end else if (!fill_stall) begin
      beat_data <= {fill_tdata[119:96], fill_tdata[87:64], fill_tdata[55:32], fill_tdata[23:0]};
      beat_last <= fill_tlast;
      beat_tag  <= fill_tuser;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid   <= 1'b0;
      beat_checked <= 1'b0;
      beat_half    <= 1'b0;
      beat_index   <= '0;
      beat_inside  <= 1'b0;
      fill_keep    <= 1'b0;
      fill_clear   <= 1'b0;
    end else begin
      if (beat_load) begin
        beat_valid   <= 1'b1;
        beat_checked <= beat_inside;
      end else if (beat_pop) begin
        beat_valid   <= 1'b0;
      end else if (beat_take) begin
        beat_checked <= 1'b1;
      end
      if (beat_take) begin
        fill_keep  <= read_busy[beat_slot] & ~read_mark[beat_slot];
        fill_clear <= read_busy[beat_slot] & read_mark[beat_slot];
      end
      if (beat_send & word_ready)
        beat_half <= ~beat_half;
      if (beat_pop) begin
        beat_inside <= ~beat_last;
        beat_index  <= beat_last ? 3'd0 : beat_index + 3'd1;
      end
    end
  end

  // The port gets its own copy of the stall flop, away from the load of the
  // beat register enables.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_stall  <= 1'b0;
      ready_stall <= 1'b0;
    end else begin
      fill_stall  <= ~drop_mode & ((beat_valid & ~beat_pop) | beat_load);
      ready_stall <= ~drop_mode & ((beat_valid & ~beat_pop) | beat_load);
    end
  end

  assign fill_tready = ~ready_stall;

  // ---------------------------------------------------------------
  // Fill words to the lanes
  // ---------------------------------------------------------------

  logic [63:0] word_low;
  logic [63:0] word_high;

  assign word_low  = {8'd0, beat_data[47:24], 8'd0, beat_data[23:0]};
  assign word_high = {8'd0, beat_data[95:72], 8'd0, beat_data[71:48]};

  assign fill_wr_valid = beat_send ? 8'(1 << beat_lane) : 8'd0;
  assign fill_wr_addr  = {beat_track[2:0], beat_slot, beat_index, beat_half};
  assign fill_wr_data  = beat_half ? word_high : word_low;

  // ---------------------------------------------------------------
  // Completed blocks from the lanes
  // ---------------------------------------------------------------

  // A lane reports at most one block per sixteen words, and a report waits
  // here only while window updates hold the slot port.
  logic [7:0] done_pending;
  logic [5:0] done_tag [8];
  logic [2:0] done_pick;
  logic       done_any;
  logic       done_grant;

  always_comb begin
    done_pick = '0;
    for (int k = 7; k >= 0; k--) begin
      if (done_pending[k])
        done_pick = 3'(k);
    end
  end

  assign done_any = |done_pending;

  logic done_clk;

  rauma_clock_gate u_done_gate (
    .clk         (clk),
    .enable      ((|fill_done_valid) | done_any),
    .test_enable (test_mode),
    .gclk        (done_clk)
  );

  always_ff @(posedge done_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pending <= '0;
      for (int k = 0; k < 8; k++)
        done_tag[k] <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (fill_done_valid[k]) begin
          done_pending[k] <= 1'b1;
          done_tag[k]     <= {fill_done_track[3 * k +: 3], fill_done_slot[3 * k +: 3]};
        end else if (done_grant && done_pick == 3'(k)) begin
          done_pending[k] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Slot port
  // ---------------------------------------------------------------

  // One track's slots change per cycle: a window move first, then a
  // dropped stale fill, then a completed block, then a request.
  logic       issue_request;
  logic       port_leave;
  logic       port_drop;
  logic       port_issue;
  logic       port_valid;
  logic [5:0] port_track;
  logic [2:0] port_slot;
  logic [7:0] port_mask;
  logic [7:0] port_busy;
  logic [7:0] port_mark;
  logic [7:0] next_busy;
  logic [7:0] next_mark;

  assign port_leave = update_valid;
  assign port_drop  = ~port_leave & drop_request;
  assign done_grant = ~port_leave & ~drop_request & done_any;
  assign port_issue = ~port_leave & ~drop_request & ~done_any & issue_request;
  assign port_valid = port_leave | port_drop | done_grant | port_issue;

  always_comb begin
    if (port_leave) begin
      port_track = update_track;
      port_slot  = '0;
    end else if (drop_request) begin
      port_track = beat_track;
      port_slot  = beat_slot;
    end else if (done_any) begin
      port_track = {done_pick, done_tag[done_pick][5:3]};
      port_slot  = done_tag[done_pick][2:0];
    end else begin
      port_track = issue_track;
      port_slot  = issue_low[2:0] + issue_offset;
    end
  end

  assign port_mask = port_leave ? leave_slots : 8'(1 << port_slot);
  assign port_busy = slot_busy[port_track];
  assign port_mark = slot_mark[port_track];

  always_comb begin
    next_busy = port_busy;
    next_mark = port_mark;
    if (port_leave) begin
      next_mark = (port_mark & ~port_mask) | (port_busy & port_mask);
    end else if (port_drop | done_grant) begin
      next_busy = port_busy & ~port_mask;
      next_mark = port_mark ^ (port_busy & port_mask);
    end else begin
      next_busy = port_busy | port_mask;
    end
  end

  for (genvar t = 0; t < 64; t++) begin : g_slots
    logic       slot_clk;
    logic [7:0] busy_q;
    logic [7:0] mark_q;
    logic       cued_q;
    logic       full_q;

    rauma_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (port_valid & (port_track == 6'(t))),
      .test_enable (test_mode),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        busy_q <= '0;
        mark_q <= '0;
        cued_q <= 1'b0;
        full_q <= 1'b0;
      end else begin
        busy_q <= next_busy;
        mark_q <= next_mark;
        cued_q <= &(~next_busy & next_mark);
        full_q <= &(next_busy | next_mark);
      end
    end

    assign slot_busy[t] = busy_q;
    assign slot_mark[t] = mark_q;
    assign slot_full[t] = full_q;
    assign cued[t]      = cued_q;
  end

  // ---------------------------------------------------------------
  // Request issue
  // ---------------------------------------------------------------

  req_state_t  req_state;
  logic        issue_conflict;
  logic        issue_read;
  logic [7:0]  pick_offsets;
  logic [2:0]  pick_offset;
  logic        pick_found;

  assign pick_offsets = slots_to_offsets(~(read_busy | read_mark), read_low[2:0]);

  // Nearest block first in the direction of travel: offsets from the
  // current block (3, or 4 when running backwards at unity or faster).
  always_comb begin
    logic [2:0] order [8];
    if (!read_reverse)
      order = '{3'd3, 3'd4, 3'd5, 3'd6, 3'd7, 3'd2, 3'd1, 3'd0};
    else if (!read_fast_reverse)
      order = '{3'd3, 3'd2, 3'd1, 3'd0, 3'd4, 3'd5, 3'd6, 3'd7};
    else
      order = '{3'd4, 3'd3, 3'd2, 3'd1, 3'd0, 3'd5, 3'd6, 3'd7};
    pick_found  = 1'b0;
    pick_offset = '0;
    for (int i = 7; i >= 0; i--) begin
      if (pick_offsets[order[i]]) begin
        pick_found  = 1'b1;
        pick_offset = order[i];
      end
    end
  end

  assign issue_read     = ~query_valid & ~beat_check;
  assign issue_conflict = update_valid & (update_track == issue_track);
  assign issue_request  = (req_state == REQ_ISSUE) & ~issue_conflict;

  // Round robin by a scanning pointer that moves on after every look and
  // every request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_state    <= REQ_IDLE;
      issue_track  <= '0;
    end else begin
      case (req_state)
        REQ_IDLE: begin
          if (!drop_mode && !slot_full[issue_track])
            req_state <= REQ_SLOT;
          else
            issue_track <= issue_track + 6'd1;
        end
        REQ_SLOT: begin
          if (issue_read) begin
            if (pick_found && !issue_conflict) begin
              req_state <= REQ_ISSUE;
            end else begin
              issue_track <= issue_track + 6'd1;
              req_state   <= REQ_IDLE;
            end
          end
        end
        REQ_ISSUE: begin
          if (issue_conflict)
            req_state <= REQ_IDLE;
          else if (port_issue)
            req_state <= REQ_WAIT;
        end
        default: begin
          if (req_ready) begin
            issue_track <= issue_track + 6'd1;
            req_state   <= REQ_IDLE;
          end
        end
      endcase
    end
  end

  logic slot_look_clk;
  logic request_clk;

  rauma_clock_gate u_slot_look_gate (
    .clk         (clk),
    .enable      (req_state == REQ_SLOT),
    .test_enable (test_mode),
    .gclk        (slot_look_clk)
  );

  always_ff @(posedge slot_look_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_low    <= '0;
      issue_offset <= '0;
    end else if (req_state == REQ_SLOT && issue_read) begin
      issue_low    <= read_low;
      issue_offset <= pick_offset;
    end
  end

  // Request registers take the reset synchronously, so that req_valid
  // never falls within a cycle. The payload gate opens in reset for the
  // same reason.
  always_ff @(posedge clk) begin
    if (!rst_n)
      req_valid <= 1'b0;
    else if (port_issue)
      req_valid <= 1'b1;
    else if (req_ready)
      req_valid <= 1'b0;
  end

  rauma_clock_gate u_request_gate (
    .clk         (clk),
    .enable      ((req_state == REQ_ISSUE) | ~rst_n),
    .test_enable (test_mode),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      req_track <= '0;
      req_block <= '0;
      req_tag   <= '0;
    end else if (port_issue) begin
      req_track <= issue_track;
      req_block <= issue_low + {24'd0, issue_offset};
      req_tag   <= {issue_track, port_slot};
    end
  end

  // ---------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------

  logic [63:0] cued_previous;
  logic        cued_changed;
  logic        cue_clk;

  // The cued flags change only in the cycle after a slot port write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cued_changed <= 1'b0;
      fetch_busy   <= 1'b0;
    end else begin
      cued_changed <= port_valid;
      fetch_busy   <= drop_mode | beat_valid | req_valid | (req_state != REQ_IDLE)
                    | check_valid | update_valid | done_any | ~&slot_full;
    end
  end

  rauma_clock_gate u_cue_gate (
    .clk         (clk),
    .enable      (cued_changed | cue_event),
    .test_enable (test_mode),
    .gclk        (cue_clk)
  );

  always_ff @(posedge cue_clk or negedge rst_n) begin
    if (!rst_n) begin
      cued_previous <= '0;
      cue_event     <= 1'b0;
    end else begin
      cued_previous <= cued;
      cue_event     <= |(cued & ~cued_previous);
    end
  end

endmodule
