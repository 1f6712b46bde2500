===================================
Run record: netlist simulations
===================================

Both levels were simulated in Icarus 13 on their final netlists: the engine from its sign-off run 8
database, the top from the top build of the run-11 database, each with the engine's final netlist
in its four places. The databases were copied to a build folder of their own first, because the
top's was being rebuilt, and the checks were run on the copies with ``make -f scripts/netsim.mk``
and ``BUILD`` set to that folder. Every simulation ran single-threaded, at most two at once, and
OpenROAD ran on four threads.

The engine passes both checks. The top passes the four-state check and fails the shift check at
both corners on hold races in its own scan chains, which flat timing of the same files confirms.

1 Checks
========

``tests/netsim/netsim.py`` runs each check and prints one ``NETSIM`` line with PASS or FAIL. The
make targets are given in the following table.

==================================  ==========================================================
Target                              Run
==================================  ==========================================================
``netsim-xstate-LEVEL``             four-state run from reset, 600 core_clk cycles after release
``netsim-shift-LEVEL``              load, capture and unload with flop delays only (the
                                    reference), then with slow and fast delays
``netsim-fault``                    each check on bad inputs of the engine, all of which must fail
``netsim``                          both checks at both levels, one after another
==================================  ==========================================================

The shift check writes the SDF of each level from its final database and parasitics in shift mode
(``tests/netsim/write_sdf.tcl``), with the max values at the slow corner and the min values at
the fast one. The testbench applies the five shift clocks at their tester phases (scan_clk_top at
0 ns, u_engine4 to u_engine1 at 4 to 16 ns of the 20 ns cycle) and follows the tester steps of
the Sabarmati-XCORR Specification, Section 9: a load of the longest chain plus 256 cycles, one
capture pulse on core_clk and pix_clk, and an unload of the longest chain plus 64 cycles.

