// ----------------------------------------------------------------
// lane_wrappers.sv
// One MAC lane as the block connects lane 6
// ----------------------------------------------------------------

// Lanes other than 0 take no kernel read, and the block leaves their
// kr_done and kr_data unconnected, so they are not compared. The BIST
// controller raises bist_en only in test mode. The macros' read data and
// access signatures are joined to read_data and signature by the proof
// script.
module lane_wrapper (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic [386:0] stim,
    output logic [337:0] observe
);

    logic [63:0]  sample_read;
    logic [63:0]  kernel_read;
    logic [140:0] sample_signature;
    logic [138:0] kernel_signature;

    assign sample_read = stim[322:259];
    assign kernel_read = stim[386:323];

    rauma_lane u_lane (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .frame_start      (stim[19]),
        .desc_valid       (stim[20]),
        .desc_track       (stim[23:21]),
        .desc_mute        (stim[24]),
        .desc_base        (stim[32:25]),
        .desc_taps        (stim[40:33]),
        .desc_x0          (stim[66:41]),
        .desc_dx          (stim[85:67]),
        .desc_gain        (stim[102:86]),
        .result_valid     (observe[0]),
        .result_track     (observe[3:1]),
        .result_data      (observe[27:4]),
        .lane_busy        (observe[28]),
        .lane_cycles      (observe[44:29]),
        .fill_wr_valid    (stim[103]),
        .fill_wr_addr     (stim[113:104]),
        .fill_wr_data     (stim[177:114]),
        .fill_wr_ready    (observe[45]),
        .fill_done_valid  (observe[46]),
        .fill_done_track  (observe[49:47]),
        .fill_done_slot   (observe[52:50]),
        .kw_valid         (stim[178]),
        .kw_addr          (stim[186:179]),
        .kw_data          (stim[250:187]),
        .kr_valid         (1'b0),
        .kr_addr          (stim[258:251]),
        .kr_done          (),
        .kr_data          (),
        .bist_en          (stim[0] & test_mode),
        .bist_sel_sample  (stim[1]),
        .bist_sel_kernel  (stim[2]),
        .bist_men         (stim[3]),
        .bist_wen         (stim[4]),
        .bist_ren         (stim[5]),
        .bist_addr        (stim[15:6]),
        .bist_data        (stim[16]),
        .bist_check       (stim[17]),
        .bist_expect      (stim[18]),
        .bist_fail_sample (observe[53]),
        .bist_fail_kernel (observe[54]),
        .mem_enable       (observe[56:55])
    );

    assign observe[57]      = 1'b0;
    assign observe[198:58]  = sample_signature;
    assign observe[337:199] = kernel_signature;

endmodule
