..
   ----------------------------------------------------------------
   release_1p3.rst
   Run record of release 1.3, a new layout
   ----------------------------------------------------------------

=====================================
Release 1.3: Repair and Layout Record
=====================================

Release 1.3 repairs release 1.2's fetch window, which a jump with a ramp of
0 into the other direction from a ratio beyond 1.0 could leave without the
far block of the next span (Rauma-SRC Specification, sections 7.1 and
12.5). The repair is ``eco/1.3/rtl.patch`` and ``eco/1.3/tb.patch``,
applied after the patches of releases 1.1 and 1.2 to a copy in
``build/r13/src``. As for release 1.2, the layout is not an ECO: release
1.0's flow lays out the patched RTL from synthesis in ``build/r13``, with
release 1.0's pins.

1  Cause and repair
===================

Release 1.2 placed the window by the position's half of the block only from
-1.0 to +1.0. Beyond 1.0 it placed it by the direction of travel alone,
lo = c - 3 forward and lo = c - 4 in reverse. The frame that applies a jump
computes its span up to 8 samples from the position that placed the
window, with up to 96 samples either side. From forward travel at samples
0 to 6 of block c, a jump to -4.0 or below reaches block c - 4, and from
reverse travel at samples 24 to 31 a jump to +4.0 or above reaches c + 4.
Neither window held that block, so the jump frame was muted.

Release 1.3 places every window by the position's half of the block
(lo = c - 4 below sample 16, c - 3 from it), whatever the ratio. Both ends
of the window are then at least 112 samples from the position, and the next
frame's span reaches at most 104. The price is the fill lead at 8x. A block
now enters the window when the position passes the middle of the block
four below it, so it is first needed two sweeps later, against four with
release 1.2's rule. The specification's section 7.3 derives the lead again
(4,500 cycles at the nominal strobe, 3,392 at the shortest frame) against a
fill of about 1,700 cycles at the latest. Placing the window at sample 7
forward and 24 in reverse beyond 1.0 would have kept three sweeps in steady
travel, but after a jump into the other direction from some offsets the
next block would then have had one sweep. The reference model's
``test_window_lead`` fails with the threshold at sample 7 or at sample 24.

2  Bench and model
==================

The scoreboard's window model follows the new rule, and the run ``jumps``
now places 16 tracks in forward travel from +1.00002 to +8.0 and 16 in
reverse travel from -1.00002 to -8.0, each at a chosen sample of its block,
before a jump with a ramp of 0 into the other direction. Ten tracks each
way sit at samples 0 to 6 (forward) or 24 to 31 (reverse), with targets
that reach the far block, and six each way sit elsewhere in the block, five
of them just after their window moved. The tracks from rest and from +-1.0
of release 1.2's run stay. The bench checks that each track stands exactly
at its place before the commit and that no frame of the seven it watches is
muted.

The runs were built and run as the sign-off runs the bench (Verilator,
seed 1), once on each RTL with release 1.3's bench.

=====================  ==========  =====================================================================
RTL                    Result      Mute lines
=====================  ==========  =====================================================================
Release 1.2's patched  fail        20, all in the jump frame, e.g. "track 32 muted in frame 1 of its
                                   jump from 65537 to -262144 at sample 0 of its block" and "track 56
                                   muted in frame 1 of its jump from -524288 to 524288 at sample 24"
Release 1.3's patched  pass        none in the run
=====================  ==========  =====================================================================

On release 1.2's RTL the run also reports nine tracks not cued before the
jump and about 170 requests outside the window, since its window moves
where the new model does not expect it. With release 1.3's bench all 17
runs pass on release 1.3's RTL (``signoff run`` of
``signoff/rauma_src-1.3.toml``, ``--only lock,design,bench,coverage``: 17
of 17, 48 s of runs, lines 98.7 %, branches 98.4 %). Release 1.2's bench
on release 1.3's RTL passes ``jumps`` but fails ``motion`` and ``fills``,
whose scoreboard still expects the old window.

The check before the commit accepts a track that is not cued only if its
window moved at the last sweep, because its new block can still be in
flight; tracks 44, 45, 46, 60 and 61 are such tracks, and none of them was
muted. The longest fill latency that the bench's fabric gave in the run was
1,626 cycles. The run does not show a slot taken again while its earlier
fill is still outstanding.

The reference model (``model/test_model.py``, 12 tests) follows the rule:
every offset, three fractions and fourteen targets from -8.0 to +8.0 find
the jump's span held, a window placed by the direction of travel misses
both far blocks, and a block that enters the window lies outside the next
frame's span for every pair of steps up to 8 samples.

3  Layout run
=============

