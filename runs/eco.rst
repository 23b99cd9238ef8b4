..
   ----------------------------------------------------------------
   eco.rst
   Run record of the timing ECO and the via resistance
   ----------------------------------------------------------------

Timing ECO and Via Resistance
=============================

The routed layout of the 63 % outline missed hold by about 1 ns at the fast
corner before any repair, because the gated lane clocks arrive up to 0.55 ns
before the free core clock at the registers on the other side of a path.
Repair after global routing padded those paths with up to 3 ns they did not
need, so it was turned off (``SKIP_INCREMENTAL_REPAIR``), and a scripted ECO
stage on the routed database (``flow/eco.tcl``, ``make eco``) mends hold and
setup with the routed parasitics. It times func and mbist at both corners
and shift at the fast one, adds and resizes cells without moving placed
ones, routes the touched nets again and refills.

First ECO: clean by its own timing, not by sign-off
---------------------------------------------------

The first ECO on this layout (RTL of commit ``4c83da7``) added 513 hold
buffers, routed with no violation and read func setup +0.37 ns and fast hold
+0.002 ns. Sign-off's timing group (``--only slack,electrical``) on the
result read otherwise:

::

    fail hold/shift/fast_1p32V_m40C: -0.1738 ns (at least 0),
        g_lane[7].u_lane.u_core.u_mac.kd_q[63]$_DFF_PN0_/Q to
        g_lane[7].u_lane.u_front.kernel_write_data_q[47]$_DFF_PN0_/SCD;
        424 of 62068 endpoints miss
    fail setup/mbist/slow_1p08V_125C: -0.79347 ns (at least 0),
        u_fetch.beat_tag[0]$_DFFE_PN0P_/Q to g_lane[2].u_lane.u_front.faddr_q[4]$_DFF_PN0_/D
    fail slew/func/slow_1p08V_125C: 191 pins over
    fail capacitance/func/slow_1p08V_125C: 89 pins over

The same path timed in the ECO's session with sign-off's parasitics read
-0.17 ns as well, so the difference lay in extraction. The net
``clknet_4_0_0_clk`` held 455 ohm in the flow's parasitics and 745 ohm in
sign-off's. The platform's RC settings give each via a tenth of the
technology LEF's resistance per cut (2 ohm for Via1 to Via4 against 20),
and the database carries those values into extraction. Sign-off extracts
with the LEF's values, and with 12 % more wire capacitance at the slow
corner and 12 % less at the fast one.

Fix
---

The routed database is now extracted in a session of its own
(``flow/extract.tcl``) with the LEF's cut resistances and both corner
scalings, and the ECO reads those files. The stages that time the design
before routing take the LEF's via values for their estimates as well
(``flow/via_rc.tcl``). Design repair joins the ECO for the slew and load
misses, and its incremental global routing accepts the overflow of the band
across the kernel wall, as the flow's does.

Results
-------

The three layouts below come from the same flow settings but for the
changes named. Figures before and after the ECO are the ECO's own, at the
scene that binds, and the last rows are sign-off's.

==========================  ================  ================  ================
Figure                      Old extraction    LEF via values    LEF via values,
                                                                clock gating
==========================  ================  ================  ================
Commit                      ``8865ed4``       ``bfbbd9f``       ``7272660``
Setup before ECO (ns)       -0.690            -0.840            +0.033
Hold before ECO (ns)        -0.983            -0.687            -0.732
Cells added, resized        513, 37           238, 8            615, 211
Setup after ECO (ns)        +0.371            +0.201            +0.241
Fast hold after ECO (ns)    +0.002            +0.031            +0.030
Router violations           0                 0                 0
Sign-off setup (ns)         -0.793            not run           +0.384
Sign-off hold (ns)          -0.174            not run           +0.022
Sign-off slew, load         191, 89 pins      not run           5, 2 pins
==========================  ================  ================  ================

With the new extraction on that same routed layout, before the estimates changed, the
ECO started from -1.547 ns setup and -1.455 ns hold and added 1,006 cells,
after which sign-off read every mode met (setup +0.188 ns, fast hold
+0.004 ns) but still failed the slew and load limits. The middle layout was
not signed off, because the clock gating of the next commit changed the RTL.

Second round
------------

On the clock-gating layout sign-off met setup and hold in every mode and
corner, but 5 pins stayed over the slew limit and 2 over the load limit.
Each lay on a net that the ECO's own design repair had made and then routed
round the kernel wall, so its extracted slew was not the estimate's. The
ECO now runs twice (commit ``0977cad``), the second round from the first
one's database and parasitics. The second round found 11 slew misses,
added 12 buffers and resized 21 cells, and its own timing left one pin over
the limit (lane 6, ``kernel_write_data_q[24]``, 4.67 ns against 2.507 ns),
on a net from one buffer to the lanes 2 and 6 on either side of the wall.
Its timing after the ECO read setup +0.242 ns and fast hold +0.031 ns.
The whole sign-off run of this layout is recorded in ``signoff.rst``.

Final RTL
---------

