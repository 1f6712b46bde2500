=============================
Sabarmati-XCORR Specification
=============================

1 Design
========

Sabarmati-XCORR is the cross-correlation processor of a time-resolved particle image velocimetry
camera. For every window of a grid it correlates 32x32 windows of 8-bit pixels from frames t-k and
t+k, for the four separations k = 1 to 4, over 225 lags of up to 7 pixels in x and y. It locates the
correlation peak of each separation to 1/256 pixel, keeps the separations whose peaks are clear, and
fuses their displacements into one velocity with a least-squares trajectory fit. Each window gives
one 64-bit result word on an AXI4-Stream port.

The block is built in IHP SG13G2 as a top level, ``xcorr_top``, and four instances of one hardened
partition, ``xcorr_engine`` (``u_engine1`` to ``u_engine4``, one per separation). The top fetches
tiles from the frame store over an AXI4 read master, runs the fit, keeps the predictor table and the
result queue, and holds the AXI4-Lite register port. It also carries a 256-bit pass-through from the
sensor receiver to the frame-store writer on its own clock, which has no logical connection to the
rest of the block.

The main figures are listed in the following table. Cell counts are those of synthesis, and the
outline is that of the first placement.

=================  ==================================================================
Item               Value
=================  ==================================================================
core_clk           133 MHz (7.518 ns)
AXI4-Lite clock    66.5 MHz, gated from core_clk and forwarded on s_axil_aclk
pix_clk            125 MHz (8.0 ns), asynchronous, pass-through only
Shift clocks       five ports at 50 MHz, one per scan group
Lanes per engine   LANES = 12, 12 to 24 accepted (Section 5)
Throughput goal    cycles per window x LANES at most 272,000 (22,667 at 12 lanes)
Cycles per window  19,459 at 12 lanes, measured (Section 5)
SRAMs              18, four per engine and two at the top
Cells              15,727 logic cells per engine and 25,510 of the top's own (Sections 4.1, 5)
Scan chains        SCAN_CHAINS = 18 (Section 9)
Outline            3,243.36 x 2,162.16 um (Section 10, fixed at RTL freeze)
=================  ==================================================================

The releases of the block are given in the following table. This specification describes release
1.5, and a statement that names an earlier release holds for that release alone.

=======  ====================================================================================
Release  Change
=======  ====================================================================================
1.2      Spare cells at both levels (Section 13)
1.3      CTRL.ROW_LAST, TLAST at the end of each window row, as a metal-only change of release
         1.2's top (Section 14). The engines, the base layers and the release 1.2 build are
         unchanged.
1.4      ROW_LAST built from the RTL with the rest of the top (Section 14), Metal5 straps in the
         engine's grid (Section 11), and one name prefix for the cells of every hold step
         (Section 12.3), and a clock balance step for the engine's early registers
         (Section 7). Both levels are laid out again.
1.5      Antenna diodes at every macro edge (Section 10) and 5.0 um between the top's TopMetal2
         strap pairs (Section 11). Both levels are laid out again.
=======  ====================================================================================

2 Function
==========

2.1 Windows and tiles
---------------------

The grid has COLS x ROWS windows, each count from 1 to 256, and windows are processed in raster
order with the column c running fastest. Window (c, r) has its origin at the pixel given below.

::

   wx = X0 + c*STEP_X
   wy = Y0 + r*STEP_Y

Each window has a predictor velocity (vx, vy) in signed Q7.8 pixels per frame (Section 2.6). For
separation k the predictor gives the tile offset below, where ``>>>`` is an arithmetic shift, so
halves round toward plus infinity.

::

   ox = (k*vx + 128) >>> 8
   oy = (k*vy + 128) >>> 8

Engine k correlates a base tile of 32x32 pixels from frame t-k, whose top-left pixel is (wx - ox,
wy - oy), with a search tile of 46x46 pixels from frame t+k at (wx + ox - 7, wy + oy - 7). Both
tiles are centred on the particles that lie in the window at time t, so all four separations
measure the same particles. The base tile is read from frame base PREVk and the search tile from
NEXTk. Pixel (x, y) of a frame is the byte at FRAME_BASE + y*STRIDE + x when 0 <= x < WIDTH and 0
<= y < HEIGHT. Any other pixel reads as zero and is not fetched.

2.2 Correlation
---------------

The base tile is b(x, y) with x, y = 0 to 31 and the search tile is s(i, j) with i, j = 0 to 45. Lag
n = 0 to 224 stands for the displacement (dx, dy), and the plane holds the sum of products for every
lag, as follows.

::

   dy(n) = floor(n / 15) - 7
   dx(n) = (n mod 15) - 7
   C(n)  = sum over x, y = 0..31 of b(x, y) * s(x + dx(n) + 7, y + dy(n) + 7)

Every C(n) is below 2^27, because 1,024 x 255 x 255 = 66,585,600. The plane SRAM holds C(n) in word
n.

2.3 Peak finder
---------------

The peak finder reads the plane twice and derives the following integer results.

- The first scan over n = 0 to 224 gives the maximum M, its lag nM and the minimum m. The maximum is
  replaced only by a strictly greater value, so nM is the first lag with C(n) = M.
- The second scan gives the second peak S, the largest C(n) over the lags with abs(dx(n) - dx(nM)) >
  1 or abs(dy(n) - dy(nM)) > 1, which leaves out the 3x3 neighbourhood of the maximum.
- peak_ok is 1 when dx(nM) and dy(nM) both lie in -6 to 6, M > m, and each of the four neighbours
  C(nM - 1), C(nM + 1), C(nM - 15) and C(nM + 15) is greater than m.
- ratio is 255 if S <= m and otherwise min(255, floor(16*(M - m) / (S - m))), in units of 1/16.
- range is M - m.
- peak_dx = dx(nM) and peak_dy = dy(nM), also when peak_ok is 0.

2.4 Sub-pixel fit
-----------------

The fraction comes from a three-point Gaussian fit on a base-2 logarithm of the plane values less
the plane minimum. Subtracting m removes the pedestal that a bright background adds to the whole
plane, which would otherwise pull the fraction toward zero. For v >= 1 the logarithm is defined
below, where e (0 to 26) is the position of the leading one of v and f holds the six bits below it.

::

   f    = (v >> (e - 6)) & 63     if e >= 6
   f    = (v << (6 - e)) & 63     if e < 6
   L(v) = 64*e + T[f]
   T[f] = floor(64*log2(1 + f/64) + 0.5)     for f = 0..63

When peak_ok is 1 the x fit is computed as follows, with the result in units of 1/256 pixel.

::

   a = L(C(nM - 1) - m)
   c = L(M - m)
   b = L(C(nM + 1) - m)
   N = b - a
   D = 4*c - 2*a - 2*b
   frac_x = 0                                 if D = 0
   frac_x = sign(N) * floor(abs(N) * 256 / D)    otherwise

The y fit is the same with C(nM - 15) and C(nM + 15). Because L is monotonic, D is at least 2*abs(N)
and both fractions stay within -128 to 128. Both fractions are 0 when peak_ok is 0. One serial
divider computes ratio, frac_x and frac_y in turn.

2.5 Separation choice and trajectory fit
----------------------------------------

The top collects the four engine results of a window. Separation k is valid when peak_ok is 1, ratio
is at least THRESHOLD_PR and range is at least THRESHOLD_DR. Bit k-1 of the 4-bit mask is the
validity of separation k. For each axis the displacement of separation k over its 2k frames, in
units of 1/256 pixel, is d_k = 256*(2*o_k + peak_d_k) + frac_k, with o_k the tile offset of Section
2.1 on that axis.

When the mask is zero the window gets the predictor velocity, and its valid bit, chosen k and
quality are 0. Otherwise the fit solves d_k = 2*k*v in the least-squares sense, per axis, with the
integer steps below. Q takes 15 values, one per non-empty mask, so R comes from a table.

