// ----------------------------------------------------------------
// sequencer_relations.sv
// Sequencer with its stated invariants, for induction
// ----------------------------------------------------------------

// Every input of the sequencer comes from a register on clk, so the
// proof holds stim between rising edges. The core reset comes through its
// synchronizer, and host_valid is low while it is asserted, as the core
// port's register on the same reset is. The proof covers functional mode
// only, where the BIST controller keeps bist_en low. The descriptor and
// window payloads are compared only with their valid flags.
module sequencer_relation (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic [270:0] stim,
    output logic [610:0] observe,
    output logic [81:0]  descriptor,
    output logic [93:0]  window,
    output logic [838:0] pipeline
);

    logic [63:0]  pos_read;
    logic [63:0]  motion_read;
    logic [136:0] pos_signature;
    logic [136:0] motion_signature;

    logic [2:0]   desc_track;
    logic         desc_mute;
    logic [7:0]   desc_base;
    logic [7:0]   desc_taps;
    logic [25:0]  desc_x0;
    logic [18:0]  desc_dx;
    logic [16:0]  desc_gain;
    logic [31:0]  win_pos_int;
    logic [20:0]  win_ratio;
    logic [31:0]  win_base;
    logic [7:0]   win_taps;
    logic         win_active;

    logic         core_rst_n;

    rauma_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    assign pos_read    = stim[206:143];
    assign motion_read = stim[270:207];

    rauma_sequencer u_sequencer (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .strobe         (stim[0]),
        .frame_start    (observe[0]),
        .desc_valid     (observe[8:1]),
        .desc_track     (desc_track),
        .desc_mute      (desc_mute),
        .desc_base      (desc_base),
        .desc_taps      (desc_taps),
        .desc_x0        (desc_x0),
        .desc_dx        (desc_dx),
        .desc_gain      (desc_gain),
        .lane_busy      (stim[8:1]),
        .win_valid      (observe[9]),
        .win_track      (observe[15:10]),
        .win_pos_int    (win_pos_int),
        .win_ratio      (win_ratio),
        .win_base       (win_base),
        .win_taps       (win_taps),
        .win_active     (win_active),
        .win_mute       (stim[9]),
        .locate_valid   (observe[16]),
        .locate_track   (observe[22:17]),
        .locate_pos_int (observe[54:23]),
        .cued           (stim[73:10]),
        .motion_mask    (observe[118:55]),
        .host_valid     (stim[74] & core_rst_n),
        .host_write     (stim[75]),
        .host_addr      (stim[91:76]),
        .host_wdata     (stim[123:92]),
        .host_done      (observe[119]),
        .host_rdata     (observe[151:120]),
        .host_err       (observe[152]),
        .commit_pending (observe[156:153]),
        .frame_count    (observe[188:157]),
        .muted          (observe[252:189]),
        .strobe_err     (observe[253]),
        .mute_event     (observe[254]),
`ifdef MUTED_FRAMES
        .muted_frames   (observe[565:534]),
`endif
        .bist_en        (stim[124] & test_mode),
        .bist_sel       (stim[126:125]),
        .bist_men       (stim[127]),
        .bist_wen       (stim[128]),
        .bist_ren       (stim[129]),
        .bist_addr      (stim[139:130]),
        .bist_data      (stim[140]),
        .bist_check     (stim[141]),
        .bist_expect    (stim[142]),
        .bist_fail      (observe[256:255]),
        .mem_enable     (observe[258:257])
    );

    assign observe[259]     = 1'b0;
    assign observe[396:260] = pos_signature;
    assign observe[533:397] = motion_signature;
`ifndef MUTED_FRAMES
    assign observe[565:534] = '0;
`endif
    assign observe[610:566] = '0;

    // ------------------------------------------------------------ outputs and their valid flags

    assign descriptor = (|observe[8:1]) ?
        {desc_track, desc_mute, desc_base, desc_taps, desc_x0, desc_dx, desc_gain} : '0;
    assign window     = observe[9] ?
        {win_pos_int, win_ratio, win_base, win_taps, win_active} : '0;

    // ------------------------------------------------------------ environment

    always @*
        assume (!test_mode);

    // ------------------------------------------------------------ target of track 41

    // Between the falling and the rising edge of a cycle that writes the
    // target of track 41, the copies may hold different values. At every
    // other time they are equal.
    logic        target_write;
    logic [20:0] target;

    assign target_write = u_sequencer.u_staging.g_track[41].u_target_gate.enable;

    assign target = (!clk && target_write) ? '0 : u_sequencer.u_staging.g_track[41].target_q;

