==========================
Run record: flat timing
==========================

``scripts/flat_timing.tcl`` timed both levels flat in sta: the top's final netlist of its build
from commit cd08a5d (the database of the top's sign-off run 1), each engine linked from the
engine's final netlist with its own parasitics, the top's sign-off constraints of each mode and
one corner a session. ``scripts/check_flat.py`` then held the reports to the specification's
limits. The Makefile target ran the same script in OpenROAD first, whose link flattens the
engines so that their parasitics found no instance; the script now runs in sta.

======================  ========  ========  ============================================
Mode, corner            Setup     Hold      Group spread of clock arrival (top, engines)
======================  ========  ========  ============================================
func, slow              +1.234    +0.707    2.276, 0.917 to 0.937 ns
func, fast              +4.816    +0.254    1.089, 0.519 to 0.527 ns
shift, slow             +12.870   -1.643    1.234, 0.734 to 0.758 ns
shift, fast             +17.113   -0.825    0.565, 0.437 to 0.450 ns
capture, slow           +3.356    +0.736    2.276, 0.917 to 0.937 ns
capture, fast           +7.994    +0.242    1.089, 0.519 to 0.527 ns
======================  ========  ========  ============================================

The stagger gaps between adjacent groups in shift mode are 3.039 to 3.467 ns at the slow corner
and 3.489 to 3.672 ns at the fast one, the wrap-around pair (u_engine1 to top) 2.804 and
3.401 ns, all above 1.5 ns.

The check reports 19 misses. Shift hold misses at the chain entries (``scan_in[10]`` into
``u_engine1``, -1.643 ns), the same paths that sign-off run 1 of the top shows at the engine's pin
(-0.691 ns); the chain-entry delays are not yet sized against the engine's registers. Every group
spreads over more than 0.6 ns. The figure is the spread from the earliest to the latest register,
so in the top's group it takes in the pass-through's registers on pix_clk beside the core and
AXI4-Lite ones, and in each engine its gated branches; the engine's own sign-off reads a clock
skew of 0.496 ns. Whether the spread or the skew between launching and capturing registers is
the figure meant by the specification's 0.6 ns has not been settled here.

Build of commit 1fff574
=======================

The script was run again on the top's build of commit 1fff574 with the engine of sign-off run 8.
It now takes the worst slack over all path groups, where it took the first group's before, so
the figures of the first run can be too good (its func setup of +1.234 ns stood where sign-off read
-2.194 ns), and it writes the worst path of each group beside the figures.

======================  ========  ========  ============================================
Mode, corner            Setup     Hold      Group spread of clock arrival (top, engines)
======================  ========  ========  ============================================
func, slow              -1.254    +0.219    2.057, 0.809 to 0.839 ns
func, fast              +2.732    +0.001    0.979, 0.478 to 0.490 ns
shift, slow             -1.487    -2.726    1.098, 0.703 to 0.717 ns
shift, fast             +1.349    -1.322    0.525, 0.428 to 0.442 ns
capture, slow           +2.624    +0.219    2.057, 0.809 to 0.839 ns
capture, fast           +7.777    +0.001    0.979, 0.478 to 0.490 ns
======================  ========  ========  ============================================

The stagger gaps in shift mode are 3.169 to 3.356 ns at the slow corner and 3.517 to 3.560 ns at
the fast one between the engines, 2.385 and 3.250 ns from the top to u_engine4, and 3.920 and
3.861 ns on the wrap-around pair, all above 1.5 ns. The check reports 21 misses. The func setup
miss is the chain entry (scan_in[15] into u_engine1), as at sign-off. The shift hold misses run
from the functional inputs into D pins (pix_in_data[248] into u_passthrough.west_data[248]), as
at sign-off. The shift setup miss at the slow corner (mbist_run into u_engine4) is a top-to-engine
data path that sign-off bounds by one shift period at the engine's pin; flat, the exception finds
no endpoint inside the engine, so the path is timed against the 4 ns stagger. Every group still
spreads over 0.6 ns. The top's SPEF names some engine pins that the flat link does not have
(STA-1652 for some tile_data and result_ack nets), so those nets are timed without their wires
into the engine.

Build of commit 8d88719
=======================

The script was run on the top's build of commit 8d88719 with the engine of sign-off run 10, with
two changes. The group skew is now the spread of the late clock arrivals over a group's
registers, or of the early ones where that is wider, within each functional clock of the group
(axil_clk counts with core_clk, from which it is gated). The spread from the earliest early to
the latest late arrival, which the two runs above reported as skew, adds the derates of both
ends (about 0.2 ns at the slow corner) and, in the top's group in functional mode, the offset
between pix_clk and core_clk. That spread still gives the window for the stagger gaps. Linked
flat, the shift exceptions that end at the engines' input pins find no endpoint, so the script
gives them again through those pins, and the top-to-engine path of mbist_run no longer misses.

======================  ========  ========  ==================================
Mode, corner            Setup     Hold      Group skew (top, engines)
======================  ========  ========  ==================================
func, slow              +0.170    +0.219    0.550, 0.473
func, fast              +2.590    +0.001    0.281, 0.315 to 0.328
shift, slow             +4.934    -1.432    0.662, 0.473
shift, fast             +8.294    -0.774    0.368, 0.315 to 0.328
capture, slow           +2.697    +0.219    0.550, 0.473
capture, fast           +7.809    +0.001    0.281, 0.315 to 0.328
======================  ========  ========  ==================================

The stagger gaps in shift mode are 3.227 to 3.358 ns between the engines at the slow corner, 2.534
ns from the top to u_engine4 and 3.770 ns on the wrap-around pair; at the fast corner 3.320 to
3.735 ns. All are above 1.5 ns. The check reports 3 misses. The shift hold misses run from
functional inputs into the GATE pins of clock gates (m_axi_arready into
``u_tile_fetch.u_request.u_skid_gate``), which scan_en opens in shift mode. Sign-off run 3 shows
the same paths, and the shift constraints now except them with the D pins. Run again with those
constraints, shift hold reads +0.085 ns at the slow corner and -0.018 ns at the fast one, on the
chain link ``s_axil_awready`` to ``u_registers.adopt_toggle/SCD``, and the check reports 2 misses. The top's group skew
in shift mode is 0.662 ns at the slow corner, where scan_clk_top reaches the pass-through's
registers through the pix branch and the core and AXI4-Lite registers through the core branch.
The func setup of +0.170 ns rests on the flow's own extraction, which sign-off's slow corner
exceeds by 12% in capacitance (sign-off run 3 reads -0.183 ns).

Build of commit 0e76af2
=======================

From commit 46110a0 the script reads each level's extraction at the corner's capacitance unit, as
sign-off does (1.12 pF at the slow corner, 0.88 pF at the fast one), and writes the number of
drivers whose nets the SPEF files leave without wires. On the build of 8d88719 that alone moved
func setup at the slow corner from +0.170 ns to -0.183 ns, the figure of sign-off run 3, on the
same path (``u_fit.queue_read[1]`` to ``u_fit.offset_x[8]``). The annotation count found 1,316
such drivers there, all of them outputs that drive nothing (the clock tree's dummy loads, unused
Q_N pins of the synchronizers, the unread m_axi_rlast), so the check now counts loaded drivers
alone and fails on any. The top's SPEF names no engine pin that the flat link lacks; the STA-1652
messages of the earlier runs are gone, and every top net into an engine is timed with its wire.

On the top's build of commit 0e76af2 with the engine of sign-off run 11 the figures are as
follows.

======================  ========  ========  ==================================
Mode, corner            Setup     Hold      Group skew (top, engines)
======================  ========  ========  ==================================
func, slow              +0.133    +0.115    0.719, 0.482 to 0.496
func, fast              +2.964    +0.000    0.331, 0.268 to 0.282
shift, slow             +4.242    +0.087    0.719, 0.482 to 0.496
shift, fast             +8.456    +0.019    0.331, 0.268 to 0.282
capture, slow           +3.325    +0.115    0.719, 0.482 to 0.496
capture, fast           +8.223    +0.000    0.331, 0.268 to 0.282
======================  ========  ========  ==================================

Every slack now passes, the chain link of the earlier runs included, and no loaded driver is
without parasitics. The stagger gaps are 3.057 to 3.337 ns between the engines at the slow
corner, 2.092 ns from the top to u_engine4 and 4.326 ns on the wrap-around pair, and 3.217 to
4.023 ns at the fast corner. The check reports 3 misses, the top's group skew of 0.719 ns at the
slow corner in each mode against 0.6 ns.

In shift mode the branches behind scan_clk_top now meet: the pix and AXI4-Lite registers' shift
arrivals have their midpoints 0.034 and 0.088 ns after the core registers', so the top's shift
skew equals its functional one. The spread is that of the core tree itself, 4.243 to 4.962 ns at
the slow corner over 6,662 registers (a flop of ``u_tile_fetch.u_request`` latest), where the
build of 8d88719 had 3.380 to 3.916 ns. The engines' views now give their clock pins the load
and latency of their own trees, about 0.4 ns more, and the tree builder deepened the top's tree
to meet them, which widened its spread.

Clean build of commit 8b3e059
=============================

One ``make signoff`` from a fresh clone of commit 8b3e059 rebuilt both levels, with the clock
stage's gated-branch balancing (``runs/cts_top.rst``, section 6), and ran this script on them.

======================  ========  ========  ==================================
Mode, corner            Setup     Hold      Group skew (top, engines)
======================  ========  ========  ==================================
func, slow              -0.078    +0.030    0.504, 0.482 to 0.494
func, fast              +2.971    -0.014    0.220, 0.268 to 0.281
shift, slow             +4.026    +0.213    0.504, 0.482 to 0.494
shift, fast             +8.412    +0.065    0.220, 0.268 to 0.281
capture, slow           +2.697    +0.030    0.504, 0.482 to 0.494
capture, fast           +8.137    -0.014    0.220, 0.268 to 0.281
======================  ========  ========  ==================================

The top's group skew fell from 0.719 to 0.504 ns at the slow corner and passes in every mode, as
do the stagger gaps and the annotation count (0 loaded drivers without parasitics). The check
reports 3 misses. Func setup at the slow corner is the path that sign-off reads too
(``u_fit.multiplier[0]`` to ``u_fit.high_x[0]``, -0.078 ns). Func and capture hold at the fast
corner miss by 14 ps from m_axi_rvalid into ``u_tile_fetch.u_aligner.beat_count[0]``, where
sign-off reads the top's hold at +0.022 ns at the slow corner and +0.037 ns at the fast one. The
difference between the two hold figures on this input path was not traced.

ECO run again on the clean build
================================

The top's ECO stage was run again on the clean build's routed database with the rebuffer-chain
removal (``runs/route_top.rst``, section 11), and the script was run on the new database with the
same engine.

======================  ========  ========  ==================================
Mode, corner            Setup     Hold      Group skew (top, engines)
======================  ========  ========  ==================================
func, slow              +0.072    +0.110    0.561, 0.482 to 0.495
func, fast              +2.947    +0.002    0.220, 0.268 to 0.281
shift, slow             +4.071    +0.181    0.561, 0.482 to 0.495
shift, fast             +8.448    +0.065    0.220, 0.268 to 0.281
capture, slow           +2.657    +0.110    0.561, 0.482 to 0.495
capture, fast           +8.109    +0.002    0.220, 0.268 to 0.281
======================  ========  ========  ==================================

The check reports 0 misses. The stagger gaps are 1.982 ns (top to u_engine4) to 4.610 ns at the
slow corner and 3.196 to 4.163 ns at the fast one. The top's group skew rose from 0.504 to 0.561
ns at the slow corner and stays under 0.6 ns; the cause of that change was not traced. The fast-corner hold of +0.002 ns is at ``u_result_queue.buffered[0]`` from
m_axis_tready.

Clean build of commit bf6be01
=============================

One ``make signoff`` from a fresh clone of commit bf6be01, the build of release 1.0
(``runs/route_top.rst``, section 12), ran the script on its final databases.

======================  ========  ========  ==================================
Mode, corner            Setup     Hold      Group skew (top, engines)
======================  ========  ========  ==================================
func, slow              +0.145    +0.099    0.519, 0.482 to 0.495
func, fast              +2.953    +0.008    0.208, 0.268 to 0.281
shift, slow             +4.208    +0.224    0.519, 0.482 to 0.495
shift, fast             +8.485    +0.062    0.208, 0.268 to 0.281
capture, slow           +2.627    +0.099    0.519, 0.482 to 0.495
capture, fast           +8.097    +0.008    0.208, 0.268 to 0.281
======================  ========  ========  ==================================

The check reports 0 misses, with every net annotated. The stagger gaps are 1.960 ns (top to
u_engine4) to 4.677 ns at the slow corner and 3.184 to 4.187 ns at the fast one. The worst func
setup path, from ``u_tile_fetch.g_writer[0].u_writer.drain_slot[2]`` to
``u_tile_fetch.u_queue.count[3]`` (+0.145 ns), is sign-off's second worst at the same slack.
Sign-off's worst, +0.143 ns from m_axi_arready into the enable of a clock gate in
``u_tile_fetch.u_request``, is not the worst in this script's report, and the 2 ps between the
two was not traced.
