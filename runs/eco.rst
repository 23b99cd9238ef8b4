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
