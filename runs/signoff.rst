..
   ----------------------------------------------------------------
   signoff.rst
   Run record of the whole sign-off runs
   ----------------------------------------------------------------

Whole Sign-off Runs
===================

First whole run: layout of run ``clock gating``
-----------------------------------------------

The first whole ``signoff run signoff/rauma_src.toml --record`` judged the
routed layout of run ``clock gating`` (RTL of commit ``7f756e1``, flow and
two-round ECO of commit ``0977cad``) in func, shift and mbist at the slow,
typical and fast corners. It took 55 minutes and ended::

    SIGNOFF OPEN rauma_src (not signed off): 27 passed; open: mutants, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

Its main figures are given below. The full list of checks is in
``signoff/excerpts/whole_run_clock_gating.txt`` and the recorded figures in
``runs/signoff.csv``.

==================================  =====================
Figure                              Value
==================================  =====================
Setup slack, worst mode and corner  +0.369 ns (func, slow)
Hold slack, worst mode and corner   +0.025 ns (func, fast)
Shift setup and hold                +1.995 ns, +0.025 ns
Static IR drop                      0.28 % (3.33 mV)
Router and DRC violations           0, 0
LVS                                 pass
Utilization                         65.4 %
Port-register skew                  0.231 ns
Lines, branches covered             98.9 %, 98.6 %
Mutants caught, all modules         25 of 30 (26 needed)
==================================  =====================

Two items were open, and both stood in ``signoff/pending``.

- ``electrical``: one pin over the slew limit in every mode and corner
  (lane 6, ``kernel_write_data_q[24]`` D, 4.597 ns against 2.507 ns at the
  slow corner), on a net that the ECO's design repair made and the router
  took round the kernel wall. The item ``port_buffers`` also failed: 12
  host ports met logic with no buffer, because timing repair after the tree
  had removed their input buffers.
- ``mutants``: 25 of 30 caught over all modules, against 26. The survivors
  are a compare that the mutation leaves equivalent, two never-reset flops
  whose reset value the running clock restores at the first edge, a staging
  gate's clock inverted where nothing reads the register in the next cycle,
  and lane 6's clock gate held open, which costs only power
  (``runs/mutants.rst``).

The mutant draw's new bench test, which cuts a KSEG_WRITE with a core reset
at each cycle of its transfer, found a write answered OKAY that lane 0 never
wrote. It was fixed in the RTL (commit ``95e438a``), so this layout's RTL is
not the final one.

Next fixes
----------

The ECO now buffers every signal port that meets logic directly (commit
``f1de8d4``), and the layout is rebuilt from the fixed RTL. The slew pin is
left to the ECO's two rounds; a third attempt would need the wall crossing
of that net to be planned, not only repaired.

Second whole run: layout of run ``clock split``
-----------------------------------------------

