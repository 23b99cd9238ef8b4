// ----------------------------------------------------------------
// saturation_props.sv
// MUTED_FRAMES properties for a copy of the sequencer
// ----------------------------------------------------------------

  // Inserted before the endmodule of a copy of rauma_sequencer, where the
  // clock, the reset and the count are in scope.

  logic        check_started = 1'b0;
  logic [31:0] check_previous;

  always_ff @(posedge clk) begin
    check_started  <= 1'b1;
    check_previous <= muted_frames;
  end

  // With the reset held released the count only moves up by one, and
  // never off its top value
  always_comb begin
    assume (rst_n);
    if (check_started) begin
      assert (muted_frames == check_previous || muted_frames == check_previous + 32'd1);
      if (check_previous == 32'hFFFF_FFFF)
        assert (muted_frames == 32'hFFFF_FFFF);
    end
  end
