..
   ----------------------------------------------------------------
   mutants.rst
   Run record of the mutant draws
   ----------------------------------------------------------------

============
Mutant Draws
============

1  First draw
=============

The first draw of mutants ran on the eight bench runs of the RTL of commit
``5a73a8d`` (``signoff run --only mutants``, 8 cores, 510 s). The draw over
all modules caught 21 of 30, against the 26 that the check needs. The draw
over control logic passed.

The survivors over all modules are listed below as the report gave them.

- ``rauma_fetch.sv:196``: ``span_offset[0]`` stuck at 1 in the span mask.
- ``rauma_lane_front.sv:191``: ``kernel_write_valid_q`` never reset.
- ``rauma_clock_gate.sv:13``: a fill gate's clock inverted at a staging gate.
- ``rauma_bist_collar.sv:98``: lane 7 kernel collar ``macro_bist_men`` stuck at 0.
- ``rauma_tap.sv:103``: Test-Logic-Reset no longer selects IDCODE.
- ``rauma_sync.sv:18``: the core port's request synchronizer second stage never reset.
- ``rauma_fetch``: bit 8 of a window's low block stuck through ``update_low``.
- ``rauma_sequencer``: bit 13 of ``locate_wait`` stuck at 0.
- one more, in ``mutants/mutants.csv`` of the run.

Each needs a better test, not a change of the design. The likely tests are a
span that starts at an odd block offset with the slot before it missing, a
check of IDCODE straight after a TAP reset with no instruction loaded, a
memory BIST run that reads every macro's first failing address with a fault
in lane 7's kernel copy, and a locate of a stopped track 13 while its lane
is busy. The item stays open in ``signoff/pending``.

2  Draw of commit 6522012
=========================

The draw was run again on the bench of commit ``6522012`` (``signoff run
--only mutants -j 6``, 574 s). That bench adds a core reset at each cycle of
a KSEG_WRITE to the resets run. The draw over all modules caught 25 of 30
(83.3 %, 85 % needed), with the same five survivors as before the new test. The
draw over control logic passed.

The survivors over all modules are given below with what reading the RTL and
the mutated netlist shows about each. None of these is a proof, and the
check's own proof did not settle any of them.

======  =====================================================  ==============================================
Number  Mutant                                                 Reading
======  =====================================================  ==============================================
1       ``span_offset[0]`` stuck at 1 in the span mask         The mutated compare is the one of mask bit 1,
        (``rauma_fetch.sv:206``)                               ``1 >= span_offset``. It is true for offsets
                                                               0 and 1 both with and without bit 0 forced to
                                                               1, so the mask is unchanged for every offset.
2       ``kernel_write_valid_q`` of lane 0 never reset         The flop is on the ungated core clock and
        (``rauma_lane_front.sv:240``)                          loads ``kw_valid``, which the reset holds at
                                                               0. It is 0 after the first edge of any reset
                                                               that keeps the clock running for 200 ns.
3       Clock inverted at the target gate of track 41          The staged target then loads half a cycle
        (``rauma_clock_gate.sv:13``)                           early. Its data is held for the whole host
                                                               access, and no logic reads the register in
                                                               the cycle after the write.
16      ``second_stage`` of the core port's request            Same as number 2: the first stage is held at
        synchronizer never reset (``rauma_sync.sv:18``)        0 by the reset and clears the second stage at
                                                               the first edge.
29      Lane 6 clock gate enable stuck at 1                    A power fault. The lane's registers and
        (``rauma_clock_gate.sv:13``)                           macros take extra edges but load or access
                                                               nothing new, and the bench does not reach
                                                               inside the design to count gated edges.
======  =====================================================  ==============================================

By this reading, no test within the rules of the interface can catch them.
Catching one more needs a change of the RTL (for example, a span mask with
no redundant compare), which is left to the design.

3  Kernel write cut by a core reset
===================================

The resets run resets the core at each of 14 successive core cycles of a
KSEG_WRITE, writes each cut segment again and reads segment 0 back. In the
run of commit ``6522012`` the reset refused 7 writes and 6 completed. At
offset 13 the write was answered OKAY while lane 0's copy still held the old
word, as the run's log shows.

::

    MISS offset 13: KSEG_WRITE answered OKAY, lane 0 keeps the old word of segment 93
    kernel cut: 7 writes refused by the core reset, 6 complete, 1 answered early

