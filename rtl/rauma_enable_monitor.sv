// ----------------------------------------------------------------
// rauma_enable_monitor.sv
// Per-frame count of SRAM enable cycles
// ----------------------------------------------------------------

module rauma_enable_monitor #(
    parameter int MACROS = 18
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_mode,
    input  logic              frame_start,
    input  logic [MACROS-1:0] mem_enable,
    input  logic              host_busy,
    output logic [31:0]       enables_last,
    output logic [31:0]       host_enables_last
);

    localparam int COUNT_BITS = $clog2(MACROS + 1);

    logic [MACROS-1:0]     enable_q;
    logic                  host_q;
    logic                  start_q;
    logic [COUNT_BITS-1:0] active_count;
    logic [COUNT_BITS-1:0] active_q;
    logic                  host_count_q;
    logic                  start_count_q;
    logic [31:0]           enables_sum;
    logic [31:0]           host_sum;

    // Input stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= '0;
            host_q   <= 1'b0;
            start_q  <= 1'b0;
        end else begin
            enable_q <= mem_enable;
            host_q   <= host_busy;
            start_q  <= frame_start;
        end
    end

    // Population count
    always_comb begin
        active_count = '0;
        for (int index = 0; index < MACROS; index++) begin
            active_count = active_count + COUNT_BITS'(enable_q[index]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_q      <= '0;
            host_count_q  <= 1'b0;
            start_count_q <= 1'b0;
        end else begin
            active_q      <= active_count;
            host_count_q  <= host_q;
            start_count_q <= start_q;
        end
    end

    // Frame sums
    // The start pulse and the enables travel through the same two stages,
    // so a frame's count covers exactly the cycles from one start to the next.
    // The sums change only at a start or while a macro is enabled.
    logic sum_clk;

    rauma_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (start_count_q | (active_q != '0)),
      .test_enable (test_mode),
      .gclk        (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            enables_sum       <= '0;
            host_sum          <= '0;
            enables_last      <= '0;
            host_enables_last <= '0;
        end else if (start_count_q) begin
            enables_last      <= enables_sum;
            host_enables_last <= host_sum;
            enables_sum       <= 32'(active_q);
            host_sum          <= host_count_q ? 32'(active_q) : 32'd0;
        end else begin
            enables_sum <= enables_sum + 32'(active_q);
            if (host_count_q) begin
                host_sum <= host_sum + 32'(active_q);
            end
        end
    end

endmodule
