..
   ----------------------------------------------------------------
   clock_tree.rst
   Run record of the core clock tree across the kernel wall
   ----------------------------------------------------------------

==========================================
Core Clock Tree Across the Kernel Wall
==========================================

1  The miss
===========

Sign-off's timing group (``signoff run --only timing``) on the layout of run
``final RTL`` (flow of commit ``266e8f5``) passed slack, electrical and the
constraint checks but failed port skew at every corner of func and mbist::

    fail port_skew/func/slow_1p08V_125C/clk_core: 0.89137 ns (at most 0.5),
        g_lane[5].u_lane.u_core.sm_din_q[39]$_DFF_PN0_/CLK at 3.714, mean 2.822;
        4 of 392 port registers over

The sample-memory input registers of the lanes take fill data from the
fill port, so they are port registers. Lane 5's registers sit below
``clkbuf_8_8__f_clk`` (south face of the wall, y = 1130 um), which is driven
over ``clknet_7_5__f_clk`` by a buffer on the north face (y = 1410 um). The
net's pins span 504 um, but the router took it round the wall's west end,
4,304 um long. Lane 6's kernel input registers sit behind
``clknet_12_1__f_clk``, routed the same way (6,265 um for a span of 542 um),
which also gave the latest core registers (4.07 ns against a mean of
2.72 ns) and the routed layout's worst hold miss. The tree builder joins
sinks on both sides of the wall, and the gaps of the wall are full of signal
nets by the time clock nets are routed.

2  Trials
=========

Three changes were tried on this layout. Each is kept out of the flow but
the last.

===============================================  ==========================================
Change                                           Result
===============================================  ==========================================
Scan chain ends moved, at the ECO, to flops of   The ECO moved 2 of 16 chain ends. Sign-off
the south band clocked nearest the mean          still found 4 port registers over (0.902
                                                 ns), since the late port registers are also
                                                 fill-data registers; the cause is the tree.
Longest lengths on clock nets (pins' half        Global routing was unchanged (total wire
perimeter plus 1 mm) before global routing       length 15,518,542 um with and without).
                                                 Detailed routing shortened
                                                 ``clknet_12_1__f_clk`` to 1,168 um and left
                                                 ``clknet_7_5__f_clk`` at 4,304 um.
Core clock net split into a north and a south    In a trial of clock tree synthesis and
half before the tree, each behind a buffer at    global routing on the placed database, no
the wall's west end (``flow/clock_split.tcl``)   net of the core tree crossed the wall away
                                                 from the west region but two of 713 and 540
                                                 um, besides the gatherer's gated nets in the
                                                 east strip.
===============================================  ==========================================

3  Result
=========

The split was taken into the flow (commit ``dac3e18``, run ``clock split``
in ``runs/README.rst``). The tree has 411 sinks of the core clock's own net
north of the wall and 500 south of it, the rest behind clock gates. The
routed layout read func setup +0.304 ns and slow hold +0.011 ns before the
ECO, against -0.319 ns and -1.104 ns with the single tree. Sign-off's timing
group on this layout before the ECO's wall repeaters passed clocks::

    port_skew/func/slow_1p08V_125C/clk_core: 0.13396 ns (at most 0.5),
        u_gather.out_data[117]$_DFF_PN0_/CLK at 2.616, mean 2.482;
        0 of 392 port registers over

with setup +0.249 ns and hold +0.025 ns, and failed only three slew pins,
which the ECO's wall repeaters now mend (record ``eco.rst``).
