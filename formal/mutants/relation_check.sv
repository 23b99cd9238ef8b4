// ----------------------------------------------------------------
// relation_check.sv
// Environment of the miter built by invariants.sh
// ----------------------------------------------------------------

module relation_check #(
    parameter STIM    = 1,
    parameter SETTLED = 0,
    parameter EQUAL_START = 0
) (
    input             clk,
    input             rst_n,
    input             test_mode,
    input [STIM-1:0]  stim
);

    wire trigger;

    miter u_miter (
        .in_clk       (clk),
        .in_rst_n     (rst_n),
        .in_test_mode (test_mode),
        .in_stim      (stim),
        .trigger      (trigger)
    );

    same_function u_same ();

    // ------------------------------------------------------------ environment

    reg clk_past       = 1'b0;
    reg rst_n_past     = 1'b0;
    reg test_mode_past = 1'b0;
    reg [STIM-1:0] stim_past = '0;
    reg [1:0] reset_edges = 2'd0;
    reg started        = 1'b0;

    always @($global_clock) begin
        clk_past       <= clk;
        rst_n_past     <= rst_n;
        test_mode_past <= test_mode;
        stim_past      <= stim;
        started        <= 1'b1;
        if (rst_n)
            reset_edges <= 2'd0;
        else if (started && !rst_n_past && clk && !clk_past && reset_edges != 2'd2)
            reset_edges <= reset_edges + 2'd1;
    end

    // As in equal_check.sv. With SETTLED = 1, stim changes only at a
    // rising clock edge, as the outputs of registers on clk do. With
    // EQUAL_START = 1 the registers without reset start at the same value
    // in both copies.
    always @* begin
        if (!started)
            assume (!rst_n);
        if (started && rst_n && !rst_n_past)
            assume (reset_edges == 2'd2);
        if (started)
            assume (test_mode == test_mode_past);
        if (SETTLED && started && !(clk && !clk_past))
            assume (stim == stim_past);
        if (EQUAL_START && !started)
            assume (!trigger);
    end

    // ------------------------------------------------------------ property

    always @*
        assert (!trigger);

endmodule
