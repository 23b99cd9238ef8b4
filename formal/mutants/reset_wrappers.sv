// ----------------------------------------------------------------
// reset_wrappers.sv
// Core reset path around the core port and lane front
// ----------------------------------------------------------------

// ---------------------------------------------------------------- core port

// Every input but the clock and resets is free, taken from stim. The
// muted frame count of release 1.1 takes the top of stim, and the frame
// start of release 1.2 one bit above it.
module core_port_wrapper (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
`ifdef FRAME_START
    input  logic [686:0] stim,
`else
    input  logic [685:0] stim,
`endif
    output logic [228:0] observe
);

    logic core_rst_n;

    rauma_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    logic         kw_valid;
    logic [7:0]   kw_addr;
    logic [63:0]  kw_data;
    logic         kr_valid;

    rauma_core_port u_core_port (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .req              (stim[0]),
        .req_write        (stim[1]),
        .req_addr         (stim[17:2]),
        .req_wdata        (stim[49:18]),
        .req_kseg_addr    (stim[57:50]),
        .req_kseg_data    (stim[121:58]),
        .ack              (observe[0]),
        .ack_rdata        (observe[32:1]),
        .ack_err          (observe[33]),
        .ack_kseg_rdata   (observe[97:34]),
        .host_valid       (observe[98]),
        .host_busy        (observe[99]),
        .host_write       (observe[100]),
        .host_addr        (observe[116:101]),
        .host_wdata       (observe[148:117]),
        .host_done        (stim[122]),
        .host_rdata       (stim[154:123]),
        .host_err         (stim[155]),
        .kw_valid         (kw_valid),
        .kw_addr          (kw_addr),
        .kw_data          (kw_data),
        .kr_valid         (kr_valid),
        .kr_addr          (),
        .kr_done          (stim[156]),
        .kr_data          (stim[220:157]),
        .bist_active      (stim[221]),
        .motion_mask      (stim[285:222]),
        .commit_pending   (stim[289:286]),
        .lane_busy        (stim[297:290]),
        .muted            (stim[361:298]),
        .cued             (stim[425:362]),
        .frame_count      (stim[457:426]),
        .mem_enables      (stim[489:458]),
        .mem_host_enables (stim[521:490]),
        .lane_cycles      (stim[649:522]),
        .frame_done       (stim[650]),
        .strobe_err       (stim[651]),
        .mute_event       (stim[652]),
        .cue_event        (stim[653]),
`ifdef MUTED_FRAMES
        .muted_frames     (stim[685:654]),
`endif
`ifdef FRAME_START
        .frame_start      (stim[686]),
`endif
        .core_moving      (observe[149]),
        .core_commit_busy (observe[150]),
        .event_toggle     (observe[154:151])
    );

    assign observe[155]     = kw_valid;
    assign observe[163:156] = kw_addr;
    assign observe[227:164] = kw_data;
    assign observe[228]     = kr_valid;

endmodule

// ---------------------------------------------------------------- lane front

// The core port drives the kernel port of lane 0's front, as in the
// block. The muted frame count of release 1.1 takes the top of stim.
module lane_front_wrapper (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
`ifdef FRAME_START
    input  logic [850:0] stim,
`else
    input  logic [849:0] stim,
`endif
    output logic [463:0] observe
);

    logic         core_rst_n;
    logic         kw_valid;
    logic [7:0]   kw_addr;
    logic [63:0]  kw_data;
    logic         kr_valid;
    logic [7:0]   kr_addr;

    rauma_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    rauma_core_port u_core_port (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .req              (stim[0]),
        .req_write        (stim[1]),
        .req_addr         (stim[17:2]),
        .req_wdata        (stim[49:18]),
        .req_kseg_addr    (stim[57:50]),
        .req_kseg_data    (stim[121:58]),
        .ack              (observe[0]),
        .ack_rdata        (observe[32:1]),
        .ack_err          (observe[33]),
        .ack_kseg_rdata   (observe[97:34]),
        .host_valid       (observe[98]),
        .host_busy        (observe[99]),
        .host_write       (observe[100]),
        .host_addr        (observe[116:101]),
        .host_wdata       (observe[148:117]),
        .host_done        (stim[122]),
        .host_rdata       (stim[154:123]),
        .host_err         (stim[155]),
        .kw_valid         (kw_valid),
        .kw_addr          (kw_addr),
        .kw_data          (kw_data),
        .kr_valid         (kr_valid),
        .kr_addr          (kr_addr),
        .kr_done          (stim[156]),
        .kr_data          (stim[220:157]),
        .bist_active      (stim[221]),
        .motion_mask      (stim[285:222]),
        .commit_pending   (stim[289:286]),
        .lane_busy        (stim[297:290]),
        .muted            (stim[361:298]),
        .cued             (stim[425:362]),
        .frame_count      (stim[457:426]),
        .mem_enables      (stim[489:458]),
        .mem_host_enables (stim[521:490]),
        .lane_cycles      (stim[649:522]),
        .frame_done       (stim[650]),
        .strobe_err       (stim[651]),
        .mute_event       (stim[652]),
        .cue_event        (stim[653]),
`ifdef MUTED_FRAMES
        .muted_frames     (stim[849:818]),
`endif
`ifdef FRAME_START
        .frame_start      (stim[850]),
`endif
        .core_moving      (observe[149]),
        .core_commit_busy (observe[150]),
        .event_toggle     (observe[154:151])
    );

    rauma_lane_front u_front (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .test_mode         (test_mode),
        .frame_start       (stim[654]),
        .desc_valid        (stim[655]),
        .desc_track        (stim[658:656]),
        .desc_mute         (stim[659]),
        .desc_base         (stim[667:660]),
        .desc_taps         (stim[675:668]),
        .desc_x0           (stim[701:676]),
        .desc_dx           (stim[720:702]),
        .desc_gain         (stim[737:721]),
        .dq_valid          (observe[229]),
        .dq_track          (observe[232:230]),
        .dq_mute           (observe[233]),
        .dq_base           (observe[241:234]),
        .dq_taps           (observe[249:242]),
        .dq_x0             (observe[275:250]),
        .dq_dx             (observe[294:276]),
        .dq_gain           (observe[311:295]),
        .fill_wr_valid     (stim[738]),
        .fill_wr_addr      (stim[748:739]),
        .fill_wr_data      (stim[812:749]),
        .fill_wr_ready     (observe[312]),
        .fq_valid          (observe[313]),
        .fq_addr           (observe[323:314]),
        .fq_data           (observe[371:324]),
        .fq_take           (stim[813]),
        .kw_valid          (kw_valid),
        .kw_addr           (kw_addr),
        .kw_data           (kw_data),
        .kr_valid          (kr_valid),
        .kr_addr           (kr_addr),
        .kq_pend           (observe[372]),
        .kq_write          (observe[373]),
        .kq_addr           (observe[381:374]),
        .kq_data           (observe[445:382]),
        .kq_take           (stim[814]),
        .core_result_valid (stim[815]),
        .core_tap_retire   (stim[816]),
        .bist_en           (stim[817]),
        .lane_busy         (observe[446]),
        .lane_cycles       (observe[462:447]),
        .gate_enable       (observe[463])
    );

    assign observe[155]     = kw_valid;
    assign observe[163:156] = kw_addr;
    assign observe[227:164] = kw_data;
    assign observe[228]     = kr_valid;

endmodule
