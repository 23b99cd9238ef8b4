// ----------------------------------------------------------------
// scan_shift_tb.sv
// Scan shift through all chains of the netlist
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int    CHAINS       = 17;
    localparam real   SHIFT_PERIOD = 40.0;
    localparam int    FLUSH_MARGIN = 8;

    // ---------------------------------------------------------------- ports
    logic          clk = 1'b0;
    logic          ctrl_clk = 1'b0;
    logic [16:0]   scan_in = '0;
    logic [16:0]   scan_out;
    logic          s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid;
    logic [1:0]    s_axil_bresp, s_axil_rresp;
    logic [31:0]   s_axil_rdata;
    logic          irq, req_valid, fill_tready, out_valid, tdo;
    logic [5:0]    req_track;
    logic [26:0]   req_block;
    logic [8:0]    req_tag;
    logic [2:0]    out_beat;
    logic [191:0]  out_data;

    rauma_src dut (
        .clk            (clk),
        .ctrl_clk       (ctrl_clk),
        .rst_n          (1'b1),
        .ctrl_rst_n     (1'b1),
        .strobe         (1'b0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (16'h0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (32'h0),
        .s_axil_wstrb   (4'h0),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b0),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (16'h0),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b0),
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
        .tck            (1'b0),
        .tms            (1'b1),
        .tdi            (1'b0),
        .trst_n         (1'b1),
        .tdo            (tdo),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ---------------------------------------------------------------- reset synchronizer flops
    // Each is watched while the patterns pass. With the bypass working, a 0
    // in one of them clears nothing, so the chains stay intact.
    localparam int SYNCS = 3;
    logic [SYNCS-1:0] sync_q;
    string            sync_name [SYNCS] = '{"u_core_reset_sync", "u_ctrl_reset_sync", "u_bist_reset_sync"};
    int               sync_zeros [SYNCS];
    int               sync_ones [SYNCS];

    assign sync_q[0] = dut.\u_core_reset_sync.second_stage ;
    assign sync_q[1] = dut.\u_ctrl_reset_sync.second_stage ;
    assign sync_q[2] = dut.\u_bist_reset_sync.second_stage ;

    // ---------------------------------------------------------------- shift
    int     length [CHAINS];
    bit     inverted [CHAINS];
    int     measured [CHAINS];
    int     mismatches [CHAINS];
    int     compared [CHAINS];
    bit     history [CHAINS][$];
    int     longest;
    int     cycle;
    int     errors;
    int     seed;

    initial begin
        int flush_cycles;
        int pattern_cycles;
        bit bit_in [CHAINS];

        errors = 0;
        longest = 0;
        for (int k = 0; k < CHAINS; k++) begin
            int flag;
            if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
                $display("RESULT scan FAIL: no +length%0d given", k);
                $error("chain lengths missing");
                $finish;
            end
            flag = 0;
            void'($value$plusargs($sformatf("inverted%0d=%%d", k), flag));
            inverted[k] = flag != 0;
            measured[k] = -1;
            mismatches[k] = 0;
            compared[k] = 0;
            if (length[k] > longest) longest = length[k];
        end
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        for (int s = 0; s < SYNCS; s++) begin
            sync_zeros[s] = 0;
            sync_ones[s] = 0;
        end

        // Zeros fill every chain, then a single 1 marks each chain's length,
        // then random bits pass through the whole of every chain.
        flush_cycles = longest + FLUSH_MARGIN;
        pattern_cycles = 2 * longest + 64;
        cycle = 0;
        repeat (flush_cycles + 1 + pattern_cycles) begin
            for (int k = 0; k < CHAINS; k++) begin
                if (cycle < flush_cycles) begin
                    bit_in[k] = 1'b0;
                end else if (cycle == flush_cycles) begin
                    bit_in[k] = 1'b1;
                end else begin
                    bit_in[k] = 1'($random(seed));
                end
                scan_in[k] = bit_in[k];
                history[k].push_back(bit_in[k]);
            end

            // outputs of the bit shifted out at this edge, seen before it
            #(SHIFT_PERIOD / 2.0 - 1.0);
            for (int k = 0; k < CHAINS; k++) begin
                if (cycle >= length[k]) begin
                    logic expected;
                    expected = history[k][cycle - length[k]] ^ inverted[k];
                    compared[k]++;
                    if (scan_out[k] !== expected) begin
                        mismatches[k]++;
                        if (mismatches[k] <= 3) begin
                            $display("chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k], expected);
                        end
                    end
                end
                if (cycle > flush_cycles && measured[k] < 0 && (scan_out[k] ^ inverted[k]) === 1'b1) begin
                    measured[k] = cycle - flush_cycles;
                end
            end
            if (cycle > flush_cycles) begin
                for (int s = 0; s < SYNCS; s++) begin
                    if (sync_q[s] === 1'b0) sync_zeros[s]++;
                    if (sync_q[s] === 1'b1) sync_ones[s]++;
                end
            end

            #1.0;
            clk = 1'b1;
            ctrl_clk = 1'b1;
            #(SHIFT_PERIOD / 2.0);
            clk = 1'b0;
            ctrl_clk = 1'b0;
            cycle++;
        end

        // ---------------------------------------------------------------- report
        $display("chain  length  measured  compared  mismatches");
        for (int k = 0; k < CHAINS; k++) begin
            $display("%5d  %6d  %8d  %8d  %10d", k, length[k], measured[k], compared[k], mismatches[k]);
            if (measured[k] != length[k] || mismatches[k] != 0 || compared[k] == 0) errors++;
        end
        for (int s = 0; s < SYNCS; s++) begin
            $display("%s.second_stage: %0d cycles at 0, %0d at 1", sync_name[s], sync_zeros[s], sync_ones[s]);
            if (sync_zeros[s] == 0 || sync_ones[s] == 0) errors++;
        end
        $display("shift cycles: %0d", cycle);
        if (errors == 0) begin
            $display("RESULT scan PASS");
        end else begin
            $display("RESULT scan FAIL: %0d errors", errors);
            $error("scan shift failed");
        end
        $finish;
    end

    // watchdog
    initial begin
        #1.0;
        #((3 * longest + 200) * SHIFT_PERIOD);
        $display("RESULT scan FAIL: time-out");
        $error("time-out");
        $finish;
    end

endmodule
