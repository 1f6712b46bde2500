=============================
Sabarmati-XCORR Design Review
=============================

1 Review Cases
==============

The plan of Sabarmati-XCORR was reviewed twice before implementation by working concrete cases
through it step by step. The first review gave cases R1 to R13. The second review of the plan, made
with the fixes of the first in place, gave cases S1 to S6. The first full pass of the layout then
gave case P1, a change of the engine floorplan, which was reviewed in the same way. Every case is
fixed in the Sabarmati-XCORR Specification and the Sabarmati-XCORR Interface. The following table
gives each failing case, its severity, the fix and the test or run that covers it.

+------+------------------------------------+----------+------------------------------------+--------------------------+
| Case | Failing case                       | Severity | Fix                                | Covered by               |
+======+====================================+==========+====================================+==========================+
| R1   | Refill missed the window budget.   | serious  | Rows are released as the passes    | Bench run workload, with |
|      | The last pass holds search rows 14 |          | finish with them, and the next     | FIGURE cycles_per_window |
|      | to 45, the base SRAM takes one     |          | window is written behind them      | against 272,000 / LANES  |
|      | word per cycle and only 4 bursts   |          | under credits into a ring of       | and the memory model at  |
|      | were outstanding, so 16 lanes      |          | search slots. The fetch queues up  | 32 cycles.               |
|      | needed 17,010 cycles against       |          | to 16 rows ahead of the byte       |                          |
|      | 17,000 and 24 lanes 11,850 against |          | aligner, against an assumed        |                          |
|      | 11,333.                            |          | latency of up to 32 cycles. The    |                          |
|      |                                    |          | budget, redone at 12, 16 and 24    |                          |
|      |                                    |          | lanes, has no refill tail left.    |                          |
+------+------------------------------------+----------+------------------------------------+--------------------------+
| R2   | A row burst crossed a 4 KB         | serious  | A row that crosses a 4 KB boundary | Bench run straddle. The  |
|      | boundary. With a stride of 1,280   |          | is split into two bursts, counted  | memory model flags any   |
|      | bytes and a window at x = 240,     |          | in the budget.                     | crossing in every run.   |
|      | base row 3 covers bytes 4,080 to   |          |                                    |                          |
|      | 4,111.                             |          |                                    |                          |
+------+------------------------------------+----------+------------------------------------+--------------------------+
| R3   | The four separations measured      | serious  | Both tiles are centred on the      | Bench run gradient.      |
|      | different particles, because only  |          | window at time t. The base tile is |                          |
|      | the search tile was offset. At 6   |          | offset by minus and the search     |                          |
|      | pixels per frame and a gradient of |          | tile by plus the rounded product   |                          |
|      | 0.02 per frame the fit gave 6.40   |          | of k and the predictor, and d_k    |                          |
|      | for 6.00.                          |          | counts the offset twice.           |                          |
+------+------------------------------------+----------+------------------------------------+--------------------------+
| R4   | The predictor was undefined after  | serious  | A valid flag per column in         | Bench run seeded. Four-  |
|      | reset and spoiled by invalid       |          | flip-flops, cleared by reset and   | state simulation of both |
|      | windows. Random SRAM contents made |          | at each frame start, a SEED        | final netlists from      |
|      | the first addresses unknown, a     |          | register, write-back only with a   | reset, which passes      |
|      | start from zero at 5 pixels per    |          | valid separation, and an empty     | (runs/netsim.rst).       |
|      | frame gave no valid separation,    |          | mask giving validity 0 with the    |                          |
|      | and an empty mask had no           |          | predictor velocity.                |                          |
|      | reciprocal.                        |          |                                    |                          |
+------+------------------------------------+----------+------------------------------------+--------------------------+
| R5   | The predictor was read before the  | serious  | Offsets are latched once per       | Bench runs narrow,       |
|      | window above had written it. In a  |          | window before its first request,   | workload, wide and       |
|      | one-column grid the offset         |          | the window below waits for the     | registers.               |
|      | depended on read latency, and over |          | window above (completed by S1),    |                          |
|      | 256 columns an entry could be      |          | and GRID_SIZE takes 1 to 256       |                          |
|      | overwritten before it was read.    |          | columns with SLVERR otherwise.     |                          |
+------+------------------------------------+----------+------------------------------------+--------------------------+
| R6   | A frame change raced the prefetch, | serious  | Pending and active register sets,  | Bench run frames.        |
|      | so software had no safe moment to  |          | with the pending set adopted at a  |                          |
|      | rewrite a single set of frame      |          | frame start and shown in STATUS    |                          |
|      | bases.                             |          | (completed by S5 and S6).          |                          |
+------+------------------------------------+----------+------------------------------------+--------------------------+
| R7   | scan_en could cut the last shift   | serious  | Group clocks are the OR of the     | Netlist shift simulation |
|      | pulse, because u_engine1 clocked   |          | functional and the shift clock,    | with a shift, capture    |
|      | 22 ns after the single shift clock |          | and scan_en and test_mode change   | and shift sequence at    |
|      | pin at the slow corner.            |          | only while every clock is stopped  | both corners, which      |
|      |                                    |          | low. With S3 the last group's edge | passes at both levels    |
|      |                                    |          | comes at 16 ns of the tester       | (runs/netsim.rst).       |
|      |                                    |          | cycle.                             |                          |
+------+------------------------------------+----------+------------------------------------+--------------------------+
| R8   | The stagger was sized at one       | serious  | Replaced by the fix of S3. The     | Stagger check of flat    |
|      | corner. Delay cells are 2.3 times  |          | stagger now comes from the tester, | timing at both corners   |
|      | slower at the slow corner, and the |          | and the windows are measured with  | (runs/flat_timing.rst).  |
|      | 5% derates ate into the 1.5 ns     |          | the sign-off derates at both       |                          |
|      | gaps.                              |          | corners, the wrap-around pair      |                          |
|      |                                    |          | included.                          |                          |
+------+------------------------------------+----------+------------------------------------+--------------------------+
| R9   | Functional paths between groups    | serious  | Shift-mode false paths from        | Shift-mode sign-off      |
|      | failed hold in shift, by about 2.4 |          | functional registers to D pins in  | timing at both levels    |
|      | ns at the fast corner and 22 ns at |          | other groups, with the reason that | and flat timing. The     |
|      | the slow one into u_engine4,       |          | scan_en selects SI, in the         | flow times functional    |
|      | because the kit's scan flops check |          | sign-off and flow constraints. SI  | setup again after each   |
|      | D unconditionally. Hold repair     |          | links stay timed.                  | test-mode hold repair    |
|      | would have broken the 133 MHz      |          |                                    | (flow/lib/modes.tcl).    |
|      | paths.                             |          |                                    |                          |
+------+------------------------------------+----------+------------------------------------+--------------------------+
| R10  | Scan port registers were clocked   | serious  | With S3 each scan port is timed    | Sign-off timing of the   |
|      | 10 to 22 ns apart, and timing from |          | against the shift clock pin of its | top in shift mode.       |
|      | the mean arrival hid the race at   |          | own group, scan_in against         |                          |
|      | the chain entry.                   |          | scan_clk_engine1 and scan_out      |                          |
|      |                                    |          | against scan_clk_top, and the      |                          |
|      |                                    |          | entry delay is sized against that  |                          |
|      |                                    |          | pin.                               |                          |
+------+------------------------------------+----------+------------------------------------+--------------------------+
| R11  | The band's area left out the       | minor    | The band height is the top's       | Floorplan check of       |
|      | pass-through corridor and came to  |          | synthesized area at 52% plus 60 um | utilization, and the     |
|      | about 74% in a 260 um band after   |          | of corridor, 535.66 um at the      | placed databases of the  |
|      | tree and repair.                   |          | first placement.                   | top                      |
|      |                                    |          |                                    | (runs/place_top.rst).    |
+------+------------------------------------+----------+------------------------------------+--------------------------+
| R12  | Search reads reach 0.56 per cycle  | minor    | Even search rows in bank A and odd | Bench run workload at    |
|      | at 16 lanes and 0.84 at 24, which  |          | rows in bank B.                    | the chosen LANES.        |
|      | one SRAM cannot serve alongside    |          |                                    |                          |
|      | the writes.                        |          |                                    |                          |
+------+------------------------------------+----------+------------------------------------+--------------------------+
| R13  | The Gaussian fit on the raw plane  | minor    | The plane minimum is subtracted    | Bench run subpixel.      |
|      | was biased by the pedestal. With a |          | before the logarithm.              |                          |
|      | mean intensity of 30 it gave 0.25  |          |                                    |                          |
|      | for a true fraction of 0.30.       |          |                                    |                          |
+------+------------------------------------+----------+------------------------------------+--------------------------+
| S1   | An invalid window hung the block   | serious  | The fetch of the window below      | Bench run narrow.        |
|      | on a narrow grid. In a one-column  |          | waits for the fit of the window    |                          |
|      | grid whose window (0, 0) has no    |          | above to complete, valid or not,   |                          |
|      | valid separation the entry is      |          | and then reads the flag to choose  |                          |
|      | never written, and a fetch that    |          | between the entry and the seed.    |                          |
|      | waits for the entry waits forever. |          |                                    |                          |
+------+------------------------------------+----------+------------------------------------+--------------------------+
| S2   | The divided AXI4-Lite clock could  | serious  | axil_clk is made by a clock gate   | The clock_reset          |
|      | stop high and block scan shift. A  |          | on core_clk whose enable toggles   | structure, and a shift,  |
|      | divider flop toggled by a capture  |          | every cycle, so it is low whenever | single-pulse capture and |
|      | pulse left axil_clk high, and its  |          | core_clk stops.                    | shift sequence in the    |
|      | OR group clock stuck at 1.         |          |                                    | netlist shift            |
|      |                                    |          |                                    | simulation, which passes |
|      |                                    |          |                                    | at both levels           |
|      |                                    |          |                                    | (runs/netsim.rst).       |
+------+------------------------------------+----------+------------------------------------+--------------------------+
| S3   | The stagger through a delay line   | serious  | Five shift clock ports, one per    | Stagger check of flat    |
|      | was longer than the shift period   |          | group, driven by the tester 4 ns   | timing at both corners   |
|      | at the slow corner, four steps of  |          | apart in the order top, u_engine4, | (runs/flat_timing.rst).  |
|      | 5.5 ns against 20 ns, so u_engine1 |          | u_engine3, u_engine2, u_engine1.   |                          |
|      | and the top could clock together.  |          | The 1.5 ns rule applies to the     |                          |
|      | No single step kept 1.5 ns between |          | wrap-around pair too.              |                          |
|      | all adjacent groups and the        |          |                                    |                          |
|      | wrap-around pair at both corners.  |          |                                    |                          |
+------+------------------------------------+----------+------------------------------------+--------------------------+
| S4   | Read data requested before a core  | serious  | core_rst_n must reset the frame    | Bench run resets, with   |
|      | reset were taken as new tile data  |          | store read port and the path to    | the memory model         |
|      | when the frame store was not reset |          | it, and its minimum length of 16   | dropping outstanding     |
|      | with the block.                    |          | core_clk cycles clears both.       | reads at reset.          |
+------+------------------------------------+----------+------------------------------------+--------------------------+
| S5   | A frame could start with a         | serious  | A COMMIT register that software    | Bench runs registers and |
|      | half-written set of frame bases.   |          | writes last, adoption of a         | frames.                  |
|      |                                    |          | committed set only, and SLVERR for |                          |
|      |                                    |          | writes to the pending set while it |                          |
|      |                                    |          | is committed.                      |                          |
+------+------------------------------------+----------+------------------------------------+--------------------------+
| S6   | The last window of a frame could   | serious  | A 3-bit frame counter serves as    | Bench run frames.        |
|      | set a predictor flag after the     |          | the frame tag and travels with     |                          |
|      | next frame had cleared the flags.  |          | each window, and a predictor write |                          |
|      |                                    |          | whose tag differs from the current |                          |
|      |                                    |          | count is dropped. A single toggle  |                          |
|      |                                    |          | is not enough, because with four   |                          |
|      |                                    |          | windows in flight and frames of    |                          |
|      |                                    |          | one to three windows a window from |                          |
|      |                                    |          | two frames back would match it.    |                          |
+------+------------------------------------+----------+------------------------------------+--------------------------+
| P1   | The engine could not be routed.    | serious  | The search SRAMs stand back to     | Engine global route with |
|      | Signals stop at Metal5 and an SRAM |          | back with their pins outward, A    | no overflow after the    |
|      | blocks Metal1 to Metal4, so no     |          | (MX) facing north and B (R0)       | clock tree (run record   |
|      | wire crosses an SRAM from north to |          | facing south, with no logic walled | of the engine route),    |
|      | south. The channel between search  |          | in between. The engine core is     | and the floorplan check  |
|      | SRAMs A and B was walled in, and   |          | 760 um wide, and the strips beside | of orientations and      |
|      | every net from it or across the    |          | the pair are kept free of cells as | keep-outs.               |
|      | stack had two side strips of about |          | corridors of about 82 um each. The |                          |
|      | 52 um. Global routing after the    |          | engine row then fills the die's    |                          |
|      | clock tree overflowed 2,034 times  |          | width, so the outer quarter-point  |                          |
|      | at 700 um, and 2,004 at 800 um,    |          | taps fall on the outer channels.   |                          |
|      | over the SRAM bodies.              |          |                                    |                          |
+------+------------------------------------+----------+------------------------------------+--------------------------+

