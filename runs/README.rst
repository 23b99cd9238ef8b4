..
   ----------------------------------------------------------------
   README.rst
   Table of layout runs
   ----------------------------------------------------------------

====
Runs
====

Every layout run of the full design that reached a stage is listed below,
with the slow-corner figures of the func mode from the flow's own reports.
The ``placement`` rows come from the CI run of commit ``3f05bd3``, the
``63 % outline`` rows from the netlist of commit ``82dc8d3`` (record
``outline.rst``), ``first ECO`` from commit ``8865ed4``, ``LEF via values``
from commit ``bfbbd9f`` and ``clock gating`` from commit ``7f756e1`` with the
two-round ECO of commit ``0977cad`` (record ``eco.rst``), and ``final RTL``
from the RTL of commit ``95e438a`` with the flow and three-round ECO of
commit ``266e8f5`` (record ``eco.rst``, section "Final RTL"), and ``clock
split`` from the same RTL with the clock split and ECO rounds of commit
``dac3e18`` (records ``clock_tree.rst`` and ``eco.rst``), and ``matched
capacity`` from the same RTL with the global router's reductions of commit
``115f88a`` (record ``congestion.rst``). The ``release`` rows come from a
clean clone of commit ``1057294``, whose ECO also checks the slew of the
test_mode and scan_en trees (record ``eco.rst``, section "Release"), and its
whole sign-off run is in ``signoff.rst``. The ``views`` row of ``clock split``
times that layout in OpenSTA with the func hand-off SDC and the slow
parasitics, as ``make views-check`` does (record ``views.rst``). The record
``placement.rst`` describes the causes and fixes of the first rows.

=================  ========  =========  =========  =========  ========  =====  =========  ==========
Run                Stage     WNS (ns)   TNS (ns)   Hold (ns)  Overflow  DRC    Cells      Cell area
=================  ========  =========  =========  =========  ========  =====  =========  ==========
first placement    place     -8.503     -15207     -0.70      not run   --     155,617    not kept
placement          place     +0.131     0          -0.712     not run   --     139,011    2.85 mm2
placement          route     +0.257     0          -0.048     17,079    0      151,682    3.05 mm2
63 % outline       place     +0.223     0          --         not run   --     --         --
63 % outline       route     -0.011     --         -0.058     11,875    0      154,150    --
first ECO          place     +0.196     0          -0.711     not run   --     140,409    2.89 mm2
first ECO          route     -0.822     -0.905     -0.987     15,089    0      152,044    3.06 mm2
first ECO          ECO       +0.064     0          +0.049     --        0      152,557    3.07 mm2
LEF via values     place     +0.183     0          -0.719     not run   --     140,327    2.89 mm2
LEF via values     route     -0.217     -0.296     -0.714     12,421    0      153,115    3.07 mm2
clock gating       place     +0.119     0          -0.714     not run   --     141,701    2.90 mm2
clock gating       route     +0.134     0          -0.789     15,710    0      153,543    3.08 mm2
clock gating       ECO       +0.242     0          +0.108     --        0      154,192    3.09 mm2
final RTL          place     +0.284     0          -0.713     not run   --     141,907    2.91 mm2
final RTL          route     -0.319     -0.319     -1.104     16,029    0      152,219    3.06 mm2
final RTL          ECO       +0.110     0          +0.165     --        0      155,260    3.10 mm2
clock split        place     +0.284     0          -0.713     not run   --     141,907    2.91 mm2
clock split        route     +0.304     0          +0.011     19,221    0      152,964    3.07 mm2
clock split        ECO       +0.137     0          +0.108     --        0      153,226    3.07 mm2
clock split        views     +0.138     0          +0.109     --        --     153,226    3.07 mm2
matched capacity   place     +0.250     0          -0.715     not run   --     141,124    2.90 mm2
matched capacity   route     +0.185     0          +0.041     3,309     0      152,119    3.08 mm2
matched capacity   ECO       +0.221     0          +0.128     --        0      152,286    3.08 mm2
release            place     +0.250     0          -0.715     not run   --     141,124    2.90 mm2
release            route     +0.185     0          +0.041     3,309     0      152,119    3.08 mm2
release            ECO       +0.170     0          +0.139     --        0      152,283    3.08 mm2
1.1 synthesized    patch     -9.518     --         -0.053     --        0      --         --
1.1 synthesized    ECO 1     failed     --         --         --        21     --         --
1.1 new logic      patch     -4.320     --         -0.093     --        0      --         --
1.1 new logic      ECO 1     failed     --         --         --        22     --         --
1.1 buffered       patch     -5.759     --         -0.018     --        0      --         --
1.1 buffered       ECO 1     +0.094     --         +0.001     --        0      --         --
1.1 buffered       ECO 2     +0.099     --         +0.028     --        0      153,676    --
1.1 held           patch     -5.759     --         -0.018     --        0      --         --
1.1 held           ECO 1     -0.513     --         +0.031     --        0      --         --
1.1 clock stage    final     +0.115     0          +0.031     --        0      153,683    3.10 mm2
1.1 rebuilt        patch     -4.863     --         -0.036     --        0      --         --
1.1 rebuilt        ECO 1     +0.232     --         +0.021     --        0      --         --
1.1 rebuilt        ECO 3     +0.217     --         +0.031     --        0      --         --
1.1 rebuilt        final     +0.313     0          +0.031     --        0      153,721    3.10 mm2
1.2 placer's pins  place     +0.289     0          -0.710     not run   --     142,145    --
1.2 placer's pins  route     +0.310     0          -0.048     3,955     0      152,940    --
1.2 placer's pins  ECO       +0.171     0          +0.032     --        0      153,087    --
1.2 fixed pins     place     +0.267     0          -0.708     not run   --     142,422    2.93 mm2
1.2 fixed pins     route     -0.702     -2.650     -0.010     6,338     0      153,759    3.10 mm2
1.2 fixed pins     ECO       +0.091     0          +0.030     --        0      154,233    3.11 mm2
1.3                place     +0.248     0          -0.710     not run   --     142,260    2.93 mm2
1.3                route     -0.036     -0.040     +0.007     6,380     0      154,332    3.10 mm2
1.3                ECO       +0.059     0          +0.031     --        0      154,797    3.11 mm2
=================  ========  =========  =========  =========  ========  =====  =========  ==========

