..
   ----------------------------------------------------------------
   spec.rst
   Rauma-SRC block specification
   ----------------------------------------------------------------

=======================
Rauma-SRC Specification
=======================

1  Design
=========

Rauma-SRC is a 64-track varispeed scrub resampler for a playout ASIC, built in
IHP SG13G2 with a 108 MHz core clock (9.259 ns). Every 48 kHz sample period the
chip pulses the sample strobe, which comes exactly every 2,250 core cycles, and
the block computes one output sample for each track. Each output is a
windowed-sinc interpolation of the track's stored samples at its fractional
read position. The read position moves by a signed ratio between -8 and +8 per
period, and the ratio ramps toward a target that the host sets. The 64 results
leave on the east edge as eight 192-bit beats in a fixed slot after the
strobe, so that the audio embedder keeps lip sync.

The kernel has 48 taps up to real time and grows to 48 times the ratio, up to
192 taps at 4x. Eight MAC lanes (parameter ``LANES`` = 8) of eight tracks each
retire one tap per cycle, so a full-load frame keeps every lane busy for 1,536
of the 2,250 cycles. Each lane has its own sample cache and its own copy of the
kernel. A fetch predictor keeps a window of eight 32-sample blocks for every
track and requests blocks from the memory fabric on the west edge ahead of
travel. The host reaches the block over AXI4-Lite on a 54 MHz control clock.

The block is one flat level, ``rauma_src``, of 141,907 placed cells (run
``clock split``) and 18 SRAM macros. The lanes keep their hierarchy through
synthesis and each is placed in its own region.

The main figures are listed below. An estimate is marked as such, and a figure
that needs a run that has not yet happened is marked as not yet measured.

=============================================  ===================  =======================================
Figure                                         Value                Basis
=============================================  ===================  =======================================
Core clock / control clock / TCK               108 / 54 / 20 MHz    target
Lane time, full load                           1,536 cycles         derived (section 5.2), limit 1,536
Strobe to last beat                            1,697 cycles         derived (section 5.2), limit 1,700
Sample-cache read path slack, slow corner      0.88 ns              estimate from the kit's Liberty
Fill lead at 8x against L_MAX                  4,500 / 1,024 cyc.   derived (section 7.3)
Mean SRAM enable duty, partial load            3.0 %                derived (section 6.3), limit 6 %
Macro area                                     2.96 mm2             kit LEF
Cells, synthesized / placed                    119,789 / 141,907    measured (section 3)
Standard-cell area, placed / routed            2.86 / 3.07 mm2      measured (runs table)
Core outline                                   3.73 x 2.48 mm       fixed at RTL freeze
Utilization, placed / routed                   63.1 / 65.2 %        measured, target 63 %
Full-load power                                136.3 mW             measured, run ``clock split``
Static IR drop, worst node, full load          0.56 %               measured (VDD), limit 1.6 %
Static IR drop, worst node, 1.25 x full load   0.69 %               measured (VDD, at 1.235 x), limit 2 %
Idle / partial-load cell power, of full load   13.7 / 20.2 %        measured, targets 15 / 25 %
=============================================  ===================  =======================================

2  Function and Arithmetic
==========================

2.1  Number formats
-------------------

All arithmetic is exact integer arithmetic on the formats below.

===============  ===========================  ================================================
Quantity         Format                       Notes
===============  ===========================  ================================================
sample           24-bit signed                fill containers are 32 bits, sample in [23:0]
ratio, target    21-bit signed S4.16          legal range -524,288 to +524,288 (-8.0 to +8.0)
ramp             16-bit unsigned U0.16        per frame, 0 jumps to the target at once
position         48-bit unsigned U32.16       integer part p[47:16] is the sample index,
                                              wraps modulo 2^48
kernel value     24-bit signed S1.22          1.0 = 2^22
accumulator      48-bit signed                wraps modulo 2^48
===============  ===========================  ================================================

2.2  Track update
-----------------

Each track t holds ratio r, target g, ramp m, position p and a valid flag v.
The channel sequencer updates a track once per frame as follows.

1. While v = 0 (after a core reset, until the track's first write-back) r, g,
   m and p read as 0.
2. If the track's channel has a commit applied in this frame, the staged
   target and ramp replace g and m, each only if it was written since the last
   commit. A staged position replaces p, and the track is *located* for this
   frame. Staging and commits are defined in the Rauma-SRC Interface,
   section 5.
3. Ramp step. If m = 0 then r' = g. Otherwise r' = min(r + m, g) if g > r,
   r' = max(r - m, g) if g < r, and r' = r if g = r.
4. Advance. A located track takes p' = staged position. Otherwise
   p' = (p + sign_extend_48(r')) mod 2^48.
5. The track is *active* when r != 0, r' != 0 or it is located. An active
   track is computed. An inactive track repeats its previous output (the held
   value), which is 0 after a core reset.
6. Write-back of r', g, m, p' and v = 1. The track's motion-mask bit becomes
   (r' != 0) or (g != r').

The sequencer visits, that is reads and writes the state SRAMs of, only the
tracks whose motion-mask bit is set or whose channel has a commit applied in
the frame. Other tracks are not accessed, so an idle block enables no state
SRAM.

Playout channel c owns tracks 16c to 16c+15. Lane k serves tracks 8k to 8k+7,
so channel c runs on lanes 2c and 2c+1.

2.3  Kernel arithmetic
----------------------

For an active track the inputs are p' and r'. The output is bit exact to the
following steps, with a = \|r'\| (at most 524,288).

::

    s16   = clamp(ceil(a / 4096), 16, 64)        stretch s = s16/16, 1 <= s <= 4
    N     = 3 * s16                              tap count, 48 to 192
    dx    = floor(2^24 / N)                      U0.24 argument step
    gain  = floor(2^20 / s16)                    1/s in U1.16
    i0    = p'[47:16],  f = p'[15:0]
    h     = floor(N / 2)
    base  = (i0 - h + 1) mod 2^32                tap j reads sample base + j
    K     = ((h - 1) << 16) + f                  U8.16
    x0    = 2^23 - floor(K * dx / 2^16)          signed, 26 bits
    x_j   = x0 + j * dx                          j = 0 .. N-1, exact

