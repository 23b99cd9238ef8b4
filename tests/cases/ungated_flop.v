/* One flop behind a clock gate and one on a buffered free clock */
module rauma_src(clk, rst_n, enable, d, q);
  input clk;
  input rst_n;
  input enable;
  input [1:0] d;
  output [1:0] q;
  wire gclk;
  wire clk_buffered;
  sg13g2_slgcp_1 \u_fetch.u_gate.u_cell  (
    .GCLK(gclk),
    .CLK(clk),
    .GATE(enable),
    .SCE(1'b0)
  );
  sg13g2_dfrbpq_1 \u_fetch.held_q[0]$_DFF_PN0_  (
    .Q(q[0]),
    .CLK(gclk),
    .D(d[0]),
    .RESET_B(rst_n)
  );
  sg13g2_buf_1 \u_sequencer.clock_buffer  (
    .X(clk_buffered),
    .A(clk)
  );
  sg13g2_dfrbpq_1 \u_sequencer.free_q$_DFF_PN0_  (
    .Q(q[1]),
    .CLK(clk_buffered),
    .D(d[1]),
    .RESET_B(rst_n)
  );
endmodule
