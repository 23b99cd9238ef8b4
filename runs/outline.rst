..
   ----------------------------------------------------------------
   outline.rst
   Run record of the outline sized for 63 % utilization
   ----------------------------------------------------------------

Outline at 63 % utilization
===========================

The first outline (3850.08 x 2570.40 um) was an estimate. Its placed design
held 2.86 mm2 of cells, which with the 2.96 mm2 of macros is 58.8 % of the
core. The outline was sized again from that placed area for 63 % on a 1.5:1
core: 7,761 sites by 656 rows (3725.28 x 2479.68 um). The macros fix the
lane columns, so the width came out of the west region (550 to 465 um) and
the gatherer's strip (100 to 80 um).

First run: global routing stopped
---------------------------------

Placement met timing (func setup +0.204 ns) at 63.0 %. Global routing then
stopped after repair with too much congestion:

::

    [WARNING GRT-1285] 1787 nets must cross the edge of the area from (0.0, 0.0)
    to (3765.6, 1303.2) um, but at these settings the router counts 1115 tracks
    across it, so the route can't finish.
    [ERROR GRT-0232] Routing congestion too high.

The wall of kernel copies blocks Metal2 and Metal4, the two upright layers,
over 3138 um of the width, so every net between the north and south halves
crosses in the west region, in the three 10 um channels between kernel
copies or in the gatherer's strip. A map of the congestion report put the
upright overflow in a band about 400 um high around the middle of the west
region and of the gatherer's strip, and in the channels. The two state SRAMs
stood on the west edge on either side of the middle, where they took 64 um
of that crossing and brought their pins into the band.

Fix
---

The state SRAMs moved to the north and south ends of the west edge, with the
request pins above the middle and the fill pins below it, between them. The
global router now counts Metal2 at a reduction of 0.30 (0.65 elsewhere) in
the middle band of the west region, its reach into the streets and the
gatherer's strip, so that it plans crossings on both upright layers. The
west units' placement region reaches 250 um into the west end of each
street, which keeps the west column's cells at the density of the first
outline.

Results
-------

Both runs used the netlist of commit ``82dc8d3``, six threads and the
flow's own slow-corner reports.

======================  ===============  ===============  ===============
Figure                  First outline    63 %, first      63 %, fixed
======================  ===============  ===============  ===============
Core (um)               3850 x 2570      3725 x 2480      3725 x 2480
Placed utilization      58.8 %           63.0 %           63.1 %
Placed setup (func)     +0.131 ns        +0.204 ns        +0.223 ns
Global route overflow   17,079 tracks    stopped          11,875 tracks
Detailed route          0 violations     not run          0 violations
Routed setup (func)     +0.257 ns        not run          -0.011 ns
Routed hold             -0.048 ns        not run          -0.058 ns
Routed utilization      60.8 %           not run          65.2 %
Cells                   151,682          not run          154,150
======================  ===============  ===============  ===============

The routed misses are one setup endpoint by 11 ps and hold by 58 ps, left
to the ECO stage on the routed database. Sign-off's own timing was not run
on this layout at the time of this record.
