=================================
Sabarmati-XCORR Integration Notes
=================================

1 Design
========

xcorr_top goes to chip integration as one hard block in IHP SG13G2. A band along its north edge
holds the top level's logic, its two SRAMs and the pass-through corridor, and the four instances
of the hardened partition xcorr_engine stand in a row below the band. Signals are routed on Metal2
to TopMetal1 and the supply mesh on TopMetal2, and the LEF view blocks every layer that the block
uses over its whole outline, so chip wiring goes around the block. The figures in these notes come
from one clean build of both levels at commit 607787c, the build of release 1.2, where they name
that build, and otherwise from the clean build of commit bf6be01, the build of releases 1.0 and
1.1, on which the same figure has not been taken again. Both levels are signed off (Section 11), and release 1.3 changes the top in metal alone (Section 10).

The main figures are listed in the following table.

===========  ===========================================================================
Item         Value
===========  ===========================================================================
Outline      3,243.36 x 2,162.16 um, origin at the lower left corner
Supply       VDD and VSS at 1.20 V nominal, with the SRAM array supply tied to VDD
Signal pins  902, of which 343 are on the north edge, 43 south, 257 east and 259 west
Supply taps  six per rail on TopMetal2 (Section 7.1)
Clocks       core_clk 133 MHz, pix_clk 125 MHz, five shift clocks at 50 MHz, and the
             forwarded s_axil_aclk at 66.5 MHz
Corners      slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C
SRAMs        18, two at the top and four in each engine
Scan         18 chains of 1,080 to 1,085 flops, 19,466 flops in all
===========  ===========================================================================

2 Pins
======

The pins stand on the edges that the Sabarmati-XCORR Specification, Section 10, assigns. Their
positions were read from the top's final database by ``scripts/pin_tables.py``, which writes the
tables below. Positions are in um from the die's lower left corner, along x on the north and south
edges and along y on the east and west edges. A bus row gives the span from its lowest to its
highest pin edge, and a single pin gives its centre. Metal4 pins are 0.20 um wide and 0.72 um deep, and Metal3 and Metal5 pins 0.72 um deep
and 0.20 um high. Pins stand at least 1.44 um apart on the north and south edges, and 1.26 um apart
on each layer of the east and west edges, where Metal3 and Metal5 pins share positions.

The bits of a bus are not in index order along the edge, because each pin is placed near its
register, and the LEF view gives the position of every bit. The constant outputs
(m_axi_araddr[3:0], m_axi_arlen[7:2], s_axil_bresp[0] and s_axil_rresp[0]) stand together at
118.46 to 134.50 um on the north edge, which widens the spans of their buses.

Sign-off drives every input with sg13g2_buf_4 and loads every output with 20 fF. The external
delays are given in the Sabarmati-XCORR Interface, Section 8. The AXI4-Lite budgets count from the
s_axil_aclk pin, and every budget in shift mode from its shift clock pin. The other budgets count
from the mean clock arrival at the block's port registers. The Liberty views carry the block's
clock insertion delay in their arcs, so the chip's clock tree must be balanced against those
views.

The block's input pins carry no antenna diode, and the LEF view gives no antenna areas. The chip's
wire that joins an input pin must therefore be protected on the chip's side, by a diode or a driver
joined on the layer of that wire or below it.

2.1 North edge
--------------

The north edge carries the core clock and reset, the AXI4 read master, the AXI4-Stream master and
the AXI4-Lite slave, as listed in the following table.

