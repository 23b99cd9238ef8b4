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

The layout figures below come from run ``release``, the RTL of commit
``95e438a`` laid out by the flow and ECO of commit ``1057294``. They were
read from its hand-off views (section 9) and must be read again from the
views of any later layout. The few figures that belong to the earlier run
``clock split`` name it.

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

2.1  Insertion Delay
--------------------

The insertion delay of a clock is its arrival at a register or SRAM clock
pin, measured from the block's clock pin, midway between the early and the
late arrival, so that the 5 % derates cancel. Each corner is timed with its
own Liberty and parasitics (wire capacitance 1.12 times nominal at the slow
corner and 0.88 times at the fast one). The Rauma-SRC Power, IR Drop and
Clock Figures, section 5, times the slow corner with nominal parasitics, and
so reads the core registers 0.13 ns earlier. The figures of run ``release``
are given below.

=========  =========  ======  ==============================  ==============================
Clock      Sinks      Count   Slow: min, mean, max (ns)       Fast: min, mean, max (ns)
=========  =========  ======  ==============================  ==============================
clk_core   registers  29,110  2.957, 3.133, 3.440             1.320, 1.398, 1.556
clk_core   SRAMs      18      2.778, 2.815, 2.896             1.252, 1.270, 1.299
clk_ctrl   registers  277     0.823, 0.833, 0.848             0.379, 0.386, 0.393
tck        registers  222     0.605, 0.611, 0.624             0.269, 0.272, 0.285
=========  =========  ======  ==============================  ==============================

2.2  Port Registers
-------------------

The port budgets of section 5 count from the clock's arrival at one named
register of the block, the one nearest the mean register arrival at every
corner (section 9.2). The chip's clock tree must therefore treat each clock
pin as a sink whose insertion delay is the mean of the table above, and
allow for the spread of the port registers around it. A port register is a
register whose D is reached from an input, or whose Q reaches an output,
through logic alone. The spread of run ``release`` is given below, as the
earliest and latest port register less the mean.

=========  =====  ======================  ======================  ===========
Clock      Count  Slow (ns)               Fast (ns)               Skew, slow
=========  =====  ======================  ======================  ===========
clk_core   376    -0.113 to +0.142        -0.036 to +0.077        0.255 ns
clk_ctrl   96     -0.009 to +0.007        -0.007 to +0.007        0.017 ns
tck        10     -0.006 to +0.012        -0.002 to +0.012        0.018 ns
=========  =====  ======================  ======================  ===========

The reference registers of run ``release`` lie within 1.3 ps of the mean at
the slow and fast corners
(``g_lane[5].u_lane.u_core.u_queue.g_entry[6].data_q[48]$_DFF_PN0_`` for
``clk_core``). Sign-off measures its own port-register skew, and on run
``clock split`` read 0.132 ns for ``clk_core`` at the slow corner against a
limit of 0.5 ns.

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

The chip's share counts from the clock's arrival at the block's reference
register (section 2.2), not from the clock pin. The block's share includes
the 280 ps setup uncertainty. ``tdo`` is launched on the falling edge of
``tck``, so its own share is 5 ns. The resets,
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
and beyond adds to it. The rail currents, the tap positions and the block's
drop are given in the Rauma-SRC Power, IR Drop and Clock Figures, section 4.
On run ``release`` the block takes 136.3 mW at full load at the typical
corner, and its worst static drop from the six taps of each rail is 6.66 mV
(0.56 %) on VDD and 6.33 mV (0.53 %) on VSS, against 1.6 % at full load.

7  Outline, Pins and Layers
===========================

The block is a rectangle of 3765.60 um by 2563.46 um, long from west to
east, with its origin at the south-west corner (hand-off LEF of run
``release``). The core takes 3725.28 um by 2479.68 um of it. Every signal
pin is a shape on the outline, placed by port group as the table below gives
it.
The position is that of the pin's centre along its edge, from the west edge
for the north and south edges and from the south edge for the west and east
edges.