::

   Q = sum of k^2 over valid k
   R = floor(65536 / (2*Q) + 1/2)
   P = sum of k*d_k over valid k
   v = (P*R + 32768) >>> 16, saturated to -32768..32767

The chosen separation is the valid k with the largest product ratio_k * range_k, and a tie goes to
the larger k. The quality is the ratio of the chosen separation. The result word is defined in the
Sabarmati-XCORR Interface, Section 3.

2.6 Predictor, seed and frame tag
---------------------------------

The predictor table holds one velocity per window column in a 256x32 SRAM (vx in bits 15:0, vy in
bits 31:16), with a valid flag per column in flip-flops. Windows of row 0 use the SEED register.
Window (c, r) with r > 0 waits until the fit of window (c, r-1) of the same frame has completed,
valid or not, and then uses entry c if flag c is set and SEED otherwise. The offsets of all four
separations are latched from that predictor once, before the first tile request of the window.

A fit with a non-zero mask writes its velocity to entry c and sets flag c, and only then counts as
completed. A fit with a zero mask completes without a write, so the window below takes entry c as an
earlier row of the frame left it, or the seed if no row has written it. The window below therefore
never waits for an entry that will not come, which would hang a one-column grid whose top window has
no valid separation.

Flags are cleared by reset and at each frame start. The frame tag is a 3-bit frame counter that
advances at each frame start, and every window carries the value current when it was started. A
predictor write whose tag differs from the current one is dropped. This matters because the last
windows of a frame can be fitted after the next frame has started, and their writes would otherwise
set flags of the new frame. A single toggle bit is not enough, because with four windows in flight
and frames of one to three windows, a window from two frames back would carry the current value.

At most four windows are started and not yet fitted. In a one-column grid every window waits for the
fit of the window before it, which costs time that Section 5 accounts for.

2.7 Frames
----------

Software writes the frame bases, frame size, stride, grid, seed and thresholds into a pending
register set and writes COMMIT last. A frame starts when CTRL.ENABLE is 1, a committed set exists,
no memory test runs and the previous frame has started all its windows. At the start the pending set
is copied whole to the active set, COMMIT clears, STATUS.FRAME_COUNT increments, STATUS.ADOPTED is
set, the predictor flags clear and the frame tag advances. Writes to the pending set are refused
while COMMIT reads 1, so a frame never starts with a partly written set. Clearing ENABLE stops
further frames from starting and lets a frame in progress finish. The register map and the outcome
of colliding accesses are given in the Sabarmati-XCORR Interface, Section 5.

Each frame's last window carries TLAST on the result stream. CTRL.ROW_LAST set to 1 (from release
1.3) also puts TLAST on the last window of every row, so that each row leaves as one packet. The
sequencer samples ROW_LAST as it issues each window, and the window keeps that value through the
fit and the result queue (Sabarmati-XCORR Interface, Section 5.4).

3 Engine
========

3.1 Lanes and passes
--------------------

Each engine has LANES multiply-accumulate lanes. Pass p gives lane l the lag n = p*LANES + l, so a
window takes PASSES = ceil(225 / LANES) passes, which is 19 at 12 lanes, 15 at 16 and 10 at 24.
Lanes whose lag would exceed 224 are idle in the last pass. In a pass every base pixel is broadcast
to all lanes in raster order, and lane l multiplies it by the search pixel of its own lag, so a pass
is 32 base rows of 32 cycles. For base row y, pass p reads search rows y + dymin(p) + 7 to y +
dymax(p) + 7, with the limits below.

::

   dymin(p) = floor(p*LANES / 15) - 7
   dymax(p) = floor(min(224, p*LANES + LANES - 1) / 15) - 7

3.2 Row shifter
---------------

The lanes of one pass span at most ROWS_SHIFT = 1 + ceil((LANES - 1) / 15) search rows, which is two
at 12 and 16 lanes and three at 24. The shifter has that many registers of LANES bytes. Register r
serves the lanes whose lag lies in search row dymin(p) + r, and its position l holds the pixel that
lane l needs if lane l lies in that row. Each lane therefore reads a fixed position through a
ROWS_SHIFT:1 byte multiplexer whose select is constant for the pass. Every register shifts by one
byte per cycle and takes a new byte at its end, LANES + 31 bytes per base row. A shadow copy of each
register is loaded for the next base row while the active copy streams, so a row change costs no
cycle.

Search SRAM reads reach about 0.56 per cycle at 16 lanes and 0.84 at 24. Even search rows are kept
in bank A and odd rows in bank B, so each bank sees less than half of that load and has room for the
tile writes.

3.3 Lane pipeline and unload
----------------------------

The base pixel path is fixed by the architecture. The base SRAM's output register drives the
multiplier input register of every lane in one cycle, through a 4:1 byte select, because a word
holds four pixels and is read once per four cycles. The base SRAM and that register sit at the
centre of the lane array's edge, and the net is buffered as a balanced tree. The search byte goes
through the row multiplexer into the other multiplier input register. Behind these registers a lane
is an 8x8 unsigned multiplier, a 16-bit product register and a 27-bit accumulator. Every lane has
its own base pixel input register. Synthesis maps each lane on its own, because merging these equal
registers would leave one flop driving the whole array.

Passes follow one another without a gap. The last step of a window does not copy the shifter
shadows, which lets the last window of a stream finish without data of the next. Each window
therefore opens with one step that only copies the shadows for its first row, and a window takes
exactly PASSES x 1,024 + 1 cycles when its data are present.

At the end of a pass the accumulators are copied into an unload chain, which writes one lag per
cycle into the plane SRAM while the next pass runs, so the unload takes LANES cycles and no lane
waits for it.

3.4 Tile buffer
---------------

The top writes rows as whole SRAM words, in order and without an address, and the engine takes the
SRAM address from its own write counters. The base SRAM holds one window, with base row y in words
8y to 8y + 7. A base row is overwritten in place by the same row of the next window. A base read is
tied to a lane step and cannot move, so base words wait in a 3-entry queue for a free port cycle.
A step that reads the base SRAM waits while the queue is full.

The two search SRAMs form a ring of 64 row slots of eight words. Search rows are numbered g across
windows, 46 per window, and row g lives in bank g mod 2 (A for even g, B for odd g) at slot (g / 2)
mod 32, in words 8*slot to 8*slot + 7. Because 46 is even, the parity of the rows alternates across
window boundaries and any 64 consecutive rows fill exactly 32 slots of each bank. The word formats
are given in the Sabarmati-XCORR Interface, Section 9.2.

3.5 Credits and release
-----------------------

The top starts writing a base row only while it holds a base credit, and a search row only while it
holds a search credit. After reset it holds 32 base credits and 64 search credits. A row costs one
credit when it is requested or zero-filled, and each release pulse from the engine returns one, so
the engine never has to refuse a word.

A pass row (pass p, base row y) starts only when base row y of its window and every search row that
it reads have been written completely. Otherwise the lanes stall. Rows are released in row order as
soon as no later pass of their window reads them, by the following rules.

- At the end of a pass p other than the last, search rows 0 to dymin(p+1) + 6 are released.
- In the last pass, at the end of base row y, base row y is released together with the search rows
  up to y + 7 + dymin(last), so all 46 search rows are free after base row 31.

Release pulses leave one per cycle from a counter, so several releases can be owed at once. A
window's run starts when the previous run has ended and takes the next 32 base rows and 46 search
rows of the two streams.

3.6 Peak finder timing
----------------------

The peak finder of a window starts when its last pass has been unloaded and runs while the next
window makes its first pass. It takes 647 cycles from start to result: the first scan of 225 reads,
a pause cycle, the second scan and three divisions at two cycles per quotient bit. Its 27-bit
compares and the subtraction of the minimum are split at bit 14 over two stages to meet the slow
corner. The peak finder must finish within the 1,024 cycles of the next window's first pass, whose
unload writes the plane next. The lanes stall at the end of a pass only if the peak finder has not
finished or its previous result has not been taken. Results leave through a four-phase handshake
(Sabarmati-XCORR Interface, Section 9.3).

