=====================================================
Run record: release 1.5, antenna diodes and TopMetal2
=====================================================

Release 1.5 lays out both levels again from the RTL of release 1.4. The top's GDS of commit
7ed956f broke two rules of the kit that sign-off does not show. With each diode and driver counted
only on the layers that join it to the gate, two nets broke the antenna ratio, and the TopMetal2
strap pairs broke the recommended spacing rule TM2.bR. Both levels were built from synthesis on
this machine, in the developers' build of commit 5b75505.

1 Antenna ratio at the macro edges
==================================

The failing nets were as follows.

==========================================================  ==========  =======  =====
Net                                                         Layer       Ratio    Limit
==========================================================  ==========  =======  =====
u_engine1/scan_in[8] (net24799)                             Metal4      1,400    200
u_predictor.u_sram.g_256x32.u_macro/A_ADDR[1] (net16644)    Metal3      227      200
==========================================================  ==========  =======  =====

Both nets end on a macro whose view shows the router no metal and no gate inside it. The first is a
scan input on engine 1's west edge. The top's edge diodes left out every pin on the west and east
edges, because the channels and side strips have no rows. The second is an SRAM address pin that no
diode or driver joined on Metal3 or below.

Every net that crosses an SRAM's or an engine's edge now carries a diode for each such pin
(Sabarmati-XCORR Specification, Section 10). The diodes of the SRAMs' inputs are fixed on the
nearest free sites ahead of the second placement. The engine's input ports get theirs after the
port buffers, and the top's gates that an engine drives get theirs before global routing. The first
try placed all of them before global routing and left them to legalization, which set 221 of the
engine's 818 more than 25 um from their pins. The engine's ECO stage then stopped twice in its
incremental global route (GRT-0232). With the diodes fixed during placement the route stage reads
as follows::

    pin diodes                                818
    median distance (um)                     12.6
    largest distance (um)                   136.0
    farther than 25 um                         46

The farthest are the diodes of west-edge ports beside the engine's corridors, which are blocked for
cells. A repair that puts a buffer between a pin and its diode leaves the diode on the driver's
side. The diode then joins its pin's net again where it stands (182 in the engine's route stage).
The ECO stages of both levels now route the whole level again, as the top's did before. The
engine's ECO took 1,208 s with no overflow.

2 TopMetal2 spacing
===================

The top's mesh pairs were 14 um straps 4.0 um apart, and TM2.bR asks 5.0 um between TopMetal2 lines
wider than 5 um over a run of more than 50 um (35 markers). The pairs now stand 5.0 um apart
(``mesh_spacing`` in flow/xcorr_top/setup.tcl). The south pair runs from 16.68 to 30.68 um (VSS)
and 35.68 to 49.68 um (VDD).

The kit's TM2.bR, as written, gives no marker between two lines that are both wider than 5 um,
because each wide line's edge on the first layer shields the pair. On a layout of two 14 um straps
4.0 um apart it reports nothing. The project's check therefore runs the rule with the shielding off,
and then flags that layout and passes the same straps 5.0 um apart. On the TopMetal2 shapes of the
top's new floorplan it reads 0 items.

3 Engine
========

=======================================  ======================  ============================
Item                                     Release 1.4 (02a512e)   Release 1.5 (5b75505)
=======================================  ======================  ============================
Flow final slack, setup / hold           not recorded here       +0.270 / +0.064 ns
Hold cells                               1,143, 4.81%            1,191, 4.93%
Spare reach, farthest register           142.8 um                145.0 um
Shift IR drop                            VDD 0.036%, VSS 0.044%  VDD 0.032%, VSS 0.043%
Strict antenna check                     not run                 0 failing, 0 standing (458 s)
TopMetal2 check                          not run                 0 items (engine has no
                                                                 TopMetal2)
Netlist xstate, shift, BIST              pass                    pass (shift 719 s)
=======================================  ======================  ============================

4 Top
=====

The top's route stage took 3,942 s and read WNS -0.573 ns at the slow corner, 49 endpoints, nearly
all u_tile_fetch.u_request.credit bits behind an sg13g2_nand4_1 (``_24345_``, 1.274 ns at a 1.566
ns transition). The route stage placed 304 diodes at the gates that the engines drive and joined
174 SRAM diodes again to their pins' nets, which the tree's hold buffers had split. The ECO stage
took 2,907 s (4,888 cells, 8,187 nets) and left WNS -0.389 ns and hold -0.018 ns on its own
extraction. The fix stage took 3,826 s. It sized 12 path drivers, repaired setup and hold in the
flow's timing, and joined 10 of 20 pin diodes again to their pins' nets. Its first detailed route
left 33 nets over the router's antenna ratio. The antenna rounds that followed inserted 49 and 2
diodes, and the third found none. The detailed route of the first of those rounds stood at 80% of
an iteration, on one thread, from 04:22 to 04:52 of the build's clock, then went on and ended with
0 violations. The closing stage took 849 s: it sized 5 path drivers, and one antenna round
inserted 1 diode.

