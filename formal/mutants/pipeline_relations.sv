// ----------------------------------------------------------------
// pipeline_relations.sv
// Sequencer with a free staged target outside its reads
// ----------------------------------------------------------------

// Both copies are the committed sequencer with the staging buffer and the
// state SRAMs' read data free. The mutant copy takes a second, free staged
// target in every cycle except where a valid entry of the state stage
// takes it or the host reads a staged register, so equal outputs show
// that the staged target is used only there. The environment is that of
// the sequencer's safety properties, and the descriptor and window
// payloads are compared only with their valid flags.
module pipeline_relation (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic [376:0] stim,
    output logic [610:0] observe,
    output logic [81:0]  descriptor,
    output logic [93:0]  window,
    output logic [817:0] pipeline
);

    logic [63:0]  pos_read;
    logic [63:0]  motion_read;
    logic [136:0] pos_signature;
    logic [136:0] motion_signature;
    logic [20:0]  staging_target;
    logic [15:0]  staging_ramp;
    logic [15:0]  staging_frac;
    logic [31:0]  staging_int;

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

    assign pos_read     = stim[206:143];
    assign motion_read  = stim[270:207];
    assign staging_ramp = stim[307:292];
    assign staging_frac = stim[323:308];
    assign staging_int  = stim[355:324];

    logic target_read;

    assign target_read = (u_sequencer.access_valid && u_sequencer.take_target)
                       || u_sequencer.host_state == 3'd1;

`ifdef MUTANT_SIDE
    assign staging_target = target_read ? stim[291:271] : stim[376:356];
`else
    assign staging_target = stim[291:271];
`endif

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

    assign pipeline = {stage_state, stage_step, stage_ratio, stage_advance, stage_scale,
                       stage_span, stage_product, stage_offset, stage_descriptor};

    // ------------------------------------------------------------ kernel offset products

    // The RTL has no named wire for these products. The two multipliers
    // below repeat the sequencer's own, which synthesis merges with them,
    // so that pipeline_relation.same can name the products.
    (* keep *) logic [26:0] product_low_next;
    (* keep *) logic [26:0] product_high_next;

    assign product_low_next  = u_sequencer.span_frac[7:0] * u_sequencer.span_dx;
    assign product_high_next = u_sequencer.span_frac[15:8] * u_sequencer.span_dx;

    // ------------------------------------------------------------ write-back

    always @*
        if (u_sequencer.ram_wen)
            assert (u_sequencer.advance_valid);

endmodule
