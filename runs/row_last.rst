=================================================
Run record: release 1.3, ROW_LAST by a metal ECO
=================================================

Release 1.3 adds CTRL.ROW_LAST to the top of release 1.2 with seven of its spare cells, wired in
metal on the top's final database (Sabarmati-XCORR Specification, Section 14). The layout script
is eco/row_last/layout.tcl, run by ``make row-last-final`` on the top's final database of the clean
build of commit 607787c, and the change's sign-off configuration is
signoff/xcorr_top-row_last.toml. This record gives the trial runs, the spares and wires that the
change used, its frozen figures, the clock join and the timing before and after.

1 Trial runs
============

The first trial (eco1) routed clean, but its report showed two wrong choices, and its timing report
read the flow's constraints without the built tree.

- The chain walk stopped at the first hold delay cell on a link, since it followed a buffer only
  when it was the net's sole load, so the script counted a chain of 2 flops and took a link
  between two core_clk registers of the sequencer for the new flop, whose clock is the AXI4-Lite
  clock. The walk now follows every buffer, the link must join two registers of the new flop's
  own clock tree, and the chain is counted with the engine's four segments from the engine's
  scan order view.
- The scan enable tree's nearest net with room was the scan_en port net itself, three loads at
  the die's edge. Flat timing of that trial on its database read u_engine2's shift window 0.19 ns
  later at the slow corner, because the rerouted port net ran beside scan_clk_engine2 and added
  0.11 pF of coupling to it. Port nets are no longer candidates, and the flop takes a buffer of
  ENABLE's own scan enable tree.
- Its report of the top's timing before the change read WNS -2.397 ns, because the script set
  the built-tree flag after reading the constraints. It is now set before, as in the flow's final
  stage, and the report reads the final stage's -0.702 ns (the flow's own SDC, whose scan inputs
  are not held, as noted for release 1.2).

The second trial (eco2) made the choices of Section 2 and routed with 0 violations after the
router's fifth round. ``make row-last-final`` with the layout script of commit 02abe9f then built a
database equal to eco2's byte for byte (md5 21099d64b1d2), on 8 threads.

2 Spares and wires
==================

The script found the nets by query and printed what it used (6_final_row_last.txt):

.. code-block:: text

   CTRL.ENABLE register enable$_DFFE_PN0P_ on clknet_leaf_28_top_axil_clk; write enable (active low) _18723_
   s_axil_rdata[1] register s_axil_rdata\[1\]$_DFFE_PN0P_; image (active low) _11851_, read strobe (active low) net18631
   decodes: araddr[3:0] == 0 on _11854_, araddr[7:4] != 0 on _11054_
   flop spare_c29_sdfrbpq_2_0 at 1598.4 1831.41; clock leaf clknet_leaf_45_top_axil_clk (6 loads) driven by clkbuf_leaf_45_top_axil_clk, 68.3 um
   reset net18509 (4 loads), scan enable net21740 (7 loads)
   scan link pending_threshold_ratio\[0\]$_DFFE_PN0P_ -> pending_prev_base\[12\]$_DFFE_PN0P_, detour 28.3 um; chain 10 grows from 1081 to 1082 flops (425 at the top)

The spares lie in three clusters of the band: c29 (flop and mux, near x = 1,598 um, y = 1,831 um),
c30 (the read-back gates, near 1,600 um, 1,990 um) and c34 (the descriptor gates, near 1,800 um,
1,965 um). The seven new nets, with their routed length and layers from
``make row-last-record`` (6_final_wires.txt), are given in the following table.

=======================  ==========  ==================================================
Net                      Length      Layers (um)
=======================  ==========  ==================================================
row_last                 456.2 um    Metal2 3.8, Metal3 264.2, Metal4 188.3
row_last_next            8.7 um      Metal2 3.4, Metal3 5.3
row_last_read_n          26.1 um     Metal2 5.9, Metal3 20.2
row_last_read_keep       32.8 um     Metal2 1.3, Metal3 31.5
row_last_image_n         100.6 um    Metal3 32.1, Metal4 68.5
descriptor_last_row_n    23.2 um     Metal2 2.5, Metal3 20.6
descriptor_last_row      742.4 um    Metal2 60.5, Metal3 681.9
=======================  ==========  ==================================================

