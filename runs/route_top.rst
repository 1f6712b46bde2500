=========================================
Run record: top routing, ECO and sign-off
=========================================

The top was built on the engine's final views (ECO round 6, sign-off run 8 of the engine) from
commit cd08a5d: floorplan, placement, the clock tree of ``runs/cts_top.rst`` with the AXI4-Lite
chain behind its OR gate, routing, ECO on the extracted routed database, fill and GDS. The run
took 54 minutes on four and eight threads.

1 Antennas
==========

Two earlier routes stopped in their antenna rounds. One net, ``predictor_write_data[30]`` into
the hold buffer ``hold23350``, kept a Metal2 ratio of 341 against 200 through five rounds, because
the diode that the repair placed did not land beside the buffer's small input gate. The flow now
puts a diode beside each hold buffer whose input net spans more than 100 um, ahead of
legalization (``flow/xcorr_top/eco.tcl``; 189 in the route stage), and beside each engine input
on the north edge and each gate that an engine drives (524, ``flow/xcorr_top/clock.tcl``), since
the engine's abstract carries no antenna areas. The antenna rounds of both stages are one proc
(``flow/lib/antenna.tcl``). The route and ECO stages then ended with no antenna violation.

2 Flow figures
==============

======================  =======================  ======================================
Stage                   Setup WNS, slow          Other
======================  =======================  ======================================
Placement               +0.037 ns                41,449 cells after routing, 80.0% with macros
Clock tree              -0.110 ns (8 endpoints)  hold +0.067 ns, 2,642 hold buffers
Route, extracted        -0.017 ns (4 endpoints)  0 overflow, 0 router violations
ECO and final           +1.019 ns                831 repair buffers, 8,799 nets rerouted,
                                                 3 router violations left (one short)
======================  =======================  ======================================

``make check-final-xcorr_top`` passes: 18 chains of at most 1,085 flops, 424 to 425 in the top's
segment, hold buffers 6.44% of the cell area, channels plain, six taps a rail. The scan order
hand-off is written to ``build/xcorr_top/6_final_scan_order.txt``.

3 Sign-off run 1
================

``signoff run signoff/xcorr_top.toml`` on that database, whole: SIGNOFF FAIL, 24 checks passed.
drc passed after 37 minutes (density not checked; the engine and the kit's SRAMs as black boxes,
the engine from its own passing sign-off).

Passed: lock, design, size, placement, bench, antenna (the engine's inputs not checked, for want
of antenna areas in its LEF), grid, structure (with the constant and unread AXI ports listed),
parasitics, corners, crossings, equiv, coverage, macros, constrained, exceptions, power, rtl,
gatesim, lvs (the engine taken from its own passing sign-off), mutants and drc. The run's figures:
150.81 mW, 4,083,700 um of wire, 59,204 timed endpoints.

Failed, each in ``signoff/pending``:

- slack: 252 setup endpoints at the slow corner in func, worst -2.194 ns. The worst paths run
  through ``sg13g2_buf_1`` repeaters that the ECO's repair put in on nets it saw without
  parasitics, which drove up to 375 fF::

      4  374.9722  2.3659  1.6682  6.8158 ^ max_cap26224/X (sg13g2_buf_1)

  The same cause gives the 72 ``pix_out_data`` outputs their -1.249 ns. Shift hold at the
  chain entries into ``u_engine1`` misses by up to 0.691 ns; capture removal by 0.008 ns.
- electrical: 26 pins over 300 fF, the same repeaters.
- clocks: shift port skew of scan_clk_top 0.678 ns against 0.6.
- sdc: shift-mode port delays against the group's mean arrival instead of the pin edge.
- routing: one Metal3 short into ``u_engine1``'s obstruction on its west edge.
- ir: VSS drop 1.325% against 1.0% near ``u_engine4``.
- record: the top has no row in ``runs/signoff.csv`` yet, since the run was not recorded.

Commit dd3fcb4 takes the shift-mode port delays back to the pin edge and keeps the repair
buffers at ``sg13g2_buf_4`` and up. Its build routed as before (-0.017 ns, 0 violations), but the
ECO stage stopped: its repair put in 800 buffers of ``sg13g2_buf_4`` and up on 888 nets, and the
incremental global route then ended with GRT-0232 (congestion too high). The bar on the small
buffers was taken back out, so the flow again builds the database of sign-off run 1; the next step
is to size the ECO's repeaters against the routed loads (a second extraction after the repair, or
repeaters chosen by load) rather than to bar the small buffers.

