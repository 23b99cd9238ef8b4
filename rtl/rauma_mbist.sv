// ----------------------------------------------------------------
// rauma_mbist.sv
// March C- memory BIST controller for all macros
// ----------------------------------------------------------------

module rauma_mbist (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          core_rst_n,
    input  logic          test_mode,

    // from the TAP
    input  logic          start_toggle,

    // broadcast to the collars
    output logic          bist_en,
    output logic [17:0]   bist_sel,
    output logic          bist_men,
    output logic          bist_wen,
    output logic          bist_ren,
    output logic [9:0]    bist_addr,
    output logic          bist_data,
    output logic          bist_check,
    output logic          bist_expect,
    input  logic [17:0]   bist_fail,

    output logic          bist_active,
    output logic          bist_busy,

    // results, stable while done is high
    output logic          running,
    output logic          done,
    output logic [197:0]  result
);

    localparam int MACROS       = 18;
    localparam int SETTLE_WAIT  = 6;
    localparam int DRAIN_WAIT   = 6;
    localparam int RELEASE_WAIT = 6;

    typedef enum logic [2:0] {
        IDLE,
        SETUP,
        MARCH,
        DRAIN,
        RELEASE
    } state_t;

    state_t       state;
    logic [3:0]   wait_count;
    logic [2:0]   element;
    logic         phase;
    logic [9:0]   address;

    logic         start_synced;
    logic         start_seen;
    logic         start_event;

    logic         op_read;
    logic         op_value;
    logic         op_down;
    logic         last_phase;
    logic         last_address;
    logic [2:0]   next_element;
    logic         next_down;

    logic         select_256;
    logic         select_64;
    logic [9:0]   address_check;
    logic [9:0]   address_collar;
    logic [9:0]   address_group;
    logic [9:0]   address_fail;
    logic [3:0]   active_trail;

    logic [MACROS-1:0] fail_flag;
    logic [9:0]        fail_address [MACROS];

    // ---------------------------------------------------------------- start request
    rauma_sync u_start_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (start_toggle),
        .q     (start_synced)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_seen <= 1'b0;
        end else begin
            start_seen <= start_synced;
        end
    end

    // a request outside test mode or during a run is dropped, never queued
    assign start_event = (start_synced ^ start_seen) & test_mode & (state == IDLE);

    // ---------------------------------------------------------------- March C- table
    // e0 up w0, e1 up r0 w1, e2 up r1 w0, e3 down r0 w1, e4 down r1 w0, e5 up r0
    always_comb begin
        op_read    = (element != 3'd0) & ~phase;
        op_down    = (element == 3'd3) | (element == 3'd4);
        last_phase = (element == 3'd0) | (element == 3'd5) | phase;
        case (element)
            3'd1, 3'd3: op_value = phase;
            3'd2, 3'd4: op_value = ~phase;
            default:    op_value = 1'b0;
        endcase
    end

    assign last_address = op_down ? (address == 10'd0) : (address == 10'd1023);
    assign next_element = element + 3'd1;
    assign next_down    = (next_element == 3'd3) | (next_element == 3'd4);

    // ---------------------------------------------------------------- clock gates
    // The controller and its results change only during a run or at a start
    // request. The bus also runs through the active trail, so it settles on
    // the idle values before its clock stops.
    logic run_clk;
    logic bus_clk;

    rauma_clock_gate u_run_gate (
      .clk         (clk),
      .enable      (running | (start_synced ^ start_seen)),
      .test_enable (test_mode),
      .gclk        (run_clk)
    );

    rauma_clock_gate u_bus_gate (
      .clk         (clk),
      .enable      (bist_active),
      .test_enable (test_mode),
      .gclk        (bus_clk)
    );

    // ---------------------------------------------------------------- sequencing
    always_ff @(posedge run_clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            wait_count <= '0;
            element    <= '0;
            phase      <= 1'b0;
            address    <= '0;
            running    <= 1'b0;
            done       <= 1'b0;
            bist_en    <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start_event) begin
                        state      <= SETUP;
                        wait_count <= 4'(SETTLE_WAIT);
                        element    <= '0;
                        phase      <= 1'b0;
                        address    <= '0;
                        running    <= 1'b1;
                        done       <= 1'b0;
                        bist_en    <= 1'b1;
                    end
                end

                SETUP: begin
                    wait_count <= wait_count - 4'd1;
                    if (wait_count == 4'd0) begin
                        state <= MARCH;
                    end
                end

                MARCH: begin
                    if (!last_phase) begin
                        phase <= 1'b1;
                    end else begin
                        phase <= 1'b0;
                        if (!last_address) begin
                            address <= op_down ? address - 10'd1 : address + 10'd1;
                        end else if (element == 3'd5) begin
                            state      <= DRAIN;
                            wait_count <= 4'(DRAIN_WAIT);
                        end else begin
                            element <= next_element;
                            address <= next_down ? 10'd1023 : 10'd0;
                        end
                    end
                end

                DRAIN: begin
                    wait_count <= wait_count - 4'd1;
                    if (wait_count == 4'd0) begin
                        state      <= RELEASE;
                        wait_count <= 4'(RELEASE_WAIT);
                        bist_en    <= 1'b0;
                    end
                end

                RELEASE: begin
                    wait_count <= wait_count - 4'd1;
                    if (wait_count == 4'd0) begin
                        state   <= IDLE;
                        running <= 1'b0;
                        done    <= 1'b1;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ---------------------------------------------------------------- broadcast bus
    // The selects leave reset at 0 and take 1 a cycle later, so they stay
    // on the free clock.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_256 <= 1'b0;
            select_64  <= 1'b0;
        end else begin
            select_256 <= (address[9:8] == 2'd0);
            select_64  <= (address[9:6] == 4'd0);
        end
    end
    always_ff @(posedge bus_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_men    <= 1'b0;
            bist_wen    <= 1'b0;
            bist_ren    <= 1'b0;
            bist_addr   <= '0;
            bist_data   <= 1'b0;
            bist_check  <= 1'b0;
            bist_expect <= 1'b0;
        end else begin
            bist_men    <= (state == MARCH);
            bist_wen    <= (state == MARCH) & ~op_read;
            bist_ren    <= (state == MARCH) & op_read;
            bist_addr   <= address;
            bist_data   <= op_value;
            // for a read the data bit is the expected value, checked one cycle on
            bist_check  <= bist_men & bist_ren;
            bist_expect <= bist_data;
        end
    end

    // macros 0-7 sample caches, 8-15 kernel copies, 16-17 state RAMs
    assign bist_sel = {{2{select_64}}, {8{select_256}}, {8{1'b1}}};

    // ---------------------------------------------------------------- fail capture
    // bist_fail answers a read four cycles after its address left the bus
    always_ff @(posedge bus_clk or negedge rst_n) begin
        if (!rst_n) begin
            address_check  <= '0;
            address_collar <= '0;
            address_group  <= '0;
            address_fail   <= '0;
        end else begin
            address_check  <= bist_addr;
            address_collar <= address_check;
            address_group  <= address_collar;
            address_fail   <= address_group;
        end
    end

    always_ff @(posedge run_clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_flag <= '0;
            for (int m = 0; m < MACROS; m++) begin
                fail_address[m] <= '0;
            end
        end else if (start_event) begin
            fail_flag <= '0;
            for (int m = 0; m < MACROS; m++) begin
                fail_address[m] <= '0;
            end
        end else if (running) begin
            for (int m = 0; m < MACROS; m++) begin
                if (bist_fail[m] && !fail_flag[m]) begin
                    fail_flag[m]    <= 1'b1;
                    fail_address[m] <= address_fail;
                end
            end
        end
    end

    always_comb begin
        for (int m = 0; m < MACROS; m++) begin
            result[11*m]          = fail_flag[m];
            result[11*m+1 +: 10]  = fail_address[m];
        end
    end

    // ---------------------------------------------------------------- active flag
    // Kept up a few cycles past an aborted run, so the gated lane clocks run
    // while the collars release their macros. The trail is on the core reset
    // because a TAP reset clears the controller at once.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            active_trail <= '0;
        end else begin
            active_trail <= {active_trail[2:0], running};
        end
    end

    assign bist_active = running | (|active_trail);

    // The control domain takes the flag through a synchronizer, so it gets
    // a registered copy that cannot glitch as running hands over to the trail.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bist_busy <= 1'b0;
        end else begin
            bist_busy <= bist_active;
        end
    end

endmodule
