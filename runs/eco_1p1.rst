..
   ----------------------------------------------------------------
   eco_1p1.rst
   Run record of release 1.1, a functional ECO on release 1.0
   ----------------------------------------------------------------

==================================
Release 1.1: Functional ECO Record
==================================

Release 1.1 changes the MUTE event and adds the MUTED_FRAMES and REVISION
registers (Rauma-SRC Specification, section 12). It is built as an ECO on
the routed database of release 1.0, run ``release``, which ``make eco``
rebuilt from this repository at the start of the work (the same layout as
the clean clone of commit ``1057294``: 152,283 cells, func setup +0.170 ns
and hold +0.139 ns in the flow's report). The RTL, bench and flow of
release 1.0 were not changed.

1  Patch of the RTL and the bench
=================================

``eco/1.1/rtl.patch`` changes four files of the frozen RTL. The sequencer
raises ``mute_event`` for ``muted_frame & ~muted`` instead of
``muted_frame``, and keeps the 32-bit saturating count ``muted_frames``
behind the clock gate of the muted mask. The core port reads it at 0x005C,
the register file forwards 0x005C to the core and answers 0x0030 itself
with the constant REVISION, and the top connects the new port.

``eco/1.1/tb.patch`` adds the bench run ``+test=mute`` and changes one
expectation of release 1.0: in ``+test=kernel`` the read of 0x0030, which
expected SLVERR, now expects REVISION with OKAY. No other test of release
1.0 has an expectation that the change alters. ``+test=fills`` checks that
MUTE is set for a track that was stopped before it muted, which holds in
both releases. The new run holds a track muted for three frames and checks
one event, a second event after the track has played and muted again, two
events for tracks that mute in successive frames, ``irq`` with only the
MUTE enable set, MUTED_FRAMES after every frame, its clear by a core reset
and the rise counted in the first frame after it, and REVISION, whose write
gets SLVERR. It was seen to fail on seven wrong versions of the RTL, among
them the release 1.0 event, a count of every frame, a count and a mask not
cleared by the core reset, and a wrong or writable REVISION.

The saturation of MUTED_FRAMES cannot be reached by the bench, so it is
proven on the patched sequencer by ``make eco-saturation``
(``formal/saturation``): with the reset released the count only moves up
by one and never leaves 2^32 - 1. The proof ends by k-induction in a few
seconds, and fails on a copy whose count wraps.

2  Patch of the routed database
===============================

2.1  Changed cones
------------------

The patched RTL was synthesized with the release's own script. Its netlist
differs from release 1.0's in units that the patch does not touch (each
lane has 39 cells fewer, and three of its registers are kept apart where
release 1.0 shares them), so it is not compared cell by cell.
``scripts/eco_patch.py`` compares every register input, clock gate enable,
macro input and output port of the units that the patch touches (the
sequencer, the core port, the register file and the top) with release
1.0's routed netlist, as functions of the registers, macros and ports that
feed them. Registers match by name without the suffix that synthesis gives
them. Random patterns separate most inputs at once, and an SMT solver
(z3) proves each of the others equal or finds it changed, since a random
pattern seldom hits the decode of a wide address.

==========================================  ==========
Figure                                      Value
==========================================  ==========
Inputs compared                             25,029
Inputs proven equal by the solver           24,990
Inputs changed                              39
Registers added                             32
Gates built from the new netlist            614
Nodes taken from routed nets                584
Candidates refused by the solver            129
==========================================  ==========

The changed inputs are exactly those that the RTL patch reaches: the D
inputs of ``u_sequencer.mute_event``, of the 32 bits of
``u_core_port.ack_rdata`` and of ``u_core_port.ack_err``, and in the
register file those of ``state[1]``, ``state[2]``, ``resp_q[1]``,
``rdata_q[0]`` and ``rdata_q[8]`` (the two bits that REVISION sets). The 21
registers of the lanes that the new synthesis keeps apart are not carried
over, since the lanes' RTL is unchanged. Release 1.0's netlist, with those
registers shared, was proven equal to the same RTL.

The gates built, by kind, are a22oi 148, inv 94, a221oi 68, nand4 50,
nand2 35, and2 34, nor2b 29, and4 23, nor2 23, o21ai 21, xor2 16, a21oi 13,
nand3 11, and 49 more of nine kinds. Of release 1.0's cells, 488 were left
without a load and removed: 324 in the core port (the old read
multiplexer of ``ack_rdata``), 29 in the register file, 6 in the sequencer
and 129 buffers of the flow's repairs.