==================  ===  ======  ====================
Port                Dir  Layer   Span (um)
==================  ===  ======  ====================
core_clk            in   Metal4  3,120.96
core_rst_n          in   Metal4  1,512.48
m_axi_araddr[31:0]  out  Metal4  118.46 to 2,486.02
m_axi_arlen[7:0]    out  Metal4  122.78 to 2,115.94
m_axi_arvalid       out  Metal4  2,079.84
m_axi_arready       in   Metal4  2,078.40
m_axi_rdata[127:0]  in   Metal4  135.74 to 1,174.18
m_axi_rresp[1:0]    in   Metal4  1,117.82 to 1,119.46
m_axi_rlast         in   Metal4  3,240.48
m_axi_rvalid        in   Metal4  1,441.92
m_axi_rready        out  Metal4  1,444.80
m_axis_tdata[63:0]  out  Metal4  2,258.30 to 3,214.66
m_axis_tvalid       out  Metal4  2,317.44
m_axis_tready       in   Metal4  2,297.28
m_axis_tlast        out  Metal4  2,697.60
s_axil_aclk         out  Metal4  1,619.04
s_axil_awaddr[7:0]  in   Metal4  1,554.14 to 1,571.62
s_axil_awvalid      in   Metal4  1,547.04
s_axil_awready      out  Metal4  1,572.96
s_axil_wdata[31:0]  in   Metal4  1,136.54 to 1,755.94
s_axil_wstrb[3:0]   in   Metal4  1,438.94 to 1,747.30
s_axil_wvalid       in   Metal4  1,548.48
s_axil_wready       out  Metal4  1,578.72
s_axil_bresp[1:0]   out  Metal4  124.22 to 1,551.46
s_axil_bvalid       out  Metal4  1,552.80
s_axil_bready       in   Metal4  1,544.16
s_axil_araddr[7:0]  in   Metal4  1,607.42 to 1,617.70
s_axil_arvalid      in   Metal4  1,153.92
s_axil_arready      out  Metal4  1,158.24
s_axil_rdata[31:0]  out  Metal4  1,162.46 to 1,783.30
s_axil_rresp[1:0]   out  Metal4  132.86 to 1,627.78
s_axil_rvalid       out  Metal4  1,161.12
s_axil_rready       in   Metal4  1,155.36
==================  ===  ======  ====================

2.2 South edge
--------------

The south edge carries the test pins, which stand at the mouths of the three channels between the
engines, as listed in the following table. The chain inputs and scan_clk_engine1 are in the first
channel, the test controls with scan_clk_engine2 and scan_clk_engine3 in the second, and the chain
outputs with scan_clk_engine4 and scan_clk_top in the third.

================  ===  ======  ====================
Port              Dir  Layer   Span (um)
================  ===  ======  ====================
scan_clk_top      in   Metal4  2,413.92
scan_clk_engine1  in   Metal4  819.84
scan_clk_engine2  in   Metal4  1,604.64
scan_clk_engine3  in   Metal4  1,639.20
scan_clk_engine4  in   Metal4  2,422.56
scan_en           in   Metal4  1,606.08
test_mode         in   Metal4  1,607.52
scan_in[17:0]     in   Metal4  793.82 to 818.50
scan_out[17:0]    out  Metal4  2,423.90 to 2,448.58
================  ===  ======  ====================

2.3 East edge
-------------

The east edge carries the pass-through output at the height of the corridor, as listed in the
following table. The layer column gives the number of bits on each layer.

===================  ===  ==========================  ====================
Port                 Dir  Layer                       Span (um)
===================  ===  ==========================  ====================
pix_out_data[255:0]  out  Metal3 (143), Metal5 (113)  1,662.26 to 1,841.38
pix_out_valid        out  Metal5                      1,683.78
===================  ===  ==========================  ====================

2.4 West edge
-------------

The west edge carries the pass-through input with its clock and reset, as listed in the following
table.

==================  ===  ==========================  ====================
Port                Dir  Layer                       Span (um)
==================  ===  ==========================  ====================
pix_clk             in   Metal3                      1,688.82
pix_rst_n           in   Metal5                      1,690.08
pix_in_data[255:0]  in   Metal3 (142), Metal5 (114)  1,662.26 to 1,841.38
pix_in_valid        in   Metal5                      1,688.82
==================  ===  ==========================  ====================

3 Clocks
========

3.1 Functional clocks
---------------------

