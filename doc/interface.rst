..
   ----------------------------------------------------------------
   interface.rst
   Rauma-SRC ports, protocols and registers
   ----------------------------------------------------------------

===================
Rauma-SRC Interface
===================

Rauma-SRC takes sample blocks from the memory fabric on its west edge, sends
one frame of 64 output samples to the audio embedder on its east edge after
each sample strobe, and is set up by the host over AXI4-Lite on its north
edge. Test access is on the south edge. The function and the frame timeline
are defined in the Rauma-SRC Specification.

1  Ports
========

The ports are listed below in the order of the module header. Every input and
output is sampled and launched on the rising edge of its clock, except
``tdo``, which changes on the falling edge of ``tck``.

======================  ===  =====  =========  ====  ===========================================
Port                    Dir  Width  Clock      Edge  Description
======================  ===  =====  =========  ====  ===========================================
clk                     in   1      n/a        N     Core clock, 108 MHz
ctrl_clk                in   1      n/a        N     Control clock, 54 MHz, divided from ``clk``
rst_n                   in   1      async      N     Core reset, active low
ctrl_rst_n              in   1      async      N     Control reset, active low
strobe                  in   1      clk_core   N     Sample strobe, a rising edge starts a frame
s_axil_awvalid          in   1      clk_ctrl   N     Write address valid
s_axil_awready          out  1      clk_ctrl   N     Write address ready
s_axil_awaddr           in   16     clk_ctrl   N     Write byte address
s_axil_wvalid           in   1      clk_ctrl   N     Write data valid
s_axil_wready           out  1      clk_ctrl   N     Write data ready
s_axil_wdata            in   32     clk_ctrl   N     Write data
s_axil_wstrb            in   4      clk_ctrl   N     Write strobes, must be 4'hF
s_axil_bvalid           out  1      clk_ctrl   N     Write response valid
s_axil_bready           in   1      clk_ctrl   N     Write response ready
s_axil_bresp            out  2      clk_ctrl   N     OKAY (2'b00) or SLVERR (2'b10)
s_axil_arvalid          in   1      clk_ctrl   N     Read address valid
s_axil_arready          out  1      clk_ctrl   N     Read address ready
s_axil_araddr           in   16     clk_ctrl   N     Read byte address
s_axil_rvalid           out  1      clk_ctrl   N     Read data valid
s_axil_rready           in   1      clk_ctrl   N     Read data ready
s_axil_rdata            out  32     clk_ctrl   N     Read data, 0 with SLVERR
s_axil_rresp            out  2      clk_ctrl   N     OKAY (2'b00) or SLVERR (2'b10)
irq                     out  1      clk_ctrl   N     Interrupt, active high level
req_valid               out  1      clk_core   W     Block request valid
req_ready               in   1      clk_core   W     Block request ready
req_track               out  6      clk_core   W     Track of the request
req_block               out  27     clk_core   W     Block number, samples 32b to 32b+31
req_tag                 out  9      clk_core   W     Request tag, section 2.1
fill_tvalid             in   1      clk_core   W     Fill beat valid
fill_tready             out  1      clk_core   W     Fill beat ready
fill_tdata              in   128    clk_core   W     Four samples, section 2.2
fill_tlast              in   1      clk_core   W     Last beat of a fill (beat 8)
fill_tuser              in   9      clk_core   W     Tag of the fill's request, on every beat
out_valid               out  1      clk_core   E     Output beat valid
out_beat                out  3      clk_core   E     Beat number k, lane k's tracks
out_data                out  192    clk_core   E     Eight 24-bit results, section 3
tck                     in   1      n/a        S     Test clock, 20 MHz
tms                     in   1      tck        S     Test mode select
tdi                     in   1      tck        S     Test data in
trst_n                  in   1      async      S     TAP and BIST reset, active low
tdo                     out  1      tck        S     Test data out, falling edge, 0 when not
                                                     shifting
