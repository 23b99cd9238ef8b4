// ----------------------------------------------------------------
// rauma_axil_master.sv
// AXI4-Lite master tasks for the register file
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module rauma_axil_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] core_cycle,
  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int TIMEOUT = 3000;

  // ----------------------------------------------------------------
  // Settings and state
  // ----------------------------------------------------------------

  int              ready_delay_max = 0;
  int              skew_max        = 0;
  int              errors;
  int              transactions;
  int              longest;
  logic [15:0]     longest_addr;
  longint unsigned issue_cycle;
  longint unsigned done_cycle;
  string           first_error;

  initial begin
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready = 0;
    arvalid = 0;
    araddr = '0;
    rready = 0;
    errors = 0;
    transactions = 0;
    longest = 0;
    longest_addr = '0;
    issue_cycle = 0;
    done_cycle = 0;
    first_error = "";
  end

  function automatic void fail(input string message);
    errors++;
    if (first_error == "") first_error = message;
    if (errors <= 20) $display("ERROR axi cycle %0d: %s", core_cycle, message);
  endfunction

  task automatic idle_bus();
    awvalid = 0;
    wvalid = 0;
    bready = 0;
    arvalid = 0;
    rready = 0;
  endtask

  // ----------------------------------------------------------------
  // Transfers; lost = 1 when the control reset cut the transaction
  // ----------------------------------------------------------------

  // Outputs change on the falling edge and the slave's outputs are sampled
  // shortly after it, so every handshake is decided well away from the
  // rising edge at which the slave acts on it. Each transfer starts and ends
  // on a falling edge.
  task automatic half_step();
    @(negedge clk);
  endtask

  task automatic settle();
    #(1);
  endtask

  task automatic write_raw(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output bit lost);
    bit aw_done, w_done, aw_take, w_take, b_take;
    int aw_delay, w_delay, wait_cycles, delay;
    resp = 2'b00;
    lost = 0;
    aw_delay = $urandom_range(0, skew_max);
    w_delay = $urandom_range(0, skew_max);
    if ($urandom_range(0, 1) == 0) aw_delay = 0;
    else w_delay = 0;
    aw_done = 0;
    w_done = 0;
    wait_cycles = 0;
    issue_cycle = core_cycle;
    awaddr = addr;
    wdata = data;
    wstrb = strb;
    while (!(aw_done && w_done)) begin
      awvalid = !aw_done && aw_delay == 0;
      wvalid = !w_done && w_delay == 0;
      settle();
      aw_take = awvalid && awready;
      w_take = wvalid && wready;
      half_step();
      if (rst_n !== 1'b1) begin
        idle_bus();
        lost = 1;
        return;
      end
      if (aw_take) aw_done = 1;
      if (w_take) w_done = 1;
      if (aw_delay > 0) aw_delay--;
      if (w_delay > 0) w_delay--;
      wait_cycles++;
      if (wait_cycles > TIMEOUT) begin
        fail($sformatf("write %h: no address or data handshake", addr));
        idle_bus();
        lost = 1;
        return;
      end
    end
    awvalid = 0;
    wvalid = 0;
    delay = $urandom_range(0, ready_delay_max);
    forever begin
      bready = delay == 0;
      settle();
      b_take = bready && bvalid;
      if (b_take) resp = bresp;
      half_step();
      if (rst_n !== 1'b1) begin
        idle_bus();
        lost = 1;
        return;
      end
      if (b_take) break;
      if (delay > 0) delay--;
      wait_cycles++;
      if (wait_cycles > TIMEOUT) begin
        fail($sformatf("write %h: no response", addr));
        idle_bus();
        lost = 1;
        return;
      end
    end
    bready = 0;
    done_cycle = core_cycle;
    transactions++;
    if (wait_cycles > longest) begin
      longest = wait_cycles;
      longest_addr = addr;
    end
  endtask

  task automatic read_raw(input logic [15:0] addr, output logic [31:0] data,
                          output logic [1:0] resp, output bit lost);
    bit ar_take, r_take;
    int wait_cycles, delay;
    data = '0;
    resp = 2'b00;
    lost = 0;
    wait_cycles = 0;
    issue_cycle = core_cycle;
    araddr = addr;
    arvalid = 1;
    forever begin
      settle();
      ar_take = arvalid && arready;
      half_step();
      if (rst_n !== 1'b1) begin
        idle_bus();
        lost = 1;
        return;
      end
      if (ar_take) break;
      wait_cycles++;
      if (wait_cycles > TIMEOUT) begin
        fail($sformatf("read %h: no address handshake", addr));
        idle_bus();
        lost = 1;
        return;
      end
    end
    arvalid = 0;
    delay = $urandom_range(0, ready_delay_max);
    forever begin
      rready = delay == 0;
      settle();
      r_take = rready && rvalid;
      if (r_take) begin
        data = rdata;
        resp = rresp;
      end
      half_step();
      if (rst_n !== 1'b1) begin
        idle_bus();
        lost = 1;
        return;
      end
      if (r_take) break;
      if (delay > 0) delay--;
      wait_cycles++;
      if (wait_cycles > TIMEOUT) begin
        fail($sformatf("read %h: no data", addr));
        idle_bus();
        lost = 1;
        return;
      end
    end
    rready = 0;
    done_cycle = core_cycle;
    transactions++;
    if (wait_cycles > longest) begin
      longest = wait_cycles;
      longest_addr = addr;
    end
  endtask

  // Write and read presented in the same cycle
  task automatic write_read_raw(input logic [15:0] waddr, input logic [31:0] wvalue,
                                input logic [15:0] raddr, output logic [1:0] wresp,
                                output logic [31:0] rvalue, output logic [1:0] rresp_out,
                                output bit write_first);
    bit aw_done, w_done, ar_done, b_done, r_done;
    bit aw_take, w_take, ar_take, b_take, r_take;
    int wait_cycles;
    aw_done = 0;
    w_done = 0;
    ar_done = 0;
    b_done = 0;
    r_done = 0;
    write_first = 0;
    wait_cycles = 0;
    wresp = 2'b00;
    rvalue = '0;
    rresp_out = 2'b00;
    issue_cycle = core_cycle;
    awaddr = waddr;
    wdata = wvalue;
    wstrb = 4'hF;
    araddr = raddr;
    while (!(b_done && r_done)) begin
      awvalid = !aw_done;
      wvalid = !w_done;
      arvalid = !ar_done;
      bready = !b_done;
      rready = !r_done;
      settle();
      aw_take = awvalid && awready;
      w_take = wvalid && wready;
      ar_take = arvalid && arready;
      b_take = bready && bvalid;
      r_take = rready && rvalid;
      if (b_take) begin
        wresp = bresp;
        if (!r_done) write_first = 1;
      end
      if (r_take) begin
        rvalue = rdata;
        rresp_out = rresp;
      end
      half_step();
      aw_done |= aw_take;
      w_done |= w_take;
      ar_done |= ar_take;
      b_done |= b_take;
      r_done |= r_take;
      wait_cycles++;
      if (wait_cycles > TIMEOUT || rst_n !== 1'b1) begin
        fail("write with read: no completion");
        break;
      end
    end
    idle_bus();
    transactions += 2;
  endtask

  // ----------------------------------------------------------------
  // Request queues served by one process
  // ----------------------------------------------------------------

  // Callers only queue a request and wait for its ticket: the transfer code
  // then exists once, instead of once per call site.
  typedef struct packed {
    logic [1:0]  op;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    logic [15:0] addr2;
    logic [31:0] ticket;
  } request_t;

  typedef struct packed {
    logic [31:0] data;
    logic [1:0]  resp;
    logic        lost;
    logic [63:0] issue;
    logic [1:0]  resp2;
    logic        write_first;
  } result_t;

  localparam logic [1:0] OP_READ  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_BOTH  = 2'd2;

  request_t urgent_queue [$];
  request_t normal_queue [$];
  result_t  results [int];
  int       next_ticket = 0;

  task automatic transfer(input request_t request, input bit urgent, output result_t result);
    int ticket;
    ticket = next_ticket++;
    request.ticket = 32'(ticket);
    if (urgent) urgent_queue.push_back(request);
    else normal_queue.push_back(request);
    while (!results.exists(ticket)) @(posedge clk);
    result = results[ticket];
    results.delete(ticket);
  endtask

  initial begin
    request_t request;
    result_t result;
    forever begin
      @(negedge clk);
      while (rst_n === 1'b1 && (urgent_queue.size() != 0 || normal_queue.size() != 0)) begin
        // Indexing and delete rather than pop_front in both arms: the simulator
        // was seen to evaluate both pops when they were written that way.
        if (urgent_queue.size() != 0) begin
          request = urgent_queue[0];
          urgent_queue.delete(0);
        end else begin
          request = normal_queue[0];
          normal_queue.delete(0);
        end
        result = '0;
        case (request.op)
          OP_READ:  read_raw(request.addr, result.data, result.resp, result.lost);
          OP_WRITE: write_raw(request.addr, request.data, request.strb, result.resp, result.lost);
          default:  write_read_raw(request.addr, request.data, request.addr2, result.resp,
                                   result.data, result.resp2, result.write_first);
        endcase
        result.issue = issue_cycle;
        results[int'(request.ticket)] = result;
      end
    end
  end

  task automatic write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       input bit urgent, output logic [1:0] resp, output bit lost,
                       output logic [63:0] issue);
    request_t request;
    result_t result;
    request = '0;
    request.op = OP_WRITE;
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    transfer(request, urgent, result);
    resp = result.resp;
    lost = result.lost;
    issue = result.issue;
  endtask

  task automatic read(input logic [15:0] addr, input bit urgent, output logic [31:0] data,
                      output logic [1:0] resp, output bit lost);
    request_t request;
    result_t result;
    request = '0;
    request.op = OP_READ;
    request.addr = addr;
    transfer(request, urgent, result);
    data = result.data;
    resp = result.resp;
    lost = result.lost;
  endtask

  task automatic write_read(input logic [15:0] waddr, input logic [31:0] wvalue,
                            input logic [15:0] raddr, output logic [1:0] wresp,
                            output logic [31:0] rvalue, output logic [1:0] rresp_out,
                            output bit write_first);
    request_t request;
    result_t result;
    request = '0;
    request.op = OP_BOTH;
    request.addr = waddr;
    request.data = wvalue;
    request.addr2 = raddr;
    transfer(request, 1'b0, result);
    wresp = result.resp;
    rvalue = result.data;
    rresp_out = result.resp2;
    write_first = result.write_first;
  endtask

endmodule
