==========================================================
Run record: release 1.4, engine grid and hold cell count
==========================================================

Release 1.4 adds Metal5 straps to the engine's grid over its logic, counts every cell of a hold
step against the hold limit, and builds CTRL.ROW_LAST from the RTL (Sabarmati-XCORR Specification,
Sections 9, 11 and 14). Both levels were laid out again from synthesis on this machine, in the
developers' build at commit 9bec71e and the commits after it, which change no stage input.

1 Grid trials
=============

Metal5 runs horizontally, along the Metal1 rails, and the TopMetal1 straps run vertically. Three
ways of adding the straps were tried on the engine's floorplan database, each in a scratch session.

=====================================  =========================================================
Trial                                  Result
=====================================  =========================================================
pdngen, Metal5 1.8 um at 37.8 um over  stopped with PDN-0179 (unable to repair all channels)
rails of each net, in the core grid    after 106 PDN-0178 channels on Metal1 beside the SRAMs
                                       (x 603 to 765 um)
pdngen, the same straps halfway        built, but the straps join only the TopMetal1 straps, so
between rails                          each rail keeps one stack every 37.8 um (design review G2)
pdngen, a second grid with -existing   stopped with PDN-0188 (existing grid does not support
and a Metal5 stripe                    adding a strap)
=====================================  =========================================================

pdngen joins two layers only where their shapes cross, so a strap on a rail gets no stack of its
own, and the rails under it were left as channels. The floorplan script therefore lays the straps
after pdngen (flow/xcorr_engine/floorplan.tcl). Each strap covers a rail of its own net, every
tenth row boundary for each net, meets pdngen's stacks to the same net's TopMetal1 straps, and
gets a Metal1 to Metal5 stack at each crossing of the other net's TopMetal1 straps. The floorplan
log reads::

    Metal5 straps: 105 laid, 1110 stacks to their rails at the other net's crossings

2 Floorplan check
=================

The floorplan check gained three grid items for the engine (Sabarmati-XCORR Specification,
Section 12.3). On the engine floorplan built by the scripts of commit 94c34c2, whose grid the later
stages do not change, it reads::

    FAIL  grid layers beside the SRAMs: ['Metal1', 'TopMetal1'], want ['Metal1', 'Metal5', 'TopMetal1']
    FAIL  Metal5 straps over the rows: 0 straps, 41422 row points with no strap of a net within 37.80 um ...
    FAIL  Metal5 straps joined to their rails and to TopMetal1: 0 of 0 not []

The other misses of that run are the items that need a placed database. On the placed engine of
release 1.4 every item passes::

    pass  grid layers beside the SRAMs: ['Metal1', 'Metal5', 'TopMetal1'], want ['Metal1', 'Metal5', 'TopMetal1']
    pass  Metal5 straps over the rows: 105 straps, 0 row points with no strap of a net within 37.80 um []
    pass  Metal5 straps joined to their rails and to TopMetal1: 0 of 105 not []

``make check-floorplan-fault``, which CI runs, takes the straps out of the placed engine and must
see exactly these three items fail.

3 Engine
========

The engine went from synthesis to GDS in about 26 minutes (route 809 s and ECO 600 s on eight
threads). Detailed routing ended with 0 violations and the ECO stage with 0 antenna violations.
``signoff run signoff/xcorr_engine.toml --record`` read SIGNOFF PASS with 29 checks. The figures
of release 1.2 come from the clean build of commit 607787c, and those of release 1.4 from this
run.

====================================  ======================  ======================
Item                                  Release 1.2             Release 1.4
====================================  ======================  ======================
Grid over the logic                   Metal1, TopMetal1       Metal1, Metal5, TopMetal1
Setup, sign-off extraction (slow)     +0.414 ns               +0.382 ns
Hold, sign-off extraction (fast)      +0.083 ns               +0.068 ns
Power, functional workload            26.42 mW                26.43 mW
Worst static drop, functional         0.104% (1.24 mV)        VDD 0.067% (0.806 mV),
                                                              VSS 0.065% (0.785 mV)
Clock pins, slew at typical           83.8 ps at most         96.5 ps at most
Hold cells, new count                 not run                 1,142, 4.80%
Hold cells, hold* names alone         4.74%                   4.80%
DRC, LVS, antennas                    clean                   clean
====================================  ======================  ======================

