// ----------------------------------------------------------------
// rauma_sample_pkg.sv
// Sample source and alternate kernel hash
// ----------------------------------------------------------------

`timescale 1ns / 1ps

package rauma_sample_pkg;

  function automatic logic [31:0] hash32(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] h;
    h = a * 32'h9E3779B1 + b * 32'h85EBCA77 + 32'h165667B1;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  // Bits [31:24] carry junk that the fill path must ignore
  function automatic logic [31:0] sample_container(input int track, input logic [31:0] index);
    return hash32(32'(track), index);
  endfunction

  function automatic logic signed [23:0] sample(input int track, input logic [31:0] index);
    logic [31:0] word;
    word = hash32(32'(track), index);
    return word[23:0];
  endfunction

  function automatic logic [63:0] alternate_segment(input int seg);
    logic signed [17:0] c2;
    logic signed [21:0] c1;
    logic signed [23:0] c0;
    logic [31:0] h2, h1, h0;
    h2 = hash32(32'd64, 32'(seg));
    h1 = hash32(32'd65, 32'(seg));
    h0 = hash32(32'd66, 32'(seg));
    c2 = h2[17:0];
    c1 = h1[21:0];
    c0 = h0[23:0];
    if (seg % 32 == 9) begin
      c1 = 22'sh1FFFFF;
      c0 = 24'sh7FFF00;
    end else if (seg % 32 == 25) begin
      c1 = -22'sh200000;
      c0 = -24'sh7FFF00;
    end else if (seg % 16 != 5) begin
      c2 = c2 >>> 3;
      c1 = c1 >>> 5;
      c0 = c0 >>> 5;
    end
    return {c2, c1, c0};
  endfunction

endpackage
