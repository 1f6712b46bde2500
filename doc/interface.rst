=========================
Sabarmati-XCORR Interface
=========================

Revisions
=========

=========  =====================================================================================
Release    Change at the interface
=========  =====================================================================================
1.2        As described below, but CTRL bit 1 is reserved: it reads 0 and ignores writes.
1.3        CTRL bit 1, ROW_LAST (Sections 3, 5.1, 5.2 and 5.4). With ROW_LAST at 0, its reset
           value, every port, register and stream word is that of release 1.2, bit for bit.
           Release 1.3 is a metal-only change of release 1.2's top level; the engines are
           those of release 1.2.
1.4        No change at the interface. Both levels are laid out again, ROW_LAST included.
=========  =====================================================================================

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

The number of bursts outstanding is set inside the block, by the fetch's queue of 16 rows and by the
engines' credits (Sabarmati-XCORR Specification, Sections 3.5 and 4), and is not a rule of the port.
The frame store may limit it by holding ARREADY low. The throughput of the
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
the word of window (COLS-1, ROWS-1) of each frame and 0 otherwise. From release 1.3 it is also 1 on
the word of every window (COLS-1, r) that carries ROW_LAST = 1 (Section 5.4), so that each window
row forms one packet. With COLS = 1 every word then carries m_axis_tlast.

While m_axis_tready is low, results collect in the result queue. It holds 256 words in its SRAM
and up to four more in its output register and read buffer, 260 in all. The SRAM has a single
port, which a result entering the queue shares with the reads toward the stream.

