.. ----------------------------------------------------------------
.. placement.rst
.. Run record of the first layouts of the full RTL
.. ----------------------------------------------------------------

First layouts of the full RTL
=============================

1. Design
---------

The RTL of all units was synthesized with the flow constraints and laid out in the floorplan
of the layout description (``flow/README.rst``), with scan flops, 17 stitched chains, the clock gates of the RTL, 5%
derates and the clock uncertainty of the limits. The core is 3850 x 2570 um.

Synthesis gave the cell counts below, before scan and layout buffers.

=====================  ========
Unit                   Cells
=====================  ========
g_lane[k], each        9,946
u_sequencer            19,622
u_fetch                9,577
u_gather               3,200
u_core_port            1,190
u_regfile              1,152
u_tap                  1,041
u_mbist                988
u_enable_monitor       637
top level              392
Total                  117,367
=====================  ========

Of these, 29,156 are registers and 539 are clock gates. The scan swap turned 28,899 flops into
scan flops and left 32 plain (synchronizer first stages and the tck domain). The chains hold
1,789 or 1,790 flops each on clk_core and 267 on clk_ctrl.

2. Cause and fix
----------------

The first placement missed the core clock by 8.5 ns. The worst paths were recovery checks from
the core reset synchronizer, which reached its 27,000 flops through one chain of about 100
buffers::

    u_core_reset_sync.second_stage$_DFF_PN0_ -> u_core_port.event_toggle[0]$_DFF_PP0_/RESET_B
    -8.503   slack (VIOLATED)

Synthesis buffers such nets by their logic, and design repair then strings the scattered loads
of each buffer along a chain. The flow now removes those buffers after global placement and
builds a tree by place on every data net with more than 200 loads (the resets, scan_en and
test_mode), and repairs setup once the cells are legal. In the flow constraints test_mode is
no longer timed, because it changes only with the clocks stopped and every sign-off mode holds
it.

A later run missed by 3.8 ns in the enable monitor's 32-bit sums, whose cells had no region
and were spread over the channels. The monitor now keeps its hierarchy and lies in the west
region.

The routed timing first read better than placed, and the first sign-off timing run found a
third of the nets without parasitics. The scan swap had named its new flops by the timer's
names, which drop the database's escapes, so the parasitics file named them differently from
the netlist. The swap now takes the database's names, and synthesis writes the netlist flat
with dotted paths, so that no flat name holds the parasitics file's divider ('/').

The sign-off run also found pins over the slew and load limits, because it extracts with 12%
more capacitance than the flow estimates. Design repair now keeps 20% of each limit in hand.

The table gives the slow corner (1.08 V, 125 C) with the sign-off constraints of each mode,
after placement (placement parasitics) and after routing (extracted by the flow). The first
placement ran on an earlier RTL.

===========================  ===============  ===============  ===============
Figure                       First placement  Placed           Routed
===========================  ===============  ===============  ===============
func setup WNS (ns)          -8.503           +0.131           +0.257
func setup TNS (ns)          -15207           0                0
mbist setup WNS (ns)         not run          +0.131           +0.257
shift setup WNS (ns)         not run          +2.035           +1.987
Hold WNS, slow corner (ns)   -0.70            -0.712           -0.048
Cells                        155,617          139,011          151,682
Cell share of free area      44.9%            41.2%            44.0%
===========================  ===============  ===============  ===============

The placed result meets the target of 5% of the period (-0.46 ns). The clock tree of clk_core
has a latency of 3.06 to 3.41 ns, with its skew bounded to 0.35 ns. The router left no
violation. With the flow constraints at both corners the routed design keeps 0.40 ns, and the
flow's own drop estimate read 16.5 mV on VDD and 15.1 mV on VSS.

3. Paths that bind
------------------

These paths bind after placement or routing, and the RTL should shorten them:

- The BIST compare in each sample cache's collar: ``u_sample_ram.u_macro`` to
  ``u_collar.group_fail[*]`` (+0.26 ns routed). The macro's read data arrive 7.3 ns after the
  clock, so the compare should read a registered copy of them.
- The lane MAC's kernel evaluation: ``u_mac.v2_q`` to ``pp_hi_q`` (+0.13 ns placed),
  ``c_t_q`` to ``v1_q`` (+0.24 ns) and ``d_t_q`` to ``v2_q`` (+0.31 ns routed), each a multiply
  and an add.
- The sequencer's span product: ``u_sequencer.span_dx[1]`` to ``product_low[26]`` (+0.002 ns
  routed in the run before the repair margins), a multiply in one cycle.
- Synthesis names ``u_fetch/check_low[2]`` to ``update_move[26]`` as the latest path (FLOW-044
  misses by 10% by its estimate, before layout repair).
- The core reset reaches every flop within a core period from one synchronizer. It keeps 2.2 ns
  routed, but only through the buffer trees of the flow; a second synchronizer stage in each
  lane would make it local.

In an earlier RTL the kernel write data (``u_core_port.kw_data`` to the lanes' ``kdata_q``)
missed by 0.54 ns routed over 2 mm of wire; the current RTL registers it in the lane.

Synthesis also warns (MAP-008) that the test-mode bypass in ``rauma_reset_sync`` is built from
gates, which can glitch when its select and an arm change together. An instantiated kit
multiplexer would keep its form.

4. Sign-off
-----------

``signoff run --early`` on the placed DEF passed sdc (34 items), constrained (26) and exceptions
(3), with SIGNOFF PARTIAL. The floorplan check passed all 1,203 items.

The timing group on the routed layout of the table passed every item of parasitics, slack,
electrical, clocks (33 items, the port registers near the mean arrival), corners, sdc,
constrained and exceptions, over the three modes and three corners::

    figures: period_ns=9.259 setup_slack_ns=0.38954 hold_slack_ns=0.007282

The run still ends in FAIL, only because the pending rows for parasitics, slack and electrical
cover nothing now and are to be removed.

Before the two mends of section 2 the same group read a third of the nets without parasitics,
setup -0.303 ns (the kernel write data of the earlier RTL), hold -0.332 ns into the SRAM data
pins, three pins over the slew limit and eight over the load limit.

5. Not checked
--------------

The outline is still the first estimate, at 41% of the free core area rather than 63%. At 63%
the core would be 3850 x 1945 um, about 2:1, because the macros fix the width. Metal5 straps
run over the lane macros only, not over the standard cells, since a core grid with Metal5
straps left the rails between them unconnected. The inner bars are pieces joined through the
grid. The sign-off's drop at full-load power, its layout groups and the deck checks were not run.
