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

Every figure below belongs to the routed layout of run ``final RTL`` (RTL
of commit ``95e438a``, flow and ECO of commit ``266e8f5``): the final DEF,
netlist and parasitics of the ECO stage, core 3725.28 um wide.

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
the same counted power. The commands are ``make power``.

2  Power
========

The power of each workload is given below. Cells are all standard cells,
the clock tree and clock gates included, and the clock group is the part of
them that OpenSTA books to the clock network.

============  ==========  ============  ==========  ==========  ===============  ======  ======
Workload      Cells (mW)  Clock group   SRAM (mW)   Total (mW)  Cells / full     Target  Result
                          (mW)                                  load
============  ==========  ============  ==========  ==========  ===============  ======  ======
Full load     79.5        19.4          58.0        137.5       100 %            --      --
Partial load  16.3        8.4           3.8         20.0        20.5 %           25 %    pass
Idle          11.2        7.5           0.01        11.2        14.1 %           15 %    pass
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
up to the 605 clock gates, takes 7.5 mW of the 11.2 mW (run ``final RTL``).
On the layout of run ``clock gating`` it took 7.9 mW of 11.5 mW, and
sequential cells 2.9 mW.

The idle figure passes with 0.9 points to spare. The simulation has no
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
================

The grid is fed at the six taps of each rail, which are found from the
rail's TopMetal1 bars in the DEF at 1/6, 1/2 and 5/6 of the core width, so
they follow the outline. The taps of this layout are listed below.

====  ===============================================  ==================
Rail  Taps, x (um)                                     y (um), north, south
====  ===============================================  ==================
VDD   641.04, 1882.80, 3124.56                         2546.26, 32.58
VSS   641.04, 1882.80, 3124.56                         2530.26, 16.58
====  ===============================================  ==================

The drop is solved by OpenROAD's power grid analysis at full-load power
(138.0 mW), at the typical corner, with the sheet and via resistances of the
technology LEF. The results are given below.

====  ============  ==========  ==========  ===================  ======  ======
Rail  Average (mV)  Worst (mV)  Worst (%)   Worst node (um)      Limit   Result
====  ============  ==========  ==========  ===================  ======  ======
VDD   4.66          6.74        0.56        (2547.4, 483.4)      1.6 %   pass
VSS   4.46          6.59        0.55        (2373.8, 1410.3)     1.6 %   pass
====  ============  ==========  ==========  ===================  ======  ======

The worst drops lie below the mesh estimate of the Rauma-SRC Specification
(section 10.2, 7.2 mV). Both worst nodes lie between the middle and east
taps on the Metal1 rails: the VDD node in the south lane street, at a cell
of lane 6, and the VSS node at the north face of the kernel wall, at the
``buf_16`` of the core clock tree whose net crosses the wall (record of the
ECO runs, section "Final RTL").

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
Standard-cell area                          3.100 mm2
Cells over the free core area               49.4 %
Cells over the core area                    33.6 %
Cells and macros over the core area         65.6 %
==========================================  ==================

The placed design of the same run held 63.5 %.

5.2  Insertion Delay
--------------------

The insertion delay of each clock at its registers and at the SRAM clock
pins is given below.

=========  =========  =========  =========  ==========  =========
Clock      Sinks      Count      Min (ns)   Mean (ns)   Max (ns)
=========  =========  =========  =========  ==========  =========
clk_core   registers  29,110     2.492      2.715      4.068
clk_core   SRAMs      18         2.298      2.498      3.227
clk_ctrl   registers  277        0.654      0.664      0.673
tck        registers  222        0.544      0.552      0.559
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
clk_core   376     0.941      2.541      3.482
clk_ctrl   96      0.018      0.654      0.671
tck        10      0.013      0.545      0.558
=========  ======  =========  =========  =========

On the layout of run ``clock gating`` the skew at ``clk_core`` was 0.315 ns.
The nine port registers in the lanes are the last flops of scan chains,
which reach ``scan_out`` and are timed only at the 40 ns shift period; the
latest of them, in lane 5, arrives at 3.48 ns. The 367 others, in the fetch
predictor, gatherer and sequencer, arrive between 2.41 and 2.56 ns early
(``clock_arrivals.tsv`` of ``make power``), close to the mean of the
registers. The latest core registers sit behind the clock net that crosses
the kernel wall, which also gives the maximum insertion delay of 4.07 ns.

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
IR drop                ``ir_taps.py``,                 a drop over 1.6 %, a tap off its bar, a rail not
                       ``ir_report.tcl``,              fed from its taps, analysed power more than 2 %
                       ``ir_check.py``                 from the full-load power
Clock figures          ``clock_report.tcl``,           a register clock pin without arrival, a clock
                       ``clock_check.py``              without registers or port registers
=====================  ==============================  =================================================

A power ratio over its target is reported as a miss, and passes only while
the open items name it (``idle_power``, ``partial_power``). Neither is named
now, since both pass.

7  Limitations
==============

The simulation has no delays, so glitch power in the logic is not counted.
The bench runs TCK at 20 MHz in every workload, which a chip that holds TCK
does not. Nets that stay unknown through the whole window carry no switching
(601 nets in every run, most of them in the TAP, and 29,382 at partial load,
which adds the datapaths of lanes 2 to 7 that never run in that test). The SRAM power is the counted
access energy and leakage, without the small energy of clock edges while a
macro is disabled. The grid analysis solves the drawn grid with the LEF's via
resistance per cut and no package or bump resistance.
