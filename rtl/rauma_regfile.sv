// ----------------------------------------------------------------
// rauma_regfile.sv
// AXI4-Lite register file on the control clock
// ----------------------------------------------------------------

module rauma_regfile (
    input  logic        ctrl_clk,
    input  logic        ctrl_rst_n,

    // AXI4-Lite slave
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [15:0] s_axil_awaddr,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    output logic [1:0]  s_axil_bresp,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    input  logic [15:0] s_axil_araddr,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        irq,

    // core handshake, payload held while req is up
    output logic        req,
    output logic        req_write,
    output logic [15:0] req_addr,
    output logic [31:0] req_wdata,
    output logic [7:0]  req_kseg_addr,
    output logic [63:0] req_kseg_data,
    input  logic        ack,
    input  logic [31:0] ack_rdata,
    input  logic        ack_err,
    input  logic [63:0] ack_kseg_rdata,

    // core clock levels and event toggles
    input  logic        core_rst_n,
    input  logic        bist_active,
    input  logic        core_moving,
    input  logic        core_commit_busy,
    input  logic [3:0]  event_toggle
);

    localparam logic [31:0] ID_VALUE = 32'h5253_4331;
    localparam logic [1:0]  OKAY     = 2'b00;
    localparam logic [1:0]  SLVERR   = 2'b10;

    localparam logic [15:0] ADDR_ID         = 16'h0000;
    localparam logic [15:0] ADDR_STATUS     = 16'h0004;
    localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0008;
    localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h000C;
    localparam logic [15:0] ADDR_COMMIT     = 16'h0010;
    localparam logic [15:0] ADDR_KSEG_ADDR  = 16'h0014;
    localparam logic [15:0] ADDR_KSEG_LO    = 16'h0018;
    localparam logic [15:0] ADDR_KSEG_HI    = 16'h001C;
    localparam logic [15:0] ADDR_KSEG_WRITE = 16'h0020;
    localparam logic [15:0] ADDR_KSEG_READ  = 16'h0024;
    localparam logic [15:0] ADDR_KSEG_RDLO  = 16'h0028;
    localparam logic [15:0] ADDR_KSEG_RDHI  = 16'h002C;

    // Cycles after a control reset before the first core request. An access
    // that the core had started before the reset finishes and drops its
    // acknowledge well within this time (a read waits at most one sweep).
    localparam int GUARD_CYCLES = 255;
    localparam int WARMUP_CYCLES = 6;

    typedef enum logic [2:0] {
        IDLE,
        DECODE,
        CORE_ISSUE,
        CORE_WAIT,
        RESPOND
    } state_t;

    state_t      state;
    logic        op_write;
    logic [15:0] op_addr;
    logic [31:0] op_wdata;
    logic [3:0]  op_wstrb;

    logic        awready_q;
    logic        wready_q;
    logic        arready_q;
    logic        bvalid_q;
    logic        rvalid_q;
    logic [1:0]  resp_q;
    logic [31:0] rdata_q;

    logic        req_q;
    logic [7:0]  guard_count;
    logic        guard_done;
    logic        warmup;

    logic [3:0]  irq_status;
    logic [3:0]  irq_enable;
    logic        irq_q;
    logic [7:0]  kseg_addr_q;
    logic [31:0] kseg_lo_q;
    logic [31:0] kseg_hi_q;
    logic [31:0] kseg_rdlo_q;
    logic [31:0] kseg_rdhi_q;

    logic        ack_synced;
    logic        core_rst_n_synced;
    logic        bist_active_synced;
    logic        moving_synced;
    logic        commit_busy_synced;
    logic        core_refused;
    logic [3:0]  event_synced;
    logic [3:0]  event_delayed;
    logic [3:0]  event_previous;
    logic [3:0]  event_set;
    logic        irq_clear;

    logic        in_track_space;
    logic        local_read;
    logic        local_write;
    logic        core_read;
    logic        core_write;
    logic        decode_local;
    logic        decode_core;
    logic [31:0] local_rdata;

    // ---------------------------------------------------------------- synchronizers
    rauma_sync u_ack_sync (
        .clk   (ctrl_clk),
        .rst_n (ctrl_rst_n),
        .d     (ack),
        .q     (ack_synced)
    );

    rauma_sync #(
        .WIDTH (4)
    ) u_level_sync (
        .clk   (ctrl_clk),
        .rst_n (ctrl_rst_n),
        .d     ({core_commit_busy, core_moving, bist_active, core_rst_n}),
        .q     ({commit_busy_synced, moving_synced, bist_active_synced, core_rst_n_synced})
    );

    rauma_sync #(
        .WIDTH (4)
    ) u_event_sync (
        .clk   (ctrl_clk),
        .rst_n (ctrl_rst_n),
        .d     (event_toggle),
        .q     (event_synced)
    );

    assign core_refused = ~core_rst_n_synced | bist_active_synced;

    // ---------------------------------------------------------------- reset guard
    always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
        if (!ctrl_rst_n) begin
            guard_count <= '0;
        end else if (!guard_done) begin
            guard_count <= guard_count + 8'd1;
        end
    end

    assign guard_done = (guard_count == 8'(GUARD_CYCLES));
    assign warmup     = (guard_count < 8'(WARMUP_CYCLES));

    // ---------------------------------------------------------------- address decode
    // tracks 0..63 at 0x1000, eight words each, the upper four read-only
    assign in_track_space = (op_addr[15:11] == 5'b00010);

    always_comb begin
        local_read  = 1'b0;
        local_write = 1'b0;
        core_read   = 1'b0;
        core_write  = 1'b0;
        if (in_track_space) begin
            core_read  = 1'b1;
            core_write = ~op_addr[4];
        end else if (op_addr[15:8] == 8'h00) begin
            case ({op_addr[7:2], 2'b00})
                ADDR_ID[7:0],
                ADDR_STATUS[7:0],
                ADDR_KSEG_RDLO[7:0],
                ADDR_KSEG_RDHI[7:0]: begin
                    local_read = 1'b1;
                end
                ADDR_IRQ_STATUS[7:0],
                ADDR_IRQ_ENABLE[7:0],
                ADDR_KSEG_ADDR[7:0],
                ADDR_KSEG_LO[7:0],
                ADDR_KSEG_HI[7:0]: begin
                    local_read  = 1'b1;
                    local_write = 1'b1;
                end
                ADDR_COMMIT[7:0]: begin
                    core_read  = 1'b1;
                    core_write = 1'b1;
                end
                ADDR_KSEG_WRITE[7:0],
                ADDR_KSEG_READ[7:0]: begin
                    core_write = 1'b1;
                end
                8'h40, 8'h44, 8'h48, 8'h4C, 8'h50, 8'h54, 8'h58,
                8'h60, 8'h64, 8'h68, 8'h6C, 8'h70, 8'h74, 8'h78, 8'h7C: begin
                    core_read = 1'b1;
                end
                default: ;
            endcase
        end
    end

    assign decode_local = op_write ? local_write : local_read;
    assign decode_core  = op_write ? core_write : core_read;

    always_comb begin
        case ({op_addr[7:2], 2'b00})
            ADDR_ID[7:0]:         local_rdata = ID_VALUE;
            ADDR_STATUS[7:0]:     local_rdata = {28'd0, commit_busy_synced, moving_synced, bist_active_synced, ~core_rst_n_synced};
            ADDR_IRQ_STATUS[7:0]: local_rdata = {28'd0, irq_status};
            ADDR_IRQ_ENABLE[7:0]: local_rdata = {28'd0, irq_enable};
            ADDR_KSEG_ADDR[7:0]:  local_rdata = {24'd0, kseg_addr_q};
            ADDR_KSEG_LO[7:0]:    local_rdata = kseg_lo_q;
            ADDR_KSEG_HI[7:0]:    local_rdata = kseg_hi_q;
            ADDR_KSEG_RDLO[7:0]:  local_rdata = kseg_rdlo_q;
            ADDR_KSEG_RDHI[7:0]:  local_rdata = kseg_rdhi_q;
            default:              local_rdata = 32'd0;
        endcase
    end

    // ---------------------------------------------------------------- transaction control
    always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
        if (!ctrl_rst_n) begin
            state     <= IDLE;
            op_write  <= 1'b0;
            op_addr   <= '0;
            op_wdata  <= '0;
            op_wstrb  <= '0;
            awready_q <= 1'b0;
            wready_q  <= 1'b0;
            arready_q <= 1'b0;
            bvalid_q  <= 1'b0;
            rvalid_q  <= 1'b0;
            resp_q    <= OKAY;
            rdata_q   <= '0;
            req_q     <= 1'b0;
        end else begin
            awready_q <= 1'b0;
            wready_q  <= 1'b0;
            arready_q <= 1'b0;

            case (state)
                IDLE: begin
                    // the payload is stable while valid waits for ready
                    if (s_axil_awvalid && s_axil_wvalid) begin
                        state     <= DECODE;
                        op_write  <= 1'b1;
                        op_addr   <= s_axil_awaddr;
                        op_wdata  <= s_axil_wdata;
                        op_wstrb  <= s_axil_wstrb;
                        awready_q <= 1'b1;
                        wready_q  <= 1'b1;
                    end else if (s_axil_arvalid) begin
                        state     <= DECODE;
                        op_write  <= 1'b0;
                        op_addr   <= s_axil_araddr;
                        arready_q <= 1'b1;
                    end
                end

                DECODE: begin
                    state   <= RESPOND;
                    resp_q  <= SLVERR;
                    rdata_q <= 32'd0;
                    if (op_write && op_wstrb != 4'hF) begin
                        resp_q <= SLVERR;
                    end else if (decode_local) begin
                        resp_q  <= OKAY;
                        rdata_q <= op_write ? 32'd0 : local_rdata;
                    end else if (decode_core && !guard_done) begin
                        state <= CORE_ISSUE;
                    end else if (decode_core && !core_refused) begin
                        state <= CORE_ISSUE;
                    end
                end

                // wait for the previous acknowledge to fall
                CORE_ISSUE: begin
                    if (guard_done && core_refused) begin
                        state  <= RESPOND;
                        resp_q <= SLVERR;
                    end else if (guard_done && !ack_synced) begin
                        state <= CORE_WAIT;
                        req_q <= 1'b1;
                    end
                end

                CORE_WAIT: begin
                    if (ack_synced) begin
                        state   <= RESPOND;
                        req_q   <= 1'b0;
                        resp_q  <= ack_err ? SLVERR : OKAY;
                        rdata_q <= (op_write || ack_err) ? 32'd0 : ack_rdata;
                    end else if (!core_rst_n_synced) begin
                        state  <= RESPOND;
                        req_q  <= 1'b0;
                        resp_q <= SLVERR;
                    end
                end

                RESPOND: begin
                    if (op_write) begin
                        if (!bvalid_q) begin
                            bvalid_q <= 1'b1;
                        end else if (s_axil_bready) begin
                            bvalid_q <= 1'b0;
                            state    <= IDLE;
                        end
                    end else begin
                        if (!rvalid_q) begin
                            rvalid_q <= 1'b1;
                        end else if (s_axil_rready) begin
                            rvalid_q <= 1'b0;
                            state    <= IDLE;
                        end
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign s_axil_awready = awready_q;
    assign s_axil_wready  = wready_q;
    assign s_axil_arready = arready_q;
    assign s_axil_bvalid  = bvalid_q;
    assign s_axil_bresp   = resp_q;
    assign s_axil_rvalid  = rvalid_q;
    assign s_axil_rresp   = resp_q;
    assign s_axil_rdata   = rdata_q;

    assign req           = req_q;
    assign req_write     = op_write;
    assign req_addr      = op_addr;
    assign req_wdata     = op_wdata;
    assign req_kseg_addr = kseg_addr_q;
    assign req_kseg_data = {kseg_hi_q, kseg_lo_q};

    // ---------------------------------------------------------------- local registers
    always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
        if (!ctrl_rst_n) begin
            irq_enable  <= '0;
            kseg_addr_q <= '0;
            kseg_lo_q   <= '0;
            kseg_hi_q   <= '0;
        end else if (state == DECODE && op_write && op_wstrb == 4'hF && local_write) begin
            case ({op_addr[7:2], 2'b00})
                ADDR_IRQ_ENABLE[7:0]: irq_enable  <= op_wdata[3:0];
                ADDR_KSEG_ADDR[7:0]:  kseg_addr_q <= op_wdata[7:0];
                ADDR_KSEG_LO[7:0]:    kseg_lo_q   <= op_wdata;
                ADDR_KSEG_HI[7:0]:    kseg_hi_q   <= op_wdata;
                default: ;
            endcase
        end
    end

    // segment read back on a successful KSEG_READ
    always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
        if (!ctrl_rst_n) begin
            kseg_rdlo_q <= '0;
            kseg_rdhi_q <= '0;
        end else if (state == CORE_WAIT && ack_synced && !ack_err && op_write
                     && {op_addr[15:2], 2'b00} == ADDR_KSEG_READ) begin
            kseg_rdlo_q <= ack_kseg_rdata[31:0];
            kseg_rdhi_q <= ack_kseg_rdata[63:32];
        end
    end

    // ---------------------------------------------------------------- interrupts
    // The toggles take one flop more than the core reset level, so a toggle
    // cleared by a core reset is always seen together with the reset and dropped.
    always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
        if (!ctrl_rst_n) begin
            event_delayed  <= '0;
            event_previous <= '0;
        end else begin
            event_delayed  <= event_synced;
            event_previous <= event_delayed;
        end
    end

    assign event_set = (event_delayed ^ event_previous) & {4{core_rst_n_synced & ~warmup}};
    assign irq_clear = (state == DECODE) && op_write && op_wstrb == 4'hF
                       && {op_addr[15:2], 2'b00} == ADDR_IRQ_STATUS;

    always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
        if (!ctrl_rst_n) begin
            irq_status <= '0;
            irq_q      <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~({4{irq_clear}} & op_wdata[3:0])) | event_set;
            irq_q      <= |(irq_status & irq_enable);
        end
    end

    assign irq = irq_q;

endmodule
