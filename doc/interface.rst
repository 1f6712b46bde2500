=========================
Sabarmati-XCORR Interface
=========================

1 Top-Level Ports
=================

xcorr_top meets the system at five interfaces. It reads tiles from the frame store through a 128-bit
AXI4 read master, sends one 64-bit result word per window on an AXI4-Stream master, is configured
through an AXI4-Lite slave on a clock that it forwards, carries the 256-bit pass-through on pix_clk,
and has the scan and test ports. The function behind the ports is given in the Sabarmati-XCORR
Specification.

The clock, reset and test ports are listed in the following table.

===================  ===  ===========  ================  ================================================
Port                 Dir  Width        Clock             Meaning
===================  ===  ===========  ================  ================================================
core_clk             in   1                              core clock, 133 MHz
core_rst_n           in   1            async             reset of the core and AXI4-Lite domains, active
                                                         low
pix_clk              in   1                              pass-through clock, 125 MHz, asynchronous to
                                                         core_clk
pix_rst_n            in   1            async             reset of the pass-through, active low
scan_clk_top         in   1                              shift clock of the top group
scan_clk_engine1..4  in   1 each                         shift clocks of u_engine1 to u_engine4
scan_en              in   1            static            scan shift enable, also the test enable of every
                                                         clock gate
test_mode            in   1            static            test mode, bypasses the reset synchronizers
scan_in              in   SCAN_CHAINS  scan_clk_engine1  chain inputs
scan_out             out  SCAN_CHAINS  scan_clk_top      chain outputs, 0 while test_mode is 0
===================  ===  ===========  ================  ================================================

The AXI4 read master is listed in the following table. Every signal is on core_clk.

=============  ===  =====  =========================================================
Port           Dir  Width  Meaning
=============  ===  =====  =========================================================
m_axi_araddr   out  32     byte address of the first beat, 16-byte aligned, bits 3:0
                           always 0
m_axi_arlen    out  8      beats minus one, 0 to 3, bits 7:2 always 0
m_axi_arvalid  out  1      address valid
m_axi_arready  in   1      address ready
m_axi_rdata    in   128    read data, the byte at address a in bits [8*(a%16)+:8]
m_axi_rresp    in   2      response, anything other than OKAY sets STATUS.READ_ERROR
m_axi_rlast    in   1      last beat of a burst
m_axi_rvalid   in   1      read data valid
m_axi_rready   out  1      read data ready
=============  ===  =====  =========================================================

The AXI4-Stream master is listed in the following table. Every signal is on core_clk.

=============  ===  =====  =======================
Port           Dir  Width  Meaning
=============  ===  =====  =======================
m_axis_tdata   out  64     result word (Section 3)
m_axis_tvalid  out  1      result valid
m_axis_tready  in   1      result ready
m_axis_tlast   out  1      last window of a frame
=============  ===  =====  =======================

The AXI4-Lite slave is listed in the following table. s_axil_aclk is an output, and every other
signal is on it.

==============  ===  =====  =========================================================
Port            Dir  Width  Meaning
==============  ===  =====  =========================================================
s_axil_aclk     out  1      forwarded AXI4-Lite clock, 66.5 MHz, high for 3.759 ns of
                            each 15.036 ns
s_axil_awaddr   in   8      write byte address
s_axil_awvalid  in   1      write address valid
s_axil_awready  out  1      write address ready, equal to s_axil_wready
s_axil_wdata    in   32     write data
s_axil_wstrb    in   4      byte strobes, bytes with strobe 0 keep their value
s_axil_wvalid   in   1      write data valid
s_axil_wready   out  1      write data ready
s_axil_bresp    out  2      write response, OKAY (0) or SLVERR (2), bit 0 always 0
s_axil_bvalid   out  1      write response valid
s_axil_bready   in   1      write response ready
s_axil_araddr   in   8      read byte address
s_axil_arvalid  in   1      read address valid
s_axil_arready  out  1      read address ready
s_axil_rdata    out  32     read data
s_axil_rresp    out  2      read response, OKAY (0) or SLVERR (2), bit 0 always 0
s_axil_rvalid   out  1      read data valid
s_axil_rready   in   1      read data ready
==============  ===  =====  =========================================================