2.2  Carrying the patch into the layout
---------------------------------------

``flow/eco_function.tcl`` reads release 1.0's final database, removes the
fill, creates the new nets, registers and gates, and rewires the 39 inputs.
Each new register is placed among the registers of its clock gate, here
the 64 flops of the muted mask, and each new gate at the middle of the
placed cells that it drives, from the endpoints back to the leaves. Where
several routed nets carry a node's function, the one whose loads lie
nearest is taken; for the clock this is the leaf of the muted-mask gate's
tree beside the new register. The gates left without a load are then
removed, and the new registers enter the scan chain after the nearest scan
flop of their clock gate. Chain 3 grows from 1,819 to 1,851 flops, and the
chain table that the gate-level scan test reads is traced again from the
ports. Every cell of release 1.0 is locked while the new cells are
legalized, the changed nets are routed again, and the fill is placed
again.

3  Runs
=======

The patch stage was run three times, each followed by the timing ECO
rounds of release 1.0 (``flow/eco.tcl``), which repair on the extracted
layout and route the changed nets again. All runs used eight threads.

3.1  Patch stage alone
----------------------

The first patch stage placed the new gates at the sizes that synthesis
chose, with no wires in view, and routed them with no violation and no
antenna fault (1,262 nets routed again, 22 minutes of detailed routing).
Its netlist was proven equal to the patched RTL by the equivalence check
of ``make equiv`` (``tools/equiv.sh``) in 4 minutes. The frozen check of
sign-off on its DEF (``--only frozen``) found the outline, pins, pin order
and ports unchanged, the 488 removed cells and the 32 added registers, and
no cell moved: cells_added 646, cells_removed 488, cells_moved 0 and
nets_rerouted 4,812, the last counting the neighbours that the router moved.

Its extracted timing was far off:

::

    ECO misses at the start: setup -9.518 ns, hold -0.053 ns, 381 pins over the slew limit, 132 over the load limit

The worst paths run through chains of the smallest gates, each driving
40 to 70 fF, such as the ripple carry of the new count (7.4 ns short) and
the new read multiplexer behind routed nets of release 1.0 whose drivers
now reach loads up to 0.5 mm away. The first ECO round repaired setup to
+0.008 ns with 777 new cells (582 buffers from the setup repair alone),
resized 222 cells and nudged 97 cells of release 1.0 by a few microns to
make room. Its detailed routing of 1,863 nets ended after 64 iterations
with 21 violations and 18 antenna faults, so the round stopped.

3.2  Repair of the new logic before routing
-------------------------------------------

The patch stage then repaired the new logic on placement estimates before
any wire was drawn, with every cell of release 1.0 and every net that the
patch left alone held. It added 222 cells and read +0.41 ns, and routed
clean. The extracted layout still missed by 4.3 ns:

::

    ECO misses at the start: setup -4.320 ns, hold -0.093 ns, 69 pins over the slew limit, 65 over the load limit

The repair cannot buffer a net whose driver is held, so a routed net of
release 1.0 that the patch gave new loads far away kept its small driver:
``u_core_port._1355_`` (nor2b_2) drove 0.47 pF with a 3 ns slew. The ECO
round again added 671 cells, 596 of them buffers of the setup repair, and
its routing ended with 22 violations and 13 antenna faults.

3.3  Buffers beside the release's drivers
-----------------------------------------

Each routed net whose new loads lie more than 50 um from its driver now
gets a buffer beside the driver, which drives the new loads, so that the
release's cell only sees a short stub more and the repair may size and
split the new part. The repair keeps these buffers (``-skip_buffer_removal``
in ``tools/eco.mk``); without that option it took 453 of the 508 out again
on the estimates. This run added 508 such buffers and 165 cells of repair.

Its patch stage routed 1,935 nets again with no violation and no antenna
fault. The netlist of this patch stage was checked on its own, since no
repaired layout of release 1.1 has passed its routing yet:

==============================================  ==========================================
Check on the patch stage's netlist              Result
==============================================  ==========================================
Equivalence with the patched RTL                proven (``tools/equiv.sh``), scan_en held
                                                at 0, 18 macros compared at their pins
