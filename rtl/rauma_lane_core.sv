// ----------------------------------------------------------------
// rauma_lane_core.sv
// Gated tap sequencer and macro port registers
// ----------------------------------------------------------------

module rauma_lane_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  // registered descriptor from the front
  input  logic        dq_valid,
  input  logic [2:0]  dq_track,
  input  logic        dq_mute,
  input  logic [7:0]  dq_base,
  input  logic [7:0]  dq_taps,
  input  logic [25:0] dq_x0,
  input  logic [18:0] dq_dx,
  input  logic [16:0] dq_gain,
  // fill queue head from the front
  input  logic        fq_valid,
  input  logic [9:0]  fq_addr,
  input  logic [47:0] fq_data,
  output logic        fq_take,
  // kernel host request from the front
  input  logic        kq_pend,
  input  logic        kq_write,
  input  logic [7:0]  kq_addr,
  output logic        kq_take,
  // kernel macro pins (A_DIN comes from the front's request register)
  output logic        km_men,
  output logic        km_wen,
  output logic        km_ren,
  output logic [7:0]  km_addr,
  input  logic [63:0] km_dout,
  // sample macro pins
  output logic        sm_men,
  output logic        sm_wen,
  output logic        sm_ren,
  output logic [9:0]  sm_addr,
  output logic [63:0] sm_din,
  input  logic [63:0] sm_dout,
  // results
  output logic        result_valid,
  output logic [2:0]  result_track,
  output logic [23:0] result_data,
  output logic        tap_retire,
  // fill done
  output logic        fill_done_valid,
  output logic [2:0]  fill_done_track,
  output logic [2:0]  fill_done_slot,
  // kernel read data
  output logic        kr_done,
  output logic [63:0] kr_data
);

  // ---------------------------------------------------------------- descriptor queue
  // Muted descriptors (and those without taps) do not enter the queue; they are answered from mute_pend_q.
  logic        dq_mute_eff;
  logic        q_push;
  logic        q_pop;
  logic        q_nonempty;
  logic [80:0] q_head;
  logic [2:0]  h_track;
  logic [7:0]  h_base;
  logic [7:0]  h_taps;
  logic [25:0] h_x0;
  logic [18:0] h_dx;
  logic [16:0] h_gain;

  assign dq_mute_eff = dq_mute || (dq_taps == 8'd0);
  assign q_push = dq_valid && !dq_mute_eff;

  rauma_lane_queue #(
    .WIDTH (81)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (q_push),
    .push_data ({dq_track, dq_base, dq_taps, dq_x0, dq_dx, dq_gain}),
    .pop       (q_pop),
    .nonempty  (q_nonempty),
    .head      (q_head)
  );

  assign {h_track, h_base, h_taps, h_x0, h_dx, h_gain} = q_head;

  // ---------------------------------------------------------------- tap sequencer (stage A registers)
  logic        act_q;
  logic        first_q;
  logic        last_q;
  logic [25:0] x_q;
  logic [7:0]  rem_q;
  logic [7:0]  i_q;
  logic [2:0]  trk_q;
  logic [18:0] dx_q;
  logic [16:0] gain_q;

  logic        seq_load;
  logic        seq_adv;
  logic        act_next;
  logic        x_over;
  logic [25:0] x_adv;
  logic [25:0] x_next;
  logic        tap_inr_next;

  assign seq_load = (!act_q || last_q) && q_nonempty;
  assign seq_adv = act_q && !last_q;
  assign act_next = seq_load || seq_adv;
  assign q_pop = seq_load;

  // Once x reaches 2^24 it stays out of range (dx >= 0), so it is held there instead of growing.
  assign x_over = !x_q[25] && x_q[24];
  assign x_adv = x_over ? x_q : (x_q + {7'd0, dx_q});
  assign x_next = seq_load ? h_x0 : x_adv;
  assign tap_inr_next = act_next && (x_next[25:24] == 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      act_q <= 1'b0;
      first_q <= 1'b0;
      last_q <= 1'b0;
      x_q <= '0;
      rem_q <= '0;
      i_q <= '0;
      trk_q <= '0;
      dx_q <= '0;
      gain_q <= '0;
    end else begin
      act_q <= act_next;
      if (seq_load) begin
        first_q <= 1'b1;
        last_q <= (h_taps == 8'd1);
        x_q <= x_next;
        rem_q <= h_taps;
        i_q <= h_base;
        trk_q <= h_track;
        dx_q <= h_dx;
        gain_q <= h_gain;
      end else if (seq_adv) begin
        first_q <= 1'b0;
        last_q <= (rem_q == 8'd2);
        x_q <= x_next;
        rem_q <= rem_q - 8'd1;
        i_q <= i_q + 8'd1;
      end else begin
        first_q <= 1'b0;
        last_q <= 1'b0;
      end
    end
  end

  // Stage A tap information for the arithmetic pipeline.
  logic        a_valid;
  logic        a_inr;
  logic        a_new;

  assign a_valid = act_q;
  assign a_inr = (x_q[25:24] == 2'b00);
  // A tap reads a new sample word at its track's first tap and at every even sample index.
  assign a_new = first_q || !i_q[0];

  // Per-track values for the final scaling, captured at the track's last tap in stage A; rauma_lane_mac takes
  // them over when the track's accumulation is complete, 7 cycles later.
  logic [2:0]  fin_trk_q;
  logic [16:0] fin_gain_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fin_trk_q <= '0;
      fin_gain_q <= '0;
    end else begin
      if (act_q && last_q) begin
        fin_trk_q <= trk_q;
        fin_gain_q <= gain_q;
      end
    end
  end

  // ---------------------------------------------------------------- kernel macro pins
  logic       km_men_q;
  logic       km_wen_q;
  logic       km_ren_q;
  logic [7:0] km_addr_q;
  logic       hr_a_q;
  logic       hr_b_q;
  logic       hr_c_q;

  // The host access waits for a cycle without a tap (it is only issued while the lane is idle).
  assign kq_take = kq_pend && !act_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      km_men_q <= 1'b0;
      km_wen_q <= 1'b0;
      km_ren_q <= 1'b0;
      km_addr_q <= '0;
      hr_a_q <= 1'b0;
      hr_b_q <= 1'b0;
      hr_c_q <= 1'b0;
    end else begin
      km_men_q <= tap_inr_next || kq_take;
      km_wen_q <= kq_take && kq_write;
      km_ren_q <= tap_inr_next || (kq_take && !kq_write);
      if (kq_take) begin
        km_addr_q <= kq_addr;
      end else if (act_next) begin
        km_addr_q <= x_next[23:16];
      end
      hr_a_q <= kq_take;
      hr_b_q <= hr_a_q;
      hr_c_q <= hr_b_q;
    end
  end

  assign km_men = km_men_q;
  assign km_wen = km_wen_q;
  assign km_ren = km_ren_q;
  assign km_addr = km_addr_q;
  // Done of a host read or write, one cycle after the macro edge that
  // performs it. A write is answered only then, so that a core reset before
  // it leaves the access unanswered.
  assign kr_done = hr_c_q;

  // ---------------------------------------------------------------- sample macro pins
  logic        s_rd;
  logic        sm_men_q;
  logic        sm_wen_q;
  logic        sm_ren_q;
  logic [9:0]  sm_addr_q;
  logic [47:0] sm_din_q;

  // Fill words go into the macro in cycles without a sample read.
  assign s_rd = a_valid && a_new;
  assign fq_take = fq_valid && !s_rd;

  // The data register is loaded every cycle from the front's fill register: in the cycle after a take it holds
  // the word being written.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sm_men_q <= 1'b0;
      sm_wen_q <= 1'b0;
      sm_ren_q <= 1'b0;
      sm_addr_q <= '0;
      sm_din_q <= '0;
    end else begin
      sm_men_q <= s_rd || fq_take;
      sm_wen_q <= fq_take;
      sm_ren_q <= s_rd;
      if (s_rd) begin
        sm_addr_q <= {trk_q, i_q[7:1]};
      end else if (fq_take) begin
        sm_addr_q <= fq_addr;
      end
      sm_din_q <= fq_data;
    end
  end

  assign sm_men = sm_men_q;
  assign sm_wen = sm_wen_q;
  assign sm_ren = sm_ren_q;
  assign sm_addr = sm_addr_q;
  assign sm_din = {8'd0, sm_din_q[47:24], 8'd0, sm_din_q[23:0]};

  // A block is complete when its 16th word (word 15) is written into the macro.
  logic       fd_valid_q;
  logic [2:0] fd_track_q;
  logic [2:0] fd_slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fd_valid_q <= 1'b0;
      fd_track_q <= '0;
      fd_slot_q <= '0;
    end else begin
      fd_valid_q <= sm_wen_q && (sm_addr_q[3:0] == 4'hF);
      if (sm_wen_q && (sm_addr_q[3:0] == 4'hF)) begin
        fd_track_q <= sm_addr_q[9:7];
        fd_slot_q <= sm_addr_q[6:4];
      end
    end
  end

  assign fill_done_valid = fd_valid_q;
  assign fill_done_track = fd_track_q;
  assign fill_done_slot = fd_slot_q;

  // ---------------------------------------------------------------- arithmetic pipeline
  logic        fin_valid;
  logic [2:0]  fin_track;
  logic [23:0] fin_data;

  rauma_lane_mac u_mac (
    .clk        (clk),
    .rst_n      (rst_n),
    .a_valid    (a_valid),
    .a_first    (first_q),
    .a_last     (last_q),
    .a_inr      (a_inr),
    .a_new      (a_new),
    .a_half     (i_q[0]),
    .a_t        (x_q[15:0]),
    .fin_gain   (fin_gain_q),
    .fin_trk    (fin_trk_q),
    .km_dout    (km_dout),
    .sm_dout    (sm_dout),
    .kword      (kr_data),
    .tap_retire (tap_retire),
    .fin_valid  (fin_valid),
    .fin_track  (fin_track),
    .fin_data   (fin_data)
  );

  // ---------------------------------------------------------------- results
  // Muted descriptors are answered from a per-track pending mask, in cycles without a computed result.
  logic [7:0]  mute_pend_q;
  logic [7:0]  mute_set;
  logic [7:0]  mute_pick;
  logic [2:0]  mute_idx;
  logic        mute_any;
  logic        mute_go;
  logic        rv_q;
  logic [2:0]  rtrk_q;
  logic [23:0] rdata_q;

  assign mute_set = (dq_valid && dq_mute_eff) ? (8'd1 << dq_track) : 8'd0;
  assign mute_any = (mute_pend_q != 8'd0);
  assign mute_pick = mute_pend_q & (~mute_pend_q + 8'd1);
  assign mute_go = mute_any && !fin_valid;

  always_comb begin
    mute_idx = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (mute_pend_q[b]) begin
        mute_idx = b[2:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mute_pend_q <= '0;
      rv_q <= 1'b0;
      rtrk_q <= '0;
      rdata_q <= '0;
    end else begin
      if (mute_go) begin
        mute_pend_q <= (mute_pend_q & ~mute_pick) | mute_set;
      end else begin
        mute_pend_q <= mute_pend_q | mute_set;
      end
      rv_q <= fin_valid || mute_any;
      if (fin_valid) begin
        rtrk_q <= fin_track;
        rdata_q <= fin_data;
      end else if (mute_any) begin
        rtrk_q <= mute_idx;
        rdata_q <= '0;
      end
    end
  end

  assign result_valid = rv_q;
  assign result_track = rtrk_q;
  assign result_data = rdata_q;

endmodule
