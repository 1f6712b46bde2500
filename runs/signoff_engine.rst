======================================
Run records: engine sign-off
======================================

Each run is ``signoff run signoff/xcorr_engine.toml`` (signoff 1.6d), whole, on the routed engine
that the flow built from a clean synthesis; the items that stood in ``signoff/pending`` at the
time show as failures of the pending row in every run and are left out here.

1 Runs
======

=====  ==========================  ==============  ===========  =======================================
Run    Database                    Setup / hold    Misses       Checks that missed
=====  ==========================  ==============  ===========  =======================================
1      first route after P1        -0.077 /        5 setup,     slack (all modes), electrical (14 slew
       (commit e9ef30d)            -0.080 ns       14 hold      pins up to 3.43 ns against 2.51, 19
                                                   endpoints    capacitance pins up to 365 fF), clocks
                                                                (12 clock pins up to 293 ps at typical)
2      route with margins          met /           2 hold       slack (hold at the fast corner, plane
       (0.15 ns setup, 0.12 ns     -0.024 ns       endpoints    SRAM address), electrical (9 slew, 3
       hold, clock net repair)                                  capacitance pins), clocks (14 pins up
                                                                to 264 ps)
3      the same route and the      +0.134 /        none in      electrical (1 SRAM pin at 0.628 ns
       ECO stage on its extracted  +0.033 ns       slack        against 0.595, 3 pins up to 311 fF
       parasitics (commit                                       against 300), clocks (2 pins at 154 ps
       626df0e and its record)                                  against 150)
4      ECO with tighter limits     +0.134 /        1 hold       slack (hold -0.133 ns at a search SRAM
       (clock sinks at 180 ps,     -0.133 ns       endpoint     data pin: the clock buffers were added
       macro pins at 0.40 ns,                                   after the hold repair), electrical (3
       loads at 250 fF)                                         pins up to 310 fF); stopped before drc
5      ECO with the clock buffers  -0.027 /        1 setup,     slack, electrical (2 pins at 2.56 ns
       ahead of the repairs        -0.037 ns       1 hold       against 2.507), clocks (2 pins at 153.7
       (commit c4c558c)                            endpoint     ps against 150)
=====  ==========================  ==============  ===========  =======================================

Runs 3 to 5 show the limit of fixing by thresholds in the ECO stage: each round clears the misses
it aims at and leaves others of a few tens of picoseconds. The flow's extraction reads the kit's
rules at nominal, while sign-off reads them at its slow and fast RC with its own via resistances,
so the ECO works on figures about 11% off.

A scratch trial, not kept, ran one more ECO round on the final database of run 5 with sign-off's
own parasitics of it (``read_spef -corner`` for slow and fast) and checked it with ``--only
slack,electrical,clocks``: the clock pins then passed, but setup read -0.065 ns and hold -0.001 ns
on one endpoint each, and one SRAM output pin carried 65.9 fF against 64. The setup endpoint is the
same in both runs: the input ``mbist_run`` with its port budget of 4.5 ns, whose register stands
far from its pin, so it wants a placement fix (the register at the pin) rather than repair.

Run 3 passed lock, design, size, bench, coverage, mutants, structure, crossings, equiv, gatesim,
rtl, placement, macros, grid, routing (0 router violations), antenna, power, ir, drc (0 markers;
the extra rules and density are not checked for a block of this size), lvs, corners, parasitics,
sdc, constrained and exceptions. 

2 Runs 6 to 8
=============

Three changes to the ECO stage (``flow/lib/run_eco.tcl``) came from the reports of run 5 and of
two runs in between:

- Transitions are held to 1.0 ns during the ECO repairs. In run 5 the ``mbist_run`` path ended on
  a ``sg13g2_buf_1`` repeater driving 221 fF with a 1.39 ns transition, which cost 1.06 ns of delay
  and 0.62 ns of setup time at the flop; the two pins over the kit's 2.507 ns were of the same kind.
- An SRAM's clock pin gets no ECO clock buffer. Run 6 split 14 clock nets at 160 ps and put
  buffers in front of search SRAM clock pins, and hold at their data pins fell to -0.20 ns at the
  slow corner and -0.134 ns at the fast one (19 to 33 endpoints), since the new nets carry no
  parasitics in the ECO session and hold repair saw the SRAM clock too early.
- The threshold for flop clock pins went from 180 to 160 ps at the slow corner (162 ps at the
  typical corner at 180).

A trial with a hold margin 50 ps wider than the level's (0.17 ns) put 907 hold buffers into the
ECO, brought the hold buffers to 8.00% of the cell area (the limit is under 8%) and still left an
SRAM data pin at -0.019 ns, so it was taken back out.

Run 8 (``signoff run signoff/xcorr_engine.toml --record``) reads **SIGNOFF PASS**: 28 checks
passed, and frozen, rebuilt, levels, goals, faults and record had nothing to judge (record was
written, ``runs/signoff.csv``).

====  =======================  =============  ==============  ======================
Run   ECO change               Setup, func    Hold            Other misses
====  =======================  =============  ==============  ======================
5     (before)                 -0.027 ns      -0.037 ns       2 slew, 2 clock pins
6, 7  1.0 ns transitions,      -0.060 ns      -0.019 ns       1 SRAM output at
      hold margin +50 ps       (3 endpoints)                  65.17 fF, 2 clock pins
t     clock sinks at 160 ps,   +0.084 ns      -0.202 ns       1 net at 310.5 fF
      SRAM clocks buffered                    (19 endpoints)
