===================================
Run record: first top clock trees
===================================

The top was placed on the views of the first routed engine (760 um engine core, back-to-back
search SRAMs): die 3,243.36 x 2,162.16 um, core_clk WNS -0.037 ns at placement, 2 endpoints
(axil_clk +1.04, pix_clk +1.09). Three clock tree trials followed, each on that placed database,
with the flow's ``run_cts.tcl`` (tree, clock net repair, slew and fanout repair, setup, hold).

1 Stock balancing
=================

``clock_tree_synthesis`` with leaves of eight sinks and the engines' insertion delay from their
views. The builder balanced the gated branches with 178 delay buffers; the branch of the AXI4-Lite
clock gate got 48 of them in a row, 5.3 ns at the slow corner (``delaybuf_94`` to
``delaybuf_131_core_clk`` before ``u_clock_reset.u_axil_gate``), while the ungated core_clk
registers got about 0.8 ns. After repair::

    clock      setup WNS   TNS         failing   hold WNS   failing
    axil_clk   -2.999      -1150.618   451       -4.318     1128
    core_clk   -2.452      -390.033    365       -0.011     1

The worst core_clk path runs from the axil_clk register ``mbist_run`` (clock at 7.63 ns) to the
clock gate ``u_sequencer.u_adopt_gate`` (clock at 10.13 ns, one period later).

A second trial took the engines' clock pins off the net during the tree and put them back after
it, to see whether their insertion delay drove the balancing. It built the same 133 delay buffers
on core_clk and started repair at the same -5.1 ns, so the engines are not the cause; the trial
was stopped.

2 Balancing left out
====================

With ``-no_insertion_delay`` the builder inserts no delay buffers. Setup repair then ended at
-0.054 ns on one endpoint, but the gated branches stand about 1.1 ns apart at the fast corner
(the AXI4-Lite registers at 1.39 ns, a register behind ``u_sequencer.u_adopt_gate`` at 2.49 ns),
and hold repair stopped after 8 buffers at -0.943 ns (``u_sequencer.prev_base[52]``, TNS -221 ns).
Hold between the two functional clocks through the scan-in pins, which no mode ever takes, was
left out of the flow's constraints with its reason (``constraints/xcorr_top/flow.sdc``).

3 Cause
=======

Two faults lay behind both trials. First, the AXI4-Lite clock gate hangs on the core_clk port net
beside the group OR gates, and axil_clk is a generated clock behind it, so the builder never saw
the registers behind the gate and padded the gate's branch by its own guess (5.3 ns). It padded
the forwarded clock's pin the same way: 35 delay buffers, 2.7 ns after the AXI4-Lite registers.
Second, with the slow and fast corners loaded in one session, OpenROAD gives a generated clock the
fast corner's source latency as its early latency in the slow scene and the slow corner's as its
late latency in the fast one. A capture at an axil_clk register thus read 1 to 3 ns worse than it
is, in setup and in hold (at the slow corner the capture clock path ran on fast delays up to the
gate)::

    15.036   clock axil_clk (rise edge)
     0.164   core_clk (in)                          slow corner, fast delay
     0.039   delaybuf_134_core_clk/X (sg13g2_buf_16)
    ...
    -2.936   slack (VIOLATED)                       pending_prev_base[52]/D

A third cost was the scan-in hold exception between the two clocks, written with ``-through`` and
some 5,000 pins: every path tag carried and printed the list, and each reading of the port
budgets took over ten minutes.

4 Fix
=====

The flow's constraints (``constraints/xcorr_top/flow.sdc``) time the AXI4-Lite registers on
core_clk through the gate, with the port budgets moved to core_clk (an input or output delay of
-0.542 ns gives the same 7.834 ns inside as 6.75 ns against the 15.036 ns forwarded clock with its
uncertainty). Paths inside the domain then get 7.518 ns instead of 15.036 ns, which only tightens
them. Sign-off keeps both generated clocks, one corner a session. The exception between the two
clocks is gone with axil_clk.

