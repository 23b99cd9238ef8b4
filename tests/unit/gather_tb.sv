// ----------------------------------------------------------------
// gather_tb.sv
// Unit testbench of the result gatherer
// ----------------------------------------------------------------

`timescale 1ns/1ps

module gather_tb;

  localparam real PERIOD = 9.259;

  logic clk = 1'b0;
  always #(PERIOD / 2.0) clk = ~clk;

  logic         rst_n;
  logic         frame_start;
  logic [7:0]   result_valid;
  logic [23:0]  result_track;
  logic [191:0] result_data;
  logic         out_valid;
  logic [2:0]   out_beat;
  logic [191:0] out_data;
  logic         frame_done;

  rauma_gather dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .frame_start  (frame_start),
    .result_valid (result_valid),
    .result_track (result_track),
    .result_data  (result_data),
    .out_valid    (out_valid),
    .out_beat     (out_beat),
    .out_data     (out_data),
    .frame_done   (frame_done)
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
  // Model and monitor
  // ---------------------------------------------------------------

  logic [23:0] held [64];
  longint      cycle;
  longint      zero_cycle;
  int          beats_seen;
  int          done_seen;

  // Outputs are sampled just after each rising edge. An input set at a
  // falling edge is seen here one edge after the DUT took it, so a
  // frame_start seen in cycle s was cycle 1 in s - 1.
  always @(posedge clk) begin
    #0.5;
    cycle++;
    if (frame_start)
      zero_cycle = cycle - 2;
    if (rst_n) begin
      longint k;
      k = cycle - zero_cycle;
      if (k >= 1688 && k <= 1695) begin
        check("slot", out_valid, 1, $sformatf("out_valid in frame cycle %0d", k));
        check("slot", out_beat, k - 1688, $sformatf("out_beat in frame cycle %0d", k));
        for (int i = 0; i < 8; i++)
          check("data", out_data[24 * i +: 24], held[8 * (k - 1688) + i],
                $sformatf("track %0d in beat %0d", 8 * (k - 1688) + i, k - 1688));
        beats_seen++;
      end else begin
        check("slot", out_valid, 0, $sformatf("out_valid in frame cycle %0d", k));
        check("slot", out_data, 0, "out_data outside the slot");
      end
      check("done", frame_done, k == 1696, $sformatf("frame_done in frame cycle %0d", k));
      done_seen += int'(frame_done);
    end
  end

  // ---------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------

  task automatic run_frame(int results);
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    for (int c = 2; c < 1700; c++) begin
      result_valid = '0;
      if (c > 12 && c < 1580 && results > 0) begin
        for (int k = 0; k < 8; k++) begin
          if ($urandom_range(0, 99) < 3) begin
            int t;
            t = $urandom_range(0, 7);
            result_valid[k]        = 1'b1;
            result_track[3*k +: 3] = 3'(t);
            result_data[24*k +: 24] = 24'($urandom());
            results--;
          end
        end
      end
      @(negedge clk);
      for (int k = 0; k < 8; k++)
        if (result_valid[k])
          held[8 * k + int'(result_track[3*k +: 3])] = result_data[24*k +: 24];
    end
    result_valid = '0;
  endtask

  longint seed;

  initial begin
    if (!$value$plusargs("corrupt=%s", corrupt))
      corrupt = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(int'(seed)));
    errors       = 0;
    cycle        = 0;
    zero_cycle   = -100000;
    beats_seen   = 0;
    done_seen    = 0;
    frame_start  = 1'b0;
    result_valid = '0;
    result_track = '0;
    result_data  = '0;
    for (int t = 0; t < 64; t++)
      held[t] = '0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Held values start at zero and stay without results
    run_frame(0);
    for (int f = 0; f < 6; f++)
      run_frame($urandom_range(0, 300));
    run_frame(0);

    // Reset clears the held values
    rst_n = 1'b0;
    for (int t = 0; t < 64; t++)
      held[t] = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    run_frame(0);

    check("slot", beats_seen, 9 * 8, "beats sent");
    check("done", done_seen, 9, "frames reported");
    foreach (checks[kind])
      $display("checks %s %0d", kind, checks[kind]);
    if (corrupt != "" && !corrupt_done) begin
      $display("ERROR: no check of kind %s ran", corrupt);
      errors++;
    end
    if (errors != 0)
      $fatal(1, "gather_tb FAILED with %0d errors", errors);
    $display("gather_tb PASSED");
    $finish;
  end

endmodule