The pass-through is listed in the following table. Every signal is on pix_clk.

=============  ===  =====  =========================================
Port           Dir  Width  Meaning
=============  ===  =====  =========================================
pix_in_data    in   256    pixel word from the sensor receiver
pix_in_valid   in   1      pixel word valid
pix_out_data   out  256    pixel word to the frame-store writer
pix_out_valid  out  1      pixel word valid, reset to 0 by pix_rst_n
=============  ===  =====  =========================================

AXI4 signals with fixed values are omitted and are tied by the integration. ARSIZE is 16 bytes (4),
ARBURST is INCR (1), ARID and RID are one constant, and ARCACHE, ARPROT, ARLOCK, ARQOS and ARREGION
take the values that the frame store expects. AWPROT and ARPROT of the AXI4-Lite slave and TKEEP,
TSTRB, TID, TDEST and TUSER of the stream are omitted as well.

2 AXI4 Read Master
==================

The master reads the base and search tiles one row per burst. Every burst is INCR with 16-byte beats
and 1 to 4 beats. A base row of 32 pixels takes at most 3 beats and a search row of 46 pixels at
most 4. Rows are clipped to the frame, so only bytes inside the frame are read, and a row with no
byte inside is not read at all. A row that crosses a 4 KB boundary is split into two bursts, and no
burst ever crosses one. All reads use one ID, so responses return in order.

The master keeps at least 16 bursts outstanding when credits allow and the frame store accepts them,
and the frame store may limit the count by holding ARREADY low. The throughput of the
Sabarmati-XCORR Specification, Section 5, assumes that the first beat of a burst arrives within 32
core_clk cycles of the address handshake and the following beats one per cycle. The master counts
the beats of each burst from its ARLEN, and RLAST must mark the last. A beat with RRESP other than
OKAY sets STATUS.READ_ERROR, its data are used as they came and processing goes on. The master may
hold RREADY low.

The frame store read port and the interconnect to it must be reset by core_rst_n and must drop every
read accepted before the reset, so that no beat of it appears after the reset ends (Sabarmati-XCORR
Specification, Section 8).

3 Result Stream
===============

Each window gives one 64-bit word, and words leave in window order (raster order, column fastest).
The fields of the word are given in the following table.

=====  =======  ===============================================================
Bits   Field    Meaning
=====  =======  ===============================================================
15:0   vx       velocity in x, signed, in 1/256 pixel per frame
31:16  vy       velocity in y, signed, in 1/256 pixel per frame
39:32  column   window column c
47:40  row      window row r
50:48  k        chosen separation 1 to 4, or 0 when the window is invalid
51     valid    1 when at least one separation is valid
55:52  mask     valid separations, bit k-1 for separation k
63:56  quality  peak ratio of the chosen separation in units of 1/16, or 0 when
                invalid
=====  =======  ===============================================================

An invalid window carries the predictor velocity that was used for its tiles. m_axis_tlast is 1 on
the word of window (COLS-1, ROWS-1) of each frame and 0 otherwise. While m_axis_tready is low,
results wait in the 256-word result queue and then hold the engines, and none is lost.

4 Pass-Through
==============

The pass-through delays the pixel stream by exactly two pix_clk flops. pix_out_valid equals
pix_in_valid of two cycles before. When pix_out_valid is 1, pix_out_data equals pix_in_data of two
cycles before. When it is 0, pix_out_data holds an earlier word and carries no meaning, because the
data flops are loaded only with valid words and are not reset. pix_in has no ready signal, and words
presented while the pass-through is in reset are dropped. The pass-through is unaffected by
core_rst_n and by everything on core_clk.

