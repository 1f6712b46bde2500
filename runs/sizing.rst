=======================================
Run record: first synthesis and LANES
=======================================

The first synthesis of the engine at the planned 16 lanes gave 17,775 logic cells (3,187 flops)
and placed at 23,018 cells, against the requirements' estimate of about 18,000 placed cells per
engine. A lane costs about 510 synthesized cells, so every accepted setting from 12 to 24 lies above
18,000 and the lowest, 12, is the nearest. LANES was set to 12 in ``rtl/xcorr_pkg.sv``.

The following table compares the two settings (Yosys with read_slang, slow-corner Liberty, ABC
buffers counted apart; placed cells after repair and placement).

======  ===========  =====  ============  ==============  ====================
LANES   logic cells  flops  placed cells  cycles/window   cycles x LANES
======  ===========  =====  ============  ==============  ====================
16      17,775       3,187  23,018        15,361          245,776
12      15,727       2,955  19,715        19,459          233,508
======  ===========  =====  ============  ==============  ====================

Cycles per window are the bench's workload figure (``signoff run --only bench``); the goal is
272,000. The 12-lane engine is still about 10% above the estimate of 18,000 placed cells, which
the specification now records.

The top synthesizes to about 25,300 logic cells with the engines as black boxes, twice the
requirements' estimate of 12,000. The tile fetch was 17,705 cells before its wide registers were
clock gated (87 gates with test enable) and 11,018 after, with identical bench traces.

The first flat synthesis merged the twelve lanes' base-pixel input registers into one flop
driving the whole lane array, which cost 3.5 ns at placement. The synthesis script now maps each
lane on its own before flattening.

Not run: the sizing was not repeated at 13 to 24 lanes, since the cell count grows with every
lane.
