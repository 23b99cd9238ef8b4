// ----------------------------------------------------------------
// mbist_tb.sv
// Memory BIST from the TAP on the netlist
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module mbist_tb;

    localparam real CORE_PERIOD = 9.259;
    localparam real CTRL_PERIOD = 18.518;
    localparam real TCK_PERIOD  = 50.0;
    localparam real RESET_LOW   = 300.0;
    localparam int  MACROS      = 18;
    localparam int  MAX_POLLS   = 400;
    localparam logic [31:0] IDCODE_VALUE = 32'h0525_C0DB;

    // ---------------------------------------------------------------- clocks and resets
    logic clk = 1'b0;
    logic ctrl_clk = 1'b0;
    logic tck = 1'b0;
    logic rst_n = 1'b0;
    logic ctrl_rst_n = 1'b0;
    logic trst_n = 1'b0;

    always #(CORE_PERIOD / 2.0) clk = ~clk;
    always #(CTRL_PERIOD / 2.0) ctrl_clk = ~ctrl_clk;
    initial begin
        #7.3;
        forever #(TCK_PERIOD / 2.0) tck = ~tck;
    end

    // ---------------------------------------------------------------- ports
    logic          tms, tdi, tdo;
    logic          s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid;
    logic [1:0]    s_axil_bresp, s_axil_rresp;
    logic [31:0]   s_axil_rdata;
    logic          irq, req_valid, fill_tready, out_valid;
    logic [5:0]    req_track;
    logic [26:0]   req_block;
    logic [8:0]    req_tag;
    logic [2:0]    out_beat;
    logic [191:0]  out_data;
    logic [16:0]   scan_out;

    rauma_src dut (
        .clk            (clk),
        .ctrl_clk       (ctrl_clk),
        .rst_n          (rst_n),
        .ctrl_rst_n     (ctrl_rst_n),
        .strobe         (1'b0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (16'h0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (32'h0),
        .s_axil_wstrb   (4'h0),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b1),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (16'h0),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b1),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .irq            (irq),
        .req_valid      (req_valid),
        .req_ready      (1'b0),
        .req_track      (req_track),
        .req_block      (req_block),
        .req_tag        (req_tag),
        .fill_tvalid    (1'b0),
        .fill_tready    (fill_tready),
        .fill_tdata     (128'h0),
        .fill_tlast     (1'b0),
        .fill_tuser     (9'h0),
        .out_valid      (out_valid),
        .out_beat       (out_beat),
        .out_data       (out_data),
        .tck            (tck),
        .tms            (tms),
        .tdi            (tdi),
        .trst_n         (trst_n),
        .tdo            (tdo),
        .test_mode      (1'b1),
        .scan_en        (1'b0),
        .scan_in        (17'h0),
        .scan_out       (scan_out)
    );

    rauma_tap_driver u_tap (
        .tck (tck),
        .tms (tms),
        .tdi (tdi),
        .tdo (tdo)
    );

    // ---------------------------------------------------------------- macro activity
    // BIST accesses counted at every macro's own pins, in the numbering of
    // the MBIST_STATUS register
    logic [MACROS-1:0] bist_men;
    int                accesses [MACROS];
    int                depth [MACROS];

    assign bist_men[0]  = dut.\g_lane[0].u_lane.u_sample_ram.u_macro .A_BIST_MEN;
    assign bist_men[1]  = dut.\g_lane[1].u_lane.u_sample_ram.u_macro .A_BIST_MEN;
    assign bist_men[2]  = dut.\g_lane[2].u_lane.u_sample_ram.u_macro .A_BIST_MEN;
    assign bist_men[3]  = dut.\g_lane[3].u_lane.u_sample_ram.u_macro .A_BIST_MEN;
    assign bist_men[4]  = dut.\g_lane[4].u_lane.u_sample_ram.u_macro .A_BIST_MEN;
    assign bist_men[5]  = dut.\g_lane[5].u_lane.u_sample_ram.u_macro .A_BIST_MEN;
    assign bist_men[6]  = dut.\g_lane[6].u_lane.u_sample_ram.u_macro .A_BIST_MEN;
    assign bist_men[7]  = dut.\g_lane[7].u_lane.u_sample_ram.u_macro .A_BIST_MEN;
    assign bist_men[8]  = dut.\g_lane[0].u_lane.u_kernel_ram.u_macro .A_BIST_MEN;
    assign bist_men[9]  = dut.\g_lane[1].u_lane.u_kernel_ram.u_macro .A_BIST_MEN;
    assign bist_men[10] = dut.\g_lane[2].u_lane.u_kernel_ram.u_macro .A_BIST_MEN;
    assign bist_men[11] = dut.\g_lane[3].u_lane.u_kernel_ram.u_macro .A_BIST_MEN;
    assign bist_men[12] = dut.\g_lane[4].u_lane.u_kernel_ram.u_macro .A_BIST_MEN;
    assign bist_men[13] = dut.\g_lane[5].u_lane.u_kernel_ram.u_macro .A_BIST_MEN;
    assign bist_men[14] = dut.\g_lane[6].u_lane.u_kernel_ram.u_macro .A_BIST_MEN;
    assign bist_men[15] = dut.\g_lane[7].u_lane.u_kernel_ram.u_macro .A_BIST_MEN;
    assign bist_men[16] = dut.\u_sequencer.u_pos_ram.u_macro .A_BIST_MEN;
    assign bist_men[17] = dut.\u_sequencer.u_motion_ram.u_macro .A_BIST_MEN;

    // The macro clocks are gated copies of clk, on in test mode.
    always @(posedge clk) begin
        for (int m = 0; m < MACROS; m++) begin
            if (bist_men[m] === 1'b1) accesses[m]++;
        end
    end

    // ---------------------------------------------------------------- fault injection
    // A read data bit of one macro is held at 0 from the start.
    int fault_macro = -1;

    initial begin
        void'($value$plusargs("fault_macro=%d", fault_macro));
        case (fault_macro)
            -1: ;
            0:  force dut.\g_lane[0].u_lane.u_sample_ram.u_macro .A_DOUT[17] = 1'b0;
            1:  force dut.\g_lane[1].u_lane.u_sample_ram.u_macro .A_DOUT[17] = 1'b0;
            2:  force dut.\g_lane[2].u_lane.u_sample_ram.u_macro .A_DOUT[17] = 1'b0;
            3:  force dut.\g_lane[3].u_lane.u_sample_ram.u_macro .A_DOUT[17] = 1'b0;
            4:  force dut.\g_lane[4].u_lane.u_sample_ram.u_macro .A_DOUT[17] = 1'b0;
            5:  force dut.\g_lane[5].u_lane.u_sample_ram.u_macro .A_DOUT[17] = 1'b0;
            6:  force dut.\g_lane[6].u_lane.u_sample_ram.u_macro .A_DOUT[17] = 1'b0;
            7:  force dut.\g_lane[7].u_lane.u_sample_ram.u_macro .A_DOUT[17] = 1'b0;
            8:  force dut.\g_lane[0].u_lane.u_kernel_ram.u_macro .A_DOUT[17] = 1'b0;
            9:  force dut.\g_lane[1].u_lane.u_kernel_ram.u_macro .A_DOUT[17] = 1'b0;
            10: force dut.\g_lane[2].u_lane.u_kernel_ram.u_macro .A_DOUT[17] = 1'b0;
            11: force dut.\g_lane[3].u_lane.u_kernel_ram.u_macro .A_DOUT[17] = 1'b0;
            12: force dut.\g_lane[4].u_lane.u_kernel_ram.u_macro .A_DOUT[17] = 1'b0;
            13: force dut.\g_lane[5].u_lane.u_kernel_ram.u_macro .A_DOUT[17] = 1'b0;
            14: force dut.\g_lane[6].u_lane.u_kernel_ram.u_macro .A_DOUT[17] = 1'b0;
            15: force dut.\g_lane[7].u_lane.u_kernel_ram.u_macro .A_DOUT[17] = 1'b0;
            16: force dut.\u_sequencer.u_pos_ram.u_macro .A_DOUT[17] = 1'b0;
            17: force dut.\u_sequencer.u_motion_ram.u_macro .A_DOUT[17] = 1'b0;
            default: begin
                $display("RESULT mbist FAIL: no fault site for macro %0d", fault_macro);
                $error("bad fault_macro");
                $finish;
            end
        endcase
        if (fault_macro >= 0) begin
            $display("fault: macro %0d read data bit 17 stuck at 0", fault_macro);
        end
    end

    // ---------------------------------------------------------------- run
    int errors = 0;

    task automatic expect_that(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("error: %s", message);
        end
    endtask

    initial begin
        logic [3:0]   ir;
        logic [255:0] bits;
        logic [255:0] status;
        int           polls;
        realtime      start_time;
        realtime      done_time;

        for (int m = 0; m < MACROS; m++) begin
            accesses[m] = 0;
            depth[m] = m < 8 ? 1024 : m < 16 ? 256 : 64;
        end

        // all three resets from X, in test mode straight through
        #(RESET_LOW);
        rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
        trst_n = 1'b1;
        repeat (20) @(posedge clk);

        // TAP alive
        u_tap.reset_logic();
        u_tap.idle(2);
        u_tap.shift_ir(4'h1, ir);
        expect_that(ir[1:0] === 2'b01, $sformatf("IR capture %b", ir));
        u_tap.shift_dr(32, '0, bits);
        expect_that(bits[31:0] === IDCODE_VALUE, $sformatf("IDCODE %h", bits[31:0]));

        // start, then poll RUNNING and DONE
        u_tap.shift_ir(4'h8, ir);
        u_tap.shift_dr(1, 256'h1, bits);
        start_time = $realtime;
        u_tap.shift_ir(4'h9, ir);
        polls = 0;
        do begin
            u_tap.idle(40);
            u_tap.shift_dr(2, '0, status);
            polls++;
            if (polls == 2) expect_that(status[0] === 1'b1, $sformatf("not running after start: %b", status[1:0]));
        end while (!(status[1:0] === 2'b10) && polls < MAX_POLLS);
        done_time = $realtime;
        expect_that(status[1:0] === 2'b10, $sformatf("no DONE after %0d polls: %b", polls, status[1:0]));

        // whole status
        u_tap.shift_dr(200, '0, status);
        $display("MBIST_STATUS %h", status[199:0]);
        $display("macro  fail  address  accesses  expected");
        for (int m = 0; m < MACROS; m++) begin
            logic       fail;
            logic [9:0] address;
            fail = status[2 + 11 * m];
            address = status[3 + 11 * m +: 10];
            $display("%5d  %4d  %7d  %8d  %8d", m, fail, address, accesses[m], 10 * depth[m]);
            expect_that(!$isunknown(fail) && !$isunknown(address), $sformatf("macro %0d result unknown", m));
            expect_that(accesses[m] == 10 * depth[m], $sformatf("macro %0d: %0d accesses", m, accesses[m]));
            expect_that(fail === 1'b0, $sformatf("macro %0d reported failing", m));
        end
        $display("run: %0d polls, done seen %.1f us after the start request", polls, (done_time - start_time) / 1000.0);
        $display("core cycles simulated: %0d", int'($realtime / CORE_PERIOD));

        if (errors == 0) begin
            $display("RESULT mbist PASS");
        end else begin
            $display("RESULT mbist FAIL: %0d errors", errors);
            $error("memory BIST check failed");
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("RESULT mbist FAIL: time-out");
        $error("time-out");
        $finish;
    end

endmodule