4 Build of commit 1fff574
=========================

Sign-off run 1 and the netlist shift simulation of its database pointed at five causes, each
fixed in the flow as follows.

- Repair buffers without parasitics. The ECO stage was the first to hold loads to 250 fF and
  transitions to 1.0 ns, so its repair put in 800 buffers on the routed database, where a new net
  has no parasitics, and chose ``sg13g2_buf_1`` for nets of up to 375 fF. The limits now hold from
  the route stage on, whose repair the global route follows (244 buffers there), and the ECO
  sizes each new buffer again for its net's half-perimeter (593 of 662 sized up).
- Flow reports. With the slow and fast corners loaded, the in-session extraction left the slow
  scene without wires: the finish stage read a 325 fF net as 10 fF and the top's setup 3.8 ns
  too good, which is why the flow showed +1.019 ns where sign-off found -2.194 ns. The finish
  stage now reads its SPEF back. The route stage's own extracted report has the same fault and is
  not used; the ECO stage's report before repair reads the SPEF and stands for it.
- Chain entries and shift links. The flow times scan_in against core_clk's pin edge, 0.5 ns early,
  so that hold repair sizes the entry delays (-2.041 ns before repair at the tree). The pix branch
  behind its OR gate got a chain of three buffers, which evens it with the core branch from gate to
  register for shift mode, and each of the 69 chain links from a pass-through flop into a core
  flop got a delay cell, since the functional constraints keep the two clocks apart.
- Engine edges. The engine's LEF now blocks every layer that it uses over its whole area, so no
  top wire passes through it (27 did, one of them shorted), and the south pins stand at the
  channels' mouths. The engine's clock pins and the five shift clock ports got buffers.
- Grid. pdngen had left one trunk in each channel, two of VDD and one of VSS, which is why VSS
  dropped twice as much as VDD. The trunks now come ahead of the band's straps, one per rail in
  every channel, and the mesh straps are 14 um wide. In a trial on the placed database (14 um
  straps, 12 um trunks, the engines at 26.7 mW each and default activity elsewhere), the drop fell
  from 0.83% (VDD) and 1.46% (VSS) to 0.67% and 0.68% (estimate).

The build ran floorplan to GDS in about 90 minutes. Two ECO attempts stopped before this one: a
diode beside every new repair buffer stopped the incremental global route (GRT-0232), and the
attempt before it ended with one antenna net (``engine_scan_out[54]``, Metal2 ratio 669) that the
diodes on engine-driven nets now cover. The route stage was not run again for the ECO edits,
which act only in the ECO stage (``make -o build/xcorr_top/5_route.odb``).

======================  =======================  ======================================
Stage                   Setup WNS, slow          Other
======================  =======================  ======================================
Placement               +0.035 ns                35,193 cells, 78.2% with macros
Clock tree              -0.180 ns (9 endpoints)  hold +0.038 ns, 2,181 hold buffers
Global route, repaired  +0.167 ns                0 overflow; 244 repair buffers
ECO, SPEF before        -0.016 ns (1 endpoint)   hold -0.063 ns (3 endpoints)
ECO and final           -0.066 ns (2 endpoints)  hold +0.062 ns; 662 repair buffers (593
                                                 sized up), 337 hold buffers, 69 link
                                                 delays, 0 router violations, 0 antennas
======================  =======================  ======================================

``make check-final-xcorr_top`` passes: 18 chains of at most 1,085 flops, hold buffers 5.76% of
the cell area. The shift-workload IR check of the top passes: VDD 0.83%, VSS 0.86% against 1.0%,
232 mW with the engines (estimate, set activities), where run 1's database read 1.03% and 2.00%.

5 Sign-off run 2
================

``signoff run signoff/xcorr_top.toml`` on that database with the constraints of commit 8df7ebb,
every check but drc in one run (``--record``) and drc in a run of its own.

- clocks, sdc and routing pass: the shift port skew, the shift port delays and the short are
  gone, and no top wire crosses an engine.
- slack (open): func setup -1.414 ns at the chain entries (48 endpoints). The flow sized their
  hold delay against core_clk's pin edge 0.5 ns early with the whole period for setup, which
  leaves too little of sign-off's 1.0 ns budget. Shift hold -2.836 ns at the slow corner on
  1,236 endpoints from the functional inputs, which shift mode times against the scan_clk_top pin
  edge into D pins that scan_en deselects; they need an exception with its proof or a constraint
  of their own. The repair buffers of run 1 (-2.194 ns) and the pix_out outputs (-1.249 ns) pass.