==========================================  =====  =====  ================  ===================
Ports                                       Pins   Edge   Layer             Position (um)
==========================================  =====  =====  ================  ===================
``out_data``, ``out_beat``, ``out_valid``     196  East   Metal3            78.54 to 2491.02
``req_*``                                      44  West   Metal3            1291.50 to 1327.62
``fill_*``                                    140  West   Metal3            837.90 to 1271.34
``strobe``                                      1  North  Metal4            183.84
``clk``                                         1  North  Metal2            239.52
``s_axil_*``, ``irq``                         115  North  Metal2, Metal4    390.24 to 484.32
``ctrl_clk``                                    1  North  Metal4            444.00
``rst_n``, ``ctrl_rst_n``                       2  North  Metal4            483.36, 484.32
``scan_in``, ``scan_out``                      34  South  Metal2, Metal4    105.12 to 484.32
``tck``, ``tms``, ``tdi``, ``tdo``,             7  South  Metal2, Metal4    469.92 to 477.60
``trst_n``, ``test_mode``, ``scan_en``
==========================================  =====  =====  ================  ===================

The supplies VDD and VSS are pins on TopMetal1, the bars and straps that the
chip's TopMetal2 taps land on (section 6). The block uses Metal1 to Metal5 for
signals and Metal1, Metal5 and TopMetal1 for its grid, and its LEF obstructs
Metal1 to TopMetal1 over the whole outline. TopMetal2 is reserved for the
chip. The LEF gives each signal pin its antenna areas.

8  Test
=======

The procedures below are those that the gate-level runs of the routed
netlist apply (``make gate``). The runs are at zero delay, so they show the
sequences and the structure, not the timing at speed.

8.1  Scan
---------

The block has 17 scan chains, chains 0 to 15 on ``clk`` and chain 16 on
``ctrl_clk``, with inputs ``scan_in[16:0]`` and outputs ``scan_out[16:0]``.
Shift runs with ``test_mode`` = 1, ``scan_en`` = 1 and every reset port high,
with ``clk`` and ``ctrl_clk`` clocked together at 25 MHz. Each bit appears at
``scan_out[k]`` one chain length after it was shifted into ``scan_in[k]``.
Capture uses ``test_mode`` = 1 and ``scan_en`` = 0. The TAP's flops and the
first stage of each synchronizer are not scanned. The second stages of the
three reset synchronizers are scanned, and with ``test_mode`` = 1 a 0 in them
resets nothing. The chain lengths of run ``release`` are given below.

==========================  ==============
Chains                      Length (flops)
==========================  ==============
0 to 6, 8 to 14 (clk)       1,819
7 and 15 (clk)              1,820
16 (ctrl_clk)               267
Total                       29,373
==========================  ==============

The scan run of that netlist shifted 5,533 cycles through all 17 chains,
measured every length as above and found no mismatch. Capture cycles were
not simulated.

8.2  Memory BIST
----------------

The block's TAP is its own, with a 4-bit instruction register and IDCODE
0x0525C0DB, and the chip chains or selects it from its test controller. The
memory BIST is run as follows.

1. Set ``test_mode`` = 1 and ``scan_en`` = 0, with ``clk`` at 108 MHz and
   ``ctrl_clk`` at 54 MHz, and release all three resets.
2. Check the instruction capture (``01``) and the IDCODE.
3. Load instruction 0x8 (MBIST_CTRL), shift a 1 and pass Update-DR.
4. Load instruction 0x9 (MBIST_STATUS) and read it until DONE is 1 and
   RUNNING is 0, which takes about 96 us.
5. Shift out the whole 200-bit register and read FAIL and ADDR of each macro.
6. Set ``test_mode`` = 0 and apply a core reset.
7. Reload the kernel, all 256 segments, through the register file.

The BIST overwrites every macro, so the outputs have no meaning from the start
of the run until the core reset, and the kernel must be reloaded before any
track is played. A core reset during the run makes its verdict invalid. The
register layout and the macro numbering are those of the Rauma-SRC
Interface, section 7. On the netlist of run ``release`` the BIST run
reported DONE 96.1 us after the start request, after 39 polls at 20 MHz
``tck`` (one every 40 cycles), with every FAIL bit 0. Each macro saw ten
accesses per word (March C-). A stuck read data bit in any one macro set its
own FAIL bit alone.

9  Hand-off Views
=================

9.1  Files
----------

``make views`` writes the views into ``build/views`` from the final layout,
and ``make views-check`` reads them back (section 9.3). The files are listed
below.

==============================  ===============================================
File                            Content
==============================  ===============================================
``rauma_src.gds``               Layout, with the SRAM macros merged
``rauma_src.lef``               Abstract: outline, pins, antenna areas and
                                obstructions