4 Top Level
===========

The top level consists of the units in the following table.

=================  ========================================================================
Unit               Function
=================  ========================================================================
axil_registers     AXI4-Lite slave on the AXI4-Lite clock, pending and active register
                   sets, status, memory test control
window_sequencer   frame start, raster order, predictor choice, offset latch, at most four
                   windows in flight
tile_fetch         AXI4 read master, clipping and zero fill, byte alignment, credits, one
                   write port per engine through register slices
predictor_table    256x32 SRAM with a valid flag per column in flip-flops, frame tag and the
                   check of each write against it
trajectory_fit     engine result receivers, validity, separation choice, least-squares fit
result_queue       256x64 SRAM queue in front of the AXI4-Stream master
pixel_passthrough  two pix_clk stages of 256 data bits and valid
clock_reset        AXI4-Lite clock gate, group clocks, reset synchronizers
memory_bist        March C- controller for the two top SRAMs, run and status of the engine
                   controllers
=================  ========================================================================

For each window and each engine the fetch requests base rows 0 to 31 and search rows 0 to 45, each
stream in order, as credits allow. The engines take turns row by row. Within an engine the row that
the engine will consume first goes ahead, search row j going with base rows j-1 and j, and rows of
an older window always go first. A row with no pixel inside the frame is zero-filled without a read,
in its place in the order. Every requested or zero-filled row takes an entry of a 16-entry queue
until the byte aligner starts on it, and no burst of a further row is issued while the queue is
full. The fetch holds at most two unfinished windows (windows with rows not yet requested or
zero-filled). A new window is accepted into an intake register while the register is empty, and
leaves it when every row stream has finished the window before it and has been set up for the new
one, so a window can be accepted a whole window run before its first tile read. The bursts are
described in the Sabarmati-XCORR Interface, Section 2.

Results leave in window order through the 256-word result queue. While the stream is held off the
queue fills, then the fit waits and the engines stall, and no result is lost.

4.1 Planned size
----------------

With the engines as black boxes the top synthesizes to 25,510 logic cells (7,647 flops) plus two
SRAMs, ABC's buffers and ties left out. That is about twice the requirements' estimate of 12,000
cells of the top's own. The engine synthesizes to 15,727 logic cells at 12 lanes (Section 5), about
0.9 times the estimate of 18,000 cells per partition, and places at about 19,700 cells. The
planned sizes in the sign-off limits are 36,000 cells per engine and 24,000 for the top. Each is
set at twice its level's estimate, because synthesis settings alone move a count by about half,
so they bound no figure that this section derives.

The top's cells are given by unit in the following table. The counts come from a synthesis in
which each unit is kept whole and counted before it is flattened (``make unit-cells``), so they
add up to 4% more than the flat synthesis, which optimizes across the unit boundaries.

===================  ======  ======  =====  ====================================================
Unit                 Cells   Flops   Share  Main content
===================  ======  ======  =====  ====================================================
Tile fetch           13,173  4,032   49.6%  AXI4 row requests, burst queue, byte aligner and one
                                            tile writer per engine (87 clock gates)
Trajectory fit       4,428   765     16.7%  separation choice and fused velocity per window
Registers            2,489   474     9.4%   AXI4-Lite register file, pending set, core handshakes
Window sequencer     2,054   777     7.7%   frame adoption, window order and tile offsets
Predictor            1,633   291     6.2%   fused velocity per window column, with flags
Result queue         1,609   354     6.1%   result word FIFO to the AXI4-Stream master
Pass-through         516     514     1.9%   pixel pass-through registers
Memory BIST          122     20      0.5%   march controller of the top's two SRAMs
Clocking             19      7       0.1%   clock gate, group OR gates, reset synchronizers
Top level            500     464     1.9%   tile and result registers between the units
All                  26,543  7,698   100%
Spare cells          1,562   142     5.9%   71 clusters added by the place stage, ties left out
                                            (Section 13)
===================  ======  ======  =====  ====================================================

Half of the top is the tile fetch. Its tile writers hold each engine's tile row words in wide
registers behind clock gates, and its flops alone come to 15% of the top's cells. The trajectory
fit comes second. These two units account for the difference from the estimate of 12,000 cells.

5 Cycle Budget
==============

A window's run is PASSES passes of 1,024 cycles plus the opening step of Section 3.3. The frame
store is assumed to return the first beat of a burst within 32 core_clk cycles of the address and
then one beat per cycle.

Refill hides behind the passes. The next window's search rows 0 to 17 take the 18 slots that the
46 rows of the current window leave free, and each later row follows the release of a row of the
current window. At 12, 16 and 24 lanes the last pass covers only lags with dy = 7, so for base row y
it reads search row y + 14 alone, and every 32 cycles it releases one base row and one search row.
Base row y of the next window is requested when base row y of the last pass ends and is needed when
the next run reaches base row y, 992 cycles later, against a round trip of about 40 cycles. The next
run therefore starts directly after the last pass.

In the last pass the four engines ask for 28 beats every 32 cycles, with 3 beats per unaligned base
row and 4 per search row, and the 128-bit port carries 32. At 32 cycles of latency and about 3.5
beats per burst this needs about nine bursts in flight, against the 16 rows that the fetch's queue
holds (Section 4). Over a whole window the four engines read at most 1,120 beats, about 7% of the
port.

The budget at the three lane counts is given in the following table.

===============================  =============  ============  ============
Step                             12 lanes       16 lanes      24 lanes
===============================  =============  ============  ============
Passes                           19             15            10
Passes x 1,024                   19,456         15,360        10,240
Opening step                     1              1             1
Refill after the last pass       0              0             0
Cycles per window                19,457         15,361        10,241
Measured in the workload run     19,459         15,361        not run
Goal, 272,000 / LANES            22,667         17,000        11,333
Margin                           3,210 (14.2%)  1,639 (9.6%)  1,092 (9.6%)
===============================  =============  ============  ============

At LANES = 12 the measured cycles per window x LANES is 233,508 against the goal of 272,000. LANES
was set from the first synthesis and placement. At 16 lanes the placed engine held 23,018
cells against the requirements' estimate of about 18,000. A lane costs about 510 synthesized cells,
so 12, the lowest accepted value, is the setting nearest 18,000. At 12 lanes the engine synthesizes
to 15,727 logic cells (2,955 flops) plus four SRAMs (run record of the first synthesis).

The peak finder, the fit and the result are hidden under the next window's first pass. A one-column
grid is the exception, because window (0, r) requests no tile before the fit of window (0, r-1) has
completed. Each window then adds the peak finder (647 cycles), the result handshake and the fit
(about 20) and the first rows of the next window (about 80). That gives about 20,200, 16,110 and
10,990 cycles per window at 12, 16 and 24 lanes (estimates), still within the goal. With two or more
columns the fit of the window above completes during the run of the window before, and the full rate
holds.

6 Memories
==========

The block holds 18 single-port SRAMs from the kit, listed in the following table with their LEF
sizes.

=====================  ===============================  ===============  ========================================
Instance               Macro                            Size (um)        Contents
=====================  ===============================  ===============  ========================================
Engine base            RM_IHPSG13_1P_256x32_c2_bm_bist  416.64 x 118.78  base window, four pixels per word
Engine search A and B  RM_IHPSG13_1P_256x48_c2_bm_bist  596.48 x 118.78  32 search row slots each, six pixels per
                                                                         word
Engine plane           RM_IHPSG13_1P_256x32_c2_bm_bist  416.64 x 118.78  C(n) in word n, 27 bits used
Top predictor          RM_IHPSG13_1P_256x32_c2_bm_bist  416.64 x 118.78  velocity of each column, vx in bits 15:0
                                                                         and vy in bits 31:16
