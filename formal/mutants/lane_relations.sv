// ----------------------------------------------------------------
// lane_relations.sv
// Lane 6 with its stated invariants, for induction
// ----------------------------------------------------------------

// Connected as lane_wrapper. The invariants below hold in each copy on
// its own. The miter of invariants.sh compares every register of the two
// copies that lane_relation.keep does not name, and the outputs below,
// which give the named registers only while they are read.
module lane_relation (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic [386:0] stim,
    output logic [337:0] observe,
    output logic [751:0] qualified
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

    // ------------------------------------------------------------ environment

    // The sequencer sends a lane one descriptor per track and frame, and
    // the lane returns every result of a frame before the next frame
    // starts (Rauma-SRC Specification, section 5.2). A descriptor
    // therefore never finds eight outstanding.
    always @*
        assume (!stim[20] || u_lane.u_front.dcnt_q < 4'd8);

    // ------------------------------------------------------------ registers read when valid

    logic [20:0]  stage_b;
    logic [84:0]  stage_c;
    logic [115:0] stage_d;
    logic [75:0]  stage_e;
    logic [73:0]  stage_f;
    logic [96:0]  stage_g;
    logic [33:0]  sum;
    logic [119:0] gain;
    logic [34:0]  gain_done;
    logic [47:0]  fill_data;
    logic [45:0]  collar_bus;

    assign stage_b = u_lane.u_core.u_mac.b_valid_q ?
        {u_lane.u_core.u_mac.b_first_q, u_lane.u_core.u_mac.b_last_q,
         u_lane.u_core.u_mac.b_inr_q, u_lane.u_core.u_mac.b_new_q,
         u_lane.u_core.u_mac.b_half_q, u_lane.u_core.u_mac.b_t_q} : '0;

    assign stage_c = u_lane.u_core.u_mac.c_valid_q ?
        {u_lane.u_core.u_mac.c_first_q, u_lane.u_core.u_mac.c_last_q,
         u_lane.u_core.u_mac.c_inr_q, u_lane.u_core.u_mac.c_new_q,
         u_lane.u_core.u_mac.c_half_q, u_lane.u_core.u_mac.c_t_q,
         u_lane.u_core.u_mac.kd_q} : '0;

    assign stage_d = u_lane.u_core.u_mac.d_valid_q ?
        {u_lane.u_core.u_mac.d_first_q, u_lane.u_core.u_mac.d_last_q,
         u_lane.u_core.u_mac.d_inr_q, u_lane.u_core.u_mac.d_new_q,
         u_lane.u_core.u_mac.d_half_q, u_lane.u_core.u_mac.d_t_q,
         u_lane.u_core.u_mac.sd_q, u_lane.u_core.u_mac.v1_q,
         u_lane.u_core.u_mac.c0_q} : '0;

    assign stage_e = u_lane.u_core.u_mac.e_valid_q ?
        {u_lane.u_core.u_mac.e_first_q, u_lane.u_core.u_mac.e_last_q,
         u_lane.u_core.u_mac.e_inr_q, u_lane.u_core.u_mac.v2_q,
         u_lane.u_core.u_mac.s_q, u_lane.u_core.u_mac.prev_odd_q} : '0;

    assign stage_f = u_lane.u_core.u_mac.f_valid_q ?
        {u_lane.u_core.u_mac.f_first_q, u_lane.u_core.u_mac.f_last_q,
         u_lane.u_core.u_mac.pp_lo_q, u_lane.u_core.u_mac.pp_hi_q} : '0;

    assign stage_g = u_lane.u_core.u_mac.g_valid_q ?
        {u_lane.u_core.u_mac.g_last_q, u_lane.u_core.u_mac.prod_q,
         u_lane.u_core.u_mac.accumulator_addend_q} : '0;

    assign sum = u_lane.u_core.u_mac.acc_done_q ? u_lane.u_core.u_mac.acc_q : '0;

    assign gain = u_lane.u_core.u_mac.mbusy_q ?
        {u_lane.u_core.u_mac.y_q, u_lane.u_core.u_mac.gain_rest_q,
         u_lane.u_core.u_mac.gain_addend_q, u_lane.u_core.u_mac.p_q} : '0;

    assign gain_done = u_lane.u_core.u_mac.mdone_q ? u_lane.u_core.u_mac.p_q : '0;

    assign fill_data = u_lane.u_core.sm_men_q ? u_lane.u_core.sm_din_q : '0;

    // The collars' bus registers load the BIST bus at every edge and are
    // used only in test mode, where every gate is open.
    assign collar_bus = test_mode ?
        {u_lane.u_sample_ram.u_collar.select_q, u_lane.u_sample_ram.u_collar.men_q,
         u_lane.u_sample_ram.u_collar.wen_q, u_lane.u_sample_ram.u_collar.ren_q,
         u_lane.u_sample_ram.u_collar.addr_q, u_lane.u_sample_ram.u_collar.data_q,
         u_lane.u_sample_ram.u_collar.expect_q, u_lane.u_sample_ram.u_collar.group_fail,
         u_lane.u_kernel_ram.u_collar.select_q, u_lane.u_kernel_ram.u_collar.men_q,
         u_lane.u_kernel_ram.u_collar.wen_q, u_lane.u_kernel_ram.u_collar.ren_q,
         u_lane.u_kernel_ram.u_collar.addr_q, u_lane.u_kernel_ram.u_collar.data_q,
         u_lane.u_kernel_ram.u_collar.expect_q, u_lane.u_kernel_ram.u_collar.group_fail} : '0;

    assign qualified = {collar_bus, fill_data, gain_done, gain, sum, stage_g, stage_f,
                        stage_e, stage_d, stage_c, stage_b};

    // ------------------------------------------------------------ tap stream

    // A track's taps follow each other one stage apart, so a tap that is
    // not its track's first has the one before it a stage ahead, and one
    // that is not its last has the next a stage behind. A first tap always
    // reads a new sample word.
    logic [6:0] stage_valid;
    logic [6:0] stage_first;
    logic [6:0] stage_last;

    assign stage_valid = {u_lane.u_core.u_mac.g_valid_q, u_lane.u_core.u_mac.f_valid_q,
                          u_lane.u_core.u_mac.e_valid_q, u_lane.u_core.u_mac.d_valid_q,
                          u_lane.u_core.u_mac.c_valid_q, u_lane.u_core.u_mac.b_valid_q,
                          u_lane.u_core.act_q};
    assign stage_first = {1'b0, u_lane.u_core.u_mac.f_first_q,
                          u_lane.u_core.u_mac.e_first_q, u_lane.u_core.u_mac.d_first_q,
                          u_lane.u_core.u_mac.c_first_q, u_lane.u_core.u_mac.b_first_q,
                          u_lane.u_core.first_q};
    assign stage_last  = {u_lane.u_core.u_mac.g_last_q, u_lane.u_core.u_mac.f_last_q,
                          u_lane.u_core.u_mac.e_last_q, u_lane.u_core.u_mac.d_last_q,
                          u_lane.u_core.u_mac.c_last_q, u_lane.u_core.u_mac.b_last_q,
                          u_lane.u_core.last_q};

    always @* begin
        for (int s = 0; s < 6; s++)
            assert (!(stage_valid[s] && !stage_first[s]) || stage_valid[s + 1]);
        for (int s = 1; s < 7; s++)
            assert (!(stage_valid[s] && !stage_last[s]) || stage_valid[s - 1]);
        assert (u_lane.u_core.act_q || !(u_lane.u_core.first_q || u_lane.u_core.last_q));
        assert (!u_lane.u_core.u_mac.b_first_q || u_lane.u_core.u_mac.b_new_q);
        assert (!u_lane.u_core.u_mac.c_first_q || u_lane.u_core.u_mac.c_new_q);
        assert (!u_lane.u_core.u_mac.d_first_q || u_lane.u_core.u_mac.d_new_q);
    end

    // ------------------------------------------------------------ work outstanding

    // Every descriptor counted by the front is in one place until its
    // result is counted back. A merged mute or an overwritten gain only
    // lowers the sum, so the count bounds it.
    logic [5:0] in_flight;

    always @* begin
        in_flight = 6'(u_lane.u_front.dv_q) + 6'(u_lane.u_core.u_queue.cnt_q)
                  + 6'(u_lane.u_core.act_q) + 6'(u_lane.u_core.u_mac.acc_done_q)
                  + 6'(u_lane.u_core.u_mac.mbusy_q) + 6'(u_lane.u_core.u_mac.mdone_q)
                  + 6'(u_lane.u_core.rv_q);
        for (int s = 1; s < 7; s++)
            in_flight = in_flight + 6'(stage_valid[s] && stage_last[s]);
        for (int t = 0; t < 8; t++)
            in_flight = in_flight + 6'(u_lane.u_core.mute_pend_q[t]);
    end

    always @* begin
        assert (in_flight <= 6'(u_lane.u_front.dcnt_q));
        assert (u_lane.u_front.dcnt_q <= 4'd8);
        assert (u_lane.u_front.busy_q == (u_lane.u_front.dcnt_q != 4'd0));
    end

    // ------------------------------------------------------------ tail

    // The pulses after the last trigger end within the tail, so the gated
    // clock never stops with one of them high.
    logic       held_open;
    logic [2:0] tail;

    assign held_open = test_mode || u_lane.u_front.busy_q || u_lane.u_front.fv_q
                    || u_lane.u_front.sv_q || u_lane.u_front.kpend_q;
    assign tail      = u_lane.u_front.tail_q;

    always @* begin
        assert (!u_lane.u_core.km_men_q || held_open || tail == 3'd7);
        assert (!u_lane.u_core.sm_men_q || held_open || tail == 3'd7);
        assert (!u_lane.u_core.hr_a_q   || held_open || tail == 3'd7);
        assert (!u_lane.u_core.hr_b_q   || held_open || tail >= 3'd6);
        assert (!u_lane.u_core.hr_c_q   || held_open || tail >= 3'd5);
        assert (!u_lane.u_core.fd_valid_q || held_open || tail >= 3'd6);
        assert (!(u_lane.u_core.km_wen_q || u_lane.u_core.km_ren_q) || u_lane.u_core.km_men_q);
        assert (!(u_lane.u_core.sm_wen_q || u_lane.u_core.sm_ren_q) || u_lane.u_core.sm_men_q);
    end

    // ------------------------------------------------------------ BIST idle

    always @*
        if (!test_mode) begin
            assert (!u_lane.u_sample_ram.u_collar.enable_request);
            assert (!u_lane.u_sample_ram.u_collar.enable_macro);
            assert (!u_lane.u_sample_ram.u_collar.enable_settled);
            assert (!u_lane.u_sample_ram.u_collar.enable_trail);
            assert (!u_lane.u_sample_ram.u_collar.check_q);
            assert (!u_lane.u_sample_ram.u_collar.check_group);
            assert (!u_lane.u_sample_ram.u_collar.bist_fail);
            assert (!u_lane.u_kernel_ram.u_collar.enable_request);
            assert (!u_lane.u_kernel_ram.u_collar.enable_macro);
            assert (!u_lane.u_kernel_ram.u_collar.enable_settled);
            assert (!u_lane.u_kernel_ram.u_collar.enable_trail);
            assert (!u_lane.u_kernel_ram.u_collar.check_q);
            assert (!u_lane.u_kernel_ram.u_collar.check_group);
            assert (!u_lane.u_kernel_ram.u_collar.bist_fail);
        end

endmodule