test_mode               in   1      static     S     1 in the shift and mbist modes
scan_en                 in   1      static     S     1 in the shift mode
scan_in                 in   17     shift      S     Scan chain inputs, chain 16 on ``clk_ctrl``
scan_out                out  17     shift      S     Scan chain outputs
======================  ===  =====  =========  ====  ===========================================

2  Block Requests and Fills
===========================

2.1  Requests
-------------

A request asks the fabric for one block of one track. It is a valid/ready
handshake. Once ``req_valid`` is high it stays high with a stable payload
until ``req_ready`` is sampled high. The tag names the slot that the block
will fill.

=============  ==========  ===============================================
Field          Bits        Content
=============  ==========  ===============================================
req_track      [5:0]       track t, 0 to 63
req_block      [26:0]      block b, holding samples 32b to 32b+31 of t,
                           modulo 2^27
req_tag        [8:3]       track t
req_tag        [2:0]       slot, b mod 8
=============  ==========  ===============================================

Only one request per slot is outstanding at a time, so a tag names one
request. The order of requests is free.

2.2  Fills
----------

A fill answers one request with eight beats of a 128-bit AXI4-Stream.
``fill_tlast`` is 1 on beat 8, and ``fill_tuser`` carries the request's tag on
every beat. Beat k (k = 0 to 7) carries samples 4k to 4k+3 of the block as
follows.

=====================  =============================
fill_tdata bits        Content
=====================  =============================
[32m+23 : 32m]         sample 4k+m, m = 0 to 3
[32m+31 : 32m+24]      ignored
=====================  =============================

Fills may return in any order. The beats of different fills are not
interleaved. ``fill_tready`` can fall at any beat (back-pressure). The block
takes at most one beat every third core cycle.

2.3  Fabric latency
-------------------

The fabric answers every handshaked request with exactly one fill. Its
longest fill latency, L_MAX, is 1,024 core cycles from the request handshake
to the fill's ``tlast`` beat, counted with ``fill_tready`` held at 1. Cycles
in which the block holds ``fill_tready`` low add to it. The block has no
time-out, so a request that is never answered keeps its slot busy until the
next core reset.

2.4  Acceptance
---------------

A fill is taken or dropped as a whole, according to the tag of its first beat.
It is taken if its slot is outstanding and not stale. It is dropped, with all
its beats accepted, if the slot is not outstanding or is stale. A taken fill
is written into the lane's sample cache, and the slot becomes valid when its
16th word has been written. A dropped fill frees a stale slot after its last
beat, and the slot's new block is then requested.

While the core is in reset, ``req_valid`` and ``fill_tready`` are 0. The core
reset withdraws a pending request at a clock edge, without a handshake, and
the fabric must not count it. ``fill_tready`` rises at the third rising edge
of ``clk`` after ``rst_n`` rises. From then the block holds it at 1, drops
every beat and issues no request for L_MAX cycles, the drop window. If a fill
is partly received at the end of that time, the drop window ends with its
``tlast`` beat. Every fill of a request from before the reset is therefore
dropped.

3  Output Beats and Strobe
==========================

The eight beats of a frame are driven in cycles 1,688 to 1,695 of the frame
(Rauma-SRC Specification, section 5). Beat k carries lane k's tracks.

=====================  =======================================
out_data bits          Content
=====================  =======================================
[24i+23 : 24i]         result of track 8k+i, i = 0 to 7
=====================  =======================================

``out_valid`` is 1 for the eight beat cycles only. Outside them ``out_beat``
and ``out_data`` carry no meaning, and from cycle 1,696 they are 0. After a
core reset all three are 0. A computed track carries its output, a muted track
0, and an inactive track its held value.

The strobe is sampled on ``clk`` without a synchronizer. Its rules (accepted
edges, STROBE_ERR, behavior at reset) are in the Rauma-SRC Specification,
section 5.3.

4  AXI4-Lite Slave
==================

The register file is an AXI4-Lite slave on ``clk_ctrl`` with 32-bit data and
a 16-bit byte address. It has no protection or cache ports. The slave follows
these rules.

- It serves one transaction at a time. No address is accepted until the
  response of the previous transaction has been handshaked.