- electrical (open): three output pins of the result queue's SRAM drive up to 75.72 fF against
  their 64 fF limit.
- levels, lvs, power and ir: the engine's GDS was streamed again when its finish stage reran
  (the same database), so the top's run found no engine run on that GDS, counted the engines'
  power as zero (44.6 mW) and failed lvs. The engine's sign-off was run again on it (run 9,
  SIGNOFF PASS), and levels, lvs, power and ir of the top then passed: 151.37 mW, static drop
  0.575% on VSS (6.9 mV at u_engine1) and 0.552% on VDD against 1.0%, where run 1 read 1.325% on
  VSS.

6 Build of commit 8d88719 and sign-off run 3
============================================

Both levels were built again on a new machine: the engine from synthesis to its views (sign-off
run 10, SIGNOFF PASS), then the top from synthesis to GDS in about 100 minutes (route 1,933 s,
ECO 2,996 s). Two changes of the flow and constraints came in, each for a miss of run 2.

- The scan mux inputs that a mode deselects. In functional mode scan_en is held low, so scan_in
  reaches only SCD pins that no flop selects, and its setup is a false path. In shift mode scan_en
  is held high, so the functional inputs reach D pins that no flop selects; they are bounded by
  one shift period with no hold relation, like any asynchronous input (sign-off's constrained
  check keeps the hold check of a port that is clocked). ``scripts/check_scan_select.py`` proves
  what both rest on, on both levels: every SCE pin and each engine's scan_en pin follows the
  scan_en port through buffers, and scan_in reaches nothing but SCD pins. A [[crossing]] entry
  names scan_in, which the false path makes an asynchronous input in functional mode.
- SRAM output loads. In the ECO stage each SRAM output whose net estimate exceeds 40 fF gets a
  buffer beside its pin (39 at the top).

The flow's figures up to the route stage equal those of the build of 1fff574.

======================  =======================  ======================================
Stage                   Setup WNS, slow          Other
======================  =======================  ======================================
Placement               +0.035 ns                35,193 cells, 78.2% with macros
Clock tree              -0.180 ns (9 endpoints)  hold +0.038 ns
Global route, repaired  +0.167 ns                0 overflow
ECO, SPEF before        -0.016 ns (1 endpoint)   hold -0.063 ns (3 endpoints)
ECO and final           +0.164 ns                hold +0.082 ns; 39 SRAM output buffers,
                                                 69 link delays, 0 router violations,
                                                 0 antennas
======================  =======================  ======================================

``make check-final-xcorr_top`` passes (18 chains of at most 1,085 flops, hold buffers 5.75% of
the cell area), and so does ``make check-scan-select``. The shift-workload IR check passes with
VDD 0.83% and VSS 0.86% against 1.0% (232 mW with the engines, estimate).

Sign-off run 3 (``--record``, every check in one run, drc 2,828 s of it) reads SIGNOFF FAIL with
28 checks passed. electrical passes on every item and fails only because the pending row of run
2 had nothing left under it; the row is removed. slack is open:

- func setup at the slow corner -0.183 ns on 29 endpoints, from the fit's queue select
  (``u_fit.queue_read[1]`` to ``u_fit.offset_x[8]``, ``u_fit.queue_read[0]`` into
  ``u_predictor.flags``). The flow read +0.164 ns. Sign-off extracts with the same rules and
  writes the slow corner's SPEF with a capacitance unit of 1.12 pF and the fast one's with
  0.88 pF, while the flow repaired at the nominal values.
- shift hold -1.499 ns at the slow corner and -0.735 ns at the fast one on the GATE pins of five
  clock gates, from the functional inputs (m_axi_arready, m_axi_rvalid, pix_in_valid). scan_en
  opens every clock gate while shifting, so these checks are no more real than the D pins'; the
  shift constraints now except the GATE pins with the D pins, and check_scan_select.py also holds
  every clock gate's SCE pin to scan_en.
- shift hold -0.011 ns at the fast corner on one chain link,
  ``s_axil_awready`` to ``u_registers.adopt_toggle/SCD``.

func and capture hold, every setup in shift and capture, clocks, sdc, constrained, exceptions,
crossings, routing, drc, lvs, levels, power (151.49 mW) and ir pass.