The block takes core_clk and pix_clk and forwards the AXI4-Lite clock on s_axil_aclk, as listed in
the following table. Setup uncertainty is 3% of each period and hold uncertainty 50 ps.

===========  ===  ====================  ==================================================
Clock        Dir  Period                Use
===========  ===  ====================  ==================================================
core_clk     in   7.518 ns (133 MHz)    engines and the top's core logic
s_axil_aclk  out  15.036 ns (66.5 MHz)  AXI4-Lite slave, high for one core_clk high phase
                                        (3.759 ns)
pix_clk      in   8.0 ns (125 MHz)      pass-through only, asynchronous to core_clk
===========  ===  ====================  ==================================================

s_axil_aclk comes from a clock gate on core_clk whose enable toggles every core_clk cycle, so
every rising edge of s_axil_aclk follows a rising edge of core_clk and the core and AXI4-Lite
domains are synchronous. The chip's AXI4-Lite master must run on s_axil_aclk as received from the
block. s_axil_aclk is low whenever core_clk is stopped low and while core_rst_n is asserted. pix_clk has
no timing relation to the other clocks, and the pass-through has no path to them.

3.2 Shift clocks
----------------

Each scan group is clocked by the OR of its functional clock and its own shift clock, so every
shift clock must be driven low outside shift mode, and core_clk and pix_clk must be held low while
shifting. A shift clock left floating or high would hold its group's clock high. In shift mode
the tester drives the five shift clocks at 20 ns (50 MHz), each pulse high for 10 ns, with the
rising edges placed as in the following table.

================  ===========  ============  ===================================  =====
Port              Rising edge  Falling edge  Group                                Order
================  ===========  ============  ===================================  =====
scan_clk_top      0 ns         10 ns         top (core, AXI4-Lite, pass-through)  1
scan_clk_engine4  4 ns         14 ns         u_engine4                            2
scan_clk_engine3  8 ns         18 ns         u_engine3                            3
scan_clk_engine2  12 ns        22 ns         u_engine2                            4
scan_clk_engine1  16 ns        26 ns         u_engine1                            5
================  ===========  ============  ===================================  =====

Scan data flow the other way, from u_engine1 to the top, so each link between groups captures
before the group that feeds it launches. The specification's rule is a gap of at least 1.5 ns
between the arrival windows of adjacent groups, the wrap-around pair included. Flat timing of the
build of bf6be01 measured 1.960 to 4.677 ns at the slow corner and 3.184 to 4.187 ns at the fast
one (Run record: flat timing). The smallest gap, from the top to u_engine4, leaves about 0.46 ns
above the rule for the tester's own skew between adjacent shift clock pins.

3.3 Mode changes
----------------

scan_en and test_mode change only while every clock is stopped low. Before a change the tester
stops core_clk and pix_clk low, which also stops s_axil_aclk low, and holds the five shift clocks
low. At the end of a shift the last pulse to fall is that of scan_clk_engine1, at 26 ns of the last
cycle. The netlist shift simulation, which passes every chain at both corners, leaves at least one
20 ns period with every clock low before and after each change of scan_en or test_mode, and the
tester must do the same, so that the change reaches every scan flop and clock gate before the next
edge.

The modes are set as in the following table.

=======  =========  =======  ====================================================================
Mode     test_mode  scan_en  Clocks running
=======  =========  =======  ====================================================================
func     0          0        core_clk, s_axil_aclk and pix_clk. The shift clocks are low
shift    1          1        the five shift clocks. core_clk and pix_clk are low
capture  1          0        core_clk and pix_clk pulses at 20 ns, s_axil_aclk at 40 ns. The shift
                             clocks are low
=======  =========  =======  ====================================================================

4 Resets
========

The block has two active-low reset pins. Each asserts its flops asynchronously and is released
through a two-flop synchronizer (two sg13g2_dfrbp_1 with the first D tied high) in every domain
that it resets. core_rst_n is synchronized on the top's core clock and on the AXI4-Lite clock, and
each engine synchronizes the top's core reset again on its own clock. pix_rst_n is synchronized on
pix_clk. The minimum lengths are given in the following table, in cycles of the domain's clock
with that clock running.