Top result queue       RM_IHPSG13_1P_256x64_c2_bm_bist  784.48 x 118.78  result words
=====================  ===============================  ===============  ========================================

Kit cells are reached only through the wrappers in the following table.

================  ===========================================================================
Wrapper           Contents
================  ===========================================================================
sram_1p #(WIDTH)  the 256x32, 256x48 or 256x64 macro by WIDTH, A_DLY tied to 1, bit masks all
                  ones, a functional port (clk, read, write, addr, wdata, rdata) and a BIST
                  port (bist_en, bist_read, bist_write, bist_addr, bist_wdata) on the same
                  clock
clock_gate        sg13g2_slgcp_1 with GATE as the enable and SCE as the test enable (scan_en)
clock_or          sg13g2_or2_2, the OR of a functional and a shift clock
reset_sync        two sg13g2_dfrbp_1 with the first D tied high and asynchronous reset, and a
                  sg13g2_mux2_1 that selects the raw reset when test_mode is 1
================  ===========================================================================

The macro's clock-to-output is 5.32 ns at the slow corner, which leaves 7.518 - 5.32 - 0.226 = 1.97
ns for the wire to the next register and its setup. The wrapper therefore registers the output in a
flop placed at the macro pins, and read data appear two cycles after the address. Register groups
with a common enable (lane accumulators, unload chain, shifter shadows, tile buffers, the wide
registers of the tile fetch, pass-through data) are clocked through clock_gate with the test enable
on scan_en.

The memory test runs March C- through the BIST port of every SRAM, with A_BIST_EN high during the
test, in the order up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), where 0 and 1
stand for a word of all zeros and a word of all ones. Each read is compared at the registered
output two cycles after the address. That is 10 operations per word, 2,560 cycles plus the last
compares, and all 18 SRAMs are tested together by one controller per level. The test destroys the
contents. It is started from MBIST_CTRL and is refused while a frame is busy or about to start, and
no frame starts while it runs.

7 Clocks and Modes
==================

The clocks of the block are listed in the following table.

==========  ============================  ===============  ==================================
Clock       Source                        Period           Use
==========  ============================  ===============  ==================================
core_clk    port                          7.518 ns         engines and top core logic
axil_clk    clock gate on core_clk whose  15.036 ns, high  AXI4-Lite domain, forwarded on
            enable toggles every core     for 3.759 ns     s_axil_aclk
            cycle
pix_clk     port                          8.0 ns           pass-through only, asynchronous to
                                                           the others
scan_clk_*  ports scan_clk_top and        20 ns            shift clocks, one per scan group
            scan_clk_engine1 to
            scan_clk_engine4
==========  ============================  ===============  ==================================

Each scan group is clocked by the OR (clock_or) of its functional clock and its own shift clock.
Engine k takes core_clk OR scan_clk_enginek on its core_clk pin. In the top the core domain takes
core_clk OR scan_clk_top, the AXI4-Lite domain axil_clk OR scan_clk_top and the pass-through pix_clk
OR scan_clk_top. The functional clocks are held low in shift and the shift clocks are held low in
the other modes, so no select signal touches a clock and every partition has one clock pin. Because
axil_clk is made by a clock gate on core_clk, it is low whenever core_clk is low, whatever the
enable flop holds. A stopped core_clk therefore never leaves the AXI4-Lite group clock stuck high,
which would block the shift of the top.

The modes are given in the following table. scan_en and test_mode change only while every clock is
stopped low.

=======  =========  =======  ============================================================
Mode     test_mode  scan_en  Clocks
=======  =========  =======  ============================================================
func     0          0        core_clk 7.518 ns, axil_clk 15.036 ns, pix_clk 8.0 ns, shift
                             clocks low
shift    1          1        five shift clocks at 20 ns, staggered (Section 9), core_clk
                             and pix_clk low
capture  1          0        core_clk and pix_clk 20 ns, axil_clk 40 ns, shift clocks low
=======  =========  =======  ============================================================

Setup closes at the slow corner (1.08 V, 125 C) with OCV, and hold closes at the slow and fast
corners. The setup uncertainty is 3% of each period (0.226 ns for core_clk, 0.452 ns for axil_clk,
0.24 ns for pix_clk and 0.6 ns for the 20 ns clocks) and the hold uncertainty is 50 ps. The skew
within a group stays within 0.6 ns in every mode. Paths between the core and AXI4-Lite domains are
synchronous, because every rising edge of axil_clk follows a rising edge of core_clk through the
gate. The pass-through has no path to the other domains.

The engine's clock tree is built on placement estimates of its wires, which the routed wires move
by up to 0.2 ns in single branches. After routing, every engine register that clocks more than
0.48 ns before the engine's latest register at the slow corner is therefore delayed by a chain of
clock buffers, placed in front of its clock gate when the whole gated branch is early, in front of
its leaf buffer when every load of that buffer is early, and in front of its own clock pin
otherwise. The top's core and AXI4-Lite registers take the same step in the top's closing stage,
on the fix stage's extraction, against the latest of them by 0.50 ns; the SRAMs and engines keep
their own insertion delay and are left out.

8 Resets
========

The block has two active-low reset pins, each asserted asynchronously and released through a
two-flop synchronizer (reset_sync) in the domain that it resets. In test modes the synchronizers are
bypassed and the pins act directly. The engines receive the top's synchronized core reset on their
core_rst_n pin and synchronize it again inside.

A reset of core_rst_n alone resets the core and AXI4-Lite domains of the top and the four engines.
The frame in progress, outstanding tile reads, queued results, both register sets, STATUS, the
predictor flags, the frame tag, the credits and any memory test are cleared. SRAM contents are kept
but are never used, because the flags, queue pointers and credits that make them valid are reset.
s_axil_aclk stays low during the reset. The pass-through keeps running.

A reset of pix_rst_n alone clears the valid bits of the two pass-through stages, so words in flight
are dropped, and the core and AXI4-Lite domains keep running. The two resets are independent and can
overlap in any order.

While a domain is in reset no port behind it accepts or offers a transfer. m_axi_arvalid,
m_axi_rready and m_axis_tvalid are low, s_axil_awready, s_axil_wready and s_axil_arready are low,
and pix_out_valid is low. The frame store read port and the interconnect to it must be reset by
core_rst_n as well, because the block cannot tell data requested before a reset from new tile data.
Every read accepted before the reset must be dropped, and no beat of it may appear after the reset
ends.

The minimum lengths and what they cover are given in the following table, in cycles of the clock of
the reset's own domain with that clock running.

==========  ==================  ================================================================
Reset       Minimum             Covers
==========  ==================  ================================================================
core_rst_n  16 core_clk cycles  the synchronizers of the top and the engines, the closing of the
                                axil_clk gate, and the frame store read port with its
                                interconnect
pix_rst_n   4 pix_clk cycles    the pass-through synchronizer and the two pass-through stages
==========  ==================  ================================================================

The core reset asserts every flop of the block at once, both synchronizer stages included. Inside
the block only the axil_clk gate needs a clock edge during the reset, because its latch takes the
low enable at the next low phase of core_clk. After the release the top core domain needs two
core_clk edges, the engines two more, and the AXI4-Lite domain two s_axil_aclk edges after its clock
restarts, about 8 core_clk cycles in all. The length is set by the frame store read port and its
interconnect, which are given 16 cycles, including their own reset synchronization, to drop their
outstanding reads.

The pix_rst_n length of 4 cycles is the two synchronizer flops plus the two stages, so the
synchronizer has settled and no word from before the reset is left in the pipeline when the reset
ends.

The release sequence of each domain is given in the following table. Edges are counted from the
release of the pin, with recovery met.