A run passes when every chain's stream is exact during the load and the unload, every scan flop
holds its loaded bit after the load, and the unloaded response equals what the flops captured.
The delayed runs must also give the same capture response as the reference run. The flops
are read in the order of the hand-off files ``6_final_scan_order.txt``, so every flop of every
chain is checked by name. At the slow corner scan_in changes at the late end of its input window
(8 ns after the scan_clk_engine1 pin at the top, 12 ns after the engine's mean clock arrival), and
at the fast corner at the early end (0 ns). scan_out is strobed where its output budget ends.

The four-state check holds the handshake inputs known and every data input at X, and checks every
control output before each clock edge: known throughout, low while its reset is asserted, and
scan_out at 0 in functional mode.

2 Results
=========

The results on the two levels are given in the following table. Times are wall-clock times on a
machine shared with flow runs.

=================  ==========================  =============  ===========  ==============  ========
Level              Chains                      Cycles         Run          Result          Time
=================  ==========================  =============  ===========  ==============  ========
xcorr_engine       18 of 164 to 165 flops,     421 + 229      reference    pass            48 s
                   2,955 flops                                slow         pass            164 s
                                                              fast         pass            162 s
xcorr_engine       four-state                  600            flop delays  pass, 4,928     11 s
                                                                           checks
xcorr_top          18 of 1,080 to 1,085        1,341 + 1,149  reference    pass            984 s
                   flops, 19,466 flops                        slow         10 chains fail  2,177 s
                                                              fast         18 chains fail  2,030 s
xcorr_top          four-state                  600            flop delays  pass, 66,948    92 s
                                                                           checks
=================  ==========================  =============  ===========  ==============  ========

The four-state runs and the reference shift runs give every flop a clock-to-output delay of 0.1 ns
and no other delay, so that no flop takes a bit launched at its own edge. The engine's capture
response at both corners equals the reference in all 2,955 bits, and scan_out settles 3.08 to
3.33 ns after the clock edge at the slow corner and 1.31 to 1.46 ns at the fast one. The whole
engine shift check takes 4 minutes. The top's four-state run reads LANES back as 12 over the
AXI4-Lite port.

The top's shift check takes 52 minutes with two simulations at once. A delayed run of the top
simulates 0.87 s per shift cycle (2,490 cycles in 2,177 s at the slow corner), so a full load and
unload stays well inside an hour and no shorter sequence is needed.

3 Top shift misses
==================

The failing runs report the following figures.

======  ===========  ==============  ===================  =================  ====================
Run     Chains       Stream misses   Flops wrong after    Captured bits      Response bits unlike
        failing      (of 5,924)      the load             unloaded wrong     the reference
======  ===========  ==============  ===================  =================  ====================
slow    10           1,621           1,568                3,958              5,451
fast    18           2,860           9,691                4,203              9,577
======  ===========  ==============  ===================  =================  ====================

At the slow corner every failing chain first goes wrong in the top's own segment, 15 to 248 flops
after the chain enters the top, at or just behind a link from a pass-through flop. The first wrong
flop can lie a place or two behind the race, where the raced bits happened to be equal::

    netsim: slow: 197 flops of chain 14 wrong after the load, the first at chain 14 position 694
    (dut.u_predictor_flags_49_$_DFFE_PN0P_)

The pass-through flops take pix_clk OR scan_clk_top, whose branch reaches them ahead of the core
branch (2.33 against 3.19 ns at the slow corner on the path below, with the sign-off derates), and
placement ordering stitches them between core flops. Where a pass-through flop feeds a core flop's
SI pin through little delay, the core flop takes the new bit at the same edge and the chain loses
a flop. Flat timing in sta on the same netlists,
parasitics and shift constraints gives these SI hold misses, 46 at the slow corner and 69 at
the fast one, besides the 18 chain entries::

    scdhold   -0.518 u_passthrough.west_data[24]$_DFF_P_/Q -> u_tile_fetch.g_writer[0].u_writer.g_slot[4].tail_stored[31]$_DFF_PN0_/SCD
    scdhold   -0.181 pix_out_data[230]$_DFF_P_/Q -> u_predictor.flags[49]$_DFFE_PN0P_/SCD

A slow run traced on this pair shows the race within the cycle of scan_clk_top:
pix_out_data[230] is clocked at 2.457 ns and its Q changes at 2.779 ns, the SI pin of
u_predictor.flags[49] follows at 2.992 ns, and that flop is clocked at 3.044 ns, so it takes the
new bit.

At the fast corner every chain also goes wrong at its first flops in u_engine1. scan_in changes
at the scan_clk_engine1 pin edge, the minimum input delay of 0 ns, and the chain entries have no
delay against the engine's insertion delay, so the first flop takes the new bit. sta gives
-0.825 ns at the fast corner and -1.643 ns at the slow one on these paths, the same misses that
flat timing and the top's sign-off run 1 list.

The remedy is in the top's flow: hold repair of the SI links in shift mode inside the top's group
and a delay on each chain entry sized to u_engine1's insertion delay at both corners. The check
stays failing with the figures above until a rebuilt top passes it.

4 Fault cases
=============

``netsim-fault`` passes: each bad input of the following table failed its check with its own
message.

==============================================  ======  ==================================================
Bad input                                       Check   Message
==============================================  ======  ==================================================
result_valid driven to X                        xstate  1,232 unknown or wrong control outputs in 4,928
                                                        checks
one SI pin tied low (reference run only)        shift   159 shift misses, 74 flops wrong after the load
missing netlist                                 xstate  missing input
missing parasitics                              shift   missing input
garbled scan order line                         shift   unparsed line 3
scan order without chain 17                     shift   holds chains 0 to 16, not 0 to 17
time-out of 1 s                                 xstate  time-out after 1 s: iverilog
iverilog not on the path                        xstate  missing tool iverilog
truncated database                              shift   write_sdf exited with -11
==============================================  ======  ==================================================

5 What Icarus leaves out
========================

Icarus cannot read the SDF as OpenSTA writes it, so the check rewrites it with plain names and one
value per delay, and counts what it drops in ``annotation.json``. The following table gives the
counts of the top's slow SDF.

=========================  ==========  =====================================================
Item                       Count       Effect
=========================  ==========  =====================================================
COND IOPATHs               46,646      each arc takes its default delay, at most 0.303 ns
                                       off (sg13g2_a21oi_1, slow) and 0.121 ns (fast)
TIMINGCHECK entries        133,812     no setup or hold check fires. A miss shows only as a
                                       wrong bit, never as X
SRAM macro IOPATHs         448         the functional SRAM model has no clock-to-output
                                       delay. The wires to its pins keep theirs
engine abstract arcs       4 cells     replaced by the engine netlist with its own SDF
wires to antenna diodes    1,053       a diode has no output, so its load stays in the
                                       driver's delay only
wires to assigned ports    12          output ports tied to constants
=========================  ==========  =====================================================

Because no timing check fires, the D-pin hold misses that flat timing shows in shift mode (at
least 400 endpoints at each corner) cannot appear here. scan_en selects SI, so they do not change
the shifted data, and they are left to the timing checks. The capture response carries 32 unknown
bits on the engine and 144 at the top in the reference run. They are compared as X against the
reference and not checked for a value.

At the chain entries the slow run checks only the setup end of the input window and the fast run
only the hold end. scan_out is strobed at the end of its output budget, so its hold end is not
sampled.

6 Build of commit 1fff574
=========================

``make netsim-shift-xcorr_top`` was run on the top's build of commit 1fff574, which evens the pix
branch for shift mode, delays the 69 links from pass-through flops into core flops and sizes the
chain entries' hold delay. The shift itself is now clean at both corners: every chain's stream is
exact and no flop is wrong after the load (0 misses of 5,924 shifted bits, where run 1's database
had 1,621 at the slow corner and 2,860 at the fast one). The check still fails, because the
capture response differs from the reference run's in 24 bits at the slow corner and 53 at the
fast one (the first at chain 14, position 538). The cause of these capture differences has not
been traced.

7 Build of commit 8d88719
=========================

Two things changed before this run. The check now puts each SRAM's A_CLK to A_DOUT delay from
the SDF onto the wires from that output (160 outputs in each engine, 96 at the top), since the
functional SRAM model switches its outputs at the clock edge, and a flop clocked later than its
SRAM then takes the new word at the capture edge. The top's ECO also put a buffer on 39 SRAM
outputs. Which of the two removed the capture differences of the build of 1fff574 was not
separated.

``make netsim-shift-xcorr_top`` passes at both corners: 0 misses of 5,924 shifted bits, no flop
wrong after the load, and the capture response equals the reference in all 19,466 bits (144
unknown in each run, compared as X). The three runs took 1,270 s (reference), 2,548 s (slow) and
2,406 s (fast), two at once; scan_out settles 4.87 to 5.25 ns after its clock edge at the slow
corner and 2.18 to 2.33 ns at the fast one. The engine passes its shift check with the SRAM arcs
too (both corners, 2,955 bits), and both four-state checks pass (66,948 checks at the top, 4,928
at the engine).

8 Memory BIST on the final netlists
===================================

``make netsim-bist-LEVEL`` runs March C- on the final netlist of a level with the kit's SRAM
models, at unit delay (0.1 ns from clock to output on every flop, no SDF). The engine is started
on its mbist_run pin, and one engine netlist serves all four instances at the top. The top is
started by a write of MBIST_CTRL.START over AXI4-Lite, with the four engines as that same
netlist, and MBIST_STATUS is polled until DONE. Probes count the BIST writes and reads at every
SRAM, each SRAM must map to exactly one fail bit, and the check fails on no done, a cycle count
outside its bound, a wrong access count, a fail bit set or unknown, or a time-out.

On the build of commit 8d88719 both runs pass: the engine's done rises after 2,564 core_clk
cycles (bound 2,560 to 2,568) with mbist_fail at 0000, and the top's after 2,576 (bound 2,560 to
2,624) with MBIST_STATUS at 0x00000001, all 18 SRAMs with 1,280 writes and 1,280 reads each. The
top's run takes 196 s. ``netsim-fault`` adds five cases, each of which fails as it must: a stuck
cell in one engine SRAM (1 of 4 failing), stuck cells in the top's result queue and in
u_engine3's search B (2 of 18 failing, FAIL_SRAM bits 9 and 20), mbist_done driven unknown, a
missing netlist and a time-out. The runs show function, not timing. Every word holds one value
within a March element, so data one cycle late would still pass, and solid words find no
coupling between bits of a word. A_CLK and A_BIST_CLK of the search SRAMs and of the result
queue are on different clock nets, and the kit's Liberty times reads from A_CLK alone.

