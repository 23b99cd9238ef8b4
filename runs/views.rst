..
   ----------------------------------------------------------------
   views.rst
   Run record of the hand-off views of run 'clock split'
   ----------------------------------------------------------------

===============
Hand-off Views
===============

The hand-off views of run ``clock split`` (RTL of commit ``95e438a``, flow
and ECO of commit ``dac3e18``) were written by ``make views`` and read back by
``make views-check`` and ``make views-check-bad``, with three threads.

1  Method
=========

The SDC that the views target copied before sourced the sign-off helper by an
absolute path, which the chip team does not have. The helper only finds the
register nearest the mean clock arrival, from which the port budgets count.
``scripts/handoff_sdc.py`` now writes one SDC per mode from the mode's own
constraints, with that register named. The register is found in one OpenSTA
session with the slow, typical and fast corners loaded, each with its own
parasitics, by the same helper call that the project's constraints make
(``scripts/handoff_clocks.tcl``), so that one file serves every corner.

Each hand-off SDC is held to the project's constraints in OpenSTA on the
routed netlist, in every mode at every corner, one session per constraint
set, mode and corner (``scripts/views_slack.py``). The worst setup and hold
slack and the setup and hold slack of every endpoint must agree within 5 ps,
and an endpoint checked under one set must be checked under the other.

Each Liberty view is written by the router's abstract step in a session of
its own, with that corner's Liberty and parasitics, from the func hand-off SDC
without its driving cells. The LEF and each view are read back in OpenROAD,
and their pin lists must agree. The view is then timed as the one cell of a
wrapper whose ports are those of the netlist, and the routed netlist is timed
flat at the same corner (``scripts/views_ports.py``). Both use the func
hand-off SDC without driving cells and with the reference registers dropped,
so that each port budget counts from the clock edge at its pin, where the
view's arcs begin. The worst slack from each input and into each output is
compared, max and min. An arc off by more than 100 ps fails the check, and
every arc off by more than 20 ps is listed. A first run timed the view
without the derates and the uncertainty, and its setup slacks read 0.28 ns
better than flat at the inputs, by the setup uncertainty. So the view is timed
with the SDC's derates and uncertainty, as the chip will time it.

2  Hand-off SDC Against the Project's Constraints
=================================================

The worst slacks of both constraint sets are given below, in ns, with the
largest difference at any endpoint.

=====  ======  ==============  ==============  ==============  ==============  ==========
Mode   Corner  Setup, project  Setup, SDC      Hold, project   Hold, SDC       Endpoints
=====  ======  ==============  ==============  ==============  ==============  ==========
func   slow    +0.1382         +0.1382         +0.1088         +0.1088         0.0013
func   typ     +2.6014         +2.6007         +0.0715         +0.0715         0.0007
func   fast    +3.2705         +3.2705         +0.0306         +0.0306         0.0001
shift  slow    +1.9198         +1.9198         +0.1088         +0.1088         0.0013
shift  typ     +4.3593         +4.3593         +0.0715         +0.0715         0.0007
shift  fast    +4.4744         +4.4744         +0.0306         +0.0306         0.0001
mbist  slow    +0.1382         +0.1382         +0.1088         +0.1088         0.0013
mbist  typ     +2.6014         +2.6007         +0.0715         +0.0715         0.0007
mbist  fast    +3.2705         +3.2705         +0.0306         +0.0306         0.0001
=====  ======  ==============  ==============  ==============  ==============  ==========

Every session checked the same 91,849 endpoints (91,847 in shift and mbist).
The differences lie at port paths, where the named register stands within
1.2 ps (slow) and 0.1 ps (fast) of the mean arrival that each single-corner
session of the project's constraints measures. The slacks here
come from the flow's extraction. Sign-off extracts afresh and reads +0.226 ns
setup and +0.025 ns hold over all modes and corners (record of the whole
sign-off runs).

With the bound on paths from ``clk_ctrl`` to ``clk_core`` dropped from the
func SDC, the check failed::

    func   slow       0.1382     0.1382     0.1088     0.1088     1.3445  91849  0  FAIL
        u_core_port.u_req_sync.first_stage$_DFF_PN0_/D setup