5 Registers
===========

5.1 Register map
----------------

The AXI4-Lite slave holds 32-bit registers at the byte addresses in the following table. The
pending set (0x40 to 0x7C) is adopted whole at a frame start, and its registers read back the
pending values.

============  ==============  ==========  ==========  ===================================
Address       Register        Access      Reset       Purpose
============  ==============  ==========  ==========  ===================================
0x00          CTRL            RW          0x00000000  enable
0x04          COMMIT          RW          0x00000000  commit of the pending set
0x08          STATUS          RO, RC      0x00000000  state, errors and frame count
0x0C          LANES           RO          0x0000000C  lanes per engine
0x10          MBIST_CTRL      RW          0x00000000  memory test start
0x14          MBIST_STATUS    RO          0x00000000  memory test result
0x40 to 0x4C  PREV1 to PREV4  RW pending  0x00000000  frame base of t-1 to t-4
0x50 to 0x5C  NEXT1 to NEXT4  RW pending  0x00000000  frame base of t+1 to t+4
0x60          FRAME_SIZE      RW pending  0x00000000  frame width and height
0x64          STRIDE          RW pending  0x00000000  line stride
0x68          GRID_ORIGIN     RW pending  0x00000000  origin of window (0, 0)
0x6C          GRID_STEP       RW pending  0x00000000  window spacing
0x70          GRID_SIZE       RW pending  0x00010001  window count, 1 column and 1 row at
                                                      reset
0x74          SEED            RW pending  0x00000000  predictor of row 0 and of columns
                                                      without a valid entry
0x78          THRESHOLD_PR    RW pending  0x00000000  peak ratio threshold
0x7C          THRESHOLD_DR    RW pending  0x00000000  dynamic range threshold
============  ==============  ==========  ==========  ===================================

Every other address is unmapped, including any address whose bits 1:0 are not zero. The LANES reset
value shown is for LANES = 12.

5.2 Fields
----------

The fields are given in the following table. Bits not listed are reserved, read 0 and ignore writes.
In the access column RW is read and write, RO is read only, RC is read only and cleared by a read of
the register, and W1 means that writing 1 starts an action.

============  =====  ===========  ======  ========================================================
Register      Bits   Field        Access  Meaning
============  =====  ===========  ======  ========================================================
CTRL          0      ENABLE       RW      frames may start while 1, and clearing it lets a frame
                                          in progress finish
COMMIT        0      COMMIT       W1, RO  writing 1 commits the pending set, and the bit reads 1
                                          from then until the set is adopted at a frame start
STATUS        0      BUSY         RO      1 while a frame has windows whose result words have not
                                          yet been accepted on the stream
STATUS        1      PENDING      RO      the COMMIT bit
STATUS        2      READ_ERROR   RC      set by a read beat with RRESP other than OKAY, sticky
                                          until read
STATUS        3      ADOPTED      RC      set at each adoption of the pending set
STATUS        31:16  FRAME_COUNT  RO      adoptions since reset, wrapping at 65,536
LANES         7:0    LANES        RO      lanes per engine
MBIST_CTRL    0      START        W1, RO  writing 1 starts the memory test on all 18 SRAMs, and
                                          the bit reads 1 while it runs
MBIST_STATUS  0      DONE         RO      set when a test has ended, cleared when the next one
                                          starts
MBIST_STATUS  1      FAIL         RO      any SRAM failed, valid while DONE is 1
MBIST_STATUS  25:8   FAIL_SRAM    RO      one bit per SRAM as in the table below, valid while DONE
                                          is 1
