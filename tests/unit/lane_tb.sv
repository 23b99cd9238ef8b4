// ----------------------------------------------------------------
// lane_tb.sv
// Unit testbench of one MAC lane
// ----------------------------------------------------------------

// +corrupt=N flips the N-th expected result to show that a wrong value fails.
`timescale 1ns/1ps
module lane_tb;

  logic clk;
  logic rst_n;
  logic test_mode;
  logic frame_start;
  logic desc_valid;
  logic [2:0] desc_track;
  logic desc_mute;
  logic [7:0] desc_base;
  logic [7:0] desc_taps;
  logic [25:0] desc_x0;
  logic [18:0] desc_dx;
  logic [16:0] desc_gain;
  logic result_valid;
  logic [2:0] result_track;
  logic [23:0] result_data;
  logic lane_busy;
  logic [15:0] lane_cycles;
  logic fill_wr_valid;
  logic [9:0] fill_wr_addr;
  logic [63:0] fill_wr_data;
  logic fill_wr_ready;
  logic fill_done_valid;
  logic [2:0] fill_done_track;
  logic [2:0] fill_done_slot;
  logic kw_valid;
  logic [7:0] kw_addr;
  logic [63:0] kw_data;
  logic kr_valid;
  logic [7:0] kr_addr;
  logic kr_done;
  logic [63:0] kr_data;
  logic bist_en;
  logic bist_sel_sample;
  logic bist_sel_kernel;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [9:0] bist_addr;
  logic bist_data;
  logic bist_check;
  logic bist_expect;
  logic bist_fail_sample;
  logic bist_fail_kernel;

  rauma_lane dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .frame_start      (frame_start),
    .desc_valid       (desc_valid),
    .desc_track       (desc_track),
    .desc_mute        (desc_mute),
    .desc_base        (desc_base),
    .desc_taps        (desc_taps),
    .desc_x0          (desc_x0),
    .desc_dx          (desc_dx),
    .desc_gain        (desc_gain),
    .result_valid     (result_valid),
    .result_track     (result_track),
    .result_data      (result_data),
    .lane_busy        (lane_busy),
    .lane_cycles      (lane_cycles),
    .fill_wr_valid    (fill_wr_valid),
    .fill_wr_addr     (fill_wr_addr),
    .fill_wr_data     (fill_wr_data),
    .fill_wr_ready    (fill_wr_ready),
    .fill_done_valid  (fill_done_valid),
    .fill_done_track  (fill_done_track),
    .fill_done_slot   (fill_done_slot),
    .kw_valid         (kw_valid),
    .kw_addr          (kw_addr),
    .kw_data          (kw_data),
    .kr_valid         (kr_valid),
    .kr_addr          (kr_addr),
    .kr_done          (kr_done),
    .kr_data          (kr_data),
    .bist_en          (bist_en),
    .bist_sel_sample  (bist_sel_sample),
    .bist_sel_kernel  (bist_sel_kernel),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_fail_sample (bist_fail_sample),
    .bist_fail_kernel (bist_fail_kernel)
  );

  initial begin
    clk = 1'b0;
    forever #4.6295 clk = ~clk;
  end

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------- fill driver and fill_done checker
  logic [9:0]  fq_a [$];
  logic [63:0] fq_d [$];
  logic [5:0]  fd_exp [$];
  int          fill_words = 0;
  int          fill_dones = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (fill_wr_valid && fill_wr_ready) begin
        if (fill_wr_addr[3:0] == 4'hF) begin
          fd_exp.push_back(fill_wr_addr[9:4]);
        end
        void'(fq_a.pop_front());
        void'(fq_d.pop_front());
        fill_words = fill_words + 1;
      end
      if ((fq_a.size() != 0) && (($urandom % 4) != 0)) begin
        fill_wr_valid <= 1'b1;
        fill_wr_addr <= fq_a[0];
        fill_wr_data <= fq_d[0];
      end else begin
        fill_wr_valid <= 1'b0;
        fill_wr_addr <= $urandom;
        fill_wr_data <= {$urandom, $urandom};
      end
      if (fill_done_valid) begin
        fill_dones = fill_dones + 1;
        if (fd_exp.size() == 0) begin
          $display("ERROR %0d: fill_done (track %0d slot %0d) with no block completed", cycle, fill_done_track,
                   fill_done_slot);
          errors = errors + 1;
        end else begin
          if ({fill_done_track, fill_done_slot} != fd_exp[0]) begin
            $display("ERROR %0d: fill_done track %0d slot %0d, expected track %0d slot %0d", cycle,
                     fill_done_track, fill_done_slot, fd_exp[0][5:3], fd_exp[0][2:0]);
            errors = errors + 1;
          end
          void'(fd_exp.pop_front());
        end
      end
    end
  end

  // ---------------------------------------------------------------- result and tap monitors
  logic        got_v [8];
  logic [23:0] got_d [8];
  int          results_this_frame = 0;
  int          taps_this_frame = 0;
  longint      first_tap_cycle = -1;
  longint      last_tap_cycle = -1;

  always @(posedge clk) begin
    if (rst_n) begin
      if (result_valid) begin
        if (got_v[result_track]) begin
          $display("ERROR %0d: second result for track %0d in one frame", cycle, result_track);
          errors = errors + 1;
        end
        got_v[result_track] = 1'b1;
        got_d[result_track] = result_data;
        results_this_frame = results_this_frame + 1;
      end
      if (dut.tap_retire) begin
        if (first_tap_cycle < 0) begin
          first_tap_cycle = cycle;
        end
        last_tap_cycle = cycle;
        taps_this_frame = taps_this_frame + 1;
      end
    end
  end

  // no X on control outputs once out of reset (meaningful in a four-state simulator)
  always @(negedge clk) begin
    if (rst_n) begin
      if ($isunknown({result_valid, lane_busy, lane_cycles, fill_wr_ready, fill_done_valid, kr_done,
                      bist_fail_sample, bist_fail_kernel, result_track, fill_done_track, fill_done_slot})) begin
        $display("ERROR %0d: X on a control output", cycle);
        errors = errors + 1;
      end
    end
  end

  // ---------------------------------------------------------------- command interpreter
  int          fh;
  string       line;
  string       op;
  int          n;
  int          corrupt;
  int          e_count = 0;
  logic        exp_v [8];
  logic [23:0] exp_d [8];
  int          exp_count;
  int          frames = 0;
  int          checked = 0;
  logic [15:0] prev_lane_cycles;

  task automatic tick(input int k);
    for (int c = 0; c < k; c++) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic new_frame();
    for (int t = 0; t < 8; t++) begin
      got_v[t] = 1'b0;
      exp_v[t] = 1'b0;
    end
    exp_count = 0;
    results_this_frame = 0;
    taps_this_frame = 0;
    first_tap_cycle = -1;
    last_tap_cycle = -1;
    prev_lane_cycles = lane_cycles;
  endtask

  task automatic bist_smoke();
    // write all ones into word 5 of both macros through BIST, read it back against 1 (pass) and 0 (fail)
    int fails_s;
    int fails_k;
    fails_s = 0;
    fails_k = 0;
    tick(1);
    bist_en = 1'b1;
    bist_sel_sample = 1'b1;
    bist_sel_kernel = 1'b1;
    tick(6);
    bist_men = 1'b1;
    bist_wen = 1'b1;
    bist_addr = 10'd5;
    bist_data = 1'b1;
    tick(1);
    bist_wen = 1'b0;
    bist_ren = 1'b1;
    tick(1);
    bist_men = 1'b0;
    bist_ren = 1'b0;
    bist_check = 1'b1;
    bist_expect = 1'b1;
    tick(1);
    bist_men = 1'b1;
    bist_ren = 1'b1;
    bist_check = 1'b0;
    tick(1);
    bist_men = 1'b0;
    bist_ren = 1'b0;
    bist_check = 1'b1;
    bist_expect = 1'b0;
    tick(1);
    bist_check = 1'b0;
    for (int c = 0; c < 6; c++) begin
      tick(1);
      if (bist_fail_sample) begin
        fails_s = fails_s + 1;
      end
      if (bist_fail_kernel) begin
        fails_k = fails_k + 1;
      end
    end
    bist_en = 1'b0;
    bist_sel_sample = 1'b0;
    bist_sel_kernel = 1'b0;
    tick(12);
    if ((fails_s != 1) || (fails_k != 1)) begin
      $display("ERROR: BIST smoke test saw %0d/%0d fail pulses (expected 1/1)", fails_s, fails_k);
      errors = errors + 1;
    end else begin
      $display("BIST smoke test: pass and fail compare seen on both macros");
    end
    if (dut.gate_enable) begin
      $display("ERROR: clock gate still enabled after BIST");
      errors = errors + 1;
    end
  endtask

  initial begin
    string vectors;
    int trk;
    int mute;
    int base;
    int taps;
    int x0;
    int dx;
    int gain;
    int gap;
    int nobubble;
    longint addr;
    longint data;
    longint t0;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "lane_vectors.txt";
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = 0;
    end

    rst_n = 1'b0;
    test_mode = 1'b0;
    frame_start = 1'b0;
    desc_valid = 1'b0;
    desc_track = '0;
    desc_mute = 1'b0;
    desc_base = '0;
    desc_taps = '0;
    desc_x0 = '0;
    desc_dx = '0;
    desc_gain = '0;
    fill_wr_valid = 1'b0;
    fill_wr_addr = '0;
    fill_wr_data = '0;
    kw_valid = 1'b0;
    kw_addr = '0;
    kw_data = '0;
    kr_valid = 1'b0;
    kr_addr = '0;
    bist_en = 1'b0;
    bist_sel_sample = 1'b0;
    bist_sel_kernel = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = '0;
    bist_data = 1'b0;
    bist_check = 1'b0;
    bist_expect = 1'b0;
    for (int t = 0; t < 8; t++) begin
      got_v[t] = 1'b0;
    end
    tick(5);
    rst_n = 1'b1;
    tick(5);
    if (lane_busy || result_valid || dut.gate_enable || (lane_cycles != 16'd0) || !fill_wr_ready) begin
      $display("ERROR: outputs after reset not idle");
      errors = errors + 1;
    end

    fh = $fopen(vectors, "r");
    if (fh == 0) begin
      $fatal(1, "cannot open %s", vectors);
    end
    while (!$feof(fh)) begin
      line = "";
      void'($fgets(line, fh));
      if (line.len() == 0) begin
        continue;
      end
      n = $sscanf(line, "%s", op);
      if (op == "K") begin
        n = $sscanf(line, "%s %h %h", op, addr, data);
        kw_valid = 1'b1;
        kw_addr = addr[7:0];
        kw_data = data[63:0];
        tick(1);
        kw_valid = 1'b0;
        kw_data = {$urandom, $urandom};
        t0 = cycle;
        while (!kr_done && (cycle - t0 < 50)) begin
          tick(1);
        end
        if (!kr_done) begin
          $display("ERROR %0d: no kr_done after a kernel write", cycle);
          errors = errors + 1;
        end
        tick(1);
      end else if (op == "R") begin
        n = $sscanf(line, "%s %h %h", op, addr, data);
        kr_valid = 1'b1;
        kr_addr = addr[7:0];
        tick(1);
        kr_valid = 1'b0;
        t0 = cycle;
        while (!kr_done && (cycle - t0 < 50)) begin
          tick(1);
        end
        if (!kr_done) begin
          $display("ERROR %0d: no kr_done", cycle);
          errors = errors + 1;
        end else if (kr_data != data[63:0]) begin
          $display("ERROR %0d: kernel read %02x = %016x, expected %016x", cycle, addr, kr_data, data);
          errors = errors + 1;
        end
        checked = checked + 1;
      end else if (op == "F") begin
        n = $sscanf(line, "%s %h %h", op, addr, data);
        fq_a.push_back(addr[9:0]);
        fq_d.push_back(data[63:0]);
      end else if (op == "Q") begin
        t0 = cycle;
        while (((fq_a.size() != 0) || (fd_exp.size() != 0) || fill_wr_valid) && (cycle - t0 < 20000)) begin
          tick(1);
        end
        tick(4);
        if ((fq_a.size() != 0) || (fd_exp.size() != 0)) begin
          $display("ERROR %0d: fills did not drain (%0d words, %0d blocks left)", cycle, fq_a.size(),
                   fd_exp.size());
          errors = errors + 1;
        end
      end else if (op == "S") begin
        new_frame();
        frame_start = 1'b1;
        tick(1);
        frame_start = 1'b0;
        tick(8);
      end else if (op == "D") begin
        n = $sscanf(line, "%s %h %h %h %h %h %h %h %d", op, trk, mute, base, taps, x0, dx, gain, gap);
        desc_valid = 1'b1;
        desc_track = trk[2:0];
        desc_mute = mute[0];
        desc_base = base[7:0];
        desc_taps = taps[7:0];
        desc_x0 = x0[25:0];
        desc_dx = dx[18:0];
        desc_gain = gain[16:0];
        tick(1);
        desc_valid = 1'b0;
        desc_track = $urandom;
        desc_mute = $urandom;
        desc_base = $urandom;
        desc_taps = $urandom;
        desc_x0 = $urandom;
        desc_dx = $urandom;
        desc_gain = $urandom;
        tick(gap - 1);
      end else if (op == "E") begin
        n = $sscanf(line, "%s %h %h", op, trk, data);
        e_count = e_count + 1;
        exp_v[trk] = 1'b1;
        exp_d[trk] = data[23:0];
        if (e_count == corrupt) begin
          exp_d[trk] = exp_d[trk] ^ 24'h000001;
          $display("NOTE: expected result %0d (track %0d) deliberately corrupted", e_count, trk);
        end
        exp_count = exp_count + 1;
      end else if (op == "X") begin
        n = $sscanf(line, "%s %d %d", op, taps, nobubble);
        t0 = cycle;
        while (((results_this_frame < exp_count) || lane_busy) && (cycle - t0 < 20000)) begin
          tick(1);
        end
        tick(3);
        frames = frames + 1;
        for (int t = 0; t < 8; t++) begin
          if (exp_v[t] && !got_v[t]) begin
            $display("ERROR frame %0d: no result for track %0d", frames, t);
            errors = errors + 1;
          end else if (!exp_v[t] && got_v[t]) begin
            $display("ERROR frame %0d: unexpected result for track %0d", frames, t);
            errors = errors + 1;
          end else if (exp_v[t] && (got_d[t] !== exp_d[t])) begin
            $display("ERROR frame %0d: track %0d result %06x, expected %06x", frames, t, got_d[t], exp_d[t]);
            errors = errors + 1;
          end else if (exp_v[t]) begin
            checked = checked + 1;
          end
        end
        if (taps_this_frame != taps) begin
          $display("ERROR frame %0d: %0d taps run, expected %0d", frames, taps_this_frame, taps);
          errors = errors + 1;
        end
        if (taps == 0) begin
          if (lane_cycles != prev_lane_cycles) begin
            $display("ERROR frame %0d: lane_cycles changed in a frame without taps", frames);
            errors = errors + 1;
          end
        end else begin
          if (lane_cycles != 16'(last_tap_cycle - first_tap_cycle + 1)) begin
            $display("ERROR frame %0d: lane_cycles %0d, first-to-last tap %0d", frames, lane_cycles,
                     last_tap_cycle - first_tap_cycle + 1);
            errors = errors + 1;
          end
          if (nobubble && (lane_cycles != 16'(taps))) begin
            $display("ERROR frame %0d: lane_cycles %0d for %0d taps (bubble between tracks)", frames,
                     lane_cycles, taps);
            errors = errors + 1;
          end
        end
        $display("frame %0d: %0d results, %0d taps, lane_cycles %0d", frames, exp_count, taps_this_frame,
                 lane_cycles);
      end else if (op == "END") begin
        break;
      end
    end
    $fclose(fh);

    bist_smoke();

    tick(20);
    if (dut.gate_enable || lane_busy) begin
      $display("ERROR: lane not idle at the end (gate_enable %0b, lane_busy %0b)", dut.gate_enable, lane_busy);
      errors = errors + 1;
    end
    $display("lane_tb: %0d frames, %0d values checked, %0d fill words, %0d fill_done, %0d errors", frames,
             checked, fill_words, fill_dones, errors);
    if (errors != 0) begin
      $fatal(1, "lane_tb FAILED");
    end
    $display("lane_tb PASSED");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "lane_tb: timeout");
  end

endmodule