Scan shift through every chain                  pass, chain 3 at 1,851 flops, 0 mismatches
                                                (``tests/gate/run_gate.py scan``)
Scan shift with one link cut                    rejected, as it must be
Reset from an all-X start                       pass, no control output unknown
==============================================  ==========================================

The extracted layout of this stage still missed setup by 5.8 ns:

::

    ECO misses at the start: setup -5.759 ns, hold -0.018 ns, 54 pins over the slew limit, 70 over the load limit

Its worst path is the ripple carry of MUTED_FRAMES: 17 gates of the
smallest drive in a row, each driving 20 to 75 fF of routed wire, behind a
count flop whose output drives 0.26 pF to the core port's read
multiplexer. The placement estimates of the repair read these nets at a
fraction of their extracted load, so the repair saw them meet timing with
0.41 ns to spare and left the gates at their sizes.

3.4  Timing rounds of the buffered patch
----------------------------------------

The rounds of ``flow/eco.tcl`` then closed the layout. Each round reads
the layout afresh with extracted parasitics, and the third found nothing
to mend.

=================================  ==========  ==========  ==========
Figure, ECO's fresh view           Round 1     Round 2     Round 3
=================================  ==========  ==========  ==========
Setup at the start (ns)            -5.759      +0.094      +0.099
Hold at the start (ns)             -0.018      +0.001      +0.028
Pins over the slew limit           54          8           0
Pins over the load limit           70          11          0
Drivers sized up for slew          27          5           --
Cells added, resized               539, 254    23, 20      none
Cells nudged by the repairs        102         5           --
Nets routed again                  1,487       95          --
Router violations at the end       0           0           --
=================================  ==========  ==========  ==========

The setup repair of round 1 added 508 buffers, most of them on the count
and the read multiplexer. The flow's report of the result reads func and
mbist setup +0.099 ns, shift setup +1.568 ns and hold +0.080 ns at the slow
corner, with 153,676 cells, 3.099 mm2 of cell area and 65.6 % utilization
of the core (release 1.0: 152,283 cells, 65.4 %).

3.5  Rounds with release 1.0's cells held
-----------------------------------------

The 123 cells of release 1.0 that the rounds of section 3.4 move (section
4) break the bound of no moved cell. A scratch session on the patch
stage's database showed where they move: the load and slew repair (64
cells moved) and the setup repair (185 cells moved, new ones among them)
legalize their own new and resized cells by pushing neighbours aside, even
with ``-skip_cell_moves``, while the legalization that follows moves none. With every cell of release 1.0
locked before the repairs, they moved none and still reached a similar
estimate (-0.40 ns against -0.33 ns).

Commit ``04c76ef`` ran the rounds so (``flow/eco_release.tcl``, four
threads, in a scratch folder). The round's own sizing of slew drivers was
left out for release cells, since a larger cell locked in place overlapped
its neighbours, and the repair buffered those nets instead.

=================================  ==========  ==========
Figure, ECO's fresh view           Round 1     Round 2
=================================  ==========  ==========
Setup at the start (ns)            -5.759      -0.513
Hold at the start (ns)             -0.018      +0.031
Pins over the slew limit           54          12
Pins over the load limit           70          9
Cells added, resized               583, 191    444, 80
Setup repair's own estimate (ns)   -0.216      -1.666
Nets routed again                  1,186       890
Router violations at the end       0           not ended
=================================  ==========  ==========

Round 1 routed clean, its detailed routing in 41 minutes. The second round's setup repair ended
1.67 ns short on its own estimate, worse than where it started, after 429
more buffers on the count and the read multiplexer, whose long wires it
can only buffer once no cell may make room. The run stopped while that
round routed, when every process of the session ended, and it was not
resumed, since the rounds were not converging and had already added 1,027
cells. The rounds of section 3.4 stand, and commit ``bc6cae2`` returned
the make rule to them. Meeting the bound would need the patch stage to
place the count and the read multiplexer where release 1.0's cells leave
room, before any round runs.

3.6  Clock stage
----------------

The second sign-off run of the layout of section 3.4 passed slack in every
mode and corner but failed the fanout limit at one pin (the line below;
no excerpt of that run was kept)::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_sequencer__00398_/X 36 (at most 8)

