=======================================
Run record: spare cells and release 1.2
=======================================

Both levels gained clusters of spare cells for metal-only fixes (Sabarmati-XCORR Specification,
Section 13). The pool, its placement step and the checks that count it were built on a
development build that reused the floorplans of the clean build of bf6be01, and then signed off
in one clean build from a fresh clone. This record gives the runs that decided the step, the
clean build and the release runs.

The clusters of each level on its final database of the clean build of 607787c are shown in the
following pictures (``make spare-picture-LEVEL``): clusters red, logic cells blue, SRAMs and
engines grey.

.. figure:: xcorr_engine_spares.png

   Engine: 27 clusters among the logic cells.

.. figure:: xcorr_top_spares.png

   Top: 71 clusters in the band above the four engines.

1 Development runs
==================

The first step inserted the clusters after the timing-driven global placement and left them for
detailed placement to legalize. Three faults showed up on the way.

- A tie net named like its tie cell broke two tools. Yosys would not flatten the final netlist
  ("Cannot add cell spare_c00_tie0 because a signal with the same name was already created"), so
  sign-off's gatesim and power stopped, and the SPEF named the pins ambiguously, so that 207 nets
  had no parasitics at sign-off. The tie nets now end in ``_low``.
- The engine's far clock sinks, which the ECO stage buffers, lay on both sides of the search SRAMs
  on one net, and the one buffer at their centroid left u_tile_buffer's write-data flops at 164 ps
  of clock slew at the typical corner (sign-off limit 150 ps). Each group of far sinks within 60
  um now gets a buffer of its own. The next engine build passed the clocks check.
- A cluster legalized across the band's lower edge put a tie cell into the engines' halo, which
  the place stage's own check caught. The top's keep-out margin is now the macro halo, and the
  clusters are planned 10 um short of the reach.

The place stage then passed at both levels, and the engine signed off, but the top lost time. The
legalization of 62 clusters, each spread over up to 35 um, pushed the tile fetch's request logic
aside. The following table gives the top's flow figures against the clean build of bf6be01, which
had no spares.

===================================  ====================  ========================
Stage (core_clk, slow)               bf6be01, no spares    spares legalized late
===================================  ====================  ========================
Placement                            +0.051 ns             +0.028 ns
Clock tree                           -0.266 ns, 28 ends    -0.445 ns, 106 ends
Global route, before repair          -0.882 ns, 141 ends   -1.043 ns, 427 ends
Route stage, extracted               -0.318 ns, 7 ends     -0.489 ns, 54 ends
ECO stage's last setup repair        +0.271 ns             -0.222 ns, 345 ends
===================================  ====================  ========================

The step now fixes the clusters on legal sites before the second, timing-driven placement, which
places the logic round them, and adds clusters for registers that this placement takes out of
reach. No cluster centre may lie outside the core. On the same floorplans the placed slack became
+0.124 ns at the engine (was -0.022 ns with late legalization) and +0.114 ns at the top, with a
cluster spread of 18.4 um at both levels.

2 Clean build of commit 9e990dc
===============================

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of 9e990dc with build/ a link to
an empty folder. The engine went through every stage in 14 minutes and read SIGNOFF PASS (28
checks), with the figures in the following table. The top's place and clock tree stages passed,
but its route stage stopped during repair, after the removal of 72 cells in rebuffer chains::

    remove_rebuffer_chains: 72 cells in chains of 6 and more
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (353, 256) usage=65535 limit=3100

The removal ran inside the route stage's incremental global route, whose edge count wrapped below
zero. A trial of the same step on a placement made with the previous engine views removed 66 cells
without the error, but it took u_fit.product[34] from -0.403 to -2.360 ns, and no later repair
of the stage brought it above -2.110 ns. The chains are therefore removed in the ECO stage alone
(commit 2d48e89), where the global route is rebuilt whole. A per-chain check that restores a
chain whose removal costs the worst path more than 50 ps was tried in the same trial and never
fired, because the worst slack read right after the removal does not yet see the wire that the
chain had carried. It was not kept.

=========================  ===================  ===================
Engine figure              Release 1.1          Commit 9e990dc
=========================  ===================  ===================
Setup slack, func slow     +0.314 ns            +0.414 ns
Hold slack, fast           +0.099 ns            +0.083 ns
IR drop, functional        0.098%               0.104%
Power, functional          26.75 mW             26.42 mW
Placed cells               22,872               23,689
Cell area                  388,873 um2          399,564 um2
Utilization                57.8%                58.8%
Spare clusters             none                 27 (837 cells, 11,806 um2)
=========================  ===================  ===================

3 Build of commit 2d48e89
=========================

Commit 2d48e89 changes only the top's eco.tcl, which the top's route and ECO stages read, so its
build started from a copy of the clean build of 9e990dc: make kept the top's floorplan, placement
and clock tree stages, whose inputs had not changed. The engine's ECO stage ran again, because the
routed SPEF is rebuilt on a fresh checkout, and gave a database byte for byte equal to the clean
build's. The top's route stage ran to its end without chain removal, with the figures below against the
clean build of bf6be01.

