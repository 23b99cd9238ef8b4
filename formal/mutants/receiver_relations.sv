// ----------------------------------------------------------------
// receiver_relations.sv
// Lane front and fetch predictor with free invalid payloads
// ----------------------------------------------------------------

// Both copies are the same unit. The mutant copy takes a second, free
// payload in every cycle in which the valid flag is 0, so equal outputs
// show that the unit ignores the payload while the flag is 0.

// ---------------------------------------------------------------- lane front

// Functional mode, inputs from registers on clk as in the block.
module front_relation (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic [327:0] stim,
    output logic [234:0] observe
);

    logic        desc_valid;
    logic [81:0] payload;

    assign desc_valid = stim[1];

`ifdef MUTANT_SIDE
    assign payload = desc_valid ? stim[83:2] : stim[165:84];
`else
    assign payload = stim[83:2];
`endif

    rauma_lane_front u_front (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .frame_start       (stim[0]),
        .desc_valid        (desc_valid),
        .desc_track        (payload[81:79]),
        .desc_mute         (payload[78]),
        .desc_base         (payload[77:70]),
        .desc_taps         (payload[69:62]),
        .desc_x0           (payload[61:36]),
        .desc_dx           (payload[35:17]),
        .desc_gain         (payload[16:0]),
        .dq_valid          (observe[0]),
        .dq_track          (observe[3:1]),
        .dq_mute           (observe[4]),
        .dq_base           (observe[12:5]),
        .dq_taps           (observe[20:13]),
        .dq_x0             (observe[46:21]),
        .dq_dx             (observe[65:47]),
        .dq_gain           (observe[82:66]),
        .fill_wr_valid     (stim[166]),
        .fill_wr_addr      (stim[176:167]),
        .fill_wr_data      (stim[240:177]),
        .fill_wr_ready     (observe[83]),
        .fq_valid          (observe[84]),
        .fq_addr           (observe[94:85]),
        .fq_data           (observe[142:95]),
        .fq_take           (stim[241]),
        .kw_valid          (stim[242]),
        .kw_addr           (stim[250:243]),
        .kw_data           (stim[314:251]),
        .kr_valid          (stim[315]),
        .kr_addr           (stim[323:316]),
        .kq_pend           (observe[143]),
        .kq_write          (observe[144]),
        .kq_addr           (observe[152:145]),
        .kq_data           (observe[216:153]),
        .kq_take           (stim[324]),
        .core_result_valid (stim[325]),
        .core_tap_retire   (stim[326]),
        .bist_en           (stim[327] & test_mode),
        .lane_busy         (observe[217]),
        .lane_cycles       (observe[233:218]),
        .gate_enable       (observe[234])
    );

    always @*
        assume (!test_mode);

endmodule

// ---------------------------------------------------------------- fetch predictor

// Every input is free at every step, as fill_tvalid arrives half a cycle
// into the cycle. The window track is compared as sent, and the check
// registers that load the payload at every entry are read only through
// check_active.
module fetch_relation (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic [501:0] stim,
    output logic [192:0] observe,
    output logic [29:0]  check
);

    logic        win_valid;
    logic [93:0] payload;

    assign win_valid = stim[204];

`ifdef MUTANT_SIDE
    assign payload = win_valid ? stim[304:211] : stim[398:305];
`else
    assign payload = stim[304:211];
`endif

    rauma_fetch u_fetch (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .req_valid       (observe[0]),
        .req_ready       (stim[0]),
        .req_track       (observe[6:1]),
        .req_block       (observe[33:7]),
        .req_tag         (observe[42:34]),
        .fill_tvalid     (stim[1]),
        .fill_tready     (observe[43]),
        .fill_tdata      (stim[129:2]),
        .fill_tlast      (stim[130]),
        .fill_tuser      (stim[139:131]),
        .fill_wr_valid   (observe[51:44]),
        .fill_wr_addr    (observe[61:52]),
        .fill_wr_data    (observe[125:62]),
        .fill_wr_ready   (stim[147:140]),
        .fill_done_valid (stim[155:148]),
        .fill_done_track (stim[179:156]),
        .fill_done_slot  (stim[203:180]),
        .win_valid       (win_valid),
        .win_track       (stim[210:205]),
        .win_pos_int     (payload[93:62]),
        .win_ratio       (payload[61:41]),
        .win_base        (payload[40:9]),
        .win_taps        (payload[8:1]),
        .win_active      (payload[0]),
        .win_mute        (observe[126]),
        .locate_valid    (stim[399]),
        .locate_track    (stim[405:400]),
        .locate_pos_int  (stim[437:406]),
        .motion_mask     (stim[501:438]),
        .cued            (observe[190:127]),
        .fetch_busy      (observe[191]),
        .cue_event       (observe[192])
    );

    assign check = u_fetch.check_active ? {u_fetch.check_first, u_fetch.check_extent} : '0;

endmodule
