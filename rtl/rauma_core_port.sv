// ----------------------------------------------------------------
// rauma_core_port.sv
// Core side of the host handshake and address decode
// ----------------------------------------------------------------

module rauma_core_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         req,
  input  logic         req_write,
  input  logic [15:0]  req_addr,
  input  logic [31:0]  req_wdata,
  input  logic [7:0]   req_kseg_addr,
  input  logic [63:0]  req_kseg_data,
  output logic         ack,
  output logic [31:0]  ack_rdata,
  output logic         ack_err,
  output logic [63:0]  ack_kseg_rdata,

  output logic         host_valid,
  output logic         host_busy,
  output logic         host_write,
  output logic [15:0]  host_addr,
  output logic [31:0]  host_wdata,
  input  logic         host_done,
  input  logic [31:0]  host_rdata,
  input  logic         host_err,

  output logic         kw_valid,
  output logic [7:0]   kw_addr,
  output logic [63:0]  kw_data,
  output logic         kr_valid,
  output logic [7:0]   kr_addr,
  input  logic         kr_done,
  input  logic [63:0]  kr_data,

  input  logic         bist_active,
  input  logic [63:0]  motion_mask,
  input  logic [3:0]   commit_pending,
  input  logic [7:0]   lane_busy,
  input  logic [63:0]  muted,
  input  logic [63:0]  cued,
  input  logic [31:0]  frame_count,
  input  logic [31:0]  mem_enables,
  input  logic [31:0]  mem_host_enables,
  input  logic [127:0] lane_cycles,

  input  logic         frame_done,
  input  logic         strobe_err,
  input  logic         mute_event,
  input  logic         cue_event,
  output logic         core_moving,
  output logic         core_commit_busy,
  output logic [3:0]   event_toggle
);

  // ---------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------

  localparam logic [15:0] ADDR_COMMIT      = 16'h0010;
  localparam logic [15:0] ADDR_KSEG_WRITE  = 16'h0020;
  localparam logic [15:0] ADDR_KSEG_READ   = 16'h0024;
  localparam logic [15:0] ADDR_MUTED_LO    = 16'h0040;
  localparam logic [15:0] ADDR_MUTED_HI    = 16'h0044;
  localparam logic [15:0] ADDR_CUED_LO     = 16'h0048;
  localparam logic [15:0] ADDR_CUED_HI     = 16'h004C;
  localparam logic [15:0] ADDR_FRAME_COUNT = 16'h0050;
  localparam logic [15:0] ADDR_MEM_ENABLES = 16'h0054;
  localparam logic [15:0] ADDR_MEM_HOST    = 16'h0058;

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_DECODE,
    PORT_HOST,
    PORT_KERNEL,
    PORT_RESPOND,
    PORT_HOLD
  } port_state_t;

  // ---------------------------------------------------------------
  // Request synchronizer
  // ---------------------------------------------------------------

  logic req_synced;

  rauma_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_synced)
  );

  // ---------------------------------------------------------------
  // Captured request
  // ---------------------------------------------------------------

  // The payload is held by the control side while req is high, so it is
  // stable by the time the synchronized req is seen.
  port_state_t state;
  logic        op_write;
  logic [15:0] op_addr;
  logic [31:0] op_wdata;
  logic        capture_clk;
  logic        access_clk;

  rauma_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (req_synced & ~ack),
    .test_enable (test_mode),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_write <= 1'b0;
      op_addr  <= '0;
      op_wdata <= '0;
      kw_addr  <= '0;
      kw_data  <= '0;
    end else if (state == PORT_IDLE && req_synced && !ack) begin
      op_write <= req_write;
      op_addr  <= req_addr;
      op_wdata <= req_wdata;
      kw_addr  <= req_kseg_addr;
      kw_data  <= req_kseg_data;
    end
  end

  assign kr_addr    = kw_addr;
  assign host_busy  = (state != PORT_IDLE);
  assign host_write = op_write;
  assign host_addr  = op_addr;
  assign host_wdata = op_wdata;

  // ---------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------

  logic        to_sequencer;
  logic        kernel_write;
  logic        kernel_read;
  logic        kernel_refused;
  logic        local_read;
  logic [31:0] local_rdata;
  logic [2:0]  lane_index;

  assign to_sequencer   = (op_addr == ADDR_COMMIT) | (op_addr[15:11] == 5'b00010);
  assign kernel_write   = op_write & (op_addr == ADDR_KSEG_WRITE);
  assign kernel_read    = op_write & (op_addr == ADDR_KSEG_READ);
  assign kernel_refused = core_moving | core_commit_busy | (|lane_busy);
  assign lane_index     = op_addr[4:2];

  always_comb begin
    local_read  = ~op_write;
    local_rdata = '0;
    if (op_addr[15:5] == 11'h003)
      local_rdata = {16'd0, lane_cycles[16 * lane_index +: 16]};
    else begin
      case (op_addr)
        ADDR_MUTED_LO:    local_rdata = muted[31:0];
        ADDR_MUTED_HI:    local_rdata = muted[63:32];
        ADDR_CUED_LO:     local_rdata = cued[31:0];
        ADDR_CUED_HI:     local_rdata = cued[63:32];
        ADDR_FRAME_COUNT: local_rdata = frame_count;
        ADDR_MEM_ENABLES: local_rdata = mem_enables;
        ADDR_MEM_HOST:    local_rdata = mem_host_enables;
        default:          local_read  = 1'b0;
      endcase
    end
  end

  // ---------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------

  // Idle without a request, the sequence holds every register.
  rauma_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (req_synced | (state != PORT_IDLE)),
    .test_enable (test_mode),
    .gclk        (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= PORT_IDLE;
      host_valid     <= 1'b0;
      kw_valid       <= 1'b0;
      kr_valid       <= 1'b0;
      ack            <= 1'b0;
      ack_rdata      <= '0;
      ack_err        <= 1'b0;
      ack_kseg_rdata <= '0;
    end else begin
      kw_valid <= 1'b0;
      kr_valid <= 1'b0;
      case (state)
        PORT_IDLE: begin
          if (req_synced && !ack)
            state <= PORT_DECODE;
        end
        PORT_DECODE: begin
          ack_rdata <= '0;
          ack_err   <= 1'b0;
          state     <= PORT_RESPOND;
          if (bist_active) begin
            ack_err <= 1'b1;
          end else if (to_sequencer) begin
            host_valid <= 1'b1;
            state      <= PORT_HOST;
          end else if (kernel_write || kernel_read) begin
            if (kernel_refused) begin
              ack_err <= 1'b1;
            end else if (kernel_write) begin
              kw_valid <= 1'b1;
              state    <= PORT_KERNEL;
            end else begin
              kr_valid <= 1'b1;
              state    <= PORT_KERNEL;
            end
          end else if (local_read) begin
            ack_rdata <= local_rdata;
          end else begin
            ack_err <= 1'b1;
          end
        end
        PORT_HOST: begin
          if (host_done) begin
            host_valid <= 1'b0;
            ack_rdata  <= host_rdata;
            ack_err    <= host_err;
            state      <= PORT_RESPOND;
          end
        end
        PORT_KERNEL: begin
          if (kr_done) begin
            if (kernel_read)
              ack_kseg_rdata <= kr_data;
            state <= PORT_RESPOND;
          end
        end
        PORT_RESPOND: begin
          ack   <= 1'b1;
          state <= PORT_HOLD;
        end
        default: begin
          if (!req_synced) begin
            ack   <= 1'b0;
            state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------
  // Status levels and event toggles
  // ---------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_moving      <= 1'b0;
      core_commit_busy <= 1'b0;
      event_toggle     <= '0;
    end else begin
      core_moving      <= |motion_mask;
      core_commit_busy <= |commit_pending;
      event_toggle     <= event_toggle ^ {cue_event, mute_event, strobe_err, frame_done};
    end
  end

endmodule
