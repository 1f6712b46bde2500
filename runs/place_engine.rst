=================================
Run record: engine placement
=================================

The engine is placed on a 709.44 x 1,561.14 um die at 52% starting utilization, with the SRAM
stack of the specification (plane SRAM north, search A and B around the register channel, base
SRAM south with the broadcast register at its pin centre). Timing is read after placement with
estimated parasitics at the slow corner (1.08 V, 125 C), 5% derates and 3% setup uncertainty.

The first run at 16 lanes missed by 0.645 ns (60 endpoints): the lanes' base-pixel registers had
been merged into one flop, so the broadcast tree sat in the multiply stage. Mapping each lane on
its own removed that path, and the 12-lane netlist then placed at -0.098 ns with repair_design
alone. Adding setup repair (repair_timing with a 0.10 ns margin) after the electrical repair gave
the current figure.

==========================  ==========  ==========  ========  =============  ============
Run                         WNS (ns)    TNS (ns)    failing   placed cells   utilization
==========================  ==========  ==========  ========  =============  ============
16 lanes, merged registers  -0.645      -21.137     60        23,018         53.0%
12 lanes, repair_design     -0.098      -0.098      1         about 19,600   52.9%
12 lanes, repair_timing     +0.374      0           0         19,715         52.9%
==========================  ==========  ==========  ========  =============  ============

The scan chains are stitched after the first global placement in placement order: 18 chains of
164 or 165 flops in each engine. A trial that also stripped the rebuffer chains of setup repair
lost slack here (-0.269 ns), so that step is kept for the top only.

Not run: clock tree, routing and hold repair of this netlist; global-route overflow is therefore
not known.
