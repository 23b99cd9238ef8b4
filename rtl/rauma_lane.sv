// ----------------------------------------------------------------
// rauma_lane.sv
// One MAC lane with its two SRAM macros
// ----------------------------------------------------------------

module rauma_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        frame_start,
  // descriptor from the sequencer (internal interface: sequencer to lane)
  input  logic        desc_valid,
  input  logic [2:0]  desc_track,
  input  logic        desc_mute,
  input  logic [7:0]  desc_base,
  input  logic [7:0]  desc_taps,
  input  logic [25:0] desc_x0,
  input  logic [18:0] desc_dx,
  input  logic [16:0] desc_gain,
  // result to the gatherer (internal interface: lane to gatherer)
  output logic        result_valid,
  output logic [2:0]  result_track,
  output logic [23:0] result_data,
  output logic        lane_busy,
  output logic [15:0] lane_cycles,
  // fill write from the fetch predictor (internal interface: fetch predictor to lane)
  input  logic        fill_wr_valid,
  input  logic [9:0]  fill_wr_addr,
  input  logic [63:0] fill_wr_data,
  output logic        fill_wr_ready,
  output logic        fill_done_valid,
  output logic [2:0]  fill_done_track,
  output logic [2:0]  fill_done_slot,
  // kernel host port (issued only while the lane is idle)
  input  logic        kw_valid,
  input  logic [7:0]  kw_addr,
  input  logic [63:0] kw_data,
  input  logic        kr_valid,
  input  logic [7:0]  kr_addr,
  output logic        kr_done,
  output logic [63:0] kr_data,
  // memory BIST bus (memory BIST collar interface)
  input  logic        bist_en,
  input  logic        bist_sel_sample,
  input  logic        bist_sel_kernel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_fail_sample,
  output logic        bist_fail_kernel,
  output logic [1:0]  mem_enable
);

  logic        gclk;
  logic        gate_enable;

  logic        dq_valid;
  logic [2:0]  dq_track;
  logic        dq_mute;
  logic [7:0]  dq_base;
  logic [7:0]  dq_taps;
  logic [25:0] dq_x0;
  logic [18:0] dq_dx;
  logic [16:0] dq_gain;
  logic        fq_valid;
  logic [9:0]  fq_addr;
  logic [47:0] fq_data;
  logic        fq_take;
  logic        kq_pend;
  logic        kq_write;
  logic [7:0]  kq_addr;
  logic [63:0] kq_data;
  logic        kq_take;
  logic        tap_retire;

  logic        km_men;
  logic        km_wen;
  logic        km_ren;
  logic [7:0]  km_addr;
  logic [63:0] km_dout;
  logic        sm_men;
  logic        sm_wen;
  logic        sm_ren;
  logic [9:0]  sm_addr;
  logic [63:0] sm_din;
  logic [63:0] sm_dout;

  rauma_lane_front u_front (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .frame_start       (frame_start),
    .desc_valid        (desc_valid),
    .desc_track        (desc_track),
    .desc_mute         (desc_mute),
    .desc_base         (desc_base),
    .desc_taps         (desc_taps),
    .desc_x0           (desc_x0),
    .desc_dx           (desc_dx),
    .desc_gain         (desc_gain),
    .dq_valid          (dq_valid),
    .dq_track          (dq_track),
    .dq_mute           (dq_mute),
    .dq_base           (dq_base),
    .dq_taps           (dq_taps),
    .dq_x0             (dq_x0),
    .dq_dx             (dq_dx),
    .dq_gain           (dq_gain),
    .fill_wr_valid     (fill_wr_valid),
    .fill_wr_addr      (fill_wr_addr),
    .fill_wr_data      (fill_wr_data),
    .fill_wr_ready     (fill_wr_ready),
    .fq_valid          (fq_valid),
    .fq_addr           (fq_addr),
    .fq_data           (fq_data),
    .fq_take           (fq_take),
    .kw_valid          (kw_valid),
    .kw_addr           (kw_addr),
    .kw_data           (kw_data),
    .kr_valid          (kr_valid),
    .kr_addr           (kr_addr),
    .kq_pend           (kq_pend),
    .kq_write          (kq_write),
    .kq_addr           (kq_addr),
    .kq_data           (kq_data),
    .kq_take           (kq_take),
    .core_result_valid (result_valid),
    .core_tap_retire   (tap_retire),
    .bist_en           (bist_en),
    .lane_busy         (lane_busy),
    .lane_cycles       (lane_cycles),
    .gate_enable       (gate_enable)
  );

  rauma_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  rauma_lane_core u_core (
    .clk             (gclk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .dq_valid        (dq_valid),
    .dq_track        (dq_track),
    .dq_mute         (dq_mute),
    .dq_base         (dq_base),
    .dq_taps         (dq_taps),
    .dq_x0           (dq_x0),
    .dq_dx           (dq_dx),
    .dq_gain         (dq_gain),
    .fq_valid        (fq_valid),
    .fq_addr         (fq_addr),
    .fq_data         (fq_data),
    .fq_take         (fq_take),
    .kq_pend         (kq_pend),
    .kq_write        (kq_write),
    .kq_addr         (kq_addr),
    .kq_take         (kq_take),
    .km_men          (km_men),
    .km_wen          (km_wen),
    .km_ren          (km_ren),
    .km_addr         (km_addr),
    .km_dout         (km_dout),
    .sm_men          (sm_men),
    .sm_wen          (sm_wen),
    .sm_ren          (sm_ren),
    .sm_addr         (sm_addr),
    .sm_din          (sm_din),
    .sm_dout         (sm_dout),
    .result_valid    (result_valid),
    .result_track    (result_track),
    .result_data     (result_data),
    .tap_retire      (tap_retire),
    .fill_done_valid (fill_done_valid),
    .fill_done_track (fill_done_track),
    .fill_done_slot  (fill_done_slot),
    .kr_done         (kr_done),
    .kr_data         (kr_data)
  );

  rauma_sram_1024x64 u_sample_ram (
    .clk         (gclk),
    .rst_n       (rst_n),
    .men         (sm_men),
    .wen         (sm_wen),
    .ren         (sm_ren),
    .addr        (sm_addr),
    .din         (sm_din),
    .bm          ({64{1'b1}}),
    .dout        (sm_dout),
    .bist_en     (bist_en),
    .bist_sel    (bist_sel_sample),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail_sample),
    .men_active  (mem_enable[0])
  );

  rauma_sram_256x64 u_kernel_ram (
    .clk         (gclk),
    .rst_n       (rst_n),
    .men         (km_men),
    .wen         (km_wen),
    .ren         (km_ren),
    .addr        (km_addr),
    .din         (kq_data),
    .bm          ({64{1'b1}}),
    .dout        (km_dout),
    .bist_en     (bist_en),
    .bist_sel    (bist_sel_kernel),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail_kernel),
    .men_active  (mem_enable[1])
  );

endmodule