2 Release 1.3 Change
====================

Release 1.3 adds CTRL.ROW_LAST as a metal-only change of release 1.2's top (Sabarmati-XCORR
Specification, Section 14). The change was reviewed in the same way before its layout script was
written, with four cases worked through the RTL change and release 1.2's final netlist: a write
during a frame, a grid of one column, each reset alone, and the new flop in shift and capture. The
faults found are given in the following table, each with the case that shows it. The cases that
showed no fault are listed after it.

+------+------------------------------------+----------+------------------------------------+--------------------------+
| Case | Failing case                       | Severity | Fix                                | Covered by               |
+======+====================================+==========+====================================+==========================+
| E1   | A frame would end after its first  | serious  | The change leaves descriptor_last  | Equivalence of the final |
|      | row. In release 1.2's netlist the  |          | as it is and moves the four        | netlist with the patched |
|      | gate that forms descriptor_last    |          | entries' D pins to a net of their  | RTL, and bench run       |
|      | (last_column and last_row) also    |          | own, last_column and (last_row or  | test=frames              |
|      | feeds the sequencer's own end of   |          | ROW_LAST), built from two spares.  | (phase ROW_LAST row      |
|      | frame, since synthesis shared it.  |          |                                    | widths), whose frames of |
|      |                                    |          |                                    | two rows deliver every   |
|      |                                    |          |                                    | word.                    |
|      | ORing ROW_LAST into that net, as   |          |                                    |                          |
|      | the RTL change reads, would send   |          |                                    |                          |
|      | the sequencer to IDLE at the end   |          |                                    |                          |
|      | of row 0, so a frame of 4 x 3      |          |                                    |                          |
|      | windows would stop after 4.        |          |                                    |                          |
+------+------------------------------------+----------+------------------------------------+--------------------------+
| E2   | A write of 2 to CTRL, meant to set | minor    | The interface states that a write  | Bench run                |
|      | ROW_LAST, also clears ENABLE, so   |          | of CTRL sets both bits, and that   | test=frames              |
|      | no frame after the one in progress |          | software keeps ENABLE's value in   | (phase ROW_LAST reset    |
|      | starts.                            |          | the same write (Section 5.4).      | value): a set committed  |
|      |                                    |          |                                    | with ROW_LAST alone      |
|      |                                    |          |                                    | starts no frame.         |
+------+------------------------------------+----------+------------------------------------+--------------------------+
| E3   | The AXI4-Lite domain has no reset  | low      | The interface says so, and its     | Bench run                |
|      | of its own, so the case of a reset |          | table gives core_rst_n and         | test=resets              |
|      | of that domain alone during a      |          | pix_rst_n alone during a frame     | (phases ROW_LAST core    |
|      |                                    |          |                                    | reset and ROW_LAST pix   |
|      |                                    |          |                                    | resets).                 |
|      | frame with ROW_LAST set cannot be  |          | with ROW_LAST at 1.                |                          |
|      | driven from the ports.             |          |                                    |                          |
+------+------------------------------------+----------+------------------------------------+--------------------------+