==================================  ====================  =====================
Top, core_clk, slow                 bf6be01, no spares    2d48e89, 71 clusters
==================================  ====================  =====================
Placement                           +0.051 ns             +0.022 ns
Clock tree                          -0.266 ns, 28 ends    -0.885 ns, 142 ends
Global route, before repair         -0.882 ns, 141 ends   -0.954 ns, 672 ends
Route stage, extracted              -0.318 ns, 7 ends     -0.881 ns, 181 ends
Route stage, hold, fast             -0.081 ns, 4 ends     -0.084 ns, 7 ends
==================================  ====================  =====================

At the clock tree the worst endpoints were the engines' scan_en pins (-0.96 ns), which the flow
times with the whole period although sign-off holds scan_en by case analysis. After routing, 59 of
the 60 worst endpoints were u_predictor.flags registers (-0.88 ns). Their path runs from
u_registers.mbist_drain through a NOR3 into a tree of sg13g2_buf_1 from the place stage's repair,
whose buffers drive up to 200 fF with transitions of 1.2 ns::

     2    0.06    1.26    1.10    7.55 ^ _33669_/Y (sg13g2_nor3_1)
     4    0.19    1.19    0.98    8.95 ^ place17831/X (sg13g2_buf_1)
     8    0.20    1.23    1.28   10.23 ^ place17827/X (sg13g2_buf_1)

In the ECO stage, which holds transitions to 1.0 ns and repairs setup on the extracted route,
repair_design put in 535 buffers, and its setup repair then read -0.704 ns at the start and
-0.615 ns at the end, with u_engine3's scan_en pin as the worst endpoint, which sign-off does not
time. The removal of 72 chain cells there cost nothing the repair could see, and hold repair
reached its margin (+0.080 ns). The stage was still in its detailed route when the work stopped,
so the top with spares has no final database and no sign-off result.

4 Fix stage
===========

The ECO stage of the build of 2d48e89 ended with its detailed route, and the final stage, the
GDS and ``signoff run signoff/xcorr_top.toml --only timing`` followed on that build's databases.
Sign-off failed the slack check::

    fail setup/func/slow_1p08V_125C: -0.45041 ns (at least 0), u_tile_fetch.u_request.credit[19]$_DFF_PN0_/Q
      to u_tile_fetch.u_request.credit[26]$_DFF_PN0_/D; 21 of 15892 endpoints miss, by 3.28 ns in all

The path ran through an sg13g2_nand4_1 that drove 77 fF at a 1.40 ns transition, and an
OpenROAD session on the same final database with the flow's own extraction read the same -0.45
ns. The top's ECO stage repairs on the route stage's extraction and then routes every net again
(``flow/xcorr_top/eco.tcl``), so its repairs are not judged on the wires that the top keeps.

