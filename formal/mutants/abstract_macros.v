// ----------------------------------------------------------------
// abstract_macros.v
// SRAM macros as free read data, for the mutant proofs
// ----------------------------------------------------------------

// Every enabled edge loads the output from read_value, which the proof
// script drives with the same free input in both copies. The last access
// and a toggle per access are kept in signature, which the script
// compares, so both copies must make the same accesses in the same steps.
// With READ_DATA = 0 the data pins count only on a write.
module abstract_macro #(
    parameter ADDR      = 10,
    parameter READ_DATA = 1
) (
    input             A_CLK,
    input             A_MEN,
    input             A_WEN,
    input             A_REN,
    input  [ADDR-1:0] A_ADDR,
    input  [63:0]     A_DIN,
    input  [63:0]     A_BM,
    output [63:0]     A_DOUT,
    input             A_BIST_CLK,
    input             A_BIST_EN,
    input             A_BIST_MEN,
    input             A_BIST_WEN,
    input             A_BIST_REN,
    input  [ADDR-1:0] A_BIST_ADDR,
    input  [63:0]     A_BIST_DIN,
    input  [63:0]     A_BIST_BM
);

    wire [63:0] read_value;

    wire            clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
    wire            enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    wire            write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    wire            read    = A_BIST_EN ? A_BIST_REN  : A_REN;
    wire [ADDR-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [63:0]     data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    wire [63:0]     mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

    reg [63:0]          dout   = 64'd0;
    reg                 toggle = 1'b0;
    reg [ADDR+129:0]    last   = '0;
    wire [ADDR+130:0]   signature = {toggle, last};

    always @(posedge clock)
        if (enable) begin
            dout   <= read_value;
            toggle <= ~toggle;
            last   <= {write, read, address, (write || READ_DATA) ? data & mask : 64'd0, mask};
        end

    assign A_DOUT = dout;

endmodule

// ---------------------------------------------------------------- macros

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
    input A_CLK, input A_MEN, input A_WEN, input A_REN, input [9:0] A_ADDR,
    input [63:0] A_DIN, input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM,
    input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN,
    input A_BIST_REN, input [9:0] A_BIST_ADDR, input [63:0] A_BIST_DIN,
    input [63:0] A_BIST_BM
);
    abstract_macro #(.ADDR(10)) u_model (
        .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR),
        .A_DIN(A_DIN), .A_BM(A_BM), .A_DOUT(A_DOUT), .A_BIST_CLK(A_BIST_CLK),
        .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN),
        .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN),
        .A_BIST_BM(A_BIST_BM)
    );
endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR,
    input [63:0] A_DIN, input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM,
    input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN,
    input A_BIST_REN, input [7:0] A_BIST_ADDR, input [63:0] A_BIST_DIN,
    input [63:0] A_BIST_BM
);
    abstract_macro #(.ADDR(8)) u_model (
        .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR),
        .A_DIN(A_DIN), .A_BM(A_BM), .A_DOUT(A_DOUT), .A_BIST_CLK(A_BIST_CLK),
        .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN),
        .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN),
        .A_BIST_BM(A_BIST_BM)
    );
endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
    input A_CLK, input A_MEN, input A_WEN, input A_REN, input [5:0] A_ADDR,
    input [63:0] A_DIN, input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM,
    input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN,
    input A_BIST_REN, input [5:0] A_BIST_ADDR, input [63:0] A_BIST_DIN,
    input [63:0] A_BIST_BM
);
    abstract_macro #(.ADDR(6), .READ_DATA(0)) u_model (
        .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR),
        .A_DIN(A_DIN), .A_BM(A_BM), .A_DOUT(A_DOUT), .A_BIST_CLK(A_BIST_CLK),
        .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN),
        .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN),
        .A_BIST_BM(A_BIST_BM)
    );
endmodule