The RTL of commit ``95e438a`` (the KSEG_WRITE answer after lane 0's write)
was laid out from scratch by the flow of commit ``f1de8d4`` and then of
commit ``266e8f5``, whose base stages are the same. The routed layout read
func setup -0.319 ns and slow hold -1.104 ns in the flow's report.

The worst hold miss of the routed layout, a scan path into lane 6's kernel
write data, lies behind one clock net of the core tree: a ``buf_16`` above
the kernel wall drives a leaf buffer below it over 6.26 mm of wire, which
is routed round the wall's west end, and the leaf's slew reaches 2.39 ns at
the slow corner. The clock tree synthesis groups sinks on both sides of the
wall into one cluster. The ECO's hold repair mends the paths, but the tree
itself keeps the long net; this is an open weakness of the layout, not
mended by this run.

Two changes to the ECO came out of the first rounds on this layout:

- The post-route figures that a round prints after its own extraction do
  not match what a fresh session reads from the same parasitic files, and
  sign-off agrees with the fresh session. Each round therefore judges its
  start from a fresh session, and the third round gives the judgement of
  the second one's result.
- Long nets that the repair buffers across the wall are routed round its
  end, and their drivers break the slew limit once extracted. Each round
  now first gives every driver over the slew limit the strongest cell of
  its kind, with all parasitics still extracted, so the figures hold after
  the change.

A third round that repaired a met layout to its margins (one hold buffer,
three sizes) left a Metal5 short in the gap of the kernel wall at x = 2082
um and two antenna misses. A round whose start meets every setup, hold,
slew and load limit now writes the layout unchanged.

=================================  ==========  ==========  ==========
Figure, ECO's fresh view           Round 1     Round 2     Round 3
=================================  ==========  ==========  ==========
Setup at the start (ns)            -1.123      -0.202      +0.110
Hold at the start (ns)             -1.247      -0.415      +0.029
Pins over the slew limit           165         12          0
Pins over the load limit           96          6           0
Drivers sized up for slew          68          7           --
Port buffers added                 84          1           --
Cells added, resized               3009, 1022  32, 32      none
Router and antenna violations      0, 0        0, 0        --
=================================  ==========  ==========  ==========

Load-limit counts leave out the SRAM outputs, whose Liberty gives a limit
of 0. The flow's report of the result reads func setup +0.110 ns and slow
hold +0.165 ns, with 155,260 cells. Sign-off's figures for this layout are
in ``signoff.rst``.

Clock split, wall repeaters and rounds until clean
--------------------------------------------------

On the layout with the split clock tree (record ``clock_tree.rst``) the
three fixed rounds, and then up to five, left three pins over the slew
limit whatever the driver's size. Each lay on a two-pin net from a buffer
on one face of the wall to a load on the other, placed at the gap at x =
2070 um, which the router took round the wall's west end (4,575 um for
``net37259``). Sign-off's timing group on that layout failed the same
three pins (worst ``rebuffer19524/A``, 2.786 ns against 2.507 ns). Two more
changes followed (commit ``dac3e18``):

- A net over the slew limit whose driver and loads lie on opposite faces
  of the wall, and whose wire runs round an end of it, gets a ``buf_16``
  repeater at that end on the driver's side, driving the loads beyond.
- The hold repair sized some of the slew drivers back down, as its
  estimates saw no miss; the sizes that the extraction called for are
  restored after it.

Rounds now run until one finds nothing to mend, up to five, and the
round that finds nothing confirms the layout. On this layout:

=================================  ==========  ==========  ==========
Figure, ECO's fresh view           Round 1     Round 2     Round 3
=================================  ==========  ==========  ==========
Setup at the start (ns)            -0.445      +0.143      +0.137
Hold at the start (ns)             -0.017      -0.002      +0.031
Pins over the slew limit           183         15          0
Pins over the load limit           103         4           0
Drivers sized up for slew          82          6           --
Wall repeaters added               8           3           --
Port buffers added                 152         0           --
Cells added, resized               245, 189    17, 15      none
Router and antenna violations      0, 0        0, 0        --
=================================  ==========  ==========  ==========

The flow's report of the result reads func setup +0.137 ns and slow hold
+0.108 ns, with 153,226 cells. Sign-off's figures for this layout are in
``signoff.rst``.

Release
=======

The layout of run ``matched capacity`` passed sign-off's slack check in
every mode and corner, but its electrical check found four pins over the
slew limit at the slow corner, in every mode. The ECO's own last round had
counted none.

::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst g_lane[1].u_lane.u_front.u_cycles_gate.u_cell/SCE 3.309 ns (at most 2.507)

All four hang on one repair inverter (``rebuffer25180``) that drives the
scan enables of clock gates in lanes 1, 4 and 5, on the test_mode tree. The
ECO times each mode with its case analysis, which holds test_mode and
scan_en constant, and the timer then gives their nets no slew. Sign-off
checks them all the same. The ECO's slew check now frees both ports while it
looks for violators and sets them again afterwards (commit ``4e84412``).
On the same routed layout the rounds then ran as below.

=================================  ==========  ==========  ==========  ==========
Figure, ECO's fresh view           Round 1     Round 2     Round 3     Round 4
=================================  ==========  ==========  ==========  ==========
Setup at the start (ns)            -0.590      +0.191      +0.171      +0.170
Hold at the start (ns)             -0.014      +0.015      +0.031      +0.031
Pins over the slew limit           117         1           1           0
Pins over the load limit           58          2           0           0
Drivers sized up for slew          47          1           1           --
Wall repeaters added               11          0           0           --
Port buffers added                 93          0           0           --
Cells added, resized               150, 138    14, 11      0, 2        none
=================================  ==========  ==========  ==========  ==========

The flow's report of the result reads func setup +0.170 ns and hold
+0.139 ns, with 152,283 cells. Sign-off's slack, electrical and clock checks
(``signoff run --only slack,electrical,clocks``) passed on it before the
clean rebuild of run ``release``, which gave the same layout.
