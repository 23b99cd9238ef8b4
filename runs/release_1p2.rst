..
   ----------------------------------------------------------------
   release_1p2.rst
   Run record of release 1.2, a new layout
   ----------------------------------------------------------------

=====================================
Release 1.2: Repair and Layout Record
=====================================

Release 1.2 repairs nine places where release 1.1's RTL disagreed with the
Rauma-SRC Specification or Interface (Rauma-SRC Specification, section 12.3).
The repairs are ``eco/1.2/rtl.patch`` and ``eco/1.2/tb.patch``, applied
after release 1.1's patches to a copy in ``build/r12/src``. The layout is
not an ECO: release 1.0's flow lays out the patched RTL from synthesis in
``build/r12``. Release 1.0's layout, which the frozen table starts from,
was rebuilt by ``make eco`` at the start of the work and again gave run
``release``: 152,283 cells, func setup +0.170 ns and hold +0.139 ns in the
flow's report.

1  Bench runs of the repairs
============================

Each repair has a bench run that fails on release 1.1's patched RTL and
passes on release 1.2's. The runs were built and run as the sign-off runs
the bench (Verilator, seed 1), once on each RTL with the same bench. The
table gives the first error that each run printed on release 1.1's RTL.

=============================  ==============  ==============================================================
Repair                         Run             First error on release 1.1's RTL
=============================  ==============  ==============================================================
Windows after a core reset     windows         req_valid high 1030 cycles after the core reset, no track
                                               located
``fill_tready`` in reset       reset_ready     fill_tready 1 at 22 of 22 clock edges of a 200 ns core reset
Address bits [1:0]             registers       write 0021 = 00000001: response 2, expected OKAY as at 0020
LANE_CYCLES                    lane_cycles     LANE_CYCLES[0] = 19 at frame cycle 40 at full load, expected
                                               1536
MEM_ENABLES, first frame       reset_enables   MEM_ENABLES 18 in the first frame after the core reset,
                                               expected 0
Jumps from -1.0 to +1.0        jumps           track 0 muted in frame 1 of its jump from 0 to -524288 at
                                               sample 0 of its block
KSEG in a computing frame      kernel_frame    KSEG_WRITE at cycle 127 of track 55's last frame: response
                                               0, expected SLVERR
Read cut by a core reset       crossings       KSEG_READ, core reset at 28 half periods: OKAY, RDHI:RDLO
                                               0000000000000000
Access cut by a control reset  crossings       core port took payload 0 0000 ..., request rose with
                                               1 0020 ... (payload assertion, also in run resets)
=============================  ==============  ==============================================================

On release 1.2's RTL all 17 runs pass, 102 s of simulation in all. In the
``crossings`` run every read cut by a core reset was answered OKAY with its
value, so the branch that accepts SLVERR was not reached. The runs of
release 1.1 changed where they relied on the old behaviour: the
scoreboard's window rule and LANE_CYCLES timing, the locate offset of
``motion``, the cue mask that ``fills`` waits for, the read of a core reset
cut in ``resets``, which no longer accepts OKAY with 0, REVISION, and the
memory test in ``resets``, during which the fabric now takes no request.
In test mode every clock gate is open, so each track's fetch registers load
with the update of any track, and a track asks for another's blocks. The
interface says that outputs have no meaning until a core reset after BIST,
and it now names fill requests among them.

The reference model's window rule and its tests follow the specification
(``model/test_model.py``, 11 tests). One test places the window at each of
the 32 offsets, three fractions and nine ratios from -1.0 to +1.0 and finds
the span of a jump to ten targets from -8.0 to +8.0 inside it, and shows
that jumps from beyond 1.0 into the other direction can still miss.

The held mutant proofs of ``formal/mutants`` did not all end on the patched
RTL at first: two failed at once, because the proof wrappers left the core
port's new ``frame_start`` input unconnected and its response registers,
which no longer take a reset, started free in each copy. With the input
taken from the stimulus and those registers started at 0 in both copies,
``make release-mutants`` ended with all 21 as expected, as did release
1.0's proofs.

2  Layout runs
==============

The first layout let the pin placer choose as in release 1.0. It closed
easily, but the frozen check found 478 pins moved and 426 reordered,
because the pin placer follows the placement and the netlist had changed.
``make release-pins`` now writes release 1.0's pin places into
``eco/1.2/pins.tcl``, and the flow moves the pins there after the pin
placer. The second layout is release 1.2's.