The core port raises its acknowledge in the cycle after ``kw_valid``, two to
three cycles before the lanes write their macros. A reset in those cycles
cuts the lane write, but the register file sees the acknowledge before it
sees the reset and answers OKAY. This contradicts the Rauma-SRC Interface, section 6, row "Core
reset, core access in flight", and section 4.3, which answers a KSEG_WRITE
only once all eight copies are written. The bench prints the case as a miss
and does not fail the run on it, so that the run and the mutant check keep
their other checks. The miss stays until the RTL is changed.

4  Tests and proofs for the survivors
=====================================

The five survivors of section 2 were taken up again on the RTL of commit
``95e438a`` without a change of the RTL or the draw. Each was either to be
caught by a bench test within the Rauma-SRC Interface or proven to change
no output under every input that the interface allows.

4.1  Tests considered
---------------------

The interface allows the core reset to be asserted at any time, including
between clock edges, with a minimum low time of 200 ns while the core and
control clocks run (Rauma-SRC Specification, section 8.2). The clocks may
not stop during a reset, and ``test_mode`` is static. Within these rules the
following cases were worked through by reading the RTL and the mutated
netlist of the previous draw. None was run as a bench test, and for numbers
1, 2 and 16 the proofs of section 4.2 cover every case.

- A core reset asserted between the edges of a KSEG_WRITE's cycles, and
  between the edges of a host request. The never-reset flops (numbers 2 and
  16) then keep their value for less than a cycle. Their fan-out is held
  by the same reset, and the first edge inside the reset clears them,
  because their inputs are reset flops of the same domain.
- A TARGET write to track 41 in the last cycle before a sweep, in every
  cycle of a sweep and at the end of the sweep's issue, and a core reset
  between the falling and rising edge of the write cycle. With its clock
  inverted, the staging register of number 3 loads at the falling edge of
  the write cycle, half a cycle early, with data that is held for the whole
  access. Every reader samples it at a rising edge. The one reader that can
  sample it at the edge ending the write cycle is the state stage in its
  bubble after the sweep's last entry, and the value it takes there rides
  invalid bubbles down the pipeline to the state SRAMs' data pins while
  they are not written. A reset in the half cycle clears both copies.
- Every cycle in which lane 6's gated registers hold while the gate is
  closed (number 29). The inputs of the gated lane logic change only while
  the gate is open, and the seven-cycle tail returns its pulses to 0, so the
  extra edges load the same values or data that is reloaded before use.
  With ``test_mode`` = 1 every gate is forced open, in both copies.
- For number 1 no input matters: the mutated compare ``1 >= {o[2:1], 1}``
  equals ``1 >= o`` for every offset o.

No test within the interface can catch these five, and none was added to
the bench.

4.2  Proofs
-----------

The proofs are described in the Formal models datasheet, section 6, and run
by ``make -C formal mutants``. Each runs on a unit with its mutant made by a
perl edit of the committed RTL, with the clock, the asynchronous resets and
the clock gate latches modelled at every step, and each is seen to fail on a
planted mutant at the same place that changes an output.

The outcome of each survivor is given below.

======  ==========================================  ==================================================
Number  Mutant                                      Outcome
======  ==========================================  ==================================================
1       ``span_offset[0]`` stuck at 1 in the        Proven equal on ``rauma_fetch`` (fetch_span_mask),
        compare of span mask bit 1                  95 s
2       ``kernel_write_valid_q`` of lane 0 never    Proven equal on the core reset synchronizer, core
        reset                                       port and lane front (front_write_valid), 177 s
3       Clock inverted at the target gate of        Open. Neither caught nor proven, see below
        track 41
16      ``u_req_sync.second_stage`` never reset     Proven equal on the core reset synchronizer and
                                                    core port (sync_second_stage), 16 s
29      Lane 6 clock gate enable stuck at 1         Open. The lane proof did not end in 2,400 s
======  ==========================================  ==================================================

Number 29 was tried on ``rauma_lane`` with its macros abstracted. The
planted mutant (the gate held closed) was found in 18 s, but ``abc pdr``
was stopped at 2,400 s without a verdict, and k-induction with ``smtbmc``
failed its induction step at depth 30. A run of ABC on the same proof's AIG
with signal correspondence first (``scorr`` and ``&scorr``, which took the
7,997 latches of both copies only to 6,704) and ``pdr`` after it was also
undecided at 2,300 s, in frame 23. The proof must relate registers of
the accumulator and the serial gain, which the extra edges change while the
lane is idle and which are reloaded before they are used, and it did not
find that relation. The attempt was replaced by the proof of section 5.

