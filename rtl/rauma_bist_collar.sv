// ----------------------------------------------------------------
// rauma_bist_collar.sv
// Memory BIST port control for one SRAM macro
// ----------------------------------------------------------------

module rauma_bist_collar #(
    parameter int ADDR_BITS = 10
) (
    input  logic                 clk,
    input  logic                 rst_n,

    // broadcast from the controller
    input  logic                 bist_en,
    input  logic                 bist_sel,
    input  logic                 bist_men,
    input  logic                 bist_wen,
    input  logic                 bist_ren,
    input  logic [9:0]           bist_addr,
    input  logic                 bist_data,
    input  logic                 bist_check,
    input  logic                 bist_expect,

    // macro BIST port
    output logic                 macro_bist_en,
    output logic                 macro_bist_men,
    output logic                 macro_bist_wen,
    output logic                 macro_bist_ren,
    output logic [ADDR_BITS-1:0] macro_bist_addr,
    output logic [63:0]          macro_bist_din,
    output logic [63:0]          macro_bist_bm,
    input  logic [63:0]          macro_dout,

    output logic                 func_hold,
    output logic                 bist_fail
);

    logic                 enable_request;
    logic                 enable_macro;
    logic                 enable_settled;
    logic                 enable_trail;
    logic                 select_q;
    logic                 men_q;
    logic                 wen_q;
    logic                 ren_q;
    logic [ADDR_BITS-1:0] addr_q;
    logic                 data_q;
    logic                 check_q;
    logic                 expect_q;
    logic                 access_allowed;
    logic                 mismatch;

    // ---------------------------------------------------------------- enable sequence
    // The macro's BIST mux select moves one cycle after the request, and
    // accesses are let through only once it has been stable for a cycle.
    // The functional side stays held one cycle after the select drops.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_request <= 1'b0;
            enable_macro   <= 1'b0;
            enable_settled <= 1'b0;
            enable_trail   <= 1'b0;
        end else begin
            enable_request <= bist_en;
            enable_macro   <= enable_request;
            enable_settled <= enable_macro & enable_request;
            enable_trail   <= enable_macro;
        end
    end

    assign access_allowed = enable_request & enable_settled & select_q;
    assign func_hold      = enable_request | enable_macro | enable_trail;

    // ---------------------------------------------------------------- registered bus
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_q <= 1'b0;
            men_q    <= 1'b0;
            wen_q    <= 1'b0;
            ren_q    <= 1'b0;
            addr_q   <= '0;
            data_q   <= 1'b0;
            check_q  <= 1'b0;
            expect_q <= 1'b0;
        end else begin
            select_q <= bist_sel;
            men_q    <= bist_men;
            wen_q    <= bist_wen;
            ren_q    <= bist_ren;
            addr_q   <= bist_addr[ADDR_BITS-1:0];
            data_q   <= bist_data;
            // the check trails its read by one cycle and counts only if the read reached the macro
            check_q  <= bist_check & macro_bist_men & macro_bist_ren;
            expect_q <= bist_expect;
        end
    end

    assign macro_bist_en   = enable_macro;
    assign macro_bist_men  = men_q & access_allowed;
    assign macro_bist_wen  = wen_q & access_allowed;
    assign macro_bist_ren  = ren_q & access_allowed;
    assign macro_bist_addr = addr_q;
    assign macro_bist_din  = {64{data_q}};
    assign macro_bist_bm   = {64{1'b1}};

    // ---------------------------------------------------------------- compare
    // Backgrounds are solid, so a word is either all ones or all zeros. The
    // compare is split over two stages because the sample cache's data comes
    // 7.3 ns after the clock and leaves no time for a 64-bit reduction.
    logic [7:0] group_mismatch;
    logic       check_group;

    always_comb begin
        for (int group = 0; group < 8; group++) begin
            group_mismatch[group] = expect_q ? ~&macro_dout[8*group +: 8] : |macro_dout[8*group +: 8];
        end
    end

    logic [7:0] group_fail;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_fail  <= '0;
            check_group <= 1'b0;
        end else begin
            group_fail  <= group_mismatch;
            check_group <= check_q;
        end
    end

    assign mismatch = |group_fail;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 1'b0;
        end else begin
            bist_fail <= check_group & mismatch;
        end
    end

endmodule