7 ECO trial at sign-off's capacitance (not kept)
================================================

The func setup miss of run 3 comes from the gap between the flow's nominal extraction and
sign-off's slow corner, whose SPEF carries a capacitance unit of 1.12 pF (0.88 pF at the fast
corner). A trial of the ECO stage, in a copy of the build of 8d88719 from its routed database,
read the route stage's SPEF at those units, one corner each. Before repair it read -0.409 ns
where the nominal values gave -0.016 ns. With the 20% margins of repair_design kept, repair put
in 762 buffers (653 at nominal) and the incremental global route stopped on congestion
(GRT-0232). With the margins at 10%, since the scaled parasitics already hold the gap, it put in
534, the ECO routed with 0 router violations and 0 antennas, and the flow's final read +0.250 ns.

Sign-off's slack check on that database then read func setup -0.071 ns on 3 endpoints at the
slow corner (-0.183 ns on 29 before), but shift hold failed on more chain links: -0.033 ns on 96
endpoints at the fast corner, -0.045 ns on 40 at typical and -0.023 ns on 5 at the slow one
(``pending_next_base[57]`` to ``u_tile_fetch.held_base_address[38]/SCD``). The flow times only
functional mode, so the chain links between the top's clock branches in shift mode are not
repaired, and the ECO's changes moved enough of them into a miss. Flat timing on it read shift
hold -0.054 ns and the top's group skew 0.703 ns. The trial was not kept, since it leaves more
endpoints failing; its drc and netlist simulation were stopped unfinished. The next step is hold
repair of the chain links with shift mode's clocks in the ECO stage, together with the scaled
parasitics.

8 Flow at sign-off's parasitics and in every mode
=================================================

Sign-off run 3 left three classes open, each with a cause in the flow rather than in the design.
The flow repaired at its nominal extraction, where sign-off's SPEF carries a capacitance unit of
1.12 pF at the slow corner and 0.88 pF at the fast one. The flow timed functional mode alone, so
no repair saw the shift clocks. And the tree stage balanced the top's branches in functional mode,
where the AXI4-Lite branch passes its clock gate, which scan_clk_top bypasses.

From commit 46110a0 the flow carries sign-off's scale at every corner it loads: the platform's
layer and wire values are given to each corner with the capacitance scaled, and every extraction
the flow reads (the route stage's report, the ECO's SPEF, the final report, the engine's timing
views) is written at nominal and read back with each corner's unit. Hold in the shift and capture
modes is timed after each stage's functional repair, on a copy of the database, each mode at each
corner in an OpenROAD session of its own as sign-off times it (``flow/lib/modes.tcl``). A scan
input that misses by more than the margin of 0.05 ns gets delay cells in front of it, and so does
a data pin whose functional setup slack can take them; functional setup is repaired again and the
round repeats. Loading a test mode beside the functional one in the stage's own session was tried
first and dropped: this OpenROAD aborted in the timer on the top's reference-pin input delays
(enqueueRefPinInputDelays, ORD-2018). The first round also reads the midpoint of the registers'
shift arrivals behind each of the three group OR gates and puts clock buffers in front of the pix
and AXI4-Lite gates' shift inputs, which only shift mode uses, to meet the core branch.

The engine's views changed with the first point. Written from an extraction read back at the
corner's scale, its slow view gives the core_clk pin 219 fF, where the view of the engine's
earlier build, written from the session's own extraction, gave 32.5 fF and left the wire behind
the pin out of the engine's clock latency.

The first top build on that flow (commit e89f673) stopped in its ECO. The ECO's repairs touched
7,779 nets (528 buffers from repair_design at the scaled parasitics, 42 SRAM output buffers, 471
new buffers sized up, 87 hold buffers and 58 pass-through link delays), and after 25 minutes the
incremental global route of those nets stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The route stage's full global route of the same band had no overflow, so the ECO now ends the
incremental mode before its repairs and closes with a full global route of every net with the
route stage's layer adjustments (commit 0e76af2), after which detailed routing rebuilds every
net. That run (from the routed database of the same build) routed globally without overflow,
detailed routing ended with 0 violations, and four rounds of antenna repair took the 159 nets that
broke the ratio to 0 (3, then 1, then 0). The ECO stage took 2,707 s. Its global route carries no
antenna repair of its own, which the rounds then had to make up.

9 Build of commit 0e76af2
=========================