The tap weight w_j is 0 if x_j < 0 or x_j >= 2^24. Otherwise, with
seg = x_j[23:16] and t = x_j[15:0] (U0.16), the kernel segment word ``seg``
gives c2 = word[63:46], c1 = word[45:24] and c0 = word[23:0], all signed. c0
and c1 are in units of 2^-22 and c2 in units of 2^-21.

::

    v1    = c1 + floor(c2 * t / 2^15)            23 bits signed, exact
    v2    = c0 + floor(v1 * t / 2^16)            25 bits signed, exact
    w_j   = saturate(v2) to 24 bits signed
    acc   = sum over j of sample[base + j] * w_j, modulo 2^48
    y     = floor(acc / 2^14)                    34 bits signed
    z     = y * gain                             exact
    out   = saturate((z + 2^23) >> 24) to 24 bits signed

Every floor of a signed value is an arithmetic shift, toward minus infinity.
Note that c2 t is divided by 2^15, not 2^16, because c2 carries one bit less
of fraction than c1. The final shift rounds half up.

A track is *muted* in a frame when any block of its span (section 7.1) is not
held at the sweep. A muted track runs no taps, its output is 0, and its MUTED
bit is 1 for that frame. Its held value is then 0.

2.4  Sample cache addressing
----------------------------

Each lane's sample cache holds 1,024 words of 64 bits. Sample i of track t
(t local to the lane, 0 to 7) is held in the word at address
{t[2:0], (i >> 5) mod 8, (i >> 1) mod 16}. An even i is in bits [23:0] and an
odd i in bits [55:32]. Bits [31:24] and [63:56] are written as 0. A track
therefore owns 128 words, as eight slots of 16 words, and slot b mod 8 holds
block b.

3  Units
========

The block has five units, the test logic and two small blocks on the core
side of the host port. The instance names are fixed, and scripts find objects
by them. The cell counts below are measured on run ``clock split``. The
synthesized count is taken from the netlist of synthesis. The placed count is
taken from the placed layout, which swaps in scan flops, adds buffers and tie
cells and remaps cells in its repair. A cell that placement adds or renames
is counted in the unit that holds most of the cells on its nets, leaving out
nets of more than 200 cells (clocks, resets, scan enable).

==========================  ====================  ==========================================  ===========  ===========
Instance                    Module                Function                                    Synthesized  Placed
==========================  ====================  ==========================================  ===========  ===========
``u_sequencer``             rauma_sequencer       Ramps ratio and position from the state     19,641       23,779
                                                  SRAMs ``u_pos_ram`` and ``u_motion_ram``,
                                                  sends one descriptor per active track
``u_fetch``                 rauma_fetch           Keeps each track's window, requests         9,598        12,330
                                                  blocks, takes fills
``g_lane[k].u_lane``        rauma_lane            Kernel evaluation and MAC, with             10,236 each  11,804 to
                                                  ``u_sample_ram`` and ``u_kernel_ram``                    11,996 each
``u_gather``                rauma_gather          Holds the 64 results, sends the eight       3,187        4,410
                                                  beats
``u_regfile``               rauma_regfile         AXI4-Lite slave and register file on the    1,164        1,400
                                                  control clock
``u_core_port``             rauma_core_port       Core side of the host handshake and         1,157        1,437
                                                  address decode
``u_enable_monitor``        rauma_enable_monitor  Per-frame count of SRAM enable cycles       640          697
``u_tap``, ``u_mbist``      rauma_tap,            TAP and March C- controller, collars in     2,019        2,245
                            rauma_mbist           the SRAM wrappers
Top level                   rauma_src             Reset synchronizers and top-level logic     495          408
All                                                                                           119,789      141,907
==========================  ====================  ==========================================  ===========  ===========

The eight lanes hold 81,888 synthesized and 95,201 placed cells, 68 % and
67 % of the block. The clock trees, hold buffers and the timing ECO bring the
routed layout to 153,226 cells (runs table). ``make units`` gives the placed
and routed counts by unit, and ``make synth`` the synthesized ones.

3.1  Lane count
---------------

The lane count ``LANES`` is 8, and it stays at 8. Lane k serves tracks 8k to
8k+7, and the sample cache addresses a track by three bits (section 2.4), so
eight lanes of eight are the only split of the 64 tracks that the datapath
holds. A full-load lane runs 8 x 192 = 1,536 taps in a frame, which is
exactly the limit on lane time (section 5.2), so no lane can take a ninth
track. Seven lanes would give at least one lane ten tracks, 1,920 taps. The
RTL takes ``LANES`` from 4 to 8 and leaves lanes ``LANES`` to 7 out, with
their tracks never computed. Beats ``LANES`` to 7 then carry 0, and the host
must not locate the tracks of the missing lanes or give them a target.

The floorplan (section 9) places four lane columns in each street, and the
outline was sized for the 18 macros and the measured placed area of 5.82 mm2
(5.87 mm2 on run ``clock split``). A synthesis of the RTL of commit
``95e438a`` with ``LANES`` = 7, with the same script and constraints, gives
the counts below. It was not laid out.

==========  =========  ======  ===========================================
``LANES``   Cells      Macros  Tracks computed
==========  =========  ======  ===========================================
8           119,789    18      64
7           109,186    16      56 (tracks 56 to 63 have no lane)
==========  =========  ======  ===========================================

Lane 7's column would stand empty, so the outline would not shrink, and the
block would no longer compute every track.

SRAMs, clock gates and synchronizers sit behind wrappers: ``rauma_sram_1024x64``,
``rauma_sram_256x64`` and ``rauma_sram_64x64`` (each with its macro as
``u_macro`` and a ``rauma_bist_collar``, ``A_DLY`` tied to 1),
``rauma_clock_gate`` (``sg13g2_slgcp_1``, test enable from ``test_mode``),
``rauma_sync`` (two flops) and ``rauma_reset_sync``.