The worst slacks stayed the same, so a comparison of worst slacks alone would
have passed this SDC. That is why every endpoint is compared. Both broken
inputs are made by ``make views-check-bad``, which passes only when each
comparison exits with a difference found.

3  Liberty Views at the Ports
=============================

The LEF and all three views were read by OpenROAD without error, each with
541 signal pins and the same names, and a size of 3765.60 by 2563.46 um. The
largest difference at each corner and arc kind is given below, as the view's
slack less the flat slack in ns, so that a positive value is a view that is
optimistic.

======  ============  =====  ============  =================================
Corner  Arc kind      Arcs   Largest       Port
======  ============  =====  ============  =================================
slow    input setup   201    -0.0045       ``scan_in[16]``
slow    input hold    201    -0.0342       ``fill_tvalid``
slow    output max    300    -0.0082       ``scan_out[9]``
slow    output min    300    -0.0041       ``s_axil_rresp[1]``
slow    input bound   3      +2.2038       ``rst_n``
typ     input setup   201    -0.0035       ``scan_in[16]``
typ     input hold    201    -0.0204       ``fill_tvalid``
typ     output max    300    -0.0026       ``req_block[9]``
typ     output min    300    -0.0023       ``req_valid``
typ     input bound   3      +1.4805       ``rst_n``
fast    input setup   201    -0.0029       ``scan_in[16]``
fast    input hold    201    -0.0147       ``fill_tvalid``
fast    output max    300    -0.0018       ``scan_out[6]``
fast    output min    300    -0.0015       ``scan_out[0]``
fast    input bound   3      +1.0631       ``rst_n``
======  ============  =====  ============  =================================

The fast view has fast delays: its arcs agree with flat timing at the fast
corner within 15 ps, where those of the slow view are up to 2.8 ns off
there. With the slow view given in place of the fast one, the check failed::

    fast   slow   input setup     201      -2.0581    +0.1182  s_axil_wvalid
    fast   slow   input hold      201      -0.9373    -0.3939  scan_in[6]
    fast   slow   output max      300      -2.7883    -1.9609  scan_out[5]
    fast   slow   output min      300      +2.5090    +1.7405  scan_out[5]
    arcs off by more than 0.02 ns: 1005

The arcs off by more than 20 ps are listed below with their cause.

======  ================  ==============  ===========================================
Corner  Port              Difference      Cause
======  ================  ==============  ===========================================
slow    ``rst_n``         +2.2038         input bound, see below
slow    ``ctrl_rst_n``    +0.5890         input bound
slow    ``trst_n``        +0.4386         input bound
typ     ``rst_n``         +1.4805         input bound
typ     ``ctrl_rst_n``    +0.3910         input bound
typ     ``trst_n``        +0.3019         input bound
fast    ``rst_n``         +1.0631         input bound
fast    ``ctrl_rst_n``    +0.2787         input bound
fast    ``trst_n``        +0.2237         input bound
slow    ``fill_tvalid``   -0.0342         input hold, not traced
typ     ``fill_tvalid``   -0.0204         input hold, not traced
======  ================  ==============  ===========================================

The three reset inputs have no port budget. They are held by the SDC's bound
of one core period with ``-ignore_clock_latency`` and no hold check, and the
check lists them apart, without the 100 ps limit. The view is optimistic
there by 0.78 to 0.91 times the mean register arrival of the reset's clock at
each corner (2.490, 0.701 and 0.564 ns at the slow corner), which points at
the clock latency that the view folds into its recovery arcs, where the
bound ignores it. The view's slack of ``rst_n``, +10.23 ns, even exceeds the
bound of 9.259 ns. The flat slack of ``rst_n`` is +8.03 ns at the slow corner,
so the block meets the bound, but the chip should time the reset inputs from
the netlist rather than from the view.

The hold arc of ``fill_tvalid`` is pessimistic in the view, by 34 ps at the
slow corner. Its cause was not traced. All other arcs agree within 10 ps.

The router's abstract step warned at every corner that it leaves out path
exceptions with ``-through`` or ``-to``. The crossing bounds between the
clocks are of that kind, so the views do not carry them. They bind only
paths inside the block, and no port arc showed a difference from them.