descriptor_last_row is long because the descriptor entries lie 600 um east of the sequencer's
flags, as descriptor_last's entries already did in release 1.2. No wire reaches Metal1, TopMetal1
or TopMetal2.

3 Frozen figures
================

Sign-off's frozen check compares the change's final database with release 1.2's. The figures are
given in the following table.

=================  ========  ======  ==================================================
Figure             Goal      Value   Note
=================  ========  ======  ==================================================
cells_added        0         0
cells_removed      0         0
cells_moved        0         0
cells_resized      0         0
nets_rerouted      52        32      26 nets joined, and 6 neighbours moved by the router
=================  ========  ======  ==================================================

The router moved the wires of _06222_, _12009_, net17176, net27332, net28761 and
pending_cols[2], which the change does not join, to make room for the new wires. Ports, pins, pin
order, outline, placement and base layers are unchanged, and the clock tree differs only by
spare_c29_sdfrbpq_2_0 on clknet_leaf_45_top_axil_clk, the exception that the configuration
names.

4 Clock join
============

``make row-last-record`` times the leaf at each corner, one session each, on release 1.2's
database and extraction and on the change's. The new sink arrives with its leaf, inside the
window of the AXI4-Lite clock's registers, which keeps its spread of 0.149 ns at the slow corner.
Flat timing of the engines with the changed top (``make flat-timing-row-last``) read the top
group's skew as 0.525 ns at the slow corner and 0.228 ns at the fast one, against 0.526 and
0.228 ns for release 1.2, and 7,649 registers in the group against 7,648.

=============================  ====================  ====================
Item                           Slow corner           Fast corner
=============================  ====================  ====================
Leaf sinks, before             5.230 to 5.232 ns     2.180 to 2.182 ns
Leaf sinks, after              5.242 to 5.244 ns     2.185 to 2.186 ns
New sink                       5.244 ns              2.186 ns
Leaf load, before and after    38.0 and 49.9 fF      37.8 and 48.2 fF
Leaf slew, before and after    0.049 and 0.058 ns    0.022 and 0.025 ns
axil_clk window, before        5.096 to 5.245 ns     2.126 to 2.192 ns
axil_clk window, after         5.100 to 5.249 ns     2.128 to 2.194 ns
=============================  ====================  ====================

5 Timing before and after
=========================

Sign-off timed the change's database on a fresh extraction in every mode at the three corners. Its
figures are given against release 1.2's top, from the clean run of 607787c, in the following table.
The change moves no slack by more than 3 ps.

==============================  ==================  ==================
Sign-off figure                 Release 1.2         Release 1.3
==============================  ==================  ==================
Setup, func, slow               +0.120 ns           +0.120 ns
Setup, capture, slow            +1.979 ns           +1.975 ns
Setup, shift, slow              +4.221 ns           +4.221 ns
Hold, func, fast                +0.057 ns           +0.057 ns
Hold, shift, fast               +0.055 ns           +0.055 ns
Hold, capture, slow             +0.165 ns           +0.162 ns
Clock skew, slow                0.501 ns            0.500 ns
Port skew                       0.267 ns            0.267 ns
==============================  ==================  ==================

The new paths have wide margins. On the flow's own extraction the worst setup path through the
flop's output runs to u_fit.entries[70] through the o21ai and the inverter over the 742 um net,
with 5.17 ns of slack at the slow corner, and the worst hold path into its D pin, from
s_axil_awaddr[6] through the write enable and the mux, has 0.23 ns at the fast corner
(6_final_row_last_paths.txt).

6 Checks on the change's database
=================================

Before the clean run, sign-off of the change's configuration ran twice on the database of
Section 1, in the developers' build of the clean run of 607787c:

- ``--only logic,timing,layout,decks``: every check passed but macros, which stopped on a source
  file that the bench's ``make row-last-src`` was writing at the same moment. DRC and LVS passed
  here.
