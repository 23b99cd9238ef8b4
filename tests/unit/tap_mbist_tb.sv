// ----------------------------------------------------------------
// tap_mbist_tb.sv
// TAP and memory BIST testbench on the kit SRAM models
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module tap_mbist_tb;

    localparam real CORE_PERIOD = 9.259;
    localparam real TCK_PERIOD  = 50.0;
    localparam int  RESET_LOW   = 200;
    localparam int  MACROS      = 18;

    // ---------------------------------------------------------------- clocks and resets
    logic clk = 1'b0;
    logic tck = 1'b0;
    logic rst_n_port = 1'b0;
    logic trst_n_port = 1'b0;
    logic test_mode = 1'b1;
    logic tms = 1'b1;
    logic tdi = 1'b0;
    logic tdo;
    logic core_rst_n;
    logic bist_rst_n;
    logic tap_rst_n;

    always #(CORE_PERIOD / 2.0) clk = ~clk;

    initial begin
        #7.3;
        forever #(TCK_PERIOD / 2.0) tck = ~tck;
    end

    rauma_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n_port),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    rauma_reset_sync u_bist_reset_sync (
        .clk       (clk),
        .rst_n_in  (trst_n_port),
        .test_mode (test_mode),
        .rst_n_out (bist_rst_n)
    );

    rauma_reset_sync u_tap_reset_sync (
        .clk       (tck),
        .rst_n_in  (trst_n_port),
        .test_mode (test_mode),
        .rst_n_out (tap_rst_n)
    );

    // ---------------------------------------------------------------- test logic
    logic          start_toggle;
    logic          running;
    logic          done;
    logic [197:0]  result;
    logic          bist_en;
    logic [17:0]   bist_sel;
    logic          bist_men;
    logic          bist_wen;
    logic          bist_ren;
    logic [9:0]    bist_addr;
    logic          bist_data;
    logic          bist_check;
    logic          bist_expect;
    logic [17:0]   bist_fail;
    logic          bist_active;

    rauma_tap u_tap (
        .tck               (tck),
        .trst_n            (tap_rst_n),
        .tms               (tms),
        .tdi               (tdi),
        .tdo               (tdo),
        .bist_start_toggle (start_toggle),
        .bist_running      (running),
        .bist_done         (done),
        .bist_result       (result)
    );

    rauma_mbist u_mbist (
        .clk          (clk),
        .rst_n        (bist_rst_n),
        .core_rst_n   (core_rst_n),
        .test_mode    (test_mode),
        .start_toggle (start_toggle),
        .bist_en      (bist_en),
        .bist_sel     (bist_sel),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_fail    (bist_fail),
        .bist_active  (bist_active),
        .running      (running),
        .done         (done),
        .result       (result)
    );

    // ---------------------------------------------------------------- macros with collars
    // functional port driven by the bench, one set for all macros
    logic        func_men = 1'b0;
    logic        func_wen = 1'b0;
    logic        func_ren = 1'b0;
    logic [9:0]  func_addr = '0;
    logic [63:0] func_din = '0;
    logic [MACROS-1:0] func_hold;
    logic [MACROS-1:0] macro_en;
    logic [MACROS-1:0] macro_men;
    logic [63:0]       macro_dout [MACROS];

    // read fault: a word of one macro reads back wrong while fault_on is set
    logic              fault_on = 1'b0;
    int                fault_macro = 0;
    logic [9:0]        fault_address = '0;
    logic [63:0]       fault_mask = '0;

    for (genvar m = 0; m < MACROS; m++) begin : g_ram
        localparam int ADDR_BITS = (m < 8) ? 10 : (m < 16) ? 8 : 6;

        logic                 bist_en_pin;
        logic                 bist_men_pin;
        logic                 bist_wen_pin;
        logic                 bist_ren_pin;
        logic [ADDR_BITS-1:0] bist_addr_pin;
        logic [63:0]          bist_din_pin;
        logic [63:0]          bist_bm_pin;
        logic [63:0]          dout;
        logic [63:0]          dout_checked;
        logic [9:0]           last_read;
        logic                 men_pin;

        always @(posedge clk) begin
            if (bist_en_pin && bist_men_pin && bist_ren_pin) begin
                last_read <= 10'(bist_addr_pin);
            end
        end

        assign dout_checked  = dout ^ ((fault_on && fault_macro == m && last_read == fault_address) ? fault_mask : '0);
        assign men_pin       = func_men & ~func_hold[m];
        assign macro_en[m]   = bist_en_pin;
        assign macro_men[m]  = bist_men_pin;
        assign macro_dout[m] = dout;

        rauma_bist_collar #(
            .ADDR_BITS (ADDR_BITS)
        ) u_collar (
            .clk             (clk),
            .rst_n           (core_rst_n),
            .bist_en         (bist_en),
            .bist_sel        (bist_sel[m]),
            .bist_men        (bist_men),
            .bist_wen        (bist_wen),
            .bist_ren        (bist_ren),
            .bist_addr       (bist_addr),
            .bist_data       (bist_data),
            .bist_check      (bist_check),
            .bist_expect     (bist_expect),
            .macro_bist_en   (bist_en_pin),
            .macro_bist_men  (bist_men_pin),
            .macro_bist_wen  (bist_wen_pin),
            .macro_bist_ren  (bist_ren_pin),
            .macro_bist_addr (bist_addr_pin),
            .macro_bist_din  (bist_din_pin),
            .macro_bist_bm   (bist_bm_pin),
            .macro_dout      (dout_checked),
            .func_hold       (func_hold[m]),
            .bist_fail       (bist_fail[m])
        );

        if (m < 8) begin : g_sample
            RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
                .A_CLK (clk), .A_MEN (men_pin), .A_WEN (func_wen), .A_REN (func_ren),
                .A_ADDR (func_addr), .A_DIN (func_din), .A_DLY (1'b1), .A_DOUT (dout), .A_BM ({64{1'b1}}),
                .A_BIST_CLK (clk), .A_BIST_EN (bist_en_pin), .A_BIST_MEN (bist_men_pin),
                .A_BIST_WEN (bist_wen_pin), .A_BIST_REN (bist_ren_pin), .A_BIST_ADDR (bist_addr_pin),
                .A_BIST_DIN (bist_din_pin), .A_BIST_BM (bist_bm_pin)
            );
        end else if (m < 16) begin : g_kernel
            RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
                .A_CLK (clk), .A_MEN (men_pin), .A_WEN (func_wen), .A_REN (func_ren),
                .A_ADDR (func_addr[7:0]), .A_DIN (func_din), .A_DLY (1'b1), .A_DOUT (dout), .A_BM ({64{1'b1}}),
                .A_BIST_CLK (clk), .A_BIST_EN (bist_en_pin), .A_BIST_MEN (bist_men_pin),
                .A_BIST_WEN (bist_wen_pin), .A_BIST_REN (bist_ren_pin), .A_BIST_ADDR (bist_addr_pin),
                .A_BIST_DIN (bist_din_pin), .A_BIST_BM (bist_bm_pin)
            );
        end else begin : g_state
            RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
                .A_CLK (clk), .A_MEN (men_pin), .A_WEN (func_wen), .A_REN (func_ren),
                .A_ADDR (func_addr[5:0]), .A_DIN (func_din), .A_DLY (1'b1), .A_DOUT (dout), .A_BM ({64{1'b1}}),
                .A_BIST_CLK (clk), .A_BIST_EN (bist_en_pin), .A_BIST_MEN (bist_men_pin),
                .A_BIST_WEN (bist_wen_pin), .A_BIST_REN (bist_ren_pin), .A_BIST_ADDR (bist_addr_pin),
                .A_BIST_DIN (bist_din_pin), .A_BIST_BM (bist_bm_pin)
            );
        end
    end

    // ---------------------------------------------------------------- checking
    int check_count = 0;
    int error_count = 0;
    int break_id = 0;

    task automatic expect_equal(input logic [255:0] actual, input logic [255:0] expected, input string name);
        check_count++;
        if (check_count == break_id) begin
            expected = ~expected;
        end
        if (actual !== expected) begin
            error_count++;
            $display("FAIL %0d %s: got %h, expected %h (t=%0t)", check_count, name, actual, expected, $time);
        end else begin
            $display("pass %0d %s", check_count, name);
        end
    endtask

    // Around every change of a macro's BIST select, both of its enables stay
    // low for one cycle on each side. Sampled on the falling edge.
    logic [MACROS-1:0] en_previous = '0;
    logic [MACROS-1:0] men_previous = '0;
    logic [MACROS-1:0] hold_previous = '0;
    int                hold_violations = 0;
    int                select_changes = 0;
    logic              bist_en_seen = 1'b0;

    always @(negedge clk) begin
        for (int m = 0; m < MACROS; m++) begin
            if (macro_en[m] !== en_previous[m]) begin
                select_changes++;
                if (macro_men[m] || men_previous[m] || !func_hold[m] || !hold_previous[m]) begin
                    hold_violations++;
                    $display("hold violated at macro %0d, t=%0t", m, $time);
                end
            end
        end
        en_previous   <= macro_en;
        men_previous  <= macro_men;
        hold_previous <= func_hold;
        if (bist_en) begin
            bist_en_seen <= 1'b1;
        end
    end

    // TDO may only move on the falling edge of TCK
    int tdo_violations = 0;

    always @(tdo) begin
        if (tap_rst_n === 1'b1 && tck !== 1'b0) begin
            tdo_violations++;
        end
    end

    // ---------------------------------------------------------------- TAP driver
    // TMS and TDI change on the falling edge; TDO is read on the rising edge.
    task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
        @(negedge tck);
        tms = tms_value;
        tdi = tdi_value;
        @(posedge tck);
        tdo_value = tdo;
    endtask

    task automatic tap_reset();
        logic unused;
        repeat (5) tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
    endtask

    task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
        logic unused;
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        for (int i = 0; i < 4; i++) begin
            tap_step(i == 3, value[i], captured[i]);
        end
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
    endtask

    task automatic shift_dr(input int length, input logic [255:0] value, output logic [255:0] captured);
        logic unused;
        captured = '0;
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        for (int i = 0; i < length; i++) begin
            tap_step(i == length - 1, value[i], captured[i]);
        end
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
    endtask

    task automatic read_status(output logic [199:0] status);
        logic [3:0]   ir_out;
        logic [255:0] captured;
        shift_ir(4'h9, ir_out);
        shift_dr(200, '0, captured);
        status = captured[199:0];
    endtask

    task automatic request_start();
        logic [3:0]   ir_out;
        logic [255:0] captured;
        shift_ir(4'h8, ir_out);
        shift_dr(1, 256'h1, captured);
    endtask

    function automatic logic [197:0] expected_result(input int macro_a, input int address_a,
                                                     input int macro_b, input int address_b);
        logic [197:0] value = '0;
        if (macro_a >= 0) begin
            value[11*macro_a] = 1'b1;
            value[11*macro_a+1 +: 10] = 10'(address_a);
        end
        if (macro_b >= 0) begin
            value[11*macro_b] = 1'b1;
            value[11*macro_b+1 +: 10] = 10'(address_b);
        end
        return value;
    endfunction

    task automatic wait_done(output int core_cycles);
        core_cycles = 0;
        while (!done && core_cycles < 20000) begin
            @(negedge clk);
            core_cycles++;
        end
    endtask

    // ---------------------------------------------------------------- sequence
    initial begin : main
        logic [3:0]   ir_out;
        logic [255:0] captured;
        logic [199:0] status;
        logic [63:0]  read_word;
        int           cycles;

        if (!$value$plusargs("break=%d", break_id)) begin
            break_id = 0;
        end

        #(RESET_LOW);
        rst_n_port  = 1'b1;
        trst_n_port = 1'b1;
        #(4 * TCK_PERIOD);
        tap_reset();

        // ---------------------------------------------------------------- identification
        shift_dr(32, '0, captured);
        expect_equal(captured[31:0], 32'h0525_C0DB, "IDCODE selected by reset");
        shift_ir(4'h1, ir_out);
        expect_equal(ir_out, 4'b0001, "IR capture pattern");
        shift_dr(32, '0, captured);
        expect_equal(captured[31:0], 32'h0525_C0DB, "IDCODE instruction");
        shift_ir(4'hF, ir_out);
        shift_dr(9, 256'h1A5, captured);
        expect_equal(captured[8:0], 9'h14A, "BYPASS one-bit delay");
        shift_ir(4'h3, ir_out);
        shift_dr(5, 256'h1B, captured);
        expect_equal(captured[4:0], 5'h16, "unused code acts as BYPASS");

        // ---------------------------------------------------------------- refused start
        read_status(status);
        expect_equal(status, '0, "status after reset");
        test_mode = 1'b0;
        request_start();
        repeat (200) @(negedge clk);
        expect_equal(bist_en_seen, 1'b0, "no BIST outside test mode");
        read_status(status);
        expect_equal(status[1:0], 2'b00, "refused start: idle");
        test_mode = 1'b1;

        // ---------------------------------------------------------------- clean run
        request_start();
        shift_ir(4'h8, ir_out);
        shift_dr(1, '0, captured);
        expect_equal(captured[0], 1'b1, "MBIST_CTRL captures running");
        read_status(status);
        expect_equal(status[1:0], 2'b01, "status while running");
        expect_equal(bist_active, 1'b1, "bist_active while running");
        wait_done(cycles);
        expect_equal(done, 1'b1, "clean run finishes");
        $display("BIST run took %0d core cycles after the status scan", cycles);
        read_status(status);
        expect_equal(status[1:0], 2'b10, "clean run: done");
        expect_equal(status[199:2], expected_result(-1, 0, -1, 0), "clean run: no failures");
        repeat (8) @(negedge clk);
        expect_equal(bist_active, 1'b0, "bist_active falls after the run");
        expect_equal(func_hold, '0, "collars release the macros");

        // functional access once the collars have released
        @(negedge clk);
        func_men  = 1'b1;
        func_wen  = 1'b1;
        func_addr = 10'd37;
        func_din  = 64'hFEED_FACE_0BAD_CAFE;
        @(negedge clk);
        func_wen = 1'b0;
        func_ren = 1'b1;
        @(negedge clk);
        func_men = 1'b0;
        func_ren = 1'b0;
        expect_equal(macro_dout[0], 64'hFEED_FACE_0BAD_CAFE, "functional access after BIST, sample cache");
        expect_equal(macro_dout[17], 64'hFEED_FACE_0BAD_CAFE, "functional access after BIST, state RAM");

        // ---------------------------------------------------------------- injected faults
        // a stuck data bit on kernel copy 1 and an address bit stuck low on the position RAM
        force g_ram[9].dout[40] = 1'b1;
        force g_ram[16].bist_addr_pin[4] = 1'b0;
        request_start();
        wait (running);
        wait_done(cycles);
        release g_ram[9].dout[40];
        release g_ram[16].bist_addr_pin[4];
        read_status(status);
        expect_equal(status[1:0], 2'b10, "faulty run: done");
        expect_equal(status[199:2], expected_result(9, 0, 16, 16), "faulty run: macros 9 and 16 fail");

        // a read fault that appears only in the last element, where
        // consecutive reads have consecutive addresses
        fault_macro   = 3;
        fault_address = 10'd300;
        fault_mask    = 64'h0000_0100_0000_0000;
        request_start();
        wait (running);
        wait (u_mbist.element == 3'd5);
        fault_on = 1'b1;
        wait_done(cycles);
        fault_on = 1'b0;
        read_status(status);
        expect_equal(status[199:2], expected_result(3, 300, -1, 0), "read fault in the last element");

        // a core reset keeps the results
        rst_n_port = 1'b0;
        #(RESET_LOW);
        rst_n_port = 1'b1;
        read_status(status);
        expect_equal(status[199:2], expected_result(3, 300, -1, 0), "results kept over a core reset");

        // a new run clears them
        request_start();
        wait (running);
        wait_done(cycles);
        read_status(status);
        expect_equal(status[199:0], {expected_result(-1, 0, -1, 0), 2'b10}, "rerun clears the results");

        // the collars keep the quiet cycles even with the enables held high on the bus
        force u_mbist.bist_men = 1'b1;
        force u_mbist.bist_ren = 1'b1;
        request_start();
        wait (running);
        wait_done(cycles);
        release u_mbist.bist_men;
        release u_mbist.bist_ren;
        expect_equal(done, 1'b1, "run with forced enables finishes");

        // ---------------------------------------------------------------- TAP reset during a run
        request_start();
        repeat (3000) @(negedge clk);
        expect_equal(running, 1'b1, "running before the TAP reset");
        trst_n_port = 1'b0;
        #(RESET_LOW);
        trst_n_port = 1'b1;
        expect_equal(bist_en, 1'b0, "TAP reset stops the run");
        expect_equal(macro_en, '0, "collars drop the BIST select");
        expect_equal(func_hold, '0, "collars release the macros after the TAP reset");
        tap_reset();
        shift_dr(32, '0, captured);
        expect_equal(captured[31:0], 32'h0525_C0DB, "IDCODE after the TAP reset");
        read_status(status);
        expect_equal(status, '0, "status after the TAP reset");

        // ---------------------------------------------------------------- protocol monitors
        expect_equal(select_changes > 0, 1'b1, "BIST select changes were seen");
        expect_equal(hold_violations, 0, "enables low around every select change");
        expect_equal(tdo_violations, 0, "TDO moves only on the falling edge");

        if (error_count != 0) begin
            $fatal(1, "tap_mbist_tb: %0d of %0d checks failed", error_count, check_count);
        end
        $display("tap_mbist_tb: all %0d checks passed", check_count);
        $finish;
    end

    initial begin
        #(2ms);
        $fatal(1, "tap_mbist_tb: time-out");
    end

endmodule