The patch stage took the clock of the 32 count registers from the root
net of the muted mask's gated tree, not from a leaf, so the root buffer
drove its four branches and all 32 registers. The flow's own reports do
not check fanout on clock nets, and the rounds' repairs leave clock nets
alone, so nothing before sign-off saw it. Every leaf of that tree already
drives six to eight registers.

``flow/eco_clock.tcl`` (``make eco-clock``) mends it on the routed
database. It locks every cell, splits the registers into four groups of
eight by place, and gives each group a new leaf buffer (buf_4, as the
tree's own leaves) at the group's centre. The root then drives eight pins.
Hold repair added three buffers at gatherer endpoints that stood at
+0.028 ns, below its margin, and only the changed nets were routed again,
with no violation or antenna fault. The flow's report before and after is
given below.

=================================  ==============  ==============
Figure, slow corner unless named   Section 3.4     Clock stage
=================================  ==============  ==============
Setup, func and mbist (ns)         +0.099          +0.150
Hold, func and mbist (ns)          +0.080          +0.141
Hold, fast corner (ns)             +0.028          +0.031
Root buffer's loads                36              8
Cells added                        --              7
=================================  ==============  ==============

Setup improves because the count registers, at which the worst paths of
the rounds ended, now take their clock one buffer later.

4  Frozen figures
=================

Sign-off counted the figures below against release 1.0's routed DEF in the
whole run of section 6, on the layout of the clock stage (section 3.6). The
bounds were set in the sign-off configuration after the first patch stage
and before any layout of release 1.1 was judged. ``scripts/eco_frozen.py``
gives the same counts from the two DEFs, with fill, decap and tap cells left
out.

=============================  ==========  ==========
Figure                         Measured    Bound
=============================  ==========  ==========
Cells added                    1,888       1,200
Cells removed                  488         700
Cells resized                  87          400
Cells moved                    123         0
Nets rerouted                  7,329       12,000
=============================  ==========  ==========

The outline, the pins, their order and the ports are those of release 1.0.
The cells added are the patch's 646, the 508 buffers beside release 1.0's
drivers, 165 of the repair of the new logic, 562 of the timing rounds and
the clock stage's seven (four leaf buffers and three hold buffers). The 123
moved cells of release 1.0 were moved by the rounds' repairs: 107 by 5 um
or less, where the repair made room for a buffer or a larger driver, and
four by 32 to 53 um, three of them resized by the same repair
(``tree_buffer_4125``, 52.9 um, ``load_slew10834``, 48.3 um,
``u_sequencer._23124_``, 38.2 um, and ``u_sequencer.frame_cycle[4]``, 32.3
um). The patch stage and the clock stage hold every release cell in place,
but the rounds use release 1.0's repair, which does not. The frozen table
lists the removed and moved cells, the new registers and the four leaf
buffers as exceptions with this reason, and the two bounds that the figures
exceed stand as misses in ``signoff/pending``.

``make eco-picture`` draws the added cells in green and the moved cells in
yellow over the final layout (``doc/images/layout_1p1.png``). The patch's
logic and 271 of the 508 buffers beside release 1.0's drivers sit in the
west column beside the sequencer, and 188 of the others lie beside lane
drivers along the kernel wall.

5  Checks of the layout of release 1.1
======================================

The project's own checks ran on the netlist of the clock stage (section
3.6), the final layout of release 1.1.

=============================================  ===============================================
Check                                          Result
=============================================  ===============================================
Equivalence with the patched RTL               proven, ``make eco-equiv``, scan_en held at 0,
                                               18 macros compared at their pins
Scan shift through every chain                 pass, 17 chains, chain 3 at 1,851 flops
Reset from an all-X start                      pass, no control output unknown
Memory BIST from the TAP                       pass on 18 macros
Broken inputs (``make eco-gate-bad``)          all five rejected: two chain links swapped, a
                                               link cut, a bypassed chain, a flop without
                                               reset, a stuck SRAM data bit
Power, enable duty, IR drop, clocks            pass, ``make eco-power`` (Rauma-SRC Power,
                                               IR Drop and Clock Figures, section 8)
Hand-off views and their checks                pass, ``make eco-views``, ``make
                                               eco-views-check`` and ``make
                                               eco-views-check-bad``; their figures are
                                               replaced by the rebuilt layout's
                                               (``runs/views.rst``, section 6)
