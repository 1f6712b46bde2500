# Sabarmati-XCORR

Sabarmati-XCORR is the cross-correlation processor of a time-resolved PIV camera ASIC, in IHP
SG13G2. For each window of a grid it correlates 32x32 windows of 8-bit pixels from frames t-k and
t+k (k = 1 to 4) over lags of ±7 pixels, finds each peak to 1/256 pixel, keeps the separations
with a clear peak and fuses them into one velocity with a least-squares trajectory fit. Four
instances of the hardened partition `xcorr_engine` (one per separation) sit under the top level
`xcorr_top`, which fetches tiles over a 128-bit AXI4 read master, queues results on a 64-bit
AXI4-Stream port, holds the AXI4-Lite registers and carries a 256-bit pass-through on its own
clock. core_clk is 133 MHz; the design holds 18 SRAMs.

![Routed top of release 1.2, route stage of the clean build of 607787c: the band with its two SRAMs and the pass-through corridor above the row of four engines](runs/xcorr_top_route.png)

The documents are in `doc/`: the specification (`doc/specification.rst`), the ports and registers
(`doc/interface.rst`), the integration notes for the chip (`doc/integration.rst`) and the design
review table (`doc/design_review.rst`). The run records are in `runs/`.

## Status

Release 1.2, with spare cells at both levels, is signed off at commit 10c2e23 on the databases of
one clean `make signoff` of commit 607787c (SIGNOFF PASS, engine 30 and top 31 checks at the
release). Release 1.3 adds CTRL.ROW_LAST, TLAST at the end of each window row, as a metal-only
change of that top with seven spare cells (specification, section 14; `runs/row_last.rst`). One
clean `make signoff SIGNOFF_FLAGS=--record` from a fresh clone at commit d74a2f3 (4 h 44 min)
ended with status 0: SIGNOFF PASS for the engine (28 checks), the base top (29) and the change
(`signoff/xcorr_top-row_last.toml`, 30), every project check passed on that run's databases, and
each stage database equals release 1.2's byte for byte. `signoff run --release` has not yet been
run on the three configurations, so release 1.3 is not yet signed off.

Open: the long run and the stuck-cell memory test run on the RTL only, and sign-off's coverage
leaves the result queue's read-buffer slots 1 and 2 unreached (the long run reaches them). The top's
shift-workload IR is an estimate, and the top is about twice the requirements' cell estimate. A
spare flop far from a clock leaf with room needs a spare buffer to split a full leaf (specification,
section 13.4).