The outcome wherever requests meet on the stream or the queue is given in the following table. The
bench run is named as in Section 5.3. test=queue_full is the bench's long run: it needs about 5.2
million core_clk cycles, beyond the time that the twelve runs of the sign-off bench may take
together, so it is started by 'make long-run' and runs in continuous integration, on the RTL only.
A second run releases the stream after 2,000 idle cycles instead, before the queue has filled,
and must fail on the drain check. With line coverage of the RTL, the run writes every slot of the
read buffer (Run record: the bench's long run, Section 4).

+------------------------------+------------------------------------------------+--------------------------------------+
| Situation                    | Outcome                                        | Bench run                            |
+==============================+================================================+======================================+
| m_axis_tvalid high while     | m_axis_tvalid stays high, and m_axis_tdata and | test=backpressure holds              |
| m_axis_tready is low         | m_axis_tlast hold, until a core_clk edge at    | m_axis_tready low for 20,000         |
|                              | which m_axis_tready is high.                   | core_clk cycles with a word offered  |
|                              |                                                | and then toggles it at random. Every |
|                              |                                                | run checks the three signals at each |
|                              |                                                | edge.                                |
+------------------------------+------------------------------------------------+--------------------------------------+
| Queue full while             | The fit holds its finished result and starts   | test=queue_full, the long run, on    |
| m_axis_tready is low         | no other. The engines hold their results and   | 266 windows. m_axis_tready stays low |
|                              | then stall at the end of a pass. No result is  | until a word is offered and the      |
|                              | lost, STATUS.BUSY stays 1, and the flow        | frame store has seen no read for     |
|                              | resumes at the first accepted word.            | 60,000 cycles (5,157,007 cycles of   |
|                              |                                                | stall). STATUS.BUSY must read 1 and  |
|                              |                                                | no read may be accepted; then        |
|                              |                                                | m_axis_tready is held high, the 260  |
|                              |                                                | words and the fit's result must      |
|                              |                                                | leave within 600 cycles (263 in the  |
|                              |                                                | run), and all 266 words must equal   |
|                              |                                                | the model's in order.                |
+------------------------------+------------------------------------------------+--------------------------------------+
| Result ready to enter the    | The read goes first. The result enters in the  | test=queue_full. At the release the  |
| queue while the queue SRAM   | next cycle without a read, and the order of    | fit holds a finished result, and the |
| is read                      | the words is kept.                             | SRAM is read for the stream in each  |
|                              |                                                | of the next 256 cycles. The bench    |
|                              |                                                | sees only the ports: it checks that  |
|                              |                                                | this result leaves as word 261,      |
|                              |                                                | directly after the 260 and in order, |
|                              |                                                | which the run shows.                 |
+------------------------------+------------------------------------------------+--------------------------------------+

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
0x00          CTRL            RW          0x00000000  enable; row packets (from release 1.3)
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
CTRL          1      ROW_LAST     RW      from release 1.3: while 1, m_axis_tlast also marks the last
                                          window of each row (Section 5.4); reserved in 1.2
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

BUSY and READ_ERROR reach STATUS through flops of both clocks, and the end of a memory test reaches
MBIST_CTRL and MBIST_STATUS through the engines' pin flops and the AXI4-Lite domain. A read therefore
sees these changes some edges after the core_clk edge of the event, as given in the following table.
s_axil_aclk edges are counted after that core_clk edge as in Section 5.3.

=====================  ======================================  ==========================================
Change                 Event at a core_clk edge                Reads that show it
=====================  ======================================  ==========================================
BUSY to 0              the last result word accepted on the    every read accepted at the third
                       stream, with no further frame started   s_axil_aclk edge after the event or later,
                                                               until a frame starts
READ_ERROR to 1        a read beat with RRESP other than OKAY  the first read accepted at the third
                       taken                                   s_axil_aclk edge after the event or later,
                                                               unless a read at the second edge has
                                                               returned it
START to 0, DONE to 1  the write of 1 to START accepted        every read accepted at the 1,286th
                                                               s_axil_aclk edge after the event or later,
                                                               2,572 core_clk cycles (19.34 us) after it
=====================  ======================================  ==========================================

A read accepted at the first s_axil_aclk edge after the event returns the old value. START reads 1
and DONE 0 in every read accepted from the first edge after the START write up to the 1,285th.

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

The slave serves one write and one read at a time, on independent channels. AWREADY and WREADY are
one signal. It is high for one cycle after an s_axil_aclk edge at which AWVALID and WVALID are both
high, AWREADY is low and no write response waits, so the address and data are accepted together at
the following edge. A response still waits at the edge that takes it, so with BREADY high the next
write is accepted at the second edge after the edge that takes the response, three edges after the
previous write. ARREADY is high while no read is in progress, so a read is accepted at the first
edge at which ARVALID is high. A read and a write raised in the same cycle are therefore accepted
one edge apart, the read first. BVALID or RVALID is raised at the accepting edge and holds until the
response is taken.

A write takes effect at its accepting edge, and an event at the edge that reports it. A read returns
the value that the register held before its accepting edge, so it does not see an update made at
that edge.

The outcome wherever two requests meet on one register or on the pending set is given in the
following table. An edge is a rising edge of s_axil_aclk unless core_clk is named. Every s_axil_aclk
edge is made from a core_clk edge through the clock gate and counts as at that core_clk edge, so the
next s_axil_aclk edge after a core_clk edge is one made from a later core_clk edge. The last column
names the testbench run that exercises the case (Sabarmati-XCORR Specification, Section 12.2) as
test=NAME after its plusarg, with the phase that the run reports. None marks a case that no run
exercises, which is a gap in verification.

+------------------------------+------------------------------------------------+--------------------------------------+
| Situation                    | Outcome                                        | Bench run                            |
+==============================+================================================+======================================+
| Read and write of one        | The read returns the value before the write,   | test=registers (phase collisions)    |
| register accepted at the     | and the write takes effect at that edge.       | raises AW and W on 28 registers with |
| same edge                    |                                                | AR in the same cycle or one cycle    |
|                              |                                                | later, checks the value read and the |
|                              |                                                | value written, and reports 14 read   |
|                              |                                                | and write accepted together and 14   |
|                              |                                                | read first.                          |
+------------------------------+------------------------------------------------+--------------------------------------+
| Write to STATUS accepted at  | The write is ignored with OKAY. The read       | test=registers (phases adoption and  |
| the same edge as a read of   | returns STATUS and clears READ_ERROR and       | read error) raises AR one cycle      |
| STATUS                       | ADOPTED as a read alone does.                  | after a STATUS write, once with      |
|                              |                                                | ADOPTED set and then on every other  |
|                              |                                                | read while READ_ERROR is counted,    |
|                              |                                                | and reports 37 writes accepted with  |
|                              |                                                | a read.                              |
+------------------------------+------------------------------------------------+--------------------------------------+
| Read of STATUS accepted at   | The read returns the value before the event.   | test=registers (phase read error).   |
| the edge at which READ_ERROR | The bit is set after the clearing read and is  | STATUS is read back to back while 12 |
| is set                       | seen by the next read.                         | isolated error beats arrive, some    |
|                              |                                                | reads fall on the setting edge, and  |
|                              |                                                | exactly 12 reads must show the bit.  |
+------------------------------+------------------------------------------------+--------------------------------------+
| Read of STATUS accepted at   | The read returns PENDING, ADOPTED and          | test=registers (phase adoption edge) |
| the edge that reports an     | FRAME_COUNT from before the adoption. The next | sweeps a STATUS read from one edge   |
| adoption                     | read shows ADOPTED at 1 and the new count.     | before to four edges after a COMMIT  |
|                              |                                                | write with ENABLE at 1 and reports 2 |
|                              |                                                | of 12 reads at the reporting edge.   |
|                              |                                                | Phase frame start edge reports 4     |
|                              |                                                | more for sets that waited for a      |
|                              |                                                | frame.                               |
+------------------------------+------------------------------------------------+--------------------------------------+
| Write of 1 to COMMIT while   | COMMIT reads 1 from the accepting edge. The    | test=registers (phases adoption      |
| COMMIT reads 0, with ENABLE  | frame starts at the second core_clk edge after | sweep at even offsets and adoption   |
| at 1, no test running and no | it, where the pending set is copied to the     | edge) and every run on a model case. |
| frame being issued           | active set. The next s_axil_aclk edge after    | Phase adoption edge checks the edge  |
|                              | the start reports the adoption, which clears   | that reports the adoption, and the   |
|                              | COMMIT, sets ADOPTED and increments            | others check the adoption and its    |
|                              | FRAME_COUNT.                                   | status.                              |
+------------------------------+------------------------------------------------+--------------------------------------+
| Write of 1 to CTRL.ENABLE    | The frame starts at the first core_clk edge    | test=registers (phase adoption, and  |
| while a committed set waits  | after the accepting edge, and the next         | phase adoption sweep at odd          |
|                              | s_axil_aclk edge reports the adoption.         | offsets).                            |
+------------------------------+------------------------------------------------+--------------------------------------+
| Write of 1 to COMMIT while a | The set waits with COMMIT at 1. The frame      | test=frames commits its second set   |
| frame is still being issued  | starts at the first core_clk edge after the    | while the first frame is being       |
| or a memory test runs        | previous frame has issued its last window and  | issued. test=bist (phase memory      |
|                              | MBIST_CTRL.START reads 0.                      | test) commits during the test and    |
|                              |                                                | checks that COMMIT reads 1 while     |
|                              |                                                | START does.                          |
+------------------------------+------------------------------------------------+--------------------------------------+
| Write of 1 to COMMIT while   | OKAY and no effect. This includes the edge at  | test=registers (phase commit) with   |
| COMMIT reads 1, accepted     | which the frame starts, so the set is adopted  | ENABLE at 0, and phase frame start   |
| before the edge that reports | once.                                          | edge with 2 writes at the core_clk   |
| the adoption                 |                                                | edge where a waiting set starts,     |
|                              |                                                | which must be adopted once.          |
+------------------------------+------------------------------------------------+--------------------------------------+
| Write of 1 to COMMIT         | OKAY. The write commits the pending set again, | test=bist (phase test end edge)      |
| accepted at the edge that    | COMMIT stays 1, and a second frame with the    | writes COMMIT at the edge that       |
| reports an adoption          | same set follows.                              | reports a set adopted after a memory |
|                              |                                                | test, checks that COMMIT reads 1 at  |
|                              |                                                | the next edge and that the set is    |
|                              |                                                | adopted again, and reports 1 write.  |
+------------------------------+------------------------------------------------+--------------------------------------+
| CTRL.ENABLE cleared at the   | Order is free. The frame starts at that edge   | test=registers (phase frame start    |
| core_clk edge at which a     | or waits until ENABLE is set again.            | edge) clears ENABLE 3 times at the   |
| frame would start            |                                                | edge where a waiting set starts,     |
|                              |                                                | requires the same outcome each time  |
|                              |                                                | and reports it. The set started and  |
|                              |                                                | was adopted once. Clearing one edge  |
|                              |                                                | earlier must hold the set and one    |
|                              |                                                | edge later must not.                 |
+------------------------------+------------------------------------------------+--------------------------------------+
| Write to the pending set     | SLVERR, and the register keeps its value.      | test=registers (phase commit) writes |
| while COMMIT reads 1         | COMMIT reads 1 from the accepting edge of the  | all 16 pending registers with ENABLE |
|                              | COMMIT write up to and including the edge that | at 0. Phase frame start edge writes  |
|                              | reports the adoption, so no write meets the    | SEED at the start and reporting      |
|                              | copy and the set is adopted whole.             | edges of a waiting set, and          |
|                              |                                                | test=bist (phase test end edge)      |
|                              |                                                | writes PREV1 at the reporting edge   |
|                              |                                                | after a memory test and checks the   |
|                              |                                                | fetch against the set. They report 2 |
|                              |                                                | and 1 writes.                        |
+------------------------------+------------------------------------------------+--------------------------------------+
| Write to the pending set     | OKAY. The write changes the pending set only,  | test=registers (phase collisions),   |
| after the adoption has been  | and the running frame keeps its active set.    | whose frame must still give the      |
| reported                     |                                                | adopted seed, and test=frames.       |
+------------------------------+------------------------------------------------+--------------------------------------+
| Write of 1 to                | SLVERR, and the write is ignored. The last     | test=bist (phases start while busy,  |
| MBIST_CTRL.START while       | case keeps a test from meeting a frame start.  | memory test and test end edge).      |
| STATUS.BUSY is 1, START      |                                                | Phase test end edge writes START 2   |
| reads 1, or ENABLE and       |                                                | times at the edge that reports a set |
| COMMIT both read 1           |                                                | adopted after a memory test, with    |
|                              |                                                | BUSY and START at 0. test=registers  |
|                              |                                                | (phase frame start edge) writes it 6 |
|                              |                                                | times while a frame is issued and a  |
|                              |                                                | set waits.                           |
+------------------------------+------------------------------------------------+--------------------------------------+
| Write to GRID_SIZE that      | SLVERR, and the register keeps its value.      | test=registers (phase grid limits)   |
| leaves COLS or ROWS outside  |                                                | and test=wide (phase grid limits).   |
| 1 to 256 after the byte      |                                                |                                      |
| strobes                      |                                                |                                      |
+------------------------------+------------------------------------------------+--------------------------------------+
| Write to STATUS, LANES or    | OKAY, and the write is ignored.                | test=registers (phase read-only).    |
| MBIST_STATUS                 |                                                |                                      |
+------------------------------+------------------------------------------------+--------------------------------------+
| Write to COMMIT or           | OKAY and no action.                            | test=registers (phases strobes on    |
| MBIST_CTRL with              |                                                | commands, zero data on commands and  |
| s_axil_wstrb[0] or           |                                                | commit) with s_axil_wstrb[0] at 0    |
| s_axil_wdata[0] at 0         |                                                | and with s_axil_wdata[0] at 0, while |
|                              |                                                | ENABLE is 1 and while COMMIT reads   |
|                              |                                                | 1. test=bist (phase test end edge)   |
|                              |                                                | writes MBIST_CTRL with bit 0 at 0    |
|                              |                                                | during and after a test. They report |
|                              |                                                | 5 and 2 writes.                      |
+------------------------------+------------------------------------------------+--------------------------------------+
| Read or write of an unmapped | SLVERR. Writes are ignored and reads return 0. | test=registers (phases unmapped and  |
| address                      |                                                | reset values).                       |
+------------------------------+------------------------------------------------+--------------------------------------+

5.4 ROW_LAST (from release 1.3)
-------------------------------

ROW_LAST is written with ENABLE by any write of CTRL whose WSTRB bit 0 is 1, and takes effect at
the write's accepting edge like every register (Section 5.3). A write of CTRL therefore sets both
bits: software that changes one keeps the other's value in the same write. A read of CTRL returns
ROW_LAST in bit 1, with bits 31:2 at 0.

Each window takes ROW_LAST when the window sequencer issues it to tile fetch, at a core_clk edge.
A window issued at the write's accepting edge or before it carries the old value, and one issued
at a later core_clk edge the new value. The window keeps that value until its word has left on the
stream, whatever is written afterwards. The word of a window of column COLS-1 carries m_axis_tlast
= 1 if the window carries ROW_LAST = 1, or if it is the frame's last window.

The sequencer issues a window when tile fetch takes it into its intake register (Sabarmati-XCORR
Specification, Section 4), which can be a whole window run before the first tile read of the window.
A write during a frame therefore reaches the windows from a point that software cannot choose. Every
window whose first tile read was offered on m_axi before the accepting edge keeps the old value, and
so does every window before it. A window is issued only after the engines have released every base
row of the window three places before it, so every window that comes three or more places after a
window with a read beat accepted after the accepting edge takes the new value. Which window between
these first takes the new value is not specified, and windows without tile reads can lie between
them. The packets change once, at a row boundary or within a row.
To change ROW_LAST for whole frames, write it only while STATUS.BUSY reads 0, that is before the
first frame is committed with ENABLE at 1 or after the last word of a frame has been accepted and
before the next frame starts. A write with ENABLE at 0 stops no frame in progress (Section 5.2), so
software may also clear ENABLE, wait for STATUS.BUSY to read 0, and then write ROW_LAST with ENABLE
at 1 again.

The outcome wherever a ROW_LAST write meets a frame or a reset is given in the following table.

+------------------------------+------------------------------------------------+--------------------------------------+
| Situation                    | Outcome                                        | Bench run                            |
+==============================+================================================+======================================+
| Write of ROW_LAST while      | Every frame that starts after the write has    | test=frames (phases ROW_LAST reset   |
| STATUS.BUSY reads 0          | m_axis_tlast on the last window of each row    | value, ROW_LAST row widths and       |
|                              | while the bit is 1, and on the frame's last    | ROW_LAST between frames), which runs |
|                              | window alone while it is 0.                    | these phases after its model cases.  |
|                              |                                                | After a core reset CTRL reads 0, and |
|                              |                                                | bit 1 reads back alone with bits     |
|                              |                                                | 31:2 at 0. A set committed with      |
|                              |                                                | ROW_LAST at 1 and ENABLE at 0 must   |
|                              |                                                | not start until both are written.    |
|                              |                                                | Frames of 3 x 2 and 1 x 2 windows    |
|                              |                                                | with ROW_LAST at 1 give 4 packets of |
|                              |                                                | 8 words. The bit is then cleared     |
|                              |                                                | while STATUS.BUSY reads 0, and       |
|                              |                                                | window (0, 0) of the next frame must |
|                              |                                                | come without m_axis_tlast.           |
|                              |                                                | test=registers checks bit 1 with the |
|                              |                                                | other fields (phases read and write, |
|                              |                                                | register bits and reset after        |
|                              |                                                | writes).                             |
|                              |                                                |                                      |
+------------------------------+------------------------------------------------+--------------------------------------+
| Write of ROW_LAST during a   | The windows issued after the accepting edge    | test=frames (phase ROW_LAST write    |
| frame                        | carry the new value and those issued at or     | during a frame) sets ROW_LAST within |
|                              | before it the old one. A window whose first    | the run of window (0, 0) of a 1 x 3  |
|                              | tile read was offered before the accepting     | frame, after that window's reads. A  |
|                              | edge keeps the old value, and one three or     | window counts as issued before the   |
|                              | more places after a window with a read beat    | accepting edge when one of its reads |
|                              | accepted after that edge takes the new value.  | or its word came at or before that   |
|                              | Which window first takes it is not specified.  | edge, and after it when the fit of   |
|                              | The packets change once in the frame, no word  | the window above came later. A fit   |
|                              | is lost, added or reordered, and the frame's   | comes after the last read of its     |
|                              | last word carries m_axis_tlast as always.      | window and at least one run of       |
|                              |                                                | PASSES x 1,024 + 1 cycles after the  |
|                              |                                                | first. The run requires the first    |
|                              |                                                | window with the new value within     |
|                              |                                                | these bounds, one change, every word |
|                              |                                                | in order and m_axis_tlast on the     |
|                              |                                                | last, and reports the bounds, 1 to   |
|                              |                                                | 1.                                   |
+------------------------------+------------------------------------------------+--------------------------------------+
| core_rst_n during a frame    | ROW_LAST returns to 0 with the register file,  | test=resets (phase ROW_LAST core     |
| with ROW_LAST at 1           | and the frame ends without its last word as    | reset) resets the core during window |
|                              | in Section 6. The next frame, committed after  | (0, 1) of a 1 x 3 frame with         |
|                              | the reset, has m_axis_tlast on its last window | ROW_LAST at 1, whose first word must |
|                              | alone unless ROW_LAST is written to 1 again.   | carry m_axis_tlast. CTRL must read 0 |
|                              |                                                | in the first access, no word may     |
|                              |                                                | follow, and a 1 x 2 frame with       |
|                              |                                                | ENABLE alone gives 1 packet. It      |
|                              |                                                | reports 1 of 3 words before the      |
|                              |                                                | reset.                               |
|                              |                                                |                                      |
+------------------------------+------------------------------------------------+--------------------------------------+
| pix_rst_n during a frame     | ROW_LAST and the frame are not affected: the   | test=resets (phase ROW_LAST pix      |
| with ROW_LAST at 1           | packets are those of a frame without the       | resets) applies 3 pix resets during  |
|                              | reset.                                         | a 1 x 2 frame with ROW_LAST at 1 and |
|                              |                                                | reads CTRL after each. The frame     |
|                              |                                                | must give 2 packets, and             |
|                              |                                                | pix_out_valid is checked at every    |
|                              |                                                | pix_clk edge.                        |
+------------------------------+------------------------------------------------+--------------------------------------+

The AXI4-Lite domain has no reset of its own: core_rst_n resets it with the core domain, through a
synchroniser of its own (Sabarmati-XCORR Specification, Section 8).

6 Resets at the Ports
=====================

While core_rst_n holds the core domain in reset, m_axi_arvalid, m_axi_rready and m_axis_tvalid are
low, s_axil_aclk is low, and s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid and
s_axil_rvalid are low. While pix_rst_n holds the pass-through in reset, pix_out_valid is low. The
minimum lengths, the effect of each reset alone and the release sequence are given in the
Sabarmati-XCORR Specification, Section 8. A transfer that the master starts in the first s_axil_aclk
cycle after the reset waits on its ready signal. The ready signals are first high after the third
s_axil_aclk edge, and a read or write presented earlier is accepted at the fourth.

The outcome of a reset that meets a transfer is given in the following table. The bench run is named
as in Section 5.3.

+------------------------------+------------------------------------------------+--------------------------------------+
| Transfer at the assertion    | Outcome                                        | Bench run                            |
+==============================+================================================+======================================+
| AXI4-Lite write with AWVALID | AWREADY, WREADY and BVALID fall                | test=resets (phases core reset at    |
| and WVALID waiting, or       | asynchronously, and s_axil_aclk stops low      | phase 1, 3, 5 and 7 of the AXI4-Lite |
| accepted with its response   | after its current high phase. The write is     | cycle) meets writes with AWVALID and |
| not yet taken                | dropped without a response, and the register   | WVALID high. Phases core reset with  |
|                              | file returns to its reset values, including    | a write response waiting 0 to 3 meet |
|                              | any write accepted before the reset. The       | BVALID high and BREADY low at four   |
|                              | master must treat the transfer as ended.       | points of the cycle, check the       |
|                              |                                                | outputs low 0.1 ns after the         |
|                              |                                                | assertion and the written register   |
|                              |                                                | at its reset value, and report 4     |
|                              |                                                | resets.                              |
+------------------------------+------------------------------------------------+--------------------------------------+
| AXI4-Lite read with ARVALID  | ARREADY and RVALID fall asynchronously, and    | test=resets (phase both resets from  |
| waiting, or accepted with    | the read is dropped without data.              | random start) meets ARVALID and      |
| RVALID high                  |                                                | RVALID high after random traffic.    |
|                              |                                                | The reads of phases 0, 2, 4 and 6    |
|                              |                                                | have not raised ARVALID when the     |
|                              |                                                | reset comes.                         |
+------------------------------+------------------------------------------------+--------------------------------------+
| AXI4 read address with       | m_axi_arvalid falls asynchronously, and the    | test=resets (phases core reset with  |
| m_axi_arvalid high and       | address is withdrawn without a handshake.      | a read address waiting 0 to 2), in   |
| m_axi_arready low            |                                                | which the memory model holds         |
|                              |                                                | m_axi_arready low, checks            |
|                              |                                                | m_axi_arvalid low 0.1 ns after the   |
|                              |                                                | assertion and that no address is     |
|                              |                                                | taken after the reset, and reports 3 |
|                              |                                                | resets.                              |
+------------------------------+------------------------------------------------+--------------------------------------+
| AXI4 read bursts outstanding | m_axi_rready falls asynchronously, and no beat | test=resets (phases core reset       |
|                              | is taken until the core domain has left reset. | during tile fetch and both resets    |
|                              | The frame store and its interconnect must drop | during tile fetch), with bursts      |
|                              | the outstanding bursts (Section 2).            | outstanding and a beat offered. The  |
|                              |                                                | memory model drops its reads at the  |
|                              |                                                | reset.                               |
+------------------------------+------------------------------------------------+--------------------------------------+
| Result word offered on the   | m_axis_tvalid falls asynchronously, and the    | test=resets (phase core reset during |
| stream, with m_axis_tready   | word is withdrawn without a handshake. The     | result output) resets with           |
| high or low                  | words in the queue and the results in the fit  | m_axis_tvalid high and m_axis_tready |
|                              | and the engines are lost, so a frame in        | low, and checks that no word follows |
|                              | progress ends without its m_axis_tlast word    | until a set is committed again.      |
|                              | and the receiver must discard its words.       |                                      |
+------------------------------+------------------------------------------------+--------------------------------------+
| Pass-through words in the    | pix_out_valid falls asynchronously with        | test=resets (phases pix reset 0 to 4 |
| two stages                   | pix_rst_n, and the words in flight are         | alone and pix resets during a        |
|                              | dropped. pix_out_data keeps its last word, and | frame), with words in flight,        |
|                              | the core domain is not affected.               | checking pix_out_valid at every      |
|                              |                                                | pix_clk edge.                        |
+------------------------------+------------------------------------------------+--------------------------------------+
| Memory test running          | core_rst_n ends the test. MBIST_CTRL and       | test=bist (phase reset during memory |
|                              | MBIST_STATUS read 0 afterwards.                | test).                               |
+------------------------------+------------------------------------------------+--------------------------------------+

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
