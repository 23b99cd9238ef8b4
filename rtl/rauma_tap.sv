// ----------------------------------------------------------------
// rauma_tap.sv
// IEEE 1149.1 test access port
// ----------------------------------------------------------------

module rauma_tap (
    input  logic          tck,
    input  logic          trst_n,
    input  logic          tms,
    input  logic          tdi,
    output logic          tdo,

    // memory BIST, core domain except the toggle
    output logic          bist_start_toggle,
    input  logic          bist_running,
    input  logic          bist_done,
    input  logic [197:0]  bist_result
);

    localparam logic [31:0] IDCODE_VALUE = 32'h0525_C0DB;

    localparam logic [3:0] INSTR_IDCODE       = 4'h1;
    localparam logic [3:0] INSTR_MBIST_CTRL   = 4'h8;
    localparam logic [3:0] INSTR_MBIST_STATUS = 4'h9;

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET,
        RUN_TEST_IDLE,
        SELECT_DR_SCAN,
        CAPTURE_DR,
        SHIFT_DR,
        EXIT1_DR,
        PAUSE_DR,
        EXIT2_DR,
        UPDATE_DR,
        SELECT_IR_SCAN,
        CAPTURE_IR,
        SHIFT_IR,
        EXIT1_IR,
        PAUSE_IR,
        EXIT2_IR,
        UPDATE_IR
    } tap_state_t;

    tap_state_t   state;
    tap_state_t   state_next;
    logic [3:0]   instruction;
    logic [3:0]   ir_shift;
    logic [199:0] data_shift;
    logic         ctrl_shift;
    logic         bypass_shift;
    logic         dr_serial;
    logic         tdo_q;

    logic         select_idcode;
    logic         select_ctrl;
    logic         select_status;

    logic         running_synced;
    logic         done_synced;
    logic [197:0] result_held;

    // ---------------------------------------------------------------- controller
    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
            UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            default:          state_next = TEST_LOGIC_RESET;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // ---------------------------------------------------------------- instruction register
    // The new instruction takes effect on the rising edge that leaves
    // Update-IR, which no capture or shift can observe earlier.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift    <= 4'b0001;
            instruction <= INSTR_IDCODE;
        end else begin
            case (state)
                TEST_LOGIC_RESET: instruction <= INSTR_IDCODE;
                CAPTURE_IR:       ir_shift    <= 4'b0001;
                SHIFT_IR:         ir_shift    <= {tdi, ir_shift[3:1]};
                UPDATE_IR:        instruction <= ir_shift;
                default:          ;
            endcase
        end
    end

    assign select_idcode = (instruction == INSTR_IDCODE);
    assign select_ctrl   = (instruction == INSTR_MBIST_CTRL);
    assign select_status = (instruction == INSTR_MBIST_STATUS);

    // ---------------------------------------------------------------- status from the core
    rauma_sync #(
        .WIDTH (2)
    ) u_status_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     ({bist_done, bist_running}),
        .q     ({done_synced, running_synced})
    );

    // results are held in the core while done is high, so done qualifies them
    assign result_held = done_synced ? bist_result : '0;

    // ---------------------------------------------------------------- data registers
    always_ff @(posedge tck) begin
        if (state == CAPTURE_DR) begin
            if (select_idcode) begin
                data_shift[31:0] <= IDCODE_VALUE;
            end else if (select_status) begin
                data_shift <= {result_held, done_synced, running_synced};
            end
        end else if (state == SHIFT_DR) begin
            if (select_idcode) begin
                data_shift[31:0] <= {tdi, data_shift[31:1]};
            end else if (select_status) begin
                data_shift <= {tdi, data_shift[199:1]};
            end
        end
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ctrl_shift        <= 1'b0;
            bypass_shift      <= 1'b0;
            bist_start_toggle <= 1'b0;
        end else begin
            case (state)
                CAPTURE_DR: begin
                    ctrl_shift   <= running_synced;
                    bypass_shift <= 1'b0;
                end
                SHIFT_DR: begin
                    ctrl_shift   <= tdi;
                    bypass_shift <= tdi;
                end
                UPDATE_DR: begin
                    if (select_ctrl && ctrl_shift) begin
                        bist_start_toggle <= ~bist_start_toggle;
                    end
                end
                default: ;
            endcase
        end
    end

    always_comb begin
        if (select_idcode || select_status) begin
            dr_serial = data_shift[0];
        end else if (select_ctrl) begin
            dr_serial = ctrl_shift;
        end else begin
            dr_serial = bypass_shift;
        end
    end

    // ---------------------------------------------------------------- test data out
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo_q <= 1'b0;
        end else if (state == SHIFT_IR) begin
            tdo_q <= ir_shift[0];
        end else if (state == SHIFT_DR) begin
            tdo_q <= dr_serial;
        end else begin
            tdo_q <= 1'b0;
        end
    end

    assign tdo = tdo_q;

endmodule