4  Lane Pipeline
================

4.1  Stages
-----------

A lane takes descriptors from the sequencer into a queue of eight, and runs
the taps of its tracks back to back, one per cycle, with no bubble between
tracks. The stages of one tap are given below. Stage letters count cycles from
the tap's issue in stage A.

=====  ==================================================================================
Stage  Work
=====  ==================================================================================
A      Address generation. The segment address x_j[23:16] is at the kernel copy's
       pins, and the sample word address is formed.
B      Kernel copy read. The sample word address is at the sample cache's pins.
C      Kernel word captured at the macro pins. First multiply, c2 t, gives v1.
       Sample cache read.
D      Sample word captured at the macro pins. Second multiply, v1 t, gives v2 and
       the saturated weight. The sample is selected from the word.
E      Coefficient times sample, from registered operands into a registered
       48-bit product.
F      48-bit accumulate, closing in one cycle. The tap retires.
G      After the track's last tap, y times the gain.
H      Round half up and saturate to 24 bits. The result is registered.
=====  ==================================================================================

A sample word is read at a track's first tap and at every even sample index
after it, so the sample cache is read once for every two taps. The kernel copy
is read once for every tap whose argument is in range. A muted descriptor
gives result 0 at once, without taps.

4.2  Depth
----------

A descriptor presented to the lane in cycle d has its first tap in stage A in
cycle d + 3 (port register, queue, tap sequencer). A track's result reaches the
gatherer 8 cycles after its last tap was in stage A. These two depths are
the design's. The requirement is the slot of section 5.2, which leaves room
for 115 more cycles.

4.3  Sample-cache read path
---------------------------

The sample cache's read sets the lane's floorplan. The budget below is taken
at the slow corner (1.08 V, 125 C) from the kit's Liberty, with a clock slew
of 0.11 ns and 10 fF on each output pin.

==========================================================  ========
Item                                                        ns
==========================================================  ========
Clock period                                                 9.259
Setup uncertainty                                           -0.280
Macro A_CLK to A_DOUT, RM_IHPSG13_1P_1024x64_c2_bm_bist      7.346
Late derate, 5 %                                             0.367
Capture flop setup, sg13g2_sdfrbp_1 (0.1 ns data slew)       0.38
Left for the pin-to-flop wire and clock skew                 0.88
==========================================================  ========

The sample word is therefore captured in flops placed along the macro's pin
edge, with no logic between pin and flop, and the macro and its capture flops
sit on the lane's gated clock branch. The kernel copy and the state SRAMs
(5.22 ns from A_CLK to A_DOUT at the same point) leave 3.12 ns, and are also
captured at their pins. The macros ask for up to about 1 ns of hold on their
inputs, so hold buffers at the SRAM inputs are expected. These figures are
estimates until timing is run on the placed design.

5  Frame Timeline
=================

5.1  Cycles
-----------

The strobe port is sampled into the strobe register at a rising edge of
``clk``. Cycle 0 starts at the first edge at which the registered strobe
reads 1 after reading 0, that is one edge after the strobe was first sampled
high. Cycle n starts n edges later. The timeline of a
frame is given below.

=================  ===========================================================================
Cycle              Event
=================  ===========================================================================
0                  Frame starts. COMMIT bits set before this edge are applied in this
                   frame. FRAME_COUNT counts the frame, MEM_ENABLES and MEM_HOST_ENABLES
                   take the counts of the previous frame.
1                  ``frame_start`` to all units.
2 + 2q, 3 + 2q     Sweep position q = 0 to 63, which is track (q mod 8) * 8 + q div 8.
                   Its state is read and written back if it is visited. The two cycles
                   are spent whether or not it is visited.
2q + 12 at most    The descriptor of sweep position q is at its lane, so lane k has its
                   first descriptor by cycle 2k + 12.
0 to 150 at most   The sequencer owns both state SRAMs (the sweep). Every write-back
                   is done and the sweep has ended by cycle 150.
1,564 at most      Last tap of a full-load frame in stage A (it retires in 1,569).
1,573 at most      Last result held by the gatherer.
1,688 + k          Beat k, k = 0 to 7: ``out_valid`` = 1, ``out_beat`` = k, ``out_data``
                   holds lane k's eight results.
1,696              FRAME event. The earliest cycle at which a strobe starts a new frame.
=================  ===========================================================================

The slot is fixed and does not depend on load. At idle every beat carries the
held values of its tracks.

5.2  Output slot
----------------

The slot is placed from the full-load case. Lane 7 gets its first descriptor
by cycle 2 x 7 + 12 = 26, and its first tap is in stage A in cycle 29. Later
descriptors of a lane come 16 cycles apart, while a track takes at least 48
cycles, so the lane runs its 8 x 192 = 1,536 taps without a bubble and its last
tap is in stage A in cycle 29 + 1,535 = 1,564. Its result is held from cycle
1,564 + 9 = 1,573. The slot opens at 1,688, which leaves 115 cycles. A track
whose descriptor comes late starts its taps late but has fewer taps after it,
and the lane finishes by max over i of (16 i + 192 (8 - i)) = 1,536 cycles
after its first tap, which is the limit on lane time.

Beat 7 is driven in cycle 1,695 and sampled by the receiver at the edge that
starts cycle 1,696. The strobe was first sampled high one edge before cycle
0, so the latency is 1,697 cycles against the limit of 1,700.

5.3  Strobe
-----------

A strobe rising edge starts a frame only if the cycle 0 that it gives is
cycle 1,696 of the current frame or later. An earlier edge is ignored and
sets IRQ_STATUS.STROBE_ERR. The strobe register is cleared by the core reset,
so a strobe that is high when the core leaves reset starts a frame. The
strobe register leaves reset at the second rising edge of ``clk`` after
``rst_n`` rises, so a strobe pulse that has ended by then starts no frame. The
strobe must be high for at least one core cycle and low for at least one core
cycle between pulses.