A fix stage (``flow/lib/run_fix.tcl``, the top only) now follows the ECO stage. It reads the
ECO database's own extraction, repairs slew and load, setup with a margin of 0.10 ns, hold with a
margin of 0.05 ns and hold in the test modes, and routes again only the nets whose cells were
added, moved or resized. Its first version, run on the ECO database of the build of 2d48e89,
left sign-off at -0.021 ns on two endpoints (u_tile_fetch.u_request.setup_y[3], through the place
stage's sg13g2_buf_1 and sg13g2_buf_2 trees). Its setup repair had resized 15 cells, because in
the flow's view 275 endpoints stood under the margin and nearly all of them were paths from the
static scan_en and test_mode pins into the engines, which sign-off holds by case analysis in
every mode. The second version leaves setup from those two pins untimed in the fix session (the
reason stands in the script), and first gives each cell on a path under the margin whose output
transition exceeds 0.30 ns the kit's cell of the same function with at least twice its drive.
Both versions ran on the same ECO database, and the following table gives sign-off's timing
checks (``--only timing``) on each result.

=================================  ==============  ================  ===============
Top, build of 2d48e89 onward       ECO stage only  Fix stage, v1     Fix stage, v2
=================================  ==============  ================  ===============
Setup, func, slow (sign-off)       -0.450 ns       -0.021 ns         +0.086 ns
Endpoints that miss                21              2                 0
Hold, worst mode, fast (sign-off)  +0.004 ns       +0.039 ns         +0.047 ns
Flow's endpoints under the margin  -               275 at the start  28 at the start
Cells added, moved or resized      -               1,337             1,343
Nets routed again                  -               2,438             2,437
Antenna repair rounds              -               5                 2
Stage time (8 threads, shared)     -               3,469 s           1,646 s
=================================  ==============  ================  ===============

The second version is the fix stage of commit f1b4087. In its log::

    upsize_path_drivers: 5 cells on 32 paths under 0.10 ns sized up
    [INFO RSZ-0094] Found 28 endpoints with setup violations.
    [INFO RSZ-0051] Resized 13 instances: 13 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 5 hold buffers.
    run_fix: 1343 cells added, moved or resized, 2437 nets routed again

Sign-off and the project's checks on the trial build
----------------------------------------------------

The databases of the second version (the engine of the clean build of 9e990dc, the top through
the fix stage of f1b4087) were then judged whole: ``signoff run signoff/xcorr_top.toml`` without
``--only``, and the project's checks by hand, since make would have rebuilt the stages whose keys
the copied scripts had changed. This is a trial build, not the clean build that the release
needs. Sign-off read::

    SIGNOFF FAIL xcorr_top (not signed off): 28 passed; failed: levels, record; not applicable: lock, frozen, rebuilt, faults

Every check of the design passed, DRC, LVS, antenna, IR, gatesim, equivalence and mutants
included. The two that failed judge the trial's setting: ``levels`` read the engine's sign-off
report of that build's folder, left as FAIL by a stopped run, and ``record`` compared with the
figures of release 1.1 (cell area 912,926 against 875,810 um2, excepted endpoints 4,530 against
4,528). The main figures are given in the following table.

============================  ==================  =========================
Top figure (sign-off)         Release 1.1         Trial build, 71 clusters
============================  ==================  =========================
Setup, func, slow             +0.143 ns           +0.086 ns
Hold, worst mode, fast        +0.041 ns           +0.047 ns (shift)
IR drop, functional           0.576%              0.569%
Power, functional             151.75 mW           151.40 mW
Placed cells                  -                   45,254
Cell area                     875,810 um2         912,926 um2
Utilization                   -                   80.9%
Clock skew (sign-off figure)  0.494 ns            0.596 ns
============================  ==================  =========================

The project's checks on the same databases gave the following results.

- ``check_floorplan.py --final`` passed at both levels. At the top the hold buffers are 4.60% of
  cell area, the spares 3.41% (17,133 um2 of gates, 9,275 of flops, 4,638 of ties), and the
  farthest register lies 145.8 um from a cluster.
- The netlist four-state runs and memory tests passed at both levels (the top's memory test in
  2,576 cycles over 18 SRAMs). The engine's shift run stopped at once: ``54 scan flops of build/xcorr_engine/6_final.v are missing
  from build/xcorr_engine/6_final_scan_order.txt``. The 54 are the spare flops, which stand out of
  the chains by design. ``tests/netsim/netsim.py`` now leaves flops named ``spare_`` out of that
  count (a spare named in the order still fails). The shift runs then passed at both levels, at
  the slow and fast corners (the top's 18 chains of 1,080 to 1,085 flops in 3,335 s).
- Flat timing stopped on each run at the spare flops, whose clock pins carry no clock
  (``get_property  is not an object``). ``scripts/flat_timing.tcl`` now leaves spare flops out of
  the clock windows and stops on any other register without a clock. The flat runs then read
  hold -0.225 ns (func, slow) and -0.140 ns (func and capture, fast) from m_axi_arready into
  ``u_tile_fetch.u_request.ar_skid_valid``. The route stage's ``move_hold_delay_to_branches`` had
  taken the hold delay off the m_axi_arready stem, as it should in the top's own view, where
  sign-off reads +0.047 ns at worst. Flat timing, with the engines' registers linked, sets the
  port budgets from the mean clock arrival over every register, about 1.1 ns earlier than the
  top's own, and that branch then needs the delay. The group skews at the slow corner were 0.502
  ns (top) and 0.533 ns (engines) in the func mode; in the shift mode the top's was 0.628 ns,
  over the 0.6 ns limit, and ``check_flat.py`` failed it too. That miss was left out of this
  record when it was first written; section 5 takes it up.

Commit 19bf535 makes ``move_hold_delay_to_branches`` leave a delay cell on its stem where an input
port or a macro drives the stem, through buffers and inverters, or where the stem ends at a macro
pin. Finding 3's move of the m_axi_arready cell is therefore undone: that stem keeps its delay,
and the m_axi_arready setup path keeps the margin it had. The route key now also reads
``eco_buffers.tcl``, which the top's route stage runs. The IR of the shift workload and the
hand-off views were not run on the trial build, and neither was flat timing with the change of
commit 19bf535.

A second trial ran the top's route stage of commit 19bf535 from the same clock-stage database. The
step reported::

    move_hold_delay_to_branches: 0 cells moved onto branches, 14 taken out, 44 kept on their stems, 14 left on stems at a port or macro

and the route stage read -0.785 ns (166 endpoints) at the slow corner and hold -0.075 ns, against
-0.881 ns and -0.084 ns without the change. Its ECO stage, with the shared procedures of commit
b4792d9, ran to its end in 3,074 s (2 more cells left on port or macro stems, 9,006 nets routed
again). Its fix stage sized 8 cells on 31 paths, and before its detailed route the flow's view read
setup +0.097 ns and hold +0.050 ns (1,661 cells changed, 2,904 nets to route again). That detailed
route was stopped unfinished at the end of the work, so the change has no sign-off or flat result
yet.

5 Fix stage antennas, flat port hold and shift skew
===================================================

5.1 Antennas left by the fix stage
----------------------------------

A trial fix stage of commit 19bf535 (the flow files of d25f103) on the second trial's ECO database
stopped after five antenna rounds::

    Error: run_fix.tcl, 123 antenna violations left after 5 rounds of repair

with one net left, ``engine_scan_out[70]`` into ``wire30957/A`` (sg13g2_buf_4), a buffer that the
stage's ``repair_design`` had put on the net: Metal2 cumulative ratio 374.64 against 200. The
engine's abstract has no diffusion on its outputs, and the router's diode, legalized away from the
gate, joined the net elsewhere. The ECO stage meets the same case with a diode placed beside the
new buffer before routing (``place_hold_buffer_diodes`` in ``flow/xcorr_top/eco.tcl``), which the
fix stage lacked.

================================  ===================================================================
Commit                            Fix stage's antenna rounds on the same ECO database
================================  ===================================================================
19bf535 (files of d25f103)        58, 4, 1, 1, 1 nets; stopped on ``engine_scan_out[70]``
cc3fc56: diodes beside new        38 diodes placed; 54, 3, 2 nets, then stopped by hand: ``scan_in[14]``
buffers on engine nets            into ``wire30979/A`` (Metal4 409.84) and ``net30889`` into the port
                                  buffer ``output23363/A`` (Metal3 502.85) kept their ratios
be30d73: each violating net       54, 3, 2 nets, the two nets at 409.84 and 502.85 in every round:
routed again whole                routing them again changed nothing, and the step was dropped
3d70a31: input ports count, and   226 diodes placed; 41, 5, 1, 0 nets: passed
far loads of new buffers get a
diode too
================================  ===================================================================

``guard_new_buffers`` (``flow/lib/diodes.tcl``) runs after the stage's repairs: a new buffer or
hold delay cell whose input net an engine output or an input port drives (or any new hold delay
cell) gets a diode beside it if the net spans over 100 um, and so does each load more than 100 um
from a new buffer. A diode within 5 um of the cell counts. The router's rounds still mend the rest:
the round that left one net on the 3d70a31 trial took ``scan_in[17]`` into ``wire30410``, a buffer
that the stage had not added but whose net it routed again. Such nets are left to the rounds, which
stop the stage if any remain.

5.2 Clean build of d25f103, and the trial of 3d70a31
----------------------------------------------------

A clean ``make signoff SIGNOFF_FLAGS=--record`` of commit d25f103 from a fresh clone (build/ a link
to an empty folder) gave the engine SIGNOFF PASS (28 checks) and the top's route and ECO databases
byte for byte equal to the trial's (``5_route.odb`` md5 47af2d51, ``5_eco.odb`` md5 f1506bdd; the
clock-stage database 56045c99 and the engine's ``6_final.odb`` 111c1071, as before). It was stopped
as its fix stage began, since that stage was known to stop on the antenna above.

The trial of 3d70a31 then ran the fix stage, the finish stage, ``signoff run --only timing`` and
flat timing on the same ECO database. The fix stage took 2,089 s on 8 threads. Sign-off's timing
group passed (setup +0.077 ns, hold +0.016 ns at shift, fast). Flat timing failed:

====================  =========================================  =========
Flat figure           Trial of 3d70a31                           Limit
====================  =========================================  =========
Setup, func slow      +0.077 ns                                  >= 0
Hold, func slow       -0.130 ns, m_axis_tready to m_axis_tvalid  >= 0
Hold, func fast       -0.113 ns, same path                       >= 0
Top skew, shift slow  0.645 ns                                   <= 0.6 ns
Top skew, func slow   0.522 ns                                   <= 0.6 ns
Stagger gaps          2.173 to 4.178 ns                          >= 1.5 ns
====================  =========================================  =========

**Port hold.** The failing path has no delay cell: input buffer, nor2, inverter, nand2. Flat
timing's port reference is the mean arrival over every core_clk register, the engines' included,
and it stood 0.33 ns (fast, 1.70 against 2.03 ns) and 0.89 ns (slow, 3.96 against 4.85 ns) earlier
than the top's own. A flat report of the input ports' hold endpoints at the fast corner listed
``m_axis_tvalid`` -0.11, ``u_tile_fetch.u_request.ar_skid_valid`` -0.09, ``m_axi_arvalid`` -0.07,
``u_result_queue.buffered[0]`` -0.02 and ``read_error`` -0.01 ns, then ``m_axis_tdata[28]`` +0.01
and the tile data registers +0.03 ns.

**Shift skew.** The top's late clock arrivals in shift mode at the slow corner, by functional
clock (one sta session on the trial's final netlists):

========  =========  ===============  ===============
Clock     Registers  Late arrival     Early arrival
========  =========  ===============  ===============
core_clk  6,662      3.556 to 4.078   3.218 to 3.690
axil_clk  470        4.052 to 4.202   3.666 to 3.801
pix_clk   516        3.748 to 4.159   3.387 to 3.760
========  =========  ===============  ===============

The spread runs from the earliest core register to the latest axil register. The fix stage's own
shift-branch report read the pix and axil branches 0.119 and 0.255 ns after the core branch, and
the stage only delays a branch that comes early.

5.3 Port hold budget, first form
--------------------------------

A trial fix stage held every core_clk input (``m_axi_*`` and ``m_axis_tready``) 0.40 ns early for
hold repair (``set_input_delay -min -0.40`` against the mean arrival, in that session only). Hold
repair then found 327 endpoints and put 75 buffers on them. Flat hold passed (func +0.173 ns slow,
+0.057 ns fast; capture fast +0.018 ns), but flat setup read -0.006 ns at
``u_tile_fetch.u_request.setup_y[3]`` and sign-off's timing group failed at setup -0.234 ns: the
delay cells in front of shared data pins slowed register paths too. The shift skew was 0.635 ns.
Commit 3857d24 keeps the budget for the three inputs behind the failing endpoints
(``m_axis_tready``, ``m_axi_arready``, ``m_axi_rresp``) and adds one sg13g2_buf_4 in front of the
core OR gate's shift input (``flow/xcorr_top/fix.tcl``), which on the table above moves the core
registers to 3.70 to 4.22 ns and the spread to about 0.52 ns (an estimate from that table, before
the build).

5.4 Clean build of d25f103, resumed at the fix stage of 3d70a31
---------------------------------------------------------------

The clone of section 5.2 was moved to commit 3d70a31 and ``make signoff SIGNOFF_FLAGS=--record``
was run again in it. Make kept every stage whose inputs' content was unchanged, that is the whole
engine and the top through its ECO stage, and ran the top's fix stage, finish stage and GDS, then
both sign-off runs and the project's checks. The fix stage gave the same antenna rounds as the
trial (41, 5, 1, 0 nets).

======================  ===================  =====================================
Figure (sign-off)       Release 1.1          Build of d25f103, fix stage of 3d70a31
======================  ===================  =====================================
Engine verdict          PASS (30 checks)     PASS (28 checks)
Top verdict             PASS (31 checks)     PASS (29 checks)
Top setup, func slow    +0.143 ns            +0.077 ns
Top hold, worst         +0.041 ns            +0.016 ns (shift, fast)
Top IR, functional      0.576%               0.569%
Top power               151.75 mW            151.42 mW
Top placed cells        -                    45,517
Top cell area           875,810 um2          914,853 um2
Top utilization         -                    81.0%
Top clock skew          0.494 ns             0.614 ns
Top route stage WNS     -0.318 ns            -0.785 ns
======================  ===================  =====================================

The release column counts the checks of a release run; a plain run has two fewer. The project's
checks on that build:

- passed: ``check-final`` at both levels and its fault case, ``check-scan-select``, and
  ``netsim-fault`` (each netlist check failed on each bad input);
- not run: the netlist four-state, shift and memory-test runs of both levels. ``make signoff``
  named them through a pattern rule for a phony target, for which make seeks no rule, so both
  steps did nothing and reported nothing, from commit 707b7d4 on. No clean build since has run
  them; the trial builds' runs of section 4 were started by hand. The next commit makes that rule a
  static pattern;
- failed: ``flat-timing``, with the figures of section 5.2 (hold -0.130 ns, shift skew 0.645 ns);
- failed without a result: ``ir-shift`` at both levels and its fault case, which started in
  parallel with the final check and stopped on ``build/xcorr_engine/6_final_scan_order.txt``,
  which that check writes (``NETSIM activity xcorr_engine FAIL: missing input``), and
  ``handoff`` and ``check-handoff``, which need the shift IR tables. Commit 8fc8280 makes those
  steps wait for the final checks.

5.5 Build of 8ba9223
--------------------

A clone of commit 3857d24 took a copy of the clean build of d25f103 through the ECO stage (the
copied routed and ECO extractions touched so that make would not extract them again for their
dates alone, since each extraction carries its time in its header) and ran ``make signoff
SIGNOFF_FLAGS=--record``; make ran the top from its fix stage. The stage put one buffer in front of
the core OR gate's shift input, held the three inputs 0.40 ns early for hold repair (67 endpoints,
14 hold buffers, against 327 and 75 with every core_clk input), placed 222 diodes, and stopped
after five antenna rounds (39, 3, 1, 1, 1 nets) on ``engine_scan_out[70]`` into ``wire30957``,
Metal2 374.64 against 200, the net of section 5.1: the diode placed beside that buffer had been
legalized away from it. Commit 8ba9223 sizes up such a gate (sg13g2_buf_4 to sg13g2_buf_8, 2.3
times the gate area) and routes its nets again. The clone was moved to 8ba9223 and make resumed
at the fix stage.

In the resumed fix stage the router's rounds left the same net, and the sizing step reported::

    upsize_antenna_gates: wire30957 sg13g2_buf_4 -> sg13g2_buf_8
    repair_antenna_rounds_sized: 1 gates sized up, 35 cells changed, 32 nets routed again

after which the antenna check found no violation. The stage took 3,141 s on 8 threads. The engine
read SIGNOFF PASS again (28 checks). Flat timing passed in every mode at both corners
(``check_flat.py``: 0 misses):

====================  ======================  ==========================
Flat figure           Trial of 3d70a31        Build of 8ba9223
====================  ======================  ==========================
Setup, func slow      +0.077 ns               +0.046 ns
Hold, worst           -0.130 ns (func slow)   +0.020 ns (capture fast)
Top skew, shift slow  0.645 ns                0.527 ns
Top skew, func slow   0.522 ns                0.516 ns
Stagger gaps          2.173 to 4.178 ns       2.188 ns and up
====================  ======================  ==========================

The shift skew fell as the table of section 5.2 foretold (0.52 ns estimated). The top's own
sign-off, however, failed one item of ``slack``: setup in func at the slow corner, -0.365 ns at
``u_result_queue.buffer[109]/D`` from m_axis_tready (then buffer[111] -0.340, buffer[117] -0.335).
The hold delay that the port budget asked for went onto the m_axis_tready stem, which
``move_hold_delay_to_branches`` keeps at a port (commit 19bf535), and that stem also feeds the
result queue's load enable. In flat timing the same paths pass, since there the port's data
counts from a reference 0.89 ns earlier at the slow corner. The budget must therefore put its delay
on the branches to m_axis_tvalid and u_result_queue.buffered[0] alone (section 5.6).

Four checks of this build's ``make signoff`` failed on the build itself: ``check-final`` at both
levels, its fault case and ``check-scan-select`` each stopped at ``mv: cannot stat
'build/xcorr_engine/synth.key.new'``, since the side-by-side steps wrote the same key's temporary
file (commit 9e92e12 names it by the shell's id); the top's scan order file was therefore not
written, and the top's netlist shift run and shift IR stopped on it. The netlist steps, which make
ran once more after commit 15dc041, passed otherwise: the four-state runs at both levels (top:
66,948 checks over 600 cycles, no unknown control output), the engine's shift run (18 chains of
164 to 165 flops, slow and fast), and the memory tests at both levels (top: done after 2,576
cycles, every FAIL bit clear). The failed checks were started again by hand on the same build
after commit 9e92e12; they had not ended when this record was written.


5.6 Delay in front of the endpoints
-----------------------------------

Commit 607787c (after 33d041d) drops the port budget that the fix stage gave to ``repair_timing
-hold``. The stage repairs hold with the specification's budgets alone, as on the trial of 3d70a31,
and then ``delay_flat_port_endpoints`` (``flow/xcorr_top/fix.tcl``) takes the data of
m_axis_tready, m_axi_arready and m_axi_rresp 0.40 ns earlier, in that session only. Each endpoint
that then misses the stage's hold margin (0.05 ns) gets delay cells in front of its own data pin:
the smallest of sg13g2_buf_1, sg13g2_dlygate4sd2_1 and sg13g2_dlygate4sd3_1 that brings it to the
margin, else the largest that setup allows, four at most. A cell is tried and kept only if the
endpoint's setup stays at the stage's setup margin (0.10 ns), or loses nothing where it had less.
The budgets are then put back. No cell stands on a stem, so no other endpoint is slowed.

The first trial of 33d041d stopped at once: ``insert_buffer`` had named its cell otherwise, and
``remove_buffers`` with the name that matched nothing took out every buffer of the design, after
which the global router stopped on GRT-0703. Commit 607787c takes the name that ``insert_buffer``
returns and stops if it finds no such cell.

A clone of 607787c took the build of section 5.5 with the top's fix and finish stages removed, that
is the clean build of d25f103 through the ECO stage, and ran ``make final-xcorr_top``. The step
reported 55 endpoints under the margin with the ports early, all served by 59 cells, none short;
the worst before were those of section 5.2 (in the flow's view, ports early)::

    m_axis_tvalid$_DFFE_PN0P_/D hold -0.275 to 0.063 ns, setup 2.296 to 1.396 ns, cells sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1
    u_tile_fetch.u_request.ar_skid_valid$_DFFE_PN0P_/D hold -0.252 to 0.104 ns, setup 1.924 to 1.073 ns, cells sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1
    m_axi_arvalid$_DFFE_PN0P_/D hold -0.236 to 0.118 ns, setup 1.919 to 1.051 ns, cells sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1
    u_result_queue.buffered[0]$_DFF_PN0_/D hold -0.185 to 0.083 ns, setup 2.099 to 1.381 ns, cells sg13g2_dlygate4sd3_1 sg13g2_buf_1
    read_error$_DFF_PN0_/D hold -0.177 to 0.056 ns, setup 1.533 to 0.962 ns, cells sg13g2_dlygate4sd3_1

The other 50 are the result queue's ``buffer`` bits and m_axis_tdata bits, with one or two cells
each; the least setup left at any of them was 0.252 ns (``u_result_queue.buffer[96]``). The stage
placed 223 diodes, and its antenna rounds left 37, 4, 1, 1, 1, 1 and then 0 nets, the sizing step
taking ``wire30957`` from sg13g2_buf_4 to sg13g2_buf_8 as in section 5.5. It took 2,703 s on 8
threads. ``signoff run --only timing`` and ``make flat-timing`` on that build:

======================  ======================  ======================  ======================
Figure                  Trial of 3d70a31        Build of 8ba9223        Trial of 607787c
======================  ======================  ======================  ======================
Sign-off timing         PASS                    FAIL                    PASS
Sign-off setup          +0.077 ns               -0.365 ns               +0.120 ns
Sign-off hold           +0.016 ns               -                       +0.055 ns
Flat setup, func slow   +0.077 ns               +0.046 ns               +0.120 ns
Flat hold, worst        -0.130 ns (func slow)   +0.020 ns (capture      +0.015 ns (capture
                                                fast)                   fast)
Flat shift skew, top    0.645 ns                0.527 ns                0.526 ns
Flat func skew, top     0.522 ns                0.516 ns                0.526 ns
Flat misses             2                       0                       0
======================  ======================  ======================  ======================

Flat hold in func is +0.107 ns at the slow corner and +0.034 ns at the fast one; the shift gaps
start at 2.165 ns (top to u_engine4, slow). This trial ran only those two checks; the clean build of
section 6 runs them all.

6 Clean build of 607787c and release 1.2
========================================

6.1 make signoff
----------------

A clean ``make signoff SIGNOFF_FLAGS=--record`` of commit 607787c ran from a fresh clone, with
build/ a link to an empty folder, on 8 threads for the routing stages and 4 for the others. It
took 3 h 36 min and ended with status 2, since one step failed (section 6.2). Every stage database
equalled the runs before it: the top's clock-stage database md5 56045c99, route 47af2d51, ECO
f1506bdd, the engine's final database 111c1071, and the top's fix-stage and final databases
cda3de88, the same as the trial of section 5.6, whose fix-stage log lines
``delay_flat_port_endpoints`` are equal line for line. The top's fix stage took 2,616 s.

=========================================  ============================================================
Step                                       Result
=========================================  ============================================================
Engine sign-off, recorded                  SIGNOFF PASS (28 checks): setup +0.414 ns, hold +0.083 ns,
                                           IR 0.104%, 26.42 mW
Top sign-off, recorded                     SIGNOFF PASS (29 checks): setup +0.120 ns (func, slow), hold
                                           +0.055 ns (shift, fast), IR 0.569%, 151.40 mW
``check-final``, both levels               pass; hold buffers 4.74% (engine) and 4.65% (top) of cell
                                           area; farthest register from a spare cluster 142.8 um
                                           (engine) and 145.8 um (top)
Final and scan-select faults               ``check-final-fault`` and ``check-scan-select`` pass, and each
                                           fault case failed as it must
``flat-timing``                            0 misses: setup +0.120 ns (func, slow), hold +0.015 ns
                                           (capture, fast); top skew 0.526 ns (shift and func, slow),
                                           engines 0.533 ns; shift gaps 2.165 to 4.340 ns (slow)
``ir-shift``, both levels                  engine VDD 0.059%, VSS 0.044% (30.94 mW); top VDD 0.641%,
                                           VSS 0.668% (189.98 mW, an estimate: engine abstract)
Netlist four-state runs                    pass at both levels (top: 66,948 checks over 600 cycles)
Netlist memory tests                       pass at both levels (top: 18 SRAMs, done after 2,576
                                           cycles, every FAIL bit clear)
Netlist shift runs                         engine pass (18 chains of 164 to 165 flops, slow and
                                           fast); top FAIL: 12 annotation errors (section 6.2)
``netsim-fault``                           pass; each check failed on each bad input
``handoff``, ``check-handoff``             72 of 72 pass; the fault cases (moved pin, missing netlist,
                                           moved spare, missing spare row) each failed the check
=========================================  ============================================================

6.2 Netlist shift run of the top
--------------------------------

The top's shift run ended with::

    NETSIM shift xcorr_top FAIL: slow: 12 annotation messages, 12 errors; fast: 12 annotation messages, 12 errors (3276 s)

Icarus could not put the wire delay from ``scan_in[3]``, ``[7]``, ``[11]``, ``[12]``, ``[14]`` and
``[15]`` onto the buffers that the fix stage's ``repair_design`` had put on those ports
(``wire30976`` to ``wire30981``, sg13g2_buf_8), each with a diode beside it from
``guard_new_buffers``. The chains themselves shifted clean in both runs (5,924 bits checked, no
miss, no flop wrong after the load or in the response). A run of the same program whose top SDF
held only the interconnects of ``scan_en``, ``scan_in[0]``, ``[1]``, ``[3]`` and ``[11]`` gave the
errors for ``[3]`` and ``[11]`` alone, though ``scan_in[1]``'s buffer has a diode beside it too. In
the compiled program each load of a port bit has a part-select of its own; for ``scan_in[11]`` the
diode's comes after the buffer's, for ``scan_in[1]`` before it. Icarus then appears to seek the
wire through the first part-select it meets, and to find no path to the buffer (an inference from
these two cases; its source was not read). Commit 8e33446 leaves the antenna diode
instances out of the netlists that the shift runs compile; a diode has no function and no arc, its
interconnects were already left out, and its load stays in its driver's delay, since the SDF is
written from the database.

6.3 Shift runs again, and the release runs
------------------------------------------

The clone was moved to commit 2425a5d, which adds the shift runs' change of 8e33446 and the run's
``runs/signoff.csv`` to 607787c and changes nothing that a database is built from, and the shift
runs of both levels were started again on the same databases, with the command of ``make
netsim-shift-LEVEL`` (the top's with three simulations at once in place of two)::

    netsim: 1608 antenna diode instances left out of the netlists that Icarus reads
    netsim: slow: 1341 load and 1149 unload cycles, 5924 shifted bits checked, 0 misses, 0 flops wrong after the load, 0 captured bits unloaded wrong, 144 unknown response bits, scan_out settles 5.212 to 6.304 ns after its edge, 2262 s
    netsim: fast: 1341 load and 1149 unload cycles, 5924 shifted bits checked, 0 misses, 0 flops wrong after the load, 0 captured bits unloaded wrong, 144 unknown response bits, scan_out settles 2.152 to 2.545 ns after its edge, 2082 s
    NETSIM shift xcorr_top PASS: 3 runs (reference, slow, fast), 18 chains of 1080 to 1085 flops shifted, loaded and unloaded, and the capture response matched (2370 s)
    NETSIM shift xcorr_engine PASS: 3 runs (reference, slow, fast), 18 chains of 164 to 165 flops shifted, loaded and unloaded, and the capture response matched (241 s)

Icarus reported nothing on either SDF. With that, every project check has passed on the databases
of the clean run; the make target of that run itself ended with status 2 at the shift run.

``signoff run --release`` in that clone at commit 2425a5d, each level with its own ``--out``::

    SIGNOFF PASS xcorr_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS xcorr_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The record check passed (16 and 18 figures within 2% of ``runs/signoff.csv``), and the kit's extra
DRC rules were left out, as at every release of over 10,000 cells (590 rules, against 862 in the
recorded run, which passed them). The lock check had nothing to compare in that clone.

The release runs were then made in the project's own checkout at commit 10c2e23, which adds the
record of sections 6.1 to 6.3 to 2425a5d, with build/ a link to the clean run's build folder::

    SIGNOFF PASS xcorr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xcorr_top: 31 passed; not applicable: frozen, rebuilt, faults

with the lock check passed and the same figures (top setup +0.120 ns, hold +0.055 ns, 151.40 mW).
Release 1.2 is signed off at commit 10c2e23.


6.4 Release 1.2 against release 1.1
-----------------------------------

Both columns come from one clean ``make signoff`` each: release 1.1 from that of commit bf6be01,
release 1.2 from that of commit 607787c. Slacks and IR are sign-off's; the hold-buffer share is
``check-final``'s; the route-stage WNS is the top's route stage before its ECO and fix stages, in
the flow's own view.

==============================  ====================  ====================
Figure                          Release 1.1           Release 1.2
==============================  ====================  ====================
Top setup, func slow            +0.143 ns             +0.120 ns
Top hold, worst                 +0.041 ns (fast)      +0.055 ns (shift,
                                                      fast)
Engine setup, func slow         +0.314 ns             +0.414 ns
Engine hold, worst              +0.099 ns (fast)      +0.083 ns (fast)
Top IR, functional              0.576%                0.569%
Engine IR, functional           0.098%                0.104%
Top power, functional           151.75 mW             151.40 mW
Engine power, functional        26.75 mW              26.42 mW
Top utilization                 80.4%                 81.0%
Engine utilization              57.8%                 58.8%
Top placed cells, area          42,834, 875,809 um2   45,571, 915,466 um2
Engine placed cells, area       22,872, 388,873 um2   23,689, 399,564 um2
Spare cells, share of area      none                  top 2,201, 3.39%;
                                                      engine 837, 2.95%
Hold buffers, share of area     top 4.92%, engine     top 4.65%, engine
                                5.25%                 4.74%
Top route-stage WNS             -0.318 ns             -0.785 ns
Flat hold, worst                +0.008 ns             +0.015 ns
Flat top skew, slow             0.519 ns              0.526 ns
Release run checks              engine 30, top 31     engine 30, top 31
==============================  ====================  ====================

The top's route stage reads 0.467 ns worse WNS with the spares in; which paths the clusters
lengthen was not traced. The ECO and fix stages close it, and sign-off's setup ends 0.023 ns
below release 1.1's.
