===================================
Run record: the bench's long run
===================================

The long run ``+test=queue_full`` fills the result queue against a stalled stream. It is a run of
the same testbench, ``tb/xcorr_top_tb.sv``, on the same RTL, but not one of the sign-off bench's
twelve: it takes about 5.2 million core_clk cycles, and the twelve runs together must stay under
40 s. ``make long-run`` builds the bench with Verilator (``tests/longrun/long_run.py``) from the
RTL, the kit's SRAM models and ``tests/longrun/kit_cells.sv``, functional models of the four kit
cells that the RTL places, written from their Liberty functions. In a trial under Verilator the kit's own
flop model never took its D input, because it clocks the delayed copies of its inputs that only
its timing checks drive. Continuous integration runs the long run at each landing.

1 What the run checks
=====================

The run loads the queue case (grid 19 x 14, 266 windows; Sabarmati-XCORR Specification, Section
12.1), holds m_axis_tready low, and waits until a word is offered and the frame store has accepted
no read for 60,000 core_clk cycles, about three windows' time. It then checks that STATUS.BUSY
reads 1 and that no read or word is taken, holds m_axis_tready high, and requires 261 words (the
queue's 260 and the fit's held result) within 600 cycles of the release. Every word is compared
with the model's in order, TLAST included, and the frame must end with STATUS idle, as in the
other runs. The collisions that it reaches are given in the Sabarmati-XCORR Interface, Section 3.

The bench sees only the ports. That the fit's held result waits on the SRAM's reads at the release
follows from the queue's rule that a read has the single port first; the run shows the outcome,
word 261 in its place directly after the 260.

2 Runs
======

Run with commit eba8784, Verilator 5.046, one thread for the simulation and four for the build::

    long_run: bench built in 77 s
    long_run: test=queue_full in 116 s: words 261 drained_in 263 limit 600 stalled 5157007 idle 60011 busy 1
    long_run: fault run in 1 s, 2 failure lines, log /work/main/build/longrun/queue_full_fault.log
    long_run: fault run failed as it must: BENCH FAIL: 1 words left within 600 core cycles of the release, want the queue's 260 and the fit's one [test queue_full, release, core cycle 27730, 208477899]
    LONG RUN PASS: test=queue_full passed, and its drain check failed on an early release

From the run's log::

    case queue: 266 result words
    QUEUE words 261 drained_in 263 limit 600 stalled 5157007 idle 60011 busy 1
    longest interval between results 19457 core cycles
    queue_full: 266 results, 82992 bursts, 2460016 pass-through words, 5237588 core cycles
    BENCH PASS

The stream was stalled for 5,157,007 cycles, the last read came 60,011 cycles before the release,
and 261 words left in 263 cycles. The fault run releases the stream after 2,000 idle cycles, when
one word waits, and fails on the drain check as it must. With no Verilator on the PATH the script
stops with ``LONG RUN FAIL: missing tool verilator``.

3 A survivor that the long run catches
======================================

Survivor 11 of the engine's mutant draw at the release at eba8784 inverts the enable of the
engine's result clock gate (``u_result_gate`` in ``rtl/xcorr_engine.sv``), so the result
registers follow the peak finder while a result waits. None of the twelve runs holds a result
long enough to see it. The long run was built by hand from a copy of eba8784 with that one
change and failed::

    BENCH FAIL: result 261 mismatch in vy k valid mask quality: got 00000d0e00b3014e (vx=334 vy=179 col=14 row=13 k=0 valid=0 mask=0000 quality=0), want 26fb0d0e00b2014e (vx=334 vy=178 col=14 row=13 k=3 valid=1 mask=1111 quality=38) [test queue_full, results, waiting for result 266, core cycle 5178072, 38928741537]
    LONG RUN FAIL: test=queue_full failed, log /var/cache/xcorr-s16/mut_out/queue_full.log

4 Limits
========

- The long run runs on the RTL only. Neither the netlist runs of the sign-off bench (gatesim) nor
  its coverage and mutants include it.
- The kit cell models of this run are the project's own. The sign-off bench uses the sign-off
  command's models of the same cells.
