// ----------------------------------------------------------------
// request_payload_tb.sv
// Core request payload under control resets
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module request_payload_tb;

    localparam real CORE_PERIOD = 9.258;
    localparam real CTRL_PERIOD = 2.0 * CORE_PERIOD;
    localparam real RESET_LOW   = 200.0;
    localparam int  SETTLE      = 300;
    localparam int  TIMEOUT     = 400;

    localparam logic [15:0] ADDR_KSEG_ADDR  = 16'h0014;
    localparam logic [15:0] ADDR_KSEG_LO    = 16'h0018;
    localparam logic [15:0] ADDR_KSEG_HI    = 16'h001C;
    localparam logic [15:0] ADDR_KSEG_WRITE = 16'h0020;
    localparam logic [15:0] ADDR_TARGET     = 16'h1000;
    localparam logic [1:0]  OKAY            = 2'b00;

    // First value of the core port's state type
    localparam logic [2:0]  PORT_IDLE       = 3'd0;

    // ---------------------------------------------------------------- clocks and resets
    // One process makes both clocks to keep the control edge and every
    // second core edge in the same time step.
    logic clk = 1'b0;
    logic ctrl_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ctrl_rst_n = 1'b0;

    initial begin
        forever begin
            #(CORE_PERIOD / 2.0);
            clk      = 1'b1;
            ctrl_clk = 1'b1;
            #(CORE_PERIOD / 2.0);
            clk = 1'b0;
            #(CORE_PERIOD / 2.0);
            clk = 1'b1;
            #(CORE_PERIOD / 2.0);
            clk      = 1'b0;
            ctrl_clk = 1'b0;
        end
    end

    // ---------------------------------------------------------------- register file
    logic        awvalid = 1'b0;
    logic        awready;
    logic [15:0] awaddr = '0;
    logic        wvalid = 1'b0;
    logic        wready;
    logic [31:0] wdata = '0;
    logic [3:0]  wstrb = '0;
    logic        bvalid;
    logic        bready = 1'b1;
    logic [1:0]  bresp;
    logic        arready;
    logic        rvalid;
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

    rauma_regfile u_regfile (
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
        .s_axil_arvalid   (1'b0),
        .s_axil_arready   (arready),
        .s_axil_araddr    (16'h0000),
        .s_axil_rvalid    (rvalid),
        .s_axil_rready    (1'b1),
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
        .core_rst_n       (1'b1),
        .bist_active      (1'b0),
        .core_moving      (1'b0),
        .core_commit_busy (1'b0),
        .event_toggle     (4'h0)
    );

    // ---------------------------------------------------------------- core port
    logic        host_valid;
    logic        host_busy;
    logic        host_write;
    logic [15:0] host_addr;
    logic [31:0] host_wdata;
    logic        host_done = 1'b0;
    logic        kw_valid;
    logic [7:0]  kw_addr;
    logic [63:0] kw_data;
    logic        kr_valid;
    logic [7:0]  kr_addr;
    logic        kr_done = 1'b0;
    logic        core_moving;
    logic        core_commit_busy;
    logic [3:0]  event_toggle;

    rauma_core_port u_core_port (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (1'b0),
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
        .host_valid       (host_valid),
        .host_busy        (host_busy),
        .host_write       (host_write),
        .host_addr        (host_addr),
        .host_wdata       (host_wdata),
        .host_done        (host_done),
        .host_rdata       (32'h0000_0000),
        .host_err         (1'b0),
        .kw_valid         (kw_valid),
        .kw_addr          (kw_addr),
        .kw_data          (kw_data),
        .kr_valid         (kr_valid),
        .kr_addr          (kr_addr),
        .kr_done          (kr_done),
        .kr_data          (64'h0),
        .bist_active      (1'b0),
        .motion_mask      (64'h0),
        .commit_pending   (4'h0),
        .lane_busy        (8'h00),
        .muted            (64'h0),
        .muted_frames     (32'h0),
        .cued             (64'h0),
        .frame_count      (32'h0),
        .mem_enables      (32'h0),
        .mem_host_enables (32'h0),
        .lane_cycles      (128'h0),
`ifdef CORE_PORT_FRAME_START
        .frame_start      (1'b0),
`endif
        .frame_done       (1'b0),
        .strobe_err       (1'b0),
        .mute_event       (1'b0),
        .cue_event        (1'b0),
        .core_moving      (core_moving),
        .core_commit_busy (core_commit_busy),
        .event_toggle     (event_toggle)
    );

    // ---------------------------------------------------------------- results
    int    errors = 0;
    string first_error = "";

    function automatic void fail(string message);
        errors++;
        if (errors == 1)
            first_error = message;
        if (errors <= 20)
            $display("ERROR at %0t: %s", $time, message);
    endfunction

    // ---------------------------------------------------------------- core stand-ins
    // Driven on the falling core edge, away from the core port's gated clocks.
    int host_delay = 0;
    int kernel_delay = 0;

    always @(negedge clk) begin
        if (host_done || !host_valid) begin
            host_done  = 1'b0;
            host_delay = 0;
        end else if (host_delay == 3) begin
            host_done = 1'b1;
        end else begin
            host_delay++;
        end
    end

    always @(negedge clk) begin
        kr_done = 1'b0;
        if (kw_valid || kr_valid) begin
            kernel_delay = 3;
        end else if (kernel_delay != 0) begin
            kernel_delay--;
            kr_done = (kernel_delay == 0);
        end
    end

    // ---------------------------------------------------------------- core accesses
    int          kernel_writes;
    int          kernel_reads;
    int          host_accesses;
    logic [7:0]  kernel_addr_seen;
    logic [63:0] kernel_data_seen;
    logic        host_write_seen;
    logic [15:0] host_addr_seen;
    logic [31:0] host_wdata_seen;
    logic        host_valid_last = 1'b0;

    always @(negedge clk) begin
        if (kw_valid) begin
            kernel_writes++;
            kernel_addr_seen = kw_addr;
            kernel_data_seen = kw_data;
        end
        if (kr_valid)
            kernel_reads++;
        if (host_valid && !host_valid_last) begin
            host_accesses++;
            host_write_seen = host_write;
            host_addr_seen  = host_addr;
            host_wdata_seen = host_wdata;
        end
        host_valid_last = host_valid;
    end

    // ---------------------------------------------------------------- payload check
    logic        sent_valid = 1'b0;
    logic        sent_write;
    logic [15:0] sent_addr;
    logic [31:0] sent_wdata;
    logic [7:0]  sent_kseg_addr;
    logic [63:0] sent_kseg_data;
    bit          awaiting_capture = 1'b0;
    bit          cut_before_capture = 1'b0;
    bit          captured = 1'b0;
    int          requests = 0;
    int          captures = 0;
    int          resets = 0;
    int          window_resets = 0;
    string       access_label = "";

    function automatic string payload_text(logic write, logic [15:0] addr, logic [31:0] data,
                                           logic [7:0] kseg_addr, logic [63:0] kseg_data);
        return $sformatf("write %0b addr 0x%04h data 0x%08h kseg 0x%02h 0x%016h",
                         write, addr, data, kseg_addr, kseg_data);
    endfunction

    always @(posedge req) begin
        requests++;
        sent_valid         = 1'b1;
        sent_write         = req_write;
        sent_addr          = req_addr;
        sent_wdata         = req_wdata;
        sent_kseg_addr     = req_kseg_addr;
        sent_kseg_data     = req_kseg_data;
        awaiting_capture   = 1'b1;
        cut_before_capture = 1'b0;
    end

    always @(negedge ctrl_rst_n) begin
        resets++;
        if (awaiting_capture)
            cut_before_capture = 1'b1;
    end

    // Read at the capture edge, before the core port's registers update
    always @(posedge clk) begin
        if (rst_n && u_core_port.state == PORT_IDLE && u_core_port.req_synced && !ack) begin
            captures++;
            captured = 1'b1;
            if (!sent_valid) begin
                fail("core port captured a request that never rose");
            end else if ({req_write, req_addr, req_wdata, req_kseg_addr, req_kseg_data}
                         != {sent_write, sent_addr, sent_wdata, sent_kseg_addr, sent_kseg_data}) begin
                fail($sformatf("%s: payload at the capture edge is %s, the request rose with %s", access_label,
                               payload_text(req_write, req_addr, req_wdata, req_kseg_addr, req_kseg_data),
                               payload_text(sent_write, sent_addr, sent_wdata, sent_kseg_addr, sent_kseg_data)));
            end
            if (cut_before_capture)
                window_resets++;
            awaiting_capture   = 1'b0;
            cut_before_capture = 1'b0;
        end
    end

    // What the core port holds after the capture edge
    always @(negedge clk) begin
        if (captured && sent_valid) begin
            if ({u_core_port.op_write, u_core_port.op_addr, u_core_port.op_wdata, kw_addr, kw_data}
                != {sent_write, sent_addr, sent_wdata, sent_kseg_addr, sent_kseg_data})
                fail($sformatf("%s: core port captured %s, the request rose with %s", access_label,
                               payload_text(u_core_port.op_write, u_core_port.op_addr,
                                            u_core_port.op_wdata, kw_addr, kw_data),
                               payload_text(sent_write, sent_addr, sent_wdata, sent_kseg_addr, sent_kseg_data)));
        end
        captured = 1'b0;
    end

    // ---------------------------------------------------------------- host side
    int  handshakes = 0;
    real handshake_time = 0.0;

    // Gives up the transaction when a control reset is seen after its start.
    task automatic write_word(input logic [15:0] addr, input logic [31:0] data,
                              output bit done, output logic [1:0] resp);
        int start = resets;
        int cycles = 0;
        done = 1'b0;
        resp = 2'bxx;

        @(negedge ctrl_clk);
        awaddr  = addr;
        awvalid = 1'b1;
        wdata   = data;
        wstrb   = 4'hF;
        wvalid  = 1'b1;
        while (!(awready && wready)) begin
            @(negedge ctrl_clk);
            if (++cycles > TIMEOUT) begin
                fail($sformatf("no write address handshake at 0x%04h", addr));
                awvalid = 1'b0;
                wvalid  = 1'b0;
                return;
            end
        end
        @(posedge ctrl_clk);
        handshake_time = $realtime;
        handshakes++;
        @(negedge ctrl_clk);
        awvalid = 1'b0;
        wvalid  = 1'b0;

        cycles = 0;
        while (!bvalid) begin
            if (resets != start)
                return;
            if (++cycles > TIMEOUT) begin
                fail($sformatf("no write response at 0x%04h", addr));
                return;
            end
            @(negedge ctrl_clk);
        end
        if (resets != start)
            return;
        resp = bresp;
        @(posedge ctrl_clk);
        done = (resets == start);
    endtask

    task automatic local_write(input logic [15:0] addr, input logic [31:0] data);
        bit         done;
        logic [1:0] resp;
        write_word(addr, data, done, resp);
        if (!done || resp != OKAY)
            fail($sformatf("local write to 0x%04h: done %0b resp %0b", addr, done, resp));
    endtask

    // The reset falls a quarter core period after a control edge, and
    // neither of its edges meets a clock edge of either domain.
    task automatic cut_after_handshake(input int count, input int half_cycles);
        wait (handshakes > count);
        #(handshake_time + half_cycles * CTRL_PERIOD / 2.0 + CORE_PERIOD / 4.0 - $realtime);
        ctrl_rst_n = 1'b0;
        #(RESET_LOW);
        ctrl_rst_n = 1'b1;
    endtask

    task automatic wait_port_idle();
        int cycles = 0;
        @(negedge clk);
        while (req || ack || u_core_port.req_synced || u_core_port.state != PORT_IDLE) begin
            if (++cycles > TIMEOUT) begin
                fail("core port did not return to idle");
                return;
            end
            @(negedge clk);
        end
    endtask

    // ---------------------------------------------------------------- one access
    int performed_cuts = 0;
    int dropped_cuts = 0;

    // A negative offset leaves the access whole and returns its flight time.
    task automatic access(input bit kernel, input int index, input int offset, output real flight);
        int          track     = index % 64;
        logic [7:0]  kseg_addr = 8'h80 | 8'(index);
        logic [63:0] kseg_data = {32'hC0DE_0000 | 32'(index), 32'h5EED_0000 | 32'(index)};
        logic [15:0] addr      = kernel ? ADDR_KSEG_WRITE : ADDR_TARGET + 16'(32 * track);
        logic [31:0] data      = kernel ? 32'hCAFE_0000 | 32'(index)
                                        : 32'h7A00_0000 | 32'(index << 8) | 32'(track);
        string       name      = kernel ? "KSEG_WRITE" : $sformatf("TARGET[%0d]", track);
        int          count;
        int          performed;
        int          others;
        bit          done;
        logic [1:0]  resp;

        if (kernel) begin
            local_write(ADDR_KSEG_ADDR, 32'(kseg_addr));
            local_write(ADDR_KSEG_LO, kseg_data[31:0]);
            local_write(ADDR_KSEG_HI, kseg_data[63:32]);
        end

        access_label  = offset < 0 ? name : $sformatf("%s, reset at +%0d", name, offset);
        kernel_writes = 0;
        kernel_reads  = 0;
        host_accesses = 0;
        count         = handshakes;
        fork
            write_word(addr, data, done, resp);
            if (offset >= 0)
                cut_after_handshake(count, offset);
        join
        wait_port_idle();
        flight = $realtime - handshake_time;
        if (offset >= 0)
            repeat (SETTLE) @(negedge ctrl_clk);

        // As written or not at all
        performed = kernel ? kernel_writes : host_accesses;
        others    = kernel ? host_accesses + kernel_reads : kernel_writes + kernel_reads;
        if (others != 0)
            fail($sformatf("%s: %0d other core accesses", access_label, others));
        if (performed > 1)
            fail($sformatf("%s: performed %0d times", access_label, performed));
        if (done && (resp != OKAY || performed != 1))
            fail($sformatf("%s: answered with BRESP %0d but performed %0d times",
                           access_label, resp, performed));
        if (performed == 1 && kernel && {kernel_addr_seen, kernel_data_seen} != {kseg_addr, kseg_data})
            fail($sformatf("%s: kernel written at 0x%02h with 0x%016h, expected 0x%02h 0x%016h",
                           access_label, kernel_addr_seen, kernel_data_seen, kseg_addr, kseg_data));
        if (performed == 1 && !kernel && {host_write_seen, host_addr_seen, host_wdata_seen} != {1'b1, addr, data})
            fail($sformatf("%s: sequencer access write %0b 0x%04h 0x%08h, expected 0x%04h 0x%08h",
                           access_label, host_write_seen, host_addr_seen, host_wdata_seen, addr, data));
        if (offset >= 0) begin
            if (performed == 1)
                performed_cuts++;
            else
                dropped_cuts++;
        end
    endtask

    // ---------------------------------------------------------------- test sequence
    task automatic finish_run();
        $display("requests            %0d", requests);
        $display("capture edges       %0d", captures);
        $display("control resets      %0d", resets);
        $display("resets in window    %0d", window_resets);
        $display("cut and performed   %0d", performed_cuts);
        $display("cut and dropped     %0d", dropped_cuts);
        if (errors == 0) begin
            $display("PASS");
            $finish;
        end else begin
            $display("%0d errors", errors);
            $display("FAIL: %s", first_error);
            $fatal(0);
        end
    endtask

    int  index = 0;
    real flight;
    int  half_cycles;
    int  window_before;
    string kind_name;

    initial begin
        repeat (4) @(negedge clk);
        rst_n      = 1'b1;
        ctrl_rst_n = 1'b1;
        repeat (SETTLE) @(negedge ctrl_clk);

        for (int kind = 0; kind < 2; kind++) begin
            kind_name = kind == 0 ? "KSEG_WRITE" : "TARGET";
            access(kind == 0, index++, -1, flight);
            half_cycles = $rtoi(flight / (CTRL_PERIOD / 2.0)) + 2;
            $display("%s flight %0.1f ns, resets at 0 to %0d control half cycles",
                     kind_name, flight, half_cycles);
            window_before = window_resets;
            for (int offset = 0; offset <= half_cycles; offset++)
                access(kind == 0, index++, offset, flight);
            if (window_resets == window_before)
                fail($sformatf("no control reset fell between a %s request and its capture", kind_name));
        end

        finish_run();
    end

    initial begin
        #(CTRL_PERIOD * 200_000);
        fail("timed out");
        finish_run();
    end

endmodule