The figures below come from the clean run of 607787c (release 1.2), whose databases the clean run
of d74a2f3 rebuilt byte for byte, unless the last column says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | cycles per window x LANES <= 272,000 | 19,459 x 12 = 233,508 | bench workload run |
| Lanes per engine | 12 to 24, nearest 18,000 placed cells | 12 (15,727 logic cells, 23,689 placed) | `runs/sizing.rst` |
| Planned size | against the requirements' estimate | engine 0.9 times (15,727 of 18,000); top twice (25,509 of 12,000, tile fetch half of it) | specification, section 4.1; `make unit-cells` |
| Spare cells | about 20 gates and 2 flops within 150 um of every register | engine 27 clusters, 837 cells: 3.53% of placed cells, 2.95% of cell area, farthest register 142.8 um; top 71 clusters, 2,201 cells: 4.83% of placed cells, 3.39% of cell area, farthest register 145.8 um | `make check-final-LEVEL` |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks) | clean run; release at 10c2e23 (30 checks) |
| Engine timing, sign-off extraction | slack >= 0 in func, shift, capture at three corners | setup +0.414 ns (func, slow), hold +0.083 ns (fast) | clean run |
| Engine clock | clock pins <= 150 ps at typical | 83.8 ps at most; latency 2.144 ns, skew 0.510 ns (slow) | clean run |
| Engine DRC, LVS, antenna, grid | no marker | DRC 0 markers, LVS clean, antenna and grid pass | clean run |
| Engine IR drop, functional workload | <= 0.6% | 0.104% (1.24 mV), 26.42 mW | clean run |
| Engine IR drop, shift workload | <= 0.6% | VDD 0.059%, VSS 0.044%, 30.9 mW (simulated activity) | clean run, `make ir-shift-xcorr_engine` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks) | clean run; release at 10c2e23 (31 checks) |
| Top timing, sign-off extraction | slack >= 0 | setup +0.120 ns (func, slow), hold +0.055 ns (shift, fast), +0.057 ns (func, fast); port skew 0.267 ns | clean run |
| Top clock | clock pins <= 150 ps at typical | 114.0 ps at most; latency 4.969 ns, skew 0.501 ns (slow) | clean run |
| Top routing | no overflow, no router violation | routing check passes, 0 router violations; route stage WNS -0.785 ns before the ECO and fix stages | clean run |
| Top IR drop, functional workload | <= 1.0% | 0.569% (6.8 mV), 151.40 mW with the engines | clean run |
| Top IR drop, shift workload | <= 1.0% | VDD 0.641%, VSS 0.668% (8.0 mV), 190.0 mW with the engines (estimate: engine abstract) | clean run, `make ir-shift-xcorr_top` |
| Top DRC, LVS, gatesim, equivalence | clean, every run passes | DRC 0 markers, LVS clean, gatesim 24 of 24, equivalence passes | clean run |
| Hold buffers | under 8% of cell area | engine 4.74%, top 4.65% | clean run, `make check-final-LEVEL` |
| Outline | 1.5 times as wide as tall | 3,243.36 x 2,162.16 um (1.500), fixed at RTL freeze | specification |
| Scan chain length | at most 1,200 flops | 18 chains of 1,085 at most (165 in each engine, 425 at the top) | clean run, `make check-final-LEVEL` |
| Scan mode exceptions | each with its proof | every SCE pin follows scan_en and scan_in reaches only SCD pins, at both levels | clean run, `make check-scan-select` |
| Flat timing, slack | >= 0 in every mode at both corners | func setup +0.120 ns (slow), hold +0.015 ns (capture, fast), +0.034 ns (func, fast); every net annotated | clean run, `runs/spares.rst` section 6 |
| Flat timing, stagger and group skew | gaps >= 1.5 ns, skew <= 0.6 ns | top 0.526 ns (slow), 0.228 ns (fast); engines 0.533 ns; gaps 2.165 to 4.340 ns (slow) | clean run |
| Bench on the RTL | every run passes | every run passes: sign-off's bench check 15 of 15 items (engine), 21 of 21 (top) | clean run |
| Bench long run, full result queue | the interface's queue collisions shown | test=queue_full passes: 5,157,007 cycles of stall, 261 words in 263 cycles after the release, all 266 equal the model's; its fault run fails as it must (RTL only) | `make long-run` at eba8784, `runs/long_run.rst` |
| Coverage | 90% lines and branches | engine 100% / 100%; top 98.8% / 97.6% | clean run |
| Mutants | 26 of 30, 14 of 20 in control | engine 86.7%, 90% in control; top 93.3%, 90% in control | clean run, `runs/mutants.rst` |
| Memory BIST on the netlists | all 18 SRAMs | every SRAM passes March C- on the final netlists, the top with the engines as netlists | clean run, `make netsim-bist-LEVEL` |
| Netlist shift and four-state simulations | every chain; no unknown control output | all pass at both levels: every chain shifts clean at both corners and the capture response equals the reference (19,466 bits at the top, 144 unknown); no unknown control output. The top's shift run first failed on 12 SDF annotation errors of the simulator; the runs of commit 8e33446 passed on the same databases | clean run, `runs/spares.rst` section 6 |
| Hand-off views | every view built and read back | both levels built from the final databases with their spare lists; `check-handoff` 72 of 72 pass, and its fault cases fail as they must | clean run, `make handoff check-handoff` |
| Route and ECO repeatability | two runs of one clock-stage database agree | the clean run's clock-stage, route and ECO databases equal those of the clean build of d25f103 and two trials byte for byte | `runs/spares.rst` sections 5.2 and 6.1; `runs/route_top.rst` section 16 |
| SIGNOFF at every level | SIGNOFF PASS | engine and top PASS, recorded; release 1.2 PASS at both levels at 10c2e23 | `runs/signoff.csv` |
| Release 1.3, metal only | cells added, removed, moved, resized 0; nets rerouted at most 52 | 0, 0, 0, 0; 32 nets rerouted (26 joined, 6 neighbours) | clean run of d74a2f3, `runs/row_last.rst` |
| Release 1.3 timing | slack >= 0 in every mode | setup +0.120 ns, hold +0.055 ns, each within 3 ps of release 1.2 | clean run of d74a2f3 |
| Release 1.3 clock join | group skew <= 0.6 ns, fanout <= 8 | new sink at 5.244 ns in the AXI4-Lite window of 5.100 to 5.249 ns (slow); leaf 7 sinks; flat top skew 0.525 ns | clean run of d74a2f3, `make row-last-record` |
| Release 1.3 bench | ROW_LAST cases of interface 5.4 | test=frames,row_last and test=resets,row_last pass, every base run too; coverage 98.8% / 97.6%, mutants 93.3%, 90% in control | clean run of d74a2f3 |
| Release 1.3 project checks | every check of the top | check-final, scan-select, flat timing, shift IR, netlist xstate, shift and BIST, hand-off (37 of 37), each fault case failing | clean run of d74a2f3, `runs/row_last.rst` section 7 |
| Release 1.3 sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks); release run not yet made | clean run of d74a2f3 |