Number 3 was not proven. By the reading of section 4.1 its effect reaches
the sequencer's pipeline in invalid bubbles, so a proof must take in the
sequencer with its 64 staging tracks and the registers of the lanes and the
fetch predictor that take its outputs only when valid. That is several
times the size of the lane proof that did not end, and it was not run.

4.3  Sign-off run
-----------------

The draw was run again on the RTL and bench of commit ``46d5d17``, which
this attempt leaves unchanged::

    signoff run signoff/rauma_src.toml --only design,bench,coverage,mutants -j 3 \
        --out /var/cache/rauma-mut/so-mut

It ended as before, with design, bench (13 of 13) and coverage passed and
the mutant draw open after 1,224 s::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF PARTIAL rauma_src (not signed off): 3 passed; open: mutants

The draw over control logic passed (17 of 20, with survivors 99, 105 and
108). The bench's note that its runs took 42 s in all, against 40 s, stands.

The figures before and after this attempt are given here.

=====================================  ==============  ==============
Item                                   Section 2       This attempt
=====================================  ==============  ==============
Caught by the bench, all modules       25 of 30        25 of 30
Proven to change no output             0               3 (1, 2, 16)
Neither caught nor proven              5               2 (3, 29)
=====================================  ==============  ==============

The item therefore stays open in ``signoff/pending`` as a miss of one
mutant. Catching or settling number 3 or 29 needs a larger proof or a
change of the RTL (for example, a staging register whose clock cannot be
inverted without a functional effect), which is left to the design.

5  Fifth attempt: stated invariants
===================================

Survivors 3 and 29 were taken up again on the RTL of commit ``0a5846c``,
with no change of the RTL, the draw or the bench. Instead of asking a model
checker to find the relation between the original and the mutant, the
relation was written down and proven by induction with
``formal/mutants/invariants.sh`` (Formal models datasheet, sections 6.2 to
6.5). Every register of the two copies is claimed equal in every cycle,
except named registers that are claimed equal only while they are read.
Invariants of each copy on its own close the states that the induction
would otherwise start from. The proof is a bounded check of 8 steps from
reset and the induction step of ABC's k-induction (``ind -F 4``).

5.1  Lane gate (number 29)
--------------------------

The lane proof compares the stage B to G data of the MAC only while the
stage is valid, the accumulator while ``acc_done_q`` is 1, the serial gain
while ``mbusy_q`` or ``mdone_q`` is 1, and the sample macro's write data
while it is enabled. Each copy satisfies four groups of invariants: the
taps of a track run one stage apart, the work in flight is bounded by the
front's descriptor count, every pulse of the tail ends before the gate
closes, and the collars stay idle in functional mode. The proof assumes
that a descriptor never finds 8 outstanding, which the sequencer and the
frame timing guarantee (Rauma-SRC Specification, section 5.2).

Three counterexamples showed missing invariants, and each was closed in
turn: the gate latches start at free values and cannot be
compared, ``bist_fail`` of a collar can be 1 in an unreachable functional
state, and a first tap must read a new sample word. None showed a
difference reachable from reset. The proof then ended.

The k-induction of ``sby`` with yices (depth 3) did not end in 25 minutes,
nor in 20 minutes once the products of stages C to E were given as equal
for equal operands, and ``abc pdr`` on that model was stopped at 1,200 s.
ABC's ``ind`` on the same AIG proved the induction step in 178 s. The
proof was seen to fail on the gate held closed at step 7, and ``prove.sh``
shows that the outputs of that planted mutant differ.

5.2  Staged target (number 3)
-----------------------------

The proof is split at the sequencer's outputs. The lane front and the
fetch predictor were proven to ignore the descriptor and window payloads
while their valid flags are 0, each on its own and each seen to fail on a
receiver that uses the payload. The sequencer proof, which is to show that
the mutant changes only those payloads and only while the flag is 0, was
not finished. Its bounded check passes, and it fails as expected on the
target gate held open, but its induction step did not end. The attempts
on the same AIG of 22,094 latches and about 296,000 AND gates are listed
below.

