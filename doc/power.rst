..
   ----------------------------------------------------------------
   power.rst
   Power, SRAM enable duty, IR drop and clock figures
   ----------------------------------------------------------------

==========================================
Rauma-SRC Power, IR Drop and Clock Figures
==========================================

1  Layout and Method
====================

Every figure below belongs to the routed layout of run ``release`` (RTL of
commit ``95e438a``, flow and ECO of commit ``1057294``): the final DEF,
netlist and parasitics of the ECO stage, core 3725.28 um wide. The figures
that belong to another run name it.

Switching activity comes from the top-level testbench, run on the routed
netlist with the kit's cell and SRAM models and without timing. The RTL runs
first with the same seed and gives the frame times, and the netlist run must
end in the same cycle. The activity window is the last eight sample periods
of each run (18,000 core cycles, 166.7 us). It ends where the bench ends, so
it holds every cycle of the frame equally often, and it must begin at least
three sample periods after the run's last commit. The three workloads are
listed below.

============  ===================  =================================================
Workload      Bench run            Traffic in the window
============  ===================  =================================================
Full load     ``+test=workload``   64 tracks at 4x to 8x, half of them in reverse
Partial load  ``+test=partial``    the 16 tracks of channel 0 at 1x (lanes 0 and 1)
Idle          ``+test=idle``       transport stopped, the host reads track state
============  ===================  =================================================

Power is computed by OpenSTA at the typical corner (1.20 V, 25 C) with the
functional-mode constraints, propagated clocks and the extracted parasitics.
Every cell pin takes the activity of its net. The only pins without activity
are the inputs of the antenna diodes, which the netlist does not hold.

OpenSTA weighs each clock-pin energy of an SRAM macro by the product of the
probabilities of ``A_MEN``, ``A_WEN`` and ``A_REN``, as if they were
independent, and so puts the macros at 21.1 mW at full load. The SRAM power
below instead counts every read and write at the macro pins in the window and
charges its energy from the kit's typical Liberty (91.8 pJ for a sample-cache
read, 49.6 pJ for a kernel read), with leakage added. The IR analysis uses
the same counted power. The commands are ``make power``, and ``make
power-figures`` repeats all but the simulations from the activity files that
they left.

2  Power
========

The power of each workload is given below. Cells are all standard cells,
the clock tree and clock gates included, and the clock group is the part of
them that OpenSTA books to the clock network.

============  ==========  ============  ==========  ==========  ===============  ======  ======
Workload      Cells (mW)  Clock group   SRAM (mW)   Total (mW)  Cells / full     Target  Result
                          (mW)                                  load
============  ==========  ============  ==========  ==========  ===============  ======  ======
Full load     78.3        19.1          58.0        136.3       100 %            --      --
Partial load  15.9        8.2           3.8         19.7        20.3 %           25 %    pass
Idle          10.9        7.3           0.01        10.9        13.9 %           15 %    pass
============  ==========  ============  ==========  ==========  ===============  ======  ======

At full load the SRAM power divides into 28.2 mW for the eight sample caches,
29.3 mW for the eight kernel copies and 0.55 mW for the two state SRAMs.
Leakage is below 0.05 mW in every workload.

2.1  Clock Gating
-----------------

On the layout of commit ``3f05bd3``, before the clock gating of the units,
4,807 core flops were clocked in every cycle in every workload, and cells
took 37.1 % of full-load power at idle and 42.6 % at partial load. The
pipeline stages, fetch stages, core port, memory BIST and enable monitor now
sit behind gates enabled by their valids (Rauma-SRC Specification, section
10.3), which leaves 370 core flops on the free clock in the synthesized
netlist (``make gating``). At idle the clock group, which is mostly the tree
up to the 605 clock gates, takes 7.3 mW of the 10.9 mW (run ``release``).
On the layout of run ``clock gating`` it took 7.9 mW of 11.5 mW, and
sequential cells 2.9 mW.

The idle figure passes with 1.1 points to spare. The simulation has no
delays, so glitch power is not counted in any workload (section 7).

3  SRAM Enable Duty
===================

The enable duty of a macro is the share of core cycles in the window in
which its ``A_MEN`` pin is high, counted at the macro. The duties are given
below.

============================  ==============  ============  =======
Macro                         Full load       Partial load  Idle
============================  ==============  ============  =======
Sample caches, lanes 0 and 1  35.1 %, 35.1 %  9.2 %, 8.9 %  0
Sample caches, lanes 2 to 7   35.1 to 35.6 %  0             0
Kernel copies, lanes 0 and 1  68.3 %          17.1 %        0
Kernel copies, lanes 2 to 7   68.3 %          0             0
Position RAM                  5.7 %           1.4 %         0.08 %
Motion RAM                    5.7 %           1.4 %         0.04 %
Mean of 18                    46.7 %          3.06 %        0.006 %
============================  ==============  ============  =======