PREVk         31:4   BASE         RW      byte address of frame t-k, bits 3:0 read 0
NEXTk         31:4   BASE         RW      byte address of frame t+k, bits 3:0 read 0
FRAME_SIZE    11:0   WIDTH        RW      frame width in pixels
FRAME_SIZE    27:16  HEIGHT       RW      frame height in lines
STRIDE        15:4   STRIDE       RW      line stride in bytes, bits 3:0 read 0
GRID_ORIGIN   11:0   X0           RW      x of the origin of window (0, 0)
GRID_ORIGIN   27:16  Y0           RW      y of the origin of window (0, 0)
GRID_STEP     7:0    STEP_X       RW      pixels between window columns
GRID_STEP     23:16  STEP_Y       RW      lines between window rows
GRID_SIZE     8:0    COLS         RW      window columns, 1 to 256
GRID_SIZE     24:16  ROWS         RW      window rows, 1 to 256
SEED          15:0   VX           RW      seed velocity in x, signed Q7.8 pixels per frame
SEED          31:16  VY           RW      seed velocity in y, signed Q7.8 pixels per frame
THRESHOLD_PR  7:0    PR           RW      least peak ratio of a valid separation, in units of 1/16
THRESHOLD_DR  26:0   DR           RW      least dynamic range M - m of a valid separation
============  =====  ===========  ======  ========================================================

The bits of MBIST_STATUS.FAIL_SRAM are assigned as in the following table.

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

5.3 Access rules and collisions
-------------------------------

The slave accepts one write and one read at a time. AWREADY equals WREADY, so the write address and
data are accepted together, in the cycle in which both are valid. A register read returns the value
that the register held before any update in the same cycle. The outcome wherever two requests meet
on one register or resource is given in the following table.

+-----------------------------------------+----------------------------------------------------------+
| Situation                               | Outcome                                                  |
+=========================================+==========================================================+
| Write and read of the same register in  | The read is served first and returns the value before    |
| one cycle                               | the write.                                               |
+-----------------------------------------+----------------------------------------------------------+
| Write to the pending set while COMMIT   | SLVERR, and the register keeps its value. This includes  |
| reads 1                                 | the AXI4-Lite cycle that reports an adoption, because    |
|                                         | COMMIT still reads 1 in it.                              |
+-----------------------------------------+----------------------------------------------------------+
| Write of 1 to COMMIT while it reads 1   | OKAY and no effect, except in the AXI4-Lite cycle that   |
|                                         | reports an adoption, where the write commits the pending |
|                                         | set again.                                               |
+-----------------------------------------+----------------------------------------------------------+
| Write of 1 to COMMIT in the cycle in    | The commit is seen at the next look and is never lost.   |
| which the sequencer looks for a         |                                                          |
| committed set                           |                                                          |
+-----------------------------------------+----------------------------------------------------------+
| Frame start                             | The pending set is adopted whole, never in part.         |
+-----------------------------------------+----------------------------------------------------------+
| Read of STATUS in the cycle of a        | The read returns the value before the event, and the bit |
| READ_ERROR or ADOPTED event             | is set again after the clearing read, so the event is    |
|                                         | not lost.                                                |
+-----------------------------------------+----------------------------------------------------------+
| CTRL.ENABLE cleared in the cycle in     | Order is free. The frame starts in that cycle or waits   |
| which a frame would start               | until ENABLE is set again.                               |
+-----------------------------------------+----------------------------------------------------------+
| Write of 1 to MBIST_CTRL.START while    | SLVERR, and the write is ignored. The last case keeps a  |
| STATUS.BUSY is 1, START reads 1, or     | test from meeting a frame start.                         |
| ENABLE and COMMIT both read 1           |                                                          |
+-----------------------------------------+----------------------------------------------------------+
| Committed set while a test runs         | The frame starts after the test has ended.               |
+-----------------------------------------+----------------------------------------------------------+
| Write to GRID_SIZE that leaves COLS or  | SLVERR, and the register keeps its value.                |
| ROWS outside 1 to 256 after the byte    |                                                          |
| strobes                                 |                                                          |
+-----------------------------------------+----------------------------------------------------------+
| Write to STATUS, LANES or MBIST_STATUS  | OKAY, and the write is ignored.                          |
+-----------------------------------------+----------------------------------------------------------+
| Write to COMMIT or MBIST_CTRL with      | OKAY and no action.                                      |
| s_axil_wstrb[0] or s_axil_wdata[0] at 0 |                                                          |
+-----------------------------------------+----------------------------------------------------------+
| Read or write of an unmapped address    | SLVERR. Writes are ignored and reads return 0.           |
+-----------------------------------------+----------------------------------------------------------+