======================================  ============================================
Run                                     Outcome
======================================  ============================================
ABC ``ind -F 4``                        stopped undecided at the limit, 1,200 s
ABC ``dc2`` then ``ind -F 4``           stopped in frame 1 after 28 minutes
``sby`` k-induction, yices, depth 3     stopped without a verdict after 25 minutes
ABC ``pdr``                             frame 4 at 1,646 s, stopped at 1,800 s
======================================  ============================================

The counterexamples of the sequencer proof showed four gaps, which were
closed before these runs. The scale table is a case statement that Yosys reads as a ROM,
whose contents were free state in the induction until it was mapped to
logic. A frame counter beyond cycle 1,695 let the sweep run without
``sweep_busy``, so the frame bound was added. A cycle that writes the
target of track 41 needs the mutant to hold the written data from the
falling edge on, and the reset to be released on a clock edge through the
core reset synchronizer, with ``host_valid`` low while it is asserted.

A speculatively reduced model, in which the compared registers of the
mutant copy are read from the original copy (``equiv_make``,
``equiv_miter``), was built to make the induction smaller. Its bounded
check failed at step 0 because the abstract macros' start values were not
carried over, and it was not taken further. The sequencer proof stays in
``make -C formal mutants-open``, which fails until it ends. The proof
covers functional mode only. In test mode every gate is open, and the
mutant's target loads ``host_wdata`` at every falling edge, which was
neither proven nor tested.

5.3  Results
------------

The runs of ``make -C formal mutants`` (four threads) and
``make -C formal mutants-open`` (two threads) are given below, as measured
on this attempt. The proofs of numbers 1, 2 and 16 ran in the same target
and still pass.

===============================  ===========================  ==========
Run                              Result                       Time
===============================  ===========================  ==========
lane_gate_stated                 proven                       238 s
lane_gate_stated_closed          fails at step 7, as planted  50 s
front_descriptor_stated          proven                       4 s
front_descriptor_open            fails at step 5, as planted  4 s
fetch_window_stated              proven                       255 s
fetch_window_locate              fails at step 5, as planted  34 s
sequencer_target_stated          undecided at the limit       1,200 s
sequencer_target_open            fails at step 8, as planted  71 s
``make -C formal mutants``       13 of 13 as expected         7 min 40 s
``make -C formal mutants-open``  1 of 2 failed                20 min
===============================  ===========================  ==========

The figures before and after this attempt are given here.

=====================================  ==============  ==============
Item                                   Section 4       This attempt
=====================================  ==============  ==============
Caught by the bench, all modules       25 of 30        25 of 30
Proven to change no output             3 (1, 2, 16)    4 (1, 2, 16, 29)
Neither caught nor proven              2 (3, 29)       1 (3)
=====================================  ==============  ==============

The sign-off draw was not run again, and its figure of 25 caught stays, so
the item stays open in ``signoff/pending``. Number 29 counts among the
proven survivors, and number 3 is one proof short: the sequencer part of
section 5.2.

6  Sixth attempt: split at the staging buffer
=============================================

Survivor 3 was taken up again on the RTL of commit ``09589a0``, with no
change of the RTL, the draw or the bench. The two-copy sequencer relation of
section 5.2 was split into smaller proofs, described in the Formal models
datasheet, section 6.5. The same run also added an ``RTL`` variable to the
proof scripts and ran the held proofs on release 1.1's patched RTL.

6.1  Method
-----------

With its clock inverted, track 41's target gate latch is open while
``clk`` is high, so the target loads ``write_data`` at the falling edge of
a write cycle, half a cycle before the original loads the same value. The
staging buffers of the two copies then differ only in that register, and
only between the falling and the rising edge of a cycle that writes it.
The proof was split into a staging part (two copies of
``rauma_seq_staging``), a target reads part (one copy of the committed
sequencer, with ``formal/mutants/safety.sh``), a pipeline part (two copies
of the sequencer with the staged target free outside its reads) and the
receiver proofs of section 5.2. The staging buffer's read data are free
inputs in the sequencer models, which removes its 5,440 registers.

The first reading of the RTL suggested that no register ever takes
``stage_target`` in a cycle that writes track 41's target while track 41 is
read, so that the pipeline part would not be needed. That is not so. The
state stage loads in its bubble after each valid entry, where
``stage_read_track`` is ``port_track``, and ``sequencer_bubble_reads``
fails at step 26 (frame cycle 4): with groups 0 and 1 committed and group
2 not, the bubble of track 8 takes the target of track 41 while the host
writes it. Only valid entries and ``HOST_STAGE`` reads are free of the
window, which ``sequencer_target_reads`` proves.