==========  ==================================  ==================  ================================
Reset       Clears                              Minimum             Set by
==========  ==================================  ==================  ================================
core_rst_n  top core and AXI4-Lite domains and  16 core_clk cycles  the frame store read port and
            the four engines                                        its interconnect
pix_rst_n   the valid bits of the two           4 pix_clk cycles    the synchronizer and the two
            pass-through stages                                     stages
==========  ==================================  ==================  ================================

Inside the block the core reset needs core_clk running while asserted only for the gate of
s_axil_aclk, whose latch takes the low enable in the next low phase of core_clk. After the release
the block needs about 8 core_clk cycles. The top's core domain leaves reset at the second core_clk
edge, the engines two edges later, and the AXI4-Lite domain at the second s_axil_aclk edge after
that clock restarts. The AXI4-Lite ready signals are first high after the third s_axil_aclk edge,
and a read or write presented earlier is accepted at the fourth. The 16 cycles are set by the frame
store side, as below. The release sequence and what each reset does alone are given in the
Sabarmati-XCORR Specification, Section 8. The two resets are independent and can overlap in any
order. Because s_axil_aclk stays low during the core reset, the AXI4-Lite master sees no clock edge
until the reset ends.

core_rst_n must also reset the frame store's read port and the interconnect between it and the
m_axi pins. The tile fetch takes read beats by count alone. It uses one ID, counts the beats of
each burst from its own ARLEN, ignores RLAST, and cannot tell a beat requested before a reset from
tile data requested after it. Every read accepted by the frame store or the interconnect before
the reset must therefore be dropped, and no beat of it may be presented on m_axi_rvalid after
core_rst_n is released. The read port and the interconnect must do this within the 16 core_clk
cycles of the minimum length, their own reset synchronization included. While the core domain is
in reset the block holds m_axi_arvalid and m_axi_rready low.

In shift and capture, test_mode bypasses the synchronizers and the reset pins act on the flops
directly, so the tester holds both resets high while it shifts and captures. When leaving test
mode, with every clock low, scan_en and test_mode return to 0 and both resets are applied at their
minimum lengths, because the state after a test is arbitrary.

5 Scan Test
===========

5.1 Chains
----------

The block has 18 chains. Chain i runs from scan_in[i] through chain i of u_engine1, u_engine2,
u_engine3 and u_engine4, then through chain i of the top's own segment and a gate that test_mode
holds open, to scan_out[i]. scan_out is 0 whenever test_mode is 0. The lengths are given in the
following table.

===================================  ===========  ===========  =====
Chains                               Each engine  Top segment  Total
===================================  ===========  ===========  =====
0, 4, 9, 13                          164          424          1,080
1 to 3, 6 to 8, 10, 12, 14 to 16     164          425          1,081
5, 11, 17                            165          425          1,085
===================================  ===========  ===========  =====

The order is in each level's scan chain order file (6_final_scan_order.txt, 2,955 flops for the
engine and 7,646 for the top segment). It holds one line per flop with the chain input, the
position (0 nearest the input) and the flop's instance name. The engine's file names its chains by
its scan_in[i] pins and its flops by their names inside the engine, so each engine instance adds
its own prefix (u_engine1/ and so on). The top's file names its chains by u_engine4/scan_out[i].

5.2 Tester sequence
-------------------

A pattern is applied in the following steps. Times are within the 20 ns tester cycle of
Section 3.2.

1. With every clock low, test_mode goes to 1, and one 20 ns period later scan_en goes to 1. Both
   resets are held high.
2. The load takes at least 1,085 cycles (21.7 us), the length of the longest chain. The first bit
   of each chain is on scan_in before the first cycle. scan_in changes 0 to 8 ns after the rising
   edge of scan_clk_engine1 (from 16 ns of one cycle to 4 ns of the next), which is the input
   budget against that pin.
