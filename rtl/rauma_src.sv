// ----------------------------------------------------------------
// rauma_src.sv
// Rauma-SRC 64-track varispeed resampler top level
// ----------------------------------------------------------------

module rauma_src #(
    parameter int LANES = 8
) (
    // north
    input  logic          clk,
    input  logic          ctrl_clk,
    input  logic          rst_n,
    input  logic          ctrl_rst_n,
    input  logic          strobe,
    input  logic          s_axil_awvalid,
    output logic          s_axil_awready,
    input  logic [15:0]   s_axil_awaddr,
    input  logic          s_axil_wvalid,
    output logic          s_axil_wready,
    input  logic [31:0]   s_axil_wdata,
    input  logic [3:0]    s_axil_wstrb,
    output logic          s_axil_bvalid,
    input  logic          s_axil_bready,
    output logic [1:0]    s_axil_bresp,
    input  logic          s_axil_arvalid,
    output logic          s_axil_arready,
    input  logic [15:0]   s_axil_araddr,
    output logic          s_axil_rvalid,
    input  logic          s_axil_rready,
    output logic [31:0]   s_axil_rdata,
    output logic [1:0]    s_axil_rresp,
    output logic          irq,

    // west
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

    // east
    output logic          out_valid,
    output logic [2:0]    out_beat,
    output logic [191:0]  out_data,

    // south
    input  logic          tck,
    input  logic          tms,
    input  logic          tdi,
    input  logic          trst_n,
    output logic          tdo,
    input  logic          test_mode,
    input  logic          scan_en,
    input  logic [16:0]   scan_in,
    output logic [16:0]   scan_out
);

    // ---------------------------------------------------------------- resets
    logic core_rst_n;
    logic ctrl_domain_rst_n;
    logic tap_rst_n;
    logic bist_rst_n;

    rauma_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    rauma_reset_sync u_ctrl_reset_sync (
        .clk       (ctrl_clk),
        .rst_n_in  (ctrl_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ctrl_domain_rst_n)
    );

    rauma_reset_sync u_tap_reset_sync (
        .clk       (tck),
        .rst_n_in  (trst_n),
        .test_mode (test_mode),
        .rst_n_out (tap_rst_n)
    );

    rauma_reset_sync u_bist_reset_sync (
        .clk       (clk),
        .rst_n_in  (trst_n),
        .test_mode (test_mode),
        .rst_n_out (bist_rst_n)
    );

    // ---------------------------------------------------------------- internal nets
    // sequencer to lanes
    logic          frame_start;
    logic [7:0]    desc_valid;
    logic [2:0]    desc_track;
    logic          desc_mute;
    logic [7:0]    desc_base;
    logic [7:0]    desc_taps;
    logic [25:0]   desc_x0;
    logic [18:0]   desc_dx;
    logic [16:0]   desc_gain;

    // lanes to gatherer and status
    logic [7:0]    result_valid;
    logic [23:0]   result_track;
    logic [191:0]  result_data;
    logic [7:0]    lane_busy;
    logic [127:0]  lane_cycles;
    logic [17:0]   mem_enable;
    logic          host_busy;
    logic [31:0]   mem_enables;
    logic [31:0]   mem_host_enables;

    // fetch predictor and lanes
    logic [7:0]    fill_wr_valid;
    logic [9:0]    fill_wr_addr;
    logic [63:0]   fill_wr_data;
    logic [7:0]    fill_wr_ready;
    logic [7:0]    fill_done_valid;
    logic [23:0]   fill_done_track;
    logic [23:0]   fill_done_slot;

    // sequencer and fetch predictor
    logic          win_valid;
    logic [5:0]    win_track;
    logic [31:0]   win_pos_int;
    logic [20:0]   win_ratio;
    logic [31:0]   win_base;
    logic [7:0]    win_taps;
    logic          win_active;
    logic          win_mute;
    logic          locate_valid;
    logic [5:0]    locate_track;
    logic [31:0]   locate_pos_int;
    logic [63:0]   cued;
    logic [63:0]   motion_mask;
    logic          fetch_busy;

    // host access in the core
    logic          host_valid;
    logic          host_write;
    logic [15:0]   host_addr;
    logic [31:0]   host_wdata;
    logic          host_done;
    logic [31:0]   host_rdata;
    logic          host_err;
    logic          kw_valid;
    logic [7:0]    kw_addr;
    logic [63:0]   kw_data;
    logic          kr_valid;
    logic [7:0]    kr_addr;
    logic [7:0]    kr_done;
    logic [63:0]   kr_data [8];

    // core status
    logic [3:0]    commit_pending;
    logic [31:0]   frame_count;
    logic [63:0]   muted;
    logic          strobe_err;
    logic          mute_event;
    logic          cue_event;
    logic          frame_done;
    logic          core_moving;
    logic          core_commit_busy;
    logic [3:0]    event_toggle;

    // control to core handshake
    logic          host_req;
    logic          host_req_write;
    logic [15:0]   host_req_addr;
    logic [31:0]   host_req_wdata;
    logic [7:0]    host_req_kseg_addr;
    logic [63:0]   host_req_kseg_data;
    logic          host_ack;
    logic [31:0]   host_ack_rdata;
    logic          host_ack_err;
    logic [63:0]   host_ack_kseg_rdata;

    // memory BIST
    logic          bist_start_toggle;
    logic          bist_running;
    logic          bist_done;
    logic [197:0]  bist_result;
    logic          bist_en;
    logic [17:0]   bist_sel;
    logic          bist_men;
    logic          bist_wen;
    logic          bist_ren;
    logic [9:0]    bist_addr;
    logic          bist_data;
    logic          bist_check;
    logic          bist_expect;
    logic [17:0]   bist_fail;
    logic          bist_active;
    logic          bist_busy;

    // ---------------------------------------------------------------- channel sequencer
    rauma_sequencer u_sequencer (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .strobe         (strobe),
        .frame_start    (frame_start),
        .desc_valid     (desc_valid),
        .desc_track     (desc_track),
        .desc_mute      (desc_mute),
        .desc_base      (desc_base),
        .desc_taps      (desc_taps),
        .desc_x0        (desc_x0),
        .desc_dx        (desc_dx),
        .desc_gain      (desc_gain),
        .lane_busy      (lane_busy),
        .win_valid      (win_valid),
        .win_track      (win_track),
        .win_pos_int    (win_pos_int),
        .win_ratio      (win_ratio),
        .win_base       (win_base),
        .win_taps       (win_taps),
        .win_active     (win_active),
        .win_mute       (win_mute),
        .locate_valid   (locate_valid),
        .locate_track   (locate_track),
        .locate_pos_int (locate_pos_int),
        .cued           (cued),
        .motion_mask    (motion_mask),
        .host_valid     (host_valid),
        .host_write     (host_write),
        .host_addr      (host_addr),
        .host_wdata     (host_wdata),
        .host_done      (host_done),
        .host_rdata     (host_rdata),
        .host_err       (host_err),
        .commit_pending (commit_pending),
        .frame_count    (frame_count),
        .muted          (muted),
        .strobe_err     (strobe_err),
        .mute_event     (mute_event),
        .bist_en        (bist_en),
        .bist_sel       (bist_sel[17:16]),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .bist_check     (bist_check),
        .bist_expect    (bist_expect),
        .bist_fail      (bist_fail[17:16]),
        .mem_enable     (mem_enable[17:16])
    );

    // ---------------------------------------------------------------- fetch predictor
    rauma_fetch u_fetch (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .req_valid       (req_valid),
        .req_ready       (req_ready),
        .req_track       (req_track),
        .req_block       (req_block),
        .req_tag         (req_tag),
        .fill_tvalid     (fill_tvalid),
        .fill_tready     (fill_tready),
        .fill_tdata      (fill_tdata),
        .fill_tlast      (fill_tlast),
        .fill_tuser      (fill_tuser),
        .fill_wr_valid   (fill_wr_valid),
        .fill_wr_addr    (fill_wr_addr),
        .fill_wr_data    (fill_wr_data),
        .fill_wr_ready   (fill_wr_ready),
        .fill_done_valid (fill_done_valid),
        .fill_done_track (fill_done_track),
        .fill_done_slot  (fill_done_slot),
        .win_valid       (win_valid),
        .win_track       (win_track),
        .win_pos_int     (win_pos_int),
        .win_ratio       (win_ratio),
        .win_base        (win_base),
        .win_taps        (win_taps),
        .win_active      (win_active),
        .win_mute        (win_mute),
        .locate_valid    (locate_valid),
        .locate_track    (locate_track),
        .locate_pos_int  (locate_pos_int),
        .motion_mask     (motion_mask),
        .cued            (cued),
        .fetch_busy      (fetch_busy),
        .cue_event       (cue_event)
    );

    // ---------------------------------------------------------------- MAC lanes
    // kernel writes go to every copy, reads come from lane 0
    if (LANES < 4 || LANES > 8) begin : g_lanes_check
        $error("rauma_src: LANES must lie between 4 and 8");
    end

    for (genvar k = 0; k < LANES; k++) begin : g_lane
        rauma_lane u_lane (
            .clk              (clk),
            .rst_n            (core_rst_n),
            .test_mode        (test_mode),
            .frame_start      (frame_start),
            .desc_valid       (desc_valid[k]),
            .desc_track       (desc_track),
            .desc_mute        (desc_mute),
            .desc_base        (desc_base),
            .desc_taps        (desc_taps),
            .desc_x0          (desc_x0),
            .desc_dx          (desc_dx),
            .desc_gain        (desc_gain),
            .result_valid     (result_valid[k]),
            .result_track     (result_track[3*k +: 3]),
            .result_data      (result_data[24*k +: 24]),
            .lane_busy        (lane_busy[k]),
            .lane_cycles      (lane_cycles[16*k +: 16]),
            .fill_wr_valid    (fill_wr_valid[k]),
            .fill_wr_addr     (fill_wr_addr),
            .fill_wr_data     (fill_wr_data),
            .fill_wr_ready    (fill_wr_ready[k]),
            .fill_done_valid  (fill_done_valid[k]),
            .fill_done_track  (fill_done_track[3*k +: 3]),
            .fill_done_slot   (fill_done_slot[3*k +: 3]),
            .kw_valid         (kw_valid),
            .kw_addr          (kw_addr),
            .kw_data          (kw_data),
            .kr_valid         (kr_valid && k == 0),
            .kr_addr          (kr_addr),
            .kr_done          (kr_done[k]),
            .kr_data          (kr_data[k]),
            .bist_en          (bist_en),
            .bist_sel_sample  (bist_sel[k]),
            .bist_sel_kernel  (bist_sel[8+k]),
            .bist_men         (bist_men),
            .bist_wen         (bist_wen),
            .bist_ren         (bist_ren),
            .bist_addr        (bist_addr),
            .bist_data        (bist_data),
            .bist_check       (bist_check),
            .bist_expect      (bist_expect),
            .bist_fail_sample (bist_fail[k]),
            .bist_fail_kernel (bist_fail[8+k]),
            .mem_enable       ({mem_enable[8+k], mem_enable[k]})
        );
    end

    for (genvar k = LANES; k < 8; k++) begin : g_absent
        // a missing lane takes and drops its fill words, so the fetch predictor never waits on it
        assign result_valid[k]             = 1'b0;
        assign result_track[3*k +: 3]      = '0;
        assign result_data[24*k +: 24]     = '0;
        assign lane_busy[k]                = 1'b0;
        assign lane_cycles[16*k +: 16]     = '0;
        assign fill_wr_ready[k]            = 1'b1;
        assign fill_done_valid[k]          = 1'b0;
        assign fill_done_track[3*k +: 3]   = '0;
        assign fill_done_slot[3*k +: 3]    = '0;
        assign kr_done[k]                  = 1'b0;
        assign kr_data[k]                  = '0;
        assign bist_fail[k]                = 1'b0;
        assign bist_fail[8+k]              = 1'b0;
        assign mem_enable[k]               = 1'b0;
        assign mem_enable[8+k]             = 1'b0;
    end

    // ---------------------------------------------------------------- output gatherer
    rauma_gather u_gather (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .frame_start  (frame_start),
        .result_valid (result_valid),
        .result_track (result_track),
        .result_data  (result_data),
        .out_valid    (out_valid),
        .out_beat     (out_beat),
        .out_data     (out_data),
        .frame_done   (frame_done)
    );

    // ---------------------------------------------------------------- enable monitor
    rauma_enable_monitor #(
        .MACROS (18)
    ) u_enable_monitor (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .test_mode         (test_mode),
        .frame_start       (frame_start),
        .mem_enable        (mem_enable),
        .host_busy         (host_busy),
        .enables_last      (mem_enables),
        .host_enables_last (mem_host_enables)
    );

    // ---------------------------------------------------------------- host access
    rauma_core_port u_core_port (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .req              (host_req),
        .req_write        (host_req_write),
        .req_addr         (host_req_addr),
        .req_wdata        (host_req_wdata),
        .req_kseg_addr    (host_req_kseg_addr),
        .req_kseg_data    (host_req_kseg_data),
        .ack              (host_ack),
        .ack_rdata        (host_ack_rdata),
        .ack_err          (host_ack_err),
        .ack_kseg_rdata   (host_ack_kseg_rdata),
        .host_valid       (host_valid),
        .host_busy        (host_busy),
        .host_write       (host_write),
        .host_addr        (host_addr),
        .host_wdata       (host_wdata),
        .host_done        (host_done),
        .host_rdata       (host_rdata),
        .host_err         (host_err),
        .kw_valid         (kw_valid),
        .kw_addr          (kw_addr),
        .kw_data          (kw_data),
        .kr_valid         (kr_valid),
        .kr_addr          (kr_addr),
        .kr_done          (kr_done[0]),
        .kr_data          (kr_data[0]),
        .bist_active      (bist_active),
        .motion_mask      (motion_mask),
        .commit_pending   (commit_pending),
        .lane_busy        (lane_busy),
        .muted            (muted),
        .cued             (cued),
        .frame_count      (frame_count),
        .mem_enables      (mem_enables),
        .mem_host_enables (mem_host_enables),
        .lane_cycles      (lane_cycles),
        .frame_done       (frame_done),
        .strobe_err       (strobe_err),
        .mute_event       (mute_event),
        .cue_event        (cue_event),
        .core_moving      (core_moving),
        .core_commit_busy (core_commit_busy),
        .event_toggle     (event_toggle)
    );

    rauma_regfile u_regfile (
        .ctrl_clk         (ctrl_clk),
        .ctrl_rst_n       (ctrl_domain_rst_n),
        .s_axil_awvalid   (s_axil_awvalid),
        .s_axil_awready   (s_axil_awready),
        .s_axil_awaddr    (s_axil_awaddr),
        .s_axil_wvalid    (s_axil_wvalid),
        .s_axil_wready    (s_axil_wready),
        .s_axil_wdata     (s_axil_wdata),
        .s_axil_wstrb     (s_axil_wstrb),
        .s_axil_bvalid    (s_axil_bvalid),
        .s_axil_bready    (s_axil_bready),
        .s_axil_bresp     (s_axil_bresp),
        .s_axil_arvalid   (s_axil_arvalid),
        .s_axil_arready   (s_axil_arready),
        .s_axil_araddr    (s_axil_araddr),
        .s_axil_rvalid    (s_axil_rvalid),
        .s_axil_rready    (s_axil_rready),
        .s_axil_rdata     (s_axil_rdata),
        .s_axil_rresp     (s_axil_rresp),
        .irq              (irq),
        .req              (host_req),
        .req_write        (host_req_write),
        .req_addr         (host_req_addr),
        .req_wdata        (host_req_wdata),
        .req_kseg_addr    (host_req_kseg_addr),
        .req_kseg_data    (host_req_kseg_data),
        .ack              (host_ack),
        .ack_rdata        (host_ack_rdata),
        .ack_err          (host_ack_err),
        .ack_kseg_rdata   (host_ack_kseg_rdata),
        .core_rst_n       (core_rst_n),
        .bist_active      (bist_busy),
        .core_moving      (core_moving),
        .core_commit_busy (core_commit_busy),
        .event_toggle     (event_toggle)
    );

    // ---------------------------------------------------------------- test logic
    rauma_tap u_tap (
        .tck               (tck),
        .trst_n            (tap_rst_n),
        .tms               (tms),
        .tdi               (tdi),
        .tdo               (tdo),
        .bist_start_toggle (bist_start_toggle),
        .bist_running      (bist_running),
        .bist_done         (bist_done),
        .bist_result       (bist_result)
    );

    rauma_mbist u_mbist (
        .clk          (clk),
        .rst_n        (bist_rst_n),
        .core_rst_n   (core_rst_n),
        .test_mode    (test_mode),
        .start_toggle (bist_start_toggle),
        .bist_en      (bist_en),
        .bist_sel     (bist_sel),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_fail    (bist_fail),
        .bist_active  (bist_active),
        .bist_busy    (bist_busy),
        .running      (bist_running),
        .done         (bist_done),
        .result       (bist_result)
    );

    // the scan chains are stitched in the layout flow
    assign scan_out = '0;

endmodule