6.2  Outcome
------------

The staging and target reads parts are proven, and each fails on its
planted mutant. The staging model has 12,545 latches and 191,552 AND
gates, and ABC's ``ind`` closed it in the first frame after 434 s. The
target reads model, one copy without the staging buffer, has 1,683
latches. The lines below are from the runs::

    staging_target_stated: proven equal, 488 s
    sequencer_target_reads: proven, 9 s
    sequencer_bubble_reads: property fails as planted, 17 s
    pipeline_target_stated: FAILED, expected pass, got UNDECIDED in 4 frames, exit 124 after 1500 s
    mutant proofs, held set: all 19 as expected

The pipeline part is not proven. Its bounded check of 8
steps passes and it fails at step 9 on a planted host read that takes the
staged target one cycle early, but its induction step did not end, so
draw 3 stays open. The runs on the pipeline part's AIG (9,783 latches,
105,616 AND gates) are listed below.

=========================================  ==================================================
Run                                        Outcome
=========================================  ==================================================
ABC ``ind -F 4``                           stopped undecided at the limit, 1,500 s, and
                                           once earlier at 827 s
ABC ``scorr`` (9,783 to 7,609 latches),    counterexamples to induction at every depth up to
then ``ind -F 4`` and ``ind -F 16``        16, in under 10 s
ABC ``scorr`` then ``pdr``                 frame 27 at 744 s, stopped
``sby`` k-induction, yices, depth 2        induction step 1 not solved in 18 minutes, stopped
Yosys ``sat -tempinduct``, 2 steps, on     induction step 2 not solved in 8 minutes, stopped
the narrowing copy below
=========================================  ==================================================

The counterexamples were narrowed down with copies in which both sides
take the same staged target. With every register compared, or with the
data of the scale to descriptor stages compared only while valid, ABC gave
no quick counterexample. Once the advance stage's data were also compared
only while valid, it gave one at every depth, and with the state SRAM
write data left out of the macro signature it did not. The write-back data
come from the advance stage, and the proof asserts that a state SRAM write
has its entry in the advance stage, so the missing invariant lies there,
but it was not found and no trace of it was read out. These narrowing runs
were stopped before their induction ended, so none of them is a proof.

By reading, the test mode case differs: every gate is open, the mutant's
target takes ``write_data`` at each falling edge, and the original's at
each rising edge. ``staging_test_mode`` shows the copies' staging buffers
differ at step 6 with ``test_mode`` = 1. No test mode run of the sequencer
was made, and no proof covers test mode.

6.3  Release 1.1
----------------

Release 1.1 adds ``muted_frames`` from the sequencer to the core port. The
wrappers connect it to free inputs or to the compared outputs when the RTL
folder's core port has the port, and leave it out otherwise. Every perl
edit now ends in ``or die``, so an edit that no longer matches its file
fails the run instead of making a partial mutant, and a missing RTL folder
fails as well. Both were seen to fail once on a bad input.

``make -C formal mutants-1.1`` ran the held proofs on the patched RTL in
``build/eco/src/rtl``. The first run, of the 13 proofs of section 5 on
three threads, ended with all as expected in 536 s. The second, of the 19
proofs of this attempt on four threads, ended with all as expected in
557 s. Every edit applied to the patched files unchanged. The pipeline
proof and the two-copy relation of section 5.2 were not run on release
1.1.

6.4  Results
------------

The runs of ``make -C formal mutants`` on commit ``09589a0`` and of
``make -C formal mutants-1.1`` are given below, four threads each. The
pipeline proof and its planted mutant were run alone, on the committed RTL
only.

========================  ==================================  =======  ===========
Run                       Result                              RTL      Release 1.1
========================  ==================================  =======  ===========
staging_target_stated     proven                              488 s    487 s
staging_target_open       fails at step 8, as planted         54 s     42 s
sequencer_target_reads    proven                              9 s      6 s
sequencer_writes_open     fails at step 70, as planted        28 s     22 s
sequencer_bubble_reads    fails at step 26, as it must        17 s     11 s
staging_test_mode         differs at step 6, as it must       46 s     31 s
pipeline_target_stated    undecided at the limit              1,500 s  not run
pipeline_read_early       fails at step 9, as planted         31 s     not run
front_write_valid         proven                              263 s    382 s
lane_gate_stated          proven                              204 s    280 s
fetch_window_stated       proven                              220 s    313 s
fetch_span_mask           proven                              217 s    200 s
sync_second_stage         proven                              32 s     35 s
front_descriptor_stated   proven                              6 s      4 s
Section 5 planted         as planted                          5 to     5 to
mutants (7 runs)                                              264 s    215 s
All 19 runs of the set    as expected                         530 s    557 s
========================  ==================================  =======  ===========