`ifdef MUTANT_SIDE
    // The mutant has loaded the written value at the falling edge.
    always @*
        if (!clk && target_write && core_rst_n)
            assert (u_sequencer.u_staging.g_track[41].target_q
                    == u_sequencer.u_staging.write_data[20:0]);
`endif

    // ------------------------------------------------------------ pipeline data while valid

    logic [20:0]  stage_state;
    logic [22:0]  stage_step;
    logic [41:0]  stage_ratio;
    logic [110:0] stage_advance;
    logic [140:0] stage_scale;
    logic [182:0] stage_span;
    logic [126:0] stage_product;
    logic [91:0]  stage_offset;
    logic [77:0]  stage_descriptor;

    assign stage_state = u_sequencer.state_valid ?
        u_sequencer.state_target : '0;
    assign stage_step = u_sequencer.step_valid ?
        {u_sequencer.step_target, u_sequencer.step_up, u_sequencer.step_down} : '0;
    assign stage_ratio = u_sequencer.ratio_valid ?
        {u_sequencer.ratio_new, u_sequencer.ratio_target} : '0;
    assign stage_advance = u_sequencer.advance_valid ?
        {u_sequencer.advance_pos, u_sequencer.advance_ratio, u_sequencer.advance_target,
         u_sequencer.advance_active, u_sequencer.advance_magnitude} : '0;
    assign stage_scale = u_sequencer.scale_valid ?
        {u_sequencer.scale_active, u_sequencer.scale_pos, u_sequencer.scale_ratio,
         u_sequencer.scale_taps, u_sequencer.scale_half_less, u_sequencer.scale_dx,
         u_sequencer.scale_gain, u_sequencer.scale_c0} : '0;
    assign stage_span = u_sequencer.span_valid ?
        {u_sequencer.span_active, u_sequencer.span_frac, u_sequencer.span_base,
         u_sequencer.span_taps, u_sequencer.span_dx, u_sequencer.span_gain,
         u_sequencer.span_c0, u_sequencer.win_pos_int, u_sequencer.win_ratio,
         u_sequencer.win_base, u_sequencer.win_taps, u_sequencer.win_active} : '0;
    assign stage_product = u_sequencer.product_valid ?
        {u_sequencer.product_active, u_sequencer.product_low, u_sequencer.product_high,
         u_sequencer.product_base, u_sequencer.product_taps, u_sequencer.product_dx,
         u_sequencer.product_gain, u_sequencer.product_c0} : '0;
    assign stage_offset = u_sequencer.offset_valid ?
        {u_sequencer.offset_active, u_sequencer.offset_value, u_sequencer.offset_base,
         u_sequencer.offset_taps, u_sequencer.offset_dx, u_sequencer.offset_gain,
         u_sequencer.offset_c0} : '0;
    assign stage_descriptor = (|u_sequencer.desc_valid) ?
        {u_sequencer.desc_base, u_sequencer.desc_taps, u_sequencer.desc_x0,
         u_sequencer.desc_dx, u_sequencer.desc_gain} : '0;

    assign pipeline = {target, stage_state, stage_step, stage_ratio, stage_advance, stage_scale,
                       stage_span, stage_product, stage_offset, stage_descriptor};

    // ------------------------------------------------------------ sweep timing

    // A frame runs to cycle 1,695. A sweep entry is read and accessed in
    // its first 130 cycles, while the sweep holds off staged writes to the
    // groups it applies, and the apply bits stand still until the sweep
    // ends.
    logic [10:0] cycle;

    assign cycle = u_sequencer.frame_cycle;

    always @* begin
        if (u_sequencer.frame_run)
            assert (cycle <= 11'd1695);
        if (u_sequencer.read_valid) begin
            assert (u_sequencer.frame_run && cycle >= 11'd2 && cycle <= 11'd128);
            assert (u_sequencer.read_apply == u_sequencer.apply[u_sequencer.read_track[5:4]]);
        end
        if (u_sequencer.access_valid) begin
            assert (u_sequencer.frame_run && cycle >= 11'd3 && cycle <= 11'd129);
            assert (u_sequencer.access_apply == u_sequencer.apply[u_sequencer.access_track[5:4]]);
        end
        if (u_sequencer.frame_run && cycle <= 11'd144)
            assert (u_sequencer.sweep_busy);
        if (u_sequencer.ram_wen)
            assert (u_sequencer.advance_valid);
    end

endmodule