============  ====================================  ==========================================
Domain        Leaves reset                          First transfer
============  ====================================  ==========================================
top core      second core_clk rising edge           m_axi and m_axis from the third edge
engines       two core_clk edges after the top      internal only
              core domain
AXI4-Lite     second s_axil_aclk rising edge, the   ready signals first high after the third
              clock starting after the core domain  s_axil_aclk edge, and a read or write
              leaves reset, at the fourth core_clk  presented earlier accepted at the fourth
              edge
pass-through  second pix_clk rising edge            the word sampled at the third edge
============  ====================================  ==========================================

9 Scan
======

The flops form five scan groups, u_engine1 to u_engine4 and the top, and the camera's tester budget
for peak shift current requires that they shift one after another. Each group has its own shift
clock port, and the tester places the rising edges within each 20 ns cycle as in the following
table. Each pulse is high for 10 ns.

================  ===========  ==============================================
Port              Rising edge  Group
================  ===========  ==============================================
scan_clk_top      0 ns         top (core, AXI4-Lite and pass-through domains)
scan_clk_engine4  4 ns         u_engine4
scan_clk_engine3  8 ns         u_engine3
scan_clk_engine2  12 ns        u_engine2
scan_clk_engine1  16 ns        u_engine1
================  ===========  ==============================================

Scan data flow the other way, from scan_in through u_engine1, u_engine2, u_engine3 and u_engine4 to
the top and scan_out. Every link between groups therefore captures before it launches. A shift clock
that runs against the direction of the data cannot race, because each stage is clocked while the
stage that feeds it still holds its old value, as explained in *Hardware Implementation of the
Double-Tree Scan Architecture*, Section II. The same section shows that the group clocks can be
plain OR gates when the functional clock is held low in test.

A group's arrival window is the span of its flops' shift clock arrivals with the sign-off derates.
Adjacent windows in the shift order (top, u_engine4, u_engine3, u_engine2, u_engine1, then the top
of the next cycle) must stay at least 1.5 ns apart at both corners, and the wrap-around pair is held
to the same rule. The pins are 4 ns apart in every pair, and because no on-chip delay sets the
stagger it does not scale with the corner. With each window at most 0.6 ns wide, the rule holds when
the insertion delays of adjacent groups differ by at most 4 - 1.5 - 0.6 = 1.9 ns at each corner. A
link then has at least 1.5 ns of hold slack without any delay cell and about 16 ns for setup.

The kit's scan flops check D setup and hold whatever scan_en is. Functional paths between groups are
therefore false paths in shift mode only, to the D pins, because scan_en selects SI there. The SI
links between groups stay timed. The flow's constraints carry the same exceptions, so that hold
repair never delays a functional path for the stagger.

There are SCAN_CHAINS = 18 chains, each running through all five groups in the data order. A chain
holds at most 1,100 flops, 100 below the limit of 1,200, which leaves room for uneven splits after
placement ordering and for ECO flops. At 12 lanes the block has 19,348 flops (4 x 2,955 in the
engines and about 7,528 at the top), and 18 is the least count that keeps every chain at or under
1,100 flops, about 1,075 each when balanced. A load of the longest chain takes at most 22 us at 50
MHz. Within each group the flops are stitched in placement order by flow/lib/scan.tcl after the
first global placement. Each engine has its scan inputs on its west edge and its scan outputs on its
east edge. scan_in is timed against scan_clk_engine1 and scan_out against scan_clk_top, 8 ns each,
and scan_out is gated by test_mode so that it is 0 in func.

The tester applies a pattern in the following steps.

1. With every clock low, test_mode goes to 1 and then scan_en to 1. The reset synchronizers are
   bypassed and both reset pins are held high.
2. The chains shift with the five shift clocks as above while core_clk and pix_clk stay low.
3. After the last pulse of scan_clk_engine1 has fallen, with every clock low, scan_en goes to 0.
4. One or more capture pulses are applied on core_clk and pix_clk at 20 ns with the shift clocks
   low. axil_clk follows core_clk at half rate through its gate and stops low with it.
5. With every clock low, scan_en returns to 1 and the next shift unloads the response.
6. To leave test, with every clock low, scan_en and test_mode go to 0 and both resets are applied at
   their minimum length, because the state after a test is arbitrary.

Hold cells must stay under 8% of the cell area at each level. They are the buffers and delay cells
that every hold step of the flow inserts: the timing repair's, the test-mode repair's, the top's
port and pass-through link delays and its reset removal delay. Each step names its cells with the
prefix hold, and the final check counts every cell so named and every delay cell, whatever its
name (Section 12.3). The links between groups need none, as shown above. The chain entries at the scan inputs of the top and of each engine are timed against
their pins with a minimum input delay of 0 and need a delay per chain, sized to the group's
insertion delay at both corners. At the top the flow sizes them against core_clk's pin edge, 0.5 ns
early, whose path to u_engine1 is longer than scan_clk_engine1's, so the delay is larger than shift
mode needs at both corners. The rest is ordinary functional hold at the fast corner.

10 Floorplan
============

The outline is a rectangle 1.5 times as wide as it is tall. A band along the north edge holds the
top's logic and SRAMs, and the four engines stand below it in a row from west to east (u_engine1 to
u_engine4), all in R0, on the south edge of the core. The channels between them are 40.32 um wide,
within the limit of 50 um, and are kept free of cells. Every engine's north edge faces the band, so
the tile and result buses run straight down, and each scan link between engines crosses one channel.
Long buses along the band get register slices in the RTL.

The pass-through enters on the west edge and leaves on the east edge at the band's height. It runs
along the band on Metal3 and Metal5 in a reserved corridor, with stage 1 at the west end and stage 2
at the east end, and never crosses a channel. The pix_clk and core_clk trunks run on separate tracks
with double spacing. Each stage has 8.0 - 3.6 - 0.24 = 4.16 ns from or to its port, and the wire of
about 3.2 mm between the stages has a full period.

The sizes are derived from the synthesized netlists in the following table. They are the figures
of the first routed engine and the top placed on its views. RTL freeze has been declared, so the
outline is fixed as the target for the die area.

=============  ============================================================  ===========
Item           Derivation                                                    Size
=============  ============================================================  ===========
Engine macros  two 256x32 (416.64 x 118.78 um) and two 256x48 (596.48 x      0.241 mm2
               118.78 um)
Engine cells   synthesized cells with scan flops                             0.325 mm2
Engine core    (0.241 + 0.325) / 0.52 at 52% starting utilization            1.089 mm2
Engine width   search SRAM width of 596.48 um plus two halos of 10 um and    769.44 um
               two corridors of about 71.7 um, which carry every wire that
               passes the search SRAMs (case P1 of the design review), plus
               edges of 4.80 um
Engine height  1.089 mm2 / 759.84 um in whole rows, plus edges of 3.78 um    1,440.18 um
Top macros     256x32 (416.64 x 118.78 um) and 256x64 (784.48 x 118.78 um)   0.143 mm2
Top cells      synthesized cells of the top with scan flops                  0.655 mm2
Corridor       257 wires on Metal3 and Metal5 at 0.42 um pitch (129 tracks   60 um
               each, 54 um), with double spacing for pix_clk and room for
               repeaters
Height         H = c + A / (0.52 x 1.5 x H) in whole rows, with A = 0.798    2,162.16 um
               mm2 of top cells and SRAMs and c for the engines, a 20 um
               gap, the corridor and edges of 22.68 um
Width          1.5 x height on the site grid, a ratio of 1.500               3,243.36 um
Band           height less the engines, the gap and the edges, corridor      656.6 um
               included
Engine row     4 x 769.44 + 3 channels x 40.32                               3,198.72 um
Side strips    (3,243.36 - 3,198.72) / 2 less an edge of 20.16 um            2.16 um
=============  ============================================================  ===========