=============================================  ===============================================

``make eco-signoff`` was not run as one call: its parts were run one by
one, and the whole sign-off run of section 6 on its own.

6  Sign-off run
===============

The whole run ``signoff run signoff/rauma_src-1.1.toml --record --out
build/eco/signoff`` was made on the layout of the clock stage at commit
``d94d44e``, from 15:27 to 17:10 UTC (6,160 s), and ended::

    SIGNOFF OPEN rauma_src-1.1 (not signed off): 28 passed; open: mutants, goals;
    not applicable: rebuilt, levels, faults, record

Every check passed but the mutant draw and two of the ECO's goals, the
cells added and the cells moved of section 4, all three listed in
``signoff/pending``. Two earlier runs of the same configuration gave no
verdict: one on the layout of section 3.4 found the fanout miss that
section 3.6 mends, and one on the final layout was stopped with the
machine's processes during DRC. The printed lines are in
``signoff/excerpts/whole_run_1p1_first.txt`` and the recorded figures in
``runs/signoff.csv``. The run's figures are compared below with those of
release 1.0's whole run (``runs/signoff.rst``).

==================================  ===========================  ===========================
Figure                              Release 1.0                  Release 1.1
==================================  ===========================  ===========================
Setup slack, worst mode and corner  +0.246 ns (func, slow)       +0.250 ns (func and mbist,
                                                                 slow)
Setup slack, shift, slow            not in the record            +1.638 ns
Hold slack, worst mode and corner   +0.029 ns (func, fast)       +0.029 ns (every mode, fast)
Hold slack, slow corner             not in the record            +0.136 ns
Port-register skew, clk_core        0.142 ns (slow)              0.127 ns (slow), against
                                                                 0.5 ns
Clock slew, worst                   not in the record            139 ps (typical), against
                                                                 150 ps
Electrical limits                   28 of 28 items pass          28 of 28 items pass, root
                                                                 buffer at fanout 8 of 8
Static IR drop, VDD                 0.26 % (3.15 mV)             0.26 % (3.15 mV)
Power, workload run                 65.79 mW                     65.92 mW
Router and DRC violations           0, 0                         0, 0
LVS                                 pass, SRAMs as black boxes   pass, SRAMs as black boxes
Antenna                             pass                         pass
Lines, branches covered             98.9 %, 98.6 %               98.94 %, 98.64 %
Mutants caught, all modules         25 of 30 (26 needed)         25 of 30 (26 needed)
Frozen table                        not applicable               7 of 7 items pass
Goals                               4 of 4 pass                  7 of 9 pass
==================================  ===========================  ===========================

The worst setup path of release 1.1 is the ripple carry of MUTED_FRAMES
(``u_sequencer.muted_frames[8]`` to ``muted_frames[31]``), and the worst
hold path is release 1.0's, the sample macro's write data in lane 1. The
run's notes are those of release 1.0's run: the SRAM macros are black boxes
to DRC and LVS, the kit's extra DRC rules and density were not run, the
RTL comparison rests on 20,000 random cycles for 943 of 94,316 compare
points, and ``rst_n`` is a crossing listed with a reason, not verified.

7  Rebuild from a clean clone
=============================

``make eco-signoff`` was started in a clean clone of commit ``abb481e``
with an empty build folder, to show that the layout of sections 3 to 6
rebuilds from the committed files. Release 1.0's part rebuilt exactly: the
routed netlist of its ECO and the synthesized netlist of the patched RTL
were identical to those of the working build. The patch did not. The two
patch scripts differed in the order of the routed nets that each new pin
may take its function from::

    eco_connect {u_sequencer.muted_frames[0]$_DFFE_PN0P_} CLK old {u_sequencer._00398_ clknet_2_3__f_... clknet_leaf_7_...}
    eco_connect {u_sequencer.muted_frames[0]$_DFFE_PN0P_} CLK old {u_sequencer._00398_ clknet_leaf_4_... clknet_2_2__f_...}