6  Memories
===========

6.1  Macros
-----------

All 18 macros are single-port IHP macros with BIST ports. Their sizes come
from the kit's LEF and their access times from its slow Liberty.

========================  ================================  =====  ================  ========
Role                      Macro                             Count  Size (um)         A_DOUT
========================  ================================  =====  ================  ========
Sample cache              RM_IHPSG13_1P_1024x64_c2_bm_bist  8      784.48 x 336.46   7.35 ns
Kernel copy               RM_IHPSG13_1P_256x64_c2_bm_bist   8      784.48 x 118.78   5.22 ns
Position and motion RAM   RM_IHPSG13_1P_64x64_c2_bm_bist    2      784.48 x 64.36    5.22 ns
========================  ================================  =====  ================  ========

A kernel copy holds 256 segments of 64 bits. The position RAM holds each
track's position and the motion RAM its ratio, target and ramp, one word per
track. Their word layout is internal.

6.2  Access schedule
--------------------

Every macro is enabled only for an access. The users of each macro and their
times are listed below. BIST owns every macro while it runs (section 11.2).

====================  ======================================  ========================================
Macro                 Access                                  When
====================  ======================================  ========================================
Sample cache k        Read by lane k, one word per two taps   While lane k runs taps
Sample cache k        Written by fill words                   In cycles in which lane k does not read
Kernel copy k         Read by lane k, one segment per tap     While lane k runs taps
Kernel copies         Written by KSEG_WRITE, all 8 at once    Only with every track stopped, no
                                                              commit pending and every lane idle
Kernel copy 0         Read by KSEG_READ                       Same condition
State SRAMs           Read and written by the sequencer       In the sweep, visited tracks only
State SRAMs           Read by the host (RATIO, CUR_FRAC,      Outside the sweep
                      CUR_INT)
====================  ======================================  ========================================

A fill word never delays a tap. A lane reads its sample cache in at most
three cycles in a row (at a change of track), so a fill word waits at most
three cycles.

6.3  Enable duty
----------------

The enable duty of a macro is the share of core cycles in which its functional
``A_MEN`` is high. The figures below follow from the schedule above and are
estimates until the workload runs measure them through MEM_ENABLES.

- Full load (64 tracks at 4x or faster, 192 taps). A sample cache is read
  about 772 times a frame (96.5 words per track) and written 16 to 32 times
  (4 to 8 samples per track), which is 35 to 36 % of 2,250 cycles. A kernel
  copy is read 1,536 times, 68.3 %. Each state SRAM is read and written for
  64 tracks, 128 / 2,250 = 5.7 %.
- Partial load (one channel at 1x, lanes 0 and 1). A sample cache is read
  about 196 times and written 4 times, 8.9 %. A kernel copy is read 384 times,
  17.1 %. Each state SRAM serves 16 tracks, 1.4 %. The other 12 lane macros
  are not enabled.
- Idle (transport stopped). No macro is enabled outside host access.

The resulting duties are summarized here.

===============  ===========  ============  ======
Macro            Full load    Partial load  Idle
===============  ===========  ============  ======
Sample cache     about 36 %   8.9 % (2)     0
Kernel copy      68 %         17.1 % (2)    0
State SRAM       5.7 %        1.4 %         0
Mean of 18       46.7 %       3.0 %         0
===============  ===========  ============  ======

The limit at partial load is 6 %. It applies to the mean over the macros
present, 2 + 2 x ``LANES``. The figure in parentheses is the number of
enabled macros of that kind.

7  Fetch Window and Fills
=========================

7.1  Window
-----------

Blocks are 32 samples. Block b holds samples 32b to 32b+31 of its track, b is
27 bits and wraps modulo 2^27, and block b lives in slot b mod 8. A track's
window is the eight blocks lo to lo+7. With c = i0 >> 5 and o = i0 mod 32
from the track's position, lo = c - 4 if o < 16 and lo = c - 3 if o >= 16,
at every ratio.

The window keeps four blocks below the current one while the position is in
the block's lower half, and four above it in the upper half, so its first
and its last sample each lie at least 112 samples from i0. The frame that
follows computes its span from a position at most 8 samples from i0, since
\|r'\| <= 8.0 whatever target a commit applies, and the span reaches at most
96 samples from that position (h <= 96), so at most 104 samples from i0. A
span at -8.0 reaches block c - 4 only for o <= 6, and one at +8.0 reaches
block c + 4 only for o >= 24. The window placed at one sweep therefore holds
the span of the next at every ratio, and a track whose window is cued is not
muted by a jump with a ramp of 0 from any ratio to any target.

The span of a computed track is samples base to base+N-1. With h <= 96 it
always lies in blocks c-3 to c+3, so it is inside the window computed from the
same position, and an update at the sweep never takes a block that the frame
still reads.

The window is updated as follows.

- At each sweep, for every visited track, from p' and r', after the mute check
  of that track.
- For a stopped track (motion-mask bit 0) at once when the host stages a
  locate, from the staged position with r' = 0. The update waits while the
  sweep owns the state (cycles 0 to 150) or the track's lane is busy, and the
  latest staged position wins.
- For a moving track, only at the sweep whose commit applies the locate. The
  track is then muted until its new span is held, and the old position plays
  until the commit.

A track's cued bit is 1 when all eight slots of its window are valid. After a
core reset no track has a window, and none is requested, until the track is
first located or visited by the sweep.

7.2  Requests and fills
-----------------------

Every slot in the window that is neither valid nor outstanding is requested. A
slot whose block leaves the window becomes invalid, and if its fill is
outstanding it is marked stale. No slot gets a new request while its earlier
fill is outstanding, so a tag {track, slot} names one request at a time.
Requests go round robin between tracks, nearest block first in the direction
of travel within a track. This order is the design's and is not part of the
interface, and the fabric may answer in any order.

