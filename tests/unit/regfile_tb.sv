// ----------------------------------------------------------------
// regfile_tb.sv
// Register file testbench with a stand-in core port
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module regfile_tb;

    localparam real CORE_PERIOD = 9.259;
    localparam real CTRL_PERIOD = 18.518;
    localparam int  TIMEOUT     = 2000;
    localparam int  RESET_LOW   = 200;

    // ---------------------------------------------------------------- clocks and resets
    logic core_clk = 1'b0;
    logic ctrl_clk = 1'b0;
    logic rst_n_port = 1'b0;
    logic ctrl_rst_n_port = 1'b0;
    logic core_rst_n;
    logic ctrl_rst_n;

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    initial begin
        #3.7;
        forever #(CTRL_PERIOD / 2.0) ctrl_clk = ~ctrl_clk;
    end

    rauma_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (rst_n_port),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    // The register file sees the core reset half a control cycle late, as if
    // its synchronizer resolved one edge after the one carrying the toggles.
    logic core_rst_n_late;

    assign #(CTRL_PERIOD / 2.0) core_rst_n_late = core_rst_n;

    rauma_reset_sync u_ctrl_reset_sync (
        .clk       (ctrl_clk),
        .rst_n_in  (ctrl_rst_n_port),
        .test_mode (1'b0),
        .rst_n_out (ctrl_rst_n)
    );

    // ---------------------------------------------------------------- device under test
    logic        awvalid = 1'b0;
    logic        awready;
    logic [15:0] awaddr = '0;
    logic        wvalid = 1'b0;
    logic        wready;
    logic [31:0] wdata = '0;
    logic [3:0]  wstrb = '0;
    logic        bvalid;
    logic        bready = 1'b0;
    logic [1:0]  bresp;
    logic        arvalid = 1'b0;
    logic        arready;
    logic [15:0] araddr = '0;
    logic        rvalid;
    logic        rready = 1'b0;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        irq;

    logic        req;
    logic        req_write;
    logic [15:0] req_addr;
    logic [31:0] req_wdata;
    logic [7:0]  req_kseg_addr;
    logic [63:0] req_kseg_data;
    logic        ack;
    logic [31:0] ack_rdata;
    logic        ack_err;
    logic [63:0] ack_kseg_rdata;

    logic        bist_active = 1'b0;
    logic        core_moving = 1'b0;
    logic        core_commit_busy = 1'b0;
    logic [3:0]  event_toggle;

    rauma_regfile u_dut (
        .ctrl_clk         (ctrl_clk),
        .ctrl_rst_n       (ctrl_rst_n),
        .s_axil_awvalid   (awvalid),
        .s_axil_awready   (awready),
        .s_axil_awaddr    (awaddr),
        .s_axil_wvalid    (wvalid),
        .s_axil_wready    (wready),
        .s_axil_wdata     (wdata),
        .s_axil_wstrb     (wstrb),
        .s_axil_bvalid    (bvalid),
        .s_axil_bready    (bready),
        .s_axil_bresp     (bresp),
        .s_axil_arvalid   (arvalid),
        .s_axil_arready   (arready),
        .s_axil_araddr    (araddr),
        .s_axil_rvalid    (rvalid),
        .s_axil_rready    (rready),
        .s_axil_rdata     (rdata),
        .s_axil_rresp     (rresp),
        .irq              (irq),
        .req              (req),
        .req_write        (req_write),
        .req_addr         (req_addr),
        .req_wdata        (req_wdata),
        .req_kseg_addr    (req_kseg_addr),
        .req_kseg_data    (req_kseg_data),
        .ack              (ack),
        .ack_rdata        (ack_rdata),
        .ack_err          (ack_err),
        .ack_kseg_rdata   (ack_kseg_rdata),
        .core_rst_n       (core_rst_n_late),
        .bist_active      (bist_active),
        .core_moving      (core_moving),
        .core_commit_busy (core_commit_busy),
        .event_toggle     (event_toggle)
    );

    // ---------------------------------------------------------------- stand-in core port
    // Executes one request after core_delay core cycles against a word
    // array, then holds ack until req falls. Cleared by the core reset.
    logic        req_synced;
    logic        core_busy;
    int          core_count;
    int          core_delay = 4;
    int          core_starts = 0;
    int          core_finishes = 0;
    logic        core_write;
    logic [15:0] core_addr;
    logic [31:0] core_wdata;
    logic [31:0] core_words [2048];
    logic [7:0]  core_kseg_addr;
    logic [63:0] core_kseg_data;
    logic [63:0] core_kseg_words [256];
    logic [3:0]  event_pulse = '0;

    rauma_sync u_req_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (req),
        .q     (req_synced)
    );

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_busy      <= 1'b0;
            core_count     <= 0;
            ack            <= 1'b0;
            ack_rdata      <= '0;
            ack_err        <= 1'b0;
            ack_kseg_rdata <= '0;
        end else if (!core_busy && !ack && req_synced) begin
            core_busy      <= 1'b1;
            core_count     <= core_delay;
            core_starts    <= core_starts + 1;
            core_write     <= req_write;
            core_addr      <= req_addr;
            core_wdata     <= req_wdata;
            core_kseg_addr <= req_kseg_addr;
            core_kseg_data <= req_kseg_data;
        end else if (core_busy) begin
            if (core_count != 0) begin
                core_count <= core_count - 1;
            end else begin
                core_busy     <= 1'b0;
                core_finishes <= core_finishes + 1;
                ack           <= 1'b1;
                ack_err       <= bist_active || core_addr == 16'h007C;
                ack_rdata     <= '0;
                if (bist_active) begin
                    ack_rdata <= '0;
                end else if (core_write && core_addr == 16'h0020) begin
                    core_kseg_words[core_kseg_addr] <= core_kseg_data;
                end else if (core_write && core_addr == 16'h0024) begin
                    ack_kseg_rdata <= core_kseg_words[core_kseg_addr];
                end else if (core_write) begin
                    core_words[core_addr[12:2]] <= core_wdata;
                end else begin
                    ack_rdata <= core_words[core_addr[12:2]];
                end
            end
        end else if (ack && !req_synced) begin
            ack <= 1'b0;
        end
    end

    // event toggles, cleared by the core reset
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            event_toggle <= '0;
        end else begin
            event_toggle <= event_toggle ^ event_pulse;
        end
    end

    // ---------------------------------------------------------------- checking
    int check_count = 0;
    int error_count = 0;
    int break_id = 0;

    task automatic expect_equal(input logic [63:0] actual, input logic [63:0] expected, input string name);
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

    // ---------------------------------------------------------------- AXI master
    // The master drives and samples on the falling edge, so each value it
    // sees is the one the next rising edge will act on.
    task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             output logic [1:0] resp);
        int t;
        @(negedge ctrl_clk);
        awvalid = 1'b1;
        awaddr  = addr;
        wvalid  = 1'b1;
        wdata   = data;
        wstrb   = strb;
        t = 0;
        while (!(awready && wready) && t < TIMEOUT) begin
            @(negedge ctrl_clk);
            t++;
        end
        @(negedge ctrl_clk);
        awvalid = 1'b0;
        wvalid  = 1'b0;
        bready  = 1'b1;
        while (!bvalid && t < TIMEOUT) begin
            @(negedge ctrl_clk);
            t++;
        end
        resp = (t < TIMEOUT) ? bresp : 2'bxx;
        @(negedge ctrl_clk);
        bready = 1'b0;
        if (t >= TIMEOUT) begin
            $display("hang on write to %h", addr);
        end
    endtask

    task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
        int t;
        @(negedge ctrl_clk);
        arvalid = 1'b1;
        araddr  = addr;
        t = 0;
        while (!arready && t < TIMEOUT) begin
            @(negedge ctrl_clk);
            t++;
        end
        @(negedge ctrl_clk);
        arvalid = 1'b0;
        rready  = 1'b1;
        while (!rvalid && t < TIMEOUT) begin
            @(negedge ctrl_clk);
            t++;
        end
        data = rdata;
        resp = (t < TIMEOUT) ? rresp : 2'bxx;
        @(negedge ctrl_clk);
        rready = 1'b0;
        if (t >= TIMEOUT) begin
            $display("hang on read of %h", addr);
        end
    endtask

    task automatic master_idle();
        awvalid = 1'b0;
        wvalid  = 1'b0;
        arvalid = 1'b0;
        bready  = 1'b0;
        rready  = 1'b0;
    endtask

    task automatic write_expect(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input logic [1:0] expected, input string name);
        logic [1:0] resp;
        axi_write(addr, data, strb, resp);
        expect_equal(64'(resp), 64'(expected), name);
    endtask

    task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected_data,
                               input logic [1:0] expected, input string name);
        logic [31:0] data;
        logic [1:0]  resp;
        axi_read(addr, data, resp);
        expect_equal(64'(resp), 64'(expected), {name, " resp"});
        expect_equal(64'(data), 64'(expected_data), {name, " data"});
    endtask

    task automatic core_event(input int index);
        @(negedge core_clk);
        event_pulse[index] = 1'b1;
        @(negedge core_clk);
        event_pulse[index] = 1'b0;
    endtask

    task automatic wait_ctrl(input int cycles);
        repeat (cycles) @(negedge ctrl_clk);
    endtask

    // ---------------------------------------------------------------- sequence
    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    initial begin : main
        logic [31:0] data;
        logic [1:0]  resp;
        logic [1:0]  resp_write;
        logic [1:0]  resp_read;
        time         time_write;
        time         time_read;
        int          starts_before;
        int          finishes_before;
        time         response_time;

        if (!$value$plusargs("break=%d", break_id)) begin
            break_id = 0;
        end
        for (int i = 0; i < 2048; i++) begin
            core_words[i] = 32'hC0DE_0000 | 32'(i);
        end
        for (int i = 0; i < 256; i++) begin
            core_kseg_words[i] = {32'h4B53_0000 | 32'(i), 32'h1000_0000 | 32'(i)};
        end

        #(RESET_LOW);
        rst_n_port      = 1'b1;
        ctrl_rst_n_port = 1'b1;
        // first core access waits out the guard after the control reset
        wait_ctrl(300);

        // ---------------------------------------------------------------- local registers
        read_expect(16'h0000, 32'h5253_4331, OKAY, "ID");
        read_expect(16'h0004, 32'h0, OKAY, "STATUS idle");
        write_expect(16'h000C, 32'hF, 4'hF, OKAY, "IRQ_ENABLE write");
        read_expect(16'h000C, 32'hF, OKAY, "IRQ_ENABLE read");
        write_expect(16'h0014, 32'h0000_012A, 4'hF, OKAY, "KSEG_ADDR write");
        read_expect(16'h0014, 32'h0000_002A, OKAY, "KSEG_ADDR read");
        write_expect(16'h0018, 32'h1234_5678, 4'hF, OKAY, "KSEG_LO write");
        write_expect(16'h001C, 32'h9ABC_DEF0, 4'hF, OKAY, "KSEG_HI write");
        read_expect(16'h0018, 32'h1234_5678, OKAY, "KSEG_LO read");
        read_expect(16'h001C, 32'h9ABC_DEF0, OKAY, "KSEG_HI read");

        // ---------------------------------------------------------------- error rules
        write_expect(16'h0018, 32'hFFFF_FFFF, 4'h7, SLVERR, "WSTRB partial");
        read_expect(16'h0018, 32'h1234_5678, OKAY, "WSTRB partial changed nothing");
        starts_before = core_starts;
        write_expect(16'h1000, 32'h1, 4'hE, SLVERR, "WSTRB partial core");
        read_expect(16'h0030, 32'h0, SLVERR, "unmapped read");
        write_expect(16'h0100, 32'h1, 4'hF, SLVERR, "unmapped write");
        write_expect(16'h0000, 32'h1, 4'hF, SLVERR, "ID write");
        write_expect(16'h0004, 32'h1, 4'hF, SLVERR, "STATUS write");
        read_expect(16'h0020, 32'h0, SLVERR, "KSEG_WRITE read");
        write_expect(16'h1010, 32'h1, 4'hF, SLVERR, "RATIO write");
        read_expect(16'h1800, 32'h0, SLVERR, "past track space");
        expect_equal(64'(core_starts), 64'(starts_before), "refused accesses reach no core");

        // ---------------------------------------------------------------- core accesses
        write_expect(16'h10A0, 32'h0001_8000, 4'hF, OKAY, "TARGET[5] write");
        read_expect(16'h10A0, 32'h0001_8000, OKAY, "TARGET[5] read");
        read_expect(16'h17FC, 32'hC0DE_05FF, OKAY, "TSTATUS[63] read");
        write_expect(16'h0010, 32'h5, 4'hF, OKAY, "COMMIT write");
        read_expect(16'h0010, 32'h5, OKAY, "COMMIT read");
        read_expect(16'h0050, 32'hC0DE_0014, OKAY, "FRAME_COUNT read");
        read_expect(16'h007C, 32'h0, SLVERR, "core error passed on");
        core_delay = 60;
        read_expect(16'h0040, 32'hC0DE_0010, OKAY, "slow core read");
        core_delay = 4;

        // kernel segment transfer
        write_expect(16'h0020, 32'h0, 4'hF, OKAY, "KSEG_WRITE");
        expect_equal(core_kseg_words[8'h2A], 64'h9ABC_DEF0_1234_5678, "KSEG_WRITE payload");
        write_expect(16'h0014, 32'h0000_0007, 4'hF, OKAY, "KSEG_ADDR 7");
        write_expect(16'h0024, 32'h0, 4'hF, OKAY, "KSEG_READ");
        read_expect(16'h0028, 32'h1000_0007, OKAY, "KSEG_RDLO");
        read_expect(16'h002C, 32'h4B53_0007, OKAY, "KSEG_RDHI");

        // ---------------------------------------------------------------- write before read
        fork
            begin
                axi_write(16'h000C, 32'h5, 4'hF, resp_write);
                time_write = $time;
            end
            begin
                axi_read(16'h000C, data, resp_read);
                time_read = $time;
            end
        join
        expect_equal(64'(resp_write), 64'(OKAY), "both pending: write resp");
        expect_equal(64'(data), 64'h5, "both pending: read sees write");
        expect_equal(64'(time_write < time_read), 64'h1, "both pending: write answered first");
        write_expect(16'h000C, 32'hF, 4'hF, OKAY, "IRQ_ENABLE restore");

        // ---------------------------------------------------------------- status levels
        core_moving      = 1'b1;
        core_commit_busy = 1'b1;
        wait_ctrl(4);
        read_expect(16'h0004, 32'hC, OKAY, "STATUS moving and commit busy");
        core_moving      = 1'b0;
        core_commit_busy = 1'b0;

        // ---------------------------------------------------------------- BIST active
        bist_active = 1'b1;
        wait_ctrl(4);
        read_expect(16'h0004, 32'h2, OKAY, "STATUS BIST_ACTIVE");
        starts_before = core_starts;
        read_expect(16'h10A0, 32'h0, SLVERR, "core read during BIST");
        write_expect(16'h10A0, 32'h7, 4'hF, SLVERR, "core write during BIST");
        expect_equal(64'(core_starts), 64'(starts_before), "BIST refusal reaches no core");
        read_expect(16'h0000, 32'h5253_4331, OKAY, "local read during BIST");
        bist_active = 1'b0;
        wait_ctrl(4);
        read_expect(16'h10A0, 32'h0001_8000, OKAY, "core read after BIST");

        // ---------------------------------------------------------------- interrupts
        for (int i = 0; i < 4; i++) begin
            core_event(i);
            wait_ctrl(8);
            read_expect(16'h0008, 32'(1 << i), OKAY, $sformatf("IRQ_STATUS bit %0d set", i));
            expect_equal(64'(irq), 64'h1, $sformatf("irq for bit %0d", i));
            write_expect(16'h0008, 32'(1 << i), 4'hF, OKAY, "IRQ_STATUS clear");
            wait_ctrl(2);
            read_expect(16'h0008, 32'h0, OKAY, "IRQ_STATUS cleared");
            expect_equal(64'(irq), 64'h0, "irq cleared");
        end
        write_expect(16'h000C, 32'h0, 4'hF, OKAY, "IRQ_ENABLE off");
        core_event(2);
        wait_ctrl(8);
        expect_equal(64'(irq), 64'h0, "masked event gives no irq");
        write_expect(16'h0008, 32'hF, 4'hF, OKAY, "IRQ_STATUS clear all");
        write_expect(16'h000C, 32'hF, 4'hF, OKAY, "IRQ_ENABLE on");

        // toggles left at one, then cleared by a core reset: no event may appear
        core_event(0);
        core_event(3);
        wait_ctrl(8);
        write_expect(16'h0008, 32'hF, 4'hF, OKAY, "IRQ_STATUS clear before core reset");
        @(posedge ctrl_clk);
        #(CTRL_PERIOD - 3.0);
        rst_n_port = 1'b0;
        #(RESET_LOW);
        rst_n_port = 1'b1;
        wait_ctrl(10);
        read_expect(16'h0008, 32'h0, OKAY, "core reset raises no event");

        // ---------------------------------------------------------------- core reset alone
        read_expect(16'h10A0, 32'h0001_8000, OKAY, "core read after core reset");
        rst_n_port = 1'b0;
        wait_ctrl(4);
        read_expect(16'h0004, 32'h1, OKAY, "STATUS CORE_RESET");
        starts_before = core_starts;
        response_time = $time;
        read_expect(16'h10A0, 32'h0, SLVERR, "core read in core reset");
        expect_equal(64'(($time - response_time) < 10 * CTRL_PERIOD), 64'h1, "core reset answered at once");
        read_expect(16'h0000, 32'h5253_4331, OKAY, "local read in core reset");
        expect_equal(64'(core_starts), 64'(starts_before), "core reset refusal reaches no core");
        rst_n_port = 1'b1;

        // an access in the first cycle after the core reset ends gets an answer
        axi_read(16'h10A0, data, resp);
        expect_equal(64'(resp == SLVERR || (resp == OKAY && data == 32'h0001_8000)), 64'h1,
                     "first access after core reset");
        read_expect(16'h10A0, 32'h0001_8000, OKAY, "core read after core reset ends");

        // core reset while an access waits for its acknowledge
        core_delay = 100;
        starts_before = core_starts;
        fork
            read_expect(16'h1024, 32'h0, SLVERR, "read cut by core reset");
            begin
                wait (core_busy);
                #(50);
                rst_n_port = 1'b0;
                #(RESET_LOW);
                rst_n_port = 1'b1;
            end
        join
        expect_equal(64'(core_starts), 64'(starts_before + 1), "cut read started once");
        wait_ctrl(40);
        expect_equal(64'(core_starts), 64'(starts_before + 1), "no stale request after core reset");
        core_delay = 4;
        read_expect(16'h1024, 32'hC0DE_0409, OKAY, "core read after cut read");

        // ---------------------------------------------------------------- control reset alone
        core_delay = 100;
        starts_before = core_starts;
        finishes_before = core_finishes;
        @(negedge ctrl_clk);
        arvalid = 1'b1;
        araddr  = 16'h1020;
        do begin
            @(negedge ctrl_clk);
        end while (!arready);
        @(negedge ctrl_clk);
        arvalid = 1'b0;
        wait (core_busy);
        #(50);
        ctrl_rst_n_port = 1'b0;
        master_idle();
        #(RESET_LOW);
        ctrl_rst_n_port = 1'b1;
        expect_equal(64'(req), 64'h0, "control reset drops req");
        // local access in the first cycle after the control reset ends
        read_expect(16'h0000, 32'h5253_4331, OKAY, "first access after control reset");
        read_expect(16'h000C, 32'h0, OKAY, "control reset clears IRQ_ENABLE");
        read_expect(16'h0018, 32'h0, OKAY, "control reset clears KSEG_LO");
        // the core finishes the old access and drops ack on its own
        wait (core_finishes == finishes_before + 1);
        wait (!ack);
        expect_equal(64'(core_starts), 64'(starts_before + 1), "old access finished alone");
        core_delay = 4;
        read_expect(16'h1028, 32'hC0DE_040A, OKAY, "new core read after control reset");
        expect_equal(64'(core_starts), 64'(starts_before + 2), "no stale request after control reset");

        // a new core access right after a control reset, the old one still running
        core_delay = 100;
        starts_before = core_starts;
        @(negedge ctrl_clk);
        arvalid = 1'b1;
        araddr  = 16'h1030;
        do begin
            @(negedge ctrl_clk);
        end while (!arready);
        @(negedge ctrl_clk);
        arvalid = 1'b0;
        wait (core_busy);
        ctrl_rst_n_port = 1'b0;
        master_idle();
        #(RESET_LOW);
        ctrl_rst_n_port = 1'b1;
        read_expect(16'h1034, 32'hC0DE_040D, OKAY, "new core read, old one in flight");
        expect_equal(64'(core_starts), 64'(starts_before + 2), "old and new access started once each");
        core_delay = 4;

        // core access in the first cycle after a control reset
        ctrl_rst_n_port = 1'b0;
        #(RESET_LOW);
        ctrl_rst_n_port = 1'b1;
        read_expect(16'h10A0, 32'h0001_8000, OKAY, "core access right after control reset");

        // toggles at one across a control reset raise no event
        write_expect(16'h000C, 32'hF, 4'hF, OKAY, "IRQ_ENABLE on again");
        core_event(1);
        core_event(2);
        wait_ctrl(8);
        read_expect(16'h0008, 32'h6, OKAY, "events before control reset");
        ctrl_rst_n_port = 1'b0;
        #(RESET_LOW);
        ctrl_rst_n_port = 1'b1;
        wait_ctrl(20);
        read_expect(16'h0008, 32'h0, OKAY, "control reset raises no event");
        expect_equal(64'(irq), 64'h0, "irq low after control reset");

        // ---------------------------------------------------------------- verdict
        if (error_count != 0) begin
            $fatal(1, "regfile_tb: %0d of %0d checks failed", error_count, check_count);
        end
        $display("regfile_tb: all %0d checks passed", check_count);
        $finish;
    end

    initial begin
        #(5ms);
        $fatal(1, "regfile_tb: time-out");
    end

endmodule