The stages of the build, with the engine of sign-off run 11, are given in the following table.
Flow figures are on the flow's own extraction at sign-off's capacitance scale.

=================================  =====================================================
Stage                              Figures
=================================  =====================================================
Placement (505 s)                  setup -0.240 ns at the slow corner, 35,483 cells,
                                   78.3% of the band
Clock tree and repair (582 s)      1,670 hold buffers; the test modes read 94 shift hold
                                   misses at the slow corner (-0.277 ns) and 578 at the
                                   fast one (-0.173 ns); 3 and 4 clock buffers in front of
                                   the pix and AXI4-Lite OR gates' shift inputs took them
                                   to 18 and 48, which got delay cells
Route stage (1,893 s)              0 overflow, 0 router violations, 0 antennas; 9 test-mode
                                   endpoints given delay cells; 80.1% of the band
ECO (2,707 s)                      full global and detailed route as above; 2 test-mode
                                   endpoints given delay cells, none left in the margin
                                   but two pass-through reset pins at +0.021 ns
Final report                       setup +0.24 ns on every register endpoint at the slow
                                   corner, hold +0.005 ns at the fast corner
=================================  =====================================================

The final report's worst setup figure is -0.348 ns, on the engines' core_rst_n pins. The flow's
constraints leave test_mode free, so the engine's timing view times core_rst_n through the reset
bypass to every register of the engine against the functional period. Sign-off holds test_mode at
0 in functional mode and at 1 in capture mode, whose period is 20 ns, so the path is not timed
against 7.518 ns there. The final layout check passes: hold buffers 2,544 cells, 4.49% of cell
area against 8%, chains of 424 to 425 flops at the top and 1,085 at most over all groups.

10 Sign-off runs 4 and 5
========================

Sign-off run 4 on the build of commit 0e76af2 passed every check that it reached (electrical,
clocks, routing, ir, lvs and gatesim among them) but slack::

    fail setup/func/slow_1p08V_125C: -0.3483 ns (at least 0), u_clock_reset.u_core_reset.u_stage2/Q
         to u_engine4/core_rst_n; 3 of 15894 endpoints miss, by 0.9357 ns in all

The engine's timing view is written from the flow's constraints, which leave test_mode free, so
the view times core_rst_n through the reset bypass to every register of the engine. In functional
mode test_mode is held low, and the pin reaches only the clears of the engine's own reset
synchronizer. The views of the earlier builds, whose extraction left the wires out, had hidden
the arc. Flat timing, which links the engine's netlist, found every path met (+0.133 ns at the
slow corner). The functional constraints now bound the release into the engines' pins by one
period with no hold relation, as for the core_rst_n port, and ``make check-scan-select`` proves on
the engine's netlist that the pin reaches nothing but the two synchronizer clears and the bypass
input that test_mode selects (with a fault case that puts a scan flop's RESET_B on the port). The
run was stopped in its drc check, and run 5 was started on the same database with those
constraints (commit 42f64d0).

Run 5 reads **SIGNOFF PASS** with 30 checks passed in 46 minutes (drc 2,641 s of it) and wrote
the top's rows of ``runs/signoff.csv``. Its figures against those of run 3 are given in the
following table.

==============================  ===========================  ===========================
Figure                          Run 3 (build of 8d88719)     Run 5 (build of 0e76af2)
==============================  ===========================  ===========================
Setup, func, slow               -0.183 ns (29 endpoints)     +0.133 ns
Hold, fast                      -1.499 ns (GATE pins),       +0.005 ns (func, capture),
                                -0.011 ns with them          +0.019 ns (shift)
                                excepted (chain link)
Setup, shift and capture, slow  not met in shift             +4.242 ns, +3.129 ns
Cell area                       872,872 um2                  869,036 um2 (42,506 cells)
Utilization                     not recorded                 80.3%
Clock latency, skew (slow)      not recorded                 4.489 ns, 0.685 ns
Port skew, clock slew           passed, not recorded         0.427 ns, 105.7 ps
Power, functional workload      151.49 mW                    151.58 mW
IR drop, functional workload    0.575%                       0.576% (6.9 mV)
DRC, LVS, router violations     0, clean, 0                  0, clean, 0
==============================  ===========================  ===========================

The project's checks on the same databases pass but one: the final layout check (hold buffers
4.49% of cell area), the scan select proof, the netlist shift, four-state and memory test
simulations, the shift-workload IR drop (VDD 0.83%, VSS 0.86%, an estimate from set activities)
and the fault cases of each. Flat timing passes every slack but misses the top's group skew,
0.719 ns at the slow corner against 0.6 ns (Run record: flat timing).