A fill is written word by word into the lane's sample cache. The slot becomes
valid only when the lane reports the block's 16th word written, so a tap never
reads a block that is partly written. The port format, the handling of stale
fills and the drop window after a core reset are given in the Rauma-SRC
Interface, section 2.

7.3  Fill latency at 8x
-----------------------

At +8 block c + 4 enters the window at the sweep whose position has passed
the middle of block c, at most 23 samples into it, and is first needed by
the span of the frame whose position lies in block c + 1.
That is at least 9 samples of travel after the sweep that placed it, which
takes 2 frames at 8 samples per frame: 4,500 cycles at the nominal strobe
period and 3,392 cycles at the shortest frame of 1,696 cycles. Reverse at -8
is the same by symmetry, with at least 10 samples of travel. At any other
ratio, and after a jump, a block that enters the window is needed no sooner,
since the window follows the position alone and the position moves at most
8 samples a frame. The fabric's longest fill latency L_MAX is 1,024 cycles,
counted with ``fill_tready`` at 1. Adding the wait in the round robin (at
most 64 requests of about four cycles each while the fabric takes them at
once), the cycles in which ``fill_tready`` is low for the fills ahead (about
400 at full load, below) and the 16 word writes, a block is valid about
1,700 cycles after its request at the latest: more than 2,700 cycles before
it is needed at the nominal strobe period, and more than 1,600 cycles at the
shortest frame. At full load the fill traffic is 16 blocks per frame. The block
takes at most one beat every third core cycle, because it holds
``fill_tready`` low while it writes a beat's two words, so 16 blocks offered
back to back take about 400 of the 2,250 cycles of the fill port.

After a locate the eight blocks of the track are requested at once. A locate
of all 64 tracks needs 4,096 beats, so every window is cued no sooner than
12,288 cycles after the locates.

8  Clocks, Resets and Modes
===========================

8.1  Clocks
-----------

The block has three clocks. Their SDC names are used by the constraints and
the sign-off limits.

============  ==========  ==========  ======  ==========  =================================
Clock         Port        func        shift   mbist       Relation
============  ==========  ==========  ======  ==========  =================================
clk_core      clk         9.259 ns    40 ns   9.259 ns    master
clk_ctrl      ctrl_clk    18.518 ns   40 ns   18.518 ns   divided by 2 from the core clock
                                                          by the chip, no phase assumed
tck           tck         50 ns       50 ns   50 ns       asynchronous
============  ==========  ==========  ======  ==========  =================================

Setup uncertainty is 280 ps and hold uncertainty 50 ps, with 5 % OCV derates.
The control tree (about 1,000 flops near the north-west corner) and the core
tree (about 25,000 sinks over the die) differ in insertion delay by 2 to 3 ns
(estimate), more than the hold margin, so no phase is assumed between
``ctrl_clk`` and ``clk``. Every transfer between the register file and the
core, and between the TAP and the core, is a request and acknowledge handshake
through ``rauma_sync``, with its data held stable while the request is up.
These paths are bounded by a maximum delay of one core period, ignoring clock
latency, and have no hold check.

8.2  Resets
-----------

Each clock domain has its own reset. Each is asserted asynchronously and
released through ``rauma_reset_sync`` on its clock. In test mode the wrapper
passes the port's reset straight through, so that scan shift cannot clear a
domain. The BIST controller takes a copy of ``trst_n`` synchronized to the
core clock. While a reset is low, no port of its domain accepts a transfer.
What each reset does alone is given below.

==========  ==================================================================================
Reset       Effect
==========  ==================================================================================
rst_n       Clears the core: valid flags, motion mask, staging buffer, pending commits,
            fetch windows and outstanding fills, lanes, held values (to 0) and the
            output port. The request registers are cleared on a clock edge, so
            ``req_valid`` falls at an edge. The register file sees the reset through
            a synchronizer (STATUS.CORE_RESET) and answers SLVERR for core addresses,
            including an access in flight. SRAM contents and BIST results are kept.
            After release the fetch predictor drops fills for L_MAX cycles.
ctrl_rst_n  Clears the register file (IRQ_ENABLE, IRQ_STATUS, KSEG registers) and the
            AXI4-Lite port. A transaction in flight is lost, so the master must be
            reset with it. The core completes an access that it has started, drops
            its acknowledge when it sees the request low, and keeps its staged state.
trst_n      Resets the TAP to Test-Logic-Reset and the BIST controller. A running BIST
            stops, and the collars release the macros with the functional enables held
            low for one cycle on each side of the A_BIST_EN change. The BIST result is
            cleared.
==========  ==================================================================================

A reset must stay low long enough for every clock, pipeline and handshake
that it clears. A sampled crossing is counted as one period for a sampling
edge plus its two synchronizer stages. The sums are given here.

==========  ===========================================================  ==========
Reset       Terms                                                        Sum
==========  ===========================================================  ==========
rst_n       Control-side copy, 3 x 18.518 = 55.6 ns. Control side        101.9 ns
            answers SLVERR and drops its request, 18.5 ns. Core-side
            request synchronizer sees it low, 3 x 9.259 = 27.8 ns.
ctrl_rst_n  Core-side request synchronizer sees the request low,         37.0 ns
            27.8 ns. Core side drops its acknowledge, 9.3 ns.
trst_n      TAP and BIST controller cleared at once. Collars release     37.0 ns
            the macros and the lane clocks run out, 4 x 9.259 ns.
==========  ===========================================================  ==========

The minimum low time of every reset is 200 ns. It equals four TCK periods
and covers the longest sum with 98 ns to spare. The core and control clocks
must run while any reset is low, and TCK may be stopped. An access that the
core takes longer to finish than the reset (a read that waits for the sweep,
for example) is not covered by the length. After its reset the register file
therefore issues no core access for 255 control cycles (4.7 us), longer than
the longest core access, and then only once it sees the acknowledge low.

8.3  Modes
----------

Two test ports set the mode.