- A write is pending when ``s_axil_awvalid`` and ``s_axil_wvalid`` are both
  high. ``s_axil_awready`` and ``s_axil_wready`` are raised together for one
  cycle. When a write and a read are pending in the same cycle, the write goes
  first.
- Address bits [1:0] are ignored.
- A write whose ``s_axil_wstrb`` is not 4'hF gets SLVERR and changes nothing.
- A response with SLVERR changes nothing, and a read with SLVERR returns 0.
- Every transaction is answered within 8 us of its address handshake. The
  longest cases are a core access in the first 255 control cycles after a
  control reset, which waits for them to pass, and an access that waits for
  the sweep.

4.1  Host access to the core
----------------------------

Registers marked *core* below are held in the core domain. The register file
carries such an access to the core by a request and acknowledge handshake
through two-flop synchronizers, with address and data held stable while the
request is up. The access takes effect, and a read takes its value, at the
cycle in which the core side performs it. The causes of SLVERR are listed
below. Every one changes nothing.

========================================  ===========================================
Cause                                     Addresses
========================================  ===========================================
``s_axil_wstrb`` not 4'hF                 any write
Unmapped address                          any
Write to a read-only register             ID, REVISION, STATUS, KSEG_RDLO, KSEG_RDHI,
                                          core RO
Read of a write-only register             KSEG_WRITE, KSEG_READ
Core in reset (STATUS.CORE_RESET)         every core address, answered at once, and a
                                          core access in flight when the reset came
BIST active                               every core address
Target outside -8.0 to +8.0               TARGET[t]
Track moving, commit pending, lane busy   KSEG_WRITE, KSEG_READ
========================================  ===========================================

4.2  Address map
----------------

The address map is given below. Access types are RO (read only), RW, RW1C
(write 1 to clear) and WO (write only). Local registers are reset by
``ctrl_rst_n`` and core registers by ``rst_n``. Every register resets to 0
except ID and REVISION.

==================  ====================  ====  =====  ===============================================
Address             Register              Type  Where  Content
==================  ====================  ====  =====  ===============================================
0x0000              ID                    RO    local  0x52534331
0x0004              STATUS                RO    local  block status, section 4.3
0x0008              IRQ_STATUS            RW1C  local  interrupt events, section 4.3
0x000C              IRQ_ENABLE            RW    local  interrupt enables, same bits
0x0010              COMMIT                RW    core   write 1 commits a channel, read gives pending
                                                       bits
0x0014              KSEG_ADDR             RW    local  [7:0] kernel segment address
0x0018              KSEG_LO               RW    local  segment bits [31:0]
0x001C              KSEG_HI               RW    local  segment bits [63:32]
0x0020              KSEG_WRITE            WO    core   any write stores the segment in all copies
0x0024              KSEG_READ             WO    core   any write reads the segment from lane 0
0x0028              KSEG_RDLO             RO    local  segment bits [31:0] of the last KSEG_READ
0x002C              KSEG_RDHI             RO    local  segment bits [63:32] of the last KSEG_READ
0x0030              REVISION              RO    local  0x00000103, release 1.3
0x0040              MUTED_LO              RO    core   bit t: track t muted in the last frame
0x0044              MUTED_HI              RO    core   bit t: track 32+t muted in the last frame
0x0048              CUED_LO               RO    core   bit t: track t cued
0x004C              CUED_HI               RO    core   bit t: track 32+t cued
0x0050              FRAME_COUNT           RO    core   frames started since the core reset
0x0054              MEM_ENABLES           RO    core   macro enable cycles in the previous frame
0x0058              MEM_HOST_ENABLES      RO    core   the part of MEM_ENABLES during host access
0x005C              MUTED_FRAMES          RO    core   frames that ended with a muted track
0x0060 + 4k         LANE_CYCLES[k]        RO    core   [15:0] lane k's tap time, k = 0 to 7
0x1000 + 32t        TARGET[t]             RW    core   staged target, t = 0 to 63
0x1004 + 32t        RAMP[t]               RW    core   staged ramp
0x1008 + 32t        POS_FRAC[t]           RW    core   staged position fraction
0x100C + 32t        POS_INT[t]            RW    core   staged position integer, stages a locate
0x1010 + 32t        RATIO[t]              RO    core   current ratio
0x1014 + 32t        CUR_FRAC[t]           RO    core   current position fraction
0x1018 + 32t        CUR_INT[t]            RO    core   current position integer
0x101C + 32t        TSTATUS[t]            RO    core   track status, section 4.3
==================  ====================  ====  =====  ===============================================

