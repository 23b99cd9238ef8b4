// ----------------------------------------------------------------
// rauma_lane_queue.sv
// Eight-entry descriptor queue
// ----------------------------------------------------------------

module rauma_lane_queue #(
  parameter int WIDTH = 81
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             nonempty,
  output logic [WIDTH-1:0] head
);

  logic [2:0]       wp_q;
  logic [2:0]       rp_q;
  logic [3:0]       cnt_q;
  logic             do_push;
  logic [7:0]       entry_write;
  logic [WIDTH-1:0] entry [8];

  // A push into a full queue is dropped (the sequencer sends at most eight descriptors a frame).
  assign do_push = push && (cnt_q != 4'd8);
  assign nonempty = (cnt_q != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wp_q <= '0;
      rp_q <= '0;
      cnt_q <= '0;
    end else begin
      if (do_push) begin
        wp_q <= wp_q + 3'd1;
      end
      if (pop) begin
        rp_q <= rp_q + 3'd1;
      end
      if (do_push && !pop) begin
        cnt_q <= cnt_q + 4'd1;
      end else if (!do_push && pop) begin
        cnt_q <= cnt_q - 4'd1;
      end
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic             eclk;
    logic [WIDTH-1:0] data_q;

    assign entry_write[e] = do_push && (wp_q == e);

    rauma_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (test_mode),
      .gclk        (eclk)
    );

    // The clock gate is the write enable. In test mode (gate open) the entry loads every cycle; the lane
    // computes only in functional mode.
    always_ff @(posedge eclk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= push_data;
      end
    end

    assign entry[e] = data_q;
  end

  assign head = entry[rp_q];

endmodule