=====  =========  =======  ==========================================
Mode   test_mode  scan_en  Use
=====  =========  =======  ==========================================
func   0          0        operation
shift  1          1        scan shift at 25 MHz on both functional clocks
mbist  1          0        memory BIST at speed, controlled from the TAP
=====  =========  =======  ==========================================

With ``test_mode`` = 1 every clock gate is on and the reset synchronizers are
bypassed.

9  Floorplan
============

9.1  Outline and utilization
----------------------------

The macro area is 8 x 784.48 x 336.46 + 8 x 784.48 x 118.78 + 2 x 784.48 x
64.36 um2 = 2.112 + 0.745 + 0.101 = 2.958 mm2. Utilization is the area of the
macros and the placed cells over the core area. The placed design of the full
RTL holds 2.86 mm2 of cells, so the placed area is 5.82 mm2, and 63 %
utilization needs a core of 9.24 mm2. At 1.5:1, long west to east, that is
7,761 sites by 656 rows, or 3725.28 um by 2479.68 um. Margins of about 40 um
north and south for the supply bars and 20 um east and west make the block
3765.60 um by 2563.46 um. The clock trees, hold buffers and repair add about
0.2 mm2 of cells after placement, so the routed design fills about 65 % of
the core. The outline is fixed at RTL freeze.

The kernel wall leaves the two streets joined only in the west region, the
gaps between kernel copies and the gatherer's strip, and signal nets fill
the gaps. The core clock tree is therefore built in two halves, north and
south of the wall, each from its own buffer at the wall's west end, and
only the two nets from the clock port to those buffers reach both halves.

9.2  Placement
--------------

The sample caches line the north and south edges, the kernel copies form a
wall across the middle, and the lane logic fills the two streets between them.
The drawing below is to scale in neither direction.

::

    north: AXI4-Lite, strobe, clocks, resets (over the west region)
    +----------+-------------+-------------+-------------+-------------+----+
    | state    | SC0  pins S | SC1  pins S | SC2  pins S | SC3  pins S |    |
    | SRAM,    |  top street: lanes 0-3                                |  g |
    | regfile, | KC0  pins N | KC1  pins N | KC2  pins N | KC3  pins N |  a |
    | sequen-  | KC4  pins S | KC5  pins S | KC6  pins S | KC7  pins S |  t |
    | cer,     |  bottom street: lanes 4-7                             |  h |
    | fetch,   |                                                       |  e |
    | TAP and  |                                                       |  r |
    | MBIST,   | SC4  pins N | SC5  pins N | SC6  pins N | SC7  pins N |    |
    | state    |                                                       |    |
    | SRAM     |                                                       |    |
    +----------+-------------+-------------+-------------+-------------+----+
    west: requests, fills                               east: output beats
    south: test (under the west region)

The regions across the width are the west region (465 um), four lane columns
of 795.07 um (a macro of 784.48 um and a 10.6 um channel) and the gatherer
(80 um). From north to south the rows are the sample caches (336.46 um), the
top street (about 781 um), two rows of kernel copies (118.78 um each, each
in 32 rows), the bottom street and the sample caches. The west units hold
more logic than the west region takes at this width, so their placement
region reaches 250 um into the west end of each street, and lanes 0 and 4
keep the rest of theirs.

- Lane k sits in column k mod 4 of the top street for k < 4 and of the bottom
  street otherwise, between its sample cache and its kernel copy. Its MAC
  stages sit under the sample cache's pins and its kernel evaluator over the
  kernel copy's pins.
- Sample caches are R0 on the north row and MX on the south row. Kernel copies
  are MX above the middle and R0 below it. Every macro's pin edge faces its
  lane's street.
- The two state SRAMs sit at the north and south ends of the west edge,
  turned R90 with their pins toward the sequencer, and their supply pins are
  joined by TopMetal1 straps through stacked vias. The middle of the west
  region is left free, because most nets between the two halves cross there.
- Fills, descriptors and results run west to east along the streets, and no
  signal crosses a macro from north to south.
- Regions are placement guides by instance. Macros are placed by script from
  queries, not by the macro placer.

9.3  Pins and layers
--------------------

The pin edges are given below with their counts.

=====  =====  ==========================================  ========
Edge   Pins   Ports                                       Layer
=====  =====  ==========================================  ========
North  120    clocks, resets, strobe, AXI4-Lite, irq,     Metal2,
              over the west region                        Metal4
West   184    requests, fills                             Metal3
East   196    output beats                                Metal3
South  41     TAP, test_mode, scan_en, scan chains,       Metal2,
              under the west region                       Metal4
=====  =====  ==========================================  ========

Signals use Metal1 to Metal5. The grid uses Metal1, Metal5 and TopMetal1.
TopMetal2 belongs to the chip. The sample caches block Metal1 to Metal4, so
signals that cross them use Metal5.

10  Power
=========

10.1  Grid and feed points
--------------------------

The chip feeds each rail (VDD, VSS) at six taps on TopMetal2, three on the
north edge and three on the south edge, at one sixth, one half and five sixths
of the core width. Each tap, 20 um wide, lands on its rail's TopMetal1 bar.
Two bars run side by side in the margin along each of the north and south
core boundaries, one per rail, and each joins that edge's three taps of its
rail, so every TopMetal1 strap is fed from both ends. On the north edge the
VDD bar is the outer one and on the south edge the VSS bar. Both bars of an
edge are continuous, so the straps of the outer bar's rail pass under the
inner bar on Metal5. The IR analysis is fed at the six tap points of each
rail alone. The grid is given below, with sheet resistances from the kit's
technology LEF.

=================  ============  ==========================  ==========
Layer              Direction     Width and pitch, per rail   Ohm per sq
=================  ============  ==========================  ==========
TopMetal1 bars     east-west     14 um, one per edge         0.021
TopMetal1 straps   north-south   5 um at 75.6 um             0.021
Metal5 straps      east-west     2 um at 37.8 um, over the   0.103
                                 lane macros
Metal1 followpins  east-west     0.44 um, every other row    0.135
=================  ============  ==========================  ==========

