// ----------------------------------------------------------------
// core_port_tb.sv
// Unit testbench of the core side of the host handshake
// ----------------------------------------------------------------

`timescale 1ns/1ps

module core_port_tb;

  localparam real PERIOD = 9.259;

  logic clk = 1'b0;
  always #(PERIOD / 2.0) clk = ~clk;

  logic         rst_n;
  logic         req;
  logic         req_write;
  logic [15:0]  req_addr;
  logic [31:0]  req_wdata;
  logic [7:0]   req_kseg_addr;
  logic [63:0]  req_kseg_data;
  logic         ack;
  logic [31:0]  ack_rdata;
  logic         ack_err;
  logic [63:0]  ack_kseg_rdata;
  logic         host_valid;
  logic         host_write;
  logic [15:0]  host_addr;
  logic [31:0]  host_wdata;
  logic         host_done;
  logic [31:0]  host_rdata;
  logic         host_err;
  logic         kw_valid;
  logic [7:0]   kw_addr;
  logic [63:0]  kw_data;
  logic         kr_valid;
  logic [7:0]   kr_addr;
  logic         kr_done;
  logic [63:0]  kr_data;
  logic         bist_active;
  logic [63:0]  motion_mask;
  logic [3:0]   commit_pending;
  logic [7:0]   lane_busy;
  logic [63:0]  muted;
  logic [63:0]  cued;
  logic [31:0]  frame_count;
  logic [127:0] lane_cycles;
  logic         frame_done;
  logic         strobe_err;
  logic         mute_event;
  logic         cue_event;
  logic         core_moving;
  logic         core_commit_busy;
  logic [3:0]   event_toggle;

  rauma_core_port dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .req              (req),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .req_kseg_addr    (req_kseg_addr),
    .req_kseg_data    (req_kseg_data),
    .ack              (ack),
    .ack_rdata        (ack_rdata),
    .ack_err          (ack_err),
    .ack_kseg_rdata   (ack_kseg_rdata),
    .host_valid       (host_valid),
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
    .kr_done          (kr_done),
    .kr_data          (kr_data),
    .bist_active      (bist_active),
    .motion_mask      (motion_mask),
    .commit_pending   (commit_pending),
    .lane_busy        (lane_busy),
    .muted            (muted),
    .cued             (cued),
    .frame_count      (frame_count),
    .lane_cycles      (lane_cycles),
    .frame_done       (frame_done),
    .strobe_err       (strobe_err),
    .mute_event       (mute_event),
    .cue_event        (cue_event),
    .core_moving      (core_moving),
    .core_commit_busy (core_commit_busy),
    .event_toggle     (event_toggle)
  );

  // ---------------------------------------------------------------
  // Check bookkeeping
  // ---------------------------------------------------------------

  string corrupt;
  bit    corrupt_done;
  int    errors;
  int    checks [string];

  function automatic bit falsify(string kind);
    if (corrupt == kind && !corrupt_done) begin
      corrupt_done = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void check(string kind, longint got, longint expected, string what);
    if (falsify(kind))
      expected = expected ^ 1;
    if (checks.exists(kind))
      checks[kind] = checks[kind] + 1;
    else
      checks[kind] = 1;
    if (got != expected) begin
      errors++;
      if (errors <= 20)
        $display("ERROR %s: %s got 0x%0h expected 0x%0h at %0t", kind, what, got, expected, $time);
    end
  endfunction

  // ---------------------------------------------------------------
  // Unit stand-ins
  // ---------------------------------------------------------------

  int          kw_count;
  logic [7:0]  kw_last_addr;
  logic [63:0] kw_last_data;
  int          host_count;

  // Sequencer: answers after a few cycles with the address as data
  always @(negedge clk) begin
    host_done = 1'b0;
    if (host_valid && !host_done) begin
      repeat ($urandom_range(1, 6)) @(negedge clk);
      host_done  = 1'b1;
      host_rdata = {host_addr, ~host_addr};
      host_err   = (host_addr == 16'h1014);
      host_count++;
    end
  end

  // Lane 0 kernel copy
  always @(negedge clk) begin
    kr_done = 1'b0;
    if (kw_valid) begin
      kw_count++;
      kw_last_addr = kw_addr;
      kw_last_data = kw_data;
      repeat (3) @(negedge clk);
      kr_done = 1'b1;
    end
    if (kr_valid) begin
      repeat (3) @(negedge clk);
      kr_done = 1'b1;
      kr_data = {kr_addr, 56'h00A5_5A00_1234_56};
    end
  end

  // ---------------------------------------------------------------
  // Control side of the handshake
  // ---------------------------------------------------------------

  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output bit err);
    @(negedge clk);
    req_write = write;
    req_addr  = addr;
    req_wdata = data;
    req       = 1'b1;
    while (!ack)
      @(negedge clk);
    rdata = ack_rdata;
    err   = ack_err;
    req   = 1'b0;
    while (ack)
      @(negedge clk);
  endtask

  task automatic expect_read(logic [15:0] addr, logic [31:0] value, string what);
    logic [31:0] rdata;
    bit          err;
    access(1'b0, addr, 32'd0, rdata, err);
    check("error", err, 0, what);
    check("read", rdata, value, what);
  endtask

  task automatic expect_error(bit write, logic [15:0] addr, string what);
    logic [31:0] rdata;
    bit          err;
    access(write, addr, 32'h1234, rdata, err);
    check("error", err, 1, what);
  endtask

  // ---------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------

  logic [31:0] rdata;
  bit          err;
  int          count;

  initial begin
    if (!$value$plusargs("corrupt=%s", corrupt))
      corrupt = "";
    errors         = 0;
    kw_count       = 0;
    host_count     = 0;
    req            = 1'b0;
    req_write      = 1'b0;
    req_addr       = '0;
    req_wdata      = '0;
    req_kseg_addr  = 8'h5C;
    req_kseg_data  = 64'h0123_4567_89AB_CDEF;
    host_done      = 1'b0;
    host_rdata     = '0;
    host_err       = 1'b0;
    kr_done        = 1'b0;
    kr_data        = '0;
    bist_active    = 1'b0;
    motion_mask    = '0;
    commit_pending = '0;
    lane_busy      = '0;
    muted          = 64'hDEAD_BEEF_0BAD_F00D;
    cued           = 64'h1357_9BDF_2468_ACE0;
    frame_count    = 32'h0000_1234;
    for (int k = 0; k < 8; k++)
      lane_cycles[16 * k +: 16] = 16'(1000 + k);
    frame_done     = 1'b0;
    strobe_err     = 1'b0;
    mute_event     = 1'b0;
    cue_event      = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Local core registers
    expect_read(16'h0040, muted[31:0], "MUTED_LO");
    expect_read(16'h0044, muted[63:32], "MUTED_HI");
    expect_read(16'h0048, cued[31:0], "CUED_LO");
    expect_read(16'h004C, cued[63:32], "CUED_HI");
    expect_read(16'h0050, frame_count, "FRAME_COUNT");
    for (int k = 0; k < 8; k++)
      expect_read(16'h0060 + 16'(4 * k), 32'(1000 + k), $sformatf("LANE_CYCLES[%0d]", k));
    expect_error(1'b1, 16'h0040, "write to MUTED_LO");
    expect_error(1'b0, 16'h0030, "unmapped address");

    // Sequencer addresses pass through
    expect_read(16'h1008, {16'h1008, ~16'h1008}, "track register through the sequencer");
    expect_read(16'h0010, {16'h0010, ~16'h0010}, "COMMIT through the sequencer");
    expect_error(1'b0, 16'h1014, "sequencer error passed on");
    check("read", host_count, 3, "sequencer accesses");

    // Kernel writes and reads, and their refusal
    access(1'b1, 16'h0020, 32'd0, rdata, err);
    check("error", err, 0, "KSEG_WRITE");
    check("kernel", kw_count, 1, "one kernel write");
    check("kernel", kw_last_addr, 8'h5C, "kernel write address");
    check("kernel", kw_last_data, 64'h0123_4567_89AB_CDEF, "kernel write data");
    access(1'b1, 16'h0024, 32'd0, rdata, err);
    check("error", err, 0, "KSEG_READ");
    check("kernel", ack_kseg_rdata, {8'h5C, 56'h00A5_5A00_1234_56}, "kernel read data");
    motion_mask[37] = 1'b1;
    repeat (3) @(negedge clk);
    expect_error(1'b1, 16'h0020, "KSEG_WRITE while a track moves");
    motion_mask = '0;
    commit_pending = 4'b0100;
    repeat (3) @(negedge clk);
    expect_error(1'b1, 16'h0024, "KSEG_READ while a commit is pending");
    commit_pending = '0;
    lane_busy = 8'h10;
    repeat (3) @(negedge clk);
    expect_error(1'b1, 16'h0020, "KSEG_WRITE while a lane is busy");
    lane_busy = '0;
    check("kernel", kw_count, 1, "refused writes leave the kernel alone");

    // Memory BIST refuses everything
    bist_active = 1'b1;
    count = host_count;
    expect_error(1'b0, 16'h0050, "FRAME_COUNT during BIST");
    expect_error(1'b1, 16'h1000, "track register during BIST");
    check("read", host_count, count, "no sequencer access during BIST");
    bist_active = 1'b0;

    // Status levels and event toggles
    motion_mask[3] = 1'b1;
    commit_pending = 4'b0001;
    repeat (2) @(negedge clk);
    check("status", core_moving, 1, "MOVING level");
    check("status", core_commit_busy, 1, "COMMIT_BUSY level");
    motion_mask = '0;
    commit_pending = '0;
    repeat (2) @(negedge clk);
    check("status", {core_commit_busy, core_moving}, 0, "levels fall");
    frame_done = 1'b1;
    @(negedge clk);
    frame_done = 1'b0;
    cue_event = 1'b1;
    @(negedge clk);
    @(negedge clk);
    cue_event = 1'b0;
    strobe_err = 1'b1;
    @(negedge clk);
    strobe_err = 1'b0;
    mute_event = 1'b1;
    @(negedge clk);
    mute_event = 1'b0;
    @(negedge clk);
    check("status", event_toggle, 4'b0111, "one toggle per event pulse");

    // The acknowledge is cleared by the core reset
    @(negedge clk);
    req_addr = 16'h0050;
    req_write = 1'b0;
    req = 1'b1;
    while (!ack)
      @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    check("reset", ack, 0, "acknowledge cleared by reset");
    req = 1'b0;
    rst_n = 1'b1;
    expect_read(16'h0050, frame_count, "access after a core reset");

    foreach (checks[kind])
      $display("checks %s %0d", kind, checks[kind]);
    if (corrupt != "" && !corrupt_done) begin
      $display("ERROR: no check of kind %s ran", corrupt);
      errors++;
    end
    if (errors != 0)
      $fatal(1, "core_port_tb FAILED with %0d errors", errors);
    $display("core_port_tb PASSED");
    $finish;
  end

  initial begin
    #(PERIOD * 100_000);
    $fatal(1, "core_port_tb timed out");
  end

endmodule