The mean at partial load is 3.06 % against the limit of 6 %, and passes. At
idle the two state SRAMs are enabled in 21 cycles of the window, every one
of them while a host read of a core register was open at the AXI port, so no
macro is enabled outside host access.

4  Static IR Drop
=================

The grid is fed at the six taps of each rail, which are found from the
rail's TopMetal1 bars in the DEF at 1/6, 1/2 and 5/6 of the core width, so
they follow the outline. The taps of this layout are listed below.

====  ===============================================  ====================
Rail  Taps, x (um)                                     y (um), north, south
====  ===============================================  ====================
VDD   641.04, 1882.80, 3124.56                         2546.26, 32.58
VSS   641.04, 1882.80, 3124.56                         2530.26, 16.58
====  ===============================================  ====================

The drop is solved by OpenROAD's power grid analysis at the typical corner,
with the sheet and via resistances of the technology LEF, in four cases:
each workload at its own power, and full load at 1.25 times its power, the
case of the Rauma-SRC Specification's limit of 2 % (section 10.2). The
sign-off limit of 1.6 % is that limit read at full-load power, and partial
load and idle are held to it too. For the scaled case every time in the
full-load activity file is divided by 1.25, so that each net toggles 1.25
times as often at the same duty, and the counted SRAM power is multiplied
by 1.25. The results are given below.

================  ====  ==========  ============  ==========  =========  ==================  ======  ======
Case              Rail  Power (mW)  Average (mV)  Worst (mV)  Worst (%)  Worst node (um)     Limit   Result
================  ====  ==========  ============  ==========  =========  ==================  ======  ======
Full load         VDD   136.0       4.63          6.66        0.56       (2538.2, 468.7)     1.6 %   pass
Full load         VSS   136.0       4.42          6.33        0.53       (2519.5, 2113.0)    1.6 %   pass
1.25 x full load  VDD   168.0       5.68          8.26        0.69       (2538.2, 468.7)     2 %     pass
1.25 x full load  VSS   168.0       5.43          7.84        0.65       (2519.5, 2113.0)    2 %     pass
Partial load      VDD   19.7        0.71          1.49        0.12       (48.0, 952.6)       1.6 %   pass
Partial load      VSS   19.7        0.75          1.53        0.13       (91.9, 2468.3)      1.6 %   pass
Idle              VDD   10.9        0.45          1.13        0.09       (48.0, 952.6)       1.6 %   pass
Idle              VSS   10.9        0.44          1.05        0.09       (91.9, 2468.3)      1.6 %   pass
================  ====  ==========  ============  ==========  =========  ==================  ======  ======

The worst drops at full load lie below the mesh estimate of the Rauma-SRC
Specification (section 10.2, 7.2 mV). Both worst nodes lie in the third
lane column between the middle and east taps, on the Metal1 rails. The VDD
node is near the south edge of the bottom street and the VSS node near the
north edge of the top street.

The scaled case draws 168.0 mW, 1.235 times full-load power rather than 1.25
times, because the clock network does not take the raised rate in full. On
run ``clock split``, OpenSTA's report of the scaled activity showed the clock
group rising 1.16 times and the flops 1.23 times, against 1.25 times for the
combinational logic. Each drop is 1.24 times its full-load value. At exactly
1.25 times full-load power the VDD drop would be about 8.36 mV (0.70 %),
against the limit of 24 mV. The worst nodes of the scaled case are those of
full load. At partial load and idle the lanes draw little, and the worst nodes
move to the west edge of the core, 550 um to 595 um west of the nearest
taps.

4.1  Comparison with Sign-off
-----------------------------

Sign-off's own static analysis has been read on run ``clock split`` only,
and every sign-off figure in this section belongs to that run. It read
3.23 mV (0.27 %) on VDD and 3.06 mV on VSS, at the worst nodes that this
analysis found on that layout (record of the whole sign-off runs). Both
analyses solve the same routed grid with the same sheet and via resistances
and no package or bump resistance, fed at the same six points of each rail
(sign-off's sources are squares of 14 um on the bars, one of them 5 um, and
these are 20 um). They differ in the power that they are given.
Sign-off's analysis takes 65.6 mW (58.3 mW for the cells and 7.3 mW for the
macros in its power table) from its own power analysis, whose activity comes
from its own simulation of the bench's ``+test=workload`` over the whole run
of 667.3 us, with the macros' power as OpenSTA weighs it from their Liberty
(section 1). This analysis took 136.0 mW on that run, the cell power of the
last eight sample periods of that workload and the counted SRAM power, and
read 6.67 mV on VDD and 6.36 mV on VSS. The drop per milliwatt was the same
in both, 0.049 mV on VDD and 0.047 mV on VSS, so the difference in power
accounts for the whole difference in drop. On run ``release`` this analysis
gives the same ratios, 6.66 mV and 6.33 mV from 136.0 mW.