The flow's own report on the final database reads WNS -0.484 ns at the slow corner (13
endpoints). Its worst paths run from the scan_en port to the engines' scan_en pins, whose setup in
the engine's Liberty view is 3.24 ns. The flow's constraints leave scan_en free so that the repairs
see its hold paths, while every sign-off mode holds it constant (0 in func and capture, 1 in shift),
so sign-off times no such path. Sign-off reads setup +0.038 ns.

======================================  ==========================  ==========================
Item                                    Release 1.4 (02a512e)       Release 1.5 (5b75505)
======================================  ==========================  ==========================
Route stage, WNS                        -0.261 ns (2,946 s)         -0.573 ns (3,942 s)
ECO stage                               2,981 s, 4,217 cells        2,907 s, 4,888 cells
Fix stage                               1,638 s                     3,826 s
Closing stage                           1,041 s                     849 s
Pin diodes at the route stage           none                        736, farthest 36.2 um
Sign-off, setup / hold                  +0.149 / +0.044 ns          +0.038 / +0.057 ns
Sign-off, functional power and IR       150.98 mW, VSS 0.570%       151.88 mW, VSS 0.571%
                                                                    (6.86 mV), VDD 0.548%
Clock slew at typical, port skew        103.1 ps, 0.228 ns          105.4 ps, 0.302 ns (shift,
                                                                    slow)
Wire length                             4.053 m                     4.087 m
Hold cells                              2,203, 4.12%                2,593, 4.77%
Spare reach, farthest register          136.0 um                    138.3 um
Shift IR drop (estimate)                VSS 0.668%, 189.1 mW        VSS 0.668% (8.02 mV), VDD
                                                                    0.642%, 190.2 mW
Strict antenna check                    2 nets over (1,400 and      0 failing, 30 standing up to
                                        227), outside this build    202.79 (1,258 s)
TopMetal2 check                         35 markers (TM2.bR)         0 items on the GDS
======================================  ==========================  ==========================

The 30 standing antenna items lie in three groups: ratio 202.79 at x = 51.085 um (y 1,683.1 and
1,685.1 um; Metal3 to TopMetal2), 200.52 at x = 970.030 um (y 1,686.9 and 1,688.5 um) and 200.23 at
x = 1,614.98 to 1,615.49 um (y 1,532.2 um), the last two from Metal4 to TopMetal2. Each is the same
gate area counted again on every higher layer. The kit's limit is 200, and the check lets a ratio up
to 220 stand. The nets behind them were not traced.

5 Sign-off and checks
=====================

Each step ran once on the developers' build of commit 5b75505, whose flow files are those of the
commits up to b1f358a; none was repeated from a clean clone.

==================================  ====================================================================
Step                                Result
==================================  ====================================================================
signoff xcorr_top --record          every check that writes a figure: 25 passed, among them
                                    parasitics (0 of 43,254 loaded nets partial at each corner)
signoff xcorr_top --release         SIGNOFF PASS, 31 checks: setup +0.038 ns, hold +0.057 ns,
                                    151.88 mW, IR 0.571%, DRC 0 markers, LVS clean, gatesim 24 of 24,
                                    coverage 98.8% / 97.6%, mutants 28 of 30
make check-antenna-xcorr_top        0 failing, 30 standing (1,258 s)
make check-recommended-xcorr_top    TM2.a, TM2.b and TM2.bR: 0 items
check-final-xcorr_top               0 misses; hold cells 4.77%; 18 chains, 1,085 flops at most
check-scan-select                   0 misses
flat-timing                         0 misses: func slow setup +0.038 ns, hold +0.057 ns (fast); group
                                    skew engines 0.499 to 0.507 ns, top 0.437 ns (func) and 0.532 ns
                                    (shift, slow); gaps 2.503 to 3.976 ns (shift, slow)
ir-shift-xcorr_top                  VSS 0.668% (8.02 mV), VDD 0.642%, 190.2 mW (estimate)
netsim-xstate-xcorr_top             66,948 checks over 600 core_clk cycles, no unknown control output
netsim-shift-xcorr_top              every chain shifts with 0 misses at both corners (5,922 bits
                                    checked, 144 unknown), capture response equal to the reference
                                    (19,467 bits); scan_out settles 5.575 to 6.200 ns slow; 5,531 s
netsim-bist-xcorr_top               every SRAM passes March C-, done after 2,576 core_clk cycles
handoff, check-handoff              72 of 72 pass; check-handoff-fault fails as it must
spare-trial-LEVEL                   farthest spare flop 188.8 um (engine, leaf sinks 22.9 ps later) and
                                    553.1 um (top, 51.4 ps; arrival 4.656 ns), placement estimates
pin-tables                          every position that it prints is found in the integration notes
==================================  ====================================================================

6 Not run
=========

Every step above ran once, on the developers' build; none ran from a clean clone. Release 1.4's
antenna and TopMetal2 figures were measured on its GDS outside this build and were not run again here.