The worst functional drop fell by about a third, and both worst nodes now lie on the clock spine
(delaybuf_18_core_clk and delaybuf_5_core_clk). The engine has no test-mode hold cell, so both
counts agree there.

4 Top
=====

The top was laid out on the new engine's views and the RTL with ROW_LAST, from synthesis to GDS in
about 2 h 10 min (route 1,947 s and ECO 2,087 s on eight threads). The route stage read WNS -0.125
ns against -0.785 ns in release 1.2. After the fix stage the flow's final report read setup -0.109
ns, of which the two worst paths ran from scan_en into the engines, which sign-off holds by case
analysis, and one was functional. Sign-off's timing (``--only`` with every figure's check, to
renew the record) then read::

    FAIL  slack        56 of 57 items passed
    setup/func/slow_1p08V_125C -0.046416 ns (at least 0), u_tile_fetch.u_request.setup_y[1]$_DFF_PN0_/Q
      to u_tile_fetch.u_request.end_row[15]$_DFF_PN0_/D; 3 of 15892 endpoints miss, by 0.09988 ns in all

The path runs through 23 gates of an adder and compare, with sg13g2_nand3_1 driving 45 fF at a
0.64 ns transition. The fix stage had judged it on the ECO stage's extraction and then routed its
changes again. A closing stage (flow/lib/run_close.tcl) now reads the fix stage's own extraction,
gives the slow cells of the paths under the fix margin twice their drive, lets repair_timing resize
and swap pins, and routes again the nets of the changed cells and of the swapped pins. Its first
run, with repair_timing alone, swapped three pins and left the nets of the swapped pins with their
old wires, because the stage routes again only the nets of moved or resized cells. That run was
stopped and its database discarded, and the stage now takes those nets' wires off too. The second
run sized 2 cells on 8 paths, swapped pins on 2 nets and routed 67 nets again. Before it,
upsize_path_drivers moved from run_fix.tcl into flow/lib/upsize.tcl, which both stages read. The
move changes no command that the fix stage runs, so in this build the fix stage's key was written
again and its database kept rather than made again; a clean make runs the stage anew.

==========================  ====================  ====================
Item                        After the fix stage   After closing
==========================  ====================  ====================
Setup, func, slow           -0.046 ns             +0.056 ns
Hold, func, fast            +0.044 ns             +0.044 ns
Failing setup endpoints     3                     0
==========================  ====================  ====================

5 Hold cells
============

Every hold step of the flow now names its cells with the prefix hold: the timing repair (hold*),
the test-mode repair (hold_mode_STAGE_N, formerly mode_hold_*), the fix stage's flat port delays
(hold_flat_port_N, formerly flat_port_delay_N), the pass-through link delays (hold_pix_scan_N,
formerly pix_scan_delay_N) and the reset removal delay (hold_reset_removal, formerly
reset_removal_delay). The final check counts every cell so named and every delay cell whatever its
name, and fails on a delay cell without the prefix. ``make check-final-fault`` adds 3,000 delay
cells named mode_hold_fault_N to the routed engine and must see both items fail::

    FAIL  hold cells: 4142, 15.48% of cell area (limit 8%); timing repair 1142, unnamed 3000
    FAIL  delay cells outside the hold* names: 3000 ['mode_hold_fault_22', ...]

On the final databases of release 1.4 the check reads::

    pass  hold cells: 1142, 4.80% of cell area (limit 8%); timing repair 1142                (engine)
    pass  hold cells: 2371, 4.15% of cell area (limit 8%); link delays 89, mode repair 42,
          port delays 31, reset removal 1, timing repair 2208                              (top)

The top's 163 cells outside the timing repair, which the old count left out, are 0.24 points of
its cell area: the timing repair's cells alone come to 3.91%.

6 Flat timing
=============

``make flat-timing`` on the final databases misses in two ways::

    func slow: setup 0.056, hold -0.115, skew top 0.469, skew u_engine1 0.639, ...
    func fast: setup 2.995, hold -0.043, skew top 0.220, skew u_engine1 0.306, ...
    shift slow: ..., gap top-u_engine4 2.216, gap u_engine4-u_engine3 3.167, ...
    16 misses

