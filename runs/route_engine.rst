===================================
Run record: first engine route
===================================

The placed engine (commit 3e2039c, 12 lanes) was taken through the clock tree and into global
routing with the flow's ``run_cts.tcl`` and ``run_route.tcl``, to see where routing stands before
the first full pass.

The clock tree stage built one tree from the core_clk pin through the clock gates, with leaves of
eight sinks at most. After propagation and repair at the slow corner, setup slack was +0.159 ns
with no failing endpoint, and hold repair inserted 531 buffers (517 endpoints had failed hold).
``report_clock_skew`` gives 1.57 ns between a flop and a clock-gate pin, which is not the skew
between registers.

Global routing stopped with congestion::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    Metal2     71018    37774     53.19%       1 /  3 /   597
    Metal3    131727    53341     40.49%       3 /  1 /   122
    Metal4    181689    40019     22.03%       1 /  4 /  1302
    Metal5    218969    17679      8.07%       2 /  1 /    13
    [ERROR GRT-0116] Global routing finished with congestion.

The usage is low on average, so the overflow is local. The congestion report puts it in the
rows of search SRAM B (y from 886 to 1,005 um), right across the width. The SRAMs block Metal1 to
Metal3 whole and Metal4 in part, and the engine routes no higher than Metal5, so a first reading
was that the nets from the register channel between the search SRAMs to the lanes below search
SRAM B were squeezed through the two side strips of about 47 um.

A trial in a scratch build widened the core to 800 um (side strips of about 100 um, core height
1,360.8 um at 52.8%). It placed at +0.405 ns and built its tree at +0.191 ns, but global routing
overflowed as much as before::

    Metal2     71370    39182     54.90%       1 /  2 /   707
    Metal3    132198    55290     41.82%       4 /  1 /   611
    Metal4    182467    47392     25.97%       1 /  2 /   600
    Metal5    219375    22587     10.30%       4 /  0 /    86
    Total                                     10 /  5 /  2004

The report of that trial puts the overflowing gcells over the bodies of both search SRAMs
(y from 741 to 1,019 um, with no overflow in the side strips), as horizontal congestion with a
capacity of 0, on nets such as the search data (``bank_a_data[35]``) and a clock delay net.
So wider side strips alone were not enough, and the width stays at 700 um.

Two more readings settle the cause. Removing every Metal5 strap of the power grid before global
routing (a scratch session on the same database, nothing saved) left the overflow at 2,086, so the
macro grid is not it. The SRAM's LEF obstructs Metal4 with one rectangle across its full
596.48 um width, besides the supply pins, and obstructs Metal1 to Metal3 whole. With signals
limited to Metal5, no net can cross a search SRAM in the vertical direction, and only Metal5 is
left horizontally over it. The engine's stack of three SRAMs across the width (plane, search A,
search B) therefore sends every net between the north pins, the register channel and the lanes
through the side strips, and around the SRAMs' edges.

The next step is a change to the engine's floorplan: the SRAMs flush against one side with a
logic corridor on the other, or the search SRAMs turned so that corridors run between them. Either
changes the plan's engine floorplan (macro order and orientation), so it gets the same review as
any change of the architecture before it is made.

Not run yet: detailed routing, antenna repair, fill and GDS.