Inside an engine the macros are placed from north to south as follows. The pins, the control, the
tile write logic, the peak finder and the plane SRAM (MX, pins north) come first. Below the plane
a pocket of 60 um, open to the band beside the narrower plane, holds search SRAM A's registers.
Then follow search SRAM A (MX, pins north) and search SRAM B (R0, pins south) back to back, two
halos apart, with no logic between them; the registers of search SRAM B; the row shifters; the
lane array; and the base SRAM (MX, pins north) with the broadcast register at the centre of its
pins. Signals stop at Metal5 and an SRAM blocks Metal1 to Metal4, so no wire crosses an SRAM from
north to south. The strips beside the two search SRAMs are blocked for cells and carry, as
corridors, the search reads of bank A, the writes of bank B, the unload chain and the base
writes.

The pin sides are given in the following table.

======  =====  ==============================================================
Level   Edge   Pins
======  =====  ==============================================================
top     north  core_clk, core_rst_n, m_axi_*, m_axis_*, s_axil_*, s_axil_aclk
top     west   pix_clk, pix_rst_n, pix_in_data, pix_in_valid
top     east   pix_out_data, pix_out_valid
top     south  scan_clk_top, scan_clk_engine1 to scan_clk_engine4, scan_en,
               test_mode, scan_in, scan_out
engine  north  every pin except the scan data pins
engine  west   scan_in
engine  east   scan_out
======  =====  ==============================================================

The engine's layout view blocks every layer that the engine uses over its whole area, so top wires
run only in the channels, the side strips and the edges. The south pins therefore stand at the
mouths of the channels: scan_in and scan_clk_engine1 in the first, scan_en, test_mode,
scan_clk_engine2 and scan_clk_engine3 in the second, and scan_out, scan_clk_engine4 and
scan_clk_top in the third.

Neither the SRAMs' LEF views nor the engine's layout view show the router's antenna check the metal
and gates inside them, so a net that crosses a macro's edge can break the kit's antenna ratio in the
GDS while that check passes. Every such net therefore gets diodes (sg13g2_antennanp), one for each
pin that it joins: beside every SRAM input at both levels, beside every input port inside the
engine, and beside every gate of the top that an engine output drives. The SRAMs' diodes are fixed
on the nearest free sites ahead of the second placement, and the port diodes after the port
buffers, so that the logic is placed round them. The diodes at the top's gates are placed before
global routing, and the engine's north inputs also get one beside the pin on the top's side. Its scan_in pins on the west edge face
a channel or the side strip, which have no rows, and rely on the diodes inside the engine. Each later stage
places a diode again for a pin whose net a repair has separated from its diode. The top's own input
ports carry no diode (Sabarmati-XCORR Integration Notes, Section 2).

11 Power Grid
=============

The engine routes signals on Metal1 to Metal5 and builds its grid on Metal5 and TopMetal1, with its
supply pins on TopMetal1. Its grid is given in the following table.

==================  ========================================================================
Part                Engine grid
==================  ========================================================================
Rails               Metal1, 0.44 um, on every row boundary, VDD and VSS in turn
TopMetal1 straps    2.2 um at a pitch of 37.8 um for each net, VDD and VSS 18.9 um apart,
                    the supply pins
Metal5 straps       1.8 um over every tenth rail of each net, a pitch of 37.8 um, VDD and
                    VSS 18.9 um apart, stopped 1 um short of the SRAM grid
Rail stacks         Metal1 to TopMetal1 where a rail crosses a TopMetal1 strap of its net,
                    and Metal1 to Metal5 where a strapped rail crosses the other net's strap
SRAM grid           Metal5, 1.8 um at 9.0 um, across each SRAM's Metal4 supply pins and
                    joined to TopMetal1
==================  ========================================================================

Metal5 runs along the rails, so it cannot cross them, and each Metal5 strap lies on a rail of its
own net. Rows are 3.78 um high and the rails alternate, so a pitch of ten rows, 37.8 um, keeps every
strap of one net on that net's rails and gives a square mesh with the TopMetal1 straps. A strapped
rail is joined to the grid every 18.9 um rather than every 37.8 um, and the Metal5 mesh carries
current across between the TopMetal1 straps. With the spacing of 0.24 um that a wide wire needs,
each strap takes about 5.4 of the 0.42 um Metal5 tracks, so the two nets take 11 of every 90 tracks
over the logic, about 12% of Metal5. The straps are laid by the floorplan script after pdngen, which
joins only layers that cross. A row next to an SRAM can lie up to one pitch from a strap of a net,
because the straps stop at the SRAM's halo.

The top routes signals up to TopMetal1 and puts its power straps on
TopMetal2, which cross the engines and connect to their TopMetal1 pins. The straps are 14 um wide in
pairs at a pitch of about 60 um, with 5.0 um between the two straps of a pair, as the kit's
recommended rule TM2.bR asks of TopMetal2 lines wider than 5 um that run side by side for more than
50 um. Each channel carries a TopMetal1 trunk 14 um wide for each rail
from edge to edge, 4 um apart, and the band's 2.2 um TopMetal1 straps are left out where they would
crowd a trunk. Supply enters at six taps per rail on TopMetal2, three on the north edge and three on
the south edge at the quarter points of the width. With the engine row filling the width, each
quarter point falls on a channel: in the final database the outer ones lie 0.84 um (west) and 1.32 um
(east) from the centres of the outer channels, because the engine row sits 0.24 um off the centre.

Static IR drop must stay within 2% per rail at 1.25 times the power of each workload. Static drop
scales with current, so the limit is 2% / 1.25 = 1.6% at the measured power. The drops of the two
levels add, and the limit is divided as given in the following table (millivolts at the nominal 1.20
V).

======  ======================================  =====  =======
Level   Path                                    Share  Drop
======  ======================================  =====  =======
top     taps to the engine supply pins and the  1.0%   12.0 mV
        band's cells
engine  TopMetal1 supply pins to the cells      0.6%   7.2 mV
total   taps to an engine cell                  1.6%   19.2 mV
======  ======================================  =====  =======

Both workloads are checked. The functional peak has all four engines correlating dense particle
images with tile refills and the pass-through streaming random data at full rate, using the activity
of the workload run. The shift workload has every chain shifting random patterns.

12 Verification
===============

12.1 Reference model
--------------------

The Python reference model (model/xcorr_model.py) implements Sections 2.1 to 2.6 bit exactly,
including the wait rule of Section 2.6. Its frame tag is a single toggle, which gives the same
results as the 3-bit tag for every case in tests/cases. The case generator (model/make_cases.py)
uses it to write the cases in tests/cases, each a folder with three files for ``$readmemh``,
described in the following table.

============  ============================================================================
File          Contents
============  ============================================================================
frames.hex    the frame store as 128-bit words, with byte address a in word a/16, bits
              [8*(a%16)+:8], and @WORDADDR lines where the address jumps. All frames lie
              below 1 MiB and bytes not written read as zero.
config.hex    32-bit words in triples (op, addr, data). Op 1 writes data to register addr,
              op 2 polls COMMIT until it reads 0, op 3 waits until data results have
              arrived, and op 0 ends the list. CTRL.ENABLE is written once first, and each
              frame is set up by writes to 0x40 to 0x7C followed by a write of 1 to 0x04.
expected.hex  64-bit words, the count N of expected results followed by the N result words
              in order
============  ============================================================================

The cases are listed in the following table.

========  ============================================================================
Case      Content
========  ============================================================================
workload  dense particles, uniform velocity, seed near it, grid 3 x 2, one frame
gradient  velocity gradient across rows, grid 2 x 2
seeded    uniform 5 pixels per frame with SEED set, one window without particles, grid
          2 x 2