The Metal5 straps cross every lane macro's Metal4 supply pins and meet the
TopMetal1 straps above. Over the macros they take about 13 % of the Metal5
tracks, which leaves the rest for the signals that cross the sample caches.
Between macros the Metal1 followpins reach the TopMetal1 straps through via
stacks. The two state SRAMs, turned R90, are reached by TopMetal1 straps of
their own.

10.2  Static IR drop
--------------------

The limit is 2 % per rail at 1.25 times full-load power, which is 1.6 % at
full-load power because static drop scales with current. Full load is all 64
tracks at 4x or faster, half of them in reverse. The percentage is taken of
the supply at the corner of the power analysis (typical, 1.20 V), so the
limit at full load is 19.2 mV.

Full-load power is estimated at 160 mW. The macros take 58 mW, from the
typical Liberty energy per access (91.8 pJ per sample-cache read, 49.6 pJ per
kernel read) at the duties of section 6.3. The cells take about 100 mW, on the
assumption of 9 fJ per cell per core cycle. This gives 133 mA per rail. It is
an estimate until the power check of the full-load workload measures it.

Between tap columns the current is carried by the bars and the straps. The
worst node lies midway between two taps and at mid-height. A bar carries
j H / 2 per micron out to W/6 from a tap, and a strap collects j p per micron
over H/2 from each end. With j = 133 mA / 9.89 mm2 = 13.4 nA/um2:

::

    bar     (j H/2) (0.021 / 14 um) (W/6)^2 / 2   = 5.33 mV
    strap   j p (0.021 / 5 um) H^2 / 8            = 3.52 mV
    sum                                           = 8.86 mV   0.74 %

This ignores the current that spreads sideways and so overstates the drop. A
resistor mesh at 10 um resolution, with the straps and followpins as
directional sheets, ideal taps and no via resistance, gives 6.7 mV for
uniform current and 7.2 mV (0.60 %) with the macro current placed on the
macros. The worst node is at (1.29 mm, 1.28 mm) and its mirror image at
(2.56 mm, 1.28 mm). Without the bars the same grid reaches 31.9 mV, above the
limit. The estimate leaves a factor of 2.7 in current.

On run ``clock split`` full load measures 136.3 mW, 113 mA per rail, and the
worst drop is 6.67 mV (0.56 %) on VDD at full-load power and 8.25 mV (0.69 %)
at 1.235 times it, the nearest to 1.25 times that the scaled activity gives
(Rauma-SRC Power, IR Drop and Clock Figures, section 4).

10.3  Clock gating
------------------

Every group of core registers that does not load in every cycle has its own
clock gate (``rauma_clock_gate``), and every gate is forced on in test mode.
A pipeline stage is enabled while a valid entry is in the stage or in the
one before it, so it still loads the bubble after its last entry. The gates
are listed below. The enables come from registers through at most a few
levels of logic.

===================  ===============================================================
Gate                 Enabled while
===================  ===============================================================
Lane                 The lane has a descriptor queued or a tap in flight, a fill
                     word or kernel access pending, or BIST is active, with a short
                     tail for its last macro access. It also clocks the lane's two
                     SRAMs.
Kernel and MAC       Taps of the lane are in stages A to H.
Lane front           A descriptor or kernel access arrives, a kernel request is
                     pending, or a tap retires in a frame (lane cycle count).
Sequencer stages     One gate per stage from the state stage to the descriptor.
Sequencer state      Track flags on a write-back, sweep access, locate or host
                     access. Muted flags, frame count, host access and locate
                     registers on their own events.
Fetch stages         Window check and update, block reports from the lanes, slot
                     look-up, request payload and cue flags, each on its own event.
Gatherer and fetch   A result, window update or fill event of that group of eight
                     tracks is being written.
Core port            A host request is open.
Memory BIST          A run is active or starting. The broadcast bus also runs for
                     the four cycles of the active trail.
Enable monitor       A frame starts or a macro is enabled.
===================  ===============================================================

With transport stopped, 370 core flops of the synthesized netlist are still
clocked in every cycle. They are the strobe and slot timers, the sweep read
stage and state SRAM port, the busy count and gate enable of each lane (13 a
lane), the fill beat register of the fetch predictor with its request scan,
the synchronizers and status levels of the core port, the BIST start detector
and the input stage of the enable monitor. The fill beat register (106 flops)
is not gated because ``fill_tvalid`` arrives half a cycle into the cycle,
which is too late for a gate enable. The output register is clocked only in
the eight slot cycles of each frame and in cycle 1,696, which clears
``out_beat`` and ``out_data``, so the beats still carry every held value. The
targets are standard-cell power of at most 15 % of full load at idle and 25 %
at partial load. The routed layout meets both, with 13.7 % and 20.2 % (Rauma-
SRC Power, IR Drop and Clock Figures, section 2).

11  Test
========

11.1  Scan
----------

Scan replaces every core and control flop except the first stage of each
synchronizer and the TAP's own flops. There are 16 chains on ``clk_core``
(``scan_in[15:0]``, ``scan_out[15:0]``) and one on ``clk_ctrl`` (index 16),
stitched by location after global placement, each ending near the south edge.
The chains hold about 1,600 flops each on the core clock and about 1,000 on
the control clock (estimate until scan insertion). In the RTL ``scan_out`` is
tied to 0.

11.2  TAP and memory BIST
-------------------------

The TAP (IEEE 1149.1, TDO on the falling edge of TCK) selects the memory BIST.
Its instructions and the status layout are given in the Rauma-SRC Interface,
section 7. The BIST runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1,
down r1 w0, up r0) on all 18 macros in parallel through their BIST ports at
the core clock, with all-zero and all-one backgrounds on 64-bit words. Each
macro is tested over its own depth. A run takes 10 x 1,024 access cycles plus
about 25 cycles to start and release, about 95 us.

