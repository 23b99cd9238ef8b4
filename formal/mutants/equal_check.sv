// ----------------------------------------------------------------
// equal_check.sv
// Output comparison of a design and its mutant
// ----------------------------------------------------------------

module equal_check #(
    parameter STIM    = 1,
    parameter OBSERVE = 1
) (
    input             clk,
    input             rst_n,
    input             test_mode,
    input [STIM-1:0]  stim
);

    wire [OBSERVE-1:0] observe_gold;
    wire [OBSERVE-1:0] observe_mutant;

    gold u_gold (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .stim      (stim),
        .observe   (observe_gold)
    );

    mutant u_mutant (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .stim      (stim),
        .observe   (observe_mutant)
    );

    // ------------------------------------------------------------ environment

    reg clk_past       = 1'b0;
    reg rst_n_past     = 1'b0;
    reg test_mode_past = 1'b0;
    reg [1:0] reset_edges = 2'd0;
    reg started        = 1'b0;

    always @($global_clock) begin
        clk_past       <= clk;
        rst_n_past     <= rst_n;
        test_mode_past <= test_mode;
        started        <= 1'b1;
        if (rst_n)
            reset_edges <= 2'd0;
        else if (started && !rst_n_past && clk && !clk_past && reset_edges != 2'd2)
            reset_edges <= reset_edges + 2'd1;
    end

    // Both copies start in reset. A reset ends only after two rising
    // clock edges inside it, where the specification's 200 ns give 21,
    // and test_mode is static.
    always @* begin
        if (!started)
            assume (!rst_n);
        if (started && rst_n && !rst_n_past)
            assume (reset_edges == 2'd2);
        if (started)
            assume (test_mode == test_mode_past);
    end

    // ------------------------------------------------------------ property

    always @*
        assert (observe_gold == observe_mutant);

endmodule
