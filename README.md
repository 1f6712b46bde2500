# Sabarmati-XCORR

Sabarmati-XCORR is the cross-correlation processor of a time-resolved PIV camera ASIC, in IHP
SG13G2. For each window of a grid it correlates 32x32 windows of 8-bit pixels from frames t-k and
t+k (k = 1 to 4) over lags of ±7 pixels, finds each peak to 1/256 pixel, keeps the separations
with a clear peak and fuses them into one velocity with a least-squares trajectory fit. Four
instances of the hardened partition `xcorr_engine` (one per separation) sit under the top level
`xcorr_top`, which fetches tiles over a 128-bit AXI4 read master, queues results on a 64-bit
AXI4-Stream port, holds the AXI4-Lite registers and carries a 256-bit pass-through on its own
clock. core_clk is 133 MHz; the design holds 18 SRAMs.

![Routed engine: plane SRAM, the two search SRAMs back to back with their corridors, lanes, base SRAM](runs/xcorr_engine_route.png)

![Routed top: the band with its two SRAMs and the pass-through corridor above the row of four engines](runs/xcorr_top_route.png)

The documents are in `doc/`: the specification (`doc/specification.rst`), the ports and registers
(`doc/interface.rst`) and the design review table (`doc/design_review.rst`).

## Status

The design is **not signed off** as a whole. The engine `xcorr_engine` is signed off: sign-off
run 10 reads SIGNOFF PASS (29 checks passed) on its rebuild from commit aafd57d, with every figure
within 2% of run 8's (`runs/signoff_engine.rst`). The top `xcorr_top` is routed to GDS on the
engine's final views. Its whole sign-off run 3 passes 28 checks, drc and lvs among them, and
leaves slack open (`runs/route_top.rst`, each miss in `signoff/pending`).

