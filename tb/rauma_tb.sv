// ----------------------------------------------------------------
// rauma_tb.sv
// Top-level self-checking testbench
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module rauma_tb;
  import rauma_sample_pkg::*;

  // ----------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------

  localparam logic [15:0] ID               = 16'h0000;
  localparam logic [15:0] STATUS           = 16'h0004;
  localparam logic [15:0] IRQ_STATUS       = 16'h0008;
  localparam logic [15:0] IRQ_ENABLE       = 16'h000C;
  localparam logic [15:0] COMMIT           = 16'h0010;
  localparam logic [15:0] KSEG_ADDR        = 16'h0014;
  localparam logic [15:0] KSEG_LO          = 16'h0018;
  localparam logic [15:0] KSEG_HI          = 16'h001C;
  localparam logic [15:0] KSEG_WRITE       = 16'h0020;
  localparam logic [15:0] KSEG_READ        = 16'h0024;
  localparam logic [15:0] KSEG_RDLO        = 16'h0028;
  localparam logic [15:0] KSEG_RDHI        = 16'h002C;
  localparam logic [15:0] MUTED_LO         = 16'h0040;
  localparam logic [15:0] MUTED_HI         = 16'h0044;
  localparam logic [15:0] CUED_LO          = 16'h0048;
  localparam logic [15:0] CUED_HI          = 16'h004C;
  localparam logic [15:0] FRAME_COUNT      = 16'h0050;
  localparam logic [15:0] MEM_ENABLES      = 16'h0054;
  localparam logic [15:0] MEM_HOST_ENABLES = 16'h0058;
  localparam logic [15:0] LANE_CYCLES      = 16'h0060;

  localparam int TARGET   = 'h00;
  localparam int RAMP     = 'h04;
  localparam int POS_FRAC = 'h08;
  localparam int POS_INT  = 'h0C;
  localparam int RATIO    = 'h10;
  localparam int CUR_FRAC = 'h14;
  localparam int CUR_INT  = 'h18;
  localparam int TSTATUS  = 'h1C;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE      = 32'h52534331;
  localparam logic [31:0] IDCODE_VALUE  = 32'h0525C0DB;
  localparam int          FRAME_CYCLES  = 2250;
  localparam int          MACROS        = 18;
  localparam logic [63:0] SILENT_TRACKS = 64'h8040_2010_0804_0201;

  function automatic logic [15:0] track_reg(input int track, input int offset);
    return 16'h1000 + 16'(32 * track + offset);
  endfunction

  // ----------------------------------------------------------------
  // Pins
  // ----------------------------------------------------------------

  logic         clk = 0;
  logic         ctrl_clk = 0;
  logic         tck = 0;
  logic         rst_n = 1;
  logic         ctrl_rst_n = 1;
  logic         trst_n = 1;
  logic         strobe = 0;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  // A module process drives the resets and test pins, because Verilator does
  // not count a write from a class method when it schedules logic, and logic
  // fed by these pins alone could keep its value from time 0.
  logic         rst_n_pin;
  logic         ctrl_rst_n_pin;
  logic         trst_n_pin;
  logic         test_mode_pin;
  logic         scan_en_pin;
  logic [16:0]  scan_in_pin;

  initial forever begin
    rst_n_pin      = rst_n;
    ctrl_rst_n_pin = ctrl_rst_n;
    trst_n_pin     = trst_n;
    test_mode_pin  = test_mode;
    scan_en_pin    = scan_en;
    scan_in_pin    = scan_in;
    @(rst_n, ctrl_rst_n, trst_n, test_mode, scan_en, scan_in);
  end

  logic         s_axil_awvalid, s_axil_awready;
  logic [15:0]  s_axil_awaddr;
  logic         s_axil_wvalid, s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid, s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid, s_axil_arready;
  logic [15:0]  s_axil_araddr;
  logic         s_axil_rvalid, s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;

  logic         req_valid, req_ready;
  logic [5:0]   req_track;
  logic [26:0]  req_block;
  logic [8:0]   req_tag;
  logic         fill_tvalid, fill_tready, fill_tlast;
  logic [127:0] fill_tdata;
  logic [8:0]   fill_tuser;

  logic         out_valid;
  logic [2:0]   out_beat;
  logic [191:0] out_data;

  logic         tms, tdi, tdo;
  logic [63:0]  cycle = 0;
  logic [63:0]  issue_unused;

  // ----------------------------------------------------------------
  // Design and bench units
  // ----------------------------------------------------------------

  rauma_src dut (
    .clk            (clk),
    .ctrl_clk       (ctrl_clk),
    .rst_n          (rst_n_pin),
    .ctrl_rst_n     (ctrl_rst_n_pin),
    .strobe         (strobe),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_track      (req_track),
    .req_block      (req_block),
    .req_tag        (req_tag),
    .fill_tvalid    (fill_tvalid),
    .fill_tready    (fill_tready),
    .fill_tdata     (fill_tdata),
    .fill_tlast     (fill_tlast),
    .fill_tuser     (fill_tuser),
    .out_valid      (out_valid),
    .out_beat       (out_beat),
    .out_data       (out_data),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .trst_n         (trst_n_pin),
    .tdo            (tdo),
    .test_mode      (test_mode_pin),
    .scan_en        (scan_en_pin),
    .scan_in        (scan_in_pin),
    .scan_out       (scan_out)
  );

  rauma_fabric u_fabric (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_track   (req_track),
    .req_block   (req_block),
    .req_tag     (req_tag),
    .fill_tvalid (fill_tvalid),
    .fill_tready (fill_tready),
    .fill_tdata  (fill_tdata),
    .fill_tlast  (fill_tlast),
    .fill_tuser  (fill_tuser)
  );

  rauma_axil_master u_axi (
    .clk        (ctrl_clk),
    .rst_n      (ctrl_rst_n),
    .core_cycle (cycle),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .awaddr     (s_axil_awaddr),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .bresp      (s_axil_bresp),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .araddr     (s_axil_araddr),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp)
  );

  rauma_tap_driver u_tap (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  rauma_scoreboard u_score (
    .clk         (clk),
    .rst_n       (rst_n),
    .strobe      (strobe),
    .out_valid   (out_valid),
    .out_beat    (out_beat),
    .out_data    (out_data),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_track   (req_track),
    .req_block   (req_block),
    .req_tag     (req_tag),
    .fill_tvalid (fill_tvalid),
    .fill_tready (fill_tready),
    .fill_tdata  (fill_tdata),
    .fill_tlast  (fill_tlast),
    .fill_tuser  (fill_tuser)
  );

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  real   period_ns = 9.259;
  real   core_high_ns;
  real   ctrl_phase_ns = 3.217;
  string test_name = "workload";

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    core_high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    // The control clock is exactly twice the core period; its phase differs between runs
    ctrl_phase_ns = 1.0 + 0.37 * real'(test_name.len() % 13);
    fork
      forever begin
        #(core_high_ns) clk = 1;
        #(period_ns - core_high_ns) clk = 0;
      end
      begin
        #(ctrl_phase_ns);
        forever #(period_ns) ctrl_clk = ~ctrl_clk;
      end
      forever #25 tck = ~tck;
    join_none
  end

  // ----------------------------------------------------------------
  // Strobe generator
  // ----------------------------------------------------------------

  bit          strobe_run = 0;
  int          strobe_period = FRAME_CYCLES;
  logic [63:0] next_strobe = 0;
  logic [63:0] last_strobe = 0;
  logic [63:0] extra_strobes [$];
  int          strobe_hold = 0;
  int          strobe_width = 1;

  always @(posedge clk) begin
    cycle++;
    if (strobe_run && cycle >= next_strobe) begin
      strobe <= 1;
      strobe_hold = strobe_width - 1;
      last_strobe = cycle;
      next_strobe = cycle + 64'(strobe_period);
    end else if (extra_strobes.size() != 0 && extra_strobes[0] <= cycle) begin
      strobe <= 1;
      extra_strobes.delete(0);
    end else if (strobe_hold > 0) begin
      strobe_hold--;
    end else begin
      strobe <= 0;
    end
  end

  // ----------------------------------------------------------------
  // Error collection and end of run
  // ----------------------------------------------------------------

  int    errors = 0;
  string first_error = "";
  real   watchdog_ns = 4.0e6;
  bit    finishing = 0;

  function automatic void fail(input string message);
    errors++;
    if (first_error == "") first_error = message;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // ----------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------

  int          frames_checked = 0;
  logic [15:0] staged_fraction [64];
  logic [63:0] real_kernel [256];
  bit          read_enables = 0;
  bit          readout_lenient = 0;
  logic [31:0] enables_log [$];
  logic [31:0] host_enables_log [$];
  logic [63:0] last_muted = '0;
  bit          frame_readout_on = 1;

  // Test steps live in a class because its methods are compiled once,
  // where tasks of the module would be expanded at every call site.
  class Bench;

    static task automatic finish_run();
      int total;
      string reason;
      finishing = 1;
      total = errors + u_score.errors + u_fabric.errors + u_axi.errors;
      reason = first_error != "" ? first_error
             : u_score.first_error != "" ? u_score.first_error
             : u_fabric.first_error != "" ? u_fabric.first_error : u_axi.first_error;
      $display("run %s: %0d frames and %0d output values checked, %0d of them muted",
               test_name, u_score.checked_frames, u_score.checked_values, u_score.muted_values);
      $display("run %s: %0d frames checked without muted bits, %0d strobes ignored",
               test_name, u_score.lenient_frames, u_score.strobe_ignored);
      $display("run %s: %0d requests, %0d good fills, %0d unsolicited or repeated fills",
               test_name, u_score.requests, u_score.good_fills, u_fabric.bogus_sent);
      $display("run %s: %0d AXI transactions, longest %0d control cycles (address %h)",
               test_name, u_axi.transactions, u_axi.longest, u_axi.longest_addr);
      $display("run %s: fabric latency max %0d cycles", test_name, u_fabric.latency_max);
      $display("run %s: simulated %0.1f us", test_name, $realtime / 1000.0);
      if (total == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors, first: %s", total, reason);
      $finish(0);
    endtask

    // ----------------------------------------------------------------
    // Waits
    // ----------------------------------------------------------------

    static task automatic cycles(input int count);
      repeat (count) @(posedge clk);
    endtask

    static task automatic ctrl_cycles(input int count);
      repeat (count) @(posedge ctrl_clk);
    endtask

    // Wait until the last strobe is `after` cycles old and the next one at least `room` away
    static task automatic wait_window(input int after, input int room);
      forever begin
        if (cycle >= last_strobe + 64'(after) && (!strobe_run || next_strobe > cycle + 64'(room)))
          break;
        @(posedge clk);
      end
    endtask

    // Wait for the cycle `offset` after the next strobe
    static task automatic wait_after_strobe(input int offset);
      logic [63:0] seen;
      seen = last_strobe;
      while (last_strobe == seen) @(posedge clk);
      while (cycle < last_strobe + 64'(offset)) @(posedge clk);
    endtask

    // Wait until the strobe after now has applied its commits and swept
    static task automatic wait_applied();
      wait_after_strobe(200);
    endtask

    static task automatic wait_frames(input int count);
      int goal;
      logic [63:0] deadline;
      goal = frames_checked + count;
      deadline = cycle + 64'((count + 2) * FRAME_CYCLES + 4000);
      while (frames_checked < goal && cycle < deadline) @(frames_checked or last_strobe);
      if (frames_checked < goal) fail($sformatf("waited for %0d frames in vain", count));
    endtask

    // ----------------------------------------------------------------
    // Register access
    // ----------------------------------------------------------------

    static task automatic wr(input logic [15:0] addr, input logic [31:0] data,
                      input logic [1:0] expected = OKAY, input logic [3:0] strb = 4'hF);
      logic [1:0] resp;
      bit lost;
      u_axi.write(addr, data, strb, 0, resp, lost, issue_unused);
      if (lost) fail($sformatf("write %h lost", addr));
      else if (resp !== expected)
        fail($sformatf("write %h = %h: response %0d, expected %0d", addr, data, resp, expected));
    endtask

    static task automatic rd(input logic [15:0] addr, output logic [31:0] data,
                      input logic [1:0] expected = OKAY);
      logic [1:0] resp;
      bit lost;
      u_axi.read(addr, 0, data, resp, lost);
      if (lost) fail($sformatf("read %h lost", addr));
      else if (resp !== expected)
        fail($sformatf("read %h: response %0d, expected %0d", addr, resp, expected));
    endtask

    static task automatic rd_expect(input logic [15:0] addr, input logic [31:0] value,
                             input logic [31:0] mask = '1, input logic [1:0] expected = OKAY);
      logic [31:0] data;
      rd(addr, data, expected);
      if ((data & mask) !== (value & mask))
        fail($sformatf("read %h = %h, expected %h (mask %h)", addr, data, value, mask));
    endtask

    // ----------------------------------------------------------------
    // Track control
    // ----------------------------------------------------------------

    static task automatic set_target(input int track, input longint value);
      logic [1:0] resp;
      bit lost;
      logic [63:0] issue;
      u_axi.write(track_reg(track, TARGET), 32'(value), 4'hF, 0, resp, lost, issue);
      if (value > 524288 || value < -524288) begin
        if (!lost && resp !== SLVERR)
          fail($sformatf("TARGET[%0d] = %0d accepted", track, value));
      end else if (lost || resp !== OKAY) begin
        fail($sformatf("TARGET[%0d] = %0d refused", track, value));
      end else begin
        u_score.stage_target(track, value, issue);
      end
    endtask

    static task automatic set_ramp(input int track, input longint value);
      logic [1:0] resp;
      bit lost;
      logic [63:0] issue;
      u_axi.write(track_reg(track, RAMP), 32'(value), 4'hF, 0, resp, lost, issue);
      if (lost || resp !== OKAY) fail($sformatf("RAMP[%0d] refused", track));
      else u_score.stage_ramp(track, value, issue);
    endtask

    static task automatic set_fraction(input int track, input logic [15:0] value);
      logic [1:0] resp;
      bit lost;
      logic [63:0] issue;
      u_axi.write(track_reg(track, POS_FRAC), 32'(value), 4'hF, 0, resp, lost, issue);
      if (lost || resp !== OKAY) fail($sformatf("POS_FRAC[%0d] refused", track));
      else u_score.stage_fraction(track, value, issue);
      staged_fraction[track] = value;
    endtask

    static task automatic locate(input int track, input logic [47:0] position);
      logic [1:0] resp;
      bit lost;
      logic [63:0] issue;
      set_fraction(track, position[15:0]);
      u_score.locate_issue(track, position[47:16]);
      u_axi.write(track_reg(track, POS_INT), position[47:16], 4'hF, 0, resp, lost, issue);
      if (lost || resp !== OKAY) fail($sformatf("POS_INT[%0d] refused", track));
      else u_score.stage_position(track, position[47:16], issue);
    endtask

    static task automatic commit_now(input logic [3:0] channels);
      logic [1:0] resp;
      bit lost;
      logic [63:0] issue;
      u_axi.write(COMMIT, 32'(channels), 4'hF, 0, resp, lost, issue);
      if (lost || resp !== OKAY) fail($sformatf("COMMIT %h refused", channels));
      else u_score.commit(channels, issue);
    endtask

    static task automatic commit(input logic [3:0] channels);
      wait_window(8, 400);
      commit_now(channels);
    endtask

    static function automatic logic [47:0] start_position(input int track);
      logic [31:0] index;
      index = hash32(32'd200, 32'(track));
      if (track % 16 == 1) index = 32'hFFFF_FFF0 - 32'(track);
      if (track % 16 == 2) index = 32'(track % 7);
      return {index, hash32(32'd201, 32'(track))[15:0]};
    endfunction

    static task automatic locate_all(input logic [63:0] mask);
      for (int t = 0; t < 64; t++) if (mask[t]) locate(t, start_position(t));
    endtask

    // The control side sees the core reset end a few cycles after the pin
    static task automatic wait_core_ready();
      logic [31:0] value;
      for (int i = 0; i < 20; i++) begin
        rd(STATUS, value);
        if (!value[0]) return;
      end
      fail("STATUS.CORE_RESET stays set after the core reset");
    endtask

    // Frames until the tracks have played unmuted, and so were checked exactly
    static task automatic wait_unmuted(input logic [63:0] mask, input int limit);
      for (int f = 0; f < limit; f++) begin
        wait_frames(1);
        if ((last_muted & mask) == 0) return;
      end
      fail($sformatf("tracks %h still muted after %0d frames", mask & last_muted, limit));
    endtask

    static task automatic read_cued(output logic [63:0] cued);
      logic [31:0] lo, hi;
      rd(CUED_LO, lo);
      rd(CUED_HI, hi);
      cued = {hi, lo};
    endtask

    static task automatic wait_cued(input logic [63:0] mask, input int limit);
      logic [63:0] cued;
      logic [63:0] start;
      start = cycle;
      forever begin
        read_cued(cued);
        if ((cued & mask) == mask) break;
        if (cycle > start + 64'(limit)) begin
          fail($sformatf("tracks %h not cued after %0d cycles (cued %h)", mask, limit, cued));
          break;
        end
        cycles(150);
      end
      u_score.check_cued(cued);
    endtask

    // Current state of one track against the model, between frames
    static task automatic check_track(input int track);
      logic [31:0] value, flags;
      logic [63:0] strobe_seen;
      longint expected_ratio;
      logic [47:0] expected_position;
      logic [2:0] expected_flags;
      wait_window(4, 300);
      strobe_seen = last_strobe;
      expected_ratio = u_score.valid[track] ? u_score.ratio[track] : 0;
      expected_position = u_score.valid[track] ? u_score.position[track] : 48'd0;
      expected_flags = {u_score.moving[track], u_score.staged_position_flag[track],
                        u_score.staged_target_flag[track] | u_score.staged_ramp_flag[track]};
      rd_expect(track_reg(track, RATIO), 32'(expected_ratio));
      rd_expect(track_reg(track, CUR_FRAC), 32'(expected_position[15:0]));
      rd_expect(track_reg(track, CUR_INT), expected_position[47:16]);
      rd(track_reg(track, TSTATUS), flags);
      if (flags[1] !== last_muted[track])
        fail($sformatf("TSTATUS[%0d] muted bit %b, MUTED shows %b", track, flags[1],
                       last_muted[track]));
      if (flags[4:2] !== expected_flags)
        fail($sformatf("TSTATUS[%0d] = %h, expected flags [4:2] = %b", track, flags, expected_flags));
      if (last_strobe != strobe_seen) fail("testbench timing: track check crossed a strobe");
    endtask

    // ----------------------------------------------------------------
    // Kernel
    // ----------------------------------------------------------------

    static function automatic logic [63:0] kernel_word(input int seg, input bit alternate);
      return alternate ? alternate_segment(seg) : real_kernel[seg];
    endfunction

    static task automatic load_segment(input int seg, input logic [63:0] word);
      logic [1:0] resp;
      bit lost;
      wr(KSEG_ADDR, 32'(seg));
      wr(KSEG_LO, word[31:0]);
      wr(KSEG_HI, word[63:32]);
      u_axi.write(KSEG_WRITE, 32'h1, 4'hF, 0, resp, lost, issue_unused);
      if (lost || resp !== OKAY) fail($sformatf("KSEG_WRITE of segment %0d refused", seg));
      else u_score.load_segment(seg, word);
    endtask

    static task automatic load_kernel(input bit alternate);
      for (int seg = 0; seg < 256; seg++) load_segment(seg, kernel_word(seg, alternate));
      u_score.kernel_known = 1;
    endtask

    static task automatic check_segment(input int seg);
      wr(KSEG_ADDR, 32'(seg));
      wr(KSEG_READ, 32'h1);
      rd_expect(KSEG_RDLO, u_score.kernel[seg][31:0]);
      rd_expect(KSEG_RDHI, u_score.kernel[seg][63:32]);
    endtask

    // ----------------------------------------------------------------
    // Frame readout
    // ----------------------------------------------------------------

    static task automatic frame_readout();
      logic [31:0] lo, hi, value, host;
      logic [1:0] resp_lo, resp_hi, resp;
      bit lost_lo, lost_hi, lost, have;
      int resets;
      resets = u_score.reset_count;
      u_axi.read(MUTED_LO, 1, lo, resp_lo, lost_lo);
      u_axi.read(MUTED_HI, 1, hi, resp_hi, lost_hi);
      have = !lost_lo && !lost_hi && resp_lo == OKAY && resp_hi == OKAY && !readout_lenient;
      if (u_score.reset_count != resets) return;
      last_muted = {hi, lo};
      u_score.check_frame(have, {hi, lo});

      u_axi.read(FRAME_COUNT, 1, value, resp, lost);
      if (!lost && resp == OKAY && u_score.reset_count == resets &&
          value != 32'(u_score.frames_since_reset))
        fail($sformatf("FRAME_COUNT = %0d, expected %0d", value, u_score.frames_since_reset));

      if (have) begin
        for (int k = 0; k < 8; k++) begin
          u_axi.read(LANE_CYCLES + 16'(4 * k), 1, value, resp, lost);
          if (!lost && resp == OKAY && u_score.reset_count == resets)
            u_score.check_lane_cycles(k, value);
          else
            u_score.lane_stale[k] = 1;
        end
      end else begin
        u_score.forget_lane_cycles();
      end

      if (read_enables) begin
        u_axi.read(MEM_ENABLES, 1, value, resp, lost);
        u_axi.read(MEM_HOST_ENABLES, 1, host, resp, lost);
        enables_log.push_back(value);
        host_enables_log.push_back(host);
        if (host > value)
          fail($sformatf("MEM_HOST_ENABLES %0d exceeds MEM_ENABLES %0d", host, value));
        if (value > MACROS * (FRAME_CYCLES + 8))
          fail($sformatf("MEM_ENABLES %0d exceeds 18 macros in every cycle", value));
      end
      frames_checked++;
    endtask

    // ----------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------

    // The core reset is released away from a strobe so that the first frame is unambiguous
    static task automatic release_core_reset();
      while (strobe_run && (next_strobe < cycle + 16 || cycle < last_strobe + 4)) @(posedge clk);
      #(period_ns * 0.3) rst_n = 1;
    endtask

    static task automatic pulse_core_reset(input real length_ns);
      rst_n = 0;
      #(length_ns);
      release_core_reset();
    endtask

    // The resets start released, so that every synchronized reset sees a
    // falling edge: flops on a gated clock are reset only by that edge when
    // the simulation starts from a random state.
    static task automatic start_up();
      #(200);
      u_score.armed = 1;
      u_fabric.enable = 1;
      rst_n = 0;
      ctrl_rst_n = 0;
      trst_n = 0;
      #(300);
      trst_n = 1;
      #(7.3) ctrl_rst_n = 1;
      #(11.1) rst_n = 1;
      cycles(20);
      strobe_run = 1;
      next_strobe = cycle + 300;
      rd_expect(ID, ID_VALUE);
      rd_expect(STATUS, 32'h0, 32'hF);
      u_tap.reset_logic();
    endtask

    // ----------------------------------------------------------------
    // Ratio sets
    // ----------------------------------------------------------------

    static function automatic longint workload_ratio(input int track);
      longint magnitude;
      magnitude = 262144 + longint'((track * 9973) % 262145);
      if (track % 8 == 0) magnitude = 524288;
      if (track % 8 == 3) magnitude = 262144;
      return ((track + track / 8) % 2 == 0) ? magnitude : -magnitude;
    endfunction

    static task automatic play(input logic [63:0] mask, input longint ratios [64], input int ramp_value);
      logic [3:0] channels;
      channels = 0;
      for (int t = 0; t < 64; t++) begin
        if (!mask[t]) continue;
        set_target(t, ratios[t]);
        set_ramp(t, ramp_value);
        channels[t / 16] = 1;
      end
      commit(channels);
    endtask

    // ----------------------------------------------------------------
    // Run: workload
    // ----------------------------------------------------------------

    static task automatic test_workload();
      longint ratios [64];
      start_up();
      locate_all('1);
      load_kernel(0);
      wait_cued('1, 60000);
      for (int t = 0; t < 64; t++) ratios[t] = workload_ratio(t);
      play('1, ratios, 0);
      wait_frames(21);
      $display("FIGURE latency_cycles %0d", u_score.latency_max);
      $display("FIGURE lane_cycles %0d", u_score.lane_cycles_max);
      if (u_score.latency_max > 1700) fail($sformatf("latency %0d above 1700", u_score.latency_max));
      if (u_score.lane_cycles_max > 1536)
        fail($sformatf("lane cycles %0d above 1536", u_score.lane_cycles_max));
      if (u_score.lane_cycles_max != 1536)
        fail($sformatf("full load lane cycles %0d, expected 1536", u_score.lane_cycles_max));
    endtask

    // ----------------------------------------------------------------
    // Run: partial
    // ----------------------------------------------------------------

    static task automatic test_partial();
      longint ratios [64];
      longint sum;
      int count, worst;
      start_up();
      locate_all(64'hFFFF);
      load_kernel(0);
      wait_cued(64'hFFFF, 30000);
      for (int t = 0; t < 64; t++) ratios[t] = 65536;
      read_enables = 1;
      play(64'hFFFF, ratios, 0);
      enables_log.delete();
      wait_frames(21);
      sum = 0;
      count = 0;
      worst = 0;
      // The first value read covers the frame before the commit
      for (int i = 1; i < enables_log.size(); i++) begin
        sum += longint'(enables_log[i]);
        count++;
        if (int'(enables_log[i]) > worst) worst = int'(enables_log[i]);
      end
      if (count == 0) begin
        fail("no MEM_ENABLES values read");
      end else begin
        $display("FIGURE partial_enable_permille %0d", (sum * 1000) / (count * MACROS * FRAME_CYCLES));
        $display("partial: mean %0d enables per frame over %0d frames, worst %0d", sum / count,
                 count, worst);
        if (sum * 100 > 6 * count * MACROS * FRAME_CYCLES)
          fail($sformatf("mean enable duty %0d per mille above 60",
                         (sum * 1000) / (count * MACROS * FRAME_CYCLES)));
        if (sum == 0) fail("MEM_ENABLES stayed 0 while 16 tracks played");
      end
    endtask

    // ----------------------------------------------------------------
    // Run: idle
    // ----------------------------------------------------------------

    static task automatic test_idle();
      longint ratios [64];
      int nonzero_host;
      start_up();
      locate_all('1);
      load_kernel(0);
      wait_cued('1, 60000);
      for (int t = 0; t < 64; t++) ratios[t] = (t % 5 == 0) ? 0 : workload_ratio(t) / (1 + t % 3);
      play('1, ratios, 0);
      wait_applied();
      rd_expect(STATUS, 32'h4, 32'hF);
      wait_frames(1);

      // Stop, with one track left at target 0 and a ramp pending
      for (int t = 0; t < 64; t++) ratios[t] = 0;
      play('1, ratios, 0);
      wait_applied();
      set_ramp(7, 1000);
      commit(4'h1);
      wait_applied();
      wait_cued('1, 30000);
      rd_expect(STATUS, 32'h0, 32'hF);
      wait_frames(1);

      read_enables = 1;
      enables_log.delete();
      host_enables_log.delete();
      nonzero_host = 0;
      for (int i = 0; i < 20; i++) begin
        check_track(i * 3 % 64);
        wait_frames(1);
      end
      for (int i = 1; i < enables_log.size(); i++) begin
        if (enables_log[i] != host_enables_log[i])
          fail($sformatf("idle frame %0d: MEM_ENABLES %0d, MEM_HOST_ENABLES %0d", i,
                         enables_log[i], host_enables_log[i]));
        if (host_enables_log[i] != 0) nonzero_host++;
      end
      if (enables_log.size() < 19) fail("idle: too few MEM_ENABLES values");
      $display("idle: %0d frames with host enables, first host count %0d", nonzero_host,
               host_enables_log.size() > 1 ? host_enables_log[1] : 0);
      if (nonzero_host == 0) fail("idle: host state reads never counted in MEM_HOST_ENABLES");
    endtask

    // ----------------------------------------------------------------
    // Run: motion
    // ----------------------------------------------------------------

    static task automatic test_motion();
      longint ratios [64];
      start_up();

      // Window low blocks with every bit at 0 and at 1 on every track
      for (int pass = 0; pass < 2; pass++) begin
        for (int t = 0; t < 64; t++) begin
          logic [26:0] low;
          low = 27'h5555555 ^ 27'(t * 32'h0492_4925);
          if (pass == 1) low = ~low;
          locate(t, {32'(low + 27'd3) << 5, 16'h0});
        end
        cycles(300);
        wait_cued('1, 60000);
      end

      locate_all('1);
      load_kernel(0);
      wait_cued('1, 60000);
      ramps_part();
      for (int t = 0; t < 64; t++) ratios[t] = 0;
      play('1, ratios, 0);
      wait_applied();
      wait_frames(1);
      locate_part();
    endtask

    // Exact ratios, ramps through zero and every stretch value
    static task automatic ramps_part();
      longint exact [16];
      longint ratios [64];
      exact = '{0, 65536, 262144, 524288, -524288, -65536, -262144, 1, -1, 65535, 65537, -65537,
                131072, -131072, 300000, -400000};

      // Exact ratios on channel 0, jumps to +2.0 on channel 1, stretch sweep on channel 2
      for (int t = 0; t < 16; t++) ratios[t] = exact[t];
      for (int t = 16; t < 32; t++) ratios[t] = (t % 2) ? 32768 : -32768;
      for (int t = 32; t < 48; t++)
        ratios[t] = ((t % 2) ? 1 : -1) * (4096 * longint'(t - 15) - longint'(t % 3) * 1365);
      for (int t = 48; t < 64; t++) ratios[t] = 0;
      play(64'h0000_FFFF_FFFF_FFFF, ratios, 0);
      wait_frames(2);

      // Ramps through zero into reverse, and up to the limits
      for (int t = 16; t < 32; t++) begin
        set_target(t, (t % 2) ? -131072 : 131072);
        set_ramp(t, t < 24 ? 16384 : (t == 31 ? 65535 : 10000 + 37 * t));
      end
      for (int t = 48; t < 64; t++) begin
        set_target(t, (t % 2) ? 524288 : -524288);
        set_ramp(t, 30000 + 4096 * (t % 4));
      end
      set_target(63, 0);
      set_ramp(63, 5000);
      commit(4'hA);
      for (int f = 0; f < 7; f++) begin
        check_track(16 + f);
        check_track(48 + 2 * f);
        wait_frames(1);
      end

      // More stretch values, and reverse of the fast ramps
      for (int t = 32; t < 48; t++)
        ratios[t] = ((t % 2) ? -1 : 1) * (4096 * longint'(t - 31) - 1);
      for (int t = 32; t < 48; t++) set_target(t, ratios[t]);
      for (int t = 48; t < 63; t++) begin
        set_target(t, (t % 2) ? -262144 : 262144);
        set_ramp(t, 50000);
      end
      commit(4'hC);
      for (int f = 0; f < 4; f++) begin
        check_track(32 + f);
        check_track(50 + f);
        wait_frames(1);
      end

      for (int t = 32; t < 48; t++)
        set_target(t, ((t % 2) ? -1 : 1) * (4096 * longint'(t + 1) + 4095));
      set_target(0, 524288);
      set_ramp(0, 0);
      set_target(3, -524288);
      commit(4'h5);
      for (int f = 0; f < 3; f++) begin
        check_track(f);
        check_track(32 + 3 * f);
        wait_frames(1);
      end
    endtask

    // Locate and cue of stopped and moving tracks
    static task automatic locate_part();
      longint ratios [64];
      logic [47:0] target_position;
      logic [31:0] flags;
      for (int t = 0; t < 64; t++) ratios[t] = 0;
      ratios[0] = 65536;
      ratios[1] = -65536;
      ratios[2] = 524288;
      ratios[3] = 65536;
      ratios[4] = 262144;
      ratios[5] = -524288;
      ratios[6] = 32768;
      ratios[7] = -300000;
      for (int t = 16; t < 24; t++) ratios[t] = (t % 2) ? 98304 : -98304;
      play(64'h00FF_00FF, ratios, 0);
      wait_frames(2);

      // Stopped track: locate, cue, then play from the staged position
      locate(40, {32'h0001_2345, 16'h8000});
      rd(track_reg(40, TSTATUS), flags);
      if (!flags[3]) fail("TSTATUS[40] does not show the staged locate");
      locate(41, {32'h0000_0003, 16'h0100});
      locate(42, {32'hFFFF_FFFE, 16'hFFFF});
      wait_cued(64'h7 << 40, 20000);
      set_target(40, 196608);
      set_ramp(40, 0);
      set_target(41, -524288);
      set_ramp(41, 0);
      set_target(42, 524288);
      set_ramp(42, 1000);
      u_score.must_play[40] = 1;
      u_score.must_play[41] = 1;
      u_score.must_play[42] = 1;
      commit(4'h4);
      wait_frames(2);
      check_track(40);

      // Latest of two locates staged back to back during a sweep wins
      wait_after_strobe(2);
      locate(44, {32'h0000_8000, 16'h0});
      locate(44, {32'h0000_4000, 16'h1234});
      wait_cued(64'h1 << 44, 20000);
      set_target(44, 65536);
      u_score.must_play[44] = 1;
      commit(4'h4);
      wait_frames(1);

      // Stopped tracks located during a sweep that applies the commits of
      // channels 2 and 3. The locates wait for the end of the sweep and must
      // still move the windows.
      wait_window(8, 600);
      commit_now(4'hC);
      wait_after_strobe(2);
      locate(13, {32'h0002_0000, 16'h0});
      locate(12, {32'h0003_0010, 16'h8000});
      wait_frames(1);
      wait_cued(64'h3 << 12, 20000);
      set_target(12, -65536);
      set_target(13, 65536);
      u_score.must_play[12] = 1;
      u_score.must_play[13] = 1;
      commit(4'h1);
      wait_frames(1);

      // Relocation of a stopped track by two blocks, windows overlapping
      set_target(43, 0);
      locate(43, {32'h0000_1000, 16'h0});
      wait_cued(64'h1 << 43, 20000);
      locate(43, {32'h0000_1040, 16'h7FFF});
      wait_cued(64'h1 << 43, 20000);
      set_target(43, -65536);
      u_score.must_play[43] = 1;
      commit(4'h4);
      wait_frames(1);

      // Rounding ties, halfway between two output values, on both signs
      for (int k = 0; k < 4; k++)
        locate(24 + k, u_score.tie_position(24 + k, 32'h0010_0000 + 32'(k * 4096), k % 2 == 1));
      wait_cued(64'hF << 24, 20000);
      for (int k = 0; k < 4; k++) begin
        set_target(24 + k, 0);
        u_score.must_play[24 + k] = 1;
      end
      commit(4'h2);
      wait_applied();
      wait_frames(1);

      // Moving track: the old position plays until the commit
      target_position = {32'h0700_0000, 16'h4321};
      wait_window(8, 600);
      locate(3, target_position);
      wait_frames(2);
      check_track(3);
      commit(4'h1);
      wait_applied();
      wait_unmuted(64'h8, 4);
      check_track(3);

      // Moving track committed at once, without waiting for cued
      wait_window(8, 600);
      locate(5, {32'h0000_0010, 16'h0});
      commit_now(4'h1);
      wait_applied();
      wait_unmuted(64'h20, 4);
      check_track(5);

      // Track 2 runs at +8 across the sample index wrap
      locate(2, {32'hFFFF_FFF0, 16'h0});
      commit(4'h1);
      wait_applied();
      wait_frames(3);
      rd(track_reg(2, CUR_INT), flags);
      if (flags > 32'h0000_0100) fail($sformatf("track 2 did not wrap, CUR_INT = %h", flags));
    endtask

    // ----------------------------------------------------------------
    // Run: staging
    // ----------------------------------------------------------------

    static task automatic staged_write(input int track, input int kind, input logic [31:0] value);
      case (kind)
        0: set_target(track, longint'($signed(value[20:0])));
        1: set_ramp(track, longint'(value[15:0]));
        2: set_fraction(track, value[15:0]);
        default: locate(track, {value, staged_fraction[track]});
      endcase
    endtask

    static task automatic test_staging();
      longint ratios [64];
      logic [31:0] value;
      int span, frames_needed;
      logic [63:0] start;
      start_up();
      locate_all('1);
      load_kernel(0);
      wait_cued('1, 60000);
      for (int t = 0; t < 64; t++) ratios[t] = 0;
      for (int t = 0; t < 16; t++) ratios[t] = (t % 2 ? -1 : 1) * (65536 + 4096 * longint'(t));
      play(64'hFFFF, ratios, 0);
      wait_frames(1);

      // TARGET range and staged read-back
      set_target(20, 524289);
      set_target(20, -524289);
      set_target(20, 524288);
      rd_expect(track_reg(20, TARGET), 32'h0008_0000, 32'h001F_FFFF);
      set_target(20, -524288);
      rd_expect(track_reg(20, TARGET), 32'h0018_0000, 32'h001F_FFFF);
      set_ramp(20, 16'hBEEF);
      rd_expect(track_reg(20, RAMP), 32'h0000_BEEF, 32'h0000_FFFF);
      set_fraction(20, 16'h1357);
      rd_expect(track_reg(20, POS_FRAC), 32'h0000_1357, 32'h0000_FFFF);
      locate(20, {32'h0000_5000, 16'h1357});
      rd_expect(track_reg(20, POS_INT), 32'h0000_5000);
      wr(track_reg(20, TARGET), 32'h0000_1234, SLVERR, 4'h3);
      rd_expect(track_reg(20, TARGET), 32'h0018_0000, 32'h001F_FFFF);

      // Writes to read-only track registers change nothing
      for (int offset = RATIO; offset <= TSTATUS; offset += 4) begin
        logic [1:0] resp;
        bit lost;
        u_axi.write(track_reg(3, offset), 32'h0005_5555, 4'hF, 0, resp, lost, issue_unused);
      end
      check_track(3);

      // COMMIT read-back of pending channels
      wait_applied();
      wait_window(8, 800);
      set_target(33, 70000);
      commit_now(4'h4);
      rd_expect(COMMIT, 32'h4, 32'hF);
      rd_expect(STATUS, 32'hC, 32'hC);
      wait_applied();
      rd_expect(COMMIT, 32'h0, 32'hF);

      // Time one staged write to size the sweep below
      wait_window(8, 400);
      start = cycle;
      set_ramp(40, 0);
      span = int'(cycle - start);
      frames_needed = span < 8 ? 8 : (span > 30 ? 30 : span);
      $display("staging: one staged write takes %0d core cycles, %0d frames", span, frames_needed);

      // Staged writes at every offset of the sweep. Frames are kept short and
      // of odd length, so that the control clock phase alternates between them.
      wait_frames(1);
      strobe_period = 1697;
      frame_readout_on = 0;
      for (int f = 0; f < frames_needed; f++) begin
        int commit_offset;
        commit_offset = (f * 37) % 140;
        wait_after_strobe(f);
        while (cycle < last_strobe + 180) begin
          int track, kind;
          if (cycle >= last_strobe + 64'(commit_offset) && commit_offset >= 0) begin
            commit_now(4'h1);
            commit_offset = -1;
            continue;
          end
          track = $urandom_range(0, 63);
          kind = $urandom_range(0, 3);
          if (track < 16 && kind == 3) kind = 1;
          value = $urandom;
          if (kind == 0) value = 32'($signed(value[19:0]) >>> 1);
          staged_write(track, kind, value);
        end
        // Channel 0 gets new targets before the strobe that applies its commit
        for (int t = 0; t < 16; t++)
          set_target(t, (t % 3 == 0 ? -1 : 1) * longint'($urandom_range(0, 524288)));
      end
      strobe_period = FRAME_CYCLES;
      wait_frames(1);
      frame_readout_on = 1;
      wait_frames(1);
      for (int t = 16; t < 64; t += 5) check_track(t);

      // Straddling target writes: the whole channel moves at one strobe
      wait_window(8, 900);
      while (next_strobe > cycle + 120) @(posedge clk);
      for (int t = 32; t < 48; t++) set_target(t, t % 2 ? 200000 : -150000);
      for (int t = 32; t < 48; t++) set_ramp(t, 20000);
      commit(4'hE);
      wait_frames(4);
      for (int t = 32; t < 48; t += 3) check_track(t);

      // Core reset while track 8 runs at +8; it ramps up again from rest
      set_target(8, 524288);
      set_ramp(8, 0);
      commit(4'h1);
      wait_frames(2);
      cycles(400);
      pulse_core_reset(250);
      wait_core_ready();
      rd_expect(track_reg(8, RATIO), 32'h0);
      rd_expect(track_reg(8, TARGET), 32'h0, 32'h001F_FFFF);
      rd_expect(COMMIT, 32'h0);
      rd_expect(STATUS, 32'h0, 32'hF);
      locate(8, start_position(8));
      set_target(8, 524288);
      set_ramp(8, 40000);
      commit(4'h1);
      wait_applied();
      rd_expect(track_reg(8, RATIO), 32'd40000);
      wait_unmuted(64'h100, 6);
      check_track(8);
    endtask

    // ----------------------------------------------------------------
    // Run: kernel
    // ----------------------------------------------------------------

    static task automatic test_kernel();
      longint ratios [64];
      logic [1:0] resp;
      bit lost;
      logic [63:0] issue, done;
      start_up();
      locate_all(64'h00FF_0000_0000_FFFF);
      load_kernel(0);
      wait_cued(64'h00FF_0000_0000_FFFF, 40000);
      check_segment(0);
      check_segment(128);
      check_segment(255);

      // Refused while a track moves
      for (int t = 0; t < 64; t++) ratios[t] = (t % 2 ? 1 : -1) * (65536 * longint'(1 + t % 8));
      play(64'hFFFF, ratios, 0);
      wait_applied();
      wr(KSEG_ADDR, 32'd128);
      wr(KSEG_LO, 32'hDEAD_BEEF);
      wr(KSEG_HI, 32'h0123_4567);
      rd_expect(KSEG_ADDR, 32'd128, 32'hFF);
      rd_expect(KSEG_LO, 32'hDEAD_BEEF);
      rd_expect(KSEG_HI, 32'h0123_4567);
      wr(KSEG_WRITE, 32'h1, SLVERR);
      wr(KSEG_READ, 32'h1, SLVERR);
      wait_frames(2);

      // Refused while the lanes compute the stopping frame
      for (int t = 0; t < 16; t++) ratios[t] = 0;
      play(64'hFFFF, ratios, 0);
      wait_after_strobe(160);
      u_axi.write(KSEG_WRITE, 32'h1, 4'hF, 0, resp, lost, issue_unused);
      done = cycle;
      if (resp == OKAY) begin
        u_score.load_segment(128, {32'h0123_4567, 32'hDEAD_BEEF});
        if (done < last_strobe + 64'(12 + 8 * 48 - 20))
          fail("KSEG_WRITE accepted while the lanes were computing");
      end
      wait_frames(1);

      // Refused while a commit is pending
      wait_window(8, 600);
      commit_now(4'h8);
      wr(KSEG_WRITE, 32'h1, SLVERR);
      wait_applied();

      // Load the alternate table while stopped and play on it
      wait_frames(1);
      load_kernel(1);
      for (int seg = 0; seg < 256; seg += 51) check_segment(seg);
      for (int t = 0; t < 64; t++) ratios[t] = (t % 2 ? -1 : 1) * (50000 + 7919 * longint'(t));
      play(64'h00FF_0000_0000_FFFF, ratios, 0);
      wait_frames(4);

      for (int t = 0; t < 64; t++) ratios[t] = 0;
      play(64'h00FF_0000_0000_FFFF, ratios, 0);
      wait_applied();
      wait_frames(1);
      strobe_part();
    endtask

    // ----------------------------------------------------------------
    // Run: fills
    // ----------------------------------------------------------------

    static task automatic test_fills();
      longint ratios [64];
      start_up();
      u_fabric.latency_low = 700;
      u_fabric.latency_high = 1010;
      u_fabric.gap_percent = 10;
      locate_all(64'h0000_FFFF_0000_FFFF);
      load_kernel(0);
      wait_cued(64'h0000_FFFF_0000_FFFF, 60000);
      for (int t = 0; t < 64; t++) ratios[t] = (t % 2 ? -1 : 1) * (131072 + 24000 * longint'(t % 16));
      play(64'h0000_FFFF_0000_FFFF, ratios, 0);
      wait_frames(1);

      // Unsolicited and repeated fills are dropped
      u_fabric.unsolicited = 24;
      u_fabric.duplicates = 12;
      wait_frames(2);

      // Late fills: a stopped track located late in a frame and committed at once
      wait_after_strobe(1400);
      wr(IRQ_STATUS, 32'hF);
      locate(20, {32'h0004_0000, 16'h0});
      set_target(20, 65536);
      commit_now(4'h2);
      wait_applied();
      wait_frames(1);
      if (!last_muted[20]) fail("track 20 played at once from a window located late in the frame");
      rd_expect(IRQ_STATUS, 32'h4, 32'h4);
      wait_frames(1);

      // Relocation every frame with slow fills makes fills stale
      for (int f = 0; f < 5; f++) begin
        logic [47:0] home2, home33;
        home2 = start_position(2);
        home33 = start_position(33);
        wait_window(8, 600);
        locate(2, {home2[47:16] + 32'((int'($urandom_range(0, 24)) - 12) * 32 + f), 16'h0});
        locate(33, {home33[47:16] + 32'((int'($urandom_range(0, 24)) - 12) * 32), 16'h8000});
        commit_now(4'h5);
        wait_frames(1);
      end
      wait_frames(2);

      // Core reset during each beat of a fill with older fills in flight. The
      // played tracks are relocated by eight blocks after the reset, so that
      // every fill from before it names a slot that is requested again.
      u_fabric.latency_low = 12;
      u_fabric.latency_high = 600;
      u_fabric.gap_percent = 2;
      for (int beat = 0; beat < 8; beat++) begin
        int guard, first;
        first = beat % 2 ? 60 : 56;
        for (int t = 56; t < 64; t++) locate(t, {32'(beat * 4096 + t * 320 + 24), 16'h0});
        guard = 0;
        while (!(u_fabric.sending && u_fabric.beat == beat && u_fabric.pending.size() >= 2) &&
               guard < 20000) begin
          @(posedge clk);
          guard++;
        end
        if (guard >= 20000) fail($sformatf("no fill in flight for the reset at beat %0d", beat));
        #(period_ns * 0.4);
        pulse_core_reset(200);
        wait (u_score.in_reset == 0);
        wait_core_ready();
        // Ahead of the read point first: with the index 24 into a block the span
        // needs only the first two blocks that are requested.
        for (int t = first; t < first + 4; t++) begin
          locate(t, {32'(beat * 4096 + t * 320 + 256 + 24), 16'h0});
          set_target(t, 32768 + 4096 * longint'(beat));
        end
        commit(4'h8);
        wait_applied();
        wait_unmuted(64'hF << first, 8);
      end

      // First block of a span missing at the sweep. At +4.58 the span of
      // track 52 covers window offsets 0 to 6, and the fill of offset 0 is
      // held back past the next sweep. The track must be muted in that frame.
      u_fabric.latency_low = 12;
      u_fabric.latency_high = 60;
      wait_cued('1, 60000);
      begin
        logic [31:0] index;
        index = 32'h0002_4680 + 32'd8;
        u_fabric.slow_tag = int'({6'd52, 3'(index[31:5] - 27'd3)});
        set_target(52, 300000);
        set_ramp(52, 0);
        wait_after_strobe(1400);
        locate(52, {index, 16'h4000});
        commit_now(4'h8);
        wait_applied();
        wait_frames(1);
        if (!last_muted[52]) fail("track 52 played with the first block of its span missing");
        u_fabric.slow_tag = -1;
        wait_unmuted(64'h1 << 52, 4);
      end
    endtask

    // Strobe timing, interrupts and the register file
    static task automatic strobe_part();
      longint ratios [64];
      logic [31:0] value, rvalue;
      logic [1:0] wresp, rresp;
      bit write_first;
      logic [63:0] accepted;
      u_axi.ready_delay_max = 4;
      u_axi.skew_max = 4;

      // Local registers and error responses
      rd_expect(ID, ID_VALUE);
      wr(IRQ_ENABLE, 32'hF);
      rd_expect(IRQ_ENABLE, 32'hF, 32'hF);
      wr(IRQ_ENABLE, 32'h0, SLVERR, 4'h1);
      rd_expect(IRQ_ENABLE, 32'hF, 32'hF);
      wr(IRQ_ENABLE, 32'h0);
      rd_expect(IRQ_ENABLE, 32'h0, 32'hF);
      rd_expect(16'h0030, 32'h0, '1, SLVERR);
      rd_expect(16'h0080, 32'h0, '1, SLVERR);
      rd_expect(16'h0FFC, 32'h0, '1, SLVERR);
      rd_expect(16'h1800, 32'h0, '1, SLVERR);
      rd_expect(16'hFFFC, 32'h0, '1, SLVERR);
      wr(16'h0034, 32'h1, SLVERR);
      wr(16'h2000, 32'h1, SLVERR);
      wr(16'h0002, 32'h1, SLVERR);
      rd_expect(track_reg(5, RAMP) + 16'h2, 32'h0, '1, SLVERR);
      wr(track_reg(5, TARGET) + 16'h1, 32'h1, SLVERR);
      rd_expect(ID, ID_VALUE);

      // A write and a read presented together: the write goes first
      u_axi.write_read(IRQ_ENABLE, 32'h5, IRQ_ENABLE, wresp, rvalue, rresp, write_first);
      if (wresp != OKAY || rresp != OKAY || rvalue[3:0] != 4'h5)
        fail($sformatf("write with read: %0d %0d %h", wresp, rresp, rvalue));
      u_axi.write_read(track_reg(9, RAMP), 32'h2222, track_reg(9, RAMP), wresp, rvalue, rresp,
                       write_first);
      if (wresp != OKAY || rresp != OKAY || rvalue[15:0] != 16'h2222)
        fail($sformatf("core write with read: %0d %0d %h", wresp, rresp, rvalue));
      u_score.stage_ramp(9, 32'h2222, cycle);
      wr(IRQ_ENABLE, 32'h0);
      rd_expect(IRQ_STATUS, 32'h9, 32'h9);
      wr(IRQ_STATUS, 32'hF);
      rd_expect(IRQ_STATUS, 32'h0, 32'hA);
      for (int t = 0; t < 64; t++) ratios[t] = 65536 * longint'(t % 4) - 98304;
      play(64'hFF00, ratios, 0);
      wait_frames(2);

      // irq follows IRQ_STATUS & IRQ_ENABLE
      wr(IRQ_STATUS, 32'hF);
      wr(IRQ_ENABLE, 32'h1);
      wait_frames(1);
      ctrl_cycles(4);
      if (irq !== 1'b1) fail("irq low after a frame with FRAME enabled");
      wr(IRQ_ENABLE, 32'h2);
      ctrl_cycles(4);
      if (irq !== 1'b0) fail("irq high with only STROBE_ERR enabled");

      // Early strobe in the middle of a frame
      wr(IRQ_STATUS, 32'hF);
      wait_after_strobe(1000);
      extra_strobes.push_back(cycle + 2);
      wait_frames(1);
      ctrl_cycles(4);
      if (irq !== 1'b1) fail("irq low after an early strobe with STROBE_ERR enabled");
      rd_expect(IRQ_STATUS, 32'h2, 32'h2);
      wr(IRQ_STATUS, 32'h2);
      rd_expect(IRQ_STATUS, 32'h0, 32'h2);
      ctrl_cycles(4);
      if (irq !== 1'b0) fail("irq still high after STROBE_ERR was cleared");

      // Doubled strobe and a long strobe pulse
      wait_window(20, 600);
      while (next_strobe != cycle + 1) @(posedge clk);
      extra_strobes.push_back(cycle + 3);
      wait_frames(1);
      rd_expect(IRQ_STATUS, 32'h2, 32'h2);
      wr(IRQ_STATUS, 32'h2);
      strobe_width = 6;
      wait_after_strobe(20);
      strobe_width = 1;
      wait_frames(2);
      rd_expect(IRQ_STATUS, 32'h0, 32'h2);

      // Boundary: 1695 cycles after an accepted strobe is early, 1696 is not.
      // The scoreboard expects an output slot for every accepted strobe.
      strobe_run = 0;
      cycles(2400);
      accepted = cycle + 1;
      extra_strobes.push_back(accepted);
      extra_strobes.push_back(accepted + 1695);
      extra_strobes.push_back(accepted + 1700);
      extra_strobes.push_back(accepted + 1700 + 1696);
      readout_lenient = 1;
      cycles(1700 + 1696 + 1760);
      readout_lenient = 0;
      rd_expect(IRQ_STATUS, 32'h2, 32'h2);
      wr(IRQ_STATUS, 32'h2);
      if (u_score.strobe_ignored != 3)
        fail($sformatf("scoreboard saw %0d ignored strobes, expected 3", u_score.strobe_ignored));
      next_strobe = cycle + 600;
      last_strobe = cycle;
      strobe_run = 1;
      wait_frames(1);
      rd_expect(IRQ_STATUS, 32'h0, 32'h2);

      // FRAME_COUNT, MEM_ENABLES and status bits
      rd(FRAME_COUNT, value);
      if (value != 32'(u_score.frames_since_reset))
        fail($sformatf("FRAME_COUNT %0d, expected %0d", value, u_score.frames_since_reset));
      rd(MEM_ENABLES, value);
      if (value == 0) fail("MEM_ENABLES 0 while tracks play");
      rd_expect(STATUS, 32'h4, 32'hF);
      wr(IRQ_ENABLE, 32'h0);
      rd_expect(IRQ_ENABLE, 32'h0, 32'hF);
    endtask

    // ----------------------------------------------------------------
    // Run: resets
    // ----------------------------------------------------------------

    static task automatic test_resets();
      longint ratios [64];
      logic [31:0] value;
      logic [1:0] resp;
      bit lost;
      logic [255:0] tdo_bits;
      logic [3:0] ir;

      // Run unreset with random pins, then all resets together at their minimum length
      watchdog_ns = 6.0e6;
      u_fabric.enable = 0;
      fork
        begin
          repeat (60) begin
            @(negedge clk);
            strobe <= 1'($urandom_range(0, 1));
            scan_in = 17'($urandom);
          end
          strobe <= 0;
          scan_in = '0;
        end
        repeat (20) u_tap.step($urandom_range(0, 1), $urandom_range(0, 1), tdo_bits[0]);
      join
      u_score.armed = 1;
      u_fabric.enable = 1;
      rst_n = 0;
      ctrl_rst_n = 0;
      trst_n = 0;
      #(200);
      rst_n = 1;
      ctrl_rst_n = 1;
      trst_n = 1;
      cycles(20);
      strobe_run = 1;
      next_strobe = cycle + 300;
      rd_expect(ID, ID_VALUE);
      u_tap.idle(2);
      u_tap.shift_dr(32, '0, tdo_bits);
      if (tdo_bits[31:0] !== IDCODE_VALUE)
        fail($sformatf("IDCODE after trst_n %h", tdo_bits[31:0]));
      locate_all(64'hFFFF);
      load_kernel(0);
      wait_cued(64'hFFFF, 30000);
      for (int t = 0; t < 64; t++) ratios[t] = (t % 2 ? 1 : -1) * 65536 * longint'(1 + t % 8);
      play(64'hFFFF, ratios, 0);
      wait_frames(2);

      // Control reset alone, mid-traffic: staged core state survives, registers clear
      set_target(21, 77777);
      wr(IRQ_ENABLE, 32'hF);
      wr(KSEG_LO, 32'h5555_AAAA);
      fork
        begin
          u_axi.read(track_reg(21, TARGET), 0, value, resp, lost);
        end
        begin
          ctrl_cycles(3);
          ctrl_rst_n = 0;
          #(200);
          ctrl_rst_n = 1;
        end
      join
      readout_lenient = 1;
      rd_expect(IRQ_ENABLE, 32'h0);
      rd_expect(KSEG_LO, 32'h0);
      rd_expect(KSEG_ADDR, 32'h0);
      rd_expect(track_reg(21, TARGET), 32'd77777, 32'h001F_FFFF);
      wait_frames(2);
      readout_lenient = 0;

      // Core reset alone while playing, with a read in flight
      fork
        begin
          logic [31:0] prior;
          prior = 32'(u_score.ratio[3]);
          u_axi.read(track_reg(3, RATIO), 0, value, resp, lost);
          if (resp == OKAY && value != prior)
            fail($sformatf("read in flight over the core reset gave %h, expected %h", value, prior));
        end
        begin
          ctrl_cycles(2);
          pulse_core_reset(200);
        end
      join
      ctrl_cycles(6);
      rd_expect(STATUS, 32'h0, 32'h1);
      rd_expect(IRQ_ENABLE, 32'h0, 32'hF);
      rd_expect(track_reg(3, RATIO), 32'h0);
      rd(FRAME_COUNT, value);
      if (value != 32'(u_score.frames_since_reset))
        fail($sformatf("FRAME_COUNT %0d after the core reset, expected %0d", value,
                       u_score.frames_since_reset));

      // Core reset: STATUS shows it and core addresses answer SLVERR at once
      rst_n = 0;
      ctrl_cycles(6);
      rd_expect(STATUS, 32'h1, 32'h1);
      rd_expect(track_reg(3, TARGET), 32'h0, 32'h0, SLVERR);
      wr(COMMIT, 32'h1, SLVERR);
      rd_expect(ID, ID_VALUE);
      release_core_reset();
      begin
        // The first access after the release may still see the reset
        u_axi.write(track_reg(6, TARGET), 32'd12345, 4'hF, 0, resp, lost, issue_unused);
        if (resp == OKAY) u_score.stage_target(6, 12345, cycle);
        ctrl_cycles(8);
        rd_expect(track_reg(6, TARGET), resp == OKAY ? 32'd12345 : 32'd0, 32'h001F_FFFF);
      end

      // Test reset alone in the middle of a shift
      fork
        u_tap.shift_dr(40, '0, tdo_bits);
        begin
          #(600);
          trst_n = 0;
          #(200);
          trst_n = 1;
        end
      join
      u_tap.reset_logic();
      u_tap.shift_ir(4'h1, ir);
      if (ir[1:0] !== 2'b01) fail($sformatf("IR capture %b", ir));
      u_tap.shift_dr(32, '0, tdo_bits);
      if (tdo_bits[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %h", tdo_bits[31:0]));
      trst_n = 0;
      #(200);
      trst_n = 1;
      u_tap.idle(1);
      u_tap.shift_dr(32, '0, tdo_bits);
      if (tdo_bits[31:0] !== IDCODE_VALUE)
        fail($sformatf("first IDCODE after trst_n %h", tdo_bits[31:0]));

      // Test-Logic-Reset through TMS alone, with BYPASS loaded, selects IDCODE
      u_tap.shift_ir(4'hF, ir);
      u_tap.reset_logic();
      u_tap.idle(1);
      u_tap.shift_dr(32, '0, tdo_bits);
      if (tdo_bits[31:0] !== IDCODE_VALUE)
        fail($sformatf("IDCODE after Test-Logic-Reset from BYPASS %h", tdo_bits[31:0]));

      // Scans without a shift: Capture-IR to Exit1-IR loads the captured 0001
      begin
        logic [511:0] walk;
        u_tap.shift_ir(4'hF, ir);
        u_tap.run(6, 512'(6'b011011), '0, walk);
        u_tap.run(5, 512'(5'b01101), '0, walk);
        u_tap.shift_dr(32, '0, tdo_bits);
        if (tdo_bits[31:0] !== IDCODE_VALUE)
          fail($sformatf("IDCODE after an IR scan without a shift %h", tdo_bits[31:0]));
      end

      // Pause states in both scans: IDCODE again, read in two halves
      begin
        logic [511:0] tms_bits, tdi_bits, bits;
        logic [31:0] code;
        // IDCODE into IR, pausing after its second bit
        u_tap.run(14, 512'(14'b01100100100011), 512'(16'h0010), bits);
        if ({bits[5], bits[4]} !== 2'b01) fail($sformatf("IR capture over Pause-IR %b", bits[5:4]));
        tms_bits = '0;
        tms_bits[0] = 1;
        tms_bits[18] = 1;
        tms_bits[20] = 1;
        tms_bits[37] = 1;
        tms_bits[38] = 1;
        tdi_bits = '0;
        u_tap.run(40, tms_bits, tdi_bits, bits);
        code = {bits[37:22], bits[18:3]};
        if (code !== IDCODE_VALUE) fail($sformatf("IDCODE over Pause-DR %h", code));
      end

      // Resets at every cycle of a transfer between the clocks
      frame_readout_on = 0;
      for (int offset = 0; offset < 32; offset++) begin
        logic [31:0] written;
        written = 32'(1000 + offset);
        set_target(9, longint'(written));
        fork
          begin
            u_axi.read(track_reg(9, TARGET), 0, value, resp, lost);
            if (!lost && resp == OKAY && value[20:0] != written[20:0] && value[20:0] != 0)
              fail($sformatf("offset %0d: read over the core reset gave %h", offset, value));
          end
          begin
            cycles(offset);
            #(period_ns * 0.25);
            pulse_core_reset(200);
          end
        join
        ctrl_cycles(6);
        rd_expect(track_reg(9, TARGET), 32'h0, 32'h001F_FFFF);
        set_target(9, longint'(written + 7));
        rd_expect(track_reg(9, TARGET), written + 7, 32'h001F_FFFF);
      end
      for (int offset = 0; offset < 32; offset++) begin
        logic [31:0] first, second;
        first = 32'(2000 + offset);
        second = 32'(3000 + offset);
        set_target(10, longint'(first));
        set_target(11, longint'(second));
        wr(IRQ_ENABLE, 32'h3);
        fork
          begin
            if (offset % 2) u_axi.read(track_reg(10, TARGET), 0, value, resp, lost);
            else u_axi.write(track_reg(12, TARGET), first, 4'hF, 0, resp, lost, issue_unused);
          end
          begin
            cycles(offset);
            #(period_ns * 0.6);
            ctrl_rst_n = 0;
            #(200);
            ctrl_rst_n = 1;
          end
        join
        if (offset % 2 == 0) begin
          rd(track_reg(12, TARGET), value);
          if (value[20:0] == first[20:0]) u_score.stage_target(12, longint'(first), cycle);
        end
        rd_expect(track_reg(11, TARGET), second, 32'h001F_FFFF);
        rd_expect(track_reg(10, TARGET), first, 32'h001F_FFFF);
        rd_expect(IRQ_ENABLE, 32'h0, 32'hF);
      end
      frame_readout_on = 1;

      // Each reset alone, then all together, each at 200 ns
      rst_n = 0;
      #(200);
      release_core_reset();
      ctrl_rst_n = 0;
      #(200);
      ctrl_rst_n = 1;
      trst_n = 0;
      #(200);
      trst_n = 1;
      wait (strobe_run && next_strobe > cycle + 40);
      rst_n = 0;
      ctrl_rst_n = 0;
      trst_n = 0;
      #(200);
      ctrl_rst_n = 1;
      trst_n = 1;
      release_core_reset();
      wait_core_ready();
      rd_expect(ID, ID_VALUE);
      u_tap.idle(1);
      u_tap.shift_dr(32, '0, tdo_bits);
      if (tdo_bits[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %h", tdo_bits[31:0]));
      locate_all(64'hFFFF);
      for (int t = 0; t < 64; t++) ratios[t] = 98304 - 65536 * longint'(t % 3);
      play(64'h0F0F, ratios, 0);
      wait_applied();
      wait_unmuted(64'h0F0F, 8);
      mbist_part();
    endtask

    // Memory BIST from the TAP

    static task automatic bist_status(output logic [255:0] status);
      logic [3:0] ir;
      u_tap.shift_ir(4'h9, ir);
      u_tap.shift_dr(200, '0, status);
    endtask

    static task automatic bist_start();
      logic [3:0] ir;
      logic [255:0] unused;
      u_tap.shift_ir(4'h8, ir);
      u_tap.shift_dr(1, 256'h1, unused);
    endtask

    // Core reset at each cycle of a KSEG_WRITE. The core reset keeps KSEG_LO
    // and KSEG_HI, so every attempt writes the same word, each into its own
    // segment. A write answered OKAY must be in lane 0's copy. Segment 0 is
    // where the reset leaves the lanes' kernel address, so a stray write after
    // the reset would land there.
    static task automatic kernel_cut_part();
      localparam int FIRST = 6;
      localparam int LAST  = 19;
      logic [63:0] word, got;
      logic [1:0]  resp;
      bit          lost;
      bit          open_segment [LAST + 1];
      int          refused, taken, early;
      word = alternate_segment(77);
      refused = 0;
      taken = 0;
      early = 0;
      wr(KSEG_LO, word[31:0]);
      wr(KSEG_HI, word[63:32]);
      for (int offset = FIRST; offset <= LAST; offset++) begin
        wr(KSEG_ADDR, 32'(80 + offset));
        fork
          u_axi.write(KSEG_WRITE, 32'h1, 4'hF, 0, resp, lost, issue_unused);
          begin
            cycles(offset);
            #(period_ns * 0.3);
            pulse_core_reset(200);
          end
        join
        wait_core_ready();
        open_segment[offset] = 1;
        if (lost) begin
          fail($sformatf("offset %0d: KSEG_WRITE lost over the core reset", offset));
        end else if (resp == SLVERR) begin
          refused++;
        end else if (resp != OKAY) begin
          fail($sformatf("offset %0d: KSEG_WRITE over the core reset gave response %0d", offset, resp));
        end else begin
          wr(KSEG_READ, 32'h1);
          rd(KSEG_RDLO, got[31:0]);
          rd(KSEG_RDHI, got[63:32]);
          if (got == word) begin
            taken++;
            open_segment[offset] = 0;
            u_score.load_segment(80 + offset, word);
          end else if (got == real_kernel[80 + offset]) begin
            early++;
            fail($sformatf("offset %0d: KSEG_WRITE answered OKAY, lane 0 keeps the old word of segment %0d",
                           offset, 80 + offset));
          end else begin
            fail($sformatf("offset %0d: segment %0d reads %h after an OKAY write of %h", offset,
                           80 + offset, got, word));
          end
        end
      end
      $display("kernel cut: %0d writes refused by the core reset, %0d complete, %0d answered early",
               refused, taken, early);
      if (refused == 0 || taken == 0)
        fail("testbench timing: the core resets did not span the KSEG_WRITE");
      for (int offset = FIRST; offset <= LAST; offset++)
        if (open_segment[offset]) load_segment(80 + offset, real_kernel[80 + offset]);
      check_segment(0);
      check_segment(80 + FIRST);
    endtask

    static task automatic mbist_part();
      longint ratios [64];
      logic [255:0] status, bits;
      logic [3:0] ir;
      logic [31:0] value;
      int polls;

      // IDCODE and BYPASS
      u_tap.shift_ir(4'h1, ir);
      if (ir[1:0] !== 2'b01) fail($sformatf("IR capture %b", ir));
      u_tap.shift_dr(32, '0, bits);
      if (bits[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %h", bits[31:0]));
      u_tap.shift_ir(4'hF, ir);
      u_tap.shift_dr(9, 256'h1A5, bits);
      if (bits[8:0] !== 9'h14A) fail($sformatf("BYPASS gave %h", bits[8:0]));

      for (int t = 0; t < 64; t++) ratios[t] = 65536 + 20000 * longint'(t % 5);
      play(64'hF0F0, ratios, 0);
      wait_applied();
      wait_unmuted(64'hF0F0, 8);

      // Start refused with test_mode = 0
      bist_start();
      u_tap.idle(40);
      rd_expect(STATUS, 32'h0, 32'h2);
      bist_status(status);
      if (status[1:0] !== 2'b00) fail($sformatf("BIST ran with test_mode = 0: %b", status[1:0]));
      wait_frames(2);

      // Stop everything, then run BIST in mbist mode
      for (int t = 0; t < 64; t++) ratios[t] = 0;
      play(64'hF0F0, ratios, 0);
      wait_frames(2);
      strobe_run = 0;
      cycles(2400);
      test_mode = 1;
      scan_en = 0;
      bist_start();
      u_tap.idle(4);
      rd_expect(STATUS, 32'h2, 32'h2);
      rd_expect(track_reg(0, TARGET), 32'h0, 32'h0, SLVERR);
      rd_expect(MUTED_LO, 32'h0, 32'h0, SLVERR);
      rd_expect(ID, ID_VALUE);
      // Poll the running and done bits only, then read the whole register
      u_tap.shift_ir(4'h9, ir);
      polls = 0;
      do begin
        u_tap.idle(8);
        u_tap.shift_dr(2, '0, status);
        polls++;
      end while (status[0] && polls < 2000);
      bist_status(status);
      $display("mbist: status after %0d polls: %h", polls, status[199:0]);
      if (status[0] !== 1'b0 || status[1] !== 1'b1) fail($sformatf("BIST not done: %b", status[1:0]));
      if (status[199:2] !== '0) fail($sformatf("BIST failures: %h", status[199:2]));
      rd_expect(STATUS, 32'h0, 32'h2);

      // A core reset keeps the results
      pulse_core_reset(200);
      bist_status(status);
      if (status[1] !== 1'b1 || status[199:2] !== '0)
        fail($sformatf("BIST results lost over a core reset: %h", status[199:0]));

      // Test reset stops a running BIST
      bist_start();
      u_tap.idle(20);
      rd_expect(STATUS, 32'h2, 32'h2);
      trst_n = 0;
      #(200);
      trst_n = 1;
      ctrl_cycles(10);
      rd_expect(STATUS, 32'h0, 32'h2);
      u_tap.reset_logic();
      bist_status(status);
      if (status[0] !== 1'b0) fail("BIST still running after trst_n");

      // Back to function: core reset, kernel reload, play
      test_mode = 0;
      cycles(10);
      pulse_core_reset(200);
      next_strobe = cycle + 1200;
      last_strobe = cycle;
      strobe_run = 1;

      // March C- ends on the all-zero background. Until the reload every
      // kernel copy holds zeros and every lane plays silence.
      for (int seg = 0; seg < 256; seg++) u_score.load_segment(seg, '0);
      check_segment(0);
      check_segment(255);
      locate_all(SILENT_TRACKS);
      wait_cued(SILENT_TRACKS, 30000);
      for (int t = 0; t < 64; t++) ratios[t] = (t % 2 ? -1 : 1) * (65536 + 30000 * longint'(t % 4));
      play(SILENT_TRACKS, ratios, 0);
      wait_applied();
      wait_unmuted(SILENT_TRACKS, 6);
      wait_frames(1);
      for (int t = 0; t < 64; t++) ratios[t] = 0;
      play(SILENT_TRACKS, ratios, 0);
      wait_applied();
      wait_frames(1);

      load_kernel(0);
      kernel_cut_part();
      locate_all(64'hFF);
      wait_cued(64'hFF, 30000);
      for (int t = 0; t < 64; t++) ratios[t] = 131072 - 65536 * longint'(t % 4);
      for (int t = 0; t < 8; t++) u_score.must_play[t] = 1;
      play(64'hFF, ratios, 0);
      wait_frames(3);
      rd(FRAME_COUNT, value);
      if (value != 32'(u_score.frames_since_reset))
        fail($sformatf("FRAME_COUNT %0d after BIST, expected %0d", value, u_score.frames_since_reset));
    endtask

  endclass

  // Watchdog
  initial begin
    forever begin
      #10000;
      if ($realtime > watchdog_ns && !finishing) begin
        fail($sformatf("watchdog expired at %0.1f us", $realtime / 1000.0));
        Bench::finish_run();
      end
    end
  end

  // Frame readout after every output slot
  initial begin
    int seen;
    seen = 0;
    forever begin
      @(u_score.frames_done);
      while (u_score.frames_done != seen) begin
        seen++;
        if (frame_readout_on) begin
          Bench::frame_readout();
        end else begin
          u_score.check_frame(0, '0);
          u_score.forget_lane_cycles();
          frames_checked++;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    foreach (staged_fraction[i]) staged_fraction[i] = 0;
    $readmemh("tb/kernel_segments.hex", real_kernel);
    u_score.check_vectors(real_kernel);
    #1;
    case (test_name)
      "workload":  Bench::test_workload();
      "partial":   Bench::test_partial();
      "idle":      Bench::test_idle();
      "motion":    Bench::test_motion();
      "staging":   Bench::test_staging();
      "kernel":    Bench::test_kernel();
      "fills":     Bench::test_fills();
      "resets":    Bench::test_resets();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    Bench::wait_frames(1);
    Bench::finish_run();
  end

endmodule
