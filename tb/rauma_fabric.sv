// ----------------------------------------------------------------
// rauma_fabric.sv
// Memory fabric model with random latency and order
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module rauma_fabric
  import rauma_sample_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [5:0]   req_track,
  input  logic [26:0]  req_block,
  input  logic [8:0]   req_tag,
  output logic         fill_tvalid,
  input  logic         fill_tready,
  output logic [127:0] fill_tdata,
  output logic         fill_tlast,
  output logic [8:0]   fill_tuser
);

  localparam int L_MAX = 1024;

  typedef struct packed {
    logic [8:0]  tag;
    logic [26:0] block;
    logic [63:0] accept;
    logic [63:0] ready;
    logic [63:0] stalls;
    logic        corrupt;
  } fill_t;

  // ----------------------------------------------------------------
  // Settings, changed by the test
  // ----------------------------------------------------------------

  int latency_low       = 12;
  int latency_high      = 1000;
  int ready_percent     = 85;
  int gap_percent       = 4;
  int outstanding_limit = 64;
  int unsolicited       = 0;
  int duplicates        = 0;
  int slow_tag          = -1;
  int slow_latency      = 1000;
  bit enable            = 0;

  // ----------------------------------------------------------------
  // State and statistics
  // ----------------------------------------------------------------

  fill_t           pending [$];
  fill_t           current;
  fill_t           last_sent;
  bit              have_last;
  bit              sending;
  bit              gap;
  int              beat;
  longint unsigned cycle;
  longint unsigned stall_cycles;
  int              errors;
  int              fills_sent;
  int              latency_max;
  int              bogus_sent;
  bit              req_wait;
  string           first_error;
  logic [41:0]     req_held;

  initial begin
    req_ready = 0;
    fill_tvalid = 0;
    fill_tdata = '0;
    fill_tlast = 0;
    fill_tuser = '0;
    sending = 0;
    gap = 0;
    beat = 0;
    have_last = 0;
    cycle = 0;
    stall_cycles = 0;
    errors = 0;
    fills_sent = 0;
    latency_max = 0;
    bogus_sent = 0;
    req_wait = 0;
    req_held = '0;
    first_error = "";
  end

  function automatic void fail(input string message);
    errors++;
    if (first_error == "") first_error = message;
    if (errors <= 20) $display("ERROR fabric cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [127:0] beat_data(input fill_t fill, input int number);
    logic [127:0] data;
    for (int m = 0; m < 4; m++)
      data[32 * m +: 32] = sample_container(int'(fill.tag[8:3]),
                                            {fill.block, 5'(4 * number + m)});
    return fill.corrupt ? ~data : data;
  endfunction

  function automatic bit tag_busy(input logic [8:0] tag);
    if (sending && current.tag == tag) return 1;
    if (req_valid === 1'b1 && req_tag == tag) return 1;
    foreach (pending[i]) if (pending[i].tag == tag) return 1;
    return 0;
  endfunction

  // Least slack over the queue, which is already in deadline order
  function automatic longint queue_slack();
    longint slack, s;
    slack = 1 << 30;
    foreach (pending[i]) begin
      s = longint'(pending[i].accept) + L_MAX - longint'(cycle) - 8 * (i + 1) - 4;
      if (s < slack) slack = s;
    end
    return slack;
  endfunction

  function automatic bit choose(output fill_t fill);
    int picks [$];
    longint slack;
    int which;
    if (unsolicited > 0 || duplicates > 0) begin
      fill.accept = cycle;
      fill.ready = cycle;
      fill.stalls = stall_cycles;
      fill.corrupt = 1;
      if (duplicates > 0 && have_last && !tag_busy(last_sent.tag)) begin
        duplicates--;
        fill.tag = last_sent.tag;
        fill.block = last_sent.block;
        bogus_sent++;
        return 1;
      end
      if (unsolicited > 0) begin
        fill.tag = 9'($urandom);
        fill.block = 27'($urandom);
        if (!tag_busy(fill.tag)) begin
          unsolicited--;
          bogus_sent++;
          return 1;
        end
      end
    end
    if (pending.size() == 0) return 0;
    slack = queue_slack();
    if (slack < 24) which = 0;
    else begin
      foreach (pending[i]) if (pending[i].ready <= cycle) picks.push_back(i);
      if (picks.size() == 0) return 0;
      which = picks[$urandom_range(0, picks.size() - 1)];
    end
    fill = pending[which];
    pending.delete(which);
    return 1;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (fill_tvalid === 1'b1 && fill_tready !== 1'b1) stall_cycles++;

    // Request handshake and its protocol
    if (req_wait && rst_n === 1'b1 && req_valid !== 1'b1)
      fail("req_valid fell before req_ready");
    if (req_wait && rst_n === 1'b1 && req_valid === 1'b1 &&
        {req_track, req_block, req_tag} != req_held)
      fail("request payload changed before req_ready");
    if (req_valid === 1'b1 && req_ready) begin
      fill_t fill;
      int latency;
      latency = $urandom_range(latency_low, latency_high);
      if (int'(req_tag) == slow_tag) latency = slow_latency;
      fill.tag = req_tag;
      fill.block = req_block;
      fill.accept = cycle;
      fill.ready = cycle + 64'(latency > 8 ? latency - 8 : 0);
      fill.stalls = stall_cycles;
      fill.corrupt = 0;
      pending.push_back(fill);
    end
    req_wait = enable && req_valid === 1'b1 && !req_ready && rst_n === 1'b1;
    req_held = {req_track, req_block, req_tag};
    req_ready <= enable && pending.size() < outstanding_limit &&
                 $urandom_range(0, 99) < ready_percent;

    // Fill beats
    if (sending && !gap && fill_tvalid === 1'b1 && fill_tready === 1'b1) begin
      if (beat == 7) begin
        int latency;
        sending = 0;
        latency = int'(cycle - current.accept);
        if (!current.corrupt) begin
          fills_sent++;
          last_sent = current;
          have_last = 1;
          if (latency > latency_max) latency_max = latency;
          if (latency > L_MAX && stall_cycles == current.stalls)
            fail($sformatf("fill %h took %0d cycles", current.tag, latency));
        end
      end else begin
        beat++;
        gap = $urandom_range(0, 99) < gap_percent && queue_slack() > 64;
      end
    end else if (gap) begin
      gap = 0;
    end
    if (!sending) begin
      fill_t fill;
      if (choose(fill)) begin
        current = fill;
        sending = 1;
        beat = 0;
        gap = 0;
      end
    end
    fill_tvalid <= sending && !gap;
    fill_tdata <= sending ? beat_data(current, beat) : '0;
    fill_tlast <= sending && beat == 7;
    fill_tuser <= sending ? current.tag : '0;
  end

endmodule
