// ----------------------------------------------------------------
// rauma_seq_staging.sv
// Staged target, ramp and position per track
// ----------------------------------------------------------------

module rauma_seq_staging (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [5:0]  write_track,
  input  logic [31:0] write_data,
  input  logic        write_target,
  input  logic        write_ramp,
  input  logic        write_frac,
  input  logic        write_int,
  input  logic [5:0]  read_track,
  output logic [20:0] read_target,
  output logic [15:0] read_ramp,
  output logic [15:0] read_frac,
  output logic [31:0] read_int
);

  logic [20:0] target       [64];
  logic [15:0] ramp         [64];
  logic [15:0] frac         [64];
  logic [31:0] integer_part [64];

  // ---------------------------------------------------------------
  // Storage, one clock gate per field and track
  // ---------------------------------------------------------------

  for (genvar t = 0; t < 64; t++) begin : g_track
    logic        select;
    logic        target_clk;
    logic        ramp_clk;
    logic        frac_clk;
    logic        int_clk;
    logic [20:0] target_q;
    logic [15:0] ramp_q;
    logic [15:0] frac_q;
    logic [31:0] int_q;

    assign select = (write_track == 6'(t));

    rauma_clock_gate u_target_gate (
      .clk         (clk),
      .enable      (select & write_target),
      .test_enable (test_mode),
      .gclk        (target_clk)
    );

    rauma_clock_gate u_ramp_gate (
      .clk         (clk),
      .enable      (select & write_ramp),
      .test_enable (test_mode),
      .gclk        (ramp_clk)
    );

    rauma_clock_gate u_frac_gate (
      .clk         (clk),
      .enable      (select & write_frac),
      .test_enable (test_mode),
      .gclk        (frac_clk)
    );

    rauma_clock_gate u_int_gate (
      .clk         (clk),
      .enable      (select & write_int),
      .test_enable (test_mode),
      .gclk        (int_clk)
    );

    always_ff @(posedge target_clk or negedge rst_n) begin
      if (!rst_n)
        target_q <= '0;
      else
        target_q <= write_data[20:0];
    end

    always_ff @(posedge ramp_clk or negedge rst_n) begin
      if (!rst_n)
        ramp_q <= '0;
      else
        ramp_q <= write_data[15:0];
    end

    always_ff @(posedge frac_clk or negedge rst_n) begin
      if (!rst_n)
        frac_q <= '0;
      else
        frac_q <= write_data[15:0];
    end

    always_ff @(posedge int_clk or negedge rst_n) begin
      if (!rst_n)
        int_q <= '0;
      else
        int_q <= write_data;
    end

    assign target[t]       = target_q;
    assign ramp[t]         = ramp_q;
    assign frac[t]         = frac_q;
    assign integer_part[t] = int_q;
  end

  // ---------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------

  assign read_target = target[read_track];
  assign read_ramp   = ramp[read_track];
  assign read_frac   = frac[read_track];
  assign read_int    = integer_part[read_track];

endmodule