11 Clean build and the rebuffer chains
======================================

One ``make signoff`` from a fresh clone of commit 8b3e059 rebuilt both levels with the clock
stage's gated-branch balancing. The top read SIGNOFF FAIL on slack alone: func setup at the slow
corner -0.078 ns on 2 of 15,891 endpoints. The path from ``u_fit.multiplier[0]`` to
``u_fit.high_x[0]`` ran through a chain of 43 ``sg13g2_buf_1`` cells of fanout one
(``rebuffer26348`` to ``rebuffer26390``), which added 4.9 ns to it::

     1    4.9029    0.0469    0.1277    6.4880 ^ rebuffer26389/X (sg13g2_buf_1)
     ...
     1    5.1189    0.0474    0.1125   11.2944 ^ rebuffer26348/X (sg13g2_buf_1)
                                       11.7817   data arrival time
                                       -0.0776   slack (VIOLATED)

Setup repair had strung the chain and then failed on it. The top's ``eco.tcl`` now removes every
chain of six or more rebuffer cells of fanout one after the ECO's setup repair and repairs setup
again without new buffers (``remove_rebuffer_chains``). On the routed database of the clean build
the ECO stage was run again with that step (``make`` from the ECO stage, 2,149 s), and it removed
66 cells::

    remove_rebuffer_chains: 66 cells in chains of 6 and more
    [INFO RSZ-0026] Removed 66 buffers.
    [INFO RSZ-0098] No setup violations found

======================================  ==============  ==============
Top, flow's final report                 Clean build     ECO again
======================================  ==============  ==============
core_clk setup WNS (ns)                  -0.078          +0.049
core_clk hold WNS (ns)                   +0.037          +0.036
Flat timing misses                       3               0
Flat func setup, slow (ns)               -0.078          +0.072
Flat func hold, fast (ns)                -0.014          +0.002
Flat group skew, top, slow (ns)          0.504           0.561
======================================  ==============  ==============

The final, scan-select, four-state, BIST and netlist shift checks were run again on the new
database; the results are in the README. The IR and hand-off checks were not run again on it.

12 Clean build of bf6be01 and release 1.0
=========================================

One ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit bf6be01, with build/ a
link to an empty folder, rebuilt both levels to GDS with the rebuffer-chain removal in the top's
ECO stage and ran every project check on the result. Synthesis, placement and the clock tree
gave databases identical to those of the clean build of 8b3e059, and the engine's final database
was identical to that of engine sign-off run 11. The top's routed database was not, because the
route stage's repair sources the top's ``eco.tcl``, which at bf6be01 holds the rebuffer-chain
removal of section 11. The route stage itself removed the 66 chain cells and then routed a
different netlist (section 14). The flow's route-stage report read::

    clock                wns_ns       tns_ns    failing  hold_wns_ns  hold_fail
    core_clk             -0.318       -1.778          7       -0.081          4

The ECO's hold pass in the test modes gave delay cells to 3 endpoints of shift mode at the fast
corner and then found nothing more. The ECO's setup repair found no chain, since the route stage
had removed them::

    remove_rebuffer_chains: 0 cells in chains of 6 and more

Both levels read SIGNOFF PASS, every project check and fault case passed (the hand-off check
66 of 66), and the target ended with status 0 after 4 h 34 min. The figures below come from that
run; the two right-hand columns
are the earlier clean build and the ECO run again on it (section 11).

================================  ==============  ==============  ==============
Top                               Clean 8b3e059   ECO again       Clean bf6be01
================================  ==============  ==============  ==============
Sign-off verdict                  FAIL (slack)    PASS            PASS
Func setup, slow (ns)             -0.078          +0.072          +0.143
Hold, fast (ns)                   +0.022          +0.036          +0.041
Shift hold, fast (ns)             not recorded    +0.065          +0.062
Power, functional workload (mW)   not recorded    151.74          151.75
IR drop, functional workload      not recorded    0.576%          0.576%
Hold buffers, share of cell area  4.87%           4.87%           4.92%
Flat timing misses                3               0               0
Flat func setup, slow (ns)        -0.078          +0.072          +0.145
Flat func hold, fast (ns)         -0.014          +0.002          +0.008
Flat group skew, top, slow (ns)   0.504           0.561           0.519
Flat stagger gaps (ns)            not recorded    1.982 to 4.610  1.960 to 4.677
================================  ==============  ==============  ==============

