..
   ----------------------------------------------------------------
   design_review.rst
   Failure cases of the plan and their fixes
   ----------------------------------------------------------------

=======================
Rauma-SRC Design Review
=======================

1  Design
=========

Rauma-SRC computes 64 tracks in eight MAC lanes from sample blocks that a
fetch predictor requests from the memory fabric, under a host that stages
track changes and commits them per channel at a sample strobe. The core,
the register file and the test logic run on three clocks with three
resets. The cases below are the ways in which the plan could fail that were
found before design work (R1 to R13, S1, S2) and by the formal models of the
fetch predictor (M1 to M11, described in the Model checking findings). Each
row gives the fix adopted and the test or run that covers it.

Severity is high where the output carries wrong samples or the block stops
working, medium where a feature fails or a margin is lost, and low where
only idle behaviour or power is affected.

2  Cases from the Plan
======================

The cases found in the plan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A host write to a track's state lands between the sequencer's read
       and its write-back and is overwritten.
     - high
     - The sequencer owns the state SRAMs during its sweep. Host writes are
       staged and applied at the next strobe.
     - ``+test=staging`` (staged writes at every offset of the sweep)
   * - R2
     - Writes for one channel straddle a strobe, so its tracks change in
       different frames.
     - high
     - Per-channel commit bit. Staged values apply only at the strobe after
       COMMIT.
     - ``+test=staging`` (straddling writes, all sixteen positions move at
       one strobe)
   * - R3
     - A kernel segment loaded while frames run gives frames that mix two
       kernels.
     - medium
     - Kernel writes only while every track is stopped, one whole 64-bit
       segment at a time, SLVERR otherwise.
     - ``+test=kernel``
   * - R4
     - A track located while stopped starts muted because its blocks are
       fetched only at the commit.
     - medium
     - A locate of a stopped track starts the fetch at once. Per-track cued
       bit.
     - ``+test=locate`` (locate, wait for cued, play, first sample)
   * - R5
     - With the gatherer's clock gated, idle output beats repeat one lane's
       values.
     - low
     - The output register is clocked for the slot cycles of every frame.
     - ``+test=idle``
   * - R6
     - After a core reset, fills of requests from before the reset, or the
       rest of a fill cut by the reset, are taken as new.
     - high
     - Drop every beat for L_MAX cycles after the release, and through the
       tlast of a fill still in progress. No request meanwhile. Request
       registers cleared synchronously.
     - ``+test=fills`` (core reset during each beat), formal run
       ``fill_protocol``
   * - R7
     - The register file does not see a core reset and waits for ever on
       a core access.
     - high
     - Synchronized core reset in the control domain gives SLVERR for core
       addresses. The handshake is cleared from both sides. Minimum reset
       lengths cover the other side's longest wait.
     - ``+test=resets``
   * - R8
     - A staged write or locate meets a fill in flight, or a short tag wraps
       while its fill is outstanding.
     - medium
     - No new request for a slot while its fill is outstanding. The tag
       {track, slot} is unique while a request is outstanding.
     - Formal runs ``fill_protocol`` and ``window_pipeline``,
       ``+test=fills`` (relocation every frame with slow fills)
   * - R9
     - Memory BIST can be started in functional mode.
     - medium
     - BIST starts only with test_mode 1. The controller is reset from
       trst_n. The collar holds the enables low around A_BIST_EN changes.
       Host access gets SLVERR during BIST.
     - ``+test=mbist``. BIST on the final netlist and with an injected
       fault: planned
   * - R10
     - Scan shift clears the chains through the reset synchronizers.
     - medium
     - In test mode the reset wrapper passes the port's reset straight
       through.
     - Scan shift simulation through every chain with a 0 through each
       reset synchronizer: planned
   * - R11
     - Utilization at the planned outline is 64 to 65 %, not 63 %.
     - medium
     - Core of 9.24 mm2 (3725.28 um by 2479.68 um, 1.5:1), sized from the
       measured placed area (5.82 mm2 with the macros) and fixed at RTL
       freeze. The state SRAMs moved to the ends of the west edge, so the
       nets between the halves cross the middle of the west region.
     - Floorplan check (utilization within 61.5 to 64.5 % at every
       placement): 63.1 % placed, 65.2 % routed
   * - R12
     - The IR drop estimate is taken at the wrong node. With six point taps
       the worst node is near (1.25 mm, 1.25 mm).
     - medium
     - TopMetal1 bars along the north and south boundaries join each edge's
       taps. The grid is sized at the worst node.
     - Sign-off check ``ir`` at full load, fed at the six taps: planned
   * - R13
     - The control and core clock trees differ by 2 to 3 ns of insertion
       delay, so direct transfers between them fail.
     - medium
     - Every transfer between the register file and the core is a handshake
       through synchronizers, bounded by a maximum delay of one core period
       with no hold check.
     - Sign-off checks ``crossings`` and ``slack``: planned
   * - S1
     - A locate of a moving track overwrites samples it still plays, or
       never becomes cued (a track at +4x spans seven of eight slots).
     - high
     - For a moving track the locate's fetch starts at the strobe that
       applies the commit, and the track is muted until its new span is
       held. A stopped track keeps the immediate fetch.
     - ``+test=locate`` (moving track cases), formal run
       ``window_pipeline``
   * - S2
     - A track's current ratio is never initialized after power-up or a
       core reset, so a track can resume at its old ratio.
     - high
     - One flop per track, cleared by the core reset, marks the state words
       valid. Until the first write-back the sequencer reads ratio, target,
       ramp and position as 0.
     - ``+test=staging`` (core reset while a track runs at +8)