Engine figures come from sign-off runs 8 and 10 (the build of commit aafd57d repeats run 8's
database). Top figures come from the build of commit 8d88719 and its sign-off run 3; the shift
constraints of the commit after it except the clock gates' GATE pins too, and a sign-off run of
slack on the same database with them leaves two misses. The run records are in `runs/`, with one
line a run in `runs/runs.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | cycles per window x LANES <= 272,000 | 19,459 x 12 = 233,508 | bench workload run |
| Lanes per engine | 12 to 24, nearest 18,000 placed cells | 12 (19,715 placed cells, commit 83cc619) | `runs/sizing.rst` |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS | sign-off runs 8 and 10, `runs/signoff_engine.rst` |
| Engine timing, sign-off extraction | slack >= 0 in func, shift, capture at three corners | setup +0.259 ns (func, slow), hold +0.016 ns (fast) | engine run 8 |
| Engine clock | clock pins <= 150 ps at typical | 146.3 ps at most; latency 2.071 ns, skew 0.496 ns (slow) | engine run 8 |
| Engine DRC, LVS, antenna, grid | no marker | DRC 0 markers, LVS clean, antenna and grid pass | engine run 8 |
| Engine IR drop, functional workload | <= 0.6% | 0.082% (0.98 mV), 26.70 mW | engine run 8 |
| Engine IR drop, shift workload | <= 0.6% | 0.069% on VSS, 40.0 mW (estimate: set activities) | `make ir-shift-xcorr_engine` |
| Engine utilization | 52% start | 53.3% placed, 57.8% routed | engine run 8 |
| Top sign-off | SIGNOFF PASS | FAIL: slack open, 28 other checks pass (drc and lvs included) | top run 3, `runs/route_top.rst` |
| Top timing, sign-off extraction | slack >= 0 | func setup -0.183 ns (29 endpoints, slow; the flow repaired at nominal capacitance); shift hold -0.011 ns on one chain link (fast) once the GATE pins are excepted | top run 3 and its slack run with the later shift constraints |
| Top routing | no overflow, no router violation | 0 overflow, 0 router violations, 0 antennas; routing check passes | top run 3 |
| Top IR drop, functional workload | <= 1.0% | VSS 0.575% (6.9 mV), 151.49 mW with the engines | top run 3 |
| Top IR drop, shift workload | <= 1.0% | VDD 0.83%, VSS 0.86% (10.3 mV), 232 mW with the engines (estimate: set activities) | `make ir-shift-xcorr_top` on the build of 8d88719 |
| Top DRC, LVS, gatesim, equivalence | clean, every run passes | DRC 0 markers, LVS clean, gatesim 24 of 24, equiv pass | top run 3 |
| Hold buffers | under 8% of cell area | engine 5.14%, top 5.75% | `make check-final-LEVEL` |
| Outline | 1.5 times as wide as tall | 3,243.36 x 2,162.16 um (1.500), fixed at RTL freeze | `doc/specification.rst` |
| Scan chain length | at most 1,200 flops | 18 chains of 1,085 at most (165 in each engine, 425 at the top) | `make check-final-LEVEL`; order in `6_final_scan_order.txt` of each level |
| Scan mode exceptions | each with its proof | every SCE pin follows scan_en and scan_in reaches only SCD pins, at both levels | `make check-scan-select` (CI on the placed levels) |
| Flat timing, stagger, group skew | gaps >= 1.5 ns, skew <= 0.6 ns | gaps 2.53 to 3.77 ns; engines' skew 0.473 ns; 2 misses: the top's group skew 0.662 ns in shift (slow) and the same chain link's hold, -0.018 ns (fast) | `runs/flat_timing.rst`, build of 8d88719 |
| Bench on the RTL | every run passes | 12 of 12 at both levels | `signoff run --only bench` |
| Coverage | 90% lines and branches | engine 100% / 100% (sign-off run 8); top 98.8% / 97.6% | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | engine 86.7%, 90% in control (sign-off run 8); top passes (run 1) | `runs/mutants.rst` |
| Memory BIST on the netlists | all 18 SRAMs | the bench's BIST run passes in sign-off's gatesim on each level's final netlist (the engines as RTL at the top) | engine run 8, top run 1 |
| Netlist shift and four-state simulations | every chain; no unknown control output | both pass at both levels: every chain shifts clean at both corners and the capture response equals the reference (19,466 bits at the top) | `runs/netsim.rst`, build of 8d88719 |
| SIGNOFF at every level | SIGNOFF PASS | engine PASS; top FAIL | `signoff/pending` |

RTL freeze is declared at commit 83cc619, the last change to `rtl/`: the runs since, the engine's
sign-off included, have called for no RTL change, and the outline in the specification is now the
die-area target. A later RTL change needs a reason from a report, a review or a failing test, and
CI runs coverage at both levels (`runs/rtl_freeze.rst`).

What is closed: the specification and interface documents, the reference model and its cases,
the full-size RTL of both levels with the second review's fixes, the self-checking bench, LANES
and the scan chain count, per-mode constraints with the scan mode exceptions and their proof, the
engine's floorplan (case P1 of the design review), the engine from clock tree to GDS, its views
and its sign-off, the top's grid (both workloads within 1.0%), its routing, clocks, SRAM output
loads, drc and lvs, and the netlist shift and four-state simulations of both levels.

What is open: the top's func setup at the slow corner (-0.183 ns, since the flow repairs at the
nominal extraction while sign-off's slow corner has 12% more capacitance) and one shift chain
link's hold at the fast corner (-0.011 ns); the top's group skew in shift mode in flat timing
(0.662 ns at the slow corner). An ECO trial at sign-off's capacitance took func setup to -0.071 ns
but left hold misses on 96 shift chain links and was not kept (`runs/route_top.rst`, section 7).
The top is about twice the requirements' cell estimate.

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
| `make place-xcorr_top` | the top's synthesis, floorplan and placement, on the engine's views |
| `make signoff` | every level to GDS, `signoff run` on each, and the project's checks (outside CI) |
| `make check-final-xcorr_engine` | holds a routed level to the floorplan targets and the hold buffers' share |
| `make ir-shift-xcorr_engine` | static IR drop of the shift workload against the level's limit (`ir-shift-fault` shows it failing) |
| `make netsim` | netlist shift simulation with slow and fast SDF, and the four-state simulation, at both levels (`netsim-fault` shows them failing) |
| `make flat-timing` | both levels timed flat in every mode at both corners, with the stagger and skew limits |
| `make check-scan-select` | the scan enable structure that the mode exceptions rest on, at both levels (`check-scan-select-fault` shows it failing) |
| `make check-floorplan-xcorr_engine` | holds a placed level to the floorplan and scan targets |
| `make cases` | regenerates `tests/cases` from `model/make_cases.py` |
| `make docs` | builds the documents and fails on any warning |
| `signoff run signoff/xcorr_top.toml --only bench` | the bench on the RTL |

`make ci` checks the lock, the generated cases and the documents, runs
`signoff run --only lock,design,bench,coverage,mutants` at both levels, places the engine and the top,
holds both to the floorplan checks (and shows the check failing on a damaged database), runs
`signoff run --early` on both placed databases, and holds both placed levels to the scan enable
check (with its fault cases). It ends with a line `N passed, N failed`.