The shift-workload IR of the same run, from the netlist shift simulation's activity with every pin
annotated, is 31.05 mW and VDD 0.052% at the engine, and 189.9 mW, VDD 0.643% and VSS 0.670% at
the top (an estimate, since each engine counts with its own level's power).

``signoff run --release`` then ran at both levels on the databases of this build, at commit
fc7ff51, which adds the bench's collision and reset phases and this run's ``runs/signoff.csv``.
It ran the new bench on the RTL and on the final netlists, the mutants and coverage, and held the
figures to the record::

    SIGNOFF PASS xcorr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xcorr_top: 31 passed; not applicable: frozen, rebuilt, faults

At a release of over 10,000 cells the DRC leaves out the kit's extra rules. The ``make signoff``
run before it ran them at both levels, and they passed there.

13 Release 1.1
==============

Commit eba8784 adds the bench's long run ``+test=queue_full`` (``runs/long_run.rst``): a new task
in the testbench that none of the twelve sign-off runs reaches, its case, its script and the
documents. Nothing that a database is built from changed. ``signoff run --release`` ran again at
both levels at that commit, on the databases of the clean build of bf6be01 (section 12), each
into a folder of its own::

    SIGNOFF PASS xcorr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xcorr_top: 31 passed; not applicable: frozen, rebuilt, faults

Every figure equals that of the release at fc7ff51: top setup +0.143 ns, hold +0.041 ns, power
151.75 mW; bench 12 of 12 and gatesim 24 of 24 at both levels; coverage engine 100% / 100% and
top 98.8% / 97.6%; mutants engine 26 of 30 and 18 of 20, top 28 of 30 and 18 of 20. As before,
the DRC of a release of over 10,000 cells leaves out the kit's extra rules, which the clean
build's ``make signoff`` ran and passed.

14 Route stage inputs of the clean builds
=========================================

The clean builds of 8b3e059 (section 11) and bf6be01 (section 12) gave byte-identical databases
from synthesis through the clock stage at both levels, and identical engine views. At the engine
the routed, ECO and final databases are identical too, while ``5_route.spef`` differs only in its
``*DATE`` line and the GDS only in its library and structure dates. The engine's detailed route
at eight threads therefore repeated exactly. Only the top's routed database differs, at -0.299 ns
against -0.318 ns.

The cause is an input of the route stage. The route stage runs the top's repair on the global
route's parasitics from ``flow/xcorr_top/eco.tcl``, and that file gained the rebuffer-chain
removal between the two commits. Both route logs are identical through the first setup repair,
and the later build then continues::

    remove_rebuffer_chains: 66 cells in chains of 6 and more
    [INFO RSZ-0026] Removed 66 buffers.

The routed database of 8b3e059 still holds all 43 cells from ``rebuffer26348`` to
``rebuffer26390`` (356 rebuffer cells in all), while that of bf6be01 holds none of them (290).

The route key of the 8b3e059 build hid the change, because it names the ``eco.tcl`` of bf6be01.
It was rewritten when the ECO stage was run again on that build's kept routed database (section
11) with the earlier stages' databases held by ``make -o``. GNU Make 4.4.1 still remakes the
prerequisites of a target held with ``-o``, so the key was updated while ``5_route.odb`` stayed
as it was. Each stage's run now copies the key it was built from beside its database (for
example ``5_route.inputs``), and a database's inputs are read from that copy.

Three trials ran the route stage's own commands in an OpenROAD session at four threads, from
the shared clock-stage database to the end of setup repair (and chain removal, where present).
Each wrote its global route with ``write_guides`` and its database after repair. Two used the
``eco.tcl`` of 8b3e059 and of bf6be01, and the third repeated the second. The results are listed
in the following table.

==========================  =======  ===============  ============  ================================
Run                         Threads  Guides (sha256)  Chain cells   Log and database
                                                      removed
==========================  =======  ===============  ============  ================================
Clean build of 8b3e059      8        not written      none          reference
Clean build of bf6be01      8        not written      66            reference
Trial, 8b3e059              4        5d28c96f         none          log equal to that build's,
                                                                    40,797 cells
Trial, bf6be01              4        5d28c96f         66            log equal to that build's,
                                                                    40,731 cells