6 Resets at the Ports
=====================

While core_rst_n holds the core domain in reset, m_axi_arvalid, m_axi_rready and m_axis_tvalid are
low, s_axil_aclk is low, and s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid and
s_axil_rvalid are low. While pix_rst_n holds the pass-through in reset, pix_out_valid is low. The
minimum lengths, the effect of each reset alone and the release sequence are given in the
Sabarmati-XCORR Specification, Section 8. A transfer that the master starts in the first s_axil_aclk
cycle after the reset waits on its ready signal until the AXI4-Lite domain leaves reset and is then
served normally.

7 Test Ports and Modes
======================

The block has three modes, set by test_mode and scan_en as in the following table. The clocks of
each mode, the shift clock phases and the tester steps are given in the Sabarmati-XCORR
Specification, Sections 7 and 9.

=======  =========  =======  ==================================================
Mode     test_mode  scan_en  Clocks running
=======  =========  =======  ==================================================
func     0          0        core_clk, s_axil_aclk and pix_clk
shift    1          1        the five shift clocks
capture  1          0        core_clk, s_axil_aclk and pix_clk at capture rates
=======  =========  =======  ==================================================

scan_en and test_mode change only while every clock is stopped low. In test modes the reset pins act
directly on the flops. scan_out is 0 whenever test_mode is 0.

8 Port Timing Budgets
=====================

The external delay of each interface is given in the following table, as the share of the period
taken outside the block, with a minimum of 0 ns. The last column is what is left inside after the
setup uncertainty.

================  ===================  ====================  =======  ===============================
Interface         Ports                Reference             Delay    Inside
================  ===================  ====================  =======  ===============================
AXI4 read master  m_axi_*              core_clk              3.0 ns   7.518 - 3.0 - 0.226 = 4.29 ns
AXI4-Stream       m_axis_*             core_clk              2.6 ns   7.518 - 2.6 - 0.226 = 4.69 ns
AXI4-Lite         s_axil_*             s_axil_aclk           6.75 ns  15.036 - 6.75 - 0.452 = 7.83 ns
Pass-through      pix_in_*, pix_out_*  pix_clk               3.6 ns   8.0 - 3.6 - 0.24 = 4.16 ns
Scan input, func  scan_in              core_clk              1.0 ns   7.518 - 1.0 - 0.226 = 6.29 ns
Scan input        scan_in              scan_clk_engine1 pin  8 ns     20 - 8 - 0.6 = 11.4 ns
Scan output       scan_out             scan_clk_top pin      8 ns     20 - 8 - 0.6 = 11.4 ns
================  ===================  ====================  =======  ===============================

The AXI4-Lite ports are timed against the forwarded clock at its port, because the master runs on
that clock. scan_in is timed in func mode as well, because the kit's Liberty times the SI pins
whatever scan_en is. The board holds it steady in func mode, so its budget there is small and leaves room for the hold
delay at the chain entries. The other scan rows apply in shift mode. In capture mode every port has 8 ns
against its clock.

9 Engine Ports
==============

9.1 Port list
-------------

xcorr_engine takes the parameter LANES, with the package value as default. Every functional input is
captured by a flop at the pin and every functional output comes from a flop, all on core_clk. Scan
and test pins are not registered. The ports are listed in the following table.

===================  ===  ===========  ========  ========================================================
Port                 Dir  Width        Clock     Meaning
===================  ===  ===========  ========  ========================================================
core_clk             in   1                      group clock from the top, core_clk OR the engine's shift
                                                 clock
