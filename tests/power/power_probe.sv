// ----------------------------------------------------------------
// power_probe.sv
// Frame times, host accesses and SRAM enables
// ----------------------------------------------------------------

`timescale 1ns / 1ps

// ---------------------------------------------------------------- bench probe

module power_probe;

  real         window_from_ns = -1.0;
  longint      window_cycles = 0;
  longint      host_reads = 0;
  longint      host_writes = 0;
  bit          read_open = 0;
  bit          write_open = 0;
  bit          host_open;
  logic        strobe_seen = 0;

  function automatic bit core_address(input logic [15:0] address);
    return address == 16'h0010 || address == 16'h0020 || address == 16'h0024 ||
           (address >= 16'h0040 && address < 16'h0080) || address >= 16'h1000;
  endfunction

  initial begin
    void'($value$plusargs("power_from_ns=%f", window_from_ns));
    if (window_from_ns >= 0.0) $display("POWER window_from_ns %0.3f", window_from_ns);
  end

  assign host_open = read_open || write_open;

  // Core cycles and strobes
  always @(posedge rauma_tb.clk) begin
    if (window_from_ns >= 0.0 && $realtime >= window_from_ns) window_cycles++;
    if (rauma_tb.strobe && !strobe_seen)
      $display("POWER strobe %0d %0.3f", rauma_tb.cycle, $realtime);
    strobe_seen <= rauma_tb.strobe;
  end

  // Host transactions that reach the core side; each stays open from its
  // address until its response.
  always @(posedge rauma_tb.ctrl_clk) begin
    if (rauma_tb.s_axil_arvalid && !read_open && core_address(rauma_tb.s_axil_araddr)) begin
      read_open <= 1;
      if (window_from_ns >= 0.0 && $realtime >= window_from_ns) host_reads++;
    end
    if (rauma_tb.s_axil_rvalid && rauma_tb.s_axil_rready) read_open <= 0;
    if (rauma_tb.s_axil_awvalid && !write_open && core_address(rauma_tb.s_axil_awaddr)) begin
      write_open <= 1;
      if (window_from_ns >= 0.0 && $realtime >= window_from_ns) host_writes++;
      if (rauma_tb.s_axil_awaddr == 16'h0010) $display("POWER commit %0d %0.3f", rauma_tb.cycle, $realtime);
    end
    if (rauma_tb.s_axil_bvalid && rauma_tb.s_axil_bready) write_open <= 0;
  end

  final begin
    $display("POWER end %0d %0.3f", rauma_tb.cycle, $realtime);
    $display("POWER period_ns %0.4f", rauma_tb.period_ns);
    $display("POWER window_cycles %0d", window_cycles);
    $display("POWER host_accesses %0d reads %0d writes", host_reads, host_writes);
  end

endmodule

// ---------------------------------------------------------------- macro counter

// Bound into every SRAM macro. Enabled cycles are counted on the core
// clock, accesses on the macro's own (gated) clock.
module power_macro_count (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic A_BIST_EN
);

  longint enabled = 0;
  longint outside_host = 0;
  longint reads = 0;
  longint writes = 0;
  longint bist = 0;
  longint unknown = 0;

  always @(posedge rauma_tb.clk) begin
    if (power_probe.window_from_ns >= 0.0 && $realtime >= power_probe.window_from_ns) begin
      if ($isunknown({A_MEN, A_BIST_EN})) unknown++;
      if (A_MEN === 1'b1) enabled++;
      if (A_MEN === 1'b1 && !power_probe.host_open) outside_host++;
      if (A_BIST_EN === 1'b1) bist++;
    end
  end

  always @(posedge A_CLK) begin
    if (power_probe.window_from_ns >= 0.0 && $realtime >= power_probe.window_from_ns &&
        A_MEN === 1'b1) begin
      if (A_WEN === 1'b1) writes++;
      else if (A_REN === 1'b1) reads++;
    end
  end

  final $display("POWER macro %m enabled %0d outside_host %0d reads %0d writes %0d bist %0d unknown %0d",
                 enabled, outside_host, reads, writes, bist, unknown);

endmodule

bind RM_IHPSG13_1P_1024x64_c2_bm_bist power_macro_count u_power_count (.*);
bind RM_IHPSG13_1P_256x64_c2_bm_bist  power_macro_count u_power_count (.*);
bind RM_IHPSG13_1P_64x64_c2_bm_bist   power_macro_count u_power_count (.*);
