// ----------------------------------------------------------------
// rauma_lane_mac.sv
// Kernel evaluation, multiply-accumulate and gain
// ----------------------------------------------------------------

module rauma_lane_mac (
  input  logic        clk,
  input  logic        rst_n,
  // stage A tap information
  input  logic        a_valid,
  input  logic        a_first,
  input  logic        a_last,
  input  logic        a_inr,
  input  logic        a_new,
  input  logic        a_half,
  input  logic [15:0] a_t,
  // gain and track of the track being finalized (stable from its last tap in A for at least 8 cycles)
  input  logic [16:0] fin_gain,
  input  logic [2:0]  fin_trk,
  // macro outputs
  input  logic [63:0] km_dout,
  input  logic [63:0] sm_dout,
  // the captured kernel word (host read data)
  output logic [63:0] kword,
  // tap retirement (stage G) and the track result
  output logic        tap_retire,
  output logic        fin_valid,
  output logic [2:0]  fin_track,
  output logic [23:0] fin_data
);

  // ---------------------------------------------------------------- stage B
  logic        b_valid_q;
  logic        b_first_q;
  logic        b_last_q;
  logic        b_inr_q;
  logic        b_new_q;
  logic        b_half_q;
  logic [15:0] b_t_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
      b_first_q <= 1'b0;
      b_last_q <= 1'b0;
      b_inr_q <= 1'b0;
      b_new_q <= 1'b0;
      b_half_q <= 1'b0;
      b_t_q <= '0;
    end else begin
      b_valid_q <= a_valid;
      b_first_q <= a_first;
      b_last_q <= a_last;
      b_inr_q <= a_inr;
      b_new_q <= a_new;
      b_half_q <= a_half;
      b_t_q <= a_t;
    end
  end

  // ---------------------------------------------------------------- stage C: kernel word, v1
  logic [63:0] kd_q;
  logic        c_valid_q;
  logic        c_first_q;
  logic        c_last_q;
  logic        c_inr_q;
  logic        c_new_q;
  logic        c_half_q;
  logic [15:0] c_t_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kd_q <= '0;
      c_valid_q <= 1'b0;
      c_first_q <= 1'b0;
      c_last_q <= 1'b0;
      c_inr_q <= 1'b0;
      c_new_q <= 1'b0;
      c_half_q <= 1'b0;
      c_t_q <= '0;
    end else begin
      kd_q <= km_dout;
      c_valid_q <= b_valid_q;
      c_first_q <= b_first_q;
      c_last_q <= b_last_q;
      c_inr_q <= b_inr_q;
      c_new_q <= b_new_q;
      c_half_q <= b_half_q;
      c_t_q <= b_t_q;
    end
  end

  assign kword = kd_q;

  // v1 = c1 + floor(c2 * t / 2^15) = floor((c2 * t + c1 * 2^15) / 2^15), t unsigned
  logic signed [17:0] c2;
  logic signed [21:0] c1;
  logic signed [38:0] v1_full;
  logic signed [22:0] v1;

  assign c2 = kd_q[63:46];
  assign c1 = kd_q[45:24];
  assign v1_full = (39'(c2) * 39'($signed({1'b0, c_t_q}))) + (39'(c1) <<< 15);
  assign v1 = v1_full[37:15];

  // ---------------------------------------------------------------- stage D: sample word, v2
  logic [47:0]        sd_q;
  logic signed [22:0] v1_q;
  logic [23:0]        c0_q;
  logic               d_valid_q;
  logic               d_first_q;
  logic               d_last_q;
  logic               d_inr_q;
  logic               d_new_q;
  logic               d_half_q;
  logic [15:0]        d_t_q;

  // The sample word is captured straight from the macro output (only its two 24-bit samples).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sd_q <= '0;
      v1_q <= '0;
      c0_q <= '0;
      d_valid_q <= 1'b0;
      d_first_q <= 1'b0;
      d_last_q <= 1'b0;
      d_inr_q <= 1'b0;
      d_new_q <= 1'b0;
      d_half_q <= 1'b0;
      d_t_q <= '0;
    end else begin
      sd_q <= {sm_dout[55:32], sm_dout[23:0]};
      v1_q <= v1;
      c0_q <= kd_q[23:0];
      d_valid_q <= c_valid_q;
      d_first_q <= c_first_q;
      d_last_q <= c_last_q;
      d_inr_q <= c_inr_q;
      d_new_q <= c_new_q;
      d_half_q <= c_half_q;
      d_t_q <= c_t_q;
    end
  end

  // v2 = c0 + floor(v1 * t / 2^16) = floor((v1 * t + c0 * 2^16) / 2^16)
  logic signed [23:0] c0;
  logic signed [40:0] v2_full;
  logic signed [24:0] v2;

  assign c0 = c0_q;
  assign v2_full = (41'(v1_q) * 41'($signed({1'b0, d_t_q}))) + (41'(c0) <<< 16);
  assign v2 = v2_full[40:16];

  // A tap without a new word uses the odd sample of the word read for the tap before it.
  logic [23:0] smp;
  logic [23:0] prev_odd_q;

  always_comb begin
    if (!d_new_q) begin
      smp = prev_odd_q;
    end else if (d_half_q) begin
      smp = sd_q[47:24];
    end else begin
      smp = sd_q[23:0];
    end
  end

  // ---------------------------------------------------------------- stage E: w, partial products
  logic signed [24:0] v2_q;
  logic signed [23:0] s_q;
  logic               e_valid_q;
  logic               e_first_q;
  logic               e_last_q;
  logic               e_inr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v2_q <= '0;
      s_q <= '0;
      prev_odd_q <= '0;
      e_valid_q <= 1'b0;
      e_first_q <= 1'b0;
      e_last_q <= 1'b0;
      e_inr_q <= 1'b0;
    end else begin
      v2_q <= v2;
      s_q <= smp;
      prev_odd_q <= sd_q[47:24];
      e_valid_q <= d_valid_q;
      e_first_q <= d_first_q;
      e_last_q <= d_last_q;
      e_inr_q <= d_inr_q;
    end
  end

  // w = saturate(v2) to 24 bits, 0 when the tap's argument is out of [0, 2^24)
  logic [23:0] w_sat;
  logic [23:0] w;

  always_comb begin
    if (v2_q[24] == v2_q[23]) begin
      w_sat = v2_q[23:0];
    end else if (v2_q[24]) begin
      w_sat = 24'h800000;
    end else begin
      w_sat = 24'h7FFFFF;
    end
  end

  assign w = e_inr_q ? w_sat : 24'd0;

  // s * w = s * w[23:12] * 2^12 + s * w[11:0] (w[23:12] signed, w[11:0] unsigned)
  logic signed [35:0] pp_lo;
  logic signed [35:0] pp_hi;

  assign pp_lo = 36'(s_q) * 36'($signed({1'b0, w[11:0]}));
  assign pp_hi = 36'(s_q) * 36'($signed(w[23:12]));

  // ---------------------------------------------------------------- stage F: product
  logic signed [35:0] pp_lo_q;
  logic signed [35:0] pp_hi_q;
  logic               f_valid_q;
  logic               f_first_q;
  logic               f_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pp_lo_q <= '0;
      pp_hi_q <= '0;
      f_valid_q <= 1'b0;
      f_first_q <= 1'b0;
      f_last_q <= 1'b0;
    end else begin
      pp_lo_q <= pp_lo;
      pp_hi_q <= pp_hi;
      f_valid_q <= e_valid_q;
      f_first_q <= e_first_q;
      f_last_q <= e_last_q;
    end
  end

  logic signed [47:0] prod;

  assign prod = (48'(pp_hi_q) <<< 12) + 48'(pp_lo_q);

  // ---------------------------------------------------------------- stage G: accumulate
  logic signed [47:0] prod_q;
  logic               g_valid_q;
  logic               g_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_q <= '0;
      g_valid_q <= 1'b0;
      g_last_q <= 1'b0;
    end else begin
      prod_q <= prod;
      g_valid_q <= f_valid_q;
      g_last_q <= f_last_q;
    end
  end

  assign tap_retire = g_valid_q;

  // The first-tap select is taken off the add: the addend register holds
  // the sum, or 0 when the next tap (now in F) is a track's first, so the
  // 48-bit add only sees flops. The gain reads bits [47:14] of acc_q only.
  logic [47:14] acc_q;
  logic [47:0]  accumulator_addend_q;
  logic [47:0]  accumulator_sum;
  logic         acc_done_q;

  assign accumulator_sum = accumulator_addend_q + prod_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_q <= '0;
      accumulator_addend_q <= '0;
      acc_done_q <= 1'b0;
    end else begin
      // Not held between taps: only its value in the cycle after a track's last tap is used.
      acc_q <= accumulator_sum[47:14];
      if (f_first_q) begin
        accumulator_addend_q <= '0;
      end else begin
        accumulator_addend_q <= accumulator_sum;
      end
      acc_done_q <= g_valid_q && g_last_q;
    end
  end

  // ---------------------------------------------------------------- gain: z = y * g, serially
  // The gain takes 19 cycles, LSB first with the rounding constant preloaded,
  // and overlaps the next track's taps. This holds only while every track has
  // at least 24 taps, which the tap count of 48 to 192 guarantees.
  // p starts at 2^23 (the rounding constant) and holds floor((2^23 + y * (g mod 2^k)) / 2^k) after k steps;
  // after 17 steps p = floor((z + 2^23) / 2^17), so out = floor((z + 2^23) / 2^24) = floor(p / 2^7).
  // The gain bit of each step is applied one cycle ahead: gain_addend_q is
  // y when the step's gain bit is 1 and 0 otherwise, and gain_rest_q holds
  // the gain bits of the steps after it.
  logic signed [33:0] y_q;
  logic [15:0]        gain_rest_q;
  logic signed [34:0] gain_addend_q;
  logic signed [34:0] p_q;
  logic [4:0]         mcnt_q;
  logic               mbusy_q;
  logic               mdone_q;
  logic [2:0]         mtrk_q;
  logic signed [34:0] p_sum;

  assign p_sum = p_q + gain_addend_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_q <= '0;
      gain_rest_q <= '0;
      gain_addend_q <= '0;
      p_q <= '0;
      mcnt_q <= '0;
      mbusy_q <= 1'b0;
      mdone_q <= 1'b0;
      mtrk_q <= '0;
    end else begin
      mdone_q <= 1'b0;
      if (acc_done_q) begin
        y_q <= acc_q[47:14];
        gain_rest_q <= fin_gain[16:1];
        gain_addend_q <= fin_gain[0] ? 35'($signed(acc_q[47:14])) : 35'sd0;
        p_q <= 35'sd8388608;
        mcnt_q <= 5'd16;
        mbusy_q <= 1'b1;
        mtrk_q <= fin_trk;
      end else begin
        // p and g step on after the 17th step; only p in the cycle of mdone_q is used.
        p_q <= p_sum >>> 1;
        gain_rest_q <= gain_rest_q >> 1;
        gain_addend_q <= gain_rest_q[0] ? 35'(y_q) : 35'sd0;
        if (mbusy_q) begin
          mcnt_q <= mcnt_q - 5'd1;
          if (mcnt_q == 5'd0) begin
            mbusy_q <= 1'b0;
            mdone_q <= 1'b1;
          end
        end
      end
    end
  end

  // saturate (the rounding is already in p)
  logic signed [27:0] o;

  assign o = p_q[34:7];

  always_comb begin
    if ((o[27:23] == 5'b00000) || (o[27:23] == 5'b11111)) begin
      fin_data = o[23:0];
    end else if (o[27]) begin
      fin_data = 24'h800000;
    end else begin
      fin_data = 24'h7FFFFF;
    end
  end

  assign fin_valid = mdone_q;
  assign fin_track = mtrk_q;

endmodule