=========================  =========  ==========  ==========  ==========  ========  =====  =========
Run                        Stage      WNS (ns)    TNS (ns)    Hold (ns)   Overflow  DRC    Cells
=========================  =========  ==========  ==========  ==========  ========  =====  =========
1.2 placer's pins          place      +0.289      0           -0.710      not run   --     142,145
1.2 placer's pins          route      +0.310      0           -0.048      3,955     0      152,940
1.2 placer's pins          final      +0.171      0           +0.032      --        0      153,087
1.2 fixed pins             place      +0.267      0           -0.708      not run   --     142,422
1.2 fixed pins             route      -0.702      -2.650      -0.010      6,338     0      153,759
1.2 fixed pins             final      +0.091      0           +0.030      --        0      154,233
=========================  =========  ==========  ==========  ==========  ========  =====  =========

The setup columns are the worst of func and mbist at the slow corner and
the hold column the fast corner (``final``) or the slow one (the other
stages), from the flow's own reports. With release 1.0's pins the routed
layout missed by 0.702 ns on the kernel write data from the core port to
lanes 6 and 7, and the global router's overflow nearly doubled. The ECO's
first round started at -1.738 ns with 549 pins over the slew limit in its
own view, and four rounds ended with nothing to mend:

=====  ==========  ==========  ====================  ====================
Round  Setup (ns)  Hold (ns)   Pins over slew limit  Pins over load limit
=====  ==========  ==========  ====================  ====================
1      -1.738      -0.036      549                   166
2      -0.107      -0.081      11                    11
3      -0.020      +0.026      2                     1
4      +0.091      +0.030      0                     0
=====  ==========  ==========  ====================  ====================

The frozen check of the second layout passes: outline, pin shapes, pin
order and ports equal release 1.0's routed DEF.

3  Checks and sign-off
======================

The project's own checks ran on the layout of the fixed pins, with
``make release/TARGET``. Equivalence of the final netlist with the patched
RTL was proven (``make release/equiv``, scan held off). Scan shift through
all 17 chains, the four-state reset simulation and memory BIST on the 18
macros passed (``make release/gate``), and the five broken inputs were
rejected (``make release/gate-bad``). The saturation proof of MUTED_FRAMES
passed on the patched sequencer and failed on the wrapping copy (``make
release-saturation``), and the request payload unit bench passed on the
patched RTL and failed on release 1.1's (``make release-payload``).

The first whole sign-off run stopped at its ``design`` check: 17 bench runs
against the limit of twelve, and 21 places where the payload assertion
reached inside the design. The assertion became the unit bench above, and
the runs ``lane_cycles``, ``windows``, ``reset_ready``, ``reset_enables``
and ``jumps`` a second bench of the same top, listed under
``[[extra_bench]]``. The second whole run ended ``SIGNOFF PASS
rauma_src-1.2: 30 passed`` in 68 minutes (``runs/signoff.rst``, section
"Release 1.2"). Against the flow's own report (+0.091 ns), sign-off read
setup at +0.290 ns, and hold at +0.024 ns against the flow's +0.030 ns.

=============================  ==================  ==================
Figure                         Flow's report       Sign-off
=============================  ==================  ==================
Setup slack, slow corner       +0.091 ns           +0.290 ns
Hold slack, fast corner        +0.030 ns           +0.024 ns
Cells                          154,233             --
Port-register skew, clk_core   --                  0.252 ns
Static IR drop                 --                  0.27 %
=============================  ==================  ==================

The mutant draw caught 26 of 30 with both benches, and 25 with the
bench's twelve runs alone. Mutant 5 was caught only by the second bench's
``reset_enables`` run. No run with ``--release``, where the second bench
does not count, was made.

``.ci/run`` ran in a clean clone of commit ``8a2e823`` with an empty build
folder and an empty HOME, and ended ``25 passed, 0 failed`` after 58
minutes of steps. Its flow rebuilt release 1.2's layout byte for byte: the
final DEF and the ECO's netlist have the same SHA-256 as the layout that
sign-off judged. The whole sign-off run and ``make release/power`` were not
repeated in that clone.
