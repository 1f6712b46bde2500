=====================================
Run record: coverage and mutants
=====================================

``signoff run signoff/NAME.toml --only mutants,coverage`` was run at both levels on the 16-lane
RTL (commit f7183b5), and the mutant part again after the bench gained checks for the survivors.
The engine is tested where it stands in the top's bench.

The following table gives the figures (bars: 90% of lines and branches, 26 of 30 mutants and 14
of 20 control mutants).

================  =======  ==========  ===============  ==================
Level             lines    branches    mutants caught   control caught
================  =======  ==========  ===============  ==================
xcorr_top         98.6%    97.4%       26 of 30         17 of 20
xcorr_engine      99.7%    99.7%       27 of 30         18 of 20
xcorr_top (2)     not run  not run     28 of 30         18 of 20
xcorr_engine (2)  not run  not run     27 of 30         18 of 20
================  =======  ==========  ===============  ==================

Rows marked (2) ran after the bench gained a register walk (every bit of every read-write
register set and cleared alone), a memory test reset midway and restarted, and the ``faint`` case
(small correlation values and a peak on the plane's edge). That caught the survivors in
``axil_registers`` (bit 8 of GRID_ORIGIN X0), in the peak finder's logarithm exponent and left
neighbour flag, and in ``log_down``.

The survivors that remain, and why no port shows them:

- ``memory_bist`` element pairing stuck in one engine: the SRAM models never fail, and the top
  waits for all five memory-test controllers, so neither the verdict nor the time to DONE changes.
  Only a faulty memory would show it.
- Engine reset synchronizer stage 2 clocked on the falling edge: the engine leaves reset half a
  cycle early, which no port can see before the first register write.
- Lost resets on ``memory_bist.running``, ``mbist_run_q`` and ``plane_unload.write_q``: their
  inputs are themselves in reset, so they clear at the first edge of the reset.
- Serial divider ``busy`` never clearing: the peak finder starts each division anew and takes the
  quotient before the extra shift.
- Result clock-gate enable inverted (the engine's ``u_result_gate``, survivor 11 of the engine's
  draw at the release at eba8784): it shows only when the result queue is full and the stream is
  held off for about 260 windows (about five million cycles), beyond the 40 s budget. The bench's
  long run ``+test=queue_full`` (``runs/long_run.rst``) catches it: on a copy of commit eba8784
  with that enable inverted by hand, result 261 came out as an invalid window, against the
  model's valid one, and the run failed. The sign-off command's mutant check runs only the twelve
  runs, so there it stays a survivor.
- A row shifter's tail read before its row is written: seen once at 16 lanes right after reset,
  where the plane value that changed never decided a result; no stimulus found at 12 lanes.

The mutant runs take about 7 minutes at the top and 4 at the engine on 6 cores.