The figures after this attempt are those of section 5: the draw catches
25 of 30, numbers 1, 2, 16 and 29 are proven to change no output, and
number 3 is neither caught nor proven. Its staging and target reads parts
now stand, and the pipeline part is the proof still missing. The sign-off
draw was not run again, and the item stays open in ``signoff/pending``.

7  Seventh attempt: the advance stage's write-back
==================================================

Survivor 3 was taken up again on the RTL of commit ``d94d44e``, with no
change of the RTL, the mutation, the draw or the bench. The aim was the
invariant that section 6.2 placed between the advance stage and the state
SRAM writes, which the pipeline part's induction step was thought to lack.

7.1  Method
-----------

The clock of the proofs is a free input, so it can stand still for any
number of steps, and an induction over four steps adds little over one
clock edge. The induction step was therefore split by register on the
pipeline part's AIG (9,783 latches, 105,616 AND gates). For each group of
compared registers, and for each stage of the pipeline data, the model was
unrolled by one step with every assertion held in the first step and that
group's compare claimed to fail in the second, and the clauses were solved
with yices. Most of these checks ran on a copy in which the mutant's logic
reads the original copy's value of each register compared in every cycle.
That copy behaves as the model in every step where the relation holds, so
it has the same counterexamples to induction. Three of the checks were
repeated on the model itself with the same outcome.

The outcomes of the split are listed below.

=============================================  ===============================
Check                                          Outcome
=============================================  ===============================
116 groups of registers compared in every      no counterexample, 3 to 7 s
cycle, the state SRAMs' signatures included    each
Observed outputs, descriptor and window        no counterexample, 4 to 9 s
payloads
Pipeline data of the state to advance stages   no counterexample, 4 to 5 s
and of the scale, span, offset and             each
descriptor stages
Assertions of both copies                      no counterexample
Pipeline data of the product stage             not solved in 300 s
=============================================  ===============================

7.2  Cause and fix
------------------

No invariant is missing. The relation and the assertion that a state SRAM
write has its entry in the advance stage hold over one clock edge, and the
write-back data give no counterexample. The one check that did not end is
the product stage, whose registers load ``span_frac[7:0] * span_dx`` and
``span_frac[15:8] * span_dx``. There the two copies' products must be
shown equal for equal operands, which a solver cannot do in reasonable
time for two copies of a multiplier (Formal models datasheet, section
6.2).

The counterexamples of section 6.2 came from models reduced by ABC's
``scorr``. One such counterexample at depth 1, on the reduced model of
7,609 latches, was carried back to the full model with its latches and
inputs fixed, and the check was unsatisfiable, so it is not a
counterexample of the model itself. Those of section 6.2 were not read
out again, and are taken to be of the same kind.

``formal/mutants/pipeline_relation.same`` now gives the two products of
both copies as equal for equal ``span_frac`` and ``span_dx``. The RTL
computes them inside the product stage's register process, without a named
wire, so the wrapper repeats the two products with the same operands and
widths, and synthesis merges each with the sequencer's multiplier. The
model then holds 4 multipliers instead of 8. Were the merge lost, the
assumption would bind only the wrapper's own products, which nothing
reads, so it could only leave the proof undecided. The assumption holds
for any function, and no assumption on the design's state was added.
These lines are from the induction step on the committed RTL::

    Frame    0 : PI =14102. PO =    1. AIG =52489. ... Time =     0.23 sec
    Frame    1 : PI =14102. PO = 9785. AIG =80727. ... Time =    80.34 sec
    Networks are equivalent.  Time =    80.54 sec
    pipeline_target_stated: proven equal, 104 s
    pipeline_read_early: difference found as planted, 27 s

Both runs moved from ``make -C formal mutants-open`` to the held set of
``formal/mutants/proofs.sh``, so ``make -C formal mutants`` and
``make -C formal mutants-1.1`` run them. The open set keeps the
whole-sequencer relation of section 5.2 and its planted mutant.