A BIST start is taken only while ``test_mode`` = 1 and no run is active, and
is dropped otherwise. ``test_mode`` must stay 1 until the run is done. While
the BIST runs, every collar holds its macro's functional enable low, and every
core address answers SLVERR. The functional contents of all macros are lost,
so a core reset and a kernel reload are required after a run. A core reset
does not stop a run or clear its result, but a core reset during a run makes
the run's verdict invalid.

12  Releases
============

12.1  Release 1.1
-----------------

Release 1.1 changes how a muted track is reported to the host. Its function
is otherwise that of release 1.0, and it is built as a functional ECO on the
routed layout of release 1.0, whose cells, pins and outline it keeps (section
12.2). The differences are listed below.

====================  ==================================================  ====================================================
Item                  Release 1.0                                         Release 1.1
====================  ==================================================  ====================================================
MUTE event            every frame that ends with a muted track            a frame that ends with a track muted that was not
                                                                          muted in the frame before
MUTED_FRAMES          not present                                         32-bit count of frames that ended with a muted
                                                                          track, saturating
REVISION              not present, its address answers SLVERR             0x00000101
====================  ==================================================  ====================================================

In release 1.0 a track that stays muted, such as a moving track whose locate
waits for its new span or one whose fills stop coming, raises the MUTE event
in every frame, so an enabled ``irq`` fires at 48 kHz for as long as the
outage lasts. In release 1.1 the sequencer compares the muted tracks of the
ending frame with those of the frame before, whose mask it already holds for
MUTED_LO and MUTED_HI, and raises the event only for a rise. The mask is 0
after a core reset, so the first frame counts every muted track as a rise.
MUTED_FRAMES sits beside the mask in the sequencer, behind the same clock
gate, and is read through the core port. REVISION is a constant of the
register file. The registers are defined in the Rauma-SRC Interface, sections
4.2 and 4.3.

12.2  Implementation of release 1.1
-----------------------------------

The RTL of release 1.0 stays as released. Release 1.1 is a patch of that RTL
and of its testbench, applied to a copy at build time. The patched RTL is
synthesized, and the fan-in cones of the registers whose next state it
changes, and of the new registers, are carried into the routed database of
release 1.0. Gates that the change leaves without a load are removed. New
cells are placed beside the cells that they drive, and a routed net that
gains loads far from its driver gets a buffer beside that driver. The new
logic is sized and buffered before it is routed, every cell of release 1.0
stays where it is, and only the nets whose pins changed are routed again.
The 32 flops of MUTED_FRAMES join the scan chain that passes nearest to them
and take their clock from the leaf of the muted-mask gate's tree beside them.

12.3  Release 1.2
-----------------

Release 1.2 repairs release 1.1 where the block disagreed with this
specification or with the Rauma-SRC Interface. It adds no function, and its
ports, outline and pins are those of release 1.1. The differences that the
ports and registers show are listed below.

=============================  ==========================================  ==========================================
Item                           Release 1.1                                 Release 1.2
=============================  ==========================================  ==========================================
Windows after a core reset     every track requests the window of          no track has a window until it is located
                               position 0 when the drop window ends        or visited (section 7.1)
``fill_tready`` in core reset  1                                           0
Address bits [1:0]             core registers answer SLVERR unless 0       ignored by every register
LANE_CYCLES[k]                 counts while the lane works                 count of the last completed frame
MEM_ENABLES, first frame       enables since the reset was released        0
Jump from -1.0 to +1.0         a jump into the other direction can         not muted (section 7.1)
with a ramp of 0               mute the track for a frame
KSEG access in a frame that    accepted once the motion mask is clear      SLVERR until the frame's FRAME event
computes a stopping track
Read cut by a core reset       can answer OKAY with 0                      SLVERR, or OKAY with the value read
Access cut by a control reset  the core can take a part-cleared request    performed as written or not at all
REVISION                       0x00000101                                  0x00000102
=============================  ==========================================  ==========================================

12.4  Implementation of release 1.2
-----------------------------------

Release 1.2 is a second patch of the RTL and of the testbench, applied after
release 1.1's patch to a copy at build time. Its layout is not an ECO. The
patched RTL goes through the flow of release 1.0 unchanged, with the same
floorplan, macro and pin placement, power grid, scan and timing ECO, so that
the outline, pin shapes and ports stay those of releases 1.0 and 1.1.

The repairs are small. The fetch predictor gives each track a flag that its
window was placed, asks only for tracks that have one, and places the window
by the position's half of the block from -1.0 to +1.0 (section 12.5). The
fill port opens one cycle after the core
reset. The register file drops address bits [1:0] on the way to the core and
copies the request's address and data into registers without reset as the
request rises. The core port keeps its response registers through a core
reset and holds the kernel from the start of a frame that computes a track
until its FRAME event. Each lane front copies its tap span to LANE_CYCLES at
the next frame start, and the enable monitor latches its first sum at the
second accepted strobe.

12.5  Release 1.3
-----------------

Release 1.3 repairs release 1.2's window placement. Release 1.2 placed the
window by the position's half of the block only from -1.0 to +1.0, and by the
direction of travel beyond 1.0 either way (lo = c - 3 forward, lo = c - 4 in
reverse). Its ports, outline and pins are those of release 1.2, and the
differences that the ports and registers show are listed below.

=============================  ==========================================  ==========================================
Item                           Release 1.2                                 Release 1.3
=============================  ==========================================  ==========================================
Jump with a ramp of 0 into     can mute the track until the block that     not muted (section 7.1)
the other direction from       the window lacks is valid
beyond 1.0 either way
REVISION                       0x00000102                                  0x00000103
=============================  ==========================================  ==========================================

12.6  Implementation of release 1.3
-----------------------------------

Release 1.3 is a third patch of the RTL and of the testbench, applied after
the patches of releases 1.1 and 1.2 to a copy at build time. The fetch
predictor places every window by the position's half of the block, and the
ratio now sets only the direction of the request order. The patched RTL goes
through the flow of release 1.0 unchanged, as for release 1.2, with the same
floorplan, macro and pin placement, power grid, scan and timing ECO.