The ``1.1`` rows are the functional ECO of release 1.1 on the layout of
run ``release`` (record ``eco_1p1.rst``): ``patch`` is the patch stage's
extracted layout as the first timing ECO round reads it, and ``ECO n`` the
layout after round n as the next round reads it, or ``failed`` with the
router's violations where the round's routing did not end clean. These rows
give func setup and hold at the slow and fast corners from the ECO's own
view, and no global routing runs in them. ``1.1 held`` ran the same rounds
with every cell of release 1.0 locked, and its second round was not
finished. ``1.1 clock stage`` is the signed-off layout of release 1.1, the
buffered rounds followed by the clock stage, in the flow's report
(setup at the slow corner, hold at the fast one), whose layout does not
rebuild. ``1.1 rebuilt`` is the same flow in a clean clone of commit
``d3ff6b1``, whose patch no longer depends on the string hash order: its
``final`` row is release 1.1, judged by the whole sign-off run of record
``eco_1p1.rst``, section 8 (setup +0.318 ns, hold +0.028 ns by sign-off).

The ``1.2`` rows are new layouts of release 1.2's patched RTL by release
1.0's flow (record ``release_1p2.rst``). ``1.2 placer's pins`` let the pin
placer choose, and moved the pins; ``1.2 fixed pins`` puts them where
release 1.0 has them and is release 1.2. Their ``ECO`` rows give setup at
the slow corner and hold at the fast one from the flow's final report.
The ``1.3`` rows are release 1.3, the same flow with release 1.0's pins on
release 1.3's patched RTL (record ``release_1p3.rst``).

Overflow is the global router's last count of tracks over capacity. The
placed setup slack is held to a checkpoint of -0.46 ns, 5 % of the 9.26 ns
period, before routing starts; every placed row since ``placement`` meets it. The
detailed router ended with no violation in every run. The placed figures use
placement parasitics with ideal clocks, the routed and ECO figures the
extracted layout with propagated clocks. Up to the ``first ECO`` rows the
extraction gave each via a tenth of the technology LEF's resistance, which
read setup and hold better than sign-off (record ``eco.rst``); the ``first
ECO`` row of the ECO stage also used the kit's Liberty release, where the
later rows use the platform's, as sign-off does. Sign-off's own figures for
each layout are in the records and in ``signoff.csv``.
