// ----------------------------------------------------------------
// rauma_sequencer.sv
// Channel sequencer with track state and frame timing
// ----------------------------------------------------------------

module rauma_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         strobe,

  output logic         frame_start,
  output logic [7:0]   desc_valid,
  output logic [2:0]   desc_track,
  output logic         desc_mute,
  output logic [7:0]   desc_base,
  output logic [7:0]   desc_taps,
  output logic [25:0]  desc_x0,
  output logic [18:0]  desc_dx,
  output logic [16:0]  desc_gain,
  input  logic [7:0]   lane_busy,

  output logic         win_valid,
  output logic [5:0]   win_track,
  output logic [31:0]  win_pos_int,
  output logic [20:0]  win_ratio,
  output logic [31:0]  win_base,
  output logic [7:0]   win_taps,
  output logic         win_active,
  input  logic         win_mute,
  output logic         locate_valid,
  output logic [5:0]   locate_track,
  output logic [31:0]  locate_pos_int,
  input  logic [63:0]  cued,
  output logic [63:0]  motion_mask,

  input  logic         host_valid,
  input  logic         host_write,
  input  logic [15:0]  host_addr,
  input  logic [31:0]  host_wdata,
  output logic         host_done,
  output logic [31:0]  host_rdata,
  output logic         host_err,

  output logic [3:0]   commit_pending,
  output logic [31:0]  frame_count,
  output logic [63:0]  muted,
  output logic         strobe_err,
  output logic         mute_event,

  input  logic         bist_en,
  input  logic [1:0]   bist_sel,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [9:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic [1:0]   bist_fail,
  output logic [1:0]   mem_enable
);

  // ---------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------

  localparam logic [10:0] FRAME_LAST      = 11'd1695;
  localparam logic [10:0] SWEEP_ISSUE_END = 11'd128;
  localparam logic [10:0] SWEEP_END       = 11'd144;

  localparam logic [15:0] ADDR_COMMIT     = 16'h0010;

  localparam logic [2:0]  REG_TARGET      = 3'd0;
  localparam logic [2:0]  REG_RAMP        = 3'd1;
  localparam logic [2:0]  REG_POS_FRAC    = 3'd2;
  localparam logic [2:0]  REG_POS_INT     = 3'd3;
  localparam logic [2:0]  REG_RATIO       = 3'd4;
  localparam logic [2:0]  REG_CUR_FRAC    = 3'd5;
  localparam logic [2:0]  REG_CUR_INT     = 3'd6;
  localparam logic [2:0]  REG_TSTATUS     = 3'd7;

  typedef enum logic [2:0] {
    HOST_IDLE,
    HOST_STAGE,
    HOST_SRAM,
    HOST_DATA,
    HOST_DONE
  } host_state_t;

  // ---------------------------------------------------------------
  // Strobe edge and frame counter
  // ---------------------------------------------------------------

  logic        strobe_q;
  logic        strobe_prev;
  logic        strobe_rise;
  logic        frame_run;
  logic [10:0] frame_cycle;
  logic        frame_open;
  logic        frame_accept;
  logic        frame_end;
  logic        sweep_busy;

  assign strobe_rise  = strobe_q & ~strobe_prev;
  assign frame_open   = ~frame_run | (frame_cycle == FRAME_LAST);
  assign frame_accept = strobe_rise & frame_open;
  assign frame_end    = frame_run & (frame_cycle == FRAME_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q    <= 1'b0;
      strobe_prev <= 1'b0;
    end else begin
      strobe_q    <= strobe;
      strobe_prev <= strobe_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_run   <= 1'b0;
      frame_cycle <= '0;
    end else if (frame_accept) begin
      frame_run   <= 1'b1;
      frame_cycle <= '0;
    end else if (frame_end) begin
      frame_run   <= 1'b0;
    end else if (frame_run) begin
      frame_cycle <= frame_cycle + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy  <= 1'b0;
      frame_start <= 1'b0;
      strobe_err  <= 1'b0;
    end else begin
      if (frame_accept)
        sweep_busy <= 1'b1;
      else if (frame_cycle == SWEEP_END)
        sweep_busy <= 1'b0;
      frame_start <= frame_run & (frame_cycle == 11'd0);
      strobe_err  <= strobe_rise & ~frame_open;
    end
  end

  logic count_clk;

  rauma_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (strobe_rise),
    .test_enable (test_mode),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n)
      frame_count <= '0;
    else if (frame_accept)
      frame_count <= frame_count + 32'd1;
  end

  // ---------------------------------------------------------------
  // Commit bits
  // ---------------------------------------------------------------

  logic [3:0] pending;
  logic [3:0] apply;
  logic [3:0] commit_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      apply   <= '0;
    end else begin
      if (frame_accept) begin
        pending <= commit_write;
        apply   <= pending;
      end else begin
        pending <= pending | commit_write;
        if (frame_cycle == SWEEP_END)
          apply <= '0;
      end
    end
  end

  assign commit_pending = pending | apply;

  // ---------------------------------------------------------------
  // Track flags
  // ---------------------------------------------------------------

  logic [63:0] track_valid;
  logic [63:0] mask;
  logic [63:0] target_staged;
  logic [63:0] ramp_staged;
  logic [63:0] locate_staged;
  logic [63:0] locate_wait;
  logic [63:0] muted_frame;

  assign motion_mask = mask;

  // ---------------------------------------------------------------
  // Staging buffer
  // ---------------------------------------------------------------

  logic [5:0]  port_track;
  logic [5:0]  stage_read_track;
  logic [20:0] stage_target;
  logic [15:0] stage_ramp;
  logic [15:0] stage_frac;
  logic [31:0] stage_int;
  logic        stage_write_target;
  logic        stage_write_ramp;
  logic        stage_write_frac;
  logic        stage_write_int;

  logic        access_valid;
  logic [5:0]  access_track;

  assign stage_read_track = access_valid ? access_track : port_track;

  rauma_seq_staging u_staging (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .write_track  (host_addr[10:5]),
    .write_data   (host_wdata),
    .write_target (stage_write_target),
    .write_ramp   (stage_write_ramp),
    .write_frac   (stage_write_frac),
    .write_int    (stage_write_int),
    .read_track   (stage_read_track),
    .read_target  (stage_target),
    .read_ramp    (stage_ramp),
    .read_frac    (stage_frac),
    .read_int     (stage_int)
  );

  // ---------------------------------------------------------------
  // State SRAMs
  // ---------------------------------------------------------------

  logic [5:0]  ram_addr;
  logic        ram_wen;
  logic        ram_ren;
  logic        pos_men;
  logic        motion_men;
  logic [63:0] pos_din;
  logic [63:0] motion_din;
  logic [63:0] pos_dout;
  logic [63:0] motion_dout;
  logic [3:0]  bist_en_delay;
  logic        bist_hold;
  logic        pos_clk;
  logic        motion_clk;

  // The gates stay open four cycles after bist_en falls, so that the
  // collars can hand the macros back from the BIST port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_en_delay <= '0;
    else
      bist_en_delay <= {bist_en_delay[2:0], bist_en};
  end

  assign bist_hold = bist_en | (|bist_en_delay);

  rauma_clock_gate u_pos_gate (
    .clk         (clk),
    .enable      (pos_men | bist_hold),
    .test_enable (test_mode),
    .gclk        (pos_clk)
  );

  rauma_clock_gate u_motion_gate (
    .clk         (clk),
    .enable      (motion_men | bist_hold),
    .test_enable (test_mode),
    .gclk        (motion_clk)
  );

  rauma_sram_64x64 u_pos_ram (
    .clk         (pos_clk),
    .rst_n       (rst_n),
    .men         (pos_men),
    .wen         (ram_wen),
    .ren         (ram_ren),
    .addr        (ram_addr),
    .din         (pos_din),
    .bm          ({64{1'b1}}),
    .dout        (pos_dout),
    .bist_en     (bist_en),
    .bist_sel    (bist_sel[0]),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[0]),
    .men_active  (mem_enable[0])
  );

  rauma_sram_64x64 u_motion_ram (
    .clk         (motion_clk),
    .rst_n       (rst_n),
    .men         (motion_men),
    .wen         (ram_wen),
    .ren         (ram_ren),
    .addr        (ram_addr),
    .din         (motion_din),
    .bm          ({64{1'b1}}),
    .dout        (motion_dout),
    .bist_en     (bist_en),
    .bist_sel    (bist_sel[1]),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[1]),
    .men_active  (mem_enable[1])
  );

  // ---------------------------------------------------------------
  // Sweep issue
  // ---------------------------------------------------------------

  logic        sweep_issue;
  logic [5:0]  sweep_position;
  logic [5:0]  sweep_track;
  logic        sweep_visit;

  assign sweep_issue    = frame_run & frame_cycle[0] & (frame_cycle < SWEEP_ISSUE_END);
  assign sweep_position = frame_cycle[6:1];
  assign sweep_track    = {sweep_position[2:0], sweep_position[5:3]};
  assign sweep_visit    = mask[sweep_track] | apply[sweep_track[5:4]];

  // ---------------------------------------------------------------
  // Pipeline registers
  // ---------------------------------------------------------------

  // Each stage from state to descriptor has its own clock gate, open while
  // a valid entry is in the stage before it or in the stage itself. The
  // stage then loads its bubble after the last entry as before, and holds
  // while the pipeline is empty.
  logic               state_clk;
  logic               step_clk;
  logic               ratio_clk;
  logic               advance_clk;
  logic               scale_clk;
  logic               span_clk;
  logic               product_clk;
  logic               offset_clk;
  logic               desc_clk;

  logic               read_valid;
  logic [5:0]         read_track;
  logic               read_loaded;
  logic               read_apply;

  logic               access_loaded;
  logic               access_apply;

  logic               state_valid;
  logic [5:0]         state_track;
  logic signed [20:0] state_ratio;
  logic signed [20:0] state_target;
  logic [15:0]        state_ramp;
  logic [47:0]        state_pos;
  logic               state_located;

  logic               step_valid;
  logic [5:0]         step_track;
  logic signed [20:0] step_ratio;
  logic signed [20:0] step_target;
  logic [15:0]        step_ramp;
  logic [47:0]        step_pos;
  logic               step_located;
  logic signed [21:0] step_sum;
  logic signed [21:0] step_diff;
  logic               step_up;
  logic               step_down;
  logic               step_jump;

  logic               ratio_valid;
  logic [5:0]         ratio_track;
  logic signed [20:0] ratio_old;
  logic signed [20:0] ratio_new;
  logic signed [20:0] ratio_target;
  logic [15:0]        ratio_ramp;
  logic [47:0]        ratio_pos;
  logic               ratio_located;

  logic               advance_valid;
  logic [5:0]         advance_track;
  logic [47:0]        advance_pos;
  logic signed [20:0] advance_ratio;
  logic signed [20:0] advance_target;
  logic [15:0]        advance_ramp;
  logic               advance_active;
  logic [19:0]        advance_magnitude;

  logic               scale_valid;
  logic [5:0]         scale_track;
  logic               scale_active;
  logic [47:0]        scale_pos;
  logic [20:0]        scale_ratio;
  logic [7:0]         scale_taps;
  logic [6:0]         scale_half_less;
  logic [18:0]        scale_dx;
  logic [16:0]        scale_gain;
  logic [19:0]        scale_c0;

  logic               span_valid;
  logic [5:0]         span_track;
  logic               span_active;
  logic [15:0]        span_frac;
  logic [7:0]         span_base;
  logic [7:0]         span_taps;
  logic [18:0]        span_dx;
  logic [16:0]        span_gain;
  logic [19:0]        span_c0;

  logic               product_valid;
  logic [5:0]         product_track;
  logic               product_active;
  logic [26:0]        product_low;
  logic [26:0]        product_high;
  logic [7:0]         product_base;
  logic [7:0]         product_taps;
  logic [18:0]        product_dx;
  logic [16:0]        product_gain;
  logic [19:0]        product_c0;

  logic               offset_valid;
  logic [5:0]         offset_track;
  logic               offset_active;
  logic [18:0]        offset_value;
  logic [7:0]         offset_base;
  logic [7:0]         offset_taps;
  logic [18:0]        offset_dx;
  logic [16:0]        offset_gain;
  logic [19:0]        offset_c0;

  // ---------------------------------------------------------------
  // Read and access stages
  // ---------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      read_track    <= '0;
      read_loaded   <= 1'b0;
      read_apply    <= 1'b0;
      access_valid  <= 1'b0;
      access_track  <= '0;
      access_loaded <= 1'b0;
      access_apply  <= 1'b0;
    end else begin
      read_valid    <= sweep_issue & sweep_visit;
      read_track    <= sweep_track;
      read_loaded   <= track_valid[sweep_track];
      read_apply    <= apply[sweep_track[5:4]];
      access_valid  <= read_valid;
      access_track  <= read_track;
      access_loaded <= read_loaded;
      access_apply  <= read_apply;
    end
  end

  // ---------------------------------------------------------------
  // State stage: SRAM words and staged values
  // ---------------------------------------------------------------

  logic               take_target;
  logic               take_ramp;
  logic               take_locate;
  logic signed [20:0] ram_ratio;
  logic signed [20:0] ram_target;
  logic [15:0]        ram_ramp;
  logic [47:0]        ram_pos;

  assign take_target = access_apply & target_staged[access_track];
  assign take_ramp   = access_apply & ramp_staged[access_track];
  assign take_locate = access_apply & locate_staged[access_track];

  // A track not yet written back is never read, so its SRAM output is stale.
  assign ram_ratio  = access_loaded ? motion_dout[20:0]  : '0;
  assign ram_target = access_loaded ? motion_dout[41:21] : '0;
  assign ram_ramp   = access_loaded ? motion_dout[57:42] : '0;
  assign ram_pos    = access_loaded ? pos_dout[47:0]     : '0;

  rauma_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (access_valid | state_valid),
    .test_enable (test_mode),
    .gclk        (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_valid   <= 1'b0;
      state_track   <= '0;
      state_ratio   <= '0;
      state_target  <= '0;
      state_ramp    <= '0;
      state_pos     <= '0;
      state_located <= 1'b0;
    end else begin
      state_valid   <= access_valid;
      state_track   <= access_track;
      state_ratio   <= ram_ratio;
      state_target  <= take_target ? stage_target : ram_target;
      state_ramp    <= take_ramp ? stage_ramp : ram_ramp;
      state_pos     <= take_locate ? {stage_int, stage_frac} : ram_pos;
      state_located <= take_locate;
    end
  end

  // ---------------------------------------------------------------
  // Ramp step
  // ---------------------------------------------------------------

  rauma_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (state_valid | step_valid),
    .test_enable (test_mode),
    .gclk        (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid   <= 1'b0;
      step_track   <= '0;
      step_ratio   <= '0;
      step_target  <= '0;
      step_ramp    <= '0;
      step_pos     <= '0;
      step_located <= 1'b0;
      step_sum     <= '0;
      step_diff    <= '0;
      step_up      <= 1'b0;
      step_down    <= 1'b0;
      step_jump    <= 1'b0;
    end else begin
      step_valid   <= state_valid;
      step_track   <= state_track;
      step_ratio   <= state_ratio;
      step_target  <= state_target;
      step_ramp    <= state_ramp;
      step_pos     <= state_pos;
      step_located <= state_located;
      step_sum     <= 22'(state_ratio) + $signed({6'd0, state_ramp});
      step_diff    <= 22'(state_ratio) - $signed({6'd0, state_ramp});
      step_up      <= state_target > state_ratio;
      step_down    <= state_target < state_ratio;
      step_jump    <= state_ramp == 16'd0;
    end
  end

  logic signed [20:0] ratio_next;

  always_comb begin
    if (step_jump)
      ratio_next = step_target;
    else if (step_up)
      ratio_next = (step_sum > 22'(step_target)) ? step_target : step_sum[20:0];
    else if (step_down)
      ratio_next = (step_diff < 22'(step_target)) ? step_target : step_diff[20:0];
    else
      ratio_next = step_ratio;
  end

  rauma_clock_gate u_ratio_gate (
    .clk         (clk),
    .enable      (step_valid | ratio_valid),
    .test_enable (test_mode),
    .gclk        (ratio_clk)
  );

  always_ff @(posedge ratio_clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_valid   <= 1'b0;
      ratio_track   <= '0;
      ratio_old     <= '0;
      ratio_new     <= '0;
      ratio_target  <= '0;
      ratio_ramp    <= '0;
      ratio_pos     <= '0;
      ratio_located <= 1'b0;
    end else begin
      ratio_valid   <= step_valid;
      ratio_track   <= step_track;
      ratio_old     <= step_ratio;
      ratio_new     <= ratio_next;
      ratio_target  <= step_target;
      ratio_ramp    <= step_ramp;
      ratio_pos     <= step_pos;
      ratio_located <= step_located;
    end
  end

  // ---------------------------------------------------------------
  // Advance and write-back data
  // ---------------------------------------------------------------

  logic [20:0] ratio_negated;
  logic        ratio_moving;

  assign ratio_negated = -ratio_new;
  assign ratio_moving  = (ratio_new != 21'sd0) | (ratio_target != ratio_new);

  rauma_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (ratio_valid | advance_valid),
    .test_enable (test_mode),
    .gclk        (advance_clk)
  );

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_valid     <= 1'b0;
      advance_track     <= '0;
      advance_pos       <= '0;
      advance_ratio     <= '0;
      advance_target    <= '0;
      advance_ramp      <= '0;
      advance_active    <= 1'b0;
      advance_magnitude <= '0;
    end else begin
      advance_valid     <= ratio_valid;
      advance_track     <= ratio_track;
      if (ratio_located)
        advance_pos     <= ratio_pos;
      else
        advance_pos     <= ratio_pos + 48'(ratio_new);
      advance_ratio     <= ratio_new;
      advance_target    <= ratio_target;
      advance_ramp      <= ratio_ramp;
      advance_active    <= (ratio_old != 21'sd0) | (ratio_new != 21'sd0) | ratio_located;
      advance_magnitude <= ratio_new[20] ? ratio_negated[19:0] : ratio_new[19:0];
    end
  end

  assign pos_din    = {16'd0, advance_pos};
  assign motion_din = {6'd0, advance_ramp, advance_target, advance_ratio};

  // ---------------------------------------------------------------
  // Stretch, tap count and kernel step
  // ---------------------------------------------------------------

  logic [20:0] stretch_sum;
  logic [8:0]  stretch_ceil;
  logic [6:0]  stretch;
  logic [5:0]  stretch_index;
  logic [7:0]  stretch_taps;
  logic [55:0] scale_table;

  assign stretch_sum  = {1'b0, advance_magnitude} + 21'd4095;
  assign stretch_ceil = stretch_sum[20:12];

  always_comb begin
    if (stretch_ceil < 9'd16)
      stretch = 7'd16;
    else if (stretch_ceil > 9'd64)
      stretch = 7'd64;
    else
      stretch = stretch_ceil[6:0];
  end

  assign stretch_index = 6'(stretch - 7'd16);
  assign stretch_taps  = {stretch, 1'b0} + {1'b0, stretch};

  // Entries: dx = floor(2^24 / N), gain = floor(2^20 / s16),
  // c0 = 2^23 - (h - 1) * dx, indexed by s16 - 16.
  always_comb begin
    case (stretch_index)
      6'd0 : scale_table = {19'd349525, 17'd65536, 20'd349533};
      6'd1 : scale_table = {19'd328965, 17'd61680, 20'd493448};
      6'd2 : scale_table = {19'd310689, 17'd58254, 20'd310694};
      6'd3 : scale_table = {19'd294337, 17'd55188, 20'd441509};
      6'd4 : scale_table = {19'd279620, 17'd52428, 20'd279628};
      6'd5 : scale_table = {19'd266305, 17'd49932, 20'd399458};
      6'd6 : scale_table = {19'd254200, 17'd47662, 20'd254208};
      6'd7 : scale_table = {19'd243148, 17'd45590, 20'd364724};
      6'd8 : scale_table = {19'd233016, 17'd43690, 20'd233048};
      6'd9 : scale_table = {19'd223696, 17'd41943, 20'd335552};
      6'd10: scale_table = {19'd215092, 17'd40329, 20'd215112};
      6'd11: scale_table = {19'd207126, 17'd38836, 20'd310694};
      6'd12: scale_table = {19'd199728, 17'd37449, 20'd199760};
      6'd13: scale_table = {19'd192841, 17'd36157, 20'd289286};
      6'd14: scale_table = {19'd186413, 17'd34952, 20'd186436};
      6'd15: scale_table = {19'd180400, 17'd33825, 20'd270608};
      6'd16: scale_table = {19'd174762, 17'd32768, 20'd174794};
      6'd17: scale_table = {19'd169466, 17'd31775, 20'd254240};
      6'd18: scale_table = {19'd164482, 17'd30840, 20'd164508};
      6'd19: scale_table = {19'd159783, 17'd29959, 20'd239675};
      6'd20: scale_table = {19'd155344, 17'd29127, 20'd155376};
      6'd21: scale_table = {19'd151146, 17'd28339, 20'd226724};
      6'd22: scale_table = {19'd147168, 17'd27594, 20'd147200};
      6'd23: scale_table = {19'd143395, 17'd26886, 20'd215093};
      6'd24: scale_table = {19'd139810, 17'd26214, 20'd139818};
      6'd25: scale_table = {19'd136400, 17'd25575, 20'd204608};
      6'd26: scale_table = {19'd133152, 17'd24966, 20'd133184};
      6'd27: scale_table = {19'd130055, 17'd24385, 20'd195143};
      6'd28: scale_table = {19'd127100, 17'd23831, 20'd127108};
      6'd29: scale_table = {19'd124275, 17'd23301, 20'd186458};
      6'd30: scale_table = {19'd121574, 17'd22795, 20'd121576};
      6'd31: scale_table = {19'd118987, 17'd22310, 20'd178505};
      6'd32: scale_table = {19'd116508, 17'd21845, 20'd116540};
      6'd33: scale_table = {19'd114130, 17'd21399, 20'd171248};
      6'd34: scale_table = {19'd111848, 17'd20971, 20'd111856};
      6'd35: scale_table = {19'd109655, 17'd20560, 20'd164483};
      6'd36: scale_table = {19'd107546, 17'd20164, 20'd107566};
      6'd37: scale_table = {19'd105517, 17'd19784, 20'd158282};
      6'd38: scale_table = {19'd103563, 17'd19418, 20'd103568};
      6'd39: scale_table = {19'd101680, 17'd19065, 20'd152528};
      6'd40: scale_table = {19'd99864,  17'd18724, 20'd99896};
      6'd41: scale_table = {19'd98112,  17'd18396, 20'd147200};
      6'd42: scale_table = {19'd96420,  17'd18078, 20'd96488};
      6'd43: scale_table = {19'd94786,  17'd17772, 20'd142226};
      6'd44: scale_table = {19'd93206,  17'd17476, 20'd93274};
      6'd45: scale_table = {19'd91678,  17'd17189, 20'd137588};
      6'd46: scale_table = {19'd90200,  17'd16912, 20'd90208};
      6'd47: scale_table = {19'd88768,  17'd16644, 20'd133184};
      6'd48: scale_table = {19'd87381,  17'd16384, 20'd87413};
      default: scale_table = '0;
    endcase
  end

  rauma_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (advance_valid | scale_valid),
    .test_enable (test_mode),
    .gclk        (scale_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid     <= 1'b0;
      scale_track     <= '0;
      scale_active    <= 1'b0;
      scale_pos       <= '0;
      scale_ratio     <= '0;
      scale_taps      <= '0;
      scale_half_less <= '0;
      scale_dx        <= '0;
      scale_gain      <= '0;
      scale_c0        <= '0;
    end else begin
      scale_valid     <= advance_valid;
      scale_track     <= advance_track;
      scale_active    <= advance_active;
      scale_pos       <= advance_pos;
      scale_ratio     <= advance_ratio;
      scale_taps      <= stretch_taps;
      scale_half_less <= stretch_taps[7:1] - 7'd1;
      scale_dx        <= scale_table[55:37];
      scale_gain      <= scale_table[36:20];
      scale_c0        <= scale_table[19:0];
    end
  end

  // ---------------------------------------------------------------
  // Span and window query
  // ---------------------------------------------------------------

  logic [31:0] scale_base;

  assign scale_base = scale_pos[47:16] - {25'd0, scale_half_less};

  rauma_clock_gate u_span_gate (
    .clk         (clk),
    .enable      (scale_valid | span_valid),
    .test_enable (test_mode),
    .gclk        (span_clk)
  );

  always_ff @(posedge span_clk or negedge rst_n) begin
    if (!rst_n) begin
      span_valid  <= 1'b0;
      span_track  <= '0;
      span_active <= 1'b0;
      span_frac   <= '0;
      span_base   <= '0;
      span_taps   <= '0;
      span_dx     <= '0;
      span_gain   <= '0;
      span_c0     <= '0;
      win_valid   <= 1'b0;
      win_track   <= '0;
      win_pos_int <= '0;
      win_ratio   <= '0;
      win_base    <= '0;
      win_taps    <= '0;
      win_active  <= 1'b0;
    end else begin
      span_valid  <= scale_valid;
      span_track  <= scale_track;
      span_active <= scale_active;
      span_frac   <= scale_pos[15:0];
      span_base   <= scale_base[7:0];
      span_taps   <= scale_taps;
      span_dx     <= scale_dx;
      span_gain   <= scale_gain;
      span_c0     <= scale_c0;
      win_valid   <= scale_valid;
      win_track   <= scale_track;
      win_pos_int <= scale_pos[47:16];
      win_ratio   <= scale_ratio;
      win_base    <= scale_base;
      win_taps    <= scale_taps;
      win_active  <= scale_active;
    end
  end

  // ---------------------------------------------------------------
  // Kernel start offset
  // ---------------------------------------------------------------

  logic [34:0] offset_product;
  logic [25:0] start_x0;

  assign offset_product = {8'd0, product_low} + {product_high, 8'd0};

  rauma_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (span_valid | product_valid),
    .test_enable (test_mode),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid  <= 1'b0;
      product_track  <= '0;
      product_active <= 1'b0;
      product_low    <= '0;
      product_high   <= '0;
      product_base   <= '0;
      product_taps   <= '0;
      product_dx     <= '0;
      product_gain   <= '0;
      product_c0     <= '0;
    end else begin
      product_valid  <= span_valid;
      product_track  <= span_track;
      product_active <= span_active;
      product_low    <= span_frac[7:0] * span_dx;
      product_high   <= span_frac[15:8] * span_dx;
      product_base   <= span_base;
      product_taps   <= span_taps;
      product_dx     <= span_dx;
      product_gain   <= span_gain;
      product_c0     <= span_c0;
    end
  end

  rauma_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (product_valid | offset_valid),
    .test_enable (test_mode),
    .gclk        (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid  <= 1'b0;
      offset_track  <= '0;
      offset_active <= 1'b0;
      offset_value  <= '0;
      offset_base   <= '0;
      offset_taps   <= '0;
      offset_dx     <= '0;
      offset_gain   <= '0;
      offset_c0     <= '0;
    end else begin
      offset_valid  <= product_valid;
      offset_track  <= product_track;
      offset_active <= product_active;
      offset_value  <= offset_product[34:16];
      offset_base   <= product_base;
      offset_taps   <= product_taps;
      offset_dx     <= product_dx;
      offset_gain   <= product_gain;
      offset_c0     <= product_c0;
    end
  end

  assign start_x0 = {6'd0, offset_c0} - {7'd0, offset_value};

  // ---------------------------------------------------------------
  // Descriptor
  // ---------------------------------------------------------------

  logic offset_issue;

  assign offset_issue = offset_valid & offset_active;

  rauma_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (offset_valid | (|desc_valid)),
    .test_enable (test_mode),
    .gclk        (desc_clk)
  );

  always_ff @(posedge desc_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= '0;
      desc_track <= '0;
      desc_mute  <= 1'b0;
      desc_base  <= '0;
      desc_taps  <= '0;
      desc_x0    <= '0;
      desc_dx    <= '0;
      desc_gain  <= '0;
    end else begin
      desc_valid <= offset_issue ? 8'(1 << offset_track[5:3]) : 8'd0;
      desc_track <= offset_track[2:0];
      desc_mute  <= win_mute;
      desc_base  <= offset_base;
      desc_taps  <= offset_taps;
      desc_x0    <= start_x0;
      desc_dx    <= offset_dx;
      desc_gain  <= offset_gain;
    end
  end

  // ---------------------------------------------------------------
  // Muted tracks
  // ---------------------------------------------------------------

  logic muted_clk;
  logic collect_clk;

  rauma_clock_gate u_muted_gate (
    .clk         (clk),
    .enable      (frame_end | mute_event),
    .test_enable (test_mode),
    .gclk        (muted_clk)
  );

  always_ff @(posedge muted_clk or negedge rst_n) begin
    if (!rst_n) begin
      muted      <= '0;
      mute_event <= 1'b0;
    end else if (frame_end) begin
      muted      <= muted_frame;
      mute_event <= |muted_frame;
    end else begin
      mute_event <= 1'b0;
    end
  end

  rauma_clock_gate u_collect_gate (
    .clk         (clk),
    .enable      (strobe_rise | offset_valid),
    .test_enable (test_mode),
    .gclk        (collect_clk)
  );

  always_ff @(posedge collect_clk or negedge rst_n) begin
    if (!rst_n)
      muted_frame <= '0;
    else if (frame_accept)
      muted_frame <= '0;
    else if (offset_issue & win_mute)
      muted_frame[offset_track] <= 1'b1;
  end

  // ---------------------------------------------------------------
  // Host access
  // ---------------------------------------------------------------

  host_state_t host_state;
  logic        host_start;
  logic        host_track_space;
  logic        host_commit;
  logic [5:0]  host_track;
  logic [2:0]  host_register;
  logic        host_staged_blocked;
  logic [20:0] host_target_field;
  logic        host_target_legal;
  logic        host_write_staged;
  logic        host_read_staged;
  logic        host_read_current;
  logic        host_read_sram;
  logic [4:0]  host_status;
  logic        locate_idle;

  assign host_track_space    = (host_addr[15:11] == 5'b00010) & (host_addr[1:0] == 2'b00);
  assign host_commit         = host_addr == ADDR_COMMIT;
  assign host_track          = host_addr[10:5];
  assign host_register       = host_addr[4:2];
  assign host_staged_blocked = sweep_busy & apply[host_track[5:4]];
  assign host_target_field   = host_wdata[20:0];
  assign host_target_legal   = (host_target_field[20:19] == 2'b00)
                             | (host_target_field[20:19] == 2'b11)
                             | (host_target_field == 21'h080000);

  assign host_start = (host_state == HOST_IDLE) & host_valid & locate_idle;

  assign host_write_staged = host_start & host_track_space & host_write & ~host_register[2]
                           & ~host_staged_blocked
                           & ((host_register != REG_TARGET) | host_target_legal);
  assign host_read_staged  = host_start & host_track_space & ~host_write & ~host_register[2]
                           & ~sweep_busy;
  assign host_read_current = host_start & host_track_space & ~host_write & host_register[2]
                           & (host_register != REG_TSTATUS) & ~sweep_busy;
  assign host_read_sram    = host_read_current & track_valid[host_track];

  assign stage_write_target = host_write_staged & (host_register == REG_TARGET);
  assign stage_write_ramp   = host_write_staged & (host_register == REG_RAMP);
  assign stage_write_frac   = host_write_staged & (host_register == REG_POS_FRAC);
  assign stage_write_int    = host_write_staged & (host_register == REG_POS_INT);

  assign commit_write = (host_start & host_commit & host_write) ? host_wdata[3:0] : 4'd0;

  assign host_status = {mask[host_track],
                        locate_staged[host_track],
                        target_staged[host_track] | ramp_staged[host_track],
                        muted[host_track],
                        cued[host_track]};

  logic host_clk;

  rauma_clock_gate u_host_gate (
    .clk         (clk),
    .enable      (host_valid | (host_state != HOST_IDLE)),
    .test_enable (test_mode),
    .gclk        (host_clk)
  );

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_state <= HOST_IDLE;
      host_rdata <= '0;
      host_err   <= 1'b0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (host_start) begin
            host_rdata <= '0;
            host_err   <= 1'b0;
            if (host_commit) begin
              host_rdata <= {28'd0, commit_pending};
              host_state <= HOST_DONE;
            end else if (!host_track_space) begin
              host_err   <= 1'b1;
              host_state <= HOST_DONE;
            end else if (host_write) begin
              if (host_register[2]) begin
                host_err   <= 1'b1;
                host_state <= HOST_DONE;
              end else if (host_register == REG_TARGET && !host_target_legal) begin
                host_err   <= 1'b1;
                host_state <= HOST_DONE;
              end else if (!host_staged_blocked) begin
                host_state <= HOST_DONE;
              end
            end else if (host_register == REG_TSTATUS) begin
              host_rdata <= {27'd0, host_status};
              host_state <= HOST_DONE;
            end else if (host_read_staged) begin
              host_state <= HOST_STAGE;
            end else if (host_read_sram) begin
              host_state <= HOST_SRAM;
            end else if (host_read_current) begin
              host_state <= HOST_DONE;
            end
          end
        end
        HOST_STAGE: begin
          case (host_register)
            REG_TARGET:   host_rdata <= {11'd0, stage_target};
            REG_RAMP:     host_rdata <= {16'd0, stage_ramp};
            REG_POS_FRAC: host_rdata <= {16'd0, stage_frac};
            default:      host_rdata <= stage_int;
          endcase
          host_state <= HOST_DONE;
        end
        HOST_SRAM: begin
          host_state <= HOST_DATA;
        end
        HOST_DATA: begin
          case (host_register)
            REG_RATIO:    host_rdata <= 32'(signed'(motion_dout[20:0]));
            REG_CUR_FRAC: host_rdata <= {16'd0, pos_dout[15:0]};
            REG_CUR_INT:  host_rdata <= pos_dout[47:16];
            default:      host_rdata <= '0;
          endcase
          host_state <= HOST_DONE;
        end
        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  assign host_done = host_state == HOST_DONE;

  // ---------------------------------------------------------------
  // Locate of stopped tracks
  // ---------------------------------------------------------------

  // A stopped track's locate goes to the fetch predictor only while no
  // sweep runs and its lane is idle, so that the lane never reads a slot
  // that is being refilled. The staged position is read when it is sent.
  logic [63:0] locate_ready;
  logic [5:0]  locate_pick;
  logic        locate_start;
  logic        locate_read;

  always_comb begin
    for (int t = 0; t < 64; t++)
      locate_ready[t] = locate_wait[t] & ~lane_busy[t / 8];
  end

  always_comb begin
    locate_pick = '0;
    for (int t = 63; t >= 0; t--) begin
      if (locate_ready[t])
        locate_pick = 6'(t);
    end
  end

  assign locate_idle  = ~locate_read;
  assign locate_start = ~locate_read & (host_state == HOST_IDLE) & ~host_valid
                      & ~sweep_busy & ~frame_accept & (|locate_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locate_read  <= 1'b0;
      port_track   <= '0;
      locate_valid <= 1'b0;
    end else begin
      locate_read  <= locate_start;
      locate_valid <= locate_read;
      if (locate_start)
        port_track <= locate_pick;
      else if (host_read_staged)
        port_track <= host_track;
    end
  end

  logic locate_clk;

  rauma_clock_gate u_locate_gate (
    .clk         (clk),
    .enable      (locate_read),
    .test_enable (test_mode),
    .gclk        (locate_clk)
  );

  always_ff @(posedge locate_clk or negedge rst_n) begin
    if (!rst_n) begin
      locate_track   <= '0;
      locate_pos_int <= '0;
    end else if (locate_read) begin
      locate_track   <= port_track;
      locate_pos_int <= stage_int;
    end
  end

  // ---------------------------------------------------------------
  // Track flag updates
  // ---------------------------------------------------------------

  logic commit_clear;

  assign commit_clear = access_valid & access_apply;

  // Every flag write follows a write-back, a sweep access, a locate or a
  // host access, so the gate opens only on those.
  logic flag_clk;

  rauma_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (ratio_valid | access_valid | locate_read | host_valid),
    .test_enable (test_mode),
    .gclk        (flag_clk)
  );

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid   <= '0;
      mask          <= '0;
      target_staged <= '0;
      ramp_staged   <= '0;
      locate_staged <= '0;
      locate_wait   <= '0;
    end else begin
      if (ratio_valid) begin
        track_valid[ratio_track] <= 1'b1;
        mask[ratio_track]        <= ratio_moving;
      end
      if (commit_clear) begin
        target_staged[access_track] <= 1'b0;
        ramp_staged[access_track]   <= 1'b0;
        locate_staged[access_track] <= 1'b0;
        locate_wait[access_track]   <= 1'b0;
      end
      if (locate_read)
        locate_wait[port_track] <= 1'b0;
      if (stage_write_target)
        target_staged[host_track] <= 1'b1;
      if (stage_write_ramp)
        ramp_staged[host_track] <= 1'b1;
      if (stage_write_int) begin
        locate_staged[host_track] <= 1'b1;
        if (!mask[host_track])
          locate_wait[host_track] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------
  // SRAM port
  // ---------------------------------------------------------------

  // Sweep reads fall on even frame cycles and write-backs on odd ones,
  // and host reads run only outside the sweep.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_addr   <= '0;
      ram_wen    <= 1'b0;
      ram_ren    <= 1'b0;
      pos_men    <= 1'b0;
      motion_men <= 1'b0;
    end else if (ratio_valid) begin
      ram_addr   <= ratio_track;
      ram_wen    <= 1'b1;
      ram_ren    <= 1'b0;
      pos_men    <= 1'b1;
      motion_men <= 1'b1;
    end else if (sweep_issue) begin
      ram_addr   <= sweep_track;
      ram_wen    <= 1'b0;
      ram_ren    <= 1'b1;
      pos_men    <= sweep_visit & track_valid[sweep_track];
      motion_men <= sweep_visit & track_valid[sweep_track];
    end else if (host_read_sram) begin
      ram_addr   <= host_track;
      ram_wen    <= 1'b0;
      ram_ren    <= 1'b1;
      pos_men    <= host_register != REG_RATIO;
      motion_men <= host_register == REG_RATIO;
    end else begin
      ram_wen    <= 1'b0;
      ram_ren    <= 1'b0;
      pos_men    <= 1'b0;
      motion_men <= 1'b0;
    end
  end

endmodule
