// ----------------------------------------------------------------
// reset_x_tb.sv
// Control outputs known after each reset from X
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module reset_x_tb;

    localparam real CORE_PERIOD = 9.259;
    localparam real CTRL_PERIOD = 18.518;
    localparam real TCK_PERIOD  = 50.0;
    localparam real RESET_LOW   = 300.0;
    localparam int  WATCH_CYCLES = 1500;

    // ---------------------------------------------------------------- clocks and resets
    logic clk = 1'b0;
    logic ctrl_clk = 1'b0;
    logic tck = 1'b0;
    logic rst_n = 1'b1;
    logic ctrl_rst_n = 1'b1;
    logic trst_n = 1'b1;

    always #(CORE_PERIOD / 2.0) clk = ~clk;
    always #(CTRL_PERIOD / 2.0) ctrl_clk = ~ctrl_clk;
    initial begin
        #3.1;
        forever #(TCK_PERIOD / 2.0) tck = ~tck;
    end

    // ---------------------------------------------------------------- ports
    logic          s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid;
    logic [1:0]    s_axil_bresp, s_axil_rresp;
    logic [31:0]   s_axil_rdata;
    logic          irq, req_valid, fill_tready, out_valid, tdo;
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
        .tck            (tck),
        .tms            (1'b1),
        .tdi            (1'b0),
        .trst_n         (trst_n),
        .tdo            (tdo),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (17'h0),
        .scan_out       (scan_out)
    );

    // ---------------------------------------------------------------- control outputs
    // Valid, ready, interrupt and test data outputs, grouped by the reset
    // that clears their domain
    localparam int OUTPUTS = 10;
    string names [OUTPUTS] = '{
        "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "irq",
        "req_valid", "fill_tready", "out_valid", "tdo"};
    string domain [OUTPUTS] = '{
        "ctrl_rst_n", "ctrl_rst_n", "ctrl_rst_n", "ctrl_rst_n", "ctrl_rst_n", "ctrl_rst_n",
        "rst_n", "rst_n", "rst_n", "trst_n"};
    logic [OUTPUTS-1:0] value;
    assign value = {tdo, out_valid, fill_tready, req_valid,
                    irq, s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready, s_axil_awready};

    int errors = 0;
    int checks = 0;
    logic [OUTPUTS-1:0] cleared = '0;

    // outputs of one domain, or all
    function automatic void check(input string when, input string only);
        for (int i = 0; i < OUTPUTS; i++) begin
            if (only != "" && domain[i] != only) continue;
            checks++;
            if ($isunknown(value[i])) begin
                errors++;
                if (errors <= 20) begin
                    $display("%s: %s is %b (t=%0t)", when, names[i], value[i], $time);
                end
            end
        end
    endfunction

    function automatic void report(input string when);
        string unknown = "";
        for (int i = 0; i < OUTPUTS; i++) begin
            if ($isunknown(value[i])) unknown = {unknown, " ", names[i]};
        end
        $display("%s, unknown:%s", when, unknown == "" ? " none" : unknown);
    endfunction

    // X or Z on an output of a domain already reset is an error at once
    always @(negedge clk) begin
        for (int i = 0; i < OUTPUTS; i++) begin
            if (cleared[i] && $isunknown(value[i])) begin
                errors++;
                if (errors <= 20) begin
                    $display("after reset: %s is %b (t=%0t)", names[i], value[i], $time);
                end
            end
        end
    end

    task automatic apply_reset(input string name);
        report({"before ", name});
        case (name)
            "trst_n":     trst_n = 1'b0;
            "ctrl_rst_n": ctrl_rst_n = 1'b0;
            default:      rst_n = 1'b0;
        endcase
        #(RESET_LOW);
        check({"in ", name}, name);
        report({"in ", name});
        case (name)
            "trst_n":     trst_n = 1'b1;
            "ctrl_rst_n": ctrl_rst_n = 1'b1;
            default:      rst_n = 1'b1;
        endcase
        #(RESET_LOW);
        check({"after ", name}, name);
        report({"after ", name});
        for (int i = 0; i < OUTPUTS; i++) begin
            if (domain[i] == name) cleared[i] = 1'b1;
        end
    endtask

    // ---------------------------------------------------------------- sequence
    initial begin
        #(10 * CORE_PERIOD);
        apply_reset("trst_n");
        apply_reset("ctrl_rst_n");
        apply_reset("rst_n");

        // past the fetch predictor's drop window
        repeat (WATCH_CYCLES) @(posedge clk);
        check("end", "");
        report("end");
        $display("core cycles simulated: %0d", int'($time / CORE_PERIOD));
        $display("checks: %0d, errors: %0d", checks, errors);
        if (errors == 0 && checks > 0) begin
            $display("RESULT reset PASS");
        end else begin
            $display("RESULT reset FAIL: %0d errors", errors);
            $error("control output unknown after reset");
        end
        $finish;
    end

endmodule