Group skew. Timed alone at the slow corner, the engine's registers arrive at 1.917 ns (the 64
result port registers, result_range and result_peak_*, near the clock's entry at the north edge)
to 2.556 ns (search A's write data registers), and the body lies between 2.05 and 2.50 ns.
Release 1.2's engine read 0.533 ns with the same clock script on another placement. The clock tree
is built without a target for the port registers, so a balance step that delays their leaves by
about 0.1 ns, or one that speeds the write data leaves, is needed. Either changes the engine's
timing views, and the top must be laid out again on them. This was not done in this build.

Port hold. Flat timing reads m_axi_rdata[56] into u_tile_fetch.u_aligner.beat_entry[56] 0.115 ns
short at the slow corner and 0.043 ns at the fast corner, where sign-off's own hold on the top, with
the port budgets counted from the top's registers, reads +0.198 ns and +0.044 ns. Flat timing counts
the port budgets from the mean arrival over the engines' registers too, and the fix stage's flat
port delays serve only m_axis_tready, m_axi_arready and m_axi_rresp. m_axi_rdata must join that
list in the next layout of the top.

7 Sign-off and checks
=====================

The sign-off verdicts and the project's checks on the final databases of release 1.4 are given in
the following table. Each ran once on the developers' build; none was repeated from a clean clone.

==================================  ====================================================================
Step                                Result
==================================  ====================================================================
signoff xcorr_engine --record       SIGNOFF PASS, 29 checks (commit fdb5d16)
signoff xcorr_engine --release      SIGNOFF PASS, 30 checks
signoff xcorr_top --record          every check that writes a figure: 24 passed (commit 85988ac)
signoff xcorr_top --release         SIGNOFF PASS, 31 checks: setup +0.056 ns, hold +0.044 ns,
                                    150.89 mW, IR 0.569%, DRC 0 markers, LVS clean, gatesim 24 of 24
check-floorplan, both levels        0 misses; the grid fault case fails on exactly its three items
check-final, both levels            0 misses; hold cells 4.80% (engine) and 4.15% (top)
check-final-fault                   fails as it must, on the hold items and on the spare items
check-scan-select and its faults    0 misses; each fault case fails
flat timing                         16 misses: engine group skew 0.639 ns, port hold -0.115 ns
shift IR                            engine VDD 0.037%, VSS 0.044%; top VSS 0.668%, VDD 0.641%
                                    (estimate); the fault cases fail
netlist xstate, shift, BIST         engine: all pass; top: xstate and BIST pass, shift fails:
                                    "slow: 2 annotation messages, 2 errors; fast: 2 annotation
                                    messages, 2 errors; slow: capture response differs from the
                                    reference in 1 bits, first at chain, column (1, 184)"; every
                                    chain shifts with 0 misses at both corners; not traced
hand-off                            72 of 72; the fault cases fail
CI (.ci/run), empty HOME            15 of 15 steps passed in 1,896 s of steps, on a fresh clone of 0a6ee05 beside the sign-off runs
==================================  ====================================================================

runs/signoff.csv holds both levels' rows from the record runs. The top's second closing-stage
database is the one signed off; the first was discarded as section 4 says.

8 Second layout
===============

The misses of sections 6 and 7 were taken up in a second layout of both levels, on the developers'
build of commit 02a512e, laid again from synthesis on this machine. The RTL, the floorplans and the
grids are those of sections 1 to 5.

Engine. The ECO stage now evens the tree on the routed parasitics before its repairs
(``balance_early_registers`` in flow/lib/clocks.tcl, called by flow/xcorr_engine/eco.tcl;
Sabarmati-XCORR Specification, Section 7). Each register that clocks more than 0.48 ns before the
latest at the slow corner gets a chain of sg13g2_buf_2: in front of its clock gate when the whole
gated branch is early, in front of its leaf buffer when every load of the leaf is early, and in
front of its own clock pin otherwise. Its report, ``5_eco_early.txt``, reads::

    pass 1: 2959 registers from 1.961 to 2.527 ns, aiming at 2.047 ns and later
      u_result_gate.u_cell/CLK                                       62 1.966 1.976: 1 stages of 0.108 ns
      (and one stage each in front of four lane sum registers)
    pass 2: 2959 registers from 2.009 to 2.527 ns, aiming at 2.047 ns and later
      u_result_gate.u_cell/CLK                                       62 2.009 2.019: 1 stages of 0.101 ns
    result: 2959 registers from 2.042 to 2.527 ns, a spread of 0.485 ns

Route took 740 s and the ECO stage 877 s on eight threads; the ECO stage added, moved or resized
1,323 cells and routed 2,231 nets again. Sign-off and the project's checks on the engine read:

====================================  ======================  ======================
Item                                  First layout            Second layout
====================================  ======================  ======================
Setup, sign-off extraction (slow)     +0.382 ns               +0.462 ns
Hold, sign-off extraction (fast)      +0.068 ns               +0.094 ns
Clock skew, port skew (slow)          not recorded, 0.315 ns  0.515 ns, 0.230 ns
Clock pins, slew at typical           96.5 ps at most         95.2 ps at most
Power, functional workload            26.43 mW                26.44 mW
Worst static drop, functional         VDD 0.067%, VSS 0.065%  VDD 0.068% (0.814 mV),
                                                              VSS 0.065% (0.782 mV)
Worst static drop, shift              VDD 0.037%, VSS 0.044%  VDD 0.036% (0.435 mV),
                                                              VSS 0.044% (0.522 mV), 30.96 mW
Hold cells                            1,142, 4.80%            1,143, 4.81%
Spare flop farthest from a leaf       176.6 um                176.6 um (spare_c25_sdfrbpq_2_1)
signoff --record, --release           PASS 29, PASS 30        PASS 29, PASS 30
Netlist xstate, shift, BIST           pass                    pass (shift 556 s)
====================================  ======================  ======================

Top. The top was laid out on the engine's new views, with three changes to its later stages:

- The fix stage's flat port delays take m_axi_rdata too (flow/xcorr_top/fix.tcl). With the ports
  0.40 ns early, 296 endpoints stood under the 0.05 ns margin, and all 296 were served by 298
  cells; the stage added, moved or resized 2,816 cells and routed 4,141 nets again.
- The closing stage reads flow/xcorr_top/close.tcl before its repairs. It evens the top's core
  and AXI4-Lite registers at 0.50 ns with the engine's step, on the fix stage's extraction. The
  SRAMs and engines, whose pins stand for their own insertion delay, are left out. Its report,
  ``5_close_early.txt``, reads::

      pass 1: 7131 registers from 4.228 to 4.871 ns, aiming at 4.371 ns and later
      pass 2: 7131 registers from 4.326 to 4.871 ns, aiming at 4.371 ns and later
      pass 3: 7131 registers from 4.348 to 4.871 ns, aiming at 4.371 ns and later
      result: 7131 registers from 4.351 to 4.871 ns, a spread of 0.520 ns

  20 chains of 22 sg13g2_buf_2 in all, on descriptor, sequencer and tile fetch registers and on
  five leaf buffers of the tile fetch. On the layout before this step (fix stage of the same
  build) flat timing had read the top's group at 0.643 ns at the slow corner.
- net17588. The fix stage routed it with four Metal2 segments, a Via1 and a Via2 on one point, the
  B1 pin of _37365_. Extraction, the flow's and sign-off's alike, then left the pins of _37342_ and
  _37348_ unreached from the driver, and sign-off's parasitics check failed on the net. Routed again
  on the same placement, the net came out the same. close.tcl moves _37365_ two sites west, and
  the closing stage routes again every net that the fix stage's extraction left partly reached
  (flow/lib/run_close.tcl). A one-off count of the pieces of each net's resistor network in the
  SPEF, a script that is not kept in the tree, finds net17588's 8 pins in more than one piece in
  ``5_fix.spef`` and every net of ``6_final.spef`` in one piece. Sign-off's parasitics check reads 0 of 42,543 loaded nets with
  no or partial parasitics at each corner.

The route stage took 2,946 s (WNS -0.261 ns, hold -0.02 ns, 0 violations), the ECO stage 2,981 s
(4,217 cells, 7,180 nets), the fix stage 1,638 s and the closing stage 1,041 s (34 nets of swapped
pins, net17588 and 55 cells, 85 nets routed again), all on eight threads. The flow's final report
reads setup +0.041 ns and hold +0.053 ns on core_clk.

Hold count. On this layout the final check counted 2,657 hold cells (4.40%), of which 454 were
antenna diodes: the diode step names each diode after the net that it guards, so diodes on the
nets of hold cells carried hold* names. The check now leaves antenna cells out (commit d2bbdb7),
and ``check-final-fault`` adds 100 diodes named hold_reset_removal_N_diode to its engine and must
count none of them. The check of commit 02a512e counts them (``reset removal 100``).

====================================  ======================  ======================
Item (top)                            First layout            Second layout
====================================  ======================  ======================
Setup, sign-off extraction (slow)     +0.056 ns               +0.149 ns
Hold, sign-off extraction (fast)      +0.044 ns               +0.044 ns
Clock pins, slew at typical           91.6 ps at most         103.1 ps at most
Clock latency, skew (slow)            4.460 ns, 0.483 ns      4.306 ns, 0.557 ns
Port skew (slow)                      0.269 ns                0.228 ns
Power, functional workload            150.89 mW               150.98 mW
Worst static drop, functional         VSS 0.569%, VDD 0.546%  VSS 0.570% (6.84 mV),
                                                              VDD 0.546% (6.55 mV)
Hold cells                            2,371, 4.15%            2,203, 4.12% (diodes out)
Farthest register from a spare        133.5 um                136.0 um
====================================  ======================  ======================

Flat timing. ``make flat-timing`` on the final databases reads 0 misses, and every loaded net is
annotated (0 unannotated, 0 partial)::

    func slow: setup 0.149, hold 0.132, skew top 0.515, skew u_engine1 0.553, skew u_engine2 0.553,
               skew u_engine3 0.545, skew u_engine4 0.553
    func fast: setup 2.995, hold 0.044, skew top 0.207, skew u_engine1 0.282, ...
    shift slow: setup 4.695, hold 0.183, skew top 0.581, ..., gap top-u_engine4 2.418,
               gap u_engine4-u_engine3 3.144, gap u_engine3-u_engine2 3.252,
               gap u_engine2-u_engine1 3.030, gap u_engine1-top 3.998
    shift fast: setup 8.690, hold 0.049, skew top 0.221, ..., gaps 3.407 to 3.907
    capture slow: setup 1.854, hold 0.132, skew top 0.515, ...
    capture fast: setup 7.914, hold 0.044, skew top 0.207, ...
    0 misses

The group with least room is the top's in shift mode at the slow corner, 0.581 ns against 0.6 ns.
The worst port hold, m_axi_rdata into the aligner, which read -0.115 ns on the first layout, is no
longer the worst path at either corner.

Sign-off and checks. Each ran once on the developers' build of commit 02a512e, the final check
and its fault case as of commit d2bbdb7; none was repeated from a clean clone.

==================================  ====================================================================
Step                                Result
==================================  ====================================================================
signoff xcorr_engine --record       SIGNOFF PASS, 29 checks
signoff xcorr_engine --release      SIGNOFF PASS, 30 checks
signoff xcorr_top --record          every check that writes a figure: 25 passed, among them
                                    parasitics (0 of 42,543 loaded nets partial at each corner)
signoff xcorr_top --release         SIGNOFF PASS, 31 checks: setup +0.149 ns, hold +0.044 ns,
                                    150.98 mW, IR 0.570%, DRC 0 markers, LVS clean, gatesim 24 of 24,
                                    coverage 98.8% / 97.6%, mutants 28 of 30
check-final, both levels            0 misses; hold cells 4.81% (engine) and 4.12% (top)
check-final-fault                   fails as it must, on the hold items and on the spare items, and
                                    counts none of its 100 diodes
check-scan-select                   0 misses
flat timing                         0 misses; check-flat-fault fails as it must
shift IR                            engine VDD 0.036%, VSS 0.044%; top VSS 0.668%, VDD 0.641%
                                    (estimate); ir-shift-fault fails as it must
netlist xstate, BIST                both levels pass (top: 66,948 checks; BIST done after 2,576
                                    cycles, 18 SRAMs)
netlist shift                       engine passes (556 s); top passes: 0 misses, capture response equal
                                    to the reference; 2,192 s reference, 4,727 s slow,
                                    4,785 s fast
netsim-fault                        each check fails on each bad input
spare trials                        engine 176.6 um, top 557.0 um (spare_c53_sdfrbpq_2_0)
hand-off                            72 of 72; the fault cases fail
pin tables                          ``make pin-tables`` on the final top: the same pins, layers and
                                    positions as the integration notes, section 2
==================================  ====================================================================
