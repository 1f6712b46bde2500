==============================
Run record: top placement
==============================

The top is placed on a 3,243.36 x 2,162.16 um die (ratio 1.500) with the four engines as
abstracts of the placed engine, in a row under a north band that holds the top's logic, its two
SRAMs and the pass-through corridor. Timing is read after placement with estimated parasitics at
the slow corner, 5% derates and 3% setup uncertainty, on the engines' slow Liberty views.

The first run used electrical repair alone and missed by 8.47 ns on 979 endpoints. The path report
showed chains of ``sg13g2_buf_1`` that ``repair_design`` had built on select nets of the row-address
setup in the tile fetch::

    -8.47   slack (VIOLATED)   u_tile_fetch.u_request.s1_stream[0] -> setup_frame[13]
     1.04    fanout6790/X (sg13g2_buf_1)   1.65  fanout6512/X (sg13g2_buf_1) ...

Setup repair after placement removed most of it. What was left came from the design, and each
cause was fixed where it arose:

- ``scan_in`` carried an 8.0 ns input delay against core_clk in functional mode, longer than the
  period. The board holds those pins, but the kit's Liberty times the SI pins whatever scan_en is,
  so they now have the read port's 3.0 ns budget.
- The fit's ``ratio*range`` adder took its operand through the separation-index multiplexer, and
  setup repair strung 40 rebuffer cells on a side path of it
  (``rebuffer7625`` to ``rebuffer7589``). The fit now holds the selected separation's fields in a
  SELECT state, and placement removes rebuffer chains and repairs by sizing alone (top only,
  since it cost the engine 0.64 ns).
- The sequencer's grid-end compares sat on the issue path (-0.93 ns): they are registered, which
  is safe because the column and row move only in ISSUE, at least eight cycles apart.
- The fit added ``k*d`` through the index multiplexer and two adders in one cycle (-1.13 ns): the
  weighted value is held and added in the first product step.
- The row-address walk picked a stride bit through a 16:1 multiplexer (-0.95 ns): it now shifts a
  copy of the stride.
- The band is 3.2 mm wide, so the second global placement (after the chains are stitched) is
  timing driven at the top.

The following table gives the runs in order.

==============================================  ========  ========  =======
Run                                             WNS (ns)  TNS (ns)  failing
==============================================  ========  ========  =======
repair_design only                              -8.473    -2193.3   979
with repair_timing (trial on the same netlist)  -2.286    -32.9     70
repair_timing, scan_in budget 3.0 ns            -2.520    -68.2     107
SELECT state, rebuffer chains removed           -0.927    -21.9     50
registered grid ends (placement moved)          -1.130    -42.3     102
held k*d, stride shift, timing-driven           +0.047    0         0
==============================================  ========  ========  =======

The last run has axil_clk +0.967 ns, pix_clk +1.296 ns and s_axil_aclk +6.645 ns, 33,667 placed
cells and 77.7% utilization of the core with the engines counted as macros. Placement took 286 s
on 4 threads. The 18 chains hold 418 or 419 of the top's flops each, so a whole chain holds
about 1,075 flops.

Not run: clock trees, routing, hold repair and extraction, so global-route overflow, hold slack
and the port budgets after the tree are not known. The outer TopMetal2 taps do not fall on a
channel on this die (see the specification, power grid).