3. After the last pulse of scan_clk_engine1 has fallen and with every clock low, scan_en goes to 0.
4. One or more capture pulses are applied on core_clk and pix_clk at 20 ns, with the shift clocks
   low. s_axil_aclk follows core_clk at half the rate and stops low with it.
5. With every clock low, scan_en returns to 1.
6. The unload shifts as in step 2 and overlaps the load of the next pattern. The bit of the last
   flop of each chain is on scan_out before the first unload cycle, and each scan_clk_top edge
   brings the next. The tester strobes scan_out from 12 ns after the rising edge of scan_clk_top
   until the next one, which is the 8 ns output budget with a hold of 0.

The netlist shift simulation on the final netlists of the build of bf6be01 saw scan_out settle
5.81 to 6.85 ns after the scan_clk_top edge at the slow corner and 2.41 to 2.74 ns at the fast
one, and every chain shifted clean at both corners (Run record: netlist simulations, section 10).

6 Memory Test
=============

A March C- test of all 18 SRAMs runs in functional mode on core_clk and is controlled through the
AXI4-Lite registers in the following table. Bits not listed read 0.

=======  ============  =====  =========  ====================================================
Address  Register      Bits   Field      Meaning
=======  ============  =====  =========  ====================================================
0x10     MBIST_CTRL    0      START      writing 1 starts the test, and the bit reads 1 until
                                         the test has ended
0x14     MBIST_STATUS  0      DONE       1 when a test has ended, cleared when the next one
                                         starts and by core_rst_n
0x14     MBIST_STATUS  1      FAIL       1 when any SRAM failed, valid while DONE is 1
0x14     MBIST_STATUS  25:8   FAIL_SRAM  one bit per SRAM, 1 for a failed SRAM, valid while
                                         DONE is 1
=======  ============  =====  =========  ====================================================

The bits of FAIL_SRAM are assigned as in the following table.

========  =========================================
Bit       SRAM
========  =========================================
8         top predictor
9         top result queue
10 to 13  u_engine1 base, search A, search B, plane
14 to 17  u_engine2 base, search A, search B, plane
18 to 21  u_engine3 base, search A, search B, plane
22 to 25  u_engine4 base, search A, search B, plane
========  =========================================

The test is run in the following steps.

1. Make sure no frame is in progress (STATUS.BUSY at 0x08, bit 0, reads 0) and no committed set
   waits with CTRL.ENABLE set. A write of 1 to START is refused with SLVERR while STATUS.BUSY is
   1, while START reads 1, or while CTRL.ENABLE and COMMIT both read 1.
2. Write 1 to MBIST_CTRL with s_axil_wstrb[0] set. The response is OKAY.
3. Poll MBIST_CTRL until START reads 0.
4. Read MBIST_STATUS. DONE is 1, and FAIL at 0 means that every SRAM passed. Otherwise FAIL_SRAM
   names each SRAM that failed.

One controller in the top and one in each engine run the six March elements on all SRAMs together,
10 operations per word, which is 2,560 core_clk cycles plus the last compares. With the engines' pin
flops and the report through the AXI4-Lite domain, START reads 0 from the 1,286th s_axil_aclk edge
after the START write's accepting edge, 2,572 core_clk cycles or 19.34 us later (Sabarmati-XCORR
Interface, Section 5.2). The test destroys the SRAM contents. It runs only while no frame is busy, a
set committed during the test waits for its end, and the bench starts a frame right after the test
without a reset. core_rst_n stops a running test and clears both registers.

7 Power
=======

7.1 Supply taps
---------------

Supply enters at six taps per rail on TopMetal2, at the quarter points of the width on the mesh
pair nearest the north edge and the one nearest the south edge. The tap positions of release 1.5
were read from the floorplan database, whose grid the later stages keep, and are given in the
following table. Each tap is 10 um wide and as high as its
14 um strap.