3  Cases from the Formal Models
===============================

The cases found by the formal models are listed below. Each rule is part of
the models, and both models pass with all of them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - The window moves while a request waits for req_ready. Its fill is
       then taken for a slot that now holds another block.
     - high
     - A slot is outstanding from the cycle its request is loaded into the
       request register, so the move marks it stale.
     - Formal run ``fill_protocol``. Bench case: planned
   * - M2
     - After a core reset with no fill in flight, a fetch predictor that
       waits for a tlast never requests again.
     - high
     - The drop window ends after L_MAX cycles, or with the tlast of a fill
       partly received at that moment.
     - Formal run ``fill_protocol``. Bench case: planned
   * - M3
     - A span check of valid bits alone reports a span held when its block
       maps onto a slot that holds another valid block (reversal by a ramp
       of 0 from +8 to -8, or a locate of a moving track).
     - high
     - A span block is held only if it lies in the current window and its
       slot is valid.
     - Formal run ``window_pipeline``. Bench case: planned
   * - M4
     - A locate of a stopped track is applied between the sweep's last
       write-back and the lane's busy flag, and overwrites a span that the
       lane is about to read.
     - high
     - Locates of stopped tracks wait from cycle 0 until lane_busy shows the
       sweep's last descriptor (within the sweep's ownership to cycle 150).
     - Formal run ``window_pipeline``. Bench case: planned
   * - M5
     - A locate applied in cycle 0 or 1 is undone by the sweep's window
       update, so CUED describes the old position.
     - medium
     - Same interlock as M4, starting at the commit capture.
     - Formal run ``window_pipeline``. Bench case: planned
   * - M6
     - A locate staged for a stopped track is applied after the same frame
       has started the track, and moves the window away from it.
     - medium
     - A waiting locate is discarded if the track is moving when it would
       be applied. The staged position applies at the next commit.
     - Formal run ``window_pipeline``. Bench case: planned
   * - M7
     - A track stops with a position staged while it moved, and its window
       stays at the old position.
     - medium
     - When a track's motion-mask bit falls with a position staged, the
       sequencer sends that position to the fetch predictor as a locate.
     - Formal run ``window_pipeline``. Bench case: planned
   * - M8
     - A slot freed at the tlast beat is requested again while its words
       still wait in the lane, and the first fill's done marks it valid.
     - high
     - A taken fill keeps its slot outstanding until the lane's fill done.
       Only a dropped fill frees its slot at tlast.
     - Formal run ``window_pipeline``. Bench case: planned
   * - M9
     - A request loaded in the cycle in which its track's window moves
       carries a block of the old window and is not marked stale.
     - high
     - The arbiter skips a track in a cycle in which its window moves.
     - Formal run ``window_pipeline``, ``+test=fills`` (relocation every
       frame). Monitor of request blocks: planned
   * - M10
     - A fill done and a window move in the same cycle leave the slot valid
       with the block that left the window.
     - high
     - The fill done is applied first and the window move sees its result.
     - Formal run ``window_pipeline``. Unit bench case: planned
   * - M11
     - A fabric that sends a fill's first beat in the cycle of its handshake
       can end that fill one cycle after the drop window that follows a
       core reset.
     - medium
     - The interface requires at least one cycle from the handshake to the
       first beat. Otherwise the drop window is L_MAX + 1 cycles.
     - Formal run ``fill_protocol``. Fabric model assertion: planned

4  Coverage
===========

The formal runs are ``make -C formal``, whose two models both pass (see the
Formal models datasheet for sizes and times). The bench runs named above
are written, but none had been run on the complete RTL when this table was
made, so none of them is claimed here as passing. Rows marked planned have
no test yet.
