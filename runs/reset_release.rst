..
   ----------------------------------------------------------------
   reset_release.rst
   Run record of the local reset release attempt
   ----------------------------------------------------------------

Local release of the core reset
===============================

1. Cause
--------

In the first routed layouts one reset synchronizer released all 27,700 core
flops. The recovery check from ``u_core_reset_sync.second_stage`` to the lane
flops missed by 0.96 ns until the flow built buffer trees by place on every
net of more than 200 loads. With those trees the path keeps 1.9 ns (run
``placement``), but the margin rests on the flow and not on the RTL.

2. Attempted fix
----------------

A release stage in each unit was tried: one flop per lane, sequencer, fetch
predictor, gatherer, core port and enable monitor, cleared by the
synchronized core reset and released one edge later, with the test-mode
bypass on a kit multiplexer. The unit benches passed. The top-level bench
failed one run::

    signoff run signoff/rauma_src.toml --only lock,design,bench
    FAIL  bench        12 of 13 items passed
          fail run/test=resets: BENCH FAIL: 6 errors, first: read 0004 = 00000004,
          expected 00000002 (mask 00000002)
    ERROR cycle 82911: BIST not done: 00
    ERROR cycle 84115: BIST results lost over a core reset

The memory BIST case of the run did not start its test, so STATUS never
showed BIST_ACTIVE. The cause was not found in the time of this run, and the
change was taken out. The other seven runs passed with it.

3. Result
---------

=====================================  ==================  ==================
Figure                                 Without the stage   With the stage
=====================================  ==================  ==================
Bench runs passing                     8 of 8              7 of 8
Core reset recovery slack, routed      +1.9 ns (trees)     not laid out
=====================================  ==================  ==================

The item stays open in ``signoff/pending`` as ``reset_recovery``.
