// ----------------------------------------------------------------
// staging_relations.sv
// Staging buffer alone, for the staged target proof
// ----------------------------------------------------------------

// The staging inputs are registers on clk in the sequencer, cleared by
// the core reset, and no staged write is made while the reset is
// asserted. The read target is compared except between the falling and
// the rising edge of a cycle that writes the target of track 41 and reads
// track 41.
module staging_relation #(
    parameter TEST_MODE = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic [47:0] stim,
    output logic [84:0] observe,
    output logic [20:0] target
);

    logic        core_rst_n;
    logic [5:0]  write_track;
    logic [31:0] write_data;
    logic [3:0]  write;
    logic [5:0]  read_track;
    logic [20:0] read_target;

    rauma_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    assign write_track = core_rst_n ? stim[5:0]   : '0;
    assign write_data  = core_rst_n ? stim[37:6]  : '0;
    assign write       = core_rst_n ? stim[41:38] : '0;
    assign read_track  = core_rst_n ? stim[47:42] : '0;

    rauma_seq_staging u_staging (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .write_track  (write_track),
        .write_data   (write_data),
        .write_target (write[0]),
        .write_ramp   (write[1]),
        .write_frac   (write[2]),
        .write_int    (write[3]),
        .read_track   (read_track),
        .read_target  (read_target),
        .read_ramp    (observe[63:48]),
        .read_frac    (observe[47:32]),
        .read_int     (observe[31:0])
    );

    always @*
        assume (test_mode == TEST_MODE);

    // ------------------------------------------------------------ target of track 41

    logic target_write;
    logic window;

    assign target_write = write[0] && write_track == 6'd41;
    assign window       = !clk && target_write;

    assign observe[84:64] = (window && read_track == 6'd41) ? '0 : read_target;

    assign target = window ? '0 : u_staging.g_track[41].target_q;

`ifdef MUTANT_SIDE
    // The mutant has loaded the written value at the falling edge.
    always @*
        if (window)
            assert (u_staging.g_track[41].target_q == write_data[20:0]);
`endif

endmodule

// ---------------------------------------------------------------- test mode

// In test mode every gate is open, and the reset comes straight from the
// port. The reset is released on a rising edge here, so that a failure
// comes from the gates. The relation must fail, as the functional proof
// does not cover test mode.
module staging_test_relation (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic [47:0] stim,
    output logic [84:0] observe,
    output logic [20:0] target
);

    logic port_rst_n;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            port_rst_n <= 1'b0;
        else
            port_rst_n <= 1'b1;

    staging_relation #(.TEST_MODE(1)) u_relation (
        .clk       (clk),
        .rst_n     (port_rst_n),
        .test_mode (test_mode),
        .stim      (stim),
        .observe   (observe),
        .target    (target)
    );

endmodule
