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
extraction. The fix stage sized 12 path drivers and repaired setup to +0.069 ns and hold in the
flow's timing. Its first detailed route left 33 nets over the router's antenna ratio, and the
detailed route of the antenna round that followed stood at 80% of an iteration, on one thread, from
04:22 to 04:52 of the build's clock. It then went on to the next antenna round, which was running
when the figures of this record were taken.

======================================  ==========================  ==========================
Stage                                   Release 1.4 (02a512e)       Release 1.5 (5b75505)
======================================  ==========================  ==========================
Route stage, WNS                        -0.261 ns (2,946 s)         -0.573 ns (3,942 s)
ECO stage                               2,981 s, 4,217 cells        2,907 s, 4,888 cells
Pin diodes at the route stage           none                        736, farthest 36.2 um
TopMetal2 check on the top              not run                     0 items on the floorplan's
                                                                    TopMetal2
======================================  ==========================  ==========================

5 Not run
=========

The top of release 1.5 has no closing stage, GDS, sign-off run, strict antenna check, flat timing,
netlist runs or hand-off views yet. Its TopMetal2 shapes were checked only as laid by the
floorplan, which the later stages keep. Release 1.4's antenna and TopMetal2 figures were measured
on its GDS outside this build and were not run again here.