4.2  Rail Currents
------------------

The analysis draws from each rail the analysed power over the 1.20 V supply,
as listed below.

============================  ==========  =============
Case                          Power (mW)  Current (mA)
============================  ==========  =============
Full load                     136.0       113.3
1.25 times full load          168.0       140.0
Partial load                  19.7        16.4
Idle                          10.9        9.1
============================  ==========  =============

For the chip's grid, the block of run ``release`` draws 113 mA per rail
at full load, at 1.20 V and the typical corner, and 142 mA at 1.25 times
full-load power, the case of its IR limit (the scaled case above, at 1.235
times, drew 140 mA). Each rail is fed at six taps on its TopMetal1 bars, at
x = 641.04, 1882.80 and 3124.56 um from the die's lower left corner: VDD at
y = 2546.26 um (north) and 32.58 um (south), VSS at y = 2530.26 um (north)
and 16.58 um (south). How the current divides among the six taps was not
measured.

5  Clock Figures
================

The clock figures are taken at the slow corner (1.08 V, 125 C) with the
functional-mode constraints and the extracted parasitics. The arrival at a
clock pin is taken midway between its early and late arrival, which removes
the 5 % derates.

5.1  Utilization
----------------

The areas of the layout are given below. Fillers and decaps are not counted
as cells.

==========================================  ==================
Figure                                      Value
==========================================  ==================
Core area                                   9.238 mm2
Macro area                                  2.958 mm2
Standard-cell area                          3.084 mm2
Cells over the free core area               49.1 %
Cells over the core area                    33.4 %
Cells and macros over the core area         65.4 %
==========================================  ==================

The placed design of run ``clock split`` held 63.5 %.

5.2  Insertion Delay
--------------------

The insertion delay of each clock at its registers and at the SRAM clock
pins is given below.

=========  =========  =========  =========  ==========  =========
Clock      Sinks      Count      Min (ns)   Mean (ns)   Max (ns)
=========  =========  =========  =========  ==========  =========
clk_core   registers  29,110     2.826      3.008       3.277
clk_core   SRAMs      18         2.648      2.697       2.780
clk_ctrl   registers  277        0.797      0.807       0.818
tck        registers  222        0.592      0.598       0.613
=========  =========  =========  =========  ==========  =========

5.3  Port-Register Skew
-----------------------

A port register is a register whose D is reached from an input port, or
whose Q reaches an output port, through logic alone. The clock ports are
not counted, and scan outputs are. The skew over the port registers of each
clock is given below.

=========  ======  =========  =========  =========
Clock      Count   Skew (ns)  Min (ns)   Max (ns)
=========  ======  =========  =========  =========
clk_core   376     0.236      2.888      3.124
clk_ctrl   96      0.017      0.797      0.814
tck        10      0.021      0.592      0.613
=========  ======  =========  =========  =========

The core clock tree is built in two halves, north and south of the kernel
wall (Rauma-SRC Specification, section 9.1). On the layout of run ``final
RTL``, with one tree over the whole core, two of its nets were routed round
the wall's west end, the latest registers arrived at 4.07 ns and the skew
over the port registers of ``clk_core`` was 0.941 ns; on the layout of run
``clock gating`` it was 0.315 ns. Sign-off measures its own port-register
skew over 392 registers, and read 0.132 ns at the slow corner on run ``clock
split``, against 0.5 ns.

6  Checks
=========

Each figure above is produced and judged by a script that fails on a miss,
on a missing file or section and on a line that it cannot read. Each has
been seen to fail on its bad input in ``tests/cases``.

=====================  ==============================  =================================================
Check                  Scripts                         Fails on
=====================  ==============================  =================================================
Power and enable duty  ``power_report.tcl``,           a ratio or duty over its limit, an SRAM enable at
                       ``power_sram.py``,              idle outside host access, a failed or diverging
                       ``power_check.py``              bench run, a wrong window, a partly unknown net,
                                                       more than 0.5 % of pins without activity
IR drop                ``ir_taps.py``,                 a drop over 1.6 % at a workload or over 2 % at
                       ``saif_scale.py``,              1.25 times full load, a missing case or rail, a
                       ``ir_report.tcl``,              tap off its bar, a rail not fed from its taps,
                       ``ir_check.py``                 analysed power more than 2 % from the case's
                                                       power, a scaled drop not 1.25 times the full-load
                                                       drop within 2 %
Clock figures          ``clock_report.tcl``,           a register clock pin without arrival, a clock
                       ``clock_check.py``              without registers or port registers
=====================  ==============================  =================================================