Every other address is unmapped. Bits not listed read 0 and are ignored on
write.

4.3  Fields
-----------

The fields of the status and interrupt registers are given below.

==========  ===  ===========  ==========================================================
Register    Bit  Field        Meaning
==========  ===  ===========  ==========================================================
STATUS      0    CORE_RESET   the core is in reset
STATUS      1    BIST_ACTIVE  memory BIST is running
STATUS      2    MOVING       the motion mask is not empty
STATUS      3    COMMIT_BUSY  a commit is pending
IRQ_STATUS  0    FRAME        the last beat of a frame was sent
IRQ_STATUS  1    STROBE_ERR   a strobe came too early and was ignored
IRQ_STATUS  2    MUTE         a MUTED bit rose
IRQ_STATUS  3    CUE          a cued bit rose
TSTATUS     0    CUED         all eight slots of the track's window are valid
TSTATUS     1    MUTED        the track was muted in the last frame
TSTATUS     2    STAGED       a target or ramp is staged
TSTATUS     3    LOCATE       a locate is staged
TSTATUS     4    MOVING       the track's motion-mask bit
==========  ===  ===========  ==========================================================

STATUS is read without a core access. Its bits are copies of core signals
through two-flop synchronizers, so it is answered during a core reset and
during BIST. During a core reset MOVING and COMMIT_BUSY read 0. The IRQ_STATUS events are
carried from the core as toggles and set their bit two to four control cycles
after the event. Two events of one kind closer than that may set the bit once.
``irq`` is a flop that follows the OR of IRQ_STATUS & IRQ_ENABLE one control
cycle later.

A STATUS read accepted in the first control cycle after a control reset may
read 0x00000001.

The other registers are defined as follows.

- COMMIT [3:0]. Writing 1 to bit c commits channel c (tracks 16c to 16c+15) at
  the next strobe. Writing 0 has no effect, nor has writing 1 to a bit that is
  pending. A 1 written while the channel's commit applies commits it again at
  the next strobe. A bit reads 1 from the write until the sweep that applies
  the commit has ended, at cycle 150 of that frame at the latest.
- KSEG_LO and KSEG_HI hold a segment word, c2 in [63:46], c1 in [45:24] and c0
  in [23:0]. KSEG_WRITE and KSEG_READ use KSEG_ADDR. A KSEG_WRITE is answered
  when all eight copies are written. A KSEG_READ that gets SLVERR leaves
  KSEG_RDLO and KSEG_RDHI as they were.
- MUTED_LO and MUTED_HI, and TSTATUS.MUTED, show the most recent frame whose
  last beat has been sent. They change at cycle 1,696 with the FRAME event.
- IRQ_STATUS.MUTE is set when a frame ends with a track muted that was not
  muted in the frame before, so a track that stays muted sets it once. The
  first frame after a core reset counts every muted track as a rise. The
  event comes with the FRAME event of that frame.
- MUTED_FRAMES counts the frames since the core reset that ended with at
  least one muted track. It changes at cycle 1,696 with MUTED_LO and
  MUTED_HI and saturates at 2^32 - 1.
- REVISION reads 0x00000103, major release 1 in bits [15:8] and minor release
  3 in bits [7:0]. Releases 1.1 and 1.2 read 0x00000101 and 0x00000102.
  Release 1.0 has no register at 0x0030 and answers a read there with SLVERR
  and 0, so software tells it apart by that read. REVISION is local, so it is
  answered during a core reset and during BIST.