``rauma_src_slow.lib``          Timing model at 1.08 V, 125 C
``rauma_src_typ.lib``           Timing model at 1.20 V, 25 C
``rauma_src_fast.lib``          Timing model at 1.32 V, -40 C
``rauma_src.v``                 Routed netlist, flat
``rauma_src_slow.spef``         Parasitics, wire capacitance 1.12 times nominal
``rauma_src_typ.spef``          Parasitics, nominal
``rauma_src_fast.spef``         Parasitics, wire capacitance 0.88 times nominal
``rauma_src_func.sdc``          Constraints of the func mode
``rauma_src_shift.sdc``         Constraints of the shift mode
``rauma_src_mbist.sdc``         Constraints of the mbist mode
==============================  ===============================================

Each timing model is written in a session of its own, with its corner's
Liberty and parasitics, so that no corner's delays reach another's view. The
models describe the func mode: ``test_mode`` and ``scan_en`` are held at 0,
so the scan inputs and the test controls carry no arcs. The shift and mbist
modes are timed flat, with the netlist, the parasitics of the corner and the
mode's SDC. The models do not hold the clock uncertainty, and they agree
with flat timing when timed with the block's derates and uncertainty, which
the chip applies in its own constraints. The reset inputs must be
timed from the netlist, because the views are optimistic for them (section
9.3).

9.2  Constraints
----------------

Each SDC stands alone and holds the clocks, uncertainty, derates, case
analysis, port drivers and loads, port budgets and the crossing and reset
exceptions with their reasons. It is generated by ``make views`` from the
project's own constraints of the mode, and the copy in
``constraints/handoff`` is committed with each layout. Where the project's
constraints measure the mean clock arrival at the registers, the hand-off
SDC names the register nearest that mean at every corner, so its port
budgets count from that register's clock pin (section 2.2). Each mode's
case analysis is given below.

=====  ===============  =============  ==============================================
Mode   ``test_mode``    ``scan_en``    Use
=====  ===============  =============  ==============================================
func   0                0              Normal operation at 108 MHz and 54 MHz
shift  1                1              Scan shift, both clocks at 25 MHz
mbist  1                0              Memory BIST, at the func clocks
=====  ===============  =============  ==============================================

The names are those of the flat netlist. At the chip, each pin and port name
takes the block's instance path as its prefix.

9.3  Checks
-----------

``make views-check`` times the routed netlist in OpenSTA with the
parasitics of each corner, once with the project's constraints and once with
the hand-off SDC, in every mode at the slow, typical and fast corners. The
setup and hold slack of every endpoint must agree within 5 ps. On run
``release`` they agreed within 1.1 ps, and the worst slacks within 1 ps. It
then reads the LEF and each Liberty view back in OpenROAD, and times each
view as the one cell of a wrapper against flat timing of the netlist at its
corner. On the same run every arc of the func mode agreed within 35 ps,
except the reset inputs, whose view is optimistic by up to 0.92 times the
clock's insertion delay.
``make views-check-bad`` shows that both comparisons catch a broken input.

10  Status
==========

The block is not signed off. No sign-off result of run ``release`` is given
here, so this section belongs to run ``clock split``. Its whole sign-off run
passed every item but the mutant draw, which caught 25 of 30 mutants against
26. Setup and hold in every mode at the slow, typical and fast corners, the
slew, load and fanout limits, clock and port-register skew, the constraints
and exceptions, DRC, LVS, antenna, routing, static IR drop, power,
equivalence with the RTL, gate-level simulation, coverage and the bench
passed. The worst setup slack over every mode and corner was +0.226 ns and
the worst hold slack +0.025 ns, at the fast corner.

Sign-off leaves the following unchecked, and the integration should allow
for it.

- The SRAM macros are black boxes to DRC and LVS, and the kit's extra DRC
  rules and density were not run.
- The reset input ``rst_n`` is a crossing listed with a reason, not verified.
- The IR analysis has no package or bump resistance.
- Glitch power is not counted.

11  Release 1.1
===============

Release 1.1 changes only registers: IRQ_STATUS.MUTE is set once when a
track's MUTED bit rises, MUTED_FRAMES (0x005C) counts the frames that ended
with a muted track, and REVISION (0x0030) reads 0x00000101 (Rauma-SRC
Interface, section 8). Software tells the two releases apart by a read of
REVISION, which release 1.0 answers with SLVERR and 0. Ports, pins, outline,
clocks and port budgets are those of release 1.0.