====  =====  ===============================  =====================
Rail  Edge   Tap centres, x (um)              Tap span, y (um)
====  =====  ===============================  =====================
VDD   north  810.84, 1,621.68, 2,432.52       2,117.16 to 2,131.16
VSS   north  810.84, 1,621.68, 2,432.52       2,098.16 to 2,112.16
VDD   south  810.84, 1,621.68, 2,432.52       35.68 to 49.68
VSS   south  810.84, 1,621.68, 2,432.52       16.68 to 30.68
====  =====  ===============================  =====================

The taps stand inside the outline, on the mesh straps, which are horizontal on TopMetal2 and run
nearly the whole width. On the north edge the VDD strap lies outside the VSS strap, and on the
south edge the VSS strap lies outside the VDD strap. A TopMetal2 feed from beyond the outline
therefore reaches the outer rail's taps directly (VDD north, VSS south). The inner rail's taps
(VSS north, VDD south) lie behind the other rail's strap and cannot be reached on TopMetal2 from
outside the outline, so their connection must be agreed with the block owner.

The static drop limit is 2% per rail at 1.25 times the power of each workload, which is 1.6% at
the measured power, shared as 1.0% for the top and 0.6% for the engine (Sabarmati-XCORR
Specification, Section 11). The budget starts at the taps, so the chip's own drop up to the taps
comes on top of it.

7.2 Workloads
-------------

The power and static drop of both workloads are given in the following table, at the typical
corner (1.20 V, 25 C). The functional workload is the bench run workload, in which four engines
correlate dense particle images, with tile refills and the pass-through streaming random data at
full rate. The shift workload is every chain shifting random patterns. Its activity comes from
the netlist shift simulation with unit flop delays, over 256 shift cycles after a load that fills
the longest chain, dumped on the level's own nets and read per pin. At the engine level the
functional inputs change at random every cycle, as the top's scan flops behind them do. At the top
each engine counts with its own level's power, because the engine's abstract Liberty holds no
power, so the top's shift figures are estimates. OpenSTA does not carry activity across the
clock-to-output arcs of the SRAMs and the engine macros, so their data outputs and the pins they
feed count no toggles (384 pins at the engine, 2,342 at the top), which each report lists.

==========  ============  ===================  ===================  =====  ==========================
Workload    Level         Power                Worst static drop    Limit  Run
==========  ============  ===================  ===================  =====  ==========================
functional  xcorr_engine  26.55 mW             VSS 0.074% (0.89     0.6%   sign-off of release 1.5
                                               mV), VDD 0.061%
functional  xcorr_top     151.88 mW, of which  VSS 0.571% (6.86     1.0%   sign-off of release 1.5
                          106.2 mW in the      mV), VDD 0.548%
                          four engines
shift       xcorr_engine  31.02 mW             VSS 0.043%           0.6%   ``make
                                               (0.51 mV), VDD              ir-shift-xcorr_engine``
                                               0.032%                      on release 1.5
shift       xcorr_top     190.2 mW (estimate)  VSS 0.668% (8.02     1.0%   ``make ir-shift-xcorr_top``
                                               mV), VDD 0.642%             on release 1.5
                                               (estimate)
==========  ============  ===================  ===================  =====  ==========================

At 1.25 times each workload's power, the drop of the top and that of an engine add up to 0.714%
plus 0.093% (0.807%) in the functional workload and to 0.835% plus 0.054% (0.889%) in the shift
workload, on the worse rail, against 2% per rail. The top's share alone at that power is 0.835% on
VSS in the shift workload, within its 1.0%.

The shift workload draws about 1.25 times the functional power, about 158 mA at 1.20 V (estimate).
Set activities gave 40.0 mW at the engine and 232 mW at the top in release 1.2. The simulated
figures are lower mainly in the combinational logic, because the propagated densities add up
through the xor and adder trees. The engine's worst nodes lie on its clock spine.

8 Hand-off Views
================

