// ----------------------------------------------------------------
// sequencer_safety.sv
// Sequencer properties on one copy, for the staged target proof
// ----------------------------------------------------------------

// Every input of the sequencer comes from a register on clk, so the
// proof holds stim between rising edges. The core reset comes through its
// synchronizer, and host_valid is low while it is asserted, as the core
// port's register on the same reset is. The proof covers functional mode
// only, where the BIST controller keeps bist_en low. The staging buffer's
// read data and the state SRAMs' read data are free.
module sequencer_safety (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic [355:0] stim
);

    logic [63:0]  pos_read;
    logic [63:0]  motion_read;
    logic [136:0] pos_signature;
    logic [136:0] motion_signature;
    logic [20:0]  staging_target;
    logic [15:0]  staging_ramp;
    logic [15:0]  staging_frac;
    logic [31:0]  staging_int;

    logic [610:0] outputs;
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

    assign pos_read       = stim[206:143];
    assign motion_read    = stim[270:207];
    assign staging_target = stim[291:271];
    assign staging_ramp   = stim[307:292];
    assign staging_frac   = stim[323:308];
    assign staging_int    = stim[355:324];

    rauma_sequencer u_sequencer (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .strobe         (stim[0]),
        .frame_start    (outputs[0]),
        .desc_valid     (outputs[8:1]),
        .desc_track     (desc_track),
        .desc_mute      (desc_mute),
        .desc_base      (desc_base),
        .desc_taps      (desc_taps),
        .desc_x0        (desc_x0),
        .desc_dx        (desc_dx),
        .desc_gain      (desc_gain),
        .lane_busy      (stim[8:1]),
        .win_valid      (outputs[9]),
        .win_track      (outputs[15:10]),
        .win_pos_int    (win_pos_int),
        .win_ratio      (win_ratio),
        .win_base       (win_base),
        .win_taps       (win_taps),
        .win_active     (win_active),
        .win_mute       (stim[9]),
        .locate_valid   (outputs[16]),
        .locate_track   (outputs[22:17]),
        .locate_pos_int (outputs[54:23]),
        .cued           (stim[73:10]),
        .motion_mask    (outputs[118:55]),
        .host_valid     (stim[74] & core_rst_n),
        .host_write     (stim[75]),
        .host_addr      (stim[91:76]),
        .host_wdata     (stim[123:92]),
        .host_done      (outputs[119]),
        .host_rdata     (outputs[151:120]),
        .host_err       (outputs[152]),
        .commit_pending (outputs[156:153]),
        .frame_count    (outputs[188:157]),
        .muted          (outputs[252:189]),
        .strobe_err     (outputs[253]),
        .mute_event     (outputs[254]),
`ifdef MUTED_FRAMES
        .muted_frames   (outputs[565:534]),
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
        .bist_fail      (outputs[256:255]),
        .mem_enable     (outputs[258:257])
    );

    always @*
        assume (!test_mode);

    // ------------------------------------------------------------ staged target reads

    // The two readers of the staged target are the state stage, for a
    // valid entry that takes it, and the host read of a staged register.
    // Neither samples it at the rising edge that ends a cycle writing the
    // target of track 41 while track 41 is read.
    logic target_write;
    logic window;

    assign target_write = u_sequencer.stage_write_target && u_sequencer.host_track == 6'd41;
    assign window       = !clk && target_write && u_sequencer.stage_read_track == 6'd41;

    always @* begin
        assert (!(window && u_sequencer.access_valid && u_sequencer.take_target));
        assert (!(window && u_sequencer.host_state == 3'd1));
    end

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
    end

endmodule

// ---------------------------------------------------------------- bubble reads

// The state stage also loads in the bubble after a valid entry, and there
// it can take the staged target of track 41 in the cycle that writes it.
// This property claims the opposite and must fail, which shows that the
// pipeline relation is needed for the bubble's data.
module sequencer_bubble_reads (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic [355:0] stim
);

    sequencer_safety u_safety (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .stim      (stim)
    );

    always @*
        assert (!(u_safety.window && u_safety.u_sequencer.take_target
                  && (u_safety.u_sequencer.access_valid || u_safety.u_sequencer.state_valid)));

endmodule
