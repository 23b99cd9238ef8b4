// ----------------------------------------------------------------
// rauma_gather.sv
// Held track results and the output slot
// ----------------------------------------------------------------

module rauma_gather (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         frame_start,
  input  logic [7:0]   result_valid,
  input  logic [23:0]  result_track,
  input  logic [191:0] result_data,
  output logic         out_valid,
  output logic [2:0]   out_beat,
  output logic [191:0] out_data,
  output logic         frame_done
);

  // ---------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------

  localparam logic [10:0] SLOT_LOAD  = 11'd1687;
  localparam logic [10:0] SLOT_CLEAR = 11'd1695;
  localparam logic [10:0] COUNT_END  = 11'd1696;

  // ---------------------------------------------------------------
  // Frame cycle count
  // ---------------------------------------------------------------

  // The count reads k in cycle k of the frame, frame_start being cycle 1,
  // and rests at zero between frames.
  logic [10:0] frame_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      frame_cycle <= '0;
    else if (frame_start)
      frame_cycle <= 11'd2;
    else if (frame_cycle == COUNT_END)
      frame_cycle <= '0;
    else if (frame_cycle != '0)
      frame_cycle <= frame_cycle + 11'd1;
  end

  // ---------------------------------------------------------------
  // Held values, one clock gate per track
  // ---------------------------------------------------------------

  logic [191:0] held [8];

  for (genvar t = 0; t < 64; t++) begin : g_track
    logic        track_clk;
    logic [23:0] held_q;

    rauma_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (result_valid[t / 8] & (result_track[3 * (t / 8) +: 3] == 3'(t % 8))),
      .test_enable (test_mode),
      .gclk        (track_clk)
    );

    always_ff @(posedge track_clk or negedge rst_n) begin
      if (!rst_n)
        held_q <= '0;
      else
        held_q <= result_data[24 * (t / 8) +: 24];
    end

    assign held[t / 8][24 * (t % 8) +: 24] = held_q;
  end

  // ---------------------------------------------------------------
  // Output slot
  // ---------------------------------------------------------------

  logic       slot_open;
  logic       slot_beat;
  logic [2:0] slot_index;
  logic       out_clk;

  assign slot_open  = (frame_cycle >= SLOT_LOAD) & (frame_cycle <= SLOT_CLEAR);
  assign slot_beat  = slot_open & (frame_cycle != SLOT_CLEAR);
  assign slot_index = frame_cycle[2:0] + 3'd1;

  rauma_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (slot_open),
    .test_enable (test_mode),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_beat  <= '0;
      out_data  <= '0;
    end else if (slot_beat) begin
      out_valid <= 1'b1;
      out_beat  <= slot_index;
      out_data  <= held[slot_index];
    end else begin
      out_valid <= 1'b0;
      out_beat  <= '0;
      out_data  <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      frame_done <= 1'b0;
    else
      frame_done <= frame_cycle == SLOT_CLEAR;
  end

endmodule
