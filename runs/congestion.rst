..
   ----------------------------------------------------------------
   congestion.rst
   Run record of the global routing overflow
   ----------------------------------------------------------------

==============================
Global Routing Overflow
==============================

1  Where the overflow lay
=========================

Global routing of run ``clock split`` ended with 19,221 tracks of overflow,
and the flow went on to detailed routing with ``-allow_congestion``. The map
below (``make congestion``, drawn by ``scripts/congestion_map.py`` from the
global router's congestion report) shows vertical overflow in red and
horizontal in yellow over the macros.

.. image:: images/congestion_clock_split.png
   :width: 640

Summed by region, 9,100 tracks of the vertical overflow lay in the west
region's middle beside the wall's west end, 5,700 in the gatherer's strip
beside its east end and 1,800 in the three channels between kernel copies,
with 1,700 tracks of horizontal overflow in the west region. Metal2 carried
13,168 tracks of it and Metal4 5,388.

The routed nets that cross the middle of the wall band were counted by
``scripts/wall_crossings.py`` on the ECO layout of the run. It traces the
flow's buffers back to the driving unit and on to the loading units. Of 1,590
crossing nets, the largest groups are listed below as the report gave them.

===============  ==========================  ======  ============================
Driving unit     Loading units               Nets    Crossings by zone
===============  ==========================  ======  ============================
u_sequencer      u_sequencer                 412     west 426
u_gather         u_gather (clock)            148     east 148
u_sequencer      u_sequencer, its scan       105     west 105
u_gather         u_gather                    48      east 47, channel 2 1
u_core_port      u_core_port                 44      west 44
u_core_port      lanes 0 to 7                31      west 26, channels 3, wall 3
u_sequencer      u_sequencer (clock)         30      west 30
u_sequencer      lanes 0 to 7                30      west 27, channel 1 3
u_sequencer      lanes 0 to 3                27      west 22, channel 1 5
u_core_port      lanes 1, 2, 3, 5, 6, 7      24      all zones
u_core_port      lanes 2, 3, 6, 7            21      channels 14, east 8, wall 1
lanes 0 to 7     u_gather                    97      east 94, channel 3 2, wall 1
===============  ==========================  ======  ============================

The last row sums eight rows of the report, one for each lane.

By layer and zone the crossings were 432 on Metal2 and 655 on Metal4 in
the west region, about 21 on each upright layer in each channel, and 144 on
Metal2 and 220 on Metal4 in the gatherer's strip, 153 of them clock nets of
the gatherer's gated clocks. The net counts are small against the tracks of
the west region, so its overflow came from the capacity that the global
router was told to withhold rather than from the crossings alone.

2  Cause
========

The global router's reductions were 65 % on Metal2 and 50 % on Metal3
everywhere, with lower ones in a band across the wall. They were never
measured. The detailed router of the same run used Metal2 at 42 % and Metal4
at 55 % of their tracks in the west region north of the wall, where the
global router had been allowed 35 % of Metal2, and it finished with no
violation. The tracks that the detailed router spent inside single gcells,
which the global router does not see, came to 3 % of Metal2 on average in
the streets and 8 % in the west region, and 19 % and 28 % in the worst gcell
of a hundred. Metal3 lost about two thirds of that and Metal4 and Metal5 a
few percent.

Beside the gatherer's strip and in the channels the crossings are real. The
detailed router filled the channels' Metal2 to 95 % and every Metal4 track,
and the strip's Metal4 to 90 % beside the wall. The strip is 86 um wide
there and held the gatherer at 89 % of its rows.

3  Attempts
===========

Each attempt below was judged at global routing, with the figures of the
router's last iteration.

======  ======================================================  =========  =================================
Trial   Change                                                  Overflow   Where it lay
======  ======================================================  =========  =================================
--      Run ``clock split``                                     19,221     west 9,100, east 5,700,
                                                                           channels 1,800
A       Reductions matched to the measured loss (Metal2 25 %,   4,031      east 2,600, channels 840,
        Metal3 20 %, Metal4 and Metal5 10 %), on the same                  west 380
        placement
B       A, nets driven from the west into both streets split    4,428      east 3,000, channels 770,
        by street in the west region, output pins kept off                 west 660
        the wall band, gatherer's strip 100 um (west region
        445 um)
