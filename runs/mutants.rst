..
   ----------------------------------------------------------------
   mutants.rst
   Run record of the first mutant draw
   ----------------------------------------------------------------

First mutant draw
=================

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