The second whole ``signoff run signoff/rauma_src.toml --record`` judged the
routed layout of run ``clock split`` (RTL of commit ``95e438a``, flow and
ECO of commit ``dac3e18``) in func, shift and mbist at the slow, typical
and fast corners. It took 50 minutes and ended::

    SIGNOFF OPEN rauma_src (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record

The full list of checks is in ``signoff/excerpts/whole_run_clock_split.txt``
and the recorded figures in ``runs/signoff.csv``.

==================================  ===========================================
Figure                              Value
==================================  ===========================================
Setup slack, worst mode and corner  +0.226 ns (func, slow)
Hold slack, worst mode and corner   +0.025 ns (func, fast)
Port-register skew, clk_core        0.132 ns (slow), against 0.5 ns
Static IR drop                      0.27 % VDD (3.23 mV), 0.25 % VSS (3.06 mV)
Router and DRC violations           0, 0
LVS                                 pass, the kit's SRAMs as black boxes
Electrical limits                   28 of 28 items pass
Lines, branches covered             98.9 %, 98.6 %
Mutants caught, all modules         25 of 30 (26 needed); control draw passes
==================================  ===========================================

Against the first whole run, the items electrical and clocks now pass: the
core clock tree is built in two halves of the wall (record
``clock_tree.rst``) and the ECO adds repeaters at the wall's ends and runs
until a round finds nothing to mend (record ``eco.rst``). The one open item
is the mutant draw, with the same five survivors as before
(``runs/mutants.rst``); it stands in ``signoff/pending``.

The run's notes name what it did not check: the SRAM macros are black boxes
to DRC and LVS, the kit's extra DRC rules and density were not run, the
router's checker skips some LEF58_ENCLOSURE rules, the RTL comparison rests
on 20,000 random cycles for 943 of 94,220 compare points, the reset input
``rst_n`` is a crossing listed with a reason and not verified, and glitch
power is left out.

Third whole run: release
------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a clean clone of
commit ``1057294`` with an empty ``build/``. It rebuilt the layout of run
``release`` from synthesis through the ECO, ran the project's gate-level
checks and ``make power``, and then the whole sign-off run. It took 110
minutes of wall time (472 minutes of processor time) and ended::

    SIGNOFF OPEN rauma_src (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record

The project's own checks in the same call passed: scan shift, reset from X
and memory BIST on the final netlist (``make gate``), and power, enable
duty, IR drop and clock figures (``make power``). The full list of sign-off
checks is in ``signoff/excerpts/whole_run_release.txt`` and the recorded
figures in ``runs/signoff.csv``.

==================================  ===========================================
Figure                              Value
==================================  ===========================================
Setup slack, worst mode and corner  +0.246 ns (func, slow)
Hold slack, worst mode and corner   +0.029 ns (func, fast)
Port-register skew, clk_core        0.142 ns (slow), against 0.5 ns
Static IR drop                      0.26 % (3.15 mV) at 65.8 mW
Router and DRC violations           0, 0
LVS                                 pass, the kit's SRAMs as black boxes
Electrical limits                   28 of 28 items pass
Lines, branches covered             98.9 %, 98.6 %
Mutants caught, all modules         25 of 30 (26 needed); control draw passes
==================================  ===========================================

The one open item is the mutant draw, with the same five survivors
(``runs/mutants.rst``, section 4); it stands in ``signoff/pending``. The
run's notes are those of the second run.

CI of the release commit
------------------------

``.ci/run`` ran on a clean clone of commit ``82557e2``, the commit tagged
``rauma-src-1.0``, with an empty HOME. It took 29 minutes 47 seconds and
ended ``21 passed, 0 failed``: the sign-off subset (lock, design, bench,
coverage and mutants, OPEN on the listed mutant draw), the flow at full size
through routing, GDS and the ECO, the clock gating check, ``signoff run
--early``, the floorplan check, equivalence, the gate-level checks and the
routed gate, each with its bad input rejected. The error lines in its log
come from the bad inputs, which must fail.

Release 1.1
-----------

The whole run of the configuration ``signoff/rauma_src-1.1.toml`` on the
layout of release 1.1 that the committed flow rebuilds, at commit
``096ce79``, ended ``SIGNOFF OPEN rauma_src-1.1 (not signed off): 28
passed; open: mutants, goals``, with setup slack +0.318 ns, hold slack
+0.028 ns and DRC and LVS clean. Its figures stand in ``signoff.csv``
under ``rauma_src-1.1``, beside release 1.0's, and the record is
``eco_1p1.rst``, section 8. An earlier run on a layout that does not
rebuild ended the same way (section 6 of that record).

Release 1.2
-----------

The first whole run of ``signoff/rauma_src-1.2.toml``, at commit
``4a12a13``, was stopped after its ``design`` check failed: the bench had
17 runs against the limit of twelve, and its payload assertion reached
inside the design at 21 places. The assertion moved to a unit bench
(``make release-payload``) and five repair runs to a second bench of the
same top, at commit ``002c2b7``.

The second run, ``signoff run signoff/rauma_src-1.2.toml --record --out
build/r12/signoff`` at commit ``002c2b7`` on the layout of ``make
release-layout``, took 68 minutes and ended::

    SIGNOFF PASS rauma_src-1.2: 30 passed; not applicable: rebuilt, levels, faults, record

==================================  ===========================================
Figure                              Value
==================================  ===========================================
Setup slack, worst mode and corner  +0.290 ns (func and mbist, slow)
Hold slack, worst mode and corner   +0.024 ns (func and mbist, fast)
Port-register skew, clk_core        0.252 ns (slow), against 0.5 ns
Clock slew, typical corner          111 ps, against 150 ps
Static IR drop                      0.27 % (3.23 mV, VDD) at 66.5 mW
Router and DRC violations           0, 0
LVS                                 pass, the kit's SRAMs as black boxes
Electrical limits                   28 of 28 items pass
Lines, branches covered             98.7 %, 98.4 %
Mutants caught, all modules         26 of 30, 25 by the bench alone
Mutants caught, control logic       17 of 20
Frozen outline, pins and ports      4 of 4 items pass
==================================  ===========================================

The worst setup path runs from the gatherer's frame counter to an output
data register, and the worst hold path from lane 6's sample write data
register to its sample cache. The mutant draw counts the second bench,
which caught one mutant (number 5, in ``+test=reset_enables``) that the
bench's twelve runs miss. The survivors are the kinds that survive in
releases 1.0 and 1.1: the span offset compare of the fetch predictor, two
never-reset flops that the running clock clears inside every reset, and the
inverted clock of track 41's target gate (``runs/mutants.rst``). The run's
notes are those of release 1.1's run. Its figures stand in ``signoff.csv``
under ``rauma_src-1.2``, and the record is ``release_1p2.rst``.

Release 1.3
-----------

The whole run ``signoff run signoff/rauma_src-1.3.toml --record --out
build/r13/signoff``, at commit ``2ee77ad`` on the layout of ``make
release-layout``, took 56 minutes and ended::

    SIGNOFF PASS rauma_src-1.3: 30 passed; not applicable: rebuilt, levels, faults, record

==================================  ===========================================
Figure                              Value
==================================  ===========================================
Setup slack, worst mode and corner  +0.210 ns (func and mbist, slow)
Hold slack, worst mode and corner   +0.024 ns (shift, fast)
Port-register skew, clk_core        0.262 ns (slow), against 0.5 ns
Clock slew, typical corner          113 ps, against 150 ps
Static IR drop                      0.26 % (3.17 mV, VDD) at 66.7 mW
Router and DRC violations           0, 0
LVS                                 pass, the kit's SRAMs as black boxes
Electrical limits                   28 of 28 items pass
Lines, branches covered             98.7 %, 98.4 %
Mutants caught, all modules         26 of 30, 25 by the bench alone
Mutants caught, control logic       17 of 20
Frozen outline, pins and ports      4 of 4 items pass
==================================  ===========================================

The worst setup path runs from the gatherer's frame counter to an output
data register, as in release 1.2, and the worst hold path from lane 0's
sample write data register to its sample cache. The draw and its survivors
are those of release 1.2: the span offset compare of the fetch predictor,
two never-reset flops that the running clock clears inside every reset,
and the inverted clock of track 41's target gate. Its figures stand in
``signoff.csv`` under ``rauma_src-1.3``, and the record is
``release_1p3.rst``.
