===================================
Run records: engine routing
===================================

1 First engine route
====================

The placed engine (commit 3e2039c, 12 lanes) was taken through the clock tree and into global
routing with the flow's ``run_cts.tcl`` and ``run_route.tcl``.

The clock tree stage built one tree from the core_clk pin through the clock gates, with leaves of
eight sinks at most. After propagation and repair at the slow corner, setup slack was +0.159 ns
with no failing endpoint, and hold repair inserted 531 buffers (517 endpoints had failed hold).

Global routing stopped with congestion::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    Metal2     71018    37774     53.19%       1 /  3 /   597
    Metal3    131727    53341     40.49%       3 /  1 /   122
    Metal4    181689    40019     22.03%       1 /  4 /  1302
    Metal5    218969    17679      8.07%       2 /  1 /    13
    [ERROR GRT-0116] Global routing finished with congestion.

A trial with a core 800 um wide overflowed as much (2,004), and removing the Metal5 straps of the
SRAM grid left 2,086.

2 Diagnosis
===========

The SRAM's LEF obstructs Metal1 to Metal3 whole and Metal4 across its width (the supply columns
and a band at 39 to 45 um), and the engine's signals stop at Metal5, which is horizontal. So no
wire crosses an SRAM from north to south. The routing guides of the failed run (read back in a
scratch session) put 221 guide boxes of vertical layers right across the body of search SRAM B,
for nets such as ``bank_b_data[24]``, whose driver stood in the channel between the search SRAMs
and whose loads stood in the row shifters below search SRAM B. The global router had pushed those
nets straight through rather than round by the side strips.

The placed database gave, for the signal nets whose pins lie in different parts of the engine
(north band N, the channel between the search SRAMs C, the strips beside them M, the south part
S): C with S 99 nets, N with S 53, C with N 25, and 190 from the channel to the strips, 132 from
the strips to the south. Every one of them has to pass a side strip of about 52 um.

The same congestion appears once the clock tree is built for another reason: the channel, walled
in by both search SRAMs, drew cells whose other pins lie beyond the SRAMs. Tile data registers, wire
buffers driving the plane SRAM's pins, leaf buffers of the lanes' clock and the tree's delay
buffers were placed in it (net ``tile_data_q[26]`` from an input buffer at the north edge to its
flop in the channel; ``delaynet_0_core_clk`` from the channel to a buffer 285 um north).

3 Trials at global route
========================

Each trial ran in a scratch copy of the repository on the same synthesized netlist, with global
routing at the flow's layer adjustments; none of them is kept.

============================================  ===============  ==========  ====================
Floorplan                                     Database         Overflow    Note
============================================  ===============  ==========  ====================
700 um core, no corridors                     placed           1,370
700 um, cell-free corridors beside the pair   placed           1,274       Metal4 999, over B
760 um, cell-free corridors (soft blockage)   placed           34          one net across A
760 um, corridors                             clock tree       3,055       channel crowded
760 um, channel 80 um                         clock tree       1,224
760 um, channel 60 um, channel region         clock tree       457         cells still in it
760 um, channel cells fixed at the pins       clock tree       8,512       hold and delay
                                                                           buffers pushed
                                                                           across the SRAMs
760 um, search SRAMs back to back             clock tree       0           no walled-in logic
760 um, back to back, hard corridors          clock tree       0
============================================  ===============  ==========  ====================

Lower region adjustments for Metal2 in the corridors (0.15 and 0.30) made the 700 um case worse
(1,905 and 2,082), since the router multiplies them with the layer's own.

4 Fix
=====

The search SRAMs stand back to back with their pins outward: search A in MX with its pins toward
the band above it, search B in R0 with its pins toward the row shifters below it, 20 um apart
(two halos), with no logic walled in between. The engine core is 760 um wide, and the strips
beside the pair, about 82 um each from the core edge to the SRAM's edge, carry no cells. The
search reads of bank A and the writes of bank B pass the pair in those corridors. This is case P1
of the Sabarmati-XCORR Design Review.

5 Routed engine
===============

The flow from the synthesized netlist to GDS (commit of this record), with the clock tree, repair
on the global route's parasitics, fill before detailed routing and antenna repair after it:

====================================  ===================================================
Item                                  Value
====================================  ===================================================
Core                                  759.84 x 1,432.62 um
Cells after routing                   22,091 (375,209 um2), utilization 56.6%
Global route after the clock tree     0 overflow
Repair on the global route            setup -0.436 to +0.067 ns (8 resized, 1 buffer);
                                      hold -0.165 ns to met, 89 hold buffers
Detailed route                        0 violations after 3 rounds of antenna repair
                                      (6 nets, then 1, then 0)
Timing on extracted parasitics        setup +0.051 ns (slow), hold +0.051 ns (fast),
                                      nominal extraction rules of the flow
Route stage                           502 s on 8 threads, 2.5 GB
====================================  ===================================================

Wire length by layer: Metal2 to Metal5 as in ``5_route.log``; no wire on TopMetal1 or TopMetal2.
The layout picture ``xcorr_engine_route.png`` is saved from the final database of sign-off run 5,
at 2.4 um a pixel. Sign-off's own figures of the later databases are in
the sign-off record of the engine.

.. figure:: xcorr_engine_route.png

   Routed engine, route stage of the clean build of 607787c: plane SRAM, the two search SRAMs back
   to back with their corridors, lanes, base SRAM.