C       B with the strip at 80 um and the west region at        5,808      east 3,400, west 1,100
        465 um
D1      B with the output pins spread evenly along the east     6,749      east 3,400, channels 800
        edge and no reduction in the channels
D2      D1, gatherer also in the east ends of the last two      3,821      east 2,400, channels 800,
        streets, synthesis's top-level buffers removed                     west 440
D3      D2, gatherer split into halves by output slot, street   9,801      over the wall 2,000, east 3,500
        split also for drivers in the streets' west ends
D4      D3 without the gatherer in the streets                  9,123      over the wall 1,400, east 2,500
======  ======================================================  =========  =================================

Trial A removed most of the overflow by itself. The placement changes of B
to D4 did not move the east residue below that of A. Spreading the output
pins did not spread the gatherer: its held tracks and output registers stayed
within 600 um of the wall, since every output bit selects from all eight
lanes and every lane's result loads all eight slots. Halving the gatherer
by slot put the lanes' results of the other half across the wall, which the
global router then routed over the macros as overflow rather than round
them. Trials B to D4 were not taken further and are not in the flow.

4  Result
=========

The flow keeps trial A's reductions, with the channels between kernel
copies at no reduction on Metal2 and Metal4 (``flow/fastroute.tcl``).

5  Run ``matched capacity``
===========================

The flow of commit ``115f88a`` laid out the RTL of commit ``95e438a`` with
these reductions, and nothing else changed from run ``clock split``. The
overflow map of the run is below. The overflow of 3,309 tracks lies in the
gatherer's strip beside the wall's east end (2,260), in the three channels
(870) and in the west region (170), all on the upright layers.

.. image:: images/congestion_matched_capacity.png
   :width: 640

The table compares the two runs. The flow's figures are for the func mode at
the slow corner.

================================  ==============  ==================
Figure                            clock split     matched capacity
================================  ==============  ==================
Global routing overflow           19,221          3,309
Metal2 overflow                   13,168          2,030
Metal4 overflow                   5,388           1,290
Setup WNS, placed                 +0.284 ns       +0.250 ns
Setup WNS, routed                 +0.304 ns       +0.185 ns
Hold WNS, routed                  +0.011 ns       +0.041 ns
ECO round 1, setup at the start   -0.445 ns       -0.590 ns
ECO round 1, slew pins            183             113
ECO wall repeaters, by round      8 and 3         11 and 0
Setup WNS after the ECO           +0.137 ns       +0.221 ns
Hold WNS after the ECO            +0.108 ns       +0.128 ns
Nets across the wall band         1,590           1,553
Router violations                 0               0
================================  ==============  ==================

Sign-off then found four slew misses on the test_mode tree of this layout
that the ECO could not see, and the ECO was mended for them (``eco.rst``,
section "Release"). Run ``release`` is the same routed layout with that ECO.

The ECO still adds repeaters at the wall's ends, 11 in both runs, for nets from the core port that the detailed router leads round
the wall. The wall-end repeaters are therefore still needed.

6  What is left
===============

Global routing still ends with overflow, so the flow keeps
``-allow_congestion`` with its reason in ``flow/config.mk``. The residue
lies where the halves' real crossings meet: 343 wires cross the middle of
the band in the gatherer's 86 um strip beside the wall, 121 of them on the
gatherer's gated clock nets, and each 10.6 um channel takes about 43. Trials B to D4 show that the
gatherer's placement does not move this below trial A, since its logic
joins every lane to every output slot. Removing it would need a change to
the gatherer's structure or a wider strip, which the frozen outline takes
from the west region, already at 75 % of its rows.