- The whole configuration: 28 checks passed, among them bench (21 of 21), coverage, mutants,
  gatesim (24 of 24), equivalence, rtl, frozen, goals, slack (57 of 57) and ir. DRC stopped
  because the kernel's out-of-memory killer ended one of its KLayout decks (10 to 14 GB each) while
  other runs shared the machine, so make signoff now runs the change's sign-off after the top's.
  LVS and levels failed because the engine's GDS had been streamed again, by a make run started
  in this checkout with newer script dates, after the engine's sign-off had judged it. The record
  check had no row yet. The power figure read 45.72 mW, without the engines, since levels failed.

The project's checks, run by their make targets in the same build, passed. Their results are
given in the following table.

===============================  ====================================================================
Check                            Result on the change's database
===============================  ====================================================================
check-final                      0 misses, 7 used spares; its fault case fails as it must
check-scan-select                7,647 of 7,647 SCE pins follow scan_en; its fault case fails
flat-timing-row-last             0 misses in every mode; capture hold +0.015 ns (fast)
ir-shift                         VDD 0.641%, VSS 0.668% at 190.0 mW (estimate, as for release 1.2)
netsim-xstate                    66,948 checks, no unknown control output
netsim-shift                     18 chains of 1,080 to 1,085 flops at both corners, capture response
                                 equal to the reference (3,930 s)
netsim-bist                      all 18 SRAMs pass March C- in 2,576 core_clk cycles
handoff and check-handoff        37 of 37 views read back; the fault case with the full spare list
                                 fails as it must
===============================  ====================================================================

7 Clean run
===========

One ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone, with build/ a link to an empty
folder under /var/cache, builds both levels, the change and every check. It was started at
commit 991b4fb. While it routed the top, before its check phase began, the clone was moved to
commit d74a2f3, which differs from 991b4fb only in the order of make signoff's steps (the
change's sign-off after the top's), the spare record's section 7 and its trace script. Make reads
the Makefile again for the check phase, so the run's checks follow d74a2f3, and every database
that it had built by then comes from files that are equal in both commits. An earlier start at
commit fa422dc was stopped after 30 minutes to add the change's views to ``make handoff``.

The run ended with status 0 after 4 h 44 min, and make printed "signoff: every step passed".
Every stage database equals the corresponding one of release 1.2's clean build byte for byte (the
engine's final database 111c1071, the top's clock tree 56045c99, route 47af2d51, ECO f1506bdd and
final cda3de88), and the change's final database equals the developers' build (21099d64b1d2). The
sign-off verdicts and the project's checks are given in the following table.

==================================  ====================================================================
Step                                Result
==================================  ====================================================================
signoff xcorr_engine                SIGNOFF PASS, 28 checks
signoff xcorr_top                   SIGNOFF PASS, 29 checks; setup +0.120 ns, hold +0.055 ns
signoff xcorr_top-row_last          SIGNOFF PASS, 30 checks, frozen and goals among them; setup
                                    +0.120 ns, hold +0.055 ns, 151.40 mW; cells 0 added, removed,
                                    moved or resized, 32 nets rerouted
check-final, both tops              0 misses; hold buffers 4.65% of the top's cell area
check-scan-select, both tops        0 misses
flat timing, both tops              0 misses; top group skew 0.526 and 0.525 ns (slow)
shift IR, both tops                 pass (estimates, as for release 1.2)
netlist xstate, shift, BIST         pass at every level and on the change; the top's and the change's
                                    shift runs passed at both corners (3,674 and 3,440 s)
hand-off                            72 of 72 (base levels) and 37 of 37 (the change)
fault cases                         each failed as it must
==================================  ====================================================================

runs/signoff.csv gains the change's rows from this run, and the base levels' rows are unchanged.
``signoff run --release`` was not run on the three configurations, so release 1.3 is not signed
off.

8 Status
========

Release 1.4 builds ROW_LAST from the RTL with the rest of the top and lays out both levels again
(run record of release 1.4). The patches, the layout script and the change's sign-off
configuration stay in eco/row_last, outside make and CI, and run at commit 94c34c2, whose make
builds release 1.3. The configuration is now eco/row_last/xcorr_top-row_last.toml; at commit
94c34c2 it is signoff/xcorr_top-row_last.toml.