The check on the scaled drop guards the way the scaled current is given. A
first scaled case, which gave each standard cell 1.25 times its power with
``set_pdnsim_inst_power``, reported 170.0 mW but read 1.83 times the
full-load drop: the solver drew the set power on top of the cell's own. The
scaled case therefore raises the activity instead.

A power ratio over its target is reported as a miss, and passes only while
the open items name it (``idle_power``, ``partial_power``). Neither is named
now, since both pass.

7  Limitations
==============

The simulation has no delays, so glitch power in the logic is not counted.
The bench runs TCK at 20 MHz in every workload, which a chip that holds TCK
does not. Nets that stay unknown through the whole window carry no switching
(601 nets in every run, most of them in the TAP, and 29,695 at partial load,
which adds the datapaths of lanes 2 to 7 that never run in that test). The SRAM power is the counted
access energy and leakage, without the small energy of clock edges while a
macro is disabled. The grid analysis solves the drawn grid with the LEF's via
resistance per cut and no package or bump resistance, and does not give the
current of each tap.

8  Release 1.1
==============

``make eco-power`` measured the layout of release 1.1 (built in a clean
clone of commit ``d3ff6b1``: the patch stage, the timing rounds and the
clock stage) with the patched bench, in 2,718 s. The method, limits and checks are those of sections 1
to 6, and every check passed. The figures are given below beside those of
release 1.0.

==========================================  ==============  ==============  ========
Figure                                      Release 1.0     Release 1.1     Limit
==========================================  ==============  ==============  ========
Full-load power, cells and SRAMs (mW)       136.3           136.4           --
Idle cell power, of full load               13.9 %          13.97 %         15 %
Partial-load cell power, of full load       20.3 %          20.40 %         25 %
Mean SRAM enable duty, partial load         3.06 %          3.06 %          6 %
SRAM enables at idle outside host access    none            none            none
Static IR drop at full load, VDD            0.56 %          0.56 %          1.6 %
Static IR drop at 1.25 x full load, VDD     0.69 %          0.69 %          2 %
Port-register skew, ``clk_core``, slow      0.236 ns        0.222 ns        0.5 ns
==========================================  ==============  ==============  ========

The 32 count registers and their clock buffers add about 0.1 mW at full
load, since the count is clocked only behind the muted mask's gate. The
skew is this section's measure of section 5.3, not sign-off's.

9  Release 1.2
==============

``make release/power`` measured the new layout of release 1.2 with its
patched bench, after its whole sign-off run. The method, limits and checks
are those of sections 1 to 6, and every check passed. The figures are given
below beside those of release 1.1.

==========================================  ==============  ==============  ========
Figure                                      Release 1.1     Release 1.2     Limit
==========================================  ==============  ==============  ========
Full-load power, cells and SRAMs (mW)       136.4           137.6           --
Idle cell power, of full load               13.97 %         13.83 %         15 %
Partial-load cell power, of full load       20.40 %         20.62 %         25 %
Mean SRAM enable duty, partial load         3.06 %          3.05 %          6 %
SRAM enables at idle outside host access    none            none            none
Static IR drop at full load, VDD            0.56 %          0.56 %          1.6 %
Static IR drop at 1.25 x full load, VDD     0.69 %          0.70 %          2 %
Mean insertion delay, ``clk_core``, slow    --              2.499 ns        --
Port-register skew, ``clk_core``, slow      0.222 ns        0.332 ns        0.5 ns
==========================================  ==============  ==============  ========

Every cell of release 1.2 is placed anew, so the clock tree is new as well.
The skew is this section's measure of section 5.3; sign-off measures
0.252 ns on the same layout.

10  Release 1.3
===============

``make release/power`` measured the new layout of release 1.3 with its
patched bench. The method, limits and checks are those of sections 1 to 6,
and every check passed. The figures are given below beside those of
release 1.2.

==========================================  ==============  ==============  ========
Figure                                      Release 1.2     Release 1.3     Limit
==========================================  ==============  ==============  ========
Full-load power, cells and SRAMs (mW)       137.6           138.1           --
Idle cell power, of full load               13.83 %         14.06 %         15 %
Partial-load cell power, of full load       20.62 %         20.76 %         25 %
Mean SRAM enable duty, partial load         3.05 %          3.05 %          6 %
SRAM enables at idle outside host access    none            none            none
Static IR drop at full load, VDD            0.56 %          0.56 %          1.6 %
Static IR drop at 1.25 x full load, VDD     0.70 %          0.70 %          2 %
Mean insertion delay, ``clk_core``, slow    2.499 ns        2.837 ns        --
Port-register skew, ``clk_core``, slow      0.332 ns        0.290 ns        0.5 ns
==========================================  ==============  ==============  ========

Release 1.3 is placed anew as well, so its clock tree differs from release
1.2's.