4  Not Checked
==============

The shift and mbist modes have no view. The comparison covers the worst
slack of each port, not each arc's tables across slew and load, and the
input slew is ideal on both sides. The views were not used in a chip-level
timing run, and the GDS was copied from the ECO stage without being read back.

5  Run ``release``
==================

``make views`` and ``make views-check`` were run again on the layout of run
``release``, and both passed. The hand-off SDCs were regenerated for the new
layout's reference registers. Every mode and corner gives the same worst
setup and hold slack with the hand-off SDC as with the project's
constraints, and no endpoint differs by more than 1.1 ps.

The largest difference at each corner and arc kind, as the view's slack
less flat slack, is given below.

======  ============  =====  ===========  ==============
Corner  Arc kind      Arcs   Largest      Port
======  ============  =====  ===========  ==============
slow    input setup   201    -0.0034 ns   s_axil_wdata[0]
slow    input hold    201    -0.0339 ns   fill_tvalid
slow    output max    300    -0.0089 ns   scan_out[9]
slow    input bound   3      +2.8256 ns   rst_n
typ     input hold    201    -0.0204 ns   fill_tvalid
typ     input bound   3      +1.8517 ns   rst_n
fast    input hold    201    -0.0146 ns   fill_tvalid
fast    input bound   3      +1.2864 ns   rst_n
======  ============  =====  ===========  ==============

Eleven arcs are off by more than 20 ps: the hold of ``fill_tvalid`` at the
slow and typical corners (pessimistic, cause not traced) and the bounds of
the three reset inputs at each corner, optimistic by the same share of the
clock's insertion delay as before, which has grown on this layout.

6  Release 1.1
==============

``make eco-views``, ``make eco-views-check`` and ``make eco-views-check-bad``
wrote and checked the hand-off views of release 1.1 from its layout (built
in a clean clone of commit ``d3ff6b1``: the patch stage, the timing rounds
and the clock stage), at commit ``dedb76b`` with eight threads;
``eco-views-check`` with the views took 2,752 s. The method is that of
section 1. Each Liberty view, func and shift mode, was written in a session
of its own with one corner's Liberty and parasitics loaded, and the shift
views are held to flat timing under the shift hand-off SDC as the func
views are under the func SDC. The hand-off SDCs are in
``constraints/handoff-1.1``, regenerated for this layout: the reference
register of ``clk_core`` is now ``g_lane[1].u_lane.u_front.kernel_write_data_q[61]``.
The views of an earlier layout of release 1.1, which does not rebuild,
passed the same checks and are replaced.

The hand-off SDCs time the layout as the project's constraints do: every
one of the nine mode and corner sessions passes with every endpoint within
5 ps. The worst slacks are given below in ns.

=====  ======  ==========  ==========  =========  ==========
Mode   Corner  Setup       Hold        Endpoints  Largest
                                                  difference
=====  ======  ==========  ==========  =========  ==========
func   slow    +0.3134     +0.1418     91,945     0.0014
func   fast    +3.4437     +0.0302     91,945     0.0009
shift  slow    +1.6162     +0.1418     91,943     0.0014
shift  fast    +4.4823     +0.0302     91,943     0.0009
mbist  slow    +0.3134     +0.1418     91,943     0.0014
mbist  fast    +3.4437     +0.0302     91,943     0.0009
=====  ======  ==========  ==========  =========  ==========

The LEF and the six Liberty views were read back with the same pins. At
the ports, each view agrees with flat timing at its own corner within the
figures below (view less flat, in ns). Both modes pass, and in each eleven
arcs are off by more than 20 ps: the hold of ``fill_tvalid`` (pessimistic)
and the recovery bounds of the three reset inputs, optimistic as in release
1.0 (section 3), up to 2.93 ns for ``rst_n`` at the slow corner in shift
mode.

=====  ======  ============  ============  ============  ============
Mode   Corner  Input setup   Input hold    Output max    Output min
=====  ======  ============  ============  ============  ============
func   slow    -0.0040       -0.0343       -0.0089       -0.0033
func   fast    -0.0028       -0.0146       -0.0023       -0.0014
shift  slow    -0.0040       -0.0343       -0.0089       -0.0033
shift  fast    -0.0028       -0.0146       -0.0023       -0.0014
=====  ======  ============  ============  ============  ============

