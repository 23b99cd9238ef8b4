..
   ----------------------------------------------------------------
   integration.rst
   Rauma-SRC notes for chip integration
   ----------------------------------------------------------------

===========================
Rauma-SRC Integration Notes
===========================

1  Block
========

Rauma-SRC is a hard block, ``rauma_src``, that resamples 64 audio tracks for
four SDI playout channels. The chip gives it a 108 MHz core clock, a 54 MHz
control clock divided from it, the 48 kHz sample strobe, an AXI4-Lite master,
a port of the memory fabric and a supply on TopMetal2. The ports and registers
are defined in the Rauma-SRC Interface, and the function, floorplan and power
grid in the Rauma-SRC Specification.

2  Clocks
=========

The chip provides three clocks.

==========  ==========  ============  =============================================
Port        Frequency   Shift mode    Source
==========  ==========  ============  =============================================
clk         108 MHz     25 MHz        four times the genlocked 27 MHz reference
ctrl_clk    54 MHz      25 MHz        ``clk`` divided by 2 in the chip
tck         20 MHz      20 MHz        test controller, asynchronous
==========  ==========  ============  =============================================

The block assumes no phase between ``ctrl_clk`` and ``clk`` at its pins, and
every transfer between them is synchronized inside it, so the chip does not
need to balance the two. The AXI4-Lite master must be timed against the clock
as it arrives at ``ctrl_clk``. Both clock pins are on the north edge over the
west region. ``clk`` and ``ctrl_clk`` must run while ``rst_n`` or
``ctrl_rst_n`` is low. ``tck`` may be stopped when the TAP is not in use.

3  Resets
=========

Each of ``rst_n``, ``ctrl_rst_n`` and ``trst_n`` is active low, may be
asserted at any time and must stay low for at least 200 ns (Rauma-SRC
Specification, section 8.2). They can be released in any order. At power-up
all three are asserted together.

- The AXI4-Lite master must be reset together with ``ctrl_rst_n``, because a
  transaction in flight is lost.
- A core reset keeps the SRAM contents, so the kernel stays loaded. After it
  the block drops fills for 1,024 core cycles and then requests the windows of
  the tracks that the host locates.
- In the shift and mbist modes (``test_mode`` = 1) the reset synchronizers are
  bypassed, and a reset released there takes effect at once. Resets should be
  released in those modes only while the block has no traffic.

4  Sample Strobe
================

The strobe is a pulse synchronous to ``clk``, high for at least one cycle,
whose rising edge starts a frame every 2,250 core cycles. The block ignores a
rising edge that comes less than 1,696 cycles after the last accepted one and
reports it in IRQ_STATUS.STROBE_ERR. The eight output beats follow in a slot
that does not depend on the load, and the embedder samples the last one 1,697
cycles after the edge at which the strobe was first sampled high. The limit
is 1,700 cycles.

5  Port Timing
==============

The chip's logic outside the block may use the share of the clock period
given below, as input and output delay at the block's pins. The minimum
delay is 0 ns for every port. Ports are modeled with a ``sg13g2_buf_4``
driver and a 20 fF load.

=======================  ==========  ============  ====================  ===================
Ports                    Clock       Modes         Chip's share          Block's share
=======================  ==========  ============  ====================  ===================
req_*, fill_*            clk_core    func, mbist   4.6 ns in and out     4.66 ns of 9.259
out_*                    clk_core    func, mbist   3.7 ns out            5.56 ns of 9.259
strobe                   clk_core    func, mbist   4.2 ns in             5.06 ns of 9.259
s_axil_*, irq            clk_ctrl    func, mbist   8.3 ns in and out     10.22 ns of 18.518
tdi, tms, tdo            tck         all           20 ns in and out      30 ns of 50
scan_in, scan_out        both        shift         16 ns in and out      24 ns of 40
=======================  ==========  ============  ====================  ===================

The block's share includes the 280 ps setup uncertainty. ``tdo`` is launched
on the falling edge of ``tck``, so its own share is 5 ns. The resets,
``test_mode`` and ``scan_en`` are asynchronous or static. ``test_mode`` and
``scan_en`` change only while the block is idle, and ``test_mode`` must stay 1
through a BIST run.

6  Power Feed
=============

The chip feeds each rail, VDD and VSS, at six taps on TopMetal2, three on the
north edge and three on the south edge, at one sixth, one half and five sixths
of the core width. Each tap, 20 um wide, lands on the block's TopMetal1 bar
for its rail. Two bars of 14 um run in the margin along each of the north and
south edges. The outer bar is VDD on the north edge and VSS on the south
edge. The block's grid is designed and analyzed from these twelve points
alone.

The block's static IR drop limit is 2 % per rail at 1.25 times full-load
power. This is the block's share only, and the drop in the chip's TopMetal2
and beyond adds to it. Full-load current is estimated at 133 mA per rail at
1.20 V, and is not yet measured.

7  Outline, Pins and Layers
===========================

The block is a rectangle, long west to east, of about 3.89 mm by 2.65 mm,
with a core of 3.85 mm by 2.57 mm (estimate, fixed at RTL freeze). Its pins
are on the following edges.

=====  ================================================================  =======
Edge   Ports                                                             Layer
=====  ================================================================  =======
North  clocks, resets, strobe, AXI4-Lite, ``irq``, over the west region  Metal2,
                                                                         Metal4
West   block requests and fills                                          Metal3
East   output beats                                                      Metal3
South  TAP, ``test_mode``, ``scan_en``, scan chains, under the west      Metal2,
       region                                                            Metal4
=====  ================================================================  =======

The block uses Metal1 to Metal5 for signals and Metal1, Metal5 and TopMetal1
for its grid, and obstructs those layers over its whole outline. TopMetal2 is
reserved for the chip.

8  Test
=======

8.1  Scan
---------

The block has 17 scan chains, chains 0 to 15 on ``clk`` and chain 16 on
``ctrl_clk``, with inputs ``scan_in[16:0]`` and outputs ``scan_out[16:0]``. Shift runs at
25 MHz on both clocks with ``test_mode`` = 1 and ``scan_en`` = 1. Capture uses
``test_mode`` = 1 and ``scan_en`` = 0. The TAP's flops and the first stage of
each synchronizer are not scanned.

8.2  Memory BIST
----------------

The block's TAP is its own, with a 4-bit instruction register and IDCODE
0x0525C0DB, and the chip chains or selects it from its test controller. The
memory BIST is run as follows.

1. Set ``test_mode`` = 1 and ``scan_en`` = 0, with ``clk`` at 108 MHz.
2. Load instruction 0x8 (MBIST_CTRL), shift a 1 and pass Update-DR.
3. Load instruction 0x9 (MBIST_STATUS) and read it until DONE is 1, which
   takes about 95 us.
4. Read FAIL and ADDR of each macro from the same register.
5. Set ``test_mode`` = 0 and apply a core reset.
6. Reload the kernel, all 256 segments, through the register file.

The BIST overwrites every macro, so the outputs have no meaning from the start
of the run until the core reset, and the kernel must be reloaded before any
track is played. A core reset during the run makes its verdict invalid.