The engine's run on its build of commit 0eff683 passes the same way (2,564 cycles, every fail
bit clear), as do its shift check at both corners (2,955 bits equal the reference) and its
four-state check (4,928 checks).

9 Build of commit 0e76af2
=========================

The project's netlist simulations pass on the top's build of commit 0e76af2 with the engine of
sign-off run 11. The SDF of each corner is now written from the extraction at that corner's
capacitance scale, as sign-off reads it. ``make netsim-shift-xcorr_top`` passes at both corners:
0 misses of 5,924 shifted bits, no flop wrong after the load, and the capture response equal to
the reference in all 19,466 bits (144 unknown in each run). The three runs took 1,286 s
(reference), 2,806 s (slow) and 2,452 s (fast), two at once; scan_out settles 5.36 to 6.49 ns
after its clock edge at the slow corner and 2.26 to 2.63 ns at the fast one, within the tester's
strobe at 12 ns. The four-state run of the top passes (66,948 checks over 600 core_clk cycles),
and so does the memory BIST with the engines as netlists (done after 2,576 cycles, 18 SRAMs with
1,280 writes and 1,280 reads each, every fail bit clear).

10 Clean build of commit bf6be01
================================

One ``make signoff`` from a fresh clone of commit bf6be01 ran every netlist simulation on its final
netlists, the build of release 1.0 (``runs/route_top.rst``, section 12). All pass:

=======================  ==============================================================  ========
Run                      Result                                                          Time
=======================  ==============================================================  ========
shift, xcorr_engine      5,826 shifted bits, 0 misses, capture response equal; scan_out  224 s
                         settles 2.89 to 3.36 ns (slow), 1.14 to 1.38 ns (fast)
shift, xcorr_top         5,924 shifted bits, 0 misses, capture response equal in 19,466   3,938 s
                         bits (144 unknown); scan_out settles 5.81 to 6.85 ns (slow),
                         2.41 to 2.74 ns (fast)
four-state, engine       4,928 checks over 600 core_clk cycles, no unknown control       13 s
four-state, top          66,948 checks over 600 core_clk cycles, no unknown control      143 s
BIST, xcorr_engine       done after 2,564 cycles, 4 SRAMs, every fail bit clear          13 s
BIST, xcorr_top          done after 2,576 cycles, 18 SRAMs with the engines as           201 s
                         netlists, every fail bit clear
=======================  ==============================================================  ========

The fault cases of ``make netsim-fault`` failed as they must, among them a truncated engine
database and stuck SRAM cells at both levels.

11 Release 1.4
==============

On the first layout of release 1.4 (build of commits 9bec71e to 85988ac) the top's shift run
failed: Icarus gave two SDF annotation errors at each corner, and at the slow corner the capture
response differed from the reference in one bit (chain 1, column 184), while every chain shifted
with 0 misses. Both causes lay in the check's own harness, not in the netlist, and both were
mended in tests/netsim/netsim.py (commit d608779):

- The kit's cell models were read without their ``ifnone`` edge-sensitive paths, which Icarus
  refuses. Icarus honours the ``if`` conditions of the other paths, so where none held (SCE low
  in sg13g2_sdfrbp_1, A2 high with B1 low in sg13g2_a22oi_1) an output moved with no delay. That
  let the capture bit at chain 1, column 184 (u_clock_reset.u_pix_reset.u_stage2) race at the
  slow corner. The ``ifnone`` paths are now kept as unconditional paths.
- An input port bit that feeds more than one pin was annotated at one of them only, since Icarus
  seeks the bit's wire through the first part-select that it meets (s_axil_wstrb[2], which fed a
  fanout buffer and a hold cell: the two errors). Such bits are now joined onto one wire by an
  assign.

With both mends the engine's xstate, shift and BIST runs pass on the second layout of release
1.4 (shift 556 s, 18 chains of 164 to 165 flops at both corners, capture response equal), and the
fault cases of ``make netsim-fault`` fail as they must.

On the top of the same build ``make netsim-shift-xcorr_top`` passes: Icarus reports nothing on
the rewritten SDF at either corner, every chain shifts with 0 misses of 5,922 checked bits, no
flop is wrong after the load, and the capture response equals the reference (144 bits unknown in
each run). The runs went two at a time, the fast one starting when the reference ended: 2,192 s
(reference), 4,727 s (slow) and 4,785 s (fast), 7,149 s in all, each under the per-run time-out of
7,200 s. scan_out settles 5.441 to 6.328 ns after its clock edge at the slow
corner and 2.248 to 2.490 ns at the fast one. The xstate run (66,948 checks) and the BIST run
(done after 2,576 cycles, 18 SRAMs) pass too.
