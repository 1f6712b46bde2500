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
``make long-run-coverage`` runs it once more with line coverage of the RTL, outside continuous
integration (Section 4).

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

4 Coverage of the long run
==========================

The sign-off command's coverage check counts the twelve runs of the sign-off bench only. Run at
commit 6f4d700 (``signoff run signoff/xcorr_top.toml --only bench,coverage``), it passes at 98.78%
of lines and 97.63% of branches and lists two branches of ``rtl/result_queue.sv`` among those that
no run reaches, the writes into read-buffer slots 1 and 2::

    rtl/result_queue.sv:153   result_queue   elsif   if (buffer_push && buffer_slot == 2'd1) begin
    rtl/result_queue.sv:158   result_queue   if      if (buffer_push && buffer_slot == 2'd2) begin

Slot 1 is written only when a word arrives from the SRAM while the output register and slot 0 are
full, and slot 2 only when slot 1 is full as well. The stream must therefore be held off with
three words waiting outside the SRAM for slot 1, and with four for slot 2.

``make long-run-coverage`` (``long_run.py --coverage``) builds the bench with Verilator's
``--coverage-line`` and a control file that switches coverage off in the testbench, the kit's SRAM
models and ``tests/longrun/kit_cells.sv``, so that only the RTL is counted. It runs
``+test=queue_full`` once with the same pass checks as the long run but without the fault run,
annotates the data with ``verilator_coverage --annotate-points``, prints every counted line of
``rtl/result_queue.sv`` with its count, and fails unless both slot writes have a non-zero count.
Verilator 5.046 records two kinds of point under ``--coverage-line``: a line point for each block
of statements, and a branch point for each arm of an ``if`` or ``case``. The script merges the
points of the four engine instances.

It was run once on the RTL and testbench of commit 6f4d700 with Verilator 5.046, four threads for
the build and one for the simulation. The build took 48 s, the simulation 88 s and the make target
137 s in all::

    long_run: bench built in 48 s
    long_run: Verilator 5.046 2026-02-28 rev conda-forge build 0, coverage of the RTL only
    long_run: test=queue_full in 88 s: words 261 drained_in 263 limit 600 stalled 5157007 idle 60011 busy 1
    long_run: RTL points hit: branch 426 of 472, line 400 of 451
    long_run: result_queue.sv points hit: branch 22 of 22, line 10 of 10
      hit   148         1  line/elsif                   if (buffer_push && buffer_slot == 2'd0) begin
      hit   153         1  line/elsif                   if (buffer_push && buffer_slot == 2'd1) begin
      hit   158   5237587  branch/else branch/if        if (buffer_push && buffer_slot == 2'd2) begin
      hit   159         1  branch/if                    buffer[2] <= arrival_word;
    long_run: read-buffer slot 1 write, line 154: 1 hits
    long_run: read-buffer slot 2 write, line 159: 1 hits
    LONG RUN COVERAGE PASS: both read-buffer slots of the result queue were written

The count of a line is that of its busiest point, which is why line 158 shows the count of its
``else`` arm. The following table compares the result queue's points in the sign-off bench and in
this run.

============================  ======================  ==============================
Point                         Sign-off bench (12)     Long run with coverage
============================  ======================  ==============================
Slot 1 write (lines 153-154)  not reached             1
Slot 2 write (lines 158-159)  not reached             1
result_queue.sv, line points  not given per file      10 of 10
result_queue.sv, branches     not given per file      22 of 22
============================  ======================  ==============================

Each slot is written once, when the queue fills during the stall. The RTL figures of this run
(400 of 451 line points, 426 of 472 branch points) come from one test and count blocks rather than
lines, so they cannot be compared with the sign-off percentages. The sign-off coverage check does
not count this run, and its figures and its list of unreached branches stay as given above.

The check was shown to fail on four bad inputs, each given with ``--coverage-data``, which checks
an existing coverage file instead of building and running. The workload data came from the
coverage build of the run above, started by hand with ``+test=workload``, which passed
(``BENCH PASS``). The following table gives the results, each with exit status 1.

=========================================  ==========================================================
Input                                      Result
=========================================  ==========================================================
No coverage file                           missing input
Data of ``+test=workload``                 slots 1 and 2 at 0 hits (result queue branch points 17 of
                                           22, line points 6 of 10)
Data without any result queue point        no annotated ``result_queue.sv``
Data file cut after 2,000 bytes            unparsed line
=========================================  ==========================================================

The last lines of each, in the order of the table::

    LONG RUN FAIL: missing input /var/cache/xcorr-s17/longcov/build/longrun_coverage_fault/missing.dat
    LONG RUN FAIL: the run never wrote read-buffer slot 1 (line 154) and slot 2 (line 159)
    LONG RUN FAIL: 0 annotated copies of result_queue.sv in /var/cache/xcorr-s17/longcov/build/longrun_coverage_fault/no_queue/annotated, want 1
    LONG RUN FAIL: unparsed line in /var/cache/xcorr-s17/longcov/build/longrun_coverage_fault/truncated.dat: "C '\x01f\x02/var/cache/xcorr-s17/longcov/rtl/axil_registers.sv\x01l\x02193 [...]

Expression and toggle coverage were not measured, and the coverage run is not part of continuous
integration.

5 Limits
========

- The long run runs on the RTL only. Neither the netlist runs of the sign-off bench (gatesim) nor
  its coverage and mutants include it. Its own coverage is measured separately (Section 4).
- The kit cell models of this run are the project's own. The sign-off bench uses the sign-off
  command's models of the same cells.
