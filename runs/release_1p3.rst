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