``scripts/eco_patch.py`` listed those nets in the order of a Python set,
which follows the string hash seed of each run, and cut the list at 400
nets. The patch stage takes the nearest of the listed nets and the first
of equal ones, so the rebuilt patch joined other nets and placed 379 of the
new cells elsewhere. The list is now sorted by name after the matched net
(commit ``d3ff6b1``), and two runs with hash seeds 1 and 2 wrote identical
patch scripts. The same rebuild showed that ``make eco-frozen`` and ``make
eco-signoff`` need release 1.0's routed DEF, which no rule built, and
that three ECO targets started at once race on the shared stamps. The DEF
is now a prerequisite (commit ``226a91c``). The ECO targets must be run one
at a time.

The layout signed off in section 6 came from a patch script in one hash
order, so no commit rebuilds it exactly. The layout that the committed
flow now gives was built in the clean clone at commit ``d3ff6b1`` by
``make eco-gds`` from the patch stage on, in 3,273 s on eight threads.
Its figures are compared below with those of the signed-off layout.

=================================  ==============  ==============
Figure                             Section 6       Rebuilt
=================================  ==============  ==============
Patch stage setup, slow (ns)       -5.759          -4.863
ECO rounds, the last unchanged     3               4
Setup, func, slow (ns)             +0.150          +0.313
Setup, mbist, slow (ns)            +0.150          +0.217
Setup, shift, slow (ns)            +1.565          +1.616
Hold, slow (ns)                    +0.141          +0.141
Hold, fast (ns)                    +0.031          +0.031
Cells                              153,683         153,721
Cells added                        1,888           1,926
Cells removed                      488             488
Cells moved                        123             124, by up to
                                                   48.7 um
=================================  ==============  ==============

The figures of the first column are the clock stage's own report (section
3.6) and the frozen counts (section 4), and those of the second come from
the same scripts in the clean clone. On the rebuilt layout ``make
eco-equiv`` proved the netlist equivalent to the patched RTL (232 s) and
``make eco-gate`` passed scan shift through every chain (chain 3 at 1,851
flops), reset from X and memory BIST. ``make eco-power`` passed in 2,718
s: idle 13.97 % and partial load 20.40 % of full-load cell power, a mean
SRAM enable duty of 3.06 % at partial load, static IR drop of 0.56 % on
VDD at full load, and a port-register skew of 0.222 ns on ``clk`` by the
project's own measure. Its frozen table, whole sign-off run and hand-off
views follow in section 8.

The build folder of the clean clone then served the working checkout,
where ``make`` redid the ECO from the patch stage: the patch stage's stamp
and the header of the patch script named release 1.0's routed netlist by
its absolute path, so the same content read as changed in another
checkout. Both now give paths relative to the checkout (commit
``1ff37bf``). That third build, ``make eco-gds`` on eight threads in 3,599
s, wrote the same final DEF and routed netlist byte for byte as the clean
clone (SHA-256 ``54de12f7...`` and ``e97c7ad2...``) and the same GDS but
for the dates in its library and structure headers, so the layout judged
in section 8 rebuilds from commit ``1ff37bf`` on.

8  Sign-off run of the rebuilt layout
=====================================

This is the run that judges release 1.1. ``make eco-frozen`` wrote the
frozen table from the rebuilt layout before the run (commit ``096ce79``):
488 cells removed, 32 registers and four leaf buffers added, and 124 cells
of release 1.0 moved by at most 48.72 um. Against the table of section 4,
the four leaf buffers have new names, 50 moved cells are listed that were
not, and 49 are no longer listed. The whole run ``signoff run
signoff/rauma_src-1.1.toml --record --out build/eco/signoff`` was made on
the layout of section 7, in the working checkout with the clean clone's
build folder, at commit ``096ce79``, from 21:33 to 23:20 UTC (6,414 s), and
ended::

    SIGNOFF OPEN rauma_src-1.1 (not signed off): 28 passed; open: mutants, goals;
    not applicable: rebuilt, levels, faults, record

A first start in the clean clone itself was stopped after a minute, since
there the lock comparison had nothing to compare with; in the working
checkout it passed. Every check passed but the mutant draw and the two
goals on cells added and moved, all three in ``signoff/pending``. The
printed lines are in ``signoff/excerpts/whole_run_1p1.txt`` and the
recorded figures in ``runs/signoff.csv``. The figures are given below
beside those of release 1.0 and of the first layout (section 6).