RTL freeze is declared at commit 83cc619. Release 1.3 leaves `rtl/`, `tb/`, `model/` and the flow
as release 1.2 built them, so `make` rebuilds release 1.2's databases byte for byte; its RTL, model
and bench changes are patches in `eco/row_last/`.

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d), which judges every
level; only SIGNOFF PASS counts as signed off. It also uses Yosys with its built-in read_slang,
OpenROAD, Verilator, KLayout and Python 3 with numpy and docutils, and the IHP SG13G2 PDK at
`$PDK_ROOT/ihp-sg13g2`.

## Use

`build/` holds all results; make it a link to a folder under /var/cache before the first run.

| Command | Does |
|---|---|
| `make ci` | the landing checks (also run by `.ci/run`); the test command |
| `make place-xcorr_engine` | synthesis, floorplan with power grid and placement of the engine |
| `make abstract-xcorr_engine` | the engine's LEF and one Liberty view per corner |
| `make final-xcorr_engine` | the engine through clock tree, routing, ECO and fill to `6_final.gds` |
| `make final-xcorr_top` | the top through clock tree, routing, ECO, the fix stage on its own extraction and fill to `6_final.gds` |
| `make place-xcorr_top` | the top's synthesis, floorplan and placement, on the engine's views |
| `make signoff` | every level to GDS, `signoff run` on each, the project's checks and the hand-off views (outside CI) |
| `make check-final-xcorr_engine` | holds a routed level to the floorplan targets and the hold buffers' share |
| `make ir-shift-xcorr_engine` | static IR drop of the shift workload against the level's limit (`ir-shift-fault` shows it failing) |
| `make netsim` | netlist shift simulation with slow and fast SDF, the four-state simulation and the memory BIST on the final netlists, at both levels (`netsim-fault` shows them failing) |
| `make handoff` | the hand-off views of both levels in `build/handoff/LEVEL/` (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, scan order, spare list, IR tables), and release 1.3's top in `build/handoff/xcorr_top-row_last/`; `check-handoff` reads each back against its source and `check-handoff-fault` shows that check failing |
| `make unit-cells` | the top's logic cells by unit, for the specification's size table, and the spare cells of the top's place stage |
| `make flat-timing` | both levels timed flat in every mode at both corners, with the stagger and skew limits |
| `make check-scan-select` | the scan enable and engine reset structure that the mode exceptions rest on, at both levels (`check-scan-select-fault` shows it failing) |
| `make check-floorplan-xcorr_engine` | holds a placed level to the floorplan and scan targets |
| `make cases` | regenerates `tests/cases` from `model/make_cases.py` |
| `make long-run` | the bench's long run `+test=queue_full` on the RTL in Verilator (about 2 minutes of simulation), then its fault run, which must fail |
| `make long-run-coverage` | the long run once with Verilator's line and branch coverage of the RTL, annotated in `build/longrun_coverage/annotated/`; fails unless read-buffer slots 1 and 2 of the result queue are written (outside CI) |
| `make bist-stuck-rtl` | the memory test on the top's RTL in Icarus, clean and with one stuck cell in each kind of SRAM, each naming exactly its FAIL_SRAM bit; a wrong expectation must fail (about 10 s) |
| `make spare-trial-xcorr_engine` | joins the spare flop farthest from a clock leaf with room to that leaf and times the level before and after (placement estimates) |
| `make spare-picture-xcorr_engine` | draws the level's spare clusters on its final database (`runs/xcorr_engine_spares.png`) |
| `make row-last-final` | release 1.3: the patched sources, their synthesis and the metal-only change on the top's final database, to `build/xcorr_top-row_last/6_final.gds` |
| `make row-last-record` | the change's wires by layer and its clock leaf before and after at each corner |
| `make flat-timing-row-last` | flat timing of the engines with the changed top; the top's other checks take the variant's name (`check-final-xcorr_top-row_last`, `netsim-shift-xcorr_top-row_last`, `ir-shift-xcorr_top-row_last`, `handoff-xcorr_top-row_last`) |
| `make docs` | builds the documents and fails on any warning |
| `signoff run signoff/xcorr_top.toml --only bench` | the bench on the RTL |

`make ci` checks the lock, the generated cases and the documents, runs
`signoff run --only lock,design,bench,coverage,mutants` at both levels and on release 1.3's
patched bench and RTL (`signoff/xcorr_top-row_last.toml`), runs `make long-run` and `make bist-stuck-rtl`, places the engine and the top,
holds both to the floorplan checks (and shows the check failing on a damaged database), runs
`signoff run --early` on both placed databases, and holds both placed levels to the scan enable
check (with its fault cases). It ends with a line `N passed, N failed`.