- FRAME_COUNT counts accepted strobes at cycle 0 and wraps at 2^32.
- MEM_ENABLES is the sum over the 18 macros of the core cycles in which the
  macro's functional enable was high, from one accepted strobe to the next.
  It is latched at cycle 0 and saturates at 2^32 - 1. It reads 0 until the
  second accepted strobe after a core reset. MEM_HOST_ENABLES counts the same
  cycles while the core side is serving a host access.
- LANE_CYCLES[k] holds the cycles from lane k's first tap to its last tap,
  inclusive, in the last completed frame in which the lane ran taps. It takes
  that count at the start of the next frame, in cycle 2, and holds it through
  that frame. A frame without taps leaves it as it was. It saturates at
  65,535.
- TARGET [20:0] is S4.16. A write outside -524,288 to +524,288 gets SLVERR.
  TARGET [20:0], RAMP [15:0], POS_FRAC [15:0] and POS_INT [31:0] read back
  the last value written since the core reset, whether or not it has been
  applied.
- RATIO is the ratio r' written back by the last sweep, sign-extended. CUR_FRAC
  [15:0] and CUR_INT [31:0] are p'[15:0] and p'[47:16]. All three read 0 for
  a track whose valid flag is 0.

5  Track State Access
=====================

Host writes of target, ramp and position never reach the state SRAMs. They
go to a staging buffer in the core and take effect together, for the sixteen
tracks of a channel, at the strobe after that channel's COMMIT.

- A write of TARGET or RAMP stages that field. A write of POS_INT stages a
  locate. The staged position is {POS_INT, POS_FRAC} as held when the commit
  is applied, so POS_FRAC is written first.
- A COMMIT bit that is set before the edge that starts cycle 0 of a frame is
  applied in that frame. The sweep replaces g, m and p of each track of the
  channel with the fields staged for it, and clears the staged flags. A
  COMMIT bit set at or after that edge is applied at the next strobe.
- A commit applies every staged write of its channel that the core performed
  before cycle 0 of its frame, including writes made after the COMMIT write.
  A staged write to the channel that reaches the core while the sweep applies
  the commit waits until the sweep has ended, and then stages for the
  channel's next commit.
- A locate of a stopped track also moves its fetch window at once (Rauma-SRC
  Specification, section 7.1), and TSTATUS.CUED shows when the new span is
  held.
- A read of RATIO, CUR_FRAC or CUR_INT that reaches the core during the sweep
  (cycles 0 to 150 at most) waits until the sweep has ended and then reads the
  state written back by it.

Kernel segments are loaded one 64-bit word at a time: KSEG_ADDR, KSEG_LO and
KSEG_HI, then KSEG_WRITE. A full load is 256 such writes, and it is accepted
only while every track is stopped.

6  Requests that Meet
=====================

The outcome wherever two requests can meet on one address or resource is
given below. Where the order is free, either outcome named is correct.

=================================  ======================================================================
Requests                           Outcome
=================================  ======================================================================
State read during a sweep          The read waits until the sweep ends and returns the new state. A read that
                                   overlaps a strobe may return the state before or after that frame
                                   (order free). CUR_FRAC and CUR_INT are separate reads and may come
                                   from different frames.
Staged write during a sweep        The write goes to the staging buffer and waits for the channel's
                                   next commit.
Staged write, commit applying      The write waits until the sweep ends and stages for the next commit.
COMMIT near a strobe               Applied in the frame whose cycle 0 follows the core-side write, which
                                   the host cannot predict near a strobe (order free). All tracks of the
                                   channel change in the same frame.
Two staged writes, one register    The later one wins.
Status read near an update         CUED, MUTED, TSTATUS, FRAME_COUNT and the counters return their value
                                   at the cycle the core serves the read (order free near an update).
Kernel access during frames        KSEG_WRITE and KSEG_READ get SLVERR while a track moves, a commit is
                                   pending or a lane is busy, and from cycle 2 of a frame that computes
                                   a track until its FRAME event. Otherwise they complete in full, and
                                   no lane reads the kernel meanwhile, because a frame computes a track
                                   only if one moves or a commit is pending at its start.