narrow    grid 1 x 3, window (0, 0) featureless so that its fit is invalid
subpixel  bright background of mean 30, known sub-pixel displacement, grid 2 x 1
frames    two frames back to back, grid 2 x 2, window (1, 0) of frame 2 featureless
straddle  STRIDE 1280 with windows whose rows cross 4 KB boundaries, grid 2 x 1
wide      GRID_SIZE of 256 columns x 1 row, with only the first 3 results expected
faint     few particles, which keep the plane below 2^17, a seed 7/8 pixel per frame
          ahead of the flow, which puts the peak of k = 4 on the left edge of the plane
          to be refused, low thresholds, grid 2 x 1
queue     normal particle density, uniform velocity, grid 19 x 14 at a step of 4 pixels:
          266 windows, more than the 260 words of the result queue, for the long run
========  ============================================================================

12.2 Testbench
--------------

The self-checking testbench xcorr_top_tb is written from this specification and the Sabarmati-XCORR
Interface. It loads a case, drives the register port, serves the AXI4 reads from a memory model and
checks every result word against the expected file. The memory model answers a read 32 core_clk
cycles after the AR handshake with the first beat, keeps up to 32 bursts outstanding, flags a burst
that crosses 4 KB or reads beyond 1 MiB, and drops outstanding reads when core_rst_n is asserted.
The resets run also has it hold ARREADY low, so that a core reset meets a waiting address.
The testbench prints FIGURE cycles_per_window N, the longest interval between consecutive results
after the first, and FIGURE lanes N, read from the LANES register, and ends with BENCH PASS. The
goal is cycles_per_window x lanes at most 272,000.

The runs are selected by plusarg and listed in the following table. There are 12 runs, which
together take under 40 s.

==================  ========================================================================
Run                 Checks
==================  ========================================================================
+test=workload      every result of the workload case, the throughput figures, and random
                    data through the pass-through at full rate, which also gives the
                    activity for the power analysis
+test=gradient      the centred tiles, with the fused velocity under a gradient matching the
                    model
+test=seeded        the seed as predictor of row 0 and a window without valid separation
                    giving validity 0 and the predictor velocity
+test=narrow        the wait for the fit of the window above in a one-column grid whose top
                    window is invalid, without a hang, and the seed used below it
+test=subpixel      the fraction with the plane minimum subtracted on a bright background
+test=frames        adoption of committed sets, TLAST on each frame's last window, and the
                    frame tag, since window (1, 1) of frame 2 must use the seed and not a
                    late write from frame 1
+test=straddle      rows split at 4 KB boundaries, with the memory model flagging any
                    crossing
+test=wide          a grid of 256 columns accepted and its first 3 results
+test=registers     every register field and reset value, and the colliding and erroneous
                    accesses of the Sabarmati-XCORR Interface, Section 5.3
+test=resets        each reset alone in mid-traffic and both together, at the minimum
                    length, from a random start state, in every phase of the core_clk to
                    axil_clk relation, and an access in the first cycle after each reset
                    ends
+test=bist          the memory test on all 18 SRAMs, DONE set and no failure, a test
                    cleared by a core reset, a frame of the faint case after the test,
                    and writes at the edge that reports the adoption after a test
+test=backpressure  stream backpressure, random gaps in the read data, RRESP errors setting
                    READ_ERROR with the results unchanged, and the pass-through with random
                    valid
==================  ========================================================================

A 13th run, the long run +test=queue_full on the queue case, holds m_axis_tready low until the
result queue is full and the engines have stopped, then checks that the 260 queued words and the
fit's held result leave at once and in order (Sabarmati-XCORR Interface, Section 3). It takes about
5.2 million core_clk cycles, about two minutes, which the 40 s of the 12 runs cannot hold, so it is
not one of the sign-off bench's runs: ``make long-run`` builds the same testbench and RTL with
Verilator and runs it, followed by a fault run that releases the stream early and must fail. It
runs on the RTL only, and continuous integration runs it at each landing.