Release 1.1 is built as a functional ECO on the routed database of release
1.0 and keeps its outline, pins, pin order, ports and the place of every
cell but the 124 that its timing rounds moved by up to 49 um. Its layout
adds 1,926 cells to release 1.0's and removes 488. The new count registers
hang on four new leaf buffers of the muted mask's gated clock tree, and
the insertion delay and port skew stay within the limits of section 2: the
port-register skew of ``clk`` is 0.222 ns at the slow corner by the
project's own measure (release 1.0: 0.236 ns). Full-load power is 136.4 mW
against release 1.0's 136.3 mW, so the rail currents of section 6 stand.

Release 1.1 is not signed off, as release 1.0 is not. Its whole sign-off
run passed every check but the mutant draw, open as in release 1.0, and
the ECO's own bounds on the cells added and moved. Setup slack is +0.318
ns and hold slack +0.028 ns in every mode and corner, the port-register
skew of ``clk`` is 0.130 ns by sign-off's measure, and DRC, LVS and
antenna are clean (Release 1.1: Functional ECO Record, section 8). Its
hand-off views, with Liberty views of the shift mode for the chip's scan
timing, are written by ``make eco-views`` and checked by ``make
eco-views-check``. They replace release 1.0's views; the pins and outline
do not change.

12  Release 1.2
===============

Release 1.2 changes behaviour at the ports and registers only where release
1.1 disagreed with the Rauma-SRC Specification or Interface (Rauma-SRC
Interface, section 8). Three of the changes concern the chip directly.
``fill_tready`` is 0 while the core is in reset and rises at the third
rising edge of ``clk`` after ``rst_n`` rises. After a core reset the block
requests no fill until the host locates a track. REVISION reads 0x00000102.
Ports, pins, pin order, outline, clocks and port budgets are those of
releases 1.0 and 1.1.

Release 1.2 is a new layout of the patched RTL by release 1.0's flow, with
release 1.0's pin places. Every cell is placed anew, so the insertion delay
and skew of each register differ from release 1.1's, and the hand-off views
of release 1.1 must be replaced by release 1.2's (``make release/views`` in
``build/r12/views``, checked by ``make release/views-check``). Their
Liberty views model the func mode only; release 1.1's shift-mode views have
no release 1.2 counterpart, so the chip times scan shift from the netlist. The port-register skew of ``clk`` is 0.252 ns at the
slow corner by sign-off's measure, within the limit of section 2.
Full-load power is 137.6 mW against release 1.1's 136.4 mW at the typical
corner, about one percent more, and the rail currents of the Rauma-SRC
Power, IR Drop and Clock Figures rise by as much. The worst static drop at
full load is 6.72 mV (0.56 %) on VDD (``make release/power``).

Release 1.2's whole sign-off run passed every check, with setup slack
+0.290 ns and hold slack +0.024 ns in every mode and corner, and DRC, LVS
and antenna clean (Release 1.2: Repair and Layout Record, section 3). Its
mutant draw passes only with the second bench of the repair runs, which a
run with the release bars does not count, and the run has not been repeated
from a clean clone.

13  Release 1.3
===============

Release 1.3 changes one behaviour at the ports and registers (Rauma-SRC
Interface, section 8). A jump with a ramp of 0 into the other direction
from a ratio beyond 1.0 either way no longer mutes a track whose window is
cued, and REVISION reads 0x00000103. The fetch predictor requests a block
two sweeps before a span can need it at 8x, where release 1.2 requested it
four sweeps ahead in steady travel, so the fabric's L_MAX of 1,024 cycles
leaves less margin than before (Rauma-SRC Specification, section 7.3).
Ports, pins, pin order, outline, clocks and port budgets are those of
releases 1.0 to 1.2.

Release 1.3 is a new layout of the patched RTL by release 1.0's flow, with
release 1.0's pin places, so its hand-off views replace release 1.2's
(``make release/views`` in ``build/r13/views``, checked by ``make
release/views-check``). As for release 1.2, the Liberty views model the
func mode only, and the chip times scan shift from the netlist. The
port-register skew of ``clk`` is 0.262 ns at the slow corner by sign-off's
measure. Full-load power is 138.1 mW at the typical corner, and the worst
static drop at full load is 6.76 mV (0.56 %) on VDD (``make
release/power``).

Release 1.3's whole sign-off run passed every check, with setup slack
+0.210 ns and hold slack +0.024 ns in every mode and corner, and DRC, LVS
and antenna clean (Release 1.3: Repair and Layout Record, section 5). As
for release 1.2, its mutant draw passes only with the second bench of the
repair runs, which a run with the release bars does not count.