Every view is written to ``build/handoff/<level>/`` by ``make handoff``, for xcorr_engine and for
xcorr_top. The views of release 1.5 come from the developers' build of commit 5b75505, on which
both levels read SIGNOFF PASS with ``signoff run --release`` (``check-handoff``: 72 of 72). The
views are listed in the following table.

==================  ====================================  ==============================================
View                File                                  Made from
==================  ====================================  ==============================================
GDS                 ``<level>.gds``                       6_final.gds, streamed with KLayout from the final
                                                          DEF with the kit's cell and SRAM layouts, and at
                                                          the top with the engine's own GDS
LEF                 ``<level>.lef``                       OpenROAD's write_abstract_lef on 6_final.odb,
                                                          with every used layer blocked over the outline
Liberty             ``<level>_slow.lib``,                 OpenROAD's write_timing_model on 6_final.odb,
                    ``<level>_typ.lib``,                  extracted and read back at the corner's
                    ``<level>_fast.lib``                  capacitance scale, one corner a session, from
                                                          the functional flow constraints without driving
                                                          cells; the top's with the engine's views of the
                                                          same corner. Timing only, no power
Netlist             ``<level>.v``                         the final database, without supply pins and
                                                          fill cells
Netlist, supplies   ``<level>.pg.v``                      the final database with supply pins, fill cells
                                                          left out
SPEF                ``<level>_slow.spef``,                the nominal extraction of 6_final.odb with the
                    ``<level>_typ.spef``,                 capacitance unit of each sign-off corner (1.12,
                    ``<level>_fast.spef``                 1.0 and 0.88 pF)
SDC                 ``<level>_func.sdc``,                 each mode's committed constraints read into STA
                    ``<level>_shift.sdc``,                with the netlist and the SPEF of every corner,
                    ``<level>_capture.sdc``               one mode a session, and written back whole, with
                                                          the port budgets resolved against one reference
                                                          register
Scan chain order    ``<level>_scan_order.txt``            traced on the final netlist, each flop with its
                                                          group and shift clock
Spare cells         ``<level>_spares.csv``                the final database, one row per spare cell with
                                                          its cell, origin in um, orientation, cluster and
                                                          the tie net on each input
IR results          ``<level>_ir.txt``,                   sign-off's ir check for the functional workload,
                    ``<level>_ir_<workload>_<rail>.csv``  and ``make ir-shift-<level>`` for the shift
                                                          workload (top: estimate)
==================  ====================================  ==============================================

``make check-handoff`` reads each view back once against its source: the LEF's outline, pins,
layers and obstructions against the database, the netlist's instance count, each SDC read into STA
without a warning, the Liberty views' corners and pins, the SPEF against the extraction, the scan
order against the flow's, the spare list against the database's spare cells, and the presence of
every IR table and map. ``make check-handoff-fault`` shows the check failing on a moved LEF pin, on
a missing netlist, and on a spare list with one row moved or left out.

9 Spare Cells
=============

Both levels hold clusters of spare cells for a fix in metal only (Sabarmati-XCORR Specification,
Section 13). Every register of a level lies within 150 um of a cluster of 20 gates and 2 scan
flops with reset. The spares of each level are listed in ``<level>_spares.csv`` of the hand-off
views, with instance, cell, origin, orientation, cluster and the tie net of each input pin, read
from the final database. Their names begin with ``spare_c``, followed by the cluster number.

A spare is freed by cutting the wire from its tie cell and wired to the logic in metal and vias.
A spare gate's output is open in the delivered database and must get exactly one net. Unused
spares keep their ties. A metal-only fix must keep every cell, spare and fill cell in its place
and orientation, and change no cell's master, since any of these changes the base layers. It
must also keep the ports, pins and outline, and it must not move an SRAM or an engine. Sizing a
spare up or down is therefore not possible in metal.