The coverage of the 12 runs leaves two branches of the result queue unreached, the writes into
read-buffer slots 1 and 2. The long run reaches both. ``make long-run-coverage`` runs it once with
Verilator's line coverage of the RTL, outside continuous integration, and fails unless both writes
are counted. In its run each slot was written once (Run record: the bench's long run, Section 4).
The sign-off coverage figures do not include this run.

The memory test with faulty cells is run on the RTL outside the sign-off bench, because the 12 runs
can hold no further run and the bench may not reach inside the design. ``make bist-stuck-rtl`` runs
March C- through all 18 SRAMs of the top in Icarus, with the kit's SRAM models, once clean and once
each with one cell stuck in u_engine1's base (at 0), u_engine2's search A (at 1) and the result
queue (at 1). A stuck run passes only when FAIL is 1 and FAIL_SRAM holds exactly the bit of that
SRAM (10, 15 and 9), and every SRAM has taken 1,280 BIST writes and 1,280 reads. A wrong expected
bit and an unexpected second stuck cell must both fail. Continuous integration runs it at each
landing.

12.3 Flow checks
----------------

The project's own checks run on the final databases. A shift simulation on the final netlist with
delays passes every chain with the stagger in place, including a shift, single-pulse capture and
shift sequence. Flat timing across the hierarchy measures the arrival windows of the five groups and
their gaps at both corners with the sign-off derates and parasitics. A four-state simulation checks
that no control output is unknown after reset. The memory BIST runs March C- on all 18 SRAMs of the
final netlists, the engine's four on its own netlist, which serves all four instances.

Two checks run on each level's GDS, where the metal and gates inside the SRAMs and the engine are
drawn. The antenna check runs the kit's antenna deck with each diode and driver counted only on the
layers that join it to the gate, and fails on a cumulative ratio above 220 (the kit's limit is 200,
and ratios up to 220 may stand, listed by the check). The TopMetal2 check runs the kit's TopMetal2
rules with the recommended rule TM2.bR, which sign-off's DRC leaves out. As the kit writes TM2.bR,
two lines that are both wider than 5 um give no marker, so the check runs it with the shielding
off. Both checks are shown failing on small layouts.

The floorplan check holds each placed level to its outline, macros, pins, keep-outs, scan chains and
spare clusters, and at the engine to the grid of Section 11: rails, Metal5 and TopMetal1 beside the
SRAMs, a Metal5 strap of each net within one strap pitch of every row, and each strap joined to its
rails and to TopMetal1. On the final database it also holds the hold cells to their share of
Section 9, and fails on a delay cell without the hold prefix.

12.4 Results
------------

Every bench run passes on the RTL at both levels, run through ``signoff run --only bench`` (at the
engine level with u_engine1 as the design under test). Coverage and mutants pass their bars at both
levels. The surviving mutants are listed in runs/ and get better tests. The results of the checks
of Section 12.3 are kept in the run records and in the README's status table.

13 Spare Cells
==============

Both levels carry spare cells, so that a late logic fix can be made in metal alone once the base
layers are on masks. A typical fix changes the logic of a few registers. It is taken to need about
20 gates and 2 flops, all within about 150 um of the registers that it touches, so that its new
wires stay short against the timing that those registers already have. Each cluster holds that
whole mix, and the clusters are spread so that every register of a level lies within 150 um of the
centre of one.

13.1 Cluster contents
---------------------

The mix of one cluster is given in the following table. Buffers and inverters come at drives of 2
and 4, which carry a net across the 150 um reach at the slow corner, and the gates at drive 2 where
the kit has one. XOR, XNOR and OAI cells exist in the kit at drive 1 only.

================  =================================  =====  ==========
Cell              Function                           Count  Area (um2)
================  =================================  =====  ==========
sg13g2_inv_2      inverter                           2      14.5
sg13g2_inv_4      inverter                           1      10.9
sg13g2_buf_2      buffer                             1      9.1
sg13g2_buf_4      buffer                             1      14.5
sg13g2_nand2_2    two-input NAND                     3      32.7
sg13g2_nor2_2     two-input NOR                      2      21.8
sg13g2_and2_2     two-input AND                      1      10.9
sg13g2_or2_2      two-input OR                       1      10.9
sg13g2_xor2_1     two-input XOR                      1      14.5
sg13g2_xnor2_1    two-input XNOR                     1      14.5
sg13g2_a21oi_2    AND-OR-invert, 2-1                 2      29.0
sg13g2_o21ai_1    OR-AND-invert, 2-1                 2      18.1
sg13g2_mux2_2     2:1 multiplexer                    2      39.9
sg13g2_sdfrbpq_2  scan flop with asynchronous reset  2      130.6
sg13g2_tielo      tie-low cell                       9      65.3
All                                                  31     437.3
================  =================================  =====  ==========

Every input is tied low. A gate's inputs all go to one tie-low cell of its cluster, and a tie serves
at most six pins. Each flop has a tie of its own for D, SCD, SCE, CLK and RESET_B, so it stays in
reset with its clock off. The outputs are left open. Cutting one tie wire in metal therefore frees
exactly one spare. Gates and their ties carry dont_touch, so that no repair step removes, resizes
or rewires them. The flops are left without it, since the clock tree builder stops on a dont_touch
register, and no tree reaches them because their clock pins are tied.

13.2 Placement
--------------

The clusters are placed by a script step of the place stage, between the first global placement,
which orders the scan chains, and the second, timing-driven one. The level's registers are grouped
in square tiles of 210 um, whose corners lie 148 um from their centres, and a cluster goes to the
centroid of each tile's registers. A register still out of reach then gets a cluster at the
centroid of its unserved neighbours. Centres are planned for 140 um, because the registers still
move a little. No centre may come within 18 um across, or 12 um (engine) and 16 um (top) up or
down, of a keep-out: the core's edges, the SRAMs and engines with their 10 um halos, the blocked
corridors beside the engine's search SRAMs, the top's pass-through corridor, and the clock spine,
which is a strip 40 um wide and 100 um deep in front of each clock port plus a square of 40 um
round each cell of the top's clock and reset unit. The channels between the engines hold no rows.
A centroid that falls into a keep-out moves to the nearest clear point of a 5 um grid that keeps
every member in reach. The cells of a cluster are set on free sites in rows 36 um wide round its
centre, clear of every keep-out, and fixed, so that the second placement puts the logic round
them. Registers that this placement takes out of reach get clusters of their own in the same way.
The stage fails if a register lies beyond 150 um from every cluster, if a spare lies in a keep-out
or if a cluster spreads over more than 50 um.

The clusters of each level are given in the following table, from the place stage of the clean
run of commit f1b4087, whose placements equal those of commit 9e990dc byte for byte.

=======  ========  =====  ==========  ==============  ==============  =================
Level    Clusters  Cells  Area (um2)  Share of cells  Share of area   Farthest register
=======  ========  =====  ==========  ==============  ==============  =================
engine   27        837    11,806.3    3.96%           3.36%           138.4 um
top      71        2,201  31,046.2    5.84%           4.07%           140.1 um
=======  ========  =====  ==========  ==============  ==============  =================

The shares count the level's own cells after placement, the engines and SRAMs left out. Each engine
instance carries its own clusters, so the four engines add four times the engine's row to the
chip.

13.3 Use in a fix
-----------------

A fix frees a spare by cutting its tie wire and wires its inputs and output in metal. A spare flop
takes its clock from a leaf net of the clock tree in the group of the registers it works with,
behind the same clock gate where they have one, and from a leaf buffer that drives fewer than
eight sinks, because the kit's fanout limit of eight binds the tree. Its RESET_B goes to the reset
net of those registers. The flop's clock pin adds 2.7 fF and its wire up to 150 um to the leaf,
which makes that leaf's sinks later by a few tens of picoseconds and the new flop later by its
wire's delay (Section 13.4). In flat timing of release 1.5 the groups measure 0.507 ns at most
in each engine and 0.532 ns in the top's group in shift mode at the slow corner, so a join leaves
each engine about 93 ps of the 0.6 ns limit and the top's group about 68 ps. A fix that joins a
flop to an early leaf of its group uses little of that, one at a late leaf may miss, and every fix
must be timed flat at both corners like any change to the tree. A spare flop is outside every scan chain. A fix that needs it in a chain joins its SCD to the
previous flop's Q, the next flop's SCD to its own Q and its SCE to scan_en, and the chain grows by
one flop against the limit of 1,200. The scan-order hand-off view must then be written again.

13.4 Clock join
---------------

``make spare-trial-<level>`` joins the spare flop of the final database that lies farthest from a
clock leaf with room to that leaf, and times the level before and after on placement estimates of
the wires. On the final databases of release 1.5 that flop lies 188.8 um from the nearest leaf with
fewer than eight sinks at the engine (spare_c21_sdfrbpq_2_0), and 553.1 um at the top
(spare_c53_sdfrbpq_2_0), where nearly every leaf already drives eight sinks. Joined so, the top's
flop made its leaf's sinks later by 51.4 ps at most and itself arrived at 4.656 ns at the slow
corner, and the engine's made its leaf's sinks later by 22.9 ps (estimates on placement wires).

Release 1.3 joined a spare flop to a leaf in release 1.2's routed top (Section 14), and the figures
below are measured on its extracted wires against those of release 1.2. The flop lies 68.3 um from the
leaf's buffer (sg13g2_buf_8, six sinks before the change). The AXI4-Lite clock's registers are
its group.

============================  ====================  ====================
Item                          Slow corner           Fast corner
============================  ====================  ====================
Leaf sinks, before            5.230 to 5.232 ns     2.180 to 2.182 ns
Leaf sinks, after             5.242 to 5.244 ns     2.185 to 2.186 ns
New sink                      5.244 ns              2.186 ns
Leaf load, before and after   38.0 and 49.9 fF      37.8 and 48.2 fF
Leaf slew, before and after   0.049 and 0.058 ns    0.022 and 0.025 ns
axil_clk window, before       5.096 to 5.245 ns     2.126 to 2.192 ns
axil_clk window, after        5.100 to 5.249 ns     2.128 to 2.194 ns
============================  ====================  ====================

The 68 um join made its leaf 12 ps later at the slow corner and put the new sink at the leaf's
own arrival, inside the group's window, whose spread of 0.149 ns did not change. In flat timing the
top's group skew read 0.525 ns at the slow corner against 0.526 ns before, within the limit of
0.6 ns. The leaf's delay
grows with the capacitance that the join adds, so a flop eight times as far out, as the farthest
spare flop of the top is, would make its leaf later by about 0.1 ns (an estimate scaled from this
join) and arrive later still by its own wire's delay. Such a flop must take a spare buffer of its
cluster that splits a full leaf nearby, as Section 13.3 plans, rather than a long wire to a leaf
with room.

14 ROW_LAST
===========

CTRL.ROW_LAST puts TLAST on the last window of each row (Section 2.7; Sabarmati-XCORR Interface,
Section 5.4). The register is written with ENABLE, reads back in CTRL bit 1, and feeds the
descriptor's last bit as follows.

    descriptor_last = last_column && (last_row || row_last)

The descriptor entries take this bit from a gate of their own, apart from the sequencer's
end-of-frame decision, which keeps last_column and last_row alone (Sabarmati-XCORR Design Review,
case E1). The bench exercises the bit in the ROW_LAST phases of test=frames and test=resets
(Section 12.2).

Release 1.3 added ROW_LAST as a metal-only change of release 1.2's top. Seven spare cells were
wired on the top's routed database (a spare flop as the register, joined to a leaf of the AXI4-Lite
clock and to scan chain 10, and six spare gates), with no cell added, moved or resized and 32 nets
routed again. The patches, the layout script and the sign-off configuration of that change are kept
in eco/row_last and run at commit 94c34c2, whose make builds release 1.3. From release 1.4 the same
logic is synthesized, placed and routed with the rest of the top.