8     SRAM clocks left alone,  +0.259 ns      +0.016 ns       none
      margin back to 0.12 ns
====  =======================  =============  ==============  ======================

The run marked t was a timing-only run (``--only slack,electrical,clocks``).

3 Figures of runs 3, 5 and 8
============================

====================================  ================  ======================  ================
Figure                                Run 3             Run 5                   Run 8 (current)
====================================  ================  ======================  ================
Placed cells, utilization             22,805, 57.7%     22,817, 57.7%           22,896, 57.8%
Wire length                           1,155,500 um      1,156,650 um            1,160,938 um
Setup slack, func, slow               +0.134 ns         -0.027 ns (1 endpoint)  +0.259 ns
Setup slack, shift and capture, slow  +1.63 ns          +1.86 ns                +1.82 ns
Hold slack, fast                      +0.033 ns         -0.037 ns (1 endpoint)  +0.016 ns
Clock latency / skew                  2.035 / 0.542 ns  2.080 / 0.522 ns        2.071 / 0.496 ns
Clock slew at typical                 154 ps on 2 pins  153.7 ps on 2 pins      146.3 ps at most
Power, functional workload, typical   26.66 mW          26.66 mW                26.70 mW
IR drop, functional workload          0.091% (1.10 mV)  0.082% (0.98 mV)        0.082% (0.98 mV)
DRC markers, LVS                      0, clean          0, clean                0, clean
====================================  ================  ======================  ================

The IR figures are sign-off's, of the functional workload. The shift workload's drop is the
project's own check (``make ir-shift-xcorr_engine``): 40.0 mW estimated at the typical corner
with set activities, 0.069% on VSS against the limit of 0.6%. Run 8 wrote the engine's rows of
``runs/signoff.csv``; its database is the one the flow of its commit rebuilds.

Sign-off run 9
==============

The engine's finish stage ran again when it began to read its SPEF back (commit 45c16bf), which
left the database as it was but streamed the GDS anew, and the top's sign-off then found no
engine run on that GDS. Run 9 of ``signoff run signoff/xcorr_engine.toml`` on it reads SIGNOFF
PASS with 29 checks passed (the record check among them, whose figures lie within 2% of run 8's).

Sign-off run 10
===============

The engine was built again from commit aafd57d on a new machine, from synthesis to GDS, in about
30 minutes (route 589 s, ECO 785 s). The flow's final report reads setup +0.424 ns at the slow
corner. Run 10 of ``signoff run signoff/xcorr_engine.toml`` on that build reads SIGNOFF PASS with
29 checks passed in 14 minutes (drc 815 s of it), and its record check finds every figure within
2% of run 8's, so the rebuilt database is the one that was signed off.

Sign-off run 11
===============

From commit 040bbf5 every corner that the flow loads carries sign-off's capacitance scale (1.12 at
the slow corner, 0.88 at the fast one), the engine's timing views are written from an extraction
read back at that scale, and hold in the shift and capture modes is timed and repaired in
sessions of their own. The first engine build on that flow stopped short of sign-off in two
items, which a sign-off run on it showed::

    fail capacitance/capture/slow_1p08V_125C: 1 pins over; worst
         u_tile_buffer.g_bank[0].u_search.g_256x48.u_macro/A_DOUT[33] 68.97 fF (at most 64)

and the flow's own final report read setup -0.001 ns at the slow corner, on the mbist_run input,
where a sg13g2_buf_1 that the ECO's repair had put in drove 255 fF with a 1.6 ns transition once
routed. The ECO stage now buffers SRAM outputs whose estimated load passes 40 fF ahead of the
repairs (25 in the engine) and sizes every new buffer for its net's half-perimeter after them
(50 sized up), as the top's ECO already did. Run 11 on the engine rebuilt from commit 0eff683 reads SIGNOFF PASS with
29 checks passed, in 12 minutes (drc 686 s), and wrote the engine's rows of ``runs/signoff.csv``.

The build's stages took 11 s (synthesis), 45 s (placement), 50 s (clock tree and repair, with
one round of test-mode timing), 500 s (route) and 535 s (ECO). The test modes read no hold miss
within 0.05 ns after the tree and after the global route, and two capture and shift endpoints at
+0.029 ns in the ECO, which got delay cells.

====================================  ======================  ======================
Figure                                Run 10                  Run 11 (current)
====================================  ======================  ======================
Placed cells, cell area               22,896, 388,062 um2     22,872, 388,873 um2
Wire length                           1,160,938 um            1,158,949 um
Setup slack, func, slow               +0.259 ns               +0.314 ns
Setup slack, shift and capture, slow  +1.82 ns                +2.238 ns
Hold slack, fast                      +0.016 ns               +0.099 ns
Clock latency / skew, slow            2.071 / 0.496 ns        2.056 / 0.477 ns
Clock slew at typical                 146.3 ps at most        126.2 ps at most
Power, functional workload, typical   26.70 mW                26.75 mW
IR drop, functional workload          0.082% (0.98 mV)        0.098% (1.17 mV)
DRC markers, LVS                      0, clean                0, clean
====================================  ======================  ======================

The project's checks on the same build pass: the netlist shift simulation (every chain at both
corners, the capture response equal to the reference in 2,955 bits), the four-state run (4,928
checks), the memory BIST on the final netlist (done after 2,564 cycles, every fail bit clear),
the shift-workload IR drop (0.069% on VSS, an estimate from set activities) and the final layout
check (hold buffers 5.25% of cell area against 8%).