core_rst_n           in   1            async     the top's synchronized core reset, synchronized again
                                                 inside
scan_en              in   1            static    test enable of the clock gates
test_mode            in   1            static    bypass of the reset synchronizer
scan_in              in   SCAN_CHAINS  core_clk  chain inputs
scan_out             out  SCAN_CHAINS  core_clk  chain outputs, tied low in the RTL and stitched in the
                                                 flow
tile_valid           in   1            core_clk  one SRAM word of tile data in this cycle
tile_kind            in   1            core_clk  0 for a base word, 1 for a search word
tile_data            in   48           core_clk  pixel i of the word in bits [8i+7:8i], bits 31:0 for a
                                                 base word of four pixels, bits 47:0 for a search word of
                                                 six
tile_base_release    out  1            core_clk  pulse, one base row slot freed
tile_search_release  out  1            core_clk  pulse, one search row slot freed
result_valid         out  1            core_clk  result available, held with the fields until result_ack
                                                 is seen high
result_ack           in   1            core_clk  raised by the top after capturing the fields, dropped
                                                 after result_valid falls
result_peak_dx       out  4            core_clk  signed dx of the maximum, -7 to 7
result_peak_dy       out  4            core_clk  signed dy of the maximum, -7 to 7
result_frac_x        out  9            core_clk  signed fraction in x, 1/256 pixel, -128 to 128
result_frac_y        out  9            core_clk  signed fraction in y, 1/256 pixel, -128 to 128
result_ratio         out  8            core_clk  peak ratio, unsigned, in units of 1/16
result_range         out  27           core_clk  dynamic range M - m
result_peak_ok       out  1            core_clk  peak inside and off the border, plane not flat, no
                                                 neighbour at the minimum
mbist_run            in   1            core_clk  level, the memory test runs once on the four SRAMs while
                                                 it is high
mbist_done           out  1            core_clk  high when the test has ended, until mbist_run falls
mbist_fail           out  4            core_clk  valid with mbist_done, bit 0 base, 1 search A, 2 search
                                                 B, 3 plane
===================  ===  ===========  ========  ========================================================

9.2 Tile stream and credits
---------------------------

The top writes rows as whole words, one word per cycle at most, with no address. A window is 32 base
rows of 8 words and 46 search rows of 8 words. Word j of a base row holds pixels 4j to 4j + 3, and
word j of a search row holds pixels 6j to 6j + 5, with pixels 46 and 47 zero. Within each stream
rows and words arrive strictly in order, window after window, and the two streams can interleave
freely, even word by word.

The top may start a row only while it holds a credit of that row's stream. The credit counts and the
release rules are given in the Sabarmati-XCORR Specification, Section 3.5. Release pulses come at
most one per cycle on each output, and the engine never refuses a word.

9.3 Result handshake
--------------------

The result is passed with a four-phase handshake. The engine raises result_valid with the fields and
holds both until it sees result_ack high, and then drops result_valid. The top raises result_ack
after capturing the fields and drops it after it sees result_valid low. The engine raises
result_valid again only after it has seen result_ack low. The top takes the four results of a window
when all four have arrived.

9.4 Memory test
---------------

While mbist_run is high the engine runs March C- once on its four SRAMs and then raises mbist_done
with mbist_fail valid. mbist_done holds until mbist_run falls, which clears it. mbist_fail holds
until the next rising edge of mbist_run, which clears it as the new test starts. The test destroys the
SRAM contents and is run only while the engine holds no window.

9.5 Engine port budgets
-----------------------

In func mode every engine port has an external delay of 4.5 ns, which gives the top 60% of the
period for its wire across the channel and its register slice and leaves 7.518 - 4.5 - 0.226 = 2.79
ns inside the engine for the wire to the pin flop. In shift and capture mode every engine port has 8
ns.
