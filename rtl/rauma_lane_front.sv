// ----------------------------------------------------------------
// rauma_lane_front.sv
// Lane front registers and clock-gate enable
// ----------------------------------------------------------------

module rauma_lane_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        frame_start,
  // descriptor port (internal interface: sequencer to lane)
  input  logic        desc_valid,
  input  logic [2:0]  desc_track,
  input  logic        desc_mute,
  input  logic [7:0]  desc_base,
  input  logic [7:0]  desc_taps,
  input  logic [25:0] desc_x0,
  input  logic [18:0] desc_dx,
  input  logic [16:0] desc_gain,
  // registered descriptor towards the gated core (consumed by the core in the cycle it is valid)
  output logic        dq_valid,
  output logic [2:0]  dq_track,
  output logic        dq_mute,
  output logic [7:0]  dq_base,
  output logic [7:0]  dq_taps,
  output logic [25:0] dq_x0,
  output logic [18:0] dq_dx,
  output logic [16:0] dq_gain,
  // fill write port (internal interface: fetch predictor to lane)
  input  logic        fill_wr_valid,
  input  logic [9:0]  fill_wr_addr,
  input  logic [63:0] fill_wr_data,
  output logic        fill_wr_ready,
  // fill queue head towards the core
  output logic        fq_valid,
  output logic [9:0]  fq_addr,
  output logic [47:0] fq_data,
  input  logic        fq_take,          // combinational from the core: the waiting word is taken this cycle
  // kernel host port
  input  logic        kw_valid,
  input  logic [7:0]  kw_addr,
  input  logic [63:0] kw_data,
  input  logic        kr_valid,
  input  logic [7:0]  kr_addr,
  // kernel request towards the core; kq_data drives the kernel macro's A_DIN directly
  output logic        kq_pend,
  output logic        kq_write,
  output logic [7:0]  kq_addr,
  output logic [63:0] kq_data,
  input  logic        kq_take,
  // events from the gated core
  input  logic        core_result_valid,
  input  logic        core_tap_retire,
  // memory BIST enable (broadcast from the BIST controller)
  input  logic        bist_en,
  // status
  output logic        lane_busy,
  output logic [15:0] lane_cycles,
  // clock gate enable
  output logic        gate_enable
);

  localparam logic [2:0] TAIL_CYCLES = 3'd7;

  // ---------------------------------------------------------------- descriptor input register
  logic        dv_q;
  logic [2:0]  dtrack_q;
  logic        dmute_q;
  logic [7:0]  dbase_q;
  logic [7:0]  dtaps_q;
  logic [25:0] dx0_q;
  logic [18:0] ddx_q;
  logic [16:0] dgain_q;

  logic        dclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dv_q <= 1'b0;
    else
      dv_q <= desc_valid;
  end

  // The core reads the payload only while dv_q is high, so it is loaded
  // only in the cycle a descriptor arrives.
  rauma_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (desc_valid),
    .test_enable (test_mode),
    .gclk        (dclk)
  );

  always_ff @(posedge dclk or negedge rst_n) begin
    if (!rst_n) begin
      dtrack_q <= '0;
      dmute_q <= 1'b0;
      dbase_q <= '0;
      dtaps_q <= '0;
      dx0_q <= '0;
      ddx_q <= '0;
      dgain_q <= '0;
    end else begin
      dtrack_q <= desc_track;
      dmute_q <= desc_mute;
      dbase_q <= desc_base;
      dtaps_q <= desc_taps;
      dx0_q <= desc_x0;
      ddx_q <= desc_dx;
      dgain_q <= desc_gain;
    end
  end

  assign dq_valid = dv_q;
  assign dq_track = dtrack_q;
  assign dq_mute = dmute_q;
  assign dq_base = dbase_q;
  assign dq_taps = dtaps_q;
  assign dq_x0 = dx0_q;
  assign dq_dx = ddx_q;
  assign dq_gain = dgain_q;

  // ---------------------------------------------------------------- outstanding descriptors
  // Incremented for every accepted descriptor, decremented for every result the core reports.
  logic [3:0] dcnt_q;
  logic [3:0] dcnt_next;
  logic       busy_q;

  always_comb begin
    dcnt_next = dcnt_q;
    if (desc_valid && !core_result_valid) begin
      dcnt_next = dcnt_q + 4'd1;
    end else if (!desc_valid && core_result_valid) begin
      dcnt_next = dcnt_q - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dcnt_q <= '0;
      busy_q <= 1'b0;
    end else begin
      dcnt_q <= dcnt_next;
      busy_q <= (dcnt_next != 4'd0);
    end
  end

  assign lane_busy = busy_q;

  // ---------------------------------------------------------------- fill word queue
  // Words wait here until the core writes them into the sample cache (in a cycle without a sample read).
  // Only the 48 meaningful bits of a word are kept (bits [31:24] and [63:56] are written as 0). The fetch
  // predictor lies across the die, so the ready it sees is a register: the queue holds two words, and
  // ready is high whenever a place is free at the start of the cycle. Words still go in at one
  // a cycle while the lane is idle.
  logic        fv_q;
  logic [9:0]  faddr_q;
  logic [47:0] fdata_q;
  logic        sv_q;
  logic [9:0]  saddr_q;
  logic [47:0] sdata_q;
  logic        fpush;
  logic        head_load;
  logic        head_refill;
  logic        spare_load;
  logic        fclk;
  logic        sclk;

  // The spare is only ever taken while the head is, so an empty spare leaves room for one word.
  assign fill_wr_ready = !sv_q;
  assign fpush = fill_wr_valid && !sv_q;

  assign head_load   = fpush && (!fv_q || fq_take);
  assign spare_load  = fpush && fv_q && !fq_take;
  assign head_refill = fq_take && sv_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fv_q <= 1'b0;
      sv_q <= 1'b0;
    end else begin
      fv_q <= (fv_q && !fq_take) || head_load || head_refill;
      sv_q <= (sv_q && !fq_take) || spare_load;
    end
  end

  // Both places are written through clock gates (enable = a word is loaded) instead of hold
  // multiplexers. In test mode the gates are open and the registers load every cycle.
  rauma_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (head_load || head_refill),
    .test_enable (test_mode),
    .gclk        (fclk)
  );

  rauma_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_mode),
    .gclk        (sclk)
  );

  always_ff @(posedge fclk or negedge rst_n) begin
    if (!rst_n) begin
      faddr_q <= '0;
      fdata_q <= '0;
    end else if (head_refill) begin
      faddr_q <= saddr_q;
      fdata_q <= sdata_q;
    end else begin
      faddr_q <= fill_wr_addr;
      fdata_q <= {fill_wr_data[55:32], fill_wr_data[23:0]};
    end
  end

  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      saddr_q <= '0;
      sdata_q <= '0;
    end else begin
      saddr_q <= fill_wr_addr;
      sdata_q <= {fill_wr_data[55:32], fill_wr_data[23:0]};
    end
  end

  assign fq_valid = fv_q;
  assign fq_addr = faddr_q;
  assign fq_data = fdata_q;

  // ---------------------------------------------------------------- kernel host input register
  // The kernel port comes from the core port across the die, so it gets a whole cycle of wire here
  // and reaches the kernel request one cycle later. The address and data are read only in the cycle
  // after their valid, so the gate loads them only then.
  logic        kernel_write_valid_q;
  logic [7:0]  kernel_write_address_q;
  logic [63:0] kernel_write_data_q;
  logic        kernel_read_valid_q;
  logic [7:0]  kernel_read_address_q;
  logic        kiclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_write_valid_q <= 1'b0;
      kernel_read_valid_q <= 1'b0;
    end else begin
      kernel_write_valid_q <= kw_valid;
      kernel_read_valid_q <= kr_valid;
    end
  end

  rauma_clock_gate u_kinput_gate (
    .clk         (clk),
    .enable      (kw_valid || kr_valid),
    .test_enable (test_mode),
    .gclk        (kiclk)
  );

  always_ff @(posedge kiclk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_write_address_q <= '0;
      kernel_write_data_q <= '0;
      kernel_read_address_q <= '0;
    end else begin
      kernel_write_address_q <= kw_addr;
      kernel_write_data_q <= kw_data;
      kernel_read_address_q <= kr_addr;
    end
  end

  // ---------------------------------------------------------------- kernel host request
  // Held until the core takes it (the core takes it in the first cycle it has no tap to issue).
  // kq_data is held until the next request and drives the macro's A_DIN: requests come at most
  // every second cycle (the host port is a handshake of many cycles).
  logic        kpend_q;
  logic        kwrite_q;
  logic [7:0]  kaddr_q;
  logic [63:0] kdata_q;
  logic        kclk;
  logic        kqclk;

  rauma_clock_gate u_kreq_gate (
    .clk         (clk),
    .enable      (kernel_write_valid_q || kernel_read_valid_q || kpend_q),
    .test_enable (test_mode),
    .gclk        (kqclk)
  );

  always_ff @(posedge kqclk or negedge rst_n) begin
    if (!rst_n) begin
      kpend_q <= 1'b0;
      kwrite_q <= 1'b0;
      kaddr_q <= '0;
    end else begin
      if (kernel_write_valid_q) begin
        kpend_q <= 1'b1;
        kwrite_q <= 1'b1;
        kaddr_q <= kernel_write_address_q;
      end else if (kernel_read_valid_q) begin
        kpend_q <= 1'b1;
        kwrite_q <= 1'b0;
        kaddr_q <= kernel_read_address_q;
      end else if (kq_take) begin
        kpend_q <= 1'b0;
      end
    end
  end

  // The write data register is written through a clock gate (enable = kernel_write_valid_q).
  rauma_clock_gate u_kdata_gate (
    .clk         (clk),
    .enable      (kernel_write_valid_q),
    .test_enable (test_mode),
    .gclk        (kclk)
  );

  always_ff @(posedge kclk or negedge rst_n) begin
    if (!rst_n) begin
      kdata_q <= '0;
    end else begin
      kdata_q <= kernel_write_data_q;
    end
  end

  assign kq_pend = kpend_q;
  assign kq_write = kwrite_q;
  assign kq_addr = kaddr_q;
  assign kq_data = kdata_q;

  // ---------------------------------------------------------------- lane_cycles
  // run_q counts the cycles since the frame's first tap retired; lane_cycles takes run_q + 1 at every
  // tap retirement, so after the frame's last tap it holds first-to-last tap, inclusive.
  logic        fr_any_q;
  logic [15:0] run_q;
  logic [15:0] cyc_q;
  logic [15:0] run_inc;
  logic        first_tap;

  assign run_inc = (run_q == 16'hFFFF) ? run_q : (run_q + 16'd1);
  assign first_tap = core_tap_retire && (!fr_any_q || frame_start);

  // Nothing changes here without a tap, a frame start or a frame in progress.
  logic cclk;

  rauma_clock_gate u_cycles_gate (
    .clk         (clk),
    .enable      (core_tap_retire || frame_start || fr_any_q),
    .test_enable (test_mode),
    .gclk        (cclk)
  );

  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      fr_any_q <= 1'b0;
      run_q <= '0;
      cyc_q <= '0;
    end else begin
      if (first_tap) begin
        fr_any_q <= 1'b1;
        run_q <= 16'd1;
        cyc_q <= 16'd1;
      end else if (frame_start) begin
        fr_any_q <= 1'b0;
        run_q <= '0;
      end else if (fr_any_q) begin
        run_q <= run_inc;
        if (core_tap_retire) begin
          cyc_q <= run_inc;
        end
      end
    end
  end

  assign lane_cycles = cyc_q;

  // ---------------------------------------------------------------- clock gate enable
  // Triggers: work outstanding, fill words queued, kernel access pending, BIST. The tail keeps the gated
  // clock running a few cycles after the last trigger so that the core's macro accesses complete and its
  // single-cycle pulses (fill_done, kr_done, macro enables) return to 0 before the clock stops.
  logic       trigger;
  logic [2:0] tail_q;

  assign trigger = busy_q || fv_q || sv_q || kpend_q || bist_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_q <= '0;
    end else begin
      if (trigger) begin
        tail_q <= TAIL_CYCLES;
      end else if (tail_q != 3'd0) begin
        tail_q <= tail_q - 3'd1;
      end
    end
  end

  assign gate_enable = trigger || (tail_q != 3'd0);

endmodule