A spare flop is clocked from a leaf net of the tree in its registers' group, from a leaf buffer
with fewer than eight sinks, and its RESET_B goes to those registers' reset net. Its SCD, SCE and
the next flop's SCD are joined only if the fix puts it into a chain. The fix must be timed flat at
both corners in every mode, against the stagger rule of Section 3.2 and the specification's group
skew limit of 0.6 ns, and the sign-off command's frozen check holds the base layers against this
release's final database.

10 Releases 1.3 to 1.5
======================

Release 1.3 added CTRL.ROW_LAST (Sabarmati-XCORR Interface, Section 5.4) to release 1.2's top in
metal alone, with seven spare cells of Section 9 (Sabarmati-XCORR Specification, Section 14). Its
views are built by ``make handoff`` at commit 94c34c2, in ``build/handoff/xcorr_top-row_last/``.
That release was not signed off.

Release 1.4 builds the same logic from the RTL and lays out both levels again. The engine's grid
gains Metal5 straps over its logic (Sabarmati-XCORR Specification, Section 11), and every view of
both levels is new: a chip that integrated release 1.2 or 1.3 takes release 1.4 as new layouts on
every mask. The ports, the outline and the registers are those of release 1.3, and software sees
no difference. Software must write CTRL with ENABLE's value in bit 0 whenever it writes ROW_LAST,
and should change ROW_LAST only while STATUS.BUSY reads 0.

Release 1.5 lays out both levels again from the same RTL. Every net that crosses an SRAM's or an
engine's edge carries antenna diodes of its own (Sabarmati-XCORR Specification, Section 10), and
the two TopMetal2 straps of each supply pair stand 5.0 um apart, so the taps move by up to 1 um in y
(Section 7.1). The ports, the outline and the registers are those of release 1.4, and
every mask is new.

11 Open Items
=============

Release 1.5 is signed off on the developers' build of commit 5b75505: both levels read SIGNOFF PASS
with ``signoff run --release`` (engine 30 checks, top 31), flat timing across the hierarchy passes
in every mode at both corners, the netlist shift, four-state and memory BIST simulations pass at
both levels, and ``check-handoff`` reads the hand-off views of both levels back (72 of 72). On the
GDS of both levels the strict antenna check finds 0 failing nets (30 standing items at the top,
ratio 202.79 at most, where up to 220 may stand), and the top's TopMetal2 check finds 0 items
(Section 10). No sign-off run was repeated from a clean clone.

==============================  ==================================================================
Item                            State
==============================  ==================================================================
Release 1.4 known issues        xcorr_top:drc:rule/TM2.bR, 35 markers where the TopMetal2 straps
                                of a pair stand 4.0 um apart; the antenna ratio, with each diode
                                counted only from the metal that joins it, of
                                u_engine1/scan_in[8] (1,400 on Metal4 against 200) and
                                u_predictor.u_sram.g_256x32.u_macro/A_ADDR[1] (227 on Metal3).
                                Release 1.5 replaces that top.
Top spare flop clock reach      The farthest spare flop of the top lies 553.1 um from a clock
                                leaf with room, since nearly every leaf drives eight sinks: a
                                clock join there splits a full leaf with a spare buffer
                                (Sabarmati-XCORR Specification, Section 13.4)
Spare flop clock reach          The farthest spare flop of the engine lies 188.8 um from a clock
                                leaf with room for one more sink, beyond the 150 um reach
                                (Sabarmati-XCORR Specification, Section 13.4)
Group skew room                 In flat timing the top's group spreads 0.532 ns in shift mode at
                                the slow corner and each engine 0.507 ns at most, against 0.6 ns,
                                so a clock join at a late leaf of the top's group has about 68 ps
                                (Sabarmati-XCORR Specification, Section 13.3)
Top shift-workload power        An estimate, because each engine counts with its own level's
                                power, and OpenSTA carries no simulated toggles across the SRAM
                                and engine outputs (Section 7.2)
Top size                        About 25,500 logic cells, twice the requirements' estimate of
                                12,000 (Sabarmati-XCORR Specification, Section 4.1)
==============================  ==================================================================
