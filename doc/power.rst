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

Every figure below belongs to the routed layout of commit ``3f05bd3``, as the
CI run in a fresh clone left it (final DEF, netlist and SPEF of the layout
flow, core 3850.08 um wide). A figure of another layout is marked as such.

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
are the inputs of the 92 antenna diodes, which the netlist does not hold.

OpenSTA weighs each clock-pin energy of an SRAM macro by the product of the
probabilities of ``A_MEN``, ``A_WEN`` and ``A_REN``, as if they were
independent, and so puts the macros at 21.1 mW at full load. The SRAM power
below instead counts every read and write at the macro pins in the window and
charges its energy from the kit's typical Liberty (91.8 pJ for a sample-cache
read, 49.6 pJ for a kernel read), with leakage added. The IR analysis uses
the same counted power.

2  Power
========

The power of each workload is given below. Cells are all standard cells,
the clock tree and clock gates included, and the clock group is the part of
them that OpenSTA books to the clock network.

============  ==========  ============  ==========  ==========  ===============  ======  ======
Workload      Cells (mW)  Clock group   SRAM (mW)   Total (mW)  Cells / full     Target  Result
                          (mW)                                  load
============  ==========  ============  ==========  ==========  ===============  ======  ======
Full load     102.6       25.5          58.0        160.6       100 %            --      --
Partial load  43.7        15.2          3.8         47.5        42.6 %           25 %    miss
Idle          38.0        14.5          0.01        38.0        37.1 %           15 %    miss
============  ==========  ============  ==========  ==========  ===============  ======  ======

At full load the SRAM power divides into 28.2 mW for the eight sample caches,
29.3 mW for the eight kernel copies and 0.55 mW for the two state SRAMs.
Leakage is below 0.05 mW in every workload.

2.1  Cause of the Misses
------------------------

Both misses have one cause. In every workload 4,807 core flops are clocked in
every cycle, where the Rauma-SRC Specification (section 10.3) expects only
the strobe and slot timers, the motion mask and the AXI front end. At idle the
sequential cells take 22.7 mW and the clock group 14.5 mW of the 38.0 mW,
while the logic between them takes 0.8 mW. The flops on the ungated core
clock are listed by unit below.

=====================  ===========  =====================
Unit                   Core flops   Clocked in every cycle
=====================  ===========  =====================
``u_sequencer``        7,372        1,878
``g_lane[k].u_lane``   15,331       1,736 (217 a lane)
``u_fetch``            3,510        502
``u_mbist``            287          287
``u_core_port``        233          233
``u_enable_monitor``   155          155
``u_gather``           1,744        12
=====================  ===========  =====================

The targets need idle cell power below 15.4 mW and partial-load cell power
below 25.6 mW, so most of these flops must move behind clock gates. The 275
control-clock flops of ``u_regfile`` run at half rate, and the 220 TAP flops
run on TCK, which the bench toggles at 20 MHz throughout.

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

====  ===============================================  ==================
Rail  Taps, x (um)                                     y (um), north, south
====  ===============================================  ==================
VDD   661.84, 1945.20, 3228.56                         2633.20, 32.58
VSS   661.84, 1945.20, 3228.56                         2617.20, 16.58
====  ===============================================  ==================

The drop is solved by OpenROAD's power grid analysis at full-load power
(160.6 mW), at the typical corner, with the sheet and via resistances of the
technology LEF. The results are given below.

====  ============  ==========  ==========  ===================  ======  ======
Rail  Average (mV)  Worst (mV)  Worst (%)   Worst node (um)      Limit   Result
====  ============  ==========  ==========  ===================  ======  ======
VDD   5.56          7.23        0.60        (2688.0, 551.9)      1.6 %   pass
VSS   5.66          7.70        0.64        (91.7, 1840.6)       1.6 %   pass
====  ============  ==========  ==========  ===================  ======  ======

The worst drops agree with the mesh estimate of the Rauma-SRC Specification
(section 10.2, 7.2 mV), but
the worst nodes do not lie midway between taps at mid-height. The VDD node
lies in the south half between the middle and east taps, and the VSS node at
the west edge beside the state SRAMs.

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
Core area                                   9.882 mm2
Macro area                                  2.958 mm2
Standard-cell area                          3.049 mm2
Cells over the free core area               44.0 %
Cells over the core area                    30.9 %
Cells and macros over the core area         60.8 %
==========================================  ==================

5.2  Insertion Delay
--------------------

The insertion delay of each clock at its registers and at the SRAM clock
pins is given below.

=========  =========  =========  =========  ==========  =========
Clock      Sinks      Count      Min (ns)   Mean (ns)   Max (ns)
=========  =========  =========  =========  ==========  =========
clk_core   registers  28,636     2.939      3.082       3.255
clk_core   SRAMs      18         2.814      2.863       2.909
clk_ctrl   registers  277        0.686      0.690       0.693
tck        registers  222        0.656      0.670       0.676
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
clk_core   376     0.264      2.956      3.220
clk_ctrl   97      0.006      0.686      0.693
tck        10      0.009      0.668      0.676
=========  ======  =========  =========  =========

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

Given the open items, a power ratio over its target is reported as a listed
miss and passes only while the open items name it (``idle_power``,
``partial_power``).

7  Limitations
==============

The simulation has no delays, so glitch power in the logic is not counted.
The bench runs TCK at 20 MHz in every workload, which a chip that holds TCK
does not. Nets that stay unknown through the whole window carry no switching
(600 TAP nets in every run, and 29,383 more at partial load in the datapaths
of lanes 2 to 7, which never run in that test). The SRAM power is the counted
access energy and leakage, without the small energy of clock edges while a
macro is disabled. The grid analysis solves the drawn grid with the LEF's via
resistance per cut and no package or bump resistance.