Fill word and tap read             The tap read goes first and never waits. The fill word is written in
                                   the next cycle without a read, at most three cycles later, and
                                   ``fill_tready`` falls while the lane's fill queue is full.
Fill and a block in use            Cannot occur. A block is read only if its slot was valid at its
                                   track's sweep, and a valid slot is not requested.
Fill for a slot not outstanding    All eight beats are accepted and dropped.
Window move, fill outstanding      The slot is marked stale, its fill is dropped on arrival, and the
                                   slot's new block is requested after that fill's last beat.
Window move, fill arriving         The remaining words are written, the slot is not made valid, and it
                                   is free after the fill's last word.
Locate of a stopped track          The window moves at once. During the sweep, or while the
                                   track's lane is busy, it moves when both have ended. The latest
                                   staged position wins.
Locate of a moving track           The window moves at the sweep that applies the commit. The track is
                                   muted until its new span is held.
Fill later than L_MAX              The fabric must not do this. A late fill for a slot still
                                   outstanding is taken. A late fill of a request from before a core
                                   reset, arriving after the drop window, would be taken as new.
Core reset during a fill           The beats after the release are dropped in the drop window.
Core reset, request pending        ``req_valid`` falls at the next edge without a handshake. A
                                   handshake at that edge counts, and its fill is dropped.
Core address, core in reset        SLVERR at once. Local registers are served.
Core reset, core access in flight  SLVERR. A staged write or commit is cleared with the staging buffer.
                                   A KSEG_WRITE may have written some copies, and the segment must be
                                   written again.
Control reset, access in flight    The AXI transaction is lost. The core performs the access if it had
                                   started it, whole and with the data written, so whether a write took
                                   effect is open (order free). The first access after the reset is
                                   performed and answered as its own. A core access held by the
                                   255-cycle wait after the reset is performed when the wait ends, and
                                   gets SLVERR only if the core is in reset then.
Core event, control in reset       The event is lost.
Core event, core reset             An event less than four control cycles before a core reset may be
                                   lost.
Event and clear of one IRQ bit     The bit stays 1.
BIST and functional access         Functional macro enables are held low. Host access to core addresses
                                   gets SLVERR. Lane reads, fill writes and state accesses of that time
                                   are lost, and the outputs, fill requests included, have no meaning
                                   until a core reset.
BIST start refused                 A start with ``test_mode`` = 0 or during a run is dropped.
Core reset during BIST             The run goes on and its result is kept, but its verdict is invalid.
trst_n during BIST                 The run stops, the macros are released and the result is cleared.
Early strobe                       Ignored, STROBE_ERR is set.
=================================  ======================================================================

A control reset clears the request while the core side may still see it
high for a few cycles. The request's address and data are copied when the
request rises into registers that no reset clears, so the core side then
performs either the access as written or no access. A response that crosses
to the control side as a core reset begins keeps its data, since the core
side's response registers take no reset either.

7  Test Access Port
===================

7.1  Instructions
-----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
4'b0001 and selects IDCODE in Test-Logic-Reset. In the func mode the TAP
leaves reset at the second rising edge of ``tck`` after ``trst_n`` rises, and
TMS must be 1 for those two edges. Registers shift least
significant bit first. ``tdo`` changes on the falling edge of ``tck`` and is
0 outside Shift-IR and Shift-DR. The instructions are given below. Every other
code selects BYPASS.

======  ============  ======  =========================  ==================================
Code    Instruction   Length  Capture-DR                 Update-DR
======  ============  ======  =========================  ==================================
0x1     IDCODE        32      0x0525C0DB                 no effect
0x8     MBIST_CTRL    1       RUNNING                    1 requests a BIST start
0x9     MBIST_STATUS  200     the status, section 7.2    no effect
0xF     BYPASS        1       0                          no effect
======  ============  ======  =========================  ==================================

A start request is taken by the BIST controller only while ``test_mode`` = 1
and no run is active. The run and its length are described in the Rauma-SRC
Specification, section 11.2.