The other cases showed no fault:

- A write during a frame reaches the windows that the sequencer issues after its accepting edge.
  ROW_LAST is a register of the AXI4-Lite clock, whose edges fall on core_clk edges, and each
  descriptor queue entry holds its window's last bit until the word leaves, so the packets change
  once and no word is lost or moved.
- With COLS = 1 the registered last_column flag stays 1, so every word carries TLAST while ROW_LAST
  is 1. The flag settles at least eight cycles before the first issue of a frame, as in release
  1.2.
- core_rst_n clears ROW_LAST with the register file, and the descriptor entries, which have no
  reset, are read only through the reset queue pointers. pix_rst_n does not reach ROW_LAST.
- In shift mode the new flop joins chain 10 between two registers of the AXI4-Lite clock, whose
  leaves lie within 0.15 ns of the new leaf, so its two new links see no more skew than the
  links around them. The chain grows from 1,081 to 1,082 flops, within 1,200, and the scan
  order view is written again. In capture mode the flop takes its next state from the same write
  enable as ENABLE.

3 Release 1.4 Engine Grid
=========================

Release 1.4 adds Metal5 straps to the engine's grid over its logic (Sabarmati-XCORR Specification,
Section 11). The grid plan was worked through on the engine's floorplan before the layout was run
again, with the cases of a strap over a rail, a strap between rails, the end of a strap at an SRAM,
the nets of the rails, and the Metal5 tracks that the straps take. The faults found are given in the
following table.

