// ----------------------------------------------------------------
// rauma_tap_driver.sv
// JTAG TAP driver tasks
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module rauma_tap_driver (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  localparam int BITS = 512;

  // ----------------------------------------------------------------
  // Sequences served by one process
  // ----------------------------------------------------------------

  // A caller queues TMS and TDI bit strings and waits for its ticket, so the
  // pins are only ever driven from this module's own process.
  typedef struct packed {
    logic [BITS-1:0] tms_bits;
    logic [BITS-1:0] tdi_bits;
    logic [15:0]     count;
    logic [31:0]     ticket;
  } sequence_t;

  sequence_t       queue [$];
  logic [BITS-1:0] results [int];
  int              next_ticket = 0;

  initial begin
    sequence_t job;
    logic [BITS-1:0] sampled;
    tms = 1;
    tdi = 0;
    forever begin
      @(negedge tck);
      if (queue.size() == 0) continue;
      job = queue[0];
      queue.delete(0);
      sampled = '0;
      // TMS and TDI change on the falling edge, TDO is sampled on the rising edge
      for (int i = 0; i < int'(job.count); i++) begin
        if (i != 0) @(negedge tck);
        tms = job.tms_bits[i];
        tdi = job.tdi_bits[i];
        @(posedge tck);
        #1;
        sampled[i] = tdo;
      end
      results[int'(job.ticket)] = sampled;
    end
  end

  task automatic run(input int count, input logic [BITS-1:0] tms_bits,
                     input logic [BITS-1:0] tdi_bits, output logic [BITS-1:0] tdo_bits);
    sequence_t job;
    int ticket;
    ticket = next_ticket++;
    job.tms_bits = tms_bits;
    job.tdi_bits = tdi_bits;
    job.count = 16'(count);
    job.ticket = 32'(ticket);
    queue.push_back(job);
    while (!results.exists(ticket)) @(posedge tck);
    tdo_bits = results[ticket];
    results.delete(ticket);
  endtask

  // ----------------------------------------------------------------
  // State walks from Run-Test/Idle
  // ----------------------------------------------------------------

  task automatic step(input bit mode, input bit data, output logic sampled);
    logic [BITS-1:0] bits;
    run(1, BITS'(mode), BITS'(data), bits);
    sampled = bits[0];
  endtask

  task automatic reset_logic();
    logic [BITS-1:0] bits;
    run(7, BITS'(7'b0111111), '0, bits);
  endtask

  task automatic idle(input int count);
    logic [BITS-1:0] bits;
    run(count, '0, '0, bits);
  endtask

  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [BITS-1:0] bits;
    // Select-DR, Select-IR, Capture-IR, Shift-IR, four bits, Update-IR, Run-Test/Idle
    run(10, BITS'(10'b0110000011), BITS'({instruction, 4'b0000}), bits);
    captured = bits[7:4];
  endtask

  task automatic shift_dr(input int length, input logic [255:0] data_in, output logic [255:0] data_out);
    logic [BITS-1:0] tms_bits, tdi_bits, bits;
    // Select-DR, Capture-DR, Shift-DR, the bits, Update-DR, Run-Test/Idle
    tms_bits = '0;
    tms_bits[0] = 1;
    tms_bits[length + 2] = 1;
    tms_bits[length + 3] = 1;
    tdi_bits = BITS'(data_in) << 3;
    run(length + 5, tms_bits, tdi_bits, bits);
    data_out = 256'(bits >> 3);
  endtask

endmodule