7.2  MBIST_STATUS
-----------------

The 200-bit MBIST_STATUS register is laid out as follows, for macros m = 0 to
17.

====================  ==========  ==============================================================
Bits                  Field       Meaning
====================  ==========  ==============================================================
0                     RUNNING     a run is active
1                     DONE        the last run finished, results valid
2 + 11m               FAIL[m]     macro m failed
3 + 11m to 12 + 11m   ADDR[m]     word address of macro m's first failing read, in March order
====================  ==========  ==============================================================

ADDR[m] is 0 while FAIL[m] is 0. ADDR[m] is in the macro's own depth, so its
upper bits are 0 for the kernel copies (256 words) and the state SRAMs (64
words). FAIL and ADDR read 0 while DONE is 0. DONE is set at the end of a run
and cleared by the next start or by ``trst_n``, but not by a core reset.
RUNNING and DONE pass through two TCK flops, so they lag the controller by up
to three TCK periods.

7.3  Macro numbering
--------------------

The macro number m used by MBIST_STATUS is given below.

======  ===============  ===========================================
m       Macro            Instance
======  ===============  ===========================================
0..7    sample cache     ``g_lane[m].u_lane.u_sample_ram.u_macro``
8..15   kernel copy      ``g_lane[m-8].u_lane.u_kernel_ram.u_macro``
16      position RAM     ``u_sequencer.u_pos_ram.u_macro``
17      motion RAM       ``u_sequencer.u_motion_ram.u_macro``
======  ===============  ===========================================

8  Releases
===========

This document describes release 1.3. Release 1.3 differs from release 1.2
only in the behaviour listed below.

=================================  =============================================  =============================================
Item                               Release 1.2                                    Release 1.3
=================================  =============================================  =============================================
Jump with a ramp of 0 into the     can mute the track until the block that the    not muted, as from every other ratio
other direction from beyond 1.0    window lacks is valid
either way
REVISION, 0x0030                   0x00000102                                     0x00000103
=================================  =============================================  =============================================

Release 1.2 differs from release 1.1 in the behaviour listed below, and
ports, protocols and timing are otherwise the same.

=================================  =============================================  =============================================
Item                               Release 1.1                                    Release 1.2
=================================  =============================================  =============================================
Fills after a core reset           every track requests blocks 2^27-3 to 4        none until the track is located or visited
``fill_tready`` in core reset      1                                              0 (section 2.4)
Address bits [1:0]                 core registers answer SLVERR unless 0          ignored (section 4)
LANE_CYCLES[k]                     counts while the lane works                    last completed frame (section 4.3)
MEM_ENABLES in the first frame     enables since the reset was released           0 (section 4.3)
Jump with a ramp of 0 from -1.0    a jump into the other direction can mute       not muted
to +1.0                            the track for a frame
KSEG access in a frame that        accepted once the track's motion-mask bit      SLVERR until the FRAME event (section 6)
computes a stopping track          has cleared
Read cut by a core reset           can answer OKAY with data 0                    SLVERR, or OKAY with the value read
Access cut by a control reset      the core can take a part-cleared request       performed as written or not at all
REVISION, 0x0030                   0x00000101                                     0x00000102
=================================  =============================================  =============================================

Release 1.1 differs from release 1.0 only in the registers listed below.

===============================  ===============================================  ==========================================
Item                             Release 1.0                                      Release 1.1
===============================  ===============================================  ==========================================
IRQ_STATUS.MUTE                  set by every frame that ends with a muted track  set when a MUTED bit rises (section 4.3)
MUTED_FRAMES, 0x005C             unmapped, SLVERR                                 frames ended with a muted track
REVISION, 0x0030                 unmapped, SLVERR                                 0x00000101
===============================  ===============================================  ==========================================

With release 1.0 a track that stays muted sets MUTE in every frame, so an
enabled ``irq`` is raised at the sample rate for as long as the track waits
for its span. With release 1.1 it is raised once, and MUTED_FRAMES gives the
length of the outage in frames.