The tree (``flow/xcorr_top/clock.tcl``) is the builder's, with the engines' insertion delay. After
it, the gate and the forwarded clock's output buffer are taken off the buffers that fed them alone
and hung on the shared net, and a chain of ``sg13g2_buf_4`` is measured for each: the gate's so
that the AXI4-Lite registers' mean slow-corner arrival meets the top's core registers', the pin's
so that s_axil_aclk leaves with the AXI4-Lite registers. From the build's log::

    balance_branch: u_clock_reset.u_axil_gate.u_cell/CLK 0.264 ns early without a chain, 2 stages of sg13g2_buf_4, -0.007 ns early now
    balance_branch: output22664/A 0.806 ns early without a chain, 6 stages of sg13g2_buf_4, 0.040 ns early now

The same file puts an antenna diode beside each engine input on the north edge and beside each
gate that an engine drives (524 cells), since the engine's abstract carries no antenna areas.

5 Result
========

The clock tree stage on the placed top (core_clk +0.017 ns at placement):

==========================  ==================  ====================
Item                        Stock balancing      Balanced by hand
==========================  ==================  ====================
AXI4-Lite registers          3.5 ns after core    0.007 ns before
Setup WNS after repair       -2.999 ns            -0.143 ns (10 endpoints)
Hold WNS after repair        -4.318 ns            +0.059 ns
Hold buffers                 1,418 (stopped)      2,642 (+0.8% area)
==========================  ==================  ====================

The 10 setup endpoints stand after hold repair and legalization; routing repairs them with the
flow's margins. Hold repair started from 3,141 endpoints, most of them scan-in pins on shift
paths that the flow times on core_clk. The setup repair started at -2.92 ns on the pass-through's
scan-enable pins, which scan_en reaches from the core_clk budget.

6 Gated branches
================

Flat timing of the build of commit 0e76af2 read the top's group skew at 0.719 ns at the slow corner
in every mode, against 0.6 ns. Listed by the clock gate in front of each register, the late
arrivals showed where the spread came from:

=========================================  =========  =================
Branch                                     Registers  Late arrival (ns)
=========================================  =========  =================
behind ``u_tile_fetch.u_held_gate``        548        4.243 to 4.468
behind ``u_sequencer.u_adopt_gate``        373        4.340 to 4.543
free tree (``top_core_clk_regs``)          1,874      4.637 to 4.945
behind ``u_tile_fetch.u_request`` streams  24 each    up to 4.962
=========================================  =========  =================

The builder balances a gate's branch against the free tree from an estimate of the branch's own
depth, and it missed by up to 0.3 ns in both directions. Since the latest registers sit on the
free tree and behind several gates at once, the early branches are the ones to move.

``balance_gated_branches`` (``flow/lib/clocks.tcl``), called by the top's ``clock.tcl`` right after
the builder, groups the core registers by the nearest clock gate in front of them and reads their
late arrivals at the placement estimate. Each gate whose first register is more than 0.42 ns
(plus 40 ps) before the group's latest gets a chain of ``sg13g2_buf_2`` in front of its clock pin.
One stage is measured first, and the chain is kept short enough that the branch's last register
does not pass the group's latest. Gates behind a chosen gate wait for the next of three passes.
The stage writes each pass to ``4_cts_gated.txt``.

The clock stage was run on the placed database of 0e76af2 with this step, in a form that also gave
single stages to gates less than 40 ps short, which the committed form leaves alone. From its
report::

    pass 1: 6662 registers from 4.683 to 5.451 ns, aiming at 5.001 ns and later
      u_tile_fetch.u_held_gate.u_cell: 0.318 ns short, 0.552 ns of room, 2 stages of 0.143 ns
      u_sequencer.u_adopt_gate.u_cell: 0.239 ns short, 0.521 ns of room, 2 stages of 0.115 ns
    result: 6662 registers from 4.989 to 5.451 ns, a spread of 0.461 ns

After the stage's repairs the core registers spread as follows, both databases read in one
session at the placement estimate with the flow constraints of commit 42f64d0.

=====================================  =============  =============
Core registers after the clock stage   Build 0e76af2  With the step
=====================================  =============  =============
Earliest and latest late arrival (ns)  4.493, 5.267   4.800, 5.268
Spread (ns)                            0.774          0.468
Worst register-to-register setup (ns)  -0.505         -0.469
=====================================  =============  =============

The same session showed the reset bound of the functional constraints acting in the flow, where
test_mode is free: from test_mode's input delay the engines' core_rst_n pins stood 2.7 ns short,
and the stage's setup repair started from them. The flow's constraints now leave those paths out,
since test_mode is static and sign-off holds it by case analysis in every mode. The figures after
routing are those of the clean build (``runs/flat_timing.rst``).
