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
xcorr_top (3)     not run  not run     28 of 30         18 of 20
xcorr_engine (3)  not run  not run     26 of 30         18 of 20
================  =======  ==========  ===============  ==================

Rows marked (2) ran after the bench gained a register walk (every bit of every read-write
register set and cleared alone), a memory test reset midway and restarted, and the ``faint`` case
(small correlation values and a peak on the plane's edge). That caught the survivors in
``axil_registers`` (bit 8 of GRID_ORIGIN X0), in the peak finder's logarithm exponent and left
neighbour flag, and in ``log_down``. Rows marked (3) were run with ``--only mutants -j 4`` at commit
6f4d700, with the bench unchanged. The engine's draw there also leaves two survivors that the list
below does not diagnose: ``peak_finder.log_right`` never reset (17), and bit 0 of the constant in
``engine_control``'s ``sum >= 6'd15`` inverted (18).

The survivors that remain, and why no port shows them:

- ``memory_bist`` element pairing stuck in one engine (survivor 5 of the top's draw, ``element !=
  3'd0`` stuck at 0 in ``u_engine1.u_bist.paired``): elements 1 to 4 neither read nor write, so no
  cell is ever written with 1. The SRAM models never fail, and the top waits for all five
  memory-test controllers, so neither the verdict nor the time to DONE changes in the bench. A cell
  of one of u_engine1's SRAMs stuck at 0 shows it, but the sign-off bench cannot plant one. A run
  that forced one output bit of three macros by hierarchical reference passed on a copy of commit
  6f4d700 with the expected FAIL_SRAM bits. The design check refused it (``bench/runs: 13 runs (at
  most 12)``, ``bench/inside: 6 places where the bench reaches inside the design``), and the
  mutant check could not build it, because the mutated top is flattened (``Can't find definition
  of 'u_engine1' in dotted scope/variable: 'dut.u_engine1'``). Sign-off's draw therefore still
  counts it as surviving, since its mutant check runs only the twelve bench runs. The memory test
  with stuck cells on the RTL catches it (see Stuck cells on the RTL below).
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

Stuck cells on the RTL
----------------------

``make bist-stuck-rtl`` runs the netlist memory-test bench on the RTL of design.json in Icarus
(``netsim.py bist --rtl``), with the kit's SRAM models and, for a stuck cell, the patched copy of
their core model (Run record: netlist simulations). It was run on copies of commit 6f4d700 with
the ``--rtl`` option added and ``rtl/memory_bist.sv`` in the following forms:

- unchanged;
- pairing stuck in u_engine1, the comparison made 0 only in the instance whose ``%m`` is
  ``bist_top_tb.dut.u_engine1.u_bist``, which is survivor 5 exactly;
- pairing stuck everywhere, line 36 changed to ``assign paired = 1'b0 && (element <
  LAST_ELEMENT);``, which reaches all five controllers;
- ``running`` never reset in u_engine4 (survivor 99 of the top's draw, control), the flop given no
  reset and the same next-state logic in that instance only.

The u_engine1 case reads bit 31 of word 45 of u_engine1's base as 0 (``--stuck
u_engine1.base:45:31:0 --expect-fail u_engine1.base``). It passes only when DONE is set, FAIL is 1,
FAIL_SRAM holds bit 10 alone and every SRAM took 1,280 BIST writes and 1,280 reads. The following
table gives the outcomes, with MBIST_STATUS as read after DONE.

==========================  ===========================================  ========================
RTL                         u_engine1 base stuck at 0                    clean run
==========================  ===========================================  ========================
unchanged                   PASS, 0x00000403                             PASS, 0x00000001
pairing stuck in u_engine1  FAIL, 0x00000001, 256 writes and 256 reads   FAIL on the same counts
                            in each of u_engine1's four SRAMs
pairing stuck everywhere    FAIL, 0x00000001, 256 writes and 256 reads   FAIL on the same counts
                            in all 18 SRAMs, DONE after 1,550 cycles
running never reset in      PASS, 0x00000403                             PASS, 0x00000001
u_engine4
==========================  ===========================================  ========================

The run on the instance mutant ended as follows:

::

  netsim: u_engine1.base (FAIL bit 10) reads bit 31 of word 45 as 0
  netsim: u_engine1.base           fail 0  BIST writes   256  reads   256
  netsim: done 1 cycles 2576 status 00000001 fail 0 polls 428 misses 0, 1 s
  NETSIM bist xcorr_top FAIL: u_engine1.base took 256 BIST writes and 256 reads, not 1280 and 1280;
  [the same for search_a, search_b and plane]; FAIL bits name no SRAM, not u_engine1.base (1 s)

On the unchanged RTL the same case gave
``NETSIM bist xcorr_top PASS: RTL, done after 2576 core_clk cycles (bound 2560 to 2624), FAIL bits
of exactly u_engine1.base (MBIST_STATUS 0x00000403, FAIL 1)``.

Two checks see survivor 5. FAIL_SRAM stays clear although a cell reads 0, and the count of BIST
operations at each macro finds 256 of each kind where March C- makes 1,280. The count probes the
macros by hierarchical reference, so the clean RTL run fails as well, and neither check can stand
in the sign-off bench.

Survivor 99 passed every run of ``make bist-stuck-rtl`` and also u_engine4's base stuck at 0
(0x00400003). ``run`` is low in reset, so the first clock edge clears ``running`` before any access,
and it stays a survivor. The whole target took 10 s, seven runs of about 1 s each with compile.