``make release-layout`` laid out release 1.3's patched RTL in ``build/r13``
in 25 minutes at eight threads, with release 1.0's pins from
``eco/1.2/pins.tcl``. Synthesis gave the fetch predictor 9,741 cells. The
figures below are the flow's own reports, setup as the worst of func and
mbist at the slow corner, hold at the fast corner (``ECO``) or the slow
one (the other stages).

=========  ==========  ==========  ==========  ========  =====  =========
Stage      WNS (ns)    TNS (ns)    Hold (ns)   Overflow  DRC    Cells
=========  ==========  ==========  ==========  ========  =====  =========
place      +0.248      0           -0.710      not run   --     142,260
route      -0.036      -0.040      +0.007      6,380     0      154,332
ECO        +0.059      0           +0.031      --        0      154,797
=========  ==========  ==========  ==========  ========  =====  =========

The routed layout missed setup by 36 ps on the recovery of lane 7's MAC
output registers from the core reset synchronizer. The global router's
overflow stands at 6,380 tracks, as with release 1.2's fixed pins (6,338).
The ECO's rounds, in their own view, are listed below. The fourth found
nothing to mend.

=====  ==========  ==========  ====================  ====================
Round  Setup (ns)  Hold (ns)   Pins over slew limit  Pins over load limit
=====  ==========  ==========  ====================  ====================
1      -0.951      -0.040      360                   167
2      -0.037      -0.044      20                    7
3      +0.059      +0.029      1                     0
4      +0.059      +0.031      0                     0
=====  ==========  ==========  ====================  ====================

4  Checks
=========

The project's own checks ran on this layout with ``make release-...``
and ``make release/TARGET``, one at a time, and each passed.

=================================  ==================================  =============================================
Check                              Command                             Result
=================================  ==================================  =============================================
Equivalence with the patched RTL   ``make release-equiv``              equivalent, scan held off, 30 s
Scan, reset from X, memory BIST    ``make release-gate``               pass, 17 chains of up to 1,831 flops
Five broken gate-level inputs      ``make release-gate-bad``           each rejected
Power, duty, IR, clocks            ``make release-power``              pass: idle 14.06 %, partial 20.76 %, duty
                                                                       3.05 %, IR 0.56 % and 0.70 %, own skew
                                                                       0.290 ns (``doc/power.rst``, section 10)
Hand-off views                     ``make release-views-check``        pass, SDCs within 2.0 ps
                                                                       (``runs/views.rst``, section 8)
Broken view inputs                 ``make release/views-check-bad``    both caught
MUTED_FRAMES saturation            ``make release-saturation``         proven, the wrapping copy fails
Request across a control reset     ``make release-payload``            pass, release 1.1's RTL fails
Held mutant proofs                 ``make release-mutants``            21 of 21 as expected
=================================  ==================================  =============================================

5  Sign-off
===========

The whole run of ``signoff/rauma_src-1.3.toml`` at commit ``2ee77ad`` ended
``SIGNOFF PASS rauma_src-1.3: 30 passed`` in 56 minutes
(``runs/signoff.rst``, section "Release 1.3";
``signoff/excerpts/whole_run_1p3.txt``). The table sets its figures beside
the flow's own report and release 1.2's run.

=============================  ==============  ==============  ==============
Figure                         Flow's report   Sign-off        Release 1.2
=============================  ==============  ==============  ==============
Setup slack, slow corner       +0.059 ns       +0.210 ns       +0.290 ns
Hold slack, fast corner        +0.031 ns       +0.024 ns       +0.024 ns
Cells                          154,797         --              154,233
Port-register skew, clk_core   --              0.262 ns        0.252 ns
Clock slew, typical corner     --              113 ps          111 ps
Static IR drop                 --              0.26 %          0.27 %
Mutants, all modules           --              26 of 30        26 of 30
=============================  ==============  ==============  ==============

The mutant draw catches 26 of 30 with the second bench and 25 with the
bench's twelve runs alone, as for release 1.2, and the survivors are the
same four. No run with ``--release``, where the second bench does not
count, was made. The hold margin is thin, as in every release.

6  Continuous integration
=========================

``.ci/run`` ran in a clean clone of commit ``42ff53c`` with an empty build
folder and an empty HOME, and ended ``26 passed, 0 failed`` after 31
minutes of steps: 6.4 for the sign-off subset with the mutant draw, 9.8 for
routing and 8.5 for the ECO. Its flow rebuilt release 1.3's layout byte for
byte: the final DEF and the ECO's netlist have the same SHA-256 as the
layout that sign-off judged. The whole sign-off run and ``make
release/power`` were not repeated in that clone.