==================================  ==============  ==============  ==========================
Figure                              Release 1.0     Section 6       Rebuilt layout
==================================  ==============  ==============  ==========================
Setup slack, worst mode and corner  +0.246 ns       +0.250 ns       +0.318 ns (func and mbist,
                                                                    slow)
Setup slack, shift, slow            not recorded    +1.638 ns       +1.686 ns
Hold slack, worst mode and corner   +0.029 ns       +0.029 ns       +0.028 ns (every mode,
                                                                    fast)
Hold slack, slow corner             not recorded    +0.136 ns       +0.137 ns
Port-register skew, clk_core, slow  0.142 ns        0.127 ns        0.130 ns, against 0.5 ns
Clock slew, worst                   not recorded    139 ps          139 ps (typical), against
                                                                    150 ps
Electrical limits                   28 of 28        28 of 28        28 of 28, root buffer at
                                                                    fanout 8 of 8
Static IR drop, VDD                 0.26 %          0.26 %          0.26 % (3.15 mV)
Power, workload run                 65.79 mW        65.92 mW        65.93 mW
Router and DRC violations           0, 0            0, 0            0, 0 (590 rules)
LVS                                 pass            pass            pass, 1,005,810 instances
                                                                    and 155,037 nets, SRAMs
                                                                    as black boxes
Antenna                             pass            pass            pass
Lines, branches covered             98.9 %, 98.6 %  98.94 %,        98.94 %, 98.64 %
                                                    98.64 %
Mutants caught, all modules         25 of 30        25 of 30        25 of 30 (26 needed)
Frozen table                        --              7 of 7 pass     7 of 7 pass
Goals                               4 of 4 pass     7 of 9 pass     7 of 9 pass
==================================  ==============  ==============  ==========================

The ECO's own figures against the bounds set before the first run:

=============================  ==========  ==========
Figure                         Measured    Bound
=============================  ==========  ==========
Cells added                    1,926       1,200
Cells removed                  488         700
Cells resized                  107         400
Cells moved                    124         0
Nets rerouted                  7,549       12,000
=============================  ==========  ==========

The cells added are the patch's 646, the 508 buffers beside release 1.0's
drivers, 164 of the repair of the new logic, 604 of the timing rounds (578,
21 and 5 in rounds 1 to 3; round 4 found nothing to mend) and the clock
stage's four leaf buffers, which the frozen table lists with the 32
registers. Of the 124 moved cells, 99 moved by 5 um or less and four by
32 to 49 um: ``u_sequencer._23125_`` (48.7 um), ``u_sequencer._23124_``
(45.3 um), ``u_sequencer.port_track[3]`` (36.8 um, resized) and
``u_sequencer.frame_cycle[4]`` (32.3 um, resized). As in section 4, the
patch stage and the clock stage hold release 1.0's cells, and the moves
come from release 1.0's timing rounds.

The worst setup path of the rebuilt layout is release 1.0's, the read data
of lane 1's sample macro into its BIST collar (``A_DOUT[58]`` to
``group_fail[7]``); the ripple carry of MUTED_FRAMES no longer limits it.
The worst hold path is lane 1's sample macro write data, as in release 1.0.
The run's notes are those of section 6: the SRAM macros are black boxes to
DRC and LVS, the kit's extra DRC rules and density were not run, the RTL
comparison rests on 64 random runs of 20,000 cycles for 943 of 94,316
compare points, and ``rst_n`` is a crossing listed with a reason, not
verified.

The other parts of ``make eco-signoff`` were run one by one on the same
layout or the same patched RTL: ``make eco-equiv``, ``make eco-gate`` and
``make eco-power`` in section 7, ``make eco-saturation`` and ``make -C
formal mutants-1.1`` (``runs/mutants.rst``, section 7.3) on the patched
RTL, which the rebuild does not change.

On the layout of section 7's third build, the same as the judged one, at
commit ``dedb76b``: ``make eco-views-check`` wrote the hand-off views and
passed (2,752 s), with every endpoint of the nine mode and corner sessions
within 1.4 ps of the project's constraints; ``make eco-views-check-bad``
caught its three broken inputs (558 s); ``make eco-gate-bad`` rejected all
five broken inputs (45 s); and ``make eco-picture`` drew
``doc/images/layout_1p1.png`` anew (``runs/views.rst``, section 6). The
hand-off SDCs in ``constraints/handoff-1.1`` were regenerated for this
layout.