+------+------------------------------------+----------+------------------------------------+--------------------------+
| Case | Failing case                       | Severity | Fix                                | Covered by               |
+======+====================================+==========+====================================+==========================+
| G1   | The floorplan stopped. With Metal5 | serious  | pdngen builds the rails, the       | Floorplan check, grid    |
|      | straps over the rails in pdngen's  |          | TopMetal1 straps and their stacks, | items, in CI, with its   |
|      | core grid, its channel repair      |          | and the floorplan script then lays | fault case on a database |
|      | found 106 channels on Metal1       |          | each Metal5 strap over a rail of   | without the straps;      |
|      | beside the SRAMs that it could not |          | its net and a Metal1 to Metal5     | sign-off's grid, DRC and |
|      | repair (PDN-0179), because it      |          | stack at each crossing of the      | LVS checks.              |
|      | joins only layers that cross.      |          | other net's TopMetal1 straps.      |                          |
+------+------------------------------------+----------+------------------------------------+--------------------------+
| G2   | Straps that pdngen can build,      | serious  | As G1: every strap lies on a rail  | Floorplan check, item    |
|      | halfway between two rails, reach   |          | of its net and joins it at every   | joined to the rails and  |
|      | the rails only through the         |          | TopMetal1 crossing of either net.  | to TopMetal1.            |
|      | TopMetal1 straps. Every rail would |          |                                    |                          |
|      | still take its current through one |          |                                    |                          |
|      | stack every 37.8 um.               |          |                                    |                          |
+------+------------------------------------+----------+------------------------------------+--------------------------+

The other cases showed no fault:

- A strap that ran to the end of its rail would meet a Metal5 strap of the SRAM grid, which covers
  the SRAM's halo, end to end. Where the other net's SRAM strap lies within 1 um of its line the
  strap stops 1 um short.
- Rails alternate between VDD and VSS from row to row, so a strap is laid only on a rail shape of
  its own net, every tenth row boundary for each net.
- The straps take about 12% of Metal5's tracks over the logic. The routed engine had no overflow
  and no router violation, with Metal2 to Metal5 as before.