The three broken inputs were caught: the func SDC without the bound from
``clk_ctrl`` to ``clk_core`` (1.85 ns at ``u_core_port.u_req_sync.first_stage``),
and the slow view given in place of the fast one, in func and in shift
mode. The clock figures of both corners and the LEF's pin groups passed
as well. The shift views cover the scan ports as the shift SDC times them;
their shift arcs were not compared with a scan timing run of a chip.

7  Release 1.2
==============

``make release/views`` wrote release 1.2's views into ``build/r12/views``
and the hand-off SDCs into ``constraints/handoff-1.2``, and ``make
release/views-check`` passed. The views are those of ``make views``: the
Liberty views model the func mode only, and the shift-mode views that
release 1.1 added (section 6) were not written for release 1.2. The hand-off
SDCs time the layout as the project's constraints do at every endpoint,
within 1.1 ps. The worst slacks are given below in ns.

=====  ======  ==========  ==========  =========  ==========
Mode   Corner  Setup       Hold        Endpoints  Largest
                                                  difference
=====  ======  ==========  ==========  =========  ==========
func   slow    +0.0936     +0.0680     92,613     0.0010
func   fast    +3.2332     +0.0299     92,613     0.0011
shift  slow    +1.8723     +0.0681     92,610     0.0010
shift  fast    +4.4303     +0.0299     92,610     0.0011
mbist  slow    +0.0936     +0.0680     92,610     0.0010
mbist  fast    +3.2332     +0.0299     92,610     0.0011
=====  ======  ==========  ==========  =========  ==========

At the ports each view agrees with flat timing at its own corner within
26 ps, but for the recovery bounds of the three reset inputs, which are
optimistic as in the earlier releases, up to 2.34 ns for ``rst_n`` at the
slow corner. The clock figures of both corners and the LEF's pin groups
passed. Both broken inputs of ``make release/views-check-bad`` were caught:
the func SDC without the bound from ``clk_ctrl`` to ``clk_core`` (1.41 ns at
``u_core_port.u_req_sync.first_stage``), and the slow view given in place
of the fast one (input setup of ``fill_tdata`` off by up to 0.81 ns).

8  Release 1.3
==============

``make release/views`` wrote release 1.3's views into ``build/r13/views``
and the hand-off SDCs into ``constraints/handoff-1.3``, and ``make
release/views-check`` passed in 25 minutes. As for release 1.2, the Liberty
views model the func mode only. Each view was written in a session of its
own corner. The hand-off SDCs time the layout as the project's constraints
do at every endpoint, within 2.0 ps. The worst slacks are given below in ns.

=====  ======  ==========  ==========  =========  ==========
Mode   Corner  Setup       Hold        Endpoints  Largest
                                                  difference
=====  ======  ==========  ==========  =========  ==========
func   slow    +0.0779     +0.0401     92,493     0.0020
func   fast    +3.2668     +0.0311     92,493     0.0012
shift  slow    +0.2570     +0.0402     92,490     0.0020
shift  fast    +4.4898     +0.0311     92,490     0.0012
mbist  slow    +0.0779     +0.0401     92,490     0.0020
mbist  fast    +3.2668     +0.0311     92,490     0.0012
=====  ======  ==========  ==========  =========  ==========

At the ports each view agrees with flat timing at its own corner within
27 ps (the view pessimistic on the hold of ``fill_tvalid`` at the slow
corner), but for the recovery bounds of the three reset inputs, which are
optimistic as in the earlier releases, up to 2.83 ns for ``rst_n`` at the
slow corner. The clock figures of both corners and the LEF's pin groups
passed. Both broken inputs of ``make release/views-check-bad`` were caught:
the func SDC without the bound from ``clk_ctrl`` to ``clk_core`` (1.85 ns at
``u_core_port.u_req_sync.first_stage``), and the slow view given in place
of the fast one (995 arcs off by more than 0.02 ns, such as the input
setup of ``fill_tdata[103]``, by 0.89 ns).