7.3  Runs
---------

Every run of this attempt is listed below, with its time and outcome. The
runs before the fix are on the unchanged pipeline model.

=================================================  ========  =========================================
Run                                                Time      Outcome
=================================================  ========  =========================================
``invariants.sh``, limit 300 s                     300 s     bounded check passes in 22 s, induction
                                                             undecided at the limit
ABC ``ind -F 1``                                   1 s       undecided at once. Its counterexample
                                                             breaks an assumption when replayed on
                                                             the model, and was not used
``sby`` k-induction, yices, depth 2                17 min    no verdict, stopped
ABC ``scorr``, then one step with yices            81 s      counterexample on the reduced model,
                                                             not one of the full model (section 7.2)
One step, full model, yices                        600 s     not solved, stopped
One step, reduced copy of section 7.1, yices       600 s     not solved, stopped
ABC ``ind -F 4`` on that copy                      1,200 s   undecided at the limit
Split checks of section 7.1                        3 to      all without counterexample but the
                                                   300 s     product stage, not solved in 300 s
``pipeline_target_stated`` with the products       110 s     proven, in the second frame
given as equal
``pipeline_read_early`` with the same              26 s      fails at step 9, as planted
``make -C formal mutants``, three threads          704 s     all 21 as expected
``make -C formal mutants-1.1``, three threads      711 s     all 21 as expected
``make -C formal mutants-open``, two threads       1,201 s   fails. ``sequencer_target_stated`` is
                                                             undecided at 1,200 s, and its planted
                                                             mutant fails at step 8 in 78 s
=================================================  ========  =========================================

The held runs and their times are given below, on the committed RTL and on
release 1.1's patched RTL in ``build/eco/src/rtl``.

========================  ==================================  =======  ===========
Run                       Result                              RTL      Release 1.1
========================  ==================================  =======  ===========
staging_target_stated     proven                              386 s    453 s
pipeline_target_stated    proven                              104 s    155 s
pipeline_read_early       fails at step 9, as planted         27 s     29 s
sequencer_target_reads    proven                              5 s      6 s
sequencer_writes_open     fails at step 70, as planted        21 s     22 s
sequencer_bubble_reads    fails at step 26, as it must        13 s     11 s
staging_test_mode         differs at step 6, as it must       38 s     35 s
staging_target_open       fails at step 8, as planted         43 s     41 s
front_descriptor_stated   proven                              4 s      5 s
fetch_window_stated       proven                              255 s    236 s
front_write_valid         proven                              328 s    300 s
lane_gate_stated          proven                              190 s    210 s
fetch_span_mask           proven                              214 s    194 s
sync_second_stage         proven                              28 s     24 s
Other planted mutants     as planted                          3 to     4 to
(7 runs)                                                      258 s    230 s
All 21 runs of the set    as expected                         704 s    711 s
========================  ==================================  =======  ===========

A later run of ``make -C formal mutants`` on four threads, in
``build/formal/integration``, ended with all 21 as expected in 509 s,
with ``pipeline_target_stated`` proven in 104 s and ``pipeline_read_early``
failing as planted in 23 s.

7.4  Results
------------

The figures before and after this attempt are given here.

=====================================  ==================  ==================
Item                                   Section 6           This attempt
=====================================  ==================  ==================
Caught by the bench, all modules       25 of 30            25 of 30
Proven to change no output             4 (1, 2, 16, 29)    4 (1, 2, 16, 29)
Proven in functional mode only         none                1 (3)
Neither caught nor proven              1 (3)               none in functional
                                                           mode, 3 in test
                                                           mode
=====================================  ==================  ==================

Number 3 now rests on the staging, target reads, pipeline and receiver
parts of the Formal models datasheet, section 6.5, all of which are proven
and each of which fails on its planted mutant. Test mode is still covered
by no proof or test, and no test mode run of the sequencer was made. The
whole-sequencer relation was run again unchanged and is still undecided.
The products were not given as equal there, which may help its induction
step as it did the pipeline part's. The split checks of section 7.1 were
run outside the proof scripts and are not part of ``make -C formal``. The
sign-off draw was not run again, so its figure of 25 caught stands. Since
number 3 is not proven in test mode, the row in ``signoff/pending`` stays a
plain miss, not a fault of the command.