Trial, bf6be01 again        4        5d28c96f         66            log and database identical
                                                                    to the trial above
==========================  =======  ===============  ============  ================================

The global route and repair therefore repeat exactly, and give the same result at four threads
as at eight. The
antenna repair, fill and detailed route of the top were not run again, so the top's detailed
route at eight threads has not been shown to repeat from one database. The engine's result
above is the only evidence for it.

15 Hold delay on the m_axi_arready stem
=======================================

Sign-off's worst setup path of the clean build of bf6be01 (+0.143 ns, func, slow) ran from
m_axi_arready into the enable of u_tile_fetch.u_request.u_skid_gate and carried hold27783, a
sg13g2_dlygate4sd3_1 of 0.725 ns at the slow corner, between the port and its input buffer. The
ECO stage's hold repair put it there (it is absent from 5_route.odb). OpenROAD's hold repair delays
the first driver on the worst hold path whose loads miss the margin, and a load there carries the
worst slack behind it, so the port's stem took the delay for all four branches. In the ECO stage's
own view only m_axi_arvalid's D pin was under the 0.08 ns margin (+0.036 ns), and with sign-off's
parasitics that pin reads +0.171 ns without the cell.

After the top's hold repair, in the route and ECO stages, each new delay cell whose stem reaches
two or more endpoints (up to 32, six cells deep, no clock pin, output port or reset on the way) is
now taken out and put back in front of the branches that then miss the margin, or where it stood
if any endpoint would lose hold below the margin, or the stem's worst setup would drop
(``move_hold_delay_to_branches``, ``flow/lib/eco_buffers.tcl``). Applied to a copy of the final
database of bf6be01 in the ECO stage's view and timed with sign-off's SPEF, as a what-if without
routing the new nets, it gave the figures in the following table.

===========================================  =========  =========
Path                                         Before     After
===========================================  =========  =========
m_axi_arready to u_skid_gate, setup, slow    +0.143 ns  +0.850 ns
m_axi_arready to m_axi_arvalid, hold, fast   +0.438 ns  +0.414 ns
Worst setup, func, slow                      +0.143 ns  +0.145 ns
Worst hold, func, fast                       +0.041 ns  +0.041 ns
===========================================  =========  =========

The level's worst setup then moves to drain_slot[2] into u_queue.count[3] (+0.145 ns). In the ECO
stage of the development build with spares the step reported, among others::

    move_hold_delay_to_branches: hold29184 on m_axi_arready now serves 2 of 4 endpoints, worst hold 0.037 ns without it

Not checked: the step's effect on a routed and signed-off top, since no top with the step has been
signed off yet.

16 Route and ECO runs of one clock-stage database
=================================================

The top's clock-stage database of commit 891ce2d (``4_cts.odb``, md5 56045c99) is byte for byte
the one of the clean build of 9e990dc and of the build of 2d48e89, since no input of the stages
up to the clock tree changed between them. Three route stages and two ECO stages ran from it, all
at eight threads on this machine:

- the build of 2d48e89, route stage 08:35 to 09:18 and, run again alone on its routed database,
  ECO stage 10:31 to 11:33;
- the clean run of 891ce2d from a fresh clone, whose route stage began at 12:33;
- a copy of that clean build's databases up to the clock tree, whose route stage began at the
  same second beside it and whose ECO stage followed (``make build/xcorr_top/5_eco.odb``).

The clean run was stopped in its ECO stage once the fix stage had shown that its commit would not
pass (``runs/spares.rst``, section 4). The results are listed in the following table.

=================================  =================  ===============  ================
Database                           Build of 2d48e89   Clean run        Copy beside it
=================================  =================  ===============  ================
``5_route.odb`` (md5)              087f2753           087f2753         087f2753
Route stage time                   -                  2,948 s          2,920 s
Route stage, extracted (slow)      -0.881 ns, 181     -0.881 ns, 181   -0.881 ns, 181
``5_eco.odb`` (md5)                f9f616b3           stopped          f9f616b3
ECO stage time                     3,616 s            -                4,095 s
=================================  =================  ===============  ================

The two route logs run side by side differ only in their time and memory lines. The route stage
and the ECO stage of the top therefore repeat exactly from one database at eight threads, with
the antenna rounds and detailed routes included, whether run alone or beside another run. The
clock-stage database of commit 19bf535 is the same, but that commit changes ``eco_buffers.tcl``,
which both stages read, and its route and ECO stages have not been run twice.
